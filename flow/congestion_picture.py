"""PNG of a level's global-route congestion: the report's overflowing gcell
edges in red over the macros' outlines in grey.

python3 flow/congestion_picture.py DEF CONGESTION_REPORT OUTPUT.png LEF...
"""
import re
import struct
import sys
import zlib

WIDTH = 600


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    boxes = []
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    pattern = r"- \S+ (\S+)[^;]*?\+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)"
    for master, x, y, orientation in re.findall(pattern, components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        boxes.append((x, y, x + width, y + height))
    return die, boxes


def read_congestion(path):
    markers = []
    congestion = 0
    for line in open(path):
        match = re.search(r"congestion:(\d+)", line)
        if match:
            congestion = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            markers.append(([float(value) for value in match.groups()], congestion))
    return markers


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    def_file, report, output = sys.argv[1:4]
    die, boxes = read_def(def_file, macro_sizes(sys.argv[4:]))
    markers = read_congestion(report)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * WIDTH * height * 3)

    def fill(box, colour, blend=1.0):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(WIDTH - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height - 1, int((box[3] - die[1]) * scale))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * WIDTH
            for x in range(x0, x1 + 1):
                index = (row + x) * 3
                for channel in range(3):
                    old = pixels[index + channel]
                    pixels[index + channel] = int(old + (colour[channel] - old) * blend)

    for box in boxes:
        fill(box, (190, 190, 190))
    # the worse a gcell edge overflows, the darker its red
    worst = max([congestion for _, congestion in markers] or [1])
    for box, congestion in markers:
        fill(box, (200, 0, 0), 0.3 + 0.7 * congestion / worst)
    write_png(output, pixels, WIDTH, height)
    print("congestion picture: %d markers, worst overflow %d tracks, %s" % (len(markers), worst, output))


if __name__ == "__main__":
    main()
