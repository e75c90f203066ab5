#!/usr/bin/env python3
# Checks of the spared partition against its start

import argparse
import collections
import re
import sys
import time

START = time.time()
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")
FILL_PATTERN = re.compile(r"^FILLER")


def say(message):
    print(f"spares check: [{time.time() - START:5.1f} s] {message}", flush=True)


def fail(message):
    print(f"spares check: FAIL: {message}", flush=True)
    sys.exit(1)


# Components of a DEF, fill left out
def read_components(path):
    cells = {}
    section = False
    count = None
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = True
                count = int(line.split()[1])
                seen = 0
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section or not line.strip().startswith("-"):
                continue
            seen += 1
            match = COMPONENT.match(line)
            if not match:
                fail(f"{path}: unparsed component line: {line.strip()}")
            name, master, _, status, x, y, orient = match.groups()
            if FILL_PATTERN.match(master):
                continue
            cells[name] = (master, status, x, y, orient)
    if count is None or seen != count:
        fail(f"{path}: COMPONENTS section missing or cut short")
    return cells


def check_cells(args):
    start = read_components(args.start)
    spared = read_components(args.spared)
    say(f"{len(start)} start cells in {args.start}, {len(spared)} cells in {args.spared}, fill left out")
    missing = sorted(set(start) - set(spared))
    changed = sorted(name for name in set(start) & set(spared) if start[name] != spared[name])
    added = sorted(set(spared) - set(start))
    foreign = [name for name in added if not re.fullmatch(args.pattern, name)]
    for name in missing[:10]:
        say(f"start cell {name} is missing")
    for name in changed[:10]:
        say(f"start cell {name} changed from {start[name]} to {spared[name]}")
    for name in foreign[:10]:
        say(f"added cell {name} is no spare")
    types = collections.Counter(re.sub(r"_ASAP7_75t_[A-Z]+$", "", spared[name][0]) for name in added)
    say(f"added {len(added)} cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(types.items())))
    say(f"start cells removed {len(missing)}, moved, turned or retyped {len(changed)}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("cell\tcount\n")
            for cell, count in sorted(types.items()):
                handle.write(f"{cell}\t{count}\n")
    if missing or changed or foreign or not added:
        fail("start cells changed or no spare added" if added else "no spare cell was added")
    say("PASS: every start cell kept, only spare cells added")


# Timing rows written by flow/kvs_bank_spares/timing.tcl
def read_timing(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "item\tvalue_ps":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                rows[fields[0]] = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: no number in {line.strip()!r}")
    for needed in ("internal_setup", "internal_hold"):
        if needed not in rows:
            fail(f"{path}: no {needed} row")
    if not any(item.startswith("port_") for item in rows) or not any(item.startswith("clock_arrival") for item in rows):
        fail(f"{path}: no port or clock rows")
    return rows


def check_timing(args):
    failed = False
    for pair in args.pairs:
        label, start_path, spared_path = pair.split(",")
        start = read_timing(start_path)
        spared = read_timing(spared_path)
        if set(start) != set(spared):
            only = sorted(set(start) ^ set(spared))
            say(f"{label}: {len(only)} rows in one file only, first {only[0]}")
            failed = True
            continue
        groups = collections.defaultdict(lambda: (0.0, ""))
        for item in start:
            group = item.split()[0]
            difference = spared[item] - start[item]
            if abs(difference) >= abs(groups[group][0]):
                groups[group] = (difference, item)
        arrivals = [start[item] for item in start if item.startswith("clock_arrival")]
        spared_arrivals = [spared[item] for item in spared if item.startswith("clock_arrival")]
        say(f"{label}: insertion {min(arrivals):.2f} .. {max(arrivals):.2f} ps at the start, "
            f"{min(spared_arrivals):.2f} .. {max(spared_arrivals):.2f} ps spared")
        for group, (difference, item) in sorted(groups.items()):
            verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
            count = sum(1 for name in start if name.split()[0] == group)
            say(f"{label}: {group:<18} {count:5d} rows, largest change {difference:+.3f} ps at {item} "
                f"({start[item]:.3f} to {spared[item]:.3f}) {verdict}")
            failed |= verdict == "FAIL"
    if failed:
        fail(f"timing differs from the start by more than {args.tolerance} ps")
    say(f"PASS: every row within {args.tolerance} ps of the start")


# Pins and obstructions of an abstract
def read_abstract(path):
    pins = {}
    obstructions = []
    block = None
    name = None
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    for line in lines:
        words = line.split()
        if not words:
            continue
        if block is None and words[0] == "PIN":
            block, name = "pin", words[1]
            pins[name] = []
        elif block is None and words[0] == "OBS":
            block = "obs"
        elif block == "pin" and words == ["END", name]:
            block = None
        elif block == "obs" and words == ["END"]:
            block = None
        elif block == "pin":
            pins[name].append(line)
        elif block == "obs":
            obstructions.append(line)
    if not pins or not obstructions:
        fail(f"{path}: no pins or no obstructions")
    return pins, obstructions


def check_abstract(args):
    start_pins, start_obstructions = read_abstract(args.start)
    spared_pins, spared_obstructions = read_abstract(args.spared)
    say(f"{len(start_pins)} pins and {len(start_obstructions)} obstruction lines in {args.start}")
    problems = []
    if set(start_pins) != set(spared_pins):
        problems.append("pin names differ")
    problems += [f"pin {name} differs" for name in start_pins if spared_pins.get(name) != start_pins[name]]
    if list(start_pins) != list(spared_pins):
        moved = [name for name, other in zip(start_pins, spared_pins) if name != other]
        say(f"the pins are listed in another order, first {moved[0]}; their shapes are compared by name")
    if spared_obstructions != start_obstructions:
        problems.append("obstructions differ")
    for problem in problems[:10]:
        say(problem)
    if problems:
        fail(f"{args.spared} differs from {args.start} in {len(problems)} ways")
    say(f"PASS: {args.spared} has the pins and obstructions of {args.start}")


# Timing models written from both layouts
NUMBERS = re.compile(r'^\s*(?:values\s*\()?\s*"([-0-9.eE,+ ]+)"\s*\)?\s*[,;\\]*\s*$')
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def check_liberty(args):
    failed = False
    for pair in args.pairs:
        label, start_path, spared_path = pair.split(",")
        with open(start_path) as handle:
            start = handle.read().splitlines()
        with open(spared_path) as handle:
            spared = handle.read().splitlines()
        if len(start) != len(spared):
            say(f"{label}: {len(start)} lines in {start_path}, {len(spared)} in {spared_path}")
            failed = True
            continue
        context = {}
        largest = (0.0, "")
        tables = 0
        notes = []
        problems = []
        for number, (before, after) in enumerate(zip(start, spared), 1):
            group = GROUP.match(before)
            if group:
                context[group.group(1)] = group.group(2).strip("\"")
            attribute = ATTRIBUTE.match(before)
            if attribute and attribute.group(1) in ("related_pin", "timing_type"):
                context[attribute.group(1)] = attribute.group(2)
            if before == after:
                continue
            if attribute and attribute.group(1) in args.allow:
                notes.append(f"{attribute.group(1)} {before.split(':')[1].strip(' ;')} to {after.split(':')[1].strip(' ;')}")
                continue
            values = NUMBERS.match(before), NUMBERS.match(after)
            if not all(values):
                problems.append(f"line {number}: {before.strip()!r} became {after.strip()!r}")
                continue
            first = [float(value) for value in values[0].group(1).split(",")]
            second = [float(value) for value in values[1].group(1).split(",")]
            if len(first) != len(second):
                problems.append(f"line {number}: table row length changed")
                continue
            tables += 1
            for old, new in zip(first, second):
                if abs(new - old) > abs(largest[0]):
                    where = f"pin {context.get('pin', '?')} {context.get('timing_type', '')} " \
                            f"from {context.get('related_pin', '?')}, line {number}"
                    largest = (new - old, where)
        for note in notes:
            say(f"{label}: changed {note}")
        for problem in problems[:10]:
            say(f"{label}: {problem}")
        verdict = "ok" if not problems and abs(largest[0]) <= args.tolerance else "FAIL"
        say(f"{label}: {tables} table rows differ, largest change {largest[0]:+.3f} ps at {largest[1] or 'none'} {verdict}")
        failed |= verdict == "FAIL"
    if failed:
        fail(f"timing models differ from the start by more than {args.tolerance} ps or in their structure")
    say(f"PASS: every arc within {args.tolerance} ps of the start")


def main():
    parser = argparse.ArgumentParser(description="Compare the spared partition with its start")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cells", help="every start cell kept in place, only spares added")
    command.add_argument("--start", required=True, help="routed DEF of the start")
    command.add_argument("--spared", required=True, help="routed DEF with the spares")
    command.add_argument("--pattern", default=r"spare_\d+_(\d+|tie)", help="names that added cells must match")
    command.add_argument("--report", help="TSV of the added cells by type")
    command = commands.add_parser("timing", help="timing rows of both layouts within a tolerance")
    command.add_argument("pairs", nargs="+", metavar="LABEL,START,SPARED", help="timing files of one corner and mode")
    command.add_argument("--tolerance", type=float, default=0.5, help="ps")
    command = commands.add_parser("abstract", help="pins and obstructions of both abstracts equal")
    command.add_argument("--start", required=True)
    command.add_argument("--spared", required=True)
    command = commands.add_parser("liberty", help="timing models of both layouts within a tolerance")
    command.add_argument("pairs", nargs="+", metavar="LABEL,START,SPARED", help="Liberty files of one corner")
    command.add_argument("--tolerance", type=float, default=0.5, help="ps")
    command.add_argument("--allow", nargs="*", default=["area"], help="attributes that may change")
    args = parser.parse_args()
    {"cells": check_cells, "timing": check_timing, "abstract": check_abstract, "liberty": check_liberty}[args.command](args)


if __name__ == "__main__":
    main()
