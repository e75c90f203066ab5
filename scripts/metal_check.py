#!/usr/bin/env python3
# Checks of a metal-only change against its start

import argparse
import re
import sys
import time

START = time.time()
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "UNPLACED", "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT", "REGION",
                     "GENERATE", "PROPERTY"} | PLACEMENTS
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = r"[-+]?\d+(?:\.\d+)?"


class CheckError(Exception):
    pass


def say(message):
    print(f"metal check: [{time.time() - START:5.1f} s] {message}", flush=True)


def fail(message):
    print(f"metal check: FAIL: {message}", flush=True)
    sys.exit(1)


# Components of a DEF

def parse_component(words, path, number):
    """Name and (master, status, x, y, orientation) of one component statement."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";" or ";" in words[:-1]:
        raise CheckError(f"{path}:{number}: unparsed component: {' '.join(words)[:120]}")
    name, master = words[1], sys.intern(words[2])
    placement = ("UNPLACED", None, None, None)
    placed = False
    index = 3
    while words[index] != ";":
        if words[index] != "+" or words[index + 1] not in COMPONENT_OPTIONS:
            raise CheckError(f"{path}:{number}: unparsed option '{' '.join(words[index:index + 2])}' of {name}")
        keyword = words[index + 1]
        end = index + 2
        while words[end] not in ("+", ";"):
            end += 1
        values = words[index + 2:end]
        if keyword in PLACEMENTS or keyword == "UNPLACED":
            if placed:
                raise CheckError(f"{path}:{number}: {name} has two placements")
            placed = True
            if keyword == "UNPLACED" and values:
                raise CheckError(f"{path}:{number}: unparsed placement of {name}")
            if keyword != "UNPLACED":
                if (len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS
                        or not re.fullmatch(r"-?\d+", values[1]) or not re.fullmatch(r"-?\d+", values[2])):
                    raise CheckError(f"{path}:{number}: unparsed placement of {name}: {' '.join(values)}")
                placement = (sys.intern(keyword), int(values[1]), int(values[2]), sys.intern(values[4]))
        index = end
    return name, (master,) + placement


def read_components(path):
    components = {}
    declared = None
    with open(path, encoding="latin-1") as handle:
        number = 0
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise CheckError(f"{path}:{number}: unparsed section head: {line.strip()}")
                declared = int(words[1])
                break
        if declared is None:
            raise CheckError(f"{path} has no COMPONENTS section")
        statement = []
        first = None
        ended = False
        for number, line in enumerate(handle, number + 1):
            words = line.split()
            if not words:
                continue
            if not statement and words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            if not statement:
                if words[0] != "-":
                    raise CheckError(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()[:120]}")
                first = number
            statement += words
            if statement[-1] == ";":
                name, value = parse_component(statement, path, first)
                if name in components:
                    raise CheckError(f"{path}:{first}: component {name} is listed twice")
                components[name] = value
                statement = []
            elif ";" in words:
                raise CheckError(f"{path}:{number}: component statement does not end its line: {line.strip()[:120]}")
    if not ended:
        raise CheckError(f"{path}: COMPONENTS section cut short, no END COMPONENTS after line {number}")
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} components and holds {len(components)}")
    return components


def describe(value):
    master, status, x, y, orientation = value
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ( {x} {y} ) {orientation}"


def fill_count(components):
    return sum(1 for value in components.values() if FILL_MASTER.match(value[0]))


# List logic cells ahead of fill, whose changes matter less
def listing_order(components):
    return lambda name: (bool(FILL_MASTER.match(components[name][0])), name)


def check_cells(args):
    try:
        start = read_components(args.start)
        say(f"{len(start)} components in {args.start}, {fill_count(start)} of them fill")
        changed = read_components(args.changed)
        say(f"{len(changed)} components in {args.changed}, {fill_count(changed)} of them fill")
    except (CheckError, OSError) as error:
        fail(str(error))

    # Pair a removed and an added cell of one master at the same place as a renamed cell
    removed = sorted(set(start) - set(changed), key=listing_order(start))
    added = sorted(set(changed) - set(start), key=listing_order(changed))
    added_at = {}
    for name in added:
        added_at.setdefault(changed[name], []).append(name)
    renamed = []
    for name in removed:
        others = added_at.get(start[name])
        if start[name][1] != "UNPLACED" and others:
            renamed.append((name, others.pop(0)))
    renamed_names = {name for pair in renamed for name in pair}
    removed = [name for name in removed if name not in renamed_names]
    added = [name for name in added if name not in renamed_names]

    # Compare the cells that kept their names
    resized = []
    moved = []
    for name, value in start.items():
        other = changed.get(name)
        if other is None or other == value:
            continue
        if other[0] != value[0]:
            resized.append(name)
        if other[1:] != value[1:]:
            moved.append(name)
    resized.sort(key=listing_order(start))
    moved.sort(key=listing_order(start))
    moved_fill = sum(1 for name in moved if FILL_MASTER.match(start[name][0]))

    # List the first few of each kind
    for name in removed[:args.show]:
        say(f"removed: {name} {describe(start[name])}")
    for name in added[:args.show]:
        say(f"added: {name} {describe(changed[name])}")
    for old, new in renamed[:args.show]:
        say(f"renamed: {old} {describe(start[old])} is {new} {describe(changed[new])}, "
            f"one removed and one added at the same place")
    for name in resized[:args.show]:
        say(f"resized: {name} {start[name][0]} became {changed[name][0]}")
    for name in moved[:args.show]:
        say(f"moved: {name} {describe(start[name])} became {describe(changed[name])}")

    counts = [("start_components", len(start)), ("start_fill", fill_count(start)),
              ("changed_components", len(changed)), ("changed_fill", fill_count(changed)),
              ("added", len(added)), ("removed", len(removed)), ("renamed", len(renamed)),
              ("resized", len(resized)), ("moved", len(moved)), ("moved_fill", moved_fill)]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("item\tcount\n")
            handle.writelines(f"{item}\t{count}\n" for item, count in counts)
    say(f"added {len(added)}, removed {len(removed)}, renamed {len(renamed)}, resized {len(resized)}, "
        f"moved {len(moved)} ({moved_fill} of them fill)")
    if added or removed or renamed or resized or moved:
        kinds = [kind for kind, count in counts[4:9] if count]
        fail(f"cells {', '.join(kinds)} against {args.start}")
    say(f"PASS: all {len(start)} components kept with their name, master, status, location and orientation, "
        f"none added")


# Partition clock pins of the top's clock report

CLOCK_REPORT_LINES = {
    "mean": re.compile(rf"^mean_arrival_ps (\S+) (\S+) ({NUMBER})$"),
    "registers": re.compile(rf"^register_pins (\S+) (\d+) arrival_ps ({NUMBER}) \.\. ({NUMBER}) late_mean_ps ({NUMBER})$"),
    "slew": re.compile(rf"^worst_clock_pin_slew_ps (\S+) ({NUMBER})(?: \S+)?$"),
    "partition": re.compile(rf"^partition (\S+) clk_pin_ps ({NUMBER}) insertion_ps ({NUMBER}) inner_ps ({NUMBER}) "
                            rf"offset_ps ({NUMBER})$"),
    "complete": re.compile(r"^# complete$"),
}


def read_clock_report(path):
    pins = {}
    corner = None
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if complete:
                raise CheckError(f"{path}:{number}: line after the end mark: {line[:120]}")
            kind, match = next(((kind, pattern.match(line)) for kind, pattern in CLOCK_REPORT_LINES.items()
                                if pattern.match(line)), (None, None))
            if kind is None:
                raise CheckError(f"{path}:{number}: unparsed line: {line[:120]}")
            if kind == "mean" and match.group(1) == "clk":
                corner = match.group(2)
            elif kind == "partition":
                if match.group(1) in pins:
                    raise CheckError(f"{path}:{number}: partition {match.group(1)} is listed twice")
                pins[match.group(1)] = float(match.group(2))
            elif kind == "complete":
                complete = True
    if not complete:
        raise CheckError(f"{path} is cut short, no end mark")
    return corner, pins


def check_spread(args):
    try:
        corner, pins = read_clock_report(args.report)
    except (CheckError, OSError) as error:
        fail(str(error))
    if len(pins) != args.pins:
        fail(f"{len(pins)} partition clock pins in {args.report}, {args.pins} expected")
    low = min(pins, key=pins.get)
    high = max(pins, key=pins.get)
    # The report gives tenths of a ps, so the spread is rounded to them before it meets the limit
    spread = round(pins[high] - pins[low], 1)
    for name in sorted(pins):
        say(f"{name} clk pin {pins[name]:.1f} ps")
    say(f"partition clk pins {pins[low]:.1f} ps at {low} .. {pins[high]:.1f} ps at {high} at {corner}, "
        f"spread {spread:.1f} ps, limit {args.limit:.1f} ps")
    if spread > args.limit:
        fail(f"partition clock pin spread {spread:.1f} ps over the limit of {args.limit:.1f} ps")
    say(f"PASS: partition clock pin spread {spread:.1f} ps within {args.limit:.1f} ps")


# Clock arrival tables written by flow/kvs_rev3/arrivals.tcl

def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "item\tvalue_ps":
            raise CheckError(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            item = fields[0].split(" ")
            if len(fields) != 2 or len(item) != 2 or item[0] != "clock_arrival" or not item[1]:
                raise CheckError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            try:
                value = float(fields[1])
            except ValueError:
                raise CheckError(f"{path}:{number}: no number in {line.rstrip()!r}") from None
            if item[1] in arrivals:
                raise CheckError(f"{path}:{number}: pin {item[1]} is listed twice")
            arrivals[item[1]] = value
    if not arrivals:
        raise CheckError(f"{path} holds no clock arrival")
    return arrivals


def check_arrivals(args):
    failed = False
    for pair in args.pairs:
        fields = pair.split(",")
        if len(fields) != 3:
            fail(f"{pair!r} is not LABEL,START,CHANGED")
        label, start_path, changed_path = fields
        try:
            start = read_arrivals(start_path)
            changed = read_arrivals(changed_path)
        except (CheckError, OSError) as error:
            say(f"{label}: {error}")
            failed = True
            continue
        missing = sorted(set(start) - set(changed))
        new = sorted(set(changed) - set(start))
        kept = [pin for pin in start if pin in changed]
        say(f"{label}: {len(start)} start clock pins, {len(changed)} in the changed layout")
        say(f"{label}: insertion {min(start.values()):.3f} .. {max(start.values()):.3f} ps at the start, "
            f"{min(changed.values()):.3f} .. {max(changed.values()):.3f} ps changed")
        if kept:
            pin = max(kept, key=lambda name: abs(changed[name] - start[name]))
            say(f"{label}: largest change {changed[pin] - start[pin]:+.3f} ps at {pin} "
                f"({start[pin]:.3f} to {changed[pin]:.3f} ps)")
        say(f"{label}: {len(new)} clock pins in the changed layout only (new registers on a clock)")
        if missing:
            for pin in missing[:args.show]:
                say(f"{label}: start clock pin {pin} has no arrival in {changed_path}")
            say(f"{label}: {len(missing)} start clock pins missing")
            failed = True
    if failed:
        fail("a table could not be read or a start clock pin is missing")
    say("PASS: every start clock pin has an arrival in the changed layout")


def main():
    parser = argparse.ArgumentParser(description="Check a metal-only change against its start")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cells", help="every start component kept, fill included, none added")
    command.add_argument("--start", required=True, help="routed DEF of the start")
    command.add_argument("--changed", required=True, help="routed DEF of the change")
    command.add_argument("--report", help="TSV of the counts")
    command.add_argument("--show", type=int, default=10, help="cells of each kind to print")
    command = commands.add_parser("spread", help="spread of the routed partition clock pins within a limit")
    command.add_argument("--report", required=True, help="clock pin report of the top")
    command.add_argument("--limit", type=float, required=True, help="ps")
    command.add_argument("--pins", type=int, required=True, help="partition clock pins that the report must hold")
    command = commands.add_parser("arrivals", help="clock arrivals of the start's registers in both layouts")
    command.add_argument("pairs", nargs="+", metavar="LABEL,START,CHANGED", help="arrival tables of one corner")
    command.add_argument("--show", type=int, default=10, help="missing pins to print")
    args = parser.parse_args()
    {"cells": check_cells, "spread": check_spread, "arrivals": check_arrivals}[args.command](args)


if __name__ == "__main__":
    main()
