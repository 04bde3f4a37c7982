"""Writes the inversion engine's unit vectors from the bit-exact model."""

import argparse
import pathlib
import random

from inverse import invert

PAIRS = [(row, col) for row in range(4) for col in range(row, 4)]
LIMIT = 1 << 25

# Record kinds, also printed by the testbench
RANDOM = 1
LAMBDA = 2
TINY = 3
FULL = 4
SINGULAR = 5
INDEFINITE = 6
ZERO = 7
CORRELATED = 8
HELD = 9
RESET_RUN = 10
RESET_INPUT = 11

FLAG_RESET = 1


def gram(channel):
    """Upper triangle of H H^H for integer rows of complex samples."""
    elements = []
    for row, col in PAIRS:
        total = sum(a * b.conjugate() for a, b in zip(channel[row], channel[col]))
        re = int(total.real)
        im = 0 if row == col else int(total.imag)
        elements.append((re, im))
    return elements


def rayleigh(rng, rows, antennas, sigma):
    return [[complex(round(rng.gauss(0, sigma)), round(rng.gauss(0, sigma))) for _ in range(antennas)]
            for _ in range(rows)]


def correlated(rng, rho, sigma):
    base = rayleigh(rng, 4, 64, sigma)
    rows = [base[0]]
    for index in range(1, 4):
        rows.append([complex(round(rho * a.real + (1 - rho * rho) ** 0.5 * b.real),
                             round(rho * a.imag + (1 - rho * rho) ** 0.5 * b.imag))
                     for a, b in zip(rows[-1], base[index])])
    return rows


def fits(elements):
    return all(-LIMIT <= re <= LIMIT and -LIMIT <= im <= LIMIT for re, im in elements)


def scaled(rng, sigma_high):
    """Random i.i.d. channel whose Gram matrix stays inside the input range."""
    while True:
        sigma = rng.uniform(1.0, sigma_high)
        elements = gram(rayleigh(rng, 4, 64, sigma))
        if fits(elements):
            return elements


def full_scale(rng):
    """Gram matrix rescaled so that its largest diagonal element is exactly 2^25."""
    elements = gram(rayleigh(rng, 4, 64, 1000.0))
    peak = max(re for index, (re, im) in enumerate(elements) if PAIRS[index][0] == PAIRS[index][1])
    factor = LIMIT / peak
    result = []
    for re, im in elements:
        result.append((min(LIMIT, round(re * factor)), round(im * factor)))
    return result


def cases(rng):
    records = []

    def add(kind, elements, lam, take=0, gap=0, flags=0, reset_delay=0):
        records.append(dict(kind=kind, elements=elements, lam=lam, take=take, gap=gap, flags=flags,
                            reset_delay=reset_delay))

    # BACK TO BACK, PROMPT TAKE
    for _ in range(8):
        add(RANDOM, scaled(rng, 360.0), 0)

    # RANDOM LAMBDA AND GAPS
    for _ in range(8):
        add(RANDOM, scaled(rng, 360.0), rng.randrange(65536), take=rng.randrange(4), gap=rng.randrange(1, 8))

    # LAMBDA
    add(LAMBDA, scaled(rng, 1.5), 65535)
    add(LAMBDA, scaled(rng, 3.0), 65535, gap=3)
    add(LAMBDA, [(0, 0)] * 10, 65535)
    add(LAMBDA, full_scale(rng), 65535)
    add(LAMBDA, full_scale(rng), 1)

    # SCALE
    add(TINY, [(1, 0), (0, 0), (0, 0), (0, 0), (1, 0), (0, 0), (0, 0), (1, 0), (0, 0), (1, 0)], 0)
    add(TINY, [(3, 0), (1, -1), (0, 1), (-1, 0), (4, 0), (1, 1), (0, -1), (3, 0), (1, 0), (5, 0)], 0)
    add(TINY, gram(rayleigh(rng, 4, 8, 0.8)), 1)
    add(TINY, gram(rayleigh(rng, 4, 64, 1.0)), 0)
    for _ in range(4):
        add(FULL, full_scale(rng), 0)
    add(FULL, [(LIMIT, 0), (-LIMIT // 2, LIMIT // 4), (0, 0), (0, 0), (LIMIT, 0), (0, 0), (0, 0),
               (LIMIT, 0), (LIMIT // 2, -LIMIT // 2), (LIMIT, 0)], 0)

    # SINGULAR AND INDEFINITE
    base = rayleigh(rng, 3, 64, 40.0)
    add(SINGULAR, gram([base[0], base[1], base[2], [a + 2 * b - c for a, b, c in zip(*base)]]), 0)
    add(SINGULAR, gram([base[0], base[1], [a - b for a, b in zip(base[0], base[1])], base[2]]), 0)
    add(SINGULAR, gram([base[0], base[0], base[0], base[0]]), 0)
    add(SINGULAR, gram([base[0], base[1], base[2], [a + b for a, b in zip(base[0], base[1])]]), 12)
    add(INDEFINITE, [(100, 0), (200, 0), (0, 0), (0, 0), (100, 0), (0, 0), (0, 0), (50, 0), (0, 0), (50, 0)], 0)
    add(INDEFINITE, [(1000, 0), (0, 0), (0, 0), (900, 300), (1000, 0), (0, 0), (0, 0), (1000, 0), (0, 0), (800, 0)], 0)
    add(INDEFINITE, [(0, 0), (5, 5), (0, 0), (0, 0), (9, 0), (0, 0), (0, 0), (9, 0), (0, 0), (9, 0)], 0)
    add(ZERO, [(0, 0)] * 10, 0)
    add(ZERO, [(0, 0)] * 10, 5)

    # CORRELATED CHANNELS
    for rho in (0.5, 0.8, 0.9, 0.95):
        add(CORRELATED, gram(correlated(rng, rho, 200.0)), 0)

    # HELD RESULT
    add(HELD, scaled(rng, 360.0), 100, take=900)
    add(HELD, scaled(rng, 360.0), 0)
    add(HELD, scaled(rng, 360.0), 0, take=300)
    add(HELD, scaled(rng, 360.0), 0)

    # RESET
    add(RESET_RUN, scaled(rng, 360.0), 0, flags=FLAG_RESET, reset_delay=120)
    add(RANDOM, scaled(rng, 360.0), 0)
    add(RESET_INPUT, scaled(rng, 360.0), 0, flags=FLAG_RESET, reset_delay=0)
    add(RESET_RUN, scaled(rng, 360.0), 0, flags=FLAG_RESET, reset_delay=5)
    add(RANDOM, scaled(rng, 360.0), 7)

    # CLOSING BURST
    for _ in range(6):
        add(RANDOM, scaled(rng, 360.0), rng.randrange(4096))
    return records


def word(value, width):
    return value & ((1 << width) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/inverse/vectors.hex")
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    records = cases(rng)
    lines = ["// Generated by model/gen_inverse_vectors.py from the bit-exact model (seed %d); do not edit." % args.seed,
             "// Record count, then records of 21 words: control, ten inputs {im27, re27}, ten results {im24, re24}.",
             "%016x" % len(records)]
    for record in records:
        assert fits(record["elements"]), record
        control = (record["lam"] | record["take"] << 16 | record["gap"] << 32 | record["flags"] << 40
                   | record["reset_delay"] << 48 | record["kind"] << 56)
        lines.append("%016x" % control)
        for re, im in record["elements"]:
            lines.append("%016x" % (word(im, 27) << 27 | word(re, 27)))
        for re, im in invert(record["elements"], record["lam"]):
            lines.append("%016x" % (word(im, 24) << 24 | word(re, 24)))
    path = pathlib.Path(args.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("%d records written to %s" % (len(records), path))


if __name__ == "__main__":
    main()
