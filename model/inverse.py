"""Bit-exact model of the inversion engine, following the specification, Inversion engine."""

WIDTH = 24
ACC_BITS = 56
B_FRACTION = 20

ROW_START = (0, 4, 7, 9)
DIAGONAL = ROW_START


def slot(row, col):
    """Position of upper-triangle element (row, col), row <= col, in transfer order."""
    return ROW_START[row] + col - row


def shift(value, amount):
    if amount >= 0:
        return value << amount
    return value >> -amount


def wrap(value):
    value &= (1 << ACC_BITS) - 1
    if value >> (ACC_BITS - 1):
        value -= 1 << ACC_BITS
    return value


def saturate(value):
    high = (1 << (WIDTH - 1)) - 1
    low = -(1 << (WIDTH - 1))
    return max(low, min(high, value))


def writeback(acc, amount):
    return saturate(wrap(acc) >> amount)


def reciprocal(pivot):
    """Exponent and mantissa of 1/pivot for a pivot in [1, 2^23 - 1]."""
    exponent = 23 - pivot.bit_length()
    mantissa = pivot << exponent
    return exponent, ((1 << 45) - 1) // mantissa


def product(x, y, conj_x, conj_y, part):
    """Real (part 0) or imaginary (part 1) part of x*y, with optional conjugates."""
    x_re, x_im = x
    y_re, y_im = y
    if conj_x:
        x_im = -x_im
    if conj_y:
        y_im = -y_im
    if part == 0:
        return x_re * y_re - x_im * y_im
    return x_re * y_im + x_im * y_re


def invert(elements, lam):
    """Ten (re, im) elements of G and lambda to ten (re, im) elements of the scaled inverse."""
    zero = [(0, 0)] * 10

    # INPUT CONDITIONING
    matrix = []
    for index, (re, im) in enumerate(elements):
        if index in DIAGONAL:
            re = re + lam
            im = 0
        matrix.append((re, im))
    peak = max(max(abs(re), abs(im)) for re, im in matrix)
    scale = 23 - peak.bit_length()
    main = [[shift(re, scale), shift(im, scale)] for re, im in matrix]

    # LDL FACTORIZATION
    upper = {}
    exponent = [0] * 4
    mantissa = [0] * 4
    for j in range(4):
        if j > 0:
            k = j - 1
            for i in range(j, 4):
                upper[(k, i)] = [writeback(main[slot(k, i)][part] * mantissa[k], 23) for part in (0, 1)]

        acc = main[slot(j, j)][0] << 22
        for k in range(j):
            acc -= product(upper[(k, j)], main[slot(k, j)], True, False, 0) << exponent[k]
        pivot = writeback(acc, 22)
        main[slot(j, j)][0] = pivot
        if pivot <= 0:
            return zero
        exponent[j], mantissa[j] = reciprocal(pivot)

        if j > 0:
            for i in range(j + 1, 4):
                for part in (0, 1):
                    acc = main[slot(j, i)][part] << 22
                    for k in range(j):
                        acc -= product(upper[(k, j)], main[slot(k, i)], True, False, part) << exponent[k]
                    main[slot(j, i)][part] = writeback(acc, 22)

    # INVERSE BY BACK SUBSTITUTION
    top = max(exponent)
    guard = 22 - B_FRACTION
    result_shift = 22 + guard
    for j in range(3, -1, -1):
        acc = mantissa[j] << (exponent[j] - top + 22)
        for k in range(j + 1, 4):
            acc -= product(upper[(j, k)], main[slot(j, k)], False, True, 0) << (exponent[j] + guard)
        main[slot(j, j)] = [writeback(acc, result_shift), 0]
        for i in range(j - 1, -1, -1):
            for part in (0, 1):
                acc = 0
                for k in range(i + 1, 4):
                    if k <= j:
                        term = product(upper[(i, k)], main[slot(k, j)], False, False, part)
                    else:
                        term = product(upper[(i, k)], main[slot(j, k)], False, True, part)
                    acc -= term << (exponent[i] + guard)
                main[slot(i, j)][part] = writeback(acc, result_shift)

    # OUTPUT NORMALIZATION
    peak = max(max(abs(re), abs(im)) for re, im in main)
    if peak == 0:
        return zero
    scale = 23 - peak.bit_length()
    return [(shift(re, scale), shift(im, scale)) for re, im in main]
