#!/usr/bin/env python3
"""Give a release module the scan_en port and connections of its working text.

Every line of WORKING that declares the scan_en input or connects
.scan_en (scan_en) to an instance is put into RELEASE after the line that
precedes it in WORKING, in the same module header or instance. RELEASE with
the lines added goes to standard output. A scope that already holds a scan_en
line in RELEASE is left as it is.
"""
import re
import sys

SCAN_LINE = re.compile(r'^\s*(input\s+wire\s+scan_en\s*,|\.scan_en\s*\(\s*scan_en\s*\)\s*,?)\s*$')
INSTANCE = re.compile(r'\b(u_\w+)\s*\(')


def scopes(lines):
    scope = 'header'
    for line in lines:
        match = INSTANCE.search(line)
        if match and not line.lstrip().startswith('.'):
            scope = match.group(1)
        yield scope, line


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: add_scan_enable.py RELEASE WORKING')
    release = open(sys.argv[1]).read().splitlines(keepends=True)
    working = open(sys.argv[2]).read().splitlines(keepends=True)

    # ANCHORS IN THE WORKING TEXT
    wanted = {}
    previous = None
    for scope, line in scopes(working):
        if SCAN_LINE.match(line) and previous is not None:
            wanted[scope] = (previous.strip(), line)
        previous = line

    # RELEASE SCOPES THAT ALREADY HAVE ONE
    present = {scope for scope, line in scopes(release) if SCAN_LINE.match(line)}

    out = []
    placed = set()
    for scope, line in scopes(release):
        out.append(line)
        if scope in wanted and scope not in present and scope not in placed:
            anchor, scan_line = wanted[scope]
            if line.strip() == anchor:
                out.append(scan_line)
                placed.add(scope)
    missing = set(wanted) - present - placed
    if missing:
        sys.exit('no place for scan_en in ' + ', '.join(sorted(missing)))
    sys.stdout.write(''.join(out))


if __name__ == '__main__':
    main()
