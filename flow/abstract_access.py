"""Open the pins of a LEF abstract to the router."""

import argparse
import math
import sys
from decimal import Decimal

import klayout.db as db


class AbstractError(Exception):
    pass


# Words of LEF text, a quoted string as one word
def lef_words(text):
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
        elif character == "#":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
        elif character == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise AbstractError("a quoted string does not end")
            yield text[position:end + 1]
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace() and text[end] not in '#"':
                end += 1
            word = text[position:end]
            if len(word) > 1 and word.endswith(";"):
                yield word[:-1]
                word = ";"
            yield word
            position = end


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise AbstractError(f"a statement without a semicolon: {' '.join(statement[:6])}")


# Words up to END NAME
def block(words, name):
    found = []
    for word in words:
        if word == "END":
            following = next(words, None)
            if following == name:
                return found
            found += [word, following]
        else:
            found.append(word)
    raise AbstractError(f"{name} does not end")


class LayerRules:
    """Spacing rules of one routing layer, in microns"""

    def __init__(self, name):
        self.name = name
        self.spacing = []
        self.table = None
        self.end_of_line = []
        self.keepout = []

    def read(self, words):
        if words[0] == "SPACING":
            if len(words) == 2:
                self.spacing.append((Decimal(0), Decimal(words[1])))
            elif len(words) == 5 and words[2] == "RANGE":
                # Lower width only, which asks at least as much as the range
                self.spacing.append((Decimal(words[3]), Decimal(words[1])))
            else:
                raise AbstractError(f"{self.name}: unknown spacing rule: {' '.join(words)}")
        elif words[0] == "SPACINGTABLE":
            if words[1:2] != ["PARALLELRUNLENGTH"] or "WIDTH" not in words:
                raise AbstractError(f"{self.name}: unknown spacing table: {' '.join(words[:4])}")
            first = words.index("WIDTH")
            lengths = [Decimal(word) for word in words[2:first]]
            rows = []
            for start in range(first, len(words), len(lengths) + 2):
                row = words[start:start + len(lengths) + 2]
                if row[0] != "WIDTH" or len(row) != len(lengths) + 2:
                    raise AbstractError(f"{self.name}: spacing table row {' '.join(row)} does not fit")
                rows.append((Decimal(row[1]), [Decimal(word) for word in row[2:]]))
            self.table = (lengths, rows)
        elif words[0] == "PROPERTY" and len(words) == 3 and words[2].startswith('"'):
            for rule in statements(lef_words(words[2].strip('"'))):
                self.read_property(words[1], rule)

    def read_property(self, name, words):
        if name == "LEF58_SPACING":
            if "ENDOFLINE" not in words:
                raise AbstractError(f"{self.name}: unknown LEF58_SPACING rule: {' '.join(words)}")
            # End-to-end spacing is left out, because the obstruction faces a pin's end with a wall
            end = words.index("ENDOFLINE")
            self.end_of_line.append((Decimal(words[end + 1]), Decimal(words[1])))
        elif name == "LEF58_EOLKEEPOUT":
            extension = words.index("EXTENSION")
            side, forward = (Decimal(word) for word in words[extension + 2:extension + 4])
            self.keepout.append((Decimal(words[1]), side, forward, "CORNERONLY" in words))
        elif name == "LEF58_CORNERSPACING":
            # Corner spacing holds only between shapes that do not run alongside each other, and the
            # obstruction left around an opened pin runs alongside it on every side
            pass
        elif "SPACING" in name or "KEEPOUT" in name:
            raise AbstractError(f"{self.name}: unknown spacing property {name}")

    # Spacing between two shapes, the wider of them this wide, that run alongside each other this long
    def between(self, width, length):
        asked = [spacing for least, spacing in self.spacing if width >= least]
        if self.table:
            lengths, rows = self.table
            row = [spacings for least, spacings in rows if width >= least]
            if row:
                column = max([index for index, least in enumerate(lengths) if length >= least] or [0])
                asked.append(row[-1][column])
        if not asked:
            raise AbstractError(f"the technology gives no spacing for {self.name}")
        return max(asked)

    # Widths from which the wider shape asks more spacing
    def widths(self):
        found = {least for least, spacing in self.spacing if least > 0}
        if self.table:
            found |= {least for least, spacings in self.table[1] if least > 0}
        return sorted(found)


# Spacing rules of every routing layer of the technology LEF
def technology_rules(path):
    with open(path) as lef:
        words = lef_words(lef.read())
    rules = {}
    for word in words:
        if word in ("PROPERTYDEFINITIONS", "UNITS"):
            block(words, word)
        elif word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = next(words)
            layer = list(statements(block(words, name)))
            if word == "LAYER" and ["TYPE", "ROUTING"] in layer:
                rules[name] = LayerRules(name)
                for statement in layer:
                    if statement:
                        rules[name].read(statement)
        elif word == "END":
            break
        else:
            while word != ";":
                word = next(words)
    return rules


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

    # Spacing rounded up to the database grid
    def clearance(self, spacing):
        return math.ceil(spacing * self.units)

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
                shapes.setdefault(layer, []).append(self.box(words))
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


# Part of a region at least this wide both ways. The region is doubled first, so that half of an odd
# width is a whole number.
def wide_part(region, width):
    double = db.ICplxTrans(2.0, 0, False, 0, 0)
    opened = region.transformed(double).sized(-(width - 1)).sized(width - 1)
    return opened.transformed(double.inverted())


# Sides of a pin in the order left, bottom, right, top
def side_length(box, side):
    return box.height() if side in (0, 2) else box.width()


def grown(box, clearance):
    return db.Box(box.left - clearance[0], box.bottom - clearance[1], box.right + clearance[2], box.top + clearance[3])


class Opening:
    """Clearance around each pin of a layer, raised until every obstruction beside it is far enough away"""

    def __init__(self, abstract, rules, pins, blocked):
        self.abstract = abstract
        self.rules = rules
        self.pins = pins
        self.blocked = blocked
        self.sides = {}
        for index, box in enumerate(pins):
            self.sides.setdefault(("x", box.left), []).append((box.bottom, box.top, index, 0))
            self.sides.setdefault(("x", box.right), []).append((box.bottom, box.top, index, 2))
            self.sides.setdefault(("y", box.bottom), []).append((box.left, box.right, index, 1))
            self.sides.setdefault(("y", box.top), []).append((box.left, box.right, index, 3))
        self.clearances = [self.least(box) for box in pins]
        self.rounds = 0

    def asked(self, width, length):
        units = self.abstract.units
        return self.abstract.clearance(self.rules.between(Decimal(width) / units, Decimal(length) / units))

    # Clearance of each side beside an obstruction no wider than the pin. An end of line keeps its own
    # spacing, and the sides beside it keep the keepout's extension, so that no obstruction corner lies in
    # the keepout of the pin, nor a pin corner in that of a narrow obstruction between two pins.
    def least(self, box):
        width = min(box.width(), box.height())
        units = self.abstract.units
        clearance = [self.asked(width, side_length(box, side)) for side in range(4)]
        for side in range(4):
            length = Decimal(side_length(box, side)) / units
            for eol_width, space in self.rules.end_of_line:
                if length < eol_width:
                    clearance[side] = max(clearance[side], self.abstract.clearance(space))
            for eol_width, extension, forward, corner_only in self.rules.keepout:
                if length < eol_width:
                    for beside in ((side + 1) % 4, (side + 3) % 4):
                        clearance[beside] = max(clearance[beside], self.abstract.clearance(extension))
                    if not corner_only:
                        clearance[side] = max(clearance[side], self.abstract.clearance(forward))
        return clearance

    def cut(self):
        opened = db.Region([grown(box, clearance) for box, clearance in zip(self.pins, self.clearances)])
        return opened & db.Region(self.abstract.outline)

    def obstruction(self):
        return self.blocked - self.cut()

    # Pin and side of an edge taken from a pin
    def side_of(self, edge):
        if edge.p1.x == edge.p2.x:
            key, low, high = ("x", edge.p1.x), min(edge.p1.y, edge.p2.y), max(edge.p1.y, edge.p2.y)
        else:
            key, low, high = ("y", edge.p1.y), min(edge.p1.x, edge.p2.x), max(edge.p1.x, edge.p2.x)
        for bottom, top, index, side in self.sides.get(key, ()):
            if bottom <= low and high <= top:
                return index, side
        raise AbstractError(f"edge {edge} lies on no pin side")

    # Raise each side that wide obstruction comes too close to, until none does
    def settle(self):
        widths = [self.abstract.clearance(width) for width in self.rules.widths()]
        longest = max(max(box.width(), box.height()) for box in self.pins)
        while True:
            self.rounds += 1
            obstruction = self.obstruction()
            raised = 0
            for width in widths:
                narrow = [index for index, box in enumerate(self.pins) if min(box.width(), box.height()) < width]
                if not narrow:
                    continue
                wide = wide_part(obstruction, width)
                reach = self.asked(width, longest)
                pins = db.Region([self.pins[index] for index in narrow])
                pairs = pins.separation_check(wide, reach, False, db.Metrics.Euclidian, None, None, None, False)
                for pair in pairs.each():
                    index, side = self.side_of(pair.first)
                    asked = self.asked(width, side_length(self.pins[index], side))
                    if pair.distance() < asked and self.clearances[index][side] < asked:
                        self.clearances[index][side] = asked
                        raised += 1
            if not raised:
                return obstruction
            if self.rounds > 10:
                raise AbstractError("the clearances do not settle")

    # Clearances of the sides that face into the outline
    def summary(self):
        outline = self.abstract.outline
        edges = (outline.left, outline.bottom, outline.right, outline.top)
        values = [value for box, clearance in zip(self.pins, self.clearances)
                  for side, value in enumerate(clearance)
                  if (box.left, box.bottom, box.right, box.top)[side] != edges[side]]
        widest = max(values)
        rounds = f"{self.rounds} round{'s' if self.rounds > 1 else ''}"
        return (f"pins cut out with {microns(min(values))} to {microns(widest)} um around them, "
                f"{microns(widest)} on {values.count(widest)} of {len(values)} sides, {rounds}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF, for the spacing rules of each layer")
    parser.add_argument("--abstract", required=True, help="abstract with every used layer blocked")
    parser.add_argument("--shapes", help="abstract of the same layout that holds its real shapes")
    parser.add_argument("--shape-layers", default="", help="layers blocked by their real shapes only")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = technology_rules(args.tech)
    abstract = Abstract(args.abstract)
    shape_layers = args.shape_layers.split()
    print(f"access: {abstract.macro}, {sum(len(boxes) for boxes in abstract.pins.values())} pin shapes on "
          f"{' '.join(sorted(abstract.pins))}")

    # Take the real shapes from the second abstract, which must carry the same pins
    shapes = None
    if shape_layers:
        if not args.shapes:
            raise AbstractError("--shape-layers needs --shapes")
        shapes = Abstract(args.shapes)
        if shapes.pin_text() != abstract.pin_text():
            raise AbstractError(f"{args.shapes} does not carry the pins of {args.abstract}")

    # Cut each pin shape out of a blocked layer, within the outline, with the clearance that the kit asks
    # between the pin and the obstruction left beside it. On a layer of real shapes only the shapes that
    # are not pins stay.
    obstructions = {}
    for layer, boxes in abstract.obstructions.items():
        region = db.Region(boxes)
        pins = abstract.pins.get(layer, [])
        if layer in shape_layers:
            obstructions[layer] = db.Region(shapes.obstructions.get(layer, [])) - db.Region(pins)
            kept = "real shapes"
        elif not pins:
            obstructions[layer] = region
            kept = "kept"
        else:
            if layer not in rules:
                raise AbstractError(f"the technology gives no spacing rules for {layer}")
            opening = Opening(abstract, rules[layer], pins, region)
            obstructions[layer] = opening.settle()
            kept = opening.summary()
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
