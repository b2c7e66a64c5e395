#!/usr/bin/env python3
"""Write a copy of a DEF or a routed netlist with one instance pin moved to another net."""

import argparse
import re
import sys


def move_in_def(lines, instance, pin, net):
    connection = f"( {instance} {pin} )"
    section, hits, target = None, [], []
    for index, line in enumerate(lines):
        if re.match(r"(NETS|END NETS)\b", line):
            section = line.split()[0]
        elif section == "NETS":
            if connection in line:
                hits.append(index)
            if re.match(r"\s*- " + re.escape(net) + r"(\s|$)", line):
                target.append(index)
    if len(hits) != 1 or len(target) != 1:
        raise SystemExit(f"{connection} on {len(hits)} net lines and net {net} on {len(target)}, one each expected")
    lines[hits[0]] = lines[hits[0]].replace(connection + " ", "", 1).replace(connection, "", 1)
    start = lines[target[0]].index(f"- {net}") + len(f"- {net}")
    lines[target[0]] = lines[target[0]][:start] + f" {connection}" + lines[target[0]][start:]


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def move_in_netlist(lines, instance, pin, net):
    text = "".join(lines)
    head = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", text, re.M)
    if not head:
        raise SystemExit(f"no instance {instance} in the netlist")
    end = text.index(";", head.end())
    statement, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({verilog_name(net)})", text[head.end():end])
    if count != 1:
        raise SystemExit(f"{instance} has {count} pins {pin}, one expected")
    lines[:] = [text[:head.end()] + statement + text[end:]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="layout")
    source.add_argument("--netlist")
    parser.add_argument("--pin", nargs=2, metavar=("INSTANCE", "PIN"), required=True)
    parser.add_argument("--to", required=True, metavar="NET")
    parser.add_argument("--write", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.layout or arguments.netlist).readlines()
    move = move_in_def if arguments.layout else move_in_netlist
    move(lines, *arguments.pin, arguments.to)
    with open(arguments.write, "w") as output:
        output.writelines(lines)
    print(f"{' '.join(arguments.pin)} moved to {arguments.to}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
