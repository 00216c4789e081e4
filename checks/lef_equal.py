#!/usr/bin/env python3
"""Compares the outline and signal pins of two LEF abstracts of one block.

Usage: lef_equal.py REFERENCE.lef CANDIDATE.lef

Passes when both give the same macro size, origin and class, and the same pins with the same
direction, use and shapes (layer and rectangles). Supply pins are compared by name and layer only,
since their stripes follow each layout's grid.
"""
import re
import sys


def parse(path):
    macro = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        text = handle.read()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            if macro is not None:
                sys.exit(f"{path}:{number}: a second MACRO")
            macro = {"name": words[1]}
        elif macro is None:
            continue
        elif words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE") and pin is None:
            macro[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = {"name": words[1], "shapes": set(), "layers": set()}
        elif pin is not None and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin[words[0]] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
            pin["layers"].add(layer)
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                sys.exit(f"{path}:{number}: RECT before LAYER")
            coordinates = tuple(round(float(value), 4) for value in words[1:5])
            if len(coordinates) != 4:
                sys.exit(f"{path}:{number}: RECT with {len(coordinates)} numbers")
            pin["shapes"].add((layer,) + coordinates)
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin = None
            layer = None
    if macro is None:
        sys.exit(f"{path}: no MACRO")
    if not pins:
        sys.exit(f"{path}: no PIN")
    return macro, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference, candidate = (parse(path) for path in sys.argv[1:])
    misses = 0

    outline = [key for key in ("name", "CLASS", "ORIGIN", "SIZE", "SITE")
               if reference[0].get(key) != candidate[0].get(key)]
    if outline:
        misses += 1
        for key in outline:
            print(f"MISS outline {key}: {reference[0].get(key)} against {candidate[0].get(key)}")
    else:
        print(f"PASS outline: {candidate[0]['name']} SIZE {candidate[0].get('SIZE')}")

    names = sorted(set(reference[1]) | set(candidate[1]))
    differ = []
    signal = 0
    for name in names:
        old = reference[1].get(name)
        new = candidate[1].get(name)
        if old is None or new is None:
            differ.append(f"{name}: only in {'the candidate' if old is None else 'the reference'}")
            continue
        if old.get("USE") in ("POWER", "GROUND"):
            if (old.get("USE"), old["layers"]) != (new.get("USE"), new["layers"]):
                differ.append(f"{name}: supply use or layers differ")
            continue
        signal += 1
        for key in ("DIRECTION", "USE"):
            if old.get(key) != new.get(key):
                differ.append(f"{name}: {key} {old.get(key)} against {new.get(key)}")
        if old["shapes"] != new["shapes"]:
            differ.append(f"{name}: shapes differ")
    if differ:
        misses += 1
        print(f"MISS pins: {len(differ)} differ")
        for line in differ:
            print(f"  {line}")
    else:
        print(f"PASS pins: {signal} signal pins and {len(names) - signal} supply pins equal")

    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
