#!/usr/bin/env python3
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
STEP = 4.0
LAYER = "M9"
RAILS = ("VDD", "VSS")
BEGIN = "# supply feed points, written by scripts/power_sources.py from the final DEF"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {rail: [] for rail in RAILS}
    for block in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or name.group(1) not in straps:
            continue
        for width, x1, y1, x2, y2 in re.findall(
                LAYER + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                sys.exit(f"{LAYER} strap of {name.group(1)} is not vertical")
            low, high = sorted((float(y1), float(y2)))
            straps[name.group(1)].append((float(x1) / units, float(width) / units, low / units, high / units))
    return die, straps


def bumps(die, x0, y0):
    """Bump centres of each rail with the given origin, kept where the centre is on the die."""
    found = {}
    for index, rail in enumerate(RAILS):
        shift = index * PITCH / 2
        xs = [x0 + shift + PITCH * i for i in range(-2, int(die[2] / PITCH) + 3)]
        ys = [y0 + shift + PITCH * j for j in range(-2, int(die[3] / PITCH) + 3)]
        found[rail] = [(x, y) for x in xs for y in ys if die[0] <= x <= die[2] and die[1] <= y <= die[3]]
    return found


def under(pad_x, straps):
    return [strap for strap in straps if abs(strap[0] - pad_x) + strap[1] / 2 <= PAD / 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    for rail in RAILS:
        if not straps[rail]:
            sys.exit(f"no {LAYER} straps of {rail} in {args.def_file}")

    # rows centred on the die; columns at the first origin, in steps of 0.1 um, at which
    # every pad covers a strap of its rail
    rows = int((die[3] - die[1]) // (PITCH / 2))
    y0 = die[1] + (die[3] - die[1] - rows * PITCH / 2) / 2
    for tenth in range(int(PITCH * 10)):
        x0 = tenth / 10.0
        placed = bumps(die, x0, y0)
        if all(under(x, straps[rail]) for rail in RAILS for x, _ in placed[rail]):
            break
    else:
        sys.exit("no origin of the bump grid puts a strap of its rail under every pad")

    lines = [BEGIN, "[power]"]
    for rail in RAILS:
        points = []
        for x, y in placed[rail]:
            for strap_x, _, low, high in under(x, straps[rail]):
                steps = int(PAD / STEP)
                for k in range(steps + 1):
                    point_y = y - PAD / 2 + k * STEP
                    if low <= point_y <= high:
                        points.append(f'["{LAYER}", {strap_x:.3f}, {point_y:.3f}]')
        lines.append(f"# {rail}: {len(placed[rail])} bumps, {len(points)} points")
        lines.append(f"sources.{rail} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
    block = "\n".join(lines) + "\n"

    text = open(args.toml).read()
    if BEGIN in text:
        start = text.index(BEGIN)
        end = text.find("\n\n", start)
        text = text[:start] + block + (text[end + 1:] if end >= 0 else "")
    else:
        text = text.rstrip("\n") + "\n\n" + block
    open(args.toml, "w").write(text)
    print(f"bump origin x {x0:.1f} um, y {y0:.1f} um; " +
          ", ".join(f"{rail} {len(placed[rail])} bumps" for rail in RAILS))


if __name__ == "__main__":
    main()
