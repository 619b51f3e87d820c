#!/usr/bin/env python3
import argparse
import gzip
import re

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("moved_macro")
parser.add_argument("moved_strap")
args = parser.parse_args()

opener = gzip.open if args.layout.endswith(".gz") else open
with opener(args.layout, "rt") as handle:
    text = handle.read()

# MOVED MACRO
# The covariance SRAM goes one site east.
pattern = re.compile(r"(- u_covariance\.u_macro \S+ \+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))")
moved, count = pattern.subn(lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + 460, match.group(3)), text)
if count != 1:
    raise SystemExit("no placement of u_covariance.u_macro to move")
with open(args.moved_macro, "w") as handle:
    handle.write(moved)

# MOVED STRAP
# The first met5 strap of VPWR goes one met5 track north.
start = text.index("- VPWR ", text.index("\nSPECIALNETS"))
strap = re.compile(r"NEW met5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
match = strap.search(text, start)
if match is None:
    raise SystemExit("no met5 strap of VPWR to move")
y = int(match.group(3)) + 3400
replacement = "NEW met5 %s + SHAPE STRIPE ( %s %d ) ( %s %s )" % (
    match.group(1), match.group(2), y, match.group(4), "*" if match.group(5) == "*" else y)
with open(args.moved_strap, "w") as handle:
    handle.write(text[:match.start()] + replacement + text[match.end():])
