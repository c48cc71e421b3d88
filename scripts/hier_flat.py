#!/usr/bin/env python3
"""Compare flat slack of the routed top with the hierarchical analyses, path by path."""

import argparse
import json
import os
import sys

CHECKS = [
    ("setup", "slow", "setup at SS"),
    ("hold", "slow", "hold at SS"),
    ("hold", "fast", "hold at FF"),
]
GROUPS = [
    ("inside", "inside a tile", ["tile"]),
    ("into", "into a tile", ["top", "tile"]),
    ("out", "out of a tile", ["top"]),
    ("top", "top only", ["top"]),
]
ANALYSES = {
    "flat": "flat",
    "top": "top, tile Liberty",
    "tile": "tile alone",
}
COLUMNS = [
    "analysis", "slack", "diff", "launch clock", "capture clock", "crpr",
    "data arrival", "clock slew", "edge",
]


class Comparison:
    def __init__(self, folder):
        self.errors = []
        self.records = {}
        for analysis in ANALYSES:
            for corner in ("slow", "fast"):
                path = os.path.join(folder, "%s_%s.json" % (analysis, corner))
                try:
                    with open(path) as handle:
                        self.records[analysis, corner] = json.load(handle)
                except (OSError, ValueError) as error:
                    sys.exit("cannot read %s: %s" % (path, error))

    def paths(self, analysis, corner, check, group):
        found = {}
        for record in self.records[analysis, corner]:
            if record["kind"] == "path" and record["check"] == check and record["group"] == group:
                found[record["rank"]] = record
        return found

    def worst(self, analysis, corner, check, group):
        slacks = [record["slack"] for record in self.records[analysis, corner]
                  if record["kind"] == "worst" and record["check"] == check
                  and record["group"] == group]
        return min(slacks) if slacks else None


def picoseconds(value):
    return None if value is None else value * 1e12


def path_figures(record, tile, group, analysis):
    """Slack, clocks, arrival and the slew or load where the path crosses the
    tile's edge. None where the record holds no path."""
    if "error" in record or not record["report"]["checks"]:
        return None
    checks = record["report"]["checks"]
    figures = record["figures"]
    if len(checks) != len(figures):
        return None
    index = min(range(len(figures)), key=lambda item: figures[item]["slack"])
    check = checks[index]
    figure = figures[index]
    rounded = picoseconds(check["slack"])
    if abs(rounded - figure["slack"]) > max(0.6, 1e-3 * abs(figure["slack"])):
        return None

    launch = check.get("source_clock_path") or []
    capture = check.get("target_clock_path") or []
    points = check["source_path"]
    edge = None
    if group == "into":
        if analysis == "flat":
            inside = [point for point in points if point["pin"].startswith(tile + "/")]
            edge = inside[0]["slew"] if inside else None
        elif analysis == "tile":
            edge = points[1]["slew"] if len(points) > 1 else None
        else:
            edge = points[-1]["slew"]
        edge = None if edge is None else "%.1f ps" % picoseconds(edge)
    elif group == "out":
        drivers = [point for point in points
                   if point["pin"].startswith(tile + "/") and "capacitance" in point]
        edge = "%.2f fF" % (drivers[-1]["capacitance"] * 1e15) if drivers else None
    return {
        "slack": figure["slack"],
        "arrival": figure["arrival"],
        "crpr": figure["crpr"],
        "launch": picoseconds(launch[-1]["arrival"]) if launch else None,
        "capture": figure["capture_latency"] if check.get("target_clock") else None,
        "launch_slew": picoseconds(launch[-1]["slew"]) if launch else None,
        "capture_slew": picoseconds(capture[-1]["slew"]) if capture else None,
        "edge": edge,
        "start": check["startpoint"],
        "end": check["endpoint"],
    }


def number(value, signed=False):
    if value is None:
        return "-"
    return ("%+.1f" if signed else "%.1f") % value


def row(label, figures, flat_slack):
    slews = "-"
    if figures["launch_slew"] is not None or figures["capture_slew"] is not None:
        slews = "%s/%s" % (number(figures["launch_slew"]), number(figures["capture_slew"]))
    difference = None if flat_slack is None else figures["slack"] - flat_slack
    return [
        label,
        number(figures["slack"], True),
        number(difference, True) if flat_slack is not None else "",
        number(figures["launch"]),
        number(figures["capture"]),
        number(figures["crpr"]),
        number(figures["arrival"]),
        slews,
        figures["edge"] or "-",
    ]


def build(comparison):
    sections = []
    for check, corner, check_title in CHECKS:
        for group, group_title, analyses in GROUPS:
            flat = comparison.paths("flat", corner, check, group)
            if not flat:
                comparison.errors.append("flat analysis has no %s path %s" % (check_title, group_title))
            summary = []
            worst_flat = min((record["figures"][0]["slack"] for record in flat.values()
                              if record.get("figures")), default=None)
            summary.append("worst flat %s ps" % number(worst_flat, True))
            for analysis in analyses:
                worst = comparison.worst(analysis, corner, check, group)
                if worst is None:
                    comparison.errors.append("%s analysis has no %s path %s"
                                             % (ANALYSES[analysis], check_title, group_title))
                summary.append("worst %s %s ps" % (ANALYSES[analysis], number(worst, True)))

            hierarchical = {analysis: comparison.paths(analysis, corner, check, group)
                            for analysis in analyses}
            paths = []
            for rank in sorted(flat):
                record = flat[rank]
                tile = record["tile"]
                figures = path_figures(record, tile, group, "flat")
                if figures is None:
                    comparison.errors.append("flat %s path %d %s has no figures: %s"
                                             % (check_title, rank, group_title, record.get("error", "")))
                    continue
                rows = [row("flat", figures, None)]
                slacks = {"flat": figures["slack"]}
                for analysis in analyses:
                    matched = hierarchical[analysis].get(rank)
                    other = None if matched is None else path_figures(matched, tile, group, analysis)
                    if other is None:
                        reason = "no record" if matched is None else matched.get("error", "no path")
                        comparison.errors.append("%s, %s, path %d (%s): no match in %s: %s"
                                                 % (check_title, group_title, rank, figures["end"],
                                                    ANALYSES[analysis], reason))
                        rows.append([ANALYSES[analysis], "no match"] + [""] * (len(COLUMNS) - 2))
                        continue
                    rows.append(row(ANALYSES[analysis], other, figures["slack"]))
                    slacks[analysis] = other["slack"]
                crossing = None
                if group == "into":
                    crossing = ("enters", tile, record["entry"] or "?")
                elif group == "out":
                    crossing = ("leaves", tile, record["exit"] or "?")
                paths.append({"rank": rank, "end": figures["end"], "start": figures["start"],
                              "crossing": crossing, "rows": rows, "slacks": slacks})
            sections.append({"title": "%s, %s" % (check_title, group_title),
                             "check": check_title, "group": group_title, "analyses": analyses,
                             "summary": summary, "paths": paths})

    for check, corner, check_title in CHECKS:
        for record in comparison.paths("flat", corner, check, "between").values():
            comparison.errors.append("a flat path runs from one tile into another and is in no group: %s"
                                     % record["report"]["checks"][0]["endpoint"])
    return sections


def write_text(sections, path):
    lines = [
        "Flat slack of the routed top against the hierarchical analyses, in ps.",
        "diff is the hierarchical slack less the flat slack, so a positive diff is optimism.",
        "Clock arrivals are at the register clock pins (at the tile's clock pin for its",
        "Liberty model, at the reference register for a port), data arrival at the",
        "endpoint, clock slew at launch/capture, and edge the slew at the first pin",
        "inside the tile (into a tile) or the load of the tile's output driver (out of",
        "a tile).",
        "",
    ]
    for section in sections:
        table = [COLUMNS] + [cells for entry in section["paths"] for cells in entry["rows"]]
        widths = [max(len(cells[index]) for cells in table) + 2 for index in range(len(COLUMNS))]

        def line(cells):
            return "    " + "".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                    for index, (cell, width) in enumerate(zip(cells, widths)))

        lines.append(section["title"])
        lines.append("  " + "; ".join(section["summary"]))
        lines.append("")
        lines.append(line(COLUMNS))
        for entry in section["paths"]:
            lines.append("  %2d %s" % (entry["rank"], entry["end"]))
            lines.append("     from %s" % entry["start"])
            if entry["crossing"]:
                lines.append("     %s %s by %s" % entry["crossing"])
            for cells in entry["rows"]:
                lines.append(line(cells))
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_rst(sections, path):
    lines = []
    for section in sections:
        title = section["title"][0].upper() + section["title"][1:]
        summary = "; ".join(section["summary"])
        lines.append("%s. %s." % (title, summary[0].upper() + summary[1:]))
        lines.append("")
        lines.append(".. list-table::")
        lines.append("   :header-rows: 1")
        lines.append("")
        lines.append("   * - rank")
        lines.append("     - endpoint")
        for name in COLUMNS:
            lines.append("     - %s" % name)
        for entry in section["paths"]:
            for index, cells in enumerate(entry["rows"]):
                if index == 0:
                    lines.append("   * - %d" % entry["rank"])
                    lines.append("     - ``%s``" % entry["end"])
                    lines.append("")
                    lines.append("       from ``%s``" % entry["start"])
                    if entry["crossing"]:
                        lines.append("")
                        lines.append("       %s ``%s`` by ``%s``" % entry["crossing"])
                else:
                    lines.append("   * -")
                    lines.append("     -")
                lines.extend("     - %s" % cell if cell not in ("", "-") else "     -" for cell in cells)
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_summary(sections, path):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - check",
        "     - group",
        "     - paths",
        "     - flat slack (ps)",
        "     - hierarchical analysis",
        "     - its slack (ps)",
        "     - hierarchical less flat (ps)",
    ]
    for section in sections:
        for analysis in section["analyses"]:
            pairs = [(entry["slacks"]["flat"], entry["slacks"][analysis])
                     for entry in section["paths"] if analysis in entry["slacks"]]
            if not pairs:
                continue
            flat = [pair[0] for pair in pairs]
            other = [pair[1] for pair in pairs]
            diff = [pair[1] - pair[0] for pair in pairs]
            lines += [
                "   * - %s" % section["check"],
                "     - %s" % section["group"],
                "     - %d" % len(pairs),
                "     - %+.1f to %+.1f" % (min(flat), max(flat)),
                "     - %s" % ANALYSES[analysis],
                "     - %+.1f to %+.1f" % (min(other), max(other)),
                "     - %+.1f to %+.1f" % (min(diff), max(diff)),
            ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with the six analysis records")
    parser.add_argument("--text", required=True, help="plain text table")
    parser.add_argument("--rst", required=True, help="reStructuredText fragment")
    parser.add_argument("--summary", help="reStructuredText table of the ranges over each group's paths")
    arguments = parser.parse_args()

    comparison = Comparison(arguments.folder)
    sections = build(comparison)
    write_text(sections, arguments.text)
    write_rst(sections, arguments.rst)
    if arguments.summary:
        write_summary(sections, arguments.summary)
    with open(arguments.text) as handle:
        print(handle.read())
    if comparison.errors:
        for error in comparison.errors:
            print("FAIL: %s" % error)
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
