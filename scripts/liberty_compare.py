#!/usr/bin/env python3
"""Timing model of one level against its routed port timing."""

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

# Port groups of each level, first match wins
PORT_GROUPS = {}
PORT_GROUPS["kvs"] = [
    ("rreq_credit", r"rreq_credit$"),
    ("rreq_*", r"rreq_"),
    ("wr_ready", r"wr_ready$"),
    ("wr_*", r"wr_"),
    ("rdat_*", r"rdat_"),
    ("APB", r"(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)\b"),
    ("irq", r"irq$"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
    ("rst_n", r"rst_n$"),
    ("presetn", r"presetn$"),
]
PORT_GROUPS["kvs_bank"] = [
    ("rc_*", r"rc_"),
    ("wc_credit", r"wc_credit\["),
    ("wc_*", r"wc_"),
    ("rd_*", r"rd_"),
    ("rst_n", r"rst_n$"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
]

# Arcs of the model, by the routed path they stand for
ARC_NAMES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock-to-output",
    ("output", "min"): "least clock-to-output",
}
ROUTED_COLUMNS = ["direction", "port", "clock", "path_delay", "value_ps", "slack_ps", "kind"]

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


class LibertyError(Exception):
    pass


def tokens(text):
    """Split Liberty text into strings, punctuation and words."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"cannot read line {line}: {text[position:position + 40]!r}")
        quoted, mark, word = match.groups()
        if quoted is not None:
            result.append(("string", quoted[1:-1]))
        elif mark is not None:
            result.append(("mark", mark))
        elif word is not None:
            result.append(("word", word))
        position = match.end()
    return result


def parse_liberty(path):
    """Return the library group of a Liberty file."""
    items = tokens(Path(path).read_text())
    index = 0

    def expect(mark):
        nonlocal index
        if index >= len(items) or items[index] != ("mark", mark):
            found = items[index] if index < len(items) else "the end"
            raise LibertyError(f"{path}: expected '{mark}', found {found}")
        index += 1

    def body(group):
        nonlocal index
        while True:
            if index >= len(items):
                raise LibertyError(f"{path}: group {group.kind} is not closed")
            if items[index] == ("mark", "}"):
                index += 1
                return
            kind, name = items[index]
            if kind != "word":
                raise LibertyError(f"{path}: unexpected {name!r} in group {group.kind}")
            index += 1
            if items[index] == ("mark", ":"):
                index += 1
                value = items[index][1]
                index += 1
                if index < len(items) and items[index] == ("mark", ";"):
                    index += 1
                group.attributes[name] = value
            elif items[index] == ("mark", "("):
                index += 1
                args = []
                while items[index] != ("mark", ")"):
                    if items[index][0] != "mark":
                        args.append(items[index][1])
                    index += 1
                index += 1
                if index < len(items) and items[index] == ("mark", "{"):
                    index += 1
                    child = Group(name, args)
                    group.children.append(child)
                    body(child)
                else:
                    if index < len(items) and items[index] == ("mark", ";"):
                        index += 1
                    group.attributes[name] = args
            else:
                raise LibertyError(f"{path}: cannot read the statement {name!r} in group {group.kind}")

    kind, name = items[0]
    if name != "library":
        raise LibertyError(f"{path}: no library group")
    index = 1
    expect("(")
    args = []
    while items[index] != ("mark", ")"):
        args.append(items[index][1])
        index += 1
    index += 1
    expect("{")
    library = Group("library", args)
    body(library)
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value != ""]


def lookup(table, templates, point):
    """Interpolate a one- or two-dimensional table at the named variables."""
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        raise LibertyError(f"table {table.kind} names no known template")
    axes = []
    for axis in (1, 2):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{axis}", template.attributes.get(f"index_{axis}"))
        if index is None:
            raise LibertyError(f"table {table.kind} has no index_{axis}")
        if variable not in point:
            raise LibertyError(f"table {table.kind} is indexed by {variable}, which is not given")
        axes.append((numbers(index), point[variable]))
    rows = [numbers([row]) for row in table.attributes["values"]]
    if len(axes) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        return interpolate_line(axes[0][0], rows[0], axes[0][1])
    first, first_value = axes[0]
    second, second_value = axes[1]
    column = [interpolate_line(second, row, second_value) for row in rows]
    return interpolate_line(first, column, first_value)


def interpolate_line(index, values, value):
    if len(index) != len(values):
        raise LibertyError("a table's values do not match its index")
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    share = (value - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def pins_of(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def model_times(library, output_load):
    """Return {(port, clock, path_delay): (direction, ps, missing tables)} of the setup, hold and clock-to-output
    arcs, and the pin names."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, one expected")
    times = {}
    pins = set()

    # Take the worst table of each arc, and note a rise or fall table that is not there
    # The model writes an output's least clock-to-output in the timing group with an sdf_cond, and its latest in
    # the group without one. An asynchronous reset's arc has one edge only, and the comparison leaves it out.
    for pin in pins_of(cells[0]):
        name = pin.args[0]
        pins.add(name)
        direction = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                side = "max" if kind == "setup_rising" else "min"
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                table_kinds = ("rise_constraint", "fall_constraint")
            elif direction == "output" and kind == "rising_edge":
                side = "min" if "sdf_cond" in timing.attributes else "max"
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": output_load}
                table_kinds = ("cell_rise", "cell_fall")
            else:
                continue
            arc = ARC_NAMES[(direction, side)]
            tables = []
            missing = []
            for table_kind in table_kinds:
                found = timing.find(table_kind)
                if not found:
                    missing.append(f"the {arc} arc of {name} on {clock} has no {table_kind} table")
                tables += found
            if not tables:
                raise LibertyError(f"the {arc} arc of {name} on {clock} has no table")
            worst = min if (direction, side) == ("output", "min") else max
            value = worst(lookup(table, templates, point) for table in tables)
            key = (name, clock, side)
            if key in times:
                value = worst(times[key][1], value)
                missing += times[key][2]
            times[key] = (direction, value, missing)
    return times, pins


def group_of(port, design):
    for label, pattern in PORT_GROUPS[design]:
        if re.match(pattern, port):
            return label
    return "other"


def read_output_load(sdc_path):
    match = re.search(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", Path(sdc_path).read_text(), re.M)
    if not match:
        raise LibertyError(f"{sdc_path}: no 'set_load VALUE [all_outputs]' line")
    return float(match.group(1))


def read_abstract_pins(lef_path):
    """Return the signal pins of the abstract."""
    pins = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", Path(lef_path).read_text(), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins.add(name)
    if not pins:
        raise LibertyError(f"{lef_path}: no signal pin")
    return pins


def read_routed(path):
    """Return the rows of the routed port timing, each checked."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ROUTED_COLUMNS:
        raise LibertyError(f"{path}: the first line is not the columns {' '.join(ROUTED_COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        row = dict(zip(ROUTED_COLUMNS, fields))
        try:
            if len(fields) != len(ROUTED_COLUMNS) or (row["direction"], row["path_delay"]) not in ARC_NAMES:
                raise ValueError
            row["value"] = float(row["value_ps"])
            float(row["slack_ps"])
        except ValueError:
            raise LibertyError(f"{path}: cannot read line {number}: {line!r}") from None
        rows.append(row)
    if not rows:
        raise LibertyError(f"{path} holds no ports")
    return rows


def hold_optimism(direction, side, model_value, routed_value):
    """Return by how much the model's arc makes a hold check optimistic, 0 where it does not."""
    if side != "min":
        return None
    gap = routed_value - model_value if direction == "input" else model_value - routed_value
    return max(gap, 0.0)


def compare_corner(corner, liberty, routed_file, output_load, design, abstract_pins):
    """Return the table rows of one corner and its list of misses."""
    print(f"liberty compare: {corner}: reading {liberty}")
    model, model_pins = model_times(parse_liberty(liberty), output_load)
    counts = {arc: sum(1 for key, (direction, *_) in model.items() if ARC_NAMES[(direction, key[2])] == arc)
              for arc in ARC_NAMES.values()}
    print(f"liberty compare: {corner}: " + ", ".join(f"{count} {arc}" for arc, count in counts.items())
          + f" arcs, reading {routed_file}")
    routed = read_routed(routed_file)

    misses = []
    for pin in sorted(abstract_pins - model_pins):
        misses.append(f"port {pin}: in the abstract, not in the model")
    for pin in sorted(model_pins - abstract_pins):
        misses.append(f"port {pin}: in the model, not in the abstract")

    # Gather each port group's worst times on both sides
    # The worst setup and hold are the largest, the worst latest clock-to-output the largest and the worst least
    # clock-to-output the smallest.
    groups = {}
    skipped = []
    seen = set()
    for row in routed:
        direction = row["direction"]
        side = row["path_delay"]
        key = (row["port"], row["clock"], side)
        arc = ARC_NAMES[(direction, side)]
        if direction == "input" and row["kind"] == "max_delay":
            skipped.append(f"{arc} of {row['port']} on {row['clock']}")
            seen.add(key)
            continue
        if key not in model:
            misses.append(f"{arc} {row['port']} on {row['clock']}: routed path, no arc in the model")
            continue
        seen.add(key)
        if model[key][2]:
            raise LibertyError(model[key][2][0])
        model_value = model[key][1]
        routed_value = row["value"]
        worst = min if (direction, side) == ("output", "min") else max
        label = (group_of(row["port"], design), direction, side, row["clock"])
        entry = groups.setdefault(label, {"ports": 0, "model": None, "routed": None, "worst_gap": None,
                                          "worst_port": "", "optimism": None, "optimism_port": "", "ratio": None})
        entry["ports"] += 1
        entry["model"] = model_value if entry["model"] is None else worst(entry["model"], model_value)
        entry["routed"] = routed_value if entry["routed"] is None else worst(entry["routed"], routed_value)
        gap = model_value - routed_value
        if entry["worst_gap"] is None or abs(gap) > abs(entry["worst_gap"]):
            entry["worst_gap"] = gap
            entry["worst_port"] = row["port"]
        if (direction, side) == ("output", "min") and model_value > 0:
            ratio = routed_value / model_value
            entry["ratio"] = ratio if entry["ratio"] is None else min(entry["ratio"], ratio)
        optimism = hold_optimism(direction, side, model_value, routed_value)
        if optimism is not None and (entry["optimism"] is None or optimism > entry["optimism"]):
            entry["optimism"] = optimism
            entry["optimism_port"] = row["port"]
    for key, (direction, *_) in sorted(model.items()):
        if key not in seen:
            misses.append(f"{ARC_NAMES[(direction, key[2])]} {key[0]} on {key[1]}: arc in the model, no routed path")

    rows = []
    order = {("input", "max"): 0, ("output", "max"): 1, ("input", "min"): 2, ("output", "min"): 3}
    for (label, direction, side, clock), entry in sorted(groups.items(),
                                                         key=lambda item: (order[item[0][1:3]], item[0][0])):
        optimism = "" if entry["optimism"] is None else f"{entry['optimism']:.1f} {entry['optimism_port']}"
        rows.append({"side": side, "cells": [
            corner, label, "in" if direction == "input" else "out", ARC_NAMES[(direction, side)], clock,
            str(entry["ports"]), f"{entry['model']:.1f}", f"{entry['routed']:.1f}",
            f"{entry['model'] - entry['routed']:+.1f}", f"{entry['worst_gap']:+.1f} {entry['worst_port']}"],
            "optimism": optimism, "optimism_ps": entry["optimism"], "ratio": entry["ratio"], "label": label,
            "arc": ARC_NAMES[(direction, side)]})
    if skipped:
        print(f"liberty compare: {corner}: not compared, inputs under a max delay exception: {', '.join(skipped)}")
    return rows, misses


def format_table(header, table):
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + table]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder of DESIGN_CORNER.lib")
    parser.add_argument("--routed", required=True, type=Path, help="folder of port_timing_CORNER.tsv")
    parser.add_argument("--design", default="kvs", choices=sorted(PORT_GROUPS))
    parser.add_argument("--lef", required=True, type=Path, help="abstract whose signal pins the models must have")
    parser.add_argument("--sdc", required=True, help="constraints that set the output load")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    header = ["corner", "group", "dir", "arc", "clock", "ports", "liberty_ps", "routed_ps", "difference_ps",
              "largest_port_difference_ps"]
    table = []
    misses = []
    try:
        output_load = read_output_load(args.sdc)
        print(f"liberty compare: {args.design}: outputs at {output_load:g} fF, ports driven at zero slew as in "
              f"the views")
        if not args.lef.is_file():
            raise LibertyError(f"missing file {args.lef}")
        abstract_pins = read_abstract_pins(args.lef)
        print(f"liberty compare: {args.design}: {len(abstract_pins)} signal pins in {args.lef}")
        for corner in args.corners:
            liberty = args.views / f"{args.design}_{corner}.lib"
            routed_file = args.routed / f"port_timing_{corner}.tsv"
            for path in (liberty, routed_file):
                if not path.is_file() or path.stat().st_size == 0:
                    raise LibertyError(f"missing file {path}")
            rows, corner_misses = compare_corner(corner, liberty, routed_file, output_load, args.design,
                                                 abstract_pins)
            table += rows
            misses += [f"{corner} {miss}" for miss in corner_misses]
    except (LibertyError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"liberty compare: FAIL: {error}")
        return 1

    # Setup side as before, then the hold side with the optimism of each group
    lines = format_table(header, [row["cells"] for row in table if row["side"] == "max"])
    lines.append("")
    lines.append("difference: the model's worst less the routed worst of the group; setup from zero-slew ports,")
    lines.append("clock-to-output at the constraints' output load")
    lines.append("")
    lines += format_table(header + ["hold_optimism_ps"],
                          [row["cells"] + [row["optimism"]] for row in table if row["side"] == "min"])
    lines.append("")
    lines.append("difference: the model's worst less the routed worst of the group; the worst hold is the largest and")
    lines.append("the worst least clock-to-output the smallest")
    lines.append("hold_optimism: the most by which a port's arc makes the chip's hold check optimistic, the routed")
    lines.append("hold less the model's, or the model's least clock-to-output less the routed one, with its port")

    # Give the hold margin that each corner needs
    lines.append("")
    for corner in args.corners:
        corner_rows = [row for row in table if row["side"] == "min" and row["cells"][0] == corner]
        for arc in ("hold", "least clock-to-output"):
            arc_rows = [row for row in corner_rows if row["arc"] == arc]
            if not arc_rows:
                continue
            worst = max(arc_rows, key=lambda row: row["optimism_ps"])
            early = [row["label"] for row in arc_rows if row["optimism_ps"] >= 0.05]
            ratios = [row["ratio"] for row in arc_rows if row["ratio"] is not None]
            if early:
                line = (f"hold margin: {corner} {arc} arcs optimistic in {len(early)} of {len(arc_rows)} groups, "
                        f"by up to {worst['optimism_ps']:.1f} ps ({worst['label']}, {worst['optimism'].split()[1]}); "
                        f"add {worst['optimism_ps']:.1f} ps")
                # Give the early derate that covers every port, rounded down
                if arc == "least clock-to-output" and ratios:
                    line += f", or an early derate of {math.floor(min(ratios) * 1000) / 1000:.3f}"
                lines.append(line)
            else:
                lines.append(f"hold margin: {corner} {arc} arcs optimistic in no group; add 0 ps")
    for miss in misses:
        lines.append(f"miss: {miss}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print(f"liberty compare: FAIL: {len(misses)} ports or arcs on one side only")
        return 1
    print(f"liberty compare: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
