# ============================================================================
# checks/antenna/locate_gates.py
# Instance, pin and net at antenna gate locations
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
DIODE = "sg13g2_antennanp"


def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        self.components = {}
        self.masters = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             statement, re.S)
            if match:
                name, master, x, y = match.groups()
                self.components[(master, int(x), int(y))] = name
                self.masters[name] = master

        # Connections only, which stand ahead of the first '+'
        self.net_of = {}
        self.pins_of = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)([^+]*)", statement)
            if not match:
                continue
            net = match.group(1)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            self.pins_of[net] = pins
            for component, pin in pins:
                self.net_of[(component, pin)] = net


class Locator:
    def __init__(self, gds, top, level_def, block_defs, lefs):
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.cell(top)
        if self.top is None:
            sys.exit(f"no cell {top} in {gds}")
        self.defs = {top: Def(level_def)}
        for master, path in block_defs.items():
            self.defs[master] = Def(path)
        self.sizes, self.directions = read_lefs(lefs)
        self.probes = {}

    # Pin label of the Metal1 net that a gate's poly belongs to
    def pin_at(self, cell, point):
        if cell.name not in self.probes:
            shapes = db.RecursiveShapeIterator(self.layout, cell, [])
            netlist = db.LayoutToNetlist(shapes)
            poly = netlist.make_layer(self.layout.layer(*GATPOLY), "poly")
            contact = netlist.make_layer(self.layout.layer(*CONT), "contact")
            metal1 = netlist.make_layer(self.layout.layer(*METAL1), "metal1")
            label = netlist.make_text_layer(self.layout.layer(*METAL1_TEXT), "label")
            netlist.connect(poly)
            netlist.connect(contact)
            netlist.connect(metal1)
            netlist.connect(poly, contact)
            netlist.connect(contact, metal1)
            netlist.connect(metal1, label)
            netlist.extract_netlist()
            self.probes[cell.name] = (netlist, poly)
        netlist, poly = self.probes[cell.name]
        net = netlist.probe_net(poly, point)
        return net.name if net is not None and net.name else None

    # DEF name of a placed cell from its GDS placement, both in database units
    def component(self, parent, cell, trans):
        width, height = self.sizes[cell.name]
        box = trans * db.Box(0, 0, round(width / self.layout.dbu), round(height / self.layout.dbu))
        return self.defs[parent].components.get((cell.name, box.left, box.bottom))

    def describe_net(self, parent, net):
        pins = self.defs[parent].pins_of.get(net, [])
        masters = self.defs[parent].masters
        edge = [f"{component}/{pin}" if component != "PIN" else f"port {pin}"
                for component, pin in pins
                if component == "PIN" or masters.get(component) in self.defs]
        drivers = [f"{component}/{pin}" for component, pin in pins
                   if component != "PIN" and self.directions.get((masters.get(component), pin)) == "OUTPUT"]
        diodes = sum(1 for component, _ in pins if masters.get(component) == DIODE)
        return (f"net {net} driver {','.join(drivers) or 'none'} diodes {diodes} "
                f"edge {{{' '.join(edge)}}}")

    def locate(self, x, y):
        point = db.Point(round(x / self.layout.dbu), round(y / self.layout.dbu))
        probe = db.Box(point, point).enlarged(1, 1)
        shapes = self.top.begin_shapes_rec_touching(self.layout.layer(*GATPOLY), probe)
        while not shapes.at_end():
            if shapes.shape().polygon.transformed(shapes.trans()).inside(point):
                break
            shapes.next()
        if shapes.at_end():
            return "no gate"

        # Placed cells from the top down, named from each level's DEF
        names = []
        parent = self.top.name
        for element in shapes.path():
            cell = self.layout.cell(element.inst().cell_index)
            if parent not in self.defs or cell.name not in self.sizes:
                return f"in {'/'.join(names + [cell.name])}, not in a DEF"
            name = self.component(parent, cell, element.specific_cplx_trans())
            if name is None:
                return f"in {'/'.join(names)}, {cell.name} not found in the DEF of {parent}"
            names.append(name)
            if cell.name not in self.defs:
                break
            parent = cell.name

        pin = self.pin_at(shapes.cell(), shapes.trans().inverted() * point)
        where = f"{'/'.join(names)}/{pin} ({shapes.cell().name})"
        if pin is None:
            return f"{where} no pin label"
        net = self.defs[parent].net_of.get((names[-1], pin))
        if net is None:
            return f"{where} no net in the DEF of {parent}"
        line = f"{where} {self.describe_net(parent, net)}"

        # A gate inside a block: the top's net at the block's port
        if parent != self.top.name:
            ports = [pin for component, pin in self.defs[parent].pins_of.get(net, []) if component == "PIN"]
            for port in ports:
                outer = self.defs[self.top.name].net_of.get((names[0], port))
                line += f", at the top {self.describe_net(self.top.name, outer) if outer else 'unconnected'}"
        return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="level_def", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("points", help="the check's text report")
    arguments = parser.parse_args()

    block_defs = dict(entry.split("=", 1) for entry in arguments.block)
    locator = Locator(arguments.gds, arguments.top, arguments.level_def, block_defs, arguments.lef)
    with open(arguments.points) as handle:
        for line in handle:
            match = re.match(r"^(-?[\d.]+),(-?[\d.]+) ", line)
            if match:
                print(f"{match.group(1)},{match.group(2)} {locator.locate(float(match.group(1)), float(match.group(2)))}")


if __name__ == "__main__":
    main()
