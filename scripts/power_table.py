#!/usr/bin/env python3
"""Tables of a sign-off power run by cell class, RTL unit and floorplan region."""

import argparse
import glob
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]
TOLERANCE = 0.001
SHOWN = 20

SCAN_FLOPS = "scan flops"
CLOCK_GATES = "clock gates"
CLOCK_BUFFERS = "clock-tree buffers and inverters"
TIMING_BUFFERS = "timing-repair buffers"
SLEW_BUFFERS = "slew and capacitance buffers"
HOLD_BUFFERS = "hold buffers"
PORT_BUFFERS = "port buffers"
ADDERS = "adders"
LOGIC = "other logic"
TILES = "tiles"
PHYSICAL = "fillers, decaps and taps"
CLASSES = [SCAN_FLOPS, CLOCK_GATES, CLOCK_BUFFERS, TIMING_BUFFERS, SLEW_BUFFERS, HOLD_BUFFERS,
           PORT_BUFFERS, ADDERS, LOGIC, TILES, PHYSICAL]
BUFFER_CLASSES = {TIMING_BUFFERS, SLEW_BUFFERS, HOLD_BUFFERS, PORT_BUFFERS}

# cells that the flow adds, by the name that each step gives them
# The timing-driven global placement and repair_timing both name their
# buffers and inverter pairs rebuffer. The hold ECO names its buffers hold,
# as the flow's own hold repair does.
FLOW_NAMES = [
    (CLOCK_BUFFERS, re.compile(r"clkbuf_\w+|clkload\d+|clock_trunk_\d+|clock_h\d+_\d+|clock_tile_delay\d+")),
    (TIMING_BUFFERS, re.compile(r"rebuffer\d+|split\d+")),
    (SLEW_BUFFERS, re.compile(r"load_slew\d+|max_length\d+|max_cap\d+|fanout\d+|wire\d+")),
    (HOLD_BUFFERS, re.compile(r"hold\d+")),
    (PORT_BUFFERS, re.compile(r"input\d+|output\d+|port_buffer\d+|scan_out_buffer_\d+")),
]

# logic that repair_timing rebuilds counts as logic
REBUILT = re.compile(r"remap\d+")
SYNTHESIZED = re.compile(r"_\d+_")

PHYSICAL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)")
BUFFER_CELL = re.compile(r"(BUF|INV|HB|CKINV)")
SCAN_FLOP = re.compile(r"SDF")
REGISTER = re.compile(r"(DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"ICG")
ADDER = re.compile(r"(FA|HA)x")
SCAN_PINS = {"SE", "SI"}
TEST_PORTS = re.compile(r"(scan_en|test_mode|scan_in(\[\d+\])?)$")

CLOCK_UNIT = "clock tree"
SCAN_UNIT = "scan and test"
TILE_UNIT = "tiles"

# RTL units in the order of the data flow, by the start of instance and net
# names. The partial products of a phase and the first compression stage of
# its u_compress feed the same registers, so a phase is one unit.
UNITS = {
    "tile": [
        ("u_delay_line", r"u_delay_line\."),
        ("Booth recoders (slot[*].u_booth)",
         r"slot\[\d+\]\.u_booth\.|(first_positive|first_negative|second_one|second_two|second_negative"
         r"|third_one|third_negative)\["),
        ("u_phase0 with u_compress", r"u_phase0\."),
        ("u_phase1 with u_compress", r"u_phase1\."),
        ("u_sign_history", r"u_sign_history\."),
        ("u_error", r"u_error\."),
        ("u_config", r"u_config\."),
        ("coefficient banks (bank[*].u_coefficient)", r"bank\[\d+\]\.u_coefficient\."),
        ("u_reset", r"u_reset\."),
    ],
    "top": [
        ("u_reset", r"u_reset\."),
        ("u_west_input", r"u_west_input\."),
        ("u_west_sign_delay", r"u_west_sign_delay\."),
        ("g_column[*].u_channel_column", r"g_column\[\d+\]\.u_channel_column\."),
        ("g_row[*].u_channel_adc_align", r"g_row\[\d+\]\.u_channel_adc_align\."),
        ("u_east_error", r"u_east_error\."),
        ("g_row[*].u_east_row_sum", r"g_row\[\d+\]\.u_east_row_sum\."),
        ("u_north_ahb", r"u_north_ahb\."),
        ("u_north_mailbox", r"u_north_mailbox\."),
        ("u_north_control.g_column[*].u_cfg_column", r"u_north_control\.g_column\[\d+\]\.u_cfg_column\."),
        ("u_north_control", r"u_north_control\."),
    ],
}


def fail(message, names=()):
    names = sorted(names)
    if names:
        message += ": " + " ".join(names[:SHOWN])
        if len(names) > SHOWN:
            message += " and %d more" % (len(names) - SHOWN)
    sys.exit("FAIL: " + message)


def need(path):
    if not path or not os.path.isfile(path):
        fail("input %s is missing" % path)
    return path


def read_instances(path):
    """Power of every instance in mW: internal, switching, leakage and total."""
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail("%s:1 has the columns %s, not %s" % (path, header, COLUMNS))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError
                power = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail("%s:%d does not parse: %s" % (path, number, line.strip()[:80]))
            if fields[0] in rows:
                fail("%s:%d gives %s twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], power)
    if not rows:
        fail("%s holds no instance" % path)
    return rows


def read_report(path):
    try:
        report = json.load(open(need(path)))
        figures = report["figures"]
        power = {part: float(figures["%s_power_mw" % part]) for part in ("internal", "switching", "leakage", "macro")}
        power["total"] = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail("%s does not parse: %s" % (path, error))
    power["workload_ns"] = figures.get("workload_ns")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    power["run"] = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    return power


def read_cells(platform):
    """Output pins and size of every standard cell."""
    outputs = {}
    sizes = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    if not paths:
        fail("no cell LEF in %s" % platform)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                outputs[master] = set()
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                outputs[master].add(pin)
    return outputs, sizes


def plain(name):
    return name.strip().lstrip("\\").strip()


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


class Netlist:
    """A flat gate netlist: cells, the nets on their pins, and the drivers and sinks of each net."""

    def __init__(self, path, outputs):
        self.outputs_of = outputs
        text = open(need(path)).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            fail("%s holds %d modules, not one flat module" % (path, len(modules)))
        self.name, _, body = modules[0]
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            kind = statement.split(None, 1)[0]
            if kind in ("input", "output", "inout"):
                match = re.match(r"\w+\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                high, low, names = match.groups()
                for name in names.replace(",", " ").split():
                    if high is None:
                        bits = [plain(name)]
                    else:
                        low, high = sorted((int(low), int(high)))
                        bits = ["%s[%d]" % (plain(name), bit) for bit in range(low, high + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
            elif kind == "wire":
                continue
            elif kind == "assign":
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    fail("%s: cannot read %s" % (path, statement[:80]))
                aliases[plain(match.group(1))] = plain(match.group(2))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    fail("%s: cannot read %s" % (path, statement[:80]))
                pins = {}
                for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                    pins[pin] = [plain(net) for net in nets.strip().strip("{}").split(",") if net.strip()]
                self.cells[plain(match.group(2))] = (match.group(1), pins)

        def canonical(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        # pins of cells without a LEF (the tiles) are kept as sinks, which
        # the tracing below steps over
        self.macros = set()
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                self.macros.add(name)
            for pin, nets in pins.items():
                nets[:] = [canonical(net) for net in nets if not re.match(r"\d*'[bhd]", net)]
                for net in nets:
                    if pin in outputs.get(master, ()):
                        self.drivers[net].append((name, pin))
                    else:
                        self.sinks[net].append((name, pin))
        self.port_net = {port: canonical(port) for port in self.inputs | self.outputs}
        for port in self.outputs:
            self.sinks[self.port_net[port]].append((None, port))
        self.input_port = {self.port_net[port]: port for port in self.inputs}

    def output_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, nets in pins.items() if pin in self.outputs_of.get(master, ()) for net in nets]

    def input_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, nets in pins.items() if pin not in self.outputs_of.get(master, ()) for net in nets]


def classify(name, master, design, tile_master):
    """Class of one instance, or None where no rule takes it."""
    if PHYSICAL_CELL.match(master):
        return PHYSICAL
    if master == tile_master:
        return TILES
    for label, pattern in FLOW_NAMES:
        if pattern.fullmatch(name):
            return label if BUFFER_CELL.match(master) else None
    named = "." in name or "$" in name or SYNTHESIZED.fullmatch(name) or REBUILT.fullmatch(name)
    tie = master.startswith("TIE") and re.fullmatch(re.escape(design) + r"_\d+", name)
    if not (named or tie):
        return None
    if SCAN_FLOP.match(master):
        return SCAN_FLOPS
    if REGISTER.match(master):
        return None
    if CLOCK_GATE.match(master):
        return CLOCK_GATES
    if ADDER.match(master):
        return ADDERS
    return LOGIC


class Units:
    """RTL unit of every cell of the netlist.

    Registers, clock gates and other cells that synthesis names take the
    unit of their name. A synthesized or rebuilt gate takes the unit that
    holds most of the first named cells or nets that its output reaches,
    through gates and buffers; where its output reaches none (only a tile or
    an output port), the same from its inputs; and a tie on an output port
    takes the unit that drives the other bits of that port. A buffer or
    inverter that the flow added takes the unit of the root driver of its net,
    through other such buffers, and where that root is a port or a tile, the
    unit of its loads. Scan-enable, test-mode and scan-in nets, and scan pins
    as loads, belong to the scan and test unit.
    """

    def __init__(self, netlist, classes, rules):
        self.netlist = netlist
        self.classes = classes
        self.rules = [(label, re.compile(pattern)) for label, pattern in rules]
        self.order = [label for label, _ in rules] + [TILE_UNIT, CLOCK_UNIT, SCAN_UNIT]
        self.fixed = {}
        for name, kind in classes.items():
            if kind == TILES:
                self.fixed[name] = TILE_UNIT
            elif kind == CLOCK_BUFFERS:
                self.fixed[name] = CLOCK_UNIT
            elif self.by_name(name):
                self.fixed[name] = self.by_name(name)
        self.forward_memo = {}
        self.backward_memo = {}
        self.unit = {}
        for name, kind in classes.items():
            if name in self.fixed:
                self.unit[name] = self.fixed[name]
            elif "." in name or "$" in name:
                self.unit[name] = None
            elif kind in BUFFER_CLASSES:
                self.unit[name] = self.buffer_unit(name)
            else:
                self.unit[name] = self.logic_unit(name)

    def by_name(self, name):
        return next((label for label, pattern in self.rules if pattern.match(name)), None)

    def pick(self, votes):
        if not votes:
            return None
        return min(votes, key=lambda unit: (-votes[unit], self.order.index(unit)))

    def is_scan_pin(self, name, pin):
        master = self.netlist.cells[name][0]
        return pin in SCAN_PINS and bool(SCAN_FLOP.match(master) or CLOCK_GATE.match(master))

    def forward(self, name):
        if name in self.forward_memo:
            return self.forward_memo[name]
        self.forward_memo[name] = None
        votes = Counter()
        deeper = []
        for net in self.netlist.output_nets(name):
            if self.by_name(net):
                votes[self.by_name(net)] += 1
                continue
            for sink, pin in self.netlist.sinks.get(net, []):
                if sink is None:
                    if pin.startswith("scan_out"):
                        votes[SCAN_UNIT] += 1
                elif sink in self.netlist.macros:
                    continue
                elif self.is_scan_pin(sink, pin):
                    votes[SCAN_UNIT] += 1
                elif sink in self.fixed:
                    votes[self.fixed[sink]] += 1
                else:
                    deeper.append(sink)
        if not votes:
            votes = Counter(unit for unit in map(self.forward, deeper) if unit)
        self.forward_memo[name] = self.pick(votes)
        return self.forward_memo[name]

    def backward(self, name):
        if name in self.backward_memo:
            return self.backward_memo[name]
        self.backward_memo[name] = None
        votes = Counter()
        deeper = []
        for net in self.netlist.input_nets(name):
            if net in self.netlist.input_port:
                if TEST_PORTS.match(self.netlist.input_port[net]):
                    votes[SCAN_UNIT] += 1
                continue
            for driver, _ in self.netlist.drivers.get(net, []):
                if driver in self.fixed:
                    votes[self.fixed[driver]] += 1
                else:
                    deeper.append(driver)
        if not votes:
            votes = Counter(unit for unit in map(self.backward, deeper) if unit)
        self.backward_memo[name] = self.pick(votes)
        return self.backward_memo[name]

    def logic_unit(self, name):
        return self.forward(name) or self.backward(name) or self.port_unit(name)

    def reached_ports(self, net, seen):
        """Output ports that a net reaches, through the flow's buffers."""
        for sink, pin in self.netlist.sinks.get(net, []):
            if sink is None:
                yield pin
            elif self.classes.get(sink) in BUFFER_CLASSES and sink not in seen:
                seen.add(sink)
                for following in self.netlist.output_nets(sink):
                    yield from self.reached_ports(following, seen)

    def port_unit(self, name):
        votes = Counter()
        for net in self.netlist.output_nets(name):
            for port in self.reached_ports(net, set()):
                for other in self.netlist.outputs:
                    if other != port and bus(other) == bus(port):
                        unit = self.root_unit(self.netlist.port_net[other])
                        if unit:
                            votes[unit] += 1
        return self.pick(votes)

    def trace(self, net):
        """Root driver of a net through the flow's buffers, or the input port at its root."""
        seen = set()
        while net not in self.netlist.input_port:
            drivers = [driver for driver, _ in self.netlist.drivers.get(net, [])]
            if len(drivers) != 1 or drivers[0] in seen:
                return None, None
            driver = drivers[0]
            if self.classes.get(driver) not in BUFFER_CLASSES:
                return driver, None
            seen.add(driver)
            inputs = self.netlist.input_nets(driver)
            if len(inputs) != 1:
                return None, None
            net = inputs[0]
        return None, self.netlist.input_port[net]

    def root_unit(self, net):
        driver, _ = self.trace(net)
        if driver is None:
            return None
        return self.fixed.get(driver) or self.forward(driver) or self.backward(driver)

    def buffer_unit(self, name):
        inputs = self.netlist.input_nets(name)
        if len(inputs) != 1:
            return None
        driver, port = self.trace(inputs[0])
        if driver:
            unit = self.fixed.get(driver) or self.logic_unit(driver)
            if unit:
                return unit
        if port and TEST_PORTS.match(port):
            return SCAN_UNIT
        return self.forward(name)


class Floorplan:
    """Regions of the top, as the floorplan generator draws them."""

    def __init__(self, path):
        try:
            data = json.load(open(need(path)))
            tile = data["tile"]
            top = data["top"]
            self.tile_master = tile["master"]
            self.tile_size = (float(tile["width"]), float(tile["height"]))
            self.tiles = {name: (int(row), int(column), float(x), float(y))
                          for name, (row, column, x, y) in top["tiles"].items()}
            self.boxes = {name: [float(value) for value in box] for name, box in top["regions"].items()}
        except (ValueError, KeyError, TypeError) as error:
            fail("%s does not parse: %s" % (path, error))
        width, height = self.tile_size
        self.column_x = sorted({x for _, _, x, _ in self.tiles.values()})
        self.row_y = sorted({y for _, _, _, y in self.tiles.values()})
        self.right = self.column_x[-1] + width
        self.top = self.row_y[-1] + height
        self.labels = {name: "tile at row %d, column %d" % (row, column)
                       for name, (row, column, _, _) in self.tiles.items()}

    def order(self):
        columns = range(len(self.column_x))
        rows = range(len(self.row_y))
        return (["west strip"] + ["column %d registers" % column for column in columns]
                + ["channel west of column %d" % column for column in columns[1:]]
                + ["reset root", "south strip (row 0 channel)"]
                + ["row %d channel" % row for row in rows[1:]]
                + [self.labels[name] for name in sorted(self.tiles, key=lambda name: self.tiles[name][:2])]
                + ["east strip", "north strip"])

    def region(self, x, y):
        width, height = self.tile_size
        for _, _, left, bottom in self.tiles.values():
            if left <= x < left + width and bottom <= y < bottom + height:
                return None
        for name, (left, bottom, right, top) in self.boxes.items():
            if left <= x < right and bottom <= y < top:
                if name.startswith("column"):
                    return "column %s registers" % name[len("column"):]
                if name == "centre":
                    return "reset root"
        if y >= self.top:
            return "north strip"
        if y < self.row_y[0]:
            return "south strip (row 0 channel)"
        if x < self.column_x[0]:
            return "west strip"
        if x >= self.right:
            return "east strip"
        for column in range(1, len(self.column_x)):
            if self.column_x[column - 1] + width <= x < self.column_x[column]:
                return "channel west of column %d" % column
        for row in range(1, len(self.row_y)):
            if self.row_y[row - 1] + height <= y < self.row_y[row]:
                return "row %d channel" % row
        return None


def read_def(path):
    """Master, lower left corner in um and orientation of every component."""
    text = open(need(path)).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail("%s has no units or no components" % path)
    scale = float(units.group(1))
    places = {}
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        place = match and re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                    match.group(3))
        if not place:
            fail("%s: cannot read the component %s" % (path, " ".join(statement.split())[:80]))
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        places[name] = (match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    return places


def check_netlist(instances, netlist, outputs, tile_master, path):
    missing = [name for name, (master, _) in instances.items()
               if name not in netlist.cells and not PHYSICAL_CELL.match(master)]
    if missing:
        fail("%d instances of the power table are not in %s" % (len(missing), path), missing)
    unpowered = [name for name in netlist.cells if name not in instances]
    if unpowered:
        fail("%d cells of %s are not in the power table" % (len(unpowered), path), unpowered)
    changed = [name for name, (master, _) in netlist.cells.items() if instances[name][0] != master]
    if changed:
        fail("%d cells have another master in the power table than in %s" % (len(changed), path), changed)
    unknown = {master for master, _ in netlist.cells.values() if master not in outputs and master != tile_master}
    if unknown:
        fail("no LEF gives the cells", unknown)


def tile_power(classes, power, report, tile_report, floorplan, args):
    """Each tile at the tile's own figure, split as in the tile's report."""
    tiles = [name for name, kind in classes.items() if kind == TILES]
    if sorted(tiles) != sorted(floorplan.tiles):
        fail("the tiles of the power table are not those of %s" % args.floorplan,
             set(tiles) ^ set(floorplan.tiles))
    own = [name for name in tiles if any(power[name])]
    if own:
        fail("the power table gives tiles a power of their own", own)
    each = report["macro"] / len(tiles)
    if abs(each - tile_report["total"]) > TOLERANCE * tile_report["total"]:
        fail("%s counts %.4f mW for each tile, %s gives the tile %.4f mW"
             % (args.report, each, args.tile_report, tile_report["total"]))
    for name in tiles:
        power[name] = [tile_report[part] * each / tile_report["total"] for part in PARTS]
    return ("Each of the %d tiles counts at %.4f mW, the top report's macro_power_mw of %.4f mW shared out. "
            "This agrees with the tile's own power_mw in %s, and is split into internal, switching and "
            "leakage power as in that report." % (len(tiles), each, report["macro"], args.tile_report))


def regions(instances, classes, floorplan, sizes, path):
    places = read_def(path)
    absent = [name for name in instances if name not in places]
    if absent:
        fail("%d instances are not placed in %s" % (len(absent), path), absent)
    moved = [name for name in instances if places[name][0] != instances[name][0]]
    if moved:
        fail("%d instances have another master in %s" % (len(moved), path), moved)
    region = {}
    for name in instances:
        master, x, y, orientation = places[name]
        if classes[name] == TILES:
            region[name] = floorplan.labels[name]
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        region[name] = floorplan.region(x + width / 2, y + height / 2)
    outside = [name for name, label in region.items() if label is None]
    if outside:
        fail("%d instances lie in no region of the floorplan" % len(outside), outside)
    return region


def list_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell if cell else "     -" for cell in row[1:]]
    return lines + [""]


def heading(title):
    return [title, "-" * len(title), ""]


def summary(first, groups, order, classes, power, total, count_physical=True):
    """Cells and power of each group, in mW, and its share of the level."""
    table = {}
    for name, group in groups.items():
        row = table.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        if count_physical or classes[name] != PHYSICAL:
            row[0] += 1
        for index, value in enumerate(power[name]):
            row[index + 1] += value
    rows = []
    for key in order:
        if key in table:
            count, *parts = table[key]
            rows.append([key, str(count)] + ["%.4f" % value for value in parts] + ["%.1f" % (100 * parts[3] / total)])
    sums = [sum(row[index] for row in table.values()) for index in range(5)]
    rows.append(["total", str(sums[0])] + ["%.4f" % value for value in sums[1:]] + ["100.0"])
    return list_table([first, "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                       "share (%)"], rows)


def matrix(first, groups, order, classes, power):
    """Total power in mW of each group and class, fillers left out."""
    cells = defaultdict(float)
    for name, group in groups.items():
        if classes[name] != PHYSICAL:
            cells[group, classes[name]] += power[name][3]
    columns = [kind for kind in CLASSES if any(key[1] == kind for key in cells)]
    rows = [[group] + ["%.3f" % cells[group, kind] if (group, kind) in cells else "" for kind in columns]
            for group in order if any(key[0] == group for key in cells)]
    return list_table([first] + columns, rows)


def class_text(top):
    text = ("Cells that the flow adds are classed by the names that its steps give them. Timing repair names "
            "its buffers and inverter pairs rebuffer, and the design repair for slew, capacitance and wire "
            "length names its buffers load_slew, max_length and wire. Hold buffers are named hold")
    if top:
        text += ", in the flow and in the hold ECO of the routed top"
    text += (". Port buffers are the flow's input and output buffers and the buffers on the scan outputs "
             "(scan_out_buffer)")
    if top:
        text += ", and port_buffer at the inputs that the flow left unbuffered"
    text += ". The clock-tree class holds the tree builder's clkbuf cells"
    if top:
        text += ", the trunk (clock_trunk), the H-tree (clock_h) and the tile delay buffers (clock_tile_delay)"
    return text + (". Logic that timing repair rebuilds (remap) counts as logic, and adders are the full and "
                   "half adder cells.")


def write_document(args, report, total, classes, units, unit_order, region, floorplan, power, tile_note):
    level = "xtc_" + args.level
    title = "Power of %s" % level
    folder = os.path.dirname(os.path.dirname(args.instances)) or "."
    run = "sign-off run %s in %s" % (args.run, folder) if args.run else "the sign-off run in %s" % folder
    sources = "the routed netlist %s" % args.netlist
    if region:
        sources += ", the routed DEF %s and the floorplan %s" % (args.def_path, args.floorplan)
    condition = re.sub(r"^[\d.]+ mW on ", "", report["run"])
    condition = " on %s," % condition if condition else ""
    workload = " over a workload of %.0f ns" % report["workload_ns"] if report["workload_ns"] else ""
    difference = round(100 * (total - report["total"]) / report["total"], 3) + 0.0
    lines = [title, "=" * len(title), "",
             "Generated by scripts/power_table.py from %s (report.json and power/instances.tsv), with %s."
             % (run, sources), "",
             "The sign-off command gives %s %.4f mW%s%s. The instances add up to %.4f mW, %.3f %% from that "
             "figure." % (level, report["total"], condition, workload, total, difference), ""]
    if tile_note:
        lines += [tile_note, ""]
    lines += [class_text(region), ""]
    lines += heading("By class")
    lines += summary("class", classes, CLASSES, classes, power, total)
    lines += heading("By unit")
    lines += ["Registers, clock gates and other cells that synthesis names are placed in a unit by their name. "
              "A synthesized or rebuilt gate goes to the unit that holds most of the first named registers, "
              "cells or nets that its output reaches, or, where it reaches none, its inputs. A buffer or "
              "inverter that the flow adds goes to the unit of the root driver of its net, and where that is a "
              "port or a tile, to the unit of its loads. The scan and test unit holds the scan-enable, "
              "test-mode and scan-in nets and the scan path buffers that end at a scan output.", ""]
    if not region:
        lines += ["The partial products of each phase and the first compression stage of its u_compress feed "
                  "the same registers, so each phase is counted as one unit with its u_compress.", ""]
    lines += summary("unit", units, unit_order, classes, power, total)
    lines += heading("Unit by class")
    lines += ["Power in mW.", ""]
    lines += matrix("unit", units, unit_order, classes, power)
    if region:
        lines += heading("By region")
        lines += ["Each of the top's own cells is placed in a region by the centre of its place in the routed "
                  "DEF. The strips, the column register boxes and the box of the reset root are those of the "
                  "floorplan. The south strip is the channel of row 0, a row channel lies between two rows of "
                  "tiles, and the channel of a column lies west of it, between two columns of tiles, each "
                  "without the boxes. Fillers, decaps and taps add no power and are not counted here.", ""]
        lines += summary("region", region, floorplan.order(), classes, power, total, count_physical=False)
        lines += heading("Region by class")
        lines += ["Power in mW.", ""]
        lines += matrix("region", region, floorplan.order(), classes, power)
    text = "\n".join(textwrap.fill(line, 100, break_long_words=False, break_on_hyphens=False)
                     if line and line[0].isalpha() and len(line) > 100 else line for line in lines)
    with open(args.out, "w") as handle:
        handle.write(text.rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--netlist", required=True, help="routed netlist (6_final.v)")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the top")
    parser.add_argument("--floorplan", help="floorplan.json of the top")
    parser.add_argument("--tile-report", help="report.json of the tile's sign-off run, for the top")
    parser.add_argument("--run", default="", help="name of the sign-off run, for the text")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    top = args.level == "top"
    if top:
        for path in (args.def_path, args.floorplan, args.tile_report):
            need(path)

    design = "xtc_" + args.level
    instances = read_instances(args.instances)
    report = read_report(args.report)
    outputs, sizes = read_cells(args.platform)
    netlist = Netlist(args.netlist, outputs)
    if netlist.name != design:
        fail("%s is the netlist of %s, not of %s" % (args.netlist, netlist.name, design))
    floorplan = Floorplan(args.floorplan) if top else None
    tile_master = floorplan.tile_master if top else None
    check_netlist(instances, netlist, outputs, tile_master, args.netlist)

    # classes
    classes = {name: classify(name, master, design, tile_master) for name, (master, _) in instances.items()}
    unclassed = [name for name, kind in classes.items() if kind is None]
    if unclassed:
        fail("%d instances fall in no class" % len(unclassed), unclassed)
    live = [name for name, kind in classes.items() if kind == PHYSICAL and any(instances[name][1])]
    if live:
        fail("%d fillers, decaps or taps draw power" % len(live), live)

    # units
    units = Units(netlist, {name: kind for name, kind in classes.items() if kind != PHYSICAL}, UNITS[args.level])
    unplaced = [name for name, unit in units.unit.items() if unit is None]
    if unplaced:
        fail("%d instances fall in no unit" % len(unplaced), unplaced)
    unit_of = {name: units.unit.get(name, PHYSICAL) for name in instances}

    # power, with the tiles at the tile's own figure
    power = {name: list(values) for name, (_, values) in instances.items()}
    tile_note = ""
    if top:
        tile_note = tile_power(classes, power, report, read_report(args.tile_report), floorplan, args)
    total = sum(values[3] for values in power.values())
    if abs(total - report["total"]) > TOLERANCE * report["total"]:
        fail("the instances add up to %.4f mW and %s gives power_mw %.4f mW, %.3f %% apart"
             % (total, args.report, report["total"], 100 * (total - report["total"]) / report["total"]))

    region = regions(instances, classes, floorplan, sizes, args.def_path) if top else None
    write_document(args, report, total, classes, unit_of, units.order + [PHYSICAL], region, floorplan, power,
                   tile_note)

    print("%s: %.4f mW in %d instances, power_mw %.4f mW" % (design, total, len(instances), report["total"]))
    for kind in CLASSES:
        members = [name for name in instances if classes[name] == kind]
        if members:
            print("  %-34s %6d %10.4f mW" % (kind, len(members), sum(power[name][3] for name in members)))


if __name__ == "__main__":
    main()
