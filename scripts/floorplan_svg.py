#!/usr/bin/env python3
"""Draws the floorplan of a routed DEF as a small SVG: cell density, macros, pins and the top supply mesh."""
import argparse
import glob
import os
import re
import sys

MACRO_COLOURS = {
    "fakeram_256x128": "#4c72b0",
    "fakeram7_256x34": "#dd8452",
    "fakeram_256x64": "#c44e52",
    "fakeram7_256x32": "#55a868",
    "fakeram7_128x64": "#8172b3",
}
MACRO_NAMES = {
    "fakeram_256x128": "residency",
    "fakeram7_256x34": "tag and state",
    "fakeram_256x64": "sharers",
    "fakeram7_256x32": "waiter queue",
    "fakeram7_128x64": "fault queue",
}
MESH_COLOURS = {"M8": "#d0a000", "M9": "#808080"}


def cell_areas(lef_folder):
    areas = {}
    for path in glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and master:
                    areas[master] = float(found.group(1)) * float(found.group(2))
    if not areas:
        raise ValueError(f"no cell LEF in {lef_folder}")
    return areas


def section(text, name):
    found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    if not found:
        raise ValueError(f"no {name} section")
    return found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--bin", type=float, default=4.0, help="density bin in um")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, drawn as groups")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    areas = cell_areas(arguments.lef_folder)
    scale = arguments.scale
    margin = 12
    width = (x1 - x0) * scale + 2 * margin
    height = (y1 - y0) * scale + 2 * margin + 26

    def px(x):
        return margin + (x - x0) * scale

    def py(y):
        return margin + (y1 - y) * scale

    # cell density by bin
    size = arguments.bin
    columns = int((x1 - x0) / size) + 1
    rows = int((y1 - y0) / size) + 1
    density = [[0.0] * columns for _ in range(rows)]
    macros = []
    spares = {}
    for name, master, x, y, orient in re.findall(r"\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS")):
        x, y = int(x) / units, int(y) / units
        if master in MACRO_COLOURS:
            macros.append((name, master, x, y, orient))
        elif arguments.spare_prefix and name.startswith(arguments.spare_prefix):
            group = re.match(re.escape(arguments.spare_prefix) + r"(g\d+)_", name)
            if not group:
                raise ValueError(f"spare {name} names no group")
            box = spares.setdefault(group.group(1), [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + 0.5), max(box[3], y + 0.27)
        elif master in areas and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            density[min(rows - 1, int((y - y0) / size))][min(columns - 1, int((x - x0) / size))] += areas[master]
    if len(macros) == 0:
        raise ValueError("no macros placed")

    macro_sizes = {}
    for master in MACRO_COLOURS:
        lef = os.path.join(arguments.lef_folder, f"{master}.lef")
        found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read())
        macro_sizes[master] = (float(found.group(1)), float(found.group(2)))

    shapes = []
    shapes.append(f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white"/>')
    shapes.append(f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * scale:.1f}" height="{(y1 - y0) * scale:.1f}" fill="#f4f4f4" stroke="black" stroke-width="1"/>')
    for row in range(rows):
        for column in range(columns):
            share = min(1.0, density[row][column] / (size * size))
            if share > 0.02:
                shade = int(235 - 150 * share)
                shapes.append(f'<rect x="{px(x0 + column * size):.1f}" y="{py(y0 + (row + 1) * size):.1f}" width="{size * scale:.1f}" '
                              f'height="{size * scale:.1f}" fill="rgb({shade},{shade},{shade})"/>')
    for name, master, x, y, orient in macros:
        w, h = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        shapes.append(f'<rect x="{px(x):.1f}" y="{py(y + h):.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                      f'fill="{MACRO_COLOURS[master]}" fill-opacity="0.85" stroke="black" stroke-width="0.5"><title>{name}</title></rect>')

    if arguments.spare_prefix and not spares:
        raise ValueError(f"no spare cells named {arguments.spare_prefix}*")
    for group, (xa, ya, xb, yb) in sorted(spares.items()):
        shapes.append(f'<rect x="{px(xa):.1f}" y="{py(yb):.1f}" width="{(xb - xa) * scale:.1f}" height="{(yb - ya) * scale:.1f}" '
                      f'fill="#ff8c00" stroke="black" stroke-width="0.5"><title>spare group {group}</title></rect>')

    # top supply straps, thin and see-through
    for layer, width_dbu, xa, ya, xb, yb in re.findall(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", section(text, "SPECIALNETS")):
        xa, ya = int(xa) / units, int(ya) / units
        xb = xa if xb == "*" else int(xb) / units
        yb = ya if yb == "*" else int(yb) / units
        stroke = max(1.0, int(width_dbu) / units * scale)
        shapes.append(f'<line x1="{px(xa):.1f}" y1="{py(ya):.1f}" x2="{px(xb):.1f}" y2="{py(yb):.1f}" stroke="{MESH_COLOURS[layer]}" '
                      f'stroke-width="{stroke:.1f}" stroke-opacity="0.35"/>')

    # pins, drawn out from their edge
    pin_count = 0
    for entry in section(text, "PINS").split(";"):
        found = re.search(r"- (\S+) \+ NET .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if not found or "USE SIGNAL" not in entry:
            continue
        name, x, y = found.group(1), int(found.group(2)) / units, int(found.group(3)) / units
        pin_count += 1
        if x <= x0 + 1:
            shapes.append(f'<line x1="{px(x0) - 8:.1f}" y1="{py(y):.1f}" x2="{px(x0):.1f}" y2="{py(y):.1f}" stroke="#2a7f2a" stroke-width="0.6"/>')
        elif x >= x1 - 1:
            shapes.append(f'<line x1="{px(x1):.1f}" y1="{py(y):.1f}" x2="{px(x1) + 8:.1f}" y2="{py(y):.1f}" stroke="#b03060" stroke-width="0.6"/>')
        elif y >= y1 - 1:
            shapes.append(f'<line x1="{px(x):.1f}" y1="{py(y1) - 8:.1f}" x2="{px(x):.1f}" y2="{py(y1):.1f}" stroke="#1f5fbf" stroke-width="0.6"/>')
        else:
            shapes.append(f'<line x1="{px(x):.1f}" y1="{py(y0):.1f}" x2="{px(x):.1f}" y2="{py(y0) + 8:.1f}" stroke="black" stroke-width="0.6"/>')
    if pin_count == 0:
        raise ValueError("no signal pins placed")

    legend = [("inputs", "#2a7f2a"), ("outputs", "#b03060"), ("APB, clocks, scan", "#1f5fbf")]
    legend += [(MACRO_NAMES[master], colour) for master, colour in MACRO_COLOURS.items()]
    legend += [("M8 and M9 mesh", MESH_COLOURS["M8"]), ("cells (grey by density)", "#888888")]
    if spares:
        legend += [("spare groups", "#ff8c00")]
    x = margin
    for label, colour in legend:
        shapes.append(f'<rect x="{x:.0f}" y="{height - 18:.0f}" width="8" height="8" fill="{colour}"/>')
        shapes.append(f'<text x="{x + 11:.0f}" y="{height - 11:.0f}" font-size="9" font-family="sans-serif">{label}</text>')
        x += 14 + 5.2 * len(label)

    with open(arguments.svg, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" viewBox="0 0 {width:.0f} {height:.0f}">\n')
        svg.write(f"<!-- generated by scripts/floorplan_svg.py from {os.path.basename(arguments.def_path)} -->\n")
        if arguments.title:
            svg.write(f"<title>{arguments.title}</title>\n")
        svg.write("\n".join(shapes))
        svg.write("\n</svg>\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"floorplan picture: {error}", file=sys.stderr)
        sys.exit(1)
