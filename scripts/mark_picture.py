#!/usr/bin/env python3
"""Mark placed cells, such as the spares, on a layout picture.

The picture must show exactly the die (save_image -area with the die's
box), so that a DEF coordinate maps straight onto a pixel. Each marked
cell gets a box of at least --min-size pixels around it.
"""
import argparse
import re
import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path}: not a PNG")
    pos, idat, header = 8, b"", None
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color != 6 or interlace != 0:
        raise ValueError(f"{path}: only 8-bit RGBA without interlace is read")
    raw = zlib.decompress(idat)
    stride = width * 4
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for x in range(stride):
            left = line[x - 4] if x >= 4 else 0
            up = previous[x]
            corner = previous[x - 4] if x >= 4 else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                pa, pb, pc = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                line[x] = (line[x] + (left if pa <= pb and pa <= pc else up if pb <= pc else corner)) & 255
            elif kind != 0:
                raise ValueError(f"{path}: unknown filter {kind}")
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_sizes(lefs):
    sizes, name = {}, None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(def_path, prefix):
    units, die, cells = None, None, []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.lstrip().startswith("- " + prefix):
                match = pattern.match(line)
                if match:
                    cells.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
    if units is None or die is None:
        raise ValueError(f"{def_path}: no units or die area")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--png", required=True, help="picture of the die, marked in place")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--prefix", default="spare_g")
    parser.add_argument("--min-size", type=int, default=6)
    args = parser.parse_args()
    try:
        width, height, rows = read_png(args.png)
        sizes = read_sizes(args.lef)
        units, die, cells = read_cells(args.def_file, args.prefix)
    except (OSError, ValueError, KeyError, struct.error, zlib.error) as error:
        print(f"mark_picture: FAIL: {error}")
        return 2
    if not cells:
        print(f"mark_picture: FAIL: no placed cell named {args.prefix}* in {args.def_file}")
        return 1
    scale_x = width / ((die[2] - die[0]) / units)
    scale_y = height / ((die[3] - die[1]) / units)
    colour = (255, 0, 255, 255)
    for name, master, x, y in cells:
        cell_width, cell_height = sizes.get(master, (0.5, 0.27))
        x0 = (x - die[0]) / units * scale_x
        x1 = x0 + cell_width * scale_x
        y1 = height - (y - die[1]) / units * scale_y
        y0 = y1 - cell_height * scale_y
        grow_x = max(0.0, (args.min_size - (x1 - x0)) / 2)
        grow_y = max(0.0, (args.min_size - (y1 - y0)) / 2)
        left, right = int(x0 - grow_x), int(x1 + grow_x)
        top, bottom = int(y0 - grow_y), int(y1 + grow_y)
        for py in range(max(0, top), min(height, bottom + 1)):
            for px in range(max(0, left), min(width, right + 1)):
                if py in (top, bottom) or px in (left, right):
                    rows[py][px * 4:px * 4 + 4] = bytes(colour)
    write_png(args.png, width, height, rows)
    print(f"mark_picture: {len(cells)} cells marked on {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
