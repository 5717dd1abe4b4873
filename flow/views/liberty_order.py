#!/usr/bin/env python3
"""Write a timing view's timing groups in one fixed order.

Usage: liberty_order.py IN OUT     (IN and OUT may be the same file)

write_timing_model takes a pin's timing groups from a set that is ordered by
where the timer's objects lie in memory, so the same database gives them in
another order from one session to the next (seen on the group's view stage:
a pin with arcs to both clk and clk_d2 came out with either clock first). The
Liberty is the same either way, but a hand-off view must give the same bytes
for the same database. This puts the timing() groups of every pin in order of
related pin, then timing type, then the group's own text, in place of where
the first of them stood; every other line keeps its place. Nothing inside a
group changes. The timing types go in the order in which write_timing_model
gave them for one related pin in every session seen (minimum before maximum
clock tree path, hold before setup); a type not listed follows them, by name.

The file is read as groups that open with a line ending in '{' and close with
a line that holds '}' alone, as write_timing_model and flow/cwbf_group/merge_view.py
write it. Any other brace, a group left open or a close without a group stops
the script, and OUT is then not written.
"""
import re
import sys

RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]*)"\s*;\s*$')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;\s*$")
TYPE_ORDER = ["min_clock_tree_path", "max_clock_tree_path", "hold_rising", "hold_falling",
              "setup_rising", "setup_falling", "rising_edge", "falling_edge"]
PIN = re.compile(r'^\s*pin\s*\(')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")


def outside_strings(line):
    """The line with its quoted strings taken out."""
    return re.sub(r'"[^"]*"', '""', line)


def tree(lines, path):
    """Nest the lines: a group is [header, children, closing line], a child a line or a group."""
    root = [None, [], None]
    stack = [root]
    for number, line in enumerate(lines, 1):
        bare = outside_strings(line)
        opens, closes = bare.count("{"), bare.count("}")
        if opens == 1 and closes == 0 and bare.rstrip().endswith("{"):
            group = [line, [], None]
            stack[-1][1].append(group)
            stack.append(group)
        elif closes == 1 and opens == 0 and bare.strip() == "}":
            if len(stack) == 1:
                raise SystemExit(f"{path}:{number}: a close without a group")
            stack.pop()[2] = line
        elif opens or closes:
            raise SystemExit(f"{path}:{number}: a brace that is not a group's opening or closing line")
        else:
            stack[-1][1].append(line)
    if len(stack) != 1:
        raise SystemExit(f"{path}: {len(stack) - 1} group(s) left open at the end")
    return root


def flatten(node, out):
    header, children, closing = node
    if header is not None:
        out.append(header)
    for child in children:
        if isinstance(child, list):
            flatten(child, out)
        else:
            out.append(child)
    if closing is not None:
        out.append(closing)
    return out


def key(group):
    related = timing_type = ""
    for child in group[1]:
        if isinstance(child, str):
            match = RELATED.match(child)
            if match:
                related = match.group(1)
            match = TIMING_TYPE.match(child)
            if match:
                timing_type = match.group(1)
    rank = TYPE_ORDER.index(timing_type) if timing_type in TYPE_ORDER else len(TYPE_ORDER)
    return (related, rank, timing_type, "\n".join(flatten(group, [])))


def order(node):
    """Order the timing groups of every pin below node; return how many pins moved."""
    moved = 0
    header, children, _ = node
    if header is not None and PIN.match(header):
        timings = [child for child in children if isinstance(child, list) and TIMING.match(child[0])]
        ordered = sorted(timings, key=key)
        if ordered != timings:
            moved += 1
        if timings:
            first = next(place for place, child in enumerate(children) if child is timings[0])
            rest = [child for child in children if not any(child is timing for timing in timings)]
            before = sum(1 for child in children[:first] if not any(child is timing for timing in timings))
            node[1] = rest[:before] + ordered + rest[before:]
    for child in node[1]:
        if isinstance(child, list):
            moved += order(child)
    return moved


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.split("\n\n")[1])
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    lines = text.split("\n")
    root = tree(lines, source)
    moved = order(root)
    out = flatten(root, [])
    if sorted(out) != sorted(lines):
        raise SystemExit(f"{source}: ordering would change the lines, not only their order")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print(f"liberty_order: {target}, timing groups put in order in {moved} pin(s)")


if __name__ == "__main__":
    main()
