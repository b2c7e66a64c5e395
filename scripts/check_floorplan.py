#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

INTERFACES = {
    "west": ["miss0_", "miss1_", "miss2_", "miss3_", "relay_", "resolution_", "ack_"],
    "east": ["replay_", "invalidate_", "forward_", "fault_"],
    "north": ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr",
              "clk", "rst_n", "pclk", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"],
}
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TABLE_MACROS = ("fakeram7_256x34", "fakeram_256x64", "fakeram7_256x32")
CHAINS = 8
CHAIN_SPREAD = 0.10
UTILIZATION_TOLERANCE = 4.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.soft_blockages = []
        self.nets = {}
        section = None
        for statement in self.statements(path):
            words = statement.split()
            head = words[0]
            if head == "END":
                section = None
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = head
            elif section:
                self.section(section, statement)
            elif head == "UNITS":
                self.units = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(n) / self.units for n in re.findall(r"-?\d+", statement)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                count = int(words[7]) if "DO" in words else 1
                step = float(words[words.index("STEP") + 1]) if "STEP" in words else 0
                self.rows.append((words[2], float(words[3]) / self.units, float(words[4]) / self.units, count * step / self.units))

    @staticmethod
    def statements(path):
        """DEF statements end with a semicolon, but END lines have none."""
        pending = []
        for line in open(path):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not pending and stripped.startswith("END "):
                yield stripped
                continue
            pending.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(pending)[:-1].strip()
                pending = []

    def section(self, section, statement):
        words = statement.split()
        if words[0] != "-":
            return
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            place = (float(match[2]) / self.units, float(match[3]) / self.units, match[4]) if match else None
            self.components[words[1]] = (words[2], place)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if match and not re.search(r"\+ USE (POWER|GROUND)", statement):
                self.pins[words[1]] = (layer[1] if layer else None, float(match[2]) / self.units, float(match[3]) / self.units)
        elif section == "BLOCKAGES":
            rectangle = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if words[1] == "PLACEMENT" and "+ SOFT" in statement and rectangle:
                self.soft_blockages.append(tuple(float(n) / self.units for n in rectangle.groups()))
        elif section == "NETS":
            self.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def interface_of(port):
    for edge, prefixes in INTERFACES.items():
        for prefix in prefixes:
            if port == prefix or port.startswith(prefix) and (prefix.endswith("_") or port[len(prefix):len(prefix) + 1] in ("[", "")):
                return edge, prefix
    return None, None


def bit(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match[1]) if match else -1


def check(layout, settings, sizes, base=None):
    results = []
    macros = {name: (master, place) for name, (master, place) in layout.components.items()
              if master.startswith("fakeram")}

    def box(name):
        master, (x, y, orient) = layout.components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # utilization: cells with taps, without fill, over the core less the macros, of the
    # base netlist when its floorplan is given, since that netlist fixes the outline
    base = base or layout
    if base.rows:
        core = (min(r[1] for r in base.rows), min(r[2] for r in base.rows),
                max(r[1] + r[3] for r in base.rows), max(r[2] + sizes[r[0]][1] for r in base.rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in macros.values())
        cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in base.components.values()
                        if master in sizes and not master.startswith(("fakeram", "FILLER", "DECAP")))
        utilization = 100 * cell_area / (core_area - macro_area)
        target = float(settings.get("PFU_UTILIZATION", 50))
        results.append(("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                        f"{utilization:.1f}% of {core_area - macro_area:.0f} um2 free core (target {target:g}% within {UTILIZATION_TOLERANCE:g})"))
    else:
        results.append(("utilization", False, "the DEF has no rows"))

    # macros: placed, N or MY (FN in DEF), inside the die
    wrong = [f"{name} {place[2] if place else 'unplaced'}" for name, (master, place) in macros.items()
             if not place or place[2] not in ("N", "FN")]
    results.append(("macro orientation", bool(macros) and not wrong,
                    f"{len(macros)} macros" + (", wrong: " + ", ".join(wrong[:4]) if wrong else ", all N or MY")))

    # keep-outs: no cell in a macro halo, soft blockages over the table and queue channels
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    placed = {name: box(name) for name, (master, place) in macros.items() if place}
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in placed.values()]
    intruders = []
    for name, (master, place) in layout.components.items():
        if master.startswith("fakeram") or not place or master not in sizes:
            continue
        x, y = place[0], place[1]
        cell = (x, y, x + sizes[master][0], y + sizes[master][1])
        if any(overlap(cell, halo) for halo in halos):
            intruders.append(name)
    results.append(("macro halos", not intruders,
                    f"{len(intruders)} cells inside a halo of {halo_x:g} x {halo_y:g} um" + (f" ({', '.join(intruders[:3])})" if intruders else "")))
    table = [(placed[name], macros[name][1][2]) for name in placed if macros[name][0] in TABLE_MACROS]
    facing = 0
    for left, left_orient in table:
        for right, right_orient in table:
            gap = right[0] - left[2]
            if left_orient == "FN" and right_orient == "N" and 0 < gap < 20 and left[1] == right[1]:
                facing += 1
                channel = (left[2], left[1], right[0], left[3])
                if not any(overlap(channel, blockage) for blockage in layout.soft_blockages):
                    results.append(("channel keep-out", False, f"no soft blockage between x {left[2]:.2f} and {right[0]:.2f} um at y {left[1]:.2f} um"))
    results.append(("channel keep-outs", facing > 0 and len(layout.soft_blockages) >= facing,
                    f"{facing} facing table and queue pairs, {len(layout.soft_blockages)} soft blockages"))

    # pins: each interface on its edge and layers, contiguous and in bit order
    if layout.die:
        left, bottom, right, top = layout.die
        order = {}
        misplaced = []
        for port, (layer, x, y) in sorted(layout.pins.items()):
            edge, prefix = interface_of(port)
            distances = {"west": x - left, "east": right - x, "north": top - y, "south": y - bottom}
            side = min(distances, key=distances.get) if min(distances.values()) < 1.0 else "inside"
            if edge is None or side != edge or layer not in PIN_LAYERS[edge]:
                misplaced.append(f"{port} ({side}, {layer})")
                continue
            order.setdefault(prefix, []).append((y if edge in ("west", "east") else x, bit(port), port))
        results.append(("pin sides", len(layout.pins) > 0 and not misplaced,
                        f"{len(layout.pins) - len(misplaced)} of {len(layout.pins)} pins on their interface's edge and layers"
                        + (f", not: {', '.join(misplaced[:4])}" if misplaced else "")))
        scrambled = []
        for prefix, pins in order.items():
            buses = {}
            for position, index, port in pins:
                if index >= 0:
                    buses.setdefault(port.rsplit("[", 1)[0], []).append((position, index))
            for bus, bits in buses.items():
                indexes = [index for _, index in sorted(bits)]
                if indexes != sorted(indexes) and indexes != sorted(indexes, reverse=True):
                    scrambled.append(bus)
        spans = {prefix: (min(p for p, _, _ in pins), max(p for p, _, _ in pins)) for prefix, pins in order.items()}
        interleaved = [f"{a}/{b}" for a in spans for b in spans
                       if a < b and interface_of(a)[0] == interface_of(b)[0] and interface_of(a)[0] != "north"
                       and spans[a][0] < spans[b][1] and spans[b][0] < spans[a][1]]
        results.append(("pin order", bool(order) and not scrambled and not interleaved,
                        "buses in bit order, interfaces contiguous" if not scrambled and not interleaved
                        else f"out of order: {', '.join((scrambled + interleaved)[:4])}"))
        clock = layout.pins.get("clk")
        middle = (left + right) / 2
        results.append(("clock pin", bool(clock) and abs(clock[1] - middle) <= 0.1 * (right - left),
                        f"clk at x {clock[1]:.1f} um, middle {middle:.1f} um" if clock else "no clk pin"))
    else:
        results.append(("pin sides", False, "the DEF has no die area"))

    # scan: eight chains, chain 7 the APB clock's, chains 0 to 6 within 10%
    chains = trace_chains(layout)
    lengths = [len(chain) for chain in chains]
    domains = [sorted({clock_of(layout, flop) for flop in chain}) for chain in chains]
    core_lengths = [n for n in lengths[:7] if n]
    spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths) if len(core_lengths) == 7 else 1.0
    results.append(("scan chains", len(chains) == CHAINS and all(lengths),
                    f"{sum(1 for n in lengths if n)} of {CHAINS} stitched, lengths {lengths}"))
    results.append(("chain balance", len(core_lengths) == 7 and spread <= CHAIN_SPREAD,
                    f"chains 0 to 6 spread {100 * spread:.1f}% (at most {100 * CHAIN_SPREAD:g}%)"))
    results.append(("chain domains", len(domains) == CHAINS and domains[7] == ["pclk"] and all(d == ["clk"] for d in domains[:7]),
                    f"chain 7 {domains[7] if len(domains) == CHAINS else '-'}, chains 0 to 6 {sorted({c for d in domains[:7] for c in d})}"))

    # routing layers for signals
    low, high = settings.get("MIN_ROUTING_LAYER", "?"), settings.get("MAX_ROUTING_LAYER", "?")
    pin_layers = {layer for layer, _, _ in layout.pins.values()}
    results.append(("signal layers", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1] and pin_layers <= set(SIGNAL_LAYERS),
                    f"routing {low} to {high}, pins on {', '.join(sorted(pin_layers))}"))
    return results


def pin_map(layout):
    pins = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            pins[(component, pin)] = net
    return pins


def is_buffer(master):
    return re.match(r"(BUF|INV|CKINV|HB)", master) is not None


def trace_chains(layout):
    """Each chain from its scan input, through the SI pins and any repair buffers between."""
    pins = pin_map(layout)

    def following(net, target):
        """The next SI pin, or the scan output, behind buffers and inverters."""
        seen, queue = set(), [net]
        while queue:
            net = queue.pop(0)
            if net in seen or net is None:
                continue
            seen.add(net)
            for component, pin in layout.nets.get(net, []):
                if component == "PIN" and pin == target:
                    return "end"
                if pin == "SI":
                    return component
                if pin == "A" and component in layout.components and is_buffer(layout.components[component][0]):
                    queue.append(pins.get((component, "Y")))
        return None

    chains = []
    for index in range(CHAINS):
        chain = []
        step = following(pins.get(("PIN", f"scan_in[{index}]")), f"scan_out[{index}]")
        while step not in (None, "end") and len(chain) <= len(layout.components):
            chain.append(step)
            step = following(pins.get((step, "QN")), f"scan_out[{index}]")
        chains.append(chain if step == "end" else [])
    return chains


def clock_of(layout, flop):
    if not hasattr(layout, "_pins"):
        layout._pins = pin_map(layout)
        layout._drivers = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                if pin in ("Y", "GCLK") or component == "PIN":
                    layout._drivers.setdefault(net, []).append((component, pin))
    net = layout._pins.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return "none"
        for component, pin in layout._drivers.get(net, []):
            if component == "PIN":
                return pin
        drivers = [(c, p) for c, p in layout._drivers.get(net, []) if c != "PIN"]
        if not drivers:
            return "none"
        component, pin = drivers[0]
        net = layout._pins.get((component, "CLK" if pin == "GCLK" else "A"))
    return "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist-def", dest="base", help="floorplan of the base netlist, for the utilization")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    layout = Layout(arguments.layout)
    base = Layout(arguments.base) if arguments.base else None
    results = check(layout, read_settings(arguments.config), read_sizes(arguments.lef), base)
    failed = [result for result in results if not result[1]]
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:18}  {detail}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
