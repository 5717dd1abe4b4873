"""Judge the non-common clock latency of the top's final report against its budget."""
import re
import sys

LIMIT = 1.5  # ns at the slow corner, the specification, section Budgets

TREE = re.compile(r"^top (CLK|CLK_D4)\s+below (\S+) from (\S+): mean ([\d.]+), latest ([\d.]+)$")
RESET = re.compile(r"^reset (rst_stage3_\w+)\s+from (\S+): ([\d.]+)$")
GROUP = re.compile(r"^(u_group\d) (CLK|CLK_D2)\s+from (\S+): mean ([\d.]+), latest ([\d.]+)$")
RESETS = {f"rst_stage3_{name}" for name in
          ("core", "stream", "cic2", "halfband", "group0", "group1", "group2", "group3")}


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"NON-COMMON LATENCY FAIL: {error}")
        return 1
    start = text.find("NON-COMMON LATENCY, SLOW (ns)")
    if start < 0:
        print(f"NON-COMMON LATENCY FAIL: {path} has no slow non-common latency section")
        return 1
    lines = text[start:].splitlines()[1:]
    rows = []
    for line in lines:
        if not line.strip() or line.startswith("out_clk"):
            break
        match = TREE.match(line) or GROUP.match(line)
        if match:
            label = " ".join(match.groups()[:2])
            rows.append((label, float(match.group(4)), float(match.group(5)), line))
            continue
        match = RESET.match(line)
        if match:
            rows.append((match.group(1), float(match.group(3)), float(match.group(3)), line))
            continue
        print(f"NON-COMMON LATENCY FAIL: unparsed line in {path}: {line}")
        return 1
    labels = [row[0] for row in rows]
    tops = [label for label in labels if label.startswith(("CLK ", "CLK_D4 "))]
    groups = {label for label in labels if label.startswith("u_group")}
    resets = {label for label in labels if label.startswith("rst_stage3_")}
    missing = []
    if len(tops) < 5:
        missing.append(f"{5 - len(tops)} top trees")
    if groups != {f"u_group{g} {clock}" for g in range(4) for clock in ("CLK", "CLK_D2")}:
        missing.append("group rows")
    if resets != RESETS:
        missing.append(", ".join(sorted(RESETS - resets)) or "reset rows")
    if missing:
        print(f"NON-COMMON LATENCY FAIL: {path} lacks {'; '.join(missing)}")
        return 1
    over = [row for row in rows if row[1] > LIMIT]
    worst = max(rows, key=lambda row: row[1])
    latest = max(rows, key=lambda row: row[2])
    print(f"non-common latency, slow: {len(rows)} rows, worst mean {worst[1]:.3f} ns ({worst[0]}), "
          f"limit {LIMIT} ns; latest register {latest[2]:.3f} ns ({latest[0]})")
    for label, mean, most, line in over:
        print(f"  over: {line}")
    if over:
        print(f"NON-COMMON LATENCY FAIL: {len(over)} rows over {LIMIT} ns")
        return 1
    print(f"NON-COMMON LATENCY PASS: every row within {LIMIT} ns")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_noncommon.py REPORT")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
