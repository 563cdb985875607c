# Window fetch and bicubic filter

from model.images import IMAGE_HEIGHT, IMAGE_WIDTH
from model.tables import WEIGHTS

CODE_MAX = 1023


def clamp(value, low, high):
    return max(low, min(high, value))


def window_columns(column):
    return [clamp(column - 1 + k, 0, IMAGE_WIDTH - 1) for k in range(4)]


def window_rows(row):
    return [clamp(row - 1 + k, 0, IMAGE_HEIGHT - 1) for k in range(4)]


def fetch_window(image, column, row):
    # Return window[r][c] of (R, G, B) for rows row-1..row+2, columns column-1..column+2
    return [[image(x, y) for x in window_columns(column)] for y in window_rows(row)]


def vertical(weights, taps):
    total = sum(w * p for w, p in zip(weights, taps))
    return (total + 32) >> 6


def horizontal(weights, taps):
    total = sum(w * v for w, v in zip(weights, taps))
    return clamp((total + 2048) >> 12, 0, CODE_MAX)


def filter_window(window, tx, ty):
    # Run the vertical lanes column by column, then the horizontal filter, per color
    weights_x = WEIGHTS[tx]
    weights_y = WEIGHTS[ty]
    codes = []
    for color in range(3):
        filtered = [vertical(weights_y, [window[r][c][color] for r in range(4)]) for c in range(4)]
        codes.append(horizontal(weights_x, filtered))
    return tuple(codes)


def sample_codes(image, column, tx, row, ty):
    return filter_window(fetch_window(image, column, row), tx, ty)
