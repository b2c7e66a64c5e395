import argparse
import re
import sys

ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


class DefError(Exception):
    pass


def read_macros(path, masters, prefix=None):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise DefError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    macros, spares = {}, {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        words = entry.split()
        spare = bool(prefix) and len(words) >= 3 and words[1].startswith(prefix)
        if len(words) < 3 or words[2] not in masters and not spare:
            continue
        match = ENTRY.match(entry)
        if not match:
            raise DefError(f"{path}: {'spare' if spare else 'macro'} entry not parsed: {entry[:80]}")
        name, master, x, y, orientation = match.groups()
        (spares if spare else macros)[name] = (master, int(x) / scale, int(y) / scale, orientation)
    if not macros:
        raise DefError(f"{path}: no instance of {', '.join(sorted(masters))}")
    return macros, spares


def compare(kind, base, layout):
    faults = []
    for name in sorted(set(base) | set(layout)):
        if name not in layout:
            faults.append(f"{kind} {name}: in the base, missing here")
            continue
        if name not in base:
            faults.append(f"{kind} {name}: here, not in the base")
            continue
        master, x, y, orientation = layout[name]
        base_master, base_x, base_y, base_orientation = base[name]
        if master != base_master:
            faults.append(f"{kind} {name}: {master} here, {base_master} in the base")
        if (x, y) != (base_x, base_y):
            faults.append(f"{kind} {name}: moved from ({base_x:.3f}, {base_y:.3f}) to ({x:.3f}, {y:.3f}) um")
        if orientation != base_orientation:
            faults.append(f"{kind} {name}: turned from {base_orientation} to {orientation}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base revision")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF to compare")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, compared as the macros are")
    arguments = parser.parse_args()

    try:
        base, base_spares = read_macros(arguments.base, set(arguments.macros), arguments.spare_prefix)
        layout, spares = read_macros(arguments.def_path, set(arguments.macros), arguments.spare_prefix)
    except DefError as error:
        print(f"FAIL  macros: {error}")
        return 1

    faults = compare("macro", base, layout)
    print(f"base {len(base)} macros, {arguments.def_path} {len(layout)} macros")

    # a base without spares (a floorplan DEF) leaves them out of the comparison
    compared = bool(arguments.spare_prefix and base_spares)
    if compared:
        print(f"base {len(base_spares)} spares, {arguments.def_path} {len(spares)} spares")
        faults += (compare("spare", base_spares, spares) if spares
                   else [f"spares: {len(base_spares)} in the base, none named {arguments.spare_prefix}* here"])
    elif arguments.spare_prefix:
        print(f"the base holds no spare named {arguments.spare_prefix}*, so spares are not compared")

    for fault in faults:
        print(f"FAIL  {fault}")
    if not any(fault.startswith("macro") for fault in faults):
        print(f"PASS  macros: all {len(base)} keep the base's instance name, location and orientation")
    if compared and not any(fault.startswith("spare") for fault in faults):
        print(f"PASS  spares: all {len(base_spares)} keep the base's instance name, master, location and orientation")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
