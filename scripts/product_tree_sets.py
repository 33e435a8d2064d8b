#!/usr/bin/env python3
# ============================================================================
# product_tree_sets.py
# Tap sets that set every carry of the pre-emphasis tree
# ============================================================================

import argparse
import random
import sys

# ============================================================================
# Product matrix and Dadda levels
# ============================================================================
# The same construction as txs_csa_pkg and txs_preemph: 18 columns, three
# taps of four radix-4 Booth digits, the offset row in columns 0 to 14.

WIDTH = 18
DIGITS = 4
TAPS = 3
OFFSET_COLUMNS = 15
SIGN_OFFSET = 0x30100
MASK = (1 << WIDTH) - 1

# Each AND term of a full-adder carry, and the inputs that only it sets
TERMS = {0: (1, 1, 0), 1: (1, 0, 1), 2: (0, 1, 1)}
AMPLITUDES = (-3, -1, 1, 3)


def covers(column, digit):
    return 2 * digit <= column <= 2 * digit + 8


def product_heights():
    return [(1 if column < OFFSET_COLUMNS else 0)
            + sum(TAPS for digit in range(DIGITS) if covers(column, digit))
            for column in range(WIDTH)]


def offset(heights, column):
    return sum(heights[:column])


def dadda_goal(height):
    goal, following = 2, 3
    while following < height:
        goal, following = following, following * 3 // 2
    return goal


def level_adders(heights):
    goal = dadda_goal(max(heights))
    full, half = [0] * WIDTH, [0] * WIDTH
    carries = 0
    for column in range(WIDTH):
        height = heights[column]
        excess = height + carries - goal
        if excess > 0:
            full[column] = min(excess // 2, height // 3)
            half[column] = min(excess - 2 * full[column], (height - 3 * full[column]) // 2)
        carries = full[column] + half[column]
    return full, half


def compress(heights, levels):
    current = list(heights)
    for _ in range(levels):
        full, half = level_adders(current)
        current = [current[column] - 2 * full[column] - half[column]
                   + (full[column - 1] + half[column - 1] if column else 0)
                   for column in range(WIDTH)]
    return current


def depth(heights):
    levels = 0
    while max(compress(heights, levels)) > 2:
        levels += 1
    return levels


def row_position(column, tap, digit):
    position = 1 if column < OFFSET_COLUMNS else 0
    for other_tap in range(TAPS):
        for other_digit in range(DIGITS):
            if (other_tap, other_digit) < (tap, digit) and covers(column, other_digit):
                position += 1
    return position


HEIGHTS = product_heights()
LEVELS = depth(HEIGHTS)


def booth_digits(tap):
    """(negative, two, one) of each digit"""
    window = (tap & 0xFF) << 1
    digits = []
    for digit in range(DIGITS):
        bits = (window >> (2 * digit)) & 7
        digits.append((int(bits >> 2 and bits & 3 != 3), int(bits in (3, 4)),
                       (bits ^ (bits >> 1)) & 1))
    return digits


# ============================================================================
# Bit-level evaluation
# ============================================================================

def evaluate(taps, samples, shift):
    """Tree total and the inputs of every full adder, by (level, column, adder)"""
    codes = [booth_digits(tap) for tap in taps]
    constant = ((1 << shift) >> 1) + sum(codes[tap][digit][0] << (2 * digit)
                                         for tap in range(TAPS) for digit in range(DIGITS))
    bits = [0] * sum(HEIGHTS)
    for column in range(OFFSET_COLUMNS):
        bits[offset(HEIGHTS, column)] = (constant >> column) & 1
    for tap in range(TAPS):
        sample = samples[tap] & 0xFF
        single = sample | (sample >> 7) << 8
        double = (sample << 1) & 0x1FF
        for digit in range(DIGITS):
            negative, two, one = codes[tap][digit]
            row = ((single if one else 0) | (double if two else 0)) ^ (0x1FF if negative else 0)
            for index in range(9):
                column = 2 * digit + index
                value = (row >> index) & 1
                bits[offset(HEIGHTS, column) + row_position(column, tap, digit)] = \
                    1 - value if index == 8 else value

    adders = {}
    for level in range(1, LEVELS + 1):
        height_in = compress(HEIGHTS, level - 1)
        height_out = compress(HEIGHTS, level)
        full, half = level_adders(height_in)
        following = [0] * sum(height_out)
        for column in range(WIDTH):
            passed = height_in[column] - 3 * full[column] - 2 * half[column]
            full_below = full[column - 1] if column else 0
            half_below = half[column - 1] if column else 0
            source = offset(height_in, column)
            source_below = offset(height_in, column - 1) if column else 0
            target = offset(height_out, column)
            carry_target = target + passed
            sum_target = carry_target + full_below + half_below
            for index in range(passed):
                following[target + index] = bits[source + 3 * full[column] + 2 * half[column] + index]
            for adder in range(full_below):
                inputs = tuple(bits[source_below + 3 * adder:source_below + 3 * adder + 3])
                adders[(level, column, adder)] = inputs
                following[carry_target + adder] = int(sum(inputs) >= 2)
            for adder in range(half_below):
                first = source_below + 3 * full_below + 2 * adder
                following[carry_target + full_below + adder] = bits[first] & bits[first + 1]
            for adder in range(full[column]):
                following[sum_target + adder] = bits[source + 3 * adder] ^ bits[source + 3 * adder + 1] \
                    ^ bits[source + 3 * adder + 2]
            for adder in range(half[column]):
                first = source + 3 * full[column] + 2 * adder
                following[sum_target + full[column] + adder] = bits[first] ^ bits[first + 1]
        bits = following

    final = compress(HEIGHTS, LEVELS)
    total = SIGN_OFFSET
    for column in range(WIDTH):
        total += sum(bits[offset(final, column) + index] for index in range(min(final[column], 2))) << column
    return total & MASK, adders


def sample_out(total, shift):
    value = (total - (1 << WIDTH) if total >> (WIDTH - 1) else total) >> shift
    return max(-128, min(127, value))


def reference(taps, samples, shift):
    value = sum(tap * sample for tap, sample in zip(taps, samples))
    if shift:
        value += 1 << (shift - 1)
    return max(-128, min(127, value >> shift))


# ============================================================================
# Carries set by a tap set
# ============================================================================
# The shaper taps are (gain, 0, ..., 0) with shift 0, so a word of constant
# amplitude a gives y[n] = y[n-1] = y[n-2] = gain x a in every lane. A carry
# term stuck at 0 shows when its adder sees exactly its two inputs set and
# the sample moves once the carry's 2^column is lost from the total.

def carries_shown(taps, gain, shift, amplitudes=AMPLITUDES):
    shown = {}
    for amplitude in amplitudes:
        samples = [gain * amplitude] * TAPS
        total, adders = evaluate(taps, samples, shift)
        sample = sample_out(total, shift)
        if sample != reference(taps, samples, shift):
            raise AssertionError('tree model differs from the arithmetic at %s' % ((taps, samples, shift),))
        for (level, column, adder), inputs in adders.items():
            for term, pattern in TERMS.items():
                lost = sample_out((total - (1 << column)) & MASK, shift)
                if inputs == pattern and lost != sample:
                    shown.setdefault((level, column, adder, term), set()).add(amplitude)
    return shown


def all_carry_terms():
    terms = set()
    for level in range(1, LEVELS + 1):
        full, _ = level_adders(compress(HEIGHTS, level - 1))
        for column in range(1, WIDTH):
            for adder in range(full[column - 1]):
                terms |= {(level, column, adder, term) for term in TERMS}
    return terms


def choose(seed, candidates, first):
    """First a set for the carry named, then sets for the most terms still open"""
    rng = random.Random(seed)
    gains = [gain for gain in range(-42, 43) if gain]
    pool = []
    for _ in range(candidates):
        entry = (tuple(rng.randint(-128, 127) for _ in range(TAPS)), rng.choice(gains), rng.randint(0, 13))
        pool.append((entry, carries_shown(*entry)))

    reached = set().union(*(shown.keys() for _, shown in pool))
    opening = max((item for item in pool if first in item[1]),
                  key=lambda item: (len(item[1][first]), len(item[1])))
    chosen = [opening]
    open_terms = reached - set(opening[1])
    while open_terms:
        best = max(pool, key=lambda item: len(open_terms & set(item[1])))
        if not open_terms & set(best[1]):
            break
        chosen.append(best)
        open_terms -= set(best[1])
    return chosen, reached


def main():
    parser = argparse.ArgumentParser(description='Pick tap sets that set the carries of the pre-emphasis tree')
    parser.add_argument('--seed', type=int, default=2026)
    parser.add_argument('--candidates', type=int, default=3000)
    parser.add_argument('--carry', default='3,12,0,0',
                        help='level, column, adder and term of the carry to answer first')
    arguments = parser.parse_args()
    first = tuple(int(field) for field in arguments.carry.split(','))

    terms = all_carry_terms()
    chosen, reached = choose(arguments.seed, arguments.candidates, first)
    print('tree: %d levels, %d carry terms, %d shown by constant words' % (LEVELS, len(terms), len(reached)))
    covered = set()
    for (taps, gain, shift), shown in chosen:
        covered |= set(shown)
        print('taps %-16s gain %4d shift %2d  %3d terms, %3d so far%s'
              % (taps, gain, shift, len(shown), len(covered),
                 '  amplitudes %s for %s' % (sorted(shown[first]), first) if first in shown else ''))
    unreached = sorted(terms - reached)
    if unreached:
        print('not shown by any candidate: %s' % unreached)
    return 0


if __name__ == '__main__':
    sys.exit(main())
