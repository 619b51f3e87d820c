"""Draw the routed block's cells with the spare clusters marked, as a PNG.

Run with a Python that has the klayout module:
    spare_picture.py DEF PNG LEF... [--used=ASSIGNMENT]

A stepping's assignment table marks the spares it uses in blue.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from spare_fabric import read_sizes

MACRO_PATTERN = re.compile(r"sky130_sram_")
SKIP_PATTERN = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)")


def final_gate_names(rtl_folder):
    """Instance names of the clock gates between `ifdef FINAL_REVISION and its `else or `endif."""
    names = set()
    for file_name in sorted(os.listdir(rtl_folder)):
        if not file_name.endswith(".v"):
            continue
        depth = []
        text = []
        with open(os.path.join(rtl_folder, file_name)) as source:
            for line in source:
                directive = re.match(r"\s*`(ifdef|ifndef|else|endif)\b\s*(\w*)", line)
                if directive:
                    kind, name = directive.groups()
                    if kind in ("ifdef", "ifndef"):
                        depth.append(kind == "ifdef" and name == "FINAL_REVISION")
                    elif kind == "else" and depth:
                        depth[-1] = False
                    elif kind == "endif" and depth:
                        depth.pop()
                    continue
                text.append(line if any(depth) else "\n")
        names.update(re.findall(r"\bclock_gate\s+(\w+)\s*\(", "".join(text)))
    if not names:
        sys.exit(f"spare_picture: no clock gate under FINAL_REVISION in {rtl_folder}")
    return names


def main():
    used = set()
    gates = set()
    arguments = []
    for argument in sys.argv[1:]:
        if argument.startswith("--final-gates="):
            gates = final_gate_names(argument.split("=", 1)[1])
        elif argument.startswith("--used="):
            with open(argument.split("=", 1)[1]) as table:
                used = {line.split(",")[0] for line in table if line.startswith("spare_")}
        else:
            arguments.append(argument)
    def_path, png_path = arguments[:2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("atwater_bf")
    layers = {
        "die": layout.layer(1, 0),
        "macro": layout.layer(2, 0),
        "cell": layout.layer(3, 0),
        "spare": layout.layer(4, 0),
        "used": layout.layer(5, 0),
    }

    sizes = read_sizes(arguments[2:])

    section = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                top.shapes(layers["die"]).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if SKIP_PATTERN.match(master) or master not in sizes:
                    continue
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x), int(y)
                gate = re.search(r"(?:^|\.)(\w+)\.u_cell$", name)
                if MACRO_PATTERN.match(master):
                    kind = "macro"
                elif gates and gate and gate.group(1) in gates and master.startswith("sky130_fd_sc_hd__sdlclkp"):
                    kind = "used"
                    x, y, width, height = x - 8000, y - 8000, width + 16000, height + 16000
                elif gates and name.startswith("spare_"):
                    kind = "cell"
                elif name.startswith("spare_"):
                    kind = "used" if name in used else "spare"
                    # Grown so that a cluster shows at page scale.
                    x, y, width, height = x - 4000, y - 4000, width + 8000, height + 8000
                else:
                    kind = "cell"
                top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind, color, pattern in (("die", 0x000000, 1), ("macro", 0x9090a0, 0), ("cell", 0xb8d8b8, 0), ("spare", 0xd01010, 0), ("used", 0x1030e0, 0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    if gates:
        marked = sum(1 for shape in top.shapes(layers["used"]).each())
        print(f"{marked} clock gates of the final revision marked")
        if marked == 0:
            sys.exit("spare_picture: none of the final revision's clock gates is in the DEF")
    view.save_image(png_path, 1400, 740)


if __name__ == "__main__":
    main()
