#!/usr/bin/env python3
"""Unclocked pin case for the placement gate."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_place.py"


def run_check(reports, log, unmatched, unclocked):
    command = [sys.executable, str(CHECK), "--reports", str(reports), "--log", log, "--unmatched", unmatched,
               "--unclocked", unclocked]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--log", required=True)
    parser.add_argument("--unmatched", required=True)
    parser.add_argument("--unclocked", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    passed = 0
    failed = 0

    # Check the placed partition as it is
    print("case: placed partition as built, the gate must pass")
    status, output = run_check(args.reports, args.log, args.unmatched, args.unclocked)
    if status == 0:
        passed += 1
    else:
        failed += 1
        print(output)

    # Replace the last unclocked spare pin by a register of the design
    print("case: a register of the design unclocked, the gate must fail on it")
    args.out.mkdir(parents=True, exist_ok=True)
    for report in args.reports.glob("place.*"):
        shutil.copy(report, args.out / report.name)
    report = args.out / "place.check_setup.rpt"
    lines = report.read_text().splitlines()
    spare_lines = [index for index, line in enumerate(lines) if line.strip().endswith("/CLK")]
    register = "u_wbuf.gen_entry[0].data_q[1]$_DFF_P_/CLK"
    if spare_lines:
        lines[spare_lines[-1]] = f"  {register}"
    report.write_text("\n".join(lines) + "\n")
    status, output = run_check(args.out, args.log, args.unmatched, args.unclocked)
    if spare_lines and status != 0 and f"unclocked {register}" in output:
        passed += 1
    else:
        failed += 1
        print(f"replaced {len(spare_lines[-1:])} pin; the gate returned {status}")
        print(output)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
