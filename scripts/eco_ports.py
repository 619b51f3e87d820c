#!/usr/bin/env python3
"""Writes the ports of base stepping 1's patch onto the base revision's routed netlist."""

import argparse
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
SEQUENCER = "\\u_rls_engine.u_sequencer."


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[match.group(2).strip()] = (match.group(1), pins)
    drivers = {}
    loads = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the base revision")
    args = parser.parse_args()
    cells, drivers, loads = read_netlist(args.netlist)

    def net(name):
        if name not in drivers:
            sys.exit("no driver of %s in %s" % (name, args.netlist))
        return name

    def register_input(register):
        cell, _ = drivers[net(register)]
        return cells[cell][1]["D"]

    def output_of(cell):
        outputs = [value for key, value in cells[cell][1].items() if key in OUTPUT_PINS]
        return outputs[0] if outputs else None

    # Logic loads of a register's output: not the next register of its scan
    # chain, and not the gate that holds the register's own value. Where an
    # inverter of the repair also feeds that gate, its other loads are taken
    # one by one, as loads of the inverted signal.
    def logic_loads(register):
        hold = register_input(register)
        pins = []
        inverted = []
        inverted_net = None
        for cell, pin in loads.get(net(register), []):
            if pin == "SCD" or output_of(cell) == hold:
                continue
            master = cells[cell][0]
            below = loads.get(output_of(cell), []) if re.search(r"__(inv|buf)_", master) else []
            if any(output_of(load) == hold for load, _ in below):
                if "__inv_" not in master:
                    sys.exit("a buffer of %s feeds its hold gate" % register)
                inverted += ["%s/%s" % load for load in below if output_of(load[0]) != hold]
                inverted_net = output_of(cell)
                continue
            pins.append("%s/%s" % (cell, pin))
        return pins, inverted, inverted_net

    def all_loads(name):
        return ["%s/%s" % load for load in loads.get(net(name), [])]

    rows = []

    def source(port, name):
        rows.append((port, "input", net(name), ""))

    def sink(port, name, pins):
        if not pins:
            sys.exit("no pin to move for %s" % port)
        rows.append((port, "output", name, " ".join(pins)))

    # INPUTS
    for port in ["busy", "running", "proceed", "use_reset", "tap_requests[3]", "state_requests[2]",
                 "tap_captures[3]", "state_captures[2]", "covariance_requests[4]"]:
        source(port.replace("[", "_").replace("]", ""), SEQUENCER + port)
    for bit in range(5):
        source("channel[%d]" % bit, SEQUENCER + "channel[%d]" % bit)
    for bit in range(3):
        source("covariance_valid_pipe[%d]" % bit, SEQUENCER + "covariance_valid_pipe[%d]" % bit)

    # The inverted steer_taken is the net that the sequencer's taken term
    # drives into the steering unit's vector register and request accept.
    taken = drivers[register_input("\\u_steering.vector_valid")][0]
    taken_inverted = None
    for value in cells[taken][1].values():
        if value in drivers and cells[drivers[value][0]][0].endswith("nand2_1"):
            gate = cells[drivers[value][0]][1]
            if gate.get("B") == "\\u_steering.vector_valid":
                taken_inverted = gate["A"]
    if taken_inverted is None:
        sys.exit("the inverted steer_taken net was not found")
    source("steer_taken_n", taken_inverted)

    for bit in range(6):
        source("queue_count[%d]" % bit, "\\u_rls_engine.u_epoch_queue.count[%d]" % bit)
    source("close_valid", "\\u_correlator.close_valid")
    for bit in range(5):
        source("close_channel[%d]" % bit, "\\u_correlator.close_channel[%d]" % bit)
    source("epoch_valid", "\\u_tap_access.epoch_valid")
    for bit in range(5):
        source("epoch_channel[%d]" % bit, "\\u_tap_access.epoch_channel[%d]" % bit)
    source("steer_valid", "\\u_steering.vector_valid")
    source("epoch_valid_next", register_input("\\u_tap_access.epoch_valid"))
    source("command_state_request", "\\u_command_input.state_request")
    for bit in range(3):
        source("command_count[%d]" % bit, "\\u_command_input.queue_count[%d]" % bit)
    source("covariance_strobe", "\\u_command_input.covariance_strobe")
    for bit in range(5):
        source("strobe_channel[%d]" % bit, "\\u_command_input.strobe_channel[%d]" % bit)

    # OUTPUTS
    # Only the program start reads proceed as true: the gate that also
    # takes checked and the loads. The restart drop and the hold of proceed
    # keep the register's own output.
    start = [load for load in all_loads(SEQUENCER + "proceed") if cells[load.split("/")[0]][0].endswith("nand3_1")]
    sink("start_proceed", SEQUENCER + "proceed", start)
    # The restart drop reads proceed as false; a marked run ends there too.
    drop = [load for load in all_loads(SEQUENCER + "proceed") if cells[load.split("/")[0]][0].endswith("nor3_1")]
    sink("drop_proceed", SEQUENCER + "proceed", drop)
    sink("steer_taken_n_guarded", taken_inverted, all_loads(taken_inverted))
    sink("queue_epoch_valid", "\\u_tap_access.epoch_valid",
         [load for load in all_loads("\\u_tap_access.epoch_valid") if not load.endswith("/SCD")])
    for bit in range(5):
        pins, inverted, inverted_net = logic_loads("\\u_tap_access.epoch_channel[%d]" % bit)
        sink("queue_epoch_channel[%d]" % bit, "\\u_tap_access.epoch_channel[%d]" % bit, pins)
        if inverted:
            sink("queue_epoch_channel_%d_n" % bit, inverted_net, inverted)
    sink("mark_covariance_strobe", "\\u_command_input.covariance_strobe",
         [load for load in all_loads("\\u_command_input.covariance_strobe") if not load.endswith("/SCD")])
    for bit in range(5):
        pins, inverted, _ = logic_loads("\\u_command_input.strobe_channel[%d]" % bit)
        if inverted:
            sys.exit("an inverter of strobe_channel[%d] feeds its hold gate" % bit)
        sink("mark_strobe_channel[%d]" % bit, "\\u_command_input.strobe_channel[%d]" % bit, pins)

    out = csv.writer(sys.stdout, lineterminator="\n")
    sys.stdout.write("# Generated by scripts/eco_ports.py from the base revision's routed netlist; do not edit.\n")
    out.writerow(["port", "direction", "net", "pins"])
    for row in rows:
        out.writerow(row)


if __name__ == "__main__":
    main()
