#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
import textwrap
import tomllib

BEGIN = ".. BEGIN PIN TABLE"
END = ".. END PIN TABLE"
SIDES = ("north", "south", "west", "east")
GAP = 20.0          # um along the edge; bits of a bus further apart start a new row
EDGE = 0.005        # um, how near the outline a pin shape must reach


def fail(text):
    print(f"PIN TABLE FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


# ABSTRACT
def read_abstract(path):
    text = read_text(path)
    if not re.search(r"^END LIBRARY\s*$", text, re.M):
        fail(f"{path} ends without END LIBRARY, so it is cut short")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} gives no macro SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        rectangle = re.search(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body, re.M)
        if not (direction and layer and rectangle):
            fail(f"pin {name} in {path} lacks a direction, a layer or a shape")
        x0, y0, x1, y1 = map(float, rectangle.groups())
        if y1 >= height - EDGE:
            side, position = "north", (x0 + x1) / 2
        elif y0 <= EDGE:
            side, position = "south", (x0 + x1) / 2
        elif x0 <= EDGE:
            side, position = "west", (y0 + y1) / 2
        elif x1 >= width - EDGE:
            side, position = "east", (y0 + y1) / 2
        else:
            fail(f"pin {name} in {path} is not on the outline")
        pins.append({
            "name": name,
            "direction": {"INPUT": "in", "OUTPUT": "out"}.get(direction.group(1), direction.group(1).lower()),
            "layer": layer.group(1),
            "side": side,
            "position": position,
            "size": (round(x1 - x0, 3), round(y1 - y0, 3)),
        })
    if not pins:
        fail(f"{path} has no signal pins")
    return width, height, pins


# CONSTRAINTS
# The hand-off SDC as write_sdc leaves it: one object per command, names in braces.
def ports_in(text):
    return [braced or plain for braced, plain in re.findall(r"get_ports (?:\{([^}]*)\}|([^\s\]]+))", text)]


def read_constraints(path):
    text = read_text(path).replace("\\\n", " ")
    periods = {}
    clock_ports = {}
    port_clocks = {}
    held = {}
    for line in text.splitlines():
        line = line.strip()
        options = dict(re.findall(r"-(\w+)\s+(\[[^\]]*\]|\{[^}]*\}|[^\s-]\S*|-[\d.]+)", line))
        # A generated clock's source port is no target.
        targets = ports_in(line.replace(options.get("source", ""), ""))
        if line.startswith("create_clock "):
            periods[options["name"]] = float(options["period"])
            for port in targets:
                clock_ports[port] = options["name"]
        elif line.startswith("create_generated_clock "):
            name = options["name"]
            master = re.search(r"get_clocks \{?(\w+)\}?", options.get("master_clock", ""))
            source = ports_in(options.get("source", ""))
            if master:
                master = master.group(1)
            elif source and source[0] in clock_ports:
                master = clock_ports[source[0]]
            if master not in periods:
                fail(f"clock {name} in {path} has no known master clock")
            period = periods[master] * float(options.get("divide_by", 1))
            if "edges" in options:
                edges = [int(edge) for edge in options["edges"].strip("{}").split()]
                period = periods[master] * (edges[2] - edges[0]) / 2
            periods[name] = period
            if targets:
                clock_ports[targets[-1]] = name
        elif line.startswith(("set_input_delay ", "set_output_delay ")):
            clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", line)
            if clock and targets:
                port_clocks.setdefault(targets[-1], set()).add(clock.group(1))
        elif line.startswith("set_case_analysis "):
            value = line.split()[1]
            for port in targets:
                held[port] = value
    if "CLK" not in periods:
        fail(f"{path} creates no CLK")
    return periods, clock_ports, port_clocks, held


# BUDGETS
# The functional port budgets of the limits, first matching entry first.
def read_budgets(path):
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    entries = [entry for entry in limits.get("timing", {}).get("port", [])
               if "func" in entry.get("modes", []) and "name" in entry]
    if not entries:
        fail(f"{path} holds no functional port budgets")
    return entries


def budget(entries, name, direction, period):
    kind = "input" if direction == "in" else "output"
    for entry in entries:
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            continue
        if f"{kind}_ns" in entry:
            low, high = entry[f"{kind}_ns"]
            text = number(high)
        elif f"{kind}_pct" in entry:
            low, high = (value * period / 100 for value in entry[f"{kind}_pct"])
            text = f"{number(high)} ({entry[f'{kind}_pct'][1]:g}%)"
        else:
            continue
        return f"{number(low)} to {text}" if low else text
    return None


# ROWS
def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def label(base, indices):
    if indices[0] is None:
        return f"``{base}``"
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    parts = [f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]" for low, high in reversed(ranges)]
    return ", ".join(f"``{part}``" for part in parts)


def order(row):
    if len(row["pins"]) < 2:
        return ""
    by_index = [pin["position"] for pin in sorted(row["pins"], key=lambda pin: pin["index"])]
    steps = [later - earlier for earlier, later in zip(by_index, by_index[1:])]
    low_end = {"north": ("west", "east"), "south": ("west", "east"),
               "west": ("south", "north"), "east": ("south", "north")}[row["side"]]
    if all(step > 0 for step in steps):
        return f"lowest bit {low_end[0]}"
    if all(step < 0 for step in steps):
        return f"lowest bit {low_end[1]}"
    return "mixed"


def build_rows(pins, periods, clock_ports, port_clocks, held, entries):
    rows = []
    open_rows = {}
    for pin in sorted(pins, key=lambda pin: (SIDES.index(pin["side"]), pin["position"])):
        name = pin["name"]
        base, pin["index"] = split_name(name)
        if name in clock_ports:
            clock = f"source of {clock_ports[name]}"
            limit = ""
        elif name in port_clocks:
            clocks = sorted(port_clocks[name])
            clock = ", ".join(clocks)
            if name in held:
                clock += f", held at {held[name]}"
            limit = budget(entries, name, pin["direction"], periods[clocks[0]])
            if limit is None:
                fail(f"port {name} matches no functional budget in the limits")
        else:
            fail(f"port {name} is neither a clock source nor delayed against a clock")
        key = (base, pin["direction"], pin["side"], pin["layer"], clock, limit)
        row = open_rows.get(key)
        if row is None or pin["position"] - row["pins"][-1]["position"] > GAP or pin["index"] is None:
            row = {"base": base, "side": pin["side"], "layer": pin["layer"], "direction": pin["direction"],
                   "clock": clock, "budget": limit, "pins": []}
            open_rows[key] = row
            rows.append(row)
        row["pins"].append(pin)
    return rows


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["port", "dir", "side", "layer", "position (um)", "order", "clock", "budget (ns)"]
    body = [header]
    for row in rows:
        axis = "x" if row["side"] in ("north", "south") else "y"
        positions = [pin["position"] for pin in row["pins"]]
        where = f"{axis} {min(positions):.2f}"
        if len(positions) > 1:
            where += f" to {max(positions):.2f}"
        body.append([label(row["base"], [pin["index"] for pin in row["pins"]]), row["direction"], row["side"],
                     row["layer"], where, order(row), row["clock"], row["budget"]])
    for cells in body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    return lines


# DOCUMENT
def pin_block(lef, sdc, limits, run):
    width, height, pins = read_abstract(lef)
    periods, clock_ports, port_clocks, held = read_constraints(sdc)
    entries = read_budgets(limits)
    rows = build_rows(pins, periods, clock_ports, port_clocks, held, entries)

    counts = []
    for side in SIDES:
        layers = sorted({pin["layer"] for pin in pins if pin["side"] == side})
        count = sum(pin["side"] == side for pin in pins)
        if count:
            counts.append(f"{count} on the {side} edge on {' and '.join(layers)}")
    sizes = sorted({pin["size"] for pin in pins})
    shapes = " or ".join(f"{x:.2f} x {y:.2f} um" for x, y in sizes)
    paragraph = (
        "The table below is written by ``scripts/pin_table.py`` (``make integration-tables``) from the "
        "top's abstract and its functional constraints at the slow corner, as ``make views`` wrote them "
        f"from run {run}, and from the functional port budgets of the top's limits. The outline is "
        f"{width:.2f} x {height:.2f} um, with {len(pins)} signal pins: {' and '.join(counts)}. Each pin is "
        f"a {shapes} rectangle on the outline. Positions are pin centres from the lower-left corner, and "
        "budgets are the maximum delays, with every minimum at 0 unless the table says otherwise.")
    lines = textwrap.wrap(paragraph, 78, break_on_hyphens=False, break_long_words=False)
    return [BEGIN, ""] + lines + [""] + table(rows) + ["", END], len(pins), len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("document")
    arguments = parser.parse_args()

    text, pin_count, row_count = pin_block(arguments.lef, arguments.sdc, arguments.limits, arguments.run)

    document = read_text(arguments.document).splitlines()
    starts = [index for index, line in enumerate(document) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(document) if line.strip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{arguments.document} needs exactly one '{BEGIN}' line before one '{END}' line")
    document[starts[0]:ends[0] + 1] = text
    temporary = arguments.document + ".new"
    with open(temporary, "w", encoding="utf-8") as sink:
        sink.write("\n".join(document) + "\n")
    os.replace(temporary, arguments.document)
    print(f"pin table: {pin_count} pins in {row_count} rows, written to {arguments.document}")


if __name__ == "__main__":
    main()
