#!/usr/bin/env python3
import argparse

import klayout.db as db

SITE = 0.46         # um, unithd

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("moved_cell")
parser.add_argument("--top", required=True)
parser.add_argument("--cell", default="sky130_fd_sc_hd__sdfrtp_1")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.layout)
top = layout.cell(args.top)
master = layout.cell(args.cell)
if top is None or master is None:
    raise SystemExit("no cell %s or %s in %s" % (args.top, args.cell, args.layout))

# MOVED CELL
# The southwest-most placement of the cell goes one site east.
placed = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index() and instance.size() == 1]
if not placed:
    raise SystemExit("%s is not placed in %s" % (args.cell, args.top))
instance = min(placed, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = instance.dtrans
instance.dtrans = db.DTrans(db.DVector(SITE, 0)) * before
print("%s placed %s moved to %s" % (args.cell, before, instance.dtrans))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.write_context_info = False
layout.write(args.moved_cell, options)
