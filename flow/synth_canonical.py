#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# source attributes carry the checkout's path
lines = [line for line in lines if not re.fullmatch(r"\s*\(\* src = \"[^\"]*\" \*\)", line)]
if any("(* src =" in line for line in lines):
    sys.exit("synth_canonical: a source attribute shares its line with other text")

# instances as (first line, last line)
instances = []
start = None
for number, line in enumerate(lines):
    if re.fullmatch(r"  \S+ \S+ \(", line):
        start = number
    elif line == "  );" and start is not None:
        instances.append((start, number))
        start = None

tie_nets = set()
for first, last in instances:
    if re.match(r"  TIE(HI|LO)x\d+_ASAP7", lines[first]):
        for line in lines[first + 1:last]:
            match = re.fullmatch(r"\s*\.[HL]\((\S+)\)", line)
            if match:
                tie_nets.add(match.group(1))

# The buffers that insbuf puts between the tie cells and kept wires or scan outputs come out in an order, and with
# names, that follow heap addresses. They are sorted by the net that each drives and take the instance names and
# places in the file in that order.
tie_buffers = []
for first, last in instances:
    body = lines[first + 1:last]
    if not re.match(r"  BUFx\d+\S*_ASAP7\S* \S+ \($", lines[first]) or len(body) != 2:
        continue
    driver = re.fullmatch(r"\s*\.A\((\S+)\),", body[0])
    load = re.fullmatch(r"\s*\.Y\((.+)\)", body[1])
    if driver and load and driver.group(1) in tie_nets:
        tie_buffers.append((first, last, load.group(1).strip()))

if tie_buffers:
    if any(last - first != 3 for first, last, _ in tie_buffers):
        sys.exit("synth_canonical: a tie buffer spans other than four lines")
    names = sorted((lines[first].split()[1] for first, _, _ in tie_buffers),
                   key=lambda name: int(name.strip("_")) if name.strip("_").isdigit() else -1)
    blocks = []
    for first, last, load in sorted(tie_buffers, key=lambda entry: entry[2]):
        blocks.append([lines[first], lines[first + 1], lines[first + 2], lines[last]])
    for block, name in zip(blocks, names):
        cell = block[0].split()[0]
        block[0] = f"  {cell} {name} ("
    for (first, last, _), block in zip(sorted(tie_buffers), blocks):
        lines[first:last + 1] = block

open(target, "w").write("\n".join(lines))
print(f"synth_canonical: {len(tie_buffers)} tie buffers sorted, source attributes removed")
