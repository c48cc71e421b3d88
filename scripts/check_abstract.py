#!/usr/bin/env python3
"""Check a block's LEF abstract against its routed DEF and netlist: outline, pins, supply pins and obstructions."""

import argparse
import re
import sys

SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


def read_ports(path, top):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (item.strip() for item in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def read_lef(path, top, scale):
    macro = None
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and words[1] == top:
            macro = {"pins": {}, "obstructions": {}}
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            break
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obstructions"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * scale) for value in words[1:5])
            shapes = pin["shapes"] if section == "pin" else macro["obstructions"]
            shapes.setdefault(layer, set()).add(box)
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
            section = None
    if macro is None:
        raise SystemExit(f"{path}: no macro {top}")
    return macro


def read_def(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place.group(3) != "N":
            raise SystemExit(f"{path}: pin {name} is placed {place.group(3)}, which this check does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        pin = pins.setdefault(name, {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": {}})
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            pin["shapes"].setdefault(layer, set()).add((x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    stripes = {}
    section = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    for entry in section.split("\n    - ")[1:]:
        net = entry.split()[0]
        pattern = r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for layer, width, x0, y0, x1, y1 in re.findall(pattern, entry):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) // 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            stripes.setdefault(net, {}).setdefault(layer, set()).add(box)
    return scale, die, pins, stripes


def edge_of(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if x0 == die[0]:
        sides.append("west")
    if x1 == die[2]:
        sides.append("east")
    if y0 == die[1]:
        sides.append("south")
    if y1 == die[3]:
        sides.append("north")
    return sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--obstructions", nargs="+", required=True, help="routing layers blocked over the die")
    parser.add_argument("--routing-layers", nargs="+", required=True, help="every routing layer of the kit")
    options = parser.parse_args()

    scale, die, layout_pins, stripes = read_def(options.layout)
    macro = read_lef(options.lef, options.top, scale)
    ports = read_ports(options.netlist, options.top)
    faults = []

    width, height = die[2] - die[0], die[3] - die[1]
    if macro.get("size") != (width, height):
        faults.append(f"SIZE {macro.get('size')} against the die {width} x {height}")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signals) != set(ports):
        faults.append(f"signal pins and ports differ: {sorted(set(signals) ^ set(ports))[:10]}")
    sides = {}
    for name, pin in sorted(signals.items()):
        placed = layout_pins.get(name)
        if placed is None:
            faults.append(f"{name}: not among the DEF's pins")
            continue
        if pin["shapes"] != placed["shapes"]:
            faults.append(f"{name}: {pin['shapes']} in the LEF, {placed['shapes']} in the DEF")
        if pin["direction"] != ports.get(name):
            faults.append(f"{name}: {pin['direction']} in the LEF, {ports.get(name)} in the netlist")
        edges = {side for boxes in pin["shapes"].values() for box in boxes for side in edge_of(box, die)}
        if len(edges) != 1:
            faults.append(f"{name}: on edges {sorted(edges)}")
        for side in edges:
            sides[side] = sides.get(side, 0) + 1

    for net, use in SUPPLY_USE.items():
        pin = macro["pins"].get(net)
        if pin is None:
            faults.append(f"no supply pin {net}")
            continue
        if pin["use"] != use:
            faults.append(f"{net}: USE {pin['use']}, not {use}")
        if sorted(pin["shapes"]) != sorted(options.supply_layers):
            faults.append(f"{net}: pins on {sorted(pin['shapes'])}, not {sorted(options.supply_layers)}")
        for layer, boxes in sorted(pin["shapes"].items()):
            expected = layout_pins.get(net, {}).get("shapes", {}).get(layer) or stripes.get(net, {}).get(layer, set())
            if boxes != expected:
                faults.append(f"{net}: {len(boxes)} shapes on {layer} in the LEF, {len(expected)} in the DEF, or they differ")
        print(f"{net}: " + ", ".join(f"{len(boxes)} shapes on {layer}" for layer, boxes in sorted(pin["shapes"].items())))

    blocked = {layer for layer in macro["obstructions"] if layer in options.routing_layers}
    if blocked != set(options.obstructions):
        faults.append(f"obstructions on {sorted(blocked)}, not {sorted(options.obstructions)}")
    for layer in sorted(blocked):
        if (die[0], die[1], die[2], die[3]) not in macro["obstructions"][layer]:
            faults.append(f"the obstruction on {layer} does not cover the die")

    print(f"outline {width / scale:.3f} x {height / scale:.3f} um, {len(signals)} signal pins for {len(ports)} ports, "
          + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))
    print(f"obstructions on {' '.join(sorted(blocked, key=options.routing_layers.index))}")
    for fault in faults[:40]:
        print(f"FAIL: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
