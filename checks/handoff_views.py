import collections
import os
import re
import subprocess
import sys

import klayout.db as db


class CheckError(Exception):
    pass


# FROZEN OUTLINE
# The settings are read by the Tcl interpreter, so that the outline that OUTLINE selects counts
CONFIG_NAMES = ("core_width", "core_height", "core_margin_x", "core_margin_y", "layer_map")


def read_config(path):
    script = "source {%s}\nforeach name {%s} {\n  if {[info exists $name]} {puts \"$name=[set $name]\"}\n}\n" % (
        path, " ".join(CONFIG_NAMES))
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if result.returncode != 0:
        raise CheckError("cannot read %s: %s" % (path, result.stderr.strip()))
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value
    return values


def config_number(values, name, path):
    if name not in values:
        raise CheckError("%s sets no %s" % (path, name))
    try:
        return float(values[name])
    except ValueError:
        raise CheckError("%s: %s is not a number (%s)" % (path, name, values[name]))


def config_path(values, name, path):
    if name not in values:
        raise CheckError("%s sets no %s" % (path, name))
    return values[name]


# LAYER MAP
# A map line gives a layer name, its purposes and the GDS layer and datatype. Drawn metal is the
# line that holds NET, the pin shape the line of PIN alone, the label the NAME line of layer/PIN.
def read_layer_map(path):
    drawing, pin, label, die_area = {}, {}, {}, None
    try:
        with open(path) as layer_map:
            lines = layer_map.readlines()
    except OSError as error:
        raise CheckError("cannot read layer map %s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
        name, purposes, layer = fields[0], set(fields[1].split(",")), (int(fields[2]), int(fields[3]))
        if name == "NAME" and fields[1].endswith("/PIN"):
            label[fields[1][:-4]] = layer
        elif name == "DIEAREA":
            die_area = layer
        elif "NET" in purposes:
            drawing[name] = layer
        elif purposes <= {"PIN", "LEFPIN"}:
            pin[name] = layer
    if die_area is None:
        raise CheckError("%s maps no DIEAREA layer" % path)
    return drawing, pin, label, die_area


# LEF ABSTRACT
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "ANTENNA", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY")


def read_lef(path, dbu):
    try:
        with open(path) as lef:
            lines = lef.readlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))

    def to_dbu(text, number):
        try:
            return int(round(float(text) / dbu))
        except ValueError:
            raise CheckError("%s:%d: not a number: %s" % (path, number, text))

    macro, size, origin, pins = None, None, (0, 0), {}
    state, pin, layer, closed = "top", None, None, False
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if state == "top":
            if keyword == "MACRO":
                if macro is not None:
                    raise CheckError("%s:%d: a second macro %s" % (path, number, words[1]))
                macro, state = words[1], "macro"
        elif state == "macro":
            if keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise CheckError("%s:%d: unparsed SIZE: %s" % (path, number, line.strip()))
                size = (to_dbu(words[1], number), to_dbu(words[3], number))
            elif keyword == "ORIGIN":
                origin = (to_dbu(words[1], number), to_dbu(words[2], number))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                if pin["name"] in pins:
                    raise CheckError("%s:%d: pin %s given twice" % (path, number, pin["name"]))
                pins[pin["name"]], state = pin, "pin"
            elif keyword == "OBS":
                state = "obs"
            elif keyword == "END" and words[1:2] == [macro]:
                state, closed = "top", True
            elif keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                raise CheckError("%s:%d: unparsed line in macro: %s" % (path, number, line.strip()))
        elif state == "pin":
            if keyword == "PORT":
                state, layer = "port", None
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "END":
                if words[1:2] != [pin["name"]]:
                    raise CheckError("%s:%d: %s closes pin %s" % (path, number, line.strip(), pin["name"]))
                state = "macro"
            elif not keyword.startswith(PIN_STATEMENTS):
                raise CheckError("%s:%d: unparsed line in pin %s: %s" % (path, number, pin["name"], line.strip()))
        elif state == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer is not None and len(words) == 6:
                corners = [to_dbu(word, number) for word in words[1:5]]
                pin["rects"].append((layer, db.Box(*corners)))
            elif keyword == "END":
                state = "pin"
            else:
                # A polygon, via or masked shape would go unchecked, so it stops the check
                raise CheckError("%s:%d: unparsed port shape of %s: %s" % (path, number, pin["name"], line.strip()))
        elif state == "obs":
            if keyword == "END" and len(words) == 1:
                state = "macro"
    if not closed or state != "top":
        raise CheckError("%s: no complete MACRO" % path)
    if size is None:
        raise CheckError("%s: macro %s has no SIZE" % (path, macro))
    for pin in pins.values():
        if not pin["rects"]:
            raise CheckError("%s: pin %s has no rectangle" % (path, pin["name"]))
    return macro, size, origin, pins


def microns(value, dbu):
    return "%.2f" % (value * dbu)


def box_text(box, dbu):
    return "(%s,%s;%s,%s)" % tuple(microns(value, dbu) for value in (box.left, box.bottom, box.right, box.top))


def run(lef_path, gds_path, config_file):
    # INPUTS
    config = read_config(config_file)
    core = [config_number(config, name, config_file)
            for name in ("core_width", "core_height", "core_margin_x", "core_margin_y")]
    drawing, pin_layers, label_layers, die_layer = read_layer_map(config_path(config, "layer_map", config_file))

    if not os.path.isfile(gds_path):
        raise CheckError("cannot read %s" % gds_path)
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (gds_path, error))
    dbu = layout.dbu
    macro, size, origin, pins = read_lef(lef_path, dbu)

    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("%s has %d top cells, not one" % (gds_path, len(tops)))
    top = tops[0]
    if top.name != macro:
        raise CheckError("GDS top cell %s is not the LEF macro %s" % (top.name, macro))

    def layer_index(layer):
        index = layout.find_layer(*layer)
        return index if index is not None else layout.layer(*layer)

    results = []

    def report(passed, what, details=()):
        results.append(passed)
        print("%s %s" % ("PASS" if passed else "MISS", what))
        details = list(details)
        for detail in details[:12]:
            print("  " + detail)
        if len(details) > 12:
            print("  and %d more" % (len(details) - 12))

    # LEF OUTLINE
    width, height, margin_x, margin_y = core
    die = (int(round((width + 2 * margin_x) / dbu)), int(round((height + 2 * margin_y) / dbu)))
    lef_outline = db.Box(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    report(size == die and origin == (0, 0),
           "LEF outline: SIZE %s by %s um, origin %s,%s, frozen die %s by %s um" % (
               microns(size[0], dbu), microns(size[1], dbu), microns(origin[0], dbu), microns(origin[1], dbu),
               microns(die[0], dbu), microns(die[1], dbu)))

    # GDS OUTLINE
    die_boxes = [shape.bbox() for shape in top.shapes(layer_index(die_layer)).each()]
    bounds = top.bbox()
    gds_ok = die_boxes == [lef_outline] and bounds == lef_outline
    report(gds_ok, "GDS outline: %d die area shape%s on %d/%d %s, cell bounds %s, LEF %s" % (
        len(die_boxes), "" if len(die_boxes) == 1 else "s", die_layer[0], die_layer[1],
        " ".join(box_text(box, dbu) for box in die_boxes) or "none", box_text(bounds, dbu),
        box_text(lef_outline, dbu)))

    # GDS PIN SHAPES AND LABELS
    for name, _ in (rect for pin in pins.values() for rect in pin["rects"]):
        if name not in pin_layers or name not in label_layers or name not in drawing:
            raise CheckError("the layer map gives no drawing, pin and label layers for %s" % name)
    gds_boxes = collections.Counter()
    for name, layer in pin_layers.items():
        for shape in top.shapes(layer_index(layer)).each():
            if not shape.is_box():
                raise CheckError("a %s pin shape in the GDS is not a rectangle: %s" % (name, shape))
            gds_boxes[(name, shape.box)] += 1
    gds_labels = []
    for name, layer in label_layers.items():
        for shape in top.shapes(layer_index(layer)).each():
            if shape.is_text():
                gds_labels.append((name, shape.text.string, shape.text.trans.disp))

    # SIGNAL PINS
    signal = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
    misses, matched = [], 0
    for pin in signal:
        missing = []
        for name, rect in pin["rects"]:
            where = "%s %s" % (name, box_text(rect, dbu))
            if gds_boxes[(name, rect)] == 0:
                missing.append("no pin box on %s" % where)
            drawn = db.Region(top.begin_shapes_rec_touching(layer_index(drawing[name]), rect))
            if not (db.Region(rect) - drawn).is_empty():
                missing.append("no drawn metal under %s" % where)
            if not any(layer == name and text == pin["name"] and rect.contains(point)
                       for layer, text, point in gds_labels):
                missing.append("no label inside %s" % where)
        if missing:
            misses.append("%s: %s" % (pin["name"], ", ".join(missing)))
        else:
            matched += 1
    report(not misses, "signal pins: %d of %d LEF pins have a GDS pin box, drawn metal and label" % (
        matched, len(signal)), misses)

    # GDS PINS WITHOUT LEF PIN
    lef_boxes = collections.Counter((name, rect) for pin in pins.values() for name, rect in pin["rects"])
    extra_boxes = gds_boxes - lef_boxes
    extra_labels = [(layer, text, point) for layer, text, point in gds_labels
                    if text not in pins or not any(name == layer for name, _ in pins[text]["rects"])]
    details = ["label %s on %s at %s,%s" % (text, layer, microns(point.x, dbu), microns(point.y, dbu))
               for layer, text, point in extra_labels]
    details += ["pin box on %s %s" % (name, box_text(rect, dbu)) for name, rect in extra_boxes.elements()]
    report(not details, "GDS pins without LEF pin: %d of %d labels, %d of %d pin boxes" % (
        len(extra_labels), len(gds_labels), sum(extra_boxes.values()), sum(gds_boxes.values())), details)

    # SUPPLY PINS
    supplies = [pin for pin in pins.values() if pin["use"] in ("POWER", "GROUND")]
    details, counts = [], []
    for net in ("VDD", "VSS"):
        if net not in pins or pins[net] not in supplies:
            details.append("%s: no supply pin in the LEF" % net)
    for pin in supplies:
        rects = collections.Counter(pin["rects"])
        found = sum(min(count, gds_boxes[shape]) for shape, count in rects.items())
        labels = sum(1 for layer, text, point in gds_labels if text == pin["name"]
                     and any(name == layer and rect.contains(point) for name, rect in pin["rects"]))
        layers = sorted(set(name for name, _ in pin["rects"]))
        counts.append("%s %d of %d %s rectangles" % (pin["name"], found, sum(rects.values()), "/".join(layers)))
        if found != sum(rects.values()):
            details.append("%s: %d LEF rectangles have no GDS pin box" % (pin["name"], sum(rects.values()) - found))
        if labels == 0:
            details.append("%s: no label inside its pin shapes" % pin["name"])
    supply_layers = sorted(set(name for pin in supplies for name, _ in pin["rects"]))
    gds_supply = sum(count for (name, _), count in gds_boxes.items() if name in supply_layers)
    lef_supply = sum(len(pin["rects"]) for pin in supplies)
    if gds_supply != lef_supply:
        details.append("%d %s pin boxes in the GDS, %d rectangles in the LEF" % (
            gds_supply, "/".join(supply_layers), lef_supply))
    report(not details, "supply pins: %s, %d pin boxes in the GDS" % (", ".join(counts), gds_supply), details)

    print("handoff views: %d of %d checks passed" % (sum(results), len(results)))
    return all(results)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: %s LEF GDS CONFIG" % sys.argv[0])
        sys.exit(1)
    try:
        passed = run(*sys.argv[1:])
    except CheckError as error:
        print("ERROR handoff views could not be checked: %s" % error)
        sys.exit(1)
    sys.exit(0 if passed else 1)
