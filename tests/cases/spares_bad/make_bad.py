#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("moved_spare")
parser.add_argument("connected_spare")
parser.add_argument("missing_spare")
args = parser.parse_args()

with open(args.layout) as handle:
    text = handle.read()
nets_start = text.index("\nNETS ")

# MOVED SPARE
# The inverter of cluster 100 goes one site east.
pattern = re.compile(r"(- spare_100_inv \S+ \+ FIXED \( )(\d+)( \d+ \))")
moved, count = pattern.subn(lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + 460, match.group(3)), text)
if count != 1:
    raise SystemExit("no placement of spare_100_inv to move")
with open(args.moved_spare, "w") as handle:
    handle.write(moved)

# CONNECTED SPARE
# The output of the buffer of cluster 100 joins the first function signal net.
pattern = re.compile(r"^    - (?!spare_)(\S+) (\( (?!PIN )\S+ \S+ \))(?=[^;]*?\+ USE SIGNAL)", re.M)
match = pattern.search(text, nets_start)
if match is None:
    raise SystemExit("no function signal net to connect")
with open(args.connected_spare, "w") as handle:
    handle.write(text[:match.start(2)] + "( spare_100_buf X ) " + text[match.start(2):])
print("spare_100_buf X added to net %s" % match.group(1))

# MISSING SPARE
# The multiplexer of cluster 100 is removed with its pins.
component = re.compile(r"^    - spare_100_mux2 .*\n", re.M)
missing, count = component.subn("", text[:nets_start])
if count != 1:
    raise SystemExit("no component spare_100_mux2 to remove")
missing = re.sub(r"^COMPONENTS (\d+) ;", lambda match: "COMPONENTS %d ;" % (int(match.group(1)) - 1), missing,
                 count=1, flags=re.M)
nets, count = re.subn(r"\( spare_100_mux2 \S+ \) ?", "", text[nets_start:])
if count == 0:
    raise SystemExit("no pin of spare_100_mux2 on a net")
with open(args.missing_spare, "w") as handle:
    handle.write(missing + nets)
