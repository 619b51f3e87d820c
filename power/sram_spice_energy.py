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
MEASURED_CYCLES = 2
AGREEMENT = 0.05
AGREEMENT_FLOOR = 0.02  # pJ, for the leakage windows

BITCELL = "sky130_fd_bd_sram__openram_dp_cell"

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
def states(port):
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


def schedule(port, address_bits):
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

    for name, state in states(port):
        for index in range(WARM_CYCLES + MEASURED_CYCLES):
            cycle = dict(current, state=name, measured=index >= WARM_CYCLES)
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
def write_deck(folder, macro, port, address_bits, threads):
    netlist_path = MACRO_DIR / "spice" / f"{macro}.spice"
    subckts = read_netlist(netlist_path)
    top = subckts[macro.lower()]
    inputs = [pin for pin in top["ports"]
              if re.match(r"(din|addr|wmask)\d\[|csb\d$|web\d$|clk\d$", pin)]
    outputs = [pin for pin in top["ports"] if pin.startswith("dout")]
    supplies = top["supplies"]
    if not supplies:
        fail(f"{macro} names no supply pins")

    cycles = schedule(port, address_bits)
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
    for path in bitcell_paths(subckts, macro.lower(), "xsram"):
        one = pattern.random() < 0.5
        lines.append(f".ic v({path}.q)={VDD if one else 0} v({path}.q_bar)={0 if one else VDD}")

    saved = [f"v{node(pin)}#branch" for pin in supplies]
    saved += [f"vclk{port}#branch", f"clk{port}"]
    saved += [node(pin) for pin in outputs if pin.startswith(f"dout{port}")]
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
            "supplies": supplies, "threads": threads, "port": port, "macro": macro}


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
    for name in dict.fromkeys(cycle["state"] for cycle in cycles if cycle["state"]):
        measured = [index for index, cycle in enumerate(cycles)
                    if cycle["state"] == name and cycle.get("measured")]
        start = rising_edge(measured[0]) - PERIOD / 4
        stop = rising_edge(measured[-1] + 1) - PERIOD / 4
        count = max(1, round((stop - start) / window))
        per_window = [integrate(time_points, supply_power, start + k * window,
                                start + (k + 1) * window) * 1e3 for k in range(count)]
        clock_pin = integrate(time_points, clock_power, start, stop) * 1e3 / len(measured)
        mean = sum(per_window) / len(per_window)
        spread = max(per_window) - min(per_window)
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
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    jobs = []
    for macro in args.macro or sorted(MACROS):
        for port in MACROS[macro]["ports"]:
            jobs.append((macro, port))
    threads = max(1, args.threads // len(jobs))
    decks = [write_deck(args.out, macro, port, MACROS[macro]["address_bits"],
                        threads + (1 if index < args.threads % len(jobs) else 0))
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
        errors = check_reads(job)
        refused += [f"{macro} port {port}: {error}" for error in errors]
        seconds = job.get("seconds")
        if seconds is not None:
            print(f"{macro} port {port}: simulated in {seconds / 60:.1f} min")
        for result, state in zip(energies(job, args.window), states(port)):
            reference = liberty_energy(liberty, port, state[1])
            windows = " ".join(f"{value:.3f}" for value in result["windows_pj"])
            print(f"  {result['state']:<20} {result['mean_pj']:8.3f} pJ  windows {windows}"
                  f"  clock pin {result['clock_pin_pj']:.4f} pJ  Liberty {reference:.3f} pJ")
            if not result["settled"]:
                refused.append(f"{macro} port {port} {result['state']}: windows disagree ({windows} pJ)")
            rows.append([macro, port, result["state"], f"{result['mean_pj']:.3f}",
                         f"{reference:.3f}", f"{result['clock_pin_pj']:.4f}",
                         f"{result['spread_pj']:.3f}"])

    if refused:
        for line in refused:
            print(f"sram_spice_energy: {line}", file=sys.stderr)
        fail("measurement refused, no table written")

    table = args.out / "sram_energy_per_cycle.csv"
    with table.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["macro", "port", "state", "energy_pj_per_cycle", "liberty_pj_per_cycle",
                         "clock_pin_pj_per_cycle", "window_spread_pj"])
        writer.writerows(rows)
    print(f"wrote {table}")


if __name__ == "__main__":
    main()
