#!/usr/bin/env python3
"""Hand-off folder of both levels and its manifest."""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("kvs_bank", "kvs")


def constraint_file(args, level, mode):
    """Return the constraints of a level and mode: a --sdc entry, else the folder's LEVEL.MODE.sdc."""
    for entry in args.sdc:
        key, _, path = entry.partition("=")
        if key == f"{level}.{mode}":
            return Path(path)
    return args.constraints / f"{level}.{mode}.sdc"


def hand_over_list(args):
    """Return (level, folder, name, source) of every handed-over file."""
    bank = args.bank
    top = args.top
    files = []

    # Partition: stream, abstract, timing models, netlist, parasitics, constraints
    files.append(("kvs_bank", "kvs_bank", "kvs_bank.gds", bank / "final.gds"))
    files.append(("kvs_bank", "kvs_bank", "kvs_bank.lef", bank / "views" / "kvs_bank.lef"))
    for corner in args.corners:
        files.append(("kvs_bank", "kvs_bank", f"kvs_bank_{corner}.lib", bank / "views" / f"kvs_bank_{corner}.lib"))
    files.append(("kvs_bank", "kvs_bank", "kvs_bank.v", bank / "final.v"))
    for corner in args.corners:
        files.append(("kvs_bank", "kvs_bank", f"kvs_bank_{corner}.spef", bank / f"final_{corner}.spef"))
    for mode in args.modes:
        files.append(("kvs_bank", "kvs_bank", f"kvs_bank.{mode}.sdc", constraint_file(args, "kvs_bank", mode)))
    files.append(("kvs_bank", "kvs_bank", "kvs_bank.views.sdc", bank / "views" / "kvs_bank.views.sdc"))

    # Top: merged stream, netlist, parasitics, constraints, abstract and timing models
    files.append(("kvs", "kvs", "kvs.gds", top / "final.gds"))
    files.append(("kvs", "kvs", "kvs.v", top / "final.v"))
    for corner in args.corners:
        files.append(("kvs", "kvs", f"kvs_{corner}.spef", top / f"final_{corner}_func.spef"))
    for mode in args.modes:
        files.append(("kvs", "kvs", f"kvs.{mode}.sdc", constraint_file(args, "kvs", mode)))
    files.append(("kvs", "kvs", "kvs.lef", top / "views" / "kvs.lef"))
    for corner in args.corners:
        files.append(("kvs", "kvs", f"kvs_{corner}.lib", top / "views" / f"kvs_{corner}.lib"))
    files.append(("kvs", "kvs", "kvs.views.sdc", top / "views" / "kvs.views.sdc"))

    # Flat timing summaries per instance, and the partition alone at its budgets
    for flat_run in args.flat_runs:
        mode, corner = flat_run.split(":")
        for tag in (f"{mode}_{corner}", f"kvs_bank_{mode}_{corner}"):
            files.append(("both", "flat_timing", f"summary_{tag}.txt", args.flat / f"summary_{tag}.txt"))
    return files


def run_names(text):
    """Map each level to its run: LEVEL=RUN words name one level, a bare word names every level."""
    names = {level: "local" for level in LEVELS}
    for word in text.split():
        if "=" in word:
            level, name = word.split("=", 1)
            if level not in LEVELS:
                raise ValueError(f"HANDOFF_RUN names an unknown level {level}")
            names[level] = name
        else:
            names = {level: word for level in LEVELS}
    names["both"] = "+".join(names[level] for level in LEVELS)
    return names


def git_state():
    """Return the commit and the paths that differ from it, untracked ones included."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in status.splitlines() if line.strip()]
    return commit, changed


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--bank", required=True, type=Path)
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--flat", required=True, type=Path)
    parser.add_argument("--constraints", default=Path("constraints"), type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--flat-runs", nargs="+", required=True, help="MODE:CORNER of each flat run")
    parser.add_argument("--run", default="local", help="run name, or LEVEL=RUN words")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL.MODE=PATH",
                        help="constraints of one level and mode, in place of the folder's")
    parser.add_argument("--grade", help="speed grade that the manifest names")
    args = parser.parse_args()

    try:
        runs = run_names(args.run)
        commit, changed = git_state()
    except (ValueError, subprocess.CalledProcessError, OSError) as error:
        print(f"handoff: FAIL: {error}")
        return 1
    files = hand_over_list(args)

    # Refuse a partial folder
    missing = [str(source) for _, _, _, source in files if not source.is_file() or source.stat().st_size == 0]
    for path in missing:
        print(f"handoff: missing {path}")
    if missing:
        print(f"handoff: FAIL: {len(missing)} of {len(files)} files missing, nothing copied")
        return 1

    # Copy every file into a fresh folder
    if args.out.exists():
        shutil.rmtree(args.out)
    rows = []
    for level, folder, name, source in files:
        target = args.out / folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        size = target.stat().st_size
        digest = sha256_of(target)
        rows.append((f"{folder}/{name}", str(size), digest, runs[level], str(source)))
        print(f"handoff: {folder}/{name} from {source}, {size} bytes")

    # Write the manifest
    state = "clean" if not changed else "modified: " + " ".join(changed)
    lines = [
        "Sohar-KVS hand-off manifest, written by scripts/handoff.py",
        f"commit {commit}",
        f"tree {state}",
        f"runs kvs_bank {runs['kvs_bank']}, kvs {runs['kvs']}",
    ]
    if args.grade:
        lines.append(f"grade {args.grade}")
    lines.append("")
    header = ("file", "bytes", "sha256", "run", "source")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    manifest = args.out / "MANIFEST.txt"
    manifest.write_text("\n".join(lines) + "\n")
    total = sum(int(row[1]) for row in rows)
    print(f"handoff: wrote {manifest}, {len(rows)} files, {total} bytes, commit {commit[:12]}, tree "
          f"{'clean' if not changed else 'modified'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
