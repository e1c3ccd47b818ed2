import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--clearance", type=float, required=True)
arguments = parser.parse_args()

supply = None
layer = None
lines = []
for line in open(arguments.source):
    pin = re.match(r"\s*PIN (\S+)", line)
    if pin:
        supply = pin.group(1) in ("VDD", "VSS")
    elif re.match(r"\s*END (VDD|VSS)\b", line):
        supply = False
    found = re.match(r"\s*LAYER (\S+)", line)
    if found:
        layer = found.group(1)
    box = re.match(r"(\s*RECT )([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;.*)", line, re.S)
    if supply and layer == "M4" and box and float(box.group(2)) < arguments.clearance:
        line = f"{box.group(1)}{arguments.clearance:.3f} {box.group(3)} {box.group(4)} {box.group(5)}{box.group(6)}"
    lines.append(line)
open(arguments.target, "w").writelines(lines)
