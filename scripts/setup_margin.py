#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (?P<start>\S+)[^\n]*\n(?P<body>.*?)^\s+(?P<slack>-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)",
                  re.S | re.M)


class Unreadable(Exception):
    pass


def paths(text, source):
    found = []
    for match in PATH.finditer(text):
        body = match.group("body")
        endpoint = re.search(r"^Endpoint: (\S+)\s*(?:\((.*?)\))?\s*$", body, re.M)
        kind = re.search(r"^Endpoint: \S+\s*\n\s+\((.*?)\)\s*$", body, re.M)
        group = re.search(r"^Path Group: (.+)$", body, re.M)
        if not endpoint or not group:
            raise Unreadable(f"{source}: path from {match.group('start')} has no endpoint or group")
        description = endpoint.group(2) or (kind.group(1) if kind else "")
        path = {
            "start": match.group("start"),
            "end": endpoint.group(1),
            "kind": description,
            "group": group.group(1).strip(),
            "slack": float(match.group("slack")) * 1000.0,
        }
        if "latch" in description:
            for key, label in (("borrow", "actual time borrow"), ("max_borrow", "max time borrow"),
                               ("pulse", "nominal pulse width")):
                value = re.search(rf"^(?:\S+ )?{label}\s+(-?\d+\.\d+)\s*$", text[match.end():].split("Startpoint:")[0], re.M)
                if not value:
                    raise Unreadable(f"{source}: latch path to {path['end']} has no '{label}'")
                path[key] = float(value.group(1)) * 1000.0
            opening = re.findall(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)", body, re.M)
            if len(opening) < 2:
                raise Unreadable(f"{source}: latch path to {path['end']} has no capture edge")
            path["open"] = float(opening[1][1]) * 1000.0
        found.append(path)
    if not found:
        raise Unreadable(f"{source}: no path")
    count = len(re.findall(r"^Startpoint:", text, re.M))
    if count != len(found):
        raise Unreadable(f"{source}: {count} paths, {len(found)} read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the sign-off run's timing folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    failed = False
    for mode in arguments.modes:
        report = pathlib.Path(arguments.timing) / mode / arguments.corner / "setup.rpt"
        try:
            text = report.read_text()
            found = paths(text, report)
        except (OSError, Unreadable) as error:
            print(f"SETUP MARGIN FAIL {mode}: {error}")
            failed = True
            continue

        print(f"{mode} {arguments.corner}: worst setup slack per path group, latch endpoints apart (ps)")
        print(f"{'group':12} {'slack':>8}  endpoint")
        for group in dict.fromkeys(path["group"] for path in found):
            members = [path for path in found if path["group"] == group and "latch" not in path["kind"]]
            if not members:
                print(f"SETUP MARGIN FAIL {mode}: every listed path of {group} ends at a latch")
                failed = True
                continue
            worst = min(members, key=lambda path: path["slack"])
            print(f"{group:12} {worst['slack']:8.1f}  {worst['end']}")
        for path in found:
            if "latch" in path["kind"]:
                print(f"latch {path['end']} from {path['start']}: slack {path['slack']:.1f}, "
                      f"borrow {path['borrow']:.1f} of {path['max_borrow']:.1f}, opens at {path['open']:.1f}, "
                      f"open for {path['pulse']:.1f}")
        if not any("latch" in path["kind"] for path in found):
            print("no listed path ends at a latch")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
