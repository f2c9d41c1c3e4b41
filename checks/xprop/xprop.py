#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import proof

ROOT = pathlib.Path(__file__).resolve().parents[2]
NAME = "xprop"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
FLAVORS = ("R", "L", "SL")
CLOCKS = ("clk", "clk_reg")
# and-inverter nodes that one net's function may grow to before the proof gives its identity up
GRAPH_LIMIT = 1000
SAT_SECONDS = 60
PHYSICAL = re.compile(r"^[ \t]*(?:FILLER|TAPCELL|DECAP)\w*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def result(passed, figure):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))


# netlist from a database
def write_netlist(database, build, timeout):
    netlist = build / "database.v"
    netlist.unlink(missing_ok=True)
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    try:
        finished = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)],
                                  capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, f"openroad did not finish: {error}")
    (build / "write_netlist.log").write_text(finished.stdout + finished.stderr)
    if finished.returncode != 0 or not netlist.exists():
        result(False, f"openroad could not write the netlist of {database}")
    return netlist


# simulation copy without fill, taps and decaps
def simulation_netlist(source, build):
    text = source.read_text()
    if not re.search(r"^\s*module\s+fde\b", text, re.MULTILINE):
        result(False, f"no module fde in {source}")
    text, dropped = PHYSICAL.subn("", text)
    netlist = build / "netlist.v"
    netlist.write_text(text)
    masters = {}
    for match in INSTANCE.finditer(re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)):
        if match.group(1) not in KEYWORDS:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return netlist, masters, dropped


# kit models with R, L and SL copies
# The kit models only the RVT cells. The copies rename their modules and leave out those that tests/models
# provides.
def cell_models(masters, local, build, tag):
    kit = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not kit:
        result(False, f"no ASAP7 cell models in {KIT_MODELS}")
    provided = set(local)
    files = []
    for flavor in FLAVORS:
        folder = build / f"cells_{tag}_{flavor}"
        folder.mkdir(exist_ok=True)
        for path in kit:
            def rename(match):
                name = f"{match.group(1)}_ASAP7_75t_{flavor}"
                if name in local:
                    return ""
                provided.add(name)
                return f"module {name}{match.group(2)}endmodule"
            copy = folder / path.name
            copy.write_text(re.sub(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", rename, path.read_text(),
                                   flags=re.MULTILINE | re.DOTALL))
            files.append(copy)
    missing = sorted(set(masters) - provided)
    if missing:
        result(False, f"no model for {len(missing)} cells: {', '.join(missing)}")
    return files


# plain run's dump for the proof: every net of fde, and the bench's sampling window
def dump_module(build):
    path = build / "fde_xprop_dump.v"
    path.write_text("\n".join([
        "module fde_xprop_dump;", "  initial begin", f'    $dumpfile("{build / "plain.vcd"}");',
        "    $dumpvars(1, fde_xprop_tb.dut);", "    $dumpvars(0, fde_xprop_tb.checking);",
        "    wait (fde_xprop_tb.checking);", "    wait (!fde_xprop_tb.checking);", "    $dumpoff;", "  end",
        "endmodule", ""]))
    return path


# unknown control samples of the plain run
# Gate models give X for a gate that takes an unreset register and its inverse, so each unknown sample is proved
# on functions of the unknown sources instead. A function that does not fold to a constant goes to random patterns
# and then to z3.
def prove(netlist_path, build, plain, timeout):
    start = time.time()
    try:
        netlist = proof.Netlist(netlist_path, "fde")
        masters = {master for name, master, pins in netlist.instances}
        cells = proof.liberty_cells(KIT_LIBERTY, masters)
        waves = proof.Waves(build / "plain.vcd", {"fde_xprop_tb.dut": "", "fde_xprop_tb": "fde_xprop_tb."})
        if "fde_xprop_tb.checking" not in waves.times or any(clock not in waves.times for clock in CLOCKS):
            return [f"the dump of the plain run lacks the sampling window or a clock ({build / 'plain.vcd'})"]
        window = waves.times["fde_xprop_tb.checking"]
        frames = sorted((edge, clock) for clock in CLOCKS for edge in waves.rising(clock)
                        if waves.before("fde_xprop_tb.checking", edge) == "1")
        if len({edge for edge, clock in frames} | set(window)) != len(frames) + len(set(window)):
            return ["two clock edges, or a clock edge and the end of the sampling window, fall at one time"]

        # the dump must show the bench's samples
        outputs = plain["outputs_in_trace"]
        if len(frames) != len(plain["trace"]):
            return [f"the dump has {len(frames)} sampling edges and the plain run {len(plain['trace'])} samples"]
        cycles = []
        for (edge, clock), line in zip(frames, plain["trace"]):
            tag, domain, cycle, bits = line.split()
            seen = "".join(waves.before(name, edge) for name in outputs)
            if domain != clock or seen.replace("z", "x") != bits.replace("z", "x"):
                return [f"the dump shows {clock} {seen} where the plain run has '{line}'"]
            cycles.append(f"clk cycle {cycle} ({domain} edge)")

        resimulation = proof.Resimulation(netlist, cells, waves, frames, GRAPH_LIMIT)
        samples, hazards = resimulation.run(outputs)
    except (proof.ProofError, OSError, ValueError, IndexError) as error:
        return [f"the proof could not run: {error}"]
    if len(samples) != plain["samples"]:
        return [f"the proof sees {len(samples)} unknown control samples and the plain run {plain['samples']}"]

    graph = resimulation.graph
    verdicts = {}
    counts = {"simplification": 0, "SAT": 0, "refuted": 0, "undecided": 0}
    lines = []
    for frame, name, literal in samples:
        if literal not in verdicts:
            if time.time() - start > timeout:
                verdicts[literal] = ("undecided", f"the proof ran past {timeout} s")
            elif literal in (0, 1):
                verdicts[literal] = ("simplification", None)
            elif literal < 0:
                verdicts[literal] = ("undecided", "it depends on an unknown SRAM output or on more logic than "
                                                  f"{GRAPH_LIMIT} nodes")
            else:
                nodes = graph.cone(literal)
                sources = [resimulation.label(graph.labels[node]) for node in nodes if graph.fanins[node] is None]
                depends = f"it depends on {', '.join(sources[:3])}{' and more' if len(sources) > 3 else ''}"
                patterns = graph.simulate(literal, nodes, 256, literal)
                if patterns not in (0, (1 << 256) - 1):
                    verdicts[literal] = ("refuted", depends)
                else:
                    answer = graph.satisfiable(literal, patterns & 1, nodes, build / "sample.cnf", SAT_SECONDS)
                    verdicts[literal] = {False: ("SAT", None), True: ("refuted", depends),
                                         None: ("undecided", f"z3 gave no answer within {SAT_SECONDS} s")}[answer]
        verdict, reason = verdicts[literal]
        counts[verdict] += 1
        if reason:
            lines.append(f"{verdict} {name} at {cycles[frame]}: {reason}")
    for frame, hazard in hazards:
        counts["undecided"] += 1
        lines.append(f"undecided {hazard} at {cycles[frame] if frame is not None else 'a clock edge before reset ends'}")
    for line in lines[:20]:
        print(line)
    if len(lines) > 20:
        print(f"... and {len(lines) - 20} more")
    print(f"proof: {len(samples)} unknown control samples, {counts['simplification']} proved by simplification, "
          f"{counts['SAT']} by z3, {counts['refuted']} refuted, {counts['undecided']} undecided, over {len(frames)} "
          f"samples and {len(graph.fanins)} graph nodes in {time.time() - start:.0f} s")
    if counts["refuted"] or counts["undecided"]:
        return [f"{counts['refuted']} unknown control samples refuted and {counts['undecided']} undecided, the first "
                f"{lines[0]}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of fde: no control output unknown after reset")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL")
    parser.add_argument("--patch", help="unified diff applied to a copy of the RTL folder")
    parser.add_argument("--netlist", help="gate-level netlist or OpenROAD database (.odb) of fde, in place of the RTL")
    parser.add_argument("--build", help="work folder, build/checks/xprop or build/checks/xprop_netlist")
    parser.add_argument("--timeout", type=int, help="seconds for each tool, 600 for the RTL and 1200 for a netlist")
    args = parser.parse_args()

    if args.patch and args.netlist:
        result(False, "--patch applies to the RTL and cannot go with --netlist")
    build = pathlib.Path(args.build or ROOT / ("build/checks/xprop_netlist" if args.netlist else "build/checks/xprop"))
    build = build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    timeout = args.timeout or (1200 if args.netlist else 600)
    models = sorted((ROOT / "tests/models").glob("*.v"))
    bench = ROOT / "checks/xprop/fde_xprop_tb.sv"

    # gate-level netlist
    # The kit models come first, so their timescale of 1 ns also holds for the netlist and the bench.
    if args.netlist:
        source = pathlib.Path(args.netlist).resolve()
        if not source.exists():
            result(False, f"no netlist at {source}")
        if source.suffix == ".odb":
            source = write_netlist(source, build, timeout)
        netlist, masters, dropped = simulation_netlist(source, build)
        local = module_names(netlist.read_text())
        for path in models:
            local |= module_names(path.read_text())
        sources = cell_models(masters, local, build, "kit") + [netlist] + models + [bench, dump_module(build)]
        tops = ["fde_xprop_tb", "fde_xprop_dump"]
        what = "netlist"
        print(f"netlist: {sum(masters.values())} instances of {len(masters)} masters, "
              f"{dropped} fill, tap and decap instances left out")

    # RTL or a patched copy
    else:
        rtl = pathlib.Path(args.rtl).resolve()
        if args.patch:
            copy = build / "rtl"
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(rtl, copy)
            patched = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(pathlib.Path(args.patch).resolve())],
                                     capture_output=True, text=True)
            if patched.returncode != 0:
                print(patched.stdout + patched.stderr)
                result(False, f"cannot apply {args.patch}")
            rtl = copy

        sources = sorted(rtl.glob("*.sv"))
        if not any(path.name == "fde.sv" for path in sources):
            result(False, f"no fde.sv in {rtl}")
        sources.sort(key=lambda path: not path.name.endswith("_pkg.sv"))
        sources += models + [bench]
        tops = ["fde_xprop_tb"]
        what = "RTL"

    # simulation
    image = build / "fde_xprop_tb.vvp"
    image.unlink(missing_ok=True)
    (build / "plain.vcd").unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image)] + [f"-s{top}" for top in tops] + [str(path) for path in sources]
    finished = run("compile", command, build, timeout)
    (build / "compile.log").write_text(finished.stdout + finished.stderr)
    if finished.returncode != 0 or not image.exists():
        errors = [line for line in (finished.stdout + finished.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        result(False, f"{what} does not compile in Icarus ({len(errors)} error lines, {build / 'compile.log'})")
    plain = simulation("four-state", run("simulate", ["vvp", "-n", str(image)], build, timeout), build)

    # the four-state run
    failures = []
    for line in plain["unknown"]:
        print(line)
    print(f"transfers: {plain['traffic']}")
    if plain["cycles"] < 500:
        failures.append(f"only {plain['cycles']} cycles checked after reset")
    if plain["scan_samples"] < 40:
        failures.append(f"only {plain['scan_samples']} scan_out samples in shift mode")
    if plain["scan_unknown"]:
        failures.append(f"{plain['scan_unknown']} unknown scan_out samples in shift mode after the chains were filled")
    control_unknown = [line for line in plain["unknown"] if not line.startswith("unknown scan_out ")]
    plain_names = sorted({line.split()[1] for line in control_unknown})
    if not args.netlist:
        if plain["samples"] or control_unknown:
            failures.append(f"{plain['samples']} unknown samples on {', '.join(plain_names)} over "
                            f"{plain['cycles']} cycles after reset")
    else:
        failures += prove(netlist, build, plain, timeout)

    for failure in failures:
        print(f"miss: {failure}")
    if failures:
        result(False, failures[0])
    if args.netlist:
        result(True, f"0 unknown samples on {plain['outputs']} control outputs over {plain['cycles']} cycles after "
                     f"reset, where the plain four-state run's {plain['samples']} unknown samples are proved "
                     f"independent of every unknown value; scan_out known after filling the chains")
    result(True, f"0 unknown samples on {plain['outputs']} control outputs over {plain['cycles']} cycles after reset; "
                 f"scan_out known in shift mode")


# a command in the work folder, with its output in a file of its own; one that cannot start or outlasts the
# time-out fails the check
def run(name, command, build, timeout):
    output = build / f"{name}.out"
    try:
        with open(output, "w") as handle:
            finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True, cwd=build,
                                      timeout=timeout)
    except OSError as error:
        result(False, f"{name} did not start: {error}")
    except subprocess.TimeoutExpired:
        result(False, f"{name} did not finish within {timeout} s")
    return subprocess.CompletedProcess(command, finished.returncode, output.read_text(), "")


def simulation(name, finished, build):
    log = finished.stdout + finished.stderr
    logfile = build / f"simulate_{name.replace(' ', '_')}.log"
    logfile.write_text(log)
    summary = re.search(r"^RESULT (\d+) (\d+) (\d+)$", log, re.MULTILINE)
    shift = re.search(r"^SHIFT (\d+) (\d+) (\d+)$", log, re.MULTILINE)
    traffic = re.search(r"^TRAFFIC (.*)$", log, re.MULTILINE)
    if finished.returncode != 0 or not summary or not shift or not traffic:
        result(False, f"simulation {name} ended without its summary ({logfile})")
    if not re.search(r"^OUTPUT \w+$", log, re.MULTILINE):
        result(False, f"simulation {name} printed no OUTPUT lines ({logfile})")
    samples, cycles, outputs = (int(value) for value in summary.groups())
    return {"samples": samples, "cycles": cycles, "outputs": outputs, "traffic": traffic.group(1),
            "scan_unknown": int(shift.group(1)), "scan_samples": int(shift.group(2)),
            "unknown": [line for line in log.splitlines() if line.startswith("unknown ")],
            "trace": [line for line in log.splitlines() if line.startswith("TRACE ")],
            "scan": [line for line in log.splitlines() if line.startswith("SCAN ")],
            "outputs_in_trace": [line.split()[1] for line in log.splitlines() if line.startswith("OUTPUT ")]}


if __name__ == "__main__":
    main()
