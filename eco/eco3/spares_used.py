# spares_used.py BASE_LIST ALLOCATION LIST: release 1.3's spare list, whose use column names the role of each spare
# in use, with the spares that release 1.4 takes marked as well
import csv
import sys

base_path, allocation_path, list_path = sys.argv[1:4]

with open(allocation_path) as handle:
    lines = handle.read().splitlines()
if not lines or lines[0] != "role kind spare group area x_um y_um distance_um":
    sys.exit(f"spares_used: {allocation_path} does not begin with the allocation's header")
taken = {}
for line in lines[1:]:
    if line.startswith("reused base gate"):
        break
    fields = line.replace("{", "").replace("}", "").split()
    if len(fields) != 8:
        sys.exit(f"spares_used: unparsed allocation line: {line}")
    taken[fields[2]] = fields[0]
else:
    sys.exit(f"spares_used: {allocation_path} ends before the reused gate's line")
if not taken:
    sys.exit(f"spares_used: {allocation_path} allocates no spare")

with open(base_path, newline="") as handle:
    rows = list(csv.DictReader(handle))
if not rows or "use" not in rows[0]:
    sys.exit(f"spares_used: {base_path} has no use column")
by_name = {row["instance"]: row for row in rows}
for spare, role in taken.items():
    row = by_name.get(spare)
    if row is None:
        sys.exit(f"spares_used: {spare} is not on the base's list")
    if row["use"]:
        sys.exit(f"spares_used: {spare} is in use already, as {row['use']}")
    row["use"] = role

with open(list_path, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
in_use = sum(1 for row in rows if row["use"])
print(f"{len(taken)} spares taken by release 1.4, {in_use} of {len(rows)} in use in {list_path}")
