#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
NAME = "scan"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
PATTERN_WINDOW = 64
REGISTER_CHAIN = 15
JUNCTION = "spare_flop_junction"
SPARE_PREFIX = "spare_flop_"
KEYWORDS = ("cell", "pin", "ff", "latch", "direction", "function", "next_state", "clock_gating")


def result(passed, figure):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def run(command, log, timeout, cwd=None):
    try:
        finished = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, f"{command[0]} did not finish: {error}")
    log.write_text(finished.stdout + finished.stderr)
    if finished.returncode != 0:
        result(False, f"{command[0]} failed, see {log}")
    return finished.stdout


# only the register chain may hold both clocks, every clk flop ahead of every clk_reg flop and the junction spare
# last of the clk ones
def clock_fault(chain, flops, order):
    if len(set(order)) <= 1:
        return None
    if chain != REGISTER_CHAIN or set(order) != {"clk", "clk_reg"}:
        return f"chain {chain} mixes clocks {', '.join(sorted(set(order)))}"
    turn = order.index("clk_reg")
    if "clk" in order[turn:]:
        return f"chain {chain} does not hold every clk flop ahead of every clk_reg flop"
    if flops[turn - 1] != JUNCTION:
        return f"chain {chain} passes from clk to clk_reg after {flops[turn - 1]}, not after {JUNCTION}"
    return None


def evaluate(expression, values):
    text = re.sub(r"\s+", " ", expression.strip())
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    try:
        return bool(eval(text, {"__builtins__": {}}, dict(values)))
    except Exception as error:
        raise ValueError(f"cannot evaluate '{expression}': {error}")


# pins, functions, flops and clock gates of the liberty cells
def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    group = None
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            for line in handle:
                if not line.lstrip().startswith(KEYWORDS):
                    continue
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}, "ff": None,
                                                             "latch": False, "gate": False})
                    pin = None
                    group = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    group = "pin"
                    continue
                match = re.match(r'\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                    group = "ff"
                    continue
                if re.match(r"\s*latch\s*\(", line):
                    cell["latch"] = True
                    group = "latch"
                    continue
                if "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and group == "pin":
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and group == "pin":
                    cell["outputs"][pin] = match.group(1)
                    continue
                match = re.match(r'\s*next_state\s*:\s*"([^"]*)"', line)
                if match and group == "ff":
                    cell["ff"]["next_state"] = match.group(1)
    return cells


def classify(cells):
    for name, cell in cells.items():
        cell["kind"] = "other"
        outputs = cell["outputs"]
        if cell["gate"]:
            cell["kind"] = "gate"
        elif cell["ff"]:
            cell["kind"] = "flop"
            if {"SI", "SE"} <= cell["inputs"]:
                cell["kind"] = "scan"
                ff = cell["ff"]
                others = sorted(cell["inputs"] - {"SI", "SE"} - {"CLK"})
                captured = []
                for si in (0, 1):
                    seen = set()
                    for level in (0, 1):
                        values = {pin: level for pin in others}
                        values.update(SE=1, SI=si, CLK=0)
                        seen.add(evaluate(ff["next_state"], values))
                    if len(seen) != 1:
                        raise ValueError(f"{name} does not shift SI alone")
                    captured.append(seen.pop())
                if captured[0] == captured[1]:
                    raise ValueError(f"{name} does not shift SI")
                cell["parity"] = {}
                for pin, function in outputs.items():
                    state = captured[1]
                    seen = evaluate(function or pin, {ff["state"]: state, ff["inverse"]: not state})
                    cell["parity"][pin] = 0 if seen else 1
        elif len(cell["inputs"]) == 1 and len(outputs) == 1 and not cell["latch"]:
            source = next(iter(cell["inputs"]))
            function = next(iter(outputs.values()))
            if function in (source, f"({source})"):
                cell["kind"] = "buffer"
            elif function in (f"!{source}", f"(!{source})"):
                cell["kind"] = "inverter"


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a scanned fde netlist")
    parser.add_argument("netlist", help="Verilog netlist or OpenROAD database (.odb)")
    parser.add_argument("--build", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    source = pathlib.Path(args.netlist).resolve()
    if not source.exists():
        result(False, f"no netlist at {source}")

    # netlist from a database
    netlist = source
    if source.suffix == ".odb":
        netlist = build / "netlist.v"
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {{{source}}}\nwrite_verilog {{{netlist}}}\n")
        run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)], build / "write_netlist.log", args.timeout)

    # cell functions
    libraries = sorted(path for path in LIBRARY.glob("asap7sc7p5t_*_TT_nldm_*")
                       if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_TT_nldm_\d+\.lib", path.name))
    macros = sorted(LIBRARY.glob("fake*.lib"))
    if not libraries:
        result(False, f"no ASAP7 Liberty in {LIBRARY}")
    try:
        cells = read_liberty(libraries)
        classify(cells)
    except (OSError, ValueError) as error:
        result(False, f"cannot read Liberty: {error}")

    # clock gate models, which read_liberty leaves out
    gates = sorted(name for name, cell in cells.items() if cell["kind"] == "gate")
    models = build / "clock_gates.v"
    with open(models, "w") as handle:
        for name in gates:
            handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latch;\n"
                         "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\n"
                         "endmodule\n\n")

    # structure and flat simulation netlist
    structure = build / "structure.json"
    simulation = build / "simulation.v"
    script = build / "netlist.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    lines += [f"read_liberty -lib {path}" for path in macros]
    lines += [f"read_verilog -sv {models}", f"read_verilog {netlist}", "hierarchy -top fde", "proc",
              f"write_json {structure}", "delete t:fake*", "flatten", "opt_clean",
              f"write_verilog -noattr -selected {simulation}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], build / "netlist.log", args.timeout)

    with open(structure) as handle:
        design = json.load(handle)
    top = design["modules"].get("fde")
    if top is None:
        result(False, "no module fde in the netlist")

    ports = top["ports"]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "clk_reg"):
        if port not in ports:
            result(False, f"the netlist has no port {port}")
    chain_count = len(ports["scan_in"]["bits"])
    if len(ports["scan_out"]["bits"]) != chain_count:
        result(False, "scan_in and scan_out differ in width")

    # connectivity
    loads = {}
    drivers = {}
    output_ports = {}
    for port, data in ports.items():
        for index, bit in enumerate(data["bits"]):
            if data["direction"] == "output":
                output_ports.setdefault(bit, []).append(f"{port}[{index}]")
            else:
                drivers[bit] = ("port", port, index)
    unknown = set()
    physical = set()
    for instance, data in top["cells"].items():
        if data["type"] not in cells:
            if not data["connections"]:
                physical.add(data["type"])
            elif not data["type"].startswith("fake"):
                unknown.add(data["type"])
            continue
        cell = cells[data["type"]]
        for pin, bits in data["connections"].items():
            for bit in bits:
                if pin in cell["outputs"]:
                    drivers[bit] = ("cell", instance, pin)
                elif pin in cell["inputs"]:
                    loads.setdefault(bit, []).append((instance, pin))
    if unknown:
        result(False, f"cells without Liberty: {', '.join(sorted(unknown))}")

    # taps and fill have no pins and no Liberty
    stubs = build / "physical_cells.v"
    stubs.write_text("".join(f"module {name} ();\nendmodule\n\n" for name in sorted(physical)))

    instances = top["cells"]

    def kind(instance):
        return cells[instances[instance]["type"]]["kind"]

    def pin_bit(instance, pin):
        bits = instances[instance]["connections"].get(pin, [])
        return bits[0] if bits else None

    def single_output(instance):
        outputs = cells[instances[instance]["type"]]["outputs"]
        return next(iter(outputs))

    # forward through buffers and inverters to scan inputs and output ports
    def follow(bit, parity):
        reached = []
        pending = [(bit, parity)]
        seen = set()
        while pending:
            current, inversion = pending.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            for port in output_ports.get(current, []):
                if port.startswith("scan_out["):
                    reached.append(("port", port, inversion))
            for instance, pin in loads.get(current, []):
                what = kind(instance)
                if what == "scan" and pin == "SI":
                    reached.append(("flop", instance, inversion))
                elif what in ("buffer", "inverter"):
                    after = pin_bit(instance, single_output(instance))
                    if after is not None:
                        pending.append((after, inversion ^ (what == "inverter")))
        return reached

    # back from a clock pin through buffers and clock gates to a port
    def clock_source(instance):
        bit = pin_bit(instance, "CLK")
        for _ in range(200):
            driver = drivers.get(bit)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return driver[1]
            what = kind(driver[1])
            if what == "gate":
                bit = pin_bit(driver[1], "CLK")
            elif what in ("buffer", "inverter"):
                bit = pin_bit(driver[1], next(iter(cells[instances[driver[1]]["type"]]["inputs"])))
            else:
                return f"cell {driver[1]}"
        return "unresolved"

    # trace every chain
    problems = []
    chains = []
    on_chain = set()
    for chain in range(chain_count):
        bit = ports["scan_in"]["bits"][chain]
        parity = 0
        flops = []
        end = None
        while True:
            reached = follow(bit, parity)
            if len(reached) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                what = "nothing" if not reached else ", ".join(item[1] for item in reached)
                problems.append(f"chain {chain} after {where} reaches {what}")
                break
            what, target, parity = reached[0]
            if what == "port":
                end = target
                break
            if target in on_chain:
                problems.append(f"chain {chain} meets {target} a second time")
                break
            on_chain.add(target)
            flops.append(target)
            cell = cells[instances[target]["type"]]
            after = [(pin_bit(target, pin), cell["parity"][pin]) for pin in cell["outputs"]]
            after = [(bit_after, inversion) for bit_after, inversion in after if bit_after is not None]
            if len(after) != 1:
                problems.append(f"chain {chain} stops at {target}, which drives {len(after)} outputs")
                break
            bit, inversion = after[0]
            parity ^= inversion
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
            end = None
        if end is not None and not flops:
            problems.append(f"chain {chain} has no flop")
            end = None
        order = [clock_source(flop) for flop in flops]
        fault = clock_fault(chain, flops, order)
        if fault:
            problems.append(fault)
        spares = sum(flop.startswith(SPARE_PREFIX) for flop in flops)
        chains.append({"flops": len(flops), "spares": spares, "parity": parity, "complete": end is not None,
                       "clocks": sorted(set(order))})

    scan_flops = [name for name in instances if instances[name]["type"] in cells and kind(name) == "scan"]
    plain_flops = [name for name in instances if instances[name]["type"] in cells and kind(name) == "flop"]
    stray = [name for name in scan_flops if name not in on_chain]
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain (first {stray[0]})")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan (first {plain_flops[0]})")

    # shift simulation
    longest = max([chain["flops"] for chain in chains] + [1])
    cycles = max(2 * longest + 2 * PATTERN_WINDOW, 256)
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--top-module", "scan_tb", f"-GCHAINS={chain_count}", f"-GCYCLES={cycles}",
               "--Mdir", str(objects), "-j", "2", "-o", "scan_tb",
               str(simulation), str(models), str(stubs), str(ROOT / "checks/scan/scan_tb.sv")]
    run(command, build / "verilator.log", args.timeout)
    output = run([str(objects / "scan_tb")], build / "simulate.log", args.timeout, cwd=build)

    applied = []
    observed = []
    for line in output.splitlines():
        match = re.match(r"S (\d+) ([01]+) ([01]+)$", line)
        if match:
            applied.append(match.group(2)[::-1])
            observed.append(match.group(3)[::-1])
    if len(applied) != cycles or f"END {cycles}" not in output:
        result(False, f"simulation printed {len(applied)} of {cycles} cycles")

    for chain, expected in enumerate(chains):
        stimulus = [int(row[chain]) for row in applied]
        response = [int(row[chain]) for row in observed]
        measured = None
        for delay in range(0, cycles - PATTERN_WINDOW + 1):
            for inversion in (0, 1):
                if all(response[cycle] == stimulus[cycle - delay] ^ inversion for cycle in range(delay, cycles)):
                    measured = (delay, inversion)
                    break
            if measured:
                break
        expected["measured"] = measured
        if measured is None:
            problems.append(f"chain {chain} does not flush its pattern")
        elif expected["complete"] and measured != (expected["flops"], expected["parity"]):
            problems.append(f"chain {chain} flushes after {measured[0]} cycles with inversion {measured[1]}, "
                            f"traced {expected['flops']} flops with inversion {expected['parity']}")

    print(f"{'chain':>5} {'flops':>6} {'spares':>6} {'inverts':>7} {'shifted':>7} {'clock':<10}")
    for chain, data in enumerate(chains):
        shifted = "none" if data["measured"] is None else f"{data['measured'][0]}/{data['measured'][1]}"
        print(f"{chain:>5} {data['flops']:>6} {data['spares']:>6} {data['parity']:>7} {shifted:>7} "
              f"{','.join(data['clocks']):<10}")
    for problem in problems:
        print(problem)

    lengths = [data["flops"] for data in chains]
    spares = sum(data["spares"] for data in chains)
    figure = (f"{chain_count} chains, {len(on_chain)} of {len(scan_flops)} scan flops, {spares} spare flops in them, "
              f"{len(plain_flops)} without scan, lengths {min(lengths)} to {max(lengths)}")
    if problems:
        result(False, f"{figure}, {len(problems)} fault{'s' if len(problems) > 1 else ''}")
    result(True, f"{figure}, each flushed at its traced length and inversion")


if __name__ == "__main__":
    main()
