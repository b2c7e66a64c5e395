"""Global-route overflow by floorplan region, as an RST table."""

import argparse
import re
import sys
from pathlib import Path

BESIDE_GAP_UM = 3.5

NUMBER = r"(-?\d+(?:\.\d+)?)"
ENTRY = re.compile(
    r"violation type: (?:Horizontal|Vertical) congestion\n"
    r"\s*srcs:[^\n]*\n"
    r"\s*comment: capacity:\d+ usage:\d+ congestion:(-?\d+)\n"
    rf"\s*bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer \S+(?:\n|$)")


class ReadError(Exception):
    pass


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def centre(self):
        return (self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: {error}")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def read_report(path):
    text = read_text(path)
    entries = []
    position = 0
    for match in ENTRY.finditer(text):
        if text[position:match.start()].strip():
            break
        overflow = int(match.group(1))
        if overflow < 1:
            raise ReadError(f"{path}: line {line_of(text, match.start())}: overflow of {overflow}")
        entries.append({"gcell": Box(*map(float, match.group(2, 3, 4, 5))), "overflow": overflow})
        position = match.end()
    rest = text[position:]
    if rest.strip():
        start = position + len(rest) - len(rest.lstrip())
        line = text[start:].splitlines()[0]
        raise ReadError(f"{path}: cannot parse line {line_of(text, start)}: {line[:80]!r}")
    return entries


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise ReadError(f"{path}: cannot read the size of {macro}: {line.strip()!r}")
                macro = None
    return sizes


def read_macros(path, sizes):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ReadError(f"{path}: no UNITS or COMPONENTS section")
    dbu = int(units.group(1))

    macros = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[2] not in sizes:
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            raise ReadError(f"{path}: macro {words[1]} has no placement")
        x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
        width, height = sizes[words[2]]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros[words[1]] = Box(x, y, x + width, y + height)
    return macros


def instance_box(macros, name, path):
    try:
        return macros[f"{name}.u_ram"]
    except KeyError:
        raise ReadError(f"{path}: no macro {name}.u_ram among the macros of the LEF files given")


def group_box(macros, prefix, path):
    boxes = [box for name, box in macros.items() if name.startswith(prefix)]
    if not boxes:
        raise ReadError(f"{path}: no macro under {prefix}")
    return Box(min(b.x0 for b in boxes), min(b.y0 for b in boxes), max(b.x1 for b in boxes), max(b.y1 for b in boxes))


def um(value):
    return f"{value:.1f}".removesuffix(".0")


def regions(macros, path):
    residency = group_box(macros, "u_residency.", path)
    bank3 = instance_box(macros, "u_residency.u_bank3", path)
    tag_north = instance_box(macros, "u_table.u_tag_way0", path)
    tag_south = instance_box(macros, "u_table.u_tag_way2", path)
    waiters = group_box(macros, "u_waiter_queue.", path)
    faults = group_box(macros, "u_fault_queue.", path)

    gap_west, gap_east = bank3.x1, min(tag_north.x0, tag_south.x0)
    band_south, band_north = tag_south.y1, tag_north.y0
    table_east = waiters.x1

    def ingress(x, y):
        return x < residency.x0

    def channels(x, y):
        return residency.x0 <= x < residency.x1 and y < residency.y1

    def north(x, y):
        return residency.x0 <= x < residency.x1 and y >= residency.y1

    def band(x, y):
        return gap_east <= x < table_east and band_south <= y < band_north

    def pin_channels(x, y):
        return gap_east <= x < table_east and not band(x, y) and not egress(x, y)

    def egress(x, y):
        return x >= table_east or (x >= faults.x1 and faults.y0 <= y < faults.y1)

    gap = Box(gap_west, float("-inf"), gap_east, float("inf"))
    bank3_edge = Box(gap_west - BESIDE_GAP_UM, bank3.y0, gap_west, bank3.y1)
    tag_edges = [Box(gap_east, tag.y0, gap_east + BESIDE_GAP_UM, tag.y1) for tag in (tag_north, tag_south)]

    tests = [
        ("gap", f"{um(gap_east - gap_west)} um gap, x {um(gap_west)} to {um(gap_east)} um",
         lambda gcell: gcell.overlaps(gap)),
        ("bank3", f"over residency bank 3 beside the gap, x {um(bank3_edge.x0)} to {um(gap_west)} um",
         lambda gcell: gcell.overlaps(bank3_edge)),
        ("tags", f"over tag ways 0 and 2 beside the gap, x {um(gap_east)} to {um(gap_east + BESIDE_GAP_UM)} um",
         lambda gcell: any(gcell.overlaps(edge) for edge in tag_edges)),
        ("ingress", f"ingress column, x < {um(residency.x0)} um",
         lambda gcell: ingress(*gcell.centre())),
        ("channels", f"residency channels, x {um(residency.x0)} to {um(residency.x1)} um, y < {um(residency.y1)} um",
         lambda gcell: channels(*gcell.centre())),
        ("north", f"north strip, y > {um(residency.y1)} um, x {um(residency.x0)} to {um(residency.x1)} um",
         lambda gcell: north(*gcell.centre())),
        ("band", f"decision band, y {um(band_south)} to {um(band_north)} um, x {um(gap_east)} to {um(table_east)} um",
         lambda gcell: band(*gcell.centre())),
        ("pins", f"table pin channels, x {um(gap_east)} to {um(table_east)} um outside the band",
         lambda gcell: pin_channels(*gcell.centre())),
        ("egress", f"egress column, x > {um(table_east)} um ({um(faults.x1)} by the fault queue)",
         lambda gcell: egress(*gcell.centre())),
    ]
    order = ["ingress", "channels", "bank3", "gap", "tags", "north", "band", "pins", "egress"]
    return tests, order


def count(entries, tests):
    counts = {key: [0, 0] for key, _, _ in tests}
    for entry in entries:
        key = next(key for key, _, test in tests if test(entry["gcell"]))
        counts[key][0] += 1
        counts[key][1] += entry["overflow"]
    return counts


def table(results, labels, order):
    names = list(results)
    rows = [("region", *[f"{name} {unit}" for name in names for unit in ("edges", "tracks")])]
    for key in order:
        rows.append((labels[key], *[str(value) for name in names for value in results[name][key]]))
    rows.append(("total", *[str(sum(results[name][key][column] for key in order))
                            for name in names for column in (0, 1)]))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def named(argument):
    name, equals, path = argument.partition("=")
    return (name, path) if equals else (None, argument)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, type=named,
                        help="[NAME=]congestion report of the final global route, once per revision; "
                             "NAME defaults to the report's folder")
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="final DEF of the same revision, in the same order as --report")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    args = parser.parse_args()
    if len(args.report) != len(args.defs):
        parser.error("give one --def for each --report")

    results = {}
    labels = {}
    order = []
    try:
        sizes = read_sizes(args.lef)
        for (name, report), def_path in zip(args.report, args.defs):
            name = name or Path(report).parent.name
            if name in results:
                parser.error(f"two revisions named {name}: give NAME=REPORT")
            tests, order = regions(read_macros(def_path, sizes), def_path)
            new_labels = {key: label for key, label, _ in tests}
            if labels and new_labels != labels:
                raise ReadError(f"{def_path}: the region bounds differ from those of {next(iter(results))}")
            labels = new_labels
            results[name] = count(read_report(report), tests)
    except ReadError as error:
        print("FAIL", error)
        return 1

    print(table(results, labels, order))
    return 0


if __name__ == "__main__":
    sys.exit(main())
