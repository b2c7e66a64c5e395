#!/usr/bin/env python3
"""Hold the spare cells of a final DEF to the mix, tiles, ties and reach of the flow settings."""

import argparse
import gzip
import math
import re
import sys

import change_list

SETTINGS = ("PFU_SPARE_PREFIX", "PFU_SPARE_MIX", "PFU_SPARE_TIES", "PFU_SPARE_PITCH", "PFU_SPARE_REACH",
            "PFU_SPARE_HALO", "PFU_SPARE_CHANNEL")
NOT_CELLS = ("TAPCELL", "FILLER", "DECAP")
# the flops and the clock gate sit on the second low tie, the gates on the first
TIE_NET = {True: ("lo1", "TIELOx1_1"), False: ("lo0", "TIELOx1_0")}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG)")
TURNED = ("E", "W", "FE", "FW")
BLOCKS = {"tracker": "u_tracker", "register block": "u_registers"}


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    pending = ""
    for line in open(path):
        line = pending + line.rstrip("\n")
        if line.endswith("\\"):
            pending = line[:-1] + " "
            continue
        pending = ""
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return settings


def read_mix(text):
    mix = {}
    for entry in text.split():
        master, _, count = entry.partition(":")
        if not count.isdigit():
            raise CheckError(f"mix entry not parsed: {entry}")
        mix[re.sub(r"_ASAP7.*$", "", master)] = (master, int(count))
    return mix


class Library:
    def __init__(self, paths):
        self.sizes, self.blocks, self.inputs, self.outputs = {}, set(), {}, {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            macro = pin = direction = use = None
            for line in opener(path, "rt"):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or words[0] == "SITE" and macro is None:
                    macro, pin = words[1], None
                    self.inputs.setdefault(macro, [])
                    self.outputs.setdefault(macro, [])
                elif macro and words[0] == "SIZE" and pin is None:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            self.inputs[macro].append(pin)
                        elif direction in ("OUTPUT", "INOUT"):
                            self.outputs[macro].append(pin)
                    pin = None
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None


class Layout:
    """COMPONENTS, NETS (connections only), BLOCKAGES and ROW of a DEF."""

    def __init__(self, path, prefix, listed=()):
        self.prefix = prefix
        self.listed = set(listed)
        self.listed_pins = {}
        self.units = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.spare_pins = {}
        self.counts = {}
        self.unparsed = []
        self.net_count = 0
        self.net = None
        self.head = True
        self.head_connections = []
        self.read(path)

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(str(error))
        section = None
        statement = []
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "SPECIALNETS", "PINS", "VIAS",
                                "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES", "PINPROPERTIES"):
                    section = words[0]
                    if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                        self.counts[section] = int(words[1])
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "ROW":
                    self.row(stripped)
                continue
            if stripped.startswith("END ") and not statement:
                if stripped.split()[1] == section:
                    section = None
                continue
            if section == "NETS":
                self.net_line(stripped)
            elif section in ("COMPONENTS", "BLOCKAGES"):
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        self.component(text)
                    else:
                        self.blockage(text)
        handle.close()

        if self.unparsed:
            raise CheckError(f"{path}: {len(self.unparsed)} statements not parsed, first: {self.unparsed[0]}")
        if self.units is None:
            raise CheckError(f"{path}: no UNITS")
        if not self.rows:
            raise CheckError(f"{path}: no ROW")
        for section, store in (("COMPONENTS", self.components), ("NETS", self.nets)):
            if section not in self.counts:
                raise CheckError(f"{path}: no {section} section")
        if len(self.components) != self.counts["COMPONENTS"]:
            raise CheckError(f"{path}: {len(self.components)} components read, the section holds {self.counts['COMPONENTS']}")
        if self.net_count != self.counts["NETS"]:
            raise CheckError(f"{path}: {self.net_count} nets read, the section holds {self.counts['NETS']}")

    def row(self, text):
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;$", text)
        if not match:
            self.unparsed.append(text[:80])
            return
        site, x, y, across, up, step_x, step_y = match.groups()
        self.rows.append((site, int(x), int(y), int(across or 1), int(up or 1), int(step_x or 0), int(step_y or 0)))

    def component(self, text):
        match = re.match(r"- (\S+) (\S+)((?: \+ .*?)?) ;$", text)
        if not match:
            self.unparsed.append(text[:80])
            return
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            place = (place[1], int(place[2]), int(place[3]), place[4])
        elif "UNPLACED" not in rest:
            self.unparsed.append(text[:80])
        self.components[name] = (master, place)

    def blockage(self, text):
        words = text.split()
        if words[:2] == ["-", "LAYER"]:
            return
        rectangles = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if words[:2] != ["-", "PLACEMENT"] or not rectangles or "POLYGON" in text:
            self.unparsed.append(text[:80])
            return
        for rectangle in rectangles:
            x0, y0, x1, y1 = map(int, rectangle)
            self.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    # a net's connections come before its first "+", and its wiring is skipped
    def net_line(self, line):
        if line.startswith("- "):
            if self.net is not None:
                self.unparsed.append(line[:80])
            words = line.split(None, 2)
            self.net = words[1]
            self.head = True
            self.head_connections = []
            self.net_count += 1
            line = words[2] if len(words) > 2 else ""
        elif self.net is None:
            self.unparsed.append(line[:80])
            return
        if self.head:
            head, plus, _ = line.partition("+")
            ended = head.rstrip().endswith(";")
            head = head.rstrip().rstrip(";")
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            if len(connections) * 2 != len(re.findall(r"\S+", head.replace("(", " ").replace(")", " "))):
                self.unparsed.append(f"{self.net}: {head[:80]}")
            # a net's connections may run over several lines, so they are taken as a whole
            self.head_connections += connections
            if plus or ended:
                self.head = False
                self.connect(self.net, self.head_connections)
        if line.endswith(";"):
            self.net = None

    def connect(self, net, connections):
        prefix = self.prefix
        touched = net.startswith(prefix)
        for component, pin in connections:
            if component.startswith(prefix):
                self.spare_pins[(component, pin)] = net
                touched = True
            elif self.listed and change_list.plain(component) in self.listed:
                self.listed_pins[(change_list.plain(component), pin)] = net
                touched = True
        self.nets[net] = connections if touched else None

    def core(self, library):
        boxes = []
        for site, x, y, across, up, step_x, step_y in self.rows:
            if site not in library.sizes:
                raise CheckError(f"row site {site} not in the LEF")
            width, height = (int(round(size * self.units)) for size in library.sizes[site])
            boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def box(self, name, library):
        master, place = self.components[name]
        width, height = (int(round(size * self.units)) for size in library.sizes[master])
        if place[3] in TURNED:
            width, height = height, width
        return (place[1], place[2], place[1] + width, place[2] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def distance(x, y, box):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def keepouts(layout, library, halo, channel):
    macros = [layout.box(name, library) for name, (master, place) in layout.components.items()
              if master in library.blocks and place]
    grown = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in macros]
    channels = []
    for west in macros:
        for east in macros:
            if east[0] >= west[2] and east[0] - west[2] < channel and west[1] < east[3] and east[1] < west[3]:
                channels.append((west[2], min(west[1], east[1]), east[0], max(west[3], east[3])))
            if east[1] >= west[3] and east[1] - west[3] < channel and west[0] < east[2] and east[0] < west[2]:
                channels.append((min(west[0], east[0]), west[3], max(west[2], east[2]), east[1]))
    return macros, grown, channels


def tiles(core, pitch, units, blocked):
    columns = math.ceil((core[2] - core[0]) / pitch)
    tiers = math.ceil((core[3] - core[1]) / pitch)
    width = (core[2] - core[0]) // columns
    height = (core[3] - core[1]) // tiers
    sample = int(units)
    found = []
    for tier in range(tiers):
        for column in range(columns):
            x0, y0 = core[0] + column * width, core[1] + tier * height
            box = (x0, y0, x0 + width, y0 + height)
            near = [keepout for keepout in blocked if overlap(keepout, box)]
            free = total = 0
            for y in range(y0 + sample // 2, y0 + height, sample):
                for x in range(x0 + sample // 2, x0 + width, sample):
                    total += 1
                    free += inside(x, y, core) and not any(inside(x, y, keepout) for keepout in near)
            found.append(((column, tier), box, free, total))
    return columns, tiers, found


def microns(value, units):
    return f"{value / units:.2f}"


def listed_spares(layout, library, changes, groups, prefix):
    """Every listed pin on its 'after' net, and every listed output the one driver of a loaded net."""
    faults = []
    stems = {name: f"{prefix}g{group:02d}_" for group, found in groups.items()
             for entries in found.values() for _, name, _, _ in entries}
    names = {change_list.plain(name): name for name in layout.components}
    spares = sorted({instance for instance, _ in changes if instance.startswith(prefix)})
    others = sorted({instance for instance, _ in changes if not instance.startswith(prefix)})
    for instance in spares + others:
        if instance not in names:
            faults.append(f"{instance} not in the DEF")
        elif instance.startswith(prefix) and instance not in stems:
            faults.append(f"{instance} in no spare group")
    for instance in spares:
        if instance not in stems:
            continue
        master = layout.components[instance][0]
        pins = library.inputs.get(master, []) + library.outputs.get(master, [])
        faults += [f"{instance} {pin} not on the list" for pin in pins if (instance, pin) not in changes]
        faults += [f"{instance} {pin} is no pin of {master}" for (name, pin) in changes if name == instance and pin not in pins]

    outputs = 0
    for (instance, pin), (before, after) in sorted(changes.items()):
        if instance not in names or instance.startswith(prefix) and instance not in stems:
            continue
        master = layout.components[names[instance]][0]
        if instance.startswith(prefix):
            net = layout.spare_pins.get((instance, pin))
            stem = stems[instance]
            if pin in library.inputs.get(master, []):
                expected = stem + TIE_NET[bool(SEQUENTIAL.match(master))][0]
            else:
                expected = next((stem + tie for tie, driver in TIE_NET.values() if instance == stem + driver), None)
            if before != expected:
                faults.append(f"{instance} {pin} listed before on {before or 'no net'}, the spare rules give "
                              f"{expected or 'no net'}")
        else:
            net = layout.listed_pins.get((instance, pin))
        actual = change_list.plain(net) if net else None
        if actual != after:
            faults.append(f"{instance} {pin} on {actual or 'no net'}, {after or 'no net'} listed")
            continue
        if after is None or pin not in library.outputs.get(master, []):
            continue
        outputs += 1
        connections = layout.nets.get(net) or []
        drivers = [c for c in connections
                   if c[0] in layout.components and c[1] in library.outputs.get(layout.components[c[0]][0], [])]
        if drivers != [(names[instance], pin)]:
            faults.append(f"{after} driven by {len(drivers)} outputs, {instance} {pin} alone listed")
        elif len(connections) < 2:
            faults.append(f"{instance} {pin} drives {after}, which has no load")
    pins = sum(1 for instance, _ in changes if instance.startswith(prefix))
    detail = (f"{pins} pins of {len(spares)} spares and {len(changes) - pins} other pins on their listed nets, "
              f"{outputs} listed outputs each the one driver of a loaded net")
    return faults, detail


def check(layout, library, settings, changes=None):
    results = []
    units = layout.units
    prefix = settings["PFU_SPARE_PREFIX"]
    mix = read_mix(settings["PFU_SPARE_MIX"])
    ties = read_mix(settings["PFU_SPARE_TIES"])
    kinds = mix | ties
    for master, _ in kinds.values():
        if master not in library.sizes:
            raise CheckError(f"spare master {master} not in the LEF")
    per_group = sum(count for _, count in kinds.values())
    pitch = float(settings["PFU_SPARE_PITCH"]) * units
    reach = float(settings["PFU_SPARE_REACH"])
    halo = round(float(settings["PFU_SPARE_HALO"]) * units)
    channel = round(float(settings["PFU_SPARE_CHANNEL"]) * units)

    # names
    name_pattern = re.compile(re.escape(prefix) + r"g(\d+)_(\w+?)_(\d+)$")
    groups, strays = {}, []
    for name, (master, place) in layout.components.items():
        if not name.startswith(prefix):
            continue
        match = name_pattern.match(name)
        if not match:
            strays.append(name)
            continue
        groups.setdefault(int(match[1]), {}).setdefault(match[2], []).append((int(match[3]), name, master, place))
    tie_pattern = re.compile(re.escape(prefix) + r"g(\d+)_lo[01]$")
    stray_nets = [net for net in layout.nets if net.startswith(prefix)
                  and not (tie_pattern.match(net) and int(tie_pattern.match(net)[1]) in groups)]
    spares = sum(len(entries) for kinds_found in groups.values() for entries in kinds_found.values())
    print(f"spares: {spares} cells in {len(groups)} groups, {per_group} cells a group")
    namesakes = sum(1 for name in layout.components if "spare" in name and not name.startswith(prefix))
    print(f"design instances named like spares but without the prefix {prefix}: {namesakes}, not taken for spares")
    results.append(("spare names", not strays and not stray_nets and spares > 0,
                    f"{spares} instances and {sum(1 for net in layout.nets if net.startswith(prefix))} nets with the prefix {prefix}"
                    + (f", in no group: {', '.join((strays + stray_nets)[:4])}" if strays or stray_nets else ", all in a group")))

    # mix
    wrong = []
    for group, found in sorted(groups.items()):
        for kind, (master, count) in kinds.items():
            entries = found.get(kind, [])
            indexes = sorted(index for index, _, _, _ in entries)
            if indexes != list(range(count)):
                wrong.append(f"g{group:02d} {kind} {len(entries)} of {count}")
            wrong += [f"{name} is {actual}" for _, name, actual, _ in entries if actual != master]
        wrong += [f"g{group:02d} {kind} not in the mix" for kind in found if kind not in kinds]
    results.append(("spare mix", bool(groups) and not wrong,
                    f"{len(groups)} groups of {per_group} cells ({len(kinds)} kinds)"
                    + (f", wrong: {', '.join(wrong[:4])}" + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else "")
                       if wrong else ", every group complete")))

    # placement status
    loose = [entry[1] for found in groups.values() for entries in found.values() for entry in entries
             if not entry[3] or entry[3][0] != "FIXED"]
    results.append(("spares fixed", bool(groups) and not loose,
                    f"{spares - len(loose)} of {spares} FIXED" + (f", not: {', '.join(loose[:4])}" if loose else "")))

    # keep-outs and tiles
    core = layout.core(library)
    macros, grown, channels = keepouts(layout, library, halo, channel)
    blocked = grown + channels + layout.blockages
    print(f"core ({microns(core[0], units)}, {microns(core[1], units)}) to ({microns(core[2], units)}, {microns(core[3], units)}) um, "
          f"{len(macros)} macros, {len(channels)} channels, {len(layout.blockages)} placement blockages")
    if not macros:
        results.append(("keep-outs", False, "no macro of LEF CLASS BLOCK placed in the DEF"))
    columns, tiers, grid = tiles(core, pitch, units, blocked)
    free_tiles = [tile for tile in grid if tile[2] * 10 >= tile[3]]
    print(f"tiles: {columns} columns, {tiers} tiers of {microns(grid[0][1][2] - grid[0][1][0], units)} x "
          f"{microns(grid[0][1][3] - grid[0][1][1], units)} um, {len(free_tiles)} with free room")
    print("tiles without: " + (", ".join(f"{c},{t} ({100 * free / total:.0f}% free)" for (c, t), _, free, total in grid
                                        if free * 10 < total) or "none"))

    boxes, cells_in = {}, {}
    for group, found in groups.items():
        members = [layout.box(name, library) for entries in found.values() for _, name, master, place in entries
                   if place and master in library.sizes]
        cells_in[group] = len(members)
        if members:
            boxes[group] = (min(b[0] for b in members), min(b[1] for b in members),
                            max(b[2] for b in members), max(b[3] for b in members))
    numbers = sorted(groups)
    missing = sorted(set(range(len(free_tiles))) - set(numbers))
    extra = [number for number in numbers if number >= len(free_tiles)]
    results.append(("group numbers", numbers == list(range(len(free_tiles))),
                    f"{len(numbers)} groups, {len(free_tiles)} tiles with free room"
                    + (f", missing {', '.join(f'{prefix}g{n:02d}' for n in missing)}" if missing else "")
                    + (f", beyond them: {', '.join(f'{prefix}g{n:02d}' for n in extra)}" if extra else "")))
    covers = {}
    for (column, tier), box, free, total in free_tiles:
        covers[(column, tier)] = [group for group, group_box in sorted(boxes.items()) if overlap(group_box, box)]
    uncovered = [f"tile {column},{tier} ({len(found)} groups)" for (column, tier), found in covers.items() if len(found) != 1]
    results.append(("tile groups", bool(free_tiles) and not uncovered,
                    f"{len(free_tiles) - len(uncovered)} of {len(free_tiles)} tiles with free room hold exactly one group"
                    + (f", not: {', '.join(uncovered[:6])}" if uncovered else "")))

    intruders = []
    for found in groups.values():
        for entries in found.values():
            for _, name, master, place in entries:
                if place and master in library.sizes:
                    box = layout.box(name, library)
                    if any(overlap(box, keepout) for keepout in blocked) or not (
                            core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]):
                        intruders.append(name)
    results.append(("spare keep-outs", bool(groups) and not intruders,
                    f"{len(intruders)} spares in a keep-out or outside the core (macro halo {microns(halo, units)} um, "
                    f"channels under {microns(channel, units)} um, placement blockages)"
                    + (f": {', '.join(intruders[:4])}" if intruders else "")))

    # ties, for the spares that are not on the change list
    listed = {instance for instance, _ in changes or {} if instance.startswith(prefix)}
    floating, open_faults = [], []
    for group, found in sorted(groups.items()):
        stem = f"{prefix}g{group:02d}_"
        expected = {}
        for kind, entries in found.items():
            for _, name, master, _ in entries:
                if kind.startswith("TIE") or name in listed:
                    continue
                net = stem + TIE_NET[bool(SEQUENTIAL.match(master))][0]
                for pin in library.inputs.get(master, []):
                    expected[(name, pin)] = net
        for (name, pin), net in sorted(expected.items()):
            actual = layout.spare_pins.get((name, pin))
            if actual != net:
                floating.append(f"{name} {pin} on {actual or 'no net'}, {net} expected")
        for tie, driver in TIE_NET.values():
            net = stem + tie
            connections = layout.nets.get(net)
            if connections is None:
                floating.append(f"{net} missing")
                continue
            driver = (stem + driver, "L")
            others = [c for c in connections if c != driver and expected.get(c) != net
                      and (changes or {}).get((change_list.plain(c[0]), c[1]), (None, None))[1] != net]
            if connections.count(driver) != 1:
                floating.append(f"{net} not driven by {driver[0]} {driver[1]}")
            if others:
                floating.append(f"{net} holds {' '.join(others[0])}" + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
        drivers = {(stem + driver, "L") for _, driver in TIE_NET.values()}
        for kind, entries in found.items():
            for _, name, master, _ in entries:
                if name in listed:
                    continue
                for pin in library.outputs.get(master, []):
                    net = layout.spare_pins.get((name, pin))
                    if (name, pin) in drivers or net is None:
                        continue
                    connections = layout.nets.get(net) or []
                    if [c for c in connections if c != (name, pin)]:
                        open_faults.append(f"{name} {pin} drives {net}")
    inputs = sum(len(library.inputs.get(entry[2], [])) for found in groups.values()
                 for kind, entries in found.items() if not kind.startswith("TIE") for entry in entries
                 if entry[1] not in listed)
    if changes is None:
        ties_text = f"{inputs} spare inputs, each on its group's tie net and nothing else there"
        outputs_text = "every spare output open, but the two low ties of each group"
    else:
        ties_text = (f"{inputs} inputs of the {spares - len(listed)} spares off the list, each on its group's tie net, "
                     "and nothing else there but listed pins")
        outputs_text = "every output of a spare off the list open, but the two low ties of each group"
    results.append(("spare ties", bool(groups) and not floating,
                    ties_text if not floating else f"{len(floating)} wrong: {'; '.join(floating[:4])}"))
    results.append(("spare outputs", bool(groups) and not open_faults,
                    outputs_text if not open_faults else f"{len(open_faults)} outputs drive a net: {'; '.join(open_faults[:4])}"))

    # spares on the change list
    if changes is not None:
        faults, detail = listed_spares(layout, library, changes, groups, prefix)
        results.append(("spare list", not faults,
                        detail if not faults else f"{len(faults)} wrong: {'; '.join(faults[:4])}"))

    # reach
    if not boxes:
        results.append(("spare reach", False, "no spare group placed"))
        return results
    farthest, in_channels, blocks = [], [], {label: [0, 0.0, 0.0] for label in BLOCKS}
    group_boxes = list(boxes.values())
    for name, (master, place) in layout.components.items():
        if name.startswith(prefix) or not place or master in library.blocks or master.startswith(NOT_CELLS):
            continue
        if master not in library.sizes:
            raise CheckError(f"no LEF size for {master}")
        box = layout.box(name, library)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min(distance(x, y, group_box) for group_box in group_boxes) / units
        channelled = any(inside(x, y, keepout) for keepout in channels)
        if channelled:
            in_channels.append(nearest)
        else:
            farthest.append((nearest, name, x / units, y / units))
        for label, stem in BLOCKS.items():
            if name.startswith(stem):
                count, largest, outside = blocks[label]
                blocks[label] = [count + 1, max(largest, nearest), outside if channelled else max(outside, nearest)]
    farthest.sort(reverse=True)
    largest = max([entry[0] for entry in farthest] + in_channels)
    print(f"cells measured: {len(farthest) + len(in_channels)}, largest distance to a group {largest:.2f} um")
    print(f"cells in channel keep-outs: {len(in_channels)}, largest distance {max(in_channels, default=0.0):.2f} um (not held to the reach)")
    for label, (count, largest, outside) in blocks.items():
        print(f"{label} ({BLOCKS[label]}, {count} cells): largest distance {largest:.2f} um, {outside:.2f} um outside the channels")
    print("farthest cells outside the channels:")
    for value, name, x, y in farthest[:5]:
        print(f"  {value:6.2f} um  {name.replace(chr(92), '')} at ({x:.2f}, {y:.2f}) um")
    outside = farthest[0][0] if farthest else float("inf")
    results.append(("spare reach", outside <= reach,
                    f"{outside:.2f} um from a cell outside the channels to the nearest group (at most {reach:g} um)"))

    # table
    print()
    print(f"{'group':>5}  {'tile':>5}  {'box (um)':<34}  {'cells':>5}  kinds")
    for group in numbers:
        box = boxes.get(group)
        tile = "-"
        if box:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            tile = next((f"{c},{t}" for (c, t), tile_box, _, _ in grid if inside(*centre, tile_box)), "-")
        text = (f"({microns(box[0], units)}, {microns(box[1], units)}) ({microns(box[2], units)}, {microns(box[3], units)})"
                if box else "not placed")
        print(f"{group:>5}  {tile:>5}  {text:<34}  {cells_in[group]:>5}  {len(groups[group])}")
    print()
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--list", help="list of a metal-only change, whose spares are held to their listed nets")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        library = Library(arguments.lef)
        changes = change_list.read(arguments.list) if arguments.list else None
        layout = Layout(arguments.layout, settings["PFU_SPARE_PREFIX"],
                        {instance for instance, _ in changes or {} if not instance.startswith(settings["PFU_SPARE_PREFIX"])})
        results = check(layout, library, settings, changes)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  spares: {error}")
        return 1
    failed = [result for result in results if not result[1]]
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:15}  {detail}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
