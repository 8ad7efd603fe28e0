import argparse
import collections
import csv
import json
import re
import statistics
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ["pse_lane", "pse_top"]
FLAVOURS = ["L", "R", "SL"]
HOLD_MARGIN_PS = 10.0
AREA_TOLERANCE_UM2 = 0.05
POWER_TOLERANCE_MW = 0.01

KINDS = [
    "logic", "flop", "clock gate", "tie cell", "port buffer", "scan enable tree", "clock tree",
    "hold buffer", "design-repair buffer", "setup-repair buffer", "setup-repair rebuilt logic",
]
NOT_CELL_AREA = ["tap", "filler", "SRAM", "lane"]

# Port groups, longest prefix first where two overlap
LANE_INPUTS = ["fill_", "cfg_", "rec_credit", "rst_n", "scan_", "test_mode"]
LANE_OUTPUTS = ["rec_", "slot_", "evt_", "scan_out"]
TOP_INPUTS = ["pg_", "s_axi_", "axi_clken", "res_ready", "scan_", "test_mode", "rst_n"]
OUTPUT_PORTS = ["pg_ready", "res_", "s_axi_", "rec_", "slot_", "evt_", "scan_out"]


def fail(message):
    sys.exit(f"accounting: {message}")


def read_tsv(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as source:
        return list(csv.DictReader(source, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def kind_of(name, master, cell_type):
    if cell_type == "BLOCK":
        return "SRAM" if master.startswith("fakeram") else "lane"
    if cell_type == "CORE_SPACER" or master.startswith("FILLER"):
        return "filler"
    if cell_type == "CORE_WELLTAP" or master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("TIE"):
        return "tie cell"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(DFF|SDF)", master):
        return "flop"
    for pattern, kind in [
        (r"hold\d+$", "hold buffer"),
        (r"(load_slew|max_length)\d+$", "design-repair buffer"),
        (r"rebuffer\d+$", "setup-repair buffer"),
        (r"remap\d+$", "setup-repair rebuilt logic"),
        (r"(input|output)\d+$", "port buffer"),
        (r"clkbuf_", "clock tree"),
        (r"scan_en_tree_", "scan enable tree"),
    ]:
        if re.match(pattern, name):
            return kind
    return "logic"


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None


def prefix_group(name, prefixes):
    for prefix in prefixes:
        if name.startswith(prefix):
            return prefix
    return "other"


class Writer:
    def __init__(self, out, header):
        self.out = out
        self.header = header
        self.written = []

    def table(self, name, columns, rows):
        path = self.out / name
        with open(path, "w", newline="") as target:
            target.write(f"# {self.header}\n")
            table = csv.writer(target, lineterminator="\n")
            table.writerow(columns)
            for row in rows:
                table.writerow([f"{value:.3f}" if isinstance(value, float) else value for value in row])
        self.written.append(path)


# CELLS BY KIND AND STAGE
def stage_cells(work, level, stage):
    rows = read_tsv(work / level / f"cells_{stage}.tsv")
    return {plain(row["instance"]): (row["master"], row["type"], float(row["area_um2"])) for row in rows}


def cell_tables(args, writer, reports, cells):
    stages = args.stages.split()
    by_kind = []
    by_stage = []
    for level in LEVELS:
        final = cells[level][stages[-1]]
        first_seen = {}
        for stage in stages:
            for name in cells[level][stage]:
                first_seen.setdefault(name, stage)

        count = collections.Counter()
        area = collections.Counter()
        added = collections.Counter()
        synth_count = collections.Counter()
        synth_area = collections.Counter()
        for name, (master, cell_type, size) in cells[level][stages[0]].items():
            kind = kind_of(name, master, cell_type)
            synth_count[kind] += 1
            synth_area[kind] += size
        for name, (master, cell_type, size) in final.items():
            kind = kind_of(name, master, cell_type)
            count[kind] += 1
            area[kind] += size
            added[kind, first_seen[name]] += 1

        total = sum(area[kind] for kind in KINDS)
        expected = reports[level]["figures"]["cell_area_um2"]
        if abs(total - expected) > AREA_TOLERANCE_UM2:
            fail(f"{level} cell area {total:.3f} um2 against sign-off's {expected:.3f} um2")
        for kind in KINDS + NOT_CELL_AREA:
            by_kind.append([level, kind, kind in KINDS, synth_count[kind], synth_area[kind], count[kind], area[kind],
                            100.0 * area[kind] / total if kind in KINDS else ""]
                           + [added[kind, stage] for stage in stages])
        by_kind.append([level, "cell area", True, sum(synth_count[k] for k in KINDS),
                        sum(synth_area[k] for k in KINDS), sum(count[k] for k in KINDS), total, 100.0]
                       + [sum(added[k, stage] for k in KINDS) for stage in stages])

        previous = {}
        for stage in stages:
            present = cells[level][stage]
            stage_count = collections.Counter()
            stage_area = collections.Counter()
            stage_added = collections.Counter()
            stage_removed = collections.Counter()
            for name, (master, cell_type, size) in present.items():
                kind = kind_of(name, master, cell_type)
                stage_count[kind] += 1
                stage_area[kind] += size
                if previous and name not in previous:
                    stage_added[kind] += 1
            for name, (master, cell_type, size) in previous.items():
                if name not in present:
                    stage_removed[kind_of(name, master, cell_type)] += 1
            for kind in KINDS:
                by_stage.append([level, stage, kind, stage_count[kind], stage_area[kind],
                                 stage_added[kind], stage_removed[kind]])
            by_stage.append([level, stage, "cell area", sum(stage_count[k] for k in KINDS),
                             sum(stage_area[k] for k in KINDS), sum(stage_added[k] for k in KINDS),
                             sum(stage_removed[k] for k in KINDS)])
            previous = present

    writer.table("cells_by_kind.csv",
                 ["level", "kind", "in_cell_area", "synth_count", "synth_area_um2", "final_count", "final_area_um2",
                  "final_area_pct"] + [f"added_{stage}" for stage in stages], by_kind)
    writer.table("cells_by_stage.csv",
                 ["level", "stage", "kind", "count", "area_um2", "added", "removed"], by_stage)


# THRESHOLD FLAVOURS
def vt_table(args, writer, cells):
    rows = []
    final_stage = args.stages.split()[-1]
    for level in LEVELS:
        count = collections.Counter()
        area = collections.Counter()
        for name, (master, cell_type, size) in cells[level][final_stage].items():
            if kind_of(name, master, cell_type) not in KINDS:
                continue
            flavour = flavour_of(master)
            if flavour is None:
                fail(f"{level} cell {name} of {master} has no threshold flavour")
            count[flavour] += 1
            area[flavour] += size
        cells_total = sum(count.values())
        area_total = sum(area.values())
        for flavour in FLAVOURS:
            rows.append([level, flavour, count[flavour], 100.0 * count[flavour] / cells_total,
                         area[flavour], 100.0 * area[flavour] / area_total])
    writer.table("vt_share.csv", ["level", "flavour", "cells", "cells_pct", "area_um2", "area_pct"], rows)


# HOLD BUFFERS
def start_pin(level, startpoint, launch):
    """A port, a lane pin or a register pin. A lane's view starts its paths at
    the lane's clock pin, and the pin after it is the lane output."""
    owner, _, pin = startpoint.rpartition("/")
    if level == "pse_top" and re.match(r"u_lane\d+$", owner) and pin == "clk":
        return launch
    return startpoint


def endpoint_group(level, endpoint, launch, srams):
    """Group of a hold path by the pin that it protects, then by where it starts."""
    owner, _, pin = endpoint.rpartition("/")
    if level == "pse_top" and re.match(r"u_lane\d+$", owner):
        return f"lane input {prefix_group(pin, LANE_INPUTS)}"
    if owner in srams:
        return "SRAM input pins"
    if pin == "SI":
        return "scan path (SI)"
    if not owner:
        return f"output port {prefix_group(endpoint, OUTPUT_PORTS)}"
    start_owner, _, start_pin = launch.rpartition("/")
    if level == "pse_top" and re.match(r"u_lane\d+$", start_owner):
        return f"register behind lane output {prefix_group(start_pin, LANE_OUTPUTS)}"
    if not start_owner:
        inputs = TOP_INPUTS if level == "pse_top" else LANE_INPUTS
        return f"register behind input {prefix_group(launch, inputs)}"
    return f"register to register in {owner.split('.')[0]}"


def hold_tables(args, writer, cells):
    runs = args.hold_runs.split()
    final_stage = args.stages.split()[-1]
    buffer_rows = []
    end_rows = []
    summary_rows = []
    for level in LEVELS:
        final = cells[level][final_stage]
        srams = {name for name, (master, cell_type, _) in final.items() if cell_type == "BLOCK"
                 and master.startswith("fakeram")}
        first_seen = {}
        for stage in args.stages.split():
            for name in cells[level][stage]:
                first_seen.setdefault(name, stage)

        # Each buffer's group comes from the worst hold path through it in the
        # flow's own reading, over both of the flow's corners
        worst = {}
        for run in runs:
            if not run.startswith("flow_"):
                continue
            path = args.work / level / f"hold_{run}" / "through.tsv"
            for row in read_tsv(path):
                if row["slack_ps"] == "NA":
                    continue
                slack = float(row["slack_ps"])
                if row["buffer"] not in worst or slack < worst[row["buffer"]][0]:
                    worst[row["buffer"]] = (slack, plain(row["endpoint"]),
                                            start_pin(level, plain(row["startpoint"]), plain(row["launch"])))
        if not worst:
            fail(f"{level}: no run gave the paths through the hold buffers")

        reach = {plain(row["buffer"]): row for row in read_tsv(args.work / level / "paths" / "hold_reach.tsv")}
        power = {plain(row["instance"]): float(row["total_w"]) * 1e3
                 for row in read_tsv(args.signoff / level / "power" / "instances.tsv")}
        missing = [name for name in reach if name not in power]
        if missing:
            fail(f"{level}: hold buffer {missing[0]} has no power in sign-off's table")
        groups = collections.defaultdict(list)
        for name, row in reach.items():
            if name in worst:
                slack, endpoint, launch = worst[name]
                group = endpoint_group(level, endpoint, launch, srams)
            else:
                slack = None
                group = "no timed path through it"
            groups[group].append((name, slack))

        for group in sorted(groups):
            members = groups[group]
            slacks = [slack for _, slack in members if slack is not None]
            endpoints = set()
            for name, _ in members:
                endpoints.update(plain(reach[name]["endpoints"]).split())
            buffer_rows.append([
                level, group, len(members), sum(final[name][2] for name, _ in members),
                sum(power[name] for name, _ in members),
                sum(1 for name, _ in members if first_seen[name] == "7_clock"),
                sum(1 for name, _ in members if first_seen[name] == "8_groute"),
                sum(1 for name, _ in members if first_seen[name] not in ("7_clock", "8_groute")),
                len(endpoints),
                statistics.median(slacks) if slacks else "",
                sum(1 for slack in slacks if slack > 2 * HOLD_MARGIN_PS),
            ])

        # Ends that miss hold without the buffers, by group and run
        counts = collections.Counter()
        for run in runs:
            folder = args.work / level / f"hold_{run}"
            summary = read_tsv(folder / "summary.tsv")
            if len(summary) != 1:
                fail(f"{folder}/summary.tsv holds {len(summary)} lines")
            summary = summary[0]
            if summary["left"] != "0":
                fail(f"{level} {run}: {summary['left']} hold buffers stayed in place")
            summary_rows.append([level, run, summary["buffers"], summary["with_missed"], summary["with_under_margin"],
                                 summary["without_missed"], summary["without_under_margin"]])
            for row in read_tsv(folder / "without_buffers.tsv"):
                group = endpoint_group(level, plain(row["endpoint"]),
                                       start_pin(level, plain(row["startpoint"]), plain(row["launch"])), srams)
                if float(row["slack_ps"]) < 0:
                    counts[group, run] += 1
                if run.startswith("flow_"):
                    counts[group, run + "_margin"] += 1
        columns = []
        for run in runs:
            columns.append(run)
            if run.startswith("flow_"):
                columns.append(run + "_margin")
        for group in sorted({group for group, _ in counts} | set(groups)):
            end_rows.append([level, group] + [counts[group, column] for column in columns])

    writer.table("hold_buffers.csv",
                 ["level", "group", "buffers", "area_um2", "power_mw", "added_7_clock", "added_8_groute", "added_later",
                  "endpoints_reached", "median_worst_slack_ps", "buffers_over_20ps"], buffer_rows)
    writer.table("hold_ends.csv",
                 ["level", "group"] + [f"missed_{column}" if not column.endswith("_margin")
                                       else f"under_10ps_{column[:-len('_margin')]}" for column in columns],
                 end_rows)
    writer.table("hold_runs.csv",
                 ["level", "run", "buffers", "missed_with", "under_10ps_with", "missed_without", "under_10ps_without"],
                 summary_rows)


# DESIGN-REPAIR BUFFERS
def design_table(args, writer, cells):
    rows = []
    final_stage = args.stages.split()[-1]
    for level in LEVELS:
        folder = args.work / level / "design"
        final = cells[level][final_stage]
        lanes = {name for name, (master, cell_type, _) in final.items() if cell_type == "BLOCK"
                 and not master.startswith("fakeram")}
        roots = {row["driver"]: row for row in read_tsv(folder / "design_roots.tsv")}
        broken = collections.defaultdict(set)
        for row in read_tsv(folder / "limits_without_buffers.tsv"):
            broken[row["net"]].add(row["check"])
        power = {plain(row["instance"]): float(row["total_w"]) * 1e3
                 for row in read_tsv(args.signoff / level / "power" / "instances.tsv")}
        table = collections.defaultdict(lambda: [0, 0, [], 0.0, 0.0])
        for row in read_tsv(folder / "design_nets.tsv"):
            if row["driver"] not in roots:
                fail(f"{level}: no net after removal for driver {row['driver']}")
            owners = set(row["over_macros"].split())
            pins = set(row["macro_loads"].split()) | set(row["macro_driver"].split())
            if pins & lanes:
                place = "into a lane pin"
            elif pins:
                place = "into an SRAM pin"
            elif owners & lanes:
                place = "over a lane"
            elif owners:
                place = "over an SRAM"
            else:
                place = "clear of macros"
            length = "long wire" if float(row["hpwl_um"]) > float(row["long_wire_um"]) else "shorter"
            limits = "+".join(sorted(broken.get(roots[row["driver"]]["net"], ()))) or "none"
            entry = table[place, length, limits]
            entry[0] += 1
            entry[1] += int(row["buffers"])
            entry[2].append(float(roots[row["driver"]]["worst_slew_ps"]))
            for name in plain(row["names"]).split():
                if name not in power:
                    fail(f"{level}: design-repair buffer {name} has no power in sign-off's table")
                entry[3] += final[name][2]
                entry[4] += power[name]
        for (place, length, limits), (nets, buffers, slews, area, buffer_power) in sorted(table.items()):
            rows.append([level, place, length, limits, nets, buffers, area, buffer_power,
                         statistics.median(slews), max(slews)])
    writer.table("design_repair.csv",
                 ["level", "where", "length", "limit_broken_without", "nets", "buffers", "area_um2", "power_mw",
                  "median_worst_slew_without_ps", "max_worst_slew_without_ps"], rows)


# POWER
def power_group(name, master):
    if master == "pse_lane":
        return "lanes"
    if master.startswith("fakeram"):
        return "SRAMs"
    kind = kind_of(name, master, "")
    if kind in ("clock tree", "clock gate"):
        return "clock network"
    if kind == "flop":
        return "registers"
    if kind in ("filler", "tap"):
        return "taps and fillers"
    return "combinational"


def power_tables(args, writer, reports, macro_mw):
    rows = []
    leakage_rows = []
    gate_rows = []
    for level in LEVELS:
        table = read_tsv(args.signoff / level / "power" / "instances.tsv")
        power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        leakage = collections.defaultdict(lambda: [0, 0.0])
        srams = 0
        lanes = 0
        for row in table:
            name, master = plain(row["instance"]), row["cell"]
            group = power_group(name, master)
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            keys = [(group, "")]
            if group in ("combinational", "clock network"):
                keys.append((group, kind_of(name, master, "")))
            for key in keys:
                entry = power[key]
                entry[0] += 1
                for index, value in enumerate(values):
                    entry[index + 1] += value
            flavour = flavour_of(master)
            if flavour and group != "taps and fillers":
                leakage[flavour][0] += 1
                leakage[flavour][1] += values[2]
            srams += master.startswith("fakeram")
            lanes += master == "pse_lane"

        # Sign-off adds the specification's estimate for each SRAM and each
        # lane's own workload power to what the table holds
        sram_masters = {row["cell"] for row in table if row["cell"].startswith("fakeram")}
        estimate = sum(macro_mw[level].get(master, 0.0) * sum(1 for row in table if row["cell"] == master)
                       for master in sram_masters)
        lane_mw = reports["pse_lane"]["figures"]["power_mw"] * lanes
        total = sum(entry[4] for (group, kind), entry in power.items() if not kind) + estimate + lane_mw
        expected = reports[level]["figures"]["power_mw"]
        if abs(total - expected) > POWER_TOLERANCE_MW:
            fail(f"{level} power {total:.3f} mW against sign-off's {expected:.3f} mW")

        order = ["clock network", "registers", "combinational", "SRAMs", "lanes", "taps and fillers"]
        for group in order:
            for (key_group, kind), entry in sorted(power.items()):
                if key_group != group:
                    continue
                label = kind if kind else group
                rows.append([level, group, label, "Liberty and activity", entry[0], entry[1], entry[2], entry[3],
                             entry[4], 100.0 * entry[4] / total])
            if group == "SRAMs" and srams:
                rows.append([level, group, "SRAM estimate per instance", "specification estimate", srams, "", "", "",
                             estimate, 100.0 * estimate / total])
            if group == "lanes" and lanes:
                rows.append([level, group, "lane workload power", "lane sign-off", lanes, "", "", "",
                             lane_mw, 100.0 * lane_mw / total])
        rows.append([level, "total", "total", "sign-off", "", "", "", "", total, 100.0])

        leakage_total = sum(entry[1] for entry in leakage.values())
        for flavour in FLAVOURS:
            count, value = leakage[flavour]
            leakage_rows.append([level, flavour, count, value * 1e3,
                                 100.0 * value / leakage_total if leakage_total else 0.0])

        # Clock gates and their enables, from the activity of the workload run
        activity = {}
        with open(args.signoff / level / "activity" / "activity.tcl") as source:
            for line in source:
                match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
                if match:
                    activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        if not activity:
            fail(f"{level}: no activity read")
        clock_rate = activity["clk"][0]
        gates = read_tsv(args.work / level / "paths" / "clock_gates.tsv")
        flops = sum(1 for row in table if kind_of(plain(row["instance"]), row["cell"], "") == "flop")
        gated = 0
        for gate in gates:
            name = plain(gate["gate"])
            for pin in ("ENA", "GCLK"):
                if f"{name}.{pin}" not in activity:
                    fail(f"{level}: no activity for {name}.{pin}")
            enable_rate, enable_high = activity[f"{name}.ENA"]
            clock_out = activity[f"{name}.GCLK"][0]
            registers = int(gate["registers"])
            gated += registers
            gate_rows.append([level, name, registers, gate["gates"].replace("\\", ""), f"{enable_high:.3g}",
                              f"{enable_rate / clock_rate * 2:.3g}", f"{clock_out / activity[f'{name}.CLK'][0]:.3g}"])
        gate_rows.append([level, "all gates", gated, "", "", "", 100.0 * gated / flops])

    writer.table("power.csv",
                 ["level", "group", "part", "source", "instances", "internal_mw", "switching_mw", "leakage_mw",
                  "total_mw", "share_pct"], rows)
    writer.table("leakage_by_vt.csv", ["level", "flavour", "cells", "leakage_uw", "share_pct"], leakage_rows)
    writer.table("clock_gates.csv",
                 ["level", "gate", "registers", "gates_behind", "enable_high", "enable_toggles_per_cycle",
                  "clock_pulses_passed"], gate_rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--signoff-label", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--hold-runs", required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    header = (f"written by flow/accounting/tables.py at commit {commit} from {args.label} "
              f"and {args.signoff_label}")
    reports = {level: json.loads((args.signoff / level / "report.json").read_text()) for level in LEVELS}
    macro_mw = {}
    for level in LEVELS:
        limits = Path("signoff") / f"{level}.limits.toml"
        with open(limits, "rb") as source:
            macro_mw[level] = tomllib.load(source).get("power", {}).get("macro_mw", {})
        if not macro_mw[level]:
            fail(f"{limits} gives no SRAM power estimate")

    cells = {level: {stage: stage_cells(args.work, level, stage) for stage in args.stages.split()}
             for level in LEVELS}
    args.out.mkdir(parents=True, exist_ok=True)
    writer = Writer(args.out, header)
    cell_tables(args, writer, reports, cells)
    vt_table(args, writer, cells)
    hold_tables(args, writer, cells)
    design_table(args, writer, cells)
    power_tables(args, writer, reports, macro_mw)
    for path in writer.written:
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
