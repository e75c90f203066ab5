#!/usr/bin/env python3
"""Budget view of the partition"""

import argparse
import re
import sys


def fail(message):
    print(f"budget view: FAIL: {message}")
    sys.exit(1)


def read_slacks(path, check):
    # Read the pin table of the partition timed alone; ports without a timed path show '-'
    slacks = {}
    column = 4 if check == "setup" else 5
    with open(path) as handle:
        header = handle.readline().split()
        if header[:6] != ["instance", "port", "group", "direction", "setup_slack", "hold_slack"]:
            fail(f"{path} does not start with the columns instance, port, group, direction, setup_slack and hold_slack")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != len(header):
                fail(f"{path} line {number} cannot be read: {line.rstrip()}")
            if fields[column] == "-":
                continue
            try:
                slacks[fields[1]] = float(fields[column])
            except ValueError:
                fail(f"{path} line {number} has no slack: {line.rstrip()}")
    if not slacks:
        fail(f"{path} lists no port")
    return slacks


def shift_values(text, offset):
    # Add the offset to every number inside the quoted table rows
    def shift_row(match):
        numbers = [float(value) + offset for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'
    return re.sub(r'"([-0-9.eE+, ]+)"', shift_row, text)


def block_end(text, start):
    # Find the brace that closes the block opened at or after start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a block of the Liberty file is not closed")


def budget_timing(timing, direction, check, offset):
    # Move the setup or hold constraint of an input, or the clock-to-output delay of an output, by the pin's slack
    # An output's delay grows by its setup slack in the latest view and shrinks by its hold slack in the earliest.
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
    if not kind:
        return timing, 0
    wanted = {"input": (check + "_rising",), "output": ("rising_edge",)}[direction]
    if kind.group(1) not in wanted:
        return timing, 0
    if direction == "output" and check == "hold":
        offset = -offset
    tables = ("rise_constraint", "fall_constraint") if direction == "input" else ("cell_rise", "cell_fall")
    count = 0
    position = 0
    result = ""
    for match in re.finditer(r"\b(" + "|".join(tables) + r")\s*\([^)]*\)\s*\{", timing):
        if match.start() < position:
            continue
        end = block_end(timing, match.start())
        result += timing[position:match.start()] + shift_values(timing[match.start():end], offset)
        position = end
        count += 1
    return result + timing[position:], count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the partition's timing view of one corner")
    parser.add_argument("--slack", required=True, help="worst slack of each port at the partition's budgets")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup",
                        help="setup: the latest view, for setup repair; hold: the earliest view, for hold repair")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    slacks = read_slacks(arguments.slack, arguments.check)
    with open(arguments.lib) as handle:
        text = handle.read()
    print(f"budget view: {len(slacks)} port slacks from {arguments.slack}")

    # Walk the pins, and shift the tables of each one that has a slack
    output = ""
    position = 0
    moved = {}
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        if match.start() < position:
            continue
        name = match.group(1)
        end = block_end(text, match.start())
        pin = text[match.start():end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", pin)
        if name in slacks and direction and direction.group(1) in ("input", "output"):
            shifted = ""
            inner = 0
            tables = 0
            for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
                if timing.start() < inner:
                    continue
                timing_end = block_end(pin, timing.start())
                block, count = budget_timing(pin[timing.start():timing_end], direction.group(1), arguments.check,
                                             slacks[name])
                shifted += pin[inner:timing.start()] + block
                inner = timing_end
                tables += count
            pin = shifted + pin[inner:]
            if tables:
                moved[name] = tables
        output += text[position:match.start()] + pin
        position = end
    output += text[position:]

    # Every port with a slack must have had its tables moved
    missing = sorted(set(slacks) - set(moved))
    if missing:
        fail(f"{len(missing)} ports have a {arguments.check} slack but no {arguments.check} or output table, "
             f"first {missing[0]}")
    suffix = "budget" if arguments.check == "setup" else "hold_budget"
    output = re.sub(r"library\s*\(\s*(\w+)\s*\)", lambda match: f"library ({match.group(1)}_{suffix})", output, count=1)
    header = (f"/* Budget view of the partition for {arguments.check} timing, written by scripts/budget_view.py from\n"
              f"   the view of one corner and the port slacks at the partition's own budgets: {arguments.check}\n"
              f"   constraints and clock-to-output times take each pin's {arguments.check} slack. */\n")
    with open(arguments.out, "w") as handle:
        handle.write(header + output)
    worst = min(slacks, key=slacks.get)
    print(f"budget view: moved {sum(moved.values())} {arguments.check} tables of {len(moved)} pins, least slack "
          f"{slacks[worst]:.1f} ps at {worst}")
    print(f"budget view: wrote {arguments.out}")


if __name__ == "__main__":
    main()
