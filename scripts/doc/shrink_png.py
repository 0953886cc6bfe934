"""Write a PNG image scaled down by a whole factor, each pixel the mean of its block."""
import sys

import klayout.lay as lay


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: shrink_png.py IN.png OUT.png FACTOR")
    source = lay.PixelBuffer.read_png(argv[1])
    factor = int(argv[3])
    width = source.width() // factor
    height = source.height() // factor
    if factor < 1 or width == 0 or height == 0:
        sys.exit(f"shrink_png: factor {argv[3]} does not fit {source.width()} by {source.height()} pixels")
    result = lay.PixelBuffer(width, height)
    result.transparent = source.transparent
    count = factor * factor
    for y in range(height):
        for x in range(width):
            sums = [0, 0, 0, 0]
            for dy in range(factor):
                for dx in range(factor):
                    value = source.pixel(x * factor + dx, y * factor + dy)
                    for channel in range(4):
                        sums[channel] += (value >> (8 * channel)) & 0xFF
            mean = 0
            for channel in range(4):
                mean |= (sums[channel] // count) << (8 * channel)
            result.set_pixel(x, y, mean)
    result.write_png(argv[2])
    print(f"[picture] {argv[1]} ({source.width()} px) to {argv[2]} ({width} px)")


if __name__ == "__main__":
    main(sys.argv)
