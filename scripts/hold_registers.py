#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# A copy of a netlist in which the named flops hold a value: each one's QN net is driven by a
# tie cell instead, and the flop's output is left open.
INSTANCE = re.compile(r"^\s*((?:SDF|DFF)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--hold", nargs="+", required=True, help="NAME_PATTERN=0 or =1")
    arguments = parser.parse_args()
    holds = [(pattern, value) for pattern, value in (entry.rsplit("=", 1) for entry in arguments.hold)]
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    ties = []
    used = {pattern: 0 for pattern, _ in holds}

    def edit(found):
        name = found.group(2).lstrip("\\")
        for pattern, value in holds:
            if fnmatch.fnmatchcase(name, pattern):
                output = re.search(r"\.QN\((\\\S+\s|[^)\s]+)\s*\)", found.group(3))
                if not output:
                    sys.exit(f"hold: no QN net on {name}")
                ties.append((output.group(1).strip(), "1" if value == "0" else "0"))
                used[pattern] += 1
                return found.group(0).replace(output.group(0), ".QN()")
        return found.group(0)

    text = INSTANCE.sub(edit, text)
    for pattern, count in used.items():
        if count == 0:
            sys.exit(f"hold: no flop matches {pattern}")
    cells = []
    for index, (net, level) in enumerate(ties):
        master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if level == "1" else ("TIELOx1_ASAP7_75t_R", "L")
        net = net + " " if net.startswith("\\") else net
        cells.append(f" {master} held_tie_{index} (.{pin}({net}));\n")
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    with open(arguments.output, "w") as out:
        out.write(text)
    print(f"hold: {len(ties)} flops held, " + ", ".join(f"{pattern} {count}" for pattern, count in used.items()))


if __name__ == "__main__":
    main()
