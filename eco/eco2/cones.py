# cones.py NETLIST REPORT: the new and changed registers of release 1.3 in the patched RTL's synthesis, each with the
# cells of its next-state cone back to registers and ports, counted by cell
import collections
import re
import sys
from pathlib import Path

netlist_path, report_path = sys.argv[1:3]

REGISTERS = [
    ("new", r"u_registers\.stall_clear_request\$"),
    ("new", r"u_registers\.settings_hold\[34\]\$"),
    ("new", r"u_registers\.status\[23\]\$"),
    ("new", r"u_registers\.u_crossing\.decoder_stalled\$"),
    ("new", r"u_registers\.u_crossing\.status_hold\[24\]\$"),
    ("changed", r"u_registers\.reg_rdata\[3\]\$"),
    ("changed", r"u_registers\.u_crossing\.status_request\$"),
]
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")

text = Path(netlist_path).read_text()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
cells = {}
for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S | re.M):
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = {pin: net.strip().lstrip("\\") for pin, net in
            re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", connections)}
    cells[name.lstrip("\\")] = (master, pins)
if not cells:
    sys.exit(f"cones: no cell read from {netlist_path}")

driver = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = name

lines = ["register status cone_cells by_cell"]
for status, pattern in REGISTERS:
    matches = [name for name, (master, _) in cells.items() if re.match(pattern, name) and SEQUENTIAL.match(master)]
    if len(matches) != 1:
        sys.exit(f"cones: {len(matches)} registers match {pattern}")
    register = matches[0]
    seen = set()
    pending = [cells[register][1]["D"]]
    while pending:
        net = pending.pop()
        source = driver.get(net)
        if source is None or source in seen or SEQUENTIAL.match(cells[source][0]):
            continue
        seen.add(source)
        pending.extend(net for pin, net in cells[source][1].items() if pin not in OUTPUTS)
    counts = collections.Counter(re.sub(r"_ASAP7.*", "", cells[name][0]) for name in seen)
    lines.append(f"{register.split('$')[0]} {status} {len(seen)} "
                 + ",".join(f"{cell}:{count}" for cell, count in sorted(counts.items())))

Path(report_path).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
