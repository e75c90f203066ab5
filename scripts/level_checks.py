#!/usr/bin/env python3
"""Level targets outside sign-off."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

# Targets of the specification and the plan
CHANNEL_LIMIT = 12.0
PARTITION_TOP_LAYER = "M6"
TOP_SIGNAL_LAYER = "M7"
PARTITION_CELL = "kvs_bank"
PARTITION_COUNT = 8
LOWER_ROW_ORIENT = "R0"
UPPER_ROW_ORIENT = "MX"
EAST_PORTS = re.compile(r"^rdat_")
CHAIN_PORTS = re.compile(r"^scan_(?:in|out)\[(\d+)\]$")
CORE_CHAINS = 16
CLOCK_FIGURES = ("clock_latency_ns", "clock_skew_ns")
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")


def say(message):
    print(f"level checks: {message}", flush=True)


def read_lef_pins(path, macro):
    """Return {pin: (use, [(layer, x0, y0, x1, y1)])} of one macro of a LEF, in um."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if body is None:
        raise ValueError(f"{path} has no macro {macro}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"USE\s+(\w+)", match.group(2))
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *(float(value) for value in words[1:5])))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", rects)
    return pins


def placed_rect(rect, width, height, orient, origin):
    """Place a rectangle of a macro, given in its own frame, by the instance's orientation and origin."""
    layer, x0, y0, x1, y1 = rect
    if orient == "R0":
        corners = ((x0, y0), (x1, y1))
    elif orient == "MX":
        corners = ((x0, height - y1), (x1, height - y0))
    elif orient == "MY":
        corners = ((width - x1, y0), (width - x0, y1))
    elif orient == "R180":
        corners = ((width - x1, height - y1), (width - x0, height - y0))
    else:
        raise ValueError(f"orientation {orient} is not handled")
    (a, b), (c, d) = corners
    return layer, origin[0] + a, origin[1] + b, origin[0] + c, origin[1] + d


def read_figures(path):
    """Return the figures of a sign-off report."""
    report = json.loads(Path(path).read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{path} has no figures")
    return report.get("verdict", "?"), figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-run", default="build/signoff-runs/kvs_bank-full", type=Path)
    parser.add_argument("--top-run", default="build/signoff-runs/kvs-full", type=Path)
    parser.add_argument("--bank-def", type=Path, help="default: the partition run's layout/final.def")
    parser.add_argument("--top-def", type=Path, help="default: the top run's layout/final.def")
    parser.add_argument("--bank-report", type=Path, help="default: the partition run's report.json")
    parser.add_argument("--top-report", type=Path, help="default: the top run's report.json")
    parser.add_argument("--bank-lef", default="build/kvs_bank/views/kvs_bank.lef", type=Path)
    parser.add_argument("--bank-settings", default="flow/kvs_bank/settings.tcl", type=Path)
    parser.add_argument("--platform-dir", default="/opt/orfs/flow/platforms/asap7", type=Path)
    args = parser.parse_args()
    bank_def = args.bank_def or args.bank_run / "layout" / "final.def"
    top_def = args.top_def or args.top_run / "layout" / "final.def"
    bank_report = args.bank_report or args.bank_run / "report.json"
    top_report = args.top_report or args.top_run / "report.json"
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
            print(f"FAIL {message}", flush=True)
        return condition

    # Check every input file before reading any
    cell_lefs = [args.platform_dir / "lef" / name for name in CELL_LEFS]
    inputs = [bank_def, top_def, bank_report, top_report, args.bank_lef, args.bank_settings] + cell_lefs
    missing = [str(path) for path in inputs if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"FAIL missing file: {path}")
        say(f"FAIL ({len(missing)} files missing)")
        return 1

    # Read both levels
    say(f"partition {bank_def}")
    bank = floorplan.read_def(bank_def)
    say(f"top {top_def}")
    top = floorplan.read_def(top_def)
    sizes = floorplan.read_lef_sizes(cell_lefs + [args.bank_lef])
    settings = floorplan.read_settings(args.bank_settings)

    # Partition utilization: cells, taps and macros over the core, fill left out
    say("partition utilization")
    dbu = bank["dbu"]
    placed = {name: cell for name, cell in bank["components"].items()
              if cell["status"] != "UNPLACED" and not cell["master"].startswith("FILLER")}
    unknown = sorted({cell["master"] for cell in placed.values() if cell["master"] not in sizes})
    if check(not unknown, f"utilization: no LEF size for {unknown[:5]}"):
        row_height = min(sizes[cell["master"]][1] for cell in placed.values()
                         if not cell["master"].startswith("fakeram"))
        core = (min(row[0] for row in bank["rows"]), min(row[1] for row in bank["rows"]),
                max(row[2] for row in bank["rows"]), max(row[3] for row in bank["rows"]) + round(row_height * dbu))
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
        cell_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in placed.values())
        utilization = cell_area / core_area
        tolerance = min(float(settings.get("utilization_tolerance", floorplan.MOST_TOLERANCE)), floorplan.MOST_TOLERANCE)
        say(f"utilization {100 * utilization:.2f}% ({cell_area:.1f} of {core_area:.1f} um2), "
            f"target {100 * floorplan.TARGET_UTILIZATION:.0f}% +/- {100 * tolerance:.0f} points")
        check(abs(utilization - floorplan.TARGET_UTILIZATION) <= tolerance,
              f"utilization: {100 * utilization:.2f}% is outside {100 * floorplan.TARGET_UTILIZATION:.0f}% "
              f"+/- {100 * tolerance:.0f} points")

    # Partition macros in their orientations
    say("partition macros")
    macros = {name: cell for name, cell in bank["components"].items() if (cell["master"] or "").startswith("fakeram")}
    check(len(macros) == len(floorplan.MACRO_ORIENTATIONS),
          f"macros: {len(macros)} in the partition, not {len(floorplan.MACRO_ORIENTATIONS)}")
    for name, cell in sorted(macros.items()):
        orient = floorplan.DEF_ORIENT.get(cell.get("orient"), cell.get("orient"))
        wanted = floorplan.MACRO_ORIENTATIONS.get(name.split(".")[0])
        say(f"{name} {orient}")
        check(orient == wanted, f"macros: {name} is {orient}, not {wanted}")

    # Partition pins on the north edge
    say("partition pin sides")
    north = bank["die"][3]
    signal_pins = 0
    for name, pin in sorted(bank["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        if not check(pin["place"] and pin["layers"], f"pins: partition pin {name} is not placed"):
            continue
        y = int(pin["place"][2])
        check(pin["place"][3] == "N" and max(y + max(int(rect[2]), int(rect[4])) for rect in pin["layers"]) == north,
              f"pins: partition pin {name} is not on the north edge")
    say(f"{signal_pins} signal pins checked")

    # Partition routing layers
    say("partition routing layers")
    layers = sorted(bank["route_layers"] | bank["special_layers"], key=floorplan.LAYER_ORDER.index)
    say(f"partition wires on {' '.join(layers)}")
    for layer in layers:
        check(not floorplan.layer_above(layer, PARTITION_TOP_LAYER), f"routing: partition wires on {layer}")

    # Partition instances at the top: two rows, orientations and channels
    say("top partition rows, orientations and channels")
    top_dbu = top["dbu"]
    instances = {name: cell for name, cell in top["components"].items() if cell["master"] == PARTITION_CELL}
    check(len(instances) == PARTITION_COUNT, f"partitions: {len(instances)} instances of {PARTITION_CELL}")
    width, height = sizes[PARTITION_CELL]
    by_height = sorted(instances, key=lambda name: (instances[name]["y"], instances[name]["x"]))
    half = len(by_height) // 2
    rows = {"lower": sorted(by_height[:half], key=lambda name: instances[name]["x"]),
            "upper": sorted(by_height[half:], key=lambda name: instances[name]["x"])}
    for row, names in rows.items():
        wanted = LOWER_ROW_ORIENT if row == "lower" else UPPER_ROW_ORIENT
        check(len({instances[name]["y"] for name in names}) == 1, f"partitions: the {row} row is not level")
        for name in names:
            orient = floorplan.DEF_ORIENT.get(instances[name]["orient"], instances[name]["orient"])
            say(f"{name} {row} row at ({instances[name]['x'] / top_dbu:.3f}, {instances[name]['y'] / top_dbu:.3f}) {orient}")
            check(orient == wanted, f"partitions: {name} in the {row} row is {orient}, not {wanted}")
        for west, east in zip(names, names[1:]):
            channel = (instances[east]["x"] - instances[west]["x"]) / top_dbu - width
            say(f"channel {west} to {east}: {channel:.3f} um")
            check(0 < channel <= CHANNEL_LIMIT, f"channels: {west} to {east} is {channel:.3f} um, limit {CHANNEL_LIMIT}")
    spine = (min(instances[name]["y"] for name in rows["upper"]) - max(instances[name]["y"] for name in rows["lower"])) \
        / top_dbu - height
    say(f"spine band between the rows: {spine:.3f} um")
    check(spine > 0, f"partitions: the rows overlap by {-spine:.3f} um")

    # Partition pins at the top facing the spine
    say("top partition pin sides")
    bank_pins = read_lef_pins(args.bank_lef, PARTITION_CELL)
    for row, names in rows.items():
        for name in names:
            cell = instances[name]
            orient = floorplan.DEF_ORIENT.get(cell["orient"], cell["orient"])
            origin = (cell["x"] / top_dbu, cell["y"] / top_dbu)
            edge = origin[1] + height if row == "lower" else origin[1]
            away = []
            for pin, (use, rects) in bank_pins.items():
                if use in ("POWER", "GROUND"):
                    continue
                try:
                    placed_rects = [placed_rect(rect, width, height, orient, origin) for rect in rects]
                except ValueError as error:
                    away.append(f"{pin} ({error})")
                    continue
                touches = [abs((rect[4] if row == "lower" else rect[2]) - edge) < 1e-3 for rect in placed_rects]
                if not rects or not all(touches):
                    away.append(pin)
            check(not away, f"pins: {len(away)} pins of {name} do not face the spine, such as {away[:3]}")
    say(f"{sum(1 for use, _ in bank_pins.values() if use not in ('POWER', 'GROUND'))} signal pins of each instance checked")

    # Top ports on the spine's west and east ends
    # The two ports of a clk scan chain go to the end nearer the chain's partition, u_bank(chain / 2).
    say("top port sides")
    west_edge, east_edge = top["die"][0], top["die"][2]
    die_centre = (west_edge + east_edge) / 2
    counts = {"west": 0, "east": 0}
    for name, pin in sorted(top["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not check(pin["place"] and pin["layers"], f"ports: {name} is not placed"):
            continue
        x = int(pin["place"][1])
        side = "east" if EAST_PORTS.match(name) else "west"
        chain = CHAIN_PORTS.match(name)
        if chain and int(chain.group(1)) < CORE_CHAINS:
            partition = instances.get(f"u_bank{int(chain.group(1)) // 2}")
            if not check(partition is not None, f"ports: {name} has no partition u_bank{int(chain.group(1)) // 2}"):
                continue
            side = "east" if partition["x"] + width * top_dbu / 2 > die_centre else "west"
        counts[side] += 1
        if side == "east":
            check(max(x + max(int(rect[1]), int(rect[3])) for rect in pin["layers"]) == east_edge,
                  f"ports: {name} is not on the east edge")
        else:
            check(min(x + min(int(rect[1]), int(rect[3])) for rect in pin["layers"]) == west_edge,
                  f"ports: {name} is not on the west edge")
    say(f"{counts['west']} ports on the west edge, {counts['east']} on the east edge")

    # Top routing layers: signals up to M7, only the grid above it
    say("top routing layers")
    say(f"top signal wires on {' '.join(sorted(top['route_layers'], key=floorplan.LAYER_ORDER.index))}, "
        f"grid on {' '.join(sorted(top['special_layers'], key=floorplan.LAYER_ORDER.index))}")
    for layer in sorted(top["route_layers"]):
        check(not floorplan.layer_above(layer, TOP_SIGNAL_LAYER), f"routing: top signal wires on {layer}")
    check(bool(top["route_layers"]), "routing: the top has no signal wires")

    # Clock insertion delay and skew of each level, from its sign-off figures
    say("clock figures")
    for level, path in (("kvs_bank", bank_report), ("kvs", top_report)):
        try:
            verdict, figures = read_figures(path)
        except (ValueError, json.JSONDecodeError) as error:
            check(False, f"clocks: cannot read {path}: {error}")
            continue
        say(f"{level} sign-off verdict {verdict} ({path})")
        for key in CLOCK_FIGURES:
            value = figures.get(key)
            if check(isinstance(value, (int, float)), f"clocks: {level} has no figure {key} in {path}"):
                say(f"{level} {key[:-3]} {1000 * value:.1f} ps")
        for key in sorted(figures):
            match = re.match(r"clock_arrival_(\w+)_ns$", key)
            if match and isinstance(figures[key], (int, float)):
                say(f"{level} clock arrival {match.group(1)} {1000 * figures[key]:.1f} ps")

    say(f"{'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
