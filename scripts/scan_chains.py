import argparse
import json
import re
import sys

import change_list
from netlist import Netlist, NetlistError

CHAINS = 8
DOMAINS = {index: "clk" for index in range(7)} | {7: "pclk"}
MARGIN_CYCLES = 256

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

BENCH = """`timescale 1ns/1ps
module scan_tb;
{declarations}
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pfu dut (.*);

  initial clk = 0;
  initial pclk = 0;
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // inputs change on the falling edge, and scan_out is read there before they do
  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
{ties}
    scan_en = 1;
    test_mode = 1;
    scan_in = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      $display("SHIFT %0d %02x %02x", cycle, scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""


def trace(netlist, spare_prefix=None, changes=None):
    loads = netlist.loads()
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (name, cell)

    def next_links(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, pending = [], [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for instance, pin in loads.get(net, []):
                cell, pins = netlist.instances[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    pending.append((pins["Y"][0], inversions + bool(INVERTER.match(cell))))
        return found

    def clock_source(net):
        for _ in range(64):
            if net in ("clk", "pclk"):
                return net
            driver = drivers.get(net)
            if not driver:
                return f"undriven net {net}"
            instance, cell = driver
            pins = netlist.instances[instance][1]
            if CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"][0]
            else:
                return f"{cell} {instance}"
        return "no port within 64 stages"

    chains, faults, seen = [], [], set()
    for index in range(CHAINS):
        flops, inversions, clocks = [], 0, set()
        net, end = f"scan_in[{index}]", None
        while end is None:
            links = next_links(net)
            if len(links) != 1:
                faults.append(f"chain {index}: {len(links)} scan links after {net} "
                              f"(flop {len(flops)}), one expected")
                break
            kind, name, link_inversions = links[0]
            inversions += link_inversions
            if kind == "port":
                end = name
                break
            if name in seen:
                faults.append(f"chain {index}: flop {name} reached twice")
                break
            seen.add(name)
            flops.append(name)
            cell, pins = netlist.instances[name]
            inversions += 1
            clocks.add(clock_source(pins["CLK"][0]))
            net = pins["QN"][0]
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {end}")
        if clocks != {DOMAINS[index]}:
            faults.append(f"chain {index}: clocked by {', '.join(sorted(clocks)) or 'nothing'}, "
                          f"{DOMAINS[index]} expected")
        chains.append({"index": index, "flops": len(flops), "inversions": inversions,
                       "clocks": sorted(clocks), "complete": end == f"scan_out[{index}]", "names": flops})

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    spares = {name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)}
    off_chain = sorted(scan_flops - seen - spares)
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")

    # spare flops stay off the chains with every input on a low tie, or with every pin on
    # its net of a metal-only change's list
    listed = {}
    for (instance, pin), (_, after) in (changes or {}).items():
        if spare_prefix and instance.startswith(spare_prefix):
            listed.setdefault(instance, {})[pin] = after
    for name in sorted(spares & seen):
        faults.append(f"spare flop {name} on a chain")
    for name in sorted(spares - seen):
        cell, pins = netlist.instances[name]
        if name in listed:
            wrong = []
            for pin in sorted(set(pins) | set(listed[name])):
                nets = [net for net in pins.get(pin, []) if net]
                actual = nets[0] if len(nets) == 1 else None
                if pin not in listed[name]:
                    wrong.append(f"{pin} not on the list")
                elif actual != listed[name][pin] or len(nets) > 1:
                    wrong.append(f"{pin} on {' '.join(nets) or 'no net'}, {listed[name][pin] or 'no net'} listed")
            if wrong:
                faults.append(f"spare flop {name}: {'; '.join(wrong)}")
            continue
        loose = [pin for pin, nets in pins.items() if pin not in OUTPUT_PINS
                 and not all(drivers.get(net, ("", ""))[1].startswith("TIELO") for net in nets)]
        if loose:
            faults.append(f"spare flop {name}: {', '.join(sorted(loose))} not on a low tie")
    missing = [name for name in listed if name not in netlist.instances]
    if missing:
        faults.append(f"listed spares not in the netlist: {', '.join(sorted(missing))}")
    return chains, faults, len(scan_flops), len(spares - seen)


def write_bench(netlist, path):
    declarations, ties = [], []
    for name, (kind, high, low) in netlist.ports.items():
        if name in ("scan_in", "scan_out"):
            continue
        width = f" [{high}:{low}]" if high is not None else ""
        declarations.append(f"  logic{width} {name};")
        if kind == "input" and name not in ("clk", "pclk", "scan_en", "test_mode"):
            # the resets stay inactive; shift selects the scan input of every flop anyway
            ties.append(f"    {name} = '{'1' if name in ('rst_n', 'presetn') else '0'};")
    with open(path, "w") as bench:
        bench.write(BENCH.format(declarations="\n".join(declarations), ties="\n".join(ties)))


def judge(chains, log_path):
    stream = []
    ended = False
    for line in open(log_path):
        if line.startswith("SHIFT END"):
            ended = True
        elif line.startswith("SHIFT "):
            _, cycle, scan_in, scan_out = line.split()
            if int(cycle) != len(stream):
                raise ValueError(f"cycle {cycle} out of order")
            stream.append((int(scan_in, 16), int(scan_out, 16)))
    if not ended:
        return [], ["simulation log has no SHIFT END line"]
    rows, faults = [], []
    for chain in chains:
        index, length = chain["index"], chain["flops"]
        polarity = chain["inversions"] % 2
        compared = len(stream) - length - 1
        if compared < MARGIN_CYCLES // 2:
            faults.append(f"chain {index}: only {compared} cycles compared")
            continue
        # the scan input driven at falling edge k appears at scan_out at falling edge k + length
        misses = sum(1 for cycle in range(length + 1, len(stream))
                     if (stream[cycle][1] >> index & 1) != ((stream[cycle - length][0] >> index & 1) ^ polarity))
        rows.append((index, length, chain["inversions"], compared, misses))
        if misses:
            faults.append(f"chain {index}: {misses} of {compared} bits wrong at a lag of {length} cycles")
    return rows, faults


def verilog_name(name):
    return name + " " if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def cut(netlist_path, case_path, output_path, spare_prefix, changes=None):
    """Ties the scan input of one flop low, as the failing case of this check."""
    case = json.load(open(case_path))
    netlist = Netlist(netlist_path)
    chains, faults, _, _ = trace(netlist, spare_prefix, changes)
    if faults:
        raise NetlistError("the netlist to cut has faults of its own: " + faults[0])
    flop = chains[case["chain"]]["names"][case["link"]]
    # a tie of the design, since the spares' ties must carry spare inputs alone
    low = next(pins["L"][0] for name, (cell, pins) in netlist.instances.items()
               if cell.startswith("TIELO") and not (spare_prefix and name.startswith(spare_prefix)))
    text = open(netlist_path).read()
    start = text.index(" " + verilog_name(flop)) + 1
    end = text.index(";", start)
    statement = re.sub(r"\.SI\([^)]*\)", ".SI(" + verilog_name(low).replace("\\", "\\\\") + ")", text[start:end])
    with open(output_path, "w") as netlist_file:
        netlist_file.write(text[:start] + statement + text[end:])
    print(f"chain {case['chain']} cut before flop {case['link']}, {flop}, whose scan input now comes from {low}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table, written by trace and read by judge")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--log", help="simulation log to judge")
    parser.add_argument("--cut", help="case naming the chain and link to cut")
    parser.add_argument("--write", help="netlist with the cut")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, whose flops stay off the chains")
    parser.add_argument("--list", help="list of a metal-only change, whose spare flops are held to their listed nets")
    arguments = parser.parse_args()

    try:
        changes = change_list.read(arguments.list) if arguments.list else None
    except (OSError, ValueError) as error:
        print(f"FAIL  change list: {error}")
        return 1

    if arguments.cut:
        cut(arguments.netlist, arguments.cut, arguments.write, arguments.spare_prefix, changes)
        return 0

    if arguments.log is None:
        try:
            netlist = Netlist(arguments.netlist)
        except NetlistError as error:
            print(f"FAIL  netlist: {error}")
            return 1
        chains, faults, scan_flops, spares = trace(netlist, arguments.spare_prefix, changes)
        for chain in chains:
            print(f"chain {chain['index']}: {chain['flops']} flops, {chain['inversions']} inversions, "
                  f"clock {'/'.join(chain['clocks']) or '-'}")
        print(f"scan flops in the netlist: {scan_flops}")
        if arguments.spare_prefix and changes is not None:
            listed = len({instance for instance, _ in changes if instance.startswith(arguments.spare_prefix)
                          and SCAN_FLOP.match(netlist.instances.get(instance, ("", {}))[0])})
            print(f"spare flops left out: {spares}, on no chain: {listed} on the change list with every pin "
                  f"on its listed net, the others with inputs tied low")
        elif arguments.spare_prefix:
            print(f"spare flops left out: {spares}, inputs tied low, on no chain")
        cycles = max([chain["flops"] for chain in chains] + [0]) + MARGIN_CYCLES
        with open(arguments.chains, "w") as table:
            json.dump({"chains": chains, "cycles": cycles, "faults": faults}, table, indent=1)
        if arguments.bench:
            write_bench(netlist, arguments.bench)
        for fault in faults:
            print(f"FAIL  {fault}")
        return 1 if faults else 0

    # a chain that could not be traced is still compared over the flops that were found,
    # so that the simulation shows the break too
    table = json.load(open(arguments.chains))
    rows, faults = judge(table["chains"], arguments.log)
    faults = table["faults"] + faults
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'compared':>8} {'wrong':>6}")
    for row in rows:
        print(f"{row[0]:>5} {row[1]:>6} {row[2]:>10} {row[3]:>8} {row[4]:>6}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if not faults:
        print(f"PASS  scan shift: {len(rows)} chains, {sum(row[1] for row in rows)} flops")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
