#!/usr/bin/env python3
"""Cases of the metal-only change's checks on small layouts, reports and tables."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
METAL_CHECK = ROOT / "scripts" / "metal_check.py"
DEF_HOLD = ROOT / "scripts" / "def_hold.py"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"

# A clock net under the tree's spacing rule, a changed net two M4 tracks above it and an untouched net
START_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - clk_leaf_buf BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 0 ) N ;
    - data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - logic_nand NAND2x1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - spare_0_0 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - spare_0_1 NOR2x1_ASAP7_75t_R
      + PLACED ( 2700 270 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3780 0 ) N ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3780 270 ) FS ;
END COMPONENTS
NETS 3 ;
    - clk_leaf ( clk_leaf_buf Y ) ( data_reg CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 600 1200 ) ( 4000 1200 ) ;
    - eco_net ( logic_nand Y ) ( spare_0_0 A )
      + ROUTED M4 ( 600 1296 ) ( 4000 1296 ) ;
    - other_net ( data_reg QN ) ( logic_nand A )
      + ROUTED M4 ( 600 2400 ) ( 4000 2400 ) ;
END NETS
END DESIGN
"""

CLOCK_REPORT = """mean_arrival_ps clk SS 553.7
register_pins clk 3633 arrival_ps 580.7 .. 608.1 late_mean_ps 592.3
worst_clock_pin_slew_ps clk 40.5 u_page_table.g_row[2].row_mapped[7]$_SDFFE_PP0P_/CLK
{partitions}mean_arrival_ps pclk SS 98.8
register_pins pclk 114 arrival_ps 104.5 .. 111.1 late_mean_ps 107.3
worst_clock_pin_slew_ps pclk 30.7 u_apb_regs.u_error_sync.stage1[5]$_SDFF_PP0_/CLK
# complete
"""
PIN_ARRIVALS = [440.3, 433.2, 435.1, 437.8, 440.9, 433.7, 435.6, 438.1]

START_ARRIVALS = {
    "u_apb_regs.error_flags[5]$_SDFF_PP0_/CLK": 592.114,
    "u_apb_regs.irq_enable[5]$_DFFE_PP0P_/CLK": 106.250,
    "u_page_table.g_row[2].row_mapped[7]$_SDFFE_PP0P_/CLK": 601.872,
    "u_bank0/clk": 440.316,
}


def run(script, arguments):
    result = subprocess.run([sys.executable, str(script)] + [str(argument) for argument in arguments],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect(name, script, arguments, passes, reason, failures):
    """Run one case and hold it to its verdict and to the reason that its output must give."""
    code, output = run(script, arguments)
    verdict = "pass" if code == 0 else "fail"
    wanted = "pass" if passes else "fail"
    lines = output.strip().splitlines()
    shown = next((line for line in reversed(lines) if reason in line), lines[-1] if lines else "(no output)")
    print(f"case {name}: {verdict}, expected {wanted}: {shown}", flush=True)
    if verdict != wanted or reason not in output:
        if reason not in output:
            print(f"case {name}: the output does not say '{reason}'", flush=True)
            print("\n".join("    " + line for line in lines[-8:]), flush=True)
        failures.append(name)


def edit(text, old, new, count=1):
    if text.count(old) != count:
        raise SystemExit(f"cases: '{old.strip()}' found {text.count(old)} times in the start layout")
    return text.replace(old, new)


def write(folder, name, text):
    path = folder / name
    path.write_text(text, encoding="latin-1")
    return path


def clock_report(pins):
    rows = "".join(f"partition u_bank{index} clk_pin_ps {arrival:.1f} insertion_ps 170.0 inner_ps {arrival + 170:.1f} "
                   f"offset_ps +15.0\n" for index, arrival in enumerate(pins))
    return CLOCK_REPORT.format(partitions=rows)


def arrival_table(arrivals):
    return "item\tvalue_ps\n" + "".join(f"clock_arrival {pin}\t{value:.3f}\n" for pin, value in arrivals.items())


def cells_cases(out, failures):
    print("cases: cells against the start", flush=True)
    start = write(out, "start.def", START_DEF)
    rewired = edit(START_DEF, "( logic_nand Y ) ( spare_0_0 A )", "( logic_nand Y ) ( spare_0_1 A )")
    rewired = edit(rewired, "( 600 1296 ) ( 4000 1296 )", "( 600 1296 ) ( 3000 1296 )")
    components = "COMPONENTS 9 ;"
    cases = [
        ("cells kept, nets rewired", rewired, True, "PASS"),
        ("cell added", edit(START_DEF.replace(components, "COMPONENTS 10 ;"), "END COMPONENTS",
                            "    - eco_buf BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;\nEND COMPONENTS"),
         False, "added: eco_buf"),
        ("cell removed", edit(START_DEF.replace(components, "COMPONENTS 8 ;"),
                              "    - logic_nand NAND2x1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;\n", ""),
         False, "removed: logic_nand"),
        ("cell resized", edit(START_DEF, "data_reg DFFHQNx1_ASAP7_75t_R", "data_reg DFFHQNx2_ASAP7_75t_R"),
         False, "resized: data_reg DFFHQNx1_ASAP7_75t_R became DFFHQNx2_ASAP7_75t_R"),
        ("cell renamed", edit(START_DEF, "- logic_nand NAND2x1", "- logic_nand_eco NAND2x1"),
         False, "renamed: logic_nand NAND2x1_ASAP7_75t_R PLACED ( 2160 270 ) FS is logic_nand_eco"),
        ("cell moved by a site", edit(START_DEF, "PLACED ( 2160 270 ) FS", "PLACED ( 2214 270 ) FS"),
         False, "moved: logic_nand"),
        ("cell turned", edit(START_DEF, "PLACED ( 2700 270 ) FS", "PLACED ( 2700 270 ) FN"),
         False, "moved: spare_0_1"),
        ("cell fixed", edit(START_DEF, "+ PLACED ( 1080 0 ) N", "+ FIXED ( 1080 0 ) N"),
         False, "moved: data_reg"),
        ("fill moved", edit(START_DEF, "PLACED ( 3780 0 ) N", "PLACED ( 3834 0 ) N"),
         False, "moved 1 (1 of them fill)"),
        ("unparsed component line", edit(START_DEF, "    - spare_0_tie", "    spare_0_tie"),
         False, "unparsed line in COMPONENTS"),
        ("unknown component option", edit(START_DEF, "+ SOURCE TIMING", "+ SOURCES TIMING"),
         False, "unparsed option"),
        ("section cut short", START_DEF[:START_DEF.index("    - spare_0_tie")], False, "cut short"),
        ("section count off", START_DEF.replace(components, "COMPONENTS 10 ;"), False, "declares 10"),
        ("no section", START_DEF[:START_DEF.index(components)] + START_DEF[START_DEF.index("NETS 3"):],
         False, "no COMPONENTS section"),
    ]
    for number, (name, text, passes, reason) in enumerate(cases):
        changed = write(out, f"cells_{number}.def", text)
        expect(name, METAL_CHECK, ["cells", "--start", start, "--changed", changed,
                                   "--report", out / f"cells_{number}.tsv"], passes, reason, failures)

    # A cut start fails as well as a cut change
    cut = write(out, "cells_cut_start.def", START_DEF[:START_DEF.index("    - spare_0_tie")])
    expect("start cut short", METAL_CHECK, ["cells", "--start", cut, "--changed", start], False, "cut short", failures)


def spread_cases(out, failures):
    print("cases: partition clock pin spread", flush=True)
    over = PIN_ARRIVALS[:4] + [443.0] + PIN_ARRIVALS[5:]
    at_limit = PIN_ARRIVALS[:4] + [442.9] + PIN_ARRIVALS[5:]
    cases = [
        ("spread 7.7 ps", clock_report(PIN_ARRIVALS), True, "spread 7.7 ps, limit 9.7 ps"),
        ("spread 9.7 ps at the limit", clock_report(at_limit), True, "spread 9.7 ps, limit 9.7 ps"),
        ("spread 9.8 ps", clock_report(over), False, "over the limit"),
        ("seven partition pins", clock_report(PIN_ARRIVALS[:7]), False, "7 partition clock pins"),
        ("nine partition pins", clock_report(PIN_ARRIVALS + [436.0]), False, "9 partition clock pins"),
        ("unparsed report line", clock_report(PIN_ARRIVALS).replace("clk_pin_ps 435.1", "clk_pin_ps n/a"),
         False, "unparsed line"),
        ("report cut short", clock_report(PIN_ARRIVALS).replace("# complete\n", ""), False, "cut short"),
    ]
    for number, (name, text, passes, reason) in enumerate(cases):
        report = write(out, f"spread_{number}.clock_pins.rpt", text)
        expect(name, METAL_CHECK, ["spread", "--report", report, "--limit", "9.7", "--pins", "8"],
               passes, reason, failures)


def arrival_cases(out, failures):
    print("cases: clock arrivals of the start registers", flush=True)
    start = write(out, "arrivals_start.tsv", arrival_table(START_ARRIVALS))
    changed = dict(START_ARRIVALS)
    changed["u_apb_regs.error_flags[5]$_SDFF_PP0_/CLK"] += 0.4
    changed["u_apb_regs.error_flags[6]$_SDFF_PP0_/CLK"] = 591.2
    missing = dict(changed)
    del missing["u_page_table.g_row[2].row_mapped[7]$_SDFFE_PP0P_/CLK"]
    cases = [
        ("one register 0.4 ps later, one new", arrival_table(changed), True,
         "largest change +0.400 ps at u_apb_regs.error_flags[5]$_SDFF_PP0_/CLK (592.114 to 592.514 ps)"),
        ("start pin missing", arrival_table(missing), False, "1 start clock pins missing"),
        ("unparsed table line", arrival_table(changed).replace("\t106.250", " 106.250"), False, "unparsed line"),
        ("no number", arrival_table(changed).replace("\t106.250", "\tn/a"), False, "no number"),
        ("empty table", "item\tvalue_ps\n", False, "holds no clock arrival"),
    ]
    for number, (name, text, passes, reason) in enumerate(cases):
        table = write(out, f"arrivals_{number}.tsv", text)
        expect(name, METAL_CHECK, ["arrivals", f"func:SS,{start},{table}"], passes, reason, failures)
    expect("new registers counted", METAL_CHECK, ["arrivals", f"func:SS,{start},{out / 'arrivals_0.tsv'}"], True,
           "1 clock pins in the changed layout only", failures)


def def_hold_cases(out, lef, failures):
    print("cases: wiring against the start and spacing to the clock nets", flush=True)
    start = write(out, "start.def", START_DEF)
    nets = write(out, "changed_nets.txt", "eco_net\n")

    # Compare: only the listed net rewired passes, an unlisted net rewired fails
    listed = write(out, "compare_listed.def", edit(START_DEF, "( 600 1296 ) ( 4000 1296 )", "( 600 1296 ) ( 3000 1296 )"))
    expect("listed net rewired", DEF_HOLD, ["compare", start, listed, "--nets", nets], True,
           "0 outside the list", failures)
    unlisted = write(out, "compare_unlisted.def",
                     edit(listed.read_text(encoding="latin-1"), "( 600 2400 ) ( 4000 2400 )", "( 600 2400 ) ( 3800 2400 )"))
    expect("unlisted net rewired", DEF_HOLD, ["compare", start, unlisted, "--nets", nets], False,
           "outside the list: other_net (wiring)", failures)

    # Spacing: two M4 tracks from the clock net passes, the next track breaks the rule's 48 nm
    expect("changed net two tracks from the clock", DEF_HOLD, ["spacing", "--def", start, "--nets", nets, "--lef", lef],
           True, "PASS, 0 listed nets too close", failures)
    close = write(out, "spacing_close.def", edit(START_DEF, "( 600 1296 ) ( 4000 1296 )", "( 600 1248 ) ( 4000 1248 )"))
    expect("changed net on the next track", DEF_HOLD, ["spacing", "--def", close, "--nets", nets, "--lef", lef],
           False, "eco_net is 24 from clk_leaf on M4, where the rule asks 48", failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder for the cases")
    parser.add_argument("--platform", required=True, help="platform folder with the technology LEF")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lef = Path(args.platform) / TECH_LEF
    if not lef.is_file():
        print(f"cases: FAIL: no technology LEF {lef}", flush=True)
        sys.exit(1)
    failures = []

    cells_cases(out, failures)
    spread_cases(out, failures)
    arrival_cases(out, failures)
    def_hold_cases(out, lef, failures)

    if failures:
        print(f"cases: FAIL: {len(failures)} cases did not behave: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print("cases: PASS: every case gave the expected verdict and reason", flush=True)


if __name__ == "__main__":
    main()
