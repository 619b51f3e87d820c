#!/usr/bin/env python3
"""What stopping the SRAM port clocks saves in the macros themselves.

Sign-off's power check charges every clock edge of a macro what the kit's
Liberty gives it, selected or not. sram_spice_energy.py --without-bank
measures a deselected edge of the kit's SPICE netlist with the bank left out
(sram_energy_without_bank.csv). This script applies those energies to the
cycles in which release 1.4's port gates stop a port's clock on the workload
and release 1.3's clock ran (column clock_stopped of memories.csv in the
folders of make power-analysis for both), beside what the Liberty figure
makes of the same cycles.

Two measured energies bound each port: a deselected edge with its inputs
held, and one with its address and data toggling. The second leaves out the
bank's column circuits (and, without --with-decoders, its decoders), which
see the toggling flip-flop outputs, so it is a lower bound of a toggling
edge, not an upper bound of the saving. The energies may come from
sram_energy_with_decoders.csv too.
"""
import argparse
import csv
import sys
from pathlib import Path

FREQUENCY_MHZ = 81.84


def fail(message):
    raise SystemExit(f"sram_deselect_saving: {message}")


def read_csv(path):
    if not path.is_file():
        fail(f"no {path}")
    with path.open() as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("analysis", type=Path, help="folder of make power-analysis, gated build")
    parser.add_argument("before", type=Path, help="folder of make power-analysis, build before the gates")
    parser.add_argument("energies", type=Path, help="sram_energy_without_bank.csv")
    parser.add_argument("--out", type=Path, help="CSV to write")
    args = parser.parse_args()

    cells = {row["instance"]: row["cell"] for row in read_csv(args.analysis / "sram_reconciliation.csv")}
    energy = {}
    for row in read_csv(args.energies):
        energy[(row["macro"], int(row["port"]), row["state"])] = (
            float(row["energy_pj_per_cycle"]), float(row["liberty_pj_per_cycle"]))

    def stopped_cycles(folder):
        table = {}
        for row in read_csv(folder / "memories.csv"):
            if row["port"] != "both":
                table[(row["memory"], int(row["port"]))] = (int(row["clock_stopped"]), int(row["cycles"]))
        return table

    after, before = stopped_cycles(args.analysis), stopped_cycles(args.before)
    if set(after) != set(before):
        fail("the two memories.csv list different ports")
    rows = []
    for (memory, port), (stopped_after, cycles) in sorted(after.items()):
        stopped_before, cycles_before = before[(memory, port)]
        if cycles_before != cycles:
            fail(f"{memory} port {port}: the workloads differ in length")
        stopped = stopped_after - stopped_before
        if memory not in cells:
            fail(f"no cell for {memory}")
        if stopped == 0:
            continue  # stopped as often before (a port that is never clocked)
        cell = cells[memory]
        # A stopped clock saves an edge's energy less the leakage, which the
        # still state measures (and the Liberty gives) alone.
        try:
            held, liberty = energy[(cell, port, "deselected")]
            toggling, _ = energy[(cell, port, "deselected_toggling")]
            still, liberty_still = energy[(cell, port, "clock_still")]
        except KeyError:
            fail(f"no measured energy for {cell} port {port}")
        held, toggling, liberty = held - still, toggling - still, liberty - liberty_still
        rate = stopped / cycles * FREQUENCY_MHZ  # stopped edges per microsecond
        rows.append([memory, port, cell, f"{stopped / cycles:.4f}",
                     f"{rate * liberty * 1e-3:.4f}", f"{rate * held * 1e-3:.4f}",
                     f"{rate * toggling * 1e-3:.4f}"])
    if not rows:
        fail("no gated port in memories.csv")

    header = ["memory", "port", "cell", "stopped_share", "liberty_saving_mw",
              "measured_saving_held_mw", "measured_saving_toggling_mw"]
    totals = [sum(float(row[k]) for row in rows) for k in (4, 5, 6)]
    rows.append(["total", "", "", ""] + [f"{value:.4f}" for value in totals])
    writer = csv.writer(args.out.open("w", newline="") if args.out else sys.stdout)
    writer.writerow(header)
    writer.writerows(rows)


if __name__ == "__main__":
    main()
