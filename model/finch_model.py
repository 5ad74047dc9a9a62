"""Bit-exact reference model of the Finch-DEC block decoder, with the encoder that feeds it."""

import math
from collections import namedtuple

BLOCK_BITS = 256
HEADER_BITS = 20
BEAT_BITS = 64
BEATS_PER_BLOCK = BLOCK_BITS // BEAT_BITS
PLANES = 4
COEFFICIENTS = 32
GROUPS = 8
GROUP_SIZE = 4
BLOCK_WIDTH = 16
BLOCK_LINES = 2
Q_LEVELS = 16
COUNT_MODULUS = 16
QUANT_MIN = -16384
QUANT_MAX = 16383
WORD_MASK = 0xFFFF
BEAT_MASK = (1 << BEAT_BITS) - 1

PREFIX_CODES = ("0", "+1", "-1", "+2", "-2", "escape")

ParsedBlock = namedtuple(
    "ParsedBlock",
    "q_level predictions codes counts coefficients length",
)


def wrap16(value):
    """Value modulo 2^16, read as 16-bit two's complement."""
    value &= WORD_MASK
    if value & 0x8000:
        return value - 0x10000
    return value


def sign_extend(value, size):
    if size == 0:
        return 0
    if value & (1 << (size - 1)):
        return value - (1 << size)
    return value


def read_bits(block, position, size):
    """Field of size bits with its least significant bit at position; bits past 255 read as 0."""
    return (block >> position) & ((1 << size) - 1)


def check_block(block):
    if not 0 <= block < (1 << BLOCK_BITS):
        raise ValueError("block must be a 256-bit unsigned value")


# Parser

def decode_prefix(block, position, prediction):
    """Returns (count, code name, next position) for the prefix code at position."""
    if read_bits(block, position, 1) == 0:
        return prediction, "0", position + 1

    if read_bits(block, position + 1, 1) == 0:
        if read_bits(block, position + 2, 1) == 0:
            return (prediction + 1) % COUNT_MODULUS, "+1", position + 3
        return (prediction - 1) % COUNT_MODULUS, "-1", position + 3

    if read_bits(block, position + 2, 1) == 0:
        if read_bits(block, position + 3, 1) == 0:
            return (prediction + 2) % COUNT_MODULUS, "+2", position + 4
        return (prediction - 2) % COUNT_MODULUS, "-2", position + 4

    return read_bits(block, position + 3, 4), "escape", position + 7


def parse_fields(block):
    """Full parse of a block: header, prefix codes, counts and coded q values of every group."""
    check_block(block)
    q_level = read_bits(block, 0, 4)
    predictions = [read_bits(block, 4 + 4 * plane, 4) for plane in range(PLANES)]
    codes = []
    counts = []
    coefficients = []
    position = HEADER_BITS

    for plane in range(PLANES):
        plane_codes = []
        plane_counts = []
        plane_coefficients = []
        prediction = predictions[plane]

        for group in range(GROUPS):
            count, code, position = decode_prefix(block, position, prediction)
            for k in range(GROUP_SIZE):
                field = read_bits(block, position, count)
                plane_coefficients.append(sign_extend(field, count))
                position += count
            plane_codes.append(code)
            plane_counts.append(count)
            prediction = count

        codes.append(plane_codes)
        counts.append(plane_counts)
        coefficients.append(plane_coefficients)

    return ParsedBlock(q_level, predictions, codes, counts, coefficients, position)


def parse(block):
    """Returns (q_level, coefficients[4][32]) with coded q values in stream order."""
    fields = parse_fields(block)
    return fields.q_level, fields.coefficients


# Dequantizer

def subband_bias(index):
    vertical = index // BLOCK_WIDTH
    position = index % BLOCK_WIDTH
    if position < 2:
        level = 0
    elif position < 4:
        level = 1
    elif position < 8:
        level = 2
    else:
        level = 3
    return 4 - level - vertical


def subband_shift(q_level, index):
    return max(0, q_level - subband_bias(index))


def dequantize_value(q, shift):
    if q == 0:
        return 0
    if shift == 0:
        return wrap16(q)
    magnitude = (abs(q) << shift) + (1 << (shift - 1))
    if q < 0:
        return wrap16(-magnitude)
    return wrap16(magnitude)


def dequantize(q_level, plane):
    """Dequantizes the 32 coded values of one plane."""
    return [dequantize_value(q, subband_shift(q_level, i)) for i, q in enumerate(plane)]


# Inverse wavelet

def inverse_vertical(plane):
    """Returns (line 0, line 1), the 16 row positions of each line."""
    line0 = []
    line1 = []
    for j in range(BLOCK_WIDTH):
        low = plane[j]
        high = plane[BLOCK_WIDTH + j]
        x0 = wrap16(low - ((high + high + 2) >> 2))
        x1 = wrap16(high + x0)
        line0.append(x0)
        line1.append(x1)
    return line0, line1


def inverse_horizontal_level(s, d):
    """One inverse lifting level: M values of s and of d give 2M samples."""
    size = len(s)
    x = [0] * (2 * size)

    for n in range(size):
        left = d[n - 1] if n > 0 else d[0]
        x[2 * n] = wrap16(s[n] - ((left + d[n] + 2) >> 2))

    for n in range(size):
        right = x[2 * n + 2] if n < size - 1 else x[2 * size - 2]
        x[2 * n + 1] = wrap16(d[n] + ((x[2 * n] + right) >> 1))

    return x


def inverse_horizontal(row):
    """Levels 3, 2 and 1 on the 16 row positions of one line; returns its 16 samples."""
    samples = inverse_horizontal_level(row[0:2], row[2:4])
    samples = inverse_horizontal_level(samples, row[4:8])
    return inverse_horizontal_level(samples, row[8:16])


# Color transform and output

def inverse_rct(y, cb, cr):
    """Returns (R, G, B) as 16-bit values before the clamp."""
    g = wrap16(y - ((cb + cr) >> 2))
    r = wrap16(cr + g)
    b = wrap16(cb + g)
    return r, g, b


def clamp(value):
    return min(255, max(0, value))


def pack_pixel(a, r, g, b):
    return (a << 24) | (r << 16) | (g << 8) | b


def unpack_pixel(pixel):
    return (pixel >> 24) & 0xFF, (pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF


def reconstruct(dequantized):
    """Samples [line][x] as (A, R, G, B) 16-bit values before the clamp."""
    planes = []
    for plane in dequantized:
        lines = inverse_vertical(plane)
        planes.append([inverse_horizontal(line) for line in lines])

    samples = []
    for line in range(BLOCK_LINES):
        line_samples = []
        for x in range(BLOCK_WIDTH):
            a = planes[0][line][x]
            r, g, b = inverse_rct(planes[1][line][x], planes[2][line][x], planes[3][line][x])
            line_samples.append((a, r, g, b))
        samples.append(line_samples)
    return samples


def decode_block(block):
    """Returns (q_level, coefficients[4][32], dequantized[4][32], pixels[2][16])."""
    q_level, coefficients = parse(block)
    dequantized = [dequantize(q_level, plane) for plane in coefficients]
    samples = reconstruct(dequantized)
    pixels = [
        [pack_pixel(*(clamp(value) for value in sample)) for sample in line]
        for line in samples
    ]
    return q_level, coefficients, dequantized, pixels


# Forward transform

def forward_rct(pixel):
    """Returns (A, Y, Cb, Cr) of one ARGB pixel."""
    a, r, g, b = unpack_pixel(pixel)
    y = (r + 2 * g + b) >> 2
    return a, y, b - g, r - g


def forward_horizontal_level(x):
    """One forward lifting level: 2M samples give (s, d) of M values each."""
    size = len(x) // 2
    d = [0] * size
    s = [0] * size

    for n in range(size):
        right = x[2 * n + 2] if n < size - 1 else x[2 * size - 2]
        d[n] = wrap16(x[2 * n + 1] - ((x[2 * n] + right) >> 1))

    for n in range(size):
        left = d[n - 1] if n > 0 else d[0]
        s[n] = wrap16(x[2 * n] + ((left + d[n] + 2) >> 2))

    return s, d


def forward_horizontal(samples):
    """Levels 1, 2 and 3 on the 16 samples of one line; returns its 16 row positions."""
    s1, d1 = forward_horizontal_level(samples)
    s2, d2 = forward_horizontal_level(s1)
    s3, d3 = forward_horizontal_level(s2)
    return s3 + d3 + d2 + d1


def forward_vertical(line0, line1):
    """Returns the 32 coefficients of one plane, L at 0 to 15 and H at 16 to 31."""
    low = []
    high = []
    for x0, x1 in zip(line0, line1):
        h = wrap16(x1 - x0)
        low.append(wrap16(x0 + ((h + h + 2) >> 2)))
        high.append(h)
    return low + high


def forward_transform(pixels):
    """Coefficients [4][32] of a 16x2 block of ARGB pixels."""
    planes = []
    for plane in range(PLANES):
        rows = [
            forward_horizontal([forward_rct(pixel)[plane] for pixel in line])
            for line in pixels
        ]
        planes.append(forward_vertical(rows[0], rows[1]))
    return planes


# Encoder

def quantize(value, shift):
    magnitude = abs(value) >> shift
    q = -magnitude if value < 0 else magnitude
    return min(QUANT_MAX, max(QUANT_MIN, q))


def group_count(values):
    """Smallest n with -2^(n-1) <= v < 2^(n-1) for every value (0 for four zeros)."""
    count = 0
    for value in values:
        if value > 0:
            count = max(count, value.bit_length() + 1)
        elif value < 0:
            count = max(count, (-value - 1).bit_length() + 1)
    return count


def prefix_bits(count, prediction):
    """Shortest prefix code for count, as bits in stream order."""
    change = (count - prediction) % COUNT_MODULUS
    if change == 0:
        return [0]
    if change == 1:
        return [1, 0, 0]
    if change == COUNT_MODULUS - 1:
        return [1, 0, 1]
    if change == 2:
        return [1, 1, 0, 0]
    if change == COUNT_MODULUS - 2:
        return [1, 1, 0, 1]
    return [1, 1, 1] + [(count >> k) & 1 for k in range(4)]


def pack_block(q_level, predictions, coefficients):
    """Returns (value, length) of the coded block; value holds all bits even past 255."""
    value = q_level
    for plane in range(PLANES):
        value |= predictions[plane] << (4 + 4 * plane)
    position = HEADER_BITS

    for plane in range(PLANES):
        prediction = predictions[plane]
        for group in range(GROUPS):
            values = coefficients[plane][GROUP_SIZE * group:GROUP_SIZE * (group + 1)]
            count = group_count(values)
            for bit in prefix_bits(count, prediction):
                value |= bit << position
                position += 1
            for coefficient in values:
                value |= (coefficient & ((1 << count) - 1)) << position
                position += count
            prediction = count

    return value, position


def quantize_block(q_level, planes):
    return [
        [quantize(value, subband_shift(q_level, i)) for i, value in enumerate(plane)]
        for plane in planes
    ]


def encode_block(pixels):
    """Codes a 16x2 block of ARGB pixels at the smallest quantizer level that fits 256 bits."""
    planes = forward_transform(pixels)

    for q_level in range(Q_LEVELS):
        quantized = quantize_block(q_level, planes)
        predictions = [group_count(plane[0:GROUP_SIZE]) for plane in quantized]
        block, length = pack_block(q_level, predictions, quantized)
        if length > BLOCK_BITS:
            continue

        # Coded values must parse back exactly
        if parse(block) != (q_level, quantized):
            raise AssertionError("coded block does not parse to its quantized values")
        return block

    raise ValueError("block does not fit at any quantizer level")


# Frames

def check_size(width, height):
    if width % BLOCK_WIDTH or not BLOCK_WIDTH <= width <= 3840:
        raise ValueError("width must be a multiple of 16 from 16 to 3840")
    if height % BLOCK_LINES or not BLOCK_LINES <= height <= 2160:
        raise ValueError("height must be a multiple of 2 from 2 to 2160")


def block_to_beats(block):
    return [(block >> (BEAT_BITS * beat)) & BEAT_MASK for beat in range(BEATS_PER_BLOCK)]


def beats_to_block(beats):
    block = 0
    for beat, value in enumerate(beats):
        block |= (value & BEAT_MASK) << (BEAT_BITS * beat)
    return block


def frame_blocks(image, width, height):
    """The 16x2 pixel blocks of image[line][x] in raster order of block rows."""
    check_size(width, height)
    blocks = []
    for row in range(height // BLOCK_LINES):
        for column in range(width // BLOCK_WIDTH):
            left = BLOCK_WIDTH * column
            lines = image[BLOCK_LINES * row:BLOCK_LINES * (row + 1)]
            blocks.append([list(line[left:left + BLOCK_WIDTH]) for line in lines])
    return blocks


def encode_frame(image, width, height):
    """Beats of a frame, image given as height lines of width ARGB pixels."""
    beats = []
    for pixels in frame_blocks(image, width, height):
        beats.extend(block_to_beats(encode_block(pixels)))
    return beats


def decode_frame_image(beats, width, height):
    """Decoded frame as height lines of width ARGB pixels."""
    check_size(width, height)
    columns = width // BLOCK_WIDTH
    rows = height // BLOCK_LINES
    if len(beats) != columns * rows * BEATS_PER_BLOCK:
        raise ValueError("frame needs exactly (width/16)*(height/2)*4 beats")

    image = [[0] * width for line in range(height)]
    for index in range(columns * rows):
        first = BEATS_PER_BLOCK * index
        block = beats_to_block(beats[first:first + BEATS_PER_BLOCK])
        pixels = decode_block(block)[3]
        row, column = divmod(index, columns)
        for line in range(BLOCK_LINES):
            left = BLOCK_WIDTH * column
            image[BLOCK_LINES * row + line][left:left + BLOCK_WIDTH] = pixels[line]
    return image


def image_to_pairs(image):
    pairs = []
    for line in image:
        for x in range(0, len(line), 2):
            pairs.append((line[x + 1] << 32) | line[x])
    return pairs


def decode_frame(beats, width, height):
    """Pixel pairs of a frame, lines top to bottom, pairs left to right, left pixel in bits 31:0."""
    return image_to_pairs(decode_frame_image(beats, width, height))


def psnr(original, decoded):
    """PSNR in dB over the four 8-bit channels of two equal lists of ARGB pixels."""
    total = 0
    for first, second in zip(original, decoded):
        for shift in (0, 8, 16, 24):
            difference = ((first >> shift) & 0xFF) - ((second >> shift) & 0xFF)
            total += difference * difference
    if total == 0:
        return float("inf")
    mean = total / (4 * len(original))
    return 10 * math.log10(255 * 255 / mean)
