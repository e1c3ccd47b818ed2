#!/usr/bin/env python3
import argparse
import re
import sys

# probe rows of each group in the specification's clock gating tables; a group
# with one duty per part lists its parts in the order of its duties
GROUPS = {
    "window ``head_*`` (popped entry)": [["window head"]],
    "window stage 1 (``s1_*``)": [["window stage 1"]],
    "window stage 2 (``s2_*``)": [["window stage 2"]],
    "window stage 3 and ring data (``s3_*``)": [["window stage 3"]],
    "window broadcast (``bc_*``)": [["window broadcast"]],
    "window ``bank``, ``bank1_count``": [["window bank choice"]],
    "ACCEPTED, KEPT": [["statistics accepted", "statistics kept"]],
    "SET_ASIDE": [["statistics set aside"]],
    "STALE, LOST": [["statistics stale", "statistics lost"]],
    "OCTANT0 to OCTANT7": [[f"statistics octant {o}" for o in range(8)]],
    "TIMEOUTS and STATUS timed out": [["statistics time-outs"]],
    "TURNAROUND": [["statistics turnaround"]],
    "banks centre broadcast (``centre_*``)": [["banks centre broadcast"]],
    "banks count read bins (``count_bin``)": [["banks count bins"]],
    "banks read reply (``acc_rd_data``)": [["banks read reply"]],
    "bank control window count (``windows_done``)": [["bank control windows done"]],
    "bin count read data": [["bin count read data"]],
    "bin counts, by bank and phase": [[f"bin counters {8 * g} to {8 * g + 7}" for g in range(8)]],
    "tile hop (``hop_*``), each tile": [["tile hop (each tile)"]],
    "tile products and bin of a bank, each tile": [["tile slots of bank 0 (each tile)",
                                                    "tile slots of bank 1 (each tile)"]],
    "tile read data (``rd_data``)": [["tile 0 read data"], [f"tile {g} read data" for g in range(1, 8)]],
    "solver read bus data (``bus_data``)": [["solver bus data"]],
    "solver host read data, store and bank": [["solver store read data"], ["solver bank read data"]],
    "solver bin sums and counts": [["solver linear first", "solver linear sum", "solver bin magnitude",
                                    "solver bin count"]],
    "divider operands, each divider": [["divider 0 operands", "divider 1 operands"]],
    "divider steps, each divider": [["divider 0 steps", "divider 1 steps"]],
    "solver quotient (``y_value``)": [["solver quotient"]],
    "solver profile and phase sums": [["solver profile"]],
    "solver amplitude and timing totals": [["solver totals"]],
    "solver error chain": [["solver error chain"]],
    "solver gain high half": [["solver gain high"]],
    "solver multiplier operands": [["solver operands"]],
    "multiplier partial products": [["multiplier partial products"]],
    "multiplier product": [["multiplier product"]],
    "solver accumulator": [["solver accumulator"]],
    "solver parameter word": [["solver parameter word"]],
    "solver step delta, value sum": [["solver step delta", "solver value sum"]],
    "solver trim and tap parts": [["solver trim and tap parts"]],
    "solver store address and write data": [["solver store port"]],
    "solver settling count": [["solver settle count"]],
    "core registers (configuration)": [["core configuration"]],
    "core access address and data": [["core access"]],
    "core read data and error": [["core read data"]],
    "tap staging": [["tap staging"]],
    "trim staging": [["trim staging"]],
    "trim register": [["trim register"]],
    "tap register": [["tap register"]],
    "FIFO entries": [[f"fifo entry {k}" for k in range(8)]],
    "host write data": [["host write data"]],
    "host read data": [["host read data"]],
    "history read clock, each macro": [[f"history macro {m} read" for m in range(3)]],
    "solver store clock": [["solver store macro"]],
    "window sample events": [["window events"]],
    "window open cycle count (``open_count``)": [["window open count"]],
    "OPEN_CYCLES": [["statistics open cycles"]],
    "cycles since the last kept sample": [["statistics since kept"]],
    "banks read request address": [["banks read request"]],
    "bank control drain count": [["bank control drain"]],
    "read-modify-write pipelines, one per bank": [["rmw read stage, bank 0", "rmw macro stage, bank 0",
                                                   "rmw data stage, bank 0", "rmw write stage, bank 0",
                                                   "rmw read stage, bank 1"]],
    "accumulator macro reads": [[f"accumulator macro read, tile 0 bank {b}" for b in range(2)],
                                [f"accumulator macro read, tile {g} bank {b}" for g in range(1, 8) for b in range(2)]],
    "accumulator macro writes": [[f"accumulator macro write, tile {g} bank {b}" for g in range(8) for b in range(2)]],
    "solver bank read counters": [["solver collect counts"]],
    "symbol register": [["symbol register"]],
    "ring write address and data": [["ring write address and data"]],
    "ingest input register, sample and fine code": [["ingest input data"]],
    "host address phase": [["host address"]],
}

DUTY_LINE = re.compile(r"^DUTY\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s\s(.+)$")
MACRO_LINE = re.compile(r"^MACRO tile (\d) bank (\d) reads (\d+) (\d+) writes (\d+) (\d+)$")
FIGURE = r"\d\.\d{3}"


class Unreadable(Exception):
    pass


# rows of the reStructuredText tables of one section whose header names
# both columns, as lists of column texts
def section_tables(path, section, first, last):
    with open(path) as source:
        lines = source.read().split("\n")
    start = None
    for number in range(len(lines) - 1):
        if lines[number] == section and re.fullmatch(r"-+", lines[number + 1]):
            start = number + 2
            break
    if start is None:
        raise Unreadable(f"no section '{section}' in {path}")
    end = len(lines)
    for number in range(start, len(lines) - 1):
        if lines[number] and re.fullmatch(r"[-=~]+", lines[number + 1]) and len(lines[number + 1]) >= len(lines[number]):
            end = number
            break

    tables = []
    number = start
    while number < end:
        line = lines[number]
        if not re.fullmatch(r"=+( +=+)+", line):
            number += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", line)]

        def cells(text):
            columns = []
            for index, (left, right) in enumerate(spans):
                stop = spans[index + 1][0] if index + 1 < len(spans) else len(text)
                columns.append(text[left:stop].strip())
            return columns

        header = cells(lines[number + 1])
        if lines[number + 2] != line:
            raise Unreadable(f"{path}:{number + 3}: table header is not one line")
        rows = []
        number += 3
        while number < end and lines[number] != line:
            columns = cells(lines[number])
            if columns[0]:
                rows.append(columns)
            elif rows and any(columns):
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], columns)]
            elif any(columns):
                raise Unreadable(f"{path}:{number + 1}: continuation without a row")
            number += 1
        if number >= end:
            raise Unreadable(f"{path}: table at line {number} has no closing border")
        number += 1
        if header[0] == first and header[-1] == last:
            tables.append(rows)
    return tables


# thousandths of each duty figure, in parts, or one range
def duty_figures(text):
    match = re.fullmatch(rf"({FIGURE}) to ({FIGURE})", text)
    if match:
        return [(round(float(match[1]) * 1000), round(float(match[2]) * 1000))]
    figures = []
    for part in text.split(", "):
        part = re.sub(r" \([^)]*\)$", "", part)
        if not re.fullmatch(FIGURE, part):
            raise Unreadable(f"duty '{text}'")
        value = round(float(part) * 1000)
        figures.append((value, value))
    return figures


# counts whose duty rounds to the figures, within half a thousandth
def count_bounds(low, high, cycles):
    first = max(0, -(-(2 * low - 1) * cycles // 2000))
    last = -(-(2 * high + 1) * cycles // 2000) - 1
    return first, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--spec", required=True)
    args = parser.parse_args()

    failures = 0
    judged = 0

    def verdict(passed, text):
        nonlocal failures, judged
        judged += 1
        if not passed:
            failures += 1
        print(("PASS " if passed else "FAIL ") + text)

    try:
        with open(args.log) as log:
            lines = log.read().split("\n")
    except OSError as error:
        print(f"ACTIVITY FAIL cannot read {args.log}: {error}")
        return 1
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        print(f"ACTIVITY FAIL the workload run did not pass, see {args.log}")
        return 1

    # accumulator macros
    macros = {}
    for line in lines:
        match = MACRO_LINE.match(line)
        if match:
            macros[(int(match[1]), int(match[2]))] = [int(value) for value in match.groups()[2:]]
        elif line.startswith("MACRO tile"):
            print(f"ACTIVITY FAIL unreadable line '{line}'")
            return 1
    for tile in range(8):
        for bank in range(2):
            name = f"macro tile {tile} bank {bank}"
            if (tile, bank) not in macros:
                verdict(False, f"{name}: no count in the log")
                continue
            reads_expected, reads, writes_expected, writes = macros[(tile, bank)]
            verdict(reads == reads_expected and writes == writes_expected,
                    f"{name}: reads expected {reads_expected} measured {reads}, "
                    f"writes expected {writes_expected} measured {writes}")

    # enable duties against the specification
    rows = {}
    for line in lines:
        match = DUTY_LINE.match(line)
        if match:
            rows[match[6].strip()] = (int(match[3]), int(match[4]))
        elif line.startswith("DUTY"):
            print(f"ACTIVITY FAIL unreadable line '{line}'")
            return 1
    try:
        tables = section_tables(args.spec, "Clock gating", "Group", "Duty")
    except (OSError, Unreadable) as error:
        print(f"ACTIVITY FAIL {error}")
        return 1
    if len(tables) != 2:
        print(f"ACTIVITY FAIL {len(tables)} duty tables under 'Clock gating' in {args.spec}, expected 2")
        return 1

    seen = set()
    for row in tables[0] + tables[1]:
        group = row[0]
        seen.add(group)
        if group not in GROUPS:
            verdict(False, f"group {group}: no probe rows for it")
            continue
        try:
            figures = duty_figures(row[-1])
        except Unreadable as error:
            verdict(False, f"group {group}: unreadable {error}")
            continue
        parts = GROUPS[group]
        if len(figures) == 1:
            parts = [[name for part in parts for name in part]]
        elif len(figures) != len(parts):
            verdict(False, f"group {group}: {len(figures)} duties for {len(parts)} parts")
            continue
        for (low, high), names in zip(figures, parts):
            for name in names:
                if name not in rows:
                    verdict(False, f"group {group}: {name} not in the log")
                    continue
                cycles, enabled = rows[name]
                first, last = count_bounds(low, high, cycles)
                duty = enabled / cycles if cycles else 0.0
                figure = f"{low / 1000:.3f}" if low == high else f"{low / 1000:.3f} to {high / 1000:.3f}"
                verdict(cycles > 0 and first <= enabled <= last,
                        f"group {group}: {name} expected {first} to {last} of {cycles} cycles ({figure}), "
                        f"measured {enabled} ({duty:.4f})")
    for group in GROUPS:
        if group not in seen:
            verdict(False, f"group {group}: not in the specification's tables")

    if failures:
        print(f"ACTIVITY FAIL {failures} of {judged}")
        return 1
    print(f"ACTIVITY PASS {judged} counts: 16 accumulator macros and the enable duties of "
          f"{len(seen)} register groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
