#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STALLS = ("dec_ready_q", "prod_ready_q")
CORNERS = (("SS", "setup"), ("FF", "hold"))
KINDS = (
    ("gate_enable", "clock-gate enable", "clock-gate enables"),
    ("macro_pin", "macro address or control pin", "macro address and control pins"),
    ("register_d", "register D pin", "register D pins"),
    ("scan_in", "register scan input", "register scan inputs"),
    ("port", "output port", "output ports"),
    ("other", "other register pin", "other register pins"),
)


def shown(path):
    # build/ is usually a link to a cache folder, so the path is made absolute without following links
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def run_check(corner, args, log):
    environment = {"CHECK_CORNER": corner, "CHECK_DESIGN": shown(args.design)}
    if args.spef:
        environment["CHECK_SPEF"] = shown(args.spef)
    if args.sdc:
        environment["CHECK_SDC"] = shown(args.sdc)
    command = ["openroad", "-no_init", "-exit", "-threads", "2", "checks/stall_net.tcl"]
    line = " ".join([f"{key}={shlex.quote(value)}" for key, value in environment.items()] + command)
    print(line, flush=True)
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **environment), stdout=output,
                                stderr=subprocess.STDOUT).returncode
    return line, status, parse(log.read_text())


def parse(text):
    result = {"check": None, "corner": None, "rows": {}, "groups": {}, "endpoints": {}}
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("CHECK stall_net "):
            result["check"] = line
        elif line.startswith("corner "):
            result["corner"] = line
        elif len(fields) == 7 and fields[0] in STALLS:
            name, register, fanout, depth, repeaters, endpoints, slack = fields
            result["rows"][name] = {"register": register, "fanout": fanout, "depth": depth,
                                    "repeaters": repeaters, "endpoints": int(endpoints), "slack": slack}
        elif len(fields) == 6 and fields[0] == "group" and fields[1] in STALLS:
            _, name, kind, group, count, slack = fields
            result["groups"].setdefault(name, []).append((kind, group, int(count), slack))
        elif len(fields) == 5 and fields[0] == "endpoint" and fields[1] in STALLS:
            _, name, kind, pin, slack = fields
            result["endpoints"].setdefault(name, {})[pin] = (kind, slack)
    return result


def worst(endpoints):
    timed = [(float(slack), pin) for pin, (kind, slack) in endpoints.items() if slack != "none"]
    return min(timed) if timed else None


def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def stall_section(name, runs):
    slow, fast = runs["SS"], runs["FF"]
    row = slow["rows"][name]
    endpoints = slow["endpoints"][name]
    counts = {kind: 0 for kind, _, _ in KINDS}
    for kind, _ in endpoints.values():
        counts[kind] += 1
    groups = {kind: {group for kind_of, group, _, _ in slow["groups"][name] if kind_of == kind} for kind in counts}
    setup = worst(endpoints)
    hold = worst(fast["endpoints"][name])

    lines = [f"``{name}``", "-" * (len(name) + 4), ""]
    summary = [
        ["register", f"``{row['register']}``"],
        ["fanout", row["fanout"]],
        ["buffer depth", row["depth"]],
        ["buffers and inverters", row["repeaters"]],
    ]
    for kind, _, plural in KINDS:
        if counts[kind] == 0 and kind in ("other", "scan_in"):
            continue
        figure = str(counts[kind])
        if kind in ("macro_pin", "register_d") and counts[kind]:
            figure += f" on {len(groups[kind])} {'macros' if kind == 'macro_pin' else 'register groups'}"
        summary.append([plural, figure])
    summary.append(["worst setup slack at SS", f"{setup[0]:.1f} ps at ``{setup[1]}``" if setup else "none"])
    summary.append(["worst hold slack at FF", f"{hold[0]:.1f} ps at ``{hold[1]}``" if hold else "none"])
    lines += table((40, 60), ["item", "figure"], summary)

    hold_of_group = {(kind, group): slack for kind, group, _, slack in fast["groups"][name]}
    rows = []
    for kind, single, _ in KINDS:
        for kind_of, group, count, slack in slow["groups"][name]:
            if kind_of == kind:
                rows.append([single, f"``{group}``", str(count), slack, hold_of_group.get((kind, group), "none")])
    lines += table((24, 46, 10, 10, 10), ["kind", "group", "endpoints", "setup at SS (ps)", "hold at FF (ps)"], rows)
    return lines


def write_page(args, runs, commands):
    slow = runs["SS"]
    design = shown(args.design)
    spef = shown(args.spef) if args.spef else None
    lines = ["Stall net", "=========", ""]
    lines += [
        "The decoder's ready is registered once in ``dec_ready_q`` (``u_feedback``) and the engine's product ready",
        "in ``prod_ready_q`` (``u_feedforward``). Each register stalls its pipeline in the next cycle through the",
        "enables of the pipeline's clock gates, the address and chip enable of the macros that the pipeline reads,",
        "and a few control registers. For each register the tables give the fanout of its net to the first loads",
        "that are not buffers or inverters, the most buffers and inverters in series, and every endpoint that the",
        "stall reaches in the same cycle. Endpoints are grouped by clock gate, by macro and by register name without",
        "its bit index. The setup slack is taken at SS and the hold slack at FF, each the worst over the paths",
        "through the stall register.",
        "",
    ]
    if spef:
        lines.append(f"The wires are timed from the extracted parasitics in ``{spef}``.")
    else:
        lines += ["No SPEF was read, so the wires are timed on placement estimates and every slack here is an",
                  "estimate."]
    lines += ["The macros have a typical Liberty model only, so their slacks are estimates at both corners.", ""]
    if any(kind == "scan_in" for name in STALLS for kind, _ in slow["endpoints"][name].values()):
        lines += [
            "A register scan input is reached because the stall register also drives the next flop of its scan",
            "chain. That path is timed in the functional mode as well.",
            "",
        ]
    for name in STALLS:
        lines += stall_section(name, runs)
    lines += ["Runs", "----", ""]
    if args.run:
        lines += [f"The figures are those of {args.run}.", ""]
    lines += [f"Database ``{design}``, SPEF ``{spef}``." if spef else f"Database ``{design}``, no SPEF.", "", "::", ""]
    for corner, _ in CORNERS:
        lines += [f"    {commands[corner]}", f"    {runs[corner]['corner']}", f"    {runs[corner]['check']}", ""]
    lines += ["This page is generated by ``checks/stall_report.py`` from the two runs above.", ""]
    args.out.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--build", type=Path, default=ROOT / "build/fde/checks")
    parser.add_argument("--out", type=Path, default=ROOT / "doc/stall_net.rst")
    parser.add_argument("--run", help="the run that made the database, named on the page")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    runs = {}
    commands = {}
    passed = True
    for corner, check in CORNERS:
        log = args.build / f"stall_net_{corner}.log"
        commands[corner], status, runs[corner] = run_check(corner, args, log)
        result = runs[corner]
        print(result["check"] or f"CHECK stall_net FAIL no result line in {log}", flush=True)
        if status != 0 or not result["check"] or " PASS " not in result["check"]:
            passed = False
        if not result["check"] or any(name not in result["rows"] for name in STALLS):
            print(f"the {corner} run gave no table for every stall register, see {log}")
            return 1

    # both sessions must see the same net
    for name in STALLS:
        slow, fast = runs["SS"], runs["FF"]
        same_net = all(slow["rows"][name][key] == fast["rows"][name][key]
                       for key in ("register", "fanout", "depth", "repeaters"))
        if not same_net or slow["endpoints"].get(name, {}).keys() != fast["endpoints"].get(name, {}).keys():
            print(f"{name} reaches other endpoints at SS than at FF")
            passed = False

    write_page(args, runs, commands)
    print(f"wrote {shown(args.out)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
