#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

UNITS = ["packers", "windows and taps", "banks", "SRAM macros", "popcount", "settings",
         "phase register and gates", "clock tree", "other"]
REQUIRED = UNITS[:-1]

# Register and clock gate names keep the RTL path of their module.
NAMED_UNITS = [
    (re.compile(r"g_packer\["), "packers"),
    (re.compile(r"g_serializer\["), "windows and taps"),
    (re.compile(r"g_bank\["), "banks"),
    (re.compile(r"u_popcount\."), "popcount"),
    (re.compile(r"u_cfg\."), "settings"),
    (re.compile(r"(phase(_reg)?[\[$]|u_phase_gates\.)"), "phase register and gates"),
]


class Failure(Exception):
    pass


def named_unit(name):
    for pattern, unit in NAMED_UNITS:
        if pattern.match(name):
            return unit
    return None


def read_summary(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        summary[key] = value
    for key in ("mode", "pins", "annotated", "design_total_w", "design_internal_w", "design_switching_w",
                "design_leakage_w", "port_clock_switching_w", "seconds", "database", "parasitics", "activity"):
        if key not in summary:
            raise Failure(f"{path} has no {key}")
    return summary


def read_cells(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    cells = {}
    with path.open() as source:
        rows = csv.reader(source, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "master", "kind", "clock_tree", "internal_w", "switching_w", "leakage_w",
                      "loads", "drivers"]:
            raise Failure(f"{path} has no cell table header")
        for number, row in enumerate(rows, 2):
            if len(row) != 9:
                raise Failure(f"{path} line {number} is unparsed")
            name, master, kind, tree, internal, switching, leakage, loads, drivers = row
            try:
                power = [float(internal), float(switching), float(leakage)]
            except ValueError:
                raise Failure(f"{path} line {number} has no power figures")
            cells[name] = {"master": master, "kind": kind, "tree": tree == "1", "power": power,
                           "loads": loads.split(), "drivers": drivers.split()}
    if not cells:
        raise Failure(f"{path} lists no cells")
    return cells


def signoff_figures(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    report = json.loads(path.read_text())
    try:
        total = float(report["figures"]["power_mw"])
        items = report["checks"]["power"]["items"]
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path} has no power_mw figure or power check")
    texts = [item.get("text", "") for item in items if item.get("name") == "annotated"]
    found = re.match(r"([\d.]+) %", texts[0]) if texts else None
    if not found:
        raise Failure(f"{path} gives no annotated fraction")
    return total, found.group(1)


# ASSIGNMENT
# Registers and clock gates by name, macros by kind, clock tree cells as the
# Tcl script found them from the clock ports. Every other cell follows its
# loads through chains of such cells and takes the unit with most load pins.
# A macro's pins count for the unit around it, so that the buffers and tie
# cells at the SRAM pins are the bank's. A cell that drives only ports, or
# nothing (antenna diodes, dummy loads), takes its drivers' unit.
def assign(cells):
    home = {}
    method = {}
    for name, cell in cells.items():
        if not cell["loads"] and not cell["drivers"] and sum(cell["power"]) == 0.0:
            method[name] = "unconnected"
        elif cell["kind"] == "macro":
            home[name], method[name] = "SRAM macros", "kind"
        elif cell["tree"]:
            home[name], method[name] = "clock tree", "clock tree"
        elif cell["kind"] in ("register", "gate"):
            home[name], method[name] = named_unit(name) or "other", "name"

    def pick(votes):
        best = max(votes.values())
        return next(unit for unit in UNITS if votes.get(unit) == best)

    unresolved = set()

    def vote(name):
        if name not in cells or method.get(name) == "unconnected":
            return None
        if cells[name]["kind"] == "macro":
            return named_unit(name) or "SRAM macros"
        if name in home:
            return home[name] if home[name] != "other" else None
        if name in unresolved or not cells[name]["loads"]:
            return None
        votes = Counter(unit for unit in map(vote, cells[name]["loads"]) if unit)
        if not votes:
            unresolved.add(name)
            return None
        home[name], method[name] = pick(votes), "loads"
        return home[name]

    sys.setrecursionlimit(max(10000, 4 * len(cells)))
    for name in cells:
        if name not in method:
            vote(name)

    def driver_vote(name, seen):
        if name not in cells or name in seen:
            return None
        if name in home:
            return home[name] if home[name] != "other" else None
        seen.add(name)
        votes = Counter(unit for unit in (driver_vote(driver, seen) for driver in cells[name]["drivers"]) if unit)
        if not votes:
            return None
        home[name], method[name] = pick(votes), "driver"
        return home[name]

    for name in cells:
        if name not in method:
            if driver_vote(name, set()) is None:
                home[name], method[name] = "other", "none"
    return home, method


def main():
    parser = argparse.ArgumentParser(description="Power of cwbf_group by unit, from the tables of power_by_unit.tcl.")
    parser.add_argument("--tables", required=True, help="folder of instances.tsv and summary.tsv")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--signoff-report", default="", help="the sign-off run's report.json")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent between the sum of units and the total")
    parser.add_argument("--other-limit", type=float, default=1.0, help="percent of the total that 'other' may hold")
    arguments = parser.parse_args()
    failures = []

    tables = Path(arguments.tables)
    summary = read_summary(tables / "summary.tsv")
    cells = read_cells(tables / "instances.tsv")
    home, method = assign(cells)

    # SUMS
    rows = {unit: [0.0, 0.0, 0.0] for unit in UNITS}
    counts = {unit: Counter() for unit in UNITS}
    others = Counter()
    gated_nets = 0
    unconnected = 0
    for name, cell in cells.items():
        internal, switching, leakage = cell["power"]
        if method[name] == "unconnected":
            unconnected += 1
            continue
        unit = home[name]
        if cell["kind"] == "gate":
            # The gate's switching is its gated clock net's.
            unit = "phase register and gates"
            rows["clock tree"][1] += switching
            switching = 0.0
            gated_nets += 1
        rows[unit][0] += internal
        rows[unit][1] += switching
        rows[unit][2] += leakage
        counts[unit][method[name]] += 1
        if unit == "other":
            others[cell["master"]] += 1

    total = float(summary["design_total_w"])
    unit_sum = sum(sum(row) for row in rows.values())
    difference = 100.0 * (unit_sum - total) / total if total else float("inf")
    if abs(difference) > arguments.tolerance:
        failures.append(f"the units add up to {1e3 * unit_sum:.3f} mW, {difference:+.2f} % from the design total")
    for unit in REQUIRED:
        members = sum(counts[unit].values()) + (gated_nets if unit == "clock tree" else 0)
        if members == 0:
            failures.append(f"no cell falls in the section {unit}")
    other_share = 100.0 * sum(rows["other"]) / total if total else 0.0
    if other_share > arguments.other_limit:
        failures.append(f"'other' holds {other_share:.2f} % of the total (at most {arguments.other_limit} %)")

    # ANNOTATION
    pins = int(summary["pins"])
    annotated = int(summary["annotated"])
    fraction = 100.0 * annotated / pins if pins else 0.0
    signoff_total = None
    signoff_fraction = "100"
    if arguments.signoff_report:
        signoff_total, signoff_fraction = signoff_figures(Path(arguments.signoff_report))
    decimals = len(signoff_fraction.partition(".")[2])
    if summary["mode"] == "activity" and round(fraction, decimals) < float(signoff_fraction):
        failures.append(f"{annotated} of {pins} pins ({fraction:.2f} %) are annotated, fewer than the sign-off "
                        f"run's {signoff_fraction} %")
    signoff_difference = None
    if signoff_total is not None:
        signoff_difference = 100.0 * (1e3 * total - signoff_total) / signoff_total
        if summary["mode"] == "activity" and abs(signoff_difference) > arguments.tolerance:
            failures.append(f"the design total is {signoff_difference:+.2f} % from the sign-off run's power_mw, "
                            "with the same activity")

    # REPORT
    lines = ["Power by unit of cwbf_group", ""]
    lines.append(f"database     {summary['database']}")
    lines.append(f"parasitics   {summary['parasitics']}")
    if summary["mode"] == "activity":
        lines.append(f"activity     {summary['activity']} (the sign-off run's annotation)")
    else:
        lines.append(f"activity     {summary['activity']} (RTL simulation, read_vcd, the rest propagated)")
    lines.append(f"annotated    {annotated} of {pins} cell pins ({fraction:.2f} %)"
                 + (f", sign-off run {signoff_fraction} %" if summary["mode"] == "activity" else ""))
    if "clock_slew" in summary:
        lines.append(f"clock slew   {summary['clock_slew']}, no clock tree yet")
    lines.append("corner       typ_1p20V_25C")
    lines.append("")
    header = f"{'unit':<26}{'cells':>7}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}"
    lines += [header, f"{'':<33}{'mW':>10}{'mW':>11}{'mW':>10}{'mW':>10}{'%':>8}", "-" * len(header)]
    for unit in UNITS:
        internal, switching, leakage = rows[unit]
        unit_total = internal + switching + leakage
        cell_count = sum(counts[unit].values())
        lines.append(f"{unit:<26}{cell_count:>7}{1e3 * internal:>10.3f}{1e3 * switching:>11.3f}{1e3 * leakage:>10.4f}"
                     f"{1e3 * unit_total:>10.3f}{100.0 * unit_total / total if total else 0.0:>8.1f}")
    lines.append("-" * len(header))
    sums = [sum(row[index] for row in rows.values()) for index in range(3)]
    lines.append(f"{'sum of units':<26}{sum(sum(c.values()) for c in counts.values()):>7}{1e3 * sums[0]:>10.3f}"
                 f"{1e3 * sums[1]:>11.3f}{1e3 * sums[2]:>10.4f}{1e3 * unit_sum:>10.3f}")
    lines.append(f"{'design total (OpenSTA)':<26}{'':>7}{1e3 * float(summary['design_internal_w']):>10.3f}"
                 f"{1e3 * float(summary['design_switching_w']):>11.3f}{1e3 * float(summary['design_leakage_w']):>10.4f}"
                 f"{1e3 * total:>10.3f}{difference:>+7.2f}%")
    if signoff_total is not None:
        lines.append(f"{'sign-off power_mw':<26}{'':>38}{signoff_total:>10.3f}{signoff_difference:>+7.2f}%")
    lines.append("")
    lines.append(f"Clock nets driven from a port have no driving cell, so their switching "
                 f"({1e3 * float(summary['port_clock_switching_w']):.3f} mW) is in no unit and not in the total.")
    lines.append(f"{unconnected} cells without signal pins and without power (fill) are left out.")
    lines.append("")
    lines.append("Assignment")
    lines.append("- Registers and clock gates by their RTL path. Every clock gate cell is in 'phase register and")
    lines.append("  gates', and its gated clock net's switching is in 'clock tree'. Register clock pins stay with")
    lines.append("  their register.")
    lines.append("- SRAM macros by kind. Clock tree: buffers and inverters on nets reached from the clock ports")
    lines.append("  through buffers, inverters and clock gates.")
    lines.append("- Every other cell (synthesized logic, tie cells, repair and hold buffers, port buffers) takes the")
    lines.append("  unit with most of its load pins, following chains of such cells. A macro's pins count for its")
    lines.append("  bank, so the buffers and tie cells at the SRAM pins are in 'banks'. A cell that drives only ports,")
    lines.append("  or nothing (antenna diodes), takes its drivers' unit. Reset and scan-enable buffers thus go to")
    lines.append("  the unit with most of their loads.")
    lines.append("")
    lines.append(f"{'unit':<26}" + "".join(f"{label:>12}" for label in ("name", "kind", "clock tree", "loads", "driver", "none")))
    for unit in UNITS:
        lines.append(f"{unit:<26}" + "".join(f"{counts[unit][label]:>12}"
                                               for label in ("name", "kind", "clock tree", "loads", "driver", "none")))
    if others:
        lines.append("")
        lines.append("other, by cell: " + ", ".join(f"{count} {master}" for master, count in others.most_common()))
    lines.append("")
    lines.append(f"run time {float(summary['seconds']):.1f} s in OpenROAD")
    for failure in failures:
        lines.append(f"POWER BY UNIT FAIL: {failure}")
    if not failures:
        lines.append("POWER BY UNIT PASS")

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"POWER BY UNIT FAIL: {failure}")
        sys.exit(1)
