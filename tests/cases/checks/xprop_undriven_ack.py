#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Bad netlists for the four-state check. The default copy leaves the D pin of the reg_ack register undriven, so that
# reg_ack turns unknown in every run. With --hold, an inverter from the register's QN drives its D pin instead: the
# register then keeps the state that it starts with and ignores the reset, so that reg_ack is known in each run from
# a chosen initial state but differs between them.
parser = argparse.ArgumentParser(description="copy a netlist of fde with the reg_ack register's D pin undriven or "
                                             "held at the register's own state")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--register", default="u_registers.reg_ack")
parser.add_argument("--net", default="reg_ack_undriven")
parser.add_argument("--hold", action="store_true", help="drive D from the register's own QN through an inverter")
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
if arguments.hold:
    outputs = re.findall(r"\.QN\(\s*([^()\s]+)\s*\)", flop.group(0))
    if len(outputs) != 1:
        sys.exit(f"{arguments.register} has {len(outputs)} QN pins in {arguments.netlist}")
    declaration += f"{flop.group(1)}INVx1_ASAP7_75t_R {arguments.net}_inverter (.A({outputs[0]}), .Y({arguments.net}));\n"
pathlib.Path(arguments.copy).write_text(text[:flop.start()] + declaration + statement + text[flop.end():])
how = "held at its own state" if arguments.hold else f"on the undriven net {arguments.net}"
print(f"{arguments.copy}: D of {arguments.register} {how}")
