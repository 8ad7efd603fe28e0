#!/usr/bin/env python3
"""Hold at the top's SRAM inputs at FF, read at global route and after routing."""
import argparse
import csv
import statistics
import sys

MARGIN_PS = 2.0   # the repairs' hold margin


def read(path):
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unreadable line")
            ends[fields[0]] = (float(fields[1]), float(fields[2]), fields[3])
    if not ends:
        sys.exit(f"{path}: no ends")
    return ends


parser = argparse.ArgumentParser()
parser.add_argument("--groute", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

groute = read(args.groute)
final = read(args.final)
if set(groute) != set(final):
    sys.exit("the two readings time different ends")

with open(args.out, "w", newline="") as handle:
    handle.write(f"# written by flow/accounting/sram_hold.py from {args.label}\n")
    writer = csv.writer(handle)
    writer.writerow(["end", "slack_groute_ps", "slack_final_ps", "skew_groute_ps", "skew_final_ps", "start"])
    for end in sorted(groute):
        writer.writerow([end, f"{groute[end][0]:.2f}", f"{final[end][0]:.2f}",
                         f"{groute[end][1]:.2f}", f"{final[end][1]:.2f}", groute[end][2]])

# SUMMARY
missed = [end for end in groute if groute[end][0] < MARGIN_PS]
met = [end for end in groute if groute[end][0] >= MARGIN_PS + 3.0]
print(f"SRAM input ends: {len(groute)}")
print(f"under the {MARGIN_PS} ps margin at global route: {len(missed)}"
      + (f", by {MARGIN_PS - statistics.median(groute[end][0] for end in missed):.1f} ps at the median"
         f" and {MARGIN_PS - min(groute[end][0] for end in missed):.1f} ps at most" if missed else ""))
if met:
    change = [final[end][0] - groute[end][0] for end in met]
    print(f"ends with {MARGIN_PS + 3.0} ps or more at global route: {len(met)},"
          f" routed minus global route {statistics.median(change):.1f} ps at the median")
if missed:
    gain = [final[end][0] - groute[end][0] for end in missed]
    print(f"ends under the margin: routed minus global route {statistics.mean(gain):.1f} ps on average")
skews = [final[end][1] for end in final]
print(f"clock skew of the paths after routing: {min(skews):.1f} to {max(skews):.1f} ps")
