import argparse
import csv
import glob
import json
import os
import re

import common
from common import CheckError

DENSITY_LIMIT = 0.60
DROP_LIMIT_PCT = 2.0
SUPPLY_V = 1.2
CORNER_SUPPLIES_V = (1.08, 1.2, 1.32)
POWER_TOLERANCE = 0.02
PADS_PER_NET = 6
BIN_UM = 20.0
TOLERANCE_UM = 0.01
CUT_LAYERS = {"Metal1-Metal2": "Via1", "Metal2-Metal3": "Via2", "Metal3-Metal4": "Via3", "Metal4-Metal5": "Via4",
              "Metal5-TopMetal1": "TopVia1", "TopMetal1-TopMetal2": "TopVia2"}
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Layer", "X location", "Y location", "Voltage"]
SHAPE_COLUMNS = ["net", "kind", "layer", "cuts", "cut_area", "x0", "y0", "x1", "y1"]
TEXT_COLUMNS = {"Node0 Layer", "Node1 Layer", "Layer", "net", "kind", "layer"}
NOT_JUDGED = "SRAM pins"

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default=os.path.join(common.ROOT, "build", "signoff", "gambrel_tpp"))
parser.add_argument("--ir", help="a folder in place of the sign-off run's ir folder")
parser.add_argument("--db", default=os.path.join(common.FLOW, "final.odb"))
parser.add_argument("--scale", type=float, default=1.25, help="peak load over the load of the sign-off run")
parser.add_argument("--lef", default=common.TECH_LEF)
arguments = parser.parse_args()
work = os.path.join(common.OUT, "ir_em")


# Rows of a comma or tab separated file, numbers converted, every row complete.
def table(path, columns, delimiter=","):
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter=delimiter)
        header = next(reader, None)
        if header is None or any(column not in header for column in columns):
            raise CheckError(f"{path} lacks the columns {columns}, it has {header}")
        index = [header.index(column) for column in columns]
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(header):
                    raise ValueError
                yield [row[i] if column in TEXT_COLUMNS else float(row[i]) for i, column in zip(index, columns)]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed row {row}")


def inside(point, box):
    return (box[0] - TOLERANCE_UM <= point[0] <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= point[1] <= box[3] + TOLERANCE_UM)


def gap(box, other):
    return max(0.0, other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])


# Current crosses a wire at right angles to its direction, so a segment is judged on the shape's extent across it.
def across(box, horizontal):
    return box[3] - box[1] if horizontal else box[2] - box[0]


# PEAK POWER
# The sign-off run's power is that of the workload window, and its IR analysis is solved at that power less
# the pads' own. Both are read back here, so that the scale applies to the workload and to nothing else.
def peak_power(folder, nets):
    report_file = common.need(os.path.join(arguments.signoff, "report.json"), "sign-off report")
    with open(report_file) as handle:
        report = json.load(handle)
    figures = report["figures"]
    total = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    if not total:
        raise CheckError(f"{report_file} has no power total")
    window = open(common.need(os.path.join(arguments.signoff, "activity", "run.log.cmd"), "workload command")).read()
    start = re.search(r"\+so_from_ns=([0-9.]+)", window)
    end = re.search(r"\+so_to_ns=([0-9.]+)", window)
    if not start or not end:
        raise CheckError("the workload command has no window")
    core_mw = figures["power_mw"] - figures["pad_power_mw"]
    print(f"peak power from the sign-off power check: {total[0]}, in the window of that run in which every TU-12 "
          f"and TU-11 justifies, {float(start.group(1)) / 1e3:.1f} us to {float(end.group(1)) / 1e3:.1f} us "
          f"({figures['workload_ns'] / 1e3:.0f} us)")
    print(f"core {core_mw:.2f} mW without the pads' {figures['pad_power_mw']:.2f} mW, "
          f"SRAMs {figures['macro_power_mw']:.2f} mW")
    for net in nets:
        log = open(common.need(os.path.join(folder, f"{net}.log"), "IR log")).read()
        solved = re.search(r"^Total power\s*:\s*(\S+) W$", log, re.M)
        if not solved:
            raise CheckError(f"{net}.log gives no total power")
        solved_mw = float(solved.group(1)) * 1e3
        print(f"{net} solved at {solved_mw:.2f} mW, scaled by {arguments.scale} to {arguments.scale * solved_mw:.2f} mW")
        if abs(solved_mw - core_mw) > POWER_TOLERANCE * core_mw:
            raise CheckError(f"{net} was solved at {solved_mw:.2f} mW, not the workload's {core_mw:.2f} mW")


# Feed points of the analysis, in database units
def sources(folder, net, units):
    script = open(common.need(os.path.join(folder, f"{net}.tcl"), "IR script")).read()
    line = re.search(r"^set ::so::sources (.*)$", script, re.M)
    if not line:
        raise CheckError(f"{net}.tcl sets no sources")
    found = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    return [(layer, tuple(int(value) / units for value in box)) for layer, *box in found]


# Supply pad cells, and the database units of the feed points
def pad_cells(path):
    cells = {}
    units = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[:1] == ["units"] and len(fields) == 2:
                    units = int(fields[1])
                elif len(fields) == 5:
                    cells[fields[0]] = tuple(map(float, fields[1:]))
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not units or not cells:
        raise CheckError(f"{path} has no database units or no supply pad")
    return cells, units


class Shapes:
    def __init__(self, path, pads_path, folder):
        self.bins = {}
        self.core = None
        self.nets = set()
        self.rings = {}
        self.pad_cells, units = pad_cells(pads_path)
        self.pads = {}
        for net, kind, layer, cuts, area, *box in table(path, SHAPE_COLUMNS, "\t"):
            if kind == "CORE":
                self.core = box
                continue
            if kind not in ("PADPIN", "MACROPIN"):
                self.nets.add(net)
            if kind == "RING":
                ring = self.rings.get(net, box)
                self.rings[net] = [min(ring[0], box[0]), min(ring[1], box[1]),
                                   max(ring[2], box[2]), max(ring[3], box[3])]
            self.add(net, layer, (kind, int(cuts), tuple(box), area))
        if self.core is None:
            raise CheckError(f"{path} has no core area")
        for net in self.nets:
            self.pads[net] = []
            for layer, box in sources(folder, net, units):
                self.add(net, layer, ("SOURCE", 0, box, 0.0))
                self.pads[net].append(self.pad(net, box))
            if len(self.pads[net]) != PADS_PER_NET:
                raise CheckError(f"{net} is fed at {len(self.pads[net])} pads, not {PADS_PER_NET}")

    def add(self, net, layer, shape):
        box = shape[2]
        for bin_x in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for bin_y in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins.setdefault((net, layer, bin_x, bin_y), []).append(shape)

    # A pad connection runs from the feed point through the pad cell up to the outer edge of the core ring.
    def pad(self, net, source):
        near = [(gap(source, box), name) for name, box in self.pad_cells.items()]
        if not near or min(near)[0] > 1.0:
            raise CheckError(f"no supply pad next to the {net} feed point at ({source[0]:.1f}, {source[1]:.1f})")
        name = min(near)[1]
        cell = self.pad_cells[name]
        ring = self.rings.get(net, self.core)
        region = [min(source[0], cell[0]), min(source[1], cell[1]), max(source[2], cell[2]), max(source[3], cell[3])]
        if region[3] < ring[1]:
            region[3] = ring[1]
        if region[1] > ring[3]:
            region[1] = ring[3]
        if region[2] < ring[0]:
            region[2] = ring[0]
        if region[0] > ring[2]:
            region[0] = ring[2]
        return name, tuple(source), tuple(region)

    def find(self, net, layer, point):
        found = self.bins.get((net, layer, int(point[0] // BIN_UM), int(point[1] // BIN_UM)), [])
        return [shape for shape in found if inside(point, shape[2])]

    def group(self, net, shape, layer, point):
        kind, box = shape[0], shape[2]
        if kind == "MACROPIN":
            return NOT_JUDGED
        if kind == "RING":
            return f"{layer} ring"
        if kind == "FOLLOWPIN":
            return "Metal1 rails"
        for name, _, region in self.pads[net]:
            if inside(point, region):
                return f"pad {name}"
        if kind in ("VIA", "DRCFILL"):
            return "via landings"
        if kind == "PADPIN":
            return "pad ring rails"
        ring = self.rings.get(net, self.core)
        if box[0] < ring[0] or box[1] < ring[1] or box[2] > ring[2] or box[3] > ring[3]:
            return "ring to other pads"
        if layer == "Metal5":
            return "Metal5 straps over SRAMs"
        return f"{layer} straps"


# A wire segment is judged on the narrowest shape under its middle. PSM splits a via array into several
# resistors between the same two shapes, so their currents are summed over the array. The LEF gives a cut
# layer's limit per um2, so an array is judged on the area of its cuts as the via definition draws them.
def currents(net, path, shapes, limits, unmatched, delivered):
    items = {}
    arrays = {}
    count = 0
    for layer0, x0, y0, layer1, x1, y1, amperes in table(path, CURRENT_COLUMNS):
        count += 1
        milliamperes = abs(amperes) * 1e3 * arguments.scale
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        feed = False
        for name, source, _ in shapes.pads[net]:
            if inside((x0, y0), source) != inside((x1, y1), source):
                delivered[name] = delivered.get(name, 0.0) + milliamperes
                feed = True
        if layer0 == layer1:
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            found = [shape for shape in shapes.find(net, layer0, middle) if shape[0] != "VIA"]
            # The solver joins the feed point to the pad's pins on every layer, so such a segment is judged
            # on the pin that it enters.
            if not found and feed:
                found = [shape for point in ((x0, y0), (x1, y1)) for shape in shapes.find(net, layer0, point)]
            if not found:
                found = [shape for pair in CUT_LAYERS if layer0 in pair.split("-")
                         for shape in shapes.find(net, pair, middle)]
            if not found:
                unmatched.append((layer0, milliamperes))
                continue
            shape = min(found, key=lambda item: across(item[2], horizontal))
            width = across(shape[2], horizontal)
            limit = width * limits[layer0]
            key = (shapes.group(net, shape, layer0, middle), layer0, shape[2])
            item = (milliamperes / limit, net, key[0], layer0, f"{width:.2f} um", milliamperes, limit, x0, y0)
            items[key] = max(items.get(key, item), item)
        else:
            pair = "-".join(sorted([layer0, layer1], key=list(limits).index))
            points = [middle, (x0, y0), (x1, y1)]
            found = [shape for point in points for shape in shapes.find(net, pair, point) if shape[0] == "VIA"]
            if not found:
                unmatched.append((pair, milliamperes))
                continue
            arrays[(pair, found[0])] = arrays.get((pair, found[0]), 0.0) + milliamperes
    for (pair, (_, cuts, box, area)), milliamperes in arrays.items():
        if cuts < 1 or area <= 0.0:
            raise CheckError(f"{net} {pair} via at ({box[0]:.2f}, {box[1]:.2f}) has {cuts} cuts of {area} um2")
        limit = area * limits[CUT_LAYERS[pair]]
        items[(pair, box)] = (milliamperes / limit, net, CUT_LAYERS[pair], pair, f"{cuts} x {area / cuts:.4f} um2",
                              milliamperes, limit, box[0], box[1])
    return list(items.values()), count


# A ground net drops from 0 V, a supply net from the corner's supply just above its highest voltage.
def drop(path):
    voltages = [row[3] for row in table(path, VOLTAGE_COLUMNS)]
    if not voltages:
        raise CheckError(f"{path} has no voltages")
    if max(voltages) < 0.5:
        return max(voltages)
    supplies = [supply for supply in CORNER_SUPPLIES_V if supply >= max(voltages) - 1e-9]
    if not supplies:
        raise CheckError(f"{path} reaches {max(voltages)} V, above every corner's supply")
    return min(supplies) - min(voltages)


def check():
    folder = common.need(arguments.ir or os.path.join(arguments.signoff, "ir"), "sign-off IR results")
    files = glob.glob(os.path.join(folder, "*.current.csv")) + glob.glob(os.path.join(folder, "*.voltage.csv"))
    if not files:
        raise CheckError(f"{folder} holds no current or voltage file")
    for path in sorted(files):
        next(table(path, CURRENT_COLUMNS if path.endswith(".current.csv") else VOLTAGE_COLUMNS), None)
    limits = common.dc_limits(arguments.lef)
    missing = [layer for layer in list(CUT_LAYERS) + list(CUT_LAYERS.values())
               for name in layer.split("-") if name not in limits]
    if missing:
        raise CheckError(f"no DC limit in the LEF for {sorted(set(missing))}")
    cut_names = common.cut_layers(arguments.lef)
    if not cut_names.issuperset(CUT_LAYERS.values()):
        raise CheckError(f"the LEF does not declare {sorted(CUT_LAYERS.values())} as cut layers")
    shape_file = os.path.join(work, "supply_shapes.tsv")
    pads_file = os.path.join(work, "supply_pads.tsv")
    os.environ.update(CHECK_DB=common.need(arguments.db, "final layout"), CHECK_SHAPES=shape_file, CHECK_PADS=pads_file)
    common.run(["openroad", "-no_init", "-exit", "checks/supply_shapes.tcl"], 1200, os.path.join(work, "shapes.log"))
    common.run(["openroad", "-no_init", "-exit", "checks/supply_pads.tcl"], 600, os.path.join(work, "pads.log"))
    shapes = Shapes(shape_file, pads_file, folder)
    peak_power(folder, sorted(shapes.nets))

    items = []
    drops = {}
    unmatched = []
    delivered = {}
    segments = 0
    for net in sorted(shapes.nets):
        current_file = os.path.join(folder, f"{net}.current.csv")
        voltage_file = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.exists(current_file) or not os.path.exists(voltage_file):
            raise CheckError(f"{folder} has no {net}.current.csv or {net}.voltage.csv")
        if os.path.getmtime(current_file) < os.path.getmtime(arguments.db):
            raise CheckError(f"{current_file} is older than {arguments.db}: run signoff again")
        found, count = currents(net, current_file, shapes, limits, unmatched, delivered)
        items += found
        segments += count
        drops[net] = 100.0 * arguments.scale * drop(voltage_file) / SUPPLY_V
    if not items:
        raise CheckError("no segment of any supply net was matched to the layout")
    items.sort(reverse=True)

    # CURRENT DENSITY BY CLASS
    print(f"current density at {arguments.scale} times the workload, against {DENSITY_LIMIT:.0%} of the DC limit, "
          f"worst first")
    print("DC limits of the LEF in mA per um of width: "
          + ", ".join(f"{layer} {limits[layer]:g}" for layer in limits if layer not in cut_names))
    print("and in mA per um2 of cut area, an array's limit being that times the area of its cuts: "
          + ", ".join(f"{layer} {limits[layer]:g}" for layer in limits if layer in cut_names))
    print(f"{'class':<26} {'net':<4} {'items':>6} {'over':>5} {'size':>17} {'mA':>8} {'limit mA':>9} {'use':>6}  worst at")
    groups = {}
    for item in items:
        groups.setdefault((item[2], item[1]), []).append(item)
    for (group, net), members in sorted(groups.items(), key=lambda entry: -entry[1][0][0]):
        ratio, _, _, layer, size, milliamperes, limit, x, y = members[0]
        over = "-" if group == NOT_JUDGED else sum(1 for member in members if member[0] > DENSITY_LIMIT)
        print(f"{group:<26} {net:<4} {len(members):>6} {over:>5} {size:>17} {milliamperes:>8.3f} {limit:>9.3f} "
              f"{ratio:>6.1%}  {layer} ({x:.1f}, {y:.1f})")
    print(f"{NOT_JUDGED} are the macros' own metal, shown and left to the macro's maker")

    # PAD CONNECTIONS
    print(f"{'pad':<16} {'net':<4} {'fed mA':>8} {'worst mA':>9} {'limit mA':>9} {'use':>6}")
    for net in sorted(shapes.nets):
        for name, _, _ in sorted(shapes.pads[net]):
            worst = groups.get((f"pad {name}", net))
            if not worst:
                raise CheckError(f"no current through the connection of {name}")
            print(f"{name:<16} {net:<4} {delivered.get(name, 0.0):>8.3f} {worst[0][5]:>9.3f} {worst[0][6]:>9.3f} "
                  f"{worst[0][0]:>6.1%}")

    # Cell pins carry a cell's own current. Many unmatched segments mean that the layout is not the analysed one.
    for layer in sorted({layer for layer, _ in unmatched}):
        currents_here = [milliamperes for on, milliamperes in unmatched if on == layer]
        print(f"not on a supply shape (cell pins): {layer}, {len(currents_here)} segments, "
              f"up to {max(currents_here):.3f} mA")
    if len(unmatched) > 0.05 * segments:
        raise CheckError(f"{len(unmatched)} of {segments} segments lie on no supply shape of {arguments.db}")

    # STATIC DROP
    print(f"{'net':<5} {'drop % of 1.2 V':>16} {'limit':>6}")
    for net, value in drops.items():
        print(f"{net:<5} {value:>16.3f} {DROP_LIMIT_PCT:>6}")

    judged = [item for item in items if item[2] != NOT_JUDGED]
    over = [item for item in judged if item[0] > DENSITY_LIMIT]
    listing = os.path.join(work, "current_density.txt")
    with open(listing, "w") as handle:
        handle.write(f"{'use':>6} {'net':<4} {'class':<26} {'layer':<20} {'size':>17} {'mA':>8} {'limit mA':>9}  at\n")
        for item in judged:
            handle.write("{0:>6.1%} {1:<4} {2:<26} {3:<20} {4:>17} {5:>8.3f} {6:>9.3f}  ({7:.2f}, {8:.2f})\n".format(*item))
    print(f"{len(judged)} shapes and via arrays judged, worst first in {os.path.relpath(listing, common.ROOT)}")
    failures = [f"{len(over)} shapes over 60% of their DC limit, worst {over[0][2]} {over[0][1]} at {over[0][0]:.0%}"] \
        if over else []
    failures += [f"{net} drop {value:.2f}% over 2%" for net, value in drops.items() if value > DROP_LIMIT_PCT]
    if failures:
        raise CheckError("; ".join(failures))


common.finish("ir_em", check)
