#!/usr/bin/env python3
"""Draws the density regions and the register clouds over a candidate's layout picture."""

import argparse
import struct
import sys

import klayout.lay as lay
import numpy

DOT = 1


def read_png(path):
    buffer = lay.PixelBuffer.read_png(path)
    data = buffer.to_bytes()
    width, height = struct.unpack("<II", data[:8])
    return numpy.frombuffer(data[8:], dtype=numpy.uint32).reshape(height, width).copy()


def write_png(pixels, path):
    height, width = pixels.shape
    buffer = lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + pixels.tobytes())
    buffer.write_png(path)


def dashed_box(pixels, x0, y0, x1, y1, colour, dash=6):
    height, width = pixels.shape
    value = numpy.uint32(0xFF000000 | colour)
    for y in (y0, y1):
        if 0 <= y < height:
            xs = numpy.arange(min(x0, x1), max(x0, x1) + 1)
            xs = xs[((xs // dash) % 2 == 0) & (xs >= 0) & (xs < width)]
            pixels[y, xs] = value
    for x in (x0, x1):
        if 0 <= x < width:
            ys = numpy.arange(min(y0, y1), max(y0, y1) + 1)
            ys = ys[((ys // dash) % 2 == 0) & (ys >= 0) & (ys < height)]
            pixels[ys, x] = value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("marks", help="regions, groups and registers written by the report")
    parser.add_argument("parts", help="folder with layout.png and view.txt from the layout picture")
    parser.add_argument("output", help="picture to write")
    args = parser.parse_args()

    try:
        pixels = read_png(args.parts + "/layout.png")
        labels = read_png(args.parts + "/labels.png")
        view = None
        colours = {}
        with open(args.parts + "/view.txt") as handle:
            for line in handle:
                words = line.split()
                if words[0] == "view":
                    view = [float(word) for word in words[1:6]]
                elif words[0] == "colour":
                    colours[int(words[1])] = int(words[2], 16)
        regions = []
        registers = []
        with open(args.marks) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "region":
                    regions.append([float(field) for field in fields[2:6]])
                elif fields[0] == "register":
                    registers.append((int(fields[1]), float(fields[2]), float(fields[3])))
    except (OSError, RuntimeError, ValueError, IndexError) as error:
        print("candidate_picture.py: %s" % error, file=sys.stderr)
        return 1
    if labels.shape != pixels.shape:
        print("candidate_picture.py: the labels are %s pixels, the layout %s" % (labels.shape, pixels.shape), file=sys.stderr)
        return 1
    if view is None or not regions or not registers:
        print("candidate_picture.py: no view, regions or registers", file=sys.stderr)
        return 1

    left, _bottom, _right, top, scale = view
    height, width = pixels.shape

    def pixel(x, y):
        return int(round((x - left) / scale)), int(round((top - y) / scale))

    missing = sorted({group for group, _x, _y in registers if group not in colours})
    if missing:
        print("candidate_picture.py: no colour for groups %s" % missing, file=sys.stderr)
        return 1
    for group, x, y in registers:
        column, row = pixel(x, y)
        rows = slice(max(row - DOT, 0), min(row + DOT + 1, height))
        columns = slice(max(column - DOT, 0), min(column + DOT + 1, width))
        pixels[rows, columns] = numpy.uint32(0xFF000000 | colours[group])
    for x0, y0, x1, y1 in regions:
        dashed_box(pixels, *pixel(x0, y0), *pixel(x1, y1), 0xFFFFFF)

    # Names and legend go over everything, where the label layer is not background
    text = (labels & 0xFFFFFF) != (labels[0, 0] & 0xFFFFFF)
    pixels[text] = labels[text]

    write_png(pixels, args.output)
    print("%s: %d by %d, %d regions, %d registers" % (args.output, width, height, len(regions), len(registers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
