import argparse
import os
import re
import time

import numpy
import odb
import pya

started = time.time()
parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--density", required=True)
parser.add_argument("--bin", type=float, default=20.0)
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


def microns(box):
    return [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]


die = microns(block.getDieArea())
core = microns(block.getCoreArea())

# macros and cells
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append((inst.getName(), master.getName(), microns(inst.getBBox())))
    elif not master.isFiller():
        cells.append(microns(inst.getBBox()))
if len(macros) != 7 or not cells:
    raise SystemExit(f"{arguments.database}: {len(macros)} macros and {len(cells)} cells, expected 7 macros")
cells = numpy.array(cells)

# density bins
columns = int(numpy.ceil((core[2] - core[0]) / arguments.bin))
rows = int(numpy.ceil((core[3] - core[1]) / arguments.bin))
x_edges = numpy.minimum(core[0] + arguments.bin * numpy.arange(columns + 1), core[2])
y_edges = numpy.minimum(core[1] + arguments.bin * numpy.arange(rows + 1), core[3])


def spread(low, high, origin, edges):
    # bins and overlaps of each span with the bins that it can reach
    first = numpy.floor((low - origin) / arguments.bin).astype(int)
    reach = int(numpy.ceil((high - low).max() / arguments.bin)) + 1
    for step in range(reach):
        index = numpy.clip(first + step, 0, len(edges) - 2)
        length = numpy.clip(numpy.minimum(high, edges[index + 1]) - numpy.maximum(low, edges[index]), 0.0, None)
        yield index, length * (first + step == index)


used = numpy.zeros((rows, columns))
for column, width in spread(cells[:, 0], cells[:, 2], core[0], x_edges):
    for row, height in spread(cells[:, 1], cells[:, 3], core[1], y_edges):
        numpy.add.at(used, (row, column), width * height)
if abs(used.sum() - ((cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1])).sum()) > 1.0:
    raise SystemExit("standard cells outside the core")
bin_area = numpy.outer(numpy.diff(y_edges), numpy.diff(x_edges))
cell_share = used / bin_area


def overlap(low, high, edges):
    return numpy.clip(numpy.minimum(high, edges[1:]) - numpy.maximum(low, edges[:-1]), 0.0, None)


# placement density is taken over the rows, which the halo has cut back from every macro
row_area = numpy.zeros_like(bin_area)
for row in block.getRows():
    x0, y0, x1, y1 = microns(row.getBBox())
    row_area += numpy.outer(overlap(y0, y1, y_edges), overlap(x0, x1, x_edges))
placeable = row_area > 0.1 * bin_area
density = numpy.where(placeable, used / numpy.maximum(row_area, 1e-9), 0.0)

# pin groups
pin_groups = [
    ("clocks, resets", r"(clk|rst_n|apb_pclk|apb_presetn)", 0xc0392b),
    ("scan", r"(scan_en|scan_in|scan_out|test_mode)", 0x8e44ad),
    ("APB", r"(apb_\w+|irq)", 0x1f6fb4),
    ("samples", r"smp_\w+", 0x1e8449),
    ("soft output", r"soft_\w+", 0xb9770e),
]
pins = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    base = re.sub(r"\[\d+\]$", "", term.getName())
    group = next((name for name, pattern, _ in pin_groups if re.fullmatch(pattern, base)), None)
    if group is None:
        raise SystemExit(f"port {term.getName()} is in no pin group")
    for pin in term.getBPins():
        x0, y0, x1, y1 = microns(pin.getBBox())
        if x0 <= die[0]:
            side, position = "west", (y0 + y1) / 2
        elif x1 >= die[2]:
            side, position = "east", (y0 + y1) / 2
        elif y0 <= die[1]:
            side, position = "south", (x0 + x1) / 2
        elif y1 >= die[3]:
            side, position = "north", (x0 + x1) / 2
        else:
            raise SystemExit(f"port {term.getName()} is not on the die edge")
        pins.setdefault((group, side), []).append(position)

# grid straps
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in ("TopMetal1", "Metal5") and min(box.getDX(), box.getDY()) >= 2 * unit:
                straps.append((layer, microns(box)))

loaded = time.time() - started

# drawing
# Qt draws offscreen, so no display is needed.
application = pya.QGuiApplication(["layout_picture", "-platform", "offscreen"])


def colour(value, alpha=255):
    return pya.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255, alpha)


def ramp(stops, share):
    position = min(max(share, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    fraction = position - low
    return pya.QColor(*[
        round(((stops[low] >> shift) & 255) * (1 - fraction) + ((stops[low + 1] >> shift) & 255) * fraction)
        for shift in (16, 8, 0)
    ])


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(max(round(pixels), 6))
    result.setBold(bold)
    return result


def fitted_font(string, width, pixels, bold=False):
    while pixels > 7 and pya.QFontMetricsF(font(pixels, bold)).horizontalAdvance(string) > width:
        pixels -= 0.5
    return font(pixels, bold)


class Picture:
    def __init__(self, left, right, top, bottom):
        self.scale = (arguments.width - left - right) / (die[2] - die[0])
        self.left, self.top = left, top
        self.height = round(top + bottom + (die[3] - die[1]) * self.scale)
        self.image = pya.QImage(arguments.width, self.height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor(255, 255, 255))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def point(self, x, y):
        return pya.QPointF(self.left + (x - die[0]) * self.scale, self.top + (die[3] - y) * self.scale)

    def rectangle(self, x0, y0, x1, y1):
        return pya.QRectF(self.point(x0, y1), self.point(x1, y0))

    def box(self, box, fill=None, line=None, width=1.0, style=pya.Qt.SolidLine):
        pen = pya.QPen(pya.Qt.NoPen)
        if line is not None:
            pen = pya.QPen(pya.QBrush(line), width)
            pen.setStyle(style)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush) if fill is None else pya.QBrush(fill))
        self.painter.drawRect(self.rectangle(*box))

    def line(self, start, end, line, width=1.0):
        self.painter.setPen(pya.QPen(pya.QBrush(line), width))
        self.painter.drawLine(pya.QLineF(start, end))

    def text(self, string, x, y, typeface, ink, align="left"):
        # x and y are pixels, y the middle of the line
        self.painter.setFont(typeface)
        self.painter.setPen(pya.QPen(ink))
        flags = {"left": pya.Qt.AlignLeft, "right": pya.Qt.AlignRight, "center": pya.Qt.AlignHCenter}[align]
        width = 2000.0
        x0 = {"left": x, "right": x - width, "center": x - width / 2}[align]
        self.painter.drawText(pya.QRectF(x0, y - 100.0, width, 200.0), int(flags) | int(pya.Qt.AlignVCenter), string)

    def heat_map(self, values, stops, skip):
        self.painter.setRenderHint(pya.QPainter.Antialiasing, False)
        for row in range(values.shape[0]):
            for column in range(values.shape[1]):
                if not skip[row, column]:
                    area = (x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
                    self.painter.fillRect(self.rectangle(*area), ramp(stops, values[row, column]))
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)

    def colour_scale(self, stops, x, y, length, label, ticks):
        steps = 100
        for step in range(steps):
            area = pya.QRectF(x + length * step / steps, y, length / steps + 0.5, 12)
            self.painter.fillRect(area, ramp(stops, step / (steps - 1)))
        self.painter.setPen(pya.QPen(pya.QBrush(colour(0x555555)), 1))
        self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        self.painter.drawRect(pya.QRectF(x, y, length, 12))
        for share in ticks:
            self.text(f"{share:.0%}", x + share * length, y + 22, font(11), colour(0x333333), "center")
        self.text(label, x + length + 10, y + 6, font(12), colour(0x333333))

    def caption(self, lines):
        for number, string in enumerate(lines):
            self.text(string, 12, self.height - 14 - 18 * (len(lines) - 1 - number), font(13), colour(0x222222))

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            raise SystemExit(f"cannot write {path}")


def label_macros(picture, full_names):
    for instance, master, box in macros:
        corner = picture.point(box[0], box[3])
        far = picture.point(box[2], box[1])
        width, height = far.x - corner.x, far.y - corner.y
        centre_x, centre_y = (corner.x + far.x) / 2, (corner.y + far.y) / 2
        name = instance.split(".")[-2].removeprefix("u_")
        ink = colour(0x1a1a1a)
        if not full_names:
            picture.text(name, centre_x, centre_y, fitted_font(name, 0.9 * width, 16, True), ink, "center")
            continue
        lines = [(name, 18.0, True, ink), (instance, 13.0, False, ink), (master, 11.0, False, colour(0x555555))]
        shrink = min(1.0, 0.85 * height / sum(1.3 * size for _, size, _, _ in lines))
        y = centre_y - shrink * sum(1.3 * size for _, size, _, _ in lines) / 2
        for string, size, bold, shade in lines:
            y += 0.65 * shrink * size
            picture.text(string, centre_x, y, fitted_font(string, 0.94 * width, shrink * size, bold), shade, "center")
            y += 0.65 * shrink * size


def source_line():
    return f"{os.path.basename(arguments.database)} of run {arguments.run}, commit {arguments.commit}"


# layout picture
picture = Picture(left=210, right=14, top=40, bottom=78)
light = [0xffffff, 0xfdf0dc, 0xf9cf95, 0xef9a48]
picture.heat_map(cell_share, light, cell_share <= 0)
picture.box(core, line=colour(0x888888), width=1.0, style=pya.Qt.DashLine)

for _, _, box in macros:
    picture.box(box, fill=colour(0xe9edf3))

strap_colours = {"TopMetal1": colour(0x8e7cc3, 70), "Metal5": colour(0x5d9cd0, 80)}
for layer, box in straps:
    picture.box(box, fill=strap_colours[layer])

for _, _, box in macros:
    picture.box(box, line=colour(0x2b2b2b), width=1.6)
label_macros(picture, True)
picture.box(die, line=colour(0x000000), width=2.0)

# pins by edge
# Each group on an edge has its own lane outside the die, so groups that interleave along
# the west edge stay apart.
lane = 8.0
sides = {}
for group, side in pins:
    sides.setdefault(side, []).append(group)
group_names = [name for name, _, _ in pin_groups]
for side, groups in sides.items():
    groups.sort(key=group_names.index)
    reach = len(groups) * lane + 2.0
    labels = []
    for number, group in enumerate(groups):
        ink = colour(pin_groups[group_names.index(group)][2])
        positions = sorted(pins[group, side])
        inner, outer = number * lane + 2.0, (number + 1) * lane
        for position in positions:
            edge = {
                "west": picture.point(die[0], position),
                "east": picture.point(die[2], position),
                "south": picture.point(position, die[1]),
                "north": picture.point(position, die[3]),
            }[side]
            normal = {"west": (-1, 0), "east": (1, 0), "south": (0, 1), "north": (0, -1)}[side]
            start = pya.QPointF(edge.x + normal[0] * inner, edge.y + normal[1] * inner)
            end = pya.QPointF(edge.x + normal[0] * outer, edge.y + normal[1] * outer)
            picture.line(start, end, ink, 2.0)
        clusters = [[positions[0]]]
        for position in positions[1:]:
            if position - clusters[-1][-1] > 20.0:
                clusters.append([])
            clusters[-1].append(position)
        middles = [(cluster[0] + cluster[-1]) / 2 for cluster in clusters]
        labels.append((numpy.mean(positions), group, ink, middles, len(positions)))

    # labels along the west and east edges are spread apart and joined to their pins by leaders
    labels.sort(reverse=side in ("west", "east"))
    previous = None
    for centre, group, ink, clusters, count in labels:
        string = f"{group} ({count})"
        if side in ("west", "east"):
            y = picture.point(0, centre).y
            y = max(y, previous + 22.0) if previous is not None else y
            previous = y
            edge_x = picture.point(die[0] if side == "west" else die[2], 0).x
            direction = -1 if side == "west" else 1
            anchor = edge_x + direction * (reach + 36.0)
            picture.text(string, anchor + direction * 6.0, y, font(14, True), ink, "right" if side == "west" else "left")
            for cluster in clusters:
                end = pya.QPointF(edge_x + direction * reach, picture.point(0, cluster).y)
                picture.line(pya.QPointF(anchor, y), end, ink, 1.0)
        else:
            x = picture.point(centre, 0).x
            edge_y = picture.point(0, die[1] if side == "south" else die[3]).y
            direction = 1 if side == "south" else -1
            picture.text(string, x, edge_y + direction * (reach + 10.0), font(14, True), ink, "center")

picture.caption([
    f"{source_line()}, drawn by flow/layout_picture.py: die {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um, core dashed,"
    f" {len(cells):,} standard cells, {len(macros)} SRAM macros",
    "grid straps on TopMetal1 (vertical) and Metal5 (over the SRAMs), pins by group and edge with their count",
])
scale_label = f"standard-cell area per {arguments.bin:g} um bin"
picture.colour_scale(light, arguments.width - 470, picture.height - 44, 200, scale_label, (0.0, 0.5, 1.0))
picture.save(arguments.layout)

# density picture
picture = Picture(left=14, right=14, top=14, bottom=96)
viridis = [0x440154, 0x414487, 0x2a788e, 0x22a884, 0x7ad151, 0xfde725]
picture.heat_map(density, viridis, ~placeable)
for _, _, box in macros:
    picture.box(box, fill=colour(0xd5d8dc), line=colour(0x2b2b2b), width=1.4)
label_macros(picture, False)
picture.box(core, line=colour(0x888888), width=1.0, style=pya.Qt.DashLine)
picture.box(die, line=colour(0x000000), width=2.0)

share = used[placeable].sum() / row_area[placeable].sum()
highest = density[placeable].max()
crowded = (density[placeable] > 0.9).sum()
picture.caption([
    f"{source_line()}, drawn by flow/layout_picture.py: placement density, standard-cell area over row area"
    f" per {arguments.bin:g} um bin, fillers excluded",
    f"cells fill {share:.1%} of the rows, highest bin {highest:.0%}, {crowded} of {placeable.sum():,} bins above 90%,"
    " bins with under 10% row area left blank",
    "SRAM macros named by their wrapper (ring0_even is u_ring.u_ring0_even.u_sram)",
])
picture.colour_scale(viridis, arguments.width - 400, picture.height - 44, 200, "density", (0.0, 0.25, 0.5, 0.75, 1.0))
picture.save(arguments.density)

print(f"layout picture: {arguments.layout}")
print(f"density picture: {arguments.density}, cells fill {share:.1%} of the rows, highest bin {highest:.0%}")
print(f"read {loaded:.1f} s, total {time.time() - started:.1f} s")
