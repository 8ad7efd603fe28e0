"""Netlist edit of revision 2 in the lane: field results into the reorder entries and match records."""
import argparse
import pathlib
import re

from netlist import Edit, Netlist, Simulator, bus, fail, match, odb_name, read_functions, register, splice

ENTRIES = 8
PACKER = r"u_result_packer"


# STIMULUS
# Values near the constant, so that equal and less-than come out both ways

def field_stimulus(simulator, extend, constant):
    planes = [0] * 64
    constant_planes = [simulator.register(name) for name in constant]
    for vector in range(simulator.vectors):
        value = sum(simulator.bit(constant_planes[i], vector) << i for i in range(64))
        mode = simulator.random.randrange(4)
        if mode == 1:
            value ^= 1 << simulator.random.randrange(64)
        elif mode == 2:
            value = simulator.random.getrandbits(64)
        elif mode == 3:
            value = (value + simulator.random.choice((-1, 1))) % (1 << 64)
        for i in range(64):
            planes[i] |= ((value >> i) & 1) << vector
    for i, name in enumerate(extend):
        simulator.registers[name] = planes[i]


def compare(value, constant, op, signed):
    equal = value == constant
    flip = signed << 63
    less = (value ^ flip) < (constant ^ flip)
    return [True, equal, not equal, less, less or equal, not less and not equal, not less, False][op]


# FIELD RESULTS

def field_registers(netlist, field):
    extend = bus(netlist, r"u_predicate\.extend_%s_q\[%%d\]" % field, 64)
    constant = bus(netlist, r"u_config\.constant_%s_low_q\[%%d\]" % field, 32) + \
        bus(netlist, r"u_config\.constant_%s_high_q\[%%d\]" % field, 32)
    op = bus(netlist, r"u_config\.field_%s_q\[%%d\]" % field, 19)[16:19]
    signed = register(netlist, r"u_config\.field_%s_q\[7\]" % field)
    return extend, constant, op, signed


def find_field(netlist, simulator, cone, field, report):
    extend, constant, op, signed = field_registers(netlist, field)
    inputs = set(extend) | set(constant) | set(op) | {signed}
    field_stimulus(simulator, extend, constant)

    def word(names, vector):
        return simulator.word(names, vector)

    result = simulator.from_function(lambda v: compare(
        word(extend, v), word(constant, v), word(op, v), simulator.bit(simulator.register(signed), v)))
    candidates = [net for net in cone if netlist.support(net) <= inputs and len(netlist.support(net)) > 64]
    found = match(simulator, sorted(candidates), result)
    report.append("field %s: %d nets with its inputs alone, %d carry its result" % (field, len(candidates), len(found)))
    if found:
        net, inverted = found[0]
        report.append("field %s result: net %s%s" % (field, net, " (inverted)" if inverted else ""))
        return {"net": net, "inverted": inverted}

    # Fallback: the op decode from the compare's equal and less-than terms
    equal = simulator.from_function(lambda v: word(extend, v) == word(constant, v))
    less = simulator.from_function(lambda v: compare(
        word(extend, v), word(constant, v), 3, simulator.bit(simulator.register(signed), v)))
    terms = {}
    for name, reference, needed in (("equal", equal, set(extend) | set(constant)),
                                     ("less", less, set(extend) | set(constant) | {signed})):
        nets = [net for net in cone if netlist.support(net) <= needed and len(netlist.support(net)) >= 128]
        exact = [net for net, inverted in match(simulator, sorted(nets), reference) if not inverted]
        if not exact:
            fail("field %s: no net carries its %s term" % (field, name))
        terms[name] = exact[0]
        report.append("field %s %s: net %s" % (field, name, exact[0]))
    op_nets = [netlist.pins(name)["QN"] for name in op]
    report.append("field %s op decode rebuilt from %s and op QN %s" % (field, ", ".join(terms.values()), " ".join(op_nets)))
    return {"equal": terms["equal"], "less": terms["less"], "op_n": op_nets}


# RECORD TERMS

def entry_register(netlist, entry, field):
    return register(netlist, PACKER + r"\.g_entry\[%d\]\.%s" % (entry, field))


def find_record_terms(netlist, simulator, report):
    head = bus(netlist, PACKER + r"\.head_q\[%d\]", 3)
    page_end = [entry_register(netlist, e, "page_end_q") for e in range(ENTRIES)]
    matched = [entry_register(netlist, e, "match_q") for e in range(ENTRIES)]
    done = bus(netlist, PACKER + r"\.entry_done_q\[%d\]", ENTRIES)
    count = bus(netlist, PACKER + r"\.count_q\[%d\]", 4)
    credit = bus(netlist, PACKER + r"\.credit_q\[%d\]", 3)
    records = [register(netlist, PACKER + r"\.rec_data\[%d\]" % bit) for bit in (61, 62, 63)]
    matches = [register(netlist, PACKER + r"\.matches_q\[%d\]" % bit) for bit in (8, 9)]

    def head_of(v):
        return simulator.word(head, v)

    def stored(name, v):
        return simulator.bit(simulator.register(name), v)

    # Head selects, as the neighbouring record bits use them
    selects = []
    select_inputs = set(head) | set(page_end)
    cone = set()
    for name in records:
        cone |= netlist.cone(netlist.pins(name)["D"])
    candidates = sorted(net for net in cone if netlist.support(net) <= select_inputs)
    for entry in range(ENTRIES):
        reference = simulator.from_function(
            lambda v, e=entry: not (head_of(v) == e and not stored(page_end[e], v)))
        exact = [net for net, inverted in match(simulator, candidates, reference) if not inverted]
        if not exact:
            fail("no net selects entry %d for a match record" % entry)
        selects.append(exact[0])
    report.append("head selects, active low: " + " ".join(selects))

    # Record sent
    send_inputs = set(head) | set(page_end) | set(matched) | set(done) | set(count) | set(credit)
    candidates = sorted(net for net in cone if netlist.support(net) <= send_inputs)

    def send_of(v):
        h = head_of(v)
        record = stored(page_end[h], v) or stored(matched[h], v)
        return simulator.word(count, v) != 0 and stored(done[h], v) and record and simulator.word(credit, v) != 0

    exact = [net for net, inverted in match(simulator, candidates, simulator.from_function(send_of)) if not inverted]
    if not exact:
        fail("no net carries the record send")
    send = exact[0]
    report.append("record send: net %s" % send)

    # The record register's present next state for bits 62 and 63
    next_states = []
    for record, count_bit in zip(records[1:], matches):
        net = netlist.pins(record)["D"]

        def next_of(v, record=record, count_bit=count_bit):
            if send_of(v):
                return stored(page_end[head_of(v)], v) and stored(count_bit, v)
            return stored(record, v)

        if not match(simulator, [net], simulator.from_function(next_of)) == [(net, False)]:
            fail("%s: next state is not the page-end count bit or hold" % record)
        next_states.append(net)
    report.append("record next state, bits 62 and 63: " + " ".join(next_states))
    return {"selects": selects, "send": send, "next": next_states, "records": records[1:]}


# SCAN CHAIN
# The new flops enter the chain just ahead of entry 0's match flop

def chain_of(netlist, start):
    """Follows each scan input behind QN, through buffers and inverters, to the chain's last flop."""
    current = start
    for _ in range(100000):
        following = None
        nets = [netlist.pins(current)["QN"]]
        while nets and following is None:
            net = nets.pop(0)
            for cell, pin in netlist.loads.get(net, []):
                if pin == "SI":
                    following = cell
                    break
                if netlist.master(cell).startswith(("BUF", "INV", "HB")):
                    nets.append(netlist.pins(cell)["Y"])
        if following is None:
            return current
        current = following
    fail("scan chain from %s does not end" % start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--decode", required=True, help="mapped op decode")
    parser.add_argument("--select", required=True, help="mapped record select")
    parser.add_argument("--chains", required=True, help="the start's chain report")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chain-report", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    functions = read_functions(args.libs)
    simulator = Simulator(netlist, functions, vectors=2048, seed=1)
    report = []

    matched = [entry_register(netlist, e, "match_q") for e in range(ENTRIES)]
    done_match = {netlist.pins(name)["D"] for name in matched}
    if len(done_match) != 1:
        fail("the match flops have %d data nets" % len(done_match))
    done_match = done_match.pop()
    cone = netlist.cone(done_match)
    report.append("match flops' data net %s, cone of %d nets" % (done_match, len(cone)))

    fields = {field: find_field(netlist, simulator, cone, field, report) for field in "ab"}
    record = find_record_terms(netlist, simulator, report)

    edit = Edit()

    # FIELD RESULTS
    results = {}
    for field, found in fields.items():
        if "net" in found and not found["inverted"]:
            results[field] = found["net"]
        elif "net" in found:
            cell = edit.cell("INVx2_ASAP7_75t_R")
            results[field] = edit.net()
            edit.connect(cell, "A", found["net"])
            edit.connect(cell, "Y", results[field])
        else:
            results[field] = edit.net()
            ports = {"equal": found["equal"], "less": found["less"], "result": results[field]}
            for bit, net in enumerate(found["op_n"]):
                ports["op_n[%d]" % bit] = net
            splice(edit, Netlist(args.decode), ports)

    # ENTRY FLOPS
    # Two a reorder entry, on the clock, scan enable and flop master of its match flop
    flops = []
    outputs = {"a": [], "b": []}
    for entry, match_flop in enumerate(matched):
        master, pins = netlist.master(match_flop), netlist.pins(match_flop)
        for field in "ab":
            name = odb_name(match_flop).replace(".match_q$", ".result_%s_q$" % field)
            edit.cell(master, name)
            edit.connect(name, "CLK", pins["CLK"])
            edit.connect(name, "SE", pins["SE"])
            edit.connect(name, "D", results[field])
            output = edit.net()
            edit.connect(name, "QN", output)
            outputs[field].append(output)
            flops.append((name, output))

    # RECORD BITS
    record_eco = [edit.net(), edit.net()]
    ports = {"send": record["send"], "record_eco[0]": record_eco[0], "record_eco[1]": record_eco[1],
             "record_next[0]": record["next"][0], "record_next[1]": record["next"][1]}
    for entry in range(ENTRIES):
        ports["select_n[%d]" % entry] = record["selects"][entry]
        ports["result_a_n[%d]" % entry] = outputs["a"][entry]
        ports["result_b_n[%d]" % entry] = outputs["b"][entry]
    splice(edit, Netlist(args.select), ports)
    for flop, net in zip(record["records"], record_eco):
        edit.disconnect(odb_name(flop), "D")
        edit.connect(odb_name(flop), "D", net)

    # SCAN
    first = matched[0]
    scan_input = netlist.pins(first)["SI"]
    previous = scan_input
    for name, output in flops:
        edit.connect(name, "SI", previous)
        previous = output
    edit.disconnect(odb_name(first), "SI")
    edit.connect(odb_name(first), "SI", previous)
    last = odb_name(chain_of(netlist, first))

    chains = pathlib.Path(args.chains).read_text().splitlines()
    written = []
    grown = 0
    for line in chains:
        fields_of_line = line.split()
        if line.startswith("chain ") and fields_of_line[2] == "flops" and fields_of_line[-1] == last:
            line = re.sub(r"flops (\d+)", lambda m: "flops %d" % (int(m.group(1)) + len(flops)), line)
            grown += 1
        elif line.startswith("scan_en buffers"):
            line = re.sub(r"for (\d+) enables", lambda m: "for %d enables" % (int(m.group(1)) + len(flops)), line)
        written.append(line)
    if grown != 1:
        fail("the chain that ends at %s is not in the chain report" % last)
    pathlib.Path(args.chain_report).write_text("\n".join(written) + "\n")
    report.append("scan: %d flops ahead of %s, in the chain that ends at %s" % (len(flops), odb_name(first), last))

    report.append("cells added by the edit: %d (%d flops)" % (edit.cells + len(flops), len(flops)))
    pathlib.Path(args.tcl).write_text("\n".join(edit.lines) + "\n")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
