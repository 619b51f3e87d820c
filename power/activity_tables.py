#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

# SPECIFICATION FIGURES
CHANNELS = 24
EPOCH_NS = 1.0e6
SAMPLE_RATE_HZ = 10.23e6
WINDOW_SAMPLES = 512
WINDOW_CYCLES = 4096
SLOT_CYCLES = 170

DESIGN_PREFIX = "workload_monitor.bench.dut."
PROBE_SUFFIX = ".u_activity_probe"

CONDITIONS = [
    "cycles", "start_ns", "end_ns", "core_reset_cycles", "windows", "samples", "dropped_strobes", "commands",
    "result_beats", "epochs_closed", "engine_runs", "results_delivered", "runs_dropped", "steering_runs",
    "correlator_busy_cycles", "steering_busy_cycles", "engine_busy_cycles", "slots_start", "slots_run",
    "slots_stop", "slots_idle", "windows_discarded", "rounds", "rounds_full", "first_window_cycle",
    "first_full_round_cycle", "first_epoch_cycle", "last_epoch_cycle", "last_beat_cycle", "last_engine_cycle",
    "channels_enabled_max", "channels_enabled_end",
]

# What counts as a used read, by memory.
USED_RULES = {
    "u_sample_buffer": "the correlator adds the word's samples in the accumulate stage of its group, "
                       "four cycles after the read",
    "u_tap_": "tap access writes the read word plus the closing or dump two cycles later, or the engine "
              "captures it into its register file (tap_capture) in a run that is not dropped",
    "u_channel_state": "the requester captures the word two cycles after its grant: a correlator capture strobe, "
                       "the engine's state_capture (word 11 only with scale_capture) in a run that is not "
                       "dropped, or steering's xy_arrives and z_arrives",
    "u_covariance": "the engine captures the word (covariance_capture, not in a run that starts from a covariance "
                    "reset or is dropped), or the discriminator takes the stored prompt (read_pipe[2] with "
                    "stored_pipe[2])",
}

TOGGLE_CLASSES = {
    "engine_multiplier": "used: valid_multiply; active: sequencer busy (a run in progress)",
    "engine_reciprocal": "used: start_quadratic, start_constraint, normalize_valid or add_valid; active: sequencer busy",
    "correlator_wipeoff": "used: slot cycles 16 to 148 of a start or run slot; active: a start or run slot",
    "correlator_despread": "used: slot cycles 16 to 148 of a start or run slot; active: a start or run slot",
    "correlator_accumulators": "used: slot cycles 16 to 148 of a start or run slot; active: a start or run slot",
    "steering_multiplier": "used: computing; active: steering busy (state not IDLE)",
    "steering": "used: computing, xy_arrives or z_arrives; active: steering busy (state not IDLE)",
}


class TableError(Exception):
    pass


def fail(reason):
    raise TableError(reason)


# PRINTOUT
def parse_fields(text, line_number, names):
    fields = {}
    for item in text.split():
        if "=" not in item:
            fail(f"line {line_number}: field '{item}' has no value")
        key, value = item.split("=", 1)
        if key in fields:
            fail(f"line {line_number}: field {key} given twice")
        fields[key] = value
    if sorted(fields) != sorted(names):
        fail(f"line {line_number}: fields {sorted(fields)}, expected {sorted(names)}")
    return fields


def integer(text, line_number):
    if not re.fullmatch(r"-?\d+", text):
        fail(f"line {line_number}: '{text}' is not an integer")
    return int(text)


def integers(text, line_number, count):
    parts = text.split(",")
    if len(parts) != count:
        fail(f"line {line_number}: '{text}' does not hold {count} counts")
    return [integer(part, line_number) for part in parts]


def strip_probe(path, line_number):
    if not path.startswith(DESIGN_PREFIX) or not path.endswith(PROBE_SUFFIX):
        fail(f"line {line_number}: probe path {path} is not under {DESIGN_PREFIX}")
    return path[len(DESIGN_PREFIX):-len(PROBE_SUFFIX)]


def read_printout(path):
    conditions = {}
    probes = None
    srams = {}
    consumers = {}
    gates = {}
    toggles = {}
    bench_passed = False

    with open(path, errors="replace") as log:
        for line_number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("BENCH PASS"):
                bench_passed = True
            if not line.startswith("ACTIVITY"):
                continue
            words = line.split(None, 2)
            if len(words) < 3:
                fail(f"line {line_number}: cannot parse '{line}'")
            kind, rest = words[1], words[2]

            if kind == "condition":
                match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", rest)
                if not match:
                    fail(f"line {line_number}: cannot parse '{line}'")
                name, value = match.groups()
                if name not in CONDITIONS:
                    fail(f"line {line_number}: unknown condition {name}")
                if name in conditions:
                    fail(f"line {line_number}: condition {name} given twice")
                conditions[name] = float(value) if name.endswith("_ns") else integer(value, line_number)

            elif kind == "probes":
                if probes is not None:
                    fail(f"line {line_number}: probe counts given twice")
                fields = parse_fields(rest, line_number, ["sram", "gate", "toggle"])
                probes = {key: integer(value, line_number) for key, value in fields.items()}

            elif kind == "sram":
                path_text, _, field_text = rest.partition(" ")
                memory = strip_probe(path_text, line_number)
                fields = parse_fields(field_text, line_number, ["port", "cycles", "edges", "reads", "writes",
                                                                 "deselected", "unknown", "csb_high", "csb_toggles"])
                counts = {key: integer(value, line_number) for key, value in fields.items()}
                key = (memory, counts["port"])
                if key in srams:
                    fail(f"line {line_number}: {memory} port {counts['port']} given twice")
                srams[key] = counts

            elif kind == "consumer":
                path_text, _, field_text = rest.partition(" ")
                if not path_text.startswith(DESIGN_PREFIX):
                    fail(f"line {line_number}: memory path {path_text} is not under {DESIGN_PREFIX}")
                memory = path_text[len(DESIGN_PREFIX):]
                fields = parse_fields(field_text, line_number, ["port", "reads", "used", "pending"])
                counts = {key: integer(value, line_number) for key, value in fields.items()}
                key = (memory, counts["port"])
                if key in consumers:
                    fail(f"line {line_number}: consumer of {memory} port {counts['port']} given twice")
                consumers[key] = counts

            elif kind == "gate":
                path_text, _, field_text = rest.partition(" ")
                gate = strip_probe(path_text, line_number)
                fields = parse_fields(field_text, line_number, ["cycles", "enabled", "gclk_edges"])
                if gate in gates:
                    fail(f"line {line_number}: gate {gate} given twice")
                gates[gate] = {key: integer(value, line_number) for key, value in fields.items()}

            elif kind == "toggle":
                parts = rest.split(None, 2)
                if len(parts) != 3:
                    fail(f"line {line_number}: cannot parse '{line}'")
                module, path_text, field_text = parts
                if module not in TOGGLE_CLASSES:
                    fail(f"line {line_number}: no class for module {module}")
                instance = strip_probe(path_text, line_number)
                fields = parse_fields(field_text, line_number, ["cycles", "input_bits", "inputs",
                                                                 "register_bits", "registers"])
                if instance in toggles:
                    fail(f"line {line_number}: toggle probe {instance} given twice")
                toggles[instance] = {
                    "module": module,
                    "cycles": integers(fields["cycles"], line_number, 3),
                    "input_bits": integer(fields["input_bits"], line_number),
                    "inputs": integers(fields["inputs"], line_number, 3),
                    "register_bits": integer(fields["register_bits"], line_number),
                    "registers": integers(fields["registers"], line_number, 3),
                }

            else:
                fail(f"line {line_number}: unknown kind '{kind}'")

    if not bench_passed:
        fail("the printout has no BENCH PASS line")
    missing = [name for name in CONDITIONS if name not in conditions]
    if missing:
        fail(f"conditions missing: {', '.join(missing)}")
    if probes is None:
        fail("the probe counts are missing")
    if len(srams) != 2 * probes["sram"]:
        fail(f"{len(srams)} SRAM port lines, expected {2 * probes['sram']} from {probes['sram']} probes")
    if len(gates) != probes["gate"]:
        fail(f"{len(gates)} clock gate lines, expected {probes['gate']}")
    if len(toggles) != probes["toggle"]:
        fail(f"{len(toggles)} toggle lines, expected {probes['toggle']}")
    return conditions, srams, consumers, gates, toggles


# RTL AS BUILT
# Conditional text is resolved with the revision's defines, so each module
# reads as the simulator and synthesis read it. Every kept line also carries
# the defines that its branch depends on, which marks a revision's own gates.
DIRECTIVE_RE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


def preprocess(text, defines, where):
    lines = []
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        match = DIRECTIVE_RE.match(line)
        if match:
            word, name = match.groups()
            if word in ("ifdef", "ifndef"):
                if not name:
                    fail(f"{where}:{number}: `{word} without a name")
                taken = (name in defines) == (word == "ifdef")
                stack.append({"names": {name}, "taken": taken, "done": taken})
            elif not stack:
                fail(f"{where}:{number}: `{word} without `ifdef")
            elif word == "elsif":
                frame = stack[-1]
                frame["names"].add(name)
                frame["taken"] = not frame["done"] and name in defines
                frame["done"] = frame["done"] or frame["taken"]
            elif word == "else":
                frame = stack[-1]
                frame["taken"] = not frame["done"]
                frame["done"] = True
            else:
                stack.pop()
            lines.append(("", set()))
            continue
        if all(frame["taken"] for frame in stack):
            lines.append((line, set().union(*(frame["names"] for frame in stack))))
        else:
            lines.append(("", set()))
    if stack:
        fail(f"{where}: {len(stack)} `ifdef left open")
    return lines


# PARAMETERS AND WIDTHS
# Widths are evaluated with each module's own default parameter values. The
# top level passes the same values, so the counts hold for the design built.
PARAMETER_RE = re.compile(r"\b(?:parameter|localparam)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=")


def evaluate(expression, values, where, open_names=()):
    text = expression.strip()
    text = re.sub(r"\d+'[dD](\d+)", r"\1", text)
    text = re.sub(r"\d+'[hH]([0-9a-fA-F_]+)", lambda m: str(int(m.group(1).replace("_", ""), 16)), text)
    text = re.sub(r"\d+'[bB]([01_]+)", lambda m: str(int(m.group(1).replace("_", ""), 2)), text)
    match = re.fullmatch(r"(.+?)\?(.+):(.+)", text)
    if match:
        condition = evaluate(match.group(1), values, where, open_names)
        return evaluate(match.group(2) if condition else match.group(3), values, where, open_names)

    def name(found):
        word = found.group(0)
        if word not in values or word in open_names:
            fail(f"{where}: cannot evaluate '{expression}', {word} has no value")
        return str(evaluate(values[word], values, where, open_names + (word,)))

    text = re.sub(r"\$clog2", "clog2", text)
    text = re.sub(r"\b(?!clog2\b)[A-Za-z_]\w*", name, text)
    if not re.fullmatch(r"[\d\s+\-*/%()<>=!&|clog2]*", text):
        fail(f"{where}: cannot evaluate '{expression}'")
    text = text.replace("/", "//").replace("&&", " and ").replace("||", " or ")
    try:
        return int(eval(text, {"__builtins__": {}}, {"clog2": lambda value: max(0, (int(value) - 1).bit_length())}))
    except (SyntaxError, ZeroDivisionError, TypeError, ValueError):
        fail(f"{where}: cannot evaluate '{expression}'")


# Values are kept as text and evaluated only where a width needs them.
def parameter_values(text, where):
    values = {}
    for match in PARAMETER_RE.finditer(text):
        depth = 0
        position = match.end()
        while position < len(text):
            character = text[position]
            if character == "(":
                depth += 1
            elif character == ")" and depth:
                depth -= 1
            elif character in ";,)" and not depth:
                break
            position += 1
        values[match.group(1)] = text[match.end():position]
    return values


# A declaration's range is kept as text and evaluated only for the registers
# behind a gate.
def declared_widths(text):
    widths = {}
    pattern = (r"\breg\s+(?:signed\s+)?(?:\[([^\]:]+):([^\]]+)\]\s*)?"
               r"(\w+(?:\s*\[[^\]]*\])?(?:\s*,\s*\w+(?:\s*\[[^\]]*\])?)*)\s*(?=[;,)=])")
    for match in re.finditer(pattern, text):
        high, low, names = match.groups()
        for item in names.split(","):
            array = re.fullmatch(r"\s*(\w+)\s*(?:\[([^\]:]+):([^\]]+)\])?\s*", item)
            if array:
                widths[array.group(1)] = (high, low, array.group(2), array.group(3))
    return widths


def width_of(declaration, values, where):
    high, low, first, last = declaration
    width = 1
    if high is not None:
        width = abs(evaluate(high, values, where) - evaluate(low, values, where)) + 1
    if first is not None:
        width *= abs(evaluate(first, values, where) - evaluate(last, values, where)) + 1
    return width


# HIERARCHY
def read_modules(rtl_folder, defines):
    modules = {}
    for file_name in sorted(os.listdir(rtl_folder)):
        if not file_name.endswith(".v"):
            continue
        with open(os.path.join(rtl_folder, file_name)) as source:
            lines = preprocess(source.read(), defines, file_name)
        text = "\n".join(re.sub(r"//.*", "", line) for line, _ in lines)
        for include in re.findall(r'`include\s+"([^"]+)"', text):
            include_path = os.path.join(rtl_folder, include)
            if not os.path.isfile(include_path):
                fail(f"{file_name}: cannot read the include {include}")
            with open(include_path) as source:
                included = " ".join(re.sub(r"//.*", "", line)
                                    for line, _ in preprocess(source.read(), defines, include))
            # The include joins one line, so line numbers still match the file.
            text = text.replace(f'`include "{include}"', included)
        module_match = re.search(r"\bmodule\s+(\w+)", text)
        if not module_match:
            continue
        values = parameter_values(text, file_name)
        modules[module_match.group(1)] = {"file": file_name, "text": text, "lines": lines, "values": values}
    if not modules:
        fail(f"no Verilog module in {rtl_folder}")
    for module in modules.values():
        module["instances"] = {}
        for match in re.finditer(r"\b(" + "|".join(map(re.escape, modules)) + r")\b\s*(#\s*\()?", module["text"]):
            if re.search(r"\bmodule\s*$", module["text"][:match.start()]):
                continue
            position = match.end()
            if match.group(2):
                depth = 1
                while depth and position < len(module["text"]):
                    depth += {"(": 1, ")": -1}.get(module["text"][position], 0)
                    position += 1
            instance = re.match(r"\s*(\w+)\s*\(", module["text"][position:])
            if instance:
                module["instances"][instance.group(1)] = match.group(1)
    return modules


def module_of_path(modules, top, path):
    module = top
    for part in path.split("."):
        name = re.sub(r"\[\d+\]$", "", part)
        child = modules[module]["instances"].get(name)
        if child is not None:
            module = child
        # Otherwise the part is a generate block, which stays in the module.
    return module


# A constant part or bit select counts its own bits. Any other select, such
# as a loop index, counts the whole register.
def selected_bits(name, select, width, values):
    whole = {(name, bit) for bit in range(width)}
    if select is None:
        return whole
    match = re.fullmatch(r"\[\s*([^\]:]+?)\s*(?::\s*([^\]]+?)\s*)?\]", select)
    if not match or not re.fullmatch(r"[\w\s+\-*()]+", match.group(1) + (match.group(2) or "")):
        return whole
    names = re.findall(r"[A-Za-z_]\w*", match.group(1) + " " + (match.group(2) or ""))
    if any(word not in values for word in names):
        return whole
    high = evaluate(match.group(1), values, name)
    low = evaluate(match.group(2), values, name) if match.group(2) else high
    return {(name, bit) for bit in range(min(high, low), max(high, low) + 1)}


# REGISTERS BEHIND EACH GATE
def gates_in_rtl(modules):
    gates = {}
    for module, source in sorted(modules.items()):
        text = source["text"]
        file_name = source["file"]
        widths = declared_widths(text)
        for gate in re.finditer(r"\bclock_gate\s+(\w+)\s*\((.*?)\);", text, re.S):
            instance, connections = gate.groups()
            if module == "clock_gate":
                continue
            net_match = re.search(r"\.gated_clk\s*\(\s*([\w\[\]]+)\s*\)", connections)
            enable_match = re.search(r"\.enable\s*\(\s*([^)]*?)\s*\)", connections)
            if not net_match or not enable_match:
                fail(f"{file_name}: clock gate {instance} has no gated_clk or enable connection")
            net = net_match.group(1)
            line_number = text.count("\n", 0, gate.start())
            defines = sorted(source["lines"][line_number][1])

            # Registers in this module's always blocks on the gated clock.
            # A gated clock that leaves through an instance port also clocks
            # registers or macro pins below, which this count cannot see.
            loads = [match for match in re.finditer(r"\.(\w+)\s*\(\s*" + re.escape(net) + r"\s*\)", text)
                     if match.group(1) != "gated_clk"]
            registers = set()
            bits = set()
            for block in re.finditer(r"always\s*@\s*\(\s*posedge\s+" + re.escape(net) + r"(?![\w\[])(.*?)(?=\balways\b|\bendgenerate\b|\bendmodule\b)",
                                     text, re.S):
                for target in re.finditer(r"(\w+)\s*(\[[^\]]*\])?\s*<=", block.group(1)):
                    name, select = target.groups()
                    registers.add(name)
                    if name not in widths:
                        fail(f"{file_name}: no declaration found for {name}")
                    width = width_of(widths[name], source["values"], f"{file_name}: {name}")
                    bits.update(selected_bits(name, select, width, source["values"]))
            if not registers and not loads:
                fail(f"{file_name}: no register found on {net}, the gated clock of {instance}")
            gates[(module, instance)] = {
                "module": module,
                "net": net,
                "enable": enable_match.group(1),
                "defines": " ".join(defines),
                "register_names": " ".join(sorted(registers)),
                "registers": None if loads else len(bits),
                "note": f"{net} also clocks {', '.join(sorted(set(m.group(1) for m in loads)))} ports of submodules"
                        if loads else "",
            }
    return gates


# TABLES
def share(part, whole):
    return f"{part / whole:.6g}" if whole else ""


def write_csv(path, header, rows):
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(header)
        writer.writerows(rows)


def conditions_table(conditions):
    cycles = conditions["cycles"]
    if cycles < 2:
        fail(f"only {cycles} cycles were counted")
    period_ns = (conditions["end_ns"] - conditions["start_ns"]) / (cycles - 1)
    length_ns = cycles * period_ns
    epochs = length_ns / EPOCH_NS
    epoch_cycles = EPOCH_NS / period_ns
    windows_per_epoch = SAMPLE_RATE_HZ * EPOCH_NS * 1e-9 / WINDOW_SAMPLES
    runs = conditions["engine_runs"]
    steering_runs = conditions["steering_runs"]
    engine_run_cycles = conditions["engine_busy_cycles"] / runs if runs else 0.0
    steering_run_cycles = conditions["steering_busy_cycles"] / steering_runs if steering_runs else 0.0
    results = conditions["results_delivered"]

    def per_epoch(value):
        return f"{value / epochs:.2f}"

    rows = [
        ["cycles", cycles, f"{epoch_cycles:.0f}", f"{epoch_cycles:.0f}", "rising clk edges from the end of the core reset"],
        ["period_ns", f"{period_ns:.4f}", "", "", "measured between the first and last counted edges"],
        ["length_ns", f"{length_ns:.1f}", "", "", "cycles times period"],
        ["epochs", f"{epochs:.4f}", "1", "1", "length over 1 ms"],
        ["windows", conditions["windows"], per_epoch(conditions["windows"]), f"{windows_per_epoch:.2f}",
         "window_done pulses"],
        ["samples", conditions["samples"], per_epoch(conditions["samples"]), f"{SAMPLE_RATE_HZ * 1e-3:.0f}",
         "accepted strobes"],
        ["commands", conditions["commands"], per_epoch(conditions["commands"]), "",
         "cmd_valid and cmd_ready; the specification sets no command rate"],
        ["result_beats", conditions["result_beats"], per_epoch(conditions["result_beats"]),
         f"{CHANNELS * conditions['result_beats'] / results:.0f}" if results else "", "res_valid and res_ready"],
        ["results", results, per_epoch(results), CHANNELS, "results pushed by the engine (deliver)"],
        ["epochs_closed", conditions["epochs_closed"], per_epoch(conditions["epochs_closed"]), CHANNELS,
         "epoch_valid pulses"],
        ["engine_runs", runs, per_epoch(runs), CHANNELS, "queue_take"],
        ["runs_dropped", conditions["runs_dropped"], per_epoch(conditions["runs_dropped"]), 0,
         "run_dropped or epoch_lost"],
        ["steering_runs", steering_runs, per_epoch(steering_runs), CHANNELS, "steering accept"],
        ["correlator_busy_share", share(conditions["correlator_busy_cycles"], cycles), "",
         f"{CHANNELS * SLOT_CYCLES / WINDOW_CYCLES:.6f}",
         "round_active with mode_start or mode_run (a channel's slot in progress)"],
        ["engine_busy_share", share(conditions["engine_busy_cycles"], cycles), "",
         f"{CHANNELS * engine_run_cycles / epoch_cycles:.6f}",
         f"sequencer busy (a run in progress), {engine_run_cycles:.1f} cycles a run"],
        ["steering_busy_share", share(conditions["steering_busy_cycles"], cycles), "",
         f"{CHANNELS * steering_run_cycles / epoch_cycles:.6f}",
         f"steering busy (state not IDLE), {steering_run_cycles:.1f} cycles a run"],
        ["channels_tracked", conditions["channels_enabled_max"], "", CHANNELS, "most correlator enabled flags set"],
        ["channels_enabled_end", conditions["channels_enabled_end"], "", CHANNELS, "enabled flags set at the end"],
        ["rounds", conditions["rounds"], per_epoch(conditions["rounds"]), f"{windows_per_epoch:.2f}",
         "correlator rounds that reached slot 23"],
        ["rounds_full", conditions["rounds_full"], per_epoch(conditions["rounds_full"]), f"{windows_per_epoch:.2f}",
         "rounds with 24 start or run slots"],
        ["slots_start", conditions["slots_start"], "", "", "slots in start mode"],
        ["slots_run", conditions["slots_run"], "", "", "slots in run mode"],
        ["slots_stop", conditions["slots_stop"], "", "", "slots in stop mode"],
        ["slots_idle", conditions["slots_idle"], "", 0, "slots with no channel"],
        ["windows_discarded", conditions["windows_discarded"], "", 0, "write-back refused after a late start"],
        ["dropped_strobes", conditions["dropped_strobes"], "", 0, "strobes inside the holdoff"],
        ["core_reset_cycles", conditions["core_reset_cycles"], "", 0, "edges in a later core reset, not counted"],
    ]

    # Start-up and tail, as shares of the run.
    for name, note in [("first_window_cycle", "first window_done"),
                       ("first_full_round_cycle", "start of the first round with 24 busy slots"),
                       ("first_epoch_cycle", "first epoch_valid"),
                       ("last_epoch_cycle", "last epoch_valid"),
                       ("last_engine_cycle", "last cycle of an engine run"),
                       ("last_beat_cycle", "last result beat")]:
        value = conditions[name]
        rows.append([name, value, "", "", f"{note}, at {share(value, cycles)} of the run" if value >= 0 else note])
    rows.append(["tail_cycles", cycles - 1 - conditions["last_beat_cycle"], "", "",
                 "cycles after the last result beat"])
    return rows, period_ns, length_ns


def memory_table(srams, consumers, gates, cycles):
    rows = []
    memories = sorted({memory for memory, _ in srams})
    used_keys = set()
    for memory in memories:
        rule = next((text for prefix, text in USED_RULES.items() if memory.startswith(prefix)), None)
        if rule is None:
            fail(f"no rule for the reads of {memory}")
        total = [0, 0, 0, 0, 0]
        for port in (0, 1):
            if (memory, port) not in srams:
                fail(f"{memory} port {port} is missing")
            counts = srams[(memory, port)]
            if counts["cycles"] != cycles:
                fail(f"{memory} port {port}: {counts['cycles']} cycles, the run has {cycles}")
            if counts["unknown"]:
                fail(f"{memory} port {port}: {counts['unknown']} accesses with an unknown select or write pin")
            used = 0
            cut = 0
            if counts["reads"]:
                key = (memory, port)
                if key not in consumers:
                    fail(f"{memory} port {port} has {counts['reads']} reads and no consumer line")
                consumer = consumers[key]
                used_keys.add(key)
                if consumer["reads"] != counts["reads"]:
                    fail(f"{memory} port {port}: {consumer['reads']} reads seen by the consumer check, "
                         f"{counts['reads']} at the macro")
                if consumer["used"] + consumer["pending"] > counts["reads"] or consumer["used"] < 0:
                    fail(f"{memory} port {port}: {consumer['used']} used reads of {counts['reads']}")
                used = consumer["used"]
                cut = consumer["pending"]
            unused = counts["reads"] - used

            # A stopped cycle is one without an edge at the macro's own pin.
            # Where a port gate drives the pin, its edges must be the same.
            stopped = cycles - counts["edges"]
            gate = f"{memory.rsplit('.', 1)[0]}.u_port{port}_gate"
            if gate in gates and gates[gate]["gclk_edges"] != counts["edges"]:
                fail(f"{memory} port {port}: {counts['edges']} clock edges at the macro, "
                     f"{gates[gate]['gclk_edges']} out of {gate}")
            if gate not in gates:
                gate = ""
            row = [used, unused, counts["writes"], counts["deselected"], stopped]
            if sum(row) != cycles:
                fail(f"{memory} port {port}: classes add up to {sum(row)}, the run has {cycles} cycles")
            total = [a + b for a, b in zip(total, row)]
            note = f"{cut} reads cut by the end of the run counted unused" if cut else ""
            rows.append([memory, port] + row + [cycles, share(counts["csb_high"], cycles), counts["csb_toggles"],
                                                gate, rule if counts["reads"] else "", note])
        rows.append([memory, "both"] + total + [2 * cycles, "", "", "", "", ""])
    extra = set(consumers) - used_keys
    if extra:
        fail(f"consumer lines for ports without reads: {sorted(extra)}")
    return rows


def gate_table(gates, rtl_gates, modules, top, cycles, length_ns):
    rows = []
    seen = set()
    for gate in sorted(gates):
        counts = gates[gate]
        if counts["cycles"] != cycles:
            fail(f"gate {gate}: {counts['cycles']} cycles, the run has {cycles}")
        if counts["enabled"] != counts["gclk_edges"]:
            fail(f"gate {gate}: enabled in {counts['enabled']} cycles but GCLK rose {counts['gclk_edges']} times")
        parent, _, instance = gate.rpartition(".")
        key = (module_of_path(modules, top, parent), instance)
        if key not in rtl_gates:
            fail(f"gate {gate} is not a clock_gate instance of module {key[0]} in the RTL")
        seen.add(key)
        source = rtl_gates[key]
        registers = "" if source["registers"] is None else source["registers"]
        rows.append([gate, source["module"], counts["enabled"], cycles, share(counts["enabled"], cycles),
                     counts["gclk_edges"], f"{2 * counts['gclk_edges'] / (length_ns * 1e-9):.6g}", registers,
                     source["enable"], source["register_names"], source["defines"], source["note"]])
    missing = set(rtl_gates) - seen
    if missing:
        fail("clock gates of the RTL without a line: " + ", ".join(f"{module}.{instance}"
                                                                    for module, instance in sorted(missing)))
    return rows


def toggle_table(toggles, cycles):
    rows = []
    totals = {}
    for instance in sorted(toggles):
        probe = toggles[instance]
        if sum(probe["cycles"]) != cycles:
            fail(f"toggle probe {instance}: {sum(probe['cycles'])} cycles, the run has {cycles}")
        for group, bits_key in (("inputs", "input_bits"), ("registers", "register_bits")):
            counts = probe[group]
            rows.append([probe["module"], instance, group, probe[bits_key]] + probe["cycles"] + counts
                        + [share(counts[1] + counts[2], sum(counts)), TOGGLE_CLASSES[probe["module"]]])
            key = (probe["module"], group)
            total = totals.setdefault(key, [0, [0, 0, 0], [0, 0, 0], 0])
            total[0] += probe[bits_key]
            total[1] = probe["cycles"]
            total[2] = [a + b for a, b in zip(total[2], counts)]
            total[3] += 1
    for (module, group), (bits, kinds, counts, instances) in sorted(totals.items()):
        if instances > 1:
            rows.append([module, f"all {instances}", group, bits] + kinds + counts
                        + [share(counts[1] + counts[2], sum(counts)), TOGGLE_CLASSES[module]])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("printout", help="log of the workload run with the monitor")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, for the registers behind each gate")
    parser.add_argument("--define", nargs="*", default=[], help="the revision's defines (RTL_DEFINES)")
    parser.add_argument("--top", default="atwater_bf", help="the module under the bench's dut")
    parser.add_argument("--out", required=True, help="folder for the CSV tables")
    arguments = parser.parse_args()

    try:
        conditions, srams, consumers, gates, toggles = read_printout(arguments.printout)
        modules = read_modules(arguments.rtl, set(arguments.define))
        if arguments.top not in modules:
            fail(f"no module {arguments.top} in {arguments.rtl}")
        rtl_gates = gates_in_rtl(modules)
        condition_rows, period_ns, length_ns = conditions_table(conditions)
        cycles = conditions["cycles"]
        memory_rows = memory_table(srams, consumers, gates, cycles)
        gate_rows = gate_table(gates, rtl_gates, modules, arguments.top, cycles, length_ns)
        toggle_rows = toggle_table(toggles, cycles)
    except (TableError, OSError) as error:
        print(f"activity_tables: {error}", file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    write_csv(os.path.join(arguments.out, "conditions.csv"),
              ["item", "value", "per_epoch", "sustained_per_epoch", "definition"], condition_rows)
    write_csv(os.path.join(arguments.out, "memories.csv"),
              ["memory", "port", "read_used", "read_unused", "write", "deselected", "clock_stopped", "cycles",
               "csb_high_share", "csb_toggles", "port_gate", "used_read", "note"], memory_rows)
    write_csv(os.path.join(arguments.out, "clock_gates.csv"),
              ["gate", "module", "enabled_cycles", "cycles", "enable_duty", "gclk_rises", "gclk_toggles_per_s",
               "registers_behind", "enable", "register_names", "defines", "note"], gate_rows)
    write_csv(os.path.join(arguments.out, "idle_toggles.csv"),
              ["module", "instance", "group", "bits", "cycles_used", "cycles_idle_active", "cycles_idle_inactive",
               "toggles_used", "toggles_idle_active", "toggles_idle_inactive", "idle_share", "classes"], toggle_rows)
    print(f"{cycles} cycles of {period_ns:.4f} ns, tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
