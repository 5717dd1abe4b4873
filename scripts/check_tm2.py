#!/usr/bin/env python3

import os
import subprocess
import sys
import tempfile

import klayout.db as db

# THE KIT'S TM2.bR
WIDE = 5.0         # a line wider than this, um
RUN = 50.0         # running beside another for more than this, um
SPACE = 5.0        # keeps at least this far from it, um
TOPMETAL2 = (134, 0)
REACH = 100.0      # how far to look for the nearest qualifying neighbour, um


def fail(text):
    print(f"TM2 FAIL: {text}")
    sys.exit(1)


def read_layout(path, lefs):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    layout = db.Layout()
    if path.endswith((".gds", ".gds.gz", ".oas")):
        layout.read(path)
        return layout
    if not path.endswith(".def"):
        fail(f"{path} is neither a GDS, a DEF nor a database")
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"missing file {lef}")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.map_file = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")
    layout.read(path, options)
    return layout


def database_to_def(path, folder):
    # OpenROAD writes the database's own DEF, special nets included.
    target = os.path.join(folder, "layout.def")
    script = f"read_db {{{path}}}\nwrite_def {{{target}}}\nexit\n"
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1"], input=script,
                            text=True, capture_output=True)
    if result.returncode != 0 or not os.path.isfile(target):
        fail(f"could not write a DEF from {path}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return target


# A GDS, a DEF read with the LEF files given, or a database written out as a DEF.
def main():
    if len(sys.argv) < 2:
        fail("usage: check_tm2.py LAYOUT [LEF ...]")
    path, lefs = sys.argv[1], sys.argv[2:]
    with tempfile.TemporaryDirectory() as folder:
        if path.endswith(".odb"):
            if not os.path.isfile(path):
                fail(f"missing file {path}")
            layout = read_layout(database_to_def(path, folder), lefs)
        else:
            layout = read_layout(path, lefs)

    # TOPMETAL2 OF THE TOP CELL AND EVERYTHING BELOW IT
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{path} has no TopMetal2 layer ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
    drawn = db.Region(tops[0].begin_shapes_rec(layer))
    drawn.merged_semantics = False
    metal = drawn.merged()
    if metal.is_empty():
        fail(f"{path} draws nothing on TopMetal2")
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    # Opening by half the width keeps the parts of lines wider than WIDE.
    wide = metal.sized(-units(WIDE / 2)).sized(units(WIDE / 2)) & metal
    widest = max((min(shape.bbox().width(), shape.bbox().height()) for shape in drawn.each() if shape.is_box()),
                 default=0) * dbu

    # The wide parts lie on the metal itself, so shielding would hide every
    # pair and the check runs unshielded. A place between two wide lines is
    # found from both of them, so places are told apart by their boxes.
    def pairs(distance):
        found = metal.separation_check(wide, units(distance), False, db.Metrics.Projection, None,
                                       units(RUN) + 1, None, False)
        return {pair.bbox(): pair.distance() * dbu for pair in found.each()}

    nearest = min(pairs(REACH).values(), default=None)
    misses = pairs(SPACE)

    print(f"TopMetal2 of {tops[0].name}: {drawn.count()} shapes, widest rectangle {widest:.2f} um, "
          f"{wide.count()} parts wider than {WIDE:g} um")
    if nearest is None:
        print(f"no neighbour runs beside a wide line for more than {RUN:g} um within {REACH:g} um")
    else:
        print(f"nearest neighbour beside a wide line for more than {RUN:g} um: {nearest:.2f} um (limit {SPACE:g} um)")
    for box, distance in sorted(misses.items(), key=lambda item: item[1])[:10]:
        print(f"  {distance:.2f} um apart over ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if misses:
        fail(f"{len(misses)} places closer than {SPACE:g} um in {path}")
    print(f"TM2 PASS: {path}")


if __name__ == "__main__":
    main()
