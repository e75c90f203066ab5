#!/usr/bin/env python3
"""Cases of the spared partition's checks against its start."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "bank_spares_check.py"


def run_check(arguments):
    result = subprocess.run([sys.executable, str(CHECK)] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect(name, arguments, passes, failures):
    code, output = run_check(arguments)
    verdict = "pass" if code == 0 else "fail"
    wanted = "pass" if passes else "fail"
    last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
    print(f"case {name}: {verdict}, expected {wanted}: {last}", flush=True)
    if verdict != wanted:
        failures.append(name)


# Move one placed start cell by one site in a copy of the DEF
def move_cell(text):
    match = re.search(r"^(\s*- (?!spare_)\S+ (?!FILL)\S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \) \S+)", text, re.M)
    if not match:
        raise SystemExit("no placed start cell found to move")
    moved = str(int(match.group(2)) + 54)
    return text[:match.start(2)] + moved + text[match.end(2):]


# Change the first port row of a timing file by 0.6 ps
def shift_timing(text):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith("port_hold "):
            item, value = line.split("\t")
            lines[index] = f"{item}\t{float(value) + 0.6:.3f}"
            return "\n".join(lines) + "\n"
    raise SystemExit("no port row found to change")


# Widen the first obstruction rectangle of an abstract by one grid step
def widen_obstruction(text):
    start = text.index("\n  OBS")
    match = re.compile(r"RECT\s+(-?[\d.]+)").search(text, start)
    value = f"{float(match.group(1)) - 0.001:.3f}"
    return text[:match.start(1)] + value + text[match.end(1):]


# Change the first value of the first setup table by 0.6 ps
def shift_liberty(text):
    start = text.index("timing_type : setup_rising;")
    match = re.compile(r'values\("(-?[\d.]+)').search(text, start)
    value = f"{float(match.group(1)) + 0.6:.2f}"
    return text[:match.start(1)] + value + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="build folder of the start")
    parser.add_argument("--spared", required=True, help="build folder of the spared partition")
    parser.add_argument("--out", required=True, help="scratch folder for the bad inputs")
    args = parser.parse_args()
    start, spared, out = Path(args.start), Path(args.spared), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # Cells: the real layout passes, one start cell moved by a site fails
    print("cases: start cells", flush=True)
    expect("cells kept", ["cells", "--start", str(start / "final.def"), "--spared", str(spared / "final.def")],
           True, failures)
    bad_def = out / "moved_cell.def"
    bad_def.write_text(move_cell((spared / "final.def").read_text(encoding="latin-1")), encoding="latin-1")
    expect("cell moved", ["cells", "--start", str(start / "final.def"), "--spared", str(bad_def)], False, failures)

    # Timing: one port row 0.6 ps off fails
    print("cases: timing rows", flush=True)
    pair = ["func:SS", str(spared / "compare" / "kvs_bank_SS_func.tsv"),
            str(spared / "compare" / "kvs_bank_spares_SS_func.tsv")]
    expect("timing within 0.5 ps", ["timing", ",".join(pair)], True, failures)
    bad_timing = out / "shifted_port.tsv"
    bad_timing.write_text(shift_timing(Path(pair[2]).read_text()))
    expect("timing 0.6 ps off", ["timing", ",".join(pair[:2] + [str(bad_timing)])], False, failures)

    # Abstract: one obstruction widened fails
    print("cases: abstract", flush=True)
    start_lef = start / "views" / "kvs_bank.lef"
    spared_lef = spared / "views" / "kvs_bank.lef"
    expect("abstract equal", ["abstract", "--start", str(start_lef), "--spared", str(spared_lef)], True, failures)
    bad_lef = out / "widened_obstruction.lef"
    bad_lef.write_text(widen_obstruction(spared_lef.read_text()))
    expect("obstruction widened", ["abstract", "--start", str(start_lef), "--spared", str(bad_lef)], False, failures)

    # Timing model: one setup value 0.6 ps off fails
    print("cases: timing model", flush=True)
    start_lib = start / "views" / "kvs_bank_SS.lib"
    spared_lib = spared / "views" / "kvs_bank_SS.lib"
    expect("model within 0.5 ps", ["liberty", f"SS,{start_lib},{spared_lib}"], True, failures)
    bad_lib = out / "shifted_setup.lib"
    bad_lib.write_text(shift_liberty(spared_lib.read_text()))
    expect("setup 0.6 ps off", ["liberty", f"SS,{start_lib},{bad_lib}"], False, failures)

    if failures:
        print(f"cases: FAIL: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print("cases: PASS: every case gave the expected verdict", flush=True)


if __name__ == "__main__":
    main()
