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
    # The spare flip-flops of the fabric are scan cells with every pin tied,
    # and belong to no chain. A chain that ran through one would end there.
    registers = {name for name, (cell, pins) in instances.items()
                 if "SCD" in pins and "CLK" in pins and not name.startswith("spare_")}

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
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    chains, registers = trace(instances)

    # REPORT
    chained = [name for members, _ in chains for name in members]
    spares = [name for name, (cell, pins) in instances.items() if "SCD" in pins and name.startswith("spare_")]
    print(f"spare flip-flops outside the chains {len(spares)}")
    lengths = [len(members) for members, _ in chains]
    print(f"scan registers {len(registers)}, in chains {len(chained)}, distinct {len(set(chained))}")
    for chain, (members, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(members)} registers{', inverting' if inverted else ''}")
    print(f"chain lengths {min(lengths)} to {max(lengths)}")
    failures = 0
    if len(set(chained)) != len(registers) or len(chained) != len(registers):
        print("FAIL  not every scan register is in exactly one chain")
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
