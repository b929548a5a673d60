#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ("TopVia2", "TopMetal2")
MINIMUM_COVER = 0.99
EDGE_ORDER = ("north", "east", "south", "west")

# DEF orientation as a map of (x, y) relative to the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def nanometres(value, units_per_micron):
    return round(float(value) * 1000 / units_per_micron)


def words_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if words and not words[0].startswith("#"):
                yield number, words


def read_lef(path, macro_name):
    """Pins {name: {use, shapes [(layer, rect)]}}, obstructions [(layer, rect)] and size, in nanometres."""
    units = 1000
    pins = {}
    obstructions = []
    size = None
    state = "top"
    pin = None
    layer = None
    other = None
    found = False
    for number, words in words_of(path):
        key = words[0]
        where = "%s:%d" % (path, number)
        if state == "top":
            if key == "DATABASE" and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif key == "MACRO":
                other = words[1]
                state = "macro" if other == macro_name else "other"
                found = found or state == "macro"
        elif state == "other":
            if words == ["END", other]:
                state = "top"
        elif state == "macro":
            if key == "SIZE":
                size = (nanometres(words[1], 1), nanometres(words[3], 1))
            elif key == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                raise Unreadable("%s: ORIGIN other than 0 0 is not supported" % where)
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "direction": "", "shapes": []}
                state = "pin"
            elif key == "OBS":
                state = "obs"
                layer = None
            elif key == "END":
                state = "top"
        elif state == "pin":
            if key == "PORT":
                state = "port"
                layer = None
            elif key == "USE":
                pins[pin]["use"] = words[1]
            elif key == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif key == "END":
                if words[1:2] != [pin]:
                    raise Unreadable("%s: END %s inside pin %s" % (where, " ".join(words[1:]), pin))
                state = "macro"
                pin = None
        elif state in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [value for value in words[1:] if value != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise Unreadable("%s: unparsed RECT" % where)
                x1, y1, x2, y2 = (nanometres(value, 1) for value in values)
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if state == "port":
                    pins[pin]["shapes"].append((layer, rect))
                else:
                    obstructions.append((layer, rect))
            elif key == "END":
                state = "pin" if state == "port" else "macro"
            elif key in ("CLASS", "WIDTH"):
                continue
            else:
                raise Unreadable("%s: unparsed %s in %s" % (where, key, "a pin port" if state == "port" else "OBS"))
    if not found:
        raise Unreadable("%s has no MACRO %s" % (path, macro_name))
    if state != "top":
        raise Unreadable("%s ends inside MACRO %s" % (path, other))
    if size is None:
        raise Unreadable("%s: MACRO %s has no SIZE" % (path, macro_name))
    return pins, obstructions, size


def read_def(path):
    """Die, core (the rows' bounding box) and pins {name: {use, shapes [(layer, rect)]}}, in nanometres."""
    units = None
    die = None
    rows = []
    statements = []
    expected = None
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[index]) for index in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    rows.append((x, y, x + count * step))
                elif words[0] == "PINS":
                    inside = True
                    expected = int(words[1])
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            else:
                text.extend(words)
                if words[-1] == ";":
                    statements.append(text)
                    text = []
    if units is None or die is None or not rows:
        raise Unreadable("%s lacks UNITS, DIEAREA or ROW" % path)

    # The rows' pitch stands in for the site height, which only the LEF gives.
    heights = sorted({y for _, y, _ in rows})
    pitch = min((high - low for low, high in zip(heights, heights[1:])), default=0)
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + pitch)
    if not inside or text or len(statements) != expected:
        raise Unreadable("%s: no complete PINS section" % path)

    pins = {}
    for words in statements:
        if words[0] != "-":
            raise Unreadable("%s: unparsed pin statement %s" % (path, " ".join(words[:6])))
        name = words[1].replace("\\", "")
        pin = {"use": "SIGNAL", "direction": "", "shapes": []}
        ports = [[[], None]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
                index += 1
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] != "(":
                    index += 2
                x1, y1, x2, y2 = int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])
                ports[-1][0].append((layer, (x1, y1, x2, y2)))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            elif word == "USE":
                pin["use"] = words[index + 1]
                index += 2
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
                index += 2
            elif word in ("NET",):
                index += 2
            elif word in ("SPECIAL", ";"):
                index += 1
            else:
                raise Unreadable("%s: pin %s has %s, which this check does not read" % (path, name, word))
        for shapes, place in ports:
            if shapes and not place:
                raise Unreadable("%s: pin %s is not placed" % (path, name))
            for layer, (x1, y1, x2, y2) in shapes:
                transform = ORIENTATIONS[place[2]]
                ax, ay = transform(x1, y1)
                bx, by = transform(x2, y2)
                rect = (place[0] + min(ax, bx), place[1] + min(ay, by), place[0] + max(ax, bx), place[1] + max(ay, by))
                pin["shapes"].append((layer, tuple(nanometres(value, units) for value in rect)))
        pins[name] = pin
    die = tuple(nanometres(value, units) for value in die)
    core = tuple(nanometres(value, units) for value in core)
    return die, core, pins


def read_pin_order(path):
    rows = []
    for number, words in words_of(path):
        if len(words) != 6 or words[0] not in EDGE_ORDER:
            raise Unreadable("%s:%d: unparsed line" % (path, number))
        rows.append({"edge": words[0], "index": int(words[1]), "pin": words[2], "layer": words[3],
                     "at": (round(float(words[4]) * 1000), round(float(words[5]) * 1000))})
    if not rows:
        raise Unreadable("%s holds no pins" % path)
    return rows


def edge_of(rect, size):
    distances = {"west": rect[0], "east": size[0] - rect[2], "south": rect[1], "north": size[1] - rect[3]}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def along(edge, rect):
    centre_x, centre_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    return -centre_y if edge in ("west", "east") else centre_x


def union_area(rects, window):
    """Area of the union of rects inside window, by columns between x edges."""
    clipped = []
    for x1, y1, x2, y2 in rects:
        x1, y1 = max(x1, window[0]), max(y1, window[1])
        x2, y2 = min(x2, window[2]), min(y2, window[3])
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({value for rect in clipped for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        covered, reach = 0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += covered * (right - left)
    return area


def microns(value):
    return "%.3f" % (value / 1000)


def shapes_text(shapes):
    return " ".join("%s (%s %s %s %s)" % (layer, *(microns(value) for value in rect)) for layer, rect in sorted(shapes))


def compare(lef_pins, obstructions, size, die, core, def_pins, order):
    faults = []
    notes = []

    if (0, 0, size[0], size[1]) != die:
        faults.append("LEF size %s x %s differs from the DEF die %s" % (microns(size[0]), microns(size[1]), die))

    # PIN SETS
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    order_pins = {row["pin"] for row in order}
    if len(order_pins) != len(order):
        faults.append("the pin order lists a pin more than once")
    for name in sorted(lef_signals - def_signals):
        faults.append("%s: in the LEF, not in the DEF" % name)
    for name in sorted(def_signals - lef_signals):
        faults.append("%s: in the DEF, not in the LEF" % name)
    for name in sorted(lef_signals - order_pins):
        faults.append("%s: in the LEF, not in the pin order" % name)
    for name in sorted(order_pins - lef_signals):
        faults.append("%s: in the pin order, not in the LEF" % name)

    # EACH SIGNAL PIN
    by_order = {row["pin"]: row for row in order}
    sides = defaultdict(list)
    for name in sorted(lef_signals):
        shapes = lef_pins[name]["shapes"]
        if not shapes:
            faults.append("%s: no shape in the LEF" % name)
            continue
        layers = sorted({layer for layer, _ in shapes})
        if len(layers) != 1:
            faults.append("%s: shapes on %s in the LEF" % (name, ", ".join(layers)))
            continue
        layer = layers[0]
        if layer not in SIGNAL_LAYERS:
            faults.append("%s: on %s, outside the signal layers" % (name, layer))
        box = (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
               max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))
        edge, gap = edge_of(box, size)
        if gap != 0:
            faults.append("%s: %s um inside the %s edge in the LEF" % (name, microns(gap), edge))
        if name in def_pins and sorted(def_pins[name]["shapes"]) != sorted(shapes):
            faults.append("%s: %s in the LEF, %s in the DEF" % (name, shapes_text(shapes), shapes_text(def_pins[name]["shapes"])))
        if name in def_pins and def_pins[name]["direction"] != lef_pins[name]["direction"]:
            faults.append("%s: %s in the LEF, %s in the DEF" % (name, lef_pins[name]["direction"], def_pins[name]["direction"]))
        row = by_order.get(name)
        if row:
            if row["edge"] != edge:
                faults.append("%s: %s edge in the LEF, %s in the pin order" % (name, edge, row["edge"]))
            if row["layer"] != layer:
                faults.append("%s: %s in the LEF, %s in the pin order" % (name, layer, row["layer"]))
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            if abs(centre[0] - row["at"][0]) > 1 or abs(centre[1] - row["at"][1]) > 1:
                faults.append("%s: at (%s, %s) in the LEF, (%s, %s) in the pin order" % (
                    name, microns(centre[0]), microns(centre[1]), microns(row["at"][0]), microns(row["at"][1])))
        sides[edge].append((along(edge, box), row["index"] if row else 0, name))

    # ORDER ALONG EACH EDGE
    for edge in EDGE_ORDER:
        listed = [row["pin"] for row in sorted((row for row in order if row["edge"] == edge), key=lambda row: row["index"])]
        indices = sorted(row["index"] for row in order if row["edge"] == edge)
        if indices != list(range(1, len(indices) + 1)):
            faults.append("%s edge: the pin order's indices are not 1 to %d" % (edge, len(indices)))
        placed = [name for _, _, name in sorted(sides[edge])]
        if placed != listed:
            for position, (lef_name, order_name) in enumerate(zip(placed + [None] * len(listed), listed + [None] * len(placed))):
                if lef_name != order_name:
                    faults.append("%s edge, position %d: %s in the LEF, %s in the pin order" % (edge, position + 1, lef_name, order_name))
                    break
        if placed:
            notes.append("%s edge: %d pins in the same order" % (edge, len(placed)) if placed == listed else
                         "%s edge: %d pins, order differs" % (edge, len(placed)))

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if not pin:
            faults.append("%s: no supply pin in the LEF" % name)
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if pin["use"] != use:
            faults.append("%s: USE %s in the LEF" % (name, pin["use"]))
        if layers != [SUPPLY_LAYER]:
            faults.append("%s: on %s in the LEF, not on %s alone" % (name, ", ".join(layers) or "no layer", SUPPLY_LAYER))
        if name not in def_pins:
            faults.append("%s: no supply pin in the DEF" % name)
        elif sorted(def_pins[name]["shapes"]) != sorted(pin["shapes"]):
            faults.append("%s: %d shapes in the LEF, %d in the DEF, not the same" % (
                name, len(pin["shapes"]), len(def_pins[name]["shapes"])))
        notes.append("%s: %d shapes on %s" % (name, len(pin["shapes"]), ", ".join(layers)))

    # OBSTRUCTIONS
    by_layer = defaultdict(list)
    for layer, rect in obstructions:
        by_layer[layer].append(rect)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    covers = []
    for layer in SIGNAL_LAYERS:
        cover = union_area(by_layer[layer], core) / core_area
        covers.append("%s %.1f%%" % (layer, cover * 100))
        if cover < MINIMUM_COVER:
            faults.append("%s: obstructions cover %.1f%% of the core, under %.0f%%" % (layer, cover * 100, MINIMUM_COVER * 100))
    notes.append("obstructions over the core: " + ", ".join(covers))
    if by_layer.get(SUPPLY_LAYER):
        notes.append("%s also has %d obstructions, over %.1f%% of the core" % (
            SUPPLY_LAYER, len(by_layer[SUPPLY_LAYER]), union_area(by_layer[SUPPLY_LAYER], core) / core_area * 100))

    # LAYERS OF THE CHIP
    for layer in CHIP_LAYERS:
        pin_shapes = sum(1 for pin in lef_pins.values() for shape_layer, _ in pin["shapes"] if shape_layer == layer)
        if pin_shapes or by_layer.get(layer):
            faults.append("%s: %d pin shapes and %d obstructions in the LEF" % (layer, pin_shapes, len(by_layer.get(layer, []))))
    return faults, notes, len(lef_signals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--macro", default="sla")
    args = parser.parse_args()

    try:
        lef_pins, obstructions, size = read_lef(args.lef, args.macro)
        die, core, def_pins = read_def(args.def_file)
        order = read_pin_order(args.pins)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print("check_lef_pins: can't read the inputs: %s" % error)
        return 2

    faults, notes, count = compare(lef_pins, obstructions, size, die, core, def_pins, order)
    for note in notes:
        print("check_lef_pins: " + note)
    for fault in faults[:40]:
        print("DIFF " + fault)
    if len(faults) > 40:
        print("DIFF and %d more" % (len(faults) - 40))
    if faults:
        print("check_lef_pins: FAIL, %d differences in %d signal pins" % (len(faults), count))
        return 1
    print("check_lef_pins: PASS, %d signal pins and 2 supply pins agree in the LEF, DEF and pin order" % count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
