import collections
import re
import sys

# cells of each unit in a hierarchical synthesis, from Yosys's statistics: each uniquified module's own count is
# added to the unit that its instance path starts with
units = collections.Counter()
parts = collections.defaultdict(collections.Counter)
module = None
for line in open(sys.argv[1]):
    match = re.match(r"=== (.*) ===", line)
    if match:
        module = match.group(1)
        continue
    match = re.match(r"\s+(\d+)\s+\S+ cells$", line)
    if not (match and module and "$" in module):
        continue
    path = module.split("$", 1)[1].split(".")
    count = int(match.group(1))
    units[path[1]] += count
    parts[path[1]][path[2] if len(path) > 2 else "(own logic)"] += count
    module = None

for unit, count in units.most_common():
    print(f"{unit:24} {count:7d}")
    for part, part_count in parts[unit].most_common():
        if part_count >= 500:
            print(f"  {part:22} {part_count:7d}")
print(f"{'total':24} {sum(units.values()):7d}")
