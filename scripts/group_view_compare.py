#!/usr/bin/env python3
"""Compare the group boundary tables of the view and flat sessions.

Usage: group_view_compare.py VIEW_TSV FLAT_TSV TOLERANCE_NS OUT_TSV LABEL

Both tables come from scripts/group_view_readback.tcl for one mode and one
corner. Each row (instance, pin, clock, check, edge, quantity) must be in both
tables, with its boundary point on the same top pin; where one has a path and
the other none, the row fails. A value is the arrival at the top pin after a
group output, or the arrival or the required time at the top pin before a
group input, or (direction clock) the earliest or latest latency of the
instance's registers on a clock. The difference is view minus flat. Exit
status 1 on any failed row, on a table without rows, or on an instance
without a compared pin row and a compared clock latency row.
"""
import sys

HEADER = ["instance", "pin", "direction", "clock", "check", "edge", "quantity", "point", "value_ns"]
INSTANCES = ["u_group0", "u_group1", "u_group2", "u_group3"]


def read_table(path):
    with open(path) as source:
        lines = source.read().strip().split("\n")
    if lines[0].split("\t") != HEADER:
        raise SystemExit(f"{path}: no table header")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise SystemExit(f"{path}:{number}: unreadable row: {line!r}")
        instance, pin, direction, clock, check, edge, quantity, point, value = fields
        key = (instance, pin, clock, check, edge, quantity)
        if key in rows:
            raise SystemExit(f"{path}:{number}: row repeated: {key}")
        if value != "-":
            try:
                value = float(value)
            except ValueError:
                raise SystemExit(f"{path}:{number}: unreadable value {value!r}")
        rows[key] = (direction, point, value)
    return rows


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    view_file, flat_file, tolerance, out_file, label = sys.argv[1:]
    tolerance = float(tolerance)
    view = read_table(view_file)
    flat = read_table(flat_file)
    failed = 0
    no_path = 0
    compared = {instance: 0 for instance in INSTANCES}
    worst = {instance: (0.0, "") for instance in INSTANCES}
    tree_compared = {instance: 0 for instance in INSTANCES}
    tree_worst = (0.0, "")
    tree_failed = 0
    with open(out_file, "w") as sink:
        sink.write("\t".join(["label", "instance", "pin", "direction", "clock", "check", "edge", "quantity",
                               "view_point", "flat_point",
                              "view_ns", "flat_ns", "difference_ns", "verdict"]) + "\n")
        for key in sorted(set(view) | set(flat)):
            instance, pin, clock, check, edge, quantity = key
            view_row = view.get(key)
            flat_row = flat.get(key)
            difference = "-"
            if view_row is None or flat_row is None:
                verdict = "in one session only"
            elif view_row[2] == "-" and flat_row[2] == "-":
                verdict = "no path"
            elif view_row[2] == "-" or flat_row[2] == "-":
                verdict = "path in one session only"
            elif view_row[1] != flat_row[1]:
                verdict = "boundary points differ"
            else:
                value = view_row[2] - flat_row[2]
                difference = f"{value:.4f}"
                verdict = "ok" if abs(value) <= tolerance else "over"
                if instance not in compared:
                    raise SystemExit(f"unexpected instance {instance}")
                if (view_row or flat_row)[0] == "clock":
                    tree_compared[instance] += 1
                    if abs(value) > abs(tree_worst[0]):
                        tree_worst = (value, f"{instance} {clock} {check}")
                else:
                    compared[instance] += 1
                    if abs(value) > abs(worst[instance][0]):
                        worst[instance] = (value, f"{pin} {clock} {check} {edge} {quantity}")
            if verdict == "no path":
                no_path += 1
            direction = (view_row or flat_row)[0]
            if verdict not in ("ok", "no path"):
                failed += 1
                if direction == "clock":
                    tree_failed += 1
            sink.write("\t".join([label, instance, pin, direction, clock, check, edge, quantity,
                                  view_row[1] if view_row else "missing",
                                  flat_row[1] if flat_row else "missing",
                                  "missing" if view_row is None else str(view_row[2]),
                                  "missing" if flat_row is None else str(flat_row[2]),
                                  difference, verdict]) + "\n")
    for instance in INSTANCES:
        value, where = worst[instance]
        print(f"{label} {instance}: {compared[instance]} pin checks compared, "
              f"largest difference {value:+.4f} ns ({where or 'none'})")
        if compared[instance] == 0:
            failed += 1
        if tree_compared[instance] == 0:
            print(f"{label} {instance}: no clock latency row compared")
            failed += 1
            tree_failed += 1
    print(f"{label} clock tree paths: {sum(tree_compared.values())} register latencies compared, "
          f"largest difference {tree_worst[0]:+.4f} ns ({tree_worst[1] or 'none'}), {tree_failed} failed rows")
    largest = max([abs(value) for value, _ in worst.values()] + [abs(tree_worst[0])])
    print(f"{label}: largest difference {largest:.4f} ns, tolerance {tolerance:.3f} ns, "
          f"{no_path} rows without a path in either session, {failed} failed rows")
    if failed:
        print(f"GROUP VIEWS READ-BACK FAIL: {label}")
        sys.exit(1)
    print(f"GROUP VIEWS READ-BACK PASS: {label}")


if __name__ == "__main__":
    main()
