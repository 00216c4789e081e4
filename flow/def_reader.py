"""Placed instances, nets and macros of a DEF, for the spare plan and its reach check."""
import os
import re

UNIT_PATTERN = re.compile(r"(g_hit\[\d\]\.u_hit_fifo|u_[a-z_]+?)(?:\.|\$|$)")
REGISTER_MASTER = re.compile(r"sg13g2_s?dfrbpq?_\d$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise ValueError(f"{path}: no UNITS line")
        scale = float(units.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            raise ValueError(f"{path}: no DIEAREA line")
        self.die = tuple(int(value) / scale for value in die.groups())

        # REGIONS
        self.regions = {}
        start = text.find("\nREGIONS ")
        if start >= 0:
            end = text.find("\nEND REGIONS", start)
            for name, x0, y0, x1, y1 in re.findall(
                    r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text[start:end]):
                self.regions[name] = tuple(int(value) / scale for value in (x0, y0, x1, y1))

        # COMPONENTS
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            raise ValueError(f"{path}: no COMPONENTS section")
        self.master = {}
        self.location = {}
        for record in text[start:end].split(";"):
            fields = re.match(r"\s*- (\S+) (\S+)", record)
            if not fields:
                continue
            name, master = fields.groups()
            self.master[name] = master
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            if place:
                self.location[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        declared = re.search(r"COMPONENTS (\d+) ;", text[start:end])
        if not declared or int(declared.group(1)) != len(self.master):
            raise ValueError(f"{path}: COMPONENTS count does not match its records")

        # NETS
        start = text.find("\nNETS ")
        end = text.find("\nEND NETS", start)
        if start < 0 or end < 0:
            raise ValueError(f"{path}: no NETS section")
        self.pins = {}
        self.use = {}
        for record in text[start:end].split("\n    - ")[1:]:
            head = record.split("+", 1)[0]
            name = head.split()[0]
            self.pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            use = re.search(r"\+ USE (\w+)", record)
            self.use[name] = use.group(1) if use else "SIGNAL"
        declared = re.search(r"NETS (\d+) ;", text[start:end])
        if not declared or int(declared.group(1)) != len(self.pins):
            raise ValueError(f"{path}: NETS count does not match its records")

        self.net_of = {}
        self.driver = {}
        for net, pins in self.pins.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if pin in OUTPUT_PINS and inst != "PIN":
                    self.driver[net] = (inst, pin)

    def macros(self, lef_paths):
        """Macro boxes (x0, y0, x1, y1) by instance, sizes from the macros' LEF files."""
        sizes = {}
        for path in lef_paths:
            with open(os.path.expandvars(path)) as handle:
                lef = handle.read()
            for name, width, height in re.findall(
                    r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M | re.S):
                sizes[name] = (float(width), float(height))
        boxes = {}
        for inst, master in self.master.items():
            if master in sizes:
                x, y = self.location[inst]
                width, height = sizes[master]
                boxes[inst] = (x, y, x + width, y + height)
        return boxes

    def registers(self):
        """Register instances with their unit and place."""
        result = []
        for inst, master in self.master.items():
            if REGISTER_MASTER.match(master) and inst in self.location:
                result.append((inst, unit_of(inst), self.location[inst]))
        return result


def unit_of(inst):
    """The unit of an instance, from the first levels of its name."""
    match = UNIT_PATTERN.match(inst.replace("\\", ""))
    return match.group(1) if match else "top"


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])
