import argparse
import gzip
import re
import sys

from netlist import Netlist, NetlistError

SLVT_LIMIT_PCT = 25.0
UTILIZATION_PCT = 50.0
# the outline is cut to whole rows and tracks, so the base netlist may land this far off
UTILIZATION_TOLERANCE_PCT = 2.0
NON_CELLS = re.compile(r"^(FILLER|DECAP)")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        for line in opener(path, "rt"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return sizes, classes


def read_def(path):
    units, rows, components = None, [], []
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            in_components = False
        elif in_components and words[0] == "-":
            placed = "PLACED" in words or "FIXED" in words
            components.append((words[1], words[2], placed))
    if units is None or not rows or not components:
        raise ValueError(f"{path}: no UNITS, ROW or COMPONENTS section")
    return units, rows, components


def read_spares(path, prefix):
    spares, in_components, ended = {}, False, False
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components, ended = False, True
            break
        elif in_components and words[:1] == ["-"] and words[1].startswith(prefix):
            spares[words[1]] = words[2]
    if not ended:
        raise ValueError(f"{path}: no COMPONENTS section")
    if not spares:
        raise ValueError(f"{path}: no spare cell named {prefix}*")
    return spares


def utilization(def_path, lef_paths, spares_path=None, prefix=None):
    sizes, classes = read_lef_sizes(lef_paths)
    units, rows, components = read_def(def_path)
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise ValueError(f"{def_path}: fewer than two row heights")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))

    left = min(row[0] for row in rows)
    bottom = heights[0]
    right = max(row[0] + row[2] * row[4] for row in rows)
    top = heights[-1] + pitch
    core = (right - left) * (top - bottom) / units ** 2

    cells = macros = 0.0
    unknown = set()
    for name, master, placed in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if classes.get(master, "").startswith("BLOCK"):
            macros += width * height
        elif not NON_CELLS.match(master):
            cells += width * height
    # spares go in after global placement, so a floorplan DEF lacks them
    spare_cells = spare_area = 0
    if spares_path:
        present = {name for name, _, _ in components}
        for name, master in read_spares(spares_path, prefix).items():
            if name in present:
                continue
            if master not in sizes:
                unknown.add(master)
                continue
            spare_cells += 1
            spare_area += sizes[master][0] * sizes[master][1]

    faults = []
    if unknown:
        faults.append(f"no LEF size for {len(unknown)} masters, first {sorted(unknown)[0]}")
    free = core - macros
    percent = 100.0 * (cells + spare_area) / free if free > 0 else float("inf")
    return {"core_um2": core, "macro_um2": macros, "cell_um2": cells, "free_um2": free, "pct": percent,
            "spare_cells": spare_cells, "spare_um2": spare_area, "pct_without": 100.0 * cells / free if free > 0 else float("inf")}, faults


def slvt_share(netlist_path, prefix=None):
    netlist = Netlist(netlist_path)
    counts, spares = {}, 0
    for name, (cell, _) in netlist.instances.items():
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
            spares += bool(prefix) and name.startswith(prefix)
    total = sum(counts.values())
    if total == 0:
        raise NetlistError(f"{netlist_path}: no standard cells")
    return counts, total, 100.0 * counts.get("SL", 0) / total, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist for the SLVT share")
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF for the utilization")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT, help="target utilization in percent")
    parser.add_argument("--spares-def", help="final DEF whose spare cells count in the utilization")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells")
    arguments = parser.parse_args()
    failed = False
    if arguments.spares_def and not arguments.spare_prefix:
        parser.error("--spares-def needs --spare-prefix")

    if arguments.netlist:
        try:
            counts, total, share, spares = slvt_share(arguments.netlist, arguments.spare_prefix)
        except (NetlistError, OSError) as error:
            print(f"FAIL  SLVT share: {error}")
            return 1
        flavors = ", ".join(f"{flavor} {count}" for flavor, count in sorted(counts.items()))
        print(f"cells by threshold: {flavors}, total {total}")
        if arguments.spare_prefix:
            print(f"spare cells in the count: {spares}")
            if not spares:
                print(f"FAIL  SLVT share: no spare cell named {arguments.spare_prefix}* in the netlist")
                failed = True
        verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  SLVT share {share:.1f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")

    if arguments.def_path:
        if not arguments.lef:
            print("FAIL  utilization: no LEF given")
            return 1
        try:
            figures, faults = utilization(arguments.def_path, arguments.lef, arguments.spares_def, arguments.spare_prefix)
        except (ValueError, OSError) as error:
            print(f"FAIL  utilization: {error}")
            return 1
        print(f"core {figures['core_um2']:.0f} um2, macros {figures['macro_um2']:.0f} um2, "
              f"free {figures['free_um2']:.0f} um2, cells with taps {figures['cell_um2']:.0f} um2")
        if arguments.spares_def:
            print(f"spare cells from {arguments.spares_def}: {figures['spare_cells']}, {figures['spare_um2']:.1f} um2; "
                  f"utilization {figures['pct_without']:.1f}% without them")
        for fault in faults:
            print(f"FAIL  utilization: {fault}")
        failed |= bool(faults)
        within = abs(figures["pct"] - arguments.utilization) <= UTILIZATION_TOLERANCE_PCT
        verdict = "PASS" if within and not faults else "FAIL"
        failed |= verdict == "FAIL"
        spares = " with the spares" if arguments.spares_def else ""
        print(f"{verdict}  utilization {figures['pct']:.1f}%{spares}, target {arguments.utilization:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
