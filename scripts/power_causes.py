#!/usr/bin/env python3
"""Tables of buffer, hold and clock power by cause, from power_causes.tcl's files and a sign-off power run."""
import argparse
import collections
import csv
import gzip
import os
import re
import statistics
import sys

# RTL groups of the roots of buffer trees, first match wins
GROUPS = {
    "tile": [
        ("coefficient bits to product rows", r"^register:bank\[\]\.u_coefficient\.coefficient"),
        ("coefficient bits, decoded", r"^logic<register:bank\[\]\.u_coefficient\.coefficient\[\]\S*$"),
        ("Booth digit selects", r"^(logic<.*u_delay_line\.(slot|valid)|register:u_delay_line\.)"),
        ("error signs and adapt enables", r"u_error\.|u_sign_history\."),
        ("coefficient write and step mask", r"u_config\.|u_reset\.|port:test_mode"),
        ("adder tree and partial sum", r"u_phase\d\."),
        ("scan", r"port:(scan_en|scan_in)"),
        ("other ports", r"^port:"),
    ],
    "top": [
        ("partial-sum hop, tile to row sum", r"u_tile/psum"),
        ("row sum and rounding", r"u_east_row_sum\."),
        ("sample alignment (stages)", r"u_channel_adc_align\.|u_west_input\.sample"),
        ("symbol broadcast to four tiles", r"u_channel_column\.sym|u_west_input\.symbol|port:tx_"),
        ("error signs to rows", r"sign_delay\.|u_channel_column\.(sgn|sign)|u_east_error\.|port:err_"),
        ("configuration to and from tiles", r"u_north_|u_tile/cfg_|port:h"),
        ("scan", r"scan_|port:test_mode|u_tile/scan_out"),
        ("sample ports", r"port:adc_"),
        ("resets", r"reset"),
    ],
}

KINDS = [("repair", r"^rebuffer"), ("slew_cap", r"^load_slew"), ("length", r"^(max_length|wire)"), ("hold", r"^hold")]


def table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def rst(header, rows):
    cells = [[str(c) for c in header]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def bare(name):
    return re.sub(r"\[\d+\]", "[]", name)


def kind_of(buffer):
    for kind, pattern in KINDS:
        if re.match(pattern, buffer):
            return kind
    return "other"


def group_of(level, tree):
    if tree["kind"] == "logic":
        sources = sorted(set(bare(s) for s in tree["sources"].split(",") if s))
        key = "logic<" + "|".join(sources)
    else:
        key = tree["kind"] + ":" + bare(tree["root"])
    for name, pattern in GROUPS[level]:
        if re.search(pattern, key):
            return name
    return "other logic" if tree["kind"] == "logic" else "other " + tree["kind"]


def activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def buffers_by_cause(level, work, power):
    trees = {t["root"]: t for t in table(os.path.join(work, "trees.tsv"))}
    groups = collections.OrderedDict((name, None) for name, _ in GROUPS[level])
    totals = collections.defaultdict(lambda: collections.Counter())
    stats = collections.defaultdict(lambda: collections.defaultdict(list))
    for buffer in table(os.path.join(work, "buffers.tsv")):
        tree = trees.get(buffer["root"])
        group = group_of(level, tree) if tree else "unconnected"
        kind = kind_of(buffer["buffer"])
        totals[group][kind] += 1
        totals[group][kind + "_mw"] += 1e3 * float(power[buffer["buffer"]]["total_w"])
    for root, tree in trees.items():
        group = group_of(level, tree)
        stats[group]["trees"].append(root)
        stats[group]["wire"].append(float(tree["wire_um"]))
        stats[group]["sinks"].append(int(tree["sinks"]))
        stats[group]["far"].append(float(tree["far_um"]))
        stats[group]["span"].append(float(tree["span_um"]))
        slack = number(tree["slack_ss_ps"])
        if slack is not None:
            stats[group]["slack"].append(slack)
    for group in totals:
        groups.setdefault(group, None)
    rows = []
    order = sorted((g for g in groups if g in totals), key=lambda g: -sum(totals[g][k + "_mw"] for k, _ in KINDS))
    for group in order:
        count = totals[group]
        data = stats[group]
        mw = sum(count[k + "_mw"] for k, _ in KINDS)
        rows.append([
            group, len(data["trees"]), count["repair"], "%.3f" % count["repair_mw"],
            count["slew_cap"] + count["length"], "%.3f" % (count["slew_cap_mw"] + count["length_mw"]),
            count["hold"], "%.3f" % mw, "%.0f" % sum(data["wire"]), sum(data["sinks"]),
            "%.0f" % statistics.median(data["far"]) if data["far"] else "-",
            "%.2f" % statistics.median(f / s for f, s in zip(data["far"], data["span"]) if s > 0)
            if any(data["span"]) else "-",
            "%.0f" % min(data["slack"]) if data["slack"] else "-",
        ])
    total = [sum(totals[g][k] for g in totals) for k in ("repair", "slew_cap", "length", "hold")]
    power_total = sum(totals[g][k + "_mw"] for g in totals for k, _ in KINDS)
    header = ["group", "trees", "repair", "mW", "slew/cap/length", "mW", "hold", "all mW",
              "wire um", "sinks", "far um", "far/span", "SS slack ps"]
    text = rst(header, rows)
    text += "\nrepair %d, slew/cap %d, length %d, hold %d buffers, %.3f mW\n" % (*total, power_total)
    return text


def hold_causes(level, work, power):
    chains = table(os.path.join(work, "hold_buffers.tsv"))
    ends = {row["endpoint"]: row for row in table(os.path.join(work, "hold.tsv"))}

    def end_group(endpoint):
        if endpoint.startswith("port:"):
            return "port " + bare(endpoint[5:])
        if "/" in endpoint and not re.search(r"\$|_DFF|SDFH", endpoint.split("/")[0]):
            pin = endpoint.split("/")[-1]
            if re.match(r"^g_victim", endpoint):
                return "tile pin " + bare(pin)
        return re.sub(r"\$.*", "", bare(endpoint)) if "$" in endpoint else bare(endpoint)

    def start_group(start):
        return re.sub(r"\$.*", "", bare(start)) if start else "-"

    counts = collections.Counter()
    mw = collections.Counter()
    rows = collections.defaultdict(list)
    for chain in chains:
        end = chain["endpoint"]
        row = ends.get(end)
        key = (end_group(end), start_group(row["startpoint"]) if row else "-")
        counts[key] += 1
        mw[key] += 1e3 * float(power[chain["buffer"]]["total_w"])
    for end, row in ends.items():
        key = (end_group(end), start_group(row["startpoint"]))
        rows[key].append(row)
    out = []
    for key, count in counts.most_common(14):
        group = rows.get(key, [])

        def median(column):
            values = [number(r[column]) for r in group if number(r[column]) is not None]
            return "%.0f" % statistics.median(values) if values else "-"

        short = [number(r["hold_buffers_fast_ps"]) - number(r["slack_fast_ps"]) for r in group
                 if number(r["slack_fast_ps"]) is not None]
        out.append([key[1], key[0], len(group), count, "%.3f" % mw[key], median("launch_fast_ps"),
                    median("capture_fast_ps"), median("hold_buffers_fast_ps"), median("slack_fast_ps"),
                    "%.0f" % statistics.median(short) if short else "-", sum(1 for v in short if v <= 0),
                    median("setup_slack_slow_ps"), median("hold_buffers_slow_ps")])
    header = ["launch", "capture", "ends", "buffers", "mW", "launch ps", "capture ps", "buffers ps",
              "hold slack ps", "short ps", "met bare", "SS setup ps", "SS buffers ps"]
    rest = sum(counts.values()) - sum(c for _, c in counts.most_common(14))
    return rst(header, out) + "\n%d hold buffers, %d in smaller groups\n" % (sum(counts.values()), rest)


def clock_class(name, master):
    if master.startswith("ICG"):
        return "clock gates"
    for label, pattern in [("trunk", r"^clock_trunk"), ("H-tree", r"^clock_h"),
                           ("tile delay", r"^clock_tile_delay"), ("leaf buffers", r"^clkbuf_leaf"),
                           ("tree buffers", r"^clkbuf_"), ("clock repair", r"^(rebuffer|load_slew|max_length|wire)")]:
        if re.match(pattern, name):
            return label
    return "other"


def clock_power(level, work, power, rates, frequency):
    nets = table(os.path.join(work, "clock_nets.tsv"))
    by_net = {net["net"]: net for net in nets}
    by_driver = {net["driver"]: net for net in nets}
    classes = collections.OrderedDict()
    pin_mw = 0.0
    wire_mw = 0.0
    for net in nets:
        if net["driver"].startswith("port:"):
            continue
        row = power.get(net["driver"])
        if row is None:
            continue
        label = clock_class(net["driver"], net["master"])
        entry = classes.setdefault(label, {"count": 0, "sizes": collections.Counter(), "internal": 0.0,
                                           "switching": 0.0, "fanout": []})
        entry["count"] += 1
        entry["sizes"][re.sub(r"_ASAP7_75t_\w$", "", net["master"])] += 1
        entry["internal"] += 1e3 * float(row["internal_w"])
        entry["switching"] += 1e3 * float(row["switching_w"])
        entry["fanout"].append(int(net["sinks"]))
        pin = number(net["pin_ff"]) or 0.0
        wire = number(net["wire_ff"]) or 0.0
        if pin + wire > 0:
            pin_mw += 1e3 * float(row["switching_w"]) * pin / (pin + wire)
            wire_mw += 1e3 * float(row["switching_w"]) * wire / (pin + wire)
    out = []
    for label, entry in sorted(classes.items(), key=lambda item: -(item[1]["internal"] + item[1]["switching"])):
        sizes = ", ".join("%d %s" % (n, s) for s, n in entry["sizes"].most_common(3))
        out.append([label, entry["count"], sizes, "%.3f" % entry["internal"], "%.3f" % entry["switching"],
                    "%.3f" % (entry["internal"] + entry["switching"]), "%.0f" % statistics.median(entry["fanout"]),
                    max(entry["fanout"])])
    text = rst(["cells", "count", "sizes", "internal mW", "net mW", "total mW", "median fan-out", "max"], out)
    text += "\nclock net switching: %.3f mW on pins, %.3f mW on wire\n" % (pin_mw, wire_mw)

    # registers: clock rate from the activity of each clock pin
    registers = [row for name, row in power.items()
                 if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", row["cell"]) and not row["cell"].startswith("ICG")]
    gated = 0
    static_power = []
    internal = 0.0
    clock_rate = []
    for row in registers:
        name = row["instance"]
        rate = rates.get(name + ".CLK")
        data = rates.get(name + ".QN", rates.get(name + ".Q"))
        internal += 1e3 * float(row["internal_w"])
        if rate is None:
            continue
        clock_rate.append(rate / (2 * frequency))
        if rate < 1.99 * frequency:
            gated += 1
        elif data is not None and data < 1e-3 * frequency:
            static_power.append(1e3 * float(row["internal_w"]))
    share = sum(clock_rate)
    per_flop = statistics.median(static_power) if static_power else None
    text += "\nregisters %d, %d on clock pins with activity, %d gated, clock enabled on average %.1f%% of cycles\n" % (
        len(registers), len(clock_rate), gated, 100.0 * share / len(clock_rate) if clock_rate else 0.0)
    if per_flop is not None:
        text += ("registers' internal power %.3f mW; a register with a quiet output on a free-running clock takes "
                 "%.2f uW (median of %d), so the clock pins take about %.3f mW\n" % (
                     internal, 1e3 * per_flop, len(static_power), per_flop * share))

    # clock gates: how often each opens, and how many registers it feeds
    gate_rows = []
    for name, row in power.items():
        if not row["cell"].startswith("ICG"):
            continue
        rate = rates.get(name + ".GCLK")
        enable = rates.get(name + ".ENA")
        net = by_driver.get(name)
        below = 0
        if net:
            stack = [net["net"]]
            while stack:
                current = by_net[stack.pop()]
                below += int(current["register_sinks"])
                stack += [n["net"] for n in nets if n["input_net"] == current["net"] and n["driver"] != name]
        gate_rows.append((re.sub(r"\[\d+\]", "[]", name), rate, below, 1e3 * float(row["total_w"])))
    grouped = collections.defaultdict(list)
    for name, rate, below, mw in gate_rows:
        grouped[name].append((rate, below, mw))
    out = []
    for name, items in sorted(grouped.items(), key=lambda item: -sum(i[1] for i in item[1])):
        rates_known = [i[0] / (2 * frequency) for i in items if i[0] is not None]
        out.append([name, len(items), sum(i[1] for i in items),
                    "%.0f%%" % (100.0 * statistics.mean(rates_known)) if rates_known else "-",
                    "%.3f" % sum(i[2] for i in items)])
    text += "\n" + rst(["clock gate", "count", "registers", "open", "mW"], out)
    return text


def repeaters(platform, frequency):
    # driver resistance from the slope of the SS delay table against load
    library = os.path.join(platform, "lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz")
    with gzip.open(library, "rt") as handle:
        text = handle.read()
    layers = {"M6": (11.8619, 0.176146), "M7": (12.5311, 0.147030)}
    lines = []
    for cell in ("BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L"):
        start = text.index("cell (%s)" % cell)
        body = text[start:text.index("cell (", start + 10)]
        capacitance = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+);", body, re.S).group(1))
        rise = body[body.index("cell_rise"):]
        loads = [float(v) for v in re.search(r'index_2 \("([^"]*)"\)', rise).group(1).split(",")]
        values = re.search(r'values \(([^;]*)\);', rise, re.S).group(1)
        row = [float(v) for v in re.findall(r"[\d.]+", values.split('"')[5])]
        resistance = (row[4] - row[2]) / (loads[4] - loads[2])
        intrinsic = row[0] - resistance * loads[0]
        for layer, (ohm, farad) in layers.items():
            for length in (125.0, 250.0, 500.0):
                best = None
                for segments in range(1, 12):
                    piece = length / segments
                    stage = intrinsic + resistance * (farad * piece + capacitance) + 0.38 * ohm * farad * piece ** 2 / 1e3
                    total = segments * stage
                    if best is None or total < best[1]:
                        best = (segments, total)
                one = intrinsic + resistance * (farad * length + capacitance) + 0.38 * ohm * farad * length ** 2 / 1e3
                lines.append([cell, layer, "%.0f" % length, "%.0f" % one, best[0] - 1, "%.0f" % best[1],
                              "%.2f" % resistance, "%.1f" % (farad * length)])
    header = ["driver", "layer", "um", "one stage ps", "repeaters at best", "best ps", "drive kohm", "wire fF"]
    return rst(header, lines) + "\nclock period %.0f ps\n" % (1e12 / frequency)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(GROUPS), required=True)
    parser.add_argument("--work", required=True, help="folder of power_causes.tcl's files")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--frequency", type=float, default=1e9)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = {row["instance"]: row for row in table(os.path.join(args.signoff, "power/instances.tsv"))}
    buffers = table(os.path.join(args.work, "buffers.tsv"))
    missing = [b["buffer"] for b in buffers if b["buffer"] not in power]
    if not buffers or missing:
        sys.exit("%s: %d buffers, %d without power in the sign-off table (%s)" % (
            args.work, len(buffers), len(missing), " ".join(missing[:3])))
    rates = activity(os.path.join(args.signoff, "activity/activity.tcl"))
    if not rates:
        sys.exit("%s: no activity" % args.signoff)

    text = "buffers by the RTL group of their root (%s)\n\n" % args.level
    text += buffers_by_cause(args.level, args.work, power)
    text += "\nhold buffers by launch and capture\n\n" + hold_causes(args.level, args.work, power)
    text += "\nclock tree\n\n" + clock_power(args.level, args.work, power, rates, args.frequency)
    if args.level == "top":
        text += "\nwire delay on the top's layers, SS\n\n" + repeaters(args.platform, args.frequency)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
