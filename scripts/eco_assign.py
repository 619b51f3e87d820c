#!/usr/bin/env python3
"""Assigns the cells of base stepping 1's patch to spare cells and writes the ECO's tables."""

import argparse
import csv
import math
import re
import sys

KIND = {
    "sky130_fd_sc_hd__inv_2": "inv",
    "sky130_fd_sc_hd__nand2_2": "nand2",
    "sky130_fd_sc_hd__nor2_2": "nor2",
    "sky130_fd_sc_hd__a21oi_2": "a21oi",
    "sky130_fd_sc_hd__o21ai_2": "o21ai",
    "sky130_fd_sc_hd__mux2_2": "mux2",
    "sky130_fd_sc_hd__xor2_2": "xor2",
    "sky130_fd_sc_hd__buf_4": "buf",
    "sky130_fd_sc_hd__dlygate4sd3_1": "delay",
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}

# The guard's registers: D and Q ports of the patch, and the sequencer
# register whose clock leaf, reset and scan enable they share.
REGISTERS = [
    ("marked", "marked_next", "marked"),
    ("take_epoch", "take_epoch_next", "take_epoch"),
    ("lost_ready", "lost_ready_next", "lost_ready"),
]
BRANCH = "\\u_rls_engine.u_sequencer.busy"
LONG_NET = 250.0
STEPPING_BIT = "u_apb_config.u_apb_registers.u_stepping_0.u_cell"


def read_patch(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", match.group(3)))
        cells.append((match.group(2), match.group(1), pins))
    return cells


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, value.strip()) for pin, value in
                    re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(3)))
        cells[match.group(2).strip()] = (match.group(1), pins)
    drivers = {}
    for name, (_, pins) in cells.items():
        for pin, value in pins.items():
            if pin in OUTPUT_PINS:
                drivers[value] = name
    return cells, drivers


def read_places(path):
    places = {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def least_cost_match(costs):
    """Column of each row for the least total cost (rows no more than columns), by the Hungarian method."""
    rows, columns = len(costs), len(costs[0])
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = owner[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = costs[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[owner[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if owner[column0] == 0:
                break
        while True:
            column1 = way[column0]
            owner[column0] = owner[column1]
            column0 = column1
            if column0 == 0:
                break
    match = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            match[owner[column] - 1] = column - 1
    return match


def scan_chains(cells, drivers):
    """Chain number and length of every stitched register, from its scan input back to a scan_in port."""
    previous = {}
    for name, (master, pins) in cells.items():
        if "SCD" not in pins:
            continue
        net = pins["SCD"]
        while net in drivers and re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|inv|clkinv|bufinv)", cells[drivers[net]][0]):
            net = cells[drivers[net]][1]["A"]
        previous[name] = drivers.get(net, net)
    chain_of = {}
    for name in previous:
        path = [name]
        while path[-1] in previous and previous[path[-1]] in previous and len(path) < 5000:
            path.append(previous[path[-1]])
        head = previous.get(path[-1], "")
        match = re.match(r"scan_in\[(\d+)\]", head)
        if match:
            chain_of[name] = int(match.group(1))
    length = {}
    for chain in chain_of.values():
        length[chain] = length.get(chain, 0) + 1
    return chain_of, length


def def_name(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", help="patch netlist in spare cells")
    parser.add_argument("ports", help="eco/base_s1_ports.csv")
    parser.add_argument("netlist", help="routed netlist of the base revision")
    parser.add_argument("def_file", help="routed DEF of the base revision")
    parser.add_argument("spares", help="floorplan/spare_cells.csv")
    parser.add_argument("assignment", help="table of the spares used")
    parser.add_argument("rewires", help="table of the pins moved")
    args = parser.parse_args()

    patch = read_patch(args.patch)
    cells, drivers = read_netlist(args.netlist)
    places = read_places(args.def_file)
    ports = [row for row in csv.DictReader(line for line in open(args.ports) if not line.startswith("#"))]
    spares = [row for row in csv.DictReader(line for line in open(args.spares) if not line.startswith("#"))]

    def place(instance):
        return places[def_name(instance)]

    # NETS OF THE PATCH
    # Inputs keep their base net. Outputs and internal nets get new nets.
    net_of = {}
    anchors = {}
    for row in ports:
        if row["direction"] == "input":
            net_of[row["port"]] = row["net"]
            anchors.setdefault(row["port"], []).append(place(drivers[row["net"]]))
        else:
            net_of[row["port"]] = "s1_" + re.sub(r"\W", "_", row["port"]).strip("_")
            for pin in row["pins"].split():
                anchors.setdefault(row["port"], []).append(place(pin.rsplit("/", 1)[0]))
    for _, _, pins in patch:
        for value in pins.values():
            if value not in net_of:
                net_of[value] = "s1_patch_" + value.strip("_")

    # OBJECTS TO PLACE
    objects = []
    for name, master, pins in patch:
        objects.append({"role": name, "kind": KIND[master], "master": master, "pins": dict(pins)})
    for register, next_port, output_port in REGISTERS:
        objects.append({"role": register, "kind": "sdfrtp", "master": "sky130_fd_sc_hd__sdfrtp_1",
                        "pins": {"D": next_port, "Q": output_port}})

    # Each object goes towards the mean of the nets it joins, found again from
    # the others' places until they settle.
    members = {}
    for index, item in enumerate(objects):
        for value in item["pins"].values():
            members.setdefault(value, []).append(index)
    where = [None] * len(objects)

    def centre(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    for _ in range(50):
        for index, item in enumerate(objects):
            points = []
            for value in item["pins"].values():
                points += anchors.get(value, [])
                points += [where[other] for other in members[value] if other != index and where[other]]
            where[index] = centre(points) if points else where[index]

    # SPARES
    # Each kind's objects are matched to that kind's spares at the least sum
    # of distances to their places. An object on a net that a gate of the
    # base netlist drives (a register's next state) counts four times, since
    # such drivers are weak. The places are then taken again from the spares
    # chosen, and the match is repeated until it settles.
    gate_driven = set(row["port"] for row in ports if row["direction"] == "input"
                      and not re.search(r"__s?df", cells[drivers[row["net"]]][0]))
    weight = [4.0 if any(value in gate_driven for value in item["pins"].values()) else 1.0 for item in objects]
    pool = {}
    for row in spares:
        pool.setdefault(row["name"].split("_")[-1], []).append(row)
    chosen = {}
    for _ in range(10):
        previous = dict(chosen)
        for kind, rows in pool.items():
            members_of_kind = [index for index, item in enumerate(objects) if item["kind"] == kind]
            if not members_of_kind:
                continue
            costs = [[weight[index] * math.hypot(float(row["x_um"]) - where[index][0], float(row["y_um"]) - where[index][1])
                      for row in rows] for index in members_of_kind]
            for index, column in zip(members_of_kind, least_cost_match(costs)):
                chosen[index] = rows[column]
        if chosen == previous:
            break
        for index, item in enumerate(objects):
            points = []
            for value in item["pins"].values():
                points += anchors.get(value, [])
                points += [(float(chosen[other]["x_um"]), float(chosen[other]["y_um"]))
                           for other in members[value] if other != index]
            where[index] = centre(points) if points else where[index]

    # LONG NETS
    # A net between cells of the patch whose farthest pin lies more than
    # LONG_NET um from its driver gets a spare buffer halfway, nearest that
    # point, which then drives the far pins.
    used = set(row["name"] for row in chosen.values())
    for value in sorted(members):
        driver = [index for index in members[value]
                  if any(pin in OUTPUT_PINS and net == value for pin, net in objects[index]["pins"].items())]
        if len(driver) != 1 or objects[driver[0]]["kind"] == "buf":
            continue
        start = (float(chosen[driver[0]]["x_um"]), float(chosen[driver[0]]["y_um"]))
        ends = [(float(chosen[index]["x_um"]), float(chosen[index]["y_um"])) for index in members[value] if index != driver[0]]
        far = [end for end in ends if abs(end[0] - start[0]) + abs(end[1] - start[1]) > LONG_NET]
        if not far:
            continue
        middle = ((start[0] + centre(far)[0]) / 2, (start[1] + centre(far)[1]) / 2)
        spare = min((row for row in pool["buf"] if row["name"] not in used),
                    key=lambda row: math.hypot(float(row["x_um"]) - middle[0], float(row["y_um"]) - middle[1]))
        used.add(spare["name"])
        buffered = value + "_far"
        net_of[buffered] = net_of[value] + "_far"
        for index in members[value]:
            if index == driver[0]:
                continue
            place_of = (float(chosen[index]["x_um"]), float(chosen[index]["y_um"]))
            if abs(place_of[0] - start[0]) + abs(place_of[1] - start[1]) > LONG_NET:
                objects[index]["pins"] = dict((pin, buffered if net == value else net)
                                              for pin, net in objects[index]["pins"].items())
        objects.append({"role": "buffer_" + value.strip("_").replace("[", "_").replace("]", ""), "kind": "buf",
                        "master": "sky130_fd_sc_hd__buf_4", "pins": {"A": value, "X": buffered}})
        chosen[len(objects) - 1] = spare
        where.append(middle)

    # REGISTER HOOK-UP
    # A guard register takes the clock leaf of the sequencer's registers whose
    # buffer is nearest to it, with their reset, and is put into the scan
    # chain link of the nearest register on that leaf. The registers go into
    # different chains, the shorter ones first.
    chain_of, chain_length = scan_chains(cells, drivers)
    sequencer = [name for name in cells if name.startswith("\\u_rls_engine.u_sequencer.") and "SCD" in cells[name][1]]
    leaves = sorted(set(cells[name][1]["CLK"] for name in sequencer))
    rewires = []
    used_chains = set()
    for index, item in enumerate(objects):
        if item["kind"] != "sdfrtp":
            continue
        spare = chosen[index]
        x, y = float(spare["x_um"]), float(spare["y_um"])

        def distance(instance):
            return math.hypot(place(instance)[0] - x, place(instance)[1] - y)

        leaf = min(leaves, key=lambda net: distance(drivers[net]))
        reset = [cells[name][1]["RESET_B"] for name in sequencer
                 if cells[name][1]["CLK"] == leaf and "RESET_B" in cells[name][1]][0]
        links = [name for name, (master, pins) in cells.items()
                 if pins.get("CLK") == leaf and name in chain_of and chain_of[name] not in used_chains]
        if not links:
            links = [name for name, (master, pins) in cells.items()
                     if pins.get("CLK", "").endswith("_clk") and name in chain_of
                     and chain_of[name] not in used_chains and distance(name) < 100]
        link = min(links, key=lambda name: (chain_length[chain_of[name]], distance(name)))
        used_chains.add(chain_of[link])
        item["hook"] = {"CLK": leaf, "RESET_B": reset, "SCE": cells[link][1]["SCE"], "SCD": cells[link][1]["SCD"]}
        rewires.append((link, "SCD", cells[link][1]["SCD"], net_of[item["pins"]["Q"]],
                        "scan chain %d link through %s" % (chain_of[link], spare["name"])))

    for row in ports:
        if row["direction"] != "output":
            continue
        for pin in row["pins"].split():
            instance, name = pin.rsplit("/", 1)
            rewires.append((instance, name, row["net"], net_of[row["port"]], "patch output %s" % row["port"]))

    # STEPPING 1
    tie = [name for name in cells if name.strip("\\ ").endswith(STEPPING_BIT)]
    if len(tie) != 1:
        sys.exit("stepping tie %s not found" % STEPPING_BIT)
    tie_pins = cells[tie[0]][1]
    for name, (master, pins) in cells.items():
        for pin, value in pins.items():
            if value == tie_pins["LO"] and pin not in OUTPUT_PINS:
                rewires.append((name, pin, tie_pins["LO"], tie_pins["HI"], "ID stepping bit 0 to 1"))

    # TABLES
    with open(args.assignment, "w") as handle:
        handle.write("# Generated by scripts/eco_assign.py from eco/base_s1_patch.v, eco/base_s1_ports.csv,\n"
                     "# the base revision's routed layout and the spare table; do not edit.\n")
        out = csv.writer(handle, lineterminator="\n")
        out.writerow(["spare", "kind", "cluster", "x_um", "y_um", "role", "connections", "distance_um"])
        for index in sorted(chosen, key=lambda index: chosen[index]["name"]):
            item = objects[index]
            spare = chosen[index]
            connections = dict((pin, net_of[value]) for pin, value in item["pins"].items())
            connections.update(item.get("hook", {}))
            connections = dict((pin, def_name(value)) for pin, value in connections.items())
            x, y = where[index]
            distance = math.hypot(float(spare["x_um"]) - x, float(spare["y_um"]) - y)
            out.writerow([spare["name"], item["kind"], spare["cluster"], spare["x_um"], spare["y_um"], item["role"],
                          " ".join("%s=%s" % pair for pair in sorted(connections.items())), "%.1f" % distance])
    with open(args.rewires, "w") as handle:
        handle.write("# Generated by scripts/eco_assign.py; do not edit.\n")
        out = csv.writer(handle, lineterminator="\n")
        out.writerow(["instance", "pin", "old_net", "new_net", "reason"])
        for instance, pin, old_net, new_net, reason in rewires:
            out.writerow([def_name(instance), pin, def_name(old_net), def_name(new_net), reason])


if __name__ == "__main__":
    main()
