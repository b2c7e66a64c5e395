import argparse
import json
import os
import re
import sys
from pathlib import Path

MACROS = 16
TOLERANCE = 0.10
# the rates carry six digits and the run starts and ends within a cycle
EDGE_SLACK = 2
ACTIVITY = re.compile(r'set "?::so::activity\((.+)\)"? \{(\S+) (\S+)\}$')
RUN = re.compile(r"on the run (.+), mode (\S+), corner (\S+)$")
VOLTS = {"V": 1.0, "mV": 1e-3}
FARADS = {"pf": 1e-12, "ff": 1e-15}
WATTS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}


class Unreadable(Exception):
    pass


def text_of(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{where}: {word!r} is not a number") from None


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_activity(path):
    rates = {}
    for index, line in enumerate(text_of(path).splitlines(), 1):
        # sign-off's own setter follows the last pin
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            raise Unreadable(f"{path} line {index} cannot be parsed: {line[:100]}")
        where = f"{path} line {index}"
        rates[plain(match[1])] = (number(match[2], where), number(match[3], where))
    if not rates:
        raise Unreadable(f"{path} holds no activity")
    return rates


def read_instances(path):
    lines = text_of(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{path} does not start with the power report's header")
    instances = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path} line {index} cannot be parsed: {line[:100]}")
        instances[fields[0]] = (fields[1], number(fields[5], f"{path} line {index}"))
    return instances


def group(text, at):
    depth = 0
    for index in range(text.index("{", at), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[at:index + 1]
    raise Unreadable("a Liberty group is not closed")


def attribute(text, name, path):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", text)
    if not match:
        raise Unreadable(f"{path} has no {name}")
    return match[1].strip()


def table_value(text, kind, path):
    match = re.search(rf"\b{kind}\s*\([^)]*\)\s*{{[^}}]*values\s*\(\s*\"([^\"]+)\"", text)
    if not match:
        raise Unreadable(f"{path}: the clock pin has no {kind} table")
    values = {number(word, path) for word in match[1].replace(",", " ").split()}
    # the table is indexed by slew only, and a slew-dependent energy would need the run's slew at the pin
    if len(values) != 1:
        raise Unreadable(f"{path}: the clock pin's {kind} changes with slew")
    return values.pop()


def clock_pin_figures(path):
    text = text_of(path)
    volts = re.search(r'voltage_unit\s*:\s*"([\d.]+)(\w+)"', text)
    farads = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    watts = re.search(r'leakage_power_unit\s*:\s*"([\d.]+)(\w+)"', text)
    if not (volts and farads and watts) or volts[2] not in VOLTS or farads[2].lower() not in FARADS or watts[2] not in WATTS:
        raise Unreadable(f"{path}: its voltage, capacitance or leakage unit cannot be read")
    joules = (float(volts[1]) * VOLTS[volts[2]]) ** 2 * float(farads[1]) * FARADS[farads[2].lower()]

    clocks = [(match[1], group(text, match.start())) for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)", text)]
    clocks = [(name, body) for name, body in clocks if re.search(r"\bclock\s*:\s*true\b", body)]
    if len(clocks) != 1:
        raise Unreadable(f"{path} has {len(clocks)} clock pins, one expected")
    name, body = clocks[0]
    if body.count("internal_power") != 1 or re.search(r"\bwhen\s*:", body):
        raise Unreadable(f"{path}: the clock pin's energy is not one unconditional internal_power group")
    energy = (table_value(body, "rise_power", path) + table_value(body, "fall_power", path)) * joules

    if "leakage_power(" in text.replace(" ", ""):
        raise Unreadable(f"{path} has state-dependent leakage")
    leakage = number(attribute(text, "cell_leakage_power", path), path) * float(watts[1]) * WATTS[watts[2]]
    return name, energy, leakage, attribute(text, "default_operating_conditions", path)


# each macro's view in the kit, held to the copy that the power run read at its corner
def views(cells, liberty, power, corner):
    read = {}
    for path in sorted(power.glob("macro*.lib")):
        match = re.match(r"\s*library\s*\(\s*(\w+)\s*\)", text_of(path))
        if match:
            read[match[1]] = path
    found = {}
    for cell in cells:
        path = liberty / f"{cell}.lib"
        if cell not in read:
            raise Unreadable(f"the power run read no Liberty view of {cell} in {power}")
        figures = clock_pin_figures(path)
        if figures[:3] != clock_pin_figures(read[cell])[:3]:
            raise Unreadable(f"{path} differs in clock energy or leakage from the view that the power run read at {corner}")
        found[cell] = figures
    return found


def rate(activity, name, path):
    if name not in activity:
        raise Unreadable(f"{name} has no activity in {path}")
    return activity[name]


def main():
    parser = argparse.ArgumentParser(description="Gate and access duty of each SRAM macro in sign-off's power run, against its power.")
    parser.add_argument("out", type=Path, help="out folder of a sign-off run that ran the power check")
    parser.add_argument("--activity", type=Path, help="activity file in place of the run's own")
    parser.add_argument("--liberty", type=Path, help="folder of the macro views (default: the kit's NLDM folder)")
    args = parser.parse_args()

    # inputs
    if args.liberty is None:
        if "FLOW_HOME" not in os.environ:
            raise Unreadable("FLOW_HOME is not set, and no --liberty folder was given")
        args.liberty = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    activity_path = args.activity or args.out / "activity" / "activity.tcl"
    power = args.out / "power"
    report_path = args.out / "report.json"
    try:
        report = json.loads(text_of(report_path))
        check = report["checks"]["power"]
        length_ns = report["figures"]["workload_ns"]
        macro_mw, total_mw = report["figures"]["macro_power_mw"], report["figures"]["power_mw"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise Unreadable(f"{report_path} holds no figures of a power check that ran") from None
    total_item = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    run = RUN.search(total_item[0]) if total_item else None
    if not run:
        raise Unreadable(f"{report_path} does not give the power run's workload, mode and corner")
    activity = read_activity(activity_path)
    instances = read_instances(power / "instances.tsv")
    unannotated = {plain(line.strip()) for line in text_of(power / "unannotated.txt").splitlines() if line.strip()}

    # macros and their gates
    macros = sorted(name for name, (cell, _) in instances.items() if cell.startswith("fakeram"))
    if len(macros) != MACROS:
        raise Unreadable(f"the power report holds {len(macros)} macros, {MACROS} expected")
    figures = views({instances[name][0] for name in macros}, args.liberty, power, run[3])

    rows, faults, ungated, mismatched = [], [], [], []
    for macro in macros:
        if not macro.endswith(".u_ram"):
            raise Unreadable(f"{macro} is not the u_ram of an SRAM wrapper")
        gate = macro.removesuffix("u_ram") + "u_clock_gate.u_icg"
        if not instances.get(gate, ("",))[0].startswith("ICG"):
            raise Unreadable(f"{macro} has no clock gate {gate} in the power report")
        cell = instances[macro][0]
        clock_pin, energy, leakage, conditions = figures[cell]

        clock_rate = rate(activity, f"{gate}.CLK", activity_path)[0]
        gated = rate(activity, f"{gate}.ENA", activity_path)[1]
        access = rate(activity, f"{macro}.ce_in", activity_path)[1]
        edges = clock_rate * length_ns * 1e-9 / 2
        if edges < 1:
            raise Unreadable(f"the clock of {gate} does not run in {activity_path}")

        # the enable covers ce by design, so the edges opened for nothing are the difference
        idle = round((gated - access) * edges)
        if idle < 0:
            faults.append(f"{macro}: ce is high on {-idle} more edges than its gate enable")

        # the enable's share of time stands for its share of edges only if it moves at clk edges,
        # which the gated clock's own count shows
        gated_clock = f"{gate}.GCLK"
        if gated_clock not in activity or gated_clock in unannotated or f"{macro}.{clock_pin}" in unannotated:
            ungated.append(macro)
        elif abs(activity[gated_clock][0] * length_ns * 1e-9 / 2 - gated * edges) > EDGE_SLACK:
            opened = activity[gated_clock][0] * length_ns * 1e-9 / 2
            mismatched.append(f"{gate} opened on {opened:.0f} edges, and its enable was high for {gated * edges:.0f} cycles")

        per_edge_w = energy * clock_rate / 2
        expected_w = gated * per_edge_w + leakage
        reported_w = instances[macro][1]
        within = abs(reported_w - expected_w) <= TOLERANCE * expected_w
        if not within:
            faults.append(f"{macro}: {reported_w * 1e3:.3f} mW in the report, {expected_w * 1e3:.3f} mW expected")
        rows.append({"macro": macro, "cell": cell, "gated": gated, "access": access, "idle": idle, "edges": edges,
                     "reported": reported_w, "expected": expected_w, "within": within, "every_edge": per_edge_w + leakage})

    # table
    header = ("macro", "cell", "gated duty", "access duty", "opened for nothing", "share", "report mW", "expected mW", "within 10%")
    lines = [header]
    for row in rows:
        lines.append((row["macro"], row["cell"], f"{100 * row['gated']:.2f}%", f"{100 * row['access']:.2f}%", f"{row['idle']:,}",
                      f"{100 * max(row['idle'], 0) / row['edges']:.2f}%", f"{row['reported'] * 1e3:.3f}",
                      f"{row['expected'] * 1e3:.3f}", "yes" if row["within"] else "no"))
    reported_mw = sum(row["reported"] for row in rows) * 1e3
    expected_mw = sum(row["expected"] for row in rows) * 1e3
    every_edge_mw = sum(row["every_edge"] for row in rows) * 1e3
    idle_edges = sum(max(row["idle"], 0) for row in rows)
    lines.append(("total", "", "", "", f"{idle_edges:,}", "", f"{reported_mw:.3f}", f"{expected_mw:.3f}", ""))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, line in enumerate(lines):
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
        if index in (0, len(lines) - 2):
            print(rule)
    print(rule)

    # summary
    configured_mw = macro_mw - reported_mw
    conditions = sorted({figures[row["cell"]][3] for row in rows})
    print()
    print(f"clk rose {rows[0]['edges']:,.0f} times in the {length_ns:,.1f} ns of the run {run[1]}, mode {run[2]}, corner {run[3]}, "
          f"with the macro views at {', '.join(conditions)}.")
    print(f"Macro power is {macro_mw:.2f} mW of {total_mw:.2f} mW: {reported_mw:.2f} mW from the Liberty views "
          f"and {configured_mw:.2f} mW that the configuration adds.")
    print(f"Clocked on every edge, the same views would give {every_edge_mw:.2f} mW, "
          f"or {every_edge_mw + configured_mw:.2f} mW with the configured part.")
    if ungated:
        print(f"NOT MEASURED: the power run took the gated clock of {', '.join(ungated)} without simulated activity, "
              f"so the report's figures are the timer's estimates and not a measured saving.")
    else:
        print(f"Every gated clock net of the {MACROS} macros had simulated activity in the power run.")
    for line in mismatched:
        print(f"The enable's duty is not the gate's: {line}.")
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    return 1 if faults or ungated or mismatched else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as problem:
        print(f"macro_duty: {problem}", file=sys.stderr)
        sys.exit(1)
