#!/usr/bin/env python3
import argparse
import csv
import json
import re
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# Units of the specification, found by the top-level instance name. Any other
# top-level instance joins the wrappers and top level.
UNITS = [
    ("sample_input", r"u_sample_input"),
    ("sample_buffer", r"u_sample_buffer_\d+"),
    ("correlator", r"u_correlator"),
    ("tap_access", r"u_tap_access|u_tap_(early|prompt|late)"),
    ("channel_state", r"u_channel_state"),
    ("steering", r"u_steering"),
    ("rls_engine", r"u_rls_engine"),
    ("result_output", r"u_result_output"),
    ("command_input", r"u_command_input"),
    ("apb_config", r"u_apb_config"),
]
OTHER_UNIT = "other wrappers and top level"
PHYSICAL = {"CORE SPACER": "fill", "CORE WELLTAP": "tap", "CORE ANTENNACELL": "antenna"}
CLASSES = ["sequential", "combinational", "clock", "macro", "physical"]
RARE_DUTY = 0.05


def fail(message):
    raise SystemExit(f"power_tables: {message}")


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


# LIBERTY
LIBERTY_RE = re.compile(r'''
    (?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
  | (?P<complex>[A-Za-z_]\w*)\s*\((?:[^()"]|"[^"]*")*\)\s*;?
''', re.X)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = need(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = pin = None
        for match in LIBERTY_RE.finditer(text):
            if match.group("group"):
                name = match.group("group")
                argument = match.group("args").strip().strip('"')
                stack.append(name)
                if name == "cell" and len(stack) == 2:
                    cell = cells[argument] = {"pins": {}, "kinds": set(), "attributes": {}}
                elif cell is not None and name in ("pin", "bus") and len(stack) in (3, 4):
                    base = argument.split("[")[0]
                    pin = cell["pins"].setdefault(base, {})
                elif cell is not None and name in ("ff", "ff_bank", "latch", "latch_bank", "memory"):
                    cell["kinds"].add(name.split("_")[0])
            elif match.group("close"):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                name = stack.pop()
                if name == "cell" and len(stack) == 1:
                    cell = None
                if name in ("pin", "bus"):
                    pin = None
            elif match.group("key") and cell is not None:
                value = match.group("value").strip().strip('"')
                if pin is not None and stack[-1] in ("pin", "bus"):
                    pin[match.group("key")] = value
                elif len(stack) == 2:
                    cell["attributes"][match.group("key")] = value
        if stack:
            fail(f"{path}: {len(stack)} groups left open")
    return cells


def cell_class(cells, cell_name):
    cell = cells[cell_name]
    if "memory" in cell["kinds"]:
        return "macro"
    if "clock_gating_integrated_cell" in cell["attributes"]:
        return "clock"
    if cell["kinds"] & {"ff", "latch"}:
        return "sequential"
    return "combinational"


def output_pins(cells, cell_name):
    return [name for name, pin in cells[cell_name]["pins"].items() if pin.get("direction") == "output"]


def gate_pin(cells, cell_name, attribute):
    names = [name for name, pin in cells[cell_name]["pins"].items() if pin.get(attribute) == "true"]
    if len(names) != 1:
        fail(f"clock gate {cell_name} has {len(names)} pins marked {attribute} in its Liberty")
    return names[0]


# LEF
def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in need(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
                macro = None
    return classes


# NETLIST
TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    tokens = TOKEN_RE.findall(need(path).read_text())
    instances = {}
    if "module" not in tokens:
        fail(f"{path}: no module")
    position = tokens.index(";", tokens.index("module")) + 1

    def signal(position):
        name = identifier(tokens[position])
        position += 1
        if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            name += f"[{tokens[position + 1]}]"
            position += 3
        return name, position

    def expression(position):
        nets = []
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                inner, position = expression(position)
                nets += inner
            return nets, position + 1
        if tokens[position] == ")":
            return nets, position
        if "'" in tokens[position]:
            return [None], position + 1
        name, position = signal(position)
        return [name], position

    while True:
        if position >= len(tokens):
            fail(f"{path}: no endmodule")
        if tokens[position] == "endmodule":
            break
        word = tokens[position]
        if word in DECLARATIONS:
            position = tokens.index(";", position) + 1
            continue
        if word == "assign":
            fail(f"{path}: assign statements are not read")
        cell, name = identifier(word), identifier(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail(f"{path}: cannot read the statement at {word} {tokens[position + 1]}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{path}: cannot read a connection of {name}")
            pin = tokens[position + 1]
            nets, position = expression(position + 3)
            if tokens[position] != ")":
                fail(f"{path}: cannot read the connection {pin} of {name}")
            pins[pin] = nets
            position += 1
        if tokens[position + 1] != ";":
            fail(f"{path}: no ';' after instance {name}")
        instances[name] = (cell, pins)
        position += 2
    return instances


def connectivity(instances, cells):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            fail(f"{name}: cell {cell} is not in the Liberty")
        for pin, nets in pins.items():
            direction = cells[cell]["pins"].get(pin, {}).get("direction")
            if direction is None:
                fail(f"pin {pin} of {name} ({cell}) is not in the Liberty")
            for net in nets:
                if net is None:
                    continue
                if direction in ("output", "inout"):
                    drivers[net].append(name)
                if direction in ("input", "inout"):
                    loads[net].append(name)
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, names in drivers.items():
        for driver in names:
            fanout[driver].update(loads.get(net, ()))
    for net, names in loads.items():
        for load in names:
            fanin[load].update(drivers.get(net, ()))
    return fanout, fanin


# CONNECTIVITY RULE
# A cell without a hierarchical name goes to the unit that takes the largest
# share of its output. Each load counts one: a named instance for its own unit,
# a cell without a name spread over the units by its own shares. A cell whose
# output reaches no named instance (a port buffer, an antenna load) is judged
# the same way on its inputs. Ties go to the unit listed first.
def shares(candidates, neighbours, endpoint_unit):
    memo = {}
    for start in candidates:
        if start in memo:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            cell, expanded = stack.pop()
            if expanded:
                total = Counter()
                for other in neighbours[cell]:
                    if other in endpoint_unit:
                        total[endpoint_unit[other]] += 1.0
                    elif other in memo:
                        for unit, weight in memo[other].items():
                            total[unit] += weight
                weight_sum = sum(total.values())
                memo[cell] = {unit: weight / weight_sum for unit, weight in total.items()} if weight_sum else {}
                open_cells.discard(cell)
                continue
            if cell in memo or cell in open_cells:
                continue
            open_cells.add(cell)
            stack.append((cell, True))
            for other in neighbours[cell]:
                if other in candidates and other not in memo and other not in open_cells:
                    stack.append((other, False))
    return memo


# SIGN-OFF OUTPUTS
def read_figures(folder):
    path = need(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} is missing")
    return figures


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    rows = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[column] in (None, "") for column in columns):
                fail(f"{path}:{line}: cannot parse the row")
            where = f"{path}:{line}"
            rows[row["instance"]] = {
                "cell": row["cell"],
                "internal": number(row["internal_w"], where),
                "switching": number(row["switching_w"], where),
                "leakage": number(row["leakage_w"], where),
            }
    if not rows:
        fail(f"{path}: no rows")
    return rows


ACTIVITY_RE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    with open(path) as script:
        for line, text in enumerate(script, start=1):
            if not text.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_RE.match(text.rstrip("\n"))
            if not match:
                fail(f"{path}:{line}: cannot parse the activity")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), f"{path}:{line}"), number(match.group(3), f"{path}:{line}"))
    if not activity:
        fail(f"{path}: no activity")
    return activity


CLOCK_RE = re.compile(r"create_clock -name (\S+) -period (\S+)")


def read_periods(folder):
    path = need(folder / "power" / "mode.sdc")
    periods = {}
    for line in path.read_text().splitlines():
        match = CLOCK_RE.match(line)
        if match:
            periods[match.group(1)] = number(match.group(2), path) * 1e-9
    if not periods:
        fail(f"{path}: no create_clock")
    return periods


def read_table(path, columns):
    with open(need(path)) as table:
        reader = csv.DictReader(table)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        rows = list(reader)
    for line, row in enumerate(rows, start=2):
        if None in row:
            fail(f"{path}:{line}: cannot parse the row")
    return rows


def stated_power(limits, macro_cells):
    path = need(limits)
    try:
        table = tomllib.loads(path.read_text())["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError):
        fail(f"{path}: no [power] macro_mw table")
    for cell in macro_cells:
        if cell not in table:
            fail(f"{path}: no macro_mw for {cell}")
    return {cell: float(table[cell]) for cell in macro_cells}


# OUTPUT
def write_table(folder, name, header, rows):
    with open(folder / name, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"\n{name}")
    text = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line[column]) for line in text) for column in range(len(header))]
    for line in text:
        print("  ".join(cell.rjust(width) if column else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))))


def mw(value):
    return f"{value * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the block")
    parser.add_argument("clock_tree", type=Path, help="folder written by power/clock_tree.tcl for the same folder")
    parser.add_argument("out", type=Path)
    parser.add_argument("--liberty", type=Path, required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEF of the standard cells")
    parser.add_argument("--limits", type=Path, default=REPOSITORY / "signoff" / "atwater_bf.limits.toml")
    arguments = parser.parse_args()
    signoff = arguments.signoff

    figures = read_figures(signoff)
    power = read_instances(signoff)
    activity = read_activity(signoff)
    periods = read_periods(signoff)
    macro_libs = sorted((signoff / "power").glob("macro*.lib"))
    if not macro_libs:
        fail(f"no SRAM Liberty in {signoff / 'power'}")
    cells = read_liberty([arguments.liberty] + macro_libs)
    lef_classes = read_lef_classes(arguments.lef)
    try:
        instances = read_netlist(signoff / "layout" / "final.v")
    except (IndexError, ValueError):
        fail(f"{signoff / 'layout' / 'final.v'}: the netlist ends inside a statement")
    clock_cells = read_table(arguments.clock_tree / "clock_cells.csv",
                             ["instance", "cell", "clock", "branch", "parent_branch", "level", "fanout",
                              "internal_w", "switching_w", "leakage_w"])
    clock_sinks = read_table(arguments.clock_tree / "clock_sinks.csv",
                             ["instance", "pin", "cell", "kind", "clock", "branch", "level", "clock_pin_internal_w",
                              "driver"])
    clock_nets = read_table(arguments.clock_tree / "clock_nets.csv",
                            ["net", "clock", "branch", "driver", "level", "loads", "wire_um"])
    rtl_gates = read_table(arguments.clock_tree / "clock_gates.csv",
                           ["gate", "module", "enable_duty", "gclk_rises", "registers_behind", "enable"])
    arguments.out.mkdir(parents=True, exist_ok=True)

    # CLASSES
    unit_patterns = [(unit, re.compile(pattern + r"$")) for unit, pattern in UNITS]
    other_tops = Counter()

    def named_unit(name):
        top = name.split(".")[0]
        for unit, pattern in unit_patterns:
            if pattern.match(top):
                return unit
        other_tops[top] += 1
        return OTHER_UNIT

    clock_of = {row["instance"]: row["clock"] for row in clock_cells}
    for name in clock_of:
        if name not in power:
            fail(f"clock cell {name} is not in the power table")
    for name in instances:
        if name not in power:
            fail(f"netlist instance {name} is not in the power table")

    row_of = {}
    class_of = {}
    endpoint_unit = {}
    candidates = set()
    for name, entry in power.items():
        cell = entry["cell"]
        physical = PHYSICAL.get(lef_classes.get(cell, ""))
        if physical == "fill" and cell in cells:
            physical = "decap"
        if physical:
            row_of[name], class_of[name] = physical, "physical"
            continue
        if cell not in cells:
            fail(f"{name}: cell {cell} is neither in the Liberty nor a fill, tap or antenna cell of the LEF")
        kind = cell_class(cells, cell)
        if "." in name:
            endpoint_unit[name] = named_unit(name)
        if name in clock_of:
            row_of[name], class_of[name] = f"clock {clock_of[name]}", "clock"
        elif name.startswith("spare_"):
            row_of[name], class_of[name] = "spare cells", kind
        elif kind == "clock":
            fail(f"clock gate {name} is on no traced clock")
        elif "." in name:
            row_of[name], class_of[name] = endpoint_unit[name], kind
        else:
            class_of[name] = kind
            candidates.add(name)
    for name in candidates:
        if name not in instances:
            fail(f"{name} has no connections in the netlist")

    fanout, fanin = connectivity(instances, cells)
    forward = shares(candidates, fanout, endpoint_unit)
    backward = shares(candidates, fanin, endpoint_unit)
    unit_order = [unit for unit, _ in UNITS] + [OTHER_UNIT]
    method = {}
    for name in candidates:
        for rule, table in (("fan-out", forward), ("fan-in", backward)):
            if table.get(name):
                row_of[name] = max(table[name].items(), key=lambda item: (item[1], -unit_order.index(item[0])))[0]
                method[name] = rule
                break
        else:
            row_of[name] = "unattributed"
            method[name] = "none"

    # A. POWER BY UNIT
    macro_cells = Counter(entry["cell"] for name, entry in power.items() if class_of[name] == "macro")
    stated_per_macro = stated_power(arguments.limits, macro_cells)
    stated = sum(count * stated_per_macro[cell] for cell, count in macro_cells.items())
    clock_rows = sorted({f"clock {clock}" for clock in clock_of.values()})
    row_names = unit_order + clock_rows + ["spare cells", "fill", "decap", "tap", "antenna", "unattributed"]
    sums = {row: Counter() for row in row_names}
    by_class = {row: Counter() for row in row_names}
    for name, entry in power.items():
        row = row_of[name]
        total = entry["internal"] + entry["switching"] + entry["leakage"]
        sums[row]["instances"] += 1
        for part in ("internal", "switching", "leakage"):
            sums[row][part] += entry[part]
            by_class[row][(class_of[name], part)] += entry[part]
        sums[row]["total"] += total
        if class_of[name] == "macro":
            sums[row]["sram"] += total
            sums[row]["stated"] += stated_per_macro[entry["cell"]]
        if name in method:
            sums[row]["rule_instances"] += 1
            sums[row]["rule_power"] += total

    total = Counter()
    for row in row_names:
        total.update(sums[row])
    signoff_less_stated = figures["power_mw"] - stated
    if abs(total["total"] * 1e3 - signoff_less_stated) > 1e-3:
        fail(f"instances sum to {total['total'] * 1e3:.4f} mW, sign-off less stated SRAM power is "
             f"{signoff_less_stated:.4f} mW")

    rows = []
    for row in row_names + ["total"]:
        figure = total if row == "total" else sums[row]
        if row != "total" and not figure["instances"]:
            continue
        rows.append([row, int(figure["instances"]), mw(figure["internal"]), mw(figure["switching"]),
                     mw(figure["leakage"]), mw(figure["total"]), mw(figure["sram"]),
                     int(figure["rule_instances"]), mw(figure["rule_power"]),
                     f"{figure['stated']:.4f}", f"{figure['total'] * 1e3 + figure['stated']:.4f}"])
    rows.append(["sign-off", "", f"{figures['internal_power_mw']:.4f}", f"{figures['switching_power_mw']:.4f}",
                 f"{figures['leakage_power_mw']:.4f}", f"{signoff_less_stated:.4f}", "", "", "",
                 f"{stated:.4f}", f"{figures['power_mw']:.4f}"])
    write_table(arguments.out, "power_by_unit.csv",
                ["row", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "sram_liberty_mw",
                 "by_connectivity_instances", "by_connectivity_mw", "stated_sram_mw", "total_with_stated_mw"], rows)
    rule_counts = Counter(method.values())
    print(f"connectivity rule: {rule_counts['fan-out']} cells by fan-out, {rule_counts['fan-in']} by fan-in, "
          f"{rule_counts['none']} unattributed")
    if other_tops:
        print("joined to '" + OTHER_UNIT + "': " + ", ".join(f"{top} ({count})" for top, count in sorted(other_tops.items())))

    # B. POWER BY CELL CLASS
    pin_power = {row["pin"]: number(row["clock_pin_internal_w"], "clock_sinks.csv")
                 for row in clock_sinks if row["kind"] in ("register", "macro")}
    register_pin_power = Counter()
    for row in clock_sinks:
        if row["kind"] == "register":
            register_pin_power[row_of[row["instance"]]] += pin_power[row["pin"]]
    header = ["row"]
    for kind in CLASSES:
        header += [f"{kind}_internal_mw", f"{kind}_switching_mw", f"{kind}_leakage_mw", f"{kind}_total_mw"]
    header += ["register_clock_pin_mw"]
    rows = []
    class_total = Counter()
    for row in row_names + ["total"]:
        if row == "total":
            figure = class_total
            pins = sum(register_pin_power.values())
        else:
            if not sums[row]["instances"]:
                continue
            figure = by_class[row]
            class_total.update(figure)
            pins = register_pin_power[row]
        line = [row]
        for kind in CLASSES:
            parts = [figure[(kind, part)] for part in ("internal", "switching", "leakage")]
            line += [mw(part) for part in parts] + [mw(sum(parts))]
        rows.append(line + [mw(pins)])
    line = ["sign-off"]
    for kind in CLASSES:
        key = {"sequential": "sequential_power_mw", "combinational": "combinational_power_mw",
               "clock": "clock_power_mw", "macro": "macro_power_mw"}.get(kind)
        line += ["", "", "", f"{figures[key]:.4f}" if key else ""]
    rows.append(line + [""])
    macro_less_stated = figures["macro_power_mw"] - stated
    rows.append(["sign-off less stated SRAM power"] + ["", "", "", ""] * 3 +
                ["", "", "", f"{macro_less_stated:.4f}"] + ["", "", "", "", ""])
    write_table(arguments.out, "power_by_class.csv", header, rows)

    # C. CLOCK BRANCHES
    def per_clock_rate(clock):
        port_rate = activity.get(clock)
        if port_rate is None:
            fail(f"no activity for clock port {clock}")
        return port_rate[0]

    branches = {}
    for row in clock_nets:
        branch = branches.setdefault(row["branch"], Counter())
        branch["nets"] += 1
        branch["wire_um"] += number(row["wire_um"], "clock_nets.csv")
    cell_power = {}
    for row in clock_cells:
        entry = power[row["instance"]]
        traced = [number(row[f"{part}_w"], "clock_cells.csv") for part in ("internal", "switching", "leakage")]
        listed = [entry[part] for part in ("internal", "switching", "leakage")]
        if any(abs(a - b) > 1e-12 + 1e-6 * abs(b) for a, b in zip(traced, listed)):
            fail(f"{row['instance']}: power from the layout {traced} differs from the power table {listed}")
        cell_power[row["instance"]] = listed
        branch = branches.setdefault(row["branch"], Counter())
        if cell_class(cells, row["cell"]) != "clock":
            branch["cells"] += 1
        branch["internal"] += listed[0]
        branch["switching"] += listed[1]
        branch["leakage"] += listed[2]
    info = {}
    for row in clock_cells:
        if row["branch"] == row["instance"]:
            info[row["branch"]] = row
    # Levels count to register and macro clock pins only, so that an antenna
    # diode on the clock port does not read as a sink at level 0.
    for row in clock_sinks:
        branch = branches.setdefault(row["branch"], Counter())
        level = int(row["level"])
        if row["kind"] in ("register", "macro"):
            branch["depth_min"] = min(branch.get("depth_min", level), level)
            branch["depth_max"] = max(branch.get("depth_max", level), level)
        if row["kind"] == "register":
            branch["registers"] += 1
            branch["register_pins"] += pin_power[row["pin"]]
        elif row["kind"] == "macro":
            branch["macro_pins"] += 1
            branch["macro_power"] += pin_power[row["pin"]]
        elif row["kind"] == "clock_gate":
            branch["gates"] += 1
    clock_of_branch = {row["branch"]: row["clock"] for row in clock_nets}
    rows = []
    tree_total = Counter()
    for name in sorted(branches, key=lambda branch: (branch not in periods, clock_of_branch[branch], branch)):
        branch = branches[name]
        clock = clock_of_branch[name]
        enable_duty = gated_ratio = parent = ""
        if name in info:
            cell = info[name]["cell"]
            parent = info[name]["parent_branch"]
            enable = f"{name}.{gate_pin(cells, cell, 'clock_gate_enable_pin')}"
            output = f"{name}.{gate_pin(cells, cell, 'clock_gate_out_pin')}"
            for pin in (enable, output):
                if pin not in activity:
                    fail(f"no activity for {pin}")
            enable_duty = f"{activity[enable][1]:.4f}"
            gated_ratio = f"{activity[output][0] / per_clock_rate(clock):.4f}"
        tree = branch["internal"] + branch["switching"] + branch["leakage"]
        tree_total.update(branch)
        unit = kind = ""
        if name in info:
            unit = endpoint_unit.get(name, row_of[name])
            kind = "sram_port" if branch["macro_pins"] else "registers"
        rows.append([name, clock, parent, unit, kind, enable_duty, gated_ratio, int(branch["cells"]),
                     branch.get("depth_min", ""), branch.get("depth_max", ""), int(branch["nets"]),
                     f"{branch['wire_um']:.1f}", int(branch["registers"]), int(branch["macro_pins"]),
                     int(branch["gates"]), mw(branch["internal"]), mw(branch["switching"]), mw(tree),
                     f"{100 * tree * 1e3 / figures['clock_power_mw']:.2f}", mw(branch["register_pins"]),
                     mw(branch["macro_power"])])
    tree = tree_total["internal"] + tree_total["switching"] + tree_total["leakage"]
    rows.append(["total", "", "", "", "", "", "", int(tree_total["cells"]), "", "", int(tree_total["nets"]),
                 f"{tree_total['wire_um']:.1f}", int(tree_total["registers"]), int(tree_total["macro_pins"]),
                 int(tree_total["gates"]), mw(tree_total["internal"]), mw(tree_total["switching"]), mw(tree),
                 f"{100 * tree * 1e3 / figures['clock_power_mw']:.2f}", mw(tree_total["register_pins"]),
                 mw(tree_total["macro_power"])])
    rows.append(["sign-off clock_power_mw", "", "", "", "", "", "", "", "", "", "", "", "", "", "", "", "",
                 f"{figures['clock_power_mw']:.4f}", "100.00", "", ""])
    write_table(arguments.out, "clock_branches.csv",
                ["branch", "clock", "parent", "unit", "gate_kind", "enable_duty", "clock_ratio", "tree_cells",
                 "depth_min", "depth_max",
                 "nets", "wire_um", "registers", "macro_clock_pins", "gates", "tree_internal_mw",
                 "tree_switching_mw", "tree_mw", "share_of_signoff_clock_pct", "register_clock_pin_mw",
                 "macro_clock_pin_mw"], rows)

    units = defaultdict(Counter)
    for row in clock_sinks:
        if row["kind"] not in ("register", "macro"):
            continue
        unit = endpoint_unit.get(row["instance"], row_of[row["instance"]])
        if row["kind"] == "macro":
            units[unit]["macro_pins"] += 1
        elif row["branch"] in periods:
            units[unit][f"free_{row['branch']}"] += 1
            units[unit]["free_power"] += pin_power[row["pin"]]
        else:
            units[unit]["gated"] += 1
            units[unit]["gated_power"] += pin_power[row["pin"]]
    gates = Counter(endpoint_unit.get(name, row_of[name]) for name in info)
    rows = []
    clocks = sorted(periods)
    for unit in row_names:
        if unit not in units:
            continue
        figure = units[unit]
        registers = figure["gated"] + sum(figure[f"free_{clock}"] for clock in clocks)
        rows.append([unit, int(registers), int(figure["gated"])] +
                    [int(figure[f"free_{clock}"]) for clock in clocks] +
                    [f"{100 * figure['gated'] / registers:.1f}" if registers else "", gates[unit],
                     int(figure["macro_pins"]), mw(figure["gated_power"]), mw(figure["free_power"])])
    write_table(arguments.out, "clock_by_unit.csv",
                ["unit", "registers", "behind_gate"] + [f"free_running_{clock}" for clock in clocks] +
                ["gated_pct", "gates", "macro_clock_pins", "gated_clock_pin_mw", "free_running_clock_pin_mw"], rows)

    # D. RARELY LOADED REGISTERS
    # Registers on a free-running clock are grouped by name without the bit
    # index, and the highest output change rate of a group's bits per cycle
    # of its clock stands for the group. A load can leave the output as it
    # was, so this is a lower bound of the load duty.
    groups = {}
    for row in clock_sinks:
        if row["kind"] != "register":
            continue
        name = row["instance"]
        cell = power[name]["cell"]
        outputs = output_pins(cells, cell)
        if len(outputs) != 1:
            fail(f"{name}: {cell} has {len(outputs)} outputs in its Liberty")
        pin = f"{name}.{outputs[0]}"
        if pin not in activity:
            fail(f"no activity for {pin}")
        duty = activity[pin][0] * periods[row["clock"]]
        register = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
        group_name = re.sub(r"\[\d+\]$", "", register)
        unit = row_of[name]
        group = groups.setdefault((unit, group_name, row["clock"], row["branch"]),
                                  {"bits": 0, "duty_sum": 0.0, "duty_max": 0.0, "pins": 0.0, "power": 0.0})
        group["bits"] += 1
        group["duty_sum"] += duty
        group["duty_max"] = max(group["duty_max"], duty)
        group["pins"] += pin_power[row["pin"]]
        group["power"] += sum(power[name][part] for part in ("internal", "switching", "leakage"))
    rows = []
    rare = defaultdict(Counter)
    for (unit, group_name, clock, branch), group in sorted(groups.items(),
                                                           key=lambda item: (unit_order.index(item[0][0])
                                                                             if item[0][0] in unit_order
                                                                             else len(unit_order),
                                                                             item[0][1], item[0][3])):
        gated = branch not in periods
        listed = not gated and group["duty_max"] < RARE_DUTY
        if gated:
            rare[unit]["gated_groups"] += 1
            rare[unit]["gated_bits"] += group["bits"]
            rare[unit]["gated_pins"] += group["pins"]
        else:
            rare[unit]["groups"] += 1
            rare[unit]["bits"] += group["bits"]
            rare[unit]["pins"] += group["pins"]
        if listed:
            rare[unit]["rare_groups"] += 1
            rare[unit]["rare_bits"] += group["bits"]
            rare[unit]["rare_pins"] += group["pins"]
            rare[unit]["rare_power"] += group["power"]
        rows.append([unit, group_name, clock, group["bits"], f"{group['duty_sum'] / group['bits']:.4f}",
                     f"{group['duty_max']:.4f}", mw(group["pins"]), mw(group["power"]), "yes" if listed else "",
                     branch, "yes" if gated else ""])
    write_table(arguments.out, "register_groups.csv",
                ["unit", "group", "clock", "bits", "mean_change_duty", "max_change_duty", "clock_pin_mw",
                 "register_mw", "under_5_pct", "branch", "gated"], rows)
    rows = []
    summary = Counter()
    for unit in row_names:
        if unit not in rare:
            continue
        figure = rare[unit]
        summary.update(figure)
        rows.append([unit, int(figure["groups"]), int(figure["bits"]), mw(figure["pins"]), int(figure["rare_groups"]),
                     int(figure["rare_bits"]), mw(figure["rare_pins"]), mw(figure["rare_power"]),
                     int(figure["gated_groups"]), int(figure["gated_bits"]), mw(figure["gated_pins"])])
    rows.append(["total", int(summary["groups"]), int(summary["bits"]), mw(summary["pins"]),
                 int(summary["rare_groups"]), int(summary["rare_bits"]), mw(summary["rare_pins"]),
                 mw(summary["rare_power"]), int(summary["gated_groups"]), int(summary["gated_bits"]),
                 mw(summary["gated_pins"])])
    write_table(arguments.out, "rare_registers_by_unit.csv",
                ["unit", "groups", "bits", "clock_pin_mw", "groups_under_5_pct", "bits_under_5_pct",
                 "clock_pin_mw_under_5_pct", "register_mw_under_5_pct", "gated_groups", "gated_bits",
                 "gated_clock_pin_mw"], rows)

    # E. COST OF EACH GATE
    # A gate costs its own cell, the buffers below it, its enable logic and
    # the clock pins it still drives. Its enable logic is the part of the
    # GATE pin's fan-in cone that loads nothing outside the cone. Against it
    # stand the same pins free-running, scaled from the gated clock's rate
    # (or, for a gate that never opened, the mean pin of the same cell on the
    # free-running clock), and their share of the free-running leaf buffers.
    by_gate_path = {}
    for row in rtl_gates:
        by_gate_path[row["gate"]] = row
    net_drivers = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if cells[cell]["pins"].get(pin, {}).get("direction") in ("output", "inout"):
                for net in nets:
                    if net is not None:
                        net_drivers[net].append(name)

    def enable_cone(gate_name, enable_pin):
        cone = {gate_name}
        if gate_name not in instances:
            fail(f"clock gate {gate_name} is not in the netlist")
        frontier = [driver for net in instances[gate_name][1].get(enable_pin, []) if net is not None
                    for driver in net_drivers[net]]
        logic = set()
        changed = True
        while changed:
            changed = False
            for name in list(frontier):
                if name in cone or class_of.get(name) not in ("combinational", "sequential"):
                    continue
                if name.startswith("spare_") or not fanout[name] <= cone:
                    continue
                cone.add(name)
                logic.add(name)
                frontier.extend(fanin[name])
                changed = True
        return logic

    free_pin_by_cell = defaultdict(list)
    for row in clock_sinks:
        if row["kind"] == "register" and row["branch"] in periods:
            free_pin_by_cell[row["cell"]].append(pin_power[row["pin"]])
    leaf_power = Counter()
    leaf_sinks = Counter()
    fanout_of = {row["instance"]: int(row["fanout"]) for row in clock_cells}
    leaf_drivers = defaultdict(set)
    for row in clock_sinks:
        if row["kind"] in ("register", "macro") and row["branch"] in periods:
            driver = row["driver"].rsplit("/", 1)[0]
            if driver in cell_power:
                leaf_drivers[row["clock"]].add(driver)
    for clock, names in leaf_drivers.items():
        leaf_power[clock] = sum(sum(cell_power[name]) for name in names)
        leaf_sinks[clock] = sum(fanout_of[name] for name in names)
    leaf_per_sink = {clock: leaf_power[clock] / leaf_sinks[clock] for clock in leaf_sinks if leaf_sinks[clock]}

    sinks_of = defaultdict(list)
    for row in clock_sinks:
        if row["kind"] in ("register", "macro"):
            sinks_of[row["branch"]].append(row)
    rows = []
    gate_total = Counter()
    for name in sorted(info):
        cell = info[name]["cell"]
        clock = clock_of_branch[name]
        path = name.removesuffix(".u_cell")
        source = by_gate_path.get(path)
        if source is None:
            fail(f"clock gate {name} has no line in clock_gates.csv")
        output = f"{name}.{gate_pin(cells, cell, 'clock_gate_out_pin')}"
        ratio = activity[output][0] / per_clock_rate(clock)
        own = sum(power[name][part] for part in ("internal", "switching", "leakage"))
        branch = branches[name]
        tree = branch["internal"] + branch["switching"] + branch["leakage"] - own
        logic = enable_cone(name, gate_pin(cells, cell, "clock_gate_enable_pin"))
        logic_power = sum(power[other][part] for other in logic for part in ("internal", "switching", "leakage"))
        pins_now = 0.0
        pins_free = 0.0
        estimated = True
        for row in sinks_of[name]:
            now = pin_power[row["pin"]]
            pins_now += now
            if ratio > 0:
                pins_free += now / ratio
            elif row["kind"] == "register" and free_pin_by_cell.get(row["cell"]):
                pins_free += sum(free_pin_by_cell[row["cell"]]) / len(free_pin_by_cell[row["cell"]])
            else:
                estimated = False
        registers = sum(1 for row in sinks_of[name] if row["kind"] == "register")
        macros = len(sinks_of[name]) - registers
        leaves = leaf_per_sink.get(clock, 0.0) * len(sinks_of[name])
        cost = own + tree + logic_power + pins_now
        saving = pins_free + leaves - cost if estimated else None
        gate_total.update({"own": own, "tree": tree, "logic": logic_power, "pins_now": pins_now,
                           "pins_free": pins_free, "leaves": leaves, "saving": saving or 0.0})
        rows.append([path, endpoint_unit.get(name, row_of[name]), "sram_port" if macros else "registers",
                     source["enable"], source["enable_duty"], f"{ratio:.6f}", registers, macros, mw(own),
                     len(logic), mw(logic_power), int(branch["cells"]), mw(tree), mw(pins_now), mw(cost),
                     mw(pins_free), mw(leaves), mw(saving) if saving is not None else "",
                     source.get("defines", "")])
    rows.append(["total", "", "", "", "", "", "", "", mw(gate_total["own"]), "", mw(gate_total["logic"]), "",
                 mw(gate_total["tree"]), mw(gate_total["pins_now"]),
                 mw(gate_total["own"] + gate_total["tree"] + gate_total["logic"] + gate_total["pins_now"]),
                 mw(gate_total["pins_free"]), mw(gate_total["leaves"]), mw(gate_total["saving"]), ""])
    write_table(arguments.out, "gate_costs.csv",
                ["gate", "unit", "gate_kind", "enable", "enable_duty", "clock_ratio", "registers", "macro_pins",
                 "gate_cell_mw", "enable_cells", "enable_logic_mw", "tree_cells", "tree_mw", "clock_pin_mw",
                 "cost_mw", "free_running_clock_pin_mw", "free_running_leaf_mw", "saving_mw", "defines"], rows)


if __name__ == "__main__":
    main()
