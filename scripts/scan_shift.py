#!/usr/bin/env python3
"""Prepare the scan shift simulation of a routed netlist for tests/scan_shift_tb.sv."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import read_verilog, trace  # noqa: E402

MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def ports_of(text, top):
    """Direction and width of each port of the top module."""
    module = re.search(r"\bmodule\s+%s\b.*?;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        sys.exit("FAIL: no module %s in the netlist" % top)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(1)):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def tie_value(name):
    return "1'b1" if name.endswith("_n") or name.endswith("resetn") else "'0"


def write_wrapper(path, top, ports, clocks, chains):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks:
            value = "clk"
        elif name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        else:
            value = tie_value(name)
        connections.append("    .%s(%s)" % (name, value))
    with open(path, "w") as wrapper:
        wrapper.write("module scan_shift_dut (\n")
        wrapper.write("  input logic clk,\n  input logic scan_en,\n  input logic test_mode,\n")
        wrapper.write("  input logic [%d:0] scan_in,\n  output logic [%d:0] scan_out\n);\n\n" % (chains - 1, chains - 1))
        wrapper.write("  %s dut (\n%s\n  );\n\nendmodule\n" % (top, ",\n".join(connections)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports, all driven by the shift clock")
    parser.add_argument("--block", nargs="*", default=[], help="routed netlists of hardened blocks in the level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    text = open(arguments.netlist).read()
    ports = ports_of(text, arguments.top)
    if "scan_in" not in ports or ports["scan_in"][1] is None:
        sys.exit("FAIL: %s has no scan_in bus" % arguments.top)
    high, low = map(int, re.findall(r"\d+", ports["scan_in"][1]))
    chains = abs(high - low) + 1

    # Lengths from the netlist, where a chain stays inside it. A chain that
    # passes through a hardened block is measured by the testbench alone.
    design = read_verilog(arguments.netlist)
    expected = []
    for chain in range(chains):
        length, end, _ = trace(design, "scan_in[%d]" % chain)
        expected.append(length if end == "scan_out[%d]" % chain else 0)

    with open(os.path.join(arguments.out, "scan_shift_pkg.sv"), "w") as package:
        package.write("package scan_shift_pkg;\n\n")
        package.write("  localparam int CHAINS = %d;\n" % chains)
        package.write("  localparam int EXPECTED [CHAINS] = '{%s};\n\n" % ", ".join(map(str, expected)))
        package.write("endpackage\n")
    write_wrapper(os.path.join(arguments.out, "scan_shift_dut.sv"), arguments.top, ports, arguments.clocks, chains)

    # The kit ships RVT models only, and the flavours differ in timing alone.
    netlists = []
    for index, path in enumerate([arguments.netlist] + arguments.block):
        copy = os.path.join(arguments.out, "netlist%d.v" % index)
        with open(copy, "w") as output:
            output.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", open(path).read()))
        netlists.append(copy)

    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    libraries = []
    for group in MODEL_GROUPS:
        found = glob.glob(os.path.join(models, "asap7sc7p5t_%s_RVT_TT_*.v" % group))
        if len(found) != 1:
            sys.exit("FAIL: no single %s model in %s" % (group, models))
        libraries.append(found[0])

    bench = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "scan_shift_tb.sv")
    with open(os.path.join(arguments.out, "run.f"), "w") as files:
        for library in libraries:
            files.write("-v %s\n" % library)
        for path in netlists:
            files.write("%s\n" % os.path.abspath(path))
        for name in ("scan_shift_pkg.sv", "scan_shift_dut.sv"):
            files.write("%s\n" % os.path.abspath(os.path.join(arguments.out, name)))
        files.write("%s\n" % bench)
    print("%d chains, expected lengths %s" % (chains, " ".join(map(str, expected))))


if __name__ == "__main__":
    main()
