"""Spare cells used by a metal-only change and left in each group, from the final DEF and the change's list."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_path).read()
        rows = [line.split() for line in open(args.list) if line.split() and not line.startswith("#")]
    except OSError as error:
        print(f"metal_spares: {error}", file=sys.stderr)
        return 1
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        print(f"metal_spares: {args.def_path}: no COMPONENTS section", file=sys.stderr)
        return 1
    pattern = re.compile(r"^\s*- (" + re.escape(args.prefix) + r"g(\d+)_(\S+)_\d+) (\S+)", re.M)
    spares = {match[1]: (match[2], match[3]) for match in pattern.finditer(components[1])}
    if not spares:
        print(f"metal_spares: no cell named {args.prefix}g* in {args.def_path}", file=sys.stderr)
        return 1
    if any(len(row) != 4 for row in rows):
        print(f"metal_spares: {args.list}: a row without four fields", file=sys.stderr)
        return 1
    used = {row[0] for row in rows if row[0].startswith(args.prefix)}
    unknown = sorted(used - set(spares))
    if unknown:
        print(f"metal_spares: listed spares not in the layout: {', '.join(unknown)}", file=sys.stderr)
        return 1

    groups = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0]))
    for name, (group, kind) in spares.items():
        if kind.startswith("TIE"):
            continue
        groups[group][kind][1 if name in used else 0] += 1
    print("group  used  left  used by kind")
    for group in sorted(groups):
        kinds = groups[group]
        left = sum(count[0] for count in kinds.values())
        taken = sum(count[1] for count in kinds.values())
        detail = ", ".join(f"{kind} {count[1]}" for kind, count in sorted(kinds.items()) if count[1])
        print(f"g{group}    {taken:4d}  {left:4d}  {detail or '-'}")
    total = sum(sum(count[1] for count in kinds.values()) for kinds in groups.values())
    print(f"total  {total:4d}  {sum(sum(c[0] for c in k.values()) for k in groups.values()):4d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
