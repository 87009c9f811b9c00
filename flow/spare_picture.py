import argparse
import collections
import csv
import os
import re

import odb
import pya

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--run")
parser.add_argument("--commit")
parser.add_argument("--picture", help="picture to draw; without it the database is only checked")
parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x33, help="expected revision byte")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    raise SystemExit(f"{arguments.database}: no such database")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
if database.getChip() is None:
    raise SystemExit(f"{arguments.database}: no design")
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

APB_FLOP = "sg13g2_sdfrbpq_1:apb_pclk"
DIODE = "sg13g2_antennanp"
with open(arguments.plan) as handle:
    table = list(csv.DictReader(line for line in handle if not line.startswith("#")))
plan = {row["cell"]: int(row["region"]) for row in table if ":" not in row["cell"]}
queue_plan = {row["cell"]: int(row["queue_region"]) for row in table if ":" not in row["cell"]}
cluster_diodes = sum(int(row["extra"]) for row in table if row["cell"] == DIODE + ":cluster")
apb_flops = sum(int(row["total"]) for row in table if row["cell"] == APB_FLOP)


def microns(box):
    return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)


area = block.getDieArea()
die = microns(area)
core = microns(block.getCoreArea())
problems = []

# spares by region and kind
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
cells = {}
ties = {}
macros = []
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append((inst.getName().split(".")[-2].removeprefix("u_"), microns(inst.getBBox())))
        continue
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    cell_area += master.getWidth() * master.getHeight() / unit / unit
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    match = re.match(r"spare_r(\d)c\d+_(tie)?\d+$", name)
    if match is None:
        problems.append(f"{name}: not a spare name")
        continue
    (ties if match.group(2) else cells)[name] = (int(match.group(1)), inst)



def clock_root(net):
    """The port that a clock pin hangs from through buffers and inverters, or what stops it.
    The walk ends only at a port, another cell or a net seen before: release 2.0's clock paths
    to the spare flip-flops run through 33 to 35 buffers (root wire buffers, tree levels and the
    balancing chains behind the gates), so a fixed depth of 32 had read them as loops."""
    seen = set()
    while True:
        if net is None:
            return "no net"
        if net.getName() in seen:
            return "loop"
        seen.add(net.getName())
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        master = drivers[0].getInst().getMaster().getName()
        if not re.match(r"sg13g2_(buf|inv)_", master):
            return master
        net = drivers[0].getInst().findITerm("A").getNet()



# A spare flip-flop's clock is the port that its CLK pin hangs from: the port's own net at
# placement, a leaf of the tree in the final database.
def clock_of(inst):
    clock = inst.findITerm("CLK") if inst.getMaster().isSequential() else None
    if clock is not None and clock_root(clock.getNet()) == "apb_pclk":
        return ":apb_pclk"
    return ""


# the queue's region, by its registers
queue_regions = collections.Counter(
    min(3, 1 + int(3 * (inst.getLocation()[0] / unit - core[0]) / (core[2] - core[0])))
    for inst in block.getInsts() if inst.getName().startswith("u_out.") and inst.getMaster().isSequential())
if not queue_regions:
    problems.append("no register of u_out")
queue_region = queue_regions.most_common(1)[0][0] if queue_regions else 0

counts = collections.Counter((region, inst.getMaster().getName() + clock_of(inst)) for region, inst in cells.values())
diodes = collections.Counter(name.split("_")[1] for name, (_, inst) in cells.items() if inst.getMaster().getName() == DIODE)
for cluster in sorted({name.split("_")[1] for name in cells}):
    if diodes[cluster] != cluster_diodes:
        problems.append(f"cluster {cluster}: {diodes[cluster]} diodes, planned {cluster_diodes}")
found_apb = sum(count for (region, cell), count in counts.items() if cell == APB_FLOP)
if found_apb != apb_flops:
    problems.append(f"{found_apb} spare flip-flops on apb_pclk, planned {apb_flops}")
regions = sorted({region for region, _ in cells.values()} | {1, 2, 3})
for region in regions:
    expected = queue_plan if region == queue_region else plan
    for cell in sorted(set(expected) | {cell for other, cell in counts if other == region}):
        if cell not in (APB_FLOP, DIODE) and counts[region, cell] != expected.get(cell, 0):
            problems.append(f"region {region}: {counts[region, cell]} {cell}, planned {expected.get(cell, 0)}")

# legal places
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getSpacing(), row.getOrient()))
occupied = collections.defaultdict(list)
for inst in block.getInsts():
    if not inst.getMaster().isBlock() and inst.isPlaced():
        box = inst.getBBox()
        occupied[box.yMin()].append((box.xMin(), box.xMax(), inst.getName()))
for level in occupied.values():
    level.sort()
spare_names = set(cells) | set(ties)
for level in occupied.values():
    for (low, high, name), (next_low, _, next_name) in zip(level, level[1:]):
        if next_low < high and (name in spare_names or next_name in spare_names):
            problems.append(f"{name} overlaps {next_name}")
for name, (_, inst) in list(cells.items()) + list(ties.items()):
    box = inst.getBBox()
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
        problems.append(f"{name} is {inst.getPlacementStatus()}")
        continue
    legal = any(low <= box.xMin() and box.xMax() <= high and (box.xMin() - low) % site == 0
                and inst.getOrient() in {"R0": ("R0", "MY"), "MX": ("MX", "R180")}[orient]
                for low, high, site, orient in rows.get(box.yMin(), []))
    if not legal:
        problems.append(f"{name} at ({box.xMin() / unit:.2f}, {box.yMin() / unit:.2f}) {inst.getOrient()} is on no row site")
    for _, macro in macros:
        if box.xMin() / unit < macro[2] and macro[0] < box.xMax() / unit and box.yMin() / unit < macro[3] and macro[1] < box.yMax() / unit:
            problems.append(f"{name} overlaps a macro")


# connections
for name, (_, inst) in cells.items():
    flop = inst.getMaster().getName() == "sg13g2_sdfrbpq_1"
    if inst.isDoNotTouch() == flop:
        problems.append(f"{name} is {'' if flop else 'not '}dont_touch")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            if iterm.getNet() is None:
                problems.append(f"{name}/{iterm.getMTerm().getName()} is on no supply")
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and any(other.isInputSignal() for other in net.getITerms()):
                problems.append(f"{name}/{pin} drives a load")
        elif inst.getMaster().getName() == "sg13g2_antennanp":
            if net is not None:
                problems.append(f"{name}/{pin} is on net {net.getName()}")
        elif pin == "CLK" and flop:
            root = clock_root(net)
            if root not in ("clk", "apb_pclk"):
                problems.append(f"{name}/CLK hangs from {root}, not from the clk or apb_pclk port")
        else:
            expected = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
            drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()] if net else []
            if len(drivers) != 1 or drivers[0].getName() not in ties or drivers[0].getMaster().getName() != expected:
                problems.append(f"{name}/{pin} is not on a spare {expected}")
for name, (_, inst) in ties.items():
    net = inst.findITerm("L_HI" if inst.getMaster().getName() == "sg13g2_tiehi" else "L_LO").getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
    if not inst.isDoNotTouch() or net is None or not net.isDoNotTouch():
        problems.append(f"{name} or its net is not dont_touch")
    if not 1 <= len(loads) <= 8:
        problems.append(f"{name} drives {len(loads)} pins")
    if any(not load.getInst().getName().startswith("spare_") for load in loads):
        problems.append(f"{name} drives a pin that is not a spare's")

# revision pairs
pairs = collections.defaultdict(dict)
for inst in block.getInsts():
    match = re.match(r"u_apb\.u_id\.g_bit\\?\[(\d+)\\?\]\.", inst.getName())
    if match and inst.getMaster().getName() in TIES:
        pairs[int(match.group(1))][inst.getMaster().getName()] = inst
if sorted(pairs) != list(range(8)):
    problems.append(f"revision bits {sorted(pairs)} under u_apb.u_id, expected 0 to 7")
pair_boxes = []
revision = 0
for bit, pair in sorted(pairs.items()):
    if set(pair) != set(TIES):
        problems.append(f"revision bit {bit} has {sorted(pair)}")
        continue
    high, low = pair["sg13g2_tiehi"].getBBox(), pair["sg13g2_tielo"].getBBox()
    if high.yMin() != low.yMin() or high.xMax() != low.xMin():
        problems.append(f"revision bit {bit}: the tie cells are not abutted in one row")
    for inst in pair.values():
        if not inst.isDoNotTouch() or inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            problems.append(f"{inst.getName()} is not fixed and dont_touch")
    pair_boxes.append((min(high.xMin(), low.xMin()) / unit, high.yMin() / unit, max(high.xMax(), low.xMax()) / unit, high.yMax() / unit))

    # every load on one output, straight from the tie cell
    used = []
    for kind, pin in (("sg13g2_tiehi", "L_HI"), ("sg13g2_tielo", "L_LO")):
        net = pair[kind].findITerm(pin).getNet()
        if net is None:
            continue
        if not net.isDoNotTouch():
            problems.append(f"revision bit {bit}: net {net.getName()} is not dont_touch")
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads:
            used.append(kind)
        for load in loads:
            if re.match(r"sg13g2_(buf|inv|dly)", load.getInst().getMaster().getName()):
                problems.append(f"revision bit {bit}: {load.getInst().getName()} buffers the bit")
    if len(used) != 1:
        problems.append(f"revision bit {bit} drives loads from {len(used)} of its two cells")
    elif used[0] == "sg13g2_tiehi":
        revision |= 1 << bit
if len(pairs) == 8 and revision != arguments.revision:
    problems.append(f"revision pairs read 0x{revision:02X}, expected 0x{arguments.revision:02X}")
id_cells = sum(len(pair) for pair in pairs.values())
if id_cells != 16:
    problems.append(f"{id_cells} revision tie cells, expected 16")

spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for _, inst in list(cells.values()) + list(ties.values())) / unit / unit

if arguments.picture is not None:
    # drawing
    # text needs an application; offscreen, since no display is open
    application = pya.QGuiApplication(["spare_picture", "-platform", "offscreen"])
    scale = (arguments.width - 28) / (die[2] - die[0])
    top, bottom = 34, 96
    height = round(top + bottom + (die[3] - die[1]) * scale)
    image = pya.QImage(arguments.width, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor(255, 255, 255))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)


    def colour(value):
        return pya.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255)


    def point(x, y):
        return pya.QPointF(14 + (x - die[0]) * scale, top + (die[3] - y) * scale)


    def rectangle(box, fill=None, line=None, width=1.0, style=pya.Qt.SolidLine):
        pen = pya.QPen(pya.Qt.NoPen)
        if line is not None:
            pen = pya.QPen(pya.QBrush(line), width)
            pen.setStyle(style)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush) if fill is None else pya.QBrush(fill))
        painter.drawRect(pya.QRectF(point(box[0], box[3]), point(box[2], box[1])))


    def text(string, x, y, pixels=13, ink=0x222222, bold=False):
        typeface = pya.QFont("DejaVu Sans")
        typeface.setPixelSize(pixels)
        typeface.setBold(bold)
        painter.setFont(typeface)
        painter.setPen(pya.QPen(colour(ink)))
        painter.drawText(pya.QRectF(x, y - 100.0, 3000.0, 200.0), int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), string)


    for name, box in macros:
        rectangle(box, fill=colour(0xe9edf3), line=colour(0x2b2b2b), width=1.4)
        corner = point(box[0], (box[1] + box[3]) / 2)
        text(name, corner.x + 8, corner.y, 15, 0x555555, True)
    rectangle(core, line=colour(0x888888), style=pya.Qt.DashLine)
    for third in (1, 2):
        x = core[0] + third * (core[2] - core[0]) / 3
        painter.setPen(pya.QPen(pya.QBrush(colour(0xaaaaaa)), 1.0, pya.Qt.DashLine))
        painter.drawLine(pya.QLineF(point(x, core[1]), point(x, core[3])))
    for region in (1, 2, 3):
        corner = point(core[0] + (region - 0.5) * (core[2] - core[0]) / 3, die[3])
        text(f"region {region}", corner.x - 30, corner.y - 12, 13, 0x555555, True)
    rectangle(die, line=colour(0x000000), width=2.0)

    groups = [
        ("inverters", r"inv", 0x1f77b4, 2.2),
        ("nand", r"nand", 0x2ca02c, 2.2),
        ("nor", r"nor", 0xff7f0e, 2.2),
        ("and-or-invert", r"(a\d+oi?|o\d+ai?)_", 0x9467bd, 2.2),
        ("xor, xnor", r"xn?or", 0x8c564b, 2.2),
        ("and, or, mux", r"(and|or)\d|mux", 0x17becf, 2.2),
        ("buffers, delays", r"buf|dly", 0xbcbd22, 2.8),
        ("clock gates", r"slgcp", 0xe377c2, 4.0),
        ("diodes", r"antenna", 0x7f7f7f, 2.0),
        ("flip-flops", r"sdfr", 0xd62728, 5.0),
        ("ties", r"tie", 0xaaaaaa, 1.6),
    ]
    members = collections.defaultdict(list)
    for name, (_, inst) in list(ties.items()) + list(cells.items()):
        cell = inst.getMaster().getName().removeprefix("sg13g2_")
        group = next(label for label, pattern, _, _ in groups if re.match(pattern, cell))
        members[group].append(microns(inst.getBBox()))
    for label, _, ink, size in groups:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(colour(ink)))
        for box in members[label]:
            painter.drawEllipse(point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), size, size)
    clusters = collections.defaultdict(list)
    for name, (_, inst) in cells.items():
        clusters[name.split("_")[1].split("c")[1]].append(microns(inst.getBBox()))
    for number, boxes in clusters.items():
        corner = point(max(box[2] for box in boxes), max(box[3] for box in boxes))
        text(f"c{number}", corner.x + 3, corner.y, 11, 0x444444)
    for box in pair_boxes:
        rectangle(box, fill=colour(0x000000))
    if pair_boxes:
        low = point(min(box[0] for box in pair_boxes), max(box[3] for box in pair_boxes))
        text("revision tie pairs", low.x - 10, low.y - 12, 12, 0x000000, True)

    x = 14.0
    legend_y = height - 62
    for label, _, ink, size in groups:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(colour(ink)))
        painter.drawEllipse(pya.QPointF(x + 6, legend_y), 4.0, 4.0)
        string = f"{label} ({len(members[label])})"
        text(string, x + 16, legend_y, 13)
        x += 26 + 7.5 * len(string)
    text(f"{os.path.basename(arguments.database)} of run {arguments.run}, commit {arguments.commit}, drawn by flow/spare_picture.py:"
         f" {len(cells)} spare cells and {len(ties)} tie cells in {len({name.split('_')[1] for name in cells})} clusters,"
         f" {spare_area:,.0f} um² ({100 * spare_area / cell_area:.2f}% of the cell area)", 14, height - 36)
    text("every input tied, outputs open; the core is cut into three regions of one spare set each;"
         " SRAM macros in grey, named by their wrapper", 14, height - 18)
    painter.end()
    if not image.save(arguments.picture, "PNG"):
        raise SystemExit(f"cannot write {arguments.picture}")

    print(f"spare picture: {arguments.picture}")
kinds = sorted({cell for _, cell in counts})
print("cell".ljust(20) + "".join(f"region {region}".rjust(10) for region in regions) + "total".rjust(8))
for cell in kinds:
    print(cell.ljust(20) + "".join(str(counts[region, cell]).rjust(10) for region in regions)
          + str(sum(counts[region, cell] for region in regions)).rjust(8))
print(f"spares: {len(cells)} cells and {len(ties)} ties, {spare_area:.1f} um2 of {cell_area:.1f} um2 cell area "
      f"({100 * spare_area / cell_area:.2f}%), {len(pairs)} revision pairs")
if problems:
    for problem in problems[:20]:
        print(f"  {problem}")
    raise SystemExit(f"SPARES FAIL {len(problems)} problems in {arguments.database}")
print(f"SPARES PASS {len(cells)} spare cells as planned in {len(regions)} regions, legal, tied and dont_touch,"
      f" {len(pairs)} revision pairs abutted and fixed")
