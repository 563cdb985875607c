# Cosine and weight tables

import math
from fractions import Fraction

COSINE_ENTRIES = 257
COSINE_SCALE = 65536
WEIGHT_SCALE = 1024
FRACTION_STEPS = 64


def round_half_away(value):
    # Round a Fraction or float to the nearest integer, ties away from zero
    if value < 0:
        return -math.floor(-value + Fraction(1, 2))
    return math.floor(value + Fraction(1, 2))


def cosine_table():
    return [round_half_away(Fraction(COSINE_SCALE * math.cos(2 * math.pi * i / 256)))
            for i in range(COSINE_ENTRIES)]


def catmull_rom(t):
    # Return the four Catmull-Rom weights at fraction t, unscaled
    w0 = (-t ** 3 + 2 * t ** 2 - t) / 2
    w1 = (3 * t ** 3 - 5 * t ** 2 + 2) / 2
    w2 = (-3 * t ** 3 + 4 * t ** 2 + t) / 2
    w3 = (t ** 3 - t ** 2) / 2
    return w0, w1, w2, w3


def weight_table():
    table = []
    for n in range(FRACTION_STEPS):
        w0, _, w2, w3 = catmull_rom(Fraction(n, FRACTION_STEPS))
        scaled0 = round_half_away(WEIGHT_SCALE * w0)
        scaled2 = round_half_away(WEIGHT_SCALE * w2)
        scaled3 = round_half_away(WEIGHT_SCALE * w3)
        scaled1 = WEIGHT_SCALE - scaled0 - scaled2 - scaled3
        table.append((scaled0, scaled1, scaled2, scaled3))
    return table


COSINE = cosine_table()
WEIGHTS = weight_table()
