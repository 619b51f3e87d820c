#!/usr/bin/env python3
"""Print a Verilog file as it reads with one macro left undefined.

Drops the `ifdef MACRO branches (and keeps their `else branches), keeps the
`ifndef MACRO branches, and drops those directive lines themselves. Other
directives pass through unchanged. With --drop-comment-lines, lines that
hold only a // comment go too. Used by formal/release_units.sh, so that RTL
that differs from a release only under the stepping's define, or in whole
comment lines, counts as unchanged for a revision that does not define it.

With --defined the macro reads as defined instead: the `ifdef MACRO branches
stay and their `else branches go. formal/release_13_units.sh reads both sides
of release 1.3 that way for FINAL_REVISION.
"""
import re
import sys


def strip(lines, macro, defined=False):
    out = []
    # stack of frames: (is_ours, keep_now) for each open `ifdef/`ifndef
    stack = []
    directive = re.compile(r'^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)')
    for number, line in enumerate(lines, 1):
        keeping = all(keep for _, keep in stack)
        match = directive.match(line)
        if match:
            word, name = match.group(1), match.group(2)
            if word in ('ifdef', 'ifndef'):
                ours = name == macro
                stack.append((ours, (word == 'ifdef') == defined if ours else True))
                if ours:
                    continue
            elif word == 'elsif':
                if not stack:
                    sys.exit(f'line {number}: `elsif without `ifdef')
                if stack[-1][0] or name == macro:
                    sys.exit(f'line {number}: `elsif next to {macro} is not handled')
            elif word == 'else':
                if not stack:
                    sys.exit(f'line {number}: `else without `ifdef')
                ours, keep = stack[-1]
                if ours:
                    stack[-1] = (True, not keep)
                    continue
            elif word == 'endif':
                if not stack:
                    sys.exit(f'line {number}: `endif without `ifdef')
                ours, _ = stack.pop()
                if ours:
                    continue
        if keeping:
            out.append(line)
    if stack:
        sys.exit('an `ifdef is not closed')
    return out


def main():
    args = sys.argv[1:]
    drop_comments = '--drop-comment-lines' in args
    defined = '--defined' in args
    args = [a for a in args if a not in ('--drop-comment-lines', '--defined')]
    if len(args) != 2:
        sys.exit('usage: without_define.py [--drop-comment-lines] [--defined] MACRO FILE (- for standard input)')
    macro, path = args
    text = sys.stdin.read() if path == '-' else open(path).read()
    lines = strip(text.splitlines(keepends=True), macro, defined)
    if drop_comments:
        lines = [line for line in lines if not re.match(r'^\s*//', line)]
    sys.stdout.write(''.join(lines))


if __name__ == '__main__':
    main()
