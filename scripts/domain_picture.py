import os

import odb

# CELLS AND DRAWING
CLOCK_GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
MAX_DEPTH = 200                    # cells on one clock path before it counts as a loop
WIDTH = 1200                       # picture width, px
MARGIN = 10                        # px
GROUP_SLICE = 80.0                 # um of the groups shown under the strip
LEGEND_LINE = 18                   # px
PALETTE = [("#1f77b4", "#0b3c61"), ("#ff7f0e", "#8a4200"), ("#2ca02c", "#145214"),
           ("#9467bd", "#4b2d66"), ("#e377c2", "#7a2e63")]
TRUNK = "#000000"
GROUP_GREY = "#9a9a9a"


# The embedded interpreter prints a traceback for SystemExit, so the process
# ends here directly.
def fail(text):
    print(f"DOMAIN PICTURE FAIL: {text}", flush=True)
    os._exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


# LAYOUT
def read_block(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    if not path.endswith(".odb"):
        fail(f"{path} is no database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no design in {path}")
    return chip.getBlock()


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() in ("SIGNAL", "CLOCK") and iterm.getIoType() == direction]


def is_clock_gate(master):
    return master.getName() in CLOCK_GATE_CELLS


def is_buffer(master):
    # A one-input, one-output cell is a buffer, an inverter or a delay cell
    # in this kit, and none of them changes the clock's domain.
    if master.getType() != "CORE" or master.isSequential():
        return False
    terms = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
    inputs = [term for term in terms if term.getIoType() == "INPUT"]
    outputs = [term for term in terms if term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def clock_pin(inst):
    pins = [iterm for iterm in signal_pins(inst, "INPUT") if iterm.getSigType() == "CLOCK"]
    return pins[0] if len(pins) == 1 else None


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# TRACE
# Walks a clock pin back through buffers, inverters and clock gates until it
# meets a source gate or a port. Returns the domain (None if the end is no
# source), a description of the end and the cells passed on the way.
def trace(pin, gate_sources, port_sources):
    passed = []
    net = pin.getNet()
    for _ in range(MAX_DEPTH):
        if net is None:
            return None, "an unconnected pin", passed
        driver = driver_of(net)
        if driver is None:
            return None, f"net {net.getName()} with no driver", passed
        if isinstance(driver, odb.dbBTerm):
            name = driver.getName()
            return port_sources.get(name), f"port {name}", passed
        inst = driver.getInst()
        master = inst.getMaster()
        if inst.getName() in gate_sources:
            return gate_sources[inst.getName()], f"gate {inst.getName()}", passed
        if is_clock_gate(master):
            pin = clock_pin(inst)
        elif is_buffer(master):
            pin = signal_pins(inst, "INPUT")[0]
        else:
            return None, f"the output of {inst.getName()} ({master.getName()})", passed
        passed.append(inst)
        if pin is None:
            return None, f"clock gate {inst.getName()} with no clock pin", passed
        net = pin.getNet()
    return None, f"more than {MAX_DEPTH} cells (a loop) near net {net.getName()}", passed


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, inst):
    box = inst.getBBox()
    return (um(block, box.xMin()), um(block, box.yMin()), um(block, box.xMax()), um(block, box.yMax()))


# READ AND SORT
layout = setting("DOMAIN_LAYOUT")
drawing = setting("DOMAIN_DRAWING")
source_list = [item.split("=", 1) for item in setting("DOMAIN_SOURCES").split()]
if any(len(item) != 2 for item in source_list):
    fail("DOMAIN_SOURCES takes DOMAIN=INSTANCE or DOMAIN=PORT items")
domains = list(dict.fromkeys(domain for domain, _ in source_list))
block = read_block(layout)

gate_sources = {}
port_sources = {}
for domain, name in source_list:
    inst = block.findInst(name)
    if block.findBTerm(name) is not None:
        port_sources[name] = domain
    elif inst is not None and is_clock_gate(inst.getMaster()):
        gate_sources[name] = domain
    else:
        fail(f"source {name} of {domain} is neither a port nor a clock gate in {layout}")

registers = {domain: [] for domain in domains}
gates = {domain: set() for domain in domains}
buffers = {domain: set() for domain in domains}
trunk_gates = set()
trunk_buffers = set()
trunk_ports = set()
untraced = []
untraced_gates = []
count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE" or not master.isSequential():
        continue
    pin = clock_pin(inst)
    if pin is None:
        fail(f"{inst.getName()} ({master.getName()}) has no single clock pin")
    domain, end, passed = trace(pin, gate_sources, port_sources)

    # A gate fed straight from a port that is no source (the clk trunk) is
    # kept apart. Any other gate is drawn in the domain its clock comes from.
    if is_clock_gate(master):
        if inst.getName() in gate_sources or domain is None:
            if not end.startswith("port "):
                untraced_gates.append(f"clock gate {inst.getName()}: clock ends at {end}")
                continue
            trunk_ports.add(end)
            trunk_buffers.update(cell.getName() for cell in passed)
        if inst.getName() in gate_sources:
            gates[gate_sources[inst.getName()]].add(inst.getName())
        elif domain is None:
            trunk_gates.add(inst.getName())
        continue
    count += 1
    if domain is None:
        untraced.append(f"{inst.getName()}: clock ends at {end}")
        continue
    registers[domain].append(inst)
    for cell in passed:
        (gates if is_clock_gate(cell.getMaster()) else buffers)[domain].add(cell.getName())

if untraced or untraced_gates:
    for line in (untraced_gates + untraced)[:20]:
        print(line)
    fail(f"{len(untraced)} of {count} registers and {len(untraced_gates)} clock gates have no known clock source")
if count == 0:
    fail(f"no registers in {layout}")

# COUNTS AND BOUNDING BOXES
bounds = {}
for domain in domains:
    boxes = [box_um(block, inst) for inst in registers[domain]]
    if boxes:
        bounds[domain] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                          max(b[2] for b in boxes), max(b[3] for b in boxes))

print(f"{'domain':8} {'registers':>9} {'gates':>5} {'buffers':>7}  bounding box (um)")
for domain in domains:
    line = f"{domain:8} {len(registers[domain]):9d} {len(gates[domain]):5d} {len(buffers[domain]):7d}"
    if domain in bounds:
        x0, y0, x1, y1 = bounds[domain]
        line += f"  ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {x1 - x0:.2f} x {y1 - y0:.2f}"
    else:
        line += "  none"
    print(line)
print(f"{'trunk':8} {'':9} {len(trunk_gates):5d} {len(trunk_buffers):7d}  from {', '.join(sorted(trunk_ports)) or 'no port'}")
print(f"{'total':8} {count:9d}")

# VIEW
die = block.getDieArea()
die_x0, die_y0, die_x1, die_y1 = (um(block, die.xMin()), um(block, die.yMin()),
                                  um(block, die.xMax()), um(block, die.yMax()))
groups = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
strip_bottom = max((box_um(block, inst)[3] for inst in groups), default=die_y0)
view_bottom = max(die_y0, strip_bottom - GROUP_SLICE)
scale = (WIDTH - 2 * MARGIN) / (die_x1 - die_x0)
legend_height = LEGEND_LINE * (len(domains) + 3)
height = int(legend_height + (die_y1 - view_bottom) * scale + 2 * MARGIN)


def px(x, y):
    return MARGIN + (x - die_x0) * scale, legend_height + MARGIN + (die_y1 - y) * scale


def rectangle(x0, y0, x1, y1, least=1.5):
    left, top = px(x0, y1)
    right, bottom = px(x1, y0)
    right = max(right, left + least)
    bottom = max(bottom, top + least)
    return f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"


def centre(name):
    x0, y0, x1, y1 = box_um(block, block.findInst(name))
    return px((x0 + x1) / 2, (y0 + y1) / 2)


def diamond(x, y, size=3.0):
    return f"polygon {x:.1f},{y - size:.1f} {x + size:.1f},{y:.1f} {x:.1f},{y + size:.1f} {x - size:.1f},{y:.1f}"


def triangle(x, y, size=6.0):
    return f"polygon {x:.1f},{y - size:.1f} {x + size:.1f},{y + size * 0.8:.1f} {x - size:.1f},{y + size * 0.8:.1f}"


colours = {domain: PALETTE[index % len(PALETTE)] for index, domain in enumerate(domains)}
commands = [f"viewbox 0 0 {WIDTH} {height}", "fill white", f"rectangle 0,0 {WIDTH},{height}",
            "font-family 'DejaVu Sans'", "font-size 12"]

# OUTLINES
commands += ["fill none", "stroke #606060", "stroke-width 1", rectangle(die_x0, view_bottom, die_x1, die_y1)]
commands += [f"stroke {GROUP_GREY}", "stroke-width 1.5"]
for inst in groups:
    x0, y0, x1, y1 = box_um(block, inst)
    commands.append(rectangle(x0, max(y0, view_bottom), x1, y1))
commands += ["stroke none", f"fill {GROUP_GREY}"]
for inst in groups:
    x0, y0, x1, y1 = box_um(block, inst)
    left, top = px(x0, y1)
    commands.append(f"text {left + 6:.1f},{top + 16:.1f} '{inst.getName()}'")

# REGISTERS, BUFFERS AND GATES
for domain in domains:
    commands.append(f"fill {colours[domain][0]}")
    commands += [rectangle(*box_um(block, inst)) for inst in registers[domain]]
for domain in domains:
    commands.append(f"fill {colours[domain][1]}")
    commands += [diamond(*centre(name)) for name in sorted(buffers[domain])]
commands.append(f"fill {TRUNK}")
commands += [diamond(*centre(name)) for name in sorted(trunk_buffers)]
commands += ["stroke black", "stroke-width 1"]
for domain in domains:
    commands.append(f"fill {colours[domain][0]}")
    commands += [triangle(*centre(name)) for name in sorted(gates[domain])]
commands.append("fill white")
commands += [triangle(*centre(name)) for name in sorted(trunk_gates)]

# SOURCE LABELS
# The source gates of one tap stand side by side, so their labels are stacked.
commands += ["stroke none", "fill black", "font-size 11"]
stacked = {}
for name, domain in sorted(gate_sources.items(), key=lambda item: (item[1], item[0])):
    x, y = centre(name)
    index = stacked.setdefault(round(x / 40), 0)
    stacked[round(x / 40)] += 1
    commands.append(f"text {x + 9:.1f},{y - 4 + 12 * index:.1f} '{domain} gate'")
for name, domain in port_sources.items():
    box = block.findBTerm(name).getBBox()
    x, y = px(um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2))
    commands += [f"rectangle {x - 3:.1f},{y - 3:.1f} {x + 3:.1f},{y + 3:.1f}",
                 f"text {x + 6:.1f},{y + 12:.1f} '{name} port'"]

# LEGEND
name = os.path.basename(layout)
line = MARGIN + 12
commands += ["stroke none", "fill black", "font-size 13",
             f"text {MARGIN},{line} '{block.getName()} registers by clock domain, {name} ({count} registers)'",
             "font-size 12"]
for domain in domains:
    line += LEGEND_LINE
    text = f"{domain}: {len(registers[domain])} registers, {len(gates[domain])} clock gates, {len(buffers[domain])} clock buffers"
    if domain in bounds:
        x0, y0, x1, y1 = bounds[domain]
        text += f", bounding box ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um"
    commands += [f"fill {colours[domain][0]}", f"rectangle {MARGIN},{line - 9} {MARGIN + 14},{line}",
                 "fill black", f"text {MARGIN + 22},{line} '{text}'"]
line += LEGEND_LINE
commands += ["stroke black", "fill #bbbbbb", triangle(MARGIN + 7, line - 5, 5.0), "fill white",
             triangle(MARGIN + 7, line - 5 + LEGEND_LINE, 5.0), "stroke none", "fill #444444",
             diamond(MARGIN + 300, line - 5), "fill black", diamond(MARGIN + 300, line - 5 + LEGEND_LINE),
             f"text {MARGIN + 22},{line} 'clock gate, filled in its domain'",
             f"text {MARGIN + 312},{line} 'clock buffer or inverter, dark shade of its domain'",
             f"text {MARGIN + 22},{line + LEGEND_LINE} 'other gate on the trunk ({len(trunk_gates)})'",
             f"text {MARGIN + 312},{line + LEGEND_LINE} 'trunk buffer, port to gates ({len(trunk_buffers)})'"]

os.makedirs(os.path.dirname(os.path.abspath(drawing)), exist_ok=True)
with open(drawing, "w") as out:
    out.write("\n".join(commands) + "\n")
print(f"drawing {drawing}, {WIDTH} x {height} px")
