"""Accuracy of the bit-exact inverse against a floating-point inverse on random channels."""

import argparse

import numpy as np

from inverse import invert

PAIRS = [(row, col) for row in range(4) for col in range(row, 4)]


def channel(rng, rho):
    white = (rng.standard_normal((4, 64)) + 1j * rng.standard_normal((4, 64))) / np.sqrt(2)
    if rho == 0:
        return white
    correlation = np.array([[rho ** abs(i - j) for j in range(4)] for i in range(4)])
    return np.linalg.cholesky(correlation) @ white


def quantize(gram, peak):
    """Integer upper triangle whose largest component is about peak."""
    factor = peak / np.max(np.abs(np.concatenate([gram.real.ravel(), gram.imag.ravel()])))
    elements = []
    for row, col in PAIRS:
        value = gram[row, col] * factor
        elements.append((int(np.round(value.real)), 0 if row == col else int(np.round(value.imag))))
    return elements


def rebuild(elements, lam):
    matrix = np.zeros((4, 4), complex)
    for (row, col), (re, im) in zip(PAIRS, elements):
        matrix[row, col] = re + 1j * im
        matrix[col, row] = re - 1j * im
    return matrix + lam * np.eye(4)


def errors(result, matrix):
    """Relative error and worst error in output LSBs, after the best common scale."""
    got = np.array([re + 1j * im for re, im in result])
    inverse = np.linalg.inv(matrix)
    want = np.array([inverse[row, col] for row, col in PAIRS])
    scale = np.vdot(want, got) / np.vdot(want, want)
    residual = got - scale * want
    return np.linalg.norm(residual) / np.linalg.norm(got), np.max(np.abs(residual))


def study(rng, rho, snr_db, count):
    relative = []
    worst = []
    for _ in range(count):
        gram = channel(rng, rho)
        gram = gram @ gram.conj().T
        peak = float(2 ** rng.uniform(10, 25))
        elements = quantize(gram, peak)
        lam = 0
        if snr_db is not None:
            diagonal = max(re for index, (re, im) in enumerate(elements) if PAIRS[index][0] == PAIRS[index][1])
            lam = min(65535, int(round(diagonal / 64 * 10 ** (-snr_db / 10))))
        result = invert(elements, lam)
        error, lsb = errors(result, rebuild(elements, lam))
        relative.append(error)
        worst.append(lsb)
    return np.median(relative), np.percentile(relative, 99), np.max(worst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    print("| channel | lambda | median rel. error | 99th pct rel. error | worst error (LSB) |")
    for rho, snr_db, name in ((0.0, None, "i.i.d."), (0.0, 10.0, "i.i.d."), (0.5, None, "rho 0.5"),
                              (0.9, None, "rho 0.9")):
        median, high, worst = study(rng, rho, snr_db, args.count)
        lam = "0" if snr_db is None else "10 dB"
        print("| %s | %s | %.2e | %.2e | %.1f |" % (name, lam, median, high, worst))


if __name__ == "__main__":
    main()
