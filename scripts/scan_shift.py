#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
# Cells with one input (A) and one output that a scan link may pass through.
LINK_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|inv|clkinv|bufinv)\w*$")
INVERTING = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv)")
SYNCHRONIZERS = [
    "u_core_reset.u_sync.stage1",
    "u_core_reset.u_sync.stage2",
    "u_apb_reset.u_sync.stage1",
    "u_apb_reset.u_sync.stage2",
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+|[\w\[\]]+))?\s*\)")


def read_netlist(path):
    """Returns {instance: (cell, {pin: net})} for every single-bit connection."""
    with open(path) as file:
        text = file.read()
    start = text.find(");", text.find("module "))
    instances = {}
    for statement in text[start + 2:].split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            raise SystemExit(f"unexpected assign in the netlist: {statement[:80]}")
        if not statement or statement.startswith(("wire", "input", "output", "endmodule")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"unparsed netlist statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net}
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances


def trace(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    # Spare flip-flops are traced like the others. A spare with its pins
    # still tied is never reached, and one that a stepping stitched in is
    # then held to the stepping's assignment.
    registers = {name for name, (cell, pins) in instances.items() if "SCD" in pins and "CLK" in pins}

    def successor(net):
        """The next SCD or scan_out behind net, through link cells, with its inversion."""
        found = []
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port.group(1)), inverted))
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if pin == "SCD" and name in registers:
                    found.append(("register", name, inverted))
                elif pin == "A" and LINK_CELL.match(cell):
                    output = pins.get("X", pins.get("Y"))
                    if output:
                        pending.append((output, inverted ^ bool(INVERTING.match(cell))))
        if len(found) != 1:
            raise SystemExit(f"scan link from {net} reaches {len(found)} ends: {found[:4]}")
        return found[0]

    chains = []
    for chain in range(CHAIN_COUNT):
        members = []
        inverted = 0
        kind, item, flip = successor(f"scan_in[{chain}]")
        while kind == "register":
            inverted ^= flip
            members.append(item)
            if len(members) > len(registers):
                raise SystemExit(f"chain {chain} loops")
            kind, item, flip = successor(instances[item][1]["Q"])
        if item != chain:
            raise SystemExit(f"chain {chain} ends at scan_out[{item}]")
        chains.append((members, inverted ^ flip))
    return chains, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lengths", required=True, help="hex file of chain lengths and inversions for the bench")
    parser.add_argument("--chains", required=True, help="text file of every chain's registers")
    parser.add_argument("--offset", default="", help="CHAIN:DELTA added to one expected length")
    parser.add_argument("--assignment", help="spares of a metal-only stepping, whose flip-flops may join chains")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    chains, traced = trace(instances)
    stitched = set()
    if arguments.assignment:
        with open(arguments.assignment) as file:
            for line in file:
                fields = line.strip().split(",")
                if len(fields) > 6 and fields[0].startswith("spare_") and "SCD=" in fields[6]:
                    stitched.add(fields[0])

    # REPORT
    chained = [name for members, _ in chains for name in members]
    spares = {name for name in traced if name.startswith("spare_")}
    chained_spares = [(chain, name) for chain, (members, _) in enumerate(chains)
                      for name in members if name.startswith("spare_")]
    registers = (traced - spares) | {name for _, name in chained_spares}
    print(f"spare flip-flops outside the chains {len(spares) - len(chained_spares)}")
    if arguments.assignment:
        print(f"spare flip-flops in the chains {len(chained_spares)}")
        for chain, name in chained_spares:
            print(f"{name} is register {chains[chain][0].index(name)} of chain {chain}")
    lengths = [len(members) for members, _ in chains]
    print(f"scan registers {len(registers)}, in chains {len(chained)}, distinct {len(set(chained))}")
    for chain, (members, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(members)} registers{', inverting' if inverted else ''}")
    print(f"chain lengths {min(lengths)} to {max(lengths)}")
    failures = 0
    if set(chained) != registers or len(chained) != len(registers):
        print("FAIL  not every scan register is in exactly one chain")
        failures += 1
    for chain, name in chained_spares:
        if name not in stitched:
            print(f"FAIL  spare flip-flop {name} is in chain {chain}, but no assignment puts it there")
            failures += 1
    for name in sorted(stitched - {name for _, name in chained_spares}):
        print(f"FAIL  spare flip-flop {name} has its scan input assigned, but is in no chain")
        failures += 1
    for stage in SYNCHRONIZERS:
        hits = [(chain, members.index(name)) for chain, (members, _) in enumerate(chains)
                for name in members if name.startswith(stage)]
        if len(hits) != 1:
            print(f"FAIL  reset synchronizer register {stage} found {len(hits)} times in the chains")
            failures += 1
        else:
            print(f"{stage} is register {hits[0][1]} of chain {hits[0][0]}")

    # BENCH INPUT
    expected = list(lengths)
    if arguments.offset:
        chain, delta = (int(value) for value in arguments.offset.split(":"))
        expected[chain] += delta
        print(f"expected length of chain {chain} moved by {delta} to {expected[chain]}")
    with open(arguments.lengths, "w") as file:
        for length, (_, inverted) in zip(expected, chains):
            file.write(f"{length:05x} {int(inverted)}\n")
    with open(arguments.chains, "w") as file:
        for chain, (members, _) in enumerate(chains):
            for name in members:
                file.write(f"{chain} {name}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
