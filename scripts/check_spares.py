#!/usr/bin/env python3
import argparse
import bisect
import collections
import csv
import math
import re
import sys

CLUSTER_MIX = collections.Counter([
    "sky130_fd_sc_hd__conb_1",
    "sky130_fd_sc_hd__inv_2",
    "sky130_fd_sc_hd__nand2_2",
    "sky130_fd_sc_hd__nor2_2",
    "sky130_fd_sc_hd__a21oi_2",
    "sky130_fd_sc_hd__o21ai_2",
    "sky130_fd_sc_hd__mux2_2",
    "sky130_fd_sc_hd__xor2_2",
    "sky130_fd_sc_hd__sdfrtp_1",
    "sky130_fd_sc_hd__sdfxtp_1",
    "sky130_fd_sc_hd__buf_4",
    "sky130_fd_sc_hd__dlygate4sd3_1",
])
TIE = "sky130_fd_sc_hd__conb_1"
TIE_LOW_PIN = "LO"
SCAN_PINS = ("SCD", "SCE")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}
SPARE_NAME = re.compile(r"spare_(\d+)_\w+$")
STEPPING_NAME = re.compile(r"u_apb_config\.u_apb_registers\.u_stepping_(\d)\.u_cell$")
LISTED = 10         # faults printed per kind before the rest are counted


class Faults:
    def __init__(self):
        self.count = 0
        self.kinds = collections.defaultdict(list)

    def add(self, kind, message):
        self.count += 1
        self.kinds[kind].append(message)

    def report(self, kind):
        messages = self.kinds.get(kind, [])
        for message in messages[:LISTED]:
            print("FAIL  %s" % message)
        if len(messages) > LISTED:
            print("FAIL  and %d more of the same kind" % (len(messages) - LISTED))
        return not messages


def cluster_of(name):
    match = SPARE_NAME.match(name)
    return int(match.group(1)) if match else None


# CELL LEF
def read_lef(path):
    cells = {}
    macro = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit("FAIL  cannot read the cell LEF: %s" % error)
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                cells[fields[1]] = macro
                macro_name = fields[1]
                pin = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(field for field in fields[1:] if field != ";")
            elif key == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif key == "PIN":
                pin = macro["pins"].setdefault(fields[1], {"direction": "INPUT", "use": "SIGNAL"})
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif key == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif key == "OBS":
                pin = None
            elif key == "END" and len(fields) > 1 and fields[1] == macro_name:
                macro = None
                pin = None
    if not cells:
        raise SystemExit("FAIL  no MACRO in %s" % path)
    return cells


def signal_pins(cell):
    return {name: pin for name, pin in cell["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# PLACEMENT TABLE
def read_table(path, faults):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise SystemExit("FAIL  cannot read the placement table: %s" % error)
    with handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = ["cluster", "band", "name", "master", "x_um", "y_um", "orient"]
    if reader.fieldnames != expected:
        raise SystemExit("FAIL  %s: header %s, expected %s" % (path, reader.fieldnames, expected))
    for number, row in enumerate(reader, start=2):
        try:
            cluster = int(row["cluster"])
            x = float(row["x_um"])
            y = float(row["y_um"])
        except (TypeError, ValueError):
            raise SystemExit("FAIL  %s: cannot read row %d: %s" % (path, number, row))
        if cluster_of(row["name"]) != cluster:
            faults.add("table", "table row %s is named for another cluster than %d" % (row["name"], cluster))
        rows.append((cluster, row["band"], row["name"], row["master"], x, y, row["orient"]))
    if not rows:
        raise SystemExit("FAIL  %s has no rows" % path)
    return rows


# ROUTED DEF
# Spare and function cells are kept, and the connections of every net that
# touches a spare. Clock nets are only counted.
def read_def(path, cells):
    physical = {name for name, cell in cells.items()
                if set(cell["class"].split()) & PHYSICAL_CLASSES or not signal_pins(cell)}
    units = None
    spares = {}
    function_cells = {}
    macros = collections.Counter()
    physical_count = 0
    spare_nets = {}
    stepping_pins = {}
    clock_nets = 0
    clock_spares = []
    sections = set()
    ended = set()
    section = None
    entry = ""
    placement = re.compile(r"\+ (FIXED|PLACED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")

    def finish_net(name, connections, clock):
        nonlocal clock_nets
        touched = [connection for connection in connections if connection[0].startswith("spare_")]
        if clock:
            clock_nets += 1
            clock_spares.extend((name, inst, pin) for inst, pin in touched)
        if touched:
            spare_nets[name] = connections
        for inst, pin in connections:
            if STEPPING_NAME.match(inst):
                stepping_pins[(inst, pin)] = len(connections) - 1

    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit("FAIL  cannot read the layout: %s" % error)
    net = None
    with handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                    sections.add(section)
                continue
            if line.startswith("END "):
                if section == "NETS" and net is not None:
                    finish_net(*net)
                    net = None
                ended.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                entry += line
                if ";" not in line:
                    continue
                fields = entry.split()
                text = entry
                entry = ""
                if len(fields) < 3 or fields[0] != "-":
                    raise SystemExit("FAIL  cannot read the component entry %r" % text.strip())
                name, master = fields[1], fields[2]
                if master not in cells or cells[master]["class"].startswith("BLOCK"):
                    macros[master] += 1
                    continue
                if master in physical and not name.startswith("spare_"):
                    physical_count += 1
                    continue
                match = placement.search(text)
                if match is None or match.group(2) is None:
                    status, x, y, orient = (match.group(1) if match else "UNPLACED"), None, None, None
                else:
                    status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
                if name.startswith("spare_"):
                    spares[name] = (master, status, x, y, orient)
                else:
                    function_cells[name] = (master, x, y, orient)
                continue

            # The connections stand before the first property of a net. The
            # routing after them is read only for a late USE property.
            stripped = line.lstrip()
            if stripped.startswith("- "):
                if net is not None:
                    finish_net(*net)
                fields = stripped.split()
                net = [fields[1], [], False]
                header = True
                fields = fields[2:]
            elif net is None:
                continue
            elif header:
                fields = stripped.split()
            else:
                if "USE CLOCK" in " ".join(stripped.split()):
                    net[2] = True
                continue
            index = 0
            while index < len(fields):
                field = fields[index]
                if field == "(" and header and index + 3 < len(fields) and fields[index + 3] == ")":
                    net[1].append((fields[index + 1], fields[index + 2]))
                    index += 4
                    continue
                if field in ("+", ";"):
                    header = False
                if field == "USE" and index + 1 < len(fields) and fields[index + 1] == "CLOCK":
                    net[2] = True
                index += 1

    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise SystemExit("FAIL  %s has no %s section" % (path, name))
        if name not in ended:
            raise SystemExit("FAIL  %s ends inside its %s section" % (path, name))
    if units is None:
        raise SystemExit("FAIL  %s has no UNITS DISTANCE MICRONS" % path)
    return {
        "units": units, "spares": spares, "function_cells": function_cells, "macros": macros,
        "physical": physical_count, "spare_nets": spare_nets, "clock_nets": clock_nets,
        "clock_spares": clock_spares, "stepping_pins": stepping_pins,
    }


def read_scan_record(path):
    registers = set()
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit("FAIL  cannot read the scan record: %s" % error)
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip():
                continue
            match = re.match(r"(\d+) (\S+)$", line.strip())
            if match is None:
                raise SystemExit("FAIL  %s: cannot read line %d: %r" % (path, number, line.strip()))
            registers.add(match.group(2))
    if not registers:
        raise SystemExit("FAIL  %s lists no scan register" % path)
    return registers


# ASSIGNMENT OF A METAL-ONLY STEPPING
# Each used spare with the net of every pin that the stepping connects.
def read_assignment(path):
    used = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise SystemExit("FAIL  cannot read the assignment: %s" % error)
    with handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = ["spare", "kind", "cluster", "x_um", "y_um", "role", "connections", "distance_um"]
    if reader.fieldnames != expected:
        raise SystemExit("FAIL  %s: header %s, expected %s" % (path, reader.fieldnames, expected))
    for number, row in enumerate(reader, start=2):
        try:
            cluster = int(row["cluster"])
            x = float(row["x_um"])
            y = float(row["y_um"])
            connections = dict(item.split("=", 1) for item in row["connections"].split())
        except (TypeError, ValueError):
            raise SystemExit("FAIL  %s: cannot read row %d: %s" % (path, number, row))
        name = row["spare"]
        if name in used:
            raise SystemExit("FAIL  %s: %s is assigned twice" % (path, name))
        if not connections or not all(connections.values()):
            raise SystemExit("FAIL  %s: %s has no connections" % (path, name))
        used[name] = {"kind": row["kind"], "cluster": cluster, "x_um": x, "y_um": y,
                      "role": row["role"], "connections": connections}
    if not used:
        raise SystemExit("FAIL  %s assigns no spare" % path)
    return used


def box(cells, units, master, x, y, orient):
    width, height = (round(size * units) for size in cells[master]["size"])
    if orient in SWAPPED_ORIENTS:
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--table", required=True, help="spare placement table")
    parser.add_argument("--lef", required=True, help="merged standard cell LEF")
    parser.add_argument("--scan-record", required=True, help="scan chain record of the same build")
    parser.add_argument("--pin-band-top", type=float, required=True, metavar="UM")
    parser.add_argument("--middle-band", type=float, nargs=2, required=True, metavar=("LOW_UM", "HIGH_UM"))
    parser.add_argument("--bound-pin", type=float, required=True, metavar="UM")
    parser.add_argument("--bound-middle", type=float, required=True, metavar="UM")
    parser.add_argument("--bound-rows", type=float, required=True, metavar="UM")
    parser.add_argument("--assignment", help="spares that a metal-only stepping uses, with their connections")
    args = parser.parse_args()

    faults = Faults()
    cells = read_lef(args.lef)
    table = read_table(args.table, faults)
    layout = read_def(args.layout, cells)
    scan_registers = read_scan_record(args.scan_record)
    used = read_assignment(args.assignment) if args.assignment else {}
    assigned = {(name, pin): net for name, row in used.items() for pin, net in row["connections"].items()}
    units = layout["units"]
    spares = layout["spares"]
    spare_nets = layout["spare_nets"]

    for master in set(CLUSTER_MIX) | {row[3] for row in table}:
        if master not in cells or cells[master]["size"] is None:
            raise SystemExit("FAIL  spare cell %s has no MACRO with a SIZE in %s" % (master, args.lef))

    # COUNT AND MIX
    table_names = set()
    clusters = collections.defaultdict(list)
    cluster_bands = {}
    for cluster, band, name, master, x_um, y_um, orient in table:
        table_names.add(name)
        clusters[cluster].append(name)
        cluster_bands[cluster] = band
        placed = spares.get(name)
        place = (round(x_um * units), round(y_um * units), orient)
        if placed is None:
            faults.add("fabric", "%s (%s) is in the table but not in the layout" % (name, master))
            continue
        if placed[0] != master:
            faults.add("fabric", "%s is %s, the table has %s" % (name, placed[0], master))
        if placed[1] != "FIXED":
            faults.add("fabric", "%s is %s, it must be FIXED" % (name, placed[1]))
        if placed[2] is None:
            faults.add("fabric", "%s is not placed, the table places it at (%.2f, %.2f) %s" % (
                name, x_um, y_um, orient))
        elif placed[2:] != place:
            faults.add("fabric", "%s is at (%.2f, %.2f) %s, the table places it at (%.2f, %.2f) %s" % (
                name, placed[2] / units, placed[3] / units, placed[4], x_um, y_um, orient))
    for name in sorted(set(spares) - table_names):
        faults.add("fabric", "%s (%s) is in the layout but not in the table" % (name, spares[name][0]))

    bands = collections.Counter(cluster_bands.values())
    for cluster, names in sorted(clusters.items()):
        mix = collections.Counter(spares[name][0] for name in names if name in spares)
        if mix != CLUSTER_MIX:
            message = "cluster %03d holds %d cells" % (cluster, sum(mix.values()))
            if CLUSTER_MIX - mix:
                message += ", missing %s" % ", ".join(sorted((CLUSTER_MIX - mix).elements()))
            if mix - CLUSTER_MIX:
                message += ", extra %s" % ", ".join(sorted((mix - CLUSTER_MIX).elements()))
            faults.add("fabric", message)
    by_master = collections.Counter(placed[0] for placed in spares.values())
    print("spare fabric: %d clusters (%s), %d cells in the layout" % (
        len(clusters), ", ".join("%s %d" % item for item in sorted(bands.items())), len(spares)))
    for master, count in sorted(by_master.items()):
        print("      %-32s %d" % (master, count))
    if faults.report("table") & faults.report("fabric"):
        print("PASS  fabric: every cluster holds the 12-cell mix, FIXED at its table place")

    # USED SPARES
    # The assignment must name spares of the table at their table places, so
    # the fabric check above has held the used spares to their places too.
    if used:
        places = {row[2]: row for row in table}
        for name, row in sorted(used.items()):
            place = places.get(name)
            if place is None:
                faults.add("assignment", "%s is assigned but not in the table" % name)
                continue
            cluster, _, _, master, x_um, y_um, _ = place
            if row["cluster"] != cluster or name != "spare_%03d_%s" % (cluster, row["kind"]):
                faults.add("assignment", "%s is assigned as %s of cluster %d" % (name, row["kind"], row["cluster"]))
            if abs(row["x_um"] - x_um) > 0.005 or abs(row["y_um"] - y_um) > 0.005:
                faults.add("assignment", "%s is assigned at (%.2f, %.2f), the table places it at (%.2f, %.2f)" % (
                    name, row["x_um"], row["y_um"], x_um, y_um))
            pins = signal_pins(cells[master])
            for pin in sorted(set(row["connections"]) - set(pins)):
                faults.add("assignment", "%s has no signal pin %s for its assigned net" % (name, pin))
        if faults.report("assignment"):
            print("PASS  assignment: %d spares of the table used, %d pins on stepping nets" % (len(used), len(assigned)))

    # TIE-OFFS
    pin_nets = collections.defaultdict(list)
    for net, connections in spare_nets.items():
        for inst, pin in connections:
            if inst.startswith("spare_"):
                pin_nets[(inst, pin)].append(net)
    inputs = 0
    outputs = 0
    for name in sorted(spares):
        master = spares[name][0]
        cluster = cluster_of(name)
        if cluster is None:
            continue
        low = "spare_%03d_low" % cluster
        for pin, info in sorted(signal_pins(cells[master]).items()):
            nets = pin_nets.get((name, pin), [])
            if (name, pin) in assigned:
                if nets != [assigned[(name, pin)]]:
                    faults.add("ties", "%s %s is on %s, the assignment puts it on %s" % (
                        name, pin, " and ".join(nets) or "no net", assigned[(name, pin)]))
            elif info["direction"] == "INPUT":
                inputs += 1
                if not nets:
                    faults.add("ties", "%s %s is unconnected, it must be on %s" % (name, pin, low))
                elif nets != [low]:
                    faults.add("ties", "%s %s is on %s, it must be on %s" % (name, pin, " and ".join(nets), low))
            elif master == TIE and pin == TIE_LOW_PIN:
                if nets != [low]:
                    faults.add("ties", "%s %s drives %s, it must drive %s" % (
                        name, pin, " and ".join(nets) or "no net", low))
            else:
                outputs += 1
                if nets:
                    faults.add("ties", "%s %s is on %s, it must be open" % (name, pin, " and ".join(nets)))
    for cluster in sorted(clusters):
        low = "spare_%03d_low" % cluster
        connections = spare_nets.get(low)
        if connections is None:
            faults.add("ties", "%s is not a net of the layout" % low)
            continue
        drivers = []
        for inst, pin in connections:
            master = spares.get(inst, (None,))[0]
            info = cells.get(master, {"pins": {}})["pins"].get(pin)
            if cluster_of(inst) != cluster or master is None or info is None:
                faults.add("ties", "%s holds %s %s, which is not a spare pin of cluster %03d" % (
                    low, inst, pin, cluster))
            elif info["direction"] != "INPUT":
                drivers.append("%s %s" % (inst, pin))
        if drivers != ["spare_%03d_tie %s" % (cluster, TIE_LOW_PIN)]:
            faults.add("ties", "%s is driven by %s, it must be driven by spare_%03d_tie %s alone" % (
                low, " and ".join(drivers) or "nothing", cluster, TIE_LOW_PIN))
    if faults.report("ties"):
        print("PASS  tie-offs: %d spare inputs on their cluster's low net, %d outputs and the ties' HI open"
              % (inputs, outputs))
        if used:
            print("PASS  used spares: %d pins on their assigned nets, every other pin tied or open" % len(assigned))

    # ISOLATION FROM THE FUNCTION
    # A used spare pin may join the function on its assigned net only.
    for net, connections in sorted(spare_nets.items()):
        others = ["%s %s" % connection for connection in connections if not connection[0].startswith("spare_")]
        touched = ["%s %s" % connection for connection in connections
                   if connection[0].startswith("spare_") and assigned.get(connection) != net]
        if others and touched:
            faults.add("function", "net %s joins %s to the function (%s)" % (
                net, ", ".join(touched[:3]), ", ".join(others[:3])))
    if faults.report("function"):
        if used:
            print("PASS  no function cell or port drives or reads a spare cell outside the assignment")
        else:
            print("PASS  no function cell or port drives or reads a spare cell")

    assigned_clocks = 0
    for net, inst, pin in layout["clock_spares"]:
        if assigned.get((inst, pin)) == net:
            assigned_clocks += 1
        else:
            faults.add("clock", "%s %s is on the clock net %s" % (inst, pin, net))
    if faults.report("clock"):
        if used:
            print("PASS  no spare cell on any of the %d clock nets, except %d assigned clock pins" % (
                layout["clock_nets"], assigned_clocks))
        else:
            print("PASS  no spare cell on any of the %d clock nets" % layout["clock_nets"])

    flops = 0
    for name in sorted(spares):
        master = spares[name][0]
        pins = cells[master]["pins"]
        if not all(pin in pins for pin in SCAN_PINS):
            continue
        flops += 1
        if name in scan_registers:
            faults.add("scan", "%s is in the scan record %s" % (name, args.scan_record))
        if cluster_of(name) is None:
            continue
        low = "spare_%03d_low" % cluster_of(name)
        for pin in SCAN_PINS:
            if (name, pin) not in assigned and pin_nets.get((name, pin), []) != [low]:
                faults.add("scan", "%s %s is not on %s" % (name, pin, low))
    if faults.report("scan"):
        if used:
            chained = sum(1 for name in used if (name, "SCD") in assigned)
            print("PASS  none of %d spare flip-flops is among the %d scan registers, SCD and SCE tied low "
                  "except on the %d that the assignment puts in the chains" % (flops, len(scan_registers), chained))
        else:
            print("PASS  none of %d spare flip-flops is among the %d scan registers, SCD and SCE tied low" % (
                flops, len(scan_registers)))

    # DISTANCE TO THE NEAREST CLUSTER
    # Distances are straight lines between centres. Cluster centres come from
    # the table, which the layout has just been held to, so a missing or moved
    # spare does not move its cluster.
    corners = collections.defaultdict(list)
    for cluster, _, _, master, x_um, y_um, orient in table:
        corners[cluster].append(box(cells, units, master, round(x_um * units), round(y_um * units), orient))
    centres = [((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2.0,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2.0) for boxes in corners.values()]
    if not centres:
        raise SystemExit("FAIL  the table holds no cluster, so no distance can be measured")

    pin_top = args.pin_band_top * units
    middle_low, middle_high = (value * units for value in args.middle_band)
    bounds = {"pin band": args.bound_pin, "middle band": args.bound_middle, "macro rows": args.bound_rows}
    worst = {band: (0.0, None, 0.0, 0.0) for band in bounds}
    counted = collections.Counter()
    # Centres are sorted by x, so the search can stop once the x gap alone
    # exceeds the best distance found.
    centres.sort()
    centre_xs = [centre[0] for centre in centres]
    for name, (master, x, y, orient) in layout["function_cells"].items():
        if x is None:
            faults.add("distance", "function cell %s is not placed" % name)
            continue
        left, bottom, right, top = box(cells, units, master, x, y, orient)
        cell_x = (left + right) / 2.0
        cell_y = (bottom + top) / 2.0
        if cell_y < pin_top:
            band = "pin band"
        elif middle_low <= cell_y <= middle_high:
            band = "middle band"
        else:
            band = "macro rows"
        counted[band] += 1
        start = bisect.bisect_left(centre_xs, cell_x)
        best = math.inf
        for step in (1, -1):
            index = start if step == 1 else start - 1
            while 0 <= index < len(centres):
                dx = centres[index][0] - cell_x
                if dx * dx >= best:
                    break
                best = min(best, dx * dx + (centres[index][1] - cell_y) ** 2)
                index += step
        distance = math.sqrt(best) / units
        if distance > worst[band][0]:
            worst[band] = (distance, name, cell_x / units, cell_y / units)
    macro_text = ", ".join("%s %d" % item for item in sorted(layout["macros"].items())) or "none"
    print("function cells: %d (%s), left out: %d physical-only cells, macros %s" % (
        sum(counted.values()), ", ".join("%s %d" % (band, counted[band]) for band in bounds),
        layout["physical"], macro_text))
    for band, bound in bounds.items():
        distance, name, x_um, y_um = worst[band]
        if not counted[band]:
            faults.add("distance", "no function cell in the %s, so its distance is not measured" % band)
            continue
        line = "distance %s: largest %.1f um (%s at (%.2f, %.2f)), bound %.0f um" % (
            band, distance, name, x_um, y_um, bound)
        if distance > bound:
            faults.add("distance", line)
        else:
            print("PASS  %s" % line)
    faults.report("distance")

    # STEPPING TIES
    # Each bit of the ID stepping field comes from its own tie cell, with one
    # output loaded and the other open, so a metal change can move it.
    stepping_pins = layout["stepping_pins"]
    function_cells = layout["function_cells"]
    for bit in range(4):
        name = "u_apb_config.u_apb_registers.u_stepping_%d.u_cell" % bit
        master = function_cells.get(name, (None,))[0]
        if master != "sky130_fd_sc_hd__conb_1":
            faults.add("stepping", "stepping tie %s is %s, expected sky130_fd_sc_hd__conb_1" % (name, master or "missing"))
            continue
        loads = {pin: stepping_pins.get((name, pin), 0) for pin in ("HI", "LO")}
        used = [pin for pin, count in loads.items() if count > 0]
        if len(used) != 1:
            faults.add("stepping", "stepping tie %s drives logic from %s, expected exactly one output" % (
                name, " and ".join(used) or "neither output"))
        else:
            print("PASS  stepping bit %d from %s (%d load%s)" % (bit, used[0], loads[used[0]], "" if loads[used[0]] == 1 else "s"))
    faults.report("stepping")

    print("SPARES %s" % ("FAIL" if faults.count else "PASS"))
    return 1 if faults.count else 0


if __name__ == "__main__":
    sys.exit(main())
