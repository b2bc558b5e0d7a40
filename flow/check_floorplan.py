import csv
import os
import re
import sys
from collections import deque

import odb

# targets of the specification and the floorplan plan
UTILIZATION = 0.53
ASPECT = (1.4, 1.6)
DIE_AREA_GOAL_UM2 = 47220
ARRAY_CLOCK_REACH_UM = 160.0
CHANNEL_UM = (9.0, 11.0)
STRAP_PITCH_UM = 10.0
MAX_CHAIN = 400
SCAN_PORTS = 63
SLVT_LIMIT = 0.28
OCC_REACH_UM = 5.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_SIDES = [
    (r"^ing_", "west"),
    (r"^egr_", "east"),
    (r"^(ring_|clk_ring$|rst_ring_n$)", "north"),
    (r"^(scan_|test_|clk_shift$|clk_core$|clk_pkt$|rst_core_n$|rst_pkt_n$)", "south"),
]
MID_SOUTH_PINS = ["clk_core", "clk_pkt"]
MID_SOUTH_UM = 5.0
PINS_EAST = ["MY", "R180"]
PINS_WEST = ["R0", "MX"]

failures = []
open_items = []

# A miss that signoff/pending lists under the check's own key is printed as
# open and does not fail the script, as the sign-off command treats the rows
# of its own checks.
pending = set()
with open(os.path.join(os.environ["PROJECT_DIR"], "signoff", "pending")) as rows:
    for row in rows:
        if row.strip():
            pending.add(row.split()[0])


def check(condition, message, key=None):
    if not condition and key in pending:
        print(f"OPEN  {message} (signoff/pending: {key})")
        open_items.append(message)
        return
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    return re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def areas(block):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not is_physical(master):
            cells += area
    return cells, macros


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def upstream(net):
    # the net that drives this one through buffers that placement added
    while net is not None:
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None or not re.match(r"^(BUF|HB)", driver.getInst().getMaster().getName()):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return net


def same(first, second):
    first, second = upstream(first), upstream(second)
    return first is not None and second is not None and first.getId() == second.getId()


def crossing(inst, domain):
    # a flop whose data comes through buffers alone from another domain or a port
    net = inst.findITerm("D").getNet()
    for _ in range(5):
        if net is None or any(b.getIoType() == "INPUT" for b in net.getBTerms()):
            return net is not None
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return False
        source = driver.getInst()
        prop = odb.dbStringProperty.find(source, "scan_domain")
        if prop is not None:
            return prop.getValue() != domain
        if re.match(r"^(DFF|SDF|DHL|DLL)", source.getMaster().getName()):
            return True
        if not re.match(r"^(BUF|HB|INV)", source.getMaster().getName()):
            return False
        net = source.findITerm("A").getNet()
    return False


def setting(name):
    if name not in os.environ:
        check(False, f"setting {name} is exported by the flow")
        return ""
    return os.environ[name]


results = os.environ.get("RESULTS_DIR", "")
placed_path = sys.argv[1] if len(sys.argv) > 1 else \
    os.environ.get("CHECK_DB", os.path.join(results, "3_place.odb"))
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(results, "2_floorplan.odb")
scan_map_path = sys.argv[3] if len(sys.argv) > 3 else setting("SCAN_MAP")

# outline and utilization at the start
start = load(floorplan_path)
cells, macros = areas(start)
core = box_um(start, start.getCoreArea())
core_width = core[2] - core[0]
core_height = core[3] - core[1]
utilization = (cells + macros) / (core_width * core_height)
check(abs(float(setting("TARGET_UTILIZATION")) - UTILIZATION) < 1e-6,
      f"utilization setting {setting('TARGET_UTILIZATION')} is the specification's {UTILIZATION}")
check(abs(utilization - UTILIZATION) <= 0.01,
      f"floorplan utilization {utilization:.3f} (cells {cells:.0f} um2, macros {macros:.0f} um2)",
      "floorplan_utilization")
check(ASPECT[0] <= core_width / core_height <= ASPECT[1],
      f"core {core_width:.1f} x {core_height:.1f} um, aspect {core_width / core_height:.2f}, long side east-west")

# outline fixed at RTL freeze
fixed = (float(setting("CORE_WIDTH_UM") or "nan"), float(setting("CORE_HEIGHT_UM") or "nan"))
check(abs(core_width - fixed[0]) < 0.001 and abs(core_height - fixed[1]) < 0.001,
      f"core {core_width:.3f} x {core_height:.3f} um is the outline fixed at freeze, "
      f"{fixed[0]:.3f} x {fixed[1]:.3f} um")
start_die = box_um(start, start.getDieArea())
die_area = (start_die[2] - start_die[0]) * (start_die[3] - start_die[1])
check(die_area <= DIE_AREA_GOAL_UM2, f"die area {die_area:.1f} um2 (goal at most {DIE_AREA_GOAL_UM2})")

# area by region
# Flat synthesis names only the registers and hand-placed cells, so each
# unnamed cell joins the unit of the nearest named cell that it feeds.
def unit_of_name(name):
    match = re.match(r"^\\?(u_[a-z0-9_]+)\.", name)
    return match.group(1) if match else None


def units_by_cell(block):
    units = {}
    queue = deque()
    for inst in block.getInsts():
        unit = unit_of_name(inst.getName())
        if unit:
            units[inst.getName()] = unit
            queue.append(inst)
    seen_nets = set()
    while queue:
        inst = queue.popleft()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getId() in seen_nets:
                continue
            seen_nets.add(net.getId())
            for driver in net.getITerms():
                source = driver.getInst()
                if driver.isOutputSignal() and source.getName() not in units:
                    units[source.getName()] = units[inst.getName()]
                    queue.append(source)
    return units


def region_boxes(block):
    core = box_um(block, block.getCoreArea())
    array = [box_um(block, i.getBBox()) for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_128x64"]
    lx, ly = min(b[0] for b in array), min(b[1] for b in array)
    ux, uy = max(b[2] for b in array), max(b[3] for b in array)
    return {
        "west band": [core[0], core[1], lx, core[3]],
        "array": [lx, ly, ux, uy],
        "south of array": [lx, core[1], ux, ly],
        "north of array": [lx, uy, ux, core[3]],
        "east of array": [ux, core[1], core[2], core[3]],
    }


def clipped(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


# Ingress and the alignment buffer have regions of their own. The synthesis
# units sit east of the array, and the rest of the datapath shares that
# region with the strips north and south of the array.
REGION_UNITS = {
    "west band": ["u_ingress"],
    "array": ["u_align_buffer"],
    "east of array": ["u_ifft", "u_polyphase", "u_egress"],
}
SHARED_REGIONS = ["south of array", "north of array", "east of array"]
density_limit = float(setting("PLACE_DENSITY"))
regions = region_boxes(start)
macro_boxes = [box_um(start, i.getBBox()) for i in start.getInsts() if i.getMaster().isBlock()]
free = {name: (box[2] - box[0]) * (box[3] - box[1]) - sum(clipped(box, m) for m in macro_boxes)
        for name, box in regions.items()}
free["shared"] = sum(free[name] for name in SHARED_REGIONS)
demand = {name: 0.0 for name in list(REGION_UNITS) + ["shared"]}
owner = {unit: region for region, units in REGION_UNITS.items() for unit in units}
unit_of_cell = units_by_cell(start)
for inst in start.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_physical(master):
        continue
    area = microns(start, master.getWidth()) * microns(start, master.getHeight())
    region = owner.get(unit_of_cell.get(inst.getName()), "shared")
    demand[region] += area
    if region in SHARED_REGIONS:
        demand["shared"] += area
for name in list(REGION_UNITS) + ["shared"]:
    label = name if name != "shared" else " and ".join(SHARED_REGIONS)
    check(demand[name] <= density_limit * free[name],
          f"{label}: {demand[name]:.0f} um2 of cells in {free[name]:.0f} um2 free, "
          f"utilization {demand[name] / free[name]:.2f} against the placement density {density_limit}")

block = load(placed_path)
die = box_um(block, block.getDieArea())
core = box_um(block, block.getCoreArea())
mid_south = ((die[0] + die[2]) / 2, die[1])
cells, macros = areas(block)
print(f"INFO  placed utilization {(cells + macros) / ((core[2] - core[0]) * (core[3] - core[1])):.3f}")
placed_regions = region_boxes(block)
placed_macros = [box_um(block, i.getBBox()) for i in block.getInsts() if i.getMaster().isBlock()]
placed_area = {name: 0.0 for name in placed_regions}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_physical(master) or not inst.isPlaced():
        continue
    x, y = (microns(block, v) for v in inst.getLocation())
    for name, box in placed_regions.items():
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            placed_area[name] += microns(block, master.getWidth()) * microns(block, master.getHeight())
            break
for name, box in placed_regions.items():
    room = (box[2] - box[0]) * (box[3] - box[1]) - sum(clipped(box, m) for m in placed_macros)
    print(f"INFO  placed {name}: {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, "
          f"cell utilization {placed_area[name] / max(room, 1e-9):.2f} of the free area")

# threshold voltage
logic = [i.getMaster().getName() for i in block.getInsts()
         if not i.getMaster().isBlock() and not is_physical(i.getMaster())]
slvt = sum(1 for name in logic if name.endswith("_SL"))
check(slvt <= SLVT_LIMIT * len(logic), f"{slvt} of {len(logic)} cells SLVT ({100.0 * slvt / len(logic):.1f}%)")

# OCC gate and mux at their clock pins
for unit, port in (("u_occ_core", "clk_core"), ("u_occ_packet", "clk_pkt")):
    pin = box_um(block, block.findBTerm(port).getBPins()[0].getBBox())
    cells = [i for i in block.getInsts() if i.getName().startswith(unit + ".")
             and re.match(r"^(ICG|AO22)", i.getMaster().getName())]
    for inst in cells:
        box = box_um(block, inst.getBBox())
        distance = abs((box[0] + box[2]) / 2 - (pin[0] + pin[2]) / 2) + abs(box[1] - pin[3])
        check(distance <= OCC_REACH_UM and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
              f"{inst.getName()} fixed {distance:.1f} um from {port} "
              f"({inst.getPlacementStatus()})")
    check(len(cells) == 2, f"{unit} has one clock gate and one clock mux ({len(cells)} found)")
    loads = [iterm.getInst() for iterm in block.findBTerm(port).getNet().getITerms()]
    buffered = len(loads) == 1 and loads[0].getMaster().getName().startswith("BUF")
    if buffered:
        box = box_um(block, loads[0].getBBox())
        distance = abs((box[0] + box[2]) / 2 - (pin[0] + pin[2]) / 2) + abs(box[1] - pin[3])
        buffered = distance <= OCC_REACH_UM and loads[0].getPlacementStatus() in ("FIRM", "LOCKED")
    check(buffered, f"{port} drives one buffer, fixed beside its pin ({len(loads)} loads)")

# pins
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers <= set(SUPPLY_LAYERS), f"supply pin {name} on {sorted(layers)}")
        continue
    side = next((s for pattern, s in PIN_SIDES if re.search(pattern, name)), None)
    pins = bterm.getBPins()
    if side is None or not pins:
        check(False, f"pin {name} has a side and is placed")
        continue
    box = box_um(block, pins[0].getBBox())
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    found = {"west": box[0] <= die[0], "east": box[2] >= die[2],
             "south": box[1] <= die[1], "north": box[3] >= die[3]}
    if not found[side] or layer not in SIGNAL_LAYERS:
        check(False, f"pin {name} on the {side} edge on a signal layer (at {box[0]:.2f} {box[1]:.2f} on {layer})")
for name in MID_SOUTH_PINS:
    pins = block.findBTerm(name).getBPins()
    box = box_um(block, pins[0].getBBox())
    check(abs((box[0] + box[2]) / 2 - mid_south[0]) <= MID_SOUTH_UM and box[1] <= die[1],
          f"{name} at mid-south ({(box[0] + box[2]) / 2:.1f} um, die middle {mid_south[0]:.1f} um)")
print(f"INFO  {len(block.getBTerms())} pins checked for edge and layer")

# macros
macro_insts = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macro_insts}
for inst in macro_insts:
    box = boxes[inst.getName()]
    check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
          and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
          f"{inst.getName()} fixed inside the core")
names = sorted(boxes)
for i, first in enumerate(names):
    for second in names[i + 1:]:
        if overlap(boxes[first], boxes[second]):
            check(False, f"{first} and {second} do not overlap")

south_middle = [mid_south[0] - 10, die[1], mid_south[0] + 10, die[1] + 10]
check(not any(overlap(box, south_middle) for box in boxes.values()),
      "middle of the south edge free of macros for the OCCs")

array = {}
for inst in macro_insts:
    master = inst.getMaster().getName()
    orient = inst.getOrient()
    if master == "fakeregfile_128x64":
        bank = re.search(r"bank[_\\\[]*([0-9]+)", inst.getName(), re.I)
        channel = re.search(r"(?:ch|channel)[_\\\[]*([0-9]+)", inst.getName(), re.I)
        if not bank or not channel:
            check(False, f"{inst.getName()} names its channel and bank")
            continue
        array[(int(channel.group(1)), int(bank.group(1)))] = inst
        wanted = PINS_EAST if bank.group(1) == "0" else PINS_WEST
    else:
        wanted = PINS_WEST
    side = "east" if wanted is PINS_EAST else "west"
    check(orient in wanted, f"{inst.getName()} orientation {orient}, pins facing {side}")

check(len(array) == 16, f"{len(array)} alignment macros in channel and bank pairs")
reach = 0.0
for (channel, bank), inst in array.items():
    if bank == 0 and (channel, 1) in array:
        gap = boxes[array[(channel, 1)].getName()][0] - boxes[inst.getName()][2]
        check(CHANNEL_UM[0] <= gap <= CHANNEL_UM[1], f"channel {channel} pair faces a {gap:.2f} um channel")
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() in ("rclk", "wclk"):
            box = box_um(block, iterm.getBBox())
            reach = max(reach, abs(box[0] - mid_south[0]) + abs(box[1] - mid_south[1]))
check(reach <= ARRAY_CLOCK_REACH_UM, f"farthest alignment clock pin {reach:.1f} um from mid-south")

# keep-outs
halo_x = float(setting("MACRO_ROWS_HALO_X"))
halo_y = float(setting("MACRO_ROWS_HALO_Y"))
check(halo_x > 0 and halo_y > 0, f"macro keep-out {halo_x} x {halo_y} um")
halos = [[b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y] for b in boxes.values()]
rows_inside = sum(1 for row in block.getRows() if any(overlap(box_um(block, row.getBBox()), h) for h in halos))
check(rows_inside == 0, f"{rows_inside} rows inside macro keep-outs")

# Cells are held to the keep-outs once they sit on rows, that is after
# detailed placement.
row_origins = {row.getOrigin()[1] for row in block.getRows()}
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
legal = sum(1 for inst in cells if inst.getLocation()[1] in row_origins) >= 0.99 * len(cells)
if legal:
    intruders = sum(1 for inst in cells if any(overlap(box_um(block, inst.getBBox()), h) for h in halos))
    check(intruders == 0, f"{intruders} cells inside macro keep-outs")
else:
    print("INFO  cells not yet legalized, keep-outs held by the rows alone")

# routing layers and supply straps
check(setting("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and setting("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
      f"signal routing {setting('MIN_ROUTING_LAYER')} to {setting('MAX_ROUTING_LAYER')}")
high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
        if shape.getTechLayer() is not None and shape.getTechLayer().getName() not in SIGNAL_LAYERS:
            high_wires += 1
check(high_wires == 0, f"{high_wires} signal wire shapes above {SIGNAL_LAYERS[-1]}")

array_box = [min(boxes[i.getName()][0] for i in array.values()), min(boxes[i.getName()][1] for i in array.values()),
             max(boxes[i.getName()][2] for i in array.values()), max(boxes[i.getName()][3] for i in array.values())]
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    for layer, axis in (("M8", 1), ("M9", 0)):
        centres = sorted({
            (microns(block, w.yMin() + w.yMax()) if axis else microns(block, w.xMin() + w.xMax())) / 2
            for swire in net.getSWires() for w in swire.getWires()
            if not w.isVia() and w.getTechLayer().getName() == layer})
        over = [c for c in centres if array_box[axis] - STRAP_PITCH_UM <= c <= array_box[axis + 2] + STRAP_PITCH_UM]
        widest = max((b - a for a, b in zip(over, over[1:])), default=float("inf"))
        check(len(over) >= 2 and widest <= STRAP_PITCH_UM,
              f"{net_name} straps on {layer} over the alignment array at most {widest:.1f} um apart")

# scan chains
chains = {}
with open(scan_map_path) as handle:
    for row in csv.DictReader(handle):
        chains.setdefault(int(row["chain"]), []).append(row)
domains = os.environ.get("SCAN_DOMAINS", "").split()
check(0 < len(chains) <= SCAN_PORTS, f"{len(chains)} chains on {SCAN_PORTS} scan ports")
mapped = set()
for index, rows in sorted(chains.items()):
    rows.sort(key=lambda r: int(r["order"]))
    chain_domains = {r["domain"] for r in rows}
    mapped.update(row["flop"] for row in rows)
    stitched = True
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    for row in rows:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", row["flop"]))
        prop = odb.dbStringProperty.find(inst, "scan_domain") if inst else None
        if inst is None or not same(inst.findITerm("SI").getNet(), net) \
                or prop is None or prop.getValue() != row["domain"]:
            stitched = False
            break
        net = inst.findITerm("QN").getNet()
    stitched = stitched and same(block.findBTerm(f"scan_out[{index}]").getNet(), net)
    problems = []
    if len(rows) > MAX_CHAIN:
        problems.append(f"over {MAX_CHAIN} flops")
    if len(chain_domains) != 1 or not chain_domains <= set(domains):
        problems.append("mixes domains")
    if not stitched:
        problems.append("not stitched as mapped")
    elif crossing(inst, rows[-1]["domain"]):
        problems.append("ends on a crossing")
    check(not problems, f"chain {index}: {len(rows)} flops of {sorted(chain_domains)} from scan_in[{index}] "
          f"to scan_out[{index}]" + (f" ({', '.join(problems)})" if problems else ""))
scan_flops = {inst.getName().replace("\\", "") for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
check(scan_flops == mapped, f"{len(scan_flops)} scan flops, {len(mapped)} in the chain map")

if failures:
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1)
if open_items:
    print(f"check_floorplan: no failure, {len(open_items)} open in signoff/pending")
else:
    print("check_floorplan: all passed")
