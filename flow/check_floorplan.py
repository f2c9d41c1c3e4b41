import fnmatch
import json
import re
import sys

import odb

placed_path, start_path = sys.argv[1], sys.argv[2]
damage_path = sys.argv[3] if len(sys.argv) > 3 else None

TARGET_UTILIZATION = 0.52
DIE = (0.0, 0.0, 326.592, 86.4)
CORE = (2.16, 2.16, 324.432, 84.24)
HALO = 2.0
CHAIN_COUNT = 16
CHAIN_LIMIT = 700
REGISTER_CHAIN = 15
JUNCTION = "spare_flop_junction"
SECTION_ENDS = (115.0 / 270.0, 175.0 / 270.0)
DENSITY_RANGE = (0.30, 0.65)
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = ("M8", "M9")

# edge and section of each port, by prefix
PIN_RULES = [
    ("eng_bin_*", "south", "middle"),
    ("eng_prod_*", "south", "middle"),
    ("eng_time_*", "south", "east"),
    ("dec_*", "north", "east"),
    ("clk", "north", None),
    ("est_*", "west", None),
    ("reg_*", "west", None),
    ("clk_reg", "west", None),
    ("rst_n", "west", None),
    ("rst_reg_n", "west", None),
    ("scan_*", "east", None),
    ("test_mode", "east", None),
]

# facing pairs, left (MY) then right (R0), with their edge and section
PAIRS = [
    ("*u_channel*", "*u_reciprocal*", "south", "west"),
    ("*u_bank_a*", "*u_bank_b*", "north", "middle"),
    ("*u_sample_0*", "*u_sample_1*", "south", "east"),
    ("*u_sample_2*", "*u_sample_3*", "south", "east"),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def load(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    return database.getChip().getBlock()


block = load(placed_path)
start = load(start_path)
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


core = block.getCoreArea()
die = block.getDieArea()
core_width = core.xMax() - core.xMin()
west_end = core.xMin() + core_width * SECTION_ENDS[0]
middle_end = core.xMin() + core_width * SECTION_ENDS[1]


def section_of(x):
    if x < west_end:
        return "west"
    if x < middle_end:
        return "middle"
    return "east"


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def find_macro(pattern):
    found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
    if len(found) != 1:
        fail(f"expected one macro matching {pattern}, found {len(found)}")
        return None
    return found[0]


# bad input
# a damage file moves macros, and pins to the south edge, in the loaded design only; the check must then fail
if damage_path:
    with open(damage_path) as stream:
        damage = json.load(stream)
    for pattern, change in damage.get("macros", {}).items():
        inst = find_macro(pattern)
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setOrient(change.get("orient", inst.getOrient()))
        inst.setLocation(x + int(change.get("dx", 0) * dbu), y + int(change.get("dy", 0) * dbu))
    for name in damage.get("pins_to_south", []):
        for pin in block.findBTerm(name).getBPins():
            for box in pin.getBoxes():
                height = box.yMax() - box.yMin()
                odb.dbBox_create(pin, box.getTechLayer(), box.xMin(), die.yMin(), box.xMax(), die.yMin() + height)
                odb.dbBox_destroy(box)
    if "die" in damage:
        block.setDieArea(odb.Rect(*(int(round(value * dbu)) for value in damage["die"])))
        die = block.getDieArea()

# outline, fixed at RTL freeze
for name, box, expected in (("die", die, DIE), ("core", core, CORE)):
    actual = tuple(microns(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    print(f"{name} {actual[2] - actual[0]:.3f} x {actual[3] - actual[1]:.3f} um")
    if any(abs(a - e) > 0.0005 for a, e in zip(actual, expected)):
        fail(f"{name} is {actual}, not the frozen outline {expected}")

# starting utilization
cell_area = 0
for inst in start.getInsts():
    master = inst.getMaster()
    cell_area += master.getWidth() * master.getHeight()
start_core = start.getCoreArea()
utilization = cell_area / (start_core.dx() * start_core.dy())
print(f"starting utilization {100 * utilization:.1f}%")
if abs(utilization - TARGET_UTILIZATION) > 0.01:
    fail(f"starting utilization {100 * utilization:.1f}% is not within a point of {100 * TARGET_UTILIZATION:.0f}%")

# macros: edge, orientation, pair order, section
for left_pattern, right_pattern, edge, section in PAIRS:
    left, right = find_macro(left_pattern), find_macro(right_pattern)
    if left is None or right is None:
        continue
    for inst, orient in ((left, "MY"), (right, "R0")):
        box = inst.getBBox()
        flush = box.yMin() == core.yMin() if edge == "south" else box.yMax() == core.yMax()
        if not flush:
            fail(f"{inst.getName()} is not flush with the {edge} core edge")
        if inst.getOrient() != orient:
            fail(f"{inst.getName()} is {inst.getOrient()}, not {orient}")
        if section_of((box.xMin() + box.xMax()) // 2) != section:
            fail(f"{inst.getName()} is outside the {section} section")
    if left.getBBox().xMax() >= right.getBBox().xMin():
        fail(f"{left.getName()} does not stand left of {right.getName()} across a channel")

# keep-outs
halo = int(HALO * dbu)
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    for name, x0, y0, x1, y1 in keepouts:
        if x0 < x < x1 and y0 < y < y1:
            intruders += 1
            if intruders <= 10:
                fail(f"{inst.getName()} lies in the keep-out of {name}")
if intruders:
    fail(f"{intruders} cells lie in macro keep-outs")

# section densities
row_area = {"west": 0, "middle": 0, "east": 0}
for row in block.getRows():
    box = row.getBBox()
    for section, x0, x1 in (("west", core.xMin(), west_end), ("middle", west_end, middle_end), ("east", middle_end, core.xMax())):
        overlap = min(box.xMax(), x1) - max(box.xMin(), x0)
        if overlap > 0:
            row_area[section] += overlap * box.dy()
used = {"west": 0, "middle": 0, "east": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    box = inst.getBBox()
    used[section_of((box.xMin() + box.xMax()) // 2)] += master.getWidth() * master.getHeight()
for section in ("west", "middle", "east"):
    density = used[section] / row_area[section]
    print(f"{section} section density {100 * density:.1f}%")
    if not DENSITY_RANGE[0] <= density <= DENSITY_RANGE[1]:
        fail(f"{section} section density {100 * density:.1f}% is outside {100 * DENSITY_RANGE[0]:.0f} to {100 * DENSITY_RANGE[1]:.0f}%")

# pin sides
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_ports:
    name = bterm.getName()
    rule = next((rule for rule in PIN_RULES if fnmatch.fnmatchcase(name, rule[0])), None)
    if rule is None:
        fail(f"port {name} has no rule")
        continue
    _, edge, section = rule
    for pin in bterm.getBPins():
        box = pin.getBBox()
        distances = {
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
        }
        actual = min(distances, key=distances.get)
        if actual != edge or distances[actual] != 0:
            fail(f"port {name} is on the {actual} edge, not the {edge} edge")
        centre = (box.xMin() + box.xMax()) // 2
        if section and section_of(centre) != section:
            fail(f"port {name} is outside the {section} section")
        if name == "clk" and abs(centre - (die.xMin() + die.xMax()) // 2) > die.dx() // 20:
            fail("clk is not at the middle of the north edge")

# layers
# signal pins and wires stay within M2 to M7, and M8 and M9 carry only the supply nets
layer_numbers = {layer.getName(): layer.getRoutingLevel() for layer in block.getDataBase().getTech().getLayers()}
low, high = (layer_numbers[name] for name in SIGNAL_LAYERS)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {SUPPLY_LAYERS[-1]}:
            fail(f"supply port {bterm.getName()} has pins on {sorted(layers)}, not {SUPPLY_LAYERS[-1]}")
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            level = layer_numbers[box.getTechLayer().getName()]
            if not low <= level <= high:
                fail(f"port {bterm.getName()} has a pin on {box.getTechLayer().getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer().getName() in SUPPLY_LAYERS:
                fail(f"signal net {net.getName()} has a wire on {box.getTechLayer().getName()}")
supply_top = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() and box.getTechLayer().getName() in SUPPLY_LAYERS:
                    supply_top.add((net.getName(), box.getTechLayer().getName()))
for net in ("VDD", "VSS"):
    for layer in SUPPLY_LAYERS:
        if (net, layer) not in supply_top:
            fail(f"{net} has no straps on {layer}")
with open(__file__.replace("check_floorplan.py", "setup.tcl")) as stream:
    setting = re.search(r"set_routing_layers -signal (\S+)-(\S+)", stream.read())
if not setting or (setting.group(1), setting.group(2)) != SIGNAL_LAYERS:
    fail("the flow does not route signals on M2 to M7")


# scan chains
def loads_through_buffers(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH"):
                found.append((inst, iterm.getMTerm().getName()))
            elif master.startswith("BUF") or master.startswith("HB"):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        pending.append(output.getNet())
        for bterm in current.getBTerms():
            found.append((bterm, None))
    return found


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A") and iterm.getNet()]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


# clocks along a chain
# only the register chain may hold both clocks, every clk flop ahead of every clk_reg flop and the junction spare
# last of the clk ones
def clock_fault(index, names, clocks):
    if not names:
        return f"chain {index} has no flop"
    unknown = [name for name, clock in zip(names, clocks) if clock not in ("clk", "clk_reg")]
    if unknown:
        return f"chain {index} has {len(unknown)} flops clocked from neither clk nor clk_reg (first {unknown[0]})"
    if len(set(clocks)) == 1:
        return None
    if index != REGISTER_CHAIN:
        return f"chain {index} mixes clocks clk and clk_reg"
    turn = clocks.index("clk_reg")
    if set(clocks[:turn]) != {"clk"} or set(clocks[turn:]) != {"clk_reg"}:
        return f"chain {index} does not hold every clk flop ahead of every clk_reg flop"
    if names[turn - 1] != JUNCTION:
        return f"chain {index} passes from clk to clk_reg after {names[turn - 1]}, not after {JUNCTION}"
    return None


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
chained = set()
chains = 0
spares_chained = 0
for index in range(CHAIN_COUNT):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        fail(f"scan_in[{index}] is missing")
        continue
    net = scan_in.getNet()
    names = []
    clocks = []
    last = None
    ended = False
    while not ended:
        followers = loads_through_buffers(net)
        scan_loads = [inst for inst, pin in followers if pin == "SI"]
        ports = [term.getName() for term, pin in followers if pin is None]
        if len(scan_loads) == 1 and scan_loads[0].getName() not in chained:
            last = scan_loads[0]
            chained.add(last.getName())
            names.append(last.getName())
            clocks.append(clock_port(last))
            net = last.findITerm("QN").getNet()
        elif f"scan_out[{index}]" in ports:
            ended = True
        else:
            fail(f"chain {index} breaks after {len(names)} flops")
            break
    if not ended:
        continue
    chains += 1
    length = len(names)
    spares = sum(name.startswith("spare_flop_") for name in names)
    spares_chained += spares
    print(f"chain {index}: {length} flops ({spares} spare) on {', '.join(sorted(str(clock) for clock in set(clocks)))}")
    if length > CHAIN_LIMIT:
        fail(f"chain {index} has {length} flops, over {CHAIN_LIMIT}")
    fault = clock_fault(index, names, clocks)
    if fault:
        fail(fault)
    if last is not None and "sync" in last.getName() and "stage1" in last.getName():
        fail(f"chain {index} ends on the synchronizer stage {last.getName()}")
spare_flops = {name for name in scan_flops if name.startswith("spare_flop_")}
print(f"spare flops: {spares_chained} in the chains, of {len(spare_flops)}")
if chains != CHAIN_COUNT:
    fail(f"{chains} complete chains, not {CHAIN_COUNT}")
if chained != scan_flops:
    fail(f"{len(scan_flops - chained)} scan flops are in no chain")

if failures:
    print(f"floorplan check: {len(failures)} failures")
    sys.exit(1)
print("floorplan check passed")
