#!/usr/bin/env python3
# Spare sizing table of the partition

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
import liberty  # noqa: E402
import netlist  # noqa: E402


def say(message):
    print(f"bank sizing: {message}", flush=True)


def fail(message):
    print(f"bank sizing: FAIL: {message}", flush=True)
    sys.exit(1)


def reached_outputs(design, points):
    """Output ports that the endpoints' cells reach through any path of cells, by port name."""
    ports = set()
    stack = []
    seen = set()
    for point in points:
        name = point.rsplit("/", 1)[0]
        if name == "port":
            ports.add(point.split("/", 1)[1])
        elif name not in seen:
            seen.add(name)
            stack.append(design.instances[name])
    while stack:
        instance = stack.pop()
        for pin, bits in instance.pins.items():
            if not bits or design.pin_direction(instance.cell, pin)[0] != "output":
                continue
            for bit in bits:
                for load, load_pin in design.connectivity.loads_of(bit):
                    if load == "port":
                        ports.add(load_pin)
                    elif load.name not in seen:
                        seen.add(load.name)
                        stack.append(load)
    return sorted({port.split("[")[0] for port in ports})


def main():
    parser = argparse.ArgumentParser(description="Print the spare gates of each sizing case and the largest by type")
    parser.add_argument("--sizing", required=True, help="folder with one subfolder a case")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--spare-types", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--flavours", default="LVT RVT")
    parser.add_argument("--macro-model", required=True, help="behavioural SRAM model, for its pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cases = args.cases.split()
    spare_types = args.spare_types.split()
    cells = liberty.read_cells(liberty.library_files(args.platform_dir, args.flavours.split()))
    macros = netlist.model_ports(args.macro_model)

    # Read each case and show its endpoints, reach and gates
    counts = {}
    for case in cases:
        path = os.path.join(args.sizing, case, "change.json")
        if not os.path.exists(path):
            fail(f"{case}: no {path}")
        with open(path) as handle:
            change = json.load(handle)
        changed = [entry["point"] for entry in change["changed"]]
        added = [entry["point"] for entry in change["added"]]
        say(f"{case}: {len(changed)} endpoints changed, {len(added)} new, {len(change['removed'])} gone")
        if not changed and not added:
            fail(f"{case}: synthesis left no changed endpoint, so the patch sizes nothing")
        for point in changed:
            say(f"{case}:   changed {point}")
        for point in added:
            say(f"{case}:   new {point}")
        for point in change["removed"]:
            say(f"{case}:   gone {point}")

        design = eco_cones.Design(os.path.join(args.sizing, case, "synth.v"), "kvs_bank", cells, macros)
        outputs = reached_outputs(design, changed + added)
        if not outputs:
            fail(f"{case}: the changed endpoints reach no output port")
        say(f"{case}: reaches {', '.join(outputs)}")

        tally = {}
        for gate in change["gates"]:
            tally[gate["cell"]] = tally.get(gate["cell"], 0) + 1
        for state in change["new_states"].values():
            tally[state["cell"]] = tally.get(state["cell"], 0) + 1
        for cell, count in sorted(tally.items()):
            say(f"{case}:   {cell} x{count}")
        flops = len(change["new_states"])
        say(f"{case}: {len(change['gates'])} gates and {flops} flop{'' if flops == 1 else 's'} to copy")
        counts[case] = tally

    # Tabulate by type, spare types first
    types = [cell for cell in spare_types if not cell.startswith("TIE")]
    types += sorted({cell for tally in counts.values() for cell in tally} - set(types))
    width = max(len(cell) for cell in types) + 2
    columns = cases + ["largest"]
    lines = ["Spare cells of kvs_bank by sizing case: gates and flops to copy, cut at the nets of B9", ""]
    lines.append("type".ljust(width) + "".join(column.rjust(max(len(column), 5) + 2) for column in columns))
    for cell in types:
        values = [counts[case].get(cell, 0) for case in cases]
        mark = "" if cell in spare_types else "  (not a spare type)"
        lines.append(cell.ljust(width) + "".join(str(value).rjust(max(len(case), 5) + 2)
                                                 for case, value in zip(columns, values + [max(values)])) + mark)
    totals = [sum(counts[case].values()) for case in cases]
    largest = sum(max(counts[case].get(cell, 0) for case in cases) for cell in types)
    lines.append("total".ljust(width) + "".join(str(value).rjust(max(len(case), 5) + 2)
                                                for case, value in zip(columns, totals + [largest])))
    for line in lines:
        print(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
