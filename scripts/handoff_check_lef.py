#!/usr/bin/env python3
# Reachable pins of a LEF abstract

import argparse
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation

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


# Macros with their pins and obstructions: {macro: {"pins": [(pin, layer, box, line)], "obs": {layer: [box]}}}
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
    return macros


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


def main():
    parser = argparse.ArgumentParser(description="Fail where a pin shape lies under an obstruction of its layer")
    parser.add_argument("lef")
    parser.add_argument("--macro", action="append", default=[], help="macro that the file must define")
    parser.add_argument("--pins-of", help="abstract whose outline and pins the file must repeat line for line")
    args = parser.parse_args()

    name = f"check_lef: {args.lef}"
    print(f"{name}: reading")
    try:
        macros = read_lef(args.lef)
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

    if offending:
        if offending > LIMIT:
            print(f"{name}: ... {offending - LIMIT} more")
        print(f"{name}: {offending} of {shapes} pin shapes lie under an obstruction of their layer")
        return 1
    layers = ", ".join(f"{layer} {count}" for layer, count in obstruction_shapes.items())
    print(f"{name}: {len(macros)} macro(s) {' '.join(macros)}, {pins} pins, {shapes} pin shapes, "
          f"obstruction shapes {layers or 'none'}; no pin shape under an obstruction{same}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
