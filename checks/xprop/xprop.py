#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
NAME = "xprop"


def result(passed, figure):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of fde: no control output unknown after reset")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL")
    parser.add_argument("--patch", help="unified diff applied to a copy of the RTL folder")
    parser.add_argument("--build", default=str(ROOT / "build/checks/xprop"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    rtl = pathlib.Path(args.rtl).resolve()

    # patched copy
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
    models = sorted((ROOT / "tests/models").glob("*.v"))
    bench = ROOT / "checks/xprop/fde_xprop_tb.sv"

    # compile
    image = build / "fde_xprop_tb.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "fde_xprop_tb", "-o", str(image)] + [str(path) for path in sources + models + [bench]]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, f"iverilog did not run: {error}")
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.exists():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        result(False, f"RTL does not compile in Icarus ({len(errors)} error lines, {build / 'compile.log'})")

    # simulate
    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout, cwd=build)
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
