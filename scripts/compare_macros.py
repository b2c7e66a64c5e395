import argparse
import re
import sys

ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


class DefError(Exception):
    pass


def read_macros(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise DefError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    macros = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        words = entry.split()
        if len(words) < 3 or words[2] not in masters:
            continue
        match = ENTRY.match(entry)
        if not match:
            raise DefError(f"{path}: macro entry not parsed: {entry[:80]}")
        name, master, x, y, orientation = match.groups()
        macros[name] = (master, int(x) / scale, int(y) / scale, orientation)
    if not macros:
        raise DefError(f"{path}: no instance of {', '.join(sorted(masters))}")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base revision")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF to compare")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    arguments = parser.parse_args()

    try:
        base = read_macros(arguments.base, set(arguments.macros))
        layout = read_macros(arguments.def_path, set(arguments.macros))
    except DefError as error:
        print(f"FAIL  macros: {error}")
        return 1

    faults = []
    for name in sorted(set(base) | set(layout)):
        if name not in layout:
            faults.append(f"macro {name}: in the base, missing here")
            continue
        if name not in base:
            faults.append(f"macro {name}: here, not in the base")
            continue
        master, x, y, orientation = layout[name]
        base_master, base_x, base_y, base_orientation = base[name]
        if master != base_master:
            faults.append(f"macro {name}: {master} here, {base_master} in the base")
        if (x, y) != (base_x, base_y):
            faults.append(f"macro {name}: moved from ({base_x:.3f}, {base_y:.3f}) to ({x:.3f}, {y:.3f}) um")
        if orientation != base_orientation:
            faults.append(f"macro {name}: turned from {base_orientation} to {orientation}")

    print(f"base {len(base)} macros, {arguments.def_path} {len(layout)} macros")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        return 1
    print(f"PASS  macros: all {len(base)} keep the base's instance name, location and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
