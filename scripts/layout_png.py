import argparse
import struct
import zlib

import numpy as np
import odb

MACRO_COLORS = {
    "pss_search": (70, 120, 200),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (200, 90, 60),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": (220, 160, 40),
}
OTHER_MACRO = (150, 90, 170)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="draws a placed database as a small PNG")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = args.width / (die.xMax() - die.xMin())
    height = max(1, int((die.yMax() - die.yMin()) * scale))
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)
    density = np.zeros((height, args.width), dtype=np.float64)

    def pixels(box):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
        y1 = height - int((box.yMin() - die.yMin()) * scale)
        return max(0, x0), min(args.width, x1), max(0, y0), min(height, y1)

    # standard cells coloured by their module, macros as filled boxes
    palette = [(40, 140, 60), (200, 60, 140), (40, 110, 190), (230, 130, 20), (120, 60, 180), (20, 160, 170), (150, 150, 40), (180, 40, 40)]
    modules = {}
    paint = np.zeros((height, args.width, 3), dtype=np.float64)
    macros = []
    cell_count = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if not instance.isPlaced():
            continue
        box = instance.getBBox()
        if master.isBlock():
            macros.append((master.getName(), box))
            continue
        if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        cell_count += 1
        name = instance.getName()
        module = name.split("/")[0].split(".")[0] if ("/" in name or "." in name) else "top"
        if module not in modules:
            modules[module] = palette[len(modules) % len(palette)]
        x0, x1, y0, y1 = pixels(box)
        weight = (box.getDX() * box.getDY()) / max(1, (x1 - x0) * (y1 - y0)) * scale * scale
        density[y0:y1, x0:x1] += weight
        paint[y0:y1, x0:x1] += weight * np.array(modules[module], dtype=np.float64)
    covered = density > 0
    mean = np.zeros_like(paint)
    mean[covered] = paint[covered] / density[covered][:, None]
    shade = np.clip(density, 0.0, 1.0)[:, :, None]
    image[:] = (255 - shade * (255 - mean)).astype(np.uint8)

    for name, box in macros:
        x0, x1, y0, y1 = pixels(box)
        color = MACRO_COLORS.get(name, OTHER_MACRO)
        image[y0:y1, x0:x1] = color
        image[y0:y1, x0] = (0, 0, 0)
        image[y0:y1, x1 - 1] = (0, 0, 0)
        image[y0, x0:x1] = (0, 0, 0)
        image[y1 - 1, x0:x1] = (0, 0, 0)
    image[0, :] = (0, 0, 0)
    image[-1, :] = (0, 0, 0)
    image[:, 0] = (0, 0, 0)
    image[:, -1] = (0, 0, 0)

    write_png(args.out, image)
    width_um = (die.xMax() - die.xMin()) / units
    height_um = (die.yMax() - die.yMin()) / units
    print(f"layout_png: {args.out}: {block.getName()} {width_um:.1f} x {height_um:.1f} um, {len(macros)} macros, {cell_count} cells")
    for module, color in modules.items():
        print(f"layout_png: {module} rgb{color}")


main()
