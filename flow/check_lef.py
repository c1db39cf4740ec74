# LEF abstract against the GDS of the same macro: outline, pins and obstructions
import argparse
import os
import sys
import time
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--map", default=os.environ.get("GDS_LAYER_MAP"))
parser.add_argument("--cell", help="macro cell anywhere in the GDS, instead of its only top cell")
parser.add_argument("--grid", type=Decimal, default=Decimal("0.005"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=250.0)
parser.add_argument("--show", type=int, default=5)
args = parser.parse_args()

started = time.time()


class CannotRun(Exception):
    pass


def stop(message):
    print(f"check_lef: FAIL, cannot run: {message}")
    sys.exit(2)


# Layer map
# A line reads: name, purposes, GDS layer, GDS datatype. The label lines
# are named NAME, with the metal and "/PIN" as their purpose.
if not args.map or not os.path.isfile(args.map):
    stop(f"no layer map (--map or GDS_LAYER_MAP): {args.map}")
layers = defaultdict(dict)
boundary = None
with open(args.map) as file:
    for number, line in enumerate(file, 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            stop(f"{args.map}:{number}: unparsed line: {line.strip()}")
        name, purpose_text, number_text, datatype_text = fields
        pair = (int(number_text), int(datatype_text))
        purposes = set(purpose_text.split(","))
        if name == "NAME":
            if purpose_text.endswith("/PIN"):
                layers[purpose_text[:-4]]["label"] = pair
        elif name == "DIEAREA":
            boundary = pair
        elif "NET" in purposes:
            layers[name]["drawn"] = pair
        elif "PIN" in purposes:
            layers[name]["pin"] = pair
        elif "LEFOBS" in purposes:
            layers[name]["obstruction"] = pair

# Via layers have a pin line on their drawn datatype but no label, and are
# left out of the pin check.
for entry in layers.values():
    if "label" not in entry or "drawn" not in entry:
        entry.pop("pin", None)
routing_layers = [name for name, entry in layers.items() if "obstruction" in entry and "drawn" in entry]
if not routing_layers:
    stop(f"{args.map} names no routing layer")


# LEF reader
# Statements are read token by token. Anything this check does not know
# stops the run, since a skipped statement could hold geometry.
def tokens(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            for token in line.split("#")[0].replace(";", " ; ").split():
                yield number, token


class Lef:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0
        self.macro = None
        self.foreign = None
        self.foreign_point = ("0", "0", None)
        self.origin = None
        self.size = None
        self.pins = {}
        self.obstructions = defaultdict(list)
        self.parse()

    def next(self):
        try:
            self.line, token = next(self.stream)
        except StopIteration:
            raise CannotRun(f"{self.path}: ends inside a statement")
        return token

    def statement(self, first=None):
        """Tokens up to the next semicolon"""
        words = [] if first is None else [first]
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def unparsed(self, token):
        raise CannotRun(f"{self.path}:{self.line}: unparsed statement {token}")

    def parse(self):
        for self.line, token in self.stream:
            if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif token == "UNITS":
                self.parse_units()
            elif token == "MACRO":
                if self.macro is not None:
                    raise CannotRun(f"{self.path}:{self.line}: more than one macro")
                self.macro = self.next()
                self.parse_macro()
            elif token == "END":
                if self.next() != "LIBRARY":
                    self.unparsed("END")
            else:
                self.unparsed(token)
        if self.macro is None or self.size is None:
            raise CannotRun(f"{self.path}: no macro with a SIZE")

    def parse_units(self):
        while True:
            token = self.next()
            if token == "END":
                if self.next() != "UNITS":
                    self.unparsed("END")
                return
            self.statement(token)

    def parse_macro(self):
        while True:
            token = self.next()
            if token == "END":
                if self.next() != self.macro:
                    self.unparsed("END")
                return
            if token in ("CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ"):
                self.statement()
            elif token == "FOREIGN":
                words = self.statement()
                self.foreign = words[0]
                if len(words) >= 3:
                    self.foreign_point = (words[1], words[2], self.line)
                if len(words) == 4 and words[3] not in ("N", "R0"):
                    raise CannotRun(f"{self.path}:{self.line}: FOREIGN turned {words[3]}")
            elif token == "ORIGIN":
                words = self.statement()
                if len(words) != 2:
                    self.unparsed("ORIGIN")
                self.origin = (words[0], words[1], self.line)
            elif token == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.unparsed("SIZE")
                self.size = (words[0], words[2], self.line)
            elif token == "PIN":
                name = self.next()
                self.pins[name] = self.parse_pin(name)
            elif token == "OBS":
                for layer, shape in self.parse_geometry():
                    self.obstructions[layer].append(shape)
            else:
                self.unparsed(token)

    def parse_pin(self, name):
        pin = {"use": "SIGNAL", "shapes": []}
        while True:
            token = self.next()
            if token == "END":
                if self.next() != name:
                    self.unparsed("END")
                return pin
            if token == "PORT":
                pin["shapes"].extend(self.parse_geometry())
            elif token == "USE":
                pin["use"] = self.statement()[0]
            elif token in ("DIRECTION", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                           "GROUNDSENSITIVITY", "TAPERRULE") or token.startswith("ANTENNA"):
                self.statement()
            else:
                self.unparsed(token)

    def parse_geometry(self):
        shapes = []
        layer = None
        while True:
            token = self.next()
            if token == "END":
                return shapes
            words = self.statement(token)
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                shapes.append((layer, ("RECT", words[1:], self.line)))
            elif words[0] == "POLYGON" and len(words) >= 7 and len(words) % 2 == 1 and layer is not None:
                shapes.append((layer, ("POLYGON", words[1:], self.line)))
            elif words[0] == "CLASS" and layer is None:
                continue
            else:
                self.unparsed(" ".join(words))


try:
    lef = Lef(args.lef)
except (OSError, CannotRun) as error:
    stop(error)

# GDS and the macro cell
if not os.path.isfile(args.gds):
    stop(f"no GDS {args.gds}")
layout = db.Layout()
layout.read(args.gds)
macro_name = lef.foreign or lef.macro
if args.cell:
    cell = layout.cell(args.cell)
    if cell is None:
        stop(f"no cell {args.cell} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro_name:
        stop(f"top cells of {args.gds} are {[top.name for top in tops]}, the LEF names {macro_name}")
    cell = tops[0]
if cell.name != macro_name:
    stop(f"cell {cell.name} is not the LEF's FOREIGN {macro_name}")


# Coordinates in database units of the GDS, each on the grid
grid_units = args.grid / Decimal(str(layout.dbu))
if grid_units != grid_units.to_integral_value():
    stop(f"grid {args.grid} um is not a multiple of the GDS unit {layout.dbu} um")
grid_units = int(grid_units)


def units(text, line, off_grid):
    try:
        value = Decimal(text) / Decimal(str(layout.dbu))
    except InvalidOperation:
        raise CannotRun(f"{args.lef}:{line}: not a number: {text}")
    if value != value.to_integral_value() or int(value) % grid_units:
        off_grid.append(f"LEF line {line}: {text} is off the {args.grid} um grid")
    return int(value.to_integral_value())


# The GDS cell sits at the FOREIGN point of the LEF macro, so every LEF
# shape is moved back by that point.
def shape_of(shape, off_grid):
    kind, words, line = shape
    values = [units(word, line, off_grid) for word in words]
    xs = [value - shift_x for value in values[0::2]]
    ys = [value - shift_y for value in values[1::2]]
    if kind == "RECT":
        return db.Box(min(xs), min(ys), max(xs), max(ys))
    polygon = db.Polygon([db.Point(x, y) for x, y in zip(xs, ys)])
    return polygon.bbox() if polygon.is_box() else polygon


try:
    size_off_grid = []
    shift_x = units(lef.foreign_point[0], lef.foreign_point[2], size_off_grid)
    shift_y = units(lef.foreign_point[1], lef.foreign_point[2], size_off_grid)
    pin_off_grid = []
    pin_shapes = {name: [(layer, shape_of(shape, pin_off_grid)) for layer, shape in pin["shapes"]]
                  for name, pin in lef.pins.items()}
    obstruction_off_grid = []
    obstructions = {layer: [shape_of(shape, obstruction_off_grid) for shape in shapes]
                    for layer, shapes in lef.obstructions.items()}
except CannotRun as error:
    stop(error)


def covers(shape, point):
    return shape.contains(point) if isinstance(shape, db.Box) else shape.inside(point)


def microns(value):
    return f"{value * layout.dbu:.3f}".rstrip("0").rstrip(".")


def box_text(box):
    return f"({microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)})"


def report(check, faults, counts):
    state = "FAIL" if faults else "PASS"
    print(f"{check}: {state}, {counts}")
    for fault in faults[:args.show]:
        print(f"  {fault}")
    if len(faults) > args.show:
        print(f"  ... and {len(faults) - args.show} more")
    return not faults


def gds_layer(name, role):
    pair = layers.get(name, {}).get(role)
    if pair is None:
        raise CannotRun(f"layer {name} has no {role} datatype in the layer map")
    return layout.layer(*pair)


# Size
# The outline is the boundary shape on the map's DIEAREA layer, which the
# GDS carries from the DEF's die area. The drawn layers alone end at the
# top supply stripes, 10.7 um short of it.
def check_size():
    faults = list(size_off_grid)
    origin = lef.origin or ("0", "0", None)
    origin_x = units(origin[0], origin[2], faults)
    origin_y = units(origin[1], origin[2], faults)
    width = units(lef.size[0], lef.size[2], faults)
    height = units(lef.size[1], lef.size[2], faults)
    abstract = db.Box(-origin_x, -origin_y, width - origin_x, height - origin_y).moved(-shift_x, -shift_y)
    if boundary is None:
        raise CannotRun("the layer map has no DIEAREA layer")
    outlines = [shape for shape in cell.shapes(layout.layer(*boundary)).each() if not shape.is_text()]
    if len(outlines) != 1 or not outlines[0].polygon.is_box():
        raise CannotRun(f"{len(outlines)} shapes on the boundary layer {boundary[0]}/{boundary[1]}, "
                        "not one rectangle")
    outline = outlines[0].bbox()
    if outline != abstract:
        faults.append(f"LEF SIZE {lef.size[0]} BY {lef.size[1]} at ORIGIN {origin[0]} {origin[1]} "
                      f"is {box_text(abstract)}, the GDS outline is {box_text(outline)}")
    extent = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != boundary[0] or layout.get_info(index).datatype != boundary[1]:
            extent += cell.bbox_per_layer(index)
    if not outline.contains(extent.p1) or not outline.contains(extent.p2):
        faults.append(f"GDS shapes reach {box_text(extent)}, beyond the outline")
    origin_note = "" if lef.origin else ", no ORIGIN (so 0 0)"
    counts = (f"LEF SIZE {lef.size[0]} BY {lef.size[1]}{origin_note}, GDS boundary {boundary[0]}/{boundary[1]} "
              f"{box_text(outline)}, all shapes within {box_text(extent)}")
    return report("size", faults, counts)


# Pins
# A pin with one shape must carry its label on that shape. The supply pins
# have hundreds of shapes but one label per layer, and LVS joins the other
# shapes through the grid, so for them we ask for one label per pin and
# layer and count the shapes without one.
def check_pins():
    faults = list(pin_off_grid)
    for pin_name, shapes in pin_shapes.items():
        for layer, _ in shapes:
            if "pin" not in layers.get(layer, {}) or "label" not in layers.get(layer, {}):
                raise CannotRun(f"pin {pin_name} is on {layer}, which has no pin or label datatype in the map")

    # GDS pin shapes and labels of the macro cell itself
    gds_shapes = {}
    labels = defaultdict(list)
    for name, entry in layers.items():
        if "pin" not in entry:
            continue
        shapes = Counter()
        for shape in cell.shapes(layout.layer(*entry["pin"])).each():
            if not shape.is_text():
                polygon = shape.polygon
                shapes[polygon.bbox() if polygon.is_box() else polygon] += 1
        gds_shapes[name] = shapes
        if "label" in entry:
            for shape in cell.shapes(layout.layer(*entry["label"])).each():
                if shape.is_text():
                    labels[name].append((shape.text_string, shape.text.trans.disp))

    # Every LEF shape against the GDS
    port_count = 0
    own_label = 0
    shared_label = 0
    matched = defaultdict(Counter)
    for pin_name, shapes in pin_shapes.items():
        by_layer = defaultdict(list)
        for layer, shape in shapes:
            by_layer[layer].append(shape)
        if not by_layer:
            faults.append(f"{pin_name}: no PORT shapes in the LEF")
        for layer, layer_shapes in by_layer.items():
            points = [point for text, point in labels[layer] if text == pin_name]
            labelled = 0
            for shape in layer_shapes:
                port_count += 1
                if gds_shapes[layer][shape] > matched[layer][shape]:
                    matched[layer][shape] += 1
                else:
                    area = db.Region(shape)
                    covering = [other for other in gds_shapes[layer] if (area - db.Region(other)).is_empty()]
                    where = f"{pin_name} on {layer} {box_text(shape.bbox())}"
                    if covering:
                        faults.append(f"{where}: the GDS pin shape differs, {box_text(covering[0].bbox())}")
                    else:
                        faults.append(f"{where}: no GDS pin shape covers it")
                if any(covers(shape, point) for point in points):
                    labelled += 1
            if labelled == 0:
                faults.append(f"{pin_name} on {layer}: none of its {len(layer_shapes)} shapes has a label {pin_name}")
            elif len(layer_shapes) == 1:
                own_label += 1
            else:
                own_label += labelled
                shared_label += len(layer_shapes) - labelled

    # GDS pins that the LEF lacks
    label_count = 0
    for layer, entries in labels.items():
        for text, point in entries:
            label_count += 1
            where = f"GDS label {text} on {layer} at ({microns(point.x)} {microns(point.y)})"
            if text not in pin_shapes:
                faults.append(f"{where}: no LEF pin of that name")
            elif not any(shape_layer == layer and covers(shape, point) for shape_layer, shape in pin_shapes[text]):
                faults.append(f"{where}: not on a LEF shape of that pin")
    extra = 0
    for layer, shapes in gds_shapes.items():
        for shape, count in shapes.items():
            if count > matched[layer][shape]:
                extra += count - matched[layer][shape]
                faults.append(f"GDS pin shape on {layer} {box_text(shape.bbox())}: no LEF PORT shape")

    supply = sum(1 for pin in lef.pins.values() if pin["use"] in ("POWER", "GROUND"))
    exact = sum(sum(counter.values()) for counter in matched.values())
    counts = (f"{len(lef.pins)} LEF pins ({supply} supply), {port_count} PORT shapes, {exact} matched exactly, "
              f"{extra} GDS pin shapes not in the LEF, {label_count} GDS labels, {own_label} shapes carry "
              f"their label, {shared_label} supply shapes share one label per layer")
    return report("pins", faults, counts)


# Obstructions
# Drawn metal of the whole macro, flattened tile by tile, less the LEF's
# obstructions and pin shapes on the same layer. What is left is metal
# that a router working over the macro cannot see.
def check_obstructions():
    faults = list(obstruction_off_grid)
    lef_layers = set(obstructions)
    lef_layers |= {layer for shapes in pin_shapes.values() for layer, _ in shapes}
    for layer in sorted(lef_layers):
        if layer not in layers:
            raise CannotRun(f"LEF layer {layer} is not in the layer map")

    summary = []
    for layer in routing_layers:
        drawn = gds_layer(layer, "drawn")
        if layer not in lef_layers:
            if not cell.bbox_per_layer(drawn).empty():
                faults.append(f"{layer}: drawn metal in the GDS, but the LEF has no shape on it")
            else:
                summary.append(f"{layer} none")
            continue
        allowed = db.Region()
        for shape in obstructions.get(layer, []):
            allowed.insert(shape)
        for shapes in pin_shapes.values():
            for shape_layer, shape in shapes:
                if shape_layer == layer:
                    allowed.insert(shape)
        allowed.merge()

        outside = db.Region()
        metal = db.Region()
        processor = db.TilingProcessor()
        processor.input("drawn", cell.begin_shapes_rec(drawn))
        processor.input("allowed", allowed)
        processor.output("outside", outside)
        processor.output("metal", metal)
        processor.tile_size(args.tile, args.tile)
        processor.dbu = layout.dbu
        processor.threads = args.threads
        processor.queue("_output(outside, (drawn - allowed) & _tile); _output(metal, drawn.merged & _tile)")
        processor.execute(f"obstructions on {layer}")

        outside.merge()
        area = outside.area() * layout.dbu ** 2
        summary.append(f"{layer} {metal.area() * layout.dbu ** 2:.0f}/{area:.3f}")
        if outside.is_empty():
            continue
        pieces = []
        for piece in list(outside.each())[:args.show]:
            box = piece.bbox()
            source = cell.begin_shapes_rec_touching(drawn, box)
            if source.at_end():
                owner = "unknown cell"
            elif source.cell().cell_index() == cell.cell_index():
                owner = f"{cell.name} wiring"
            else:
                owner = source.cell().name
            pieces.append(f"\n    {box_text(box)}, {piece.area() * layout.dbu ** 2:.3f} um2, from {owner}")
        faults.append(f"{layer}: {area:.3f} um2 of drawn metal in {outside.count()} piece(s) "
                      f"outside the obstructions and pins, first ones:{''.join(pieces)}")
    counts = "drawn/uncovered um2 per layer: " + ", ".join(summary)
    return report("obstructions", faults, counts)


passed = 0
failed = 0
for check in (check_size, check_pins, check_obstructions):
    try:
        ok = check()
    except CannotRun as error:
        print(f"{check.__name__[6:]}: FAIL, cannot run: {error}")
        ok = False
    passed += ok
    failed += not ok
print(f"check_lef: {'PASS' if not failed else 'FAIL'}, {passed} passed, {failed} failed "
      f"in {time.time() - started:.0f} s")
sys.exit(1 if failed else 0)
