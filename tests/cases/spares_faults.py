#!/usr/bin/env python3
"""Write a copy of a DEF with one fault in its spare cells, as failing cases of the spare checks."""

import argparse
import re
import sys


def float_input(lines, instance, pin):
    connection = f"( {instance} {pin} )"
    section, hits = None, []
    for index, line in enumerate(lines):
        if re.match(r"(NETS|END NETS)\b", line):
            section = line.split()[0]
        elif section == "NETS" and connection in line:
            hits.append(index)
    if len(hits) != 1:
        raise SystemExit(f"{connection} found on {len(hits)} net lines, one expected")
    lines[hits[0]] = lines[hits[0]].replace(connection + " ", "", 1).replace(connection, "", 1)
    return f"{instance} {pin} taken off its net"


def drop_group(lines, prefix, group):
    stem = f"{prefix}g{group:02d}_"
    kept, section, dropping, removed = [], None, False, {"COMPONENTS": 0, "NETS": 0}
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section in removed and len(words) > 1 and words[0] == "-" and words[1].startswith(stem):
            removed[section] += 1
            dropping = not line.rstrip().endswith(";")
            continue
        if dropping:
            dropping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    if not removed["COMPONENTS"]:
        raise SystemExit(f"no component named {stem}*")
    for index, line in enumerate(kept):
        match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
        if match:
            kept[index] = f"{match[1]} {int(match[2]) - removed[match[1]]} ;\n"
    lines[:] = kept
    return f"group {group} removed: {removed['COMPONENTS']} components, {removed['NETS']} nets"


def move_east(lines, instance):
    site = next((int(line.split()[line.split().index("STEP") + 1]) for line in lines if line.startswith("ROW ")), None)
    if not site:
        raise SystemExit("no ROW with a STEP")
    pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ .*\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \).*)$", re.S)
    hits = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(hits) != 1:
        raise SystemExit(f"{instance} placed on {len(hits)} lines, one expected")
    match = pattern.match(lines[hits[0]])
    lines[hits[0]] = f"{match[1]}{int(match[2]) + site}{match[3]}"
    return f"{instance} moved {site} units east, from x {match[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--write", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--floating", nargs=2, metavar=("INSTANCE", "PIN"), help="take one spare input off its tie net")
    fault.add_argument("--drop-group", type=int, metavar="GROUP", help="remove one group, cells and tie nets")
    fault.add_argument("--move", metavar="INSTANCE", help="move one spare a site east")
    parser.add_argument("--prefix", help="spare name prefix, for --drop-group")
    arguments = parser.parse_args()

    lines = open(arguments.layout).readlines()
    if arguments.floating:
        done = float_input(lines, *arguments.floating)
    elif arguments.drop_group is not None:
        if not arguments.prefix:
            parser.error("--drop-group needs --prefix")
        done = drop_group(lines, arguments.prefix, arguments.drop_group)
    else:
        done = move_east(lines, arguments.move)
    with open(arguments.write, "w") as layout:
        layout.writelines(lines)
    print(done)
    return 0


if __name__ == "__main__":
    sys.exit(main())
