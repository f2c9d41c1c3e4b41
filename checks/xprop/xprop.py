#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
NAME = "xprop"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
FLAVORS = ("L", "SL")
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


# kit models with L and SL copies
# The kit models only the RVT cells. The copies rename their modules and leave out those that tests/models provides.
def cell_models(masters, local, build):
    kit = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not kit:
        result(False, f"no ASAP7 cell models in {KIT_MODELS}")
    provided = set(local)
    files = list(kit)
    for flavor in FLAVORS:
        folder = build / f"cells_{flavor}"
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
    for path in kit:
        provided |= module_names(path.read_text())
    missing = sorted(set(masters) - provided)
    if missing:
        result(False, f"no model for {len(missing)} cells: {', '.join(missing)}")
    return files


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
        sources = cell_models(masters, local, build) + [netlist]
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
        what = "RTL"

    # compile
    image = build / "fde_xprop_tb.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "fde_xprop_tb", "-o", str(image)] + [str(path) for path in sources + models + [bench]]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, f"iverilog did not run: {error}")
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.exists():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        result(False, f"{what} does not compile in Icarus ({len(errors)} error lines, {build / 'compile.log'})")

    # simulate
    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout, cwd=build)
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, f"simulation did not finish: {error}")
    log = simulated.stdout + simulated.stderr
    (build / "simulate.log").write_text(log)

    unknown = [line for line in log.splitlines() if line.startswith("unknown ")]
    for line in unknown:
        print(line)
    summary = re.search(r"^RESULT (\d+) (\d+) (\d+)$", log, re.MULTILINE)
    if simulated.returncode != 0 or not summary:
        result(False, f"simulation ended without its summary ({build / 'simulate.log'})")
    samples, cycles, outputs = (int(value) for value in summary.groups())
    traffic = re.search(r"^TRAFFIC (.*)$", log, re.MULTILINE)
    if traffic:
        print(f"transfers: {traffic.group(1)}")
    if cycles < 500:
        result(False, f"only {cycles} cycles checked after reset")
    if samples or unknown:
        names = sorted({line.split()[1] for line in unknown})
        result(False, f"{samples} unknown samples on {', '.join(names)} over {cycles} cycles after reset")
    result(True, f"0 unknown samples on {outputs} control outputs over {cycles} cycles after reset")


if __name__ == "__main__":
    main()
