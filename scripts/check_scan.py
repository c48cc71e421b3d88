#!/usr/bin/env python3
"""Trace the scan chains of a placed DEF or a gate netlist and check their lengths."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.ports = {}

    def connect(self, net, instance, pin):
        self.pins.setdefault(instance, {})[pin] = net
        self.loads.setdefault(net, []).append((instance, pin))

    def connect_port(self, net, port):
        self.ports[port] = net
        self.loads.setdefault(net, []).append((None, port))


def read_def(path):
    design = Design()
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        design.masters[match.group(1).replace("\\", "")] = match.group(2)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            instance = instance.replace("\\", "")
            pin = pin.replace("\\", "")
            if instance == "PIN":
                design.connect_port(net, pin)
            else:
                design.connect(net, instance, pin)
    return design


def read_verilog(path):
    design = Design()
    text = re.sub(r"//.*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    body = re.search(r"\bmodule\b.*?;(.*?)\bendmodule\b", text, re.S).group(1)
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+" + name + r"(\s*\[\d+\])?\s*=\s*" + name + r"(\s*\[\d+\])?$", statement)
        if assign:
            left = assign.group(1).lstrip("\\") + (assign.group(2) or "").replace(" ", "")
            right = assign.group(3).lstrip("\\") + (assign.group(4) or "").replace(" ", "")
            aliases[left] = right
            continue
        cell = re.match(name + r"\s+" + name + r"\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in ("input", "output", "wire", "inout"):
            continue
        master, instance = cell.group(1), cell.group(2).lstrip("\\")
        design.masters[instance] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)):
            if net:
                design.connect(net.lstrip("\\").replace(" ", ""), instance, pin)
    # output ports that are driven through an assign, and ports named as nets
    ports = re.findall(r"\b(input|output)\s+(\[\d+:\d+\]\s*)?" + name, body)
    for _, width, port in ports:
        port = port.lstrip("\\")
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            bits = [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [port]
        for bit in bits:
            design.connect_port(aliases.get(bit, bit), bit)
    return design


def successors(design, net, seen):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    for instance, pin in design.loads.get(net, []):
        if instance is None:
            if pin.startswith("scan_out"):
                found.append((None, pin))
        elif SCAN_FLOP.match(design.masters.get(instance, "")) and pin == "SI":
            found.append((instance, pin))
        elif PASS_THROUGH.match(design.masters.get(instance, "")) and instance not in seen:
            seen.add(instance)
            output = design.pins[instance].get("Y")
            if output:
                found.extend(successors(design, output, seen))
    return found


def trace(design, scan_in):
    length = 0
    net = design.ports.get(scan_in)
    visited = set()
    while net is not None:
        following = successors(design, net, set())
        if len(following) != 1:
            return length, f"{len(following)} successors on net {net}", visited
        instance, pin = following[0]
        if instance is None:
            return length, pin, visited
        if instance in visited:
            return length, f"loop at {instance}", visited
        visited.add(instance)
        length += 1
        net = design.pins[instance].get("QN") or design.pins[instance].get("Q")
    return length, "an open scan input", visited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed DEF (.def) or gate netlist (.v)")
    parser.add_argument("--max-length", type=int, default=250)
    parser.add_argument("--chains", type=int, help="number of chains expected")
    arguments = parser.parse_args()

    if arguments.design.endswith(".def"):
        design = read_def(arguments.design)
    else:
        design = read_verilog(arguments.design)

    flops = {instance for instance, master in design.masters.items() if SCAN_FLOP.match(master)}
    plain = [instance for instance, master in design.masters.items()
             if re.match(r"^(DFF|DHL|DLL)", master)]
    inputs = sorted((port for port in design.ports if port.startswith("scan_in")),
                    key=lambda port: int(re.search(r"\d+", port).group() if "[" in port else 0))

    failures = []
    stitched = set()
    print(f"{'chain':<14} {'flops':>6}  end")
    for scan_in in inputs:
        length, end, members = trace(design, scan_in)
        stitched |= members
        print(f"{scan_in:<14} {length:>6}  {end}")
        if not end.startswith("scan_out"):
            failures.append(f"{scan_in} does not reach a scan output ({end})")
        elif end.replace("scan_out", "") != scan_in.replace("scan_in", ""):
            failures.append(f"{scan_in} ends on {end}")
        if length > arguments.max_length:
            failures.append(f"{scan_in} holds {length} flops, above {arguments.max_length}")
    if arguments.chains is not None and len(inputs) != arguments.chains:
        failures.append(f"{len(inputs)} chains, expected {arguments.chains}")
    if flops - stitched:
        failures.append(f"{len(flops - stitched)} scan flops on no chain, such as {sorted(flops - stitched)[0]}")
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    print(f"{len(flops)} scan flops, {len(stitched)} on {len(inputs)} chains")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("scan chains PASS")


if __name__ == "__main__":
    main()
