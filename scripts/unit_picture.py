#!/usr/bin/env python3
"""Placement picture by unit: cells grey, registers coloured by unit, macros
dark, pins black.

    python3 scripts/unit_picture.py LAYOUT.def PICTURE.png
"""
import os
import re
import struct
import sys
import zlib

import numpy

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram7_64x256.lef"]
SCALE = 6
# First match wins, so a unit comes before the block that holds it.
COLOURS = [
    ("u_engine.u_sad", (220, 40, 40)), ("u_engine.u_cost", (240, 140, 0)),
    ("u_engine.u_horizontal", (40, 160, 40)), ("u_engine.u_vertical", (0, 110, 0)),
    ("u_engine.u_align", (150, 60, 200)), ("u_engine.u_read", (0, 170, 200)),
    ("u_engine", (200, 200, 0)), ("u_fill", (0, 0, 255)), ("u_job", (255, 0, 200)),
    ("u_result", (120, 70, 20)), ("u_seq", (255, 90, 140)), ("u_queue", (0, 90, 160)),
    ("u_win0", (90, 90, 255)), ("u_win1", (0, 200, 120)), ("u_owner", (0, 0, 0)),
]


def master_sizes():
    sizes = {}
    for name in LEFS:
        with open(os.path.join(PLATFORM, "lef", name)) as stream:
            text = stream.read()
        for macro in re.finditer(r"MACRO (\S+)\n(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, image):
    rows = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                     + chunk(b"IEND", b""))


def main(def_file, png_file):
    sizes = master_sizes()
    with open(def_file) as stream:
        text = stream.read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(1)) / 1000, int(die.group(2)) / 1000
    image = numpy.full((int(height * SCALE) + 1, int(width * SCALE) + 1, 3), 255, numpy.uint8)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {}
    for match in re.finditer(r"- (\S+) (\S+) [^;(]*\( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
        cell_width, cell_height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x1, y1, x2, y2 = (int(value * SCALE) for value in (x, y, x + cell_width, y + cell_height))
        if master.startswith("fake"):
            image[y1:y2, x1:x2] = (60, 60, 60)
            image[y1 + 2:y2 - 2, x1 + 2:x2 - 2] = (120, 120, 120)
            continue
        if master.startswith(("TAPCELL", "FILLER")):
            continue
        colour = (205, 205, 205)
        if master.startswith(("SDF", "DFF", "ICG")):
            unit = name[len("u_block."):] if name.startswith("u_block.") else name
            for prefix, unit_colour in COLOURS:
                if unit.startswith(prefix):
                    colour = unit_colour
                    counts[prefix] = counts.get(prefix, 0) + 1
                    break
        image[y1:max(y2, y1 + 1), x1:max(x2, x1 + 1)] = colour

    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"(?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \)", pins):
        column = min(int(int(match.group(1)) / 1000 * SCALE), image.shape[1] - 3)
        row = min(int(int(match.group(2)) / 1000 * SCALE), image.shape[0] - 3)
        image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (0, 0, 0)

    write_png(png_file, image[::-1])
    print("unit_picture: " + png_file + ", registers by unit " + ", ".join(
        "%s %d" % (prefix, counts[prefix]) for prefix, _ in COLOURS if prefix in counts))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
