import argparse
import collections
import os
import re
import sys

import klayout.db as db

CORNERS = ("slow", "typical", "fast")
CORNER_TITLES = {"slow": "1.08 V, 125 C", "typical": "1.20 V, 25 C", "fast": "1.32 V, -40 C"}


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty view {path}")
    return path


def size(path):
    return f"{os.path.getsize(path) / 1e6:.1f} MB"


# LAYOUT
def gds_summary(path, level):
    layout = db.Layout()
    layout.read(need(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != level:
        fail(f"{path} has top cells {[cell.name for cell in tops]}, expected {level}")
    top = tops[0]
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    box = top.dbbox()
    return layout, top, f"{layout.cells()} cells, {level} {box.width():.2f} x {box.height():.2f} um with {shapes} shapes of its own"


def group_cell_figures(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances()


# ABSTRACT
def lef_summary(path):
    text = open(need(path)).read()
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S)
    supplies = []
    signals = 0
    for name, body in pins:
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            layers = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
            supplies.append(f"{name} ({use.group(1).lower()}, {', '.join(layers)})")
        else:
            signals += 1
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.M | re.S)
    layers = sorted(set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))) if obstruction else []
    size_match = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not supplies or not layers or signals == 0:
        fail(f"{path} lacks supply pins, obstructions or signal pins")
    return (f"{size_match.group(1)} x {size_match.group(2)} um, {signals} signal pins, supply pins "
            f"{' and '.join(supplies)}, obstructions on {', '.join(layers)}")


# TIMING
def lib_summary(path):
    text = open(need(path)).read()
    if not text.rstrip().endswith("}"):
        fail(f"{path} is cut short")
    pins = len(re.findall(r'^\s*pin\("', text, re.M))
    types = collections.Counter(re.findall(r"timing_type : (\w+);", text))
    if pins == 0 or not types:
        fail(f"{path} holds no pins or no arcs")
    arcs = ", ".join(f"{count} {kind}" for kind, count in sorted(types.items()))
    return f"{pins} pins, arcs: {arcs}"


def group_lib_axes(path):
    """The clock-pin and data-pin slew axes of a group view; its clock tree
    paths must be tables on the clock-pin axis."""
    text = open(need(path)).read()
    axes = {}
    for template in ("delay_1d", "delay_2d", "constraint_2d"):
        match = re.search(r"lu_table_template\(" + template + r"\) \{(.*?)\}", text, re.S)
        if not match:
            fail(f"{path} has no {template} table template")
        axes[template] = re.search(r'index_1\("([^"]*)"\)', match.group(1)).group(1).split(", ")
    if axes["delay_1d"] != axes["delay_2d"]:
        fail(f"{path}: the clock tree paths' slews are not the clock-pin slews of the other arcs")
    trees = re.findall(r"timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\((\w+)\)", text)
    if len(trees) != 4 or set(trees) != {"delay_1d"}:
        fail(f"{path}: the clock tree paths at clk and clk_d2 are not tables over the clock-pin slew")
    return axes["delay_2d"], axes["constraint_2d"]


# NETLISTS
def verilog_summary(path):
    masters = collections.Counter()
    supplies = 0
    with open(need(path)) as source:
        for line in source:
            match = re.match(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|cwbf_group)\s+\S+\s*\(", line)
            if match:
                name = match.group(1)
                masters["macros" if name.startswith(("RM_", "cwbf_")) else "cells"] += 1
            if re.match(r"^\s*inout\s+(VDD|VSS)\s*;", line):
                supplies += 1
    if masters["cells"] == 0:
        fail(f"{path} instantiates no cells")
    return masters, supplies


# PARASITICS
def spef_summary(path):
    nets = 0
    unit = ""
    with open(need(path)) as source:
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*C_UNIT"):
                unit = line.split(None, 1)[1].strip()
    if nets == 0:
        fail(f"{path} holds no nets")
    return f"{nets} nets, capacitance unit {unit}"


# CONSTRAINTS
def sdc_summary(path):
    text = open(need(path)).read()
    if re.search(r"^\s*source\b|-reference_pin", text, re.M):
        fail(f"{path} does not stand alone")
    references = re.findall(r"^#\s+(\S+)\s+mean ([0-9.]+) ns over \d+ register clock pins, reference \S+ at ([0-9.]+) to ([0-9.]+) ns",
                            text, re.M)
    delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
    clocks = re.findall(r"^create_(?:generated_)?clock -name (\S+)", text, re.M)
    reference_text = ", ".join(f"{clock} {early} to {late} ns (mean {mean})" for clock, mean, early, late in references) or "none"
    return f"clocks {', '.join(clocks)}, {delays} port delays, reference arrivals folded in: {reference_text}"


def check_summary(path):
    rows = [line.rstrip("\n").split("\t") for line in open(need(path))][1:]
    compared = [row for row in rows if row[6] in ("ok", "over")]
    failed = [row for row in rows if row[6] not in ("ok", "no path") and not row[6].startswith("not compared")]
    worst = max((abs(float(row[5])) for row in compared), default=0.0)
    return len(compared), worst, len(failed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("cwbf_group", "cwbf_top"))
    parser.add_argument("folder")
    parser.add_argument("--database", required=True)
    parser.add_argument("--group-gds")
    parser.add_argument("--readback")
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.folder
    path = lambda name: os.path.join(folder, name)
    lines = [f"{level} hand-off views", "",
             f"Written by flow/views/describe.py after make views, from {arguments.database} and the files in this folder.", ""]

    lines += ["Layout", ""]
    layout, top, text = gds_summary(path(f"{level}.gds"), level)
    lines.append(f"- {level}.gds ({size(path(level + '.gds'))}): {text}.")
    if level == "cwbf_top":
        instances = sum(1 for instance in top.each_inst() if instance.cell.name == "cwbf_group")
        merged = group_cell_figures(layout, "cwbf_group")
        group_layout = db.Layout()
        group_layout.read(need(arguments.group_gds))
        if [cell.name for cell in group_layout.top_cells()] != ["cwbf_group"]:
            fail(f"{arguments.group_gds} is not the group's GDS")
        own = group_cell_figures(group_layout, "cwbf_group")
        if instances != 4 or merged is None or merged != own or merged[0] == 0:
            fail(f"the top's GDS does not hold the group's layout: {instances} instances, cell {merged}, group GDS {own}")
        lines.append(f"  It places cwbf_group {instances} times, and its cwbf_group cell is the group's whole layout "
                     f"({merged[0]} shapes and {merged[1]} instances, as in the group's own GDS), not an abstract.")
    else:
        lines.append("  The SRAM macros are merged from the kit's GDS.")
    lines.append("")

    lines += ["Abstract", ""]
    lines.append(f"- {level}.lef: {lef_summary(path(level + '.lef'))}.")
    lines.append("")

    lines += ["Netlists", ""]
    masters, _ = verilog_summary(path(f"{level}.v"))
    _, supplies = verilog_summary(path(f"{level}.pg.v"))
    macro_name = "cwbf_group partitions" if level == "cwbf_top" else "SRAM macros"
    lines.append(f"- {level}.v: {masters['cells']} standard-cell instances (fill and tap cells included) and {masters['macros']} {macro_name}, without supply pins.")
    if supplies != 2:
        fail(f"{level}.pg.v declares {supplies} supply ports, expected VDD and VSS")
    lines.append(f"- {level}.pg.v: the same netlist with the VDD and VSS ports and every cell's supply pins.")
    if level == "cwbf_top":
        lines.append("  The partitions are instances of cwbf_group, whose netlist is cwbf_group.v of the group's views.")
    lines.append("")

    lines += ["Parasitics", ""]
    scale = {"cwbf_group": "the nominal extraction with its capacitance unit set per corner",
             "cwbf_top": "extracted per corner with the capacitance scaled by adjust_rc"}[level]
    for corner in CORNERS:
        lines.append(f"- {level}_{corner}.spef: {spef_summary(path(f'{level}_{corner}.spef'))}.")
    lines.append(f"  Each is {scale}: 1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast one.")
    lines.append("")

    lines += ["Timing views", ""]
    for corner in CORNERS:
        lines.append(f"- {level}_{corner}.lib ({CORNER_TITLES[corner]}): {lib_summary(path(f'{level}_{corner}.lib'))}.")
    if level == "cwbf_group":
        clock_axis, data_axis = group_lib_axes(path("cwbf_group_slow.lib"))
        for corner in CORNERS[1:]:
            group_lib_axes(path(f"cwbf_group_{corner}.lib"))
        lines += [
            "  Each was characterized in sessions of its own from the group's netlist, its extracted",
            "  parasitics and the SRAM's own Liberty at that corner, in functional mode, on a grid of",
            "  clock-pin and data-pin slews, and joined by flow/cwbf_group/merge_view.py into tables.",
            "  Clock to output is a table over the clock-pin slew and the load, from the arrival and slew",
            "  read at each output port without the group's derates, since the top derates it as a cell",
            "  delay. Setup and hold are tables over the data-pin and the clock-pin slew, read at each input",
            "  with the group's 5% derates, since the top derates no check. Output pins carry no",
            "  capacitance, since the tables hold the group's own wire behind each output.",
            f"  The view is characterized for slews at clk and clk_d2 from {clock_axis[0]} to {clock_axis[-1]} ns and",
            f"  at the data pins from {data_axis[0]} to {data_axis[-1]} ns, the tables' axes; beyond them the view is",
            "  extrapolated. The clock tree paths at clk and clk_d2, which the top's tree balances against,",
            "  are tables over the clock-pin slew on the same axis, without the group's derates (as",
            "  write_timing_model gives them), since the top's flow adds them to the mean of its early and",
            "  late arrivals.",
        ]
        lines += [
            "  make check-group-views reads the views back inside the top against flat timing, for each",
            "  instance at the slews that the top gives, and its registers' earliest and latest clock latency",
            "  through the clock tree paths.",
        ]
    else:
        lines += [
            "  Each was written by write_timing_model in a session of its own from the netlists of both levels,",
            "  the parasitics of the top and of every group instance, and the SRAM's own Liberty at that corner,",
            "  in functional mode, so no figure rests on the group's timing views. CLK_D2, CLK_D4 and OUT_CLK",
            "  start inside the block, and write_timing_model keeps arcs only for clocks on ports, so every",
            "  register behind the dividers has its arcs on clk, at CLK's rising edges. out_clk has an arc from",
            "  clk. The chip creates OUT_CLK on out_clk (edges 1 2 9 of clk) and times the stream with a",
            "  multicycle of four CLK cycles, as ../check/cwbf_top_macro_CORNER.sdc does for the read-back.",
        ]
        lines += [
            "  The arcs carry no OCV derate, since write_timing_model sets the derates aside, and they are scalar",
            "  in the input slew, since the ports' driving cells were left out. clk and hclk are taken as ideal.",
            "  test_mode and scan_en are held at 0, so they have no arcs, and shift timing is in the SDC only.",
        ]
    if level == "cwbf_group":
        lines += [
            "  The group's functional SDC leaves scan_en and the scan inputs free, so they have setup and hold",
            "  arcs. test_mode has none, since nothing inside the group reads it.",
        ]
    lines += [
        "  The kit has the SRAM at its slow, typical and fast corners, but its fast view is at -55 C",
        "  against -40 C for the cells, so figures through an SRAM at the fast corner are estimates.",
        "",
    ]

    lines += ["Constraints", ""]
    for mode in ("func", "shift"):
        for corner in CORNERS:
            name = f"{level}_{mode}_{corner}.sdc"
            lines.append(f"- {name}: {sdc_summary(path(name))}.")
    compared, worst, failed = check_summary(path(f"{level}_sdc_check.tsv"))
    lines += [
        "  One SDC per mode and corner, written by write_sdc from the level's own constraints on the final",
        "  layout, with clocks propagated. They need no other file. A budget that counts from a clock's mean",
        "  arrival at the registers (the modulator input budget and the others that the level's SDC writes",
        "  with at_mean_arrival) names there the register nearest that mean as its reference pin, over the",
        "  level's own registers with macros left out. Here that register's arrival from the clock port is",
        "  folded into the figure, early for -min and late for -max with the 5% derate, added to an input",
        "  delay and taken off an output delay, so the figures differ per corner and count from the clock's",
        "  ideal edge at its port.",
        f"  {level}_sdc_check.tsv: read alone on the final database, the hand-off SDCs gave the same slack",
        f"  as the level's own SDC at {compared} port checks (largest difference {worst:.4f} ns, {failed} failed).",
        "",
    ]

    if arguments.readback:
        lines += ["Read-back", ""]
        rows = [line.rstrip("\n").split("\t") for line in open(need(arguments.readback))][1:]
        for corner in CORNERS:
            mine = [row for row in rows if row[0] == corner]
            compared = [row for row in mine if row[6] in ("ok", "over")]
            worst = max((abs(float(row[5])) for row in compared), default=0.0)
            skipped = sorted({row[1] for row in mine if row[6].startswith("not compared")})
            failed = [row for row in mine if row[6] not in ("ok", "no path") and not row[6].startswith("not compared")]
            lines.append(f"- {corner}: {len(compared)} port checks compared, largest difference {worst:.4f} ns, "
                         f"{len(failed)} failed, {len(skipped)} ports not compared.")
        lines += [
            f"  {os.path.basename(arguments.readback)} compares the slack at every port of cwbf_top as a macro",
            "  (this abstract and timing view in a wrapper) with the flat netlists and parasitics, both under",
            "  the functional SDC of the corner, with derates at 1.0 and the ports ideal. The scan ports of",
            "  the CLK_D2 and CLK_D4 chains are not compared, because their budgets count from the divider",
            "  gates inside the block, which the view does not show.",
            "",
        ]

    with open(path("views.txt"), "w") as sink:
        sink.write("\n".join(lines))
    print(f"views: {level} described in {path('views.txt')}")


main()
