#!/usr/bin/env python3
# ==============================================================================
# handoff_lef_gds.py
# Agreement of a block's abstract LEF and its GDS
# ==============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

VERDICT = "HANDOFF_LEF_GDS"
EDGES = ("west", "south", "east", "north")
SUPPLY = ("POWER", "GROUND")

# The lane's abstract cuts its M6 obstruction at the band's edge written to
# 1 nm, so the LEF is allowed that much above it
LEF_BAND_TOLERANCE_UM = 0.001

misses = []


class CannotRun(Exception):
    pass


def say(text):
    print(f"handoff_lef_gds: {text}", flush=True)


def miss(text):
    misses.append(text)
    print(f"handoff_lef_gds: FAIL {text}", flush=True)


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------
def layer_map(tech_file):
    """Layer names to (layer, datatype), from the LEF/DEF reader's map of a KLayout technology."""
    path = Path(tech_file)
    if not path.is_file():
        raise CannotRun(f"technology {tech_file} does not exist")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise CannotRun(f"technology {tech_file} cannot be read: {error}")
    element = tree.find("./reader-options/lefdef/layer-map")
    if element is None or not element.text:
        raise CannotRun(f"technology {tech_file} has no LEF/DEF layer map")
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", element.text)
    if not entries:
        raise CannotRun(f"the layer map of {tech_file} is not parsed")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.foreign = None
        self.pins = {}
        self.uses = {}
        self.obstructions = {}


def read_lef(lef_file, cell):
    """The macro's outline, pins and obstructions. Every line must be understood."""
    path = Path(lef_file)
    if not path.is_file():
        raise CannotRun(f"LEF {lef_file} does not exist")
    macros = {}
    context = ["top"]
    macro = pin = None
    layer = None
    number = 0

    def unparsed(why="is not parsed"):
        raise CannotRun(f"{lef_file} line {number} {why}: '{text}'")

    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.replace(";", " ; ").split()
        here = context[-1]
        keyword = words[0]

        if here == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and words[-1] == ";":
                continue
            if text == "UNITS":
                context.append("units")
            elif keyword == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], Macro(words[1]))
                context.append("macro")
            elif text == "END LIBRARY":
                context.append("end")
            else:
                unparsed()
        elif here == "units":
            if text == "END UNITS":
                context.pop()
            elif not re.fullmatch(r"[A-Z]+ [A-Z]+ [\d.]+ ;", " ".join(words)):
                unparsed()
        elif here == "macro":
            if keyword in ("CLASS", "SYMMETRY", "SITE", "PROPERTY") and words[-1] == ";":
                continue
            if keyword == "FOREIGN" and words[-1] == ";":
                macro.foreign = words[1:-1]
            elif keyword == "ORIGIN" and len(words) == 4:
                macro.origin = (float(words[1]), float(words[2]))
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1].replace("\\", "")
                macro.pins.setdefault(pin, [])
                context.append("pin")
            elif text == "OBS":
                layer = None
                context.append("obs")
            elif keyword == "END" and len(words) == 2 and words[1] == macro.name:
                context.pop()
            else:
                unparsed()
        elif here == "pin":
            if keyword in ("DIRECTION", "SHAPE", "TAPERRULE") or keyword.startswith("ANTENNA"):
                if words[-1] != ";":
                    unparsed()
            elif keyword == "USE" and len(words) == 3:
                macro.uses[pin] = words[1]
            elif text == "PORT":
                layer = None
                context.append("port")
            elif keyword == "END" and len(words) == 2 and words[1].replace("\\", "") == pin:
                context.pop()
            else:
                unparsed()
        elif here in ("port", "obs"):
            if keyword == "LAYER":
                if len(words) != 3:
                    unparsed("gives a layer rule that is not handled")
                layer = words[1]
            elif keyword == "CLASS" and here == "port" and words[-1] == ";":
                continue
            elif keyword == "RECT":
                numbers = [word for word in words[1:-1] if word != "MASK"]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                if layer is None or len(numbers) != 4 or words[-1] != ";":
                    unparsed()
                try:
                    x1, y1, x2, y2 = (float(value) for value in numbers)
                except ValueError:
                    unparsed()
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if here == "port":
                    macro.pins[pin].append((layer, box))
                else:
                    macro.obstructions.setdefault(layer, []).append(box)
            elif text == "END":
                context.pop()
            else:
                unparsed("is a shape that is not handled")
        else:
            unparsed("follows END LIBRARY")

    if context[-1] not in ("top", "end"):
        raise CannotRun(f"{lef_file} ends inside a {context[-1]} section")
    if cell not in macros:
        raise CannotRun(f"{lef_file} has no macro {cell} (it has {', '.join(sorted(macros)) or 'none'})")
    macro = macros[cell]
    if macro.size is None:
        raise CannotRun(f"{lef_file}: macro {cell} has no SIZE")
    if macro.foreign is not None:
        if macro.foreign[0] != cell:
            raise CannotRun(f"{lef_file}: macro {cell} names the foreign cell {macro.foreign[0]}")
        if len(macro.foreign) > 1 and [float(value) for value in macro.foreign[1:3]] != [0.0, 0.0]:
            raise CannotRun(f"{lef_file}: a FOREIGN offset of {' '.join(macro.foreign[1:])} is not handled")
    if not macro.pins:
        raise CannotRun(f"{lef_file}: macro {cell} has no pins")
    for name, shapes in macro.pins.items():
        if not shapes:
            raise CannotRun(f"{lef_file}: pin {name} has no port shape")
    return macro


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
def boxes_of_shape(shape, what):
    """The rectangle of a shape, or a miss for any other shape."""
    polygon = shape.polygon
    if polygon is None or not polygon.is_box():
        miss(f"{what}: a shape at {shape.bbox()} is not a rectangle")
        return []
    return [polygon.bbox()]


def boxes_of(shapes, what):
    return [box for shape in shapes.each() if not shape.is_text() for box in boxes_of_shape(shape, what)]


def texts_of(shapes):
    return [(shape.text_string, db.Point(shape.text.x, shape.text.y)) for shape in shapes.each() if shape.is_text()]


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def check(args):
    if db is None:
        raise CannotRun(f"the klayout module is not available to {sys.executable}")
    layers = layer_map(args.tech)
    metals = sorted((name for name in layers if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    for needed in [f"{metal}.PIN" for metal in metals] + [f"{metal}.LABEL" for metal in metals] + [args.outline_layer]:
        if needed not in layers:
            raise CannotRun(f"the layer map of {args.tech} has no {needed}")
    if args.north_band and args.north_band not in metals:
        raise CannotRun(f"north band layer {args.north_band} is not a metal of the layer map")

    macro = read_lef(args.lef, args.cell)

    if not Path(args.gds).is_file():
        raise CannotRun(f"GDS {args.gds} does not exist")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CannotRun(f"GDS {args.gds} cannot be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        raise CannotRun(f"GDS {args.gds} has top cells {tops}, expected only {args.cell}")
    top = layout.cell(args.cell)
    dbu = layout.dbu

    def to_dbu(box):
        return db.Box(*(round(value / dbu) for value in box))

    def um(box):
        return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"

    def index(name):
        return layout.find_layer(*layers[name])

    say(f"LEF {args.lef}, macro {args.cell}: {len(macro.pins)} pins, obstructions on {' '.join(sorted(macro.obstructions))}")
    say(f"GDS {args.gds}, cell {args.cell}, database unit {dbu} um")

    # Outline
    width, height = macro.size
    lef_outline = to_dbu((-macro.origin[0], -macro.origin[1], width - macro.origin[0], height - macro.origin[1]))
    outline_index = index(args.outline_layer)
    outlines = boxes_of(top.shapes(outline_index), args.outline_layer) if outline_index is not None else []
    if len(outlines) != 1:
        raise CannotRun(f"cell {args.cell} has {len(outlines)} outline shapes on {args.outline_layer} "
                        f"{layers[args.outline_layer]}, expected one")
    outline = outlines[0]
    say(f"outline: LEF {um(lef_outline)}, GDS {um(outline)} um")
    if outline != lef_outline:
        miss(f"outline: the LEF gives {um(lef_outline)}, the GDS {um(outline)} um")
    if not top.bbox().inside(outline):
        miss(f"the GDS cell reaches {um(top.bbox())}, beyond its outline {um(outline)} um")

    def edges(box):
        touched = []
        for edge, (inner, outer) in zip(EDGES, ((box.left, outline.left), (box.bottom, outline.bottom),
                                                (box.right, outline.right), (box.top, outline.top))):
            if inner == outer:
                touched.append(edge)
        return touched

    # GDS pins: pin shapes named by the label inside them. The DEF reader
    # labels one shape of a pin with several (the supply straps), and puts
    # the shape's net in property 1. An unlabelled shape takes the pin of a
    # labelled one on the same net, whose name may differ from the pin's.
    gds_pins = {}
    labelled = set()
    free_labels = []
    unlabelled = []
    net_pins = {}
    for metal in metals:
        pin_index, label_index = index(f"{metal}.PIN"), index(f"{metal}.LABEL")
        labels = []
        for layer_index in (pin_index, label_index):
            if layer_index is not None:
                labels += texts_of(top.shapes(layer_index))
        used = set()
        if pin_index is None:
            shapes = []
        else:
            shapes = [(box, shape.property(1)) for shape in top.shapes(pin_index).each() if not shape.is_text()
                      for box in boxes_of_shape(shape, f"{metal} pin")]
        for box, net in shapes:
            inside = [(text, position) for text, position in labels if box.contains(position)]
            used |= {(text, position.x, position.y) for text, position in inside}
            names = {text.replace("\\", "") for text, _ in inside}
            if len(names) > 1:
                miss(f"GDS {metal} pin shape {um(box)} carries {len(names)} labels ({', '.join(sorted(names))})")
                continue
            if not names:
                unlabelled.append((metal, box, net))
                continue
            name = names.pop()
            labelled.add(name)
            if net is not None:
                net_pins.setdefault(net, set()).add(name)
            gds_pins.setdefault(name, set()).add((metal, (box.left, box.bottom, box.right, box.top)))
        free_labels += [(metal, text) for text, position in labels if (text, position.x, position.y) not in used]
    for metal, box, net in unlabelled:
        if len(net_pins.get(net, ())) != 1:
            miss(f"GDS {metal} pin shape {um(box)} has no label, and its net {net} names no single labelled pin")
            continue
        name = next(iter(net_pins[net]))
        gds_pins.setdefault(name, set()).add((metal, (box.left, box.bottom, box.right, box.top)))
    say(f"GDS pin shapes: {sum(len(shapes) for shapes in gds_pins.values())} for {len(gds_pins)} pins, "
        f"{len(unlabelled)} of them unlabelled and named by their net")

    # Pins, shape by shape
    counts = {}
    for name in sorted(macro.pins):
        supply = macro.uses.get(name) in SUPPLY
        lef_shapes = set()
        for layer, box in macro.pins[name]:
            if layer not in metals:
                miss(f"pin {name}: LEF layer {layer} is not a metal of the layer map")
                continue
            lef_box = to_dbu(box)
            lef_shapes.add((layer, (lef_box.left, lef_box.bottom, lef_box.right, lef_box.top)))
        gds_shapes = gds_pins.get(name, set())
        for layer, box in sorted(lef_shapes - gds_shapes):
            miss(f"pin {name}: {layer} {um(db.Box(*box))} in the LEF has no GDS pin shape")
        for layer, box in sorted(gds_shapes - lef_shapes):
            miss(f"pin {name}: {layer} {um(db.Box(*box))} in the GDS is not in the LEF")

        for source, shapes in (("LEF", lef_shapes), ("GDS", gds_shapes)):
            sides = sorted({edge for _, box in shapes for edge in edges(db.Box(*box))})
            if shapes and not sides and not supply:
                miss(f"pin {name}: lies on no edge in the {source}")
        sides = sorted({edge for _, box in lef_shapes for edge in edges(db.Box(*box))})
        layers_used = sorted({layer for layer, _ in lef_shapes})
        key = ("supply" if supply else "signal", "/".join(sides) or "inside", "/".join(layers_used))
        counts[key] = counts.get(key, 0) + 1
        for layer, box in sorted(lef_shapes):
            say(f"pin {name} {layer} {um(db.Box(*box))} {'/'.join(edges(db.Box(*box))) or 'inside'}")
    for name in sorted(set(gds_pins) - set(macro.pins)):
        miss(f"GDS pin {name} is not in the LEF")
    for name in sorted(set(macro.pins) - labelled):
        miss(f"pin {name} has no label on a GDS pin shape")
    for metal, text in sorted(set(free_labels)):
        if text.replace("\\", "") in macro.pins and macro.uses.get(text.replace("\\", "")) not in SUPPLY:
            miss(f"GDS {metal} label {text} lies on no pin shape")
    for (kind, sides, layers_used), count in sorted(counts.items()):
        say(f"pins by edge: {count} {kind} pins on {sides} ({layers_used})")

    # Every GDS metal shape lies under a LEF obstruction or pin of its layer
    for metal in metals:
        shape_index = index(metal)
        if shape_index is None:
            continue
        drawn = db.Region(top.begin_shapes_rec(shape_index))
        if drawn.is_empty():
            continue
        cover = db.Region()
        for box in macro.obstructions.get(metal, []):
            cover.insert(to_dbu(box))
        for shapes in macro.pins.values():
            for layer, box in shapes:
                if layer == metal:
                    cover.insert(to_dbu(box))
        outside = (drawn - cover).merged()
        if not outside.is_empty():
            miss(f"GDS {metal}: {outside.count()} shapes outside the LEF's obstructions and pins, "
                 f"first at {um(next(iter(outside.each())).bbox())} um")
    # Implant and threshold layers are the LEF's own and are not drawn in the GDS
    unknown = sorted(set(macro.obstructions) - set(layers))
    for layer in unknown:
        if re.fullmatch(r"[MV]\d+", layer):
            miss(f"LEF obstruction on layer {layer}, which the layer map does not know")
    if unknown:
        say(f"LEF obstructions on layers outside the layer map, not compared: {' '.join(unknown)}")

    # North band, open on its layer to the level above
    if args.north_band:
        band_layer = args.north_band
        band_bottom = outline.bottom + (2 * outline.height()) // 3
        band = db.Box(outline.left, band_bottom, outline.right, outline.top)
        tolerance = LEF_BAND_TOLERANCE_UM / dbu
        say(f"north band: {band_layer} above y {band_bottom * dbu:.3f} um")

        blocked = [box for box in macro.obstructions.get(band_layer, []) if box[3] / dbu > band_bottom + tolerance]
        for box in blocked[:5]:
            miss(f"{band_layer} obstruction in the north band of the LEF: {um(to_dbu(box))} um")
        if len(blocked) > 5:
            miss(f"{band_layer} obstruction in the north band of the LEF: {len(blocked) - 5} more")

        pins_in_band = db.Region()
        for name, shapes in macro.pins.items():
            for layer, box in shapes:
                if layer == band_layer and to_dbu(box).overlaps(band):
                    pins_in_band.insert(to_dbu(box))
                    say(f"north band: pin {name} on {band_layer} at {um(to_dbu(box))} um")
        drawn = db.Region(top.begin_shapes_rec(index(band_layer))) & db.Region(band)
        pin_index = index(f"{band_layer}.PIN")
        if pin_index is not None:
            pins_in_band += db.Region(top.shapes(pin_index)) & db.Region(band)
        intruders = (drawn - pins_in_band).merged()
        if not intruders.is_empty():
            miss(f"{band_layer} shapes in the north band of the GDS: {intruders.count()}, "
                 f"first at {um(next(iter(intruders.each())).bbox())} um")
        say(f"north band: {len(blocked)} LEF obstructions and {intruders.count()} GDS shapes on {band_layer} "
            f"besides {pins_in_band.count()} pin shapes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology whose LEF/DEF layer map wrote the GDS")
    parser.add_argument("--outline-layer", default="DIEAREA", help="layer map name of the cell outline")
    parser.add_argument("--north-band", metavar="LAYER", help="the layer that the north third must leave open")
    args = parser.parse_args()

    try:
        check(args)
    except CannotRun as error:
        miss(f"cannot run: {error}")
    if misses:
        print(f"{VERDICT} FAIL: {len(misses)} misses", flush=True)
        return 1
    print(f"{VERDICT} PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
