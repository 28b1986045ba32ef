import struct
import sys
import zlib

import odb

COLOURS = {
    "u_lane_0": (230, 80, 60), "u_lane_1": (240, 150, 50), "u_lane_2": (220, 200, 40),
    "u_lane_3": (150, 200, 60), "u_desc": (60, 160, 220), "u_input": (40, 90, 200),
    "u_tables": (120, 90, 200), "u_regs": (200, 90, 200), "u_record": (60, 190, 170),
    "u_stats": (30, 130, 110), "u_update": (110, 220, 180),
}
OTHER = (150, 150, 150)
# spare cells (spare_NNN_*, spare_gate_*), each drawn as a mark three pixels
# wide so that the clusters show at the picture's scale; spares that an ECO
# uses (inputs off their tie net) in red. The spare clock gates and their
# enable flops take their enables and data from each other by design and
# are drawn as unused.
SPARE = (0, 0, 0)
SPARE_USED = (255, 0, 0)
MACRO = (70, 70, 70)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(database_path, image_path, width):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(y0, 0), min(y1, height)):
            start = (y * width + max(x0, 0)) * 3
            end = (y * width + min(x1, width)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)

    spares = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            fill(instance.getBBox(), MACRO)
            continue
        if master.getType() != "CORE":
            continue
        if instance.getName().startswith("spare_"):
            spares.append(instance)
            continue
        unit = instance.getName().split("/")[0].split(".")[0]
        fill(instance.getBBox(), COLOURS.get(unit, OTHER))
    mark = int(1.5 / scale) + 1
    for instance in spares:
        used = not instance.getName().startswith("spare_gate") and any(iterm.isInputSignal() and iterm.getNet() is not None
                   and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")
                   and not iterm.getNet().getName().endswith("_lo")
                   for iterm in instance.getITerms())
        box = instance.getBBox()
        centre_x, centre_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        fill(odb.Rect(centre_x - mark, centre_y - mark, centre_x + mark, centre_y + mark),
             SPARE_USED if used else SPARE)
    write_png(image_path, width, height, pixels)


main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 900)
