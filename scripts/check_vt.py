#!/usr/bin/env python3
"""Share of SLVT cells in a gate netlist, against the specification's limit."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import read_verilog  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    design = read_verilog(arguments.netlist)
    counts = collections.Counter()
    for master in design.masters.values():
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("FAIL: no kit cell in %s" % arguments.netlist)

    share = 100.0 * counts["SL"] / total
    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print("%-5s %7d  %5.1f %%" % (name, counts[flavour], 100.0 * counts[flavour] / total))
    if share > arguments.limit:
        print("FAIL: SLVT share %.1f %% is above %.1f %%" % (share, arguments.limit))
        sys.exit(1)
    print("SLVT share %.1f %% of %d cells, limit %.1f %%: PASS" % (share, total, arguments.limit))


if __name__ == "__main__":
    main()
