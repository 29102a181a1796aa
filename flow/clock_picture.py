#!/usr/bin/env python3
"""Puts the clock tree picture together from the main view, the inset and the marks beside them."""

import argparse
import struct
import sys

import klayout.lay as lay
import numpy


def read_png(path):
    buffer = lay.PixelBuffer.read_png(path)
    data = buffer.to_bytes()
    width, height = struct.unpack("<II", data[:8])
    return numpy.frombuffer(data[8:], dtype=numpy.uint32).reshape(height, width).copy()


def write_png(pixels, path):
    height, width = pixels.shape
    buffer = lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + pixels.tobytes())
    buffer.write_png(path)


def rectangle(pixels, x0, y0, x1, y1, colour, dash=0):
    """Outline clipped to the picture, dashed where dash is a length in pixels."""
    height, width = pixels.shape
    value = numpy.uint32(0xFF000000 | colour)

    def keep(count):
        steps = numpy.arange(count)
        return steps if not dash else steps[(steps // dash) % 2 == 0]

    for y in (y0, y1):
        if 0 <= y < height:
            xs = x0 + keep(x1 - x0 + 1)
            xs = xs[(xs >= 0) & (xs < width)]
            pixels[y, xs] = value
    for x in (x0, x1):
        if 0 <= x < width:
            ys = y0 + keep(y1 - y0 + 1)
            ys = ys[(ys >= 0) & (ys < height)]
            pixels[ys, x] = value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("parts", help="folder with main.png, inset.png and marks.txt")
    parser.add_argument("output", help="picture to write")
    args = parser.parse_args()

    try:
        main_view = read_png(args.parts + "/main.png")
        inset = read_png(args.parts + "/inset.png")
        with open(args.parts + "/marks.txt") as handle:
            marks = [line.split() for line in handle if line.strip()]
    except (OSError, RuntimeError, ValueError) as error:
        print("clock_picture.py: %s" % error, file=sys.stderr)
        return 1

    height, width = main_view.shape
    placed = False
    for words in marks:
        try:
            kind, numbers = words[0], [int(word) for word in words[1:5]]
            colour = int(words[5], 16) if len(words) == 6 else None
        except (IndexError, ValueError):
            print("clock_picture.py: mark not understood: %s" % " ".join(words), file=sys.stderr)
            return 1
        if kind == "inset" and len(words) == 3:
            x, y = numbers
            rows, columns = inset.shape
            if x < 0 or y < 0 or x + columns > width or y + rows > height:
                print("clock_picture.py: the inset of %d by %d at %d, %d leaves the picture of %d by %d" %
                      (columns, rows, x, y, width, height), file=sys.stderr)
                return 1
            main_view[y:y + rows, x:x + columns] = inset
            rectangle(main_view, x - 1, y - 1, x + columns, y + rows, 0xFFFFFF)
            placed = True
        elif kind == "frame" and colour is not None:
            rectangle(main_view, *numbers, colour)
        elif kind == "box" and colour is not None:
            rectangle(main_view, *numbers, colour, dash=6)
        else:
            print("clock_picture.py: mark not understood: %s" % " ".join(words), file=sys.stderr)
            return 1
    if not placed:
        print("clock_picture.py: no inset mark", file=sys.stderr)
        return 1

    write_png(main_view, args.output)
    print("%s: %d by %d, %d marks" % (args.output, width, height, len(marks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
