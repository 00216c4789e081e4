#!/usr/bin/env python3
"""Worst setup and hold slack at the clock gates' enable pins, from a sign-off run's timing folder.

usage: gate_slack.py SIGNOFF_OUT [COUNT]

It reads the slack rows of each mode and corner's sta.tsv and judges nothing: sign-off's slack
check already holds every gate enable to the same limits as any other endpoint.
"""
import glob
import os
import sys


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    tables = sorted(glob.glob(os.path.join(sys.argv[1], "timing", "*", "*", "sta.tsv")))
    if not tables:
        print(f"gate_slack: no timing/MODE/CORNER/sta.tsv under {sys.argv[1]}", file=sys.stderr)
        return 1
    for table in tables:
        corner_dir = os.path.dirname(table)
        mode = os.path.basename(os.path.dirname(corner_dir))
        corner = os.path.basename(corner_dir)
        rows = {"setup": [], "hold": []}
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 7 or fields[2] not in rows:
                    continue
                if fields[5].endswith("/GATE"):
                    rows[fields[2]].append((float(fields[4]), fields[5][:-5], fields[6]))
        if not rows["setup"] or not rows["hold"]:
            print(f"gate_slack: {table} has no gate enable endpoints", file=sys.stderr)
            return 1
        for check in ("setup", "hold"):
            ranked = sorted(rows[check])
            for slack, gate, start in ranked[:count]:
                print(f"{mode:5} {corner:16} {check:5} {slack:+8.3f} ns  {gate}  from {start}"
                      f"  ({len(ranked)} gates)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
