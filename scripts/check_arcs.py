#!/usr/bin/env python3
"""Fail on a Liberty arc from an input port to the named outputs, but the allowed ones."""
import argparse
import fnmatch
import re
import sys


def arcs(path):
    pin = None
    depth = 0
    pin_depth = None
    found = []
    for line in open(path):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match and pin is None:
            pin = match.group(1)
            pin_depth = depth
        related = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if related and pin is not None:
            found.append([pin, related.group(1), None])
        kind = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
        if kind and found and found[-1][0] == pin and found[-1][2] is None:
            found[-1][2] = kind.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--outputs", nargs="+", required=True, help="output pins, * allowed")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--allow", nargs="*", default=[], help="INPUT:OUTPUT pairs that may stay")
    args = parser.parse_args()

    found = arcs(args.liberty)
    if not found:
        sys.exit("%s: no timing arc read" % args.liberty)
    checked = [arc for arc in found if any(fnmatch.fnmatchcase(arc[0], name) for name in args.outputs)]
    if not checked:
        sys.exit("%s: no arc to %s" % (args.liberty, " ".join(args.outputs)))
    allowed = {tuple(pair.split(":", 1)) for pair in args.allow}
    kept, bad = [], []
    for pin, related, kind in checked:
        if related in args.clocks:
            continue
        if kind is None:
            sys.exit("%s: arc %s to %s has no timing_type" % (args.liberty, related, pin))
        (kept if (related, pin) in allowed else bad).append("%s -> %s (%s)" % (related, pin, kind))
    for arc in sorted(set(kept)):
        print("allowed: %s" % arc)
    if bad:
        for arc in sorted(set(bad)):
            print("arc from an input: %s" % arc)
        sys.exit("%s: %d arcs from input ports to %s" % (args.liberty, len(set(bad)), " ".join(args.outputs)))
    print("%s: %d arcs to %s, all from %s%s" % (args.liberty, len(checked), " ".join(args.outputs),
                                                 " ".join(args.clocks), " or allowed" if kept else ""))


if __name__ == "__main__":
    main()
