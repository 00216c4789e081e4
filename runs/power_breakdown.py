#!/usr/bin/env python3
"""Sums sign-off's power/instances.tsv by group, unit and register group.

Usage: power_breakdown.py SIGNOFF_OUT [SIGNOFF_OUT_AFTER]

SIGNOFF_OUT is the folder of a sign-off run with its power and activity results. With a second
folder the tables give both runs side by side. Register groups are named by unit and register,
without indexes. Their activity comes from the workload's pin activity: the clock that the
registers see on average over the workload (in MHz, so a gated or stopped clock reads low), and the
changes of a register's output per edge of that clock.
"""
import collections
import re
import sys

CLOCK_CELLS = ("sg13g2_buf_", "sg13g2_inv_")
FILL_CELLS = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")


def unit_of(name):
    if "." not in name:
        return None
    first = name.split(".")[0]
    if first.startswith("g_hit["):
        return "u_hit_fifo" if ".u_hit_fifo" in name else first
    return first


def register_group(name):
    base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"^g_hit\.", "g_hit[*].", base)
    return base


def read_activity(folder):
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(f"{folder}/activity/activity.tcl") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                pin = match.group(1).replace("\\", "")
                toggles[pin] = float(match.group(2))
    return toggles


def classify(instance, cell):
    if cell.startswith(FILL_CELLS):
        return "fill, decap and antenna"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "clock tree buffers"
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
        return "registers"
    if cell.startswith(("sg13g2_tie",)):
        return "tie cells"
    if cell.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    return "combinational logic"


def load(folder):
    rows = []
    with open(f"{folder}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected header in {folder}/power/instances.tsv: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{folder}/power/instances.tsv:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], float(fields[5])))
    return rows


def summarize(folder):
    rows = load(folder)
    toggles = read_activity(folder)
    groups = collections.Counter()
    units = collections.Counter()
    unit_registers = collections.Counter()
    register_power = collections.Counter()
    register_count = collections.Counter()
    register_changes = collections.Counter()
    register_clock = collections.Counter()
    total = 0.0
    for instance, cell, watts in rows:
        total += watts
        kind = classify(instance, cell)
        groups[kind] += watts
        if kind == "registers":
            unit = unit_of(instance) or "top"
            units[unit] += watts
            unit_registers[unit] += 1
            group = register_group(instance)
            register_power[group] += watts
            register_count[group] += 1
            register_changes[group] += toggles.get(f"{instance}.Q", 0.0)
            register_clock[group] += toggles.get(f"{instance}.CLK", 0.0)
        elif kind == "SRAM macros":
            units[instance] += watts
    gates = collections.Counter()
    gate_open = collections.Counter()
    gate_clock = collections.Counter()
    for instance, cell, watts in rows:
        if cell.startswith("sg13g2_slgcp"):
            group = register_group(instance)
            gates[group] += 1
            gate_open[group] += toggles.get(f"{instance}.GCLK", 0.0)
            gate_clock[group] += toggles.get(f"{instance}.CLK", 0.0)
    return {
        "gates": gates, "gate_open": gate_open, "gate_clock": gate_clock,
        "total": total, "groups": groups, "units": units, "unit_registers": unit_registers,
        "register_power": register_power, "register_count": register_count,
        "register_changes": register_changes, "register_clock": register_clock,
    }


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    runs = [summarize(folder) for folder in sys.argv[1:]]
    first = runs[0]
    mw = lambda value: f"{value * 1e3:8.3f}"

    print("Power by group (mW)")
    for name, _ in first["groups"].most_common():
        print(f"  {name:28s}" + "".join(mw(run["groups"][name]) for run in runs))
    for run in runs[1:]:
        for name in run["groups"]:
            if name not in first["groups"]:
                print(f"  {name:28s}{mw(0.0)}{mw(run['groups'][name])}")
    print(f"  {'total':28s}" + "".join(mw(run["total"]) for run in runs))

    print("\nRegister and macro power by unit (mW, registers)")
    for name, _ in first["units"].most_common():
        print(f"  {name:28s}" + "".join(f"{mw(run['units'][name])} {run['unit_registers'][name]:6d}" for run in runs))

    print("\nRegister groups over 0.1 mW (mW, registers, clock MHz at the registers, output changes per edge)")
    for name, watts in first["register_power"].most_common():
        if watts < 1e-4:
            break
        line = f"  {name:48s}"
        for run in runs:
            count = run["register_count"][name]
            clock = run["register_clock"][name]
            # two toggles of the clock pin make one cycle
            megahertz = clock / 2 / count / 1e6 if count else 0.0
            changes = run["register_changes"][name] * 2 / clock if clock else 0.0
            line += f"{mw(run['register_power'][name])} {count:5d} {megahertz:6.2f} {changes:6.3f}"
        print(line)


    for number, run in enumerate(runs, 1):
        print(f"\nClock gates of run {number} (gates, share of their clock's edges that pass)")
        for name, count in sorted(run["gates"].items()):
            clock = run["gate_clock"][name]
            share = run["gate_open"][name] / clock if clock else 0.0
            print(f"  {name:48s} {count:5d} {share * 100:8.3f}%")


if __name__ == "__main__":
    main()
