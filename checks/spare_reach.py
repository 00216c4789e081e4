#!/usr/bin/env python3
"""Checks that the spare cells of a routed layout can reach every unit's registers, clocks and resets.

usage: spare_reach.py DEF CONFIG_TCL REACH_UM
"""
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
from def_reader import REGISTER_MASTER, Layout  # noqa: E402

CLOCK_PORTS = ("clk_core", "clk_ro", "clk_tx", "clk_cfg")
ROOT_GATE = "u_clock_reset.u_root_gate.u_cell"
CLOCK_GATE = "sg13g2_slgcp_1"
TEST_MODE = "test_mode"
SPARE_FLOPS = ("dff", "sdff")
# The kit's fanout limit; a net that takes a spare flip-flop must stay within it
FANOUT_LIMIT = 8


class CheckError(Exception):
    pass


def read_mix(path):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^set spare_mix \{(.*?)^\}", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path}: no spare_mix block")
    mix = {}
    for line in block.group(1).splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit():
            raise CheckError(f"{path}: unparsed spare_mix line: {line.strip()}")
        mix[words[0]] = (words[1], int(words[2]))
    if not mix:
        raise CheckError(f"{path}: spare_mix names no kind")
    return mix


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_"))


def loads(layout, net):
    driver = layout.driver.get(net)
    return sum(1 for inst, pin in layout.pins[net] if inst != "PIN" and (inst, pin) != driver)


def pin_places(layout, nets):
    return [(layout.location[inst], net) for net in nets
            for inst, _ in layout.pins[net] if inst in layout.location]


def nearest(point, places):
    x, y = point
    return min(abs(x - a) + abs(y - b) for a, b in places)


def nearest_pin(point, places):
    x, y = point
    return min((abs(x - a) + abs(y - b), net) for (a, b), net in places)


def strip(inst):
    return re.sub(r"\$.*", "", inst.replace("\\", ""))


# SPARE CELLS
def spare_cells(layout, mix):
    kinds = "|".join(sorted((re.escape(kind) for kind in mix), key=len, reverse=True))
    pattern = re.compile(rf"spare(\d+)_(?:({kinds})\d+|tie\d+)$")
    groups = set()
    counts = collections.Counter()
    places = {kind: [] for kind in mix}
    flops = []
    for inst, master in layout.master.items():
        if not inst.startswith("spare"):
            continue
        match = pattern.match(inst)
        if not match:
            raise CheckError(f"unparsed spare instance name {inst}")
        group, kind = int(match.group(1)), match.group(2)
        groups.add(group)
        if kind is None or master != mix[kind][0] or inst not in layout.location:
            continue
        counts[(group, kind)] += 1
        places[kind].append(layout.location[inst])
        if kind in SPARE_FLOPS:
            flops.append((inst, layout.location[inst]))
    if not groups:
        raise CheckError("no spare groups in the DEF")
    return max(groups) + 1, counts, places, flops


def check_kinds(mix, group_count, counts):
    short = []
    for group in range(group_count):
        wrong = [f"{kind} {counts[(group, kind)]} of {count}" for kind, (_, count) in mix.items()
                 if counts[(group, kind)] != count]
        if wrong:
            short.append(f"group {group:02d}: " + ", ".join(wrong))
    cells = sum(count for _, count in mix.values())
    if short:
        print(f"MISS kinds: {len(short)} of {group_count} groups differ from spare_mix "
              f"({cells} placed cells of {len(mix)} kinds each)")
        for line in short:
            print(f"  {line}")
        return 0, 1
    print(f"PASS kinds: {group_count} groups, each with {cells} placed cells of {len(mix)} kinds")
    return 1, 0


# REACH OF EACH KIND
def check_reach(registers, places, reach):
    by_unit = collections.defaultdict(list)
    for _, unit, place in registers:
        by_unit[unit].append(place)
    lines = []
    print("reach: the register farthest from its nearest cell of each kind (median of the worst kind)")
    print(f"  {'unit':24s} {'registers':>9s}  {'worst kind':10s} {'um':>7s} {'median um':>9s}")
    for unit in sorted(by_unit):
        points = by_unit[unit]
        worst = {}
        for kind, cells in places.items():
            if cells:
                worst[kind] = [nearest(point, cells) for point in points]
            else:
                lines.append(f"MISS reach {unit} {kind}: no placed cell")
        if not worst:
            continue
        kind = max(worst, key=lambda name: max(worst[name]))
        distance = max(worst[kind])
        print(f"  {unit:24s} {len(points):9d}  {kind:10s} {distance:7.1f} {statistics.median(worst[kind]):9.1f}")
        if distance <= reach:
            lines.append(f"PASS reach {unit} {kind} {distance:.1f} um")
        for name in worst:
            if max(worst[name]) > reach:
                lines.append(f"MISS reach {unit} {name} {max(worst[name]):.1f} um (bound {reach:g} um)")
    return lines


# CLOCK TREES
# Nets are traced forward from each clock port through buffers, inverters and clock gates. On
# clk_core only the root gate's branch is eligible for a spare flip-flop; a register clock gate
# makes its branch ineligible in any domain.
def trace_clocks(layout):
    domain, branch = {}, {}
    for port in CLOCK_PORTS:
        net = layout.net_of.get(("PIN", port))
        if net is None:
            raise CheckError(f"no net on clock port {port}")
        stack = [(net, "ungated" if port == "clk_core" else "eligible")]
        while stack:
            net, state = stack.pop()
            if net in domain:
                if domain[net] != port:
                    raise CheckError(f"clock net {net} is on the trees of {domain[net]} and {port}")
                continue
            domain[net], branch[net] = port, state
            for inst, pin in layout.pins[net]:
                master = layout.master.get(inst, "")
                if is_buffer(master) and pin == "A":
                    output = layout.net_of.get((inst, "X")) or layout.net_of.get((inst, "Y"))
                    after = state
                elif master == CLOCK_GATE and pin == "CLK":
                    output = layout.net_of.get((inst, "GCLK"))
                    after = "eligible" if inst == ROOT_GATE else "gated"
                else:
                    continue
                if output:
                    stack.append((output, after))
    if "eligible" not in (branch[net] for net in domain if domain[net] == "clk_core"):
        raise CheckError(f"the root gate {ROOT_GATE} is not on clk_core's tree")
    return domain, branch


def clock_leaves(layout, domain, branch):
    leaves = collections.defaultdict(list)
    for net in domain:
        if any(pin == "CLK" and REGISTER_MASTER.match(layout.master.get(inst, ""))
               for inst, pin in layout.pins[net]):
            leaves[domain[net]].append(net)
    print(f"clock leaves: nets that clock registers; eligible below {FANOUT_LIMIT} loads")
    eligible = {}
    for port in CLOCK_PORTS:
        if not leaves[port]:
            raise CheckError(f"{port} has no leaf net")
        states = collections.Counter(branch[net] for net in leaves[port])
        eligible[port] = [net for net in leaves[port]
                          if branch[net] == "eligible" and loads(layout, net) < FANOUT_LIMIT]
        where = "behind the root gate" if port == "clk_core" else "ungated"
        text = f"  {port:9s} {states['eligible']} {where}, {len(eligible[port])} eligible"
        if states["gated"]:
            text += f"; {states['gated']} behind register clock gates"
        if states["ungated"]:
            text += f"; {states['ungated']} ahead of the root gate"
        print(text)
    return eligible


# RESET SOURCES
# The test-mode bypass mux takes test_mode on S through buffers and inverters, so its functional
# input is A0 or A1 by the number of inversions on that path.
def functional_input(layout, mux):
    net, inverted = layout.net_of.get((mux, "S")), False
    for _ in range(64):
        driver = layout.driver.get(net)
        if driver is None:
            break
        inst = driver[0]
        if not is_buffer(layout.master[inst]):
            break
        inverted ^= layout.master[inst].startswith("sg13g2_inv_")
        net = layout.net_of.get((inst, "A"))
    if ("PIN", TEST_MODE) not in layout.pins.get(net, []):
        raise CheckError(f"reset mux {mux} does not take {TEST_MODE} on S")
    return "A1" if inverted else "A0"


def reset_source(layout, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None:
            ports = [pin for inst, pin in layout.pins[net] if inst == "PIN"]
            if not ports:
                raise CheckError(f"reset net {net} has no driver")
            return ports[0]
        inst = driver[0]
        master = layout.master[inst]
        if is_buffer(master):
            net = layout.net_of.get((inst, "A"))
        elif master.startswith("sg13g2_mux2_"):
            net = layout.net_of.get((inst, functional_input(layout, inst)))
        else:
            return strip(inst)
        if net is None:
            raise CheckError(f"reset path stops at an open input of {inst}")
    raise CheckError(f"reset path from {net} loops")


def reset_nets(layout, registers, register_domain):
    source_of, counts = {}, collections.defaultdict(collections.Counter)
    for inst, _, _ in registers:
        net = layout.net_of.get((inst, "RESET_B"))
        if net is None:
            raise CheckError(f"register {inst} has no net on RESET_B")
        if net not in source_of:
            source_of[net] = reset_source(layout, net)
            domains = {register_domain[name] for name, pin in layout.pins[net]
                       if pin == "RESET_B" and name in register_domain}
            for port in domains:
                counts[port][(source_of[net], loads(layout, net) < FANOUT_LIMIT)] += 1
    print("reset sources: nets on registers' RESET_B, by the domain of those registers")
    print(f"  {'domain':9s} {'source':42s} {'nets':>5s} {'below ' + str(FANOUT_LIMIT) + ' loads':>13s}")
    for port in CLOCK_PORTS:
        sources = collections.Counter()
        for (source, _), count in counts[port].items():
            sources[source] += count
        for source, count in sources.most_common():
            print(f"  {port:9s} {source:42s} {count:5d} {counts[port][(source, True)]:13d}")
    return source_of


# CLOCK AND RESET FOR A SPARE FLIP-FLOP
# A new state bit beside a register takes a spare flip-flop, an eligible leaf of the register's
# clock branch and a net of the register's synchronized reset. For each register the best spare
# flip-flop is the one whose largest of these three distances is least; the worst register of each
# unit and branch is judged. Registers on clk_core's ungated branch (the root gate's control) take
# that branch's own leaves. The reset synchronizers' stages, which rst_n clears directly, are left
# out, since a fix adds no stage to them.
def branch_key(port, state):
    return f"{port} ungated" if port == "clk_core" and state == "ungated" else port


def check_flops(layout, registers, register_branch, leaves, source_of, flops, reach):
    pairs = collections.defaultdict(list)
    left_out = 0
    for inst, unit, place in registers:
        if inst not in register_branch:
            continue
        source = source_of[layout.net_of[(inst, "RESET_B")]]
        if not source.endswith(".stage2"):
            left_out += 1
            continue
        pairs[(unit, register_branch[inst])].append((place, source))

    clock_places = {key: pin_places(layout, nets) for key, nets in leaves.items()}
    reset_places = collections.defaultdict(list)
    for net, source in source_of.items():
        if loads(layout, net) < FANOUT_LIMIT:
            reset_places[source].extend(pin_places(layout, [net]))

    print("spare flip-flops: the worst register of each unit and clock branch, with its best spare "
          "flip-flop")
    print(f"  {left_out} registers of the reset synchronizers, cleared by rst_n directly, left out")
    lines = []
    clock_cache, reset_cache = {}, {}
    for unit, key in sorted(pairs):
        if not clock_places.get(key):
            lines.append(f"MISS flop {unit} {key}: no eligible leaf net")
            continue
        worst = None
        for place, source in pairs[(unit, key)]:
            if not reset_places[source]:
                lines.append(f"MISS flop {unit} {key}: no net of {source} below {FANOUT_LIMIT} loads")
                worst = None
                break
            best = None
            for flop, flop_place in flops:
                if (flop, key) not in clock_cache:
                    clock_cache[(flop, key)] = nearest_pin(flop_place, clock_places[key])
                if (flop, source) not in reset_cache:
                    reset_cache[(flop, source)] = nearest_pin(flop_place, reset_places[source])
                clock, clock_net = clock_cache[(flop, key)]
                reset, reset_net = reset_cache[(flop, source)]
                here = abs(place[0] - flop_place[0]) + abs(place[1] - flop_place[1])
                score = (max(here, clock, reset), flop, here, clock, clock_net, reset, reset_net)
                if best is None or score < best:
                    best = score
            entry = best + (place, source)
            if worst is None or entry[0] > worst[0]:
                worst = entry
        if worst is None:
            continue
        score, flop, here, clock, clock_net, reset, reset_net, place, source = worst
        text = (f"{unit} {key} {score:.1f} um: register at ({place[0]:.0f}, {place[1]:.0f}) to {flop} "
                f"{here:.0f} um, clock {clock_net} {clock:.0f} um, reset {reset_net} ({source}) {reset:.0f} um")
        lines.append(f"PASS flop {text}" if score <= reach else f"MISS flop {text} (bound {reach:g} um)")
    return lines


def run(def_path, config_path, reach):
    mix = read_mix(config_path)
    for kind in SPARE_FLOPS:
        if kind not in mix:
            raise CheckError(f"{config_path}: spare_mix has no {kind}")
    layout = Layout(def_path)
    group_count, counts, places, flops = spare_cells(layout, mix)
    if not flops:
        raise CheckError("no placed spare flip-flop")
    registers = [entry for entry in layout.registers() if not entry[0].startswith("spare")]
    if not registers:
        raise CheckError("no registers in the DEF")

    # kinds and reach
    passed, failed = check_kinds(mix, group_count, counts)
    lines = check_reach(registers, places, reach)

    # clock and reset
    domain, branch = trace_clocks(layout)
    eligible = clock_leaves(layout, domain, branch)
    leaves = dict(eligible)
    leaves["clk_core ungated"] = [net for net in domain if domain[net] == "clk_core"
                                  and branch[net] == "ungated" and loads(layout, net) < FANOUT_LIMIT
                                  and any(pin == "CLK" and REGISTER_MASTER.match(layout.master.get(inst, ""))
                                          for inst, pin in layout.pins[net])]
    register_branch, register_domain = {}, {}
    for inst, _, _ in registers:
        net = layout.net_of.get((inst, "CLK"))
        if net in domain:
            register_domain[inst] = domain[net]
            register_branch[inst] = branch_key(domain[net], branch[net])
    orphans = sorted(inst for inst, _, _ in registers if inst not in register_domain)
    if orphans:
        lines.append(f"MISS clock domain: {len(orphans)} registers on no clock port's tree, such as {orphans[0]}")
    source_of = reset_nets(layout, registers, register_domain)
    lines += check_flops(layout, registers, register_branch, leaves, source_of, flops, reach)

    # verdict
    for line in lines:
        print(line)
    passed += sum(1 for line in lines if line.startswith("PASS"))
    failed += sum(1 for line in lines if line.startswith("MISS"))
    print(f"spare_reach: {passed} passed, {failed} failed")
    return passed > 0 and failed == 0


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    # Any failure to read or trace the layout is reported on one line as a failed check
    try:
        passed = run(sys.argv[1], sys.argv[2], float(sys.argv[3]))
    except Exception as error:
        print(f"spare_reach: ERROR could not check: {type(error).__name__}: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
