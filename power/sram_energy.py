#!/usr/bin/env python3
import argparse
import bisect
import csv
import difflib
import re
from pathlib import Path

UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
AGREEMENT = 1e-3


def fail(message):
    raise SystemExit(f"sram_energy: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def unit_value(text, where):
    match = re.fullmatch(r'"?\s*([0-9.eE+-]*)\s*([fpnum]?)[WVFs]?\s*"?', text.strip())
    if not match:
        fail(f"{where}: cannot read the unit '{text}'")
    return float(match.group(1) or 1) * UNITS[match.group(2)]


# LIBERTY
# Every power line of the SRAM views is kept with its line number, so the
# table can quote it.
STATEMENT_RE = re.compile(r'''
    (?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
  | (?P<complex>[A-Za-z_]\w*)\s*\((?P<list>(?:[^()"]|"[^"]*")*)\)\s*;?
''', re.X)


def read_liberty(path):
    text = need(path).read_text()
    line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
    library = {"path": path, "attributes": {}, "cells": {}}
    stack = []
    cell = pin = power = None
    for match in STATEMENT_RE.finditer(text):
        line = bisect.bisect_right(line_starts, match.start())
        source = text[line_starts[line - 1]:text.find("\n", match.start())].strip()
        if match.group("group"):
            name, argument = match.group("group"), match.group("args").strip().strip('"')
            stack.append(name)
            if name == "cell":
                cell = library["cells"][argument] = {"pins": {}, "leakage": [], "attributes": {}}
            elif name == "pin" and cell is not None:
                pin = cell["pins"].setdefault(argument, {"attributes": {}, "powers": []})
            elif name == "internal_power" and pin is not None:
                power = {"line": line, "when": None, "rise": None, "fall": None, "lines": [source]}
                pin["powers"].append(power)
            elif name == "leakage_power" and cell is not None and pin is None:
                cell["leakage"].append({"line": line, "value": None, "when": None})
            elif power is not None:
                power["lines"].append(source)
        elif match.group("close"):
            if not stack:
                fail(f"{path}:{line}: unbalanced braces")
            name = stack.pop()
            if name == "cell":
                cell = None
            elif name == "pin":
                pin = None
            elif name == "internal_power":
                power = None
        elif match.group("key"):
            key, value = match.group("key"), match.group("value").strip().strip('"')
            if power is not None:
                power["lines"].append(source)
                if key == "when":
                    power["when"] = value
            elif stack and stack[-1] == "leakage_power" and cell is not None and pin is None:
                cell["leakage"][-1]["value" if key == "value" else key] = value
            elif pin is not None and stack[-1] == "pin":
                pin["attributes"][key] = value
            elif cell is not None and stack[-1] == "cell":
                cell["attributes"][key] = value
            elif len(stack) == 1:
                library["attributes"][key] = value
        elif match.group("complex"):
            key, values = match.group("complex"), match.group("list")
            if len(stack) == 1:
                library["attributes"][key] = values
            if power is not None:
                power["lines"].append(source)
                if key == "values" and stack[-1] in ("rise_power", "fall_power"):
                    items = [item.strip().strip('"') for item in values.split(",")]
                    if len(items) != 1:
                        fail(f"{path}:{line}: only scalar power tables are read")
                    power[stack[-1].split("_")[0]] = number(items[0], f"{path}:{line}")
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    return library


def energy_unit(library):
    attributes = library["attributes"]
    where = library["path"]
    for key in ("capacitive_load_unit", "voltage_unit", "leakage_power_unit"):
        if key not in attributes:
            fail(f"{where}: no {key}")
    value, unit = [item.strip() for item in attributes["capacitive_load_unit"].split(",")]
    capacitance = float(value) * UNITS[unit.lower().removesuffix("f")]
    voltage = unit_value(attributes["voltage_unit"], where)
    return capacitance * voltage * voltage, unit_value(attributes["leakage_power_unit"], where)


def clock_pins(library, cell_name):
    cell = library["cells"][cell_name]
    pins = {name: pin for name, pin in cell["pins"].items() if pin["attributes"].get("clock") == "true"}
    if not pins:
        fail(f"{library['path']}: {cell_name} has no clock pin")
    for name, pin in pins.items():
        if not pin["powers"]:
            fail(f"{library['path']}: clock pin {name} of {cell_name} has no internal power")
        for power in pin["powers"]:
            if power["rise"] is None or power["fall"] is None:
                fail(f"{library['path']}:{power['line']}: internal power without rise and fall values")
    return pins


def pin_energies(library, pin):
    energy = energy_unit(library)[0]
    return [(power["when"], (power["rise"] * energy, power["fall"] * energy)) for power in pin["powers"]]


def leakage(library, cell_name):
    unit = energy_unit(library)[1]
    cell = library["cells"][cell_name]
    if "cell_leakage_power" not in cell["attributes"]:
        fail(f"{library['path']}: {cell_name} has no cell_leakage_power")
    return number(cell["attributes"]["cell_leakage_power"], library["path"]) * unit


# WHEN CONDITIONS
# The views use products of pins and inverted pins alone. Each pin's share of
# time at 1 comes from the workload, and the pins are taken as independent.
def condition_duty(when, instance, activity, where):
    if when is None:
        return 1.0
    duty = 1.0
    for literal in when.split("&"):
        literal = literal.strip()
        match = re.fullmatch(r"(!?)\s*([A-Za-z_]\w*)", literal)
        if not match:
            fail(f"{where}: cannot evaluate the condition '{when}'")
        pin = f"{instance}.{match.group(2)}"
        if pin not in activity:
            fail(f"no activity for {pin}")
        high = activity[pin][1]
        duty *= (1.0 - high) if match.group(1) else high
    return duty


# SIGN-OFF OUTPUTS
ACTIVITY_RE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as script:
        for line, text in enumerate(script, start=1):
            if not text.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_RE.match(text.rstrip("\n"))
            if not match:
                fail(f"{path}:{line}: cannot parse the activity")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), f"{path}:{line}"), number(match.group(3), f"{path}:{line}"))
    return activity


def read_macro_rows(path, cells):
    rows = []
    with open(need(path)) as table:
        reader = csv.DictReader(table, delimiter="\t")
        columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[column] in (None, "") for column in columns):
                fail(f"{path}:{line}: cannot parse the row")
            if row["cell"] in cells:
                rows.append({column: row[column] if column in ("instance", "cell")
                             else number(row[column], f"{path}:{line}") for column in columns})
    if not rows:
        fail(f"{path}: no SRAM instance")
    return rows


def write_table(folder, name, header, rows):
    with open(folder / name, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"\n{name}")
    text = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line[column]) for line in text) for column in range(len(header))]
    for line in text:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the block")
    parser.add_argument("out", type=Path)
    parser.add_argument("--kit", type=Path, nargs="+", required=True, help="the kit's own Liberty of the SRAMs")
    arguments = parser.parse_args()
    signoff = arguments.signoff

    copies = [read_liberty(path) for path in sorted((signoff / "power").glob("macro*.lib"))]
    if not copies:
        fail(f"no SRAM Liberty in {signoff / 'power'}")
    originals = {}
    for path in arguments.kit:
        library = read_liberty(path)
        for cell_name in library["cells"]:
            originals[cell_name] = library
    arguments.out.mkdir(parents=True, exist_ok=True)

    # CLOCK PIN POWER IN THE VIEWS
    rows = []
    for copy in copies:
        for cell_name in copy["cells"]:
            if cell_name not in originals:
                fail(f"no kit Liberty for {cell_name} among {' '.join(str(path) for path in arguments.kit)}")
            for library in (copy, originals[cell_name]):
                for pin_name, pin in clock_pins(library, cell_name).items():
                    energies = pin_energies(library, pin)
                    depends = "yes" if len({energy for _, energy in energies}) > 1 else "no"
                    for power, (_, (rise, fall)) in zip(pin["powers"], energies):
                        rows.append([library["path"].name, cell_name, pin_name, power["line"], power["when"] or "",
                                     f"{rise * 1e12:.4f}", f"{fall * 1e12:.4f}", depends])
    write_table(arguments.out, "sram_clock_power.csv",
                ["liberty", "cell", "pin", "line", "when", "rise_pj", "fall_pj", "depends_on_when"], rows)

    for copy in copies:
        for cell_name in copy["cells"]:
            original = originals[cell_name]
            changes = [line for line in difflib.unified_diff(copy["path"].read_text().splitlines(),
                                                             original["path"].read_text().splitlines(),
                                                             n=0, lineterm="")
                       if line[:1] in "+-" and line[:3] not in ("+++", "---")]
            print(f"\n{copy['path'].name} against {original['path'].name}: {len(changes)} changed lines")
            for line in changes:
                print(f"  {line.strip()}")
            for pin_name, pin in clock_pins(copy, cell_name).items():
                kit_pin = clock_pins(original, cell_name).get(pin_name)
                same = kit_pin is not None and pin_energies(copy, pin) == pin_energies(original, kit_pin)
                print(f"{cell_name} {pin_name}: power of {copy['path'].name} is "
                      f"{'the same as' if same else 'different from'} the kit's")
                for power in pin["powers"]:
                    print(f"  line {power['line']}: " + " ".join(power["lines"]))
            print(f"{cell_name}: leakage {leakage(copy, cell_name) * 1e3:.6f} mW in {copy['path'].name}, "
                  f"{leakage(original, cell_name) * 1e3:.6f} mW in {original['path'].name}")

    # RECONCILIATION
    # The timer charges the average of the rise and fall energy on every
    # transition of the clock pin, weighted by the share of time in which each
    # condition holds, and adds the cell's leakage.
    activity = read_activity(signoff / "activity" / "activity.tcl")
    cells = {cell_name: copy for copy in copies for cell_name in copy["cells"]}
    rows = []
    for row in read_macro_rows(signoff / "power" / "instances.tsv", cells):
        library = cells[row["cell"]]
        energy = energy_unit(library)[0]
        internal = 0.0
        line = [row["instance"], row["cell"]]
        rates = []
        for pin_name, pin in sorted(clock_pins(library, row["cell"]).items()):
            pin_path = f"{row['instance']}.{pin_name}"
            if pin_path not in activity:
                fail(f"no activity for {pin_path}")
            rate = activity[pin_path][0]
            per_edge = 0.0
            for power in pin["powers"]:
                duty = condition_duty(power["when"], row["instance"], activity, f"{library['path']}:{power['line']}")
                per_edge += duty * (power["rise"] + power["fall"]) / 2 * energy
            internal += rate * per_edge
            rates.append(f"{pin_name} {rate / 1e6:.2f}/{per_edge * 1e12:.4f}")
        cell_leakage = leakage(library, row["cell"])
        for predicted, listed, what in ((internal, row["internal_w"], "internal"),
                                        (cell_leakage, row["leakage_w"], "leakage")):
            if abs(predicted - listed) > AGREEMENT * abs(listed) + 1e-12:
                fail(f"{row['instance']}: {what} power {predicted * 1e3:.6f} mW from the view and the activity, "
                     f"{listed * 1e3:.6f} mW in the power table")
        rows.append(line + ["; ".join(rates), f"{internal * 1e3:.4f}", f"{row['internal_w'] * 1e3:.4f}",
                            f"{cell_leakage * 1e3:.4f}", f"{row['leakage_w'] * 1e3:.4f}",
                            f"{row['switching_w'] * 1e3:.4f}", f"{row['total_w'] * 1e3:.4f}"])
    write_table(arguments.out, "sram_reconciliation.csv",
                ["instance", "cell", "clock_pin_rate_mhz_per_edge_pj", "internal_from_view_mw", "internal_listed_mw",
                 "leakage_from_view_mw", "leakage_listed_mw", "switching_listed_mw", "total_listed_mw"], rows)


if __name__ == "__main__":
    main()
