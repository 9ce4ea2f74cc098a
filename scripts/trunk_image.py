"""Picture of a level's routed clock trunks, from scripts/trunk_image.tcl's listing.

Partitions and memories in grey, trunk wires on Metal4 in green, on Metal5
in blue, on TopMetal1 in red and on any other layer in black, each drawn a
pixel wider on every side so that it shows at the picture's scale."""

import argparse
import sys

from congestion_map import write_png

COLOURS = {"Metal4": (0x20, 0xa0, 0x40), "Metal5": (0x20, 0x50, 0xd0), "TopMetal1": (0xd0, 0x20, 0x20)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    die = None
    blocks = []
    wires = []
    with open(args.listing) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            try:
                if fields[0] == "die":
                    die = [float(value) for value in fields[1:5]]
                elif fields[0] == "block":
                    blocks.append([float(value) for value in fields[1:5]])
                elif fields[0] == "wire":
                    wires.append((fields[1], [float(value) for value in fields[2:6]]))
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError):
                sys.exit(f"{args.listing}:{number}: unreadable line: {line.strip()}")
    if die is None or not wires:
        sys.exit(f"{args.listing}: no die or no trunk wire")

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = args.width / die_width
    width = args.width
    height = int(round(die_height * scale))
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, min(width - 1, int((x0 - die[0]) * scale) - grow))
        right = max(left + 1, min(width, int(round((x1 - die[0]) * scale)) + grow))
        top = max(0, min(height - 1, int((die[3] - y1) * scale) - grow))
        bottom = max(top + 1, min(height, int(round((die[3] - y0) * scale)) + grow))
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:(y * width + right) * 3] = bytes(colour) * (right - left)

    for box in blocks:
        fill(*box, (0xd0, 0xd4, 0xd8))
    lengths = {}
    for layer, box in wires:
        fill(*box, COLOURS.get(layer, (0, 0, 0)), grow=1)
        lengths[layer] = lengths.get(layer, 0.0) + max(box[2] - box[0], box[3] - box[1])
    write_png(args.png, width, height, pixels)
    summary = ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(lengths.items()))
    print(f"{args.png}: {len(wires)} trunk wire shapes, {summary}")


if __name__ == "__main__":
    main()
