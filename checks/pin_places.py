#!/usr/bin/env python3
"""Compares the edge, order, offset and shape of the signal pins of two layouts of one block.

Usage: pin_places.py REFERENCE CANDIDATE

Both files are DEFs or both are LEF abstracts. Offsets run from the west edge along the north and
south edges and from the south edge along the east and west edges, so an outline of another height
keeps them. Supply pins are compared by name and layer only.
"""
import re
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("north", "south", "east", "west")

# DEF orientation as x' = a x + b y, y' = c x + d y
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if path.lower().endswith(".def") or re.search(r"^\s*DIEAREA\b", text, re.M):
        return read_def(path, text)
    if path.lower().endswith(".lef") or re.search(r"^\s*MACRO\b", text, re.M):
        return read_lef(path, text)
    raise Unreadable(f"{path}: neither a DEF nor a LEF")


def is_supply(name, use):
    return use in ("POWER", "GROUND") or name.startswith(("VDD", "VSS"))


# DEF
def read_def(path, text):
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise Unreadable(f"{path}: no DIEAREA rectangle")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    section = re.search(r"^PINS (\d+) ;[ \t]*$(.*?)^END PINS\b", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no PINS section")

    entries = section.group(2).split(";")
    if entries[-1].strip():
        raise Unreadable(f"{path}: PINS ends without ';' after '{' '.join(entries[-1].split()[:2])}'")
    pins = {}
    for entry in entries[:-1]:
        try:
            name, pin = read_def_pin(entry)
        except (ValueError, IndexError, KeyError) as error:
            raise Unreadable(f"{path}: cannot read the pin entry '{' '.join(entry.split())}': {error}")
        if name in pins:
            raise Unreadable(f"{path}: pin {name} twice")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS {section.group(1)} holds {len(pins)} entries")

    x0, y0, x1, y1 = (int(value) for value in die.groups())
    scale = Decimal(units.group(1))
    return {"path": path, "kind": "DEF", "unit": f"database units ({units.group(1)} a micron)",
            "scale": scale, "outline": (x0, y0, x1, y1), "pins": pins}


def read_def_pin(entry):
    words = entry.split()
    if len(words) < 2 or words[0] != "-":
        raise ValueError("no '- NAME'")
    name = words[1]
    use = None
    ports = []
    port = None
    i = 2
    while i < len(words):
        if words[i] != "+":
            raise ValueError(f"'{words[i]}' where '+' belongs")
        keyword = words[i + 1]
        i += 2
        if keyword in ("NET", "DIRECTION"):
            i += 1
        elif keyword == "USE":
            use = words[i]
            i += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"rectangles": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None or port["place"] is not None:
                port = {"rectangles": [], "place": None}
                ports.append(port)
            layer = words[i]
            if words[i + 1] != "(" or words[i + 4:i + 6] != [")", "("] or words[i + 8] != ")":
                raise ValueError(f"LAYER {layer} without a rectangle")
            port["rectangles"].append((layer,) + tuple(int(words[i + k]) for k in (2, 3, 6, 7)))
            i += 9
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None or port["place"] is not None:
                raise ValueError(f"{keyword} without a shape")
            if words[i] != "(" or words[i + 3] != ")":
                raise ValueError(f"{keyword} without a point")
            port["place"] = (int(words[i + 1]), int(words[i + 2]), ORIENTATIONS[words[i + 4]])
            i += 5
        else:
            raise ValueError(f"'+ {keyword}' is not read here")

    shapes = []
    for port in ports:
        if port["place"] is None:
            raise ValueError("a shape without PLACED or FIXED")
        x, y, (a, b, c, d) = port["place"]
        for layer, left, bottom, right, top in port["rectangles"]:
            xs = [x + a * px + b * py for px, py in ((left, bottom), (right, top))]
            ys = [y + c * px + d * py for px, py in ((left, bottom), (right, top))]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise ValueError("no shape")
    return name, {"supply": is_supply(name, use), "shapes": shapes}


# LEF
def read_lef(path, text):
    macro = None
    size = None
    origin = (Decimal(0), Decimal(0))
    pins = {}
    pin = None
    in_port = False
    in_obstruction = False
    layer = None
    closed = False
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        if ";" in line.rstrip(";"):
            raise Unreadable(f"{where}: more than one statement on a line")
        words = line.rstrip(";").split()
        try:
            if words[0] == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{where}: a second MACRO")
                macro = words[1]
            elif macro is None or closed:
                continue
            elif in_obstruction:
                in_obstruction = words[0] != "END"
            elif pin is None:
                if words[0] == "SIZE" and words[2] == "BY":
                    size = (Decimal(words[1]), Decimal(words[3]))
                elif words[0] == "ORIGIN":
                    origin = (Decimal(words[1]), Decimal(words[2]))
                elif words[0] == "OBS":
                    in_obstruction = True
                elif words[0] == "PIN":
                    pin = {"name": words[1], "use": None, "shapes": []}
                elif words == ["END", macro]:
                    closed = True
            elif in_port:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                    left, bottom, right, top = (Decimal(value) for value in words[1:])
                    pin["shapes"].append((layer, min(left, right), min(bottom, top),
                                          max(left, right), max(bottom, top)))
                elif words == ["END"]:
                    in_port = False
                    layer = None
                elif words[0] not in ("CLASS", "WIDTH"):
                    raise Unreadable(f"{where}: cannot read '{line}' in pin {pin['name']}")
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words == ["END", pin["name"]]:
                if not pin["shapes"]:
                    raise Unreadable(f"{where}: pin {pin['name']} has no shape")
                if pin["name"] in pins:
                    raise Unreadable(f"{where}: pin {pin['name']} twice")
                pins[pin["name"]] = {"supply": is_supply(pin["name"], pin["use"]), "shapes": pin["shapes"]}
                pin = None
            elif words[0] == "END":
                raise Unreadable(f"{where}: '{line}' inside pin {pin['name']}")
        except (IndexError, InvalidOperation):
            raise Unreadable(f"{where}: cannot read '{line}'")

    if macro is None:
        raise Unreadable(f"{path}: no MACRO")
    if not closed:
        raise Unreadable(f"{path}: no END {macro}, the file is cut short")
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    if not pins:
        raise Unreadable(f"{path}: no PIN")

    # Shapes are given with the outline's lower-left corner at minus ORIGIN
    x0, y0 = -origin[0], -origin[1]
    return {"path": path, "kind": "LEF", "unit": "um", "scale": Decimal(1),
            "outline": (x0, y0, x0 + size[0], y0 + size[1]), "pins": pins}


# EDGE, OFFSET AND SHAPE
def place(shapes, outline):
    x0, y0, x1, y1 = outline
    edges = set()
    for _, left, bottom, right, top in shapes:
        if left < x1 and right > x0:
            if bottom <= y1 <= top:
                edges.add("north")
            if bottom <= y0 <= top:
                edges.add("south")
        if bottom < y1 and top > y0:
            if left <= x1 <= right:
                edges.add("east")
            if left <= x0 <= right:
                edges.add("west")
    if len(edges) != 1:
        return "+".join(sorted(edges)) or "none", None, None
    edge = edges.pop()

    # Along the edge from its west or south end, across it from the edge itself
    if edge in ("north", "south"):
        along = [(left - x0, right - x0) for _, left, _, right, _ in shapes]
        line = y1 if edge == "north" else y0
        across = [(bottom - line, top - line) for _, _, bottom, _, top in shapes]
    else:
        along = [(bottom - y0, top - y0) for _, _, bottom, _, top in shapes]
        line = x1 if edge == "east" else x0
        across = [(left - line, right - line) for _, left, _, right, _ in shapes]
    offset = min(low for low, _ in along)
    extent = max(high for _, high in along)
    form = sorted((shape[0], shape[3] - shape[1], shape[4] - shape[2], low - offset, near, far)
                  for shape, (low, _), (near, far) in zip(shapes, along, across))
    return edge, (offset, extent), form


def layout_places(layout):
    places = {}
    for name, pin in layout["pins"].items():
        if not pin["supply"]:
            places[name] = place(pin["shapes"], layout["outline"])
    return places


def edge_order(places, names, edge):
    return sorted((places[name][1], name) for name in names if places[name][0] == edge)


def size_text(layout):
    x0, y0, x1, y1 = layout["outline"]
    scale = layout["scale"]
    return f"{(x1 - x0) / scale:.2f} x {(y1 - y0) / scale:.2f} um"


# COMPARISON
def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        reference, candidate = (read(path) for path in sys.argv[1:])
    except Unreadable as error:
        sys.exit(f"pin places: {error}")
    if reference["kind"] != candidate["kind"]:
        sys.exit(f"pin places: a {reference['kind']} against a {candidate['kind']}; compare like with like")
    if reference["unit"] != candidate["unit"]:
        sys.exit(f"pin places: offsets in {reference['unit']} against {candidate['unit']}")
    old = layout_places(reference)
    new = layout_places(candidate)

    print(f"REF  {reference['path']}: {size_text(reference)}, offsets in {reference['unit']}")
    print(f"CAND {candidate['path']}: {size_text(candidate)}")
    for edge in EDGES:
        counts = []
        for places in (old, new):
            order = edge_order(places, places, edge)
            text = f"{len(order)} pins"
            if order:
                text += f" from {order[0][0][0]} to {order[-1][0][0]}"
            counts.append(text)
        print(f"{edge} edge: REF {counts[0]}, CAND {counts[1]}")

    differ = []
    old_width = reference["outline"][2] - reference["outline"][0]
    new_width = candidate["outline"][2] - candidate["outline"][0]
    if old_width != new_width:
        differ.append(f"  outline: width differs (REF {old_width}, CAND {new_width})")

    # Supply pins
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        pins = [layout["pins"].get(name) for layout in (reference, candidate)]
        if None in pins:
            differ.append(f"  {name}: only in {'REF' if pins[1] is None else 'CAND'}")
        elif pins[0]["supply"] != pins[1]["supply"]:
            differ.append(f"  {name}: supply in one, signal in the other")
        elif pins[0]["supply"] and len({frozenset(shape[0] for shape in pin["shapes"]) for pin in pins}) > 1:
            differ.append(f"  {name}: layers differ")

    # Signal pins
    common = sorted(set(old) & set(new))
    for name in common:
        (old_edge, old_offset, old_form), (new_edge, new_offset, new_form) = old[name], new[name]
        if old_edge != new_edge:
            differ.append(f"  {name}: edge differs (REF {old_edge}, CAND {new_edge})")
            continue
        if old_offset is None:
            differ.append(f"  {name}: on no single edge (REF {old_edge}, CAND {new_edge})")
            continue
        if old_offset[0] != new_offset[0]:
            differ.append(f"  {name}: offset differs (REF {old_offset[0]}, CAND {new_offset[0]})")
        if old_form != new_form:
            differ.append(f"  {name}: shape differs")

    # Order along each edge
    same_edge = [name for name in common if old[name][0] == new[name][0]]
    used = 0
    for edge in EDGES:
        old_order = [name for _, name in edge_order(old, same_edge, edge)]
        new_order = [name for _, name in edge_order(new, same_edge, edge)]
        used += bool(old_order)
        for position, (before, after) in enumerate(zip(old_order, new_order), 1):
            if before != after:
                differ.append(f"  {edge} edge: order differs from position {position} (REF {before}, CAND {after})")
                break

    if differ:
        print("pin places: mismatch")
        print("\n".join(differ))
        sys.exit(1)
    print(f"pin places: {len(common)} pins equal on {used} edges")


if __name__ == "__main__":
    main()
