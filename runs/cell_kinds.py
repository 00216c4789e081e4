#!/usr/bin/env python3
"""Counts the cells of a routed design by the step that added them, with their area.

usage: cell_kinds.py ROUTED_DEF SYNTH_NETLIST CELL_LEF MACRO_LEF... [--csv FILE]
                     [--out FILE] [--details]

SYNTH_NETLIST is the netlist that the layout started from, and the LEF files give each master's
SIZE. Every instance falls in the first kind whose rule it meets, and one that meets none is
counted as other under its name's prefix. The script exits non-zero on an input that cannot be
read, on a master without SIZE, and when the kinds do not add up to the DEF's component count.
"""
import argparse
import collections
import csv
import os
import re
import sys

# RULES
SCAN_MASTER = re.compile(r"sg13g2_sdf")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+$")
PHYSICAL_NAME = re.compile(r"(FILLER|TAP|WELLTAP|ENDCAP|PHY|DECAP)_")
ANTENNA_NAME = re.compile(r"ANTENNA_")
SPARE_NAME = re.compile(r"spare\d+_")
CLOCK_NAME = re.compile(r"(clkbuf_|clkload|clkinv_|delaybuf_)")
NUMBERED = re.compile(r"(.*?)(\d+)$")
BUS_INDEX = re.compile(r"\[\d+\]$")


def numbered(*prefixes):
    """A test for names made of one of the prefixes and a number."""
    pattern = re.compile(r"(%s)(\d+)" % "|".join(prefixes))
    return lambda name, master=None, facts=None: pattern.fullmatch(name) is not None


# The router numbers the cells that it adds from one counter that runs on through the stages, and
# flow/place.tcl buffers the output ports right after global placement. A rebuffer numbered below
# the first output buffer was therefore added by timing-driven global placement.
def placement_buffer(name, master, facts):
    match = re.fullmatch(r"rebuffer(\d+)", name)
    below = facts["placement_below"]
    return match is not None and below is not None and int(match.group(1)) < below


def is_tie(name, master, facts):
    return TIE_MASTER.match(master) is not None


def is_physical(name, master, facts):
    return (facts["physical"](master) or FILL_MASTER.match(master) is not None
            or PHYSICAL_NAME.match(name) is not None)


def is_antenna(name, master, facts):
    return ANTENNA_NAME.match(name) is not None or facts["antenna"](master)


# Timing repair also names its buffers after the limit that they fix
REPAIR_STEPS = "repair_design, repair_timing"

# kind, naming rule, step, test
RULES = [
    ("SRAM macros", "netlist name, LEF class BLOCK", "synthesis",
     lambda name, master, facts: name in facts["synth"] and facts["block"](master)),
    ("synthesis cells kept", "netlist name; master may differ (scan swap, sizing)", "synthesis",
     lambda name, master, facts: name in facts["synth"]),
    ("spare cells", "spareNN_KINDi, group tie cells included", "flow/spare.tcl",
     lambda name, master, facts: SPARE_NAME.match(name) is not None),
    ("fill and other physical cells", "fill or decap master, LEF class SPACER, ENDCAP or WELLTAP; "
     "FILLER_, TAP_, PHY_", "filler_placement", is_physical),
    ("antenna diodes", "ANTENNA_, or LEF class ANTENNACELL", "repair_antennas, detailed_route", is_antenna),
    ("clock tree buffers and inverters", "clkbuf_, clkload, clkinv_, delaybuf_", "clock_tree_synthesis",
     lambda name, master, facts: CLOCK_NAME.match(name) is not None),
    ("hold buffers", "holdN", "repair_timing (hold)", numbered("hold")),
    ("port buffers: inputs", "inputN", "buffer_ports -inputs", numbered("input")),
    ("port buffers: outputs", "outputN", "buffer_ports -outputs", numbered("output")),
    ("design repair: fanout", "fanoutN", REPAIR_STEPS, numbered("fanout")),
    ("design repair: slew", "load_slewN", REPAIR_STEPS, numbered("load_slew")),
    ("design repair: capacitance", "max_capN", REPAIR_STEPS, numbered("max_cap")),
    ("design repair: wire length", "max_lengthN, wireN", REPAIR_STEPS, numbered("max_length", "wire")),
    ("tie cells", "tie master, no netlist name (LOADINSTANCE_N)", "repair_design (tie fanout)", is_tie),
    ("timing-driven placement", "rebufferN, N below the first outputN", "global_placement -timing_driven",
     placement_buffer),
    ("timing repair: rebuffer", "rebufferN (other N), splitN", "repair_timing (setup)",
     numbered("rebuffer", "split")),
    ("timing repair: logic rebuilt", "remapN, cloneN", "repair_timing (setup)",
     numbered("remap", "clone")),
]
OTHER = "other"



# INPUTS
def unescape(name):
    """A name as the netlist and the DEF both mean it, without escapes."""
    return name.lstrip("\\").replace("\\", "")


def read_lef(paths):
    """Size, class and pin directions of each master."""
    masters = {}
    for path in paths:
        with open(os.path.expandvars(path)) as handle:
            master = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    masters[master] = {"size": None, "class": "", "pins": {}}
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
                elif words[0] == "CLASS" and pin is None:
                    masters[master]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[master]["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[master]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise ValueError(f"no MACRO in {', '.join(paths)}")
    return masters


NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam", "specify"}


def read_netlist(path):
    """Instance names of a flat gate-level netlist, with their masters."""
    instances = {}
    modules = 0
    header = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = header.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master == "module":
                modules += 1
                continue
            if master in NETLIST_KEYWORDS:
                continue
            instances[unescape(name)] = master
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, a flat netlist has one")
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances


def read_def(path, with_nets):
    """Components (name: master), pins (name: direction) and, if asked, nets (name: [(inst, pin)])."""
    components = {}
    pins = {}
    nets = {}
    declared = {}
    ended = set()
    section = None
    record = []
    head = True
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    complete = True
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                    record = []
                    head = True
                continue
            if words[:2] == ["END", section]:
                if record:
                    raise ValueError(f"{path}: {section} record not closed by ;")
                ended.add(section)
                section = None
                continue
            if section == "NETS" and not with_nets:
                continue
            # Net connections, not routing
            if head:
                if section == "NETS" and "+" in words:
                    record.extend(words[:words.index("+")])
                    head = False
                else:
                    record.extend(words)
            if words[-1] != ";":
                continue
            if not record or record[0] != "-" or len(record) < 2:
                raise ValueError(f"{path}: bad {section} record {' '.join(record[:4])}")
            name = unescape(record[1])
            if section == "COMPONENTS":
                if len(record) < 3:
                    raise ValueError(f"{path}: component {name} has no master")
                components[name] = record[2]
            elif section == "PINS":
                pins[name] = record[record.index("DIRECTION") + 1] if "DIRECTION" in record else ""
            else:
                connections = []
                index = 2
                while index + 3 < len(record) and record[index] == "(" and record[index + 3] == ")":
                    connections.append((unescape(record[index + 1]), record[index + 2]))
                    index += 4
                nets[name] = connections
            record = []
            head = True
    if section is not None:
        raise ValueError(f"{path}: no END {section}")
    if not complete:
        raise ValueError(f"{path}: no END DESIGN, the file is cut short")
    if "COMPONENTS" not in ended:
        raise ValueError(f"{path}: no COMPONENTS section")
    if declared["COMPONENTS"] != len(components):
        raise ValueError(f"{path}: COMPONENTS {declared['COMPONENTS']} but {len(components)} records")
    if with_nets:
        if "NETS" not in ended or declared["NETS"] != len(nets):
            raise ValueError(f"{path}: NETS {declared.get('NETS')} but {len(nets)} records")
    return components, pins, nets, declared["COMPONENTS"]


# KINDS
def prefix_of(name):
    """A name less the number at its end, cut to 40 characters."""
    match = NUMBERED.fullmatch(name)
    base = match.group(1) if match and match.group(1) else name
    return base if len(base) <= 40 else base[:40] + "..."


def classify(components, synth, masters):
    facts = {
        "synth": synth,
        "block": lambda master: masters[master]["class"].startswith("BLOCK"),
        "physical": lambda master: masters[master]["class"] in ("CORE SPACER", "ENDCAP", "CORE WELLTAP",
                                                                "WELLTAP", "ENDCAP PRE", "ENDCAP POST"),
        "antenna": lambda master: masters[master]["class"] == "CORE ANTENNACELL",
        "placement_below": None,
    }
    outputs = [int(name[6:]) for name in components if numbered("output")(name)]
    if outputs:
        facts["placement_below"] = min(outputs)
    kinds = collections.OrderedDict((rule[0], []) for rule in RULES)
    others = collections.defaultdict(list)
    for name, master in components.items():
        for kind, _, _, test in RULES:
            if test(name, master, facts):
                kinds[kind].append(name)
                break
        else:
            others[prefix_of(name)].append(name)
    return kinds, others, facts


def area(names, components, masters):
    total = 0.0
    for name in names:
        width, height = masters[components[name]]["size"]
        total += width * height
    return total


def kind_rows(components, kinds, others, masters):
    rows = []
    for kind, rule, step, _ in RULES:
        names = kinds[kind]
        rows.append((kind, len(names), area(names, components, masters), rule, step))
    if others:
        for prefix, names in sorted(others.items(), key=lambda item: -len(item[1])):
            rows.append((f"{OTHER}: {prefix}", len(names), area(names, components, masters),
                         "fits no rule above", "unknown"))
    else:
        rows.append((OTHER, 0, 0.0, "fits no rule above", ""))
    return rows


# OUTPUT
def rst_table(header, rows, aligns):
    """A simple reStructuredText table; aligns holds < or > for each column."""
    texts = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + texts) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in texts:
        cells = [cell.rjust(width) if align == ">" else cell.ljust(width)
                 for cell, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_csv(path, rows, total_count, total_area):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "count", "area_um2", "naming_rule", "made_by"])
        for kind, count, kind_area, rule, step in rows:
            writer.writerow([kind, count, f"{kind_area:.3f}", rule, step])
        writer.writerow(["total", total_count, f"{total_area:.3f}", "the DEF's COMPONENTS", ""])


# DETAILS
def master_lines(kinds, others, components):
    lines = []
    groups = list(kinds.items()) + [(f"{OTHER}: {prefix}", names) for prefix, names in others.items()]
    for kind, names in groups:
        if not names:
            continue
        counts = collections.Counter(components[name] for name in names)
        shown = ", ".join(f"{master} {count:,}" for master, count in counts.most_common(8))
        if len(counts) > 8:
            shown += f", {len(counts) - 8} more masters"
        lines.append(f"- {kind}: {shown}")
    return lines


def synthesis_lines(components, synth, masters):
    kept = [name for name in synth if name in components]
    changed = collections.Counter()
    for name in kept:
        before, after = synth[name], components[name]
        if before == after:
            continue
        if SCAN_MASTER.match(after) and not SCAN_MASTER.match(before):
            changed["swapped to a scan flop"] += 1
        elif re.sub(r"_\d+$", "", before) == re.sub(r"_\d+$", "", after):
            changed["resized (same function, other drive)"] += 1
        else:
            changed[f"other master ({before} to {after})"] += 1
    removed = [name for name in synth if name not in components]
    removed_masters = collections.Counter(synth[name] for name in removed)
    removed_area = sum(masters[master]["size"][0] * masters[master]["size"][1]
                       for master in (synth[name] for name in removed)
                       if master in masters and masters[master]["size"])
    lines = [f"- synthesized instances: {len(synth):,}; kept under their names: {len(kept):,}; "
             f"removed by the layout: {len(removed):,} ({removed_area:,.1f} um2 at their synthesized "
             "masters)"]
    for what, count in changed.most_common(6):
        lines.append(f"- kept with another master, {what}: {count:,}")
    if removed:
        shown = ", ".join(f"{master} {count:,}" for master, count in removed_masters.most_common(8))
        lines.append(f"- removed, by synthesized master: {shown}")
    return lines


def output_pins(master, masters):
    pins = masters.get(master, {}).get("pins", {})
    return {pin for pin, direction in pins.items() if direction == "OUTPUT"}


def port_lines(components, pins, nets, masters):
    """Which ports have a port buffer, and how many loads each input buffer drives."""
    port_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
    lines = []
    for direction, prefix in (("INPUT", "input"), ("OUTPUT", "output")):
        ports = sorted(name for name, way in pins.items() if way == direction)
        is_buffer = numbered(prefix)
        buffered = []
        bare = []
        for port in ports:
            net = port_net.get(port)
            others = [inst for inst, _ in nets.get(net, []) if inst != "PIN"]
            if any(is_buffer(inst) for inst in others):
                buffered.append(port)
            else:
                bare.append(port)
        lines.append(f"- {direction.lower()} ports: {len(ports)}, with an {prefix} buffer on the port net: "
                     f"{len(buffered)}, without: {len(bare)}"
                     + (f" ({', '.join(bare[:12])}{', ...' if len(bare) > 12 else ''})" if bare else ""))
    # Loads behind each input buffer
    fanout = collections.Counter()
    is_input = numbered("input")
    for net, connections in nets.items():
        drivers = [inst for inst, pin in connections
                   if inst != "PIN" and is_input(inst) and pin in output_pins(components[inst], masters)]
        if drivers:
            loads = len(connections) - len(drivers)
            fanout["1" if loads == 1 else "2 to 8" if loads <= 8 else "over 8"] += 1
    if fanout:
        lines.append("- loads of each input buffer (what the port would drive without it): "
                     + ", ".join(f"{key}: {fanout[key]}" for key in ("1", "2 to 8", "over 8") if fanout[key]))
    return lines


def endpoint_class(inst, pin, components, masters):
    """An endpoint's group, and the group with its pin or master."""
    if inst == "PIN":
        return "port", "port"
    master = components.get(inst, "")
    if masters.get(master, {}).get("class", "").startswith("BLOCK"):
        return "SRAM input", "SRAM input " + BUS_INDEX.sub("", pin)
    if re.match(r"sg13g2_s?df|sg13g2_dl[hl]", master):
        return f"register {pin}", f"register {pin}"
    if re.match(r"sg13g2_s?l?gcp", master):
        return f"clock gate {pin}", f"clock gate {pin}"
    return "logic gate", f"logic gate ({master})"


def driven_nets(components, nets, masters, names):
    """The net on the output pin of each named instance."""
    wanted = set(names)
    driven = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in wanted and pin in output_pins(components[inst], masters):
                driven[inst] = net
    return driven


def hold_lines(components, nets, masters, hold_names):
    """The endpoints behind each hold buffer, through chains of hold buffers."""
    if not hold_names:
        return ["- no hold buffers"]
    hold_set = set(hold_names)
    driven = driven_nets(components, nets, masters, hold_names)
    by_buffer = collections.Counter()
    by_buffer_area = collections.Counter()
    endpoints = collections.Counter()
    seen = set()
    chains = collections.Counter()
    for name in hold_names:
        reached = set()
        frontier = [(name, 1)]
        visited = set()
        depth = 1
        while frontier:
            inst, level = frontier.pop()
            if inst in visited:
                continue
            visited.add(inst)
            depth = max(depth, level)
            for load, pin in nets.get(driven.get(inst), []):
                if load == inst:
                    continue
                if load in hold_set:
                    frontier.append((load, level + 1))
                    continue
                group, detail = endpoint_class(load, pin, components, masters)
                reached.add(group)
                if (load, pin) not in seen:
                    seen.add((load, pin))
                    endpoints[detail] += 1
        key = ", ".join(sorted(reached)) or "nothing"
        by_buffer[key] += 1
        by_buffer_area[key] += area([name], components, masters)
        chains[depth] += 1
    lines = [f"- hold buffers: {len(hold_names):,}, by the endpoints that each reaches (through later "
             "hold buffers):"]
    for what, count in by_buffer.most_common():
        lines.append(f"  - {what}: {count:,} buffers, {by_buffer_area[what]:,.1f} um2")
    lines.append(f"- endpoint pins behind hold buffers: {sum(endpoints.values()):,}")
    for what, count in endpoints.most_common(12):
        lines.append(f"  - {what}: {count:,}")
    if len(endpoints) > 12:
        rest = sum(endpoints.values()) - sum(count for _, count in endpoints.most_common(12))
        lines.append(f"  - {len(endpoints) - 12} more kinds: {rest:,}")
    lines.append("- hold buffers in series from each buffer to its endpoints: "
                 + ", ".join(f"{depth}: {count:,}" for depth, count in sorted(chains.items())))
    return lines


# Buffer kinds whose loads are listed
LOAD_KINDS = ["port buffers: inputs", "design repair: fanout", "design repair: slew",
              "design repair: capacitance", "design repair: wire length", "timing-driven placement",
              "timing repair: rebuffer"]


def load_lines(components, nets, masters, kinds):
    """The pins that the buffers of each repair kind drive, by endpoint group and pin."""
    lines = []
    for kind in LOAD_KINDS:
        names = kinds.get(kind, [])
        if not names:
            continue
        own = set(names)
        driven = driven_nets(components, nets, masters, names)
        loads = collections.Counter()
        for name in names:
            for load, pin in nets.get(driven.get(name), []):
                if load == name:
                    continue
                if load in own:
                    loads["another buffer of this kind"] += 1
                    continue
                group, detail = endpoint_class(load, pin, components, masters)
                loads["logic gate" if group == "logic gate" else detail] += 1
        shown = ", ".join(f"{what} {count:,}" for what, count in loads.most_common(8))
        lines.append(f"- loads of {kind}: {sum(loads.values()):,} pins: {shown}")
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("routed_def")
    parser.add_argument("synth_netlist")
    parser.add_argument("lefs", nargs="+", metavar="LEF")
    parser.add_argument("--csv", help="write the kinds table as CSV to this file")
    parser.add_argument("--out", help="write the tables to this file instead of the standard output")
    parser.add_argument("--details", action="store_true",
                        help="masters, removed cells, ports, loads of repair buffers, hold endpoints")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lefs)
        synth = read_netlist(args.synth_netlist)
        components, pins, nets, declared = read_def(args.routed_def, args.details)
    except (OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"cell_kinds: {error}", file=sys.stderr)
        return 2

    unknown = sorted({master for master in components.values()
                      if master not in masters or masters[master]["size"] is None})
    if unknown:
        print(f"cell_kinds: no SIZE in the LEF files for {', '.join(unknown[:10])}", file=sys.stderr)
        return 2

    kinds, others, facts = classify(components, synth, masters)
    rows = kind_rows(components, kinds, others, masters)
    total_count = sum(row[1] for row in rows)
    total_area = sum(row[2] for row in rows)
    if total_count != declared or total_count != len(components):
        print(f"cell_kinds: the kinds hold {total_count} cells, the DEF declares {declared}", file=sys.stderr)
        return 1
    cells_area = area(components, components, masters)
    if abs(total_area - cells_area) > 1e-3 * max(1.0, cells_area):
        print(f"cell_kinds: the kinds hold {total_area:.3f} um2, the DEF's cells {cells_area:.3f}",
              file=sys.stderr)
        return 1

    out = []
    out.append(f"Cells of {args.routed_def} by kind, against {args.synth_netlist}")
    out.append("")
    table = [(kind, f"{count:,}", f"{kind_area:,.1f}", rule, step)
             for kind, count, kind_area, rule, step in rows]
    table.append(("total", f"{total_count:,}", f"{total_area:,.1f}", "the DEF's COMPONENTS", ""))
    out.append(rst_table(["kind", "cells", "area (um2)", "naming rule", "made by"], table, "<>><<"))
    placement = facts["placement_below"]
    out.append("")
    out.append(f"Rules are tried top to bottom and the first that fits counts. Areas are LEF SIZE. "
               f"First output port buffer's number: {placement if placement is not None else 'none'}.")
    if others:
        out.append("")
        out.append("Other, by prefix: " + ", ".join(
            f"{prefix} ({len(names):,}, e.g. {names[0]})"
            for prefix, names in sorted(others.items(), key=lambda item: -len(item[1]))))
    if args.details:
        out.append("")
        out.append("Details")
        out.append("")
        out.extend(synthesis_lines(components, synth, masters))
        out.extend(master_lines(kinds, others, components))
        out.extend(port_lines(components, pins, nets, masters))
        out.extend(load_lines(components, nets, masters, kinds))
        out.extend(hold_lines(components, nets, masters, kinds["hold buffers"]))
    text = "\n".join(out) + "\n"

    try:
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        if args.csv:
            write_csv(args.csv, rows, total_count, total_area)
    except OSError as error:
        print(f"cell_kinds: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
