"""Draw a congestion map, written by congestion_map.tcl, as a PNG."""

import argparse
import sys

import klayout.lay as lay

# usage over capacity: blue, green, yellow, red at full, dark red beyond
STOPS = [(0.0, (40, 60, 160)), (0.4, (40, 170, 90)), (0.7, (240, 220, 60)), (1.0, (220, 40, 30))]
OVER = (110, 0, 20)
MACRO = (255, 255, 255)
BACKGROUND = (0, 0, 0)


def colour(ratio):
    if ratio > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def pack(rgb):
    return 0xFF000000 | (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    window = None
    macros = []
    gcells = []
    with open(args.map) as lines:
        for line in lines:
            fields = line.strip().split(",")
            if fields[0] == "window":
                window = [int(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([int(value) for value in fields[1:5]])
            elif fields[0] == "gcell":
                gcells.append(([int(value) for value in fields[1:5]], float(fields[5])))
            else:
                print(f"congestion: unread line: {line.strip()}", file=sys.stderr)
                return 1
    if window is None or not gcells:
        print("congestion: the map has no window or no gcells", file=sys.stderr)
        return 1

    # the legend stands at the right: a bar from 0 at the bottom to 120 % at the top, ticks every 20 %
    legend = 60
    map_width = args.width - legend
    scale = map_width / (window[2] - window[0])
    height = round((window[3] - window[1]) * scale)
    buffer = lay.PixelBuffer(args.width, height)
    buffer.fill(pack(BACKGROUND))

    def pixels(box):
        x0 = max(0, round((box[0] - window[0]) * scale))
        x1 = min(map_width, round((box[2] - window[0]) * scale))
        y0 = max(0, round((window[3] - box[3]) * scale))
        y1 = min(height, round((window[3] - box[1]) * scale))
        return x0, y0, x1, y1

    for box, ratio in gcells:
        x0, y0, x1, y1 = pixels(box)
        value = pack(colour(ratio))
        for y in range(y0, y1):
            for x in range(x0, x1):
                buffer.set_pixel(x, y, value)

    for box in macros:
        x0, y0, x1, y1 = pixels(box)
        if x0 >= x1 or y0 >= y1:
            continue
        for x in range(x0, x1):
            for y in (y0, y0 + 1, y1 - 2, y1 - 1):
                if 0 <= y < height:
                    buffer.set_pixel(x, y, pack(MACRO))
        for y in range(y0, y1):
            for x in (x0, x0 + 1, x1 - 2, x1 - 1):
                if 0 <= x < map_width:
                    buffer.set_pixel(x, y, pack(MACRO))

    top = 1.2
    bar_x0 = map_width + 15
    bar_x1 = map_width + 40
    for y in range(height):
        value = pack(colour(top * (height - 1 - y) / (height - 1)))
        for x in range(bar_x0, bar_x1):
            buffer.set_pixel(x, y, value)
    for tick in range(0, 7):
        y = min(height - 1, round((height - 1) * (1 - tick * 0.2 / top)))
        for x in range(bar_x1, bar_x1 + 8 + (6 if tick == 5 else 0)):
            buffer.set_pixel(x, y, pack(MACRO))

    buffer.write_png(args.picture)
    over = sum(1 for _, ratio in gcells if ratio > 1.0)
    print(f"congestion: {args.picture}, {len(gcells)} gcells, {over} over capacity, "
          f"highest {max(ratio for _, ratio in gcells):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
