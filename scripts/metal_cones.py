#!/usr/bin/env python3
# Changed fan-in cones against a routed layout

import argparse
import fnmatch
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Compare a synthesis of the patched copy with the routed layout's own netlist, with the test "
        "inputs held at their functional values; every other option goes to eco_cones.py")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input port read as a constant in both netlists")
    parser.add_argument("--inserted", action="append", default=[], metavar="PATTERN",
                        help="output ports that the layout adds or rewires, such as scan outputs, left uncompared")
    parser.add_argument("--inverter", help="cell that takes a layout net's complement in place of a gate's cone")
    args, rest = parser.parse_known_args()
    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1") or not port:
            eco_cones.fail(f"--hold {item} is not PORT=0 or PORT=1")
        held[port] = value

    # Hold the test inputs in both netlists
    # The layout's scan flops and clock gates read scan_en and test_mode, which synthesis ties off, so with the
    # ports free every clock gate's test enable would read as changed.
    plain_leaf = eco_cones.Design.leaf

    def held_leaf(self, bit):
        leaf = plain_leaf(self, bit)
        if leaf is not None and leaf[0] == "port" and leaf[1] in held:
            return ("const", held[leaf[1]])
        return leaf

    eco_cones.Design.leaf = held_leaf

    # Leave the inserted outputs out of the comparison
    # Synthesis ties the scan outputs low, and the layout drives them from the last flop of each chain.
    plain_endpoints = eco_cones.Design.endpoints

    def compared_endpoints(self):
        points = plain_endpoints(self)
        return {point: bit for point, bit in points.items()
                if not (point.startswith("port/") and any(fnmatch.fnmatchcase(point[5:], pattern)
                                                          for pattern in args.inserted))}

    eco_cones.Design.endpoints = compared_endpoints
    eco_cones.say("held: " + (", ".join(f"{port} = {value}" for port, value in sorted(held.items())) or "none"))
    eco_cones.say("inserted outputs left out: " + (", ".join(args.inserted) or "none"))
    sys.argv = [sys.argv[0]] + rest
    eco_cones.main()
    if args.inverter:
        take_complements(rest, args.inverter)


def take_complements(rest, inverter):
    """Replace each gate whose output is the complement of a layout net by an inverter of that net.

    Synthesis picks the polarity of the new cones freely, so a cone can recompute, from far inputs, the complement
    of a net that the layout already has near its registers. The gates nearest the endpoints are tried first, so
    a replaced gate takes its whole cone with it.
    """
    options = argparse.ArgumentParser(add_help=False)
    for name in ("--old", "--new", "--out", "--tcl-out", "--platform-dir", "--flavours", "--top", "--solver"):
        options.add_argument(name)
    options.add_argument("--block-lef", action="append", default=[])
    known, _ = options.parse_known_args(rest)
    top = known.top or "kvs"
    solver = known.solver or "z3"
    cells = eco_cones.liberty.read_cells(eco_cones.liberty.library_files(known.platform_dir,
                                                                         (known.flavours or "LVT RVT").split()))
    blackboxes = read_blocks(known.block_lef)
    old = eco_cones.Design(known.old, top, cells, blackboxes)
    new = eco_cones.Design(known.new, top, cells, blackboxes)
    with open(known.out) as handle:
        change = json.load(handle)
    gates = {gate["name"]: gate for gate in change["gates"]}
    driver_of = {}
    for gate in change["gates"]:
        for pin, ref in gate["pins"].items():
            if new.pin_direction(gate["cell"], pin)[0] == "output" and ref["kind"] == "gate":
                driver_of[ref["net"]] = gate["name"]

    # Signatures of every layout net that a gate drives
    for bit in old.endpoints().values():
        old.values(bit)
    by_value = {}
    for net, value in old.signatures.items():
        leaf = old.leaf(net)
        if leaf is None or leaf[0] == "state":
            driver = old.connectivity.driver(net)
            if driver is not None and driver[0] != "port":
                by_value.setdefault(value, []).append(net)

    # Walk the cones from the endpoints and take a complement where one is proved
    roots = [item["source"] for item in change["changed"] + change["added"]]
    for entry in change["new_states"].values():
        roots.extend(entry["pins"].values())
    frontier = [ref["net"] for ref in roots if ref["kind"] == "gate"]
    seen = set()
    replaced = {}
    names = {}
    old_names = {}
    leaves = {}
    lines = []
    while frontier:
        net = frontier.pop(0)
        if net in seen or net not in driver_of:
            continue
        seen.add(net)
        gate = gates[driver_of[net]]
        complement = eco_cones.MASK ^ new.values(net)
        found = None
        for old_net in by_value.get(complement, [])[:8]:
            new_term = new.smt(net, "new", names, lines, leaves)
            old_term = old.smt(old_net, "old", old_names, lines, leaves)
            script = "(set-logic QF_UF)\n" + "\n".join(lines) + \
                f"\n(assert (= {old_term} {new_term}))(check-sat)\n"
            answer = subprocess.run([solver, "-in", "-smt2"], input=script, capture_output=True, text=True,
                                    timeout=600).stdout.split()
            if answer != ["unsat"] and answer != ["sat"]:
                eco_cones.fail(f"the solver gave {answer} for the complement of {net}")
            if answer == ["unsat"]:
                found = old_net
                break
        if found and gate["cell"] != inverter:
            replaced[gate["name"]] = found
            eco_cones.say(f"complement: {gate['name']} ({gate['cell']}) is the complement of {found}")
            continue
        for pin, ref in gate["pins"].items():
            if ref["kind"] == "gate" and new.pin_direction(gate["cell"], pin)[0] == "input":
                frontier.append(ref["net"])
    if not replaced:
        eco_cones.say("complement: no gate replaced")
        return

    # Put the inverters in and keep the gates that the endpoints still reach
    for name, old_net in replaced.items():
        output = next(ref for pin, ref in gates[name]["pins"].items()
                      if new.pin_direction(gates[name]["cell"], pin)[0] == "output")
        gates[name] = {"name": name, "cell": inverter,
                       "pins": {"A": {"kind": "existing", "net": old_net}, "Y": output}}
        driver_of[output["net"]] = name
    kept = set()
    frontier = [ref["net"] for ref in roots if ref["kind"] == "gate"]
    while frontier:
        net = frontier.pop()
        name = driver_of.get(net)
        if name is None or name in kept:
            continue
        kept.add(name)
        for pin, ref in gates[name]["pins"].items():
            if ref["kind"] == "gate" and pin != "Y" and new.pin_direction(gates[name]["cell"], pin)[0] == "input":
                frontier.append(ref["net"])
    change["gates"] = [gates[name] for name in sorted(kept)]
    eco_cones.say(f"complement: {len(replaced)} gates replaced by {inverter}, {len(gates) - len(kept)} gates dropped, "
                  f"{len(kept)} gates to copy")
    counts = {}
    for gate in change["gates"]:
        counts[gate["cell"]] = counts.get(gate["cell"], 0) + 1
    for cell, count in sorted(counts.items()):
        eco_cones.say(f"gate {cell} x{count}")
    with open(known.out, "w") as handle:
        json.dump(change, handle, indent=1)
    if known.tcl_out:
        with open(known.tcl_out, "w") as handle:
            handle.write("# Generated by scripts/metal_cones.py\n")
            handle.write(f"set change {eco_cones.tcl_value(change)}\n")
    eco_cones.say(f"wrote {known.out}")


def read_blocks(paths):
    """Pin directions and ranges of blocks and macros from their LEF."""
    blocks = {}
    for path in paths:
        macro = pin = None
        indices = {}
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                blocks[macro] = {}
                indices = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                direction = "output" if words[1].startswith("OUTPUT") else "input"
                base, _, index = pin.partition("[")
                if index:
                    indices.setdefault(base, []).append(int(index.rstrip("]")))
                    blocks[macro][base] = (direction, (max(indices[base]), min(indices[base])))
                else:
                    blocks[macro][base] = (direction, None)
    return blocks


if __name__ == "__main__":
    main()
