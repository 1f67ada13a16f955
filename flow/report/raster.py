# PNG canvas and bitmap font

import os
import struct
import zlib

import numpy

# Glyphs of 5 x 9 pixels, one hex byte a row, bit 4 at the left
# Rows 0 to 6 stand on the baseline and rows 7 and 8 are descenders. A glyph
# of seven rows has none.
GLYPHS = {
    " ": "00000000000000",
    "0": "0e11131519110e",
    "1": "040c040404040e",
    "2": "0e11010204081f",
    "3": "1f02040201110e",
    "4": "02060a121f0202",
    "5": "1f101e0101110e",
    "6": "0608101e11110e",
    "7": "1f010204080808",
    "8": "0e11110e11110e",
    "9": "0e11110f01020c",
    "A": "0e1111111f1111",
    "B": "1e11111e11111e",
    "C": "0e11101010110e",
    "D": "1c12111111121c",
    "E": "1f10101e10101f",
    "F": "1f10101e101010",
    "G": "0e11101711110f",
    "H": "1111111f111111",
    "I": "0e04040404040e",
    "J": "0702020202120c",
    "K": "11121418141211",
    "L": "1010101010101f",
    "M": "111b1515111111",
    "N": "11111915131111",
    "O": "0e11111111110e",
    "P": "1e11111e101010",
    "Q": "0e11111115120d",
    "R": "1e11111e141211",
    "S": "0f10100e01011e",
    "T": "1f040404040404",
    "U": "1111111111110e",
    "V": "11111111110a04",
    "W": "1111111515150a",
    "X": "11110a040a1111",
    "Y": "1111110a040404",
    "Z": "1f01020408101f",
    "a": "00000e010f110f",
    "b": "1010161911111e",
    "c": "00000e1010110e",
    "d": "01010d1311110f",
    "e": "00000e111f100e",
    "f": "0609081c080808",
    "g": "00000f1111110f010e",
    "h": "10101619111111",
    "i": "04000c0404040e",
    "j": "02000602020202120c",
    "k": "10101214181412",
    "l": "0c04040404040e",
    "m": "00001a15151515",
    "n": "00001619111111",
    "o": "00000e1111110e",
    "p": "00001e1111111e1010",
    "q": "00000f1111110f0101",
    "r": "00001619101010",
    "s": "00000f100e011e",
    "t": "08081c08080906",
    "u": "0000111111130d",
    "v": "00001111110a04",
    "w": "0000111115150a",
    "x": "0000110a040a11",
    "y": "0000111111110f010e",
    "z": "00001f0204081f",
    "_": "00000000000000001f",
    "-": "0000001f000000",
    "+": "0004041f040400",
    "=": "00001f001f0000",
    ".": "00000000000c0c",
    ",": "00000000000c0c0408",
    ":": "000c0c000c0c00",
    ";": "000c0c000c0c0408",
    "/": "01010204081010",
    "[": "0e08080808080e",
    "]": "0e02020202020e",
    "(": "02040808080402",
    ")": "08040202020408",
    "*": "0004150e150400",
    "%": "18190204081303",
    "<": "02040810080402",
    ">": "08040201020408",
    "'": "04040800000000",
    "#": "0a0a1f0a1f0a0a",
    "!": "04040404040004",
    "?": "0e110102040004",
    "|": "04040404040404",
}
GLYPH_ROWS = 9
ADVANCE = 6
LINE = 11
ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir))


def build_name(path):
    # Name a file by its place in the checkout, whatever the checkout's own path
    # A relative path counts from the checkout. A file outside it is taken to
    # come from another build folder and is named as it would stand under
    # build/, from its flow/results part on, or else by its file name alone.
    absolute = os.path.normpath(path if os.path.isabs(path) else os.path.join(ROOT, path))
    relative = os.path.relpath(absolute, ROOT)
    if relative != os.pardir and not relative.startswith(os.pardir + os.sep):
        return relative.replace(os.sep, "/")
    parts = absolute.split(os.sep)
    for index in range(len(parts) - 1):
        if parts[index:index + 2] == ["flow", "results"]:
            return "/".join(["build"] + parts[index:])
    return parts[-1]


def glyph_bits(character):
    if character not in GLYPHS:
        raise ValueError(f"no glyph for {character!r}")
    text = GLYPHS[character]
    rows = [int(text[i:i + 2], 16) for i in range(0, len(text), 2)]
    rows += [0] * (GLYPH_ROWS - len(rows))
    return numpy.array([[(row >> (4 - column)) & 1 for column in range(5)] for row in rows], dtype=bool)


def rgb(value):
    return ((value >> 16) & 0xff, (value >> 8) & 0xff, value & 0xff)


def blend(colour, background, share):
    return tuple(int(round(share * c + (1.0 - share) * b)) for c, b in zip(rgb(colour), rgb(background)))


class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = numpy.empty((height, width, 3), dtype=numpy.uint8)
        self.pixels[:, :] = rgb(background)

    def fill(self, left, top, right, bottom, colour):
        x0 = max(0, int(round(left)))
        y0 = max(0, int(round(top)))
        x1 = min(self.width, max(x0 + 1, int(round(right))))
        y1 = min(self.height, max(y0 + 1, int(round(bottom))))
        if x0 < x1 and y0 < y1:
            self.pixels[y0:y1, x0:x1] = rgb(colour) if isinstance(colour, int) else colour

    def frame(self, left, top, right, bottom, colour, line=1):
        self.fill(left, top, right, top + line, colour)
        self.fill(left, bottom - line, right, bottom, colour)
        self.fill(left, top, left + line, bottom, colour)
        self.fill(right - line, top, right, bottom, colour)

    def line(self, x0, y0, x1, y1, colour, width=1):
        # Step at most one pixel at a time and stamp a square of the width
        steps = int(numpy.ceil(max(abs(x1 - x0), abs(y1 - y0)))) + 1
        offset = (width - 1) / 2
        paint = rgb(colour) if isinstance(colour, int) else colour
        xs = numpy.rint(numpy.linspace(x0, x1, steps) - offset).astype(int)
        ys = numpy.rint(numpy.linspace(y0, y1, steps) - offset).astype(int)
        for dx in range(width):
            for dy in range(width):
                x = xs + dx
                y = ys + dy
                inside = (x >= 0) & (x < self.width) & (y >= 0) & (y < self.height)
                self.pixels[y[inside], x[inside]] = paint

    def marker(self, x, y, radius, colour, shape="disc", outline=None):
        # Draw the outline as the same shape one pixel larger, underneath
        if outline is not None:
            self.marker(x, y, radius + 1, outline, shape)
        size = int(numpy.ceil(radius))
        dy, dx = numpy.mgrid[-size:size + 1, -size:size + 1]
        if shape == "disc":
            mask = dx * dx + dy * dy <= radius * radius + 0.5
        elif shape == "diamond":
            mask = abs(dx) + abs(dy) <= radius
        elif shape == "triangle":
            mask = (dy <= radius) & (2 * abs(dx) <= dy + radius)
        elif shape == "square":
            mask = (abs(dx) <= radius) & (abs(dy) <= radius)
        elif shape == "ring":
            distance = dx * dx + dy * dy
            mask = (distance <= radius * radius + 0.5) & (distance >= (radius - 1.5) ** 2)
        else:
            raise ValueError(f"no marker shape {shape!r}")
        left = int(round(x)) - size
        top = int(round(y)) - size
        x0, y0 = max(0, left), max(0, top)
        x1, y1 = min(self.width, left + 2 * size + 1), min(self.height, top + 2 * size + 1)
        if x0 < x1 and y0 < y1:
            region = self.pixels[y0:y1, x0:x1]
            region[mask[y0 - top:y1 - top, x0 - left:x1 - left]] = rgb(colour) if isinstance(colour, int) else colour

    def text_width(self, text, scale=1):
        return (len(text) * ADVANCE - 1) * scale

    def text(self, left, top, text, colour, scale=1):
        x = int(round(left))
        y = int(round(top))
        for character in text:
            bits = glyph_bits(character)
            if scale > 1:
                bits = bits.repeat(scale, axis=0).repeat(scale, axis=1)
            height, width = bits.shape
            x0, y0 = max(0, x), max(0, y)
            x1, y1 = min(self.width, x + width), min(self.height, y + height)
            if x0 < x1 and y0 < y1:
                region = self.pixels[y0:y1, x0:x1]
                region[bits[y0 - y:y1 - y, x0 - x:x1 - x]] = rgb(colour)
            x += ADVANCE * scale

    def crop(self, height):
        self.height = min(self.height, height)
        self.pixels = self.pixels[:self.height]

    def write_png(self, path):
        # Write 8-bit RGB rows, each behind a zero filter byte
        raw = numpy.zeros((self.height, self.width * 3 + 1), dtype=numpy.uint8)
        raw[:, 1:] = self.pixels.reshape(self.height, self.width * 3)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in ((b"IHDR", header), (b"IDAT", zlib.compress(raw.tobytes(), 6)), (b"IEND", b"")):
                png.write(struct.pack(">I", len(data)) + kind + data)
                png.write(struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
