import argparse
import os
import pathlib
import re
import sys

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
LANE_CHANNEL_MAX = 10.0
CHAIN_SPREAD_MAX = 0.02
MAX_LAYER = {"pse_lane": "M6", "pse_top": "M7"}
MACRO_ORIENTS = {"fakeram_256x64": {"N", "FN"}, "fakeram_256x128": {"N", "FN"}, "pse_lane": {"N"}}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


# READERS

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and name and sizes.get(name) is None:
                sizes.setdefault(name + "/class", " ".join(words[1:]).rstrip(" ;"))
            if words[:1] == ["CLASS"] and name:
                sizes[name + "/class"] = " ".join(words[1:]).rstrip(" ;")
    return sizes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    sections = def_sections(text)

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            component["status"] = place.group(1)
            component["x"], component["y"] = int(place.group(2)), int(place.group(3))
            component["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        components[unescape(words[1])] = component
    design["components"] = components

    pins = {}
    for entry in sections["PINS"].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"special": "+ SPECIAL" in entry, "layers": re.findall(r"\+ LAYER (\w+)", entry)}
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        rect = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if place and rect:
            x, y = int(place.group(2)), int(place.group(3))
            x0, y0, x1, y1 = (int(value) for value in rect.groups())
            pin["x"] = x + (x0 + x1) // 2
            pin["y_min"] = y + min(y0, y1)
        pins[unescape(words[1])] = pin
    design["pins"] = pins

    nets = {}
    for entry in sections["NETS"].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in
                                    re.findall(r"\( (\S+) (\S+) \)", entry)]
    design["nets"] = nets

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", sections.get("SPECIALNETS", "")))
    design["special_layers"] = special_layers
    design["special_text"] = sections.get("SPECIALNETS", "")
    return design


def unescape(name):
    return name.replace("\\", "")


def read_flow_settings(path):
    settings = {}
    for key, value in re.findall(r"^set flow\((\w+)\) (.+?)\s*(?:;#.*)?$", pathlib.Path(path).read_text(), re.M):
        settings[key] = value.strip().strip("{}")
    return settings


def expand_pin_list(text):
    pins = []
    body = text[text.index("[concat") + len("[concat"):]
    for bus, width, plain in re.findall(r"\[bus_bits (\w+) (\d+)\]|(\b[a-z]\w*\b)", body):
        if bus:
            pins.extend("%s[%d]" % (bus, bit) for bit in range(int(width)))
        elif plain:
            pins.append(plain)
    return pins


def interface_pin_order(path):
    """The top's order from the interface note's list, bus ranges expanded."""
    text = pathlib.Path(path).read_text()
    section = text[text.index("South-edge pin order\n---"):]
    section = section[:section.index("The lane's pins follow")]
    section = re.sub(r"``(\w+)\[(\d+)\]``\s+to\s+``\1\[(\d+)\]``", r"``\1[\2..\3]``", section)
    pins = []
    for token in re.findall(r"``([^`]+)``", section):
        bus = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", token)
        if bus:
            pins.extend("%s[%d]" % (bus.group(1), bit) for bit in range(int(bus.group(2)), int(bus.group(3)) + 1))
        else:
            pins.append(token)
    return pins


# CHECKS

class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print("%s  %s" % ("pass" if ok else "FAIL", text))
        if not ok:
            self.failures.append(text)


def check_utilization(report, floorplan, sizes, settings):
    units = floorplan["units"]
    margin = float(settings["core_margin"]) * units
    x0, y0, x1, y1 = floorplan["die"]
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin) / units / units
    cells = macros = 0.0
    for component in floorplan["components"].values():
        width, height = sizes[component["master"]]
        kind = sizes.get(component["master"] + "/class", "CORE")
        if kind.startswith("BLOCK"):
            macros += width * height
        elif "WELLTAP" not in kind:
            cells += width * height
    utilization = (cells + macros) / core
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "utilization at floorplan %.4f (cells %.0f um2, macros %.0f um2, core %.0f um2)"
                 % (utilization, cells, macros, core))


def check_macros(report, design, sizes):
    macros = {name: c for name, c in design["components"].items()
              if sizes.get(c["master"] + "/class", "").startswith("BLOCK")}
    for name, component in sorted(macros.items()):
        report.check(component["halo"] is not None and min(component["halo"]) > 0,
                     "keep-out around %s %s" % (name, component["halo"]))
        allowed = MACRO_ORIENTS.get(component["master"], {"N"})
        report.check(component["orient"] in allowed,
                     "%s stands in %s (allowed %s)" % (name, component["orient"], "/".join(sorted(allowed))))
        report.check(component["status"] in ("FIXED", "FIRM", "COVER"), "%s is fixed" % name)
    return macros


def check_lanes(report, design, sizes):
    units = design["units"]
    lanes = [design["components"].get(name) for name in LANES]
    report.check(all(lanes), "four lanes u_lane0 to u_lane3")
    if not all(lanes):
        return
    report.check(len({lane["y"] for lane in lanes}) == 1, "lanes in one row")
    xs = [lane["x"] for lane in lanes]
    report.check(xs == sorted(xs), "u_lane0 in the west to u_lane3 in the east")
    width = sizes["pse_lane"][0]
    die_top = design["die"][3]
    height = sizes["pse_lane"][1]
    report.check(all(lane["y"] + height * units >= die_top - 10 * units for lane in lanes),
                 "lanes along the north side")
    for index in range(3):
        channel = (xs[index + 1] - xs[index]) / units - width
        report.check(0 <= channel <= LANE_CHANNEL_MAX,
                     "channel between %s and %s %.3f um" % (LANES[index], LANES[index + 1], channel))


def check_pins(report, design, order, label):
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    die_south = design["die"][1]
    off_edge = [name for name, pin in signal.items() if pin.get("y_min") != die_south]
    report.check(not off_edge, "every signal pin on the south edge (%d off: %s)"
                 % (len(off_edge), " ".join(off_edge[:5])))
    placed = [name for name, _ in sorted(signal.items(), key=lambda item: item[1].get("x", -1))]
    report.check(placed == order, "%d pins west to east in the order of %s%s"
                 % (len(order), label, first_difference(placed, order)))


def first_difference(placed, order):
    for index, (have, want) in enumerate(zip(placed, order)):
        if have != want:
            return "; position %d holds %s, wants %s" % (index, have, want)
    if len(placed) != len(order):
        return "; %d pins placed, %d listed" % (len(placed), len(order))
    return ""


def read_pin_order(path):
    pins = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        position = float(words[3]) if len(words) > 3 and words[3] != "-" else None
        pins.append({"name": words[0], "side": words[1] if len(words) > 1 else "-",
                     "layer": words[2] if len(words) > 2 else "-", "position": position})
    return pins


def some(names):
    return ": " + " ".join(names[:5]) if names else ""


def check_handoff_order(report, path, spec_order, settings):
    label = "hand-off pin order %s" % path
    if not path.exists():
        report.check(False, "%s: no such file" % label)
        return
    pins = read_pin_order(path)
    names = [pin["name"] for pin in pins]
    wanted = set(spec_order)
    missing = [name for name in spec_order if name not in names]
    extra = [name for name in names if name not in wanted]
    repeated = sorted({name for name in names if names.count(name) > 1})
    off_edge = ["%s (%s)" % (pin["name"], pin["side"]) for pin in pins if pin["side"] != "S"]
    report.check(not missing, "%s: every pin of the interface note listed (%d missing%s)"
                 % (label, len(missing), some(missing)))
    report.check(not extra, "%s: no pin beyond the interface note's (%d extra%s)" % (label, len(extra), some(extra)))
    report.check(not repeated, "%s: each pin listed once (%d repeated%s)" % (label, len(repeated), some(repeated)))
    report.check(not off_edge, "%s: every pin on the south edge (%d off%s)" % (label, len(off_edge), some(off_edge)))

    # West to east by position, which must also be the order of the lines
    south = [pin for pin in pins if pin["side"] == "S" and pin["position"] is not None]
    by_position = [pin["name"] for pin in sorted(south, key=lambda pin: pin["position"])]
    listed = [pin["name"] for pin in south]
    report.check(by_position == listed, "%s: lines run west to east%s"
                 % (label, first_difference(listed, by_position)))
    report.check(by_position == spec_order, "%s: %d pins west to east in the interface note's order%s"
                 % (label, len(by_position), first_difference(by_position, spec_order)))
    layers = {pin["layer"] for pin in pins}
    report.check(layers <= set(settings["pin_layers"].split()),
                 "%s: pins on %s" % (label, " ".join(sorted(layers))))


def check_layers(report, design, settings, level):
    limit = MAX_LAYER[level]
    top = settings["signal_layers"].split("-")[-1]
    report.check(top == limit, "signal routing up to %s (flow: %s)" % (limit, settings["signal_layers"]))
    pin_layers = {layer for pin in design["pins"].values() if not pin["special"] for layer in pin["layers"]}
    report.check(pin_layers <= set(settings["pin_layers"].split()),
                 "signal pins on %s" % " ".join(sorted(pin_layers)))
    supply = design["special_layers"]
    if level == "pse_lane":
        report.check(supply <= {"M1", "M2", "M3", "M4", "M5", "M6"}, "lane grid on %s" % " ".join(sorted(supply)))
        pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
        report.check(pins == {"M6"}, "lane supply pins on %s" % " ".join(sorted(pins)))
    else:
        report.check({"M8", "M9"} <= supply, "top mesh on M8 and M9 (grid on %s)" % " ".join(sorted(supply)))


def check_m7_over_lanes(report, design, sizes):
    units = design["units"]
    width, height = (value * units for value in sizes["pse_lane"])
    boxes = [(c["x"], c["y"], c["x"] + width, c["y"] + height) for name, c in design["components"].items()
             if c["master"] == "pse_lane"]
    outside = 0
    for x0, y0, x1, y1 in re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                                      design["special_text"]):
        x = int(x0)
        if not any(box[0] <= x <= box[2] for box in boxes):
            outside += 1
    report.check(outside == 0, "M7 straps only over the lanes (%d outside)" % outside)


def trace_chains(design, count, block_chains):
    """Follows each chain from scan_in[i] to scan_out[i] through SI and QN."""
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    net_of_port = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                net_of_port[pin] = net
    masters = {name: c["master"] for name, c in design["components"].items()}

    def next_stop(net, chain, seen):
        """Nearest chain element behind a net, through buffers and inverters."""
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin == "scan_out[%d]" % chain:
                    return ("end", None)
                master = masters.get(inst, "")
                if pin == "SI" and master.startswith("SDFH") and inst not in seen:
                    return ("flop", inst)
                if master == "pse_lane" and pin.startswith("scan_in["):
                    return ("block", (inst, pin))
            for inst, pin in loads.get(current, []):
                if PASS_THROUGH.match(masters.get(inst, "")) and pin == "A":
                    output = drivers.get((inst, "Y"))
                    if output is not None:
                        queue.append(output)
        return (None, None)

    chains = []
    seen = set()
    for chain in range(count):
        net = net_of_port.get("scan_in[%d]" % chain)
        length = 0
        blocks = []
        ended = False
        while net is not None:
            kind, item = next_stop(net, chain, seen)
            if kind == "end":
                ended = True
                break
            if kind == "flop":
                seen.add(item)
                length += 1
                net = drivers.get((item, "QN"))
            elif kind == "block":
                blocks.append("%s/%s" % item)
                net = drivers.get((item[0], item[1].replace("scan_in", "scan_out")))
            else:
                net = None
        chains.append({"length": length, "ended": ended, "blocks": blocks})
    flops = sum(1 for c in design["components"].values() if c["master"].startswith("SDFH"))
    return chains, flops, len(seen)


def check_scan(report, design, level, lane_chains):
    count = 4 if level == "pse_lane" else 16
    chains, flops, stitched = trace_chains(design, count, 4)
    report.check(all(chain["ended"] for chain in chains),
                 "%d chains from scan_in to scan_out (%d open)" % (count, sum(not c["ended"] for c in chains)))
    report.check(stitched == flops, "every scan flop in a chain (%d of %d)" % (stitched, flops))
    lengths = [chain["length"] for chain in chains]
    if level == "pse_top":
        lane_lengths = read_lane_chains(lane_chains)
        report.check(sorted(lane_lengths) == list(range(4)),
                     "lane chains 0 to 3 in %s (%s)" % (lane_chains, " ".join(map(str, sorted(lane_lengths))) or "none"))
        for index, chain in enumerate(chains):
            expected = "u_lane%d/scan_in[%d]" % (index // 4, index % 4)
            report.check(chain["blocks"] == [expected], "chain %d passes %s" % (index, expected))
        if lane_lengths:
            lengths = [length + lane_lengths[index % 4] for index, length in enumerate(lengths)]
    spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths)) if lengths and min(lengths) else 1.0
    report.check(spread <= CHAIN_SPREAD_MAX, "chain lengths %d to %d (spread %.2f%%)"
                 % (min(lengths), max(lengths), 100 * spread))


def read_lane_chains(path):
    lengths = {}
    if path.exists():
        for chain, flops in re.findall(r"^chain (\d+) flops (\d+)", path.read_text(), re.M):
            lengths[int(chain)] = int(flops)
    return lengths


# BAD INPUT

def move_pin(source, target, pin_name):
    """Writes a copy of the DEF in which one pin trades places with the next."""
    text = pathlib.Path(source).read_text()
    design = read_def(source)
    signal = sorted((pin["x"], name) for name, pin in design["pins"].items() if not pin["special"])
    names = [name for _, name in signal]
    index = names.index(pin_name)
    neighbour = names[index + 1]
    places = {}
    for name in (pin_name, neighbour):
        escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
        match = re.search(r"- (?:%s|%s) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
                          % (re.escape(name), escaped), text)
        places[name] = match
    first, second = places[pin_name], places[neighbour]
    spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))])
    for start, end, value in reversed(spans):
        text = text[:start] + value + text[end:]
    pathlib.Path(target).write_text(text)


def swap_pins(source, target, pin_name):
    """Writes a copy of a pin order file in which one pin trades names with its east neighbour."""
    lines = pathlib.Path(source).read_text().splitlines()
    rows = [index for index, line in enumerate(lines) if line.split() and not line.startswith("#")]
    names = [lines[index].split()[0] for index in rows]
    here = rows[names.index(pin_name)]
    there = rows[names.index(pin_name) + 1]
    first, second = lines[here].split(), lines[there].split()
    first[0], second[0] = second[0], first[0]
    lines[here], lines[there] = " ".join(first), " ".join(second)
    pathlib.Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(MAX_LAYER))
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file", help="placed design, by default the flow's last stage")
    parser.add_argument("--write-moved-pin", nargs=2, metavar=("PIN", "FILE"),
                        help="write a copy of the placed DEF with PIN moved past its neighbour, and stop")
    parser.add_argument("--pin-order", help="the top's hand-off pin order, by default build/handoff/pse_top_pins.txt")
    parser.add_argument("--lane-lef", help="the lane's abstract, by default build/pse_lane/views/pse_lane.lef")
    parser.add_argument("--lane-chains", help="the lane's chain report, whose lengths add to the top's chains, "
                        "by default build/pse_lane/reports/5_scan_chains.rpt")
    parser.add_argument("--write-swapped-pins", nargs=2, metavar=("PIN", "FILE"),
                        help="write a copy of the pin order with PIN and its east neighbour swapped, and stop")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    build = pathlib.Path(args.build)
    placed_def = pathlib.Path(args.def_file) if args.def_file else build / args.level / "6_repair.def"
    if args.write_moved_pin:
        move_pin(placed_def, args.write_moved_pin[1], args.write_moved_pin[0])
        return 0
    pin_order = pathlib.Path(args.pin_order) if args.pin_order else build / "handoff" / "pse_top_pins.txt"
    if args.write_swapped_pins:
        swap_pins(pin_order, args.write_swapped_pins[1], args.write_swapped_pins[0])
        return 0

    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [kit / "asap7sc7p5t_28_L_1x_220121a.lef", kit / "asap7sc7p5t_28_R_1x_220121a.lef",
            kit / "asap7sc7p5t_28_SL_1x_220121a.lef", kit / "fakeram_256x64.lef", kit / "fakeram_256x128.lef"]
    lane_lef = pathlib.Path(args.lane_lef) if args.lane_lef else build / "pse_lane" / "views" / "pse_lane.lef"
    lane_chains = pathlib.Path(args.lane_chains) if args.lane_chains else build / "pse_lane" / "reports" / "5_scan_chains.rpt"
    if args.level == "pse_top":
        lefs.append(lane_lef)
    sizes = read_lef_sizes(lefs)
    settings = read_flow_settings(root / "flow" / args.level / "setup.tcl")
    pins_text = (root / "flow" / args.level / "pins.tcl").read_text()
    order = expand_pin_list(pins_text)

    report = Report()
    floorplan = read_def(build / args.level / "2_floorplan.def")
    design = read_def(placed_def)
    print("%s: %s" % (args.level, placed_def))

    check_utilization(report, floorplan, sizes, settings)
    check_macros(report, design, sizes)
    if args.level == "pse_top":
        check_lanes(report, design, sizes)
        spec_order = interface_pin_order(root / "doc" / "interface.rst")
        report.check(order == spec_order, "flow/pse_top/pins.tcl lists the interface note's order%s"
                     % first_difference(order, spec_order))
        check_handoff_order(report, pin_order, spec_order, settings)
        check_m7_over_lanes(report, design, sizes)
    check_pins(report, design, order, "flow/%s/pins.tcl" % args.level)
    check_layers(report, design, settings, args.level)
    check_scan(report, design, args.level, lane_chains)

    print("%d failed" % len(report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
