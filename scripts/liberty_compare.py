#!/usr/bin/env python3
"""Top timing model against the routed port timing."""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

# Port groups of the top, first match wins
PORT_GROUPS = [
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


def model_times(library, output_load):
    """Return {(port, clock): (direction, ps)} of the setup and clock-to-output arcs."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, one expected")
    times = {}

    def pins_of(group):
        for child in group.children:
            if child.kind == "pin":
                yield child
            elif child.kind == "bus":
                yield from pins_of(child)

    for pin in pins_of(cells[0]):
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            if direction == "input" and kind == "setup_rising":
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                tables = timing.find("rise_constraint") + timing.find("fall_constraint")
            elif direction == "output" and kind == "rising_edge" and "sdf_cond" not in timing.attributes:
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": output_load}
                tables = timing.find("cell_rise") + timing.find("cell_fall")
            else:
                continue
            if not tables:
                raise LibertyError(f"the {kind} arc of {name} has no table")
            value = max(lookup(table, templates, point) for table in tables)
            key = (name, clock)
            previous = times.get(key, (direction, value))[1]
            times[key] = (direction, max(previous, value))
    return times


def group_of(port):
    for label, pattern in PORT_GROUPS:
        if re.match(pattern, port):
            return label
    return "other"


def read_output_load(sdc_path):
    match = re.search(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", Path(sdc_path).read_text(), re.M)
    if not match:
        raise LibertyError(f"{sdc_path}: no 'set_load VALUE [all_outputs]' line")
    return float(match.group(1))


def compare_corner(corner, liberty, routed_file, output_load):
    """Return the table rows of one corner and its list of misses."""
    print(f"liberty compare: {corner}: reading {liberty}")
    model = model_times(parse_liberty(liberty), output_load)
    print(f"liberty compare: {corner}: {len(model)} setup and clock-to-output arcs, reading {routed_file}")
    with open(routed_file, newline="") as handle:
        routed = list(csv.DictReader(handle, delimiter="\t"))
    if not routed:
        raise LibertyError(f"{routed_file} holds no ports")

    groups = {}
    misses = []
    skipped = []
    seen = set()
    for row in routed:
        key = (row["port"], row["clock"])
        direction = row["direction"]
        if direction == "input" and row["kind"] == "max_delay":
            skipped.append(f"{row['port']} on {row['clock']}")
            seen.add(key)
            continue
        if key not in model:
            misses.append(f"{direction} {row['port']} on {row['clock']}: routed path, no arc in the model")
            continue
        seen.add(key)
        model_value = model[key][1]
        routed_value = float(row["value_ps"])
        label = (group_of(row["port"]), direction, row["clock"])
        entry = groups.setdefault(label, {"ports": 0, "model": None, "routed": None, "worst_gap": None,
                                          "worst_port": ""})
        entry["ports"] += 1
        entry["model"] = model_value if entry["model"] is None else max(entry["model"], model_value)
        entry["routed"] = routed_value if entry["routed"] is None else max(entry["routed"], routed_value)
        gap = model_value - routed_value
        if entry["worst_gap"] is None or abs(gap) > abs(entry["worst_gap"]):
            entry["worst_gap"] = gap
            entry["worst_port"] = row["port"]
    for key, (direction, _) in sorted(model.items()):
        if key not in seen:
            misses.append(f"{direction} {key[0]} on {key[1]}: arc in the model, no routed path")

    rows = []
    for (label, direction, clock), entry in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        rows.append([corner, label, "in" if direction == "input" else "out",
                     "setup" if direction == "input" else "clock-to-output", clock, str(entry["ports"]),
                     f"{entry['model']:.1f}", f"{entry['routed']:.1f}", f"{entry['model'] - entry['routed']:+.1f}",
                     f"{entry['worst_gap']:+.1f} {entry['worst_port']}"])
    if skipped:
        print(f"liberty compare: {corner}: not compared, inputs under a max delay exception: {', '.join(skipped)}")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder of DESIGN_CORNER.lib")
    parser.add_argument("--routed", required=True, type=Path, help="folder of port_timing_CORNER.tsv")
    parser.add_argument("--design", default="kvs")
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
        print(f"liberty compare: outputs at {output_load:g} fF, ports driven at zero slew as in the views")
        for corner in args.corners:
            liberty = args.views / f"{args.design}_{corner}.lib"
            routed_file = args.routed / f"port_timing_{corner}.tsv"
            for path in (liberty, routed_file):
                if not path.is_file() or path.stat().st_size == 0:
                    raise LibertyError(f"missing file {path}")
            rows, corner_misses = compare_corner(corner, liberty, routed_file, output_load)
            table += rows
            misses += [f"{corner} {miss}" for miss in corner_misses]
    except (LibertyError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"liberty compare: FAIL: {error}")
        return 1

    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + table]
    lines.append("")
    lines.append("difference: the model's worst less the routed worst of the group; setup from zero-slew ports,")
    lines.append("clock-to-output at the constraints' output load")
    for miss in misses:
        lines.append(f"miss: {miss}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print(f"liberty compare: FAIL: {len(misses)} ports with an arc on one side only")
        return 1
    print(f"liberty compare: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
