#!/usr/bin/env python3
"""Cells and flops per unit of two sizing tables (make sizing), side by side with the change."""

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before", help="sizing.csv of the earlier build")
parser.add_argument("after", help="sizing.csv of the later build")
parser.add_argument("--labels", nargs=2, default=["before", "after"])
arguments = parser.parse_args()


def read(path):
    with open(path, newline="") as table:
        return {row["unit"]: row for row in csv.DictReader(table)}


before = read(arguments.before)
after = read(arguments.after)
missing = sorted(set(before) ^ set(after))
if missing:
    sys.exit("units in one table only: %s" % ", ".join(missing))

first, second = arguments.labels
writer = csv.writer(sys.stdout, lineterminator="\n")
writer.writerow(["unit", "module", "cells_" + first, "cells_" + second, "cells_change",
                 "flops_" + first, "flops_" + second, "flops_change"])
for unit, row in after.items():
    old = before[unit]
    writer.writerow([unit, row["module"], old["cells"], row["cells"], int(row["cells"]) - int(old["cells"]),
                     old["flops"], row["flops"], int(row["flops"]) - int(old["flops"])])
