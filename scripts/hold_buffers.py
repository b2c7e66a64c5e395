import argparse
import re
import statistics
import sys
from pathlib import Path

CLASSES = (("port", "input ports"), ("macro", "macro inputs"), ("scan", "scan paths"), ("other", "other register paths"))
STAGES = ("2_floorplan", "3_place", "4_cts", "5_1_grt")
REPAIR_MARGIN_PS = 15.0
FEW_BUFFERS = 5
SKEW_BINS = (-10, -5, 0, 5, 10, 20, 30)
HOLD_NAME = re.compile(r"^\s*-\s+(hold\d+)\s", re.M)
LOG_LINE = re.compile(r"Inserted (\d+) hold buffers")


def read_table(path):
    notes, rows, header = {"masters": [], "references": [], "hops": []}, [], None
    for line in Path(path).read_text().splitlines():
        if line.startswith("# corner "):
            notes["corner"] = line.split()[2].rstrip(",")
            notes["layout"] = re.search(r"layout (\S+),", line).group(1)
        elif line.startswith("# hold buffers "):
            notes["count"] = int(line.split()[3])
        elif line.startswith("# master "):
            notes["masters"].append(line[len("# master "):])
        elif line.startswith("# reference "):
            notes["references"].append(line[len("# reference "):])
        elif line.startswith("# scan hops "):
            notes["hops"].append(line.split()[3:])
        elif header is None:
            header = line.split("\t")
        else:
            rows.append(dict(zip(header, line.split("\t"))))
    return notes, rows


def number(text):
    return float(text) if text not in ("", "-") else None


def values(rows, column):
    return [number(row[column]) for row in rows if number(row[column]) is not None]


def skew(row):
    launch, capture = number(row["launch_ps"]), number(row["capture_ps"])
    return None if launch is None or capture is None else capture - launch


def skews(rows):
    return [skew(row) for row in rows if skew(row) is not None]


def median(found):
    return statistics.median(found) if found else float("nan")


def span(found):
    return f"{min(found):+.1f}..{max(found):+.1f}" if found else "-"


def histogram(found):
    edges = (float("-inf"),) + SKEW_BINS + (float("inf"),)
    cells = []
    for low, high in zip(edges, edges[1:]):
        label = f"<{high:g}" if low == float("-inf") else f">={low:g}" if high == float("inf") else f"{low:g}..{high:g}"
        cells.append(f"{label}: {sum(1 for value in found if low <= value < high)}")
    return ", ".join(cells)


def by_path(rows):
    paths = {}
    for row in rows:
        if number(row["hold_ps"]) is not None:
            paths.setdefault((row["startpoint"], row["endpoint"]), []).append(row)
    return paths


# buffers a path could lose, smallest first, with its hold slack kept at keep; an estimate,
# since a buffer taken out also changes the load and slew of its neighbours
def removable(paths, keep, gain=lambda row: 0.0):
    total = 0
    for rows in paths.values():
        room = number(rows[0]["hold_ps"]) + gain(rows[0]) - keep
        for delay in sorted(values(rows, "delay_ps")):
            if delay > room:
                break
            room -= delay
            total += 1
    return total


def reconcile(notes, rows, logs):
    counts = {}
    for log in sorted(Path(logs).glob("*.log")):
        found = [int(value) for value in LOG_LINE.findall(log.read_text(errors="replace"))]
        if found:
            counts[log.stem] = sum(found)
    total = sum(counts.values())
    print(f"logs, 'Inserted N hold buffers': {', '.join(f'{stage} {count}' for stage, count in counts.items())}; "
          f"sum {total}, layout {len(rows)} ({len(rows) - total:+d})")
    before = set()
    for stage in STAGES:
        path = Path(notes["layout"]).parent / f"{stage}.def"
        if not path.exists():
            continue
        text = path.read_text(errors="replace")
        names = set(HOLD_NAME.findall(text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]))
        print(f"  {stage}.def: {len(names)}, {len(names - before)} new, {len(before - names)} gone")
        before = names
    final = {row["buffer"] for row in rows}
    print(f"  final: {len(final)}, {len(final - before)} new, {len(before - final)} gone")


def class_table(by_class):
    print(f"{'class':22} {'buffers':>7} {'paths':>6} {'hold med':>8} {'bare med':>8} {'bare<0':>6} {'setup min':>9} "
          f"{'setup med':>9} {'skew med':>8} {'clock med':>9} {'spare at 0':>10} {'spare at 15':>11}")
    for key, label in CLASSES:
        members = by_class[key]
        paths = by_path(members)
        bare = [number(rows[0]["hold_ps"]) - number(rows[0]["padding_ps"]) for rows in paths.values()]
        setups = values(members, "setup_ps")
        print(f"{label:22} {len(members):>7} {len(paths):>6} {median(values(members, 'hold_ps')):>8.1f} "
              f"{median(bare):>+8.1f} {sum(1 for value in bare if value < 0):>6} "
              f"{min(setups) if setups else float('nan'):>9.1f} {median(setups):>9.1f} {median(skews(members)):>+8.1f} "
              f"{median(values(members, 'clock_ps')):>+9.1f} {removable(paths, 0):>10} "
              f"{removable(paths, REPAIR_MARGIN_PS):>11}")
    print(f"  paths: distinct start and end; bare: hold slack less all hold buffers on the path, and bare<0 the")
    print(f"  paths that need them; spare at 0 and {REPAIR_MARGIN_PS:g}: buffers that could go with the slack kept at "
          f"0 or {REPAIR_MARGIN_PS:g} ps (estimates)")


def port_table(rows, notes):
    print("input ports, by port group; min input delays count from the reference pin's early arrival")
    for reference in notes["references"]:
        print(f"  reference {reference}")
    print(f"{'ports':18} {'buffers':>7} {'ports':>5} {'min input':>9} {'reference':>9} {'capture med':>11} "
          f"{'skew med':>8} {'clock med':>9} {'hold med':>8}")
    groups = {}
    for row in rows:
        groups.setdefault(re.sub(r"\[\d+\]$", "", row["startpoint"]), []).append(row)
    few = []
    for group, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        if len(members) < FEW_BUFFERS:
            few.append(f"{group} {len(members)}")
            continue
        delays = sorted({f"{number(row['min_input_ps']):g}" for row in members if row["min_input_ps"]})
        print(f"{group:18} {len(members):>7} {len({row['startpoint'] for row in members}):>5} "
              f"{','.join(delays):>9} {median(values(members, 'launch_ps')):>9.1f} "
              f"{median(values(members, 'capture_ps')):>11.1f} {median(skews(members)):>+8.1f} "
              f"{median(values(members, 'clock_ps')):>+9.1f} {median(values(members, 'hold_ps')):>8.1f}")
    if few:
        print(f"  fewer than {FEW_BUFFERS} buffers: {', '.join(few)}")


def macro_table(rows):
    print("macro inputs, by macro: clk and launch are late clock arrivals")
    print(f"{'macro':28} {'buffers':>7} {'pins':>5} {'clk':>6} {'launch med':>10} {'skew med':>8} {'skew range':>13} "
          f"{'clock med':>9} {'hold med':>8}")
    macros = {}
    for row in rows:
        macros.setdefault(row["endpoint"].rsplit("/", 1)[0], []).append(row)
    for macro, members in sorted(macros.items(), key=lambda item: (-len(item[1]), item[0])):
        print(f"{macro:28} {len(members):>7} {len({row['endpoint'] for row in members}):>5} "
              f"{median(values(members, 'capture_ps')):>6.1f} {median(values(members, 'launch_ps')):>10.1f} "
              f"{median(skews(members)):>+8.1f} {span(skews(members)):>13} {median(values(members, 'clock_ps')):>+9.1f} "
              f"{median(values(members, 'hold_ps')):>8.1f}")
    paths = by_path(rows)
    gain = lambda row: max(skew(row) or 0.0, 0.0)
    print(f"  with each macro clocked at its launch registers' arrival (skew 0), spare at 0 and "
          f"{REPAIR_MARGIN_PS:g}: {removable(paths, 0, gain)} and {removable(paths, REPAIR_MARGIN_PS, gain)} of "
          f"{len(rows)} (estimates)")


def scan_table(rows, notes):
    print("scan paths, by padded hop (launching and capturing flop) and the leaves of their clock pins")
    kinds = {"same leaf": [], "different leaves": [], "from scan_in": []}
    for (start, _), members in by_path(rows).items():
        if "/" not in start:
            kinds["from scan_in"].append(members[0])
        elif members[0]["launch_leaf"] == members[0]["capture_leaf"]:
            kinds["same leaf"].append(members[0])
        else:
            kinds["different leaves"].append(members[0])
    counts = {}
    for row in rows:
        kind = "from scan_in" if "/" not in row["startpoint"] else \
            "same leaf" if row["launch_leaf"] == row["capture_leaf"] else "different leaves"
        counts[kind] = counts.get(kind, 0) + 1
    print(f"{'hops':18} {'hops':>5} {'buffers':>7} {'skew med':>8} {'skew range':>13} {'clock med':>9} "
          f"{'hold med':>8} {'bare med':>8}")
    for kind, firsts in kinds.items():
        bare = [number(row["hold_ps"]) - number(row["padding_ps"]) for row in firsts]
        print(f"{kind:18} {len(firsts):>5} {counts.get(kind, 0):>7} {median(skews(firsts)):>+8.1f} "
              f"{span(skews(firsts)):>13} {median(values(firsts, 'clock_ps')):>+9.1f} "
              f"{median(values(firsts, 'hold_ps')):>8.1f} {median(bare):>+8.1f}")
    across = {(row["startpoint"], row["endpoint"]): [row] for row in kinds["different leaves"]}
    crossing = [row for row in rows if (row["startpoint"], row["endpoint"]) in across]
    for row in crossing:
        across[(row["startpoint"], row["endpoint"])].append(row)
    one_leaf = median(values(kinds["same leaf"], "clock_ps")) if kinds["same leaf"] else 0.0
    gain = lambda row: number(row["clock_ps"]) - one_leaf
    paths = {key: members[1:] for key, members in across.items()}
    print(f"  hops across leaves, were they on one leaf (clock {one_leaf:+.1f}), spare at 0 and {REPAIR_MARGIN_PS:g}: "
          f"{removable(paths, 0, gain)} and {removable(paths, REPAIR_MARGIN_PS, gain)} of {len(crossing)} (estimates)")
    for words in notes["hops"]:
        kind, count, _, skew_ps, _, clock_ps = words
        label = "same leaf" if kind == "same" else "different leaves"
        print(f"  all hops, padded or not, on {label}: {count}, skew med {skew_ps}, clock med {clock_ps}")
    ends = {}
    for row in rows:
        if not row["endpoint"].endswith("/SI"):
            pin = row["endpoint"].rsplit("/", 1)[-1]
            ends[pin] = ends.get(pin, 0) + 1
    for pin, count in sorted(ends.items()):
        print(f"  {count} buffers from scan_in end at {pin} pins")


def other_table(rows):
    print("other register paths, skew (capture less launch, late arrivals)")
    print(f"  buffers: {histogram(skews(rows))}")
    paths = [skew(members[0]) for members in by_path(rows).values() if skew(members[0]) is not None]
    print(f"  paths:   {histogram(paths)}")
    print(f"  clock med {median(values(rows, 'clock_ps')):+.1f} ps")
    outputs = sum(1 for row in rows if "/" not in row["endpoint"])
    if outputs:
        print(f"  {outputs} buffers end at output ports")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="the table of the layout script")
    parser.add_argument("--logs", help="the flow's log folder of the layout, for the count of the repair")
    arguments = parser.parse_args()
    notes, rows = read_table(arguments.table)
    faults = []
    if notes.get("count") != len(rows):
        faults.append(f"{len(rows)} rows for {notes.get('count')} hold buffers")
    unknown = [row for row in rows if not row["hold_ps"]]
    corner = notes.get("corner", "?")

    print(f"hold buffers of {notes.get('layout')} at {corner}: {len(rows)} ({'; '.join(notes['masters'])})")
    if arguments.logs:
        reconcile(notes, rows, arguments.logs)
    print("class: by the least-slack hold path through the buffer, the first that it meets of input port (other")
    print("than scan_in), macro input, scan (SI, or a scan_in port), other. In ps at the corner: skew is capture less")
    print("launch late clock arrival, a data port launching at its reference register; clock is what the clocks")
    print("take from the hold check, capture late less launch early less the credit of the clock path in common.")
    print()
    by_class = {key: [row for row in rows if row["class"] == key] for key, _ in CLASSES}
    class_table(by_class)
    ties = {}
    for row in rows:
        if row["also"]:
            ties[(row["class"], row["also"])] = ties.get((row["class"], row["also"]), 0) + 1
    for (kept, also), count in sorted(ties.items()):
        print(f"  ties: {count} buffers of class {kept} also meet {also}")
    if unknown:
        print(f"  {len(unknown)} buffers lie on no timed hold path at {corner}, classed by their fanout and fanin")
    print()
    port_table(by_class["port"], notes)
    print()
    macro_table(by_class["macro"])
    print()
    scan_table(by_class["scan"], notes)
    print()
    other_table(by_class["other"])

    for fault in faults:
        print(f"FAIL  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
