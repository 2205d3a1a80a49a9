#!/usr/bin/env python3
# ============================================================================
# gemv_model.py
# Bit-exact GEMV reference model and expected results
# ============================================================================

import argparse
import os
import sys

MASK32 = 0xFFFFFFFF
LANES = 16
COLUMNS = 4096
BEATS = COLUMNS // LANES
CANONICAL_NAN = 0x7FC00000

ZERO = 0
NORMAL = 1
INFINITY = 2
NAN = 3


# ----------------------------------------------------------------------------
# Test data
# ----------------------------------------------------------------------------
# hash32 mixes (seed, stream, i, j) with odd multipliers and then applies the
# lowbias32 finalizer, all modulo 2^32. Stream 0 is the vector (i = element,
# j = 0) and stream 1 the weights (i = row, j = column). Normal data takes the
# sign from bit 31, the exponent 120 + x[11:8] and the fraction x[6:0].
# tb/gemv_data_package.sv holds the same functions.

def hash32(seed, stream, i, j):
    x = (seed * 0x9E3779B1 + stream * 0x7F4A7C15 + i * 0x85EBCA77 + j * 0xC2B2AE3D) & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def normal_bf16(x):
    return ((x >> 31) << 15) | ((120 + ((x >> 8) & 15)) << 7) | (x & 0x7F)


def flushed_bf16(x):
    # zero exponent, so zero or a subnormal that the datapath flushes
    return ((x >> 31) << 15) | (x & 0x7F)


def selector(x):
    return (x >> 16) & 0xFFF


def scaled_bf16(x, offset):
    # normal data moved by offset binades, kept in the normal range
    exponent = min(max(120 + ((x >> 8) & 15) + offset, 1), 254)
    return ((x >> 31) << 15) | (exponent << 7) | (x & 0x7F)


def row_offset(seed, row):
    return ((hash32(seed, 2, row, 0) >> 8) % 240) - 120


def rounding_case(seed, row):
    return ((row >> 3) + seed) & 7


def rounding_weight(seed, row, column, x):
    # Rows of one non-zero beat whose sum, 2^25 - 1 against activations of
    # significand 128, rounds up into the next binade. The top exponent puts
    # the result at 2^128 (infinity), 2^127, a moderate value, 2^-126 or
    # 2^-127 (flushed).
    select = hash32(seed, 2, row, 0)
    case = rounding_case(seed, row)
    tops = {0: 252, 1: 251, 2: 130 + ((select >> 8) & 63), 3: 124, 4: 123}
    beat = 0 if case < 3 else 1
    lane = column & 15
    if column >> 4 != beat or lane >= 8:
        return 0
    shift = 0 if lane < 4 else 7 if lane < 6 else 14 if lane == 6 else 22
    fraction = x & 0x7F if lane == 7 else 0x7F
    return ((select >> 31) << 15) | ((tops[case] - shift) << 7) | fraction


def vector_element(seed, column, specials):
    if not specials:
        return normal_bf16(hash32(seed, 0, column, 0))

    # Elements c, c^1 and c^2048 are equal, so the cancelling weight rows
    # below cancel exactly. Beat 0 holds 1.0 and beat 1 holds 2^-126.
    if column & ~0x800 < 16:
        return 0x3F80
    if column & ~0x800 < 32:
        return 0x0080
    x = hash32(seed, 0, column & ~0x801, 0)
    u = selector(x)
    if u < 64:
        return flushed_bf16(x)
    if u < 66:
        return ((x >> 31) << 15) | 0x7F80
    if u < 67:
        return ((x >> 31) << 15) | 0x7F80 | (x & 0x7F) | 1
    return normal_bf16(x)


def weight_element(seed, row, column, specials):
    if not specials:
        return normal_bf16(hash32(seed, 1, row, column))

    # The kind of row moves by three each round and by the seed, so every
    # partition meets every kind on both rows over eight rounds.
    kind = (row + 3 * (row >> 3) + seed) & 7
    source = column
    flip = 0
    if kind == 1:
        source = column & ~1
        flip = column & 1
    if kind == 2:
        source = column & ~0x800
        flip = (column >> 11) & 1
    if kind == 4:
        source = column & ~1
        flip = column & 1
    x = hash32(seed, 1, row, source)
    u = selector(x)

    if kind == 3:
        # positive and large, so the row overflows
        value = ((239 + ((x >> 8) & 15)) << 7) | (x & 0x7F)
    elif kind == 4:
        # Pairs cancel except in lanes 0 and 1, where the fractions differ by
        # one, so each beat leaves a sum near or below 2^-126.
        tweak = flip if (column & 15) < 2 else 0
        value = (1 << 7) | ((x & 0x7F) ^ tweak)
    elif kind == 5:
        if u < 2:
            value = ((x >> 31) << 15) | 0x7F80
        else:
            value = normal_bf16(x)
    elif kind == 6:
        if u < 1:
            value = ((x >> 31) << 15) | 0x7F80 | (x & 0x7F) | 1
        elif u < 256:
            value = flushed_bf16(x)
        else:
            value = normal_bf16(x)
    elif kind == 7:
        exponent = (x >> 8) & 0xFF
        if exponent == 0 or exponent == 255:
            exponent = 127
        value = ((x >> 31) << 15) | (exponent << 7) | (x & 0x7F)
    elif rounding_case(seed, row) < 5:
        value = rounding_weight(seed, row, column, x)
    else:
        # Each row sits at its own scale, so sums and exponents cover most
        # of the FP32 range.
        if u < 256:
            value = flushed_bf16(x)
        else:
            value = scaled_bf16(x, row_offset(seed, row))
    return value ^ (flip << 15)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def classify(value):
    exponent = (value >> 7) & 0xFF
    fraction = value & 0x7F
    if exponent == 0:
        return ZERO
    if exponent == 255:
        return INFINITY if fraction == 0 else NAN
    return NORMAL


def beat_sum(weights, activations):
    """Returns ('nan',), ('inf', sign) or ('finite', S, E); E is None when S is 0."""
    any_nan = False
    positive_infinity = False
    negative_infinity = False
    products = []

    # products
    for weight, activation in zip(weights, activations):
        class_w = classify(weight)
        class_a = classify(activation)
        sign = (weight >> 15) ^ (activation >> 15)
        if class_w == NAN or class_a == NAN:
            any_nan = True
        elif class_w == INFINITY or class_a == INFINITY:
            if class_w == ZERO or class_a == ZERO:
                any_nan = True
            elif sign:
                negative_infinity = True
            else:
                positive_infinity = True
        elif class_w == NORMAL and class_a == NORMAL:
            exponent_sum = ((weight >> 7) & 0xFF) + ((activation >> 7) & 0xFF)
            significand = (128 + (weight & 0x7F)) * (128 + (activation & 0x7F))
            products.append((sign, exponent_sum, significand))

    # specials decide the beat
    if any_nan or (positive_infinity and negative_infinity):
        return ('nan',)
    if positive_infinity:
        return ('inf', 0)
    if negative_infinity:
        return ('inf', 1)
    if not products:
        return ('finite', 0, None)

    # alignment, truncation and exact sum
    largest = max(exponent_sum for _, exponent_sum, _ in products)
    total = 0
    for sign, exponent_sum, significand in products:
        shift = largest - exponent_sum
        magnitude = (significand << 8) >> shift if shift < 24 else 0
        total += -magnitude if sign else magnitude
    assert -(1 << 28) <= total < (1 << 28)
    return ('finite', total, largest)


def fp32_round(integer, exponent):
    """FP32 encoding of integer * 2^exponent, RNE, results below 2^-126 flushed to +0."""
    if integer == 0:
        return 0
    sign = 1 if integer < 0 else 0
    magnitude = abs(integer)
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        quotient = magnitude >> shift
        remainder = magnitude - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (quotient & 1)):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
        exponent += shift
    else:
        quotient = magnitude << (24 - length)
        exponent -= 24 - length
    leading = exponent + 23
    if leading >= 128:
        return (sign << 31) | 0x7F800000
    if leading < -126:
        return 0
    return (sign << 31) | ((leading + 127) << 23) | (quotient - (1 << 23))


def fp32_class(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 255:
        return NAN if bits & 0x7FFFFF else INFINITY
    if exponent == 0:
        return ZERO
    return NORMAL


def accumulate(accumulator, beat):
    acc_class = fp32_class(accumulator)
    acc_sign = accumulator >> 31

    # specials
    if acc_class == NAN or beat[0] == 'nan':
        return CANONICAL_NAN
    if acc_class == INFINITY and beat[0] == 'inf' and acc_sign != beat[1]:
        return CANONICAL_NAN
    if acc_class == INFINITY:
        return accumulator
    if beat[0] == 'inf':
        return (beat[1] << 31) | 0x7F800000

    # exact sum, then one rounding
    _, total, largest = beat
    if total == 0:
        return fp32_round(*fp32_value(accumulator))
    acc_integer, acc_exponent = fp32_value(accumulator)
    beat_exponent = largest - 276
    if acc_integer == 0:
        return fp32_round(total, beat_exponent)
    low = min(acc_exponent, beat_exponent)
    integer = (acc_integer << (acc_exponent - low)) + (total << (beat_exponent - low))
    return fp32_round(integer, low)


def fp32_value(bits):
    """(integer, exponent) with value integer * 2^exponent for zero and normal values."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0, 0
    integer = (1 << 23) | (bits & 0x7FFFFF)
    if bits >> 31:
        integer = -integer
    return integer, exponent - 150


def row_result(weights, vector):
    accumulator = 0
    for beat in range(BEATS):
        columns = slice(LANES * beat, LANES * (beat + 1))
        accumulator = accumulate(accumulator, beat_sum(weights[columns], vector[columns]))
    return accumulator


# ----------------------------------------------------------------------------
# Row mapping and result layout
# ----------------------------------------------------------------------------

def row_of(round_number, partition, row_b):
    return 8 * round_number + 2 * partition + row_b


def bank_beat(seed, round_number, row_b, beat, specials):
    """bank_data[1023:0] for the column command (round_number, row_b, beat)."""
    word = 0
    for partition in range(4):
        row = row_of(round_number, partition, row_b)
        for bank in range(4):
            for lane in range(4):
                column = LANES * beat + 4 * bank + lane
                value = weight_element(seed, row, column, specials)
                word |= value << (64 * (4 * partition + bank) + 16 * lane)
    return word


def activation_beat(seed, beat, specials):
    word = 0
    for lane in range(LANES):
        word |= vector_element(seed, LANES * beat + lane, specials) << (16 * lane)
    return word


def gemv(vector_seed, weight_seed, rounds, specials):
    vector = [vector_element(vector_seed, c, specials) for c in range(COLUMNS)]
    results = []
    for row in range(8 * rounds):
        weights = [weight_element(weight_seed, row, c, specials) for c in range(COLUMNS)]
        results.append(row_result(weights, vector))
    return results


def result_beats(results):
    """Result-out beats in order: beat m carries rows 4m to 4m+3, row 4m in bits 31:0."""
    beats = []
    for m in range(len(results) // 4):
        word = 0
        for i in range(4):
            word |= results[4 * m + i] << (32 * i)
        beats.append(word)
    return beats


# ----------------------------------------------------------------------------
# Bench scenarios
# ----------------------------------------------------------------------------
# (vector seed, weight seed, rounds, specials) of every GEMV the bench checks

SCENARIOS = [
    (1, 1, 2, False),
    (2, 2, 1, False),
    (3, 3, 1, False),
    (4, 4, 1, False),
    (5, 5, 1, False),
    (6, 6, 1, False),
    (10, 10, 1, False),
    (11, 11, 1, False),
    (12, 12, 1, False),
    (15, 15, 1, False),
    (16, 16, 1, False),
    (21, 21, 1, False),
    (23, 23, 1, False),
    (24, 24, 2, True),
    (42, 42, 2, True),
    (20, 20, 1, True),
    (26, 26, 1, True),
]


def case_name(vector_seed, weight_seed, rounds, specials):
    kind = 'specials' if specials else 'normal'
    return f'{kind}_v{vector_seed}_w{weight_seed}_r{rounds}.hex'


def case_text(vector_seed, weight_seed, rounds, specials):
    kind = 'specials' if specials else 'normal'
    lines = [f'// generated by model/gemv_model.py: vector seed {vector_seed}, '
             f'weight seed {weight_seed}, {rounds} rounds, {kind} data']
    results = gemv(vector_seed, weight_seed, rounds, specials)
    for word in result_beats(results):
        lines.append(f'{word:032x}')
    return '\n'.join(lines) + '\n', results


def summary(results):
    counts = {'nan': 0, '+inf': 0, '-inf': 0, '+0': 0, 'finite': 0}
    for bits in results:
        kind = fp32_class(bits)
        if kind == NAN:
            counts['nan'] += 1
        elif kind == INFINITY:
            counts['-inf' if bits >> 31 else '+inf'] += 1
        elif bits == 0:
            counts['+0'] += 1
        else:
            counts['finite'] += 1
    return ' '.join(f'{key} {value}' for key, value in counts.items())


def main():
    parser = argparse.ArgumentParser(description='Write or check the expected GEMV results.')
    action = parser.add_mutually_exclusive_group()
    action.add_argument('--write', metavar='DIRECTORY', help='write the expected results here')
    action.add_argument('--check', metavar='DIRECTORY', help='compare the files here with the model')
    arguments = parser.parse_args()
    default = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases'))
    directory = arguments.check or arguments.write or default

    mismatches = 0
    for scenario in SCENARIOS:
        path = os.path.join(directory, case_name(*scenario))
        text, results = case_text(*scenario)
        if arguments.check:
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            mismatches += not same
            print(f'{"ok" if same else "MISMATCH":8} {path}')
        else:
            with open(path, 'w') as handle:
                handle.write(text)
            print(f'{path}: {summary(results)}')
    if mismatches:
        print(f'{mismatches} files differ from the model')
    return 1 if mismatches else 0


if __name__ == '__main__':
    sys.exit(main())
