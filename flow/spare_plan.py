#!/usr/bin/env python3
"""Places spare-cell groups over the registers of a routed layout and writes their table.

usage: spare_plan.py [--gaps] [--leaves [--leaf-fit]] [--add=X,Y]... ROUTED_DEF REACH_UM OUTPUT_TCL MACRO_LEF...
"""
import os
import sys

sys.path.insert(0, sys.path[0])
from def_reader import Layout, manhattan  # noqa: E402

# KEEP-OUTS
# A group centre stays this far from an SRAM's pin edge, where the output registers and the pin
# wires are, and out of the macro rows, whose gaps carry the port wires.
PIN_EDGE_KEEPOUT = 50.0
SIDE_KEEPOUT = 20.0
SEED_GROUPS = 24

# Layouts named in a table's first line
SOURCES = {
    "build/argun_evc_lp/final/argun_evc.def": "release 1.2's routed DEF",
    "build/argun_evc_compact_flow/final/argun_evc.def": "release 2.0's routed DEF before spares",
    "build/argun_evc_fast_3.1_flow/final/argun_evc.def": "release 3.1's routed DEF before spares",
}
ROUNDS = 30

# GROUPS FOR THE CLOCK LEAVES (--leaf-fit)
# A group for the leaves must bring its register this much nearer than the groups before it, and
# stands at least this far from the other groups for the leaves: a group's 25 cells fill about
# 30 um around its centre in the channel at 81% of the rows.
LEAF_GAIN = 10.0
LEAF_SPACING = 50.0
# The spare stage starts each flip-flop at the west end of its group's start rows, half of
# spare_row_width (flow/config.tcl) west of the centre
FLOP_START_OFFSET = 12.0


def bounds(macros, die, gaps):
    """The band between the two macro rows, as a lower and upper edge for each x. With gaps, a
    centre may also stand in a gap of either row, up to the die's edge."""
    middle = (die[1] + die[3]) / 2
    north = [box for box in macros.values() if box[1] > middle]
    south = [box for box in macros.values() if box[3] < middle]
    north_floor = max(box[1] for box in north)
    south_roof = max(box[3] for box in south)

    def band(x):
        top = north_floor
        covered = False
        for x0, y0, x1, _ in north:
            if x0 - SIDE_KEEPOUT <= x <= x1 + SIDE_KEEPOUT:
                top = min(top, y0)
                covered = True
        low, high = south_roof + PIN_EDGE_KEEPOUT, top - PIN_EDGE_KEEPOUT
        if gaps and not covered:
            high = die[3] - SIDE_KEEPOUT
        if gaps and not any(x0 - SIDE_KEEPOUT <= x <= x1 + SIDE_KEEPOUT for x0, _, x1, _ in south):
            low = die[1] + SIDE_KEEPOUT
        return low, high

    return band


def clamp(point, band, die):
    x = min(max(point[0], die[0] + SIDE_KEEPOUT), die[2] - SIDE_KEEPOUT)
    low, high = band(x)
    y = min(max(point[1], low), high)
    return (x, y)


def nearest(point, centres):
    return min(range(len(centres)), key=lambda index: manhattan(point, centres[index]))


def leaf_reach(layout, registers):
    """Each clocked register with the places of the free leaf loads on its clock branch, worst first
    by the distance to the nearest of them."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "checks"))
    from spare_reach import FANOUT_LIMIT, branch_key, clock_leaves, loads, trace_clocks  # noqa: E402

    domain, branch = trace_clocks(layout)
    leaves = {port: [net for net in nets] for port, nets in clock_leaves(layout, domain, branch).items()}
    leaves["clk_core ungated"] = [net for net in domain if domain[net] == "clk_core" and branch[net] == "ungated"
                                  and loads(layout, net) < FANOUT_LIMIT]
    places = {key: [layout.location[inst] for net in nets for inst, _ in layout.pins[net] if inst in layout.location]
              for key, nets in leaves.items()}
    entries = []
    for inst, _, point in registers:
        net = layout.net_of.get((inst, "CLK"))
        if net not in domain:
            continue
        key = branch_key(domain[net], branch[net])
        if places.get(key):
            entries.append((min(manhattan(point, place) for place in places[key]), point, key, places[key]))
    entries.sort(key=lambda entry: -entry[0])
    return [entry[1:] for entry in entries]


def main():
    added = [tuple(float(value) for value in argument.split("=", 1)[1].split(","))
             for argument in sys.argv[1:] if argument.startswith("--add=")]
    arguments = [argument for argument in sys.argv[1:]
                 if argument not in ("--gaps", "--leaves", "--leaf-fit") and not argument.startswith("--add=")]
    if len(arguments) < 4:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    def_path, reach, output = arguments[0], float(arguments[1]), arguments[2]
    layout = Layout(def_path)
    band = bounds(layout.macros(arguments[3:]), layout.die, "--gaps" in sys.argv)
    registers = sorted(layout.registers(), key=lambda entry: entry[2])
    points = [place for _, _, place in registers]

    # SEEDS BY DENSITY
    # k-means over the register places, started from evenly spaced registers in x order, so that
    # groups stand closer together where registers are dense
    centres = [clamp(points[int((index + 0.5) * len(points) / SEED_GROUPS)], band, layout.die)
               for index in range(SEED_GROUPS)]
    for _ in range(ROUNDS):
        sums = [[0.0, 0.0, 0] for _ in centres]
        for point in points:
            entry = sums[nearest(point, centres)]
            entry[0] += point[0]
            entry[1] += point[1]
            entry[2] += 1
        centres = [clamp((x / count, y / count), band, layout.die) if count else centres[index]
                   for index, (x, y, count) in enumerate(sums)]

    # Centres given by hand, for registers whose clock leaves lie beyond the groups that density
    # and reach place
    centres.extend(clamp(point, band, layout.die) for point in added)

    # REACH
    # While a register lies beyond the reach of every group, a group is added at the mean of the
    # registers within half the reach of the farthest one
    while True:
        distance, farthest = max((min(manhattan(point, centre) for centre in centres), point)
                                 for point in points)
        if distance <= reach:
            break
        near = [point for point in points if manhattan(point, farthest) <= reach / 2]
        mean = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
        centres.append(clamp(mean, band, layout.die))
        if len(centres) > 200:
            print(f"spare_plan: no plan within {reach:.0f} um after 200 groups", file=sys.stderr)
            return 1

    # CLOCK LEAVES
    # A spare flip-flop takes a free load of a clock leaf on its register's branch, and behind
    # register clock gates only the root gate's branch serves. Where a group's nearest such leaf lies
    # beyond the reach, a group is added halfway between the worst register and that leaf.
    added_for_leaves = 0
    left_for_leaves = 0
    fit = "--leaf-fit" in sys.argv
    if "--leaves" in sys.argv:
        leaf_of_centre = {}

        def score(point, key, leaf_places):
            best = None
            for centre in centres:
                if (centre, key) not in leaf_of_centre:
                    leaf_of_centre[(centre, key)] = min(manhattan(centre, place) for place in leaf_places)
                value = max(manhattan(point, centre), leaf_of_centre[(centre, key)])
                best = value if best is None else min(best, value)
            return best

        for point, key, leaf_places in leaf_reach(layout, registers):
            if score(point, key, leaf_places) <= reach:
                continue
            leaf = min(leaf_places, key=lambda place: manhattan(point, place))
            halfway = ((point[0] + leaf[0]) / 2 + (FLOP_START_OFFSET if fit else 0.0), (point[1] + leaf[1]) / 2)
            centre = clamp(halfway, band, layout.die)
            # A register more than twice the reach from its nearest leaf stays beyond the reach at
            # any halfway point. Without this test each such register stacked another group beside
            # the last (8 within 40 um at 250 um), and the spare stage moved start cells 111 um.
            before = score(point, key, leaf_places)
            if fit and (before - manhattan(point, leaf) / 2 < LEAF_GAIN or any(
                    manhattan(centre, other) < LEAF_SPACING for other in centres[len(centres) - added_for_leaves:])):
                left_for_leaves += 1
                print(f"spare_plan: register at ({point[0]:.0f}, {point[1]:.0f}) of {key} stays {before:.0f} um "
                      f"from a group and a free leaf, {manhattan(point, leaf) / 2:.0f} um at best", file=sys.stderr)
                continue
            centres.append(centre)
            added_for_leaves += 1
            after = score(point, key, leaf_places)
            if after > reach:
                print(f"spare_plan: register at ({point[0]:.0f}, {point[1]:.0f}) of {key} stays {after:.0f} um "
                      f"from a group and a free leaf", file=sys.stderr)

    # TABLE
    # Groups are numbered west to east
    centres.sort()
    served = [dict() for _ in centres]
    for _, unit, point in registers:
        index = nearest(point, centres)
        served[index][unit] = served[index].get(unit, 0) + 1
    with open(output, "w") as handle:
        handle.write(f"# Generated by flow/spare_plan.py from {SOURCES.get(def_path, def_path)}; not edited by hand.\n")
        handle.write(f"# {len(centres)} group centres (um), every register within {reach:.0f} um of one.\n")
        handle.write("# Above each, the registers for which it is the nearest group, by unit.\n")
        handle.write("set spare_groups {}\n")
        for index, (x, y) in enumerate(centres):
            units = ", ".join(f"{unit} {count}" for unit, count in
                              sorted(served[index].items(), key=lambda item: -item[1]))
            handle.write(f"# {units}\n")
            handle.write(f"lappend spare_groups {{{index:02d} {x:.2f} {y:.2f}}}\n")
    print(f"spare_plan: {len(centres)} groups, {SEED_GROUPS} by density, {len(added)} by hand and "
          f"{len(centres) - SEED_GROUPS - len(added) - added_for_leaves} for reach and {added_for_leaves} for the clock "
          f"leaves ({left_for_leaves} registers left to those before), worst register {distance:.0f} um from a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
