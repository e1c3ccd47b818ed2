#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
MODELS = [f"tqm_{mode}_{corner}" for mode in MODES for corner in CORNERS]
VIEWS = ["tqm.gds", "tqm.def", "tqm.v", "tqm_logical.v", "tqm.lef", "tqm_SS.spef", "tqm_FF.spef"] + \
        [f"{model}{suffix}" for model in MODELS for suffix in (".lib", "_min.lib", ".sdc")] + \
        ["sampler.lef", "sampler.lib", "sampler_model.sv"]
# The block's port delays count from the register that at_mean_arrival picks, the standalone
# files from the mean itself. That register stands within 1 ps of the mean at either edge.
BUDGET_TOLERANCE = 2.0
MODEL_TIMEOUT = 600
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"^spare_")
OPPOSITE = {"input": "output", "output": "input"}
EDGE_TOLERANCE = 0.001
# Rails and pin shapes of the cells reach up to 57 nm past the outline.
GDS_OVERHANG = 0.1

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def verdict(problems, message):
    if problems:
        for problem in problems[:12]:
            fail(f"{message}: {problem}")
        if len(problems) > 12:
            fail(f"{message}: and {len(problems) - 12} more")
    else:
        print(f"PASS {message}")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path, errors="strict") as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if not text.strip():
        raise Unreadable(f"{path}: empty")
    return text


def parse(function, path, *arguments):
    text = read(path)
    try:
        return function(text, *arguments)
    except Unreadable as error:
        raise Unreadable(f"{os.path.basename(path)}: {error}")


def glob_regex(pattern):
    # SDC patterns: '*' and '?' are wildcards, brackets are bus indices
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def bits(ports):
    names = set()
    for name, (direction, width) in ports.items():
        if width == 1:
            names.add(name)
        else:
            names.update(f"{name}[{index}]" for index in range(width))
    return names


def port_differences(reference, ports):
    problems = []
    for name in sorted(set(reference) | set(ports)):
        if name not in ports:
            problems.append(f"no port {name}")
        elif name not in reference:
            problems.append(f"port {name} is not in the interface")
        elif ports[name] != reference[name]:
            problems.append(f"{name} is {describe(ports[name])}, the interface has {describe(reference[name])}")
    return problems


def describe(port):
    direction, width = port
    return f"{direction} [{width - 1}:0]" if width > 1 else direction


def bus_ports(bit_ports):
    # {bit name: direction} to {port: (direction, width)}, refusing gaps and mixed directions
    grouped = collections.defaultdict(dict)
    scalars = {}
    problems = []
    for name, direction in bit_ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            grouped[match.group(1)][int(match.group(2))] = direction
        else:
            scalars[name] = direction
    ports = {name: (direction, 1) for name, direction in scalars.items()}
    for name, indices in grouped.items():
        directions = set(indices.values())
        if sorted(indices) != list(range(len(indices))) or len(directions) != 1:
            problems.append(f"bus {name} has bits {min(indices)} to {max(indices)} with gaps or mixed directions")
        ports[name] = (directions.pop(), len(indices))
    return ports, problems


# documents

def rst_rows(text, heading):
    # rows of the first simple table after the heading; continuation lines join the row above
    lines = text.splitlines()
    start = next((i for i, line in enumerate(lines)
                  if line.strip() == heading and i + 1 < len(lines) and re.fullmatch(r"[=\-~]+", lines[i + 1].strip())), None)
    if start is None:
        raise Unreadable(f"no section '{heading}'")
    rules = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])][:3]
    if len(rules) < 3:
        raise Unreadable(f"no table in section '{heading}'")
    columns = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[begin:(columns[k + 1][0] if k + 1 < len(columns) else len(line))].strip()
                 for k, (begin, _) in enumerate(columns)]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def interface_ports(text):
    ports = {}
    edges = {}
    for edge, port, direction, *_ in rst_rows(text, "Ports"):
        match = re.fullmatch(r"``(\w+)(?:\[(\d+):0\])?``", port)
        if not match or direction not in ("in", "out"):
            raise Unreadable(f"interface row '{edge} {port} {direction}' not understood")
        width = int(match.group(2)) + 1 if match.group(2) else 1
        ports[match.group(1)] = ({"in": "input", "out": "output"}[direction], width)
        edges[match.group(1)] = edge
    return ports, edges


def floorplan_pins(text):
    rules = []
    for edge, layers, names, _ in rst_rows(text, "Pins"):
        patterns = re.findall(r"``([\w*]+)``", names)
        if layers == "none":
            continue
        layer_list = re.findall(r"M\d+", layers)
        if not patterns or not layer_list:
            raise Unreadable(f"floorplan pin row '{edge} {layers} {names}' not understood")
        rules.append((edge, set(layer_list), [glob_regex(pattern) for pattern in patterns]))
    return rules


# netlists

def verilog_netlist(text, top):
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Unreadable(f"no module {top}")
    body = module.group(2)
    ports = {}
    for direction, msb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):0\])?\s*([^;]+);", body, re.M):
        for name in names.replace(" ", "").split(","):
            ports[name] = (direction, int(msb) + 1 if msb else 1)
    header = [name.strip() for name in module.group(1).split(",")]
    if sorted(header) != sorted(ports):
        raise Unreadable(f"module {top} header and declarations list other ports")
    instances = {}
    masters = collections.Counter()
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = set(re.findall(r"\.(\w+)\s*\(", connections))
        masters[master] += 1
    return ports, instances, masters


def model_ports(text, top):
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        raise Unreadable(f"no module {top}")
    ports = {}
    for direction, msb, name in re.findall(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):0\])?\s*(\w+)",
                                           module.group(1)):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    return ports


# DEF

def def_spares(text):
    # the die in um and the spare cells' masters and placement status
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not components:
        raise Unreadable("no units, die area or components")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    spares = {}
    for name, master, status in re.findall(r"^\s*- (\S+) (\S+)((?:\s+\+ [^;]*?)?) ;", components.group(1), re.S | re.M):
        if SPARE.match(name):
            placed = re.search(r"\+ (FIXED|PLACED|COVER|UNPLACED)", status)
            spares[name] = (master, placed.group(1) if placed else "UNPLACED")
    return (width, height), spares


# LEF

def lef_macro(text, name):
    macro = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"no MACRO {name}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        raise Unreadable(f"MACRO {name} has no SIZE")
    pins = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for keyword, value in re.findall(r"(LAYER|RECT)\s+([^;]+);", body):
            if keyword == "LAYER":
                layer = value.split()[0]
            else:
                shapes.append((layer, tuple(float(number) for number in value.split())))
        if not direction or not shapes:
            raise Unreadable(f"MACRO {name} pin {pin} has no direction or no shape")
        pins[pin] = {"direction": direction.group(1).lower(), "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def edges_of(shape, width, height):
    _, (x0, y0, x1, y1) = shape
    found = set()
    if abs(x0) < EDGE_TOLERANCE:
        found.add("west")
    if abs(x1 - width) < EDGE_TOLERANCE:
        found.add("east")
    if abs(y0) < EDGE_TOLERANCE:
        found.add("south")
    if abs(y1 - height) < EDGE_TOLERANCE:
        found.add("north")
    return found


# Liberty

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|(\})|(\w+)\s*:\s*"?([^;\n"]*)"?\s*;?')
    root = {"type": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip(), "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise Unreadable("unbalanced braces")
            stack.pop()
        elif match.group(4):
            stack[-1]["attributes"].setdefault(match.group(4), match.group(5).strip())
    if len(stack) != 1 or len(root["children"]) != 1 or root["children"][0]["type"] != "library":
        raise Unreadable("not one library group")
    return root["children"][0]


def liberty_name(text):
    return liberty_groups(text)["name"]


def liberty_cell(text, name):
    library = liberty_groups(text)
    types = {group["name"]: group["attributes"] for group in library["children"] if group["type"] == "type"}
    cells = [group for group in library["children"] if group["type"] == "cell" and group["name"] == name]
    if len(cells) != 1:
        raise Unreadable(f"no cell {name}")
    ports = {}
    clocks = set()
    supplies = set()
    for group in cells[0]["children"]:
        attributes = group["attributes"]
        if group["type"] == "pg_pin":
            supplies.add(group["name"])
            continue
        if group["type"] not in ("pin", "bus"):
            continue
        direction = attributes.get("direction")
        width = 1
        if group["type"] == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if not bus_type:
                raise Unreadable(f"bus {group['name']} has no type")
            width = int(bus_type["bit_width"])
            if sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"]))) != [0, width - 1]:
                raise Unreadable(f"bus {group['name']} does not run from {width - 1} to 0")
        ports[group["name"]] = (direction, width)
        if attributes.get("clock") == "true":
            clocks.add(group["name"])
    return ports, clocks, supplies, float(cells[0]["attributes"].get("area", "nan").rstrip(";") or "nan")


# SDC

def sdc_commands(text):
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def skeleton(line):
    depth = 0
    kept = []
    for character in line:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


REFERENCE = re.compile(r"\[get_(ports|pins|cells|clocks|nets)\s+(?:-\w+\s+)*(\{[^}]*\}|[^\]\s]+)\]")


def references(fragment):
    found = []
    for kind, names in REFERENCE.findall(fragment):
        found += [(kind, name) for name in names.strip("{}").split()]
    return found


# The writer lists the registers of an all_registers query one by one, and the check
# cannot resolve the query, so it stands for any cell.
REGISTERS = re.compile(r"\[all_registers\b[^\]]*\]")


def option_references(line):
    # references grouped by the option that precedes them
    marks = [(match.start(), match.group(1)) for match in re.finditer(r"\s(-from|-to|-through|-source|-reference_pin)\s", line)]
    groups = collections.defaultdict(list)
    found = [(match.start(), references(match.group(0))) for match in REFERENCE.finditer(line)]
    found += [(match.start(), [("cells", "*")]) for match in REGISTERS.finditer(line)]
    for start, names in found:
        option = "object"
        for position, name in marks:
            if position < start:
                option = name
        groups[option] += names
    return groups


def sdc_summary(text):
    summary = {"clocks": {}, "exceptions": [], "references": [], "delays": [], "sources": 0}
    for line in sdc_commands(text):
        command = line.split()[0]
        if command == "source":
            summary["sources"] += 1
        words = skeleton(line).split()
        flags = tuple(sorted(word for word in words[1:] if word.startswith("-")
                             and word not in ("-from", "-to", "-through", "-name", "-source", "-period", "-edges",
                                              "-master_clock", "-divide_by", "-clock", "-reference_pin")))
        groups = option_references(line)
        summary["references"] += [(command, option, kind, name) for option, found in groups.items() for kind, name in found]
        if command in ("create_clock", "create_generated_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            edges = re.search(r"-edges\s+\{([^}]*)\}", line)
            summary["clocks"][name.group(1) if name else "?"] = (
                command, float(period.group(1)) if period else None, tuple(edges.group(1).split()) if edges else None)
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            values = tuple(float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word))
            summary["exceptions"].append(((command, flags, values), groups))
        elif command in ("set_input_delay", "set_output_delay"):
            summary["delays"] += [(command, name) for kind, name in groups.get("object", []) if kind == "ports"]
    return summary


def pin_budgets(path):
    # rows of the constraints document's port table whose delays count from the clock at the pin:
    # (port names, clock, max ps, min ps)
    rows = []
    pattern = re.compile(r"^\S.*?\s{2,}((?:``[^`]+``(?:, )?)+)\s+(\S+)\s+(mean|pin)\s+([\d.]+)\s+([\d.]+)\s+[\d.]+$")
    for line in read(path).splitlines():
        match = pattern.match(line)
        if match and match.group(3) == "pin":
            rows.append((re.findall(r"``([^`]+)``", match.group(1)), match.group(2),
                         float(match.group(4)), float(match.group(5))))
    if not rows:
        raise Unreadable(f"{path}: no port delay counted from the pin in its port table")
    return rows


def port_delays(text):
    # {port bit: {side: (value, clock)}} of the set_input_delay and set_output_delay lines
    found = collections.defaultdict(dict)
    for line in sdc_commands(text):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.match(r"^set_\w+_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)(?: -add_delay)? "
                         r"\[get_ports \{([^}]*)\}\]$", line)
        if not match:
            raise Unreadable(f"port delay '{line}' has no form that the check reads")
        for name in match.group(4).split():
            found[name][match.group(3)] = (float(match.group(1)), match.group(2))
    return found


def clock_definitions(text):
    # {name: options of its create_clock or create_generated_clock}
    found = {}
    for line in sdc_commands(text):
        command = line.split()[0]
        if command not in ("create_clock", "create_generated_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        objects = references(line[line.rfind("["):])
        source = re.search(r"-source\s+\[get_(ports|pins)\s+\{?([^}\]\s]+)\}?\]", line)
        master = re.search(r"-master_clock\s+(?:\[get_clocks\s+\{?([^}\]\s]+)\}?\]|(\w+))", line)
        edges = re.search(r"-edges\s+\{([^}]*)\}", line)
        divide = re.search(r"-divide_by\s+(\d+)", line)
        period = re.search(r"-period\s+([\d.]+)", line)
        found[name.group(1) if name else "?"] = {
            "command": command, "object": objects[0] if len(objects) == 1 else None,
            "source": source.groups() if source else None, "master": master and (master.group(1) or master.group(2)),
            "edges": tuple(int(edge) for edge in edges.group(1).split()) if edges else None,
            "divide_by": int(divide.group(1)) if divide else None, "period": float(period.group(1)) if period else None,
            "invert": "-invert" in line}
    return found


def clock_origin(definitions, name, depth=0):
    # (clock port, edges of that port's clock or None for the clock itself), or None
    clock = definitions.get(name)
    if clock is None or depth > 4:
        return None
    if clock["command"] == "create_clock":
        return (clock["object"][1], None) if clock["object"] and clock["object"][0] == "ports" else None
    master = clock["master"]
    if master is None and clock["source"] and clock["source"][0] == "ports":
        master = next((other for other, options in definitions.items() if options["command"] == "create_clock"
                       and options["object"] == ("ports", clock["source"][1])), None)
    parent = clock_origin(definitions, master, depth + 1)
    if parent is None or clock["invert"]:
        return None
    if clock["divide_by"] == 1:
        return parent
    if clock["edges"] and parent[1] is None:
        return parent[0], clock["edges"]
    return None


def port_exceptions(summary):
    # exceptions that start at ports, by command, flags and ports, and the count of the others
    kept = collections.Counter()
    inner = 0
    for (command, flags, _), groups in summary["exceptions"]:
        objects = [item for found in groups.values() for item in found]
        starts = groups.get("-from", [])
        if not starts or any(kind not in ("ports", "clocks") for kind, _ in starts):
            inner += 1
            continue
        flags = tuple(flag for flag in flags if flag != "-ignore_clock_latency")
        ends = tuple(sorted(name for kind, name in groups.get("-to", []) if kind in ("ports", "clocks")))
        if any(kind not in ("ports", "clocks") for kind, _ in objects):
            ends = ()
        kept[(command, flags, tuple(sorted(name for _, name in starts)), ends)] += 1
    return kept, inner


# exceptions that the hand-off adds: trim_clk's data leaves on the edges of the clock that it is
# divided from
ADDED_EXCEPTIONS = [("set_multicycle_path", ("-setup", "-start"), ("clk_sym",), ("trim_clk",)),
                    ("set_multicycle_path", ("-hold", "-start"), ("clk_sym",), ("trim_clk",))]


# budgets

def wrapper_top(ports):
    names = sorted(ports)
    lines = [f"module handoff_top ({', '.join(names)});"]
    for name in names:
        direction, width = ports[name]
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"  tqm model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def budget_table(text):
    table = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) != 5 or words[2] not in ("timed", "clock", "constant"):
            raise Unreadable(f"budget line '{line}' not understood")
        table[words[0]] = tuple(words[2:])
    return table


def time_model(folder, model, ports, scratch):
    # the standalone constraints timed on the model alone, in a top that instantiates it
    os.makedirs(scratch, exist_ok=True)
    top = os.path.join(scratch, f"{model}_top.v")
    with open(top, "w") as file:
        file.write(wrapper_top(ports))
    budgets = os.path.join(scratch, f"{model}_budgets.txt")
    if os.path.exists(budgets):
        os.remove(budgets)
    environment = dict(os.environ, MODEL_MAX=os.path.join(folder, f"{model}.lib"),
                       MODEL_MIN=os.path.join(folder, f"{model}_min.lib"), MODEL_TOP=top,
                       MODEL_SDC=os.path.join(folder, f"{model}.sdc"), MODEL_BUDGETS=budgets)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "time_model.tcl")
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], env=environment, capture_output=True,
                                text=True, timeout=MODEL_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{model}: the timer did not run: {error}")
    log = result.stdout + result.stderr
    with open(os.path.join(scratch, f"{model}_timing.log"), "w") as file:
        file.write(log)
    problems = [line.strip() for line in log.splitlines() if re.match(r"^\s*(Error|Warning)\b", line)]
    if result.returncode != 0 or "MODEL TIMED" not in log or not os.path.exists(budgets):
        problems.append(f"the timer stopped with exit {result.returncode}, see {scratch}/{model}_timing.log")
        return None, problems
    return parse(budget_table, budgets), problems


def budget_differences(block, model, names):
    problems = []
    untimed = []
    worst = {"setup": (0.0, "none"), "hold": (0.0, "none")}
    for name in sorted(names):
        if name not in block or name not in model:
            problems.append(f"{name} is missing from the {'block' if name not in block else 'model'}'s budgets")
            continue
        if block[name][0] != model[name][0]:
            problems.append(f"{name} is {model[name][0]} with the model, {block[name][0]} in the block")
            continue
        if block[name][0] != "timed":
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = model[name][index], block[name][index]
            if ours == "none" and theirs == "none":
                untimed.append(f"{name} {check}")
            elif ours == "none" or theirs == "none":
                problems.append(f"{name} {check} has a path only {'in the block' if ours == 'none' else 'with the model'}")
            else:
                difference = float(ours) - float(theirs)
                if abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, name)
                if abs(difference) > BUDGET_TOLERANCE:
                    problems.append(f"{name} {check} slack {float(ours):.1f} ps with the model, {float(theirs):.1f} ps in the block")
    return problems, untimed, worst


# checks

def check(args):
    folder = args.handoff
    for view in VIEWS:
        path = os.path.join(folder, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"view {view}: missing or empty in {folder}")
    if failures:
        return

    interface, interface_edges = parse(interface_ports, args.interface)
    print(f"interface: {len(interface)} ports, {len(bits(interface))} bits")

    # ports of every view
    netlist_ports, full_instances, full_masters = parse(verilog_netlist, os.path.join(folder, "tqm.v"), "tqm")
    logical_ports, instances, logical_masters = parse(verilog_netlist, os.path.join(folder, "tqm_logical.v"), "tqm")
    lef_size, lef_pins = parse(lef_macro, os.path.join(folder, "tqm.lef"), "tqm")
    lef_bits = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_ports, lef_problems = bus_ports(lef_bits)
    libraries = {f"{model}{suffix}": parse(liberty_cell, os.path.join(folder, f"{model}{suffix}.lib"), "tqm")
                 for model in MODELS for suffix in ("", "_min")}
    verdict(port_differences(interface, netlist_ports), f"ports tqm.v: {len(netlist_ports)} ports")
    verdict(port_differences(interface, logical_ports), f"ports tqm_logical.v: {len(logical_ports)} ports")
    verdict(lef_problems + port_differences(interface, lef_ports), f"ports tqm.lef: {len(lef_ports)} ports")
    for library, (ports, _, _, _) in libraries.items():
        verdict(port_differences(interface, ports), f"ports {library}.lib: {len(ports)} ports")

    # the logical netlist is the full one less taps, fill and decap
    physical = sum(count for master, count in full_masters.items() if PHYSICAL.match(master))
    problems = [f"{master} x{count} left in" for master, count in logical_masters.items() if PHYSICAL.match(master)]
    for master in sorted(set(full_masters) | set(logical_masters)):
        if not PHYSICAL.match(master) and full_masters[master] != logical_masters[master]:
            problems.append(f"{master}: {full_masters[master]} in tqm.v, {logical_masters[master]} in tqm_logical.v")
    ties = sum(count for master, count in logical_masters.items() if TIE.match(master))
    verdict(problems, f"netlists: {sum(logical_masters.values())} logical cells with {ties} ties, "
                      f"{physical} physical cells only in tqm.v")

    # spare cells: fixed in the DEF, the same in both netlists, on the LEF's outline
    width, height = lef_size
    die, spares = parse(def_spares, os.path.join(folder, "tqm.def"))
    problems = []
    if not spares:
        problems.append("no spare cell in tqm.def")
    problems += [f"{name} is {status} in tqm.def" for name, (_, status) in sorted(spares.items()) if status != "FIXED"]
    for view, listed in (("tqm.v", full_instances), ("tqm_logical.v", instances)):
        held = {name for name in listed if SPARE.match(name)}
        problems += [f"{name} missing from {view}" for name in sorted(set(spares) - held)]
        problems += [f"{name} in {view} but not in tqm.def" for name in sorted(held - set(spares))]
    if max(abs(die[0] - width), abs(die[1] - height)) > EDGE_TOLERANCE:
        problems.append(f"tqm.def die {die[0]} x {die[1]} um, the LEF outline is {width} x {height}")
    verdict(problems, f"spare cells: {len(spares)} fixed in tqm.def and held by both netlists, die {die[0]} x {die[1]} um")

    # pin sides and layers
    rules = parse(floorplan_pins, args.floorplan)
    problems = []
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {"M8"}:
                problems.append(f"supply {name} on {', '.join(sorted(layers))}, expected M8 alone")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        allowed = [(edge, layers) for edge, layers, patterns in rules if any(pattern.match(base) for pattern in patterns)]
        if not allowed:
            problems.append(f"{name} is in no row of the floorplan's pin table")
            continue
        for shape in pin["shapes"]:
            edges = edges_of(shape, width, height)
            fits = [layers for edge, layers in allowed if edge in edges]
            if not fits:
                problems.append(f"{name} on the {'/'.join(sorted(edges)) or 'inside'} edge, expected {allowed[0][0]}")
            elif shape[0] not in set().union(*fits):
                problems.append(f"{name} on {shape[0]}, the {allowed[0][0]} edge takes {', '.join(sorted(set().union(*fits)))}")
            if base in interface_edges and interface_edges[base] not in edges:
                problems.append(f"{name} not on the {interface_edges[base]} edge of the interface")
    verdict(problems, f"pins tqm.lef: {len(lef_bits)} signal pins on their edges and layers, {width} x {height} um")

    # outline against the models' area, and each model named by its file
    for library, (_, _, supplies, area) in libraries.items():
        problems = []
        if abs(area - width * height) > 0.01 * width * height:
            problems.append(f"area {area} um2, the LEF outline is {width * height:.1f} um2")
        if supplies != {"VDD", "VSS"}:
            problems.append(f"supply pins {sorted(supplies)}, expected VDD and VSS")
        name = parse(liberty_name, os.path.join(folder, f"{library}.lib"))
        if name != library:
            problems.append(f"library {name}, expected {library}")
        verdict(problems, f"model {library}.lib: name, area and supply pins")

    # standalone constraints, which must resolve against the model alone
    model_bits = {name: interface[re.sub(r"\[\d+\]$", "", name)][0] for name in bits(interface)}
    clock_ports = set()
    for model in MODELS:
        mode, corner = model.split("_")[1:]
        text = read(os.path.join(folder, f"{model}.sdc"))
        written = sdc_summary(text)
        source_text = read(os.path.join(args.constraints, f"tqm_{mode}.sdc"))
        source = sdc_summary(source_text)
        problems = []
        first = text.splitlines()[0]
        if not re.match(rf"^#.*\b{mode} mode\b.*\b{corner} corner\b", first):
            problems.append(f"the first line does not name the {mode} mode and the {corner} corner")
        if written["sources"]:
            problems.append(f"{written['sources']} source commands")
        if "-reference_pin" in text:
            problems.append(f"{text.count('-reference_pin')} port delays with -reference_pin")
        for found in sorted(set(re.findall(r"\[(get_lib_cells|get_lib_pins|all_registers|all_clocks|get_nets)\b", text))):
            problems.append(f"{found} does not resolve against the model alone")
        for command, option, kind, name in written["references"]:
            if kind in ("pins", "cells", "nets"):
                problems.append(f"{command} names {kind[:-1]} {name}, which the model lacks")
            elif kind == "ports" and name not in model_bits and name not in interface:
                problems.append(f"{command} names port {name}, which the model lacks")
            elif kind == "clocks" and name not in written["clocks"]:
                problems.append(f"{command} names clock {name}, which the file does not create")
        for command, name in written["delays"]:
            expected = "input" if command == "set_input_delay" else "output"
            direction = model_bits.get(name) or interface.get(name, ("?",))[0]
            if direction != expected:
                problems.append(f"{command} on {name}, an {direction} port")
        verdict(problems, f"references {model}.sdc: {len(written['references'])} objects of the model, "
                          f"no reference pin, no source")

        # Clocks of the block's pins stay as they are, and trim_clk keeps its relation to the
        # clock port that it is divided from. The divided clocks of inner pins are left out.
        ours = clock_definitions(text)
        theirs = clock_definitions(source_text)
        problems = []
        left_out = []
        for name in sorted(set(ours) | set(theirs)):
            if name not in theirs:
                problems.append(f"clock {name} is not in the block's constraints")
            elif theirs[name]["object"] is None or theirs[name]["object"][0] != "ports":
                if name in ours:
                    problems.append(f"clock {name} of an inner pin is defined")
                else:
                    left_out.append(name)
            elif name not in ours:
                problems.append(f"clock {name} is missing")
            elif ours[name]["object"] != theirs[name]["object"]:
                problems.append(f"clock {name} is on {ours[name]['object']}, the block has {theirs[name]['object']}")
            elif clock_origin(ours, name) is None or clock_origin(ours, name) != clock_origin(theirs, name):
                problems.append(f"clock {name} comes from {clock_origin(ours, name)}, the block's from {clock_origin(theirs, name)}")
            elif ours[name]["command"] == "create_clock" and ours[name]["period"] != theirs[name]["period"]:
                problems.append(f"clock {name} has a period of {ours[name]['period']}, the block's {theirs[name]['period']}")
            elif ours[name]["command"] == "create_generated_clock" and \
                    len(re.findall(rf"^set_clock_latency -source -(early|late) \S+ \[get_clocks \{{{name}\}}\]", text, re.M)) != 2:
                problems.append(f"clock {name} has no early and late source latency")
        if mode == "func":
            clock_ports = {options["object"][1] for options in ours.values() if options["command"] == "create_clock"}
        verdict(problems, f"clocks {model}.sdc: {', '.join(sorted(ours))}, {', '.join(left_out) or 'none'} left to the model")

        # Exceptions from the block's pins stay, those between its own registers are left to the model.
        kept, _ = port_exceptions(written)
        expected, inner = port_exceptions(source)
        problems = []
        for command, flags, starts, ends in sorted(set(expected) - set(kept)):
            problems.append(f"{command} {' '.join(flags)} from {' '.join(starts)} is missing")
        for command, flags, starts, ends in sorted(set(kept) - set(expected) - set(ADDED_EXCEPTIONS)):
            problems.append(f"{command} {' '.join(flags)} from {' '.join(starts)} is not among the block's exceptions")
        verdict(problems, f"exceptions {model}.sdc: {sum(kept.values())} from the block's pins, "
                          f"{inner} between its registers left to the model")

    # Budgets that count from the clock at the pin reach the standalone files as the constraints
    # document gives them, with no insertion delay added.
    budgets = pin_budgets(args.constraints_document)
    for model in MODELS:
        if model.split("_")[1] != "func":
            continue
        delays = port_delays(read(os.path.join(folder, f"{model}.sdc")))
        problems = []
        checked = 0
        for names, clock, most, least in budgets:
            for bit in sorted(name for name in model_bits if re.sub(r"\[\d+\]$", "", name) in names):
                checked += 1
                for side, expected in (("-max", most), ("-min", least)):
                    value, used = delays.get(bit, {}).get(side, (None, None))
                    if value is None:
                        problems.append(f"{bit} has no {side} delay")
                    elif used != clock or abs(value - expected) > 0.001:
                        problems.append(f"{bit} {side} {value:g} ps on {used}, the pin budget is {expected:g} ps on {clock}")
        verdict(problems if checked else ["no port of the pin budgets"],
                f"pin budgets {model}.sdc: {checked} port bits as the constraints document gives them")

    # the models' clock pins are the clock ports of the functional mode
    for library, (_, clocks, _, _) in libraries.items():
        problems = [f"clock pin {name} has no create_clock" for name in sorted(clocks - clock_ports)]
        problems += [f"clock port {name} is no clock pin" for name in sorted(clock_ports - clocks)]
        verdict(problems, f"clocks {library}.lib: {', '.join(sorted(clocks))}")

    # Each port's worst setup and hold slack with the model and the standalone constraints, against
    # the block's own constraints on the routed netlist and its parasitics at the same corner.
    scratch = os.path.join(folder, "check")
    for model in MODELS:
        block = parse(budget_table, os.path.join(folder, "logs", f"ports_{model[4:]}.txt"))
        ports = libraries[model][0]
        table, problems = time_model(folder, model, ports, scratch)
        untimed = []
        worst = {"setup": (0.0, "none"), "hold": (0.0, "none")}
        if table is not None:
            differences, untimed, worst = budget_differences(block, table, bits(interface))
            problems += differences
        if problems:
            verdict(problems, f"budgets {model}")
        else:
            print(f"PASS budgets {model}: every port within {BUDGET_TOLERANCE:g} ps of the block, worst setup "
                  f"{worst['setup'][0]:+.2f} ps at {worst['setup'][1]}, hold {worst['hold'][0]:+.2f} ps at "
                  f"{worst['hold'][1]}, no path in either at {len(untimed)} checks ({', '.join(untimed[:6])}"
                  f"{', ...' if len(untimed) > 6 else ''})")

    # parasitics
    for corner in ("SS", "FF"):
        problems = []
        header = {}
        spef_ports = {}
        nets = 0
        with open(os.path.join(folder, f"tqm_{corner}.spef")) as spef:
            section = None
            names = {}
            for line in spef:
                match = re.match(r"^\*(DESIGN|DIVIDER)\s+\"?([^\"\s]+)", line)
                if match:
                    header[match.group(1)] = match.group(2)
                if line.startswith("*"):
                    section = line.split()[0]
                if section == "*NAME_MAP" and re.match(r"^\*\d+\s", line):
                    key, value = line.split()[:2]
                    names[key] = value
                elif section == "*PORTS" and re.match(r"^\S+\s+[IOB]\b", line):
                    name, direction = line.split()[:2]
                    spef_ports[names.get(name, name).replace("\\", "")] = direction
                if line.startswith("*D_NET"):
                    nets += 1
        if header.get("DESIGN") != "tqm":
            problems.append(f"design {header.get('DESIGN')}, expected tqm")
        if header.get("DIVIDER") != "|":
            problems.append(f"divider {header.get('DIVIDER')}, expected '|' for the names that hold '/'")
        signal_bits = bits(netlist_ports)
        if set(spef_ports) - {"VDD", "VSS"} != signal_bits:
            problems.append(f"{len(spef_ports)} ports, the netlist has {len(signal_bits)} bits")
        if nets == 0:
            problems.append("no net")
        verdict(problems, f"parasitics tqm_{corner}.spef: {nets} nets, {len(spef_ports)} ports")

    # layout
    try:
        import klayout.db as db
        layout = db.Layout()
        layout.read(os.path.join(folder, "tqm.gds"))
        top = layout.top_cell()
        box = top.dbbox() if top else None
        problems = []
        if not top or top.name != "tqm":
            problems.append(f"top cell {top.name if top else 'none'}, expected tqm")
        elif max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > GDS_OVERHANG:
            problems.append(f"extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
                            f"the LEF outline is {width} x {height}")
        verdict(problems, f"layout tqm.gds: top cell {top.name if top else 'none'}, within {GDS_OVERHANG} um of the outline")
    except ImportError:
        fail("layout tqm.gds: klayout.db is not available to read it")
    except RuntimeError as error:
        fail(f"layout tqm.gds: {error}")

    # sampler front end
    sampler_ports = {name: (OPPOSITE[direction], width) for name, (direction, width) in interface.items()
                     if interface_edges[name] == "south" and not name.startswith("rst_")}
    sampler_size, sampler_pins = parse(lef_macro, os.path.join(folder, "sampler.lef"), "sampler")
    sampler_lef, problems = bus_ports({name: pin["direction"] for name, pin in sampler_pins.items()
                                       if pin["use"] not in ("POWER", "GROUND")})
    sampler_lib, _, _, sampler_area = parse(liberty_cell, os.path.join(folder, "sampler.lib"), "sampler")
    verdict(problems + port_differences(sampler_ports, sampler_lef), f"ports sampler.lef: {len(sampler_lef)} ports")
    verdict(port_differences(sampler_ports, sampler_lib), f"ports sampler.lib: {len(sampler_lib)} ports")

    # The model is the bench's front end: it drives every sampler output and watches the symbol
    # clock and tap to form the driver waveform. The bench sets the driver directly, so the
    # model has no trim inputs.
    model = parse(model_ports, os.path.join(folder, "sampler_model.sv"), "sampler_model")
    problems = []
    for name, port in sampler_ports.items():
        if port[0] == "output" and model.get(name) != port:
            problems.append(f"{name} is {describe(model[name]) if name in model else 'missing'}, expected {describe(port)}")
    for name, port in model.items():
        if name in sampler_ports and model[name] != sampler_ports[name]:
            problems.append(f"{name} is {describe(port)}, expected {describe(sampler_ports[name])}")
        elif name not in sampler_ports and (port[0] != "input" or interface.get(name) != port):
            problems.append(f"{name} is neither a sampler output nor a block input it can watch")
    unmodelled = sorted(name for name, port in sampler_ports.items() if port[0] == "input" and name not in model)
    verdict(problems, f"ports sampler_model.sv: {len(model)} ports, {', '.join(unmodelled) or 'no input'} not modelled")

    # Each sampler pin faces the block pin of its name across the channel, on its layer.
    problems = []
    if abs(sampler_size[0] - width) > EDGE_TOLERANCE:
        problems.append(f"sampler is {sampler_size[0]} um wide, the block {width} um")
    if abs(sampler_area - sampler_size[0] * sampler_size[1]) > 0.01 * sampler_size[0] * sampler_size[1]:
        problems.append(f"sampler.lib gives an area of {sampler_area} um2, its LEF {sampler_size[0] * sampler_size[1]:.2f} um2")
    for name, pin in sorted(sampler_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, (x0, _, x1, y1) = pin["shapes"][0]
        block = lef_pins.get(name)
        if not block:
            continue
        block_layer, (bx0, by0, bx1, _) = block["shapes"][0]
        if abs(y1 - sampler_size[1]) > EDGE_TOLERANCE or abs(by0) > EDGE_TOLERANCE:
            problems.append(f"{name} is not at the sampler's north and the block's south edge")
        elif layer != block_layer or abs((x0 + x1) / 2 - (bx0 + bx1) / 2) > EDGE_TOLERANCE:
            problems.append(f"{name} at x {(x0 + x1) / 2:.3f} on {layer}, the block pin at {(bx0 + bx1) / 2:.3f} on {block_layer}")
    verdict(problems, f"facing sampler.lef: {len(sampler_lef)} ports against the block's south pins")


def apply_case(case, folder, scratch):
    # a case names a view and regular expression edits, applied to a copy of the folder; an
    # edit adds a number to the first group of each match or replaces the match
    lines = read(case).splitlines()
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    for view in os.listdir(folder):
        if os.path.isfile(os.path.join(folder, view)) or view == "logs":
            os.symlink(os.path.abspath(os.path.join(folder, view)), os.path.join(scratch, view))
    edits = [line.split(": ", 1) for line in lines if re.match(r"^(view|find|replace|add|remove): ", line)]
    if not edits:
        raise Unreadable(f"{case}: no edit")
    view = None
    pattern = None
    for key, value in edits:
        if key == "remove":
            os.remove(os.path.join(scratch, value))
        elif key == "view":
            view = value
            path = os.path.join(scratch, view)
            text = read(os.path.realpath(path))
            os.remove(path)
        elif key == "find":
            pattern = value
        else:
            if key == "add":
                # the number that the pattern's first group holds, moved by the value
                def moved(match):
                    offset = match.start(1) - match.start(0)
                    number = f"{float(match.group(1)) + float(value):.4f}"
                    return match.group(0)[:offset] + number + match.group(0)[offset + len(match.group(1)):]
                replacement = moved
            else:
                replacement = value.replace("\\n", "\n")
            text, count = re.subn(pattern, replacement, text, flags=re.M)
            if count == 0:
                raise Unreadable(f"{case}: '{pattern}' matches nothing in {view}")
            with open(os.path.join(scratch, view), "w") as file:
                file.write(text)
    return scratch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--floorplan", default="doc/floorplan.rst")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--constraints-document", default="doc/constraints.rst")
    parser.add_argument("--case")
    args = parser.parse_args()
    try:
        if args.case:
            name = os.path.splitext(os.path.basename(args.case))[0]
            args.handoff = apply_case(args.case, args.handoff, os.path.join(args.handoff, "cases", name))
        check(args)
    except Unreadable as error:
        fail(f"unreadable: {error}")
    except (KeyError, ValueError, IndexError) as error:
        fail(f"check broke down: {type(error).__name__} {error}")
    print("HANDOFF FAIL" if failures else "HANDOFF PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
