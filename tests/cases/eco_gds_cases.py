#!/usr/bin/env python3
"""Write copies of the base's final GDS with one metal-only change and three changes that are not."""

import argparse
import os
import sys

import klayout.db as db

# ASAP7 GDS layers, drawing datatype
M1, M3, M4, M5 = (19, 0), (30, 0), (40, 0), (50, 0)
SITE = 0.054
NOT_CELLS = ("TAPCELL", "FILLER", "DECAP", "VIA_")


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def nearest(items, center, where):
    return sorted(items, key=lambda item: where(item).distance(center))


def top_shapes(layout, top, layer, keep):
    shapes = top.shapes(layout.find_layer(*layer))
    return [shape for shape in shapes.each() if keep(shape)]


def metal_only(layout, top, center):
    def um(value):
        return round(value / layout.dbu)

    signal = top_shapes(layout, top, M3, lambda shape: shape.is_path() and shape.path_width == um(0.018))
    for shape in nearest(signal, center, lambda shape: shape.bbox().center())[:3]:
        shape.delete()

    # the V2 and V1 cuts sit in via cells placed in the top cell
    for via, count in (("VIA_VIA23", 3), ("VIA_VIA12", 1)):
        index = layout.cell(via).cell_index()
        placed = [instance for instance in top.each_inst() if instance.cell_index == index]
        for instance in nearest(placed, center, lambda instance: db.Point() + instance.trans.disp)[:count]:
            instance.delete()

    y = center.y - center.y % um(0.048)
    top.shapes(layout.find_layer(*M4)).insert(db.Path([db.Point(center.x - um(1), y), db.Point(center.x + um(1), y)],
                                                       um(0.024), um(0.012), um(0.012)))
    return "3 M3 wires, 3 V2 vias and 1 V1 via removed, a 2 um M4 wire added"


def cell_moved(layout, top, center):
    placed = [instance for instance in top.each_inst() if not instance.cell.name.startswith(NOT_CELLS)
              and instance.property(1)]
    instance = nearest(placed, center, lambda instance: db.Point() + instance.trans.disp)[0]
    name = instance.property(1)
    instance.transform(db.Trans(round(SITE / layout.dbu), 0))
    return f"{name} ({instance.cell.name}) moved one site ({SITE} um) east"


def m1_removed(layout, top, center):
    shape = nearest(top_shapes(layout, top, M1, lambda shape: True), center, lambda shape: shape.bbox().center())[0]
    box = shape.bbox()
    shape.delete()
    return f"M1 shape at ({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f}) um removed"


def strap_shortened(layout, top, center):
    straps = top_shapes(layout, top, M5, lambda shape: shape.is_path() and shape.path_width > round(0.024 / layout.dbu))
    shape = nearest(straps, center, lambda shape: shape.bbox().center())[0]
    points = list(shape.path.each_point())
    end, before = points[-1], points[-2]
    length = round(1.0 / layout.dbu)
    points[-1] = db.Point(end.x - length * ((end.x > before.x) - (end.x < before.x)),
                          end.y - length * ((end.y > before.y) - (end.y < before.y)))
    path = shape.path
    path.points = points
    shape.path = path
    return f"M5 strap at x {points[0].x * layout.dbu:.3f} um shortened by 1 um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="final GDS of the base")
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.gds):
        sys.exit(f"{arguments.gds}: no such file")
    os.makedirs(arguments.out, exist_ok=True)

    for case in (metal_only, cell_moved, m1_removed, strap_shortened):
        layout, top = read(arguments.gds)
        center = top.bbox().center()
        change = case(layout, top, center)
        layout.write(os.path.join(arguments.out, f"{case.__name__}.gds"))
        with open(os.path.join(arguments.out, f"{case.__name__}.txt"), "w") as note:
            note.write(change + "\n")
        print(f"{case.__name__}.gds: {change}")


if __name__ == "__main__":
    main()
