#!/usr/bin/env python3
"""Picture of a placed DEF with the spare clusters and revision ties marked."""
import argparse
import re
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "macro": (200, 230, 160),
    "cell": (120, 120, 120),
    "spare": (230, 30, 30),
    "revision": (30, 120, 250),
    "background": (0, 0, 0),
}
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REVISION = re.compile(r"u_revision\.g_bit\\?\[\d+\\?\]\.")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
    return die, components


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, repeatable")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, arguments.width, 3), dtype=np.uint8)

    # Spares and revision ties last, grown to a few pixels so that they show at this scale.
    layers = {"macro": [], "cell": [], "spare": [], "revision": []}
    for name, master, x, y, orient in components:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            sys.exit(f"spare_picture: no size for {master}")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if name.startswith("spare_"):
            kind = "spare"
        elif REVISION.search(name):
            kind = "revision"
        elif master.startswith(("fake", "irl_")):
            kind = "macro"
        else:
            kind = "cell"
        layers[kind].append((x, y, x + width, y + tall))
    for kind in ("macro", "cell", "spare", "revision"):
        grow = 1 if kind in ("spare", "revision") else 0
        for x0, y0, x1, y1 in layers[kind]:
            left = max(0, int((x0 - die[0]) * scale) - grow)
            right = min(arguments.width, int((x1 - die[0]) * scale) + 1 + grow)
            top = max(0, height - int((y1 - die[1]) * scale) - 1 - grow)
            bottom = min(height, height - int((y0 - die[1]) * scale) + grow)
            image[top:bottom, left:right] = COLOURS[kind]
    write_png(arguments.output, image)
    print(f"spare_picture: {len(layers['spare'])} spares, {len(layers['revision'])} revision ties, {arguments.output}")


if __name__ == "__main__":
    main()
