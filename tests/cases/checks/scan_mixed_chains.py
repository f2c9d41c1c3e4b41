import argparse
import sys

import odb

# Bad databases for the scan-chain rules. Two flops trade places in the chains, each taking the other's scan input
# and the other's successor, while every functional net stays as it was. By default a clk_reg flop near the end of
# chain 15 trades with a clk flop in the middle of chain 3, so that both chains mix clocks against the rule; with
# spare_flop_junction and 15:0, chain 15 keeps its clocks in order but passes to clk_reg after another flop.
parser = argparse.ArgumentParser(description="copy a stitched database of fde with two flops swapped between "
                                             "scan chain positions")
parser.add_argument("design")
parser.add_argument("copy")
parser.add_argument("first", nargs="?", default="15:-60", help="CHAIN:INDEX or an instance name")
parser.add_argument("second", nargs="?", default="3:337", help="CHAIN:INDEX or an instance name")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.design)
block = database.getChip().getBlock()


def scan_load(net):
    loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
    ports = [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
    if len(loads) + len(ports) != 1:
        sys.exit(f"net {net.getName()} has {len(loads)} scan inputs and {len(ports)} scan outputs")
    return loads[0] if loads else ports[0]


def chain(index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        sys.exit(f"no scan_in[{index}]")
    flops = []
    load = scan_load(port.getNet())
    while isinstance(load, odb.dbITerm):
        flops.append(load.getInst())
        load = scan_load(load.getInst().findITerm("QN").getNet())
    return flops


def find(position):
    if ":" in position:
        index, at = (int(field) for field in position.split(":"))
        return chain(index)[at]
    inst = block.findInst(position)
    if inst is None:
        sys.exit(f"no instance {position}")
    return inst


first, second = find(arguments.first), find(arguments.second)
ends = {}
for inst in (first, second):
    scan_input = inst.findITerm("SI")
    output = inst.findITerm("QN").getNet()
    ends[inst.getName()] = (scan_input.getNet(), output, scan_load(output))
if ends[first.getName()][1] == ends[second.getName()][0] or ends[second.getName()][1] == ends[first.getName()][0]:
    sys.exit("the two flops follow each other in a chain")

for inst, other in ((first, second), (second, first)):
    scan_input = inst.findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(ends[other.getName()][0])
for inst, other in ((first, second), (second, first)):
    successor = ends[inst.getName()][2]
    successor.disconnect()
    successor.connect(ends[other.getName()][1])

odb.write_db(database, arguments.copy)
print(f"{arguments.copy}: {first.getName()} and {second.getName()} swapped in the scan chains")
