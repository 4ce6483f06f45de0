"""Songhua-KCAL firmware basis, coefficient shifts and conversion matrix"""

import math
from dataclasses import dataclass
from fractions import Fraction

from kcal_model import SEED_SCALE, SPAN_SCALE, Registers, fit_points

BASIS_LIMIT = 32767
PHASE_FRACTION = 11
LAST_SAMPLE = 1023

# Row k of the table yields the forward difference of order k, divided by
# 2**GAIN[k], and D[k][k] restores the scale. The gains keep the 24-bit
# coefficients below half their range for the steepest and most curved
# sweeps, and GAIN[3] also brings the span entry of the third difference
# close to an integer.
GAIN = (0, 2, 2, 2, 0, 0)

# Odd rows are stored negated, so that the conversion also meets negative
# matrix entries and negative coefficients.
SIGN = (1, -1, 1, -1, 1, -1)


def stirling2(i, k):
    if i == k:
        return 1
    if k == 0 or k > i:
        return 0
    return k * stirling2(i - 1, k) + stirling2(i - 1, k - 1)


def difference_moments(k):
    """Forward difference of order k at n = 0 applied to n**0 .. n**5."""
    return [math.factorial(k) * stirling2(i, k) for i in range(6)]


def solve(matrix, rhs):
    """Exact solution of a small square system in fractions."""
    size = len(rhs)
    rows = [[Fraction(v) for v in matrix[r]] + [Fraction(rhs[r])] for r in range(size)]
    for col in range(size):
        pivot = next(r for r in range(col, size) if rows[r][col] != 0)
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col and rows[r][col] != 0:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[r][size] / rows[r][r] for r in range(size)]


def dual_weights(samples, k):
    """Least-squares weights that give delta^k phi_fit(0) from phi(samples)."""
    gram = [[sum(n ** (i + j) for n in samples) for j in range(6)] for i in range(6)]
    poly = solve(gram, difference_moments(k))
    return [sum(poly[i] * n ** i for i in range(6)) for n in samples]


# Spacings of six first differences whose product no polynomial of degree
# five sees, longest first. The longest leaves about a ninth of the rounding
# error energy of the plain sixth difference.
STENCILS = ((1, 2, 3, 4, 5, 7), (1, 1, 2, 3, 4, 5), (1, 1, 1, 2, 3, 5),
            (1, 1, 1, 1, 2, 3), (1, 1, 1, 1, 1, 2), (1, 1, 1, 1, 1, 1))


def stencil(spacings):
    weights = [1]
    for spacing in spacings:
        longer = weights + [0] * spacing
        for i, w in enumerate(weights):
            longer[i + spacing] -= w
        weights = longer
    return {lag: w for lag, w in enumerate(weights) if w}


def shaped_row(targets, samples, moments):
    """Integers near targets with exactly the given moments.

    Each rounding error is spread over a stencil that no polynomial of degree
    five sees, the shorter stencils only where a longer one no longer fits,
    and the last six samples take up what is left. The row then reproduces
    the difference exactly on every such polynomial.
    """
    count = len(samples)
    shapes = {s: stencil(s) for s in STENCILS}
    carry = [Fraction(0)] * count
    row = []
    for m in range(count - 6):
        spread = next(shapes[s] for s in STENCILS if m + sum(s) < count)
        value = targets[m] + carry[m]
        chosen = math.floor(value + Fraction(1, 2))
        error = chosen - value
        for lag, weight in spread.items():
            if lag:
                carry[m + lag] += weight * error
        row.append(chosen)
    tail = samples[count - 6:]
    rest = [moments[i] - sum(b * n ** i for b, n in zip(row, samples)) for i in range(6)]
    matrix = [[n ** i for n in tail] for i in range(6)]
    for value in solve(matrix, rest):
        if value.denominator != 1:
            raise ArithmeticError("basis row cannot meet its moments exactly")
        row.append(int(value))
    return row


@dataclass
class Firmware:
    fit_macs: int
    basis: list
    scale: list
    shifts: list
    matrix: list

    def registers(self, base=None):
        registers = base.copy() if base else Registers()
        registers.coef_shift = sum(s << (5 * k) for k, s in enumerate(self.shifts))
        registers.matrix = [row[:] for row in self.matrix]
        return registers

    def basis_words(self):
        words = []
        for table in range(3):
            low, high = self.basis[2 * table], self.basis[2 * table + 1]
            for m in range(256):
                words.append(((high[m] & 0xFFFF) << 16) | (low[m] & 0xFFFF))
        return words


def design(fit_macs, gain=GAIN, sign=SIGN):
    """Basis table, COEF_SHIFT and D for FIT_MACS units."""
    points = list(fit_points(fit_macs))
    samples = [4 * m for m in points]
    basis, scale, shifts = [], [], []
    for k in range(6):
        weights = dual_weights(samples, k)
        largest = max(abs(w) for w in weights)
        # keep 32 counts for the shaped rounding
        exponent = math.floor(math.log2((BASIS_LIMIT - 32) / largest))
        targets = [w * 2 ** exponent for w in weights]
        moments = [2 ** exponent * v for v in difference_moments(k)]
        row = shaped_row(targets, samples, moments)
        table = [0] * 256
        for m, value in zip(points, row):
            table[m] = sign[k] * value
        if max(abs(v) for v in table) > BASIS_LIMIT:
            raise ArithmeticError("basis row %d exceeds 16 bits" % k)
        shift = exponent + PHASE_FRACTION + gain[k] - SEED_SCALE[k]
        if not 0 <= shift <= 31:
            raise ArithmeticError("coefficient shift %d out of range" % shift)
        basis.append(table)
        scale.append(exponent)
        shifts.append(shift)

    matrix = [[0] * 6 for _ in range(7)]
    for k in range(6):
        matrix[k][k] = sign[k] << gain[k]
    # fill the span row from phi(1023) - phi(0) = sum of C(1023, k) delta^k phi(0)
    for k in range(1, 6):
        scale = Fraction(2) ** (SPAN_SCALE - SEED_SCALE[k] + gain[k])
        exact = math.comb(LAST_SAMPLE, k) * scale
        matrix[6][k] = sign[k] * math.floor(exact + Fraction(1, 2))
    for row in matrix:
        for value in row:
            if not -(1 << 17) <= value < (1 << 17):
                raise ArithmeticError("matrix entry %d exceeds 18 bits" % value)
    return Firmware(fit_macs, basis, scale, shifts, matrix)
