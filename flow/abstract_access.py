"""Open the pins of a LEF abstract to the router."""

import argparse
import re
import sys
from decimal import Decimal

import klayout.db as db


class AbstractError(Exception):
    pass


# Least spacing of each routing layer of the technology LEF, in microns
def layer_spacing(path):
    spacing = {}
    layer = None
    table = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, table = words[1], False
            elif layer is None:
                continue
            elif words == ["END", layer]:
                layer = None
            elif words[0] == "SPACING" and len(words) >= 2:
                value = Decimal(words[1])
                spacing[layer] = min(spacing.get(layer, value), value)
            elif words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH" and len(words) >= 3:
                value = Decimal(words[2].rstrip(";"))
                spacing[layer] = min(spacing.get(layer, value), value)
                table = False
    return spacing


# Lines of an abstract split at its obstructions, with the outline, the pin shapes and the obstructions
class Abstract:
    def __init__(self, path):
        with open(path) as lef:
            self.lines = lef.readlines()
        self.units = None
        self.macro = None
        self.outline = None
        self.pins = {}
        self.obstructions = {}
        self.obs_start = self.obs_end = None
        self.read(path)

    def value(self, text):
        scaled = Decimal(text) * self.units
        if scaled != scaled.to_integral_value():
            raise AbstractError(f"{text} is off the database grid")
        return int(scaled)

    def box(self, words):
        if len(words) != 6 or words[5] != ";":
            raise AbstractError(f"unexpected rectangle: {' '.join(words)}")
        return db.Box(*(self.value(word) for word in words[1:5]))

    def read(self, path):
        block = None
        layer = None
        for index, line in enumerate(self.lines):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{index + 1}"
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = Decimal(words[2])
            elif words[0] == "MACRO":
                if self.macro is not None:
                    raise AbstractError(f"{where}: a second macro, {words[1]}")
                self.macro = words[1]
            elif words[0] == "SIZE":
                self.outline = db.Box(0, 0, self.value(words[1]), self.value(words[3]))
            elif words[0] == "PORT":
                block = "PORT"
            elif words[0] == "OBS":
                block = "OBS"
                self.obs_start = index
            elif words == ["END"] and block is not None:
                if block == "OBS":
                    self.obs_end = index
                block, layer = None, None
            elif block is not None and words[0] == "LAYER":
                layer = words[1]
            elif block is not None and words[0] == "RECT":
                shapes = self.pins if block == "PORT" else self.obstructions
                shapes.setdefault(layer, db.Region()).insert(self.box(words))
            elif block is not None:
                raise AbstractError(f"{where}: unexpected {words[0]} in {block}")
        if self.macro is None or self.outline is None or self.obs_end is None:
            raise AbstractError(f"{path}: no macro with a size and obstructions")

    # Everything from the macro to its obstructions: the outline and the pins
    def pin_text(self):
        first = next(index for index, line in enumerate(self.lines) if line.startswith("MACRO"))
        return self.lines[first:self.obs_start]


def microns(value):
    text = f"{Decimal(value) / 1000:f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


# Rectangles of a region, ordered from the bottom left
def rectangles(region):
    pieces = region.merged().decompose_convex_to_region(db.Polygon.PO_horizontal)
    boxes = []
    for polygon in pieces.each():
        if not polygon.is_box():
            raise AbstractError(f"a piece of the obstructions is not a rectangle: {polygon}")
        boxes.append(polygon.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left, box.top, box.right))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF, for the spacing of each layer")
    parser.add_argument("--abstract", required=True, help="abstract with every used layer blocked")
    parser.add_argument("--shapes", help="abstract of the same layout that holds its real shapes")
    parser.add_argument("--shape-layers", default="", help="layers blocked by their real shapes only")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spacing = layer_spacing(args.tech)
    abstract = Abstract(args.abstract)
    shape_layers = args.shape_layers.split()
    print(f"access: {abstract.macro}, {sum(region.count() for region in abstract.pins.values())} pin shapes on "
          f"{' '.join(sorted(abstract.pins))}")

    # Take the real shapes from the second abstract, which must carry the same pins
    shapes = None
    if shape_layers:
        if not args.shapes:
            raise AbstractError("--shape-layers needs --shapes")
        shapes = Abstract(args.shapes)
        if shapes.pin_text() != abstract.pin_text():
            raise AbstractError(f"{args.shapes} does not carry the pins of {args.abstract}")

    # Cut each pin shape out of a blocked layer with a clearance of the layer's spacing, within the outline.
    # On a layer of real shapes only the shapes that are not pins stay.
    outline = db.Region(abstract.outline)
    obstructions = {}
    for layer, region in abstract.obstructions.items():
        pins = abstract.pins.get(layer, db.Region())
        if layer in shape_layers:
            obstructions[layer] = shapes.obstructions.get(layer, db.Region()) - pins
            kept = "real shapes"
        elif pins.is_empty():
            obstructions[layer] = region
            kept = "kept"
        else:
            if layer not in spacing:
                raise AbstractError(f"the technology gives no spacing for {layer}")
            clearance = abstract.value(spacing[layer])
            obstructions[layer] = region - (pins.sized(clearance) & outline)
            kept = f"pins cut out with {microns(clearance)} um around them"
        before, after = region.merged().area(), obstructions[layer].merged().area()
        print(f"access: {layer}: {before / 1e6:.3f} um2 blocked, {after / 1e6:.3f} after, {kept}")
    missing = [layer for layer in shape_layers if layer not in abstract.obstructions]
    if missing:
        raise AbstractError(f"no obstruction on {' '.join(missing)} to replace with real shapes")

    # Write the abstract as it was with the new obstructions
    text = abstract.lines[:abstract.obs_start + 1]
    for layer, region in obstructions.items():
        boxes = rectangles(region)
        if not boxes:
            continue
        text.append(f"    LAYER {layer} ;\n")
        for box in boxes:
            corners = " ".join(microns(value) for value in (box.left, box.bottom, box.right, box.top))
            text.append(f"     RECT  {corners} ;\n")
    text += abstract.lines[abstract.obs_end:]
    with open(args.out, "w") as lef:
        lef.writelines(text)
    print(f"access: {args.out}")


if __name__ == "__main__":
    try:
        main()
    except AbstractError as error:
        print(f"access: {error}")
        sys.exit(1)
