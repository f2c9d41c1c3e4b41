#!/usr/bin/env python3
"""The cells of the start database that the ECO removes, and its new clock sinks, as sign-off's [frozen] except list."""
import sys

removed = []
sinks = []
for record in sys.argv[2:]:
    for line in open(record):
        words = line.split()
        if len(words) < 3:
            continue
        if words[0] == "removed":
            removed.append(words[1])
        elif words[0] == "added" and words[2].startswith("SDFH"):
            sinks.append(words[1])
if not removed or not sinks:
    sys.exit(f"no removed cell or no new register in {' '.join(sys.argv[2:])}")

with open(sys.argv[1], "w") as out:
    out.write(f"# written by eco/frozen_except.py from {' '.join(sys.argv[2:])}\n")
    out.write("# the start database's cells that the functional ECO removes, and its new registers, new sinks of the tree\n")
    out.write("[frozen]\nexcept = [\n")
    for name in removed + sinks:
        out.write(f"  '{name}',\n")
    out.write("]\n")
print(f"{len(removed)} removed cells and {len(sinks)} new registers excepted")
