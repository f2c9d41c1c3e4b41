#!/usr/bin/env python3
import argparse
import bisect
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
NAME = "liberty_arcs"
# the constraints agree to the rounding of the Liberty text, and the clock-to-output tables, which lump the load at
# the output buffer, read under 0.4 ps less than the block. 3 ps is well under the 8 ps hold uncertainty, the
# smallest term that a model written with the wrong settings would carry.
TOLERANCE_PS = 3.0
CORNERS = ("SS", "FF")
CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
OUTPUT_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
INSERTION_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
LOAD_AXIS = "total_output_net_capacitance"
LABELS = {"setup": "setup", "hold": "hold", "output": "clock-to-output"}
PORT = re.compile(r"^LIBARCS port (\S+) (input|output|clock|supply)$")
CHECK = re.compile(r"^LIBARCS check (\S+) (setup|hold) (rise|fall) (\S+) (rise|fall) (-?\d+\.\d+) (edge|bound) (\S+)$")
OUTPUT = re.compile(r"^LIBARCS output (\S+) (rise|fall) (\S+) (rise|fall) (-?\d+\.\d+) (\d+\.\d+)$")
TOKEN = re.compile(r'[ \t\r\f]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|(\n)|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name):
        if name not in self.attributes:
            raise LibertyError(f"line {self.line}: {self.kind}({', '.join(self.arguments)}) has no {name}")
        return self.attributes[name]


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip(" \t\r\f") == "":
                break
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        comment, string, continuation, newline, mark, word = match.groups()
        if comment or continuation:
            line += (comment or continuation).count("\n")
            continue
        if newline:
            yield "newline", "\n", line
            line += 1
        elif string:
            yield "word", string[1:-1], line
        elif mark:
            yield mark, mark, line
        elif word:
            yield "word", word, line


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and index < len(stream) and stream[index][0] == "newline":
            index += 1
        return stream[index] if index < len(stream) else ("end", "", stream[-1][2] if stream else 0)

    def take(kind, skip_newlines=True):
        nonlocal index
        token = peek(skip_newlines)
        if token[0] != kind:
            raise LibertyError(f"line {token[2]}: expected {kind!r}, found {token[1]!r}")
        index += 1
        return token

    def statements(group):
        while True:
            kind, _, line = peek()
            if kind == "}" and group is not None:
                take("}")
                return
            if kind == "end":
                if group is not None:
                    raise LibertyError(f"line {group.line}: group {group.kind} is not closed")
                return
            name = take("word")[1]
            if group is None and peek()[0] != "(":
                raise LibertyError(f"line {line}: {name} stands outside the library group")
            if peek()[0] == ":":
                take(":")
                value = take("word")[1]
                # the writer leaves the semicolon off some attributes (area), so a line end also closes one
                if peek(False)[0] == ";":
                    take(";", False)
                elif peek(False)[0] not in ("newline", "}"):
                    raise LibertyError(f"line {line}: attribute {name} is not closed")
                group.attributes[name] = value
                continue
            take("(")
            arguments = []
            while peek()[0] != ")":
                arguments.append(take("word")[1])
                if peek()[0] == ",":
                    take(",")
            take(")")
            if peek()[0] == "{":
                take("{")
                child = Group(name, arguments, line)
                statements(child)
                if group is None:
                    return child
                group.groups.append(child)
            else:
                if peek(False)[0] == ";":
                    take(";", False)
                if group is None:
                    raise LibertyError(f"line {line}: {name} stands outside the library group")
                group.complex[name] = arguments

    library = statements(None)
    if library is None or library.kind != "library":
        raise LibertyError("the file holds no library group")
    if peek()[0] != "end":
        raise LibertyError(f"line {peek()[2]}: text after the library group")
    return library


def numbers(arguments, where):
    try:
        return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: values {arguments} are not numbers") from None


def scalar(table, where):
    if table.arguments != ["scalar"] or "index_1" in table.complex:
        raise LibertyError(f"{where}: {table.kind} is a table, not a scalar")
    values = numbers(table.complex.get("values", []), where)
    if len(values) != 1:
        raise LibertyError(f"{where}: {table.kind} holds {len(values)} values")
    return values[0]


def load_table(table, templates, where):
    template = templates.get(table.arguments[0] if table.arguments else "")
    if template is None:
        raise LibertyError(f"{where}: {table.kind} has no known template")
    if template.attributes.get("variable_1") != LOAD_AXIS or "variable_2" in template.attributes:
        raise LibertyError(f"{where}: {table.kind} is not indexed by output load alone")
    index = numbers(table.complex.get("index_1") or template.complex.get("index_1", []), where)
    values = numbers(table.complex.get("values", []), where)
    if len(index) < 2 or len(values) != len(index) or index != sorted(index):
        raise LibertyError(f"{where}: {table.kind} has {len(index)} load points and {len(values)} values")
    return index, values


def interpolate(table, load, where):
    index, values = table
    if not index[0] <= load <= index[-1]:
        raise LibertyError(f"{where}: load {load} fF lies outside the table ({index[0]} to {index[-1]} fF)")
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    fraction = (load - index[right - 1]) / (index[right] - index[right - 1])
    return values[right - 1] + fraction * (values[right] - values[right - 1])


def model_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"the library holds {len(cells)} cells, not one")
    cell = cells[0]
    if library.attributes.get("time_unit", "").strip('"') != "1ps":
        raise LibertyError(f"time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit") != ["1", "fF"]:
        raise LibertyError(f"capacitance unit {library.complex.get('capacitive_load_unit')}, not 1 fF")
    templates = {template.arguments[0]: template for template in library.find("lu_table_template")}
    pins = [(pin, None) for pin in cell.find("pin")]
    for bus in cell.find("bus"):
        pins += [(pin, bus) for pin in bus.find("pin")]
    unknown = [group.kind for group in cell.groups if group.kind not in ("pin", "bus")]
    if unknown:
        raise LibertyError(f"cell {cell.arguments[0]} holds unread groups: {', '.join(sorted(set(unknown)))}")
    found = {}
    for pin, bus in pins:
        name = pin.arguments[0]
        direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        if direction not in ("input", "output"):
            raise LibertyError(f"pin {name} has direction {direction}")
        arcs = {}
        for timing in pin.find("timing"):
            where = f"pin {name} line {timing.line}"
            timing_type = timing.attribute("timing_type")
            if timing_type in INSERTION_TYPES:
                arcs[("insertion", timing_type.split("_")[0], "", "")] = None
                continue
            related = timing.attribute("related_pin")
            tables = {table.kind: table for table in timing.groups}
            if timing_type in CHECK_TYPES and direction == "input":
                kind, edge = CHECK_TYPES[timing_type]
                for transition in ("rise", "fall"):
                    if f"{transition}_constraint" in tables:
                        key = (kind, transition, related, edge)
                        if key in arcs:
                            raise LibertyError(f"{where}: a second {timing_type} arc from {related}")
                        arcs[key] = scalar(tables[f"{transition}_constraint"], where)
            elif timing_type in OUTPUT_TYPES and direction == "output":
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        key = ("output", transition, related, OUTPUT_TYPES[timing_type])
                        if key in arcs:
                            raise LibertyError(f"{where}: a second {timing_type} arc from {related}")
                        arcs[key] = load_table(tables[f"cell_{transition}"], templates, where)
            else:
                raise LibertyError(f"{where}: timing type {timing_type} on an {direction} is not compared")
        try:
            capacitance = float(pin.attribute("capacitance"))
        except ValueError:
            raise LibertyError(f"pin {name}: capacitance {pin.attributes['capacitance']} is not a number") from None
        found[name] = (direction, arcs, capacitance)
    return found


def measure(arguments, build):
    environment = {**os.environ, "CHECK_DESIGN": str(arguments.design), "CHECK_CORNER": arguments.corner,
                   "CHECK_SPEF": str(arguments.spef)}
    if arguments.sdc:
        environment["CHECK_SDC"] = str(arguments.sdc)
    try:
        finished = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2",
                                   str(ROOT / "checks" / "liberty_arcs.tcl")],
                                  capture_output=True, text=True, timeout=3600, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"openroad did not finish: {error}"
    log = finished.stdout + finished.stderr
    (build / f"{arguments.corner}.log").write_text(log)
    lines = [line for line in log.splitlines() if line.startswith("LIBARCS")]
    if finished.returncode != 0 or "LIBARCS done" not in lines:
        error = next((line for line in lines if line.startswith("LIBARCS ERROR")), f"exit {finished.returncode}")
        return None, error
    ports, arcs = {}, {}
    for line in lines:
        if line == "LIBARCS done":
            continue
        if match := PORT.match(line):
            ports[match[1]] = match[2]
        elif match := CHECK.match(line):
            port, kind, transition, clock, edge, value, bound, endpoint = match.groups()
            arcs[(port, kind, transition, clock, edge)] = (float(value), bound == "bound", endpoint)
        elif match := OUTPUT.match(line):
            port, transition, clock, edge, value, load = match.groups()
            arcs[(port, "output", transition, clock, edge)] = (float(value), False, float(load))
        else:
            return None, f"unparsed line: {line}"
    if not ports or not arcs:
        return None, "no port or no arc reported"
    return (ports, arcs), None


def natural(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", key[0])], key[1:]


def result(passed, figure):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description="the hand-off Liberty model's port arcs against the block's timing")
    parser.add_argument("design", help="the routed database")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--model", required=True, help="the Liberty model of the corner")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--sdc", help="the functional SDC; flow/fde_func.sdc by default")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / NAME))
    arguments = parser.parse_args()
    corner = arguments.corner
    for file in (arguments.design, arguments.spef, arguments.model):
        if not pathlib.Path(file).is_file():
            result(False, f"{corner}: no file {file}")
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    try:
        model = model_pins(parse_liberty(pathlib.Path(arguments.model).read_text()))
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        result(False, f"{corner}: cannot read the model {arguments.model}: {error}")

    start = time.time()
    measured, error = measure(arguments, build)
    if error:
        result(False, f"{corner}: {error}")
    ports, block = measured
    print(f"corner {corner}, model {arguments.model}, block timed in {time.time() - start:.0f} s")

    # ports on both sides
    misses = []
    for port in sorted(set(model) - set(ports), key=lambda port: natural((port,))):
        misses.append(f"{port} is in the model but not a port of the block")
    for port, role in sorted(ports.items(), key=lambda item: natural(item)):
        if role == "supply":
            continue
        if port not in model:
            misses.append(f"{port} has no pin in the model")
        elif model[port][0] != ("output" if role == "output" else "input"):
            misses.append(f"{port} is an {role} of the block but an {model[port][0]} in the model")
        elif role == "clock":
            for side in ("min", "max"):
                if ("insertion", side, "", "") not in model[port][1]:
                    misses.append(f"clock {port} has no {side}_clock_tree_path arc in the model")

    # arcs on both sides
    modelled = {(port, *key): value for port, (_, arcs, _) in model.items() for key, value in arcs.items()
                if key[0] != "insertion"}
    for key in sorted(set(modelled) ^ set(block), key=natural):
        side = "model" if key in modelled else "block"
        misses.append(f"{key[0]} {LABELS[key[1]]} {key[2]} against {key[3]} {key[4]} is in the {side} only")
    rows = []
    for key in sorted(set(modelled) & set(block), key=natural):
        port, kind, transition, clock, edge = key
        value, bound, detail = block[key]
        if kind == "output":
            # the top adds the model pin's own capacitance, which is the port net inside the block, to the load
            # that its arc sees, so the table is read where the block's driver stands under the same load
            load = detail + model[port][2]
            try:
                model_value = interpolate(modelled[key], load, f"pin {port} cell_{transition}")
            except LibertyError as error:
                result(False, f"{corner}: {error}")
            note = f"at {load:.2f} fF"
        else:
            model_value = modelled[key]
            note = f"set_max_delay, not compared; {detail}" if bound else detail
        rows.append((port, kind, transition, clock if edge == "rise" else f"{clock} fall", model_value, value,
                     model_value - value, bound, note))

    print(f"{'port':18} {'arc':22} {'clock':8} {'model ps':>10} {'block ps':>10} {'difference ps':>14}  note")
    for port, kind, transition, clock, model_value, value, difference, _, note in rows:
        print(f"{port:18} {LABELS[kind] + ' ' + transition:22} {clock:8} {model_value:>10.2f} {value:>10.2f} "
              f"{difference:>+14.2f}  {note}")
    print()

    # figures by arc kind
    figures = []
    for kind in ("setup", "hold", "output"):
        compared = [row for row in rows if row[1] == kind and not row[7]]
        if not compared:
            misses.append(f"no {LABELS[kind]} arc was compared")
            continue
        worst = max(compared, key=lambda row: abs(row[6]))
        mean = sum(row[6] for row in compared) / len(compared)
        figures.append(f"{LABELS[kind]} {worst[6]:+.3f} ps at {worst[0]} {worst[2]}")
        print(f"{LABELS[kind]}: {len(compared)} arcs, mean difference {mean:+.3f} ps, worst {worst[6]:+.3f} ps "
              f"at {worst[0]} {worst[2]}")
        for row in compared:
            if abs(row[6]) > TOLERANCE_PS:
                misses.append(f"{row[0]} {LABELS[kind]} {row[2]}: model {row[4]:.2f} ps, block {row[5]:.2f} ps, "
                              f"difference {row[6]:+.2f} ps")
    bounded = [row for row in rows if row[7]]
    for row in bounded:
        print(f"set_max_delay: {row[0]} {LABELS[row[1]]} {row[2]} model {row[4]:.2f} ps, block {row[5]:.2f} ps, "
              f"difference {row[6]:+.2f} ps")
    for miss in misses:
        print(f"miss: {miss}")

    summary = (f"{corner}: {len(rows) - len(bounded)} arcs compared, tolerance {TOLERANCE_PS:g} ps; worst "
               f"{', '.join(figures)}")
    if bounded:
        summary += "; set_max_delay inputs not compared: " + ", ".join(
            f"{row[0]} {LABELS[row[1]]} {row[2]} {row[6]:+.1f} ps" for row in bounded)
    if misses:
        result(False, f"{len(misses)} misses; {summary}")
    result(True, summary)


if __name__ == "__main__":
    main()
