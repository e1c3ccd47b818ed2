#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD = re.compile(r"^HB\dxp67_")


def read_def(path):
    with open(path) as layout:
        text = layout.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    cells = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        cells[name] = (master, (int(place.group(1)), int(place.group(2))) if place else None)
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for found in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
        name, body = found.groups()
        routed = body.find("+ ROUTED")
        nets[name] = " ".join(body[routed:].split()) if routed >= 0 else ""
    return units, cells, nets


# length of the wires of one net, from the points of its routing statements
def wire_length(route):
    total = 0
    for statement in re.split(r"\bNEW\b|\+ ROUTED", route):
        statement = re.sub(r"\+?\s*RECT\s*\([^)]*\)", "", statement)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total


def clock_table(path):
    trees = {}
    corner = None
    for line in open(path):
        found = re.match(r"clock trees at the (\w+) corner", line)
        if found:
            corner = found.group(1)
            continue
        words = line.split()
        if corner and len(words) >= 8 and words[0].startswith("clk_") and re.match(r"^\d+$", words[1]):
            trees[(words[0], corner)] = {"registers": int(words[1]), "mean": float(words[4]), "skew": float(words[7])}
        if not line.strip():
            corner = None if corner and trees else corner
    return trees


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--base-clocks", help="clock check log of the base")
    parser.add_argument("--eco-clocks", help="clock check log of the ECO")
    arguments = parser.parse_args()

    units, base_cells, base_nets = read_def(arguments.base)
    _, eco_cells, eco_nets = read_def(arguments.eco)

    def logic(cells):
        return {name: entry for name, entry in cells.items() if not PHYSICAL.match(entry[0])}

    base_logic = logic(base_cells)
    eco_logic = logic(eco_cells)
    added = [name for name in eco_logic if name not in base_logic]
    removed = [name for name in base_logic if name not in eco_logic]
    kept = [name for name in eco_logic if name in base_logic]
    resized = [name for name in kept if eco_logic[name][0] != base_logic[name][0]]
    moved = [(abs(eco_logic[name][1][0] - base_logic[name][1][0]) + abs(eco_logic[name][1][1] - base_logic[name][1][1]), name)
             for name in kept if eco_logic[name][1] != base_logic[name][1]]
    largest = max(moved) if moved else (0, "none")

    rerouted = [name for name in eco_nets if name in base_nets and eco_nets[name] != base_nets[name]]
    new_nets = [name for name in eco_nets if name not in base_nets and eco_nets[name]]
    gone_nets = [name for name in base_nets if name not in eco_nets]
    base_length = sum(wire_length(route) for route in base_nets.values()) / units
    eco_length = sum(wire_length(route) for route in eco_nets.values()) / units
    base_hold = sum(1 for master, _ in base_logic.values() if HOLD.match(master))
    eco_hold = sum(1 for master, _ in eco_logic.values() if HOLD.match(master))

    print(f"cells added      {len(added)}")
    print(f"cells removed    {len(removed)}")
    print(f"cells resized    {len(resized)}")
    print(f"cells moved      {len(moved)}, largest {largest[0] / units:.3f} um ({largest[1]})")
    print(f"nets rerouted    {len(rerouted)} of those in both, {len(new_nets)} new nets routed, {len(gone_nets)} nets gone")
    print(f"wire length      {base_length:.1f} um -> {eco_length:.1f} um ({eco_length - base_length:+.1f} um, "
          f"{100.0 * (eco_length - base_length) / base_length:+.3f}%)")
    print(f"hold cells       {base_hold} -> {eco_hold}")
    if arguments.base_clocks and arguments.eco_clocks:
        before = clock_table(arguments.base_clocks)
        after = clock_table(arguments.eco_clocks)
        print(f"{'clock':10s} {'corner':6s} {'registers':>15s} {'mean insertion (ps)':>22s} {'skew (ps)':>16s}")
        for key in sorted(after):
            if key not in before:
                continue
            b, a = before[key], after[key]
            print(f"{key[0]:10s} {key[1]:6s} {b['registers']:>7d} -> {a['registers']:<5d} "
                  f"{b['mean']:>9.1f} -> {a['mean']:<9.1f} {b['skew']:>6.1f} -> {a['skew']:<6.1f}")


if __name__ == "__main__":
    sys.exit(main())
