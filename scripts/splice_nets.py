"""Splice the wiring of the changed nets, routed in a scratch session, into the patched DEF."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def section(lines, name, path):
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    except StopIteration:
        raise SpliceError(f"{path}: no {name} section")
    return start, end


def net_blocks(lines, path):
    """Each net's first and last line in the NETS section."""
    start, end = section(lines, "NETS", path)
    blocks = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.startswith("    - "):
            raise SpliceError(f"{path}:{index + 1}: unparsed line in NETS: {line.strip()[:60]}")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}: net {name} runs past END NETS")
        blocks[name] = (first, index)
        index += 1
    return blocks


def pins(block):
    text = "".join(block).split(" + ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        patched = open(args.patched).read().splitlines(keepends=True)
        routed = open(args.routed).read().splitlines(keepends=True)
        changed = open(args.nets).read().split()
        if not changed:
            raise SpliceError("no changed nets")

        # the wiring names vias, whose definitions must be the same in both
        first, last = section(patched, "VIAS", args.patched)
        vias = patched[first:last + 1]
        first, last = section(routed, "VIAS", args.routed)
        if routed[first:last + 1] != vias:
            raise SpliceError("the scratch session defined other vias")

        patched_blocks = net_blocks(patched, args.patched)
        routed_blocks = net_blocks(routed, args.routed)
        replace = {}
        for name in changed:
            if name not in patched_blocks:
                raise SpliceError(f"{name} is not in {args.patched}")
            if name not in routed_blocks:
                raise SpliceError(f"{name} is not routed in {args.routed}")
            old = patched[patched_blocks[name][0]:patched_blocks[name][1] + 1]
            new = routed[routed_blocks[name][0]:routed_blocks[name][1] + 1]
            if not any("+ ROUTED" in line for line in new):
                raise SpliceError(f"{name} has no wiring in {args.routed}")
            if any("+ ROUTED" in line for line in old):
                raise SpliceError(f"{name} still has wiring in {args.patched}")
            if pins(old) != pins(new):
                raise SpliceError(f"{name} has other pins in the two DEFs")
            replace[patched_blocks[name][0]] = (patched_blocks[name][1], new)

        out = []
        index = 0
        while index < len(patched):
            if index in replace:
                last, block = replace[index]
                out.extend(block)
                index = last + 1
            else:
                out.append(patched[index])
                index += 1
        with open(args.out, "w") as handle:
            handle.writelines(out)
    except (OSError, SpliceError) as error:
        print(f"splice: {error}", file=sys.stderr)
        return 1
    print(f"splice: wiring of {len(changed)} nets into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
