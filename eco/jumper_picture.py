"""One net's wiring before and after the ECO, one panel above the other.

Run as: openroad -python -exit eco/jumper_picture.py START.odb ECO.odb NET OUT.mvg
and convert the drawing with ImageMagick (make eco-picture).
"""

import os
import sys

import odb

WIDTH = 1200                       # px
MARGIN = 12                        # px
PANEL_GAP = 28                     # px, room for a panel's title
BORDER = 4.0                       # um around the net
VIA_SIZE = 0.5                     # um
COLOURS = {"Metal1": "#7f7f7f", "Metal2": "#1f77b4", "Metal3": "#2ca02c", "Metal4": "#d62728",
           "Metal5": "#ff7f0e"}
DECODER = odb.dbWireDecoder


def fail(text):
    print(f"JUMPER PICTURE FAIL: {text}", flush=True)
    os._exit(1)


def read_net(path, name):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        fail(f"no design in {path}")
    block = chip.getBlock()
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"{path} has no routed net {name}")
    return block, net


# Segments as (layer, x0, y0, x1, y1) and vias as (x, y), in um
def wiring(block, net):
    scale = block.getDbUnitsPerMicron()
    decoder = DECODER()
    decoder.begin(net.getWire())
    segments, vias = [], []
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            point = [value / scale for value in decoder.getPoint()[:2]]
            if last is not None and point != last:
                segments.append((layer, *last, *point))
            last = point
        elif opcode in (DECODER.TECH_VIA, DECODER.VIA) and last is not None:
            vias.append(tuple(last))
            via = decoder.getTechVia() if opcode == DECODER.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer().getName()
    if not segments:
        fail(f"{net.getName()} has no wire segments")
    return segments, vias


def main():
    start, changed, name, out_path = sys.argv[1:5]
    panels = [("before the ECO", *wiring(*read_net(start, name))),
              ("after the ECO", *wiring(*read_net(changed, name)))]
    xs = [x for _, segments, _ in panels for s in segments for x in (s[1], s[3])]
    ys = [y for _, segments, _ in panels for s in segments for y in (s[2], s[4])]
    x0, y0 = min(xs) - BORDER, min(ys) - BORDER
    width_um, height_um = max(xs) + BORDER - x0, max(ys) + BORDER - y0
    scale = (WIDTH - 2 * MARGIN) / width_um
    panel_height = height_um * scale + PANEL_GAP
    height = int(2 * panel_height + 2 * MARGIN + 20)

    lines = [f"viewbox 0 0 {WIDTH} {height}", "fill white", f"rectangle 0 0 {WIDTH} {height}",
             "font-family 'DejaVu Sans'", "font-size 14"]
    for index, (title, segments, vias) in enumerate(panels):
        top = MARGIN + index * panel_height + PANEL_GAP

        def px(x, y):
            return MARGIN + (x - x0) * scale, top + (y0 + height_um - y) * scale

        lines += ["fill black", "stroke none", f"text {MARGIN} {top - 8:.1f} '{name}, {title}'"]
        for layer, ax, ay, bx, by in segments:
            (px0, py0), (px1, py1) = px(ax, ay), px(bx, by)
            lines += ["fill none", f"stroke {COLOURS.get(layer, '#000000')}", "stroke-width 4",
                      f"line {px0:.1f} {py0:.1f} {px1:.1f} {py1:.1f}"]
        for x, y in vias:
            (vx0, vy0), (vx1, vy1) = px(x - VIA_SIZE, y + VIA_SIZE), px(x + VIA_SIZE, y - VIA_SIZE)
            lines += ["fill black", "stroke none", f"rectangle {vx0:.1f} {vy0:.1f} {vx1:.1f} {vy1:.1f}"]
    legend = "   ".join(f"{layer}" for layer in COLOURS)
    lines += ["stroke none"]
    x = MARGIN
    for layer, colour in COLOURS.items():
        lines += [f"fill {colour}", f"text {x} {height - 8} '{layer}'"]
        x += 90
    lines += ["fill black", f"text {x} {height - 8} 'black squares: vias'"]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"jumper picture: {name} in {out_path}, {width_um:.1f} x {height_um:.1f} um ({legend})")


if __name__ == "__main__":
    main()
