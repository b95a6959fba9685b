import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="the kit's stream layer map")
parser.add_argument("lef")
parser.add_argument("gds")
args = parser.parse_args()

problems = []

# LAYER MAP
# Pin shapes and labels of each routing layer, as the flow's stream-out writes them.
pin_layers = {}
label_layers = {}
with open(args.map) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = fields
        if purpose == "PIN,LEFPIN":
            pin_layers[name] = (int(number), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            label_layers[purpose[: -len("/PIN")]] = (int(number), int(datatype))

# LEF
# The abstract's outline and every pin port as a list of rectangles per layer.
macro = None
origin = (0.0, 0.0)
size = None
pins = {}
pin = None
port = None
layer = None
with open(args.lef) as lef:
    for number, line in enumerate(lef, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = []
        elif pin is not None and keyword == "PORT":
            port = {}
            pins[pin].append(port)
        elif port is not None and keyword == "LAYER":
            layer = words[1]
            port.setdefault(layer, [])
        elif port is not None and keyword == "RECT":
            port[layer].append(tuple(float(value) for value in words[1:5]))
        elif port is not None and keyword == "END" and len(words) == 1:
            port = None
        elif port is not None:
            problems.append(f"{args.lef}:{number}: unparsed port line '{line.strip()}'")
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif keyword == "END" and len(words) == 2 and words[1] == macro:
            break

if macro is None or size is None:
    sys.exit(f"FAIL {args.lef}: no MACRO with a SIZE")
if not pins:
    problems.append(f"{args.lef}: no pins")

# GDS
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != macro:
    sys.exit(f"FAIL {args.gds}: top cells {[cell.name for cell in tops]}, the LEF's macro is {macro}")
top = tops[0]
dbu = layout.dbu


def units(value):
    return round(value / dbu)


# OUTLINE
# The LEF's origin moves the macro, so its outline starts at minus the origin.
outline = db.Box(
    units(-origin[0]), units(-origin[1]), units(size[0] - origin[0]), units(size[1] - origin[1])
)
if top.bbox() != outline:
    problems.append(f"outline: LEF {outline.to_dtype(dbu)}, GDS {top.dbbox()}")
print(f"outline LEF {size[0]} x {size[1]} um at origin {origin}, GDS top cell {macro} {top.dbbox()}")


# PINS
# Each port of a LEF pin needs a label with the pin's name inside one of its
# rectangles, on a pin shape of the same layer.
def labels_on(layer_name):
    if layer_name not in label_layers or layer_name not in pin_layers:
        return {}
    found = {}
    for number, datatype in {label_layers[layer_name], pin_layers[layer_name]}:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            found.setdefault(shape.text_string, []).append(shape.text_pos)
    return found


def pin_shapes(layer_name):
    index = layout.find_layer(*pin_layers[layer_name]) if layer_name in pin_layers else None
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


labels = {}
shapes = {}
ports = 0
for name, pin_ports in sorted(pins.items()):
    for port in pin_ports:
        ports += 1
        matched = False
        for layer_name, rectangles in port.items():
            if layer_name not in labels:
                labels[layer_name] = labels_on(layer_name)
                shapes[layer_name] = pin_shapes(layer_name)
            for rectangle in rectangles:
                box = db.Box(*(units(value) for value in rectangle))
                for point in labels[layer_name].get(name, []):
                    if box.contains(point) and not shapes[layer_name].interacting(db.Region(db.Box(point, point).enlarged(1))).is_empty():
                        matched = True
        if not matched:
            where = ", ".join(f"{layer_name} {rectangles[0]}" for layer_name, rectangles in port.items() if rectangles)
            problems.append(f"pin {name}: no label and pin shape in the GDS at its LEF port ({where})")

print(f"{len(pins)} LEF pins with {ports} ports checked against the GDS labels")

# VERDICT
for problem in problems:
    print(f"FAIL {problem}")
if problems:
    print(f"LAYOUT FAIL {macro}: {len(problems)} problems")
    sys.exit(1)
print(f"LAYOUT PASS {macro}: outline and {len(pins)} pins agree")
