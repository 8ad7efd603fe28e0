"""Netlist edit of revision 2 at the top: the ID register reads 0x5053_4502."""
import argparse
import pathlib

from netlist import Edit, Netlist, Simulator, bus, fail, match, odb_name, read_functions, register, splice

ID_REVISION_1 = 0x5053_4501


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--logic", required=True, help="mapped ID revision logic")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    simulator = Simulator(netlist, read_functions(args.libs), vectors=1024, seed=1)
    report = []

    address = bus(netlist, r"u_regs\.read_address_q\[%d\]", 10)
    ready = register(netlist, r"u_regs\.read_ready_q")
    data = [register(netlist, r"u_regs\.s_axi_rdata\[%d\]" % bit) for bit in (0, 1)]

    # STIMULUS
    # A quarter of the vectors read address 0, ID's word address
    zero = simulator.random_bits() & simulator.random_bits()
    for name in address:
        simulator.registers[name] = simulator.random_bits() & ~zero & simulator.mask
    is_id = simulator.from_function(lambda v: simulator.word(address, v) == 0)
    ready_value = simulator.register(ready)

    cone = set()
    for name in data:
        cone |= netlist.cone(netlist.pins(name)["D"])
    candidates = sorted(net for net in cone if netlist.support(net) <= set(address) | {ready})

    found = match(simulator, candidates, is_id)
    if not found:
        fail("no net decodes ID's address")
    id_net, inverted = found[0]
    report.append("ID address decode: net %s%s" % (id_net, " (inverted)" if inverted else ""))
    if not inverted:
        fail("the ID address decode has the other polarity than the ECO logic takes")

    found = [net for net, flipped in match(simulator, candidates, ready_value) if not flipped]
    if not found:
        fail("no net carries the read register's enable")
    ready_net = found[0]
    report.append("read answered: net %s" % ready_net)

    # The read data's next state gives revision 1's ID bits on a read of ID
    reading = is_id & ready_value
    for bit, name in enumerate(data):
        value = simulator.value(netlist.pins(name)["D"])
        expected = reading if (ID_REVISION_1 >> bit) & 1 else 0
        if value & reading != expected:
            fail("%s: next state on a read of ID is not revision 1's bit" % name)
    report.append("read data next state, bits 0 and 1: " + " ".join(netlist.pins(name)["D"] for name in data))

    edit = Edit()
    data_eco = [edit.net(), edit.net()]
    ports = {"ready": ready_net, "address_id_n": id_net,
             "data_next[0]": netlist.pins(data[0])["D"], "data_next[1]": netlist.pins(data[1])["D"],
             "data_eco[0]": data_eco[0], "data_eco[1]": data_eco[1]}
    splice(edit, Netlist(args.logic), ports)
    for name, net in zip(data, data_eco):
        edit.disconnect(odb_name(name), "D")
        edit.connect(odb_name(name), "D", net)

    report.append("cells added by the edit: %d" % edit.cells)
    pathlib.Path(args.tcl).write_text("\n".join(edit.lines) + "\n")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
