# spares_used.py BASE_LIST ALLOCATION LIST: release 1.2's spare list with a column that names the role of each spare
# that release 1.3 takes into use
import csv
import re
import sys

base_path, allocation_path, list_path = sys.argv[1:4]

ROW = re.compile(r"^(\S+) \{([^}]*)\} (\S+) (\S+) (\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$")

uses = {}
with open(allocation_path) as handle:
    lines = handle.read().splitlines()
if not lines or not lines[0].startswith("role kind spare"):
    sys.exit(f"spares_used: {allocation_path} does not begin with the allocation's header")
for line in lines[1:]:
    if line.startswith("kind used"):
        break
    match = ROW.match(line)
    if not match:
        sys.exit(f"spares_used: unparsed allocation line: {line}")
    role, _, spare = match.group(1, 2, 3)
    if spare in uses:
        sys.exit(f"spares_used: {spare} is allocated twice")
    uses[spare] = role
else:
    sys.exit(f"spares_used: {allocation_path} has no count by kind")

with open(base_path, newline="") as handle:
    rows = list(csv.DictReader(handle))
names = {row["instance"] for row in rows}
missing = sorted(set(uses) - names)
if missing:
    sys.exit(f"spares_used: {len(missing)} allocated spares are not on the base's list ({', '.join(missing[:5])})")
for row in rows:
    row["use"] = uses.get(row["instance"], "")

with open(list_path, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
used = [row for row in rows if row["use"]]
print(f"{len(used)} of {len(rows)} spares in use ({sum(row['kind'] == 'flop' for row in used)} flops) in {list_path}")
