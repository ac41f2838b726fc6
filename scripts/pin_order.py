# pin_order.py: the pin order of a level, from its DEF or database
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="pin, edge, layer and position along the edge of every port")
parser.add_argument("layout", help="a .def, or an .odb under openroad -python")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Offset of a shape's centre from the pin's origin under each DEF orientation.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def from_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                             re.search(r"DIEAREA([^;]*);", text).group(1))]
    die = (min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners))
    section = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S)
    if section is None:
        sys.exit(f"pin_order: {path} has no PINS section")
    pins = []
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if name is None or layer is None or place is None:
            sys.exit(f"pin_order: cannot read the pin entry '{' '.join(entry.split())[:80]}'")
        x0, y0, x1, y1 = map(int, layer.groups()[1:])
        dx, dy = TURNS[place.group(3)]((x0 + x1) / 2, (y0 + y1) / 2)
        supply = re.search(r"\+\s*USE\s+(POWER|GROUND)", entry) is not None
        pins.append((name.group(1).replace("\\", ""), layer.group(1),
                     int(place.group(1)) + dx, int(place.group(2)) + dy, supply))
    return units, die, pins


def from_odb(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    box = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not shapes:
            sys.exit(f"pin_order: {bterm.getName()} has no shape")
        shape = shapes[0]
        pins.append((bterm.getName(), shape.getTechLayer().getName(),
                     (shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2,
                     bterm.getSigType() in ("POWER", "GROUND")))
    return block.getDbUnitsPerMicron(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), pins


units, die, pins = from_odb(args.layout) if args.layout.endswith(".odb") else from_def(args.layout)
if not pins:
    sys.exit(f"pin_order: {args.layout} has no pins")

# Each signal pin belongs to its nearest die edge. North and south run west
# to east, east and west south to north. Supply pins are straps over the
# die (edge G), placed by the x of their first shape.
rows = []
for name, layer, x, y, supply in pins:
    distance, edge, along = min((x - die[0], "W", y), (die[2] - x, "E", y), (y - die[1], "S", x), (die[3] - y, "N", x))
    if supply:
        edge, along = "G", x
    rows.append((edge, along / units, name, layer))
rows.sort(key=lambda row: ("NESWG".index(row[0]), row[1]))

with open(args.output, "w") as handle:
    handle.write(f"# written by scripts/pin_order.py from {args.layout}\n")
    handle.write("# pin edge layer position_um\n")
    for edge, along, name, layer in rows:
        handle.write(f"{name} {edge} {layer} {along:.3f}\n")
counts = {edge: sum(row[0] == edge for row in rows) for edge in "NESWG"}
print(f"pin_order: {len(rows)} pins in {args.output}, " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
sys.stdout.flush()
os._exit(0)
