#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Cells that pass a scan path on, and whether they invert it
PASSING = [(re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), 0), (re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$"), 1)]
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
MAX_PASSING = 8


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")][::-1]
    return [text] if text else []


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.cells = []
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), match.group(2).strip()
            if master in KEYWORDS:
                continue
            pins = {pin: bits(net) for pin, net in PIN.findall(match.group(3))}
            index = len(self.cells)
            self.cells.append((master, name, pins, match.start(3), match.end(3)))
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    self.loads[net].append((index, pin, bit))

    def trace(self, chain, blocks):
        """Follow chain from scan_in[chain] to scan_out[chain]: flops of this level, stages, inversions."""
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
        stages = 0
        inversions = 0
        segments = []
        while net != end:
            found = self.next_stage(net, end, blocks)
            if len(found) != 1:
                where = f"after {self.cells[flops[-1]][1]}" if flops else "from the scan input"
                sys.exit(f"chain {chain}: {len(found)} ways on {where} (net {net})")
            kind, index, bit, passed = found[0]
            inversions += passed
            if kind == "end":
                break
            master, name, pins, _, _ = self.cells[index]
            if kind == "flop":
                if index in flops:
                    sys.exit(f"chain {chain}: loops back to {name}")
                flops.append(index)
                stages += 1
                inversions += 1
                net = pins["QN"][0]
            else:
                length, inverted = blocks[master][bit]
                segments.append(f"{name}.scan_out[{bit}]")
                stages += length
                inversions += inverted
                net = pins["scan_out"][bit]
        return flops, stages, inversions % 2, segments

    def next_stage(self, net, end, blocks):
        found = []
        frontier = [(net, 0)]
        for _ in range(MAX_PASSING + 1):
            following = []
            for current, passed in frontier:
                if current == end:
                    found.append(("end", None, None, passed))
                    continue
                for index, pin, bit in self.loads.get(current, []):
                    master = self.cells[index][0]
                    if pin == "SI" and SCAN_FLOP.match(master):
                        found.append(("flop", index, bit, passed))
                    elif pin == "scan_in" and master in blocks:
                        found.append(("block", index, bit, passed))
                    elif pin == "A":
                        for pattern, inverting in PASSING:
                            if pattern.match(master):
                                for output in self.cells[index][2].get("Y", []):
                                    following.append((output, passed + inverting))
            frontier = following
            if not frontier:
                break
        return found


def read_report(path):
    flops = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^chain (\d+) flops (\d+)\b", line)
            if match:
                flops[int(match.group(1))] = int(match.group(2))
    if not flops:
        sys.exit(f"{path}: no chains")
    return flops


def trace_level(netlist_path, report_path, chains, blocks):
    netlist = Netlist(netlist_path)
    reported = read_report(report_path)
    if sorted(reported) != list(range(chains)):
        sys.exit(f"{report_path}: chains {sorted(reported)}, {chains} expected")
    results = []
    for chain in range(chains):
        flops, stages, inverted, segments = netlist.trace(chain, blocks)
        if len(flops) != reported[chain]:
            sys.exit(f"chain {chain}: {len(flops)} flops traced in {netlist_path}, "
                     f"{reported[chain]} in {report_path}")
        results.append((flops, stages, inverted, segments))
    return netlist, results


def include(args):
    blocks = {}
    if args.block:
        _, inner = trace_level(args.block_netlist, args.block_report, args.block_chains, {})
        blocks[args.block] = [(stages, inverted) for _, stages, inverted, _ in inner]

    netlist, results = trace_level(args.netlist, args.report, args.chains, blocks)
    for chain, (flops, stages, inverted, segments) in enumerate(results):
        through = f" through {', '.join(segments)}" if segments else ""
        print(f"chain {chain}: {stages} stages, {len(flops)} at this level{through}, "
              f"{'inverting' if inverted else 'not inverting'}")
        last = netlist.cells[flops[-1]][1].lstrip("\\") if flops else ""
        for pattern in args.not_last:
            if fnmatch.fnmatchcase(last, pattern):
                sys.exit(f"chain {chain} ends on {last}, which must not end a chain")

    with open(args.output, "w") as header:
        header.write(f"`define SCAN_TOP {args.top}\n")
        header.write(f"localparam int CHAINS = {args.chains};\n")
        header.write("localparam int LENGTHS [CHAINS] = '{%s};\n" % ", ".join(str(r[1]) for r in results))
        header.write("localparam bit INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(r[2]) for r in results))


def break_chain(args):
    # Only the path through this level is needed, so a block counts as one stage
    blocks = {args.block: [(1, 0)] * args.block_chains} if args.block else {}
    netlist = Netlist(args.netlist)
    flops, _, _, _ = netlist.trace(args.chain, blocks)
    if len(flops) < 3:
        sys.exit(f"chain {args.chain}: only {len(flops)} flops at this level")
    victim = flops[len(flops) // 2]
    _, name, pins, start, end = netlist.cells[victim]
    pin_text = netlist.text[start:end]
    opened = re.sub(r"\.SI\s*\((\\\S+\s|[^()])*\)", ".SI()", pin_text, count=1)
    with open(args.output, "w") as copy:
        copy.write(netlist.text[:start] + opened + netlist.text[end:])
    print(f"chain {args.chain}: scan input of {name} (flop {len(flops) // 2 + 1} of {len(flops)} "
          f"at this level) left open, it was on {pins['SI'][0]}")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched netlist, traced from each scan input")
    commands = parser.add_subparsers(dest="command", required=True)

    header = commands.add_parser("include", help="chain lengths and inversions for the scan bench")
    header.add_argument("--top", required=True)
    header.add_argument("--not-last", action="append", default=[], metavar="PATTERN",
                        help="flops that must not end a chain")
    header.add_argument("--output", "-o", required=True)

    broken = commands.add_parser("break", help="copy with one chain opened in the middle")
    broken.add_argument("--chain", type=int, default=1)
    broken.add_argument("--output", "-o", required=True)

    for command in (header, broken):
        command.add_argument("--netlist", required=True)
        command.add_argument("--report", required=True)
        command.add_argument("--chains", type=int, required=True)
        command.add_argument("--block", help="module of the hardened block the chains run through")
        command.add_argument("--block-netlist")
        command.add_argument("--block-report")
        command.add_argument("--block-chains", type=int)

    args = parser.parse_args()
    if args.block and not (args.block_netlist and args.block_report and args.block_chains):
        parser.error("--block needs --block-netlist, --block-report and --block-chains")
    if args.command == "include":
        include(args)
    else:
        break_chain(args)


if __name__ == "__main__":
    main()
