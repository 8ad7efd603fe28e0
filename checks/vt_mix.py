import argparse
import os
import pathlib
import re
import sys

LEVELS = ["pse_lane", "pse_top"]
LANE_MASTER = "pse_lane"

# Latest layout or netlist of a level first
SOURCES = ["final.def", "final.v", "7_clock.def", "6_repair.def", "6_repair.v", "5_stitch.v",
           "2_floorplan.def", "1_synth.v"]

CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = ["L", "R", "SL", "SRAM"]
SLVT_LEF = "lef/asap7sc7p5t_28_SL_1x_220121a.lef"

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


# READERS

def def_instances(text):
    inside = False
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(1), match.group(2)


def verilog_instances(text):
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(2), match.group(1)


def instances(path):
    text = pathlib.Path(path).read_text()
    reader = def_instances if path.endswith(".def") else verilog_instances
    return list(reader(text))


def latest_source(build, level):
    for name in SOURCES:
        path = os.path.join(build, level, name)
        if os.path.exists(path):
            return path
    return None


# COUNTS

def count(masters):
    counts = dict.fromkeys(FLAVOURS, 0)
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(2)] += 1
    return counts


def share(counts, flavour):
    total = sum(counts.values())
    return 100.0 * counts[flavour] / total if total else 0.0


def row(label, counts, source):
    shares = "".join(f"{share(counts, flavour):7.1f}%" for flavour in FLAVOURS)
    return f"{label:<10} {sum(counts.values()):>8,}{shares} {counts['SL']:>8,}  {source}"


# BROKEN COPY
# Cells of a level take their SLVT twin, the most common masters first, until
# the level's SLVT share is past the limit.

def slvt_masters(kit):
    names = set()
    for line in pathlib.Path(kit, SLVT_LEF).read_text().splitlines():
        if line.startswith("MACRO "):
            names.add(line.split()[1])
    return names


def write_slvt_copy(source, destination, limit, kit):
    pairs = instances(source)
    twins = slvt_masters(kit)
    counts = count(master for _, master in pairs)
    total = sum(counts.values())
    frequency = {}
    for _, master in pairs:
        match = CELL.match(master)
        if match and match.group(2) in ("L", "R") and not PHYSICAL.match(master):
            frequency[master] = frequency.get(master, 0) + 1
    swapped = {}
    slvt = counts["SL"]
    for master in sorted(frequency, key=lambda name: (-frequency[name], name)):
        if 100.0 * slvt / total > limit:
            break
        twin = CELL.match(master).group(1) + "_ASAP7_75t_SL"
        if twin in twins:
            swapped[master] = twin
            slvt += frequency[master]
    if 100.0 * slvt / total <= limit:
        sys.exit(f"{source}: no set of SLVT twins takes the share past {limit}%")
    pattern = re.compile(r"(?<![\w$])(" + "|".join(map(re.escape, swapped)) + r")(?![\w$])")
    text = pathlib.Path(source).read_text()
    pathlib.Path(destination).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(destination).write_text(pattern.sub(lambda match: swapped[match.group(1)], text))
    names = ", ".join(f"{master} -> {twin}" for master, twin in swapped.items())
    print(f"wrote {destination}: {names}, SLVT {100.0 * slvt / total:.1f}%")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour among the standard cells")
    parser.add_argument("--build", default="build")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--design", action="append", default=[], metavar="LEVEL=FILE",
                        help="DEF or Verilog of a level in place of its latest")
    parser.add_argument("--report", help="also write the table here")
    parser.add_argument("--write-slvt-copy", nargs=2, metavar=("LEVEL", "FILE"),
                        help="write a copy of the level's latest layout past the limit, and stop")
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    sources = {level: latest_source(args.build, level) for level in LEVELS}
    for item in args.design:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--design takes LEVEL=FILE with LEVEL one of {', '.join(LEVELS)}")
        sources[level] = path

    if args.write_slvt_copy:
        level, destination = args.write_slvt_copy
        if not sources.get(level):
            sys.exit(f"FAIL {level}: no layout or netlist under {args.build}/{level}")
        write_slvt_copy(sources[level], destination, args.limit, kit)
        return

    problems = []
    lines = [f"{'level':<10} {'cells':>8}" + "".join(f"{flavour:>8}" for flavour in FLAVOURS) + f" {'SL cells':>8}  source"]
    counts = {}
    lanes = 0
    for level in LEVELS:
        source = sources[level]
        if not source or not os.path.exists(source):
            problems.append(f"{level}: no layout or netlist ({source or args.build + '/' + level})")
            continue
        pairs = instances(source)
        counts[level] = count(master for _, master in pairs)
        if not sum(counts[level].values()):
            problems.append(f"{level}: no standard cell read from {source}")
        if level == "pse_top":
            lanes = sum(1 for _, master in pairs if master == LANE_MASTER)
        lines.append(row(level, counts[level], source))

    if len(counts) == len(LEVELS):
        if not lanes:
            problems.append(f"pse_top: no instance of {LANE_MASTER}")
        flat = {flavour: counts["pse_top"][flavour] + lanes * counts["pse_lane"][flavour] for flavour in FLAVOURS}
        counts["flat"] = flat
        lines.append(row("flat", flat, f"top and {lanes} lanes"))

    for label, level_counts in counts.items():
        slvt = share(level_counts, "SL")
        if slvt > args.limit:
            problems.append(f"{label}: SLVT {slvt:.1f}% over the limit of {args.limit:g}%")

    lines += [f"FAIL {problem}" for problem in problems]
    if not problems:
        lines.append(f"PASS SLVT share within {args.limit:g}% at every level and flat")
    text = "\n".join(lines) + "\n"
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
