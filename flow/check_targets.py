# Floorplan and scan targets

import argparse
import re
import sys

import odb


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--utilization-band", type=float, default=4.0)
    parser.add_argument("--aspect", type=float, nargs=2, default=[1.99, 2.01], help="least and most die width over height")
    parser.add_argument("--max-die-area", type=float, default=25000.0)
    parser.add_argument("--keepout", type=float, default=15.0)
    parser.add_argument("--keepout-halo", type=float, default=2.0)
    parser.add_argument("--keepout-x", type=float, default=0.35)
    parser.add_argument("--macro-halo", type=float, default=1.0)
    parser.add_argument("--min-channel", type=float, default=5.0)
    parser.add_argument("--signal-layers", default="M1-M7")
    parser.add_argument("--power-layers", default="M8 M9")
    parser.add_argument("--clk-chains", type=int, default=7)
    parser.add_argument("--pclk-chains", type=int, default=1)
    parser.add_argument("--unscanned", default=r"(^|\.)u_(core|apb)_reset\.|(^|\.)(u_|g_)?\w*sync\w*\.")
    parser.add_argument("--max-scan-enable-loads", type=int, default=32)
    parser.add_argument("--flow-settings", nargs="*", default=[],
                        help="the flow's own settings as NAME=VALUE, held to the targets above")
    return parser.parse_args()


ARGS = parse_arguments()
FAILURES = []


def report(name, passed, text):
    print(f"{'pass' if passed else 'FAIL'} {name}: {text}", flush=True)
    if not passed:
        FAILURES.append(name)


# Flow settings against the targets
settings = dict(item.split("=", 1) for item in ARGS.flow_settings)
EXPECTED_SETTINGS = {
    "UTILIZATION": ARGS.utilization / 100.0,
    "KEEPOUT": ARGS.keepout,
    "KEEPOUT_HALO": ARGS.keepout_halo,
    "KEEPOUT_X": ARGS.keepout_x,
}
for name, wanted in EXPECTED_SETTINGS.items():
    if name in settings:
        report(f"settings/{name}", abs(float(settings[name]) - wanted) < 1e-6, f"flow sets {settings[name]}, target {wanted}")
if "DIE_WIDTH" in settings and "DIE_HEIGHT" in settings:
    width, height = float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"])
    report("settings/outline", ARGS.aspect[0] <= width / height <= ARGS.aspect[1] and width * height <= ARGS.max_die_area,
           f"flow sets the die to {width} x {height} um, aspect {width / height:.3f}, {width * height:.0f} um2 "
           f"(target aspect {ARGS.aspect[0]} to {ARGS.aspect[1]}, at most {ARGS.max_die_area:.0f} um2)")
if "SIGNAL_LAYERS" in settings:
    top_layer = int(settings["SIGNAL_LAYERS"].split("-")[-1].lstrip("M"))
    target_top = int(ARGS.signal_layers.split("-")[-1].lstrip("M"))
    report("settings/SIGNAL_LAYERS", top_layer <= target_top, f"flow routes signals on {settings['SIGNAL_LAYERS']}, target {ARGS.signal_layers}")

# Read the layout
print(f"targets: reading {ARGS.def_file}", flush=True)
database = odb.dbDatabase.create()
for lef in ARGS.lef:
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), ARGS.def_file)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_width = die.dx() / unit
die_height = die.dy() / unit


def microns(box):
    return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def overlap(first, second):
    return area(clip(first, second))


# Outline: a rectangle, twice as wide as high, as the flow sets it
aspect = die_width / die_height
as_set = "DIE_WIDTH" not in settings or (abs(die_width - float(settings["DIE_WIDTH"])) < 1e-3
                                        and abs(die_height - float(settings["DIE_HEIGHT"])) < 1e-3)
report("outline", ARGS.aspect[0] <= aspect <= ARGS.aspect[1] and die_width * die_height <= ARGS.max_die_area and as_set,
       f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}, {die_width * die_height:.0f} um2 (target aspect "
       f"{ARGS.aspect[0]} to {ARGS.aspect[1]}, at most {ARGS.max_die_area:.0f} um2{'' if as_set else ', not the flow setting'})")

# Utilization by the plan's definition
core_box = microns(core)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_boxes = [microns(inst.getBBox()) for inst in macros]
halo_boxes = [clip((box[0] - ARGS.macro_halo, box[1] - ARGS.macro_halo, box[2] + ARGS.macro_halo, box[3] + ARGS.macro_halo),
                   core_box) for box in macro_boxes]
expected_center = (ARGS.keepout_x * die_width, 0.5 * die_height)
half = ARGS.keepout / 2 + ARGS.keepout_halo
keepout_halo_box = (expected_center[0] - half, expected_center[1] - half, expected_center[0] + half, expected_center[1] + half)
cell_area = 0.0
fill_pattern = re.compile(r"^(FILLER|DECAP)", re.I)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or fill_pattern.match(master.getName()):
        continue
    cell_area += master.getWidth() * master.getHeight() / unit / unit
free_area = area(core_box) - sum(area(box) for box in halo_boxes) - area(keepout_halo_box)
utilization = 100.0 * cell_area / free_area
report("utilization", abs(utilization - ARGS.utilization) <= ARGS.utilization_band,
       f"{utilization:.1f}% of {free_area:.0f} um2 (cells and taps {cell_area:.0f} um2; target {ARGS.utilization}% within "
       f"{ARGS.utilization_band} points)")

# Keep-out: placement and every layer blocked at the stated place
blocked_layers = set()
placement_blocked = False
for blockage in block.getBlockages():
    box = microns(blockage.getBBox())
    if overlap(box, keepout_halo_box) >= 0.99 * area(keepout_halo_box):
        placement_blocked = True
for obstruction in block.getObstructions():
    box = microns(obstruction.getBBox())
    if overlap(box, keepout_halo_box) >= 0.99 * area(keepout_halo_box):
        blocked_layers.add(obstruction.getBBox().getTechLayer().getName())
routing_layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
missing_layers = [name for name in routing_layers if name not in blocked_layers and re.fullmatch(r"M\d", name)]
report("keepout/placement", placement_blocked,
       f"placement blockage over ({keepout_halo_box[0]:.2f}, {keepout_halo_box[1]:.2f}) to "
       f"({keepout_halo_box[2]:.2f}, {keepout_halo_box[3]:.2f}) um")
report("keepout/layers", not missing_layers,
       "routing blockage on every metal layer" if not missing_layers else f"no routing blockage on {' '.join(missing_layers)}")
intruders = [inst.getName() for inst in block.getInsts() if overlap(microns(inst.getBBox()), keepout_halo_box) > 1e-6]
report("keepout/cells", not intruders, f"{len(intruders)} instances in the keep-out or its halo {intruders[:3]}")
hole = (expected_center[0] - ARGS.keepout / 2, expected_center[1] - ARGS.keepout / 2,
        expected_center[0] + ARGS.keepout / 2, expected_center[1] + ARGS.keepout / 2)
wires_in_hole = []
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            if overlap(microns(shape), hole) > 1e-6:
                wires_in_hole.append(net.getName())
report("keepout/wires", not wires_in_hole, f"{len(wires_in_hole)} supply shapes in the 15 x 15 um hole")

# Pins by side
SIDES = [
    (r"^(lookup[01]_|rob_|clk$|rst_n$)", "north"),
    (r"^l2_", "south"),
    (r"^(l2tlb_|inv_)", "east"),
    (r"^(psel|penable|pwrite|paddr|pwdata|pstrb|pprot|prdata|pready|pslverr|pclk|presetn|scan_)", "west"),
]
EDGE_TOLERANCE = 1.0


def side_of(box):
    sides = []
    if box[3] >= die_height - EDGE_TOLERANCE:
        sides.append("north")
    if box[1] <= EDGE_TOLERANCE:
        sides.append("south")
    if box[2] >= die_width - EDGE_TOLERANCE:
        sides.append("east")
    if box[0] <= EDGE_TOLERANCE:
        sides.append("west")
    return sides


wrong_side = []
unplaced_pins = []
pin_count = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pin_count += 1
    expected = next((side for pattern, side in SIDES if re.search(pattern, name)), None)
    boxes = [microns(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        unplaced_pins.append(name)
        continue
    if expected is None or any(expected not in side_of(box) for box in boxes):
        wrong_side.append(f"{name} ({'/'.join(side_of(boxes[0])) or 'inside'}, expected {expected})")
report("pins/placed", not unplaced_pins, f"{pin_count - len(unplaced_pins)} of {pin_count} signal pins have shapes")
report("pins/sides", not wrong_side, f"{len(wrong_side)} pins on a wrong side {wrong_side[:4]}")

# Macros: on the grid, inside the core, pins facing a channel
grid = database.getTech().getManufacturingGrid()
off_grid = []
outside = []
blocked_pins = []
channel_widths = []
for inst, box in zip(macros, macro_boxes):
    x, y = inst.getLocation()
    if x % grid or y % grid:
        off_grid.append(inst.getName())
    if box[0] < core_box[0] - 1e-6 or box[1] < core_box[1] - 1e-6 or box[2] > core_box[2] + 1e-6 or box[3] > core_box[3] + 1e-6:
        outside.append(inst.getName())
    pin_boxes = [microns(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    if not pin_boxes:
        continue
    pin_x = sum((pin[0] + pin[2]) / 2 for pin in pin_boxes) / len(pin_boxes)
    facing = "west" if pin_x - box[0] < box[2] - pin_x else "east"
    edge = box[0] if facing == "west" else box[2]
    limit = core_box[0] if facing == "west" else core_box[2]
    gap = abs(edge - limit)
    for other in macro_boxes:
        if other is box or other[3] <= box[1] or other[1] >= box[3]:
            continue
        if facing == "west" and other[2] <= edge + 1e-6:
            gap = min(gap, edge - other[2])
        if facing == "east" and other[0] >= edge - 1e-6:
            gap = min(gap, other[0] - edge)
    channel_widths.append(gap)
    if gap < ARGS.min_channel:
        blocked_pins.append(f"{inst.getName()} faces {facing} with {gap:.1f} um")
report("macros/count", len(macros) == 18, f"{len(macros)} macros placed (18 expected)")
report("macros/grid", not off_grid, f"{len(off_grid)} macros off the {grid / unit} um grid")
report("macros/inside", not outside, f"{len(outside)} macros outside the core")
report("macros/orientation", not blocked_pins,
       f"pin edges face channels of {min(channel_widths, default=0):.1f} um or more" if not blocked_pins else
       f"{len(blocked_pins)} macros face a wall {blocked_pins[:3]}")

# Layers: supply straps on the top two layers, signals below them
power_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    power_layers.add(shape.getTechLayer().getName())
wanted_power = set(ARGS.power_layers.split())
report("layers/power", wanted_power <= power_layers, f"supply straps on {' '.join(sorted(power_layers))}")
lowest, highest = ARGS.signal_layers.split("-")
allowed = routing_layers[routing_layers.index(lowest):routing_layers.index(highest) + 1]
high_signal = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in allowed:
            high_signal.add(net.getName())
            break
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() not in allowed and bterm.getSigType() not in ("POWER", "GROUND"):
                high_signal.add(bterm.getName())
report("layers/signal", not high_signal, f"{len(high_signal)} signal nets or pins outside {ARGS.signal_layers} {sorted(high_signal)[:3]}")

# Scan chains: traced from each scan input through the scan flops
flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith("ICG")]
scan_flops = {inst.getName(): inst for inst in flops if inst.findITerm("SI") is not None}
unscanned = re.compile(ARGS.unscanned)
plain = [inst.getName() for inst in flops if inst.getName() not in scan_flops and not unscanned.search(inst.getName())]
report("scan/replaced", not plain, f"{len(scan_flops)} scan flops; {len(plain)} other flops outside the synchronizers {plain[:3]}")


def next_loads(net):
    loads = []
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            loads.append(iterm)
    return loads


def through_buffers(net, depth=0):
    found = []
    for iterm in next_loads(net):
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(("flop", iterm.getInst()))
        elif re.match(r"^(BUF|HB|INV|CKINV)", master) and depth < 8:
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found.extend(through_buffers(output.getNet(), depth + 1))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm))
    return found


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source is not None else None
    return None


chains = {}
chained = set()
chain_faults = []
for bterm in block.getBTerms():
    match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
    if not match:
        continue
    index = int(match[1])
    members = []
    net = bterm.getNet()
    ended = None
    for _ in range(len(scan_flops) + 1):
        if net is None:
            break
        step = through_buffers(net)
        flops_next = [inst for kind, inst in step if kind == "flop"]
        ports_next = [term.getName() for kind, term in step if kind == "port" and term.getName().startswith("scan_out")]
        if ports_next:
            ended = ports_next[0]
            break
        if len(flops_next) != 1:
            chain_faults.append(f"chain {index} splits or stops after {len(members)} flops")
            break
        flop = flops_next[0]
        if flop.getName() in chained:
            chain_faults.append(f"chain {index} reaches {flop.getName()} twice")
            break
        chained.add(flop.getName())
        members.append(flop)
        net = flop.findITerm("QN").getNet()
    if ended != f"scan_out[{index}]":
        chain_faults.append(f"chain {index} ends at {ended}")
    chains[index] = members
report("scan/chains", len(chains) == ARGS.clk_chains + ARGS.pclk_chains and not chain_faults,
       f"{len(chains)} chains of {', '.join(str(len(members)) for _, members in sorted(chains.items()))} flops {chain_faults[:3]}")
missing = [name for name in scan_flops if name not in chained]
report("scan/complete", not missing, f"{len(chained)} of {len(scan_flops)} scan flops on a chain {missing[:3]}")
mixed = []
for index, members in sorted(chains.items()):
    wanted = "pclk" if index >= ARGS.clk_chains else "clk"
    roots = {clock_root(inst) for inst in members}
    if roots != {wanted} and members:
        mixed.append(f"chain {index}: {sorted(str(root) for root in roots)}")
report("scan/domains", not mixed, "chains 0 to 6 in clk and chain 7 in pclk" if not mixed else f"{mixed[:3]}")
enable = block.findBTerm("scan_en")
enable_loads = len(next_loads(enable.getNet())) if enable is not None and enable.getNet() is not None else -1
report("scan/enable_tree", 0 < enable_loads <= ARGS.max_scan_enable_loads, f"scan_en port drives {enable_loads} loads")

# Verdict
print(f"targets: {'FAIL ' + ' '.join(FAILURES) if FAILURES else 'PASS'}", flush=True)
sys.exit(1 if FAILURES else 0)
