#!/usr/bin/env python3
"""The integration notes' pin table, written from a routed DEF.

Each row is a port bus on one edge: its bits, the range of its pin centres
along the edge from the origin, and the layers of its pins.
"""
import re
import sys

ORDER = {"north": 0, "south": 1, "west": 2, "east": 3}


def main(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    rows = {}
    for block in section.split(";\n"):
        name = re.search(r"- (\S+) \+ NET", block)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not name or "USE POWER" in block or "USE GROUND" in block:
            continue
        if not placed or not shape:
            sys.exit(f"pin {name.group(1)} has no placement or shape")
        layer = shape.group(1)
        x = int(placed.group(1)) + (int(shape.group(2)) + int(shape.group(4))) / 2
        y = int(placed.group(2)) + (int(shape.group(3)) + int(shape.group(5))) / 2
        if abs(x - die[0]) < 1000:
            edge, along = "west", y
        elif abs(x - die[2]) < 1000:
            edge, along = "east", y
        elif abs(y - die[1]) < 1000:
            edge, along = "south", x
        elif abs(y - die[3]) < 1000:
            edge, along = "north", x
        else:
            sys.exit(f"pin {name.group(1)} at ({x}, {y}) is on no edge")
        port = re.sub(r"\\?\[\d+\\?\]$", "", name.group(1))
        row = rows.setdefault((edge, port), {"bits": 0, "along": [], "layers": set()})
        row["bits"] += 1
        row["along"].append(along / units)
        row["layers"].add(layer)
    ordered = sorted(rows.items(), key=lambda item: (ORDER[item[0][0]], min(item[1]["along"]), item[0][1]))
    print("===== ================== ====== ================== ==========")
    print("Edge  Ports              Bits   Position (um)      Layers")
    print("===== ================== ====== ================== ==========")
    for (edge, port), row in ordered:
        low, high = min(row["along"]), max(row["along"])
        position = f"{low:.2f}" if row["bits"] == 1 else f"{low:.2f} to {high:.2f}"
        layers = ", ".join(sorted(row["layers"], key=lambda name: int(name[1:])))
        print(f"{edge:<5} {'``' + port + '``':<18} {row['bits']:<6} {position:<18} {layers}")
    print("===== ================== ====== ================== ==========")


if __name__ == "__main__":
    main(sys.argv[1])
