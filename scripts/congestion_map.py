#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# cells are coloured by the module under the top that holds them
PALETTE = [(86, 180, 233), (230, 159, 0), (0, 158, 115), (240, 228, 66), (0, 114, 178), (204, 121, 167),
           (153, 153, 255), (120, 200, 120), (255, 170, 120), (170, 120, 60)]
OTHER = (200, 200, 200)
MACRO = (60, 60, 60)
BACKGROUND = (250, 250, 250)


def read_def(path):
    units = 1000
    die = None
    cells = []
    straps = []
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "SPECIALNETS":
                section = "supply"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "SPECIALNETS"):
                section = None
            elif section == "components" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = words[1].replace("\\", "")
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    cells.append((name, words[2], x, y))
            elif section == "supply":
                match = re.search(r"M5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(2) == match.group(4):
                    x, width = int(match.group(2)) / units, int(match.group(1)) / units
                    low, high = sorted((int(match.group(3)) / units, int(match.group(5)) / units))
                    straps.append((x - width / 2, x + width / 2, low, high))
    return units, die, cells, straps


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    sizes[name] = sizes.get(name, (0.0, 0.0)) + ("block",)
    return sizes


def read_congestion(path):
    markers = []
    nets = []
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                direction = line.split()[2]
            elif line.startswith("srcs:"):
                nets = re.findall(r"net:(\S+)", line)
            elif line.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
                over = int(match.group(2)) - int(match.group(1)) if match else 0
            elif line.startswith("bbox"):
                numbers = [float(v) for v in re.findall(r"-?\d+\.\d+", line)]
                markers.append((numbers, over, nets, direction))
    return markers


# flattened logic keeps no module name, so only registers and named instances are told apart; a register of the
# top module goes by its own name
def module(name):
    if re.match(r"(_\d+_|rebuffer|input|output|clkbuf|clkload|net|place|split|hold|wire|max_length|scan_)", name):
        return "unnamed logic"
    parts = name.split(".")
    head = re.sub(r"\[\d+\]", "", parts[0])
    if len(parts) > 1:
        return head
    return re.sub(r"(\$.*|\[\d+\].*)$", "", head)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="overflow of global routing over the cells, coloured by module")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um for the text summary")
    args = parser.parse_args()

    units, die, cells, straps = read_def(args.def_path)
    sizes = read_lef_sizes(args.lefs)
    markers = read_congestion(args.congestion)
    if die is None:
        sys.exit("no DIEAREA in " + args.def_path)

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x1, y1, x2, y2, colour, blend=1.0):
        px1 = max(0, int((x1 - die[0]) * args.scale))
        px2 = min(width - 1, int((x2 - die[0]) * args.scale))
        py1 = max(0, int((die[3] - y2) * args.scale))
        py2 = min(height - 1, int((die[3] - y1) * args.scale))
        for py in range(py1, py2 + 1):
            for px in range(px1, px2 + 1):
                at = (py * width + px) * 3
                for channel in range(3):
                    pixels[at + channel] = int(pixels[at + channel] * (1 - blend) + colour[channel] * blend)

    counts = Counter(module(name) for name, master, _, _ in cells if "block" not in sizes.get(master, ())
                     and not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    ranked = [name for name, _ in counts.most_common(len(PALETTE) + 1) if name != "unnamed logic"][:len(PALETTE)]
    colours = {name: PALETTE[index] for index, name in enumerate(ranked)}

    for name, master, x, y in cells:
        size = sizes.get(master, (0.2, 0.27))
        if "block" in size:
            fill(x, y, x + size[0], y + size[1], MACRO)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            fill(x, y, x + size[0], y + size[1], colours.get(module(name), OTHER), 0.8)

    for x1, x2, low, high in straps:
        fill(x1, low, x2, high, (0, 140, 0), 0.5)

    worst = max((over for _, over, _, _ in markers), default=1) or 1
    for (x1, y1, x2, y2), over, _, _ in markers:
        fill(x1, y1, x2, y2, (220, 0, 0), 0.35 + 0.65 * min(1.0, max(over, 0) / worst))
    write_png(args.image, width, height, pixels)

    # the legend and the overflow by bin, with the nets' groups that cross the worst bins
    for name in ranked:
        print(f"module {name} cells {counts[name]} colour {colours[name]}")
    print(f"grey: unnamed logic {counts['unnamed logic']} cells and {sum(counts.values()) - counts['unnamed logic'] - sum(counts[n] for n in ranked)} others")
    bins = defaultdict(lambda: [0, 0, Counter()])
    for (x1, y1, x2, y2), over, nets, _ in markers:
        key = (int((x1 + x2) / 2 // args.bin), int((y1 + y2) / 2 // args.bin))
        bins[key][0] += 1
        bins[key][1] += max(over, 0)
        bins[key][2].update(re.sub(r"\[\d+\]$", "", net) for net in nets)
    print(f"markers {len(markers)} overflow {sum(max(o, 0) for _, o, _, _ in markers)}")

    # a horizontal marker stands for the edge to the next gcell east, so a strap in either gcell counts
    def on_strap(box, direction):
        x1, y1, x2, y2 = box
        reach = x2 + (x2 - x1) if direction == "Horizontal" else x2
        return any(low <= y2 and y1 <= high and x1 <= (left + right) / 2 <= reach for left, right, low, high in straps)

    beside = sum(1 for box, _, _, direction in markers if on_strap(box, direction))
    print(f"markers on an M5 supply strap column {beside} of {len(markers)}")
    for key, (edges, over, groups) in sorted(bins.items(), key=lambda item: -item[1][1])[:12]:
        x, y = key[0] * args.bin, key[1] * args.bin
        top = ", ".join(f"{group} {count}" for group, count in groups.most_common(6))
        print(f"bin x {x:.0f}-{x + args.bin:.0f} y {y:.0f}-{y + args.bin:.0f}: {edges} edges, {over} tracks over; {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
