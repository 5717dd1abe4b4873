#!/usr/bin/env python3
# Holds the top's floorplan, read from a DEF and the LEFs it was made with, to the
# targets of the specification's floorplan. Usage: check_floorplan_top.py DEF LEF...

import re
import sys

# TARGETS
GROUPS = 4
GROUP_ORIENTATION = {0: "N", 1: "N", 2: "FN", 3: "FN"}   # DEF names of R0 and MY
CHANNEL_MAX = 30.0                 # between neighbouring groups, um
SOUTH_BAND_MAX = 60.0              # die's south edge to the groups
ASPECT = (2.2, 2.7)                # die width over height
GROUP_HALO = 10.0                  # no top cell over a group or this far above it
PIN_ALIGN = 1.0                    # modulator pin to the group pin it feeds
CENTRE_PINS = 150.0                # clk and rst_n from the die's centre line
TAP_REACH = 25.0                   # divider gate to its group's clock pin, in x
CENTRE_REACH = 50.0                # the top's own gates from the die's centre
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"TopMetal1", "TopMetal2"}
RAIL_LAYER = "Metal1"
SIGNAL_TOP = 5                     # Metal5
TM2_WIDE = 5.0                     # TM2.bR: lines wider than this
TM2_RUN = 50.0                     # running side by side for more than this
TM2_SPACE = 5.0                    # keep at least this far apart
STRIP_UTILIZATION = (45.0, 65.0)   # percent of the strip's rows; 56 at the floorplan with scan twins
OWN_CHAINS = [16, 17, 18, 19]       # the top's own scan chains
AHB = re.compile(r"^h(clk|resetn|sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp)\b")


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    layer = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT" and pin not in macros[name]["pins"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                macros[name]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2, layer)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    layout = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = layout["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / scale for value in die.groups())
    layout["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for x, y, count, step in re.findall(
                          r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S).group(1)
    layout["components"] = {}
    for name, cell, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section("COMPONENTS"), re.M):
        layout["components"][name] = (cell, status, int(x) / scale, int(y) / scale, orient)
    layout["pins"] = {}
    for entry in section("PINS").split("\n    - ")[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if "+ SPECIAL" in entry or not place:
            continue
        layout["pins"][name] = (int(place.group(1)) / scale, int(place.group(2)) / scale,
                                layer.group(1) if layer else None)
    layout["nets"] = {}
    layout["routing"] = {}
    for entry in section("NETS").split("\n    - ")[1:]:
        name = entry.split()[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])
        layout["routing"][name] = re.findall(r"(?:ROUTED|NEW) (\S+)", entry)
    layout["supply"] = []
    for layer, width, shape, points in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) ((?:\( [-\d*]+ [-\d*]+ (?:[-\d]+ )?\) ?)+)",
            section("SPECIALNETS")):
        corners = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
        if len(corners) < 2 or int(width) == 0:
            continue
        (x0, y0), (x1, y1) = corners[0], corners[1]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = int(width) / 2 / scale
        x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
        if y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        layout["supply"].append((layer, shape, box))
    return layout


def macros_row_height(macros):
    # Height of a single-row cell: every standard cell of the kit has it.
    return min(height for width, height in (macro["size"] for macro in macros.values()) if height > 0)


def placed_pin(macro, pin, x, y, orient):
    # Pin centre of a placed macro; DEF gives the lower-left corner of the placed box.
    width, height = macro["size"]
    px, py, layer = macro["pins"][pin]
    if orient == "FN":
        px = width - px
    elif orient == "FS":
        py = height - py
    elif orient == "S":
        px, py = width - px, height - py
    return x + px, y + py, layer


failures = 0


def verdict(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
    if not ok:
        failures += 1


def main(argv):
    if len(argv) < 3:
        print("usage: check_floorplan_top.py DEF LEF...")
        return 2
    layout = read_def(argv[1])
    macros = read_lefs(argv[2:])
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    centre = (die_x0 + die_x1) / 2
    components = layout["components"]

    # OUTLINE
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    verdict("outline/aspect", ASPECT[0] <= aspect <= ASPECT[1],
            f"die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um, {aspect:.2f}:1")

    # GROUPS
    groups = {}
    for name, (cell, status, x, y, orient) in components.items():
        match = re.fullmatch(r"u_group(\d+)", name)
        if match and cell in macros:
            groups[int(match.group(1))] = (cell, status, x, y, orient)
    verdict("groups/found", sorted(groups) == list(range(GROUPS)), f"groups {sorted(groups)}")
    if sorted(groups) != list(range(GROUPS)):
        return 1
    macro = macros[groups[0][0]]
    width, height = macro["size"]
    for index, (cell, status, x, y, orient) in sorted(groups.items()):
        verdict(f"groups/u_group{index}", orient == GROUP_ORIENTATION[index] and status == "FIXED",
                f"{orient} {status} at ({x:.2f}, {y:.2f}), target {GROUP_ORIENTATION[index]} FIXED")
    row_y = {round(group[3], 3) for group in groups.values()}
    south = min(row_y) - die_y0
    verdict("groups/row", len(row_y) == 1 and south <= SOUTH_BAND_MAX,
            f"groups at y {sorted(row_y)}, {south:.1f} um above the south edge (at most {SOUTH_BAND_MAX})")
    channels = [groups[index + 1][2] - (groups[index][2] + width) for index in range(GROUPS - 1)]
    verdict("groups/channels", all(0 < channel <= CHANNEL_MAX for channel in channels),
            f"channels {', '.join(f'{channel:.2f}' for channel in channels)} um, at most {CHANNEL_MAX}")
    group_top = max(row_y) + height

    # KEEP-OUT, SOUTH BAND AND STRIP UTILIZATION
    # Under the groups only the modulator bits' input buffers may stand.
    band = (min(row_y), group_top + GROUP_HALO)
    port_cells = {inst for pins in layout["nets"].values() if any(
        inst == "PIN" and pin.startswith("mod_bit") for inst, pin in pins) for inst, pin in pins}
    intruders = []
    strangers = []
    strip_area = 0.0
    for name, (cell, status, x, y, orient) in components.items():
        if cell not in macros or name in {f"u_group{index}" for index in groups}:
            continue
        cell_width, cell_height = macros[cell]["size"]
        if y < band[1] and y + cell_height > band[0]:
            intruders.append(name)
        elif y < band[0] and name not in port_cells:
            strangers.append(name)
        elif y >= band[1]:
            strip_area += cell_width * cell_height
    verdict("strip/keepout", not intruders,
            f"{len(intruders)} cells beside the groups or within {GROUP_HALO} um above them {intruders[:4]}")
    verdict("south/band", not strangers,
            f"{len(strangers)} cells under the groups other than the modulator input buffers {strangers[:4]}")
    rows = sum(length * macros_row_height(macros) for x, y, length in layout["rows"] if y >= band[1])
    utilization = 100.0 * strip_area / rows if rows else 0.0
    verdict("strip/utilization", STRIP_UTILIZATION[0] <= utilization <= STRIP_UTILIZATION[1],
            f"{utilization:.1f}% of the strip's rows, target {STRIP_UTILIZATION[0]:.0f} to {STRIP_UTILIZATION[1]:.0f}")

    # PINS
    misplaced = []
    for name, (x, y, layer) in layout["pins"].items():
        match = re.fullmatch(r"mod_bit\[(\d+)\]", name)
        if layer not in PIN_LAYERS:
            misplaced.append(f"{name} on {layer}")
        if match:
            bit = int(match.group(1))
            group = groups.get(bit // 16)
            target = placed_pin(macro, f"mod_bit[{bit % 16}]", group[2], group[3], group[4])
            if y != die_y0 or abs(x - target[0]) > PIN_ALIGN:
                misplaced.append(f"{name} at ({x:.2f}, {y:.2f}), group pin at x {target[0]:.2f}")
        elif y != die_y1:
            misplaced.append(f"{name} off the north edge")
        elif AHB.match(name) and x >= centre:
            misplaced.append(f"{name} east of centre")
        elif name.startswith("out_") and x <= centre:
            misplaced.append(f"{name} west of centre")
        elif name in ("clk", "rst_n") and abs(x - centre) > CENTRE_PINS:
            misplaced.append(f"{name} {x - centre:.0f} um from centre")
    verdict("pins/sides", layout["pins"] and not misplaced,
            f"{len(misplaced)} of {len(layout['pins'])} pins off their edge, side or layer {misplaced[:4]}")

    # CLOCK GATES
    # Divider gates are the kit's gates clocked from the clk port, straight or
    # through the trunk's buffers once the tree is built.
    gates = {name for name, value in components.items() if value[0] == "sg13g2_slgcp_1"}
    clock_net = next((net for net, pins in layout["nets"].items()
                      if ("PIN", "clk") in pins), None)
    output_net = {(inst, pin): net for net, pins in layout["nets"].items() for inst, pin in pins}
    dividers = set()
    trunk = [clock_net] if clock_net else []
    while trunk:
        net = trunk.pop()
        for inst, pin in layout["nets"].get(net, []):
            if inst in gates and pin == "CLK":
                dividers.add(inst)
            elif inst in components and pin == "A" and (inst, "X") in output_net:
                trunk.append(output_net[(inst, "X")])
    taps = {}
    for net, pins in layout["nets"].items():
        driver = [inst for inst, pin in pins if inst in dividers and pin == "GCLK"]
        sinks = [(inst, pin) for inst, pin in pins if inst in {f"u_group{index}" for index in groups}]
        if driver:
            taps[driver[0]] = sinks
    far = []
    for gate in sorted(dividers):
        cell, status, x, y, orient = components[gate]
        sinks = taps.get(gate, [])
        if sinks:
            inst, pin = sinks[0]
            group = groups[int(inst[7:])]
            pin_x, pin_y, layer = placed_pin(macro, pin, group[2], group[3], group[4])
            if abs(x - pin_x) > TAP_REACH or not group_top <= y <= group_top + 4 * GROUP_HALO or status != "FIXED":
                far.append(f"{gate} {status} at ({x:.1f}, {y:.1f}) for {inst}/{pin} at x {pin_x:.1f}")
        elif abs(x - centre) > CENTRE_REACH or status != "FIXED":
            far.append(f"{gate} {status} at ({x:.1f}, {y:.1f}), centre at x {centre:.1f}")
    tapped = sum(1 for sinks in taps.values() if sinks)
    verdict("clock/taps", tapped == 2 * GROUPS and not far,
            f"{tapped} group gates and {len(dividers) - tapped} centre gates, {len(far)} away from their tap {far[:3]}")

    # SCAN CHAINS
    # The top's own chains run from scan_in to scan_out through the flops'
    # scan inputs and never end on a synchronizer's first stage.
    scan_loads = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if pin == "SCD":
                scan_loads.setdefault(net, []).append(inst)
    broken = []
    lengths = []
    for chain in OWN_CHAINS:
        net = next((name for name, pins in layout["nets"].items() if ("PIN", f"scan_in[{chain}]") in pins), None)
        count = 0
        last = None
        seen = set()
        end = ("PIN", f"scan_out[{chain}]")
        while net:
            # the next scan input or the port, through buffers that repair added
            reached = [net]
            found = None
            for wire in reached:
                if end in layout["nets"].get(wire, []):
                    found = end
                    break
                loads = [inst for inst in scan_loads.get(wire, []) if inst not in seen]
                if loads:
                    found = loads[0]
                    break
                reached += [output_net[(inst, "X")] for inst, pin in layout["nets"].get(wire, [])
                            if pin == "A" and (inst, "X") in output_net
                            and components.get(inst, ("",))[0].startswith(("sg13g2_buf", "sg13g2_dlygate"))]
            if found is None or found == end:
                net = wire if found == end else None
                break
            last = found
            seen.add(last)
            count += 1
            net = output_net.get((last, "Q"))
        if not net or ("PIN", f"scan_out[{chain}]") not in layout["nets"].get(net, []) or count == 0:
            broken.append(f"scan_in[{chain}] reaches no scan_out after {count} flops")
        elif "sync_stage1" in last:
            broken.append(f"chain {chain} ends on {last}")
        lengths.append(count)
    verdict("scan/chains", not broken,
            f"chains {OWN_CHAINS[0]} to {OWN_CHAINS[-1]}: {', '.join(str(length) for length in lengths)} flops {broken[:3]}")

    # SUPPLY
    off_layer = sorted({f"{layer} {shape}" for layer, shape, box in layout["supply"]
                        if layer not in SUPPLY_LAYERS and not (layer == RAIL_LAYER and shape == "FOLLOWPIN")
                        and shape != "DRCFILL"})
    verdict("supply/layers", layout["supply"] and not off_layer,
            f"straps and ring on {' and '.join(sorted(SUPPLY_LAYERS))}, rails on {RAIL_LAYER} {off_layer[:4]}")
    lines = [box for layer, shape, box in layout["supply"] if layer == "TopMetal2"]
    faults = []
    for a in lines:
        if min(a[2] - a[0], a[3] - a[1]) <= TM2_WIDE:
            continue
        for b in lines:
            if b is a:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap_x = max(b[0] - a[2], a[0] - b[2])
            if (run_x > TM2_RUN and 0 <= gap_y < TM2_SPACE) or (run_y > TM2_RUN and 0 <= gap_x < TM2_SPACE):
                faults.append(f"({a[0]:.1f}, {a[1]:.1f}) {min(a[2] - a[0], a[3] - a[1]):.1f} um wide, {max(gap_x, gap_y):.2f} um")
    widest = max((min(box[2] - box[0], box[3] - box[1]) for box in lines), default=0.0)
    verdict("supply/tm2_spacing", lines and not faults,
            f"{len(lines)} TopMetal2 lines, widest {widest:.2f} um, {len(faults)} wide lines closer than "
            f"{TM2_SPACE} um over {TM2_RUN} um {faults[:3]}")

    # SIGNAL ROUTING
    high = sorted({net for net, layers in layout["routing"].items() for layer in layers
                   if re.fullmatch(r"Metal(\d)", layer) is None or int(layer[5:]) > SIGNAL_TOP})
    routed = any(layout["routing"].values())
    verdict("routing/layers", not high,
            f"{len(high)} signal nets above Metal{SIGNAL_TOP} {high[:4]}" + ("" if routed else " (not routed yet)"))

    print(f"CHECK {'FAIL' if failures else 'PASS'}: {failures} targets missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
