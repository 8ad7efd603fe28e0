import argparse
import pathlib
import re
import sys

# Shape of a pin in its own frame, turned into the die's frame by the pin's orientation
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
SIDE_ORDER = "SWNE"


# DEF PINS
# Only the header and the PINS section are read, since a routed top holds a
# million fill cells ahead of its nets.
def read_signal_pins(path):
    units = None
    die = None
    entries = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
                elif re.match(r"PINS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            entries.append(line)
    if units is None or die is None or not inside:
        raise ValueError("%s has no units, die area or PINS section" % path)

    pins = []
    for entry in "".join(entries).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        name = words[1].replace("\\", "")
        rect = re.search(r"\+ LAYER (\w+) (?:\+ \w+ \d+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not rect or not place:
            pins.append({"name": name, "side": "-", "layer": "-", "position": None})
            continue
        layer = rect.group(1)
        x0, y0, x1, y1 = (int(value) for value in rect.groups()[1:])
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        turn = ORIENTS[place.group(3)]
        corners = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = [origin_x + x for x, _ in corners]
        ys = [origin_y + y for _, y in corners]
        pins.append(place_on_edge(name, layer, (min(xs), min(ys), max(xs), max(ys)), die, units))
    return pins


# The edge that a pin's shape touches, and the place of its centre along
# that edge from the edge's west or south corner
def place_on_edge(name, layer, box, die, units):
    x0, y0, x1, y1 = box
    centre_x = (x0 + x1) / 2.0
    centre_y = (y0 + y1) / 2.0
    if y0 == die[1]:
        side, position = "S", centre_x - die[0]
    elif y1 == die[3]:
        side, position = "N", centre_x - die[0]
    elif x0 == die[0]:
        side, position = "W", centre_y - die[1]
    elif x1 == die[2]:
        side, position = "E", centre_y - die[1]
    else:
        side, position = "-", centre_x - die[0]
    return {"name": name, "side": side, "layer": layer, "position": position / units}


def ordered(pins):
    def key(pin):
        side = SIDE_ORDER.index(pin["side"]) if pin["side"] in SIDE_ORDER else len(SIDE_ORDER)
        return (side, pin["position"] if pin["position"] is not None else float("inf"), pin["name"])
    return sorted(pins, key=key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = ordered(read_signal_pins(args.def_file))
    lines = [
        "# Written by flow/handoff/pin_order.py from %s" % args.def_file,
        "# Signal pins west to east along the south edge, then any pin on another edge (W, N, E)",
        "# Position of the pin centre along its edge, from the west corner (from the south corner on W and E)",
        "# pin side layer position_um",
    ]
    for pin in pins:
        position = "-" if pin["position"] is None else "%.3f" % pin["position"]
        lines.append("%s %s %s %s" % (pin["name"], pin["side"], pin["layer"], position))
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    south = sum(1 for pin in pins if pin["side"] == "S")
    print("wrote %s: %d signal pins, %d on the south edge" % (args.out, len(pins), south))
    return 0


if __name__ == "__main__":
    sys.exit(main())
