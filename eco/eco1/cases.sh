#!/bin/sh
set -e
source_copy=$1
python3 "$source_copy/model/gen_cases.py" --output "$source_copy/tests/cases"
