#!/usr/bin/env python3
import argparse
import csv
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PDK = Path("/opt/pdk/sky130A")
MACRO_DIR = PDK / "libs.ref/sky130_sram_macros"
MODELS = PDK / "libs.tech/combined/sky130.lib.spice"

VDD = 1.8
PERIOD = 12.218  # ns, 81.84 MHz
CLOCK_SLEW = 0.10  # ns, 10-90 %
INPUT_SLEW = 0.20
OUTPUT_LOAD = 0.010  # pF on every dout pin
WARM_CYCLES = 2
# Four measured cycles, so that a toggling state (A to B, then B to A) is
# judged on two whole pairs of windows, whose two halves differ by design.
MEASURED_CYCLES = 4
AGREEMENT = 0.05
AGREEMENT_FLOOR = 0.02  # pJ, for the leakage windows

BITCELL = "sky130_fd_bd_sram__openram_dp_cell"

# With --without-bank the decks read a run-time copy of the netlist whose
# bank (the bit cells, decoders, word-line drivers and column circuits) is
# empty but for resistors that hold each replica bit line high, as it stands
# between accesses, and the read data low. ngspice did not finish reading the whole macro
# (144,000 devices in the 32x256) in 30 minutes, nor a copy without the bit
# cells alone (7,000 devices) in 19 minutes at 7 GB; the copy without the
# bank keeps the control logic and the input flip-flops (about 1,500
# devices). Only the deselected states are measured then. With the inputs
# held, no input of the bank moves (the enables are checked), so the held
# state is whole apart from the bank's leakage, which the still state has
# too. With toggling inputs the bank's decoders and write drivers would see
# the flip-flops' outputs move, so that state is a lower bound.
BANK = "bank"
HOLD_HIGH = ("rbl_bl_0_0", "rbl_bl_1_1")
# With --with-decoders as well, the bank keeps its row and column decoders
# and word-line drivers (about 5,500 devices in all) and loses only these,
# so that a toggling deselected state counts the decoders too.
DROPPED_WITH_DECODERS = ("replica_bitcell_array", "port_data", "port_data_0")
DESELECTED_STATES = ("deselected_toggling", "deselected", "clock_still")

MACROS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": {"address_bits": 9, "ports": [0]},
    "sky130_sram_1kbyte_1rw1r_32x256_8": {"address_bits": 8, "ports": [0, 1]},
}

WORD_A, WORD_B = 0x0F0F0F0F, 0xF0F0F0F0


def fail(message):
    raise SystemExit(f"sram_spice_energy: {message}")


def node(pin):
    return pin.replace("[", "_").replace("]", "").lower()


# NETLIST
def read_netlist(path):
    subckts = {}
    name = None
    text = path.read_text().replace("\n+", " ")
    for line in text.splitlines():
        words = line.split()
        if name and line.startswith(("* POWER", "* GROUND")):
            subckts[name]["supplies"].append(line.split(":")[1].strip())
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1].lower()
            subckts[name] = {"ports": words[2:], "instances": [], "supplies": []}
        elif keyword == ".ends":
            name = None
        elif name and keyword.startswith("x"):
            connections = [word for word in words[1:] if "=" not in word]
            subckts[name]["instances"].append((keyword, connections[-1].lower()))
    return subckts


def bitcell_paths(subckts, top, prefix):
    paths = []
    for instance, master in subckts[top]["instances"]:
        path = f"{prefix}.{instance}"
        if master == BITCELL:
            paths.append(path)
        elif master in subckts:
            paths.extend(bitcell_paths(subckts, master, path))
    return paths


# LIBERTY
def read_liberty(path, port):
    text = path.read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w)W"', text).group(1)
    leakage = float(re.search(r"\bcell_leakage_power\s*:\s*([0-9.eE+-]+)", text).group(1))
    leakage_uw = leakage * {"m": 1e3, "u": 1.0, "n": 1e-3}[unit]
    block = text[text.index(f"pin(clk{port})"):]
    block = block[:block.index("timing()")]
    groups = []
    for match in re.finditer(r'when\s*:\s*"([^"]*)".*?rise_power.*?values\("([^"]*)"\)'
                             r'.*?fall_power.*?values\("([^"]*)"\)', block, re.S):
        groups.append((match.group(1), float(match.group(2)), float(match.group(3))))
    capacitance = float(re.search(r"capacitance\s*:\s*([0-9.eE+-]+)", block).group(1))
    return {"leakage_uw": leakage_uw, "groups": groups, "clock_pf": capacitance}


def liberty_energy(liberty, port, state):
    if not state["clocked"]:
        return liberty["leakage_uw"] * PERIOD * 1e-3
    values = {f"csb{port}": state["csb"], f"web{port}": state.get("web", 1)}
    for when, rise, fall in liberty["groups"]:
        condition = re.sub(r"!\s*(\w+)", r"(not \1)", when).replace("&", " and ")
        if eval(condition, {}, dict(values)):
            return rise + fall + liberty["leakage_uw"] * PERIOD * 1e-3
    fail(f"no internal_power group of clk{port} matches {values}")


# STIMULUS
# Each state is a run of cycles on the measured port. The other port is
# clocked once, deselected, and then held still.
# --state narrows the states measured (the enable check's bad case measures
# a read without the bank, which it must refuse).
ONLY_STATES = None


def states(port, without_bank=False):
    every = all_states(port)
    if ONLY_STATES:
        return [(name, state) for name, state in every if name in ONLY_STATES]
    if without_bank:
        return [(name, state) for name, state in every if name in DESELECTED_STATES]
    return every


def all_states(port):
    toggling = {"csb": 1, "toggle": True, "clocked": True}
    held = {"csb": 1, "toggle": False, "clocked": True}
    still = {"csb": 1, "toggle": False, "clocked": False}
    if port == 0:
        return [
            ("write", {"csb": 0, "web": 0, "toggle": True, "clocked": True}),
            ("read", {"csb": 0, "web": 1, "toggle": True, "clocked": True}),
            ("deselected_toggling", toggling),
            ("deselected", held),
            ("clock_still", still),
        ]
    return [
        ("read", {"csb": 0, "toggle": True, "clocked": True}),
        ("deselected_toggling", toggling),
        ("deselected", held),
        ("clock_still", still),
    ]


def schedule(port, address_bits, without_bank=False):
    address_a = int("01" * 5, 2) & ((1 << address_bits) - 1)
    address_b = ~address_a & ((1 << address_bits) - 1)
    idle = {"clk0": True, "clk1": True, "csb0": 1, "csb1": 1, "web0": 1,
            "addr0": address_a, "addr1": address_a, "din0": WORD_A}
    cycles = [dict(idle, state=None)]
    current = dict(idle, clk0=False, clk1=False)

    # Port 1 reads the two words, so port 0 writes them first.
    if port == 1:
        for address, word in ((address_a, WORD_A), (address_b, WORD_B)):
            cycles.append(dict(current, clk0=True, csb0=0, web0=0, addr0=address,
                               din0=word, state=None))
        cycles.append(dict(current, clk0=True, state=None))

    for name, state in states(port, without_bank):
        # One more cycle of the state follows the measured ones: each window
        # holds the inputs' change for the next cycle, which must be alike.
        for index in range(WARM_CYCLES + MEASURED_CYCLES + 1):
            cycle = dict(current, state=name,
                         measured=WARM_CYCLES <= index < WARM_CYCLES + MEASURED_CYCLES)
            cycle[f"clk{port}"] = state["clocked"]
            cycle[f"csb{port}"] = state["csb"]
            if port == 0:
                cycle["web0"] = state.get("web", 1)
            if state["toggle"]:
                second = index % 2
                cycle[f"addr{port}"] = address_b if second else address_a
                if port == 0 and name != "read":
                    cycle["din0"] = WORD_B if second else WORD_A
                cycle["expect"] = WORD_B if second else WORD_A
            cycles.append(cycle)
            current = {key: value for key, value in cycle.items()
                       if key not in ("state", "measured", "expect")}
            current["clk0"] = current["clk1"] = False
    return cycles


def rising_edge(index):
    return PERIOD / 2 + index * PERIOD


def pin_values(cycles, pin):
    bus = re.fullmatch(r"(addr\d|din\d|wmask\d)\[(\d+)\]", pin)
    values = []
    for cycle in cycles:
        if bus:
            word = 0xF if pin.startswith("wmask") else cycle[bus.group(1)]
            values.append((word >> int(bus.group(2))) & 1)
        else:
            values.append(cycle[pin])
    return values


def data_source(name, values):
    if len(set(values)) == 1:
        return f"V{name} {name} 0 {values[0] * VDD:g}"
    ramp = INPUT_SLEW / 0.8
    points = [(0.0, values[0])]
    for index in range(1, len(values)):
        if values[index] != values[index - 1]:
            change = rising_edge(index) - PERIOD / 2
            points += [(change, values[index - 1]), (change + ramp, values[index])]
    text = " ".join(f"{t:.4f}n {level * VDD:g}" for t, level in points)
    return f"V{name} {name} 0 PWL({text})"


def clock_source(name, enables):
    ramp = CLOCK_SLEW / 0.8
    points = [(0.0, 0)]
    for index, enabled in enumerate(enables):
        if enabled:
            rise = rising_edge(index)
            fall = rise + PERIOD / 2
            points += [(rise, 0), (rise + ramp, 1), (fall, 1), (fall + ramp, 0)]
    text = " ".join(f"{t:.4f}n {level * VDD:g}" for t, level in points)
    return f"V{name} {name} 0 PWL({text})"


# DECK
def without_bank_copy(source, target, with_decoders=False):
    # The bank's subcircuit keeps its ports and loses its body, or with
    # decoders only the instances of DROPPED_WITH_DECODERS.
    lines = source.read_text().replace("\n+", " ").splitlines()
    kept = []
    inside = False
    emptied = False
    dropped = set()
    for line in lines:
        words = line.split()
        keyword = words[0].lower() if words else ""
        if keyword == ".subckt" and words[1].lower() == BANK:
            kept.append(line)
            ports = [word.lower() for word in words[2:]]
            if "vdd" not in ports or "gnd" not in ports or not all(net in ports for net in HOLD_HIGH):
                fail(f"the {BANK} subcircuit of {source} lacks vdd, gnd or a replica bit line")
            kept += [f"R{net} {net} vdd 10k" for net in HOLD_HIGH]
            # The read data would float with nothing to drive it.
            kept += [f"R{net} {net} gnd 1meg" for net in ports if net.startswith("dout")]
            inside = emptied = True
            continue
        if inside:
            if keyword == ".ends":
                kept.append(line)
                inside = False
            elif with_decoders and not keyword.startswith("x"):
                kept.append(line)
            elif with_decoders:
                master = [word for word in words[1:] if "=" not in word][-1].lower()
                if master in DROPPED_WITH_DECODERS:
                    dropped.add(master)
                else:
                    kept.append(line)
            continue
        kept.append(line)
    if not emptied:
        fail(f"no subcircuit {BANK} in {source}")
    if with_decoders and dropped != set(DROPPED_WITH_DECODERS):
        fail(f"the {BANK} subcircuit of {source} lacks {set(DROPPED_WITH_DECODERS) - dropped}")
    what = (f"{', '.join(DROPPED_WITH_DECODERS)} taken out of {BANK}" if with_decoders
            else f"{BANK} emptied")
    target.write_text("* generated by sram_spice_energy.py --without-bank from the kit's "
                      f"{source.name}; {what}\n" + "\n".join(kept) + "\n")
    return target


def write_deck(folder, macro, port, address_bits, threads, without_bank=False,
               with_decoders=False):
    netlist_path = MACRO_DIR / "spice" / f"{macro}.spice"
    subckts = read_netlist(netlist_path)
    if without_bank:
        netlist_path = without_bank_copy(netlist_path, folder / f"{macro}_without_bank.spice",
                                         with_decoders)
    top = subckts[macro.lower()]
    inputs = [pin for pin in top["ports"]
              if re.match(r"(din|addr|wmask)\d\[|csb\d$|web\d$|clk\d$", pin)]
    outputs = [pin for pin in top["ports"] if pin.startswith("dout")]
    supplies = top["supplies"]
    if not supplies:
        fail(f"{macro} names no supply pins")

    cycles = schedule(port, address_bits, without_bank)
    stop = rising_edge(len(cycles)) + PERIOD / 4

    lines = [
        f"* {macro} port {port}, supply energy per cycle (generated by sram_spice_energy.py)",
        f".lib {MODELS} tt",
        f".include {netlist_path}",
        ".temp 25",
        ".option klu reltol=2e-3 abstol=1e-12 vntol=1e-6 chgtol=1e-16",
        "",
        f"Xsram {' '.join(node(pin) for pin in top['ports'])} {macro}",
    ]
    for pin in supplies:
        level = 0 if pin.lower().startswith(("vss", "gnd")) else VDD
        lines.append(f"V{node(pin)} {node(pin)} 0 {level}")
    for pin in outputs:
        lines.append(f"C{node(pin)} {node(pin)} 0 {OUTPUT_LOAD}p")
    for pin in inputs:
        if pin.startswith("clk"):
            lines.append(clock_source(node(pin), pin_values(cycles, pin)))
        else:
            lines.append(data_source(node(pin), pin_values(cycles, pin)))

    # Bit cells start from a seeded random pattern. Without it the operating
    # point can leave them balanced at mid-rail, where they draw crowbar current.
    pattern = random.Random(1)
    for path in [] if without_bank else bitcell_paths(subckts, macro.lower(), "xsram"):
        one = pattern.random() < 0.5
        lines.append(f".ic v({path}.q)={VDD if one else 0} v({path}.q_bar)={0 if one else VDD}")

    saved = [f"v{node(pin)}#branch" for pin in supplies]
    saved += [f"vclk{port}#branch", f"clk{port}"]
    saved += [node(pin) for pin in outputs if pin.startswith(f"dout{port}")]
    if without_bank:
        saved += control_nets(port)
    data_file = folder / f"{macro}_port{port}.dat"
    lines += [
        "",
        f".tran 0.05n {stop:.4f}n",
        ".control",
        f"save {' '.join(saved)}",
        "run",
        f"wrdata {data_file} {' '.join(saved)}",
        ".endc",
        ".end",
    ]
    deck = folder / f"{macro}_port{port}.sp"
    deck.write_text("\n".join(lines) + "\n")
    return {"deck": deck, "data": data_file, "cycles": cycles, "saved": saved,
            "supplies": supplies, "threads": threads, "port": port, "macro": macro,
            "without_bank": without_bank}


# The enables that the control logic sends into the bank. In a deselected
# state none of them may move, or the emptied bank would have drawn energy.
def control_nets(port):
    names = ["s_en", "p_en_bar", "wl_en"] + (["w_en"] if port == 0 else [])
    return [f"xsram.{name}{port}" for name in names]


def control_toggles(job):
    time_points, columns = read_data(job["data"], job["saved"])
    counts = {}
    for name, measured, start, stop in measured_spans(job["cycles"]):
        window = [k for k, t in enumerate(time_points) if start <= t <= stop]
        total = 0
        for net in control_nets(job["port"]):
            levels = [columns[net][k] > VDD / 2 for k in window]
            total += sum(1 for a, b in zip(levels, levels[1:]) if a != b)
        counts[name] = total
    return counts


def run_deck(job):
    folder = job["deck"].parent / job["deck"].stem
    folder.mkdir(exist_ok=True)

    # num_threads only takes effect from the init file, before the deck is read.
    (folder / ".spiceinit").write_text(f"set num_threads={job['threads']}\n")
    started = time.monotonic()
    log = job["deck"].with_suffix(".log")
    result = subprocess.run(["ngspice", "-b", "-o", str(log), str(job["deck"])],
                            cwd=folder, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    job["seconds"] = time.monotonic() - started
    if result.returncode != 0 or not job["data"].is_file():
        fail(f"ngspice failed on {job['deck']}, see {log}")
    return job


# ENERGY
# Each state's measured cycles, and the span from a quarter period before the
# first one's rising edge to a quarter period before the edge after the last.
def measured_spans(cycles):
    for name in dict.fromkeys(cycle["state"] for cycle in cycles if cycle["state"]):
        measured = [index for index, cycle in enumerate(cycles)
                    if cycle["state"] == name and cycle.get("measured")]
        yield name, measured, rising_edge(measured[0]) - PERIOD / 4, \
            rising_edge(measured[-1] + 1) - PERIOD / 4


def read_data(path, names):
    columns = {name: [] for name in names}
    time_points = []
    for line in path.read_text().splitlines():
        values = [float(word) for word in line.split()]
        if not values:
            continue
        time_points.append(values[0] * 1e9)
        for index, name in enumerate(names):
            columns[name].append(values[2 * index + 1])
    return time_points, columns


def integrate(time_points, samples, start, stop):
    total = 0.0
    for index in range(1, len(time_points)):
        left, right = max(time_points[index - 1], start), min(time_points[index], stop)
        if right <= left:
            continue
        span = time_points[index] - time_points[index - 1]

        def at(point):
            weight = (point - time_points[index - 1]) / span
            return samples[index - 1] + weight * (samples[index] - samples[index - 1])

        total += 0.5 * (at(left) + at(right)) * (right - left)
    return total


def energies(job, window):
    time_points, columns = read_data(job["data"], job["saved"])
    supply_power = [0.0] * len(time_points)
    for pin in job["supplies"]:
        level = 0 if pin.lower().startswith(("vss", "gnd")) else VDD
        current = columns[f"v{node(pin)}#branch"]
        for index, value in enumerate(current):
            supply_power[index] -= level * value
    clock = columns[f"clk{job['port']}"]
    clock_current = columns[f"vclk{job['port']}#branch"]
    clock_power = [-voltage * current for voltage, current in zip(clock, clock_current)]

    results = []
    cycles = job["cycles"]
    for name, measured, start, stop in measured_spans(cycles):
        count = max(1, round((stop - start) / window))
        per_window = [integrate(time_points, supply_power, start + k * window,
                                start + (k + 1) * window) * 1e3 for k in range(count)]
        clock_pin = integrate(time_points, clock_power, start, stop) * 1e3 / len(measured)
        mean = sum(per_window) / len(per_window)
        judged = per_window
        if any(cycles[index].get("expect") is not None for index in measured) and len(per_window) % 2 == 0:
            judged = [(a + b) / 2 for a, b in zip(per_window[0::2], per_window[1::2])]
        spread = max(judged) - min(judged)
        results.append({"state": name, "windows_pj": per_window, "mean_pj": mean,
                        "spread_pj": spread, "clock_pin_pj": clock_pin,
                        "settled": spread <= max(AGREEMENT * abs(mean), AGREEMENT_FLOOR)})
    return results


def check_reads(job):
    time_points, columns = read_data(job["data"], job["saved"])
    port = job["port"]
    bits = [f"dout{port}_{bit}" for bit in range(32)]
    errors = []
    for index, cycle in enumerate(job["cycles"]):
        if cycle["state"] != "read":
            continue
        sample = rising_edge(index + 1) - 0.2
        position = next(k for k, t in enumerate(time_points) if t >= sample)
        word = sum((columns[bit][position] > VDD / 2) << number for number, bit in enumerate(bits))
        if word != cycle["expect"]:
            errors.append(f"cycle {index} read 0x{word:08x} from address {cycle[f'addr{port}']},"
                          f" expected 0x{cycle['expect']:08x}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path("build/sram_spice"))
    parser.add_argument("--macro", action="append", choices=sorted(MACROS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window", type=float, default=PERIOD,
                        help="integration window in ns (one clock period unless testing)")
    parser.add_argument("--reuse", action="store_true",
                        help="take the waveforms of an earlier run")
    parser.add_argument("--decks-only", action="store_true")
    parser.add_argument("--without-bank", action="store_true",
                        help="empty the bank and measure the deselected states alone")
    parser.add_argument("--with-decoders", action="store_true",
                        help="with --without-bank, keep the bank's decoders and word-line drivers")
    parser.add_argument("--state", action="append",
                        help="measure only this state (repeatable)")
    args = parser.parse_args()
    global ONLY_STATES
    ONLY_STATES = args.state
    if args.with_decoders and not args.without_bank:
        fail("--with-decoders goes with --without-bank")
    args.out.mkdir(parents=True, exist_ok=True)

    jobs = []
    for macro in args.macro or sorted(MACROS):
        for port in MACROS[macro]["ports"]:
            jobs.append((macro, port))
    threads = max(1, args.threads // len(jobs))
    decks = [write_deck(args.out, macro, port, MACROS[macro]["address_bits"],
                        threads + (1 if index < args.threads % len(jobs) else 0),
                        args.without_bank, args.with_decoders)
             for index, (macro, port) in enumerate(jobs)]

    if args.decks_only:
        return
    if not args.reuse:
        with ThreadPoolExecutor(len(decks)) as pool:
            decks = list(pool.map(run_deck, decks))

    rows = []
    refused = []
    for job in decks:
        macro, port = job["macro"], job["port"]
        liberty = read_liberty(MACRO_DIR / "lib" / f"{macro}_TT_1p8V_25C.lib", port)
        errors = [] if job["without_bank"] else check_reads(job)
        toggles = control_toggles(job) if job["without_bank"] else {}
        refused += [f"{macro} port {port}: {error}" for error in errors]
        seconds = job.get("seconds")
        if seconds is not None:
            print(f"{macro} port {port}: simulated in {seconds / 60:.1f} min")
        for result, state in zip(energies(job, args.window), states(port, job["without_bank"])):
            reference = liberty_energy(liberty, port, state[1])
            windows = " ".join(f"{value:.3f}" for value in result["windows_pj"])
            print(f"  {result['state']:<20} {result['mean_pj']:8.3f} pJ  windows {windows}"
                  f"  clock pin {result['clock_pin_pj']:.4f} pJ  Liberty {reference:.3f} pJ")
            if toggles:
                print(f"  {'':<20} enables into the bank toggled {toggles[result['state']]} times")
                if toggles[result["state"]]:
                    refused.append(f"{macro} port {port} {result['state']}: an enable into the"
                                   " bank moved, so the emptied bank would have drawn energy")
            if not result["settled"]:
                refused.append(f"{macro} port {port} {result['state']}: windows disagree ({windows} pJ)")
            rows.append([macro, port, result["state"], f"{result['mean_pj']:.3f}",
                         f"{reference:.3f}", f"{result['clock_pin_pj']:.4f}",
                         f"{result['spread_pj']:.3f}"])

    if refused:
        for line in refused:
            print(f"sram_spice_energy: {line}", file=sys.stderr)
        fail("measurement refused, no table written")

    table = args.out / ("sram_energy_with_decoders.csv" if args.with_decoders
                        else "sram_energy_without_bank.csv" if args.without_bank
                        else "sram_energy_per_cycle.csv")
    with table.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["macro", "port", "state", "energy_pj_per_cycle", "liberty_pj_per_cycle",
                         "clock_pin_pj_per_cycle", "window_spread_pj"])
        writer.writerows(rows)
    print(f"wrote {table}")


if __name__ == "__main__":
    main()
