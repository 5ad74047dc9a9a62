#!/usr/bin/env python3
"""Self-test of the reference model against values worked by hand from the specification."""

import random
import statistics
import sys
import traceback

import finch_model as model
import gen_cases


def block_from_bits(bits):
    """Block from a string of bits in stream order (bit 0 first), spaces ignored."""
    bits = bits.replace(" ", "")
    assert len(bits) <= model.BLOCK_BITS
    return sum(1 << position for position, bit in enumerate(bits) if bit == "1")


def field(value, size):
    """Bits of a field in stream order, least significant first."""
    return "".join(str((value >> k) & 1) for k in range(size))


def test_dequantize_values():
    assert model.dequantize_value(0, 5) == 0
    assert model.dequantize_value(5, 0) == 5
    assert model.dequantize_value(-7, 0) == -7
    assert model.dequantize_value(1, 1) == 3
    assert model.dequantize_value(3, 2) == 14
    assert model.dequantize_value(-3, 2) == -14

    # (16383 << 4) + 8 = 262136, which is 65528 modulo 2^16
    assert model.dequantize_value(16383, 4) == -8

    # 32768 + 16384 leaves the 16-bit range and reads as negative
    assert model.dequantize_value(1, 15) == -16384
    assert model.dequantize_value(-16384, 15) == -16384


def test_subband_shifts():
    expected = {0: 1, 1: 1, 16: 2, 2: 2, 3: 2, 18: 3, 4: 3, 7: 3, 20: 4, 8: 4, 15: 4, 24: 5, 31: 5}
    for index, shift in expected.items():
        assert model.subband_shift(5, index) == shift, index
    assert model.subband_shift(2, 0) == 0
    assert model.subband_shift(2, 31) == 2
    assert model.subband_shift(0, 31) == 0
    assert model.subband_shift(15, 0) == 11

    plane = [3] * 32
    result = model.dequantize(5, plane)
    assert result[0] == (3 << 1) + 1
    assert result[31] == (3 << 5) + 16


def test_inverse_vertical():
    plane = [0] * 32
    plane[0], plane[16] = 10, 3
    plane[1], plane[17] = 10, -3
    plane[2], plane[18] = -32768, 1
    plane[3], plane[19] = 0, 32767
    line0, line1 = model.inverse_vertical(plane)

    assert (line0[0], line1[0]) == (8, 11)
    assert (line0[1], line1[1]) == (11, 8)
    assert (line0[2], line1[2]) == (32767, -32768)

    # H + H + 2 is 65536 before the shift, not 0
    assert (line0[3], line1[3]) == (-16384, 16383)
    assert line0[4:] == [0] * 12 and line1[4:] == [0] * 12


def test_inverse_horizontal_level():
    assert model.inverse_horizontal_level([10, 20], [4, -6]) == [8, 18, 20, 14]
    assert model.inverse_horizontal_level([0, 0], [-1, -2]) == [0, -1, 1, -1]

    # x[0] + x[2] is 65534 before the shift
    assert model.inverse_horizontal_level([32767, 32767], [0, 0]) == [32767, 32767, 32767, 32767]
    assert model.inverse_horizontal_level([-32768, 0], [1, 1]) == [32767, 16384, -1, 0]

    flat = model.inverse_horizontal([40, 40] + [0] * 14)
    assert flat == [40] * 16


def test_inverse_rct_and_clamp():
    assert model.inverse_rct(100, 20, -30) == (73, 103, 123)
    assert model.forward_rct(model.pack_pixel(9, 73, 103, 123)) == (9, 100, 20, -30)
    assert model.inverse_rct(-32768, 0, 4) == (-32765, 32767, 32767)
    assert model.clamp(-5) == 0
    assert model.clamp(300) == 255
    assert model.clamp(17) == 17
    assert model.clamp(-32768) == 0


def test_prefix_decode():
    cases = (
        ("0", 5, 5, "0", 1),
        ("100", 5, 6, "+1", 3),
        ("101", 5, 4, "-1", 3),
        ("1100", 5, 7, "+2", 4),
        ("1101", 5, 3, "-2", 4),
        ("111" + field(9, 4), 5, 9, "escape", 7),
        ("111" + field(0, 4), 5, 0, "escape", 7),
    )
    for bits, prediction, count, code, size in cases:
        result = model.decode_prefix(block_from_bits(bits + "1" * 8), 0, prediction)
        assert result == (count, code, size), bits


def test_count_wrap():
    assert model.decode_prefix(block_from_bits("100"), 0, 15)[0] == 0
    assert model.decode_prefix(block_from_bits("101"), 0, 0)[0] == 15
    assert model.decode_prefix(block_from_bits("1100"), 0, 14)[0] == 0
    assert model.decode_prefix(block_from_bits("1101"), 0, 1)[0] == 15
    assert model.prefix_bits(0, 15) == [1, 0, 0]
    assert model.prefix_bits(15, 1) == [1, 1, 0, 1]


def test_prefix_encode():
    assert model.prefix_bits(5, 5) == [0]
    assert model.prefix_bits(6, 5) == [1, 0, 0]
    assert model.prefix_bits(4, 5) == [1, 0, 1]
    assert model.prefix_bits(7, 5) == [1, 1, 0, 0]
    assert model.prefix_bits(3, 5) == [1, 1, 0, 1]
    assert model.prefix_bits(8, 5) == [1, 1, 1, 0, 0, 0, 1]
    assert model.prefix_bits(2, 5) == [1, 1, 1, 0, 1, 0, 0]

    assert model.group_count([0, 0, 0, 0]) == 0
    assert model.group_count([0, -1, 0, 0]) == 1
    assert model.group_count([1, 0, 0, 0]) == 2
    assert model.group_count([-2, 1, 0, 0]) == 2
    assert model.group_count([0, 0, 2, 0]) == 3
    assert model.group_count([255, -256, 0, 0]) == 9
    assert model.group_count([-16384, 16383, 0, 0]) == 15


def test_parse_hand_block():
    header = field(3, 4) + field(1, 4) + field(0, 12)
    plane0 = (
        "0" + "1010"
        + "100" + field(1, 2) + field(-2 & 3, 2) + field(-1 & 3, 2) + field(0, 2)
        + "111" + field(0, 4)
        + "0" * 5
    )
    block = block_from_bits(header + plane0 + "0" * 24)
    fields = model.parse_fields(block)

    assert fields.q_level == 3
    assert fields.predictions == [1, 0, 0, 0]
    assert fields.codes[0] == ["0", "+1", "escape"] + ["0"] * 5
    assert fields.counts[0] == [1, 2] + [0] * 6
    assert fields.coefficients[0] == [-1, 0, -1, 0, 1, -2, -1, 0] + [0] * 24
    assert fields.coefficients[1:] == [[0] * 32] * 3
    assert fields.length == 72


def test_bits_past_255():
    fields = model.parse_fields((1 << 256) - 1)
    assert fields.q_level == 15
    assert fields.predictions == [15] * 4
    assert fields.codes[0][:4] == ["escape"] * 4
    assert fields.codes[0][4:] == ["0"] * 4

    # Group 3 starts at bit 221, its values at 228, and bits 256 up read as 0
    assert fields.coefficients[0][:13] == [-1] * 13
    assert fields.coefficients[0][13:] == [8191] + [0] * 18
    assert fields.coefficients[1:] == [[0] * 32] * 3
    assert fields.counts == [[15] * 8] * 4

    # (8191 << 14) + 8192 is 57344 modulo 2^16
    dequantized = model.decode_block((1 << 256) - 1)[2]
    assert dequantized[0][13] == -8192
    assert dequantized[0][0] == -3072


def test_flat_block():
    header = field(0, 4) + field(9, 4) + field(8, 4) + field(0, 8)
    alpha = "0" + field(200, 9) * 2 + field(0, 9) * 2 + "111" + field(0, 4) + "0" * 6
    luma = "0" + field(100, 8) * 2 + field(0, 8) * 2 + "111" + field(0, 4) + "0" * 6
    block = block_from_bits(header + alpha + luma + "0" * 16)

    q_level, coefficients, dequantized, pixels = model.decode_block(block)
    assert q_level == 0
    assert coefficients[0][:2] == [200, 200] and coefficients[1][:2] == [100, 100]
    assert dequantized == coefficients
    assert pixels == [[0xC8646464] * 16] * 2

    assert model.encode_block([[0xC8646464] * 16] * 2) == block


def test_block_range():
    for value in (-1, 1 << 256):
        try:
            model.decode_block(value)
        except ValueError:
            continue
        raise AssertionError("out-of-range block accepted")


def test_lossless_at_q0():
    rng = random.Random(11)
    lossless = 0
    for trial in range(200):
        base = [rng.randrange(256) for channel in range(4)]
        pixels = [
            [model.pack_pixel(*[min(255, value + (x // 4 if trial % 2 else 0)) for value in base]) for x in range(16)]
            for line in range(2)
        ]
        block = model.encode_block(pixels)
        if model.parse(block)[0] == 0:
            assert model.decode_block(block)[3] == pixels
            lossless += 1
    assert lossless >= 150, lossless


def encoded_blocks(count, seed):
    rng = random.Random(seed)
    for trial in range(count):
        painter = gen_cases.PAINTERS[trial % len(gen_cases.PAINTERS)]
        pixel = painter(rng, 0, 0)
        pixels = [[model.pack_pixel(*pixel(x, y)) for x in range(16)] for y in range(2)]
        yield painter.__name__, pixels, model.encode_block(pixels)


def test_encoder_rules():
    for name, pixels, block in encoded_blocks(450, 21):
        fields = model.parse_fields(block)
        assert model.encode_block(pixels) == block
        assert model.decode_block(block) == model.decode_block(block)
        assert all(codes[0] == "0" for codes in fields.codes)
        assert fields.length <= model.BLOCK_BITS
        assert block >> fields.length == 0

        planes = model.forward_transform(pixels)
        assert fields.coefficients == model.quantize_block(fields.q_level, planes)
        if fields.q_level > 0:
            smaller = model.quantize_block(fields.q_level - 1, planes)
            predictions = [model.group_count(plane[:4]) for plane in smaller]
            assert model.pack_block(fields.q_level - 1, predictions, smaller)[1] > model.BLOCK_BITS


def test_forward_inverse():
    rng = random.Random(5)
    for trial in range(200):
        samples = [rng.randrange(-255, 256) for x in range(16)]
        assert model.inverse_horizontal(model.forward_horizontal(samples)) == samples
        other = [rng.randrange(-255, 256) for x in range(16)]
        assert model.inverse_vertical(model.forward_vertical(samples, other)) == (samples, other)
    assert model.quantize(-7, 1) == -3
    assert model.quantize(7, 1) == 3
    assert model.quantize(40000, 0) == 16383
    assert model.quantize(-40000, 0) == -16384


def test_psnr():
    figures = {}
    for name, pixels, block in encoded_blocks(900, 33):
        decoded = model.decode_block(block)[3]
        figures.setdefault(name, []).append(model.psnr(pixels[0] + pixels[1], decoded[0] + decoded[1]))

    for name, values in sorted(figures.items()):
        finite = [value for value in values if value != float("inf")]
        lossless = len(values) - len(finite)
        if finite:
            print(f"  {name}: {len(values)} blocks, {lossless} lossless, PSNR dB min {min(finite):.1f} median {statistics.median(finite):.1f}")
        else:
            print(f"  {name}: {len(values)} blocks, all lossless")

    assert all(value == float("inf") for value in figures["paint_flat"])
    assert min(figures["paint_gradient"]) > 30.0
    assert min(figures["paint_grain"]) > 40.0
    assert min(figures["paint_alpha"]) > 25.0
    assert statistics.median(figures["paint_noise"]) > 18.0

    image = gen_cases.make_image(3840, 4, 3840)
    decoded = model.decode_frame_image(model.encode_frame(image, 3840, 4), 3840, 4)
    frame = model.psnr(sum(image, []), sum(decoded, []))
    print(f"  3840x4 case image: PSNR {frame:.2f} dB")
    assert frame > 18.0


def test_frame_layout():
    rng = random.Random(8)
    image = [[rng.getrandbits(32) for x in range(32)] for line in range(4)]
    beats = model.encode_frame(image, 32, 4)
    assert len(beats) == 16

    blocks = [model.beats_to_block(beats[4 * k:4 * k + 4]) for k in range(4)]
    assert blocks[1] == model.encode_block([image[0][16:32], image[1][16:32]])
    assert blocks[2] == model.encode_block([image[2][0:16], image[3][0:16]])
    assert beats[1] == (blocks[0] >> 64) & model.BEAT_MASK

    pairs = model.decode_frame(beats, 32, 4)
    assert len(pairs) == 64
    second = model.decode_block(blocks[1])[3]
    third = model.decode_block(blocks[2])[3]
    assert pairs[8] == second[0][0] | (second[0][1] << 32)
    assert pairs[31] == second[1][14] | (second[1][15] << 32)
    assert pairs[32] == third[0][0] | (third[0][1] << 32)


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
