#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("moved_spare")
parser.add_argument("connected_spare")
parser.add_argument("missing_spare")
parser.add_argument("--assignment", help="spares of a stepping, which the three cases above must not use")
parser.add_argument("--moved-used", help="DEF with a used spare moved")
parser.add_argument("--rewired-used", help="DEF with a used spare pin back on its tie net")
args = parser.parse_args()

# A stepping's used spares may legally join the function, so the connected
# case must take a spare that the stepping leaves alone. The used cases take
# the first spare flip-flop that the stepping puts in a scan chain.
USED_PIN = "SCD"
used = {}
if args.assignment:
    with open(args.assignment) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if fields[0].startswith("spare_"):
                used[fields[0]] = dict(item.split("=", 1) for item in fields[6].split())
    for name in ("spare_100_inv", "spare_100_buf", "spare_100_mux2"):
        if name in used:
            raise SystemExit("%s is used by the assignment, pick another spare" % name)
    chained = sorted(name for name, connections in used.items() if USED_PIN in connections)
    if not chained:
        raise SystemExit("the assignment puts no spare flip-flop in a scan chain")
    USED = chained[0]
elif args.moved_used or args.rewired_used:
    raise SystemExit("the used cases need the assignment")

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

# MOVED USED SPARE
# The used flip-flop goes one site east.
if args.moved_used:
    pattern = re.compile(r"(- %s \S+ \+ FIXED \( )(\d+)( \d+ \))" % USED)
    moved, count = pattern.subn(lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + 460, match.group(3)), text)
    if count != 1:
        raise SystemExit("no placement of %s to move" % USED)
    with open(args.moved_used, "w") as handle:
        handle.write(moved)
    print("%s moved one site east" % USED)

# REWIRED USED SPARE
# The scan input of that flip-flop goes back onto its cluster's tie net, as
# if the stepping had left it there.
if args.rewired_used:
    pin = "( %s %s ) " % (USED, USED_PIN)
    nets, count = re.subn(r"\( %s %s \) ?" % (USED, USED_PIN), "", text[nets_start:])
    if count != 1:
        raise SystemExit("no net holds %s %s" % (USED, USED_PIN))
    low = "- spare_%s_low " % USED.split("_")[1]
    if low not in nets:
        raise SystemExit("no net %s" % low.strip("- "))
    nets = nets.replace(low, low + pin, 1)
    with open(args.rewired_used, "w") as handle:
        handle.write(text[:nets_start] + nets)
    print("%s %s put back on %s" % (USED, USED_PIN, low[2:].strip()))
