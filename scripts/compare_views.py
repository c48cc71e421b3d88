#!/usr/bin/env python3
"""Compare the port arcs of a Liberty view with the routed block's own port timing, by port group."""

import argparse
import fnmatch
import re
import sys

# port groups of the hand-off table, first match wins
GROUPS = [
    ("adc", "adc_*"),
    ("tx", "tx_*"),
    ("err", "err_*"),
    ("out", "out_*"),
    ("scan_in", "scan_in*"),
    ("scan_out", "scan_out*"),
    ("scan_en", "scan_en"),
    ("test_mode", "test_mode"),
    ("rst_n", "rst_n"),
    ("ahb", "h*"),
]

KINDS = {
    "setup": ("setup_rising", False, max),
    "hold": ("hold_rising", False, max),
    "output_max": ("rising_edge", False, max),
    "output_min": ("rising_edge", True, min),
}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = unquote(value)
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(unquote(tokens[position]))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                group.groups.append(parse_group(name, values))
            else:
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = values
        position += 1
        return group

    if tokens[0] != "library":
        raise ValueError(f"{path}: no library group")
    position = 2
    args = []
    while tokens[position] != ")":
        args.append(unquote(tokens[position]))
        position += 1
    position += 2
    return parse_group("library", args)


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, share


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        index_1 = group.attributes.get("index_1", template.get("index_1"))
        index_2 = group.attributes.get("index_2", template.get("index_2"))
        self.axes = [numbers(index_1) if index_1 else [0.0], numbers(index_2) if index_2 else [0.0]]
        self.values = numbers(group.attributes["values"])
        if len(self.values) != len(self.axes[0]) * len(self.axes[1]):
            raise ValueError(f"table {group.args} has {len(self.values)} values for axes {self.axes}")

    def lookup(self, inputs):
        points = [inputs.get(variable, 0.0) for variable in self.variables]
        low_1, high_1, share_1 = interpolate(self.axes[0], points[0])
        low_2, high_2, share_2 = interpolate(self.axes[1], points[1])
        width = len(self.axes[1])

        def value(row, column):
            return self.values[row * width + column]

        low = value(low_1, low_2) + (value(low_1, high_2) - value(low_1, low_2)) * share_2
        high = value(high_1, low_2) + (value(high_1, high_2) - value(high_1, low_2)) * share_2
        return low + (high - low) * share_1


def model_arcs(library):
    """{(port, kind, clock, edge): (Table, pin capacitance)} of one cell's port arcs, and its port-to-port arcs."""
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = template.attributes
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"the view holds {len(cells)} cells, not one")
    arcs = {}
    through = set()
    for pin in cells[0].walk("pin"):
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if timing_type == "combinational":
                through.add((clock, pin.args[0]))
            early = "sdf_cond" in timing.attributes
            for kind, (wanted, wanted_early, _) in KINDS.items():
                if timing_type != wanted or early != wanted_early:
                    continue
                names = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
                for edge, name in zip(("rise", "fall"), names):
                    capacitance = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0.0)))
                    for table in timing.find(name):
                        arcs[(pin.args[0], kind, clock, edge)] = (Table(table, templates), capacitance)
    return arcs, through


def read_derates(path):
    """Early and late cell delay derates of a written SDC; 1.0 where it sets none."""
    derates = {"early": 1.0, "late": 1.0}
    for line in open(path):
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line:
            continue
        types = {"-cell_delay", "-net_delay", "-cell_check"} & set(words)
        if types and "-cell_delay" not in types:
            continue
        for side in derates:
            if f"-{side}" in words:
                derates[side] = float(words[-1])
    return derates


def routed_figures(path):
    figures = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        port, edge, kind, clock, figure, clock_slew, port_slew, load = line.split()
        inputs = {
            "related_pin_transition": float(clock_slew),
            "input_net_transition": float(clock_slew),
            "constrained_pin_transition": float(port_slew),
            "total_output_net_capacitance": float(load),
        }
        figures[(port, kind, clock, edge)] = (float(figure), inputs)
    return figures


def group_of(port):
    for name, pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="the routed block's port figures")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="the written constraints, for the derates that the integrator applies to the model's delays")
    parser.add_argument("--limit-ps", type=float, required=True, help="largest difference allowed at any port")
    parser.add_argument("--out", help="file for the table")
    options = parser.parse_args()

    arcs, through = model_arcs(parse_liberty(options.liberty))
    figures = routed_figures(options.ports)
    derates = read_derates(options.sdc)

    rows = {}
    missing = []
    worst_port = None
    for key, (routed, inputs) in sorted(figures.items()):
        port, kind, clock, edge = key
        if key not in arcs:
            missing.append(key)
            continue
        table, capacitance = arcs[key]
        if kind.startswith("output"):
            inputs = dict(inputs, total_output_net_capacitance=inputs["total_output_net_capacitance"] + capacitance)
            model = table.lookup(inputs) * derates["late" if kind == "output_max" else "early"]
        else:
            model = table.lookup(inputs)
        difference = model - routed
        if worst_port is None or abs(difference) > abs(worst_port[1]):
            worst_port = (key, difference)
        pick = KINDS[kind][2]
        row = rows.setdefault((group_of(port), clock, kind), [None, None, 0.0])
        row[0] = model if row[0] is None else pick(row[0], model)
        row[1] = routed if row[1] is None else pick(row[1], routed)
        row[2] = max(row[2], abs(difference))
    unmeasured = sorted({(group_of(port), clock, kind) for port, kind, clock, edge in arcs}
                        - {(group_of(port), clock, kind) for port, kind, clock, edge in figures})

    lines = [f"{'group':10} {'clock':5} {'corner':8} {'figure':11} {'Liberty':>9} {'routed':>9} {'diff':>7} {'port max':>9}"]
    for (group, clock, kind), (model, routed, largest) in sorted(rows.items()):
        lines.append(f"{group:10} {clock:5} {options.corner:8} {kind:11} {model:9.1f} {routed:9.1f} "
                     f"{model - routed:7.1f} {largest:9.1f}")
    for group, clock, kind in unmeasured:
        lines.append(f"{group:10} {clock:5} {options.corner:8} {kind:11} in the Liberty only, unconstrained in the routed block")
    if through:
        sources = sorted({source for source, _ in through})
        sinks = sorted({sink for _, sink in through})
        lines.append(f"not compared: {len(through)} combinational arcs from {' '.join(sources)} to {' '.join(sinks)}")
    for port, kind, clock, edge in missing:
        lines.append(f"missing from the Liberty: {port} {edge} {kind} against {clock}")
    if worst_port:
        (port, kind, clock, edge), difference = worst_port
        lines.append(f"largest difference: {difference:+.1f} ps at {port} {edge} {kind} against {clock}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out:
        open(options.out, "w").write(text)

    failed = bool(missing) or not rows
    if worst_port and abs(worst_port[1]) > options.limit_ps:
        print(f"FAIL: a port differs by more than {options.limit_ps} ps", file=sys.stderr)
        failed = True
    if missing:
        print(f"FAIL: {len(missing)} routed port arcs have no arc in the Liberty", file=sys.stderr)
    if not rows:
        print("FAIL: no port arcs compared", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
