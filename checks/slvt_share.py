#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
NAME = "slvt_share"
LIMIT_PERCENT = 35.0
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def result(passed, figure):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


# masters of a database, through openroad
def database_masters(path, build):
    listing = build / "masters.txt"
    listing.unlink(missing_ok=True)
    script = build / "masters.tcl"
    script.write_text(f"read_db {{{path}}}\n"
                      f"set out [open {{{listing}}} w]\n"
                      "foreach inst [[ord::get_db_block] getInsts] {\n"
                      "  set master [$inst getMaster]\n"
                      "  puts $out \"[$master getName] [$master getType]\"\n"
                      "}\n"
                      "close $out\n")
    try:
        finished = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)],
                                  capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, f"openroad did not finish: {error}")
    (build / "masters.log").write_text(finished.stdout + finished.stderr)
    if finished.returncode != 0 or not listing.exists():
        result(False, f"openroad could not read {path}")
    masters = []
    for line in listing.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            result(False, f"unparsed line in {listing}: {line}")
        masters.append((fields[0], fields[1]))
    return masters


# masters of a structural Verilog netlist
def netlist_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = match.group(1)
        masters.append((name, "CORE" if "_ASAP7_75t_" in name else "BLOCK"))
    return masters


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in an ASAP7 database or netlist")
    parser.add_argument("design", help="OpenROAD database (.odb) or structural Verilog netlist")
    parser.add_argument("--build", default=str(ROOT / "build/checks/slvt_share"))
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    design = pathlib.Path(args.design).resolve()
    if not design.exists():
        result(False, f"no design at {design}")
    masters = database_masters(design, build) if design.suffix == ".odb" else netlist_masters(design)

    # standard cells without fill, taps and decaps
    cells = [name for name, kind in masters
             if kind.startswith("CORE") and kind not in ("CORE_SPACER", "CORE_WELLTAP") and not PHYSICAL.match(name)]
    if not cells:
        result(False, f"no standard cells in {design}")
    unknown = [name for name in cells if not re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", name)]
    if unknown:
        result(False, f"{len(unknown)} cells of no ASAP7 flavor (first {unknown[0]})")
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    lvt = sum(1 for name in cells if name.endswith("_L"))
    share = 100.0 * slvt / len(cells)
    figure = f"{share:.1f}% SLVT ({slvt} of {len(cells)} cells, {lvt} LVT), limit {LIMIT_PERCENT:.0f}%"
    result(share <= LIMIT_PERCENT, figure)


if __name__ == "__main__":
    main()
