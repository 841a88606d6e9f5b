# FP32 to export formats, bit-exact and in integer arithmetic

FP32 = 0
FP16 = 1
UNORM16 = 2
SNORM16 = 3
UNORM8 = 4
SNORM8 = 5

FORMAT_NAMES = {
    FP32: "FP32",
    FP16: "FP16",
    UNORM16: "UNORM16",
    SNORM16: "SNORM16",
    UNORM8: "UNORM8",
    SNORM8: "SNORM8",
}
FORMAT_BYTES = {FP32: 4, FP16: 2, UNORM16: 2, SNORM16: 2, UNORM8: 1, SNORM8: 1}

FP16_QUIET_NAN = 0x7E00
FP16_INFINITY = 0x7C00


def split(bits):
    """Sign, integer significand and power of two of an FP32 pattern (finite only)."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, fraction, -149
    return sign, fraction | 0x800000, exponent - 150


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_infinity(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def round_scaled(value, shift):
    """round(value * 2**shift) to nearest, ties to even, for a non-negative integer value."""
    if shift >= 0:
        return value << shift
    drop = -shift
    kept = value >> drop
    rest = value - (kept << drop)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


def to_fp16(bits):
    sign = (bits >> 31) & 1
    if is_nan(bits):
        return (sign << 15) | FP16_QUIET_NAN
    if is_infinity(bits):
        return (sign << 15) | FP16_INFINITY
    _, significand, power = split(bits)
    if significand == 0:
        return sign << 15

    # FP16 keeps 11 significant bits down to 2**-14, then a fixed step of 2**-24
    exponent = significand.bit_length() - 1 + power
    if exponent < -14:
        return (sign << 15) | round_scaled(significand, power + 24)

    steps = round_scaled(significand, power - (exponent - 10))
    if steps == 2048:
        steps = 1024
        exponent += 1
    if exponent > 15:
        return (sign << 15) | FP16_INFINITY
    return (sign << 15) | ((exponent + 15) << 10) | (steps - 1024)


def at_least_one(significand, power):
    if power >= 0:
        return significand != 0
    return significand >= 1 << -power


def to_unorm(bits, scale):
    if is_nan(bits):
        return 0
    sign = (bits >> 31) & 1
    if sign:
        return 0
    if is_infinity(bits):
        return scale
    _, significand, power = split(bits)
    if at_least_one(significand, power):
        return scale
    return round_scaled(significand * scale, power)


def to_snorm(bits, scale, width):
    if is_nan(bits):
        return 0
    sign = (bits >> 31) & 1
    if is_infinity(bits):
        magnitude = scale
    else:
        _, significand, power = split(bits)
        if at_least_one(significand, power):
            magnitude = scale
        else:
            magnitude = round_scaled(significand * scale, power)
    value = -magnitude if sign else magnitude
    return value & ((1 << width) - 1)


def convert(bits, fmt):
    """Encoded result of one FP32 component, as an unsigned integer of the format's width."""
    bits &= 0xFFFFFFFF
    if fmt == FP32:
        return bits
    if fmt == FP16:
        return to_fp16(bits)
    if fmt == UNORM16:
        return to_unorm(bits, 65535)
    if fmt == SNORM16:
        return to_snorm(bits, 32767, 16)
    if fmt == UNORM8:
        return to_unorm(bits, 255)
    if fmt == SNORM8:
        return to_snorm(bits, 127, 8)
    raise ValueError(f"format {fmt} is illegal")


def encode(bits, fmt):
    """Little-endian bytes of one converted component."""
    return convert(bits, fmt).to_bytes(FORMAT_BYTES[fmt], "little")
