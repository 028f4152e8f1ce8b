# Usage: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/unit_image.py -rd csv_file=UNITS.csv -rd png=IMAGE.png
# Draws the unit map of scripts/unit_map.tcl: standard cells coloured by unit, the SRAM macros outlined
# and named, the completion port region dashed and a legend below the die. Routing is not drawn.
# Cell area is averaged over 3 by 3 pixels. Each pixel takes the colour of the unit with the most cell
# area there, and the square root of that area, in four steps, sets how strongly the colour shows, so
# that sparse placement stays visible and the file stays small. Text needs Qt's font database, which
# KLayout opens only with an application object (-z, not -zz).
import csv
import struct
import zlib

import numpy
import pya

# UNITS AND COLOURS
units = [
    ("ingress", "#4e79a7", "ingress parser, header FIFO", "u_ingress, u_headers"),
    ("payload", "#76b7b2", "payload buffer", "u_payload"),
    ("decoder", "#b07aa1", "configuration decoder", "u_decoder"),
    ("dispatch", "#ff9da7", "dispatch", "u_dispatch"),
    ("engines", "#59a14f", "fast-forward engines", "u_engines"),
    ("walker", "#edc948", "segment walker", "u_walker"),
    ("aligner", "#e15759", "byte aligner and write master", "u_aligner, u_writer"),
    ("tracker", "#f28e2b", "completion tracker", "u_tracker"),
    ("other", "#7f7f7f", "flush, reset synchronizers, other", "u_flush, u_rx_reset, u_core_reset"),
    ("clock", "#c9c9c9", "clock tree buffers", "clkbuf_*, clkload*, delaybuf_*"),
]
macro_fill = "#ececec"
ink = "#1a1a1a"


def rgb(colour):
    return numpy.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float) / 255.0


# READ THE MAP
die = None
region_boxes = []
macros = []
cells = {}
with open(csv_file) as handle:
    for row in csv.DictReader(handle):
        box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        if row["kind"] == "die":
            die = box
        elif row["kind"] == "region":
            region_boxes.append((row["name"], box))
        elif row["kind"] == "macro":
            macros.append((row["name"].replace("\\", ""), box))
        elif row["kind"] == "cell":
            cells.setdefault(row["unit"], []).append(box)
if die is None or not macros or not cells:
    raise RuntimeError("unit_image: no die, macro or cell in " + csv_file)
unknown = set(cells) - set(name for name, _, _, _ in units)
if unknown:
    raise RuntimeError("unit_image: units without a colour: " + ", ".join(sorted(unknown)))

# CANVAS
margin = 16
legend_height = 292
scale = 4.0
width = int(round((die[2] - die[0]) * scale + 2 * margin))
die_pixels = int(round((die[3] - die[1]) * scale))
height = die_pixels + 3 * margin + legend_height


def x_pixel(x):
    return margin + (x - die[0]) * scale


def y_pixel(y):
    return margin + (die[3] - y) * scale


def rect(box):
    return pya.QRectF(x_pixel(box[0]), y_pixel(box[3]), (box[2] - box[0]) * scale, (box[3] - box[1]) * scale)


# STANDARD CELLS
# Cell boxes are rasterized by area in hundredths of a pixel, bottom row first.
sub = 100


def coverage(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(pya.Box(int(round(x_pixel(box[0]) * sub)), int(round((height - y_pixel(box[1])) * sub)),
                              int(round(x_pixel(box[2]) * sub)), int(round((height - y_pixel(box[3])) * sub))))
    area = region.rasterize(pya.Point(0, 0), pya.Vector(sub, sub), width, height)
    return numpy.flipud(numpy.array(area, dtype=float)) / (sub * sub)


image = numpy.ones((height, width, 3))
density = {name: coverage(cells.get(name, [])) for name, _, _, _ in units}

# The clock tree is drawn faint, under the units.
clock = numpy.clip(density["clock"], 0.0, 1.0)[:, :, None]
image = image * (1.0 - clock) + rgb(units[-1][1]) * clock
names = [name for name, _, _, _ in units[:-1]]
stack = numpy.stack([density[name] for name in names])
padded = numpy.pad(stack, ((0, 0), (1, 1), (1, 1)))
stack = sum(padded[:, 1 + dy:1 + dy + height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9.0
colours = numpy.stack([rgb(colour) for _, colour, _, _ in units[:-1]])
main = colours[numpy.argmax(stack, axis=0)]
strength = numpy.clip(numpy.round(numpy.sqrt(stack.sum(axis=0)) * 1.25 * 4.0) / 4.0, 0.0, 1.0)[:, :, None]
image = image * (1.0 - strength) + main * strength


def png_data(pixels):
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(pixels.shape[0]))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")


pixels = numpy.clip(numpy.round(image * 255.0), 0, 255).astype(numpy.uint8)
canvas = pya.PixelBuffer.from_png_data(png_data(pixels)).to_qimage().convertToFormat(pya.QImage.Format_RGB32)
painter = pya.QPainter(canvas)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def pen(colour, line_width, style=None):
    result = pya.QPen(pya.QColor(colour))
    result.setWidthF(line_width)
    result.setJoinStyle(pya.Qt.MiterJoin)
    if style is not None:
        result.setStyle(style)
    return result


def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def text_width(string, size, bold=False):
    return pya.QFontMetrics(font(size, bold)).horizontalAdvance(string)


def label(string, x, y, size, anchor="center", vertical=False, plate=False, bold=False, colour=ink):
    metrics = pya.QFontMetrics(font(size, bold))
    text_box = pya.QRectF(0, -metrics.ascent(), metrics.horizontalAdvance(string), metrics.height())
    painter.save()
    painter.translate(x, y)
    if vertical:
        painter.rotate(-90.0)
    offset = {"left": 0.0, "center": -text_box.width / 2.0, "right": -text_box.width}[anchor]
    painter.translate(offset, (metrics.ascent() - metrics.descent()) / 2.0)
    if plate:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 225)))
        painter.drawRect(text_box.adjusted(-4, -1, 4, 1))
    painter.setFont(font(size, bold))
    painter.setPen(pen(colour, 1.0))
    painter.drawText(pya.QPointF(0, 0), string)
    painter.restore()


# DIE OUTLINE
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen(ink, 1.5))
painter.drawRect(rect(die))

# MACROS
# A macro carries its wrapper's instance name and index where the text fits, horizontal or along the
# macro; a group too narrow for that carries the index in each macro and its name once above.
name_size = 15
numbered = {}
for name, box in macros:
    painter.setBrush(pya.QBrush(pya.QColor(macro_fill)))
    painter.setPen(pen(ink, 2.0))
    painter.drawRect(rect(box))
    wrapper = name.split(".")[0]
    index = name.split("[")[-1].split("]")[0]
    full = "%s[%s]" % (wrapper, index)
    area = rect(box)
    centre_x = area.center().x
    centre_y = area.center().y
    length = text_width(full, name_size)
    if length + 10 < area.width:
        label(full, centre_x, centre_y, name_size)
    elif length + 10 < area.height and area.width > 1.5 * name_size:
        label(full, centre_x, centre_y, name_size, vertical=True)
    else:
        label(index, centre_x, centre_y, name_size, bold=True)
        numbered.setdefault(wrapper, []).append(area)
for wrapper, areas in sorted(numbered.items()):
    left = min(area.left for area in areas)
    right = max(area.right for area in areas)
    top = min(area.top for area in areas)
    label("%s[0-%d]" % (wrapper, len(areas) - 1), (left + right) / 2.0, top - 12, name_size, plate=True)

# COMPLETION PORT REGION
for name, box in region_boxes:
    area = rect(box)
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen(ink, 2.5, pya.Qt.DashLine))
    painter.drawRect(area)
    label(name + " region", area.center().x, area.top - 12, name_size, plate=True)

# LEGEND
column_width = (width - 2 * margin) / 2.0
row_pitch = 44
swatch = 24
legend_top = die_pixels + 2 * margin + 4
entries = [(colour, title, detail) for _, colour, title, detail in units]
entries.append(("macro", "SRAM macro", "wrapper instance[index]"))
entries.append(("region", "completion_port region", "completion port flops"))
rows = (len(entries) + 1) // 2
for number, (colour, title, detail) in enumerate(entries):
    x = margin + (number // rows) * column_width
    y = legend_top + (number % rows) * row_pitch
    swatch_box = pya.QRectF(x + 2, y + 4, swatch, swatch)
    if colour == "macro":
        painter.setBrush(pya.QBrush(pya.QColor(macro_fill)))
        painter.setPen(pen(ink, 2.0))
    elif colour == "region":
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.setPen(pen(ink, 2.5, pya.Qt.DashLine))
    else:
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        painter.setPen(pya.QPen(pya.Qt.NoPen))
    painter.drawRect(swatch_box)
    label(title, x + swatch + 12, y + 10, 16, anchor="left")
    label(detail, x + swatch + 12, y + 29, 13, anchor="left", colour="#555555")

note = "die %.1f x %.1f um; routing, filler and tap cells not drawn" % (die[2] - die[0], die[3] - die[1])
label(note, margin + 2, legend_top + rows * row_pitch + 8, 13, anchor="left", colour="#555555")

painter.end()
if not canvas.save(png, "PNG"):
    raise RuntimeError("unit_image: cannot write " + png)
print("unit_image: %s, %d x %d px, text in %s" % (png, width, height, pya.QFontInfo(font(16)).family()))
