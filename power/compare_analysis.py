#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

# TABLES COMPARED
# Each table is matched row by row on its key column. Only columns that both
# the old and the new scripts write are compared, so an analysis of release
# 1.3 can stand on either side.
TABLES = {
    "units": ("power_by_unit.csv", "row",
              ["instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "sram_liberty_mw",
               "total_with_stated_mw"]),
    "classes": ("power_by_class.csv", "row",
                ["sequential_total_mw", "combinational_total_mw", "clock_total_mw", "macro_total_mw",
                 "physical_total_mw", "register_clock_pin_mw"]),
    "branches": ("clock_branches.csv", "branch",
                 ["enable_duty", "tree_cells", "registers", "macro_clock_pins", "gates", "wire_um", "tree_mw",
                  "register_clock_pin_mw", "macro_clock_pin_mw"]),
}
COUNTS = {"instances", "tree_cells", "registers", "macro_clock_pins", "gates"}


def fail(message):
    sys.exit(f"compare_analysis: {message}")


def read(folder, name, key, columns):
    path = folder / name
    if not path.is_file():
        fail(f"missing table {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in [key] + columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} lacks column {', '.join(missing)}")
        rows = {}
        for line, row in enumerate(reader, start=2):
            if None in row or row[key] in rows:
                fail(f"{path}:{line}: cannot parse the row, or its {key} is given twice")
            rows[row[key]] = row
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, where):
    if text in ("", None):
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def compare(before, after, columns, where):
    keys = list(before) + [key for key in after if key not in before]
    rows = []
    for key in keys:
        old = before.get(key)
        new = after.get(key)
        status = "both" if old and new else ("before only" if old else "after only")
        line = [key, status]
        for column in columns:
            values = [number(row[column], f"{where} {key} {column}") if row else None for row in (old, new)]
            difference = values[1] - values[0] if None not in values else None
            digits = 0 if column in COUNTS else 4
            line += ["" if value is None else f"{value:.{digits}f}" for value in values]
            line.append("" if difference is None else f"{difference:+.{digits}f}")
        rows.append(line)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="power_analysis folder of the earlier build")
    parser.add_argument("after", type=Path, help="power_analysis folder of the later build")
    parser.add_argument("--out", type=Path, required=True, help="folder for the comparison tables")
    arguments = parser.parse_args()

    results = {}
    for table, (name, key, columns) in TABLES.items():
        before = read(arguments.before, name, key, columns)
        after = read(arguments.after, name, key, columns)
        results[table] = (key, columns, compare(before, after, columns, name))

    arguments.out.mkdir(parents=True, exist_ok=True)
    for table, (key, columns, rows) in results.items():
        header = [key, "present"]
        for column in columns:
            header += [f"{column}_before", f"{column}_after", f"{column}_difference"]
        with (arguments.out / f"compare_{table}.csv").open("w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
    print(f"compare_units.csv, compare_classes.csv and compare_branches.csv in {arguments.out}")


if __name__ == "__main__":
    main()
