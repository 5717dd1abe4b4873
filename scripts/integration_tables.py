#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import sys
import textwrap
import tomllib

import pin_table

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
MATCH = 0.00006     # ns, agreement of a four-decimal figure with the sign-off report's


class Missing(Exception):
    pass


def fail(text):
    raise Missing(text)


# INPUTS
class Build:
    def __init__(self, folder, instead, signoff, final):
        self.folder = folder
        self.instead = instead
        self.signoff = signoff
        self.final = final

    def path(self, relative):
        return self.instead.get(relative, os.path.join(self.folder, relative))

    def text(self, relative):
        return pin_table.read_text(self.path(relative))

    def report(self, level):
        relative = f"signoff/{self.signoff.get(level, level)}/report.json"
        try:
            report = json.loads(self.text(relative))
        except json.JSONDecodeError as error:
            fail(f"cannot read {self.path(relative)}: {error}")
        if report.get("top") != level or not isinstance(report.get("checks"), dict):
            fail(f"{self.path(relative)} is no sign-off report of {level}")
        report["path"] = self.path(relative)
        return report


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{report['path']} has no figure {name}")
    return value


def item(report, check, name, pattern):
    items = report["checks"].get(check, {}).get("items", [])
    texts = [entry.get("text", "") for entry in items if entry.get("name") == name]
    if len(texts) != 1:
        fail(f"{report['path']} has no item {check}/{name}")
    match = re.search(pattern, texts[0])
    if not match:
        fail(f"{report['path']}: item {check}/{name} reads '{texts[0]}'")
    return match


def notes(report, check):
    return " ".join(report["checks"].get(check, {}).get("notes", []))


def search(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        fail(f"{where} holds no '{pattern}'")
    return match


def flat(text):
    return re.sub(r"\s+", " ", text)


# OUTPUT
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    return lines


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False, break_long_words=False)


def block(lead, header, rows, tail=None):
    lines = paragraph(lead) + [""] + table(header, rows)
    return lines + ([""] + paragraph(tail) if tail else [])


def ns(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


# RUNS
def runs_table(build, runs):
    rows = []
    for level, run in runs.items():
        report = build.report(level)
        if report.get("verdict") not in ("PASS", "FAIL"):
            fail(f"{report['path']} has no verdict")
        skipped = ", ".join(report.get("not_run") or []) or "none"
        rows.append([level.removeprefix("cwbf_"), run, f"SIGNOFF {report['verdict']}", skipped])
    return block("From each level's sign-off report (``build/signoff/NAME/report.json``, the top's from "
                 "the antenna ECO's configuration).",
                 ["level", "run", "sign-off", "checks not run"], rows)


# CLOCKS
def flow_reports(build):
    reports = {}
    for corner in ("slow", "fast"):
        relative = f"{build.final}/6_final_{corner}_report.txt"
        reports[corner] = (build.text(relative), build.path(relative))
    return reports


def section(text, title, where):
    return search(rf"^{title}[^\n]*\n(.*?)(?:\n\s*\n|\Z)", text, where, re.M | re.S).group(1)


def latency_table(build, top_run):
    reports = flow_reports(build)
    names = [("CLK, top", "CLK", True), ("CLK, groups", "GROUP_CLK", False),
             ("CLK_D2, groups", "GROUP_CLK_D2", False), ("CLK_D4, top", "CLK_D4", True),
             ("HCLK, top", "HCLK", True)]
    rows = []
    sections = {}
    for corner, (text, path) in reports.items():
        sections[corner] = section(text, "CLOCK LATENCY AT THE REGISTERS", path)
        search(r"^clock\s+corner\s+mean\s+least\s+most\s", sections[corner], f"{path}, latency header", re.M)
    for label, name, with_mean in names:
        row = [label]
        for corner, (text, path) in reports.items():
            match = search(rf"^{name}\s+{corner}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s", sections[corner], path, re.M)
            mean, least, most = match.groups()
            row.append(f"{least} / {mean if with_mean else '-'} / {most}")
        rows.append(row)
    row = ["CLK_D4 at the ``out_clk`` port buffer"]
    for corner, (text, path) in reports.items():
        row.append(search(rf"^out_clk {corner}: ([\d.]+) ns at its port buffer", text, path, re.M).group(1))
    rows.append(row)
    return block(f"From the flow's final reports of top run {top_run} (``6_final_slow_report.txt`` and "
                 "``6_final_fast_report.txt``).",
                 ["clock and registers", "slow: earliest / mean / latest (ns)",
                  "fast: earliest / mean / latest (ns)"], rows)


def latency_pins(build, corner):
    relative = f"own-checks/latency_{CORNERS[corner]}.tsv"
    lines = build.text(relative).splitlines()
    if lines[0].split("\t") != ["corner", "clock", "pin", "latency_ns"]:
        fail(f"{build.path(relative)} has no latency table header")
    pins = []
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            pins.append((fields[1], fields[2], float(fields[3])))
        except (IndexError, ValueError):
            fail(f"{build.path(relative)} has an unreadable line: {line}")
    if not pins:
        fail(f"{build.path(relative)} holds no latencies")
    return pins


def insertion_limits(path):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    words = search(r"^set insertion_limits \{([^}]*)\}", text, path, re.M).group(1).split()
    return {clock: float(limit) for clock, limit in zip(words[::2], words[1::2])}


def insertion_table(build, top_run, limits):
    latest = collections.defaultdict(dict)
    pins = collections.Counter()
    for corner in ("slow", "fast"):
        for clock, _, latency in latency_pins(build, corner):
            latest[clock][corner] = max(latency, latest[clock].get(corner, latency))
            if corner == "slow":
                pins[clock] += 1
    rows = []
    for clock, limit in sorted(limits.items()):
        if set(latest[clock]) != {"slow", "fast"}:
            fail(f"the latency tables of {build.path('own-checks')} reach no {clock} register")
        rows.append([clock, count(pins[clock]), ns(latest[clock]["slow"]), ns(latest[clock]["fast"]),
                     f"{limit:.1f}"])
    return block(f"From the tables of ``make check-clocks`` on top run {top_run} "
                 "(``build/own-checks/latency_CORNER.tsv``), over every register and SRAM clock pin of "
                 "both levels.",
                 ["clock", "clock pins", "latest, slow (ns)", "latest, fast (ns)", "limit (ns)"], rows)


def reference_table(build, top_run, top):
    clocks = ("CLK", "CLK_D4", "HCLK")
    cells = {clock: [clock] for clock in clocks}
    pins = {}
    for corner in CORNERS:
        relative = f"views/cwbf_top/cwbf_top_func_{corner}.sdc"
        text = build.text(relative)
        for clock in clocks:
            match = search(rf"^#\s+{clock}\s+mean ([\d.]+) ns over (\d+) register clock pins, reference \S+ "
                           r"at ([\d.]+) to ([\d.]+) ns", text, build.path(relative), re.M)
            mean, pin_count, early, late = match.groups()
            signed = figure(top, f"clock_arrival_{clock}_func_{CORNERS[corner]}_ns")
            if abs(float(mean) - signed) > MATCH:
                fail(f"{build.path(relative)} takes {clock} at {mean} ns and {top['path']} at {signed:.4f} ns, "
                     "so the views and the sign-off come from different databases")
            if pins.setdefault(clock, pin_count) != pin_count:
                fail(f"the hand-off SDCs count the {clock} registers differently")
            cells[clock].append(f"{float(mean):.3f} ({early} to {late})")
    rows = [cells[clock] + [count(int(pins[clock]))] for clock in clocks]
    return block(f"From the headers of the hand-off SDCs ``cwbf_top_func_CORNER.sdc`` of top run {top_run}, "
                 "whose means agree with the sign-off report's.",
                 ["clock", "slow, mean (reference) (ns)", "typical, mean (reference) (ns)",
                  "fast, mean (reference) (ns)", "register clock pins"], rows)


def noncommon_table(build, top_run):
    reports = flow_reports(build)
    rows = []
    labels = (("top CLK, centre tap", r"^top CLK\s+below u_clkgen\.u_core_gate\S* from \S+: mean ([\d.]+), latest ([\d.]+)$"),
              ("top CLK_D4, centre tap, west", r"^top CLK_D4 below u_clkgen\.u_d4_gate\S* from \S+: mean ([\d.]+), latest ([\d.]+)$"),
              ("top CLK_D4, centre tap, east", r"^top CLK_D4 below u_clkgen\.u_stream_d4_gate\S* from \S+: mean ([\d.]+), latest ([\d.]+)$"),
              ("top CLK_D4, second CIC's tap", r"^top CLK_D4 below u_clkgen\.u_cic2_d4_gate\S* from \S+: mean ([\d.]+), latest ([\d.]+)$"),
              ("top CLK_D4, half-bands' tap", r"^top CLK_D4 below u_clkgen\.u_halfband_d4_gate\S* from \S+: mean ([\d.]+), latest ([\d.]+)$"),
              ("group CLK", r"^u_group\d+ CLK\s+from \S+: mean ([\d.]+), latest ([\d.]+)$"),
              ("group CLK_D2", r"^u_group\d+ CLK_D2\s+from \S+: mean ([\d.]+), latest ([\d.]+)$"))
    for label, pattern in labels:
        row = [label]
        for corner, (text, path) in reports.items():
            found = re.findall(pattern, section(text, "NON-COMMON LATENCY", path), re.M)
            if not found:
                fail(f"{path} gives no non-common latency for {label}")
            means = sorted(mean for mean, latest in found)
            latest = max(float(latest) for mean, latest in found)
            span = means[0] if means[0] == means[-1] else f"{means[0]} to {means[-1]}"
            row.append(f"{span} ({latest:.3f})")
        rows.append(row)
    resets = ["reset stages"]
    for corner, (text, path) in reports.items():
        values = sorted(re.findall(r"^reset rst_stage3_\w+\s+from \S+: ([\d.]+)$",
                                   section(text, "NON-COMMON LATENCY", path), re.M))
        if len(values) != 8:
            fail(f"{path} gives {len(values)} reset stages, expected 8")
        resets.append(f"{values[0]} to {values[-1]}")
    rows.append(resets)
    return block(f"From the flow's final reports of top run {top_run}, counted from the last cell that each tree "
                 "shares with the CLK gate of its tap: the mean over its registers, and in parentheses its "
                 "latest register (over the four groups where a row covers them).",
                 ["tree", "slow (ns)", "fast (ns)"], rows)


# SCAN CHAINS
def read_chains(build, relative, with_clock):
    chains = collections.defaultdict(list)
    for line in build.text(relative).splitlines():
        fields = line.split()
        if len(fields) != (3 if with_clock else 2) or not fields[0].isdigit():
            fail(f"{build.path(relative)} has an unreadable line: {line}")
        chains[int(fields[0])].append((fields[1] if with_clock else None, fields[-1].replace("\\", "")))
    return chains


def chain_clock(chain, number, prefixes, clocks, where):
    found = set()
    for named, flop in chain:
        for prefix in prefixes:
            clock = clocks.get(prefix + flop)
            if clock is None:
                fail(f"{where}: chain {number} holds {flop}, which the signed-off netlist has no register of")
            if named is not None and named != clock:
                fail(f"{where}: chain {number} takes {flop} as {named}, the signed-off netlist as {clock}")
            found.add(clock)
    if len(found) != 1:
        fail(f"{where}: chain {number} mixes the clocks {', '.join(sorted(found))} of the signed-off netlist")
    return found.pop()


def merged_rows(chains, label, source):
    rows = []
    for number, clock, length in chains:
        if rows and rows[-1][1] == clock and rows[-1][2] == length:
            rows[-1][0].append(number)
        else:
            rows.append([[number], clock, length])
    return [[label(numbers), clock, count(length) + (" each" if len(numbers) > 1 else ""), source]
            for numbers, clock, length in rows]


def chains_table(build, runs):
    clocks = {pin.rsplit("/", 1)[0]: clock for clock, pin, _ in latency_pins(build, "slow")}
    groups = sorted({pin.split("/", 1)[0] for pin in clocks if re.match(r"u_group\d+/", pin)})
    if not groups:
        fail("the latency table names no group instance")
    group_relative = "cwbf_group/reports/scan_chains.txt"
    top_relative = "cwbf_top/scan_chains.txt"
    group_chains = read_chains(build, group_relative, False)
    top_chains = read_chains(build, top_relative, True)
    per_group = len(group_chains)
    if sorted(group_chains) != list(range(per_group)):
        fail(f"{build.path(group_relative)} does not number its chains from 0")
    if sorted(top_chains) != list(range(len(groups) * per_group, len(groups) * per_group + len(top_chains))):
        fail(f"{build.path(top_relative)} does not number its chains after the groups'")

    group = [(number, chain_clock(chain, number, [name + "/" for name in groups], clocks, build.path(group_relative)),
              len(chain)) for number, chain in sorted(group_chains.items())]
    top = [(number, chain_clock(chain, number, [""], clocks, build.path(top_relative)), len(chain))
           for number, chain in sorted(top_chains.items())]
    for level, chains in (("cwbf_group", group), ("cwbf_top", top)):
        registers = figure(build.report(level), "registers")
        if sum(length for _, _, length in chains) != registers:
            fail(f"the chains of {level} hold {sum(length for _, _, length in chains)} flip-flops "
                 f"and its sign-off counts {registers} registers")

    def group_label(numbers):
        names = [f"{per_group}g" + (f" + {number}" if number else "") for number in numbers]
        return ", ".join(names) + " (group g)" if numbers[0] == 0 else ", ".join(names)

    rows = merged_rows(group, group_label, f"group run {runs['cwbf_group']}, scan stage")
    rows += merged_rows(top, lambda numbers: ", ".join(map(str, numbers)), f"top run {runs['cwbf_top']}, scan stage")

    text = build.text("views/cwbf_top/cwbf_top_shift_slow.sdc")
    period = float(search(r"^create_clock -name CLK -period ([\d.]+)", text,
                          build.path("views/cwbf_top/cwbf_top_shift_slow.sdc"), re.M).group(1))
    total = len(groups) * sum(length for _, _, length in group) + sum(length for _, _, length in top)
    longest = max(length for _, _, length in group + top)
    lead = (f"From the scan stage's chain lists of both levels (``scan_chains.txt``), with each chain's clock "
            f"taken from the signed-off netlist in the tables of ``make check-clocks``.")
    tail = (f"The chains hold {count(total)} flip-flops, the sign-off reports' register counts. The longest "
            f"takes {count(longest)} shift cycles ({longest * period / 1000:.1f} us at the shift SDC's "
            f"{period:g} ns period).")
    return block(lead, ["chain n", "clock", "flip-flops", "source"], rows, tail)


# SUPPLY
def supply_shapes(build):
    relative = "views/cwbf_top/cwbf_top.lef"
    text = build.text(relative)
    size = search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, build.path(relative), re.M)
    width, height = map(float, size.groups())
    shapes = {}
    for net in ("VDD", "VSS"):
        body = search(rf"^\s*PIN {net}\s*\n(.*?)^\s*END {net}\s*$", text, build.path(relative), re.M | re.S).group(1)
        rectangles = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects):
                rectangles.append((layer, *map(float, rect)))
        shapes[net] = rectangles
    return width, height, shapes, build.path(relative)


def ring_table(build, top_run):
    width, height, shapes, path = supply_shapes(build)
    rows = []
    for net, rectangles in shapes.items():
        across = [shape for shape in rectangles if shape[0] == "TopMetal2" and shape[3] - shape[1] > 0.9 * width]
        along = [shape for shape in rectangles if shape[0] == "TopMetal1" and shape[4] - shape[2] > 0.9 * height]
        if not across or not along:
            fail(f"{path} gives {net} no ring lines on TopMetal2 and TopMetal1")
        north = max(across, key=lambda shape: shape[4])
        south = min(across, key=lambda shape: shape[2])
        west = min(along, key=lambda shape: shape[1])
        east = max(along, key=lambda shape: shape[3])
        rows.append([net, f"y {north[2]:.2f} to {north[4]:.2f}", f"y {south[2]:.2f} to {south[4]:.2f}",
                     f"x {west[1]:.2f} to {west[3]:.2f}", f"x {east[1]:.2f} to {east[3]:.2f}"])
    return block(f"From the abstract of top run {top_run}, the outermost supply line on each side.",
                 ["net", "north (TopMetal2)", "south (TopMetal2)", "west (TopMetal1)", "east (TopMetal1)"], rows)


def feed_table(build, top_run, top):
    relative = "cwbf_top/feed_points.toml"
    try:
        sources = tomllib.loads(build.text(relative)).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {build.path(relative)}: {error}")
    rows = []
    counts = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            fail(f"{build.path(relative)} has no sources.{net}")
        signed = search(rf"{net} at the (\d+) points of power.sources", notes(top, "ir"), top["path"]).group(1)
        if int(signed) != len(points):
            fail(f"{build.path(relative)} lists {len(points)} {net} points and {top['path']} fed {signed}")
        across = [point for point in points if point[0] == "TopMetal2"]
        along = [point for point in points if point[0] == "TopMetal1"]
        if not across or not along or len(across) + len(along) != len(points):
            fail(f"{build.path(relative)} feeds {net} on other layers than TopMetal2 and TopMetal1")
        xs = sorted({point[1] for point in across})
        ys = sorted({point[2] for point in across}, reverse=True)
        rows.append([net, f"{', '.join(f'{x:.2f}' for x in xs)} (on y {' and '.join(f'{y:.2f}' for y in ys)})",
                     f"{', '.join(f'{y:.2f}' for y in sorted({point[2] for point in along}))} (on x "
                     f"{' and '.join(f'{x:.2f}' for x in sorted({point[1] for point in along}))})"])
        counts.append(f"{len(points)} points, {len(xs)} on each TopMetal2 side and "
                      f"{len({point[2] for point in along})} on each TopMetal1 side")
    fed = f"{counts[0]} for each net" if counts[0] == counts[1] else f"{counts[0]} for VDD and {counts[1]} for VSS"
    lead = (f"From the feed points of the top's power grid stage of run {top_run} (``feed_points.toml``), "
            f"which the sign-off IR-drop check fed: {fed}.")
    return block(lead, ["net", "north and south sides, x (um)", "west and east sides, y (um)"], rows)


def ir_table(build, runs):
    rows = []
    totals = collections.defaultdict(float)
    for level in ("cwbf_group", "cwbf_top"):
        report = build.report(level)
        row = [level.removeprefix("cwbf_"), runs[level]]
        shares = set()
        for net in ("VDD", "VSS"):
            percent, share, millivolts = item(report, "ir", f"drop/{net}",
                                              r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV").groups()
            totals[net] += float(percent)
            shares.add(float(share))
            row.append(f"{float(percent):.3f}% ({millivolts} mV)")
        if len(shares) != 1:
            fail(f"{report['path']} holds VDD and VSS to different limits")
        share = shares.pop()
        totals["share"] += share
        rows.append(row + [f"{share:g}%"])
    rows.append(["both levels", "", f"{totals['VDD']:.3f}%", f"{totals['VSS']:.3f}%", f"{totals['share']:g}%"])
    return block("From the IR-drop check of each level's sign-off report.", ["level", "run", "VDD", "VSS", "share"], rows)


def power_table(build, runs):
    rows = []
    for level in ("cwbf_group", "cwbf_top"):
        report = build.report(level)
        workload, mode, corner = item(report, "power", "total",
                                      r" mW on the run (\S+), mode (\w+), corner (\w+)").groups()
        inside = re.search(r"each cwbf_group counts with the ([\d.]+) mW", notes(report, "power"))
        if level == "cwbf_top" and not inside:
            fail(f"{report['path']} does not say what each group counts with")
        rows.append([level.removeprefix("cwbf_"), runs[level], f"{figure(report, 'power_mw'):.1f}",
                     f"{workload}, {mode} mode", corner, f"{inside.group(1)} mW each" if inside else "-"])
    return block("From the power check of each level's sign-off report.",
                 ["level", "run", "power (mW)", "workload", "corner", "groups counted at"], rows)


# ROUTING
def wire_table(build, runs):
    reports = {level: build.report(level) for level in ("cwbf_group", "cwbf_top")}
    rows = [[layer] + [f"{figure(reports[level], f'wire_length_{layer}_um'):,.0f}" for level in reports]
            for layer in LAYERS]
    return block(f"From the routing check of the sign-off reports of group run {runs['cwbf_group']} (one "
                 f"instance) and top run {runs['cwbf_top']}.", ["layer", "group (um)", "top (um)"], rows)


def tm2_table(path, top_run):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    search(r"^TM2 PASS: ", text, path, re.M)
    shapes, widest, parts, limit = search(r"^TopMetal2 of cwbf_top: (\d+) shapes, widest rectangle ([\d.]+) um, "
                                          r"(\d+) parts wider than ([\d.]+) um", text, path, re.M).groups()
    nearest = re.search(r"^nearest neighbour beside a wide line [^:]*: ([\d.]+) um", text, re.M)
    if not nearest:
        search(r"^no neighbour runs beside a wide line", text, path, re.M)
    return block(f"From ``scripts/check_tm2.py`` on the hand-off GDS of top run {top_run}, run by ``make "
                 "integration-tables``.",
                 ["shapes", "widest rectangle (um)", f"parts wider than {limit} um",
                  "nearest neighbour beside a wide line (um)"],
                 [[count(int(shapes)), widest, parts, nearest.group(1) if nearest else "none within 100 um"]])


# TIMING MODELS
def clock_tree_path(body, kind, where):
    """The rising-edge clock tree path of one kind in a pin's body: the slews
    of its table (None for a scalar) and its values."""
    found = search(rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\) \{{\s*'
                   r'(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)', body, where)
    template, index, row = found.groups()
    values = [float(value) for value in row.split(",")]
    slews = None if template == "scalar" else [float(value) for value in (index or "").split(",") if value.strip()]
    if (slews is None and len(values) != 1) or (slews is not None and len(slews) != len(values)):
        fail(f"{where}: unreadable {kind}_clock_tree_path table {found.group(0)!r}")
    return slews, values


def model_table(build, top_run):
    rows = {port: [f"``{port}``"] for port in ("clk", "hclk")}
    for corner in CORNERS:
        relative = f"views/cwbf_top/cwbf_top_{corner}.lib"
        text = build.text(relative)
        for port in rows:
            body = search(rf'pin\("{port}"\) \{{(.*?)\n    pin\(', text, build.path(relative), re.S).group(1)
            where = f"{build.path(relative)}, pin {port}"
            (slews, least), (other, most) = (clock_tree_path(body, kind, where) for kind in ("min", "max"))
            if slews != other:
                fail(f"{where}: the min and max clock tree paths have other slews")
            if slews is None:
                rows[port].append(f"{ns(least[0])} / {ns(most[0])}")
            else:
                # A table over the port's slew is given at both ends of its axis.
                rows[port].append(f"{ns(least[0])} / {ns(most[0])} at {slews[0]:g} ns to "
                                  f"{ns(least[-1])} / {ns(most[-1])} at {slews[-1]:g} ns of slew")
    return block(f"Rising-edge clock-tree arcs from the timing views of top run {top_run}.",
                 ["port", "slow, min / max (ns)", "typical, min / max (ns)", "fast, min / max (ns)"],
                 list(rows.values()))


def readback_table(build, top_run, group_run):
    relative = "views/cwbf_top/views.txt"
    text = flat(build.text(relative))
    rows = []
    for corner in CORNERS:
        checks, largest, failed, skipped = search(
            rf"- {corner}: (\d+) port checks compared, largest difference ([\d.]+) ns, (\d+) failed, "
            r"(\d+) ports not compared", text, build.path(relative)).groups()
        rows.append([f"model read-back, {corner}", count(int(checks)), largest, failed, skipped])
    for level, run in (("cwbf_top", top_run), ("cwbf_group", group_run)):
        relative = f"views/{level}/views.txt"
        checks, largest, failed = search(
            r"as the level's own SDC at (\d+) port checks \(largest difference ([\d.]+) ns, (\d+) failed\)",
            flat(build.text(relative)), build.path(relative)).groups()
        rows.append([f"hand-off SDCs alone, {level.removeprefix('cwbf_')} run {run}", count(int(checks)),
                     largest, failed, "-"])
    return block(f"From the descriptions that ``make views`` wrote with the views (``views.txt``) of top run "
                 f"{top_run} and group run {group_run}.",
                 ["check", "port checks", "largest difference (ns)", "failed", "ports not compared"], rows)


# ITEM 7
def item7_table(build, top_run):
    relative = "views/item7.txt"
    text = build.text(relative)
    limit = search(r"against the limit of ([\d.]+) ns", flat(text), build.path(relative)).group(1)
    verdict = search(r"^(ITEM 7 (?:PASS|FAIL)[^\n]*)", text, build.path(relative), re.M).group(1)
    worst = {}
    for fields in (line.split() for line in text.splitlines()):
        if len(fields) != 9 or fields[4] == "pairs" or not fields[4].isdigit():
            continue
        instance, corner, direction, check, _, _, _, skew, judged = fields
        level = "groups" if instance.startswith("u_group") else instance
        key = (level, direction, check)
        previous = worst.setdefault(key, {}).get(corner)
        if previous is None or float(skew) > float(previous[0]):
            worst[key][corner] = (skew, judged)
    if not worst:
        fail(f"{build.path(relative)} holds no rows")
    rows = []
    for (level, direction, check), corners in sorted(worst.items(), key=lambda entry: (entry[0][0] != "top", entry[0])):
        row = [level, direction, check]
        for corner in (CORNERS["slow"], CORNERS["fast"]):
            if corner not in corners:
                fail(f"{build.path(relative)} has no {corner} row for {level} {direction} {check}")
            skew, judged = corners[corner]
            row.append(skew + (" (over)" if judged != "within" else ""))
        rows.append(row)
    return block(f"From ``item7.txt`` of top run {top_run}, the worst row of each kind, over the four groups "
                 f"for the group rows, against {limit} ns. The report ends with ``{verdict}``.",
                 ["level", "direction", "check", "slow skew (ns)", "fast skew (ns)"], rows)


# DOCUMENT
def replace(document, name, lines, where):
    begin, end = f".. BEGIN {name} TABLE", f".. END {name} TABLE"
    starts = [index for index, line in enumerate(document) if line.strip() == begin]
    ends = [index for index, line in enumerate(document) if line.strip() == end]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{where} needs exactly one '{begin}' line before one '{end}' line")
    if lines[0] != begin:
        lines = [begin, ""] + lines + ["", end]
    indent = document[starts[0]][:len(document[starts[0]]) - len(document[starts[0]].lstrip())]
    document[starts[0]:ends[0] + 1] = [(indent + line).rstrip() for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--group-run", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock-limits", required=True)
    parser.add_argument("--tm2", required=True)
    parser.add_argument("--top-signoff", default="cwbf_top", help="the top's sign-off folder")
    parser.add_argument("--top-final", default="cwbf_top", help="the shipped top's final reports")
    parser.add_argument("--instead", action="append", default=[], metavar="RELATIVE=PATH")
    parser.add_argument("document")
    arguments = parser.parse_args()

    instead = dict(entry.split("=", 1) for entry in arguments.instead)
    build = Build(arguments.build, instead, {"cwbf_top": arguments.top_signoff}, arguments.top_final)
    runs = {"cwbf_group": arguments.group_run, "cwbf_top": arguments.top_run}
    top_run = arguments.top_run

    # Every table is tried so that one miss does not hide another, and the
    # notes are written only when all of them were made.
    makers = {
        "RUNS": lambda: runs_table(build, runs),
        "PIN": lambda: pin_table.pin_block(build.path("views/cwbf_top/cwbf_top.lef"),
                                           build.path("views/cwbf_top/cwbf_top_func_slow.sdc"),
                                           arguments.limits, top_run)[0],
        "LATENCY": lambda: latency_table(build, top_run),
        "INSERTION": lambda: insertion_table(build, top_run, insertion_limits(arguments.clock_limits)),
        "REFERENCE": lambda: reference_table(build, top_run, build.report("cwbf_top")),
        "CHAIN": lambda: chains_table(build, runs),
        "RING": lambda: ring_table(build, top_run),
        "FEED": lambda: feed_table(build, top_run, build.report("cwbf_top")),
        "IR DROP": lambda: ir_table(build, runs),
        "POWER": lambda: power_table(build, runs),
        "WIRE": lambda: wire_table(build, runs),
        "TM2": lambda: tm2_table(arguments.tm2, top_run),
        "MODEL": lambda: model_table(build, top_run),
        "READ-BACK": lambda: readback_table(build, top_run, arguments.group_run),
        "ITEM 7": lambda: item7_table(build, top_run),
        "NON-COMMON": lambda: noncommon_table(build, top_run),
    }
    blocks = {}
    failures = 0
    for name, maker in makers.items():
        try:
            blocks[name] = maker()
        except Missing as error:
            print(f"INTEGRATION TABLES FAIL: {name.lower()} table: {error}", file=sys.stderr)
            failures += 1
        except SystemExit:
            failures += 1

    try:
        document = pin_table.read_text(arguments.document).splitlines()
        for name, lines in blocks.items():
            replace(document, name, lines, arguments.document)
    except Missing as error:
        print(f"INTEGRATION TABLES FAIL: {error}", file=sys.stderr)
        failures += 1
    except SystemExit:
        failures += 1
    if failures:
        print(f"INTEGRATION TABLES FAIL: {failures} tables not made, {arguments.document} left as it was",
              file=sys.stderr)
        sys.exit(1)

    temporary = arguments.document + ".new"
    with open(temporary, "w", encoding="utf-8") as sink:
        sink.write("\n".join(document) + "\n")
    os.replace(temporary, arguments.document)
    print(f"integration tables: {len(blocks)} tables from {arguments.build} (top run {top_run}, "
          f"group run {arguments.group_run}) written to {arguments.document}")


if __name__ == "__main__":
    main()
