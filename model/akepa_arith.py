"""Bit-exact Akepa-LAB arithmetic on integer bit patterns.

BF16 and FP32 values are unsigned bit patterns. Accumulator values, terms and
preloads are signed Python integers in the 40-bit two's complement range.
The rules follow the Akepa-LAB specification, Arithmetic.
"""

import math
import struct

BF16_MAX = 0x7F7F
FP32_MAX = 0x7F7FFFFF
BF16_ONE = 0x3F80
FP32_INFINITY = 0x7F800000

ACCUMULATOR_BITS = 40
ACCUMULATOR_MAX = (1 << 39) - 1
ACCUMULATOR_MIN = -(1 << 39)

# field access

def bf16_sign(value):
    return (value >> 15) & 1


def bf16_exponent(value):
    return (value >> 7) & 0xFF


def bf16_significand(value):
    return 0x80 | (value & 0x7F)


def fp32_sign(value):
    return (value >> 31) & 1


def fp32_exponent(value):
    return (value >> 23) & 0xFF


def fp32_significand(value):
    return 0x800000 | (value & 0x7FFFFF)


# input rules

def clamp_bf16(value):
    exponent = bf16_exponent(value)
    if exponent == 0:
        return 0
    if exponent == 0xFF:
        return (value & 0x8000) | BF16_MAX
    return value


def clamp_fp32(value):
    exponent = fp32_exponent(value)
    if exponent == 0:
        return 0
    if exponent == 0xFF:
        return (value & 0x80000000) | FP32_MAX
    return value


# decay scaling

def bf16_scale(value, weight):
    if bf16_exponent(value) == 0 or bf16_exponent(weight) == 0:
        return 0

    sign = bf16_sign(value) ^ bf16_sign(weight)
    product = bf16_significand(value) * bf16_significand(weight)
    exponent = bf16_exponent(value) + bf16_exponent(weight) - 127

    if product & 0x8000:
        kept = product >> 8
        guard = (product >> 7) & 1
        sticky = (product & 0x7F) != 0
        exponent += 1
    else:
        kept = (product >> 7) & 0xFF
        guard = (product >> 6) & 1
        sticky = (product & 0x3F) != 0

    if guard and (sticky or kept & 1):
        kept += 1
        if kept == 0x100:
            kept = 0x80
            exponent += 1

    if exponent <= 0:
        return 0
    if exponent >= 255:
        return (sign << 15) | BF16_MAX
    return (sign << 15) | (exponent << 7) | (kept & 0x7F)


# pass exponent

def exponent_sum(er, ec, eg, ep):
    operand_sum = er + ec if er > 0 and ec > 0 else 0
    preload_sum = eg + ep if eg > 0 and ep > 0 else 0
    return max(operand_sum, preload_sum)


# lane term and accumulator

def lane_term(row, column, exponent_sum):
    if bf16_exponent(row) == 0 or bf16_exponent(column) == 0:
        return 0

    product = bf16_significand(row) * bf16_significand(column)
    shift = exponent_sum - bf16_exponent(row) - bf16_exponent(column)
    if shift < 0:
        raise ValueError("exponent sum %d is below the operand exponents" % exponent_sum)

    magnitude = (product << 17) >> shift
    if bf16_sign(row) != bf16_sign(column):
        return -magnitude
    return magnitude


def accumulate(previous, term):
    total = previous + term
    if total > ACCUMULATOR_MAX:
        return ACCUMULATOR_MAX
    if total < ACCUMULATOR_MIN:
        return ACCUMULATOR_MIN
    return total


def accumulator_bits(value):
    return value & ((1 << ACCUMULATOR_BITS) - 1)


def accumulator_value(bits):
    bits &= (1 << ACCUMULATOR_BITS) - 1
    if bits & (1 << (ACCUMULATOR_BITS - 1)):
        return bits - (1 << ACCUMULATOR_BITS)
    return bits


# preload conversion

def preload_convert(decay, state, exponent_sum):
    if bf16_exponent(decay) == 0 or fp32_exponent(state) == 0:
        return 0

    product = bf16_significand(decay) * fp32_significand(state)
    shift = exponent_sum - bf16_exponent(decay) - fp32_exponent(state)
    if shift < 0:
        raise ValueError("exponent sum %d is below the preload exponents" % exponent_sum)

    magnitude = (product << 1) >> shift
    if bf16_sign(decay) != fp32_sign(state):
        return -magnitude
    return magnitude


# result conversion

def normalize(accumulator, exponent_sum):
    if accumulator == 0:
        return 0

    sign = 1 if accumulator < 0 else 0
    magnitude = abs(accumulator)
    leading = magnitude.bit_length() - 1
    exponent = leading + exponent_sum - 158

    if leading <= 23:
        significand = magnitude << (23 - leading)
    else:
        shift = leading - 23
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand = 1 << 23
                exponent += 1

    if exponent >= 255:
        return (sign << 31) | FP32_INFINITY
    if exponent <= 0:
        return 0
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


# conversions for building and reading test data

def bf16_from_float(number):
    """Round a Python float to BF16, nearest even, without passing through FP32."""
    if math.isnan(number):
        return 0x7FC0
    sign = 0x8000 if math.copysign(1.0, number) < 0 else 0
    number = abs(number)
    if number == 0.0:
        return sign
    if math.isinf(number):
        return sign | 0x7F80

    fraction, power = math.frexp(number)
    exponent = power + 126
    if exponent <= 0:
        # subnormal result: round the value in units of 2^-133
        significand = round(number * 2.0 ** 133)
        if significand >= 0x80:
            return sign | 0x0080
        return sign | significand

    significand = round(fraction * 256)
    if significand == 0x100:
        significand = 0x80
        exponent += 1
    if exponent >= 255:
        return sign | 0x7F80
    return sign | (exponent << 7) | (significand & 0x7F)


def float_from_bf16(value):
    return float_from_fp32(value << 16)


def fp32_from_float(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def float_from_fp32(value):
    return struct.unpack("<f", struct.pack("<I", value & 0xFFFFFFFF))[0]
