#!/usr/bin/env python3
"""Generate the floorplans of xtc_tile and xtc_top from their synthesized netlists."""

import argparse
import fnmatch
import glob
import json
import math
import os
import re
import sys

TILE_UTILIZATION = 0.60
MAX_CHANNEL = 12.0
MAX_ASPECT = 1.3
ROWS = 4
COLUMNS = 4
TILE_CHAINS = 6

TILE_MARGIN = 1.08
TOP_MARGIN_X = 1.296
TOP_MARGIN_Y = 2.16
HALO_X = 0.864
HALO_Y = 1.08

# Tile sides are whole steps of the grid on which tiles are placed, so that
# the rows, sites and M4 and M5 tracks of every tile line up with the top's
# and all channels come out equal.
TILE_STEP_X = 0.432
TILE_STEP_Y = 2.16
GRID_X = 0.432
GRID_Y = 2.16

# The top's own logic is placed at this density after this growth for scan,
# clock buffers, repeaters and timing repair.
TOP_DENSITY = 0.50
TOP_GROWTH = 1.25

# The north strip holds one block of control logic, not logic for each row
# or column, so it is at least deep enough for that block to fit in a box of
# this length to depth, and the block is not drawn out along the edge.
STRIP_ASPECT = 8.0

COLUMN_BOX = 21.6
HOP_BOX = 20.0

PIN_DEPTH = 0.24
PIN_PITCH_MAX = 2.0
CLOCK_CLEARANCE = 1.0

# The AHB-Lite pins gather at the middle of the north edge, so that the slave,
# the mailbox and the core-side control form one compact block behind them.
TOP_PIN_PITCH = {"north": 0.48}

# The top's M5 straps are placed so that every channel holds one VDD and one
# VSS strap over its rows. Where the slot allows, the columns repeat with the
# strap pitch, so that all channels hold them alike.
STRAP_PITCH = 2.16
STRAP_WIDTH = 0.12
STRAP_INSET = 0.3

# M9 puts VSS straps at 5 um plus a multiple of 10 um from the die origin and
# VDD straps halfway between, so that the bumps of each net, 50 um apart and
# the nets 25 um apart, land on straps of their own net. The two grids are
# moved together, by whole steps of the mesh, to centre them on the die, and
# a bump is kept only where its whole pad lies on the strap inside the core.
MESH_PITCH = 10.0
MESH_WIDTH = {"M8": 1.0, "M9": 1.6}
BUMP_PITCH = 50.0
BUMP_ORIGIN = {"VDD": (10.0, 35.0), "VSS": (35.0, 10.0)}

# M8 repeats six times a row of tiles, the nets alternating, and adds a pair
# of narrow straps over the rows of each channel between rows of tiles and of
# the south strip. Without the pair, a channel's cells reach a strap of one
# net only through their rails. The pair stays under 0.5 um wide, where M8
# needs only 40 nm of spacing, so that both straps fit over the rows.
M8_CHANNEL_WIDTH = 0.48
M8_CHANNEL_SPACING = 0.42
M8_SPACING_WIDE = 1.0

# Each bump feeds its strap over the length of a 16 um pad, in points one
# strap width apart.
PAD_SIZE = 16.0

TILE_SIDES = [
    ("west", ["sym_*", "sgn_*"]),
    ("east", ["err_*", "psum*"]),
    ("north", ["cfg_*"]),
    ("south", ["clk", "rst", "scan_*", "test_mode"]),
]

TOP_SIDES = [
    ("west", ["adc_*", "tx_*"]),
    ("east", ["out_*", "err_*"]),
    ("north", ["h*"]),
    ("south", ["clk", "rst_n", "scan_*", "test_mode"]),
]

# bits of one pair in each bus, so that a pair's pins face its row
PAIR_BITS = {"adc_data": 20, "tx_sym": 8, "err_sign": 2, "out_data": 24}

# the top's own logic goes to the strip that its instance name gives
REGION_PATTERN = re.compile(r"(?:^|[./])u_(west|east|north|channel)_")
COLUMN_PATTERN = re.compile(r"g_column\\?\[(\d+)\\?\]")
CENTRE_PATTERN = re.compile(r"^u_reset\.")
ROW_PATTERN = re.compile(r"g_row\\?\[(\d+)\\?\]")
STAGE_PATTERN = re.compile(r"g_stage\\?\[(\d+)\\?\]")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def snap_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


class Library:
    def __init__(self, platform):
        self.size = {}
        self.outputs = {}
        self.wire = {}
        self.tracks = {}
        for path in sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))):
            self.read_cells(path)
        self.read_wires(glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef"))[0])
        self.read_tracks(os.path.join(platform, "openRoad", "make_tracks.tcl"))

    def read_cells(self, path):
        name = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                self.outputs[name] = set()
            elif words[:1] == ["SIZE"] and name:
                self.size[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and name:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                self.outputs[name].add(pin)

    def read_wires(self, path):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"]:
                name = words[1]
            elif words[:1] == ["WIDTH"] and name and name not in self.wire:
                self.wire[name] = float(words[1])

    def read_tracks(self, path):
        pattern = re.compile(r"make_tracks (\w+) -x_offset ([\d.]+) -x_pitch ([\d.]+) "
                             r"-y_offset ([\d.]+) -y_pitch ([\d.]+)")
        for line in open(path):
            match = pattern.match(line.strip())
            if match and match.group(1) not in self.tracks:
                self.tracks[match.group(1)] = tuple(float(v) for v in match.groups()[1:])

    def area(self, master):
        width, height = self.size[master]
        return width * height

    def row_height(self):
        return min(height for _, height in self.size.values())

    def placed_area(self, master):
        """Area once placed: flops are swapped for their scan twins after the floorplan."""
        match = re.match(r"DFFHQNx(\d+)_(ASAP7_75t_\w+)$", master)
        if match:
            return self.area("SDFHx%s_%s" % match.groups())
        return self.area(master)

    def track(self, layer, axis):
        x_offset, x_pitch, y_offset, y_pitch = self.tracks[layer]
        return (x_offset, x_pitch) if axis == "x" else (y_offset, y_pitch)

    def on_track(self, layer, axis, value):
        offset, pitch = self.track(layer, axis)
        return round(offset + round((value - offset) / pitch) * pitch, 4)


class Netlist:
    """Ports and instances of the modules of a structural netlist."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.modules = {}
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            self.modules[match.group(1)] = self.read_module(match.group(2))
        used = {master for module in self.modules.values() for master, _, _ in module["instances"]}
        self.top = next(name for name in self.modules if name not in used)

    @staticmethod
    def read_module(body):
        ports = []
        instances = []
        declaration = re.compile(r"\s*(input|output|inout)\s*(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
        instance = re.compile(r"\s*(\S+)\s+\\?(\S+)\s*\((.*)\)\s*$", re.S)
        for statement in body.split(";"):
            match = declaration.match(statement)
            if match:
                direction, high, low, names = match.groups()
                bits = [None] if high is None else list(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
                for name in names.replace(",", " ").split():
                    ports.append((name, direction, bits))
                continue
            words = statement.split()
            if words and words[0] not in ("wire", "assign", "reg", "supply0", "supply1") and "(" in statement:
                match = instance.match(statement)
                if match:
                    connections = dict(re.findall(r"\.(\S+?)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
                    instances.append((match.group(1), match.group(2), connections))
        return {"ports": ports, "instances": instances}

    def module(self, name=None):
        return self.modules[name or self.top]


def bit_names(ports):
    for name, _, bits in ports:
        for bit in bits:
            yield name if bit is None else "%s[%d]" % (name, bit)


def split_bit(bit_name):
    match = re.match(r"(.*)\[(\d+)\]$", bit_name)
    return (match.group(1), int(match.group(2))) if match else (bit_name, None)


def side_of(bit_name, sides):
    name = split_bit(bit_name)[0]
    for side, patterns in sides:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    sys.exit("port %s matches no side" % name)


def spread(count, low, high, step, pitch_max=PIN_PITCH_MAX):
    """Centres for count pins over [low, high], a whole number of tracks and at most pitch_max apart."""
    pitch = max(step, snap_down(min(pitch_max, (high - low) / max(count, 1)), step))
    start = (low + high) / 2 - pitch * (count - 1) / 2
    return [start + index * pitch for index in range(count)]


def place_pins(library, names, sides, width, height, clock, clock_x, beside_clock, band=None, pitch_max=None):
    """Pin centres on the edges: M4 on west and east, M5 on north and south.

    The clock pin sits at clock_x on the south edge, the pins of beside_clock
    next to it, and band(name) may give the span of an edge that a pin must face.
    """
    by_side = {}
    for name in names:
        by_side.setdefault(side_of(name, sides), []).append(name)
    pins = []
    for side, members in by_side.items():
        horizontal = side in ("west", "east")
        layer = "M4" if horizontal else "M5"
        axis = "y" if horizontal else "x"
        step = library.track(layer, axis)[1]
        length = height if horizontal else width
        along = {}
        if side == "south" and clock in members:
            along[clock] = library.on_track(layer, "x", clock_x)
            for index, name in enumerate(n for n in beside_clock if n in members):
                along[name] = library.on_track(layer, "x", clock_x + (index + 1) * 8 * step)
        keep_out = [(v - CLOCK_CLEARANCE, v + CLOCK_CLEARANCE) for v in along.values()]

        groups = {}
        loose = []
        for name in members:
            if name not in along:
                span = band(name, side) if band else None
                if span:
                    groups.setdefault(span, []).append(name)
                else:
                    loose.append(name)
        for name in loose:
            if groups:
                span = min(groups, key=lambda key: (len(groups[key]) / (key[1] - key[0]), key))
            else:
                span = (2.0, length - 2.0)
            groups.setdefault(span, []).append(name)
        for (low, high), group in groups.items():
            count = len(group)
            while True:
                pitch = (pitch_max or {}).get(side, PIN_PITCH_MAX)
                candidates = [c for c in spread(count, low, high, step, pitch) if not any(a <= c <= b for a, b in keep_out)]
                if len(candidates) >= len(group) or count > 4 * len(group):
                    break
                count += 1
            if len(candidates) < len(group):
                sys.exit("%d pins do not fit on the %s edge between %.1f and %.1f um" % (len(group), side, low, high))
            first = (len(candidates) - len(group)) // 2
            for name, centre in zip(group, candidates[first:]):
                along[name] = library.on_track(layer, axis, centre)

        wire = library.wire[layer]
        for name, position in along.items():
            if horizontal:
                x = PIN_DEPTH / 2 if side == "west" else width - PIN_DEPTH / 2
                pins.append({"name": name, "side": side, "layer": layer, "x": round(x, 4), "y": position,
                             "size": (PIN_DEPTH, wire)})
            else:
                y = PIN_DEPTH / 2 if side == "south" else height - PIN_DEPTH / 2
                pins.append({"name": name, "side": side, "layer": layer, "x": position, "y": round(y, 4),
                             "size": (wire, PIN_DEPTH)})
    return pins


def write_pins(path, pins):
    with open(path, "w") as tcl:
        for pin in sorted(pins, key=lambda p: (p["side"], p["x"], p["y"])):
            tcl.write("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.3f %.3f}\n"
                      % (pin["name"], pin["layer"], pin["x"], pin["y"], pin["size"][0], pin["size"][1]))


def write_make(path, width, height, core, pins, extra=()):
    with open(path, "w") as make:
        make.write("export DIE_AREA = 0 0 %.4f %.4f\n" % (width, height))
        make.write("export CORE_AREA = %.4f %.4f %.4f %.4f\n" % core)
        make.write("export FOOTPRINT_TCL = %s\n" % pins)
        for name, value in extra:
            make.write("export %s = %s\n" % (name, value))


def least_strips(library):
    """Channel widths and the least strip depths, which hold rows for repeaters between the halos."""
    channel_y = snap_up(2 * HALO_Y + 2 * library.row_height(), GRID_Y)
    least_y = snap_up(channel_y - HALO_Y, GRID_Y)
    return {"channel_y": channel_y, "south": least_y, "north": least_y}


class Tile:
    """The tile's outline and pins, sized from its netlist or read from its abstract."""

    def __init__(self, library, netlist_path=None, lef_path=None, slot=None):
        self.library = library
        self.slot = slot
        self.cells = None
        self.pins = []
        if netlist_path:
            netlist = Netlist(netlist_path)
            self.name = netlist.top
            module = netlist.module()
            self.ports = module["ports"]
            self.cells = len(module["instances"])
            self.cell_area = sum(library.area(m) for m, _, _ in module["instances"])
            self.placed_area = sum(library.placed_area(m) for m, _, _ in module["instances"])
            self.source = os.path.relpath(netlist_path)
        if lef_path:
            self.read_lef(lef_path)
            self.source = os.path.relpath(lef_path)
        else:
            if slot:
                self.size_for_slot(slot)
            else:
                self.size()
            if netlist_path:
                names = list(bit_names(self.ports))
                self.pins = place_pins(library, names, TILE_SIDES, self.width, self.height,
                                       "clk", self.width / 2, ["rst"])

    def size(self):
        """Core at the starting utilization, rounded up to the tile steps.

        Of the shapes that come within half a point of the best utilization,
        the squarest is taken, which keeps the top's outline near square.
        """
        core = self.placed_area / TILE_UTILIZATION
        side = math.sqrt(core)
        shapes = []
        height = snap_down(side * 0.8, TILE_STEP_Y)
        while height <= side * 1.25:
            width = snap_up(core / height, TILE_STEP_X)
            shapes.append((self.placed_area / (width * height), width, height))
            height = round(height + TILE_STEP_Y, 4)
        best = max(utilization for utilization, _, _ in shapes)
        near = [shape for shape in shapes if shape[0] >= best - 0.005]
        self.utilization, core_width, core_height = min(near, key=lambda shape: abs(math.log(shape[1] / shape[2])))
        self.width = round(core_width + 2 * TILE_MARGIN, 4)
        self.height = round(core_height + 2 * TILE_MARGIN, 4)
        self.core = (TILE_MARGIN, TILE_MARGIN, round(TILE_MARGIN + core_width, 4), round(TILE_MARGIN + core_height, 4))

    def size_for_slot(self, slot):
        """The tallest core on the tile steps whose four rows fit the slot, at 60% utilization.

        Rows of tiles, the channels between them and a south and north strip of
        the least depth must fit the slot's height; the north strip's real depth
        follows from the top's netlist, and the top's outline is held to the
        slot again once that is known. Of the two widths on the tile steps
        around 60%, the one whose utilization is nearer is taken, and never one
        more than half a point above it.
        """
        _, slot_height = slot
        least = least_strips(self.library)
        room = (slot_height - 2 * TOP_MARGIN_Y - least["south"] - least["north"] - (ROWS - 1) * least["channel_y"]) / ROWS
        core_height = snap_down(room - 2 * TILE_MARGIN, TILE_STEP_Y)
        core = self.placed_area / TILE_UTILIZATION
        widths = {snap_down(core / core_height, TILE_STEP_X), snap_up(core / core_height, TILE_STEP_X)}
        shapes = [(self.placed_area / (width * core_height), width) for width in sorted(widths)]
        shapes = [shape for shape in shapes if shape[0] <= TILE_UTILIZATION + 0.005]
        self.utilization, core_width = min(shapes, key=lambda shape: abs(shape[0] - TILE_UTILIZATION))
        self.width = round(core_width + 2 * TILE_MARGIN, 4)
        self.height = round(core_height + 2 * TILE_MARGIN, 4)
        self.core = (TILE_MARGIN, TILE_MARGIN, round(TILE_MARGIN + core_width, 4), round(TILE_MARGIN + core_height, 4))

    def read_lef(self, path):
        text = open(path).read()
        match = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
        self.name, body = match.group(1), match.group(2)
        self.width, self.height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
        self.core = None
        self.utilization = None
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
            rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
            if rect and "USE POWER" not in pin.group(2) and "USE GROUND" not in pin.group(2):
                x0, y0, x1, y1 = (float(v) for v in rect.groups()[1:])
                self.pins.append({"name": pin.group(1), "layer": rect.group(1),
                                  "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})

    def pin(self, name):
        for pin in self.pins:
            if pin["name"] == name:
                return pin["x"], pin["y"]
        sys.exit("tile has no pin %s" % name)


class Top:
    def __init__(self, library, tile, netlist_path, channel, slot=None):
        self.library = library
        self.tile = tile
        self.slot = slot
        netlist = Netlist(netlist_path)
        self.name = netlist.top
        module = netlist.module()
        self.ports = module["ports"]
        self.source = os.path.relpath(netlist_path)

        self.tiles = [(name, connections) for master, name, connections in module["instances"]
                      if master == tile.name]
        if len(self.tiles) != ROWS * COLUMNS:
            sys.exit("found %d instances of %s in %s, expected %d"
                     % (len(self.tiles), tile.name, netlist_path, ROWS * COLUMNS))
        own = [(master, name) for master, name, _ in module["instances"] if master != tile.name]
        unknown = sorted({m for m, _ in own if m not in library.size})
        if unknown:
            sys.exit("cells without a size in the LEFs: %s" % " ".join(unknown[:5]))
        self.cells = len(own)
        self.cell_area = sum(library.area(m) for m, _ in own)
        self.placed_area = sum(library.placed_area(m) for m, _ in own)
        regions = assign_regions(library, module["instances"], tile.name)
        self.group_area = {}
        for master, name in own:
            region = regions[name]
            self.group_area[region] = self.group_area.get(region, 0.0) + library.placed_area(master)

        self.size_channels(channel)
        self.size_strips()
        self.place_tiles()
        self.plan_power()
        self.make_regions()

    def need(self, region, length):
        """Width of rows that hold a region's cells after growth, at the top's density."""
        return self.group_area.get(region, 0.0) * TOP_GROWTH / TOP_DENSITY / length

    def depth(self, region, length):
        """Depth of a strip that holds its region's cells at no more than STRIP_ASPECT to one."""
        area = self.group_area.get(region, 0.0) * TOP_GROWTH / TOP_DENSITY
        return max(area / length, math.sqrt(area / STRIP_ASPECT))

    def size_channels(self, forced):
        """Narrowest channels that hold their cells between the halos, with room for the M5 straps.

        forced gives one width for every channel, or one for each channel
        between columns, west to east, which leaves the channels between rows
        at their narrowest.
        """
        gaps = None
        if isinstance(forced, (list, tuple)):
            if len(forced) == COLUMNS - 1:
                gaps = [snap_up(width, GRID_X) for width in forced]
                forced = None
            elif len(forced) == 1:
                forced = forced[0]
            else:
                sys.exit("give one channel width or %d" % (COLUMNS - 1))
        library = self.library
        widest = max(library.size[m][0] for m in library.size if re.match(r"(BUF|SDFH)x\d+_", m))
        tap = min(library.size[m][0] for m in library.size if m.startswith("TAPCELL"))
        length = ROWS * self.tile.height
        rows = max([widest + 2 * tap, STRAP_PITCH] + [self.need("column%d" % c, length) for c in range(1, COLUMNS)])
        self.channel_x = snap_up(forced or 2 * HALO_X + rows, GRID_X)
        self.channel_y = snap_up(forced or least_strips(library)["channel_y"], GRID_Y)
        narrowest = self.channel_x
        while abs(math.remainder(self.tile.width + self.channel_x, STRAP_PITCH)) > 1e-6:
            self.channel_x = round(self.channel_x + GRID_X, 4)
        # In a slot the columns repeat with the M5 straps only where the
        # wider channels still fit its width; otherwise the channels stay at
        # the narrowest, and each holds its own VDD and VSS strap because
        # its rows are wider than the strap pitch and a strap (plan_power).
        self.straps_repeat = True
        if self.slot and self.channel_x != narrowest:
            if self.least_width(self.channel_x) > self.slot[0] + 1e-6:
                self.channel_x = narrowest
                self.straps_repeat = False
        self.channel_gaps = [self.channel_x] * (COLUMNS - 1)
        if gaps:
            self.channel_x = gaps[0]
            self.channel_gaps = gaps
            self.straps_repeat = not any(abs(math.remainder(self.tile.width + gap, STRAP_PITCH)) > 1e-6 for gap in gaps)
            self.channel_reason = "set to %s um between columns" % ", ".join("%.3f" % gap for gap in gaps)
        elif forced:
            self.channel_reason = "set to %.3f um" % forced
        elif self.straps_repeat:
            self.channel_reason = ("halos of %.3f and %.3f um around rows for a %.3f um cell and two taps, "
                                   "columns repeating with the M5 straps" % (HALO_X, HALO_Y, widest))
        else:
            self.channel_reason = ("halos of %.3f and %.3f um around rows for a %.3f um cell and two taps; "
                                   "columns repeating with the M5 straps would break the slot's width"
                                   % (HALO_X, HALO_Y, widest))

    def least_width(self, channel_x):
        """Die width with the given channels and the strips that the netlist needs."""
        tile = self.tile
        array_height = ROWS * tile.height + (ROWS - 1) * self.channel_y
        column0 = channel_x - 2 * HALO_X
        west = snap_up(max(channel_x - HALO_X, self.need("west", array_height) + column0 + HALO_X), GRID_X)
        east = snap_up(max(channel_x - HALO_X, self.need("east", array_height) + HALO_X), GRID_X)
        return 2 * TOP_MARGIN_X + west + east + COLUMNS * tile.width + (COLUMNS - 1) * channel_x

    def size_strips(self):
        tile = self.tile
        array_width = COLUMNS * tile.width + sum(self.channel_gaps)
        array_height = ROWS * tile.height + (ROWS - 1) * self.channel_y
        least_x = self.channel_x - HALO_X
        least_y = self.channel_y - HALO_Y
        column0 = self.channel_x - 2 * HALO_X
        self.west = snap_up(max(least_x, self.need("west", array_height) + column0 + HALO_X), GRID_X)
        self.east = snap_up(max(least_x, self.need("east", array_height) + HALO_X), GRID_X)
        self.north = snap_up(max(least_y, self.depth("north", array_width) + HALO_Y), GRID_Y)
        self.south = snap_up(least_y, GRID_Y)

    def place_tiles(self):
        tile = self.tile
        x = TOP_MARGIN_X + self.west
        self.column_x = []
        for column in range(COLUMNS):
            self.column_x.append(snap_up(x, GRID_X))
            x = self.column_x[-1] + tile.width + (self.channel_gaps[column] if column < COLUMNS - 1 else 0.0)
        y = TOP_MARGIN_Y + self.south
        self.row_y = []
        for row in range(ROWS):
            self.row_y.append(snap_up(y, GRID_Y))
            y = self.row_y[-1] + tile.height + self.channel_y
        east = snap_up(self.column_x[-1] + tile.width + self.east, GRID_X)
        north = snap_up(self.row_y[-1] + tile.height + self.north, GRID_Y)
        self.core = (TOP_MARGIN_X, TOP_MARGIN_Y, east, north)
        self.width = round(east + TOP_MARGIN_X, 4)
        self.height = round(north + TOP_MARGIN_Y, 4)
        self.aspect = max(self.width, self.height) / min(self.width, self.height)
        self.channels = sorted({round(self.column_x[c] - self.column_x[c - 1] - tile.width, 4) for c in range(1, COLUMNS)}
                               | {round(self.row_y[r] - self.row_y[r - 1] - tile.height, 4) for r in range(1, ROWS)})

        self.positions = {}
        for name, connections in self.tiles:
            row, column = tile_position(name, connections)
            self.positions[name] = (row, column, self.column_x[column], self.row_y[row])
        if len({(r, c) for r, c, _, _ in self.positions.values()}) != ROWS * COLUMNS:
            sys.exit("two tiles share a place: %s" % self.positions)

    def plan_power(self):
        channel_rows = self.column_x[1] - self.channel_x + HALO_X
        self.strap_offset = round((channel_rows + STRAP_INSET - self.core[0]) % STRAP_PITCH, 4)
        self.m9_offset = round((MESH_PITCH / 2 - self.core[0]) % MESH_PITCH, 4)
        for column in range(1, COLUMNS):
            low = self.column_x[column - 1] + self.tile.width + HALO_X
            high = self.column_x[column] - HALO_X
            for net, shift in (("VDD", 0.0), ("VSS", STRAP_PITCH / 2)):
                first = self.core[0] + self.strap_offset + shift
                starts = [first + STRAP_PITCH * math.ceil((low - first) / STRAP_PITCH - 1e-9) + STRAP_PITCH * k
                          for k in range(3)]
                if not any(low - 1e-6 <= start and start + STRAP_WIDTH <= high + 1e-6 for start in starts):
                    sys.exit("no %s strap on M5 over the rows of channel %d (%.3f to %.3f um)" % (net, column, low, high))

        # M8 mesh, and a narrow pair over the rows of each channel
        tile = self.tile
        row_pitch = round(self.row_y[1] - self.row_y[0], 4)
        self.m8_pitch = round(row_pitch / round(row_pitch / MESH_PITCH), 4)
        self.m8_spacing = round(self.m8_pitch / 2 - MESH_WIDTH["M8"], 4)
        centre = self.row_y[0] - self.channel_y / 2
        pair = M8_CHANNEL_WIDTH + M8_CHANNEL_SPACING
        self.m8_channel = (M8_CHANNEL_WIDTH, row_pitch, round((centre - pair / 2 - self.core[1]) % row_pitch, 4),
                           M8_CHANNEL_SPACING)
        self.m8_offset = round((centre + self.m8_pitch / 4 - self.core[1]) % self.m8_pitch, 4)
        straps = []
        for row in range(-1, ROWS):
            middle = centre + row_pitch * (row + 1)
            straps += [(middle - pair / 2, M8_CHANNEL_WIDTH), (middle + pair / 2, M8_CHANNEL_WIDTH)]
            for k in range(round(row_pitch / self.m8_pitch)):
                straps.append((middle + self.m8_pitch * (k + 0.25), MESH_WIDTH["M8"]))
                straps.append((middle + self.m8_pitch * (k + 0.75), MESH_WIDTH["M8"]))
        straps.sort()
        for (low, low_width), (high, high_width) in zip(straps, straps[1:]):
            gap = high - low - (low_width + high_width) / 2
            needed = M8_SPACING_WIDE if max(low_width, high_width) >= 0.5 else 0.04
            if gap < needed - 1e-6:
                sys.exit("M8 straps at %.3f and %.3f um are %.3f um apart" % (low, high, gap))
        for row in range(ROWS):
            band = (self.row_y[row] - self.channel_y + HALO_Y, self.row_y[row] - HALO_Y)
            middle = centre + row_pitch * row
            if not (band[0] <= middle - pair / 2 - M8_CHANNEL_WIDTH / 2
                    and middle + pair / 2 + M8_CHANNEL_WIDTH / 2 <= band[1]):
                sys.exit("the M8 pair at %.3f um leaves the rows of its channel" % middle)

        points = int(round(PAD_SIZE / MESH_WIDTH["M9"]))
        reach = MESH_WIDTH["M9"] * (points - 1) / 2
        self.bumps = self.bump_grids((0.0, 0.0), reach)
        sites = [site for grid in self.bumps.values() for site in grid]
        centre = [(min(axis) + max(axis)) / 2 for axis in zip(*sites)]
        shift = tuple(MESH_PITCH * round((middle - at) / MESH_PITCH)
                      for middle, at in zip((self.width / 2, self.height / 2), centre))
        self.bumps = self.bump_grids(shift, reach)
        self.feeds = {net: [(x, round(y + MESH_WIDTH["M9"] * (k - (points - 1) / 2), 4))
                            for x, y in sites for k in range(points)]
                      for net, sites in self.bumps.items()}

    def bump_grids(self, shift, reach):
        """Bumps of each net on its grid moved by shift, where the pad's feed points lie inside the core."""
        x0, y0, x1, y1 = self.core
        grids = {}
        for net, origin in BUMP_ORIGIN.items():
            xs = [origin[0] + shift[0] + BUMP_PITCH * i for i in range(-1, int(self.width // BUMP_PITCH) + 2)]
            ys = [origin[1] + shift[1] + BUMP_PITCH * j for j in range(-1, int(self.height // BUMP_PITCH) + 2)]
            grids[net] = [(x, y) for x in xs for y in ys
                          if x0 + 1 <= x <= x1 - 1 and y0 <= y - reach and y + reach <= y1]
        return grids

    def make_regions(self):
        x0, y0, x1, y1 = self.core
        tile = self.tile
        bottom = self.row_y[0]
        top = self.row_y[-1] + tile.height
        column0 = self.channel_x - 2 * HALO_X
        self.regions = {
            "west": (x0, bottom, round(self.column_x[0] - HALO_X - column0, 4), top),
            "column0": (round(self.column_x[0] - HALO_X - column0, 4), bottom, round(self.column_x[0] - HALO_X, 4), top),
            "east": (round(self.column_x[-1] + tile.width + HALO_X, 4), bottom, x1, top),
            "north": (x0, round(top + HALO_Y, 4), x1, y1),
        }
        for column in range(1, COLUMNS):
            self.regions["column%d" % column] = (round(self.column_x[column - 1] + tile.width + HALO_X, 4), bottom,
                                                 round(self.column_x[column] - HALO_X, 4), top)

        # The column registers drive all four rows of their column, so they
        # gather just above the middle channel, which stays free for the
        # alignment registers of the row above it. The rest of each channel
        # is left to repeaters.
        for column in range(COLUMNS):
            left, _, right, _ = self.regions["column%d" % column]
            bottom = self.row_y[ROWS // 2]
            height = snap_up(max(COLUMN_BOX, self.need("column%d" % column, right - left)), GRID_Y)
            self.regions["column%d" % column] = (left, bottom, right, round(bottom + height, 4))

        # The alignment registers of row v hop east along the rows of the
        # channel below it, row 0 along the south strip.
        self.row_channels = [(self.core[1], round(self.row_y[0] - HALO_Y, 4))]
        for row in range(1, ROWS):
            self.row_channels.append((round(self.row_y[row - 1] + tile.height + HALO_Y, 4),
                                      round(self.row_y[row] - HALO_Y, 4)))
        self.row_span = (self.regions["west"][2], self.regions["east"][0])

        # The reset tree's root sits in the middle channel at the centre of
        # the array, where its first level is nearest to the farthest tile.
        left, _, right, _ = self.regions["column%d" % (COLUMNS // 2)]
        top = self.row_y[ROWS // 2 - 1] + tile.height
        height = snap_up(max(COLUMN_BOX / 2, self.need("centre", right - left)), GRID_Y)
        self.regions["centre"] = (left, round(top - height, 4), right, round(top, 4))

    def core_area(self):
        return (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])

    def pins(self):
        tile = self.tile
        rows = [(y, y + tile.height) for y in self.row_y]
        columns = [(x, x + tile.width) for x in self.column_x]
        tile_chains = ROWS * COLUMNS * TILE_CHAINS
        chains = max(bit for name, _, bits in self.ports if name == "scan_in" for bit in bits) + 1

        def band(bit_name, side):
            name, bit = split_bit(bit_name)
            if bit is None:
                return None
            if name in PAIR_BITS:
                return rows[bit // PAIR_BITS[name]]
            if name in ("scan_in", "scan_out"):
                if bit < tile_chains:
                    return columns[(bit // TILE_CHAINS) % COLUMNS]
                return columns[(bit - tile_chains) * COLUMNS // (chains - tile_chains)]
            return None

        clock_x = self.core[0] + self.west / 2
        pins = place_pins(self.library, list(bit_names(self.ports)), TOP_SIDES, self.width, self.height,
                          "clk", clock_x, ["rst_n"], band, TOP_PIN_PITCH)
        self.clock_pin = next((p["x"], p["y"]) for p in pins if p["name"] == "clk")
        return pins

    def clock_tree(self):
        """Nodes of the H-tree, root first, down to the first row below each tile's clock pin."""
        pin_x, _ = self.tile.pin("clk")
        row = self.library.row_height()
        level = {(r, c): (round(x + pin_x, 4), round(y - HALO_Y - row, 4)) for r, c, x, y in self.positions.values()}
        levels = [level]
        pair_columns = True
        while len(level) > 1:
            nodes = {}
            for (r, c), point in level.items():
                key = (r, c // 2) if pair_columns else (r // 2, c)
                nodes.setdefault(key, []).append(point)
            level = {k: (round(sum(p[0] for p in v) / len(v), 4), round(sum(p[1] for p in v) / len(v), 4))
                     for k, v in nodes.items()}
            levels.append(level)
            pair_columns = not pair_columns
        return list(reversed(levels))


def region_of(instance):
    """west, east, north, centre, column0 to column3, align for the row's alignment stages, or free."""
    if CENTRE_PATTERN.search(instance):
        return "centre"
    match = REGION_PATTERN.search(instance)
    if not match:
        return "free"
    if match.group(1) == "channel":
        column = COLUMN_PATTERN.search(instance)
        if column:
            return "column%s" % column.group(1)
        if ROW_PATTERN.search(instance) and STAGE_PATTERN.search(instance):
            return "align"
        return "free"
    return match.group(1)


def assign_regions(library, instances, tile_master):
    """Region of every cell: named cells by their name, the gates by their neighbours.

    Synthesis gives hierarchical names to registers and clock gates only, so
    a gate takes the region of its loads where these all lie in one, else
    that of its drivers where these all lie in one, as the flow does.
    """
    pins = {}
    for master, name, connections in instances:
        for pin, net in connections.items():
            output = master != tile_master and pin in library.outputs.get(master, ())
            for bit in re.findall(r"[^\s{},]+", net):
                pins.setdefault(bit, []).append((name, output))
    region = {name: region_of(name) for master, name, _ in instances if master != tile_master}
    nets = {name: [(net, pin in library.outputs.get(master, ())) for pin, net in connections.items()]
            for master, name, connections in instances if master != tile_master}
    for outputs in (True, False):
        changed = True
        while changed:
            changed = False
            for name, connections in nets.items():
                if region[name] != "free" or "." in name:
                    continue
                neighbours = {region.get(other, "free") for net, output in connections if output == outputs
                              for other, other_output in pins.get(net, []) if other != name and other_output != outputs}
                neighbours.discard("free")
                if len(neighbours) == 1:
                    region[name] = neighbours.pop()
                    changed = True
    return region


def tile_position(name, connections):
    """Row and column of a tile, from the top scan inputs of its chains, else from its name."""
    bits = [int(b) for b in re.findall(r"scan_in\s*\[(\d+)\]", connections.get("scan_in", ""))]
    if bits:
        index = min(bits) // TILE_CHAINS
        return index // COLUMNS, index % COLUMNS
    numbers = [int(n) for n in re.findall(r"\[(\d+)\]", name)]
    if len(numbers) == 2:
        return numbers[0], numbers[1]
    sys.exit("cannot tell the row and column of tile %s" % name)


def write_top_tcl(path, top):
    tile = top.tile
    levels = top.clock_tree()
    with open(path, "w") as tcl:
        tcl.write("set floorplan(tile_master) %s\n" % tile.name)
        tcl.write("set floorplan(tile_size) {%.4f %.4f}\n" % (tile.width, tile.height))
        tcl.write("set floorplan(halo) {%.4f %.4f}\n" % (HALO_X, HALO_Y))
        tcl.write("set floorplan(tile_chains) %d\n" % TILE_CHAINS)
        tcl.write("set floorplan(columns) %d\n" % COLUMNS)
        tcl.write("set floorplan(column_x) {%s}\n" % " ".join("%.4f" % x for x in top.column_x))
        tcl.write("set floorplan(row_y) {%s}\n" % " ".join("%.4f" % y for y in top.row_y))
        tcl.write("set floorplan(regions) {%s}\n" % " ".join(sorted(top.regions)))
        for name, box in sorted(top.regions.items()):
            tcl.write("set floorplan(region,%s) {%s}\n" % (name, " ".join("%.4f" % v for v in box)))
        tcl.write("set floorplan(strap) {%.4f %.4f %.4f}\n" % (STRAP_WIDTH, STRAP_PITCH, top.strap_offset))
        tcl.write("set floorplan(m8) {%.4f %.4f %.4f %.4f}\n"
                  % (MESH_WIDTH["M8"], top.m8_pitch, top.m8_offset, top.m8_spacing))
        tcl.write("set floorplan(m8_channel) {%.4f %.4f %.4f %.4f}\n" % top.m8_channel)
        tcl.write("set floorplan(m9) {%.4f %.4f %.4f %.4f}\n"
                  % (MESH_WIDTH["M9"], MESH_PITCH, top.m9_offset, MESH_PITCH / 2 - MESH_WIDTH["M9"]))
        tcl.write("set floorplan(row_channels) {%s}\n" % " ".join("{%.4f %.4f}" % band for band in top.row_channels))
        tcl.write("set floorplan(row_span) {%.4f %.4f}\n" % top.row_span)
        tcl.write("set floorplan(hop_box) %.1f\n" % HOP_BOX)
        tcl.write("set floorplan(row_pattern) {%s}\n" % ROW_PATTERN.pattern)
        tcl.write("set floorplan(stage_pattern) {%s}\n" % STAGE_PATTERN.pattern)
        tcl.write("set floorplan(region_pattern) {%s}\n" % REGION_PATTERN.pattern)
        tcl.write("set floorplan(centre_pattern) {%s}\n" % CENTRE_PATTERN.pattern)
        tcl.write("set floorplan(column_pattern) {%s}\n" % COLUMN_PATTERN.pattern)
        tcl.write("set floorplan(clock_levels) %d\n" % len(levels))
        tcl.write("set floorplan(clock_pin) {%.4f %.4f}\n" % top.clock_pin)
        for depth, level in enumerate(levels):
            points = " ".join("{%.4f %.4f}" % level[key] for key in sorted(level))
            tcl.write("set floorplan(clock_level,%d) {%s}\n" % (depth, points))


def summary(tile, top):
    lines = ["xtc_tile", "  source                  %s" % tile.source]
    if tile.cells is not None:
        lines += ["  cells                   %d" % tile.cells,
                  "  cell area               %.1f um2" % tile.cell_area]
    if tile.core:
        lines += ["  placed cell area        %.1f um2 with scan flops" % tile.placed_area,
                  "  core                    %.3f %.3f %.3f %.3f um" % tile.core,
                  "  starting utilization    %.1f %%" % (100 * tile.utilization)]
    lines.append("  outline                 %.3f x %.3f um" % (tile.width, tile.height))
    if top:
        tiles_area = ROWS * COLUMNS * tile.width * tile.height
        own_area = top.core_area() - tiles_area
        lines += ["xtc_top",
                  "  source                  %s" % top.source,
                  "  own cells               %d" % top.cells,
                  "  own cell area           %.1f um2, %.1f um2 with scan flops" % (top.cell_area, top.placed_area),
                  "  die                     %.3f x %.3f um, aspect %.3f" % (top.width, top.height, top.aspect),
                  "  core                    %.3f %.3f %.3f %.3f um" % top.core,
                  "  channels                %s um (%s)" % (", ".join("%.3f" % c for c in top.channels), top.channel_reason),
                  "  strips                  west %.3f, east %.3f, north %.3f, south %.3f um"
                  % (top.west, top.east, top.north, top.south)]
        for region in sorted(top.group_area):
            lines.append("  %-23s %.1f um2" % ("cells in " + region, top.group_area[region]))
        for net, sites in sorted(top.bumps.items()):
            lines.append("  %-23s %s" % (net + " bumps", " ".join("(%.0f %.0f)" % site for site in sites)))
        lines += ["  own area                %.1f um2 outside the tiles, own utilization %.1f %%"
                  % (own_area, 100 * top.placed_area / own_area),
                  "  die utilization         %.1f %%, the tiles counted whole"
                  % (100 * (top.placed_area + tiles_area) / top.core_area())]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", help="synthesized netlist of the tile")
    parser.add_argument("--tile-lef", help="abstract of the hardened tile, whose outline and pins the top then takes")
    parser.add_argument("--top-netlist", help="synthesized netlist of the top, the tile a black box")
    parser.add_argument("--channel", type=float, nargs="+",
                        help="channel width in um in place of the narrowest, or one for each channel between columns")
    parser.add_argument("--slot", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the die must fit this outline in um; the tile takes its height from it")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--out", default="build/xtc_top/floorplan")
    args = parser.parse_args()
    if not (args.tile_netlist or args.tile_lef):
        parser.error("give --tile-netlist or --tile-lef")

    library = Library(args.platform)
    slot = tuple(args.slot) if args.slot else None
    tile = Tile(library, args.tile_netlist, args.tile_lef, slot)
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    record = {"tile": {"master": tile.name, "width": tile.width, "height": tile.height, "core": tile.core,
                       "utilization": tile.utilization, "source": tile.source,
                       "pins": {p["name"]: p.get("side") for p in tile.pins}}}
    if tile.pins and not args.tile_lef:
        write_pins(os.path.join(out, "xtc_tile_pins.tcl"), tile.pins)
        write_make(os.path.join(out, "xtc_tile.mk"), tile.width, tile.height, tile.core,
                   os.path.join(out, "xtc_tile_pins.tcl"))

    top = None
    if args.top_netlist:
        top = Top(library, tile, args.top_netlist, args.channel, slot)
        pins = top.pins()
        write_pins(os.path.join(out, "xtc_top_pins.tcl"), pins)
        write_make(os.path.join(out, "xtc_top.mk"), top.width, top.height, top.core,
                   os.path.join(out, "xtc_top_pins.tcl"),
                   [("MACRO_PLACE_HALO", "%.3f %.3f" % (HALO_X, HALO_Y)),
                    ("MACRO_ROWS_HALO_X", "%.3f" % HALO_X), ("MACRO_ROWS_HALO_Y", "%.3f" % HALO_Y),
                    ("PLACE_DENSITY", "%.2f" % TOP_DENSITY),
                    ("TOP_FLOORPLAN_TCL", os.path.join(out, "xtc_top_floorplan.tcl"))])
        write_top_tcl(os.path.join(out, "xtc_top_floorplan.tcl"), top)
        record["top"] = {"width": top.width, "height": top.height, "core": top.core, "channels": top.channels,
                         "strips": {"west": top.west, "east": top.east, "north": top.north, "south": top.south},
                         "regions": top.regions, "pins": {p["name"]: p["side"] for p in pins},
                         "tiles": top.positions, "cells": top.cells, "cell_area": top.cell_area,
                         "placed_area": top.placed_area, "group_area": top.group_area, "bumps": top.bumps, "feeds": top.feeds}
    with open(os.path.join(out, "floorplan.json"), "w") as handle:
        json.dump(record, handle, indent=1)

    text = summary(tile, top)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)
    if slot:
        print("slot                      %.3f x %.3f um" % slot)
        if top:
            print("  margin                  %.3f um in width, %.3f um in height" % (slot[0] - top.width, slot[1] - top.height))
    if top and slot and (top.width > slot[0] + 1e-6 or top.height > slot[1] + 1e-6):
        sys.exit("the die of %.3f x %.3f um does not fit the slot of %.3f x %.3f um"
                 % (top.width, top.height, slot[0], slot[1]))
    if top and (top.aspect > MAX_ASPECT or max(top.channels) > MAX_CHANNEL):
        sys.exit("the floorplan breaks the outline ratio of %.1f or the channel width of %.0f um"
                 % (MAX_ASPECT, MAX_CHANNEL))


if __name__ == "__main__":
    main()
