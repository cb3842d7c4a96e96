#!/usr/bin/env python3
# Reachable pins of a LEF abstract

import argparse
import math
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation

import klayout.db as db

LIMIT = 20
GRID = 10000


class LefError(Exception):
    pass


# Words of the file with their line numbers, comments left out
def words(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for word in line.split("#", 1)[0].split():
                yield number, word


# Statements, read as the enclosing block expects them. END closes a port or the obstructions alone and
# anything else with a name, MACRO and PIN take a name, and every other statement ends with a semicolon.
class Statements:
    def __init__(self, path):
        self.words = words(path)

    def next(self, where):
        first = next(self.words, None)
        if first is None:
            return None, None
        number, word = first
        statement = [word]
        if word in ("UNITS", "PORT", "OBS") or (word == "END" and where in ("PORT", "OBS")):
            return number, statement
        if word in ("END", "MACRO", "PIN"):
            following = next(self.words, None)
            if following is None:
                raise LefError(f"line {number}: {word} without a name")
            return number, statement + [following[1]]
        while statement[-1] != ";":
            following = next(self.words, None)
            if following is None:
                raise LefError(f"line {number}: statement without an end: {' '.join(statement[:6])}")
            statement.append(following[1])
        return number, statement


def coordinate(text, units, number):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise LefError(f"line {number}: {text} is not a number")
    if value != value.to_integral_value():
        raise LefError(f"line {number}: {text} is off the database grid")
    return int(value)


def rectangle(words, units, number):
    values = words[1:-1]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if len(values) != 4 or words[-1] != ";":
        raise LefError(f"line {number}: RECT takes four coordinates")
    x1, y1, x2, y2 = (coordinate(value, units, number) for value in values)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# Macros with their pins and obstructions, {macro: {"pins": [(pin, layer, box, line)], "obs": {layer: [box]}}},
# and the database units
def read_lef(path):
    macros = {}
    units = None
    context = []
    macro = pin = layer = None
    ended = False
    header = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
    macro_statements = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE"}
    pin_statements = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "TAPERRULE"}
    reader = Statements(path)
    while True:
        where = context[-1] if context else "LIBRARY"
        number, words = reader.next(where)
        if words is None:
            break
        keyword = words[0]
        if ended:
            raise LefError(f"line {number}: {keyword} after END LIBRARY")

        # Library level
        if where == "LIBRARY":
            if keyword in header:
                continue
            if keyword == "UNITS":
                context.append("UNITS")
            elif keyword == "MACRO":
                macro = words[1]
                if macro in macros:
                    raise LefError(f"line {number}: macro {macro} is defined twice")
                macros[macro] = {"pins": [], "obs": defaultdict(list), "size": None}
                context.append("MACRO")
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                raise LefError(f"line {number}: unexpected {keyword} in the library")

        elif where == "UNITS":
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = Decimal(words[2])
            elif words == ["END", "UNITS"]:
                context.pop()
            else:
                raise LefError(f"line {number}: unexpected {keyword} in UNITS")

        # Macro level
        elif where == "MACRO":
            if units is None:
                raise LefError(f"line {number}: macro {macro} comes before the database units")
            if keyword in macro_statements:
                if keyword == "SIZE":
                    macros[macro]["size"] = (words[1], words[3])
            elif keyword == "PIN":
                pin = words[1]
                context.append("PIN")
                macros[macro]["pins"].append((pin, None, None, number))
            elif keyword == "OBS":
                layer = None
                context.append("OBS")
            elif words == ["END", macro]:
                context.pop()
            else:
                raise LefError(f"line {number}: unexpected {keyword} in macro {macro}")

        elif where == "PIN":
            if keyword in pin_statements or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT":
                layer = None
                context.append("PORT")
            elif words == ["END", pin]:
                context.pop()
            else:
                raise LefError(f"line {number}: unexpected {keyword} in pin {pin}")

        # Pin shapes and obstructions, rectangles only
        elif where in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
                if words[2:] != [";"]:
                    raise LefError(f"line {number}: unexpected LAYER options {' '.join(words[2:])}")
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"line {number}: RECT before any LAYER")
                box = rectangle(words, units, number)
                if where == "PORT":
                    macros[macro]["pins"].append((pin, layer, box, number))
                else:
                    macros[macro]["obs"][layer].append(box)
            elif words == ["END"]:
                context.pop()
            elif keyword == "CLASS" and where == "PORT":
                continue
            else:
                raise LefError(f"line {number}: unexpected {keyword} in {'pin ' + pin if where == 'PORT' else 'OBS'}")

        else:
            raise LefError(f"line {number}: unexpected {keyword}")

    if context:
        raise LefError(f"the file ends inside {context[-1]}")
    if not ended:
        raise LefError("the file has no END LIBRARY")
    return macros, units


# Lines of each macro from its name up to its obstructions, which hold its outline and its pins
def pin_sections(path):
    sections, macro = {}, None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                sections[macro] = []
            if macro is None:
                continue
            if words in (["OBS"], ["END", macro]):
                macro = None
                continue
            sections[macro].append(line)
    return sections


def first_difference(lines, reference):
    for number, (line, other) in enumerate(zip(lines, reference), 1):
        if line != other:
            return number, line.strip(), other.strip()
    return len(reference) + 1, "more lines" if len(lines) > len(reference) else "fewer lines", ""


# Obstructions of one layer, binned on a coarse grid
def bins(boxes):
    grid = defaultdict(list)
    for box in boxes:
        for i in range(box[0] // GRID, box[2] // GRID + 1):
            for j in range(box[1] // GRID, box[3] // GRID + 1):
                grid[i, j].append(box)
    return grid


def overlaps(box, grid):
    for i in range(box[0] // GRID, box[2] // GRID + 1):
        for j in range(box[1] // GRID, box[3] // GRID + 1):
            for other in grid.get((i, j), ()):
                if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                    return True
    return False


# Words of the technology LEF with their line numbers, a quoted string as one word
def tech_words(path):
    with open(path) as lef:
        text = lef.read()
    number, position = 1, 0
    while position < len(text):
        character = text[position]
        if character == "\n":
            number += 1
            position += 1
        elif character.isspace():
            position += 1
        elif character == "#":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
        elif character == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise LefError(f"line {number}: a quoted string does not end")
            yield number, text[position:end + 1]
            number += text.count("\n", position, end)
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace() and text[end] not in '#"':
                end += 1
            word = text[position:end]
            if len(word) > 1 and word.endswith(";"):
                yield number, word[:-1]
                word = ";"
            yield number, word
            position = end


def split_statements(items):
    statement = []
    for number, word in items:
        statement.append((number, word))
        if word == ";":
            yield statement[0][0], [word for _, word in statement[:-1]]
            statement = []
    if statement:
        raise LefError(f"line {statement[0][0]}: statement without an end")


def property_statements(number, text):
    items = [(number, word) for part in text.strip('"').split()
             for word in ([part[:-1], ";"] if len(part) > 1 and part.endswith(";") else [part])]
    return split_statements(items)


def decimals(words, number):
    try:
        return [Decimal(word) for word in words]
    except InvalidOperation:
        raise LefError(f"line {number}: a number is expected in {' '.join(words)}")


class Rules:
    """Spacing rules of a routing layer, in microns"""

    def __init__(self, name):
        self.name = name
        self.spacing = []
        self.table = None
        self.end_of_line = []
        self.keepout = []
        self.corner = []

    def statement(self, number, words):
        if words[0] == "SPACING":
            if len(words) == 2:
                self.spacing.append((Decimal(0), decimals(words[1:], number)[0]))
            elif len(words) == 5 and words[2] == "RANGE":
                # A range counts from its lower width up, which is stricter than the rule
                spacing, least, _ = decimals(words[1:2] + words[3:], number)
                self.spacing.append((least, spacing))
            else:
                raise LefError(f"line {number}: {self.name}: unknown spacing rule {' '.join(words)}")
        elif words[0] == "SPACINGTABLE":
            if words[1:2] != ["PARALLELRUNLENGTH"] or "WIDTH" not in words:
                raise LefError(f"line {number}: {self.name}: unknown spacing table {' '.join(words[:3])}")
            first = words.index("WIDTH")
            lengths = decimals(words[2:first], number)
            rows = []
            for start in range(first, len(words), len(lengths) + 2):
                row = words[start:start + len(lengths) + 2]
                if row[0] != "WIDTH" or len(row) != len(lengths) + 2:
                    raise LefError(f"line {number}: {self.name}: spacing table row {' '.join(row)} does not fit")
                values = decimals(row[1:], number)
                rows.append((values[0], values[1:]))
            self.table = (lengths, rows)
        elif words[0] == "PROPERTY" and len(words) == 3 and words[2].startswith('"'):
            for inner_number, rule in property_statements(number, words[2]):
                self.lef58(inner_number, words[1], rule)

    def lef58(self, number, name, words):
        if name == "LEF58_SPACING":
            if "ENDOFLINE" not in words or "WITHIN" not in words:
                raise LefError(f"line {number}: {self.name}: unknown LEF58_SPACING rule {' '.join(words)}")
            end, within = words.index("ENDOFLINE"), words.index("WITHIN")
            space, width, reach = decimals([words[1], words[end + 1], words[within + 1]], number)
            ends = decimals([words[words.index("ENDTOEND") + 1]], number)[0] if "ENDTOEND" in words else space
            # PARALLELEDGE is left out, which checks every end of line
            self.end_of_line.append((width, space, reach, ends))
        elif name == "LEF58_EOLKEEPOUT":
            if "EXTENSION" not in words:
                raise LefError(f"line {number}: {self.name}: unknown LEF58_EOLKEEPOUT rule {' '.join(words)}")
            extension = words.index("EXTENSION")
            width, backward, side, forward = decimals([words[1]] + words[extension + 1:extension + 4], number)
            self.keepout.append((width, backward, side, forward, "CORNERONLY" in words))
        elif name == "LEF58_CORNERSPACING":
            if "CONVEXCORNER" not in words:
                raise LefError(f"line {number}: {self.name}: unknown LEF58_CORNERSPACING rule {' '.join(words)}")
            # Each WIDTH with its SPACING. CORNERONLY is left out, which checks more corners.
            for index, word in enumerate(words):
                if word == "WIDTH" and words[index + 2:index + 3] == ["SPACING"]:
                    self.corner.append(tuple(decimals([words[index + 1], words[index + 3]], number)))
        elif "SPACING" in name or "KEEPOUT" in name:
            raise LefError(f"line {number}: {self.name}: unknown spacing property {name}")

    # Spacing between two shapes, the wider of them this wide, that run alongside each other this long
    def between(self, width, length):
        asked = [spacing for least, spacing in self.spacing if width >= least]
        if self.table:
            lengths, rows = self.table
            row = [spacings for least, spacings in rows if width >= least]
            if row:
                column = max([index for index, least in enumerate(lengths) if length >= least] or [0])
                asked.append(row[-1][column])
        return max(asked or [Decimal(0)])

    def corner_spacing(self, width):
        return max([spacing for least, spacing in self.corner if width >= least] or [Decimal(0)])

    def widths(self):
        found = {least for least, spacing in self.spacing if least > 0}
        if self.table:
            found |= {least for least, spacings in self.table[1] if least > 0}
        return sorted(found)

    # Farthest that any rule of the layer reaches
    def reach(self):
        values = [spacing for least, spacing in self.spacing]
        if self.table:
            values += [spacing for least, spacings in self.table[1] for spacing in spacings]
        values += [max(space, reach, ends) for width, space, reach, ends in self.end_of_line]
        values += [max(backward, side, forward) for width, backward, side, forward, corner in self.keepout]
        values += [spacing for least, spacing in self.corner]
        return max(values or [Decimal(0)])


# Spacing rules of the routing layers and the clearance measure of a technology LEF
def read_rules(path):
    items = tech_words(path)
    rules, measure = {}, "EUCLIDEAN"
    for number, word in items:
        if word in ("PROPERTYDEFINITIONS", "UNITS", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = word if word in ("PROPERTYDEFINITIONS", "UNITS") else next(items)[1]
            body = []
            for item in items:
                if item[1] == "END":
                    following = next(items, (item[0], None))
                    if following[1] == name:
                        break
                    body += [item, following]
                else:
                    body.append(item)
            else:
                raise LefError(f"line {number}: {word} {name} does not end")
            layer = list(split_statements(body)) if word == "LAYER" else []
            if (any(words == ["TYPE", "ROUTING"] for _, words in layer)):
                rules[name] = Rules(name)
                for line, words in layer:
                    rules[name].statement(line, words)
        elif word == "END":
            break
        else:
            statement = [word]
            while statement[-1] != ";":
                following = next(items, None)
                if following is None:
                    raise LefError(f"line {number}: statement without an end")
                statement.append(following[1])
            if word == "CLEARANCEMEASURE":
                measure = statement[1]
    if not rules:
        raise LefError("no routing layer")
    return rules, measure


# Edges of the polygons of a region, each with its polygon, outward side, length and whether it turns
# outward at both ends as an end of line does, with the corners and bounding boxes of the polygons
def polygon_edges(region):
    edges, corners, boxes = [], [], []
    for number, polygon in enumerate(region.each()):
        bbox = polygon.bbox()
        boxes.append((bbox.left, bbox.bottom, bbox.right, bbox.top))
        contours = [list(polygon.each_point_hull())]
        contours += [list(polygon.each_point_hole(hole)) for hole in range(polygon.holes())]
        for contour in contours:
            count = len(contour)
            for index in range(count):
                before, start, end, after = (contour[(index + offset) % count] for offset in (-1, 0, 1, 2))
                # The interior lies right of every edge, so a convex corner turns right
                convex = (turn(before, start, end) < 0) and (turn(start, end, after) < 0)
                outward = (sign(start.y - end.y), sign(end.x - start.x))
                length = abs(end.x - start.x) + abs(end.y - start.y)
                edges.append((min(start.x, end.x), min(start.y, end.y), max(start.x, end.x), max(start.y, end.y),
                              number, outward, length, convex))
                corners.append((start.x, start.y, start.x, start.y))
    return edges, corners, boxes


def turn(first, middle, last):
    return (middle.x - first.x) * (last.y - middle.y) - (middle.y - first.y) * (last.x - middle.x)


def sign(value):
    return (value > 0) - (value < 0)


def shape_bins(shapes, grid):
    binned = defaultdict(list)
    for shape in shapes:
        for i in range(shape[0] // grid, shape[2] // grid + 1):
            for j in range(shape[1] // grid, shape[3] // grid + 1):
                binned[i, j].append(shape)
    return binned


def near(binned, box, reach, grid):
    found = {}
    for i in range(int(box[0] - reach) // grid, int(box[2] + reach) // grid + 1):
        for j in range(int(box[1] - reach) // grid, int(box[3] + reach) // grid + 1):
            for shape in binned.get((i, j), ()):
                found[id(shape)] = shape
    return found.values()


# Distance from a box to a box or an edge, the length that they run alongside each other (negative where
# they do not) and the side of the box that the other faces
def separation(box, other, euclidean):
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    run_x = min(box[2], other[2]) - max(box[0], other[0])
    run_y = min(box[3], other[3]) - max(box[1], other[1])
    if dx and dy:
        distance = (dx * dx + dy * dy) ** 0.5 if euclidean else max(dx, dy)
        return distance, max(run_x, run_y), "corner"
    if dy:
        return dy, run_x, 3 if other[1] >= box[3] else 1
    if dx:
        return dx, run_y, 2 if other[0] >= box[2] else 0
    return 0, max(run_x, run_y), "over"


# Outward direction of the sides of a box, left, bottom, right and top
NORMALS = ((-1, 0), (0, -1), (1, 0), (0, 1))


# Line and extent of a side
def side_of(box, side):
    if side in (0, 2):
        return box[side], box[1], box[3]
    return box[side], box[0], box[2]


# Part of a region at least this wide both ways, opened with a square one unit narrower. The region is
# doubled first, so that half of an odd width is a whole number.
def wide_region(region, width):
    double = db.ICplxTrans(2.0, 0, False, 0, 0)
    return region.transformed(double).sized(-(width - 1)).sized(width - 1).transformed(double.inverted())


class SpacingCheck:
    """Pin shapes of one layer closer to the obstructions of the layer than the kit's spacing"""

    GRID = 1000

    def __init__(self, rules, measure, units, obstructions):
        self.rules = rules
        self.euclidean = measure == "EUCLIDEAN"
        self.units = units
        self.scale = float(units)
        self.obstruction = db.Region([db.Box(*box) for box in obstructions]).merged()
        edges, corners, self.boxes = polygon_edges(self.obstruction)
        self.edges = shape_bins(edges, self.GRID)
        self.corners = shape_bins(corners, self.GRID)
        self.reach = float(rules.reach()) * self.scale
        self.wide = []
        for width in rules.widths():
            least = int((width * units).to_integral_value(rounding="ROUND_CEILING"))
            wide_edges, _, _ = polygon_edges(wide_region(self.obstruction, least))
            self.wide.append((least, shape_bins(wide_edges, self.GRID)))

    def dbu(self, value):
        return float(value) * self.scale

    def microns(self, value):
        return Decimal(value) / self.units

    # Errors of one pin shape as (rule, distance, asked), distances in database units
    def errors(self, box):
        found = []
        width = min(box[2] - box[0], box[3] - box[1])
        lengths = [box[3] - box[1], box[2] - box[0], box[3] - box[1], box[2] - box[0]]

        # Spacing and spacing table, with the width of the wider shape and their parallel run
        for least, binned in [(0, self.edges)] + self.wide:
            wider = self.microns(max(width, least))
            for edge in near(binned, box, self.reach, self.GRID):
                distance, run, facing = separation(box, edge, self.euclidean)
                asked = self.dbu(self.rules.between(wider, self.microns(run)))
                if distance < asked:
                    if facing in ("corner", "over"):
                        kind = facing
                    else:
                        kind = "end" if lengths[facing] < max(lengths) else "side"
                    found.append((f"spacing table at {kind}", distance, asked))

        # End of line spacing, from the pin's ends and from the obstruction's
        for eol_width, space, within, ends in self.rules.end_of_line:
            limit = self.dbu(eol_width)
            for edge in near(self.edges, box, self.reach, self.GRID):
                edge_eol = edge[7] and edge[6] < limit
                for side in range(4):
                    pin_eol = lengths[side] < limit
                    if not (pin_eol or edge_eol) or edge[5] != tuple(-value for value in NORMALS[side]):
                        continue
                    line, low, high = side_of(box, side)
                    axis = 0 if side in (0, 2) else 1
                    ahead = (edge[axis] - line) * NORMALS[side][axis]
                    # The window lies ahead of whichever of the two is the end of line
                    edge_low, edge_high = (edge[1], edge[3]) if axis == 0 else (edge[0], edge[2])
                    reach = self.dbu(within)
                    if pin_eol:
                        overlap = min(high + reach, edge_high) - max(low - reach, edge_low)
                    else:
                        overlap = min(edge_high + reach, high) - max(edge_low - reach, low)
                    asked = self.dbu(ends if pin_eol and edge_eol else space)
                    if overlap > 0 and 0 <= ahead < asked:
                        found.append(("end of line", ahead, asked))

        # End of line keepout: no corner of the obstruction in the pin's keepout, nor a pin corner in the
        # keepout of an end of line of the obstruction
        for eol_width, backward, extension, forward, corner_only in self.rules.keepout:
            limit = self.dbu(eol_width)
            for side in range(4):
                if lengths[side] < limit:
                    area = self.keepout(box, side, backward, extension, forward)
                    if self.inside(area, corner_only, self.corners):
                        found.append(("end of line keepout", None, None))
            pin_corners = shape_bins([(x, y, x, y) for x in (box[0], box[2]) for y in (box[1], box[3])], self.GRID)
            for edge in near(self.edges, box, self.reach, self.GRID):
                if edge[7] and edge[6] < limit:
                    side = NORMALS.index(edge[5])
                    area = self.keepout(edge[:4], side, backward, extension, forward)
                    hit = self.inside(area, True, pin_corners) if corner_only else self.overlaps(area, box)
                    if hit:
                        found.append(("end of line keepout", None, None))

        # Corner spacing to obstruction polygons that run alongside the pin on neither axis
        if self.rules.corner:
            polygons = defaultdict(list)
            for edge in near(self.edges, box, self.reach, self.GRID):
                polygons[edge[4]].append(edge)
            for number, edges in polygons.items():
                left, bottom, right, top = self.boxes[number]
                if min(right, box[2]) > max(left, box[0]) or min(top, box[3]) > max(bottom, box[1]):
                    continue
                distance = min(separation(box, edge, self.euclidean)[0] for edge in edges)
                asked = self.dbu(self.rules.corner_spacing(self.microns(max(width, min(right - left, top - bottom)))))
                if distance < asked:
                    found.append(("corner spacing", distance, asked))
        return found

    # Nearest obstruction to any of the pin shapes, and nearest obstruction as wide as the first width of
    # the spacing rules, in microns
    def nearest(self, boxes):
        found = []
        for binned in [self.edges] + [binned for _, binned in self.wide[:1]]:
            distances = [separation(box, edge, self.euclidean)[0] for box in boxes
                         for edge in near(binned, box, self.reach, self.GRID)]
            found.append(f"{min(distances) / self.scale:.4g} um" if distances else "beyond reach")
        return found + ["none"] * (2 - len(found))

    # Keepout of an end of line: along the line from behind it to ahead of it, and beyond both its ends
    def keepout(self, box, side, backward, extension, forward):
        line, low, high = side_of(box, side)
        behind, ahead = sorted((line - NORMALS[side][side % 2] * self.dbu(backward),
                                line + NORMALS[side][side % 2] * self.dbu(forward)))
        low, high = low - self.dbu(extension), high + self.dbu(extension)
        return (behind, low, ahead, high) if side in (0, 2) else (low, behind, high, ahead)

    def inside(self, area, corner_only, corners):
        if not corner_only:
            return self.overlaps_obstruction(area)
        for corner in near(corners, area, 0, self.GRID):
            if area[0] < corner[0] < area[2] and area[1] < corner[1] < area[3]:
                return True
        return False

    @staticmethod
    def overlaps(area, box):
        return min(area[2], box[2]) > max(area[0], box[0]) and min(area[3], box[3]) > max(area[1], box[1])

    def overlaps_obstruction(self, area):
        inner = db.Box(math.ceil(area[0]), math.ceil(area[1]), math.floor(area[2]), math.floor(area[3]))
        return inner.width() > 0 and inner.height() > 0 and not (self.obstruction & db.Region(inner)).is_empty()


def main():
    parser = argparse.ArgumentParser(description="Fail where a pin shape lies under an obstruction of its layer "
                                                 "or closer to one than the kit's spacing")
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="technology LEF with the spacing rules of each layer")
    parser.add_argument("--macro", action="append", default=[], help="macro that the file must define")
    parser.add_argument("--pins-of", help="abstract whose outline and pins the file must repeat line for line, "
                                          "and whose obstructions it may open only beside a pin")
    parser.add_argument("--shape-layers", default="", help="layers blocked by their real shapes only, which may "
                                                           "be open anywhere")
    args = parser.parse_args()

    name = f"check_lef: {args.lef}"
    print(f"{name}: reading")
    try:
        macros, units = read_lef(args.lef)
        rules, measure = read_rules(args.tech)
    except (OSError, LefError) as error:
        print(f"{name}: {error}")
        return 1
    if not macros:
        print(f"{name}: no macro")
        return 1
    missing = [macro for macro in args.macro if macro not in macros]
    if missing:
        print(f"{name}: no macro {' '.join(missing)}")
        return 1

    # Compare the outline and the pins with the abstract that they were taken from
    same = ""
    if args.pins_of:
        try:
            reference = pin_sections(args.pins_of)
            sections = pin_sections(args.lef)
        except OSError as error:
            print(f"{name}: {error}")
            return 1
        if sorted(reference) != sorted(sections):
            print(f"{name}: macros {' '.join(sections)} differ from {' '.join(reference)} in {args.pins_of}")
            return 1
        for macro, lines in sections.items():
            if lines != reference[macro]:
                number, line, other = first_difference(lines, reference[macro])
                print(f"{name}: {macro} differs from {args.pins_of} in its pins, line {number} of the macro: "
                      f"'{line}' against '{other}'")
                return 1
        same = f", pins as in {args.pins_of}"

    # Compare every pin shape with the obstructions of its layer
    offending = 0
    pins = shapes = 0
    obstruction_shapes = defaultdict(int)
    for macro, content in macros.items():
        grids = {layer: bins(boxes) for layer, boxes in content["obs"].items()}
        for layer, boxes in content["obs"].items():
            obstruction_shapes[layer] += len(boxes)
        shapeless = {pin: number for pin, layer, box, number in content["pins"] if layer is None}
        for pin, layer, box, number in content["pins"]:
            if layer is None:
                pins += 1
                continue
            shapeless.pop(pin, None)
            shapes += 1
            if layer in grids and overlaps(box, grids[layer]):
                offending += 1
                if offending <= LIMIT:
                    corners = " ".join(f"{value / 1000:g}" for value in box)
                    print(f"{name}:{number}: {macro} pin {pin} {layer} {corners} lies under an obstruction")
        if shapeless:
            for pin, number in list(shapeless.items())[:LIMIT]:
                print(f"{name}:{number}: {macro} pin {pin} has no shape")
            print(f"{name}: {len(shapeless)} pin(s) of {macro} without a shape")
            return 1
    if offending > LIMIT:
        print(f"{name}: ... {offending - LIMIT} more")

    # Hold every pin shape to the kit's spacing from the obstructions of its layer
    close = {}
    shown = 0
    for macro, content in macros.items():
        for layer in sorted({layer for _, layer, _, _ in content["pins"] if content["obs"].get(layer)}):
            if layer not in rules:
                print(f"{name}: the technology has no spacing rules for {layer}")
                return 1
            check = SpacingCheck(rules[layer], measure, units, content["obs"][layer])
            layer_pins = [(pin, box, number) for pin, pin_layer, box, number in content["pins"] if pin_layer == layer]
            counts = defaultdict(int)
            failing = 0
            for pin, box, number in layer_pins:
                errors = check.errors(box)
                if not errors:
                    continue
                failing += 1
                for rule in sorted({rule for rule, _, _ in errors}):
                    counts[rule] += 1
                shown += 1
                if shown <= LIMIT:
                    corners = " ".join(f"{value / 1000:g}" for value in box)
                    rule, distance, asked = max(errors, key=lambda error: (error[2] or 0) - (error[1] or 0))
                    where = (f"lies {distance / check.scale:.4g} um from an obstruction, where the kit asks "
                             f"{asked / check.scale:.4g} um ({rule})" if distance is not None
                             else "has an obstruction corner in its end of line keepout, or its corner is in one")
                    print(f"{name}:{number}: {macro} pin {pin} {layer} {corners} {where}")
            nearest, wide = check.nearest([box for _, box, _ in layer_pins])
            rules_hit = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
            print(f"{name}: {macro} {layer}: {failing} of {len(layer_pins)} pin shapes closer to an obstruction "
                  f"than the kit's spacing{f' ({rules_hit})' if rules_hit else ''}; nearest obstruction {nearest}, "
                  f"nearest wide obstruction {wide}")
            if failing:
                close[layer] = close.get(layer, 0) + failing
    if shown > LIMIT:
        print(f"{name}: ... {shown - LIMIT} more")

    # Open no part of a layer that the flow's abstract blocks farther from a pin than the layer's rules reach
    away = {}
    if args.pins_of:
        try:
            flow, _ = read_lef(args.pins_of)
        except LefError as error:
            print(f"{name}: {args.pins_of}: {error}")
            return 1
        shape_layers = args.shape_layers.split()
        for macro, content in macros.items():
            for layer, boxes in flow[macro]["obs"].items():
                opened = db.Region([db.Box(*box) for box in boxes]) - db.Region(
                    [db.Box(*box) for box in content["obs"].get(layer, [])])
                if layer in shape_layers or opened.is_empty():
                    continue
                reach = math.ceil(rules[layer].reach() * units) if layer in rules else 0
                beside = db.Region([db.Box(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
                                    for _, pin_layer, box, _ in content["pins"] if pin_layer == layer])
                farther = (opened - beside).area()
                print(f"{name}: {macro} {layer}: {opened.area() / 1e6:.3f} um2 opened, "
                      f"{farther / 1e6:.3f} um2 of it farther than {reach / 1000:g} um from a pin")
                if farther:
                    away[layer] = farther

    if offending:
        print(f"{name}: {offending} of {shapes} pin shapes lie under an obstruction of their layer")
    if away:
        print(f"{name}: obstruction opened away from the pins on {' '.join(away)}")
    if close:
        layers = ", ".join(f"{layer} {count}" for layer, count in close.items())
        print(f"{name}: {sum(close.values())} of {shapes} pin shapes lie closer to an obstruction of their layer "
              f"than the kit's spacing: {layers}")
    if offending or away or close:
        return 1
    layers = ", ".join(f"{layer} {count}" for layer, count in obstruction_shapes.items())
    print(f"{name}: {len(macros)} macro(s) {' '.join(macros)}, {pins} pins, {shapes} pin shapes, "
          f"obstruction shapes {layers or 'none'}; no pin shape under an obstruction or closer to one than the "
          f"kit's spacing{same}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
