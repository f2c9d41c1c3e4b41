#!/usr/bin/env python3
"""Fan-in cones of the changed registers in a resynthesized netlist, as a Tcl file for eco/functional.tcl."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def pin_directions(lef_paths):
    directions = {}
    macro = pin = None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise SystemExit(f"unparsed port declaration: {statement[:80]}")
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if head == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", connections):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            pins[pin] = net
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


def register_name(instance):
    return instance.split("$", 1)[0]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers", help="file of register names or patterns, one a line, # for comments")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    ports, cells = read_netlist(args.netlist)

    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                raise SystemExit(f"no direction for {master}/{pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    registers = {register_name(name): name for name, (master, _) in cells.items() if master.startswith("DFF")}
    patterns = [line.split("#", 1)[0].strip() for line in Path(args.registers).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    changed = []
    for pattern in patterns:
        matched = sorted(base for base in registers if fnmatch.fnmatchcase(base, pattern.replace("[", "[[]")))
        if not matched:
            raise SystemExit(f"no register matches {pattern}")
        changed += matched
    changed = sorted(set(changed))

    # union of the cones, from each D pin back to registers, ports and macros
    gates = {}
    boundary = {}
    stack = [cells[registers[base]][1]["D"] for base in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if ports.get(net) != "input":
                raise SystemExit(f"net {net} has no driver")
            boundary[net] = ("port", net, "")
            continue
        driver, pin = drivers[net]
        master, pins = cells[driver]
        if SEQUENTIAL.match(master):
            if master.startswith("DFF"):
                boundary[net] = ("register", register_name(driver), pin)
            else:
                boundary[net] = ("macro", driver, pin)
            continue
        gates[driver] = (master, pins)
        for input_pin, input_net in pins.items():
            if directions[(master, input_pin)] != "OUTPUT":
                stack.append(input_net)

    with open(args.output, "w") as out:
        out.write(f"# written by eco/cones.py from {args.netlist}\n")
        out.write("set eco_registers {\n")
        for base in changed:
            name = registers[base]
            master, pins = cells[name]
            clock_net = pins["CLK"]
            clock_driver = drivers.get(clock_net, ("", ""))[0]
            clock = clock_net if clock_driver == "" else clock_driver
            out.write(f"  {{{tcl_word(base)} {tcl_word(name)} {master} {tcl_word(pins['D'])} "
                      f"{tcl_word(pins['QN'])} {tcl_word(clock)}}}\n")
        out.write("}\nset eco_gates {\n")
        for name in sorted(gates):
            master, pins = gates[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_boundary {\n")
        for net in sorted(boundary):
            kind, reference, pin = boundary[net]
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(reference)} {tcl_word(pin)}}}\n")
        out.write("}\n")
        # loads of the changed registers' outputs outside the cones, which the ECO must not leave on old logic
        outside = []
        inside = {(name, pin) for name, (master, pins) in gates.items() for pin in pins}
        for base in changed:
            for load, pin in loads.get(cells[registers[base]][1]["QN"], []):
                if (load, pin) not in inside and not (cells[load][0].startswith("DFF") and pin == "D"
                                                       and register_name(load) in changed):
                    outside.append((base, load, pin))
        out.write("set eco_register_names {\n")
        for base in sorted(registers):
            out.write(f"  {tcl_word(base)}\n")
        out.write("}\n")
        out.write("set eco_outside {\n")
        for base, load, pin in outside:
            out.write(f"  {{{tcl_word(base)} {tcl_word(load)} {pin}}}\n")
        out.write("}\n")
    print(f"cones.py: {len(changed)} registers, {len(gates)} gates, {len(boundary)} boundary nets, "
          f"{len(outside)} loads outside the cones")


if __name__ == "__main__":
    sys.exit(main())
