#!/usr/bin/env python3
"""Stricter antenna check of a GDS with a copy of the kit's antenna deck.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
takes a gate as protected when a diode of more than 0.16 um2 lies anywhere on
its net, including one that only a higher metal joins. While the lower metals
are etched, such a diode is not yet connected, so the deck passes nets that
can break the rule in the wafer. The copy written here counts a diode only
for the metal steps at which it is already joined to the gate: the net-wide
diode flag is 0, and each step's ratio is 0 where the partial net up to that
step reaches a diode. Each of the three edits must apply exactly once, or the
check stops, since a changed kit deck would make the copy meaningless.

The check passes only when KLayout ends with status 0, the report reads, it
holds every antenna rule of the deck (Ant.a to Ant.i), and no rule has a
marker. With --strip CELL it first writes a copy of the GDS in which CELL has
no shapes (the flow's antenna diode cell), as a bad input that must fail.

Usage: antenna_strict.py --gds GDS --top CELL --work DIR [--threads N]
                         [--strip CELL] [--timeout SECONDS]
"""

import argparse
import os
import re
import subprocess
import sys

MARKERS_LISTED = 40
# The deck's figure that each cumulative rule check compares with its limit
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
RULES = ["Ant.a", "Ant.b", "Ant.c", "Ant.d", "Ant.e", "Ant.f", "Ant.g", "Ant.h", "Ant.i"]


def fail(message):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(1)


def write_deck(kit_deck, deck_dir, out_path):
    with open(kit_deck) as source:
        text = source.read()
    edits = [
        # No net is protected as a whole by a diode that a higher metal joins.
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # Each step's ratio sees the diode that its partial net reaches.
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text)
        if count != 1:
            fail(f"the kit's antenna deck matched '{pattern}' {count} times, not once; the deck has changed")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck has {count} script_dir lines, not one")
    with open(out_path, "w") as out:
        out.write(text)


def strip_cell(gds, cell_name, out_path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{gds} has no cell {cell_name} to strip")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    cell.clear_shapes()
    layout.write(out_path)
    print(f"antenna strict: {cell_name} stripped of {shapes} shapes in {out_path}")


def count_markers(report):
    """Markers by rule check, and each marker's rule and centre in um."""
    import klayout.db  # noqa: F401 (binds the geometry types that report values return)
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:  # the report must read, whatever the cause
        fail(f"cannot read {report}: {error}")
    counts = {}
    for category in database.each_category():
        counts[category.name()] = category.num_items()
    places = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        where = "no shape"
        figures = {}
        for value in item.each_value():
            if value.is_float():
                figures[database.tag_name(value.tag_id).lstrip("#")] = value.float()
                continue
            if where != "no shape":
                continue
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            else:
                continue
            where = f"({box.center().x:.2f}, {box.center().y:.2f}) um"
        place = f"{rule} at {where}"
        figure = CUMULATIVE.get(rule.split("_", 1)[-1])
        if rule[:5] in ("Ant.b", "Ant.d", "Ant.e", "Ant.f") and figure in figures:
            place += f", cumulative ratio {figures[figure]:.2f}"
        places.append(place)
    return counts, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--strip")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    # KLayout resolves a relative report path from the input GDS's folder, so
    # every path handed to it is made absolute.
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"missing {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(f"missing {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict.drc")
    write_deck(kit_deck, deck_dir, deck)

    gds = args.gds
    if args.strip:
        gds = os.path.join(args.work, "stripped.gds")
        strip_cell(args.gds, args.strip, gds)

    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not end within {args.timeout} s (log {log})")
        except OSError as error:
            fail(f"cannot run klayout: {error}")
    if result.returncode != 0:
        fail(f"KLayout ended with status {result.returncode} (log {log})")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report (log {log})")

    counts, places = count_markers(report)
    missing = [rule for rule in RULES if not any(name == rule or name.startswith(rule + "_") for name in counts)]
    if missing:
        fail(f"the report lacks the rules {', '.join(missing)}")
    over = {name: count for name, count in counts.items() if count}
    print(f"antenna strict: {args.top} in {gds}, {len(counts)} rule checks, "
          f"{sum(over.values())} markers")
    for name, count in sorted(over.items()):
        print(f"  {name}: {count}")
    for place in places[:MARKERS_LISTED]:
        print(f"  marker: {place}")
    if len(places) > MARKERS_LISTED:
        print(f"  ... and {len(places) - MARKERS_LISTED} more markers in {report}")
    if over:
        fail(f"{sum(over.values())} markers in {len(over)} rule checks")
    print(f"ANTENNA STRICT PASS: {args.top}, no marker in {len(counts)} rule checks")


if __name__ == "__main__":
    main()
