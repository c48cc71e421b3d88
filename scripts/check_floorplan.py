#!/usr/bin/env python3
"""Hold the placed top, the tile and the flow's settings to the floorplan targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TILE_TOP_LAYER = "M5"
TOP_TOP_LAYER = "M7"
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = 0.005

# the clock pin lies within this share of the die width from the west edge
CLOCK_SHARE = 1 / 8


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        box = [float(v) / self.units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                                         text).groups()]
        self.die = tuple(box)
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)",
                                 text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, count_x * step_x / self.units))
        self.components = []
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)",
                              entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                                        "x": float(x) / self.units, "y": float(y) / self.units, "orient": orient})
        self.pins = []
        section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
        for entry in (section.group(1).split(";") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"LAYER\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
            where = re.search(r"(PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
            if name and layer and where and "USE POWER" not in entry and "USE GROUND" not in entry:
                self.pins.append({"name": name.group(1).replace("\\", ""), "layer": layer.group(1),
                                  "x": float(where.group(2)) / self.units, "y": float(where.group(3)) / self.units})
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", section_text(text, "NETS")))


def section_text(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def edge_side(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def layer_range(low, high):
    return LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]


class Check:
    def __init__(self):
        self.failures = 0

    def __call__(self, passed, text):
        print("%s  %s" % ("pass" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="placed top")
    parser.add_argument("--top-config", default="flow/xtc_top/config.mk")
    parser.add_argument("--top-floorplan", default="build/xtc_top/floorplan/xtc_top.mk",
                        help="the generated settings of the top")
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile that the top was placed with")
    parser.add_argument("--tile-config", default="flow/xtc_tile/config.mk")
    parser.add_argument("--tile-def", help="the tile from its floorplan on, for its starting utilization")
    parser.add_argument("--tile-netlist", help="the tile's synthesized netlist, for its starting utilization")
    parser.add_argument("--slot", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the outline's slot in um, which the die must fit")
    parser.add_argument("--platform", default=floorplan.PLATFORM)
    args = parser.parse_args()

    check = Check()
    library = floorplan.Library(args.platform)
    tile = floorplan.Tile(library, lef_path=args.tile_lef)
    top = Def(args.top_def)
    top_settings = make_settings(args.top_config)
    top_settings.update(make_settings(args.top_floorplan))
    tile_settings = make_settings(args.tile_config)

    # outline
    x0, y0, x1, y1 = top.die
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    check(aspect <= floorplan.MAX_ASPECT, "die %.2f x %.2f um, aspect %.3f, at most %.1f"
          % (width, height, aspect, floorplan.MAX_ASPECT))
    if args.slot:
        check(width <= args.slot[0] + 1e-6 and height <= args.slot[1] + 1e-6,
              "die %.3f x %.3f um within the slot of %.3f x %.3f um" % (width, height, args.slot[0], args.slot[1]))

    # tiles: count, orientation, array and channels
    tiles = [c for c in top.components if c["master"] == tile.name]
    check(len(tiles) == floorplan.ROWS * floorplan.COLUMNS, "%d tiles placed" % len(tiles))
    wrong = [c["name"] for c in tiles if c["orient"] != "N"]
    check(not wrong, "tiles placed R0%s" % (": not " + ", ".join(wrong[:4]) if wrong else ""))
    unfixed = [c["name"] for c in tiles if c["status"] not in ("FIXED", "FIRM")]
    check(not unfixed, "tiles fixed%s" % (": not " + ", ".join(unfixed[:4]) if unfixed else ""))
    columns = sorted({round(c["x"], 3) for c in tiles})
    rows = sorted({round(c["y"], 3) for c in tiles})
    check(len(columns) == floorplan.COLUMNS and len(rows) == floorplan.ROWS,
          "tiles in %d columns and %d rows" % (len(columns), len(rows)))
    channels = [b - a - tile.width for a, b in zip(columns, columns[1:])] + \
               [b - a - tile.height for a, b in zip(rows, rows[1:])]
    if channels:
        check(min(channels) > 0 and max(channels) <= floorplan.MAX_CHANNEL,
              "channels %s um, at most %.0f" % (", ".join("%.3f" % c for c in sorted(set(round(c, 3) for c in channels))),
                                                floorplan.MAX_CHANNEL))

    # keep-outs around the tiles
    halo_x, halo_y = (float(v) for v in top_settings.get("MACRO_PLACE_HALO", "0 0").split())
    boxes = [(c["x"] - halo_x, c["y"] - halo_y, c["x"] + tile.width + halo_x, c["y"] + tile.height + halo_y)
             for c in tiles]
    intruders = []
    for component in top.components:
        size = library.size.get(component["master"])
        if not size or component["master"].startswith("TAPCELL"):
            continue
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + size[0], cy0 + size[1]
        for bx0, by0, bx1, by1 in boxes:
            if cx0 < bx1 - 1e-3 and cx1 > bx0 + 1e-3 and cy0 < by1 - 1e-3 and cy1 > by0 + 1e-3:
                intruders.append(component["name"])
                break
    check(not intruders, "no cell within %.3f x %.3f um of a tile%s"
          % (halo_x, halo_y, ": " + ", ".join(intruders[:4]) if intruders else ""))

    # pin sides of both levels
    misplaced = []
    for pin in top.pins:
        expected = floorplan.side_of(pin["name"], floorplan.TOP_SIDES)
        if edge_side(pin["x"], pin["y"], top.die) != expected:
            misplaced.append(pin["name"])
    check(top.pins and not misplaced, "top pins on their edges (%d)%s"
          % (len(top.pins), ": not " + ", ".join(misplaced[:6]) if misplaced else ""))
    clock = [p for p in top.pins if p["name"] == "clk"]
    check(clock and clock[0]["x"] - x0 < width * CLOCK_SHARE and edge_side(clock[0]["x"], clock[0]["y"], top.die) == "south",
          "clk at the west end of the south edge")
    misplaced = [p["name"] for p in tile.pins
                 if edge_side(p["x"], p["y"], (0, 0, tile.width, tile.height))
                 != floorplan.side_of(p["name"], floorplan.TILE_SIDES)]
    check(tile.pins and not misplaced, "tile pins on their edges (%d)%s"
          % (len(tile.pins), ": not " + ", ".join(misplaced[:6]) if misplaced else ""))

    # routing layers
    tile_layers = layer_range(tile_settings.get("MIN_ROUTING_LAYER", "M1"), tile_settings.get("MAX_ROUTING_LAYER", "M9"))
    check(tile_layers[-1] == TILE_TOP_LAYER, "tile routes %s to %s" % (tile_layers[0], tile_layers[-1]))
    lef_layers = set(re.findall(r"LAYER\s+(M\d)\s*;", open(args.tile_lef).read()))
    above = sorted(lef_layers - set(layer_range("M1", TILE_TOP_LAYER)))
    check(not above, "tile abstract has shapes up to %s only%s" % (TILE_TOP_LAYER, ": also " + " ".join(above) if above else ""))
    top_layers = layer_range(top_settings.get("MIN_ROUTING_LAYER", "M1"), top_settings.get("MAX_ROUTING_LAYER", "M9"))
    check(top_layers[-1] == TOP_TOP_LAYER, "top routes %s to %s" % (top_layers[0], top_layers[-1]))
    above = sorted(top.wire_layers - set(layer_range("M1", TOP_TOP_LAYER)))
    check(not above, "no signal wire of the top above %s%s" % (TOP_TOP_LAYER, ": " + " ".join(above) if above else ""))

    # starting utilization of the tile
    if args.tile_def and args.tile_netlist:
        netlist = floorplan.Netlist(args.tile_netlist)
        area = sum(library.placed_area(m) for m, _, _ in netlist.module()["instances"])
        row_height = min(size[1] for size in library.size.values())
        core = sum(length * row_height for _, _, length in Def(args.tile_def).rows)
        utilization = area / core
        target = floorplan.TILE_UTILIZATION
        check(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
              "tile starts at %.1f %% utilization, %.0f %% planned" % (100 * utilization, 100 * target))
    else:
        check(False, "tile utilization not checked: give --tile-def and --tile-netlist")

    print("%d checks failed" % check.failures if check.failures else "floorplan targets met")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
