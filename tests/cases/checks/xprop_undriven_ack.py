#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="copy a netlist of fde with the D pin of the reg_ack register left undriven")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--register", default="u_registers.reg_ack")
parser.add_argument("--net", default="reg_ack_undriven")
arguments = parser.parse_args()

text = pathlib.Path(arguments.netlist).read_text()
instance = re.compile(r"^([ \t]*)\w+[ \t]+\\%s\$\S*[ \t]*\(.*?\);" % re.escape(arguments.register), re.MULTILINE | re.DOTALL)
flops = list(instance.finditer(text))
if len(flops) != 1:
    sys.exit(f"{len(flops)} registers {arguments.register} in {arguments.netlist}, expected one")
flop = flops[0]
statement, pins = re.subn(r"\.D\(\s*[^()]*?\s*\)", f".D({arguments.net})", flop.group(0))
if pins != 1:
    sys.exit(f"{arguments.register} has {pins} D pins in {arguments.netlist}")
declaration = f"{flop.group(1)}wire {arguments.net};\n"
pathlib.Path(arguments.copy).write_text(text[:flop.start()] + declaration + statement + text[flop.end():])
print(f"{arguments.copy}: D of {arguments.register} on the undriven net {arguments.net}")
