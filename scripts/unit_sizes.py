#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# LIBERTY
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
AREA_RE = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
FLOP_RE = re.compile(r'^\s*ff\s*\(')
MEMORY_RE = re.compile(r'^\s*memory\s*\(')


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as liberty:
            for line in liberty:
                match = CELL_RE.match(line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": None, "flop": False, "macro": False}
                    continue
                if name is None:
                    continue
                match = AREA_RE.match(line)
                if match and cells[name]["area"] is None:
                    cells[name]["area"] = float(match.group(1))
                elif FLOP_RE.match(line):
                    cells[name]["flop"] = True
                elif MEMORY_RE.match(line):
                    cells[name]["macro"] = True
    return cells


# NETLIST
# Escaped identifiers run to the next white space and may hold any other
# character, so they are taken whole before the plain tokens.
TOKEN_RE = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S')
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    current = None
    statement = []
    depth = 0
    for token in TOKEN_RE.findall(text):
        if current is None:
            if token == "module":
                statement = ["module"]
                current = ""
            continue
        if current == "":
            statement.append(token)
            if token == ";":
                current = identifier(statement[1])
                modules[current] = []
                statement = []
            continue
        if token == "endmodule":
            current = None
            statement = []
            continue
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == ";" and depth == 0:
            if len(statement) >= 3 and statement[0] not in DECLARATIONS and statement[2] == "(":
                modules[current].append((identifier(statement[0]), identifier(statement[1])))
            statement = []
        else:
            statement.append(token)
    return modules


# TOTALS
FIGURES = ("cells", "area", "flops", "flop_area", "macros", "macro_area")


def empty():
    return dict.fromkeys(FIGURES, 0)


def add(total, other):
    for key in FIGURES:
        total[key] += other[key]


def cell_figures(kind, cells, module):
    if kind not in cells:
        raise SystemExit(f"unit_sizes: {kind} in module {module} is neither a module nor a library cell")
    cell = cells[kind]
    if cell["area"] is None:
        raise SystemExit(f"unit_sizes: cell {kind} has no area in the Liberty files")
    figures = empty()
    if cell["macro"]:
        figures["macros"] = 1
        figures["macro_area"] = cell["area"]
    else:
        figures["cells"] = 1
        figures["area"] = cell["area"]
        if cell["flop"]:
            figures["flops"] = 1
            figures["flop_area"] = cell["area"]
    return figures


def module_totals(name, modules, cells, memo):
    if name not in memo:
        total = empty()
        for kind, _ in modules[name]:
            if kind in modules:
                add(total, module_totals(kind, modules, cells, memo))
            else:
                add(total, cell_figures(kind, cells, name))
        memo[name] = total
    return memo[name]


# ROWS
# One row for each instance of the top, and for each instance inside an
# expanded one. An expanded instance and the top also get a row of the cells
# that lie in no instance below them.
def unit_rows(module, path, modules, cells, expand, memo):
    rows = []
    own = empty()
    for kind, name in modules[module]:
        if kind not in modules:
            add(own, cell_figures(kind, cells, module))
            continue
        unit = ".".join(path + [name])
        rows.append((unit, kind, module_totals(kind, modules, cells, memo)))
        if unit in expand:
            rows.extend(unit_rows(kind, path + [name], modules, cells, expand, memo))
    rows.append((".".join(path + ["(own cells)"]) if path else "(own cells)", module, own))
    return rows


def unit_order(row):
    parts = row[0].split(".")
    return [(part == "(own cells)", part) for part in parts]


def hierarchy_rows(path, top, cells, expand):
    modules = read_netlist(path)
    if top not in modules:
        raise SystemExit(f"unit_sizes: no module {top} in {path}")
    memo = {}
    rows = sorted(unit_rows(top, [], modules, cells, expand, memo), key=unit_order)
    rows.append(("total", top, module_totals(top, modules, cells, memo)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist with the hierarchy kept")
    parser.add_argument("--grouped", help="netlist of the flat build with its cells grouped into the same instances")
    parser.add_argument("--flat", help="flat netlist of the same design, for a comparison row")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expand", nargs="*", default=[], help="instance paths to list inside")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    expand = set(arguments.expand)
    rows = hierarchy_rows(arguments.netlist, arguments.top, cells, expand)

    grouped = {}
    if arguments.grouped:
        grouped = {unit: figures for unit, _, figures in
                   hierarchy_rows(arguments.grouped, arguments.top, cells, expand)}

    if arguments.flat:
        flat = read_netlist(arguments.flat)
        if arguments.top not in flat:
            raise SystemExit(f"unit_sizes: no module {arguments.top} in {arguments.flat}")
        figures = module_totals(arguments.top, flat, cells, {})
        rows.append(("flat netlist", arguments.top, figures))
        grouped["flat netlist"] = figures

    header = ["unit", "module", "cells", "area_um2", "flops", "flop_area_um2", "macros", "macro_area_um2"]
    if grouped:
        header += ["cells_flat_build", "area_flat_build_um2"]
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(header)
    for unit, module, figures in rows:
        line = [unit, module, figures["cells"], f"{figures['area']:.1f}", figures["flops"],
                f"{figures['flop_area']:.1f}", figures["macros"], f"{figures['macro_area']:.1f}"]
        if grouped:
            other = grouped.get(unit)
            line += [other["cells"], f"{other['area']:.1f}"] if other else ["", ""]
        writer.writerow(line)


if __name__ == "__main__":
    main()
