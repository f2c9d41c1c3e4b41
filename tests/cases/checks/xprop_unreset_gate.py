#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The copy drives the output port through an XOR2 whose other input is the QN of a register without reset, which
# the bench never loads, so that the port takes that register's unknown start at every sample.
parser = argparse.ArgumentParser(description="copy a netlist of fde with an output port passed through an XOR2 with "
                                             "an unreset register")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--port", default="reg_ack")
parser.add_argument("--register", default="u_feedforward.skid_data[0]")
arguments = parser.parse_args()

text = pathlib.Path(arguments.netlist).read_text()
instance = re.compile(r"^[ \t]*\w+[ \t]+\\%s\$\S*[ \t]*\(.*?\);" % re.escape(arguments.register), re.MULTILINE | re.DOTALL)
flops = list(instance.finditer(text))
if len(flops) != 1:
    sys.exit(f"{len(flops)} registers {arguments.register} in {arguments.netlist}, expected one")
outputs = re.findall(r"\.QN\(\s*([^()\s]+)\s*\)", flops[0].group(0))
if len(outputs) != 1:
    sys.exit(f"{arguments.register} has {len(outputs)} QN pins in {arguments.netlist}")

driver = re.compile(r"\.Y\(\s*%s\s*\)" % re.escape(arguments.port))
if len(driver.findall(text)) != 1:
    sys.exit(f"port {arguments.port} has {len(driver.findall(text))} drivers in {arguments.netlist}, expected one")
inner = f"{arguments.port}_through"
text = driver.sub(f".Y({inner})", text)
wires = text.index("\n wire ") + 1
end = text.index("endmodule")
gate = f" XOR2x2_ASAP7_75t_R {inner}_gate (.A({inner}),\n    .B({outputs[0]}),\n    .Y({arguments.port}));\n"
text = text[:wires] + f" wire {inner};\n" + text[wires:end] + gate + text[end:]
pathlib.Path(arguments.copy).write_text(text)
print(f"{arguments.copy}: {arguments.port} through an XOR2 with the QN of {arguments.register}")
