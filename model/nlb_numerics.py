"""Aoudad-NLB numerics."""

import math

import numpy as np

E4M3_MAX_UNITS = 448 << 9
LOG2E_Q12 = 5909
EXP_TABLE = [math.floor(2.0 ** (f / 128) * 128 + 0.5) - 128 for f in range(128)]
FP32_SIGN = 1 << 31


def rne_div(numerator, denominator):
    """Round numerator / denominator to the nearest integer, ties to even."""
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


# E4M3

def e4m3_units(byte):
    """Signed value of an E4M3 byte in units of 2^-9."""
    byte = int(byte)
    exponent = (byte >> 3) & 15
    mantissa = byte & 7
    magnitude = mantissa if exponent == 0 else 8 + mantissa
    units = magnitude << (max(exponent, 1) - 1)
    return -units if byte & 0x80 else units


E4M3_UNITS = np.array([e4m3_units(byte) for byte in range(256)], dtype=np.int64)


def e4m3_value(byte):
    return e4m3_units(byte) / 512.0


def e4m3_encode_units(units):
    """Encode a non-negative E4M3 grid value given in units of 2^-9."""
    shift = max(units.bit_length() - 4, 0)
    magnitude = units >> shift
    if magnitude << shift != units:
        raise ValueError(f"{units} is not on the E4M3 grid")
    if magnitude < 8:
        return magnitude
    return ((shift + 1) << 3) | (magnitude - 8)


def e8(numerator, denominator=1, exponent=0):
    """E8 of numerator / denominator * 2^exponent: RNE onto E4M3, then saturation at 448."""
    if exponent >= 0:
        numerator <<= exponent
    else:
        denominator <<= -exponent
    if denominator < 0:
        numerator, denominator = -numerator, -denominator
    magnitude = abs(numerator)
    if magnitude == 0:
        return 0x00

    # find the binade 2^k <= |x| < 2^(k+1)
    k = magnitude.bit_length() - denominator.bit_length()
    if (magnitude << max(-k, 0)) < (denominator << max(k, 0)):
        k -= 1

    # round to the grid step of that binade
    step = max(k, -6) - 3
    if step >= 0:
        quotient = rne_div(magnitude, denominator << step)
    else:
        quotient = rne_div(magnitude << -step, denominator)
    units = min(quotient << (step + 9), E4M3_MAX_UNITS)
    if units == 0:
        return 0x00
    return (0x80 if numerator < 0 else 0) | e4m3_encode_units(units)


def e8_float(value):
    """E8 of a float64 value, taken as the exact binary fraction it holds."""
    numerator, denominator = float(value).as_integer_ratio()
    return e8(numerator, denominator)


# FP32 as bit patterns

def rne32(integer, exponent=0):
    """FP32 bits of integer * 2^exponent: RNE, flush to +0 below 2^-126, zero is +0."""
    if integer == 0:
        return 0
    magnitude = abs(integer)
    length = magnitude.bit_length()
    if length + exponent <= -126:
        return 0

    shift = length - 24
    if shift > 0:
        significand = rne_div(magnitude, 1 << shift)
        if significand >> 24:
            significand >>= 1
            shift += 1
    else:
        significand = magnitude << -shift
    biased = exponent + shift + 23 + 127
    if biased >= 255:
        raise OverflowError("FP32 overflow")
    sign = FP32_SIGN if integer < 0 else 0
    return sign | (biased << 23) | (significand - (1 << 23))


def fp32_dyadic(bits):
    """Exact value of FP32 bits as (integer, exponent), value = integer * 2^exponent."""
    biased = (bits >> 23) & 255
    if biased == 0:
        return 0, 0
    if biased == 255:
        raise ValueError("FP32 infinity or NaN")
    integer = (1 << 23) | (bits & 0x7FFFFF)
    if bits & FP32_SIGN:
        integer = -integer
    return integer, biased - 150


def fp32_value(bits):
    integer, exponent = fp32_dyadic(bits)
    return math.ldexp(integer, exponent)


def fp32_from_float(value):
    """FP32 bits of the RNE32 rounding of a float64 value."""
    numerator, denominator = float(value).as_integer_ratio()
    return rne32(numerator, -(denominator.bit_length() - 1))


def dyadic_add(first, second):
    (integer_a, exponent_a), (integer_b, exponent_b) = first, second
    exponent = min(exponent_a, exponent_b)
    return (integer_a << (exponent_a - exponent)) + (integer_b << (exponent_b - exponent)), exponent


def fp32_add(bits_a, bits_b):
    return rne32(*dyadic_add(fp32_dyadic(bits_a), fp32_dyadic(bits_b)))


def bf16_dyadic(bits):
    return fp32_dyadic(bits << 16)


def fp32_mul_bf16(bits_a, bits_b):
    integer_a, exponent_a = fp32_dyadic(bits_a)
    integer_b, exponent_b = bf16_dyadic(bits_b)
    return rne32(integer_a * integer_b, exponent_a + exponent_b)


def fp32_rescale(a_bf16, old, pv):
    """RNE32(RNE32(a * old) + pv), the accumulator and row sum update."""
    return fp32_add(fp32_mul_bf16(old, a_bf16), pv)


def e8_fp32(bits):
    return e8(*_dyadic_to_ratio(fp32_dyadic(bits)))


def e8_divide(numerator_bits, denominator_bits):
    """E8 of the exact quotient of two FP32 values."""
    integer_n, exponent_n = fp32_dyadic(numerator_bits)
    integer_d, exponent_d = fp32_dyadic(denominator_bits)
    return e8(integer_n, integer_d, exponent_n - exponent_d)


def e8_residual(zp_bits, x_byte):
    """E8 of the exact sum of an FP32 partial result and an E4M3 residual."""
    return e8(*_dyadic_to_ratio(dyadic_add(fp32_dyadic(zp_bits), (e4m3_units(x_byte), -9))))


def _dyadic_to_ratio(dyadic):
    integer, exponent = dyadic
    return integer, 1, exponent


# Scores and maxima, in units of 2^-21

def score_units(dot):
    """S * 2^21 for an exact Q.K sum given in units of 2^-18, S = RNE32(dot * 2^-18) * 2^-3."""
    integer, exponent = fp32_dyadic(rne32(dot, -21))
    shift = exponent + 21
    return integer << shift if shift >= 0 else integer >> -shift


def score_bits(units):
    """FP32 bits of a score or maximum held in units of 2^-21 (exact)."""
    return rne32(units, -21)


# Exponent unit

def exp_bf16(difference):
    """BF16 bits of E(D) for D = difference * 2^-21 <= 0."""
    if difference > 0:
        raise ValueError("E(D) needs D <= 0")
    quantized = max(rne_div(difference, 1 << 13), -32768)
    product = quantized * LOG2E_Q12
    k = product >> 20
    fraction = (product >> 13) & 127
    if k < -126:
        return 0
    return ((k + 127) << 7) | EXP_TABLE[fraction]


_P_CACHE = {}


def p_byte(difference):
    """P = E8(2^8 * E(D)) as an E4M3 byte, D = difference * 2^-21."""
    quantized = max(rne_div(difference, 1 << 13), -32768)
    byte = _P_CACHE.get(quantized)
    if byte is None:
        integer, exponent = bf16_dyadic(exp_bf16(quantized << 13))
        byte = e8(integer, 1, exponent + 8)
        _P_CACHE[quantized] = byte
    return byte


# Column dot products

def dot_units(left_bytes, right_bytes):
    """Exact dot products in units of 2^-18: rows of left against columns of right."""
    left = E4M3_UNITS[np.asarray(left_bytes, dtype=np.uint8)]
    right = E4M3_UNITS[np.asarray(right_bytes, dtype=np.uint8)]
    return left @ right


def column_fp32(dot):
    """FP32 result of a column dot product given in units of 2^-18."""
    return rne32(int(dot), -18)
