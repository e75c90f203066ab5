#!/usr/bin/env python3
"""Abstract check cases on the partition abstract."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_abstract.py"


def run_check(lef, settings):
    command = [sys.executable, str(CHECK), "--lef", str(lef), "--settings", settings]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def move_pin_south(text, pin):
    """Move a pin's shapes from the north edge to the south edge."""
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not block:
        return text, 0

    def to_south(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0:g} 0 {x1:g} {y1 - y0:g} ;"

    moved, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", to_south, block.group(0))
    return text[:block.start()] + moved + text[block.end():], count


def open_obstruction(text, layer):
    """Cut the obstruction of one layer down to its southern half."""
    pattern = rf"(^  OBS\n(?:.*\n)*?    LAYER {layer} ;\n\s+RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;"

    def to_half(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        return f"{match.group(1)}{x0:g} {y0:g} {x1:g} {(y0 + y1) / 2:g} ;"

    return re.subn(pattern, to_half, text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    text = args.lef.read_text()
    passed = 0
    failed = 0

    # Check the abstract as it is
    print("case: partition abstract as written, the check must pass")
    status, output = run_check(args.lef, args.settings)
    if status == 0:
        passed += 1
    else:
        failed += 1
        print(output)

    # Move rc_valid to the south edge
    print("case: rc_valid moved to the south edge, the check must fail on its side")
    bad = args.out / "abstract_pin_south.lef"
    changed, count = move_pin_south(text, "rc_valid")
    bad.write_text(changed)
    status, output = run_check(bad, args.settings)
    if count == 1 and status != 0 and "pin rc_valid" in output and "not on the north edge" in output:
        passed += 1
    else:
        failed += 1
        print(f"moved {count} shapes; the check returned {status}")
        print(output)

    # Open half of the M4 obstruction
    print("case: M4 obstruction over the southern half only, the check must fail on M4")
    bad = args.out / "abstract_obstruction_gap.lef"
    changed, count = open_obstruction(text, "M4")
    bad.write_text(changed)
    status, output = run_check(bad, args.settings)
    if count == 1 and status != 0 and "obstructions on M4 do not cover the outline" in output:
        passed += 1
    else:
        failed += 1
        print(f"changed {count} obstructions; the check returned {status}")
        print(output)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
