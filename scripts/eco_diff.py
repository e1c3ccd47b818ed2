#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import gzip
import hashlib
import re
import sys

import numpy as np

WORDS = 512
RARE = 64
SMALL_SUPPORT = 15
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# cell functions from the Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open_text(path):
            text = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found:
                cell = {"outputs": {}, "inputs": [], "sequential": False, "clocks": set(), "area": 0.0}
                cells[found.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"area\s*:\s*([0-9.eE+-]+)", text)
            if found and pin is None:
                cell["area"] = float(found.group(1))
                continue
            found = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found:
                pin = found.group(1)
                continue
            if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                cell["sequential"] = True
            found = re.match(r"direction\s*:\s*(\w+)", text)
            if found and pin is not None:
                if found.group(1) == "input":
                    cell["inputs"].append(pin)
                continue
            found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if found and pin is not None:
                cell["outputs"][pin] = found.group(1)
                continue
            if re.match(r"clock\s*:\s*true", text) and pin is not None:
                cell["clocks"].add(pin)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(name), "v['%s']" % name, expression)
    if expression.strip() in ("1", "0"):
        constant = expression.strip()
        return lambda v: np.full(WORDS, ~np.uint64(0) if constant == "1" else np.uint64(0), dtype=np.uint64)
    return eval("lambda v: " + expression)


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.place = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.inputs = set()
        for line in open(path):
            part = line.split()
            if part[0] == "cell":
                self.master[part[1]] = part[2]
                if len(part) >= 5:
                    self.place[part[1]] = (int(part[3]), int(part[4]))
            elif part[0] == "pin":
                cell, pin, net, direction = part[1:5]
                self.pins[cell][pin] = net
                if direction == "out":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
                    self.inputs.add((cell, pin))
            elif part[0] == "port":
                name, net, direction = part[1:4]
                self.ports[name] = (net, direction)
                if direction == "input":
                    self.driver[net] = ("", name)
                else:
                    self.loads[net].append(("", name))

    def module(self, cell):
        return cell.rsplit("/", 1)[0] if "/" in cell else ""


# Each word of 64 values draws every leaf with the same weight, so that some words make wide
# compares and decodes true: on even values alone, the end of a 15-bit count compare in the
# window went unseen and a net without it was taken for the net with it.
WEIGHTS = np.array([0.5, 0.5, 0.05, 0.95, 0.2, 0.8, 0.02, 0.98])
POWERS = (np.uint64(1) << np.arange(64, dtype=np.uint64))


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    draws = np.random.default_rng(seed).random((WORDS, 64))
    bits = draws < WEIGHTS[np.arange(WORDS) % len(WEIGHTS)][:, None]
    return np.bitwise_or.reduce(np.where(bits, POWERS, np.uint64(0)), axis=1)


class Simulation:
    """Values of every net, computed from the values of the leaves."""

    def __init__(self, netlist, library, functions, aliases=None, leaves=None):
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.aliases = aliases or {}
        self.fixed = leaves or {}
        self.value = {}
        self.leaf_sets = {}

    def leaf(self, key):
        return self.fixed[key] if key in self.fixed else leaf_value(key)

    def leaf_key(self, net):
        cell, pin = self.netlist.driver.get(net, (None, None))
        if cell is None:
            return ("undriven", net)
        if cell == "":
            return ("port", pin)
        if self.is_leaf_cell(cell):
            return ("cell", self.aliases.get(cell, cell), pin)
        return None

    def leaves(self, start):
        """The leaves of a net's cone, kept for every net on the way."""
        memo = self.leaf_sets
        stack = [start]
        on_stack = {start}
        while stack:
            net = stack[-1]
            if net in memo:
                on_stack.discard(stack.pop())
                continue
            key = self.leaf_key(net)
            if key is not None:
                memo[net] = frozenset([key])
                on_stack.discard(stack.pop())
                continue
            cell, _ = self.netlist.driver[net]
            inputs = [self.netlist.pins[cell][name] for name in self.library[self.netlist.master[cell]]["inputs"]
                      if name in self.netlist.pins[cell]]
            waiting = [other for other in inputs if other not in memo]
            if waiting:
                if waiting[0] in on_stack:
                    memo[waiting[0]] = frozenset([("loop", waiting[0])])
                else:
                    stack.append(waiting[0])
                    on_stack.add(waiting[0])
                continue
            memo[net] = frozenset().union(*(memo[other] for other in inputs))
            on_stack.discard(stack.pop())
        return memo[start]

    def support(self, start, limit):
        """The leaves of a net's cone, or None beyond the limit."""
        seen = set()
        found = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.leaf_key(net)
            if key is not None:
                found.add(key)
                if len(found) > limit:
                    return None
                continue
            cell, _ = self.netlist.driver[net]
            for name in self.library[self.netlist.master[cell]]["inputs"]:
                if name in self.netlist.pins[cell]:
                    stack.append(self.netlist.pins[cell][name])
        return found

    def is_leaf_cell(self, cell):
        master = self.netlist.master[cell]
        entry = self.library.get(master)
        return entry is None or entry["sequential"]

    def net(self, start):
        stack = [start]
        on_stack = {start}
        while stack:
            net = stack[-1]
            if net in self.value:
                on_stack.discard(stack.pop())
                continue
            cell, pin = self.netlist.driver.get(net, (None, None))
            if cell is None:
                self.value[net] = self.leaf(("undriven", net))
                on_stack.discard(stack.pop())
                continue
            if cell == "":
                self.value[net] = self.leaf(("port", pin))
                on_stack.discard(stack.pop())
                continue
            if self.is_leaf_cell(cell):
                name = self.aliases.get(cell, cell)
                self.value[net] = self.leaf(("cell", name, pin))
                on_stack.discard(stack.pop())
                continue
            master = self.netlist.master[cell]
            waiting = [self.netlist.pins[cell][name] for name in self.library[master]["inputs"]
                       if name in self.netlist.pins[cell] and self.netlist.pins[cell][name] not in self.value]
            if waiting:
                # one input at a time, so that the stack holds a path and a net met twice on it is a loop
                other = waiting[0]
                if other in on_stack:
                    self.value[other] = leaf_value(("loop", other))
                else:
                    stack.append(other)
                    on_stack.add(other)
                continue
            inputs = {}
            for name in self.library[master]["inputs"]:
                connected = self.netlist.pins[cell].get(name)
                inputs[name] = self.value[connected] if connected else np.zeros(WORDS, dtype=np.uint64)
            for output, text in self.library[master]["outputs"].items():
                if output in self.netlist.pins[cell]:
                    self.value[self.netlist.pins[cell][output]] = self.functions[master][output](inputs)
            if net not in self.value:
                self.value[net] = leaf_value(("open", net))
            on_stack.discard(stack.pop())
        return self.value[start]


def key_of(values):
    return hashlib.sha1(values.tobytes()).hexdigest()


def ones(values):
    return int(np.unpackbits(values.view(np.uint8)).sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="dump of the routed base")
    parser.add_argument("--new", required=True, help="dump of the new synthesized netlist")
    parser.add_argument("--liberty", required=True, help="glob of the Liberty files")
    parser.add_argument("--chains", required=True, help="scan chains of the base")
    parser.add_argument("--scan-swap", required=True, help="plain flop and its scan twin, in pairs")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout flow rewires")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains-out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(sorted(glob.glob(arguments.liberty)))
    functions = {name: {pin: compile_function(text, entry["inputs"]) for pin, text in entry["outputs"].items()}
                 for name, entry in library.items()}
    layout = Netlist(arguments.layout)
    new = Netlist(arguments.new)

    def sequential(netlist, cell):
        master = netlist.master[cell]
        return master.startswith("fake") or (master in library and library[master]["sequential"])

    # registers that repair copied stand for their original
    aliases = {}
    for cell in layout.master:
        if cell in new.master or not sequential(layout, cell) or "D" not in layout.pins[cell]:
            continue
        for other, _ in layout.loads[layout.pins[cell]["D"]]:
            if other != cell and other in new.master and sequential(layout, other) \
                    and layout.pins[other].get("D") == layout.pins[cell]["D"]:
                aliases[cell] = other
                break

    old_values = Simulation(layout, library, functions, aliases)
    new_values = Simulation(new, library, functions)

    # A net that is nearly constant on random values is matched only where both cones have the
    # same few leaves and agree on every value of them.
    exhaustive = []
    for bit in range(SMALL_SUPPORT):
        index = np.arange(WORDS * 64, dtype=np.uint64)
        bits = ((index >> np.uint64(bit)) & np.uint64(1)).reshape(WORDS, 64)
        exhaustive.append(np.bitwise_or.reduce(bits << np.arange(64, dtype=np.uint64), axis=1))

    def same_function(new_net, old_net):
        support = new_values.support(new_net, SMALL_SUPPORT)
        if support is None or support != old_values.support(old_net, SMALL_SUPPORT):
            return False
        leaves = dict(zip(sorted(support), exhaustive))
        first = Simulation(new, library, functions, leaves=leaves).net(new_net)
        second = Simulation(layout, library, functions, aliases, leaves=leaves).net(old_net)
        return np.array_equal(first, second)

    # nets of the new netlist that depend on a register that the layout lacks; random values
    # can miss such a dependence behind a rare decode (a read of the new registers)
    sys.setrecursionlimit(100000)
    reaches_new = {}

    def depends_on_new(net):
        if net in reaches_new:
            return reaches_new[net]
        reaches_new[net] = False
        cell, pin = new.driver.get(net, (None, None))
        if cell is None or cell == "":
            result = False
        elif sequential(new, cell):
            result = cell not in layout.master
        else:
            result = any(depends_on_new(new.pins[cell][name]) for name in library[new.master[cell]]["inputs"]
                         if name in new.pins[cell])
        reaches_new[net] = result
        return result

    # changed ends
    changed = []
    other_leaves = []
    added_registers = []
    unsure = 0
    for cell, master in new.master.items():
        if not sequential(new, cell):
            continue
        if cell not in layout.master:
            added_registers.append(cell)
            continue
        clocks = library.get(master, {}).get("clocks", set()) | CLOCK_PINS
        for pin, net in new.pins[cell].items():
            if pin in clocks or (cell, pin) not in new.inputs:
                continue
            before = old_values.net(layout.pins[cell][pin]) if pin in layout.pins[cell] else None
            after = new_values.net(net)
            if before is None or not np.array_equal(before, after) or depends_on_new(net):
                changed.append((cell, pin))
            elif old_values.leaves(layout.pins[cell][pin]) != new_values.leaves(net):
                other_leaves.append((cell, pin))
            elif min(ones(after), WORDS * 64 - ones(after)) < RARE:
                unsure += 1
    for name, (net, direction) in new.ports.items():
        if direction != "output" or any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.inserted):
            continue
        before = old_values.net(layout.ports[name][0])
        if not np.array_equal(before, new_values.net(net)):
            changed.append(("", name))
    removed_registers = [cell for cell in layout.master if sequential(layout, cell) and cell not in new.master
                         and cell not in aliases and not cell.startswith("scan_lockup")]

    # Nets of the layout by their values, the first driver of a chain of buffers first. Equal
    # values are not enough where they differ only on a rare term (the end of a 15-bit count
    # compare in the window did), so a net is taken only where its cone has the same leaves.
    by_values = collections.defaultdict(list)
    for net, (cell, pin) in layout.driver.items():
        if cell and not sequential(layout, cell) and layout.master[cell] not in library:
            continue
        values = old_values.net(net)
        by_values[key_of(values)].append(net)

    def plain(net):
        cell, _ = layout.driver[net]
        master = layout.master.get(cell, "")
        return not re.match(r"^(BUF|HB)", master)

    # logic behind the changed ends
    added = {}
    order = []

    def source(net, near):
        cell, pin = new.driver.get(net, (None, None))
        if cell is None:
            raise SystemExit(f"eco_diff: undriven net {net} in the new netlist")
        if cell == "":
            return ("port", pin)
        master = new.master[cell]
        values = new_values.net(net)
        count = ones(values)
        if sequential(new, cell) and cell in layout.master:
            return ("net", layout.pins[cell][pin])
        if not sequential(new, cell) and not master.startswith("TIE"):
            candidates = sorted(by_values.get(key_of(values), []), key=lambda other: (not plain(other),
                                layout.module(layout.driver[other][0]) != layout.module(near), other))
            if min(count, WORDS * 64 - count) < RARE:
                candidates = [other for other in candidates[:20] if same_function(net, other)]
            else:
                candidates = [other for other in candidates[:20]
                              if new_values.leaves(net) == old_values.leaves(other)]
            if candidates:
                return ("net", candidates[0])
        if cell not in added:
            added[cell] = {}
            for input_pin, input_net in sorted(new.pins[cell].items()):
                if (cell, input_pin) in new.inputs:
                    if sequential(new, cell) and input_pin in CLOCK_PINS | library.get(master, {}).get("clocks", set()):
                        added[cell][input_pin] = ("clock", input_net)
                    else:
                        added[cell][input_pin] = source(input_net, cell)
            order.append(cell)
        return ("new", cell, pin)

    rewired = []
    for cell, pin in changed:
        if cell == "":
            net = new.ports[pin][0]
        else:
            net = new.pins[cell][pin]
        rewired.append((cell, pin, source(net, cell)))
    for cell in added_registers:
        source(new.pins[cell][next(p for p in new.pins[cell] if new.driver.get(new.pins[cell][p]) == (cell, p))], cell)

    # names in the layout: registers keep theirs, new gates take eco_ in their unit
    def layout_name(cell):
        if sequential(new, cell):
            return cell
        unit, _, leaf = cell.rpartition("/")
        name = "eco" + leaf.strip("_") if leaf.startswith("_") else "eco_" + leaf
        return f"{unit}/{name}" if unit else name

    # clock roots: the first cell or port behind a chain of clock buffers
    def clock_root(netlist, net):
        while True:
            cell, pin = netlist.driver.get(net, (None, None))
            if cell is None or cell == "":
                return ("port", pin)
            master = netlist.master[cell]
            if not re.match(r"^(BUF|HB)", master):
                return ("cell", cell, pin)
            net = netlist.pins[cell]["A"]

    flops_by_root = collections.defaultdict(list)
    for cell in layout.master:
        if sequential(layout, cell) and "CLK" in layout.pins[cell] and not layout.master[cell].startswith("fake"):
            flops_by_root[clock_root(layout, layout.pins[cell]["CLK"])].append(cell)

    # seeds: each new cell at the mean place of the layout cells that it meets
    def seed():
        neighbours = collections.defaultdict(list)
        for cell, connections in added.items():
            for pin, connection in connections.items():
                if connection[0] == "net":
                    driver = layout.driver[connection[1]][0]
                    if driver in layout.place:
                        neighbours[cell].append(("fixed", layout.place[driver]))
                elif connection[0] == "new":
                    neighbours[cell].append(("new", connection[1]))
                    neighbours[connection[1]].append(("new", cell))
        for cell, pin, connection in rewired:
            if connection[0] == "new":
                anchor = layout.place.get(cell)
                if anchor:
                    neighbours[connection[1]].append(("fixed", anchor))
        place = {}
        for cell in added:
            fixed = [xy for kind, xy in neighbours[cell] if kind == "fixed"]
            if fixed:
                place[cell] = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))
        for _ in range(50):
            for cell in added:
                points = [xy if kind == "fixed" else place.get(xy) for kind, xy in neighbours[cell]]
                points = [point for point in points if point]
                if points:
                    place[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        missing = [cell for cell in added if cell not in place]
        if missing:
            raise SystemExit(f"eco_diff: no place for {len(missing)} new cells, such as {missing[0]}")
        return place

    # A signal that repair buffered along a long wire is taken from the copy nearest to the new
    # cell, so that the buffers stay in use.
    def buffer_tree(net):
        tree = [net]
        for member in tree:
            for cell, pin in layout.loads.get(member, []):
                if cell and re.match(r"^BUF", layout.master[cell]) and pin == "A":
                    tree.append(layout.pins[cell]["Y"])
        return tree

    def driver_place(net):
        cell = layout.driver[net][0]
        if cell in layout.place:
            return layout.place[cell]
        return None

    roots = {}
    for cell, connections in added.items():
        for pin, connection in connections.items():
            if connection[0] == "net":
                roots[(cell, pin)] = buffer_tree(connection[1])
    for _ in range(3):
        place = seed()
        for (cell, pin), tree in roots.items():
            point = place[cell]
            placed = [net for net in tree if driver_place(net)]
            if placed:
                best = min(placed, key=lambda net: abs(driver_place(net)[0] - point[0]) + abs(driver_place(net)[1] - point[1]))
                added[cell][pin] = ("net", best)
    place = seed()

    def nearest(candidates, point):
        return min(candidates, key=lambda other: abs(layout.place[other][0] - point[0])
                   + abs(layout.place[other][1] - point[1]))

    # scan twins and chains
    swap = dict(zip(arguments.scan_swap.split()[0::2], arguments.scan_swap.split()[1::2]))
    chains = []
    for line in open(arguments.chains):
        if line.startswith("chain"):
            chains.append({"head": line.split(), "members": []})
        elif line.strip():
            chains[-1]["members"].append(line.split())
    position = {}
    for index, chain in enumerate(chains):
        for slot, (name, master) in enumerate(chain["members"]):
            position[name] = (index, slot)

    lines = []
    for cell in order:
        master = new.master[cell]
        if sequential(new, cell) and not master.startswith("fake"):
            found = re.match(r"^([A-Za-z0-9]+)(_ASAP7_.*)$", master)
            if not found or found.group(1) not in swap:
                raise SystemExit(f"eco_diff: no scan twin for {cell} ({master})")
            master = swap[found.group(1)] + found.group(2)
        x, y = place[cell]
        lines.append(f"cell {layout_name(cell)} {master} {int(x)} {int(y)}")
    new_net = {}
    for cell in order:
        for pin, net in new.pins[cell].items():
            if new.driver.get(net) == (cell, pin):
                new_net[(cell, pin)] = f"{layout_name(cell)}_{pin}"
                lines.append(f"net {new_net[(cell, pin)]} {layout_name(cell)} {pin}")

    def target(connection, cell, pin):
        kind = connection[0]
        if kind == "net":
            return f"net {connection[1]}"
        if kind == "new":
            return f"net {new_net[(connection[1], connection[2])]}"
        if kind == "port":
            return f"net {layout.ports[connection[1]][0]}"
        if kind == "clock":
            root = clock_root(new, connection[1])
            if root[0] == "cell" and root[1] not in layout.master:
                raise SystemExit(f"eco_diff: clock root {root[1]} of {cell} is not in the layout")
            if root[0] == "port":
                root = clock_root(layout, layout.ports[root[1]][0]) if root[1] in layout.ports else root
            flops = flops_by_root.get(root)
            if not flops:
                raise SystemExit(f"eco_diff: no flop of the layout on the clock of {cell}")
            return f"net {layout.pins[nearest(flops, place[cell])]['CLK']}"
        raise SystemExit(f"eco_diff: connection {connection}")

    for cell in order:
        for pin, connection in sorted(added[cell].items()):
            lines.append(f"connect {layout_name(cell)} {pin} {target(connection, cell, pin)}")
    for cell, pin, connection in rewired:
        if cell == "":
            lines.append(f"port {pin} {target(connection, cell, pin)}")
        else:
            lines.append(f"connect {cell} {pin} {target(connection, cell, pin)}")

    # new flops: scan enable from the nearest scan flop, and a place in the chain of that flop's tree
    inserted = collections.defaultdict(list)
    for cell in order:
        if not sequential(new, cell) or new.master[cell].startswith("fake"):
            continue
        root = clock_root(new, new.pins[cell]["CLK"])
        flops = [other for other in flops_by_root.get(root, []) if other in position
                 and layout.master[other].startswith("SDFH")]
        chained = []
        for other in flops:
            index, slot = position[other]
            members = chains[index]["members"]
            if slot + 1 < len(members) and members[slot + 1][1].startswith("SDFH"):
                chained.append(other)
        if not chained:
            raise SystemExit(f"eco_diff: no chain on the clock tree of {cell}")
        after = nearest(chained, place[cell])
        lines.append(f"connect {cell} SE net {layout.pins[after]['SE']}")
        inserted[after].append(cell)
    for after, cells in inserted.items():
        cells.sort(key=lambda name: place[name][0])
        previous = layout.pins[after]["QN"]
        for cell in cells:
            lines.append(f"connect {cell} SI net {previous}")
            previous = new_net[(cell, "QN")]
        index, slot = position[after]
        following = chains[index]["members"][slot + 1][0]
        lines.append(f"connect {following} SI net {previous}")

    # layout cells that no longer drive anything once the changed ends are rewired; the base
    # has dangling cells of its own (the old scan_out ties, the buffer of the unread htrans[0]),
    # which stay
    def sweep(loads):
        dead = set()
        candidates = [cell for cell in layout.master if not sequential(layout, cell) and layout.master[cell] in library]
        while True:
            found = []
            for cell in candidates:
                if cell in dead:
                    continue
                outputs = [net for pin, net in layout.pins[cell].items() if layout.driver.get(net) == (cell, pin)]
                if outputs and all(not loads.get(net) for net in outputs):
                    found.append(cell)
            if not found:
                return dead
            for cell in found:
                dead.add(cell)
                for pin, net in layout.pins[cell].items():
                    loads.get(net, set()).discard((cell, pin))

    dangling = sweep({net: set(members) for net, members in layout.loads.items()})
    loads = {net: set(members) for net, members in layout.loads.items()}
    for cell, pin, _ in rewired:
        if cell:
            loads[layout.pins[cell][pin]].discard((cell, pin))
    for line in lines:
        part = line.split()
        if part[0] != "connect":
            continue
        if part[1] in layout.master and part[2] in layout.pins[part[1]]:
            loads[layout.pins[part[1]][part[2]]].discard((part[1], part[2]))
        if part[3] == "net":
            loads.setdefault(part[4], set()).add((part[1], part[2]))
    dead = sweep(loads) - dangling
    for cell in sorted(dead):
        lines.insert(0, f"remove {cell}")

    with open(arguments.patch, "w") as out:
        out.write("\n".join(lines) + "\n")

    # chain list of the ECO
    with open(arguments.chains_out, "w") as out:
        for index, chain in enumerate(chains):
            members = []
            for name, master in chain["members"]:
                members.append((name, master))
                for cell in inserted.get(name, []):
                    found = re.match(r"^([A-Za-z0-9]+)(_ASAP7_.*)$", new.master[cell])
                    members.append((cell, swap[found.group(1)] + found.group(2)))
            head = chain["head"]
            flops = sum(1 for name, master in members if master.startswith("SDF"))
            head[head.index("length") + 1] = str(flops)
            out.write(" ".join(head) + "\n")
            for name, master in members:
                out.write(f"  {name} {master}\n")

    added_area = sum(library.get(line.split()[2], {}).get("area", 0.0) for line in lines if line.startswith("cell "))
    removed_area = sum(library[layout.master[cell]]["area"] for cell in dead)
    print(f"eco_diff: {len(dead)} layout cells no longer drive anything; cell area +{added_area:.1f} -{removed_area:.1f} um2")
    units = collections.Counter(layout.module(cell) or "top" for cell, _ in changed)
    print(f"eco_diff: {len(changed)} changed ends ({', '.join(f'{unit} {count}' for unit, count in sorted(units.items()))})")
    print(f"eco_diff: {len(added_registers)} new registers, {len(removed_registers)} registers gone"
          + (f" ({', '.join(removed_registers[:5])})" if removed_registers else ""))
    print(f"eco_diff: {len(order)} new cells, {sum(1 for c in order if sequential(new, c))} of them registers")
    print(f"eco_diff: {unsure} unchanged ends whose values are nearly constant on random inputs")
    print(f"eco_diff: {len(other_leaves)} unchanged ends whose cones have other leaves")
    for cell, pin in other_leaves[:20]:
        print(f"other leaves {cell} {pin}")
    print(f"eco_diff: {sum(len(v) for v in inserted.values())} flops inserted into {len(inserted)} places of the chains")
    for cell, pin in changed:
        print(f"changed {cell or 'port'} {pin}")


if __name__ == "__main__":
    main()
