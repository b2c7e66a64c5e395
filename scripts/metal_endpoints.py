"""Sign-off's worst setup and hold slack at each register pin that a metal-only change drives, from its timing tables."""

import argparse
import sys


def endpoints(list_path):
    """Register data pins on a net that the change connects: the rewired pins and the listed flip-flops' inputs."""
    rows = [line.split() for line in open(list_path) if line.split() and not line.lstrip().startswith("#")]
    if any(len(row) != 4 for row in rows):
        raise ValueError(f"{list_path}: a row without four fields")
    pins = set()
    for instance, pin, before, after in rows:
        if pin in ("D", "SI", "SE") and after not in ("-", before):
            pins.add(f"{instance}/{pin}")
    if not pins:
        raise ValueError(f"{list_path}: no register pin changes net")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder of the level")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--endpoint", action="append", default=[],
                        help="another register pin, behind a rewired gate input")
    args = parser.parse_args()

    try:
        pins = endpoints(args.list) | set(args.endpoint)
        print(f"# sign-off's tables in {args.timing}, mode {args.mode}: slack in ps at each register pin that the change drives")
        print("corner\tcheck\tpin\tslack_ps\tfrom")
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            path = f"{args.timing}/{args.mode}/{corner}/sta.tsv"
            worst = {}
            for line in open(path):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[2] != check:
                    continue
                if len(fields) < 7:
                    raise ValueError(f"{path}: unparsed line: {line.strip()[:80]}")
                slack, pin, start = float(fields[4]), fields[5], fields[6]
                if pin in pins and (pin not in worst or slack < worst[pin][0]):
                    worst[pin] = (slack, start)
            missing = sorted(pins - set(worst))
            if missing:
                raise ValueError(f"{path}: no {check} slack at {', '.join(missing)}")
            for pin in sorted(worst, key=lambda pin: worst[pin][0]):
                print(f"{corner}\t{check}\t{pin}\t{worst[pin][0] * 1000:.1f}\t{worst[pin][1]}")
    except (OSError, ValueError) as error:
        print(f"metal_endpoints: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
