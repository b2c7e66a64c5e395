"""Power breakdown of sign-off runs, as an RST table.

Reads, for each sign-off folder given (build/signoff/NAME of one run):

* report.json: the run's figures (power_mw, macro_power_mw, clock_power_mw, ...);
* power/instances.tsv: each instance with its internal, switching and leakage power (W);
* power/clocks.log: the instances that the power check groups as clock network
  ("GROUP clock", every instance whose output carries a clock) and as registers
  ("GROUP sequential", which holds the macros too);

and the configured per-macro power (power.macro_mw) from the sign-off configuration files.
The configured part does not appear in instances.tsv: it is the difference between the
report's total and the sum of the instances, and the script checks that difference
against the configuration. Every group is also checked against the report's own figure.

    python3 scripts/power_breakdown.py base=build/signoff/pfu range=build/signoff/pfu-range
"""

import argparse
import csv
import json
import sys
import tomllib
from collections import Counter
from pathlib import Path

CONFIGS = ("signoff/pfu.limits.toml",)
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")  # fill, decap and taps: no power, counted in no group
TOLERANCE_MW = 0.005


def configured_macro_mw(paths):
    figures = {}
    for path in paths:
        with open(path, "rb") as handle:
            figures.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    return figures


def groups_of(clocks_log):
    clock, sequential = set(), set()
    for line in open(clocks_log):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            (clock if fields[1] == "clock" else sequential).add(fields[2])
    return clock, sequential


def breakdown(folder, macro_mw):
    folder = Path(folder)
    figures = json.load(open(folder / "report.json"))["figures"]
    clock, sequential = groups_of(folder / "power" / "clocks.log")
    parts = {name: {"count": 0, "dynamic": 0.0, "leakage": 0.0}
             for name in ("macros", "clock", "registers", "logic")}
    macro_cells = Counter()
    with open(folder / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            if cell.startswith(PHYSICAL):
                continue
            if cell.startswith("fakeram"):
                part = "macros"
                macro_cells[cell] += 1
            elif name in clock:
                part = "clock"
            elif name in sequential:
                part = "registers"
            else:
                part = "logic"
            mw = {key: float(row[key + "_w"]) * 1e3 for key in ("internal", "switching", "leakage")}
            parts[part]["count"] += 1
            parts[part]["dynamic"] += mw["internal"] + mw["switching"]
            parts[part]["leakage"] += mw["leakage"]
    configured = sum(macro_mw[cell] * count for cell, count in macro_cells.items())
    instances_total = sum(p["dynamic"] + p["leakage"] for p in parts.values())
    faults = []
    checks = (("power_mw", instances_total + configured),
              ("macro_power_mw", parts["macros"]["dynamic"] + parts["macros"]["leakage"] + configured),
              ("clock_power_mw", parts["clock"]["dynamic"] + parts["clock"]["leakage"]),
              ("sequential_power_mw", parts["registers"]["dynamic"] + parts["registers"]["leakage"]),
              ("combinational_power_mw", parts["logic"]["dynamic"] + parts["logic"]["leakage"]),
              ("leakage_power_mw", sum(p["leakage"] for p in parts.values())))
    for figure, value in checks:
        if abs(figures[figure] - value) > TOLERANCE_MW:
            faults.append(f"{folder}: {figure} is {figures[figure]:.3f} mW in report.json, {value:.3f} mW here")
    return {"parts": parts, "configured": configured, "macro_cells": macro_cells,
            "total": figures["power_mw"], "faults": faults}


def table(results):
    names = list(results)
    rows = [("part", *[f"{n} {h}" for n in names for h in ("cells", "mW", "leakage")])]
    labels = (("macros", "macros, Liberty view"), ("configured", "macros, configured power.macro_mw"),
              ("clock", "clock network (tree buffers, clock gates)"), ("registers", "registers (flops)"),
              ("logic", "other logic"))
    for key, label in labels:
        row = [label]
        for name in names:
            result = results[name]
            if key == "configured":
                count = sum(result["macro_cells"].values())
                row += [str(count), f"{result['configured']:.2f}", ""]
            else:
                part = result["parts"][key]
                row += [f"{part['count']:,}", f"{part['dynamic'] + part['leakage']:.2f}", f"{part['leakage']:.2f}"]
        rows.append(row)
    total = ["total"]
    for name in names:
        result = results[name]
        leakage = sum(p["leakage"] for p in result["parts"].values())
        total += ["", f"{result['total']:.2f}", f"{leakage:.2f}"]
    rows.append(total)
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, a sign-off folder holding report.json and power/")
    parser.add_argument("--config", action="append", help="sign-off configuration with power.macro_mw")
    args = parser.parse_args()
    macro_mw = configured_macro_mw(args.config or CONFIGS)
    results = {}
    for run in args.runs:
        name, _, folder = run.partition("=")
        results[name] = breakdown(folder, macro_mw)
    print(table(results))
    faults = [fault for result in results.values() for fault in result["faults"]]
    for fault in faults:
        print("FAIL", fault, file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
