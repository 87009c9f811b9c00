"""Where release 1.3's ECO changed release 1.2's placement: a picture of the die with the cells
that the ECO added, removed and resized, found by comparing the two final databases by
instance name (fillers and taps left out).

openroad -python -no_init -no_splash -exit eco/eco_picture.py --base build/flow/pic_final.odb \
  --eco build/eco/flow/pic_final.odb --run RUN --commit COMMIT --picture runs/eco_cells_1_3.png
"""
import argparse
import os

import odb
import pya

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="release 1.2's final database")
parser.add_argument("--eco", required=True, help="the ECO's final database")
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--picture", required=True)
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"{path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        raise SystemExit(f"{path}: no design")
    return database.getChip().getBlock()


def placed_cells(block):
    unit = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        box = inst.getBBox()
        cells[inst.getName()] = (master.getName(), master.isBlock(), master.isSequential(),
                                 (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit),
                                 (inst.getLocation(), inst.getOrient()))
    return cells


base_block = load(arguments.base)
eco_block = load(arguments.eco)
base = placed_cells(base_block)
eco = placed_cells(eco_block)
unit = eco_block.getDbUnitsPerMicron()
area = eco_block.getDieArea()
die = (area.xMin() / unit, area.yMin() / unit, area.xMax() / unit, area.yMax() / unit)

added = [name for name in eco if name not in base]
removed = [name for name in base if name not in eco]
kept = [name for name in eco if name in base]
resized = [name for name in kept if eco[name][0] != base[name][0]]
moved = [name for name in kept if eco[name][4] != base[name][4]]
registers = [name for name in added if eco[name][2]]
diodes = [name for name in added if "antenna" in eco[name][0]]
patch = [name for name in added if not eco[name][2] and name.startswith("eco_")]
repair = [name for name in added if name not in registers + diodes + patch]
macros = [(name.split(".")[-2].removeprefix("u_"), eco[name][3]) for name in eco if eco[name][1]]
if len(macros) != 7 or not added:
    raise SystemExit(f"{len(macros)} macros and {len(added)} added cells, expected 7 macros and a change")

# text needs an application; offscreen, since no display is open
application = pya.QGuiApplication(["eco_picture", "-platform", "offscreen"])
scale = (arguments.width - 28) / (die[2] - die[0])
top, bottom = 14, 96
height = round(top + bottom + (die[3] - die[1]) * scale)
image = pya.QImage(arguments.width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)


def colour(value):
    return pya.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255)


def point(x, y):
    return pya.QPointF(14 + (x - die[0]) * scale, top + (die[3] - y) * scale)


def rectangle(box, fill=None, line=None, width=1.0):
    painter.setPen(pya.QPen(pya.Qt.NoPen) if line is None else pya.QPen(pya.QBrush(line), width))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush) if fill is None else pya.QBrush(fill))
    painter.drawRect(pya.QRectF(point(box[0], box[3]), point(box[2], box[1])))


def marks(boxes, ink, size, cross=False):
    painter.setPen(pya.QPen(pya.QBrush(ink), 1.6 if cross else 1.0))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush) if cross else pya.QBrush(ink))
    for box in boxes:
        centre = point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if cross:
            painter.drawLine(pya.QLineF(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
            painter.drawLine(pya.QLineF(centre.x - size, centre.y + size, centre.x + size, centre.y - size))
        else:
            painter.drawEllipse(centre, size, size)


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
rectangle(die, line=colour(0x000000), width=2.0)
kinds = [
    ("patch gates", patch, 0x1f77b4, 2.2, False),
    ("repair cells", repair, 0xff7f0e, 2.6, False),
    ("antenna diodes", diodes, 0x9467bd, 2.6, False),
    ("resized", resized, 0x2ca02c, 3.5, False),
    ("removed", removed, 0x7f7f7f, 3.0, True),
    ("new registers", registers, 0xd62728, 5.0, False),
]
for _, names, ink, size, cross in kinds:
    cells = base if cross else eco
    marks([cells[name][3] for name in names], colour(ink), size, cross)

x = 14.0
legend_y = height - 62
for label, names, ink, size, cross in kinds:
    painter.save()
    marks_at = pya.QPointF(x + 6, legend_y)
    painter.setPen(pya.QPen(pya.QBrush(colour(ink)), 1.6))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush) if cross else pya.QBrush(colour(ink)))
    if cross:
        painter.drawLine(pya.QLineF(marks_at.x - 4, marks_at.y - 4, marks_at.x + 4, marks_at.y + 4))
        painter.drawLine(pya.QLineF(marks_at.x - 4, marks_at.y + 4, marks_at.x + 4, marks_at.y - 4))
    else:
        painter.drawEllipse(marks_at, 4.0, 4.0)
    painter.restore()
    string = f"{label} ({len(names)})"
    text(string, x + 16, legend_y, 13, 0x222222)
    x += 26 + 8.0 * len(string)
text(f"{os.path.basename(arguments.eco)} of run {arguments.run} against {os.path.basename(arguments.base)} of release 1.2,"
     f" commit {arguments.commit}, drawn by eco/eco_picture.py: cells compared by instance name, fillers left out",
     14, height - 36)
text(f"added {len(added)} ({len(patch)} patch gates, {len(repair)} repair cells, {len(diodes)} antenna diodes,"
     f" {len(registers)} registers),"
     f" removed {len(removed)}, resized {len(resized)}, moved {len(moved)}; SRAM macros in grey, named by their wrapper", 14, height - 18)
painter.end()
if not image.save(arguments.picture, "PNG"):
    raise SystemExit(f"cannot write {arguments.picture}")
print(f"eco picture: {arguments.picture}: added {len(added)} ({len(patch)} patch gates, {len(repair)} repair cells,"
      f" {len(diodes)} antenna diodes,"
      f" {len(registers)} registers), removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
