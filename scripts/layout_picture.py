#!/usr/bin/env python3
import os
import re
import struct
import sys
import zlib

UNITS = [
    ("g_bank", (230, 140, 40)),
    ("u_gather", (70, 130, 200)),
    ("u_spread", (90, 180, 90)),
    ("u_conv", (170, 90, 190)),
    ("u_halo", (210, 70, 70)),
    ("u_ctrl", (120, 120, 40)),
    ("u_ahb", (120, 120, 40)),
    ("u_bcast", (40, 170, 170)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def macro_sizes(lef_dir):
    sizes = {}
    for name in ("fakeram_256x128", "fakeram7_128x64"):
        text = open(os.path.join(lef_dir, name + ".lef")).read()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section, re.S):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = macro_sizes(lef_dir)
    die, cells = read_def(def_path)
    if not cells:
        sys.exit(f"{def_path}: no placed components")
    scale = 2.0
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    # Cells that keep a unit name (the flip-flops) take its colour, other logic is grey
    for name, master, x, y, _ in cells:
        if master in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
        fill(x - die[0], y - die[1], x - die[0] + 0.4, y - die[1] + 0.27, colour)
    for name, master, x, y, orient in cells:
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x - die[0], y - die[1], x - die[0] + w, y - die[1] + h, MACRO)

    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {width} x {height} pixels, {len(cells)} components")


if __name__ == "__main__":
    main()
