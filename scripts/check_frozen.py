#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def section(text, name, path):
    match = re.search(r"^%s\b.*?;\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if match is None:
        raise SystemExit("FAIL  %s has no %s section" % (path, name))
    return match.group(1)


def entries(body):
    return [" ".join(entry.split()) for entry in body.split(";") if entry.strip()]


def die_area(text, path):
    match = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if match is None:
        raise SystemExit("FAIL  %s has no DIEAREA" % path)
    return " ".join(match.group(1).split())


def macros(text, path):
    placed = {}
    for entry in entries(section(text, "COMPONENTS", path)):
        fields = entry.split()
        if fields[0] != "-" or not fields[2].startswith("sky130_sram_"):
            continue
        match = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if match is None:
            raise SystemExit("FAIL  %s: no placement for %s" % (path, fields[1]))
        placed[fields[1]] = (fields[2], int(match.group(2)), int(match.group(3)), match.group(4))
    return placed


def grid(text, path):
    shapes = {}
    for entry in entries(section(text, "SPECIALNETS", path)):
        name = entry.split()[1]
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)\b", entry, maxsplit=1)
        if len(routing) < 2:
            shapes[name] = collections.Counter()
            continue
        segments = re.split(r"\bNEW\b", routing[1])
        tail = re.compile(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|FIXEDBUMP|ORIGINAL|PATTERN|ESTCAP)\b.*$")
        shapes[name] = collections.Counter(tail.sub("", segment).strip() for segment in segments)
    return shapes


def vias(text, path):
    match = re.search(r"^VIAS\b.*?;\n(.*?)^END VIAS\b", text, re.S | re.M)
    return sorted(entries(match.group(1))) if match else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    args = parser.parse_args()

    reference = read_text(args.reference)
    layout = read_text(args.layout)
    failures = 0

    if die_area(reference, args.reference) != die_area(layout, args.layout):
        print("FAIL  die %s, frozen %s" % (die_area(layout, args.layout), die_area(reference, args.reference)))
        failures += 1
    else:
        print("PASS  die %s" % die_area(layout, args.layout))

    frozen_macros = macros(reference, args.reference)
    layout_macros = macros(layout, args.layout)
    for name in sorted(set(frozen_macros) | set(layout_macros)):
        if name not in layout_macros:
            print("FAIL  macro %s is missing" % name)
            failures += 1
        elif name not in frozen_macros:
            print("FAIL  macro %s is not in the frozen floorplan" % name)
            failures += 1
        elif frozen_macros[name] != layout_macros[name]:
            print("FAIL  macro %s at %s, frozen at %s" % (name, layout_macros[name][1:], frozen_macros[name][1:]))
            failures += 1
    if failures == 0:
        print("PASS  %d macros at their frozen origins and orientations" % len(frozen_macros))

    frozen_vias = vias(reference, args.reference)
    if frozen_vias != vias(layout, args.layout):
        print("FAIL  the grid's via definitions differ")
        failures += 1

    frozen_grid = grid(reference, args.reference)
    layout_grid = grid(layout, args.layout)
    for name in sorted(frozen_grid):
        if name not in layout_grid:
            print("FAIL  supply net %s has no special wiring" % name)
            failures += 1
            continue
        missing = frozen_grid[name] - layout_grid[name]
        extra = layout_grid[name] - frozen_grid[name]
        if missing or extra:
            print("FAIL  grid %s: %d frozen shapes missing, %d shapes added" % (
                name, sum(missing.values()), sum(extra.values())))
            for shape in list(missing)[:3]:
                print("      missing %s" % shape)
            for shape in list(extra)[:3]:
                print("      added   %s" % shape)
            failures += 1
        else:
            print("PASS  grid %s: %d shapes equal" % (name, sum(frozen_grid[name].values())))
    for name in sorted(set(layout_grid) - set(frozen_grid)):
        print("FAIL  special net %s is not in the frozen floorplan" % name)
        failures += 1

    print("FROZEN %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
