#!/usr/bin/env python3
# =============================================================================
# check_interp.py: interpolator error against exact bilinear
# =============================================================================

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import warp_model as model

LIMIT      = Fraction(1, 32)
TERM_BITS  = 25
COORDINATE = 0xFFFF


def interpolate_truncated(q00, q01, q10, q11):
    """Stepping with whole 1/16 pixel steps, kept only to show a failure."""
    b = q01 - q00
    c = q10 - q00
    d = q11 - q10 - q01 + q00
    row_start = q00
    column_step = b >> 4
    result = []
    for _ in range(16):
        value = row_start
        row = []
        for _ in range(16):
            row.append(value)
            value += column_step
        result.append(row)
        row_start += c >> 4
        column_step += d >> 8
    return result


def exact(q00, q01, q10, q11, i, j):
    return Fraction(q00 * (16 - i) * (16 - j) + q01 * i * (16 - j)
                    + q10 * (16 - i) * j + q11 * i * j, 256)


def largest_term(q00, q01, q10, q11):
    """Largest magnitude that the stepping registers hold, row 16 included."""
    b = q01 - q00
    c = q10 - q00
    d = q11 - q10 - q01 + q00
    terms = [abs(16 * c), abs(d)]
    for j in range(17):
        terms.append(abs(16 * b + d * j))
        for i in range(17):
            terms.append(abs(256 * q00 + 16 * b * i + 16 * c * j + d * i * j))
    return max(terms)


# =============================================================================
# Cells
# =============================================================================

def clip(value):
    return min(max(int(round(value)), 0), COORDINATE)


def random_cell(rng):
    span = rng.uniform(1.0, 48.0)
    cx = rng.uniform(span, 4095.0 - span)
    cy = rng.uniform(span, 4095.0 - span)
    return [(clip(16 * (cx + rng.uniform(-span, span))),
             clip(16 * (cy + rng.uniform(-span, span)))) for _ in range(4)]


def shaped_cell(rng, top, bottom, height, angle):
    cosine = math.cos(angle)
    sine = math.sin(angle)
    cx = rng.uniform(40.0, 4055.0)
    cy = rng.uniform(40.0, 4055.0)
    shape = [(-top / 2, -height / 2), (top / 2, -height / 2),
             (-bottom / 2, height / 2), (bottom / 2, height / 2)]
    return [(clip(16 * (cx + x * cosine - y * sine)),
             clip(16 * (cy + x * sine + y * cosine))) for x, y in shape]


def rotated_cell(rng):
    side = rng.uniform(8.0, 24.0)
    return shaped_cell(rng, side, side, side, rng.uniform(0.0, 2 * math.pi))


def trapezoid_cell(rng):
    top = rng.uniform(6.0, 30.0)
    bottom = top * rng.uniform(0.5, 1.5)
    return shaped_cell(rng, top, bottom, rng.uniform(8.0, 24.0),
                       rng.uniform(-0.3, 0.3))


def extreme_cell(rng):
    return [(rng.choice((0, COORDINATE)), rng.choice((0, COORDINATE))) for _ in range(4)]


KINDS = [("random", random_cell), ("rotated", rotated_cell),
         ("trapezoid", trapezoid_cell)]


# =============================================================================
# Check
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the interpolator of "
                                     "specification Section 6.3 against exact "
                                     "bilinear interpolation.")
    parser.add_argument("--cells", type=int, default=4000,
                        help="cells of each kind (random, rotated, trapezoid)")
    parser.add_argument("--seed", type=int, default=8)
    parser.add_argument("--truncated-steps", action="store_true",
                        help="step in whole 1/16 pixel instead; exists only to "
                        "show that the check fails")
    args = parser.parse_args()

    interpolate = interpolate_truncated if args.truncated_steps else model.interpolate
    rng = random.Random(args.seed)

    worst = Fraction(0)
    worst_cell = None
    outside = 0
    term = 0
    cells = 0
    pixels = 0
    kinds = [(name, make, args.cells) for name, make in KINDS]
    kinds.append(("extreme", extreme_cell, 64))
    for name, make, count in kinds:
        kind_worst = Fraction(0)
        for _ in range(count):
            corners = make(rng)
            cells += 1
            for axis in (0, 1):
                q = [corner[axis] for corner in corners]
                term = max(term, largest_term(*q))
                result = interpolate(*q)
                low, high = min(q), max(q)
                for j in range(16):
                    row = result[j]
                    for i in range(16):
                        value = row[i]
                        error = abs(value - exact(*q, i, j)) / 16
                        if error > kind_worst:
                            kind_worst = error
                        if error > worst:
                            worst = error
                            worst_cell = (name, q, i, j)
                        if not low <= value <= high:
                            outside += 1
            pixels += 256
        print("%-10s %5d cells  largest error %s pixel (%.5f)"
              % (name, count, kind_worst, float(kind_worst)))

    print("cells %d, pixels %d, coordinates %d" % (cells, pixels, 2 * pixels))
    print("largest error  %s pixel (%.5f), limit %s" % (worst, float(worst), LIMIT))
    print("worst case     %s corners %s at i=%d j=%d" % worst_cell)
    print("outside range  %d" % outside)
    print("largest term   %d (%d signed bits)" % (term, term.bit_length() + 1))

    failed = worst > LIMIT or outside > 0 or term.bit_length() + 1 > TERM_BITS
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
