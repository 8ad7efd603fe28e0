import argparse
import csv
import re
import statistics
from pathlib import Path

STAGES = ["6_repair", "7_clock", "8_groute", "final", "final_signoff_spef"]
STAGE_NAMES = {
    "6_repair": "placement estimate, ideal clocks",
    "7_clock": "placement estimate, clock tree",
    "8_groute": "global-route estimate",
    "final": "flow extraction",
    "final_signoff_spef": "sign-off's SPEF in the flow's timer",
}
CHECKS = [("setup", "SS"), ("hold", "FF")]
QUANTITIES = ["total_c", "ground_c", "coupling_c", "resistance"]
RATIO_FLOOR_FF = 1.0


def net_name(name):
    return name.replace("\\", "")


def read_spef(path):
    """Per net: total, ground and coupling capacitance in fF and summed resistance in ohms."""
    names = {}
    nets = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if not line.strip():
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = net_name(names.get(fields[1], fields[1]))
                net = [float(fields[2]) * c_scale, 0.0, 0.0]
                nets[name] = net
                section = None
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END") or line.startswith("*CONN"):
                section = None
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net[1] += float(fields[2]) * c_scale
            elif section == "res":
                net[2] += float(line.split()[3]) * r_scale
    # Coupling is what the net's total holds beyond its ground capacitance.
    # Rounding in the file leaves a few aF where a net has none.
    return {name: {"total_c": total, "ground_c": ground,
                   "coupling_c": total - ground if total - ground > 1e-3 else 0.0,
                   "resistance": resistance}
            for name, (total, ground, resistance) in nets.items()}


def percentile(values, share):
    if not values:
        return None
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def compare(flow, signoff, clock_nets):
    """Rows of totals and per-net ratio spread over the nets that both files hold."""
    rows = []
    common = [name for name in signoff if name in flow]
    for net_class in ["all", "signal", "clock"]:
        if net_class == "all":
            names = common
        elif net_class == "clock":
            names = [name for name in common if name in clock_nets]
        else:
            names = [name for name in common if name not in clock_nets]
        for quantity in QUANTITIES:
            flow_total = sum(flow[name][quantity] for name in names)
            signoff_total = sum(signoff[name][quantity] for name in names)
            ratios = [flow[name][quantity] / signoff[name][quantity] for name in names
                      if signoff[name]["total_c"] > RATIO_FLOOR_FF and signoff[name][quantity] > 0]
            rows.append({
                "class": net_class,
                "nets": len(names),
                "quantity": quantity,
                "flow_total": flow_total,
                "signoff_total": signoff_total,
                "flow_over_signoff": flow_total / signoff_total if signoff_total else None,
                "signoff_over_flow": signoff_total / flow_total if flow_total > 1e-6 * signoff_total else None,
                "ratio_nets": len(ratios),
                "ratio_p5": percentile(ratios, 0.05),
                "ratio_median": statistics.median(ratios) if ratios else None,
                "ratio_p95": percentile(ratios, 0.95),
            })
    return rows


def read_def_lengths(path):
    """Routed wire length per net and layer in um, from the NETS section of a DEF."""
    lengths = {}
    units = 1000.0
    in_nets = False
    name = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    layer_word = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                break
            elif in_nets:
                if stripped.startswith("- "):
                    name = net_name(stripped.split()[1])
                    lengths[name] = {}
                    continue
                found = layer_word.search(stripped)
                if not found or name is None:
                    continue
                layer = found.group(1)
                last = None
                total = 0.0
                for x_text, y_text in point.findall(stripped[found.end():]):
                    x = last[0] if x_text == "*" else float(x_text)
                    y = last[1] if y_text == "*" else float(y_text)
                    if last is not None:
                        total += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                if total:
                    lengths[name][layer] = lengths[name].get(layer, 0.0) + total / units
    return lengths


def read_wire_rc(path):
    """The signal and clock wire RC of the platform's estimate, per um."""
    rc = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if found:
                rc[found.group(1)] = (float(found.group(2)) * 1e3, float(found.group(3)))
    return rc


def read_table(path):
    with open(path) as source:
        return [line.rstrip("\n").split("\t") for line in source if line.strip()]


def slack(text):
    return None if text in ("NA", "") else float(text)


def number(value, digits=3):
    if value is None:
        return "NA"
    return f"{value:.{digits}f}"


def write_csv(path, header, rows, note):
    with open(path, "w", newline="") as target:
        target.write(f"# {note}\n")
        writer = csv.writer(target)
        writer.writerow(header)
        writer.writerows(rows)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(
        description="Tables of the flow's parasitics and slack against sign-off's, from the runs of make correlation")
    parser.add_argument("--build", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    build = Path(args.build)
    work = Path(args.work)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    note = f"Generated by flow/correlation/tables.py (make correlation) from {args.label or build}"
    wire_rc = read_wire_rc(Path(args.platform) / "setRC.tcl")

    parasitic_rows = []
    length_rows = []
    slack_rows = {}
    summary_rows = []
    for level in args.levels.split():
        clock_nets = {net_name(line.strip())
                      for line in open(work / "signoff" / f"{level}_SS" / "clock_nets.txt") if line.strip()}
        signoff = {corner: read_spef(build / "signoff" / level / "parasitics" / f"{corner}.spef")
                   for corner in ("SS", "FF")}

        # EXTRACTION AND ESTIMATES AGAINST SIGN-OFF
        flow_files = [
            ("flow extraction final.spef", build / level / "spef" / "final.spef", "SS"),
            (f"flow extraction {level}_SS.spef", build / level / "spef" / f"{level}_SS.spef", "SS"),
            (f"flow extraction {level}_FF.spef", build / level / "spef" / f"{level}_FF.spef", "FF"),
            ("placement estimate 6_repair", work / "stage" / f"{level}_6_repair_SS" / "estimate.spef", "SS"),
            ("placement estimate 7_clock", work / "stage" / f"{level}_7_clock_SS" / "estimate.spef", "SS"),
            ("global-route estimate 8_groute", work / "stage" / f"{level}_8_groute_SS" / "estimate.spef", "SS"),
        ]
        for source_name, path, corner in flow_files:
            # The view runs copy final.spef under each corner's name, and are
            # built by the hand-off, not by make signoff
            if "_SS.spef" in source_name or "_FF.spef" in source_name:
                if not path.exists():
                    print(f"not compared: {path} is not built")
                    continue
            flow = read_spef(path)
            for row in compare(flow, signoff[corner], clock_nets):
                parasitic_rows.append([
                    level, source_name, corner, row["class"], row["nets"], row["quantity"],
                    number(row["flow_total"]), number(row["signoff_total"]),
                    number(row["flow_over_signoff"], 4), number(row["signoff_over_flow"], 4),
                    row["ratio_nets"], number(row["ratio_p5"], 4), number(row["ratio_median"], 4),
                    number(row["ratio_p95"], 4)])

        # ROUTED LENGTH BY LAYER
        # SPEF holds no layers, so the routed DEF gives the length on each layer
        # and sign-off's wire capacitance and resistance per um of each class.
        lengths = read_def_lengths(build / level / "final.def")
        for net_class in ["signal", "clock"]:
            names = [name for name in lengths if (name in clock_nets) == (net_class == "clock")
                     and name in signoff["SS"]]
            by_layer = {}
            for name in names:
                for layer, length in lengths[name].items():
                    by_layer[layer] = by_layer.get(layer, 0.0) + length
            total_length = sum(by_layer.values())
            for layer in sorted(by_layer, key=lambda text: int(re.sub(r"\D", "", text) or 0)):
                length_rows.append([level, net_class, layer, number(by_layer[layer], 1),
                                    number(100.0 * by_layer[layer] / total_length, 1), "", "", "", ""])
            capacitance = sum(signoff["SS"][name]["total_c"] for name in names)
            resistance = sum(signoff["SS"][name]["resistance"] for name in names)
            estimate_r, estimate_c = wire_rc[net_class]
            length_rows.append([level, net_class, "all", number(total_length, 1), "100.0",
                                number(capacitance / total_length, 4), number(estimate_c, 4),
                                number(resistance / total_length, 2), number(estimate_r, 2)])

        # SLACK AT SIGN-OFF'S WORST ENDPOINTS
        for check, corner in CHECKS:
            reference = read_table(work / "signoff" / f"{level}_{corner}" / "endpoints.tsv")
            signoff_worst = dict(read_table(work / "signoff" / f"{level}_{corner}" / "worst.tsv"))[check]
            stage_slack = {}
            stage_worst = {}
            for stage in STAGES:
                run = work / "stage" / f"{level}_{stage}_{corner}"
                stage_slack[stage] = dict(read_table(run / "endpoints.tsv"))
                stage_worst[stage] = dict(read_table(run / "worst.tsv"))[check]
            rows = []
            for endpoint, kind, value, start in reference:
                row = [endpoint, start, value]
                for stage in STAGES:
                    found = slack(stage_slack[stage].get(endpoint, "NA"))
                    row += [number(found), number(None if found is None else found - float(value))]
                rows.append(row)
            slack_rows[(level, check, corner)] = rows

            summary_rows.append([level, check, corner, "sign-off", signoff_worst, "", "", "", len(reference)])
            for stage in STAGES:
                differences = [slack(stage_slack[stage].get(endpoint, "NA")) for endpoint, *_ in reference]
                differences = [found - float(value) for found, (endpoint, kind, value, start)
                               in zip(differences, reference) if found is not None]
                summary_rows.append([
                    level, check, corner, STAGE_NAMES[stage] + f" ({stage})", stage_worst[stage],
                    number(float(stage_worst[stage]) - float(signoff_worst)),
                    number(statistics.fmean(differences) if differences else None),
                    number(max(abs(value) for value in differences) if differences else None),
                    len(differences)])

    write_csv(out / "parasitics.csv",
              ["level", "flow_source", "corner", "class", "nets", "quantity", "flow_total", "signoff_total",
               "flow_over_signoff", "signoff_over_flow", "ratio_nets", "ratio_p5", "ratio_median", "ratio_p95"],
              parasitic_rows,
              note + ". Capacitance in fF and resistance in ohms, summed over the nets that both SPEF files hold;"
              " per-net ratios flow/sign-off over nets above 1 fF in sign-off's extraction.")
    write_csv(out / "layers.csv",
              ["level", "class", "layer", "length_um", "share_pct", "signoff_c_ff_per_um", "estimate_c_ff_per_um",
               "signoff_r_ohm_per_um", "estimate_r_ohm_per_um"],
              length_rows,
              note + ". Routed length from final.def; per-um figures are sign-off's total net capacitance and"
              " resistance (vias included) over routed length, beside the platform's wire RC of the estimate.")
    for (level, check, corner), rows in slack_rows.items():
        header = ["endpoint", "startpoint", "signoff_ps"]
        for stage in STAGES:
            header += [f"{stage}_ps", f"{stage}_minus_signoff_ps"]
        write_csv(out / f"slack_{level}_{check}_{corner}.csv", header, rows,
                  note + f". {check} slack in ps at sign-off's {len(rows)} worst {check} endpoints at {corner},"
                  " func mode, each stage timed with sign-off's reading of the constraints.")
    write_csv(out / "slack_summary.csv",
              ["level", "check", "corner", "timing", "worst_ps", "worst_minus_signoff_ps",
               "mean_minus_signoff_ps", "max_abs_minus_signoff_ps", "endpoints"],
              summary_rows,
              note + ". Differences are stage minus sign-off, over sign-off's worst endpoints.")


if __name__ == "__main__":
    main()
