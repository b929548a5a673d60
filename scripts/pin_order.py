#!/usr/bin/env python3
"""Write the block's pin order by edge from a DEF: edge, order along it, pin, layer and position."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins_section:
        sys.exit("pin_order: no PINS section in " + args.def_file)

    rows = []
    for block in pins_section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        if not name or "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        if not place or not layer:
            sys.exit("pin_order: pin %s is not placed" % name.group(1))
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = -y if edge in ("west", "east") else x
        rows.append((edge, along, name.group(1).replace("\\", ""), layer.group(1), x / units, y / units))

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(args.out, "w") as handle:
        handle.write("# edge index pin layer x_um y_um (west and east from north to south, north and south from west to east)\n")
        index = {}
        for edge, _, pin, layer, x, y in rows:
            index[edge] = index.get(edge, 0) + 1
            handle.write("%s %d %s %s %.3f %.3f\n" % (edge, index[edge], pin, layer, x, y))
    print("pin_order: %d pins written to %s" % (len(rows), args.out))


if __name__ == "__main__":
    main()
