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

# data kinds, as in tb/gemv_data_package.sv
NORMAL_DATA = 0
SPECIAL_DATA = 1
INFINITY_DATA = 2
CANCEL_DATA = 3
LANE_DATA = 4
KIND_NAMES = {NORMAL_DATA: 'normal', SPECIAL_DATA: 'specials', INFINITY_DATA: 'infinities',
              CANCEL_DATA: 'cancel', LANE_DATA: 'lanes'}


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


def infinity_weight(seed, row, column):
    # Rows meet the infinities of columns 3 and 12 in four patterns, taken
    # from row B and from odd rounds: opposite signs, a zero weight in column
    # 3, a zero weight in column 12, and equal signs. All other weights are
    # normal.
    pattern = (row & 1) + 2 * ((row >> 3) & 1)
    magnitude = normal_bf16(hash32(seed, 1, row, column)) & 0x7FFF
    if column == 3:
        return {0: magnitude, 1: 0, 2: magnitude}.get(pattern, magnitude | 0x8000)
    if column == 12:
        return {1: magnitude, 2: 0}.get(pattern, magnitude | 0x8000)
    return normal_bf16(hash32(seed, 1, row, column))


def lane_infinity(column):
    # lanes data: an infinity in lane l of beat l
    return column < 256 and (column & 15) == column >> 4


def lane_weight(seed, row, column):
    # Row A meets the sixteen infinities with negative weights, so it is -inf
    # unless a lane makes a NaN. Row B of round n has a negative weight against
    # lane n mod 16 and positive weights against the others, so it is a NaN
    # only while that lane keeps its infinity. All other weights are normal.
    magnitude = normal_bf16(hash32(seed, 1, row, column)) & 0x7FFF
    if not lane_infinity(column):
        return normal_bf16(hash32(seed, 1, row, column))
    if row & 1 == 0 or column & 15 == (row >> 3) & 15:
        return magnitude | 0x8000
    return magnitude


def cancel_pattern(row):
    # by round, partition and row B, so every partition meets each pattern on
    # both rows over three rounds
    return ((row >> 3) + ((row >> 1) & 3) + (row & 1)) % 3


def cancel_weight(seed, row, column):
    # Pattern 0: beat 2m + 1 negates beat 2m, except that one lane sits 8 to
    # 20 binades below the others and changes its fraction, so the row sum
    # falls to a few low bits at every odd beat up to beat 7.
    # Pattern 1: single products near 2^-10 and 2^-19 in beats 0 and 1 give
    # a row sum with a full mantissa. In beats 2 to 7 lane l + 8 negates lane
    # l, except for one pair whose fractions differ and whose exponent is up
    # to 16 below, so every beat sum is a few low bits of the beat and lies
    # below the row sum or a few binades above it.
    # Pattern 2: single products in beats 0 to 2 at weight exponents e, e + D
    # and e, with D from 129 to 148, and the product of beat 1 negated in beat
    # 3, so each sum is cleared in turn against an operand far above or below
    # it, and the row ends at zero.
    # Other weights are zero.
    beat = column >> 4
    lane = column & 15
    if beat >= 8:
        return 0
    pattern = cancel_pattern(row)

    if pattern == 0:
        x = hash32(seed, 1, row, column & ~0x10)
        y = hash32(seed, 3, row, beat >> 1)
        target = y & 15
        shift = 8 + (y >> 4) % 13
        delta = 1 << ((y >> 8) % 7)
        exponent = 127 - shift if lane == target else 127
        if beat & 1 and lane == target:
            return ((1 - (x >> 31)) << 15) | (exponent << 7) | ((x & 0x7F) ^ delta)
        return (((x >> 31) ^ (beat & 1)) << 15) | (exponent << 7) | (x & 0x7F)

    if pattern == 1:
        target = hash32(seed, 3, row, beat + 1) & 15
        if beat < 2:
            x = hash32(seed, 1, row, column)
            if lane != target:
                return 0
            return ((x >> 31) << 15) | ((107 if beat else 116) << 7) | (x & 0x7F)
        target &= 7
        x = hash32(seed, 1, row, column & ~0x8)
        y = hash32(seed, 3, row, 0)
        shift = (y >> 4) % 17
        delta = 1 << ((y >> 8) % 7)
        exponent = 127 - shift if (lane & 7) == target else 127
        if lane >= 8 and (lane & 7) == target:
            return ((1 - (x >> 31)) << 15) | (exponent << 7) | ((x & 0x7F) ^ delta)
        return (((x >> 31) ^ (lane >> 3)) << 15) | (exponent << 7) | (x & 0x7F)

    if beat >= 4:
        return 0
    if lane != hash32(seed, 3, row, 1 if beat == 3 else beat) & 15:
        return 0
    x = hash32(seed, 1, row, column - 32 if beat == 3 else column)
    y = hash32(seed, 3, row, 0)
    base = 1 + (y >> 4) % 90
    distance = 129 + (y >> 12) % 20
    exponent = base + distance if beat & 1 else base
    return (((x >> 31) ^ (beat == 3)) << 15) | (exponent << 7) | (x & 0x7F)


def vector_element(seed, column, kind):
    if kind == NORMAL_DATA:
        return normal_bf16(hash32(seed, 0, column, 0))

    # positive infinities in lanes 3 and 12 of beat 0
    if kind == INFINITY_DATA:
        return 0x7F80 if column in (3, 12) else normal_bf16(hash32(seed, 0, column, 0))

    # positive infinities in lane l of beat l
    if kind == LANE_DATA:
        return 0x7F80 if lane_infinity(column) else normal_bf16(hash32(seed, 0, column, 0))

    # 1.0 to 2.0 in beats 0 to 7, equal in lanes l and l + 8 and in every beat
    if kind == CANCEL_DATA:
        if column >= 128:
            return normal_bf16(hash32(seed, 0, column, 0))
        return (127 << 7) | (hash32(seed, 0, column & 7, 0) & 0x7F)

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


def weight_element(seed, row, column, kind):
    if kind == NORMAL_DATA:
        return normal_bf16(hash32(seed, 1, row, column))
    if kind == INFINITY_DATA:
        return infinity_weight(seed, row, column)
    if kind == CANCEL_DATA:
        return cancel_weight(seed, row, column)
    if kind == LANE_DATA:
        return lane_weight(seed, row, column)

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


def bank_beat(seed, round_number, row_b, beat, kind):
    """bank_data[1023:0] for the column command (round_number, row_b, beat)."""
    word = 0
    for partition in range(4):
        row = row_of(round_number, partition, row_b)
        for bank in range(4):
            for lane in range(4):
                column = LANES * beat + 4 * bank + lane
                value = weight_element(seed, row, column, kind)
                word |= value << (64 * (4 * partition + bank) + 16 * lane)
    return word


def activation_beat(seed, beat, kind):
    word = 0
    for lane in range(LANES):
        word |= vector_element(seed, LANES * beat + lane, kind) << (16 * lane)
    return word


def gemv(vector_seed, weight_seed, rounds, kind):
    vector = [vector_element(vector_seed, c, kind) for c in range(COLUMNS)]
    results = []
    for row in range(8 * rounds):
        weights = [weight_element(weight_seed, row, c, kind) for c in range(COLUMNS)]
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
# (vector seed, weight seed, rounds, data kind) of every GEMV the bench checks

SCENARIOS = [
    (1, 1, 2, NORMAL_DATA),
    (2, 2, 1, NORMAL_DATA),
    (3, 3, 1, NORMAL_DATA),
    (4, 4, 1, NORMAL_DATA),
    (5, 5, 1, NORMAL_DATA),
    (6, 6, 1, NORMAL_DATA),
    (10, 10, 1, NORMAL_DATA),
    (11, 11, 1, NORMAL_DATA),
    (12, 12, 1, NORMAL_DATA),
    (15, 15, 1, NORMAL_DATA),
    (16, 16, 1, NORMAL_DATA),
    (21, 21, 1, NORMAL_DATA),
    (23, 23, 1, NORMAL_DATA),
    (24, 24, 2, SPECIAL_DATA),
    (42, 42, 2, SPECIAL_DATA),
    (20, 20, 1, SPECIAL_DATA),
    (26, 26, 1, SPECIAL_DATA),
    (50, 50, 2, INFINITY_DATA),
    (51, 51, 6, CANCEL_DATA),
    (52, 52, 16, LANE_DATA),
]


def case_name(vector_seed, weight_seed, rounds, kind):
    return f'{KIND_NAMES[kind]}_v{vector_seed}_w{weight_seed}_r{rounds}.hex'


def case_text(vector_seed, weight_seed, rounds, kind):
    lines = [f'// generated by model/gemv_model.py: vector seed {vector_seed}, '
             f'weight seed {weight_seed}, {rounds} rounds, {KIND_NAMES[kind]} data']
    results = gemv(vector_seed, weight_seed, rounds, kind)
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
