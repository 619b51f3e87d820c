#!/usr/bin/env python3
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
args = parser.parse_args()

with open(args.lef) as handle:
    text = handle.read()

rows = []
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
    name, body = match.group(1), match.group(2)
    direction = re.search(r"DIRECTION (\w+)", body).group(1)
    use = re.search(r"USE (\w+)", body)
    layer = None
    shapes = []
    for line in body.splitlines():
        layer_match = re.match(r"\s+LAYER (\S+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
        rect = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect:
            shapes.append((layer, [float(value) for value in rect.groups()]))
    if not shapes:
        raise SystemExit("pin %s has no shape" % name)
    for layer, (x1, y1, x2, y2) in shapes:
        rows.append((name, direction.lower(), (use.group(1) if use else "SIGNAL").lower(), layer,
                     "%.3f" % ((x1 + x2) / 2), "%.3f" % ((y1 + y2) / 2), "%.3f" % (x2 - x1), "%.3f" % (y2 - y1)))

def order(row):
    return (row[2] != "signal", float(row[4]) if row[2] == "signal" else float(row[5]), row[0])

writer = csv.writer(sys.stdout, lineterminator="\n")
writer.writerow(["Pin", "Direction", "Use", "Layer", "Center x (um)", "Center y (um)", "Width (um)", "Height (um)"])
for row in sorted(rows, key=order):
    writer.writerow(row)
