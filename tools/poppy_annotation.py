#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def asynchronous_stages(sdc_path):
    stages = []
    with open(sdc_path) as sdc:
        for line in sdc:
            if not line.startswith("set_false_path -hold"):
                continue
            found = re.search(r"-to \[get_cells \{?([^}\]]+)\}?\]", line)
            if found:
                stages.extend(found.group(1).split())
    return stages


def annotation_faults(log_text, sdf_path):
    entries = 0
    blanks = 0
    with open(sdf_path) as sdf:
        for text in sdf:
            entries += text.count("(CELLTYPE ")
            blanks += text.count("()")
    summary = re.search(r"^\[sdf\] .*$", log_text, re.M)
    if not summary:
        return [f"no [sdf] summary in the log, so {sdf_path} was not read"], ""
    line = summary.group(0)
    counts = {
        "cells": r"cells (\d+)/(\d+) matched",
        "IOPATH": r"IOPATH (\d+) \((\d+) applied\)",
        "TIMINGCHECK": r"TIMINGCHECK (\d+) \((\d+) applied\)",
        "INTERCONNECT": r"INTERCONNECT/PORT (\d+) \((\d+) applied",
    }
    faults = []
    figures = {}
    for name, pattern in counts.items():
        found = re.search(pattern, line)
        if not found:
            faults.append(f"no {name} count in the [sdf] summary")
            continue
        figures[name] = (int(found.group(1)), int(found.group(2)))
    if "cells" in figures and not (figures["cells"][0] == figures["cells"][1] == entries > 1):
        faults.append(f"{figures['cells'][0]} of {figures['cells'][1]} cells matched, against {entries} in {sdf_path}")
    for name in ("IOPATH", "TIMINGCHECK"):
        if name in figures and not (figures[name][0] == figures[name][1] > 0):
            faults.append(f"{figures[name][1]} of {figures[name][0]} {name} entries applied")
    for pattern in (r"\b0 not found", r"\b0 CELLTYPE mismatch", r"\b0 unresolved", r"parse errors 0\b", r"skipped constructs 0\b"):
        if not re.search(pattern, line):
            faults.append(f"the [sdf] summary lacks '{pattern.replace(chr(92) + 'b', '')}'")
    # A value that the chosen triple field leaves empty annotates nothing, although
    # the entry still counts as applied.
    empty = re.search(r"empty selected delval components (\d+)", line)
    if not empty:
        faults.append("no count of empty values in the [sdf] summary")
    elif int(empty.group(1)) > blanks:
        faults.append(f"{empty.group(1)} values empty in the chosen field, against {blanks} empty in {sdf_path}")
    cells = figures.get("cells", (0, 0))[0]
    paths = figures.get("IOPATH", (0, 0))[1]
    wires = figures.get("INTERCONNECT", (0, 0))[1]
    checks = figures.get("TIMINGCHECK", (0, 0))[1]
    return faults, f"{cells} cells, {paths} IOPATH, {wires} INTERCONNECT and {checks} TIMINGCHECK entries applied"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--assertion-stage", action="append", default=[])
    parser.add_argument("--assertion-window", type=float, default=0.0)
    options = parser.parse_args()

    with open(options.log) as log:
        log_text = log.read()
    faults, figures = annotation_faults(log_text, options.sdf)
    print(f"{options.name} annotation: {options.sdf}, {figures}")

    # report times are in the unit that the summary names
    violations = re.search(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation", log_text, re.M)
    if not violations:
        faults.append("no [tchk] summary in picoseconds in the log, so the timing checks did not run as set")
    stages = asynchronous_stages(options.sdc)
    if not stages:
        faults.append(f"no asynchronous stages found in {options.sdc}")
    assertions = [float(time) * 1000 for time in re.findall(r"asserted at ([0-9.]+) ns", log_text)]

    tally = {"asynchronous first stage": 0, "reset assertion": 0, "elsewhere": 0}
    try:
        report = open(options.report)
    except OSError:
        faults.append(f"no timing check report {options.report}")
        report = []
    for number, line in enumerate(report, 1):
        words = line.rstrip("\n").split("\t")
        if number == 1:
            if words[:4] != ["t", "instance", "cell", "check"]:
                faults.append(f"{options.report}: unexpected header '{line.strip()}'")
                break
            continue
        if len(words) < 8 or not words[0].isdigit():
            faults.append(f"{options.report}:{number}: cannot read '{line.strip()}'")
            continue
        time = int(words[0])
        instance = words[1]
        if instance.startswith(options.scope + "."):
            instance = instance[len(options.scope) + 1:]
        if any(fnmatch.fnmatchcase(instance, stage) for stage in stages):
            tally["asynchronous first stage"] += 1
        elif any(fnmatch.fnmatchcase(instance, stage) for stage in options.assertion_stage) and \
                any(0 <= time - start <= options.assertion_window * 1000 for start in assertions):
            tally["reset assertion"] += 1
        else:
            tally["elsewhere"] += 1
            faults.append(f"timing check {words[3]} on {instance} at {time / 1000:.3f} ns, short by {words[7]} ps")
    if violations and int(violations.group(1)) != sum(tally.values()):
        faults.append(f"{options.report} holds {sum(tally.values())} of {violations.group(1)} violations")
    print(f"{options.name} timing checks: " + ", ".join(f"{count} {kind}" for kind, count in tally.items()))

    for fault in faults:
        print(f"{options.name} FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
