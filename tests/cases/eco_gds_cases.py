#!/usr/bin/env python3
"""Write copies of a final GDS with one metal-only change and changes that are not."""

import argparse
import os
import sys

import klayout.db as db

# ASAP7 GDS layers, drawing datatype
M1, M2, M3, M4, M5 = (19, 0), (20, 0), (30, 0), (40, 0), (50, 0)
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


def position(layout, point):
    return f"({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f})"


def m2_rail_cut(layout, top, center):
    rails = db.Region(top.shapes(layout.find_layer(*M1)))
    rails.merge()
    shapes = top.shapes(layout.find_layer(*M2))
    wires = db.Region(shapes)
    wires.merged_semantics = False
    on_rails = [polygon.bbox() for polygon in wires.overlapping(rails).each()]
    box = nearest(on_rails, center, lambda box: box.center())[0]
    shape = next(shape for shape in shapes.each() if shape.bbox() == box)
    middle = min(max(center.x, box.left + round(1 / layout.dbu)), box.right - round(1 / layout.dbu))
    window = db.Box(middle - round(0.5 / layout.dbu), box.bottom, middle + round(0.5 / layout.dbu), box.top)
    kept = db.Region(shape.polygon) - db.Region(window)
    removed = db.Region(shape.polygon) & db.Region(window)
    shape.delete()
    top.shapes(layout.find_layer(*M2)).insert(kept)
    where = position(layout, removed.bbox().center())
    return f"1 um of the M2 rail at y {box.center().y * layout.dbu:.3f} um removed at {where} um", where


def supply_via_removed(layout, top, center):
    index = layout.cell("VIA_VIA34_1_2_58_52").cell_index()
    placed = [instance for instance in top.each_inst() if instance.cell_index == index]
    instance = nearest(placed, center, lambda instance: db.Point() + instance.trans.disp)[0]
    where = position(layout, db.Point() + instance.trans.disp)
    instance.delete()
    return (f"VIA_VIA34_1_2_58_52 at {where} um removed, a supply via of V3 on the stack from M2 to M5",
            f"VIA_VIA34_1_2_58_52 at {where}")


def v1_pad_off_m1(layout, top, center):
    # a copy of the nearest V1 via, moved until its M1 pad no longer lies on M1
    cell = layout.cell("VIA_VIA12")
    index = cell.cell_index()
    m1 = layout.find_layer(*M1)
    pad = db.Region(cell.shapes(m1))
    placed = [instance for instance in top.each_inst() if instance.cell_index == index]
    origin = db.Point() + nearest(placed, center, lambda instance: db.Point() + instance.trans.disp)[0].trans.disp
    for step in range(1, 200):
        trans = db.Trans(origin.x + step * round(0.009 / layout.dbu), origin.y)
        landing = pad.transformed(trans)
        under = db.Region(db.RecursiveShapeIterator(layout, top, m1, landing.bbox())) & landing
        if not (landing - under).is_empty():
            top.insert(db.CellInstArray(index, trans))
            where = position(layout, trans.disp + db.Point())
            return f"a V1 via added at {where} um with its M1 pad partly off M1", None
    raise SystemExit("no place found for a V1 pad off M1")


CASES = (metal_only, cell_moved, m1_removed, strap_shortened, m2_rail_cut, supply_via_removed, v1_pad_off_m1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="final GDS of a revision as taped out")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--cases", nargs="+", choices=[case.__name__ for case in CASES],
                        default=["metal_only", "cell_moved", "m1_removed", "strap_shortened"])
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.gds):
        sys.exit(f"{arguments.gds}: no such file")
    os.makedirs(arguments.out, exist_ok=True)

    for case in (case for case in CASES if case.__name__ in arguments.cases):
        layout, top = read(arguments.gds)
        center = top.bbox().center()
        # a case may also give the text by which the check's report names the fault
        change = case(layout, top, center)
        change, seen = change if isinstance(change, tuple) else (change, None)
        layout.write(os.path.join(arguments.out, f"{case.__name__}.gds"))
        with open(os.path.join(arguments.out, f"{case.__name__}.txt"), "w") as note:
            note.write(change + "\n" + (f"seen as: {seen}\n" if seen else ""))
        print(f"{case.__name__}.gds: {change}")


if __name__ == "__main__":
    main()
