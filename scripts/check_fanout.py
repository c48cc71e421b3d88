#!/usr/bin/env python3
"""Count the loads of every register in a routed netlist, through buffers and inverters."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import read_verilog  # noqa: E402

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_directions(paths):
    """Pin directions of every cell in the LEF files, by cell and pin."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def is_output(directions, master, pin):
    cell = directions.get(master)
    if cell is None:
        sys.exit("no LEF gives the pins of %s" % master)
    return cell.get(re.sub(r"\[\d+\]$", "", pin), cell.get(pin)) == "OUTPUT"


def count_loads(design, directions, net, seen):
    """Load pins on a net, taking buffers and inverters as wire. Scan inputs are
    left out, because they are read only while scan_en is high."""
    loads = 0
    for instance, pin in design.loads.get(net, []):
        if instance is None:
            loads += 1
            continue
        master = design.masters[instance]
        if is_output(directions, master, pin):
            continue
        if REGISTER.match(master) and pin == "SI":
            continue
        if PASS_THROUGH.match(master):
            if instance in seen:
                continue
            seen.add(instance)
            output = design.pins[instance].get("Y")
            if output is not None:
                loads += count_loads(design, directions, output, seen)
        else:
            loads += 1
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed gate netlist of one level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of hardened blocks in the netlist")
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--show", type=int, default=5, help="registers to list with the most loads")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    kit = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not kit:
        sys.exit("FAIL: no cell LEF in %s" % platform)
    directions = read_directions(kit + arguments.lef)
    design = read_verilog(arguments.netlist)

    counts = []
    for instance, master in design.masters.items():
        if not REGISTER.match(master):
            continue
        for pin in ("QN", "Q"):
            net = design.pins[instance].get(pin)
            if net is not None:
                counts.append((count_loads(design, directions, net, set()), instance))
    if not counts:
        sys.exit("FAIL: no register found in %s" % arguments.netlist)

    counts.sort(reverse=True)
    over = [(loads, instance) for loads, instance in counts if loads > arguments.limit]
    print("%d registers, most loads %d, limit %d" % (len(counts), counts[0][0], arguments.limit))
    for loads, instance in counts[:arguments.show]:
        print("%6d  %s" % (loads, instance))
    for loads, instance in over:
        print("FAIL: %s drives %d loads" % (instance, loads))
    if over:
        sys.exit(1)
    print("register fan-out PASS")


if __name__ == "__main__":
    main()
