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
                                             "clock_stopped", "port_gate"])
    energies = rows(folder, "sram_reconciliation.csv", ["instance", "clock_pin_rate_mhz_per_edge_pj"])
    groups = rows(folder, "register_groups.csv", ["unit", "group", "clock", "bits", "max_change_duty",
                                                  "clock_pin_mw", "under_5_pct", "gated"])
    cells = rows(folder, "clock_cells.csv", ["instance", "cell", "branch", "internal_w", "switching_w"])
    sinks = rows(folder, "clock_sinks.csv", ["instance", "kind", "branch", "driver"])
    gate_costs = rows(folder, "gate_costs.csv", ["gate", "gate_kind", "registers", "cost_mw", "saving_mw", "defines"])
    toggles = rows(folder, "idle_toggles.csv", ["instance", "group", "toggles_used", "toggles_idle_active",
                                                "toggles_idle_inactive"])
    classes = rows(folder, "power_by_class.csv", ["row", "combinational_total_mw"])

    # SRAM PORT CLOCKS
    # Each port pays its clock pin's energy on both edges of every cycle that
    # its clock runs. A gate that runs it only in cycles that select it keeps
    # that share and saves the rest, less the gate's own clock power. A port
    # that already has its gate is listed with what the gate recovered.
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
        gated = row["port_gate"] != ""
        if stopped == cycles and not gated:
            continue
        free_mw = edge_pj[key] * 2 * CLOCK_MHZ * 1e-3
        running_mw = free_mw * (cycles - stopped) / cycles
        running = cycles - stopped
        if gated:
            saving = 0.0
            recovered = free_mw - running_mw
        else:
            saving = running_mw * (1 - selected / running) - gate_mw
            recovered = 0.0
        sram_rows.append((row["memory"], row["port"], running_mw, selected / cycles, saving, free_mw,
                          "yes" if gated else "", recovered))
    if not sram_rows:
        fail("no SRAM port with a running clock")

    # RARELY LOADED REGISTERS
    # A group on a free-running clock whose outputs change in under 5% of the
    # cycles is taken behind one gate of its own. Its clock pins keep the
    # change duty, a lower bound of the load duty, so the saving is an upper
    # bound. The leaf buffers of clk that fed them are scaled by the sinks
    # moved.
    # Groups already behind a gate are left out, so an empty list is a result.
    rare = [row for row in groups if row["clock"] == "clk" and row["under_5_pct"] == "yes" and row["gated"] != "yes"]
    gated_groups = [row for row in groups if row["gated"] == "yes"]
    register_saving = sum(value(row, "clock_pin_mw", row["group"]) * (1 - value(row, "max_change_duty", row["group"]))
                          for row in rare) - gate_mw * len(rare)
    rare_bits = sum(int(row["bits"]) for row in rare)
    free_sinks = [row for row in sinks if row["branch"] == "clk" and row["kind"] in ("register", "macro")]
    leaf_names = {row["driver"].rsplit("/", 1)[0] for row in free_sinks}
    leaves = [row for row in cells if row["branch"] == "clk" and row["instance"] in leaf_names]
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
        writer.writerow(["memory", "port", "clock_pin_mw", "selected_share", "saving_mw", "free_running_mw",
                         "gated", "recovered_mw"])
        for memory, port, running_mw, share, saving, free_mw, gated, recovered in sram_rows:
            writer.writerow([memory, port, f"{running_mw:.4f}", f"{share:.4f}", f"{saving:.4f}", f"{free_mw:.4f}",
                             gated, f"{recovered:.4f}"])

    # APPLIED GATES
    # What the gates already in the netlist recovered, from gate_costs.csv.
    applied = {}
    for row in gate_costs:
        if row["gate"] == "total" or row["saving_mw"] == "":
            continue
        kind = (row["gate_kind"], row["defines"])
        figure = applied.setdefault(kind, [0, 0, 0.0, 0.0])
        figure[0] += 1
        figure[1] += int(row["registers"])
        figure[2] += value(row, "cost_mw", row["gate"])
        figure[3] += value(row, "saving_mw", row["gate"])

    gated_ports = [row for row in sram_rows if row[6]]
    open_ports = [row for row in sram_rows if not row[6]]
    with (folder / "candidates.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["candidate", "saving_mw", "basis"])
        writer.writerow(["SRAM port clocks gated by their selects", f"{sum(row[4] for row in open_ports):.3f}",
                         f"{len(open_ports)} ports left, Liberty energy on both edges, "
                         f"{gate_mw * 1e3:.2f} uW a gate"])
        if gated_ports:
            writer.writerow(["applied: SRAM port gates, Liberty power recovered",
                             f"{sum(row[7] for row in gated_ports):.3f}",
                             f"{len(gated_ports)} ports gated, against the same pins free-running"])
        for (kind, defines), (count, registers, cost, saving) in sorted(applied.items()):
            where = f"under {defines}" if defines else "in every revision"
            writer.writerow([f"applied: {kind} gates {where}, net saving", f"{saving:.3f}",
                             f"{count} gates, {registers} registers, {cost:.3f} mW of gates, enables, buffers "
                             f"and pins, estimated against the same sinks free-running"])
        writer.writerow(["rarely changing registers left on clk, if gated, clock pins",
                         f"{register_saving:.3f}",
                         f"{len(rare)} groups, {rare_bits} bits left ({len(gated_groups)} groups already gated), "
                         f"upper bound from the change duty"])
        writer.writerow(["the same, clk leaf buffers no longer driving them", f"{tree_saving:.3f}",
                         f"{leaf_mw:.3f} mW of leaf buffers scaled by {rare_bits} of {len(free_sinks)} sinks"])
        idle_total = sum(row[5] for row in idle_estimates)
        writer.writerow(["operand isolation of the named datapaths", f"{idle_total:.3f}",
                         "idle share of input toggles times the toggle share of the unit's combinational power"])
    print(f"candidates written to {folder}")


if __name__ == "__main__":
    main()
