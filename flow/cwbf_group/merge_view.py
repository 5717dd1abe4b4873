#!/usr/bin/env python3
"""Join the group's timing models, written at a grid of input slews, into one
Liberty view whose arcs are tables over those slews.

Usage: merge_view.py --grid DIR --out FILE

DIR holds grid.txt (the clock-pin slews, the data-pin slews and the base
model's slews), base.lib and cC_dD.lib for every clock-pin slew C and data-pin
slew D (as flow/cwbf_group/views.tcl writes them with write_timing_model, which
gives arcs that are scalar in the input slew). Every model must have the same arcs
in the same order. The output is base.lib with:
  - clock-to-output arcs (rising_edge): tables over the clock-pin slew
    (input_net_transition) and the load, from DIR/outputs.tsv, the arrival and
    slew measured at the output port for each clock-pin slew and load; the
    models must not move with the data-pin slew (0.1 ps);
  - setup and hold arcs: tables over the data-pin slew
    (constrained_pin_transition) and the clock-pin slew (related_pin_transition),
    from DIR/checks.tsv, the checks measured at each input with the group's
    derates;
  - clock tree paths (min_clock_tree_path, max_clock_tree_path): tables over
    the clock-pin slew (input_net_transition), from the models' scalar paths at
    each clock-pin slew; the models must not move with the data-pin slew
    (0.1 ps), and the table read at the base model's slew of that pin must
    give the base model's path within 5 ps.
Any other kind of arc stops the merge.
"""
import argparse
import os
import re
import sys

TABLE = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                   r"\((template_1|scalar)\) \{\s*$")
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^\s*values\("([^"]*)"\);\s*$')
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{\s*$')
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);\s*$")
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";\s*$')
TEMPLATE_END = re.compile(r"^\s*lu_table_template\(template_1\) \{\s*$")

DELAY_TYPES = {"rising_edge"}
CHECK_TYPES = {"setup_rising", "hold_rising"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
TREE_TOLERANCE = 0.005


def parse(path):
    """Return the file's lines and its tables: a list of dicts with the table's
    place (first and last line), pin, related pin, timing type, name, template,
    index and values."""
    with open(path) as source:
        lines = source.read().split("\n")
    tables = []
    pin = related = timing_type = None
    number = 0
    while number < len(lines):
        line = lines[number]
        match = PIN.match(line)
        if match:
            pin, related, timing_type = match.group(1), None, None
        if line.strip() == "timing() {":
            related, timing_type = None, None
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = TABLE.match(line)
        if match:
            indent, name, template = match.groups()
            index = None
            cursor = number + 1
            found = INDEX.match(lines[cursor])
            if found:
                index = [float(value) for value in found.group(1).split(",")]
                cursor += 1
            found = VALUES.match(lines[cursor])
            if not found or lines[cursor + 1].strip() != "}":
                raise SystemExit(f"{path}:{number + 1}: unreadable table {name}")
            values = [float(value) for value in found.group(1).split(",")]
            if timing_type is None:
                raise SystemExit(f"{path}:{number + 1}: table {name} outside a timing group")
            tables.append(dict(first=number, last=cursor + 1, indent=indent, pin=pin, related=related,
                               timing_type=timing_type, name=name, template=template, index=index,
                               values=values))
            number = cursor + 1
        number += 1
    # every table of the model must be one of those read above
    read = {table["last"] - 1 for table in tables}
    for number, line in enumerate(lines):
        if "values(" in line and number not in read:
            raise SystemExit(f"{path}:{number + 1}: a table of a kind that the merge does not read")
    return lines, tables


def measurements(folder, name, header):
    """The rows of a measured table of the grid, checked against its header."""
    with open(os.path.join(folder, name)) as source:
        lines = source.read().strip().split("\n")
    if lines[0].split("\t") != header:
        raise SystemExit(f"{name} has no table header")
    rows = [line.split("\t") for line in lines[1:]]
    for row in rows:
        if len(row) != len(header):
            raise SystemExit(f"{name}: unreadable row {row}")
    return rows


def signature(tables):
    return [(table["pin"], table["related"], table["timing_type"], table["name"], table["template"],
             tuple(table["index"] or ())) for table in tables]


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def interpolate(axis, values, point):
    """A one-axis table read as OpenSTA reads it: linear between the two
    nearest points, and along the end segment outside the axis."""
    lower = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    fraction = (point - axis[lower]) / (axis[lower + 1] - axis[lower])
    return values[lower] + fraction * (values[lower + 1] - values[lower])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--grid", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    axes = {}
    with open(os.path.join(arguments.grid, "grid.txt")) as source:
        for line in source:
            if line.strip():
                name, *values = line.split()
                axes[name] = values
    if set(axes) != {"clock_slews", "data_slews", "base_slews"}:
        raise SystemExit(f"grid.txt names {sorted(axes)}, not clock_slews, data_slews and base_slews")
    clock_slews = axes["clock_slews"]
    data_slews = axes["data_slews"]
    if len(clock_slews) < 2 or len(data_slews) < 2:
        raise SystemExit("at least two slews on each axis")
    base_slews = axes["base_slews"]
    if len(base_slews) % 2:
        raise SystemExit("base_slews needs pairs of a name and a slew")
    base_slews = dict(zip(base_slews[::2], (float(slew) for slew in base_slews[1::2])))

    base_lines, base_tables = parse(os.path.join(arguments.grid, "base.lib"))
    models = {}
    for clock_slew in clock_slews:
        for data_slew in data_slews:
            path = os.path.join(arguments.grid, f"c{clock_slew}_d{data_slew}.lib")
            _, tables = parse(path)
            if signature(tables) != signature(base_tables):
                raise SystemExit(f"{path}: its arcs differ from base.lib")
            models[clock_slew, data_slew] = tables
    middle = data_slews[len(data_slews) // 2]
    load_indexes = {tuple(table["index"]) for table in base_tables if table["index"]}
    if len(load_indexes) != 1:
        raise SystemExit(f"expected one load index in base.lib, found {len(load_indexes)}")
    load_index = list(load_indexes.pop())

    # measured clock to output: (port, clock port, edge) -> {(clock slew, load): (arrival, slew)}
    measured = {}
    for port, clock, clock_slew, load, edge, arrival, slew in measurements(
            arguments.grid, "outputs.tsv", ["port", "clock", "clock_slew", "load", "edge", "arrival_ns", "slew_ns"]):
        measured.setdefault((port, clock, edge), {})[clock_slew, float(load)] = (float(arrival), float(slew))
    worst_change = (0.0, "")

    # measured setup and hold: (port, clock port, check, edge) -> {(clock slew, data slew): value}
    checks = {}
    for port, clock, clock_slew, data_slew, check, edge, value in measurements(
            arguments.grid, "checks.tsv", ["port", "clock", "clock_slew", "data_slew", "check", "edge", "value_ns"]):
        checks.setdefault((port, clock, check, edge), {})[clock_slew, data_slew] = float(value)
    worst_check = (0.0, "")
    worst_tree = (0.0, "")
    trees = 0

    replacements = {}
    for place, table in enumerate(base_tables):
        kind = table["timing_type"]
        indent = table["indent"]
        inner = indent + "  "
        if kind in TREE_TYPES:
            if table["template"] != "scalar":
                raise SystemExit(f"{table['pin']}: {kind} {table['name']} is not scalar")
            if table["pin"] not in base_slews:
                raise SystemExit(f"{table['pin']}: no base slew in grid.txt for its clock tree path")
            row = []
            for clock_slew in clock_slews:
                value = models[clock_slew, middle][place]["values"][0]
                for data_slew in data_slews:
                    other = models[clock_slew, data_slew][place]["values"][0]
                    if abs(other - value) > 1e-4:
                        raise SystemExit(f"{table['pin']}: {kind} {table['name']} moves {other - value:+.5f} ns "
                                         f"with the data-pin slew")
                row.append(value)
            # The base model was written at a slew between the grid's points,
            # so it shows how far the table's interpolation is off there.
            base_slew = base_slews[table["pin"]]
            error = interpolate([float(slew) for slew in clock_slews], row, base_slew) - table["values"][0]
            if abs(error) > TREE_TOLERANCE:
                raise SystemExit(f"{table['pin']}: {kind} {table['name']} read at {base_slew} ns is "
                                 f"{error:+.5f} ns from the base model's path, over {TREE_TOLERANCE} ns")
            if abs(error) >= abs(worst_tree[0]):
                worst_tree = (error, f"{table['pin']} {kind} {table['name']} at {base_slew} ns")
            trees += 1
            text = [f"{indent}{table['name']}(delay_1d) {{",
                    f'{inner}index_1("{", ".join(clock_slews)}");',
                    f'{inner}values("{numbers(row)}");',
                    f"{indent}}}"]
        elif kind in DELAY_TYPES:
            if table["template"] != "template_1":
                raise SystemExit(f"{table['pin']}: {kind} {table['name']} is not a table over the load")
            edge = "rise" if table["name"] in ("cell_rise", "rise_transition") else "fall"
            column = 0 if table["name"].startswith("cell_") else 1
            points = measured.get((table["pin"], table["related"], edge))
            if points is None:
                raise SystemExit(f"{table['pin']}: no measured {edge} arrival from {table['related']}")
            rows = []
            for clock_slew in clock_slews:
                model_row = models[clock_slew, middle][place]["values"]
                for data_slew in data_slews:
                    other = models[clock_slew, data_slew][place]["values"]
                    spread = max(abs(a - b) for a, b in zip(model_row, other))
                    if spread > 1e-4:
                        raise SystemExit(f"{table['pin']}: {kind} {table['name']} moves {spread:.5f} ns "
                                         f"with the data-pin slew")
                row = []
                for load, model_value in zip(load_index, model_row):
                    if (clock_slew, load) not in points:
                        raise SystemExit(f"{table['pin']}: no measured {edge} point at clock slew "
                                         f"{clock_slew}, load {load}")
                    value = points[clock_slew, load][column]
                    if abs(value - model_value) > abs(worst_change[0]):
                        worst_change = (value - model_value, f"{table['pin']} {table['name']} "
                                        f"at {clock_slew} ns, {load} pF")
                    row.append(value)
                rows.append(row)
            text = [f"{indent}{table['name']}(delay_2d) {{",
                    f'{inner}index_1("{", ".join(clock_slews)}");',
                    f'{inner}index_2("{numbers(table["index"])}");',
                    f'{inner}values("' + '", \\\n{0}        "'.format(inner).join(numbers(row) for row in rows) + '");',
                    f"{indent}}}"]
        elif kind in CHECK_TYPES:
            if table["template"] != "scalar":
                raise SystemExit(f"{table['pin']}: {kind} {table['name']} is not scalar")
            check = "setup" if kind == "setup_rising" else "hold"
            edge = "rise" if table["name"] == "rise_constraint" else "fall"
            points = checks.get((table["pin"], table["related"], check, edge))
            if points is None:
                raise SystemExit(f"{table['pin']}: no measured {edge} {check} to {table['related']}")
            rows = []
            for data_slew in data_slews:
                row = []
                for clock_slew in clock_slews:
                    if (clock_slew, data_slew) not in points:
                        raise SystemExit(f"{table['pin']}: no measured {edge} {check} at clock slew "
                                         f"{clock_slew}, data slew {data_slew}")
                    value = points[clock_slew, data_slew]
                    model_value = models[clock_slew, data_slew][place]["values"][0]
                    if abs(value - model_value) > abs(worst_check[0]):
                        worst_check = (value - model_value, f"{table['pin']} {check} {edge} "
                                       f"at {clock_slew} ns clock, {data_slew} ns data")
                    row.append(value)
                rows.append(row)
            text = [f"{indent}{table['name']}(constraint_2d) {{",
                    f'{inner}index_1("{", ".join(data_slews)}");',
                    f'{inner}index_2("{", ".join(clock_slews)}");',
                    f'{inner}values("' + '", \\\n{0}        "'.format(inner).join(numbers(row) for row in rows) + '");',
                    f"{indent}}}"]
        else:
            raise SystemExit(f"{table['pin']}: arc of type {kind} is not handled")
        replacements[table["first"]] = (table["last"], text)

    # The measured clock-to-output tables already carry the group's own wire
    # behind each output (the load is put at the port), so an output pin's
    # capacitance, which write_timing_model sets to that wire, would count it
    # twice in the top: it is set to zero.
    direction = None
    for number, line in enumerate(base_lines):
        if PIN.match(line):
            direction = None
        found = re.match(r"^\s*direction : (\w+);\s*$", line)
        if found:
            direction = found.group(1)
        found = re.match(r"^(\s*)capacitance : [0-9.]+;\s*$", line)
        if found and direction == "output":
            base_lines[number] = f"{found.group(1)}capacitance : 0.0000;"

    output = []
    number = 0
    templates_added = False
    while number < len(base_lines):
        line = base_lines[number]
        if number in replacements:
            last, text = replacements[number]
            output.extend(text)
            number = last + 1
            continue
        output.append(line)
        if TEMPLATE_END.match(line):
            # copy the template_1 group, then add the two new templates
            number += 1
            while base_lines[number].strip() != "}":
                output.append(base_lines[number])
                number += 1
            output.append(base_lines[number])
            output.extend([
                "  lu_table_template(delay_1d) {",
                "    variable_1 : input_net_transition;",
                f'    index_1("{", ".join(clock_slews)}");',
                "  }",
                "  lu_table_template(delay_2d) {",
                "    variable_1 : input_net_transition;",
                "    variable_2 : total_output_net_capacitance;",
                f'    index_1("{", ".join(clock_slews)}");',
                f'    index_2("{numbers(load_index)}");',
                "  }",
                "  lu_table_template(constraint_2d) {",
                "    variable_1 : constrained_pin_transition;",
                "    variable_2 : related_pin_transition;",
                f'    index_1("{", ".join(data_slews)}");',
                f'    index_2("{", ".join(clock_slews)}");',
                "  }",
            ])
            templates_added = True
        number += 1
    if not templates_added:
        raise SystemExit("base.lib has no template_1")
    if output[1].strip().startswith("comment"):
        output[1] = ('  comment                        : "generated by flow/cwbf_group/views.tcl and '
                     'flow/cwbf_group/merge_view.py: write_timing_model at a grid of input slews, joined; '
                     'clock tree paths over the clock-pin slew, without derates";')
    with open(arguments.out, "w") as sink:
        sink.write("\n".join(output))
    print(f"merge_view: {len(replacements)} tables over {len(clock_slews)} clock-pin and "
          f"{len(data_slews)} data-pin slews in {arguments.out}; measured clock to output differs from "
          f"the model by up to {worst_change[0]:+.4f} ns ({worst_change[1]}), measured setup and hold "
          f"by up to {worst_check[0]:+.4f} ns ({worst_check[1]}), {trees} clock tree path tables read at "
          f"the base slews differ from the base model by up to {worst_tree[0]:+.4f} ns ({worst_tree[1]})")


if __name__ == "__main__":
    main()
