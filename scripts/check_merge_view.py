#!/usr/bin/env python3
"""Check flow/cwbf_group/merge_view.py on a small grid of models written from
tests/cases/merge_view_template.lib, whose figures are known functions of the
grid's slews, and see it stop on six broken grids.

Usage: check_merge_view.py WORK_DIR (MERGE_VIEW names another copy of the script)
"""
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEMPLATE = os.path.join(ROOT, "tests", "cases", "merge_view_template.lib")
MERGE = os.environ.get("MERGE_VIEW", os.path.join(ROOT, "flow", "cwbf_group", "merge_view.py"))
CLOCK_SLEWS = ["0.1", "0.3"]
DATA_SLEWS = ["0.1", "0.5", "0.9"]
LOADS = [0.001, 0.0936]


# KNOWN FIGURES
def setup(clock, data):
    return 0.2 + data - 0.5 * clock


def hold(clock, data):
    return 0.1 - 0.5 * data + clock


def measured_setup(clock, data):
    # the measured checks carry the group's derates, so they differ from the model's
    return 1.05 * setup(clock, data) + 0.02


def measured_hold(clock, data):
    return 1.05 * hold(clock, data) + 0.02


def arrival(clock, load, edge):
    return 1.5 + 0.4 * clock + 0.96 * load + (0.0 if edge == "rise" else -0.02)


def tree(clock, side, edge):
    # the clock tree paths, linear in the clock-pin slew, so the base model's
    # slew between two grid points reads back exactly
    return (1.0 if side == "min" else 1.2) + (0.35 * clock if edge == "rise" else 0.04 + 0.3 * clock)


def write_model(path, clock, data, out_shift=0.0, drop_setup=False, other_template=False, tree_shift=0.0):
    text = open(TEMPLATE).read()
    figures = {
        "SETUP_RISE": setup(clock, data), "SETUP_FALL": setup(clock, data) + 0.01,
        "HOLD_RISE": hold(clock, data), "HOLD_FALL": hold(clock, data) - 0.01,
        "TREE_MIN": tree(clock, "min", "rise") + tree_shift, "TREE_MIN_FALL": tree(clock, "min", "fall"),
        "TREE_MAX": tree(clock, "max", "rise"), "TREE_MAX_FALL": tree(clock, "max", "fall"),
    }
    for name, value in figures.items():
        text = text.replace(f"@{name}@", f"{value:.5f}")
    # the model's own clock-to-output rows, steeper than the measured ones
    for edge, name in (("rise", "OUT_RISE"), ("fall", "OUT_FALL")):
        row = [arrival(clock, load, edge) + 0.3 * load + out_shift for load in LOADS]
        text = text.replace(f"@{name}@", ",".join(f"{value:.5f}" for value in row))
    if other_template:
        text = text.replace("cell_rise(template_1)", "cell_rise(template_2)", 1)
    if drop_setup:
        text = re.sub(r"      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : setup_rising;.*?\n      \}\n",
                      "", text, count=1, flags=re.S)
    with open(path, "w") as sink:
        sink.write(text)


def write_grid(folder, fault=None):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(folder, "grid.txt"), "w") as sink:
        sink.write(f"clock_slews {' '.join(CLOCK_SLEWS)}\ndata_slews {' '.join(DATA_SLEWS)}\nbase_slews clk 0.2 data 0.3\n")
    write_model(os.path.join(folder, "base.lib"), 0.2, 0.3, other_template=fault == "template",
                tree_shift=0.01 if fault == "tree_base" else 0.0)
    for clock in CLOCK_SLEWS:
        for data in DATA_SLEWS:
            write_model(os.path.join(folder, f"c{clock}_d{data}.lib"), float(clock), float(data),
                        out_shift=0.01 if fault == "moving" and data == DATA_SLEWS[-1] else 0.0,
                        drop_setup=fault == "arcs" and (clock, data) == (CLOCK_SLEWS[-1], DATA_SLEWS[0]),
                        tree_shift=0.001 if fault == "tree_moving" and data == DATA_SLEWS[0] else 0.0)
    with open(os.path.join(folder, "checks.tsv"), "w") as sink:
        sink.write("port\tclock\tclock_slew\tdata_slew\tcheck\tedge\tvalue_ns\n")
        for clock in CLOCK_SLEWS:
            for data in DATA_SLEWS:
                for check, function in (("setup", measured_setup), ("hold", measured_hold)):
                    for edge in ("rise", "fall"):
                        shift = 0.01 if edge == "fall" else 0.0
                        value = function(float(clock), float(data)) + (shift if check == "setup" else -shift)
                        sink.write(f"cfg_valid\tclk\t{clock}\t{data}\t{check}\t{edge}\t{value:.5f}\n")
    with open(os.path.join(folder, "outputs.tsv"), "w") as sink:
        sink.write("port\tclock\tclock_slew\tload\tedge\tarrival_ns\tslew_ns\n")
        for clock in CLOCK_SLEWS:
            for load in LOADS:
                if fault == "unmeasured" and (clock, load) == (CLOCK_SLEWS[-1], LOADS[-1]):
                    continue
                for edge in ("rise", "fall"):
                    sink.write(f"beam_sum[0]\tclk\t{clock}\t{load:.5f}\t{edge}\t"
                               f"{arrival(float(clock), load, edge):.5f}\t{0.05 + load:.5f}\n")


def merge(folder):
    out = os.path.join(folder, "merged.lib")
    result = subprocess.run([sys.executable, MERGE, "--grid", folder, "--out", out], capture_output=True, text=True)
    return result, out


def table(text, pin, timing_type, name):
    """The rows of one table in the merged view, as lists of floats."""
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f"timing_type : {timing_type};"):]
    block = block[block.index(f"{name}("):]
    values = re.search(r'values\((.*?)\);', block, re.S).group(1)
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]


def table_head(text, pin, timing_type, name):
    """The template and the first index of one table in the merged view."""
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f"timing_type : {timing_type};"):]
    found = re.match(rf'{name}\((\w+)\) \{{\s*(?:index_1\("([^"]*)"\);)?', block[block.index(f"{name}("):])
    index = [value.strip() for value in found.group(2).split(",")] if found.group(2) else None
    return found.group(1), index


def close(first, second):
    return abs(first - second) < 2e-5


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    work = sys.argv[1]
    failures = []

    # GOOD GRID
    folder = os.path.join(work, "good")
    write_grid(folder)
    result, out = merge(folder)
    if result.returncode != 0:
        raise SystemExit(f"merge_view failed on the good grid: {result.stdout}{result.stderr}")
    text = open(out).read()
    rows = table(text, "cfg_valid", "setup_rising", "rise_constraint")
    expected = [[measured_setup(float(clock), float(data)) for clock in CLOCK_SLEWS] for data in DATA_SLEWS]
    if not all(close(a, b) for row, want in zip(rows, expected) for a, b in zip(row, want)) or len(rows) != 3:
        failures.append(f"setup table {rows}, expected {expected}")
    rows = table(text, "cfg_valid", "hold_rising", "fall_constraint")
    expected = [[measured_hold(float(clock), float(data)) - 0.01 for clock in CLOCK_SLEWS] for data in DATA_SLEWS]
    if not all(close(a, b) for row, want in zip(rows, expected) for a, b in zip(row, want)) or len(rows) != 3:
        failures.append(f"hold table {rows}, expected {expected}")
    for name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
        rows = table(text, "beam_sum[0]", "rising_edge", name)
        expected = [[arrival(float(clock), load, edge) for load in LOADS] for clock in CLOCK_SLEWS]
        if not all(close(a, b) for row, want in zip(rows, expected) for a, b in zip(row, want)) or len(rows) != 2:
            failures.append(f"{name} table {rows}, expected the measured {expected}")
    rows = table(text, "beam_sum[0]", "rising_edge", "rise_transition")
    if not all(close(a, 0.05 + load) for row in rows for a, load in zip(row, LOADS)):
        failures.append(f"rise_transition table {rows}")
    for side in ("min", "max"):
        for name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
            kind = f"{side}_clock_tree_path"
            template, index = table_head(text, "clk", kind, name)
            rows = table(text, "clk", kind, name)
            expected = [tree(float(clock), side, edge) for clock in CLOCK_SLEWS]
            if template != "delay_1d" or index != CLOCK_SLEWS:
                failures.append(f"{kind} {name} is not a table over the clock-pin slews ({template}, {index})")
            elif len(rows) != 1 or not all(close(a, b) for a, b in zip(rows[0], expected)) \
                    or len(rows[0]) != len(expected):
                failures.append(f"{kind} {name} table {rows}, expected {expected}")
    template = re.search(r"lu_table_template\(delay_1d\) \{\s*variable_1 : (\w+);\s*index_1\(\"([^\"]*)\"\);", text)
    if not template or template.group(1) != "input_net_transition" \
            or [value.strip() for value in template.group(2).split(",")] != CLOCK_SLEWS:
        failures.append("no delay_1d template over the clock-pin slew (input_net_transition)")
    output_pin = text[text.index('pin("beam_sum[0]")'):]
    if not re.match(r'pin\("beam_sum\[0\]"\) \{\s*direction : output;\s*capacitance : 0\.0000;', output_pin):
        failures.append("the output pin keeps a capacitance")
    if "lu_table_template(delay_2d)" not in text or "lu_table_template(constraint_2d)" not in text:
        failures.append("the merged view has no two-axis templates")
    print(f"merge_view on the good grid: {'ok' if not failures else 'wrong'}")

    # BROKEN GRIDS
    for fault, says in (("arcs", "arcs differ"), ("moving", "moves"), ("unmeasured", "no measured"),
                        ("template", "does not read"), ("tree_moving", "clock_tree_path cell_rise moves"),
                        ("tree_base", "from the base model's path")):
        folder = os.path.join(work, fault)
        write_grid(folder, fault)
        result, _ = merge(folder)
        message = result.stdout + result.stderr
        if result.returncode == 0:
            failures.append(f"merge_view passed the grid with fault {fault}")
        elif says not in message:
            failures.append(f"merge_view stopped on fault {fault} for another reason: {message.strip()}")
        else:
            print(f"merge_view stops on fault {fault}: {message.strip()}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("MERGE VIEW CHECK FAIL")
        sys.exit(1)
    print("MERGE VIEW CHECK PASS")


if __name__ == "__main__":
    main()
