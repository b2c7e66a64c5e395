import argparse
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "pclk")
PORT_SKEW_LIMIT_PS = 30.0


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="arrival tables, one for each corner")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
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
    for fault in faults:
        print(f"FAIL  {fault}")
    if not faults:
        print(f"PASS  port register skew within {PORT_SKEW_LIMIT_PS:.0f} ps at {', '.join(arguments.corners)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
