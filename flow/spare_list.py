import collections
import csv
import os
import sys

import odb

design_path, list_path = sys.argv[1], sys.argv[2]

UNITS = ("u_solver", "u_feedback", "u_feedforward", "u_sample_buffer", "u_coefficient_banks", "u_registers")
SECTION_ENDS = (115.0 / 270.0, 175.0 / 270.0)
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")
TREE_CELLS = ("BUF", "INV", "CKINV", "HB")
NEIGHBOURS = 16
BIN = 10.0

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def result(passed, figure):
    print(f"CHECK spare_list {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


if not os.path.exists(design_path):
    result(False, f"no database at {design_path}")
database = odb.dbDatabase.create()
odb.read_db(database, design_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
west_end = (core.xMin() + core.dx() * SECTION_ENDS[0]) / dbu
middle_end = (core.xMin() + core.dx() * SECTION_ENDS[1]) / dbu


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def section_of(x):
    if x < west_end:
        return "west"
    if x < middle_end:
        return "middle"
    return "east"


def kind_of(master):
    if master.getType() in TIE_TYPES:
        return "tie"
    if master.isSequential():
        return "flop"
    return "gate"


def signal_pins(inst):
    return [pin for pin in inst.getITerms() if pin.getSigType() not in ("POWER", "GROUND")]


def tie_driver(net):
    if net is None:
        return None
    for pin in net.getITerms():
        if pin.isOutputSignal() and pin.getInst().getMaster().getType() in TIE_TYPES:
            return pin.getInst()
    return None


def group_of(name):
    fields = name.split("_")
    return fields[1] if len(fields) > 2 else ""


# clock port and nearest clock gate of a flop
# after the clock tree is built a flop's clock pin hangs on a tree buffer's net, so the trace walks up through
# buffers, inverters and clock gates until it meets a port
def trace_clock(pin):
    net = pin.getNet() if pin else None
    gate = ""
    for _ in range(100):
        if net is None:
            return "", gate
        ports = [port.getName() for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0], gate
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if len(drivers) != 1:
            return "", gate
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            gate = gate or cell.getName()
            net = cell.findITerm("CLK").getNet()
        elif master.startswith(TREE_CELLS):
            inputs = [input_pin for input_pin in cell.getITerms() if input_pin.isInputSignal()]
            if len(inputs) != 1:
                return "", gate
            net = inputs[0].getNet()
        else:
            return "", gate
    return "", gate


# unit registers by position
spares = []
bins = collections.defaultdict(list)
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    if name.startswith("spare_"):
        spares.append(inst)
    elif master.isSequential() and not master.isBlock():
        unit = name.split(".")[0]
        if unit in UNITS:
            x, y = centre(inst)
            bins[int(x // BIN), int(y // BIN)].append((x, y, unit))

if not spares:
    result(False, f"{design_path} has no spare cell")
if not bins:
    result(False, f"{design_path} has no unit register to name the areas by")


# area of a point, by a vote of the nearest unit registers
def area_of(x, y):
    column, row = int(x // BIN), int(y // BIN)
    reach = 1
    while True:
        near = [entry for i in range(column - reach, column + reach + 1)
                for j in range(row - reach, row + reach + 1) for entry in bins.get((i, j), ())]
        if len(near) >= NEIGHBOURS or reach > 40:
            break
        reach += 1
    near = [entry for i in range(column - reach - 1, column + reach + 2)
            for j in range(row - reach - 1, row + reach + 2) for entry in bins.get((i, j), ())]
    near.sort(key=lambda entry: (entry[0] - x) ** 2 + (entry[1] - y) ** 2)
    votes = collections.Counter(entry[2] for entry in near[:NEIGHBOURS])
    return votes.most_common(1)[0][0]


# rules and rows
rows = []
for inst in sorted(spares, key=lambda inst: inst.getName()):
    name = inst.getName()
    master = inst.getMaster()
    kind = kind_of(master)
    group = "" if kind == "flop" else group_of(name)
    clock = gate = ""
    if name.startswith("spare_flop_") != (kind == "flop"):
        fail(f"{name} is a {master.getName()}, against its name")
    if not inst.isPlaced():
        fail(f"{name} is not placed")

    if kind == "gate":
        if not inst.isDoNotTouch():
            fail(f"spare gate {name} is not dont_touch")
        for pin in signal_pins(inst):
            net = pin.getNet()
            if pin.isInputSignal() and tie_driver(net) is None:
                fail(f"input {pin.getMTerm().getName()} of spare gate {name} is not tied to a tie cell")
            if pin.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                fail(f"output {pin.getMTerm().getName()} of spare gate {name} drives net {net.getName()}")

    if kind == "flop":
        clock, gate = trace_clock(inst.findITerm("CLK"))
        if not clock:
            fail(f"spare flop {name} has no clock that reaches a clock port")
        tie = tie_driver(inst.findITerm("D").getNet() if inst.findITerm("D") else None)
        if tie is None:
            fail(f"D of spare flop {name} is not tied to a tie cell")
        elif tie.getName().startswith("spare_"):
            group = group_of(tie.getName())

    x, y = centre(inst)
    rows.append({"instance": name, "cell": master.getName(), "kind": kind, "group": group, "clock": clock,
                 "clock_gate": gate, "x": f"{x:.3f}", "y": f"{y:.3f}", "section": section_of(x),
                 "area": area_of(x, y)})

# summary
for kind in ("gate", "tie", "flop"):
    members = [row for row in rows if row["kind"] == kind]
    if kind == "flop":
        clocks = collections.Counter((row["clock"] or "no clock")
                                     + (" behind " + row["clock_gate"] if row["clock_gate"] else "")
                                     for row in members)
        detail = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
    else:
        groups = len({row["group"] for row in members})
        cells = collections.Counter(row["cell"] for row in members)
        detail = f"{groups} groups, " + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
    print(f"{kind:<5} {len(members):>5}  {detail}")
for area in sorted({row["area"] for row in rows}):
    members = [row for row in rows if row["area"] == area]
    counts = collections.Counter(row["kind"] for row in members)
    sections = collections.Counter(row["section"] for row in members)
    print(f"{area:<20} {counts['gate']:>5} gates {counts['tie']:>4} ties {counts['flop']:>4} flops ("
          + ", ".join(f"{section} {count}" for section, count in sorted(sections.items())) + ")")

if failures:
    if os.path.exists(list_path):
        os.remove(list_path)
    if len(failures) == 1:
        result(False, f"no list written, {failures[0]}")
    result(False, f"no list written for {len(failures)} faults, the first being that {failures[0]}")

with open(list_path, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
kinds = collections.Counter(row["kind"] for row in rows)
result(True, f"{kinds['gate']} gates, {kinds['tie']} ties and {kinds['flop']} flops in {list_path}")
