#!/usr/bin/env python3
"""Hold a changed GDS to the taped-out one on everything that a metal-only change must keep."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CHANGEABLE_METALS = range(2, 8)
CHANGEABLE_CUTS = range(1, 7)
SHOWN = 8


class CheckError(Exception):
    pass


def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{path}: {error}")
    names = {}
    for element in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names[name] = (int(layer), int(datatype))
    needed = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]
    missing = [name for name in needed if name not in names]
    if missing:
        raise CheckError(f"{path}: no layer for {', '.join(missing)}")
    return names


def read_signal_widths(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(str(error))
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(M\d)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        match = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if match:
            widths[name] = float(match[1])
    missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in widths]
    if missing:
        raise CheckError(f"{path}: no minimum WIDTH for {', '.join(missing)}")
    return widths


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells ({', '.join(cell.name for cell in tops[:4])})")
    top = tops[0]
    if top.is_empty() or top.child_instances() == 0:
        raise CheckError(f"{path}: top cell {top.name} is empty or has no instances")
    return layout, top


class Side:
    def __init__(self, layout, top, layers):
        self.layout, self.top = layout, top
        self.index = {(info.layer, info.datatype): index
                      for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
        self.vias = {}
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index():
                level = layers.via_level(self, cell)
                if level:
                    self.vias[cell.name] = level
        self.placements = self.read_placements()

    def shapes(self, cell, key):
        index = self.index.get(key)
        return cell.shapes(index) if index is not None else None

    def region(self, cell, key):
        shapes = self.shapes(cell, key)
        return db.Region(shapes) if shapes is not None else db.Region()

    def texts(self, cell, key):
        shapes = self.shapes(cell, key)
        if shapes is None:
            return []
        return sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))

    def layers_with_shapes(self, cell):
        return {key for key, index in self.index.items() if not cell.shapes(index).is_empty()}

    # instance names are read only for the few that differ, since reading them for every
    # placement doubles the run time
    def read_placements(self):
        names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        placements = []
        for instance in self.top.each_inst():
            name = names[instance.cell_index]
            if instance.is_regular_array():
                placements += [(name, trans, instance) for trans in instance.cell_inst.each_cplx_trans()]
            else:
                placements.append((name, instance.cplx_trans, instance))
        return placements


class Layers:
    def __init__(self, names, widths, dbu):
        self.names = {}
        for name, key in names.items():
            self.names.setdefault(key, name)
        self.metal = {level: names[f"M{level}"][0] for level in range(1, 10)}
        self.cut = {level: names[f"V{level}"][0] for level in range(1, 9)}
        self.cut_level = {layer: level for level, layer in self.cut.items()}
        self.changeable = ({self.metal[level] for level in CHANGEABLE_METALS}
                           | {self.cut[level] for level in CHANGEABLE_CUTS})
        self.width = {self.metal[level]: round(widths[f"M{level}"] / dbu) for level in range(1, 8)}

    def label(self, key):
        name = self.names.get(key)
        return f"{name} {key[0]}/{key[1]}" if name else f"{key[0]}/{key[1]}"

    # a via cell holds one cut layer and the metals on either side of it, and nothing else
    def via_level(self, side, cell):
        if cell.child_instances():
            return None
        used = {layer for layer, _ in side.layers_with_shapes(cell)}
        cuts = [self.cut_level[layer] for layer in used if layer in self.cut_level]
        if len(cuts) != 1:
            return None
        level = cuts[0]
        if not used <= {self.cut[level], self.metal[level], self.metal.get(level + 1)}:
            return None
        return level

    def is_signal_via(self, side, cell, level):
        if level not in CHANGEABLE_CUTS:
            return False
        cut_shapes = sum(cell.shapes(index).size() for (layer, _), index in side.index.items()
                         if layer == self.cut[level])
        if cut_shapes != 1:
            return False
        for metal in (self.metal[level], self.metal[level + 1]):
            for key, index in side.index.items():
                if key[0] == metal and any(self.is_wide(shape, metal) for shape in cell.shapes(index).each()):
                    return False
        return True

    def is_wide(self, shape, layer):
        width = self.width[layer]
        if shape.is_text():
            return False
        if shape.is_path():
            return shape.path_width > width
        if shape.is_box():
            box = shape.box
            return min(box.width(), box.height()) > width
        return not db.Region(shape.polygon).sized(-((width + 1) // 2)).is_empty()


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def position(layout, point):
    return f"({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f})"


def orientation(trans):
    return str(trans).split()[0]


def first_places(layout, region):
    boxes = sorted((polygon.bbox() for polygon in region.each()), key=lambda box: (box.left, box.bottom))
    return ", ".join(position(layout, box.center()) for box in boxes[:3])


class Report:
    def __init__(self):
        self.failed = False

    def line(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        self.failed |= not passed

    def details(self, lines):
        for text in lines[:SHOWN]:
            print(f"      {text}")
        if len(lines) > SHOWN:
            print(f"      and {len(lines) - SHOWN} more")


def cell_differences(base, base_cell, changed, changed_cell):
    differing = []
    for key in sorted(set(base.index) | set(changed.index)):
        shapes = base.region(base_cell, key) ^ changed.region(changed_cell, key)
        if not shapes.is_empty() or base.texts(base_cell, key) != changed.texts(changed_cell, key):
            differing.append(key)
    if children(base_cell) != children(changed_cell):
        differing.append("instances")
    return differing


def children(cell):
    return collections.Counter((instance.cell.name, str(trans))
                               for instance in cell.each_inst() for trans in instance.cell_inst.each_cplx_trans())


def compare_cells(report, layers, base, changed):
    report.line(base.top.name == changed.top.name,
                f"top cell: {changed.top.name} in the changed GDS, {base.top.name} taped out")

    base_library = {cell.name for cell in base.layout.each_cell()
                    if cell.cell_index() != base.top.cell_index() and cell.name not in base.vias}
    changed_library = {cell.name for cell in changed.layout.each_cell()
                       if cell.cell_index() != changed.top.cell_index() and cell.name not in changed.vias}
    faults = [f"{name}: taped out, missing here" for name in sorted(base_library - changed_library)]
    faults += [f"{name}: new here" for name in sorted(changed_library - base_library)]
    for name in sorted(base_library & changed_library):
        differing = cell_differences(base, base.layout.cell(name), changed, changed.layout.cell(name))
        if differing:
            faults.append(f"{name}: differs on " + ", ".join(key if isinstance(key, str) else layers.label(key)
                                                             for key in differing))
    report.line(not faults, f"library cells: {len(base_library)} taped out, {len(changed_library)} here"
                + ("" if faults else ", the same set, each identical on every layer"))
    report.details(faults)
    compare_via_cells(report, layers, base, changed)


# vias may come and go with the wiring, but one of the same name must not change
def compare_via_cells(report, layers, base, changed, levels=None, label="via cells"):
    base_vias = {name for name, level in base.vias.items() if levels is None or level in levels}
    changed_vias = {name for name, level in changed.vias.items() if levels is None or level in levels}
    faults = []
    common = sorted(base_vias & changed_vias)
    for name in common:
        if cell_differences(base, base.layout.cell(name), changed, changed.layout.cell(name)):
            faults.append(f"{name}: differs from the taped-out via of that name")
    new = sorted(changed_vias - base_vias)
    for name in new:
        if not layers.is_signal_via(changed, changed.layout.cell(name), changed.vias[name]):
            faults.append(f"{name}: new here, and not a single-cut signal via of V1 to V6")
    report.line(not faults, f"{label}: {len(common)} in both" + ("" if faults else " and identical")
                + f", {len(new)} new, {len(base_vias - changed_vias)} gone")
    report.details(faults)


def instance_line(layout, entry):
    cell_name, trans, instance = entry
    name = instance.property(1)
    label = f"{name} ({cell_name})" if name else cell_name
    return f"{label} at {position(layout, trans.disp)} um {orientation(trans)}"


def placement_changes(base_placements, changed_placements):
    base_count = collections.Counter(entry[:2] for entry in base_placements)
    changed_count = collections.Counter(entry[:2] for entry in changed_placements)
    return pick(base_placements, base_count - changed_count), pick(changed_placements, changed_count - base_count)


def pick(placements, wanted):
    picked = []
    if wanted:
        for entry in placements:
            if wanted[entry[:2]] > 0:
                wanted[entry[:2]] -= 1
                picked.append(entry)
    return picked


def compare_placements(kind, report, base, changed, base_placements, changed_placements):
    gone, came = placement_changes(base_placements, changed_placements)
    came_by_name = {}
    for entry in came:
        name = entry[2].property(1)
        if name:
            came_by_name[name] = entry
    faults = []
    for entry in gone:
        name = entry[2].property(1)
        other = came_by_name.pop(name, None) if name else None
        if other:
            before = f"{position(base.layout, entry[1].disp)} {orientation(entry[1])}"
            after = f"{position(changed.layout, other[1].disp)} {orientation(other[1])}"
            if before == after:
                faults.append(f"{name}: {entry[0]} taped out, {other[0]} here, at {before} um")
            else:
                faults.append(f"{name} ({entry[0]}) moved from {before} to {after} um"
                              + ("" if other[0] == entry[0] else f" as {other[0]}"))
        else:
            faults.append("taped out, missing here: " + instance_line(base.layout, entry))
    for entry in came:
        name = entry[2].property(1)
        if not name or name in came_by_name:
            faults.append("new here: " + instance_line(changed.layout, entry))
    report.line(not faults, f"{kind}: {len(base_placements)} taped out, {len(changed_placements)} here"
                + ("" if faults else ", each of the same cell, place and orientation"))
    report.details(faults)


def own_shapes_compare(base, changed, key):
    difference = base.region(base.top, key) ^ changed.region(changed.top, key)
    texts = base.texts(base.top, key) != changed.texts(changed.top, key)
    return difference, texts


def compare_top(report, layers, base, changed):
    keys = sorted(key for key in set(base.index) | set(changed.index) if key[0] not in layers.changeable)
    faults = []
    for key in keys:
        difference, texts = own_shapes_compare(base, changed, key)
        if not difference.is_empty():
            faults.append(f"{layers.label(key)}: {counted(difference.count(), 'differing area')}, first at "
                          f"{first_places(base.layout, difference)} um")
        if texts:
            faults.append(f"{layers.label(key)}: the labels differ")
    differing = len({fault.split(":")[0] for fault in faults})
    report.line(not faults, f"top-level shapes on the {len(keys)} layers kept: "
                + (f"{counted(differing, 'layer')} changed" if faults else "identical"))
    report.details(faults)
    compare_supply_metal(report, layers, base, changed)


def compare_supply_metal(report, layers, base, changed):
    # the M2 rails are no wider than a signal wire, so they are told apart by lying on the
    # M1 rails, which are held above; a signal wire on a rail would be a short
    rails = base.region(base.top, (layers.metal[1], 0))
    rails.merge()
    faults = []
    held = {}
    for side in (base, changed):
        region = db.Region()
        for key in side.index:
            if key[0] == layers.metal[2]:
                shapes = side.region(side.top, key)
                shapes.merged_semantics = False
                region += shapes.overlapping(rails)
        held[side] = region
    difference = held[base] ^ held[changed]
    counts = f"{held[base].count()} top-level M2 shapes on the M1 rails taped out, {held[changed].count()} here"
    if difference.is_empty():
        report.line(True, f"M2 rails: the same area ({counts})")
    else:
        report.line(False, f"M2 rails: {counts}, differing at {first_places(base.layout, difference)} um")

    counts = []
    faults = []
    for level in CHANGEABLE_METALS:
        metal = layers.metal[level]
        wide = {}
        for side in (base, changed):
            region = db.Region()
            for key, index in side.index.items():
                if key[0] == metal:
                    for shape in side.top.shapes(index).each():
                        if layers.is_wide(shape, metal):
                            region.insert(shape.polygon)
            wide[side] = region
        difference = wide[base] ^ wide[changed]
        width = layers.width[metal] * base.layout.dbu
        counts.append(f"M{level} {wide[base].count()} wider than {width:.3f} um")
        if not difference.is_empty():
            faults.append(f"M{level}: {wide[base].count()} wide shapes taped out, {wide[changed].count()} here, "
                          f"differing at {first_places(base.layout, difference)} um")
    if faults:
        report.line(False, "rails and straps wider than a signal wire: changed")
    else:
        report.line(True, "rails and straps wider than a signal wire: unchanged (" + ", ".join(counts) + ")")
    report.details(faults)


def split_vias(layers, side, levels=None):
    kinds = {name: layers.is_signal_via(side, side.layout.cell(name), level) for name, level in side.vias.items()
             if levels is None or level in levels}
    placements = [entry for entry in side.placements if entry[0] in kinds]
    return ([entry for entry in placements if kinds[entry[0]]],
            [entry for entry in placements if not kinds[entry[0]]])


def compare_vias(report, layers, base, changed):
    signal = {}
    supply = {}
    for side in (base, changed):
        signal[side], supply[side] = split_vias(layers, side)
    compare_placements("supply vias (multi-cut or wide, or V7 and V8)", report, base, changed,
                       supply[base], supply[changed])

    removed, added = placement_changes(signal[base], signal[changed])
    print(f"info  signal vias: {len(removed)} removed, {len(added)} added")

    compare_pads(report, layers, base, changed, removed, added)


# a new or removed V1 via brings its own M1 pad, which must land on M1 already there, so
# the M1 mask is compared flat under the pads
def compare_pads(report, layers, base, changed, removed, added):
    pads = collections.defaultdict(db.Region)
    for side, changes in ((base, removed), (changed, added)):
        for cell_name, trans, _ in changes:
            cell = side.layout.cell(cell_name)
            for key, index in side.index.items():
                if key[0] not in layers.changeable and not cell.shapes(index).is_empty():
                    pads[key] += db.Region(cell.shapes(index)).transformed(trans)
    faults = []
    for key, region in sorted(pads.items()):
        flat = {}
        for side in (base, changed):
            index = side.index.get(key)
            if index is None:
                flat[side] = db.Region()
                continue
            flat[side] = db.Region(db.RecursiveShapeIterator(side.layout, side.top, index, region)) & region
        difference = flat[base] ^ flat[changed]
        if not difference.is_empty():
            faults.append(f"{layers.label(key)}: changed under {counted(region.count(), 'via pad')}, first at "
                          f"{first_places(base.layout, difference)} um")
    if faults:
        report.line(False, "layers kept under the pads of changed vias: changed")
    else:
        report.line(True, "layers kept under the pads of changed vias: "
                    + (", ".join(f"{layers.label(key)} unchanged under {counted(region.count(), 'pad')}"
                                 for key, region in sorted(pads.items())) or "no changed via has a pad on them"))
    report.details(faults)


# the supply wiring that sign-off's frozen layers leave out, for a change whose cells,
# layers up to M1 and M8 and M9 with their vias sign-off compares itself. Its M1 check
# excepts the rewired nets, whose new V1 pads are held here to land on M1 already there.
def compare_supply(report, layers, base, changed):
    levels = set(CHANGEABLE_CUTS)
    compare_via_cells(report, layers, base, changed, levels, "via cells of V1 to V6")
    compare_supply_metal(report, layers, base, changed)
    signal = {}
    supply = {}
    for side in (base, changed):
        signal[side], supply[side] = split_vias(layers, side, levels)
    compare_placements("supply vias of V1 to V6 (multi-cut or wide)", report, base, changed,
                       supply[base], supply[changed])
    removed, added = placement_changes(signal[base], signal[changed])
    print(f"info  signal vias: {len(removed)} removed, {len(added)} added")
    compare_pads(report, layers, base, changed, removed, added)


def report_wiring(layers, base, changed):
    changes = []
    for key in sorted(set(base.index) | set(changed.index)):
        if key[0] in layers.changeable:
            counts = [side.top.shapes(side.index[key]).size() if key in side.index else 0 for side in (base, changed)]
            if counts[0] != counts[1]:
                changes.append(f"{layers.label(key)} {counts[0]} to {counts[1]}")
    print("info  top-level shapes on the changeable layers: " + (", ".join(changes) if changes else "same counts"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taped-out", required=True, help="GDS as taped out")
    parser.add_argument("--changed", required=True, help="GDS after the metal-only change")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the minimum wire widths")
    parser.add_argument("--supply-only", action="store_true",
                        help="compare only the M2 rails, the straps of M2 to M7, the supply vias of V1 to V6 and M1 under changed vias")
    arguments = parser.parse_args()
    start = time.time()

    report = Report()
    try:
        names = read_layer_map(arguments.layer_map)
        widths = read_signal_widths(arguments.tech_lef)
        base_layout, base_top = read_gds(arguments.taped_out)
        changed_layout, changed_top = read_gds(arguments.changed)
    except CheckError as error:
        report.line(False, f"inputs: {error}")
        return 1
    if base_layout.dbu != changed_layout.dbu:
        report.line(False, f"inputs: database unit {changed_layout.dbu} um here, {base_layout.dbu} um taped out")
        return 1
    report.line(True, f"inputs: {arguments.changed} against {arguments.taped_out}, top cell {base_top.name}")

    layers = Layers(names, widths, base_layout.dbu)
    base = Side(base_layout, base_top, layers)
    changed = Side(changed_layout, changed_top, layers)

    if arguments.supply_only:
        compare_supply(report, layers, base, changed)
    else:
        compare_cells(report, layers, base, changed)
        library = [[entry for entry in side.placements if entry[0] not in side.vias] for side in (base, changed)]
        compare_placements("cell instances", report, base, changed, *library)
        compare_top(report, layers, base, changed)
        compare_vias(report, layers, base, changed)
    report_wiring(layers, base, changed)

    print(f"info  compared in {time.time() - start:.1f} s")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
