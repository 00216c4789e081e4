#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# SETTINGS

STRMXOR = "/usr/bin/strmxor"
THREADS = 4
GDS_HEADER = b"\x00\x06\x00\x02"

# The layer class is decided by the layer name alone: every datatype of a
# metal or via layer (drawing, pin, text, filler, nofill, slit, res, ...) is
# metal/via. Every other layer counts as base, markers such as prBoundary or
# TEXT included, so a change there is shown as a base change and never hidden.
METAL_VIA_NAMES = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}


class MaskListError(Exception):
    pass


def log(message):
    print(f"mask_layers: {message}", file=sys.stderr, flush=True)


# LAYER TABLE

def layer_table_path():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise MaskListError("PDK_ROOT is not set")
    return os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskListError(f"cannot read layer table {path}: {error}")

    table = {}
    for entry in root.iter():
        if entry.tag not in ("properties", "group-members"):
            continue
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"^(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if key in table and table[key] != name:
            raise MaskListError(f"layer table names {key[0]}/{key[1]} both {table[key]} and {name}")
        table[key] = name

    if not table:
        raise MaskListError(f"no layers found in layer table {path}")
    return table


def layer_class(full_name):
    return "metal/via" if full_name.split(".")[0] in METAL_VIA_NAMES else "base"


# LAYOUT INPUT

def read_gds(path):
    if not os.path.isfile(path):
        raise MaskListError(f"GDS file not found: {path}")
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        raise MaskListError(f"cannot read {path}: {error}")
    if header != GDS_HEADER:
        raise MaskListError(f"not a GDS file: {path}")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskListError(f"cannot read {path}: {error}")

    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        names = ", ".join(cell.name for cell in top_cells) or "none"
        raise MaskListError(f"{path} must have one top cell, found: {names}")
    return layout


def layers_of(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def check_layers_named(path, layers, table):
    unnamed = sorted(key for key in layers if key not in table)
    if unnamed:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        raise MaskListError(f"{path} has layers the layer table does not name: {listed}")


def check_same_design(released, changed):
    released_top = released.top_cell().name
    changed_top = changed.top_cell().name
    if released_top != changed_top:
        raise MaskListError(f"top cells differ: {released_top} and {changed_top}")
    if abs(released.dbu - changed.dbu) > 1e-12:
        raise MaskListError(f"database units differ: {released.dbu} and {changed.dbu}")


# SHAPE XOR

def start_xor(released_path, changed_path, xor_path, threads):
    command = [STRMXOR, "-u", "-l", "-n", str(threads), released_path, changed_path, xor_path]
    return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def finish_xor(process):
    output, _ = process.communicate()
    tail = "\n".join(output.strip().splitlines()[-5:])

    # strmxor exits with 1 both for differences and for errors, so the
    # summary it prints is what tells a finished run apart.
    if "ERROR" in output or process.returncode not in (0, 1):
        raise MaskListError(f"XOR did not finish (exit {process.returncode}):\n{tail}")
    if process.returncode == 0 and "No differences found" in output:
        return {}
    if process.returncode == 1 and "Result summary" in output:
        differences = {}
        for line in output.splitlines():
            match = re.match(r"^\s*(\d+)/(\d+)\s+\d+/\d+\s+(\d+)\s*/\s*(\d+)\s*$", line)
            if match:
                differences[(int(match.group(1)), int(match.group(2)))] = int(match.group(4))
        if differences:
            return differences
    raise MaskListError(f"XOR gave no readable summary (exit {process.returncode}):\n{tail}")


def measure_xor(xor_path, summary):
    if not summary:
        return {}
    if not os.path.isfile(xor_path):
        raise MaskListError("XOR reported differences but wrote no result file")

    layout = db.Layout()
    try:
        layout.read(xor_path)
    except RuntimeError as error:
        raise MaskListError(f"cannot read XOR result: {error}")

    results = {}
    for key, index in layers_of(layout).items():
        region = db.Region(layout.top_cell().begin_shapes_rec(index))
        region.merge()
        if not region.is_empty():
            results[key] = (region.count(), region.area() * layout.dbu ** 2)

    if set(results) != set(summary):
        raise MaskListError("XOR result file does not match the XOR summary")
    return results


# TEXT COMPARE

def has_texts(layout, index):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def text_markers(layout, index, store):
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index), store)
    return texts.polygons(1, "string")


def compare_texts(released, changed, keys):
    # Each text becomes a tiny box carrying its string as a property, so a
    # boolean that only pairs equal properties finds texts that moved, were
    # renamed, added or removed. Text size and orientation are not compared.
    store = db.DeepShapeStore()
    store.threads = 1
    released_layers = layers_of(released)
    changed_layers = layers_of(changed)
    same = db.Region.SamePropertiesConstraint

    results = {}
    for key in keys:
        released_index = released_layers.get(key)
        changed_index = changed_layers.get(key)
        released_has = released_index is not None and has_texts(released, released_index)
        changed_has = changed_index is not None and has_texts(changed, changed_index)
        if not released_has and not changed_has:
            continue

        released_markers = text_markers(released, released_index, store) if released_has else db.Region()
        changed_markers = text_markers(changed, changed_index, store) if changed_has else db.Region()
        removed = released_markers.not_(changed_markers, same).count()
        added = changed_markers.not_(released_markers, same).count()
        results[key] = removed + added
    return results


# REPORT

# A file inside the working folder is named relative to it, so the report holds no machine's paths
def shown_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def format_report(released_path, changed_path, layout, keys, table, shapes, texts):
    lines = [
        "Generated by runs/mask_layers.py (make mask-list)",
        f"released  {shown_path(released_path)}",
        f"changed   {shown_path(changed_path)}",
        f"top cell  {layout.top_cell().name}, database unit {layout.dbu:g} um",
        "",
        f"{'layer':<22}{'gds':<9}{'class':<11}{'xor polygons':>14}{'xor area um2':>16}  texts",
    ]

    base_changed = []
    metal_changed = []
    for key in keys:
        name = table[key]
        kind = layer_class(name)
        gds = f"{key[0]}/{key[1]}"

        if key in shapes:
            count, area = shapes[key]
            shape_text = f"{count:>14}{area:>16.3f}"
        else:
            shape_text = f"{'identical':>14}{'':>16}"

        if key not in texts:
            text_text = "-"
        elif texts[key] == 0:
            text_text = "identical"
        else:
            text_text = f"{texts[key]} differ"

        lines.append(f"{name:<22}{gds:<9}{kind:<11}{shape_text}  {text_text}")

        # Texts reach no mask, so a layer that differs only in texts is
        # listed with a note instead of being left out.
        if key in shapes:
            entry = f"{name} {gds}"
        elif texts.get(key):
            entry = f"{name} {gds} (texts only)"
        else:
            continue
        (metal_changed if kind == "metal/via" else base_changed).append(entry)

    lines.append("")
    lines.append("base layers that differ: " + (", ".join(base_changed) or "none"))
    lines.append("metal and via layers that differ (masks to remake): " + (", ".join(metal_changed) or "none"))
    return "\n".join(lines) + "\n"


# MAIN

def main(arguments):
    if len(arguments) != 3:
        raise MaskListError("usage: mask_layers.py RELEASED.gds CHANGED.gds OUT.txt")
    released_path, changed_path, report_path = (os.path.abspath(path) for path in arguments)
    start = time.time()

    report_folder = os.path.dirname(report_path)
    if not os.path.isdir(report_folder) or not os.access(report_folder, os.W_OK):
        raise MaskListError(f"cannot write report into {report_folder}")

    table_path = layer_table_path()
    table = read_layer_table(table_path)
    log(f"layer table {table_path}: {len(table)} layers")

    # inputs and checks
    released = read_gds(released_path)
    changed = read_gds(changed_path)
    released_layers = layers_of(released)
    changed_layers = layers_of(changed)
    check_layers_named(released_path, released_layers, table)
    check_layers_named(changed_path, changed_layers, table)
    check_same_design(released, changed)
    keys = sorted(set(released_layers) | set(changed_layers))
    log(f"read both files in {time.time() - start:.0f} s, {len(keys)} layers")

    # The shape XOR runs in the background on three threads while texts are
    # compared here on the fourth.
    with tempfile.TemporaryDirectory(prefix="mask_layers_", dir=report_folder) as work_folder:
        xor_path = os.path.join(work_folder, "xor.gds")
        process = start_xor(released_path, changed_path, xor_path, THREADS - 1)
        try:
            texts = compare_texts(released, changed, keys)
            log(f"texts compared at {time.time() - start:.0f} s")
            summary = finish_xor(process)
        finally:
            if process.poll() is None:
                process.kill()
                process.wait()
        shapes = measure_xor(xor_path, summary)
    log(f"shape XOR done at {time.time() - start:.0f} s")

    # report
    report = format_report(released_path, changed_path, released, keys, table, shapes, texts)
    sys.stdout.write(report)
    with open(report_path, "w") as stream:
        stream.write(report)
    log(f"report written to {report_path}, run time {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except MaskListError as error:
        log(f"error: {error}")
        sys.exit(1)
