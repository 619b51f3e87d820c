#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CLOCK_MHZ = 1000.0 / 12.218
RARE_DUTY = 0.05


def fail(message):
    sys.exit(f"candidate_savings: {message}")


def rows(folder, name, columns):
    path = folder / name
    if not path.is_file():
        fail(f"missing table {path}")
    with path.open(newline="") as handle:
        table = list(csv.DictReader(handle))
    if not table:
        fail(f"{name} has no rows")
    missing = [column for column in columns if column not in table[0]]
    if missing:
        fail(f"{name} lacks column {missing[0]}")
    return table


def value(row, column, where):
    try:
        return float(row[column])
    except (TypeError, ValueError):
        fail(f"{where}: '{row[column]}' in {column} is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", type=Path, help="folder of the power analysis tables")
    arguments = parser.parse_args()
    folder = arguments.tables

    memories = rows(folder, "memories.csv", ["memory", "port", "read_used", "read_unused", "write", "cycles",
                                             "clock_stopped"])
    energies = rows(folder, "sram_reconciliation.csv", ["instance", "clock_pin_rate_mhz_per_edge_pj"])
    groups = rows(folder, "register_groups.csv", ["unit", "group", "clock", "bits", "max_change_duty",
                                                  "clock_pin_mw", "under_5_pct"])
    cells = rows(folder, "clock_cells.csv", ["instance", "cell", "branch", "internal_w", "switching_w"])
    sinks = rows(folder, "clock_sinks.csv", ["instance", "kind", "branch"])
    toggles = rows(folder, "idle_toggles.csv", ["instance", "group", "toggles_used", "toggles_idle_active",
                                                "toggles_idle_inactive"])
    classes = rows(folder, "power_by_class.csv", ["row", "combinational_total_mw"])

    # SRAM PORT CLOCKS
    # Each port pays its clock pin's energy on both edges of every cycle. A
    # gate that runs the port's clock only in cycles that select it keeps
    # that share and saves the rest, less the gate's own clock power.
    gates = [row for row in cells if "sdlclkp" in row["cell"]]
    if not gates:
        fail("no clock gate cell in clock_cells.csv")
    idle_gates = [value(row, "internal_w", row["instance"]) + value(row, "switching_w", row["instance"])
                  for row in gates]
    gate_mw = min(idle_gates) * 1e3

    edge_pj = {}
    for row in energies:
        for pin, rate, energy in re.findall(r"(clk\d) ([\d.]+)/([\d.]+)", row["clock_pin_rate_mhz_per_edge_pj"]):
            edge_pj[(row["instance"], pin[-1])] = float(energy)
    if not edge_pj:
        fail("no clock pin energy read from sram_reconciliation.csv")

    sram_rows = []
    for row in memories:
        if row["port"] not in ("0", "1"):
            continue
        key = (row["memory"], row["port"])
        if key not in edge_pj:
            fail(f"no clock pin energy for {row['memory']} port {row['port']}")
        cycles = value(row, "cycles", row["memory"])
        stopped = value(row, "clock_stopped", row["memory"])
        selected = sum(value(row, column, row["memory"]) for column in ("read_used", "read_unused", "write"))
        if stopped == cycles:
            continue
        running_mw = edge_pj[key] * 2 * CLOCK_MHZ * (cycles - stopped) / cycles * 1e-3
        selected_share = selected / cycles
        saving = running_mw * (1 - selected_share) - gate_mw
        sram_rows.append((row["memory"], row["port"], running_mw, selected_share, saving))
    if not sram_rows:
        fail("no SRAM port with a running clock")

    # RARELY LOADED REGISTERS
    # A group on a free-running clock whose outputs change in under 5% of the
    # cycles is taken behind one gate of its own. Its clock pins keep the
    # change duty, a lower bound of the load duty, so the saving is an upper
    # bound. The leaf buffers of clk that fed them are scaled by the sinks
    # moved.
    rare = [row for row in groups if row["clock"] == "clk" and row["under_5_pct"] == "yes"]
    if not rare:
        fail("no rarely changing register group on clk")
    register_saving = sum(value(row, "clock_pin_mw", row["group"]) * (1 - value(row, "max_change_duty", row["group"]))
                          for row in rare) - gate_mw * len(rare)
    rare_bits = sum(int(row["bits"]) for row in rare)
    free_sinks = [row for row in sinks if row["branch"] == "clk"]
    leaves = [row for row in cells if row["branch"] == "clk" and row["instance"].startswith("clkbuf_leaf")]
    if not free_sinks or not leaves:
        fail("no free-running sinks or leaf buffers of clk")
    leaf_mw = sum(value(row, "internal_w", row["instance"]) + value(row, "switching_w", row["instance"])
                  for row in leaves) * 1e3
    tree_saving = leaf_mw * rare_bits / len(free_sinks) * (1 - RARE_DUTY)

    # IDLE TOGGLING
    # The share of a unit's combinational power taken to be idle is its share
    # of input toggles that fall in cycles whose output is not used.
    combinational = {row["row"]: value(row, "combinational_total_mw", row["row"]) for row in classes
                     if not row["row"].startswith("sign-off")}
    unit_of = {"u_rls_engine": "rls_engine", "u_correlator": "correlator", "u_steering": "steering"}
    idle_rows = []
    for row in toggles:
        if row["group"] != "inputs" or row["instance"].startswith("all"):
            continue
        prefix = row["instance"].split(".")[0]
        if prefix not in unit_of or unit_of[prefix] not in combinational:
            fail(f"no combinational power for the unit of {row['instance']}")
        used = value(row, "toggles_used", row["instance"])
        idle = value(row, "toggles_idle_active", row["instance"]) + value(row, "toggles_idle_inactive", row["instance"])
        idle_rows.append((row["instance"], unit_of[prefix], used, idle))
    if not idle_rows:
        fail("no input toggle rows")
    unit_toggles = {}
    for instance, unit, used, idle in idle_rows:
        unit_toggles[unit] = unit_toggles.get(unit, 0) + used + idle

    idle_estimates = []
    for instance, unit, used, idle in idle_rows:
        total = used + idle
        share = total / unit_toggles[unit] if unit_toggles[unit] else 0.0
        idle_share = idle / total if total else 0.0
        idle_estimates.append((instance, unit, total, idle_share, share, combinational[unit] * share * idle_share))

    with (folder / "idle_power.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "unit", "input_toggles", "idle_share", "unit_combinational_mw",
                         "share_of_unit_toggles", "idle_mw_estimate"])
        for instance, unit, total, idle_share, share, estimate in idle_estimates:
            writer.writerow([instance, unit, int(total), f"{idle_share:.4f}", f"{combinational[unit]:.4f}",
                             f"{share:.4f}", f"{estimate:.4f}"])

    with (folder / "sram_gating.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["memory", "port", "clock_pin_mw", "selected_share", "saving_mw"])
        for memory, port, running_mw, share, saving in sram_rows:
            writer.writerow([memory, port, f"{running_mw:.4f}", f"{share:.4f}", f"{saving:.4f}"])

    with (folder / "candidates.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["candidate", "saving_mw", "basis"])
        writer.writerow(["SRAM port clocks gated by their selects", f"{sum(row[4] for row in sram_rows):.3f}",
                         f"{len(sram_rows)} ports, Liberty energy on both edges, {gate_mw * 1e3:.2f} uW a gate"])
        writer.writerow(["rarely changing registers on clk behind gates, clock pins",
                         f"{register_saving:.3f}",
                         f"{len(rare)} groups, {rare_bits} bits, upper bound from the change duty"])
        writer.writerow(["the same, clk leaf buffers no longer driving them", f"{tree_saving:.3f}",
                         f"{leaf_mw:.3f} mW of leaf buffers scaled by {rare_bits} of {len(free_sinks)} sinks"])
        idle_total = sum(row[5] for row in idle_estimates)
        writer.writerow(["operand isolation of the named datapaths", f"{idle_total:.3f}",
                         "idle share of input toggles times the toggle share of the unit's combinational power"])
    print(f"candidates written to {folder}")


if __name__ == "__main__":
    main()
