#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 28.0
UTILIZATION_PLAN = 62.0
UTILIZATION_LIMIT = 65.0

# no function, no area in the count of cells
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Spare cells (spare_<region>_<n>_<role>) come in at the floorplan, never from synthesis. They
# are RVT and would dilute the SLVT share, so the share leaves them out.
SPARE = re.compile(r"^\\?spare_[a-z]+[0-9]*_[0-9]+_")
CLASSES = ("logic", "buffers", "ties", "spare cells", "taps", "macros", "fill")


def fail(message):
    print(f"CELLS FAIL {message}")
    sys.exit(1)


def lef_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        files = glob.glob(os.path.expandvars(pattern))
        if not files:
            fail(f"no LEF matches {pattern}")
        for path in files:
            macro = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def netlist_instances(path):
    # an instance statement starts with the master and the instance name
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    instances = []
    with open(path) as netlist:
        for line in netlist:
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                instances.append((match.group(2), match.group(1)))
    return instances


def slvt_share(instances, source):
    cells = [(name, master) for name, master in instances if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
    spares = sum(1 for name, _ in cells if SPARE.match(name))
    cells = [master for name, master in cells if not SPARE.match(name)]
    if not cells:
        fail(f"no standard cells in {source}")
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells)
    aside = f", {spares} spare cells left out" if spares else ""
    print(f"CELLS SLVT {share:.1f}% of {len(cells)} cells in {source} ({slvt} SLVT{aside}), limit {SLVT_LIMIT:.0f}%")
    return share


def cell_class(name, master):
    if SPARE.match(name):
        return "spare cells"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if not master.endswith(("_R", "_L", "_SL")):
        return "macros"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    return "logic"


def read_def(path):
    rows = []
    components = []
    with open(path) as layout:
        text = layout.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        fail(f"no UNITS in {path}")
    units = float(match.group(1))
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append(tuple(int(value) for value in row.groups()[1:]) + (row.group(1),))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    for component in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section.group(2)):
        components.append((component.group(1), component.group(2), component.group(3)))
    if len(components) != int(section.group(1)):
        fail(f"{path} lists {section.group(1)} components but {len(components)} were read")
    return units, rows, components


def utilization(path, sizes):
    units, rows, components = read_def(path)
    if not rows:
        fail(f"no ROW in {path}")
    sites = {}
    for x, y, count_x, count_y, step_x, step_y, site in rows:
        sites.setdefault(site, []).append((x, y, count_x, count_y, step_x, step_y))
    # the rows span the core; a row's height is its site's
    core_left = min(row[0] for row in rows) / units
    core_bottom = min(row[1] for row in rows) / units
    for site in sites:
        if "__site_height__" + site not in sizes:
            fail(f"site {site} of {path} is not in the LEF")
    core_right = max(row[0] + row[2] * row[4] for row in rows) / units
    row_height = sizes["__site_height__" + rows[0][6]]
    core_top = max(row[1] for row in rows) / units + row_height
    core = (core_right - core_left) * (core_top - core_bottom)

    count = dict.fromkeys(CLASSES, 0)
    size = dict.fromkeys(CLASSES, 0.0)
    unplaced = 0
    missing = set()
    for name, master, rest in components:
        kind = cell_class(name, master)
        count[kind] += 1
        if kind == "fill":
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if not re.search(r"\+\s+(PLACED|FIXED)", rest):
            unplaced += 1
        size[kind] += sizes[master]
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing))}")
    if unplaced:
        fail(f"{unplaced} components of {path} are not placed")
    for kind in CLASSES:
        counted = "not counted" if kind == "fill" else f"{size[kind]:9.1f} um2"
        print(f"CELLS class {kind:<12} {count[kind]:7d} cells {counted}")
    area = sum(size.values())
    macros = size["macros"]
    percent = 100.0 * area / core
    print(f"CELLS utilization {percent:.1f}% of a {core:.0f} um2 core in {path} "
          f"(cells, taps and spare cells {area - macros:.0f} um2, macros {macros:.0f} um2), "
          f"plan {UTILIZATION_PLAN:.0f}%, limit {UTILIZATION_LIMIT:.0f}%")
    return percent


def site_heights(patterns, sizes):
    for pattern in patterns:
        for path in glob.glob(os.path.expandvars(pattern)):
            site = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "SITE":
                        site = words[1]
                    elif site and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        sizes[site] = float(words[1]) * float(words[3].rstrip(";"))
                        sizes["__site_height__" + site] = float(words[3].rstrip(";"))
                        site = None
                    elif words[:1] == ["END"] and site and words[1:2] == [site]:
                        site = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()
    for path in (options.netlist, options.layout):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    sizes = lef_sizes(options.lef)
    site_heights(options.lef, sizes)
    failures = []
    share = slvt_share(netlist_instances(options.netlist), options.netlist)
    if share > SLVT_LIMIT:
        failures.append(f"SLVT share {share:.1f}% above {SLVT_LIMIT:.0f}%")
    _, _, components = read_def(options.layout)
    share = slvt_share([(name, master) for name, master, _ in components], options.layout)
    if share > SLVT_LIMIT:
        failures.append(f"SLVT share {share:.1f}% of the layout above {SLVT_LIMIT:.0f}%")
    percent = utilization(options.layout, sizes)
    if percent > UTILIZATION_LIMIT:
        failures.append(f"utilization {percent:.1f}% above {UTILIZATION_LIMIT:.0f}%")
    elif percent > UTILIZATION_PLAN:
        print(f"CELLS note: utilization {percent:.1f}% is above the planned {UTILIZATION_PLAN:.0f}%")
    for failure in failures:
        print(f"CELLS FAIL {failure}")
    if failures:
        sys.exit(1)
    print("CELLS PASS")


if __name__ == "__main__":
    main()
