#!/usr/bin/env python3
"""Placement gate."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def read_report(path, failures):
    """Return the lines of a report that the flow wrote whole, else note a failure."""
    if not path.is_file():
        failures.append(f"{path}: missing")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[-1].strip() != "# complete":
        failures.append(f"{path}: incomplete, no closing line")
        return None
    return [line for line in lines[:-1] if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--unmatched", required=True, type=Path)
    parser.add_argument("--stage", default="place")
    parser.add_argument("--unclocked", metavar="PATTERN",
                        help="clock pins that may stand unclocked, such as those of spare flops")
    args = parser.parse_args()
    failures = []
    prefix = args.reports / args.stage

    # Check for unconstrained endpoints and other gaps
    print("check place: constraints")
    lines = read_report(Path(f"{prefix}.check_setup.rpt"), failures)
    if lines is not None:
        index = 0
        while index < len(lines):
            line = lines[index].strip()
            found = re.fullmatch(r"Warning: There are (\d+) unclocked register/latch pins\.", line)
            if found and args.unclocked:
                count = int(found.group(1))
                pins = [pin.strip() for pin in lines[index + 1:index + 1 + count]]
                others = [pin for pin in pins if not fnmatch.fnmatchcase(pin, args.unclocked)]
                if len(pins) != count or others:
                    failures.append(f"constraints: {line}")
                    failures.extend(f"constraints: unclocked {pin}" for pin in others)
                else:
                    print(f"check place: {count} unclocked clock pins, all of {args.unclocked}")
                index += 1 + count
                continue
            failures.append(f"constraints: {line}")
            index += 1

    # Check for constraints that matched nothing
    print("check place: unmatched constraints")
    if not args.log.is_file() or not args.unmatched.is_file():
        failures.append(f"{args.log} or {args.unmatched}: missing")
    else:
        patterns = [re.compile(line.strip()) for line in args.unmatched.read_text().splitlines()
                    if line.strip() and not line.startswith("#")]
        for line in args.log.read_text(errors="replace").splitlines():
            if any(pattern.search(line) for pattern in patterns):
                failures.append(f"unmatched: {line.strip()}")

    # Check the macros
    print("check place: macros")
    lines = read_report(Path(f"{prefix}.macros.rpt"), failures)
    if lines is not None:
        counts = [line for line in lines if line.startswith("macros ")]
        if len(counts) != 1 or int(counts[0].split()[1]) == 0:
            failures.append("macros: no macro count, or no macro")
        for line in lines:
            if line.startswith("macro ") and not line.endswith(" ok"):
                failures.append(f"macros: {line}")
            elif not line.startswith(("macro ", "macros ")):
                failures.append(f"macros: unread line: {line}")

    # Check the supplies
    print("check place: supplies")
    lines = read_report(Path(f"{prefix}.supply.rpt"), failures)
    if lines is not None:
        found = {}
        for line in lines:
            words = line.split()
            if words[0] == "open_supply_pins":
                found["open"] = int(words[1])
            elif words[0] == "grid":
                found[words[1]] = words[2]
            elif not line.startswith("open supply pin "):
                failures.append(f"supplies: unread line: {line}")
            else:
                failures.append(f"supplies: {line}")
        if found.get("open") != 0:
            failures.append(f"supplies: {found.get('open', 'no count of')} open supply pins")
        for net in ("VDD", "VSS"):
            if found.get(net) != "connected":
                failures.append(f"supplies: grid {net} is {found.get(net, 'not reported')}")

    # Check the legality of the placement
    print("check place: legality")
    lines = read_report(Path(f"{prefix}.legal.rpt"), failures)
    if lines is not None and lines != ["placement legal"]:
        failures.append(f"placement: {' '.join(lines)}")

    # Print the timing summary
    summary = Path(f"{prefix}.summary")
    if summary.is_file():
        print("check place: " + ", ".join(line.strip() for line in summary.read_text().splitlines()))
    else:
        failures.append(f"{summary}: missing")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check place: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
