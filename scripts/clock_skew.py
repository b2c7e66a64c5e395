import argparse
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "pclk")
PORT_SKEW_LIMIT_PS = 30.0
REVISION_ARRIVAL_LIMIT_PS = 5.0


def read_tables(paths):
    arrivals, sources, faults = {}, [], []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            faults.append(f"{path}: {error}")
            continue
        for number, line in enumerate(lines, 1):
            if line.startswith("# parasitics:"):
                sources.append(f"{path}: {line[2:]}")
                continue
            fields = line.split("\t")
            try:
                corner, clock, kind, pin, arrival = fields
                arrivals.setdefault((corner, clock, kind), []).append((float(arrival), pin))
            except ValueError:
                faults.append(f"{path}:{number}: unparsed line: {line[:80]}")
    return arrivals, sources, faults


def mean(values):
    return sum(value for value, _ in values) / len(values)


def macro_table(arrivals, corner, faults):
    macros = {pin: value for value, pin in arrivals.get((corner, "clk", "macro"), [])}
    around = {}
    for kind in ("launch", "capture"):
        for value, pins in arrivals.get((corner, "clk", f"macro_{kind}"), []):
            macro_pin = pins.split(" ")[0]
            around.setdefault(macro_pin, {}).setdefault(kind, []).append((value, pins))
    print(f"{'corner':6} {'macro clock pin':44} {'pin ps':>7} {'launch':>7} {'capture':>7} {'mean':>7} {'pin-mean':>8}")
    for macro_pin in sorted(macros):
        groups = around.get(macro_pin, {})
        if "launch" not in groups or "capture" not in groups:
            faults.append(f"{corner}: no launching or capturing registers found for {macro_pin}")
            continue
        both = groups["launch"] + groups["capture"]
        print(f"{corner:6} {macro_pin:44} {macros[macro_pin]:>7.1f} {mean(groups['launch']):>7.1f} "
              f"{mean(groups['capture']):>7.1f} {mean(both):>7.1f} {macros[macro_pin] - mean(both):>+8.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="arrival tables, one for each corner")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--other", nargs="+", default=[],
                        help="the other revision's tables, whose port registers' mean arrival must lie near")
    arguments = parser.parse_args()

    arrivals, sources, faults = read_tables(arguments.tables)
    for source in sources:
        print(source)
    print(f"{'corner':6} {'clock':5} {'pins':8} {'count':>5} {'min ps':>7} {'mean ps':>7} {'max ps':>7} {'skew ps':>7}")
    for corner in arguments.corners:
        for clock in CLOCKS:
            registers = arrivals.get((corner, clock, "register"), []) + arrivals.get((corner, clock, "port"), [])
            groups = (("registers", registers), ("ports", arrivals.get((corner, clock, "port"), [])),
                      ("macros", arrivals.get((corner, clock, "macro"), [])))
            for label, values in groups:
                if not values:
                    if label != "macros" or clock == "clk":
                        faults.append(f"{corner} {clock}: no {label}")
                    continue
                times = [value for value, _ in values]
                low, high = min(values), max(values)
                skew = high[0] - low[0]
                print(f"{corner:6} {clock:5} {label:8} {len(times):>5} {low[0]:>7.1f} "
                      f"{sum(times) / len(times):>7.1f} {high[0]:>7.1f} {skew:>7.1f}")
                if label == "ports" and skew > PORT_SKEW_LIMIT_PS:
                    faults.append(f"{corner} {clock}: port register skew {skew:.1f} ps over {PORT_SKEW_LIMIT_PS:.0f} ps, "
                                  f"earliest {low[1]}, latest {high[1]}")
    for corner in arguments.corners:
        macro_table(arrivals, corner, faults)

    # mean arrival at the port registers against the other revision's, since the chip's
    # tree is balanced once for both
    if arguments.other:
        other, other_sources, other_faults = read_tables(arguments.other)
        faults += other_faults
        for source in other_sources:
            print(f"other revision: {source}")
        print(f"{'corner':6} {'ports mean ps':>13} {'other ps':>9} {'difference':>10}")
        for corner in arguments.corners:
            own_ports = arrivals.get((corner, "clk", "port"), [])
            other_ports = other.get((corner, "clk", "port"), [])
            if not own_ports or not other_ports:
                faults.append(f"{corner}: port registers missing in one revision's table")
                continue
            difference = mean(own_ports) - mean(other_ports)
            print(f"{corner:6} {mean(own_ports):>13.1f} {mean(other_ports):>9.1f} {difference:>+10.1f}")
            if abs(difference) > REVISION_ARRIVAL_LIMIT_PS:
                faults.append(f"{corner} clk: port registers' mean arrival {difference:+.1f} ps from the other "
                              f"revision's, over {REVISION_ARRIVAL_LIMIT_PS:.0f} ps")

    for fault in faults:
        print(f"FAIL  {fault}")
    if not faults:
        compared = f", mean arrival within {REVISION_ARRIVAL_LIMIT_PS:.0f} ps of the other revision's" if arguments.other else ""
        print(f"PASS  port register skew within {PORT_SKEW_LIMIT_PS:.0f} ps at {', '.join(arguments.corners)}{compared}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
