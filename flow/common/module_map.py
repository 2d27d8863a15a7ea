# placement map by unit: each 0.5 um bin takes the colour of the unit with
# the most cell area in it, shaded by the bin's fill. run with
# openroad -python -exit flow/common/module_map.py ODB PNG
import struct
import sys
import zlib

import odb

bin_size = 0.5
colours = {
    "u_place": (230, 60, 60),
    "u_crc32c": (40, 160, 40),
    "u_fpdu_align": (40, 80, 230),
    "u_ctx_cache": (200, 150, 0),
    "u_marker_strip": (160, 40, 200),
    "u_ingress": (0, 180, 180),
    "u_ddp_parse": (120, 120, 0),
    "u_staging": (255, 120, 200),
}
other = (120, 120, 120)
macro = (40, 40, 40)

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.xMax() / units / bin_size) + 1
rows = int(die.yMax() / units / bin_size) + 1
area = [dict() for _ in range(columns * rows)]
blocked = set()

# cell area by bin and unit
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        for j in range(int(box.yMin() / units / bin_size), int(box.yMax() / units / bin_size)):
            for i in range(int(box.xMin() / units / bin_size), int(box.xMax() / units / bin_size)):
                blocked.add(j * columns + i)
        continue
    if master.getType() in ("CORE_SPACER", "ENDCAP", "CORE_WELLTAP") or master.isFiller():
        continue
    name = inst.getName()
    unit = name.split("/")[0] if "/" in name else "top"
    i = int(box.xMin() / units / bin_size)
    j = int(box.yMin() / units / bin_size)
    cell = area[j * columns + i]
    cell[unit] = cell.get(unit, 0.0) + master.getWidth() * master.getHeight() / units / units

# picture, north up
lines = []
for j in range(rows - 1, -1, -1):
    line = bytearray([0])
    for i in range(columns):
        index = j * columns + i
        cell = area[index]
        if index in blocked:
            line += bytes(macro)
        elif not cell:
            line += bytes((255, 255, 255))
        else:
            unit = max(cell, key=cell.get)
            fill = min(1.0, sum(cell.values()) / bin_size / bin_size)
            colour = colours.get(unit, other)
            line += bytes(int(255 - (255 - value) * (0.25 + 0.75 * fill)) for value in colour)
    lines.append(bytes(line))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines))) + chunk(b"IEND", b""))
