#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="copy a Liberty model with one pin's rising clock-to-output delayed")
parser.add_argument("model")
parser.add_argument("copy")
parser.add_argument("--pin", default="dec_valid")
parser.add_argument("--shift", type=float, default=50.0, help="ps added to every point of the table")
arguments = parser.parse_args()

text = pathlib.Path(arguments.model).read_text()
pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(arguments.pin), text)
table = pin and re.compile(r'cell_rise\([^)]*\)\s*\{[^}]*?values\("([^"]*)"\)').search(text, pin.end())
if not table:
    sys.exit(f"no cell_rise table for pin {arguments.pin} in {arguments.model}")
values = ",".join(f"{float(value) + arguments.shift:.5f}" for value in table.group(1).split(","))
pathlib.Path(arguments.copy).write_text(text[:table.start(1)] + values + text[table.end(1):])
print(f"{arguments.copy}: cell_rise of {arguments.pin} moved by {arguments.shift:+g} ps")
