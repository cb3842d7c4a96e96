"""Open the stripes that a hardened block leaves to the top's wires in its LEF abstract."""

import argparse
import re
import sys
from decimal import Decimal

import klayout.db as db


class StripeError(Exception):
    pass


# Routing blockages of one layer in a DEF, in database units, and the DEF's units
def def_blockages(path, layer):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if not units:
        raise StripeError(f"{path}: no DEF units")
    if not section:
        raise StripeError(f"{path}: no blockages")
    boxes = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if words[:3] != ["-", "LAYER", layer]:
            continue
        numbers = [int(word) for word in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for word in word]
        if len(numbers) != 4:
            raise StripeError(f"{path}: blockage without one rectangle: {' '.join(words)}")
        boxes.append(db.Box(*numbers))
    return int(units.group(1)), boxes


def microns(value, units):
    text = f"{Decimal(value) / units:f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose routing blockages are the stripes")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--inset", type=float, required=True, help="microns of each stripe edge left closed")
    parser.add_argument("--expect", type=int, required=True, help="number of stripes that the floorplan makes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, stripes = def_blockages(args.def_file, args.layer)
    if len(stripes) != args.expect:
        raise StripeError(f"{args.def_file}: {len(stripes)} blockages on {args.layer}, the floorplan makes {args.expect}")
    inset = round(args.inset * units)
    openings = db.Region()
    for box in stripes:
        openings.insert(db.Box(box.left, box.bottom + inset, box.right, box.top - inset))

    # Find the layer's obstructions in the abstract
    lines = open(args.abstract).readlines()
    in_obs = False
    layer = None
    region = db.Region()
    kept = []
    first = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == args.layer and words[:1] == ["RECT"]:
            if first is None:
                first = index
            values = [round(Decimal(word) * units) for word in words[1:5]]
            region.insert(db.Box(*values))
            continue
        kept.append((index, line))
    if first is None:
        raise StripeError(f"{args.abstract}: no obstruction on {args.layer}")

    # Cut the openings out and write the layer's rectangles where its first one stood
    before = region.merged().area()
    cut = (region - openings).merged().decompose_convex_to_region(db.Polygon.PO_horizontal)
    boxes = []
    for polygon in cut.each():
        if not polygon.is_box():
            raise StripeError(f"a piece of the obstruction is not a rectangle: {polygon}")
        boxes.append(polygon.bbox())
    boxes.sort(key=lambda box: (box.bottom, box.left))
    text = []
    for index, line in kept:
        text.append(line)
        if index == first - 1:
            for box in boxes:
                corners = " ".join(microns(value, units) for value in (box.left, box.bottom, box.right, box.top))
                text.append(f"     RECT  {corners} ;\n")
    with open(args.out, "w") as lef:
        lef.writelines(text)
    after = sum(box.area() for box in boxes)
    print(f"stripes: {len(stripes)} stripes of {args.layer} opened, {microns(inset, units)} um closed at each edge; "
          f"{before / units / units:.3f} um2 blocked before, {after / units / units:.3f} after")


if __name__ == "__main__":
    try:
        main()
    except StripeError as error:
        print(f"stripes: {error}")
        sys.exit(1)
