#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
NAME = "utilization"
TARGET_PERCENT = 52.0
TOLERANCE_POINTS = 1.0
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
EXCLUDED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def result(passed, figure):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


# core and instance areas in square microns
def measure(design, build, tag):
    listing = build / f"{tag}.txt"
    listing.unlink(missing_ok=True)
    script = build / f"{tag}.tcl"
    if design.suffix == ".def":
        lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
        lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
        lefs += sorted((PLATFORM / "lef").glob("fakeram*.lef"))
        reading = "".join(f"read_lef {{{lef}}}\n" for lef in lefs) + f"read_def {{{design}}}\n"
    else:
        reading = f"read_db {{{design}}}\n"
    script.write_text(reading +
                      "set block [ord::get_db_block]\n"
                      "set scale [expr double([$block getDbUnitsPerMicron])]\n"
                      "set core [$block getCoreArea]\n"
                      f"set out [open {{{listing}}} w]\n"
                      "puts $out \"core [expr [$core dx] / $scale * [$core dy] / $scale]\"\n"
                      "foreach inst [$block getInsts] {\n"
                      "  set master [$inst getMaster]\n"
                      "  set area [expr [$master getWidth] / $scale * [$master getHeight] / $scale]\n"
                      "  set spare [string match spare_* [$inst getName]]\n"
                      "  puts $out \"inst [$master getType] $area [$master getName] $spare\"\n"
                      "}\n"
                      "close $out\n")
    try:
        finished = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)],
                                  capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, f"openroad did not finish on {design.name}: {error}")
    (build / f"{tag}.log").write_text(finished.stdout + finished.stderr)
    if finished.returncode != 0 or not listing.exists():
        result(False, f"openroad could not read {design.name}, see {build / (tag + '.log')}")

    figures = {"core": 0.0, "cells": 0.0, "macros": 0.0, "spares": 0.0, "cell_count": 0, "spare_count": 0}
    for line in listing.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "core":
            figures["core"] = float(fields[1])
        elif len(fields) == 5 and fields[0] == "inst" and fields[4] in ("0", "1"):
            kind, area = fields[1], float(fields[2])
            if kind.startswith(EXCLUDED):
                continue
            if kind.startswith("BLOCK"):
                figures["macros"] += area
            elif fields[4] == "1":
                figures["spares"] += area
                figures["spare_count"] += 1
            else:
                figures["cells"] += area
                figures["cell_count"] += 1
        else:
            result(False, f"unparsed line in {listing}: {line}")
    if not figures["core"]:
        result(False, f"{design.name} has no core area")
    return figures


def main():
    parser = argparse.ArgumentParser(description="starting and final utilization of fde")
    parser.add_argument("start", help="database (.odb) or DEF after floorplan")
    parser.add_argument("later", nargs="*", help="later databases, such as the final one")
    parser.add_argument("--build", default=str(ROOT / "build/checks/utilization"))
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    designs = [pathlib.Path(path).resolve() for path in [args.start] + args.later]
    for design in designs:
        if not design.exists():
            result(False, f"no database at {design}")

    # spare cells are counted apart, and the target holds for the design without them
    print(f"{'database':<28} {'core um2':>10} {'macros um2':>10} {'cells um2':>10} {'cells':>7} "
          f"{'spares um2':>10} {'spares':>6} {'utilization':>11} {'with spares':>11}")
    measured = []
    for index, design in enumerate(designs):
        figures = measure(design, build, f"design_{index}")
        figures["without"] = 100.0 * (figures["cells"] + figures["macros"]) / figures["core"]
        figures["with"] = 100.0 * (figures["cells"] + figures["spares"] + figures["macros"]) / figures["core"]
        measured.append(figures)
        print(f"{design.name:<28} {figures['core']:>10.1f} {figures['macros']:>10.1f} {figures['cells']:>10.1f} "
              f"{figures['cell_count']:>7} {figures['spares']:>10.1f} {figures['spare_count']:>6} "
              f"{figures['without']:>10.1f}% {figures['with']:>10.1f}%")

    start = measured[0]["without"]
    passed = abs(start - TARGET_PERCENT) <= TOLERANCE_POINTS
    figure = f"start {start:.1f}% ({designs[0].name})"
    for design, figures in zip(designs[1:], measured[1:]):
        figure += f", {figures['without']:.1f}% ({design.name})"
    figure += f", start target {TARGET_PERCENT:.0f}% within {TOLERANCE_POINTS:.0f} point"
    figure += ", with spares " + ", ".join(f"{figures['with']:.1f}%" for figures in measured)
    figure += ", spare cells " + ", ".join(f"{figures['spare_count']:,} of "
                                           f"{figures['cell_count'] + figures['spare_count']:,}" for figures in measured)
    result(passed, figure)


if __name__ == "__main__":
    main()
