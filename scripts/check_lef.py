import os
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = ["M%d" % level for level in range(1, 8)]
CHIP_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "V7": 75, "M8": 80, "V8": 85,
              "M9": 90, "V9": 95}
GDS_PIN_DATATYPE = 251
GDS_LABEL_DATATYPE = 2
MACRO_MASTERS = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"]

abstract_file, layout_def, layout_gds = sys.argv[1:4]
platform_lefs = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech_lef = os.path.join(platform_lefs, "asap7_tech_1x_201209.lef")

failures = 0


def report(passed, rule, text):
    global failures
    print("%s %s: %s" % ("PASS" if passed else "FAIL", rule, text))
    if not passed:
        failures += 1


def some(items, count=4):
    items = sorted(items)
    if not items:
        return "none"
    return ", ".join(str(item) for item in items[:count]) + (" ..." if len(items) > count else "")


# Rectangles are kept in database units of the DEF (1 nm) as (x0, y0, x1, y1).
def to_units(text):
    return int(round(float(text) * 1000))


# LEF
# Only the statements that an abstract of this block holds are read. Any other statement fails the
# check, so that nothing is passed over unseen.
def lef_text(path):
    with open(path) as file:
        return re.sub(r"#[^\n]*", "", file.read())


def read_shapes(text, shapes, unread, owner):
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        while words[:1] in (["END"], ["PORT"]):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer is not None:
            x0, y0, x1, y1 = (to_units(value) for value in words[1:])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] in ("DIRECTION", "USE") and len(words) == 2 and owner is not None:
            owner[words[0].lower()] = words[1]
        else:
            unread.append(" ".join(words))


def read_abstract(path):
    text = lef_text(path)
    abstract = {"pins": {}, "obstructions": [], "unread": []}
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if macro is None:
        abstract["unread"].append("no MACRO")
        return abstract
    abstract["name"] = macro.group(1)
    body = macro.group(2)
    for name, pin_text in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        read_shapes(pin_text, pin["shapes"], abstract["unread"], pin)
        abstract["pins"][name] = pin
    body = re.sub(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", "", body, flags=re.M | re.S)
    for obstruction_text in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        read_shapes(obstruction_text, abstract["obstructions"], abstract["unread"], None)
    body = re.sub(r"^\s*OBS\s*$(.*?)^\s*END\s*$", "", body, flags=re.M | re.S)
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            abstract["size"] = (to_units(words[1]), to_units(words[3]))
        elif words[0] == "ORIGIN" and len(words) == 3:
            abstract["origin"] = (to_units(words[1]), to_units(words[2]))
        elif words[0] == "FOREIGN" and len(words) == 4:
            abstract["foreign"] = (words[1], to_units(words[2]), to_units(words[3]))
        elif words[0] == "CLASS" and len(words) == 2:
            abstract["class"] = words[1]
        elif words[0] in ("SYMMETRY", "SITE"):
            continue
        else:
            abstract["unread"].append(" ".join(words))
    return abstract


def read_library(path):
    text = lef_text(path)
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        vias[name] = set(re.findall(r"\bLAYER\s+(\S+)\s*;", body))
    macros = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
        macros[name] = {"size": (to_units(size.group(1)), to_units(size.group(2))),
                        "layers": set(re.findall(r"\bLAYER\s+(\S+)\s*;", body))}
    return vias, macros


# DEF
# The die, the pins, the placed macros, and every layer that the wiring and its vias use.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


WIRE_KEYWORDS = {"NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "SHAPE", "RECT", "MASK", "VIRTUAL"}


def def_name(text):
    return text.replace("\\", "")


def read_layout_def(path, vias):
    layout = {"pins": {}, "macros": [], "wire_layers": {}, "lone_pins": set(), "unread": []}
    section = None
    statement = []
    wire_word = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD|RECT|POLYGON)\s+(\w+)")
    via_word = re.compile(r"\)\s+(\w+)")
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                name = text.split()[1]
                vias[name] = set(re.findall(r"\+\s*RECT\s+(\w+)", text))
                match = re.search(r"\+\s*LAYERS\s+(\w+)\s+(\w+)\s+(\w+)", text)
                if match:
                    vias[name].update(match.groups())
            elif section == "COMPONENTS":
                words = text.split()
                if words[2] in MACRO_MASTERS:
                    place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                    layout["macros"].append((def_name(words[1]), words[2], int(place.group(1)), int(place.group(2)),
                                             place.group(3)))
            elif section == "PINS":
                words = text.split()
                name = def_name(words[1])
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                use = re.search(r"\+\s*USE\s+(\w+)", text)
                pin = {"direction": direction.group(1) if direction else None,
                       "use": use.group(1) if use else "SIGNAL", "shapes": []}
                for port in re.split(r"\+\s*PORT", text)[1:]:
                    place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
                    if place is None:
                        layout["unread"].append("pin %s has a port that is not placed" % name)
                        continue
                    x, y = int(place.group(1)), int(place.group(2))
                    turn = ORIENTATIONS[place.group(3)]
                    for layer, *numbers in re.findall(
                            r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                        x0, y0, x1, y1 = (int(value) for value in numbers)
                        corners = [turn(x0, y0), turn(x1, y1)]
                        pin["shapes"].append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                                      x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
                    if re.search(r"\+\s*(?:POLYGON|VIA)\b", port):
                        layout["unread"].append("pin %s has a polygon or via port" % name)
                layout["pins"][name] = pin
            elif section in ("SPECIALNETS", "NETS"):
                head = re.split(r"\s\+\s", text, maxsplit=1)[0]
                ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if section == "NETS" and len(ends) == 1 and ends[0][0] == "PIN":
                    layout["lone_pins"].add(def_name(ends[0][1]))
                for layer in wire_word.findall(text):
                    layout["wire_layers"][layer] = layout["wire_layers"].get(layer, 0) + 1
                for via in set(via_word.findall(text)) - WIRE_KEYWORDS:
                    if via not in vias:
                        layout["unread"].append("via %s is defined nowhere" % via)
                        vias[via] = set()
                    for layer in vias[via]:
                        layout["wire_layers"][layer] = layout["wire_layers"].get(layer, 0) + 1
    return layout


# EDGES
def side_of(rect, die):
    sides = []
    if rect[0] == die[0]:
        sides.append("west")
    if rect[2] == die[2]:
        sides.append("east")
    if rect[1] == die[1]:
        sides.append("south")
    if rect[3] == die[3]:
        sides.append("north")
    return "+".join(sides) if sides else "over the die"


def sides_of(pin, die):
    return tuple(sorted(set(side_of(rect, die) for layer, rect in pin["shapes"])))


def covered(rect, rects):
    region = db.Region(db.Box(*rect)) - db.Region([db.Box(*other) for other in rects])
    return region.is_empty()


# READ
abstract = read_abstract(abstract_file)
vias, masters = read_library(tech_lef)
for master in MACRO_MASTERS:
    more_vias, more_masters = read_library(os.path.join(platform_lefs, master + ".lef"))
    masters.update(more_masters)
layout = read_layout_def(layout_def, vias)
report(not abstract["unread"] and not layout["unread"] and "size" in abstract and "die" in layout
       and layout.get("units") == 1000,
       "read", "%d pins and %d obstruction shapes in the abstract, %d pins and %d macros in the DEF; not understood: %s"
       % (len(abstract["pins"]), len(abstract["obstructions"]), len(layout["pins"]), len(layout["macros"]),
          some(abstract["unread"] + layout["unread"])))

gds = db.Layout()
gds.read(layout_gds)
gds_top = gds.top_cells()
gds_scale = 0.001 / gds.dbu
if len(gds_top) != 1 or abs(gds_scale - round(gds_scale)) > 1e-9:
    report(False, "read", "the GDS has top cells %s and a unit of %g um" % ([cell.name for cell in gds_top], gds.dbu))
    sys.exit(1)
gds_top = gds_top[0]
gds_scale = int(round(gds_scale))


def from_gds(box):
    return (box.left // gds_scale, box.bottom // gds_scale, box.right // gds_scale, box.top // gds_scale)


def to_gds(rect):
    return db.Box(*(value * gds_scale for value in rect))


def gds_layer(layer, datatype=0):
    index = gds.find_layer(GDS_LAYERS[layer], datatype)
    return index


# SIZE
die = layout["die"]
width, height = abstract.get("size", (0, 0))
gds_box = from_gds(gds_top.bbox())
gds_die = gds.find_layer(235, 0)
gds_die = from_gds(gds_top.bbox(gds_die)) if gds_die is not None else None
report((0, 0, width, height) == die == gds_die and gds_box == die and abstract.get("origin", (0, 0)) == (0, 0)
       and abstract.get("foreign") == (abstract.get("name"), 0, 0)
       and abstract.get("class") == "BLOCK" and abstract.get("name") == gds_top.name,
       "size", "abstract %s %.3f x %.3f um (class %s, origin %s), DEF die %s, GDS %s with die %s and extent %s"
       % (abstract.get("name"), width / 1000, height / 1000, abstract.get("class"), abstract.get("origin", (0, 0)),
          die, gds_top.name, gds_die, gds_box))

# PINS IN THE GDS
# Each pin shape carries its net's name as a property, and each signal pin has a label on its
# layer's label datatype.
gds_pins = {}
gds_labels = {}
for layer in GDS_LAYERS:
    for datatype, store in ((GDS_PIN_DATATYPE, gds_pins), (GDS_LABEL_DATATYPE, gds_labels)):
        index = gds.find_layer(GDS_LAYERS[layer], datatype)
        if index is None:
            continue
        for shape in gds_top.shapes(index).each():
            if datatype == GDS_PIN_DATATYPE:
                name = dict(gds.properties(shape.prop_id)).get(1) if shape.prop_id else None
                store.setdefault(name, []).append((layer, from_gds(shape.bbox())))
            elif shape.is_text():
                store.setdefault(shape.text_string, []).append((layer, shape.text_pos))
gds_pins = {name: {"shapes": shapes} for name, shapes in gds_pins.items()}

# PIN NAMES
lef_names = set(abstract["pins"])
def_names = set(layout["pins"])
gds_names = set(gds_pins)
report(lef_names == def_names == gds_names,
       "pin_names", "%d pins in the abstract, %d in the DEF, %d in the GDS; only in the abstract: %s; only in the DEF: %s;"
       " only in the GDS: %s" % (len(lef_names), len(def_names), len(gds_names), some(lef_names - def_names - gds_names),
                                 some(def_names - lef_names), some(gds_names - lef_names)))

# DIRECTIONS
common = lef_names & def_names
differing = [name for name in common
             if (abstract["pins"][name]["direction"], abstract["pins"][name]["use"])
             != (layout["pins"][name]["direction"], layout["pins"][name]["use"])]
counts = {}
for name in common:
    key = "%s %s" % (abstract["pins"][name]["direction"], abstract["pins"][name]["use"])
    counts[key] = counts.get(key, 0) + 1
report(not differing and common,
       "pin_directions", "%s; %d differ from the DEF: %s"
       % (", ".join("%d %s" % (count, key) for key, count in sorted(counts.items())), len(differing),
          some("%s %s/%s against %s/%s" % (name, abstract["pins"][name]["direction"], abstract["pins"][name]["use"],
                                            layout["pins"][name]["direction"], layout["pins"][name]["use"])
               for name in differing)))

# SHAPES
unlabelled = []
bare = []
moved_def = []
moved_gds = []
shape_count = 0
for name in sorted(common):
    shapes = sorted(abstract["pins"][name]["shapes"])
    shape_count += len(shapes)
    if shapes != sorted(layout["pins"][name]["shapes"]):
        moved_def.append("%s %s against %s" % (name, shapes[:1], sorted(layout["pins"][name]["shapes"])[:1]))
    if name not in gds_pins or shapes != sorted(gds_pins[name]["shapes"]):
        moved_gds.append("%s %s against %s" % (name, shapes[:1], sorted(gds_pins.get(name, {"shapes": []})["shapes"])[:1]))
    if abstract["pins"][name]["use"] == "SIGNAL":
        labels = [position for layer, position in gds_labels.get(name, []) for pin_layer, rect in shapes
                  if layer == pin_layer and to_gds(rect).contains(position)]
        if not labels:
            unlabelled.append(name)
    for layer, rect in shapes:
        index = gds_layer(layer) if layer in GDS_LAYERS else None
        metal = db.Region(gds_top.begin_shapes_rec_touching(index, to_gds(rect))) if index is not None else db.Region()
        if not (db.Region(to_gds(rect)) - metal).is_empty():
            bare.append(name)
# An input that nothing reads has no wire, so its pin is drawn as a pin shape alone.
unconnected = [name for name in bare if name in layout["lone_pins"]]
bare = [name for name in bare if name not in layout["lone_pins"]]
report(common and not moved_def and not moved_gds and not unlabelled and not bare,
       "pin_shapes", "%d shapes of %d pins; %d differ from the DEF: %s; %d from the GDS pin shapes: %s;"
       " %d signal pins without their label in the GDS: %s; %d connected pins not on drawn metal: %s"
       " (%d pins of nets that reach nothing else have none)"
       % (shape_count, len(common), len(moved_def), some(moved_def, 2), len(moved_gds), some(moved_gds, 2),
          len(unlabelled), some(unlabelled), len(bare), some(bare), len(unconnected)))

# SIDES
# Each signal pin sits on one edge of the die, and the supply pins are straps over it.
side_counts = {}
wrong_sides = []
for name in sorted(common):
    lef_sides = sides_of(abstract["pins"][name], die)
    def_sides = sides_of(layout["pins"][name], die)
    gds_sides = sides_of(gds_pins.get(name, {"shapes": []}), die)
    signal = abstract["pins"][name]["use"] == "SIGNAL"
    if lef_sides != def_sides or lef_sides != gds_sides or (signal and (len(lef_sides) != 1 or "+" in lef_sides[0]
                                                                        or lef_sides[0] == "over the die")):
        wrong_sides.append("%s %s/%s/%s" % (name, lef_sides, def_sides, gds_sides))
    key = "/".join(lef_sides) if signal else "supply " + "/".join(lef_sides)
    side_counts[key] = side_counts.get(key, 0) + 1
report(common and not wrong_sides,
       "pin_sides", "%s; %d differ or lie on no single edge (abstract/DEF/GDS): %s"
       % (", ".join("%d %s" % (count, key) for key, count in sorted(side_counts.items())), len(wrong_sides),
          some(wrong_sides)))

# LAYERS OF THE PINS
pin_layers = {}
off_layers = []
for name, pin in abstract["pins"].items():
    for layer, rect in pin["shapes"]:
        pin_layers[layer] = pin_layers.get(layer, 0) + 1
        if layer not in SIGNAL_LAYERS:
            off_layers.append("%s on %s" % (name, layer))
report(pin_layers and not off_layers,
       "pin_layers", "pin shapes by layer %s; %d off M1 to M7: %s"
       % (", ".join("%s %d" % item for item in sorted(pin_layers.items())), len(off_layers), some(off_layers)))

# OBSTRUCTIONS
# The layout occupies a metal layer where the GDS has shapes on it, where the DEF routes or places a
# via on it, or where a placed macro's own view uses it. Every occupied metal layer must be
# obstructed over all that it holds, and no free metal layer may be obstructed.
metal_layers = ["M%d" % level for level in range(1, 10)]
obstructions = {}
for layer, rect in abstract["obstructions"]:
    obstructions.setdefault(layer, []).append(rect)
occupied = {}
for layer in metal_layers:
    index = gds_layer(layer)
    if index is not None and not gds_top.bbox(index).empty():
        occupied.setdefault(layer, []).append("GDS")
    if layout["wire_layers"].get(layer):
        occupied.setdefault(layer, []).append("DEF wiring")
macro_shapes = {}
for name, master, x, y, orientation in layout["macros"]:
    size_x, size_y = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    for layer in masters[master]["layers"]:
        macro_shapes.setdefault(layer, []).append((x, y, x + size_x, y + size_y))
for layer in macro_shapes:
    if layer in metal_layers:
        occupied.setdefault(layer, []).append("macros")
obstructed_metal = sorted(layer for layer in obstructions if layer in metal_layers)
report(obstructed_metal == sorted(occupied) and all(layer in SIGNAL_LAYERS for layer in obstructed_metal),
       "obstruction_layers", "obstructed metal layers %s, occupied %s; other obstructed layers %s"
       % (" ".join(obstructed_metal), ", ".join("%s (%s)" % (layer, " ".join(sources))
                                                for layer, sources in sorted(occupied.items())),
          " ".join(sorted(layer for layer in obstructions if layer not in metal_layers)) or "none"))

uncovered = []
outside = []
shape_store = db.DeepShapeStore()
for layer in sorted(occupied):
    cover = obstructions.get(layer, []) + [rect for pin in abstract["pins"].values()
                                           for pin_layer, rect in pin["shapes"] if pin_layer == layer]
    cover_region = db.Region([to_gds(rect) for rect in cover])
    index = gds_layer(layer)
    if index is not None and not gds_top.bbox(index).empty():
        extent = gds_top.bbox(index)
        if not any(to_gds(rect).contains(extent.p1) and to_gds(rect).contains(extent.p2) for rect in cover):
            left = db.Region(gds_top.begin_shapes_rec(index), shape_store) - cover_region
            if not left.is_empty():
                uncovered.append("%s: GDS %s" % (layer, from_gds(left.bbox())))
    for rect in macro_shapes.get(layer, []):
        if not covered(tuple(value * gds_scale for value in rect), [tuple(value * gds_scale for value in other)
                                                                    for other in cover]):
            uncovered.append("%s: macro at %s" % (layer, rect))
for layer, rects in obstructions.items():
    for rect in rects:
        if not (die[0] <= rect[0] and die[1] <= rect[1] and rect[2] <= die[2] and rect[3] <= die[3]):
            outside.append("%s %s" % (layer, rect))
report(occupied and not uncovered and not outside,
       "obstruction_cover", "%d obstruction shapes; occupied areas not under an obstruction or pin: %s;"
       " obstructions off the die: %s" % (len(abstract["obstructions"]), some(uncovered), some(outside)))

# CHIP LAYERS
# M8 and M9 belong to the chip grid: the block has no pin, obstruction, wire, via or shape there.
in_abstract = sorted(set(layer for layer, rect in abstract["obstructions"] if layer in CHIP_LAYERS)
                     | set(layer for pin in abstract["pins"].values() for layer, rect in pin["shapes"]
                           if layer in CHIP_LAYERS))
in_def = sorted(layer for layer in layout["wire_layers"] if layer in CHIP_LAYERS)
in_gds = []
for layer in CHIP_LAYERS:
    if layer not in GDS_LAYERS:
        continue
    for index in gds.layer_indexes():
        if gds.get_info(index).layer == GDS_LAYERS[layer] and not gds_top.bbox(index).empty():
            in_gds.append("%s (%s)" % (layer, gds.get_info(index)))
report(not in_abstract and not in_def and not in_gds,
       "chip_layers", "V7, M8, V8, M9 and V9 used by the abstract: %s; by the DEF wiring: %s; by the GDS: %s"
       % (" ".join(in_abstract) or "none", " ".join(in_def) or "none", " ".join(in_gds) or "none"))

print("lef check: %d failed" % failures)
sys.exit(1 if failures else 0)
