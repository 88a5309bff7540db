#!/usr/bin/env python3
# Copy of a timing model with the delay or constraint tables of one pin scaled, to show that
# make check-model fails on a wrong arc: scale_liberty_arc.py LIB PIN FACTOR OUTPUT

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: scale_liberty_arc.py LIB PIN FACTOR OUTPUT")
source, pin, factor, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(source).read()

start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"scale_liberty_arc: no pin {pin} in {source}")
depth = 0
end = None
for index in range(text.index("{", start), len(text)):
    if text[index] == "{":
        depth += 1
    elif text[index] == "}":
        depth -= 1
        if depth == 0:
            end = index + 1
            break
if end is None:
    sys.exit(f"scale_liberty_arc: pin {pin} has no closing brace")

tables = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{[^}]*?values\(\")([^\"]*)(\")")
scaled = 0


def scale(match):
    global scaled
    scaled += 1
    values = ",".join(f"{float(value) * factor:.5f}" for value in match.group(2).split(","))
    return match.group(1) + values + match.group(3)


block = tables.sub(scale, text[start:end])
if not scaled:
    sys.exit(f"scale_liberty_arc: pin {pin} has no delay or constraint table")
with open(output, "w") as out:
    out.write(text[:start] + block + text[end:])
print(f"scale_liberty_arc: {scaled} tables of {pin} scaled by {factor}, written to {output}")
