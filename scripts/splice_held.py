#!/usr/bin/env python3
"""Puts the base layout's own wires of the held nets back into the stepping's DEF."""

import argparse
import re
import sys


def section(text, name):
    start = re.search(r"^%s (\d+) ;\n" % name, text, re.M)
    end = text.index("\nEND %s" % name, start.end())
    return start, end


def entries(body):
    return dict((match.group(1), match.group(0)) for match in
                re.finditer(r"^ *- (\S+) .*?;\n", body, re.M | re.S))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stepping", help="DEF of the stepping with the held nets left without wires")
    parser.add_argument("base", help="routed DEF of the base revision")
    parser.add_argument("held", help="table of the held nets")
    args = parser.parse_args()

    held = [line.strip() for line in open(args.held) if line.strip() and not line.startswith("#")]
    text = open(args.stepping).read()
    base = open(args.base).read()

    start, end = section(base, "NETS")
    base_nets = entries(base[start.end():end + 1])

    # Each held net is in the stepping's DEF without wires, and takes its
    # base entry.
    start, end = section(text, "NETS")
    body = text[start.end():end + 1]
    present = entries(body)
    for name in held:
        if name not in present or name not in base_nets:
            sys.exit("held net %s is missing from a DEF" % name)
        if "+ ROUTED" in present[name]:
            sys.exit("held net %s has wires in %s" % (name, args.stepping))
        body = body.replace(present[name], base_nets[name], 1)
    text = text[:start.end()] + body + text[end + 1:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
