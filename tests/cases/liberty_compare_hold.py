#!/usr/bin/env python3
"""Timing model comparison cases on the partition's fast view."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

COMPARE = Path(__file__).resolve().parents[2] / "scripts" / "liberty_compare.py"
DESIGN = "kvs_bank"


def run_compare(views, routed, out, args):
    command = [sys.executable, str(COMPARE), "--design", DESIGN, "--views", str(views), "--routed", str(routed),
               "--lef", str(args.lef), "--sdc", args.sdc, "--corners", args.corner,
               "--out", str(out / "liberty_compare.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def block(text, start):
    """Return the end of the group whose header starts at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a group of the view is not closed")


def timing_group(text, pin, test):
    """Return the span of the first timing group of a pin whose text passes test, or None."""
    header = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{', text)
    if not header:
        return None
    pin_end = block(text, header.start())
    for match in re.finditer(r"timing\(\)\s*\{", text[header.start():pin_end]):
        start = header.start() + match.start()
        end = block(text, start)
        if test(text[start:end]):
            return start, end
    return None


def drop_hold_table(text, pin, table):
    span = timing_group(text, pin, lambda group: "timing_type : hold_rising;" in group)
    if not span:
        return text, 0
    group = text[span[0]:span[1]]
    match = re.search(rf"{table}\([^)]*\)\s*\{{", group)
    if not match:
        return text, 0
    end = block(group, match.start())
    return text[:span[0]] + group[:match.start()] + group[end:] + text[span[1]:], 1


def drop_timing_group(text, pin, marker):
    span = timing_group(text, pin, lambda group: marker in group)
    if not span:
        return text, 0
    return text[:span[0]] + text[span[1]:], 1


def cut_routed_line(text, port):
    lines = text.split("\n")
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) > 3 and fields[1] == port and fields[3] == "min":
            lines[number] = "\t".join(fields[:3])
            return "\n".join(lines), 1
    return text, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder of the partition's timing views")
    parser.add_argument("--routed", required=True, type=Path, help="folder of the partition's routed port timing")
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    liberty_name = f"{DESIGN}_{args.corner}.lib"
    routed_name = f"port_timing_{args.corner}.tsv"
    view = (args.views / liberty_name).read_text()
    routed = (args.routed / routed_name).read_text()
    passed = 0
    failed = 0

    # Compare the view as written
    print(f"case: {liberty_name} as written, the comparison must pass", flush=True)
    status, output = run_compare(args.views, args.routed, args.out, args)
    if status == 0:
        passed += 1
    else:
        failed += 1
        print(output[-3000:])

    # Break the view or the routed port timing, one case at a time
    cases = (
        ("fall table of the rc_valid hold arc removed", "view", drop_hold_table(view, "rc_valid", "fall_constraint"),
         "the hold arc of rc_valid on clk has no fall_constraint table"),
        ("rc_valid hold arc removed", "view", drop_timing_group(view, "rc_valid", "timing_type : hold_rising;"),
         "hold rc_valid on clk: routed path, no arc in the model"),
        ("rd_valid least clock-to-output arc removed", "view", drop_timing_group(view, "rd_valid", "sdf_cond"),
         "least clock-to-output rd_valid on clk: routed path, no arc in the model"),
        ("routed hold line of rc_valid cut to three fields", "routed", cut_routed_line(routed, "rc_valid"),
         f"{routed_name}: cannot read line"),
    )
    for number, (title, target, (changed, count), expected) in enumerate(cases, 1):
        print(f"case: {title}, the comparison must fail", flush=True)
        folder = args.out / f"liberty_compare_case{number}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        (folder / liberty_name).write_text(changed if target == "view" else view)
        (folder / routed_name).write_text(changed if target == "routed" else routed)
        status, output = run_compare(folder, folder, folder, args)
        if count == 1 and status != 0 and expected in output and "liberty compare: FAIL" in output:
            passed += 1
        else:
            failed += 1
            print(f"changed {count} places; the comparison returned {status} without '{expected}'")
            print(output[-3000:])

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
