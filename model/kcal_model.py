"""Songhua-KCAL bit-exact reference model"""

from dataclasses import dataclass, field, replace

import numpy as np

HILBERT_TAPS = (2581, 793, 402, 219, 115, 55, 24, 14)
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)
SEED_SCALE = (16, 26, 35, 43, 51, 59)
SPAN_SCALE = 26

WINDOW = 1024
INDEX_LIMIT = 2047
WINDOW_GAP = 64
SLIP_COUNT_LIMIT = 255


def wrap(value, bits):
    """Two's complement wrap of a Python integer."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap_array(values, bits):
    half = np.int64(1 << (bits - 1))
    mask = np.int64((1 << bits) - 1)
    return ((values + half) & mask) - half


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# Registers

REG_WINDOW_START = 0x044
REG_SWEEP_LAST = 0x048
REG_DC_SHIFT = 0x04C
REG_AMP_FLOOR = 0x050
REG_SLIP_LIMIT = 0x054
REG_SLIP_STEP = 0x058
REG_RESID_LIMIT = 0x05C
REG_COEF_SHIFT = 0x060
REG_D_BASE = 0x100

FIELDS = {
    REG_WINDOW_START: ("window_start", 11),
    REG_SWEEP_LAST: ("sweep_last", 11),
    REG_DC_SHIFT: ("dc_shift", 4),
    REG_AMP_FLOOR: ("amp_floor", 12),
    REG_SLIP_LIMIT: ("slip_limit", 8),
    REG_SLIP_STEP: ("slip_step", 15),
    REG_RESID_LIMIT: ("resid_limit", 16),
    REG_COEF_SHIFT: ("coef_shift", 30),
}


@dataclass
class Registers:
    """clk_smp configuration, one copy (pending or active)."""
    window_start: int = 388
    sweep_last: int = 1799
    dc_shift: int = 8
    amp_floor: int = 64
    slip_limit: int = 0
    slip_step: int = 0x6000
    resid_limit: int = 0x100
    coef_shift: int = 0
    matrix: list = field(default_factory=lambda: [[0] * 6 for _ in range(7)])

    def copy(self):
        return replace(self, matrix=[row[:] for row in self.matrix])

    def write(self, address, data):
        if REG_D_BASE <= address < REG_D_BASE + 4 * 42:
            entry = (address - REG_D_BASE) // 4
            self.matrix[entry // 6][entry % 6] = wrap(data & 0x3FFFF, 18)
        elif address in FIELDS:
            name, bits = FIELDS[address]
            setattr(self, name, data & ((1 << bits) - 1))
        else:
            raise ValueError("no configuration register at 0x%03X" % address)

    def shifts(self):
        return [(self.coef_shift >> (5 * k)) & 31 for k in range(6)]


def register_writes(registers):
    """Writes that load every configuration register, in address order."""
    writes = [(address, getattr(registers, name)) for address, (name, _) in FIELDS.items()]
    for j in range(7):
        for k in range(6):
            writes.append((REG_D_BASE + 4 * (6 * j + k), registers.matrix[j][k] & 0x3FFFF))
    return writes


# Front end

def dc_removal(samples, shifts):
    """High-pass output y for each sample, from a zero DC estimate."""
    estimate = 0
    out = np.empty(len(samples), dtype=np.int64)
    for i, (x, shift) in enumerate(zip(samples.tolist(), shifts.tolist())):
        out[i] = x - (estimate >> 12)
        step = wrap((x << 12) - estimate, 25)
        estimate = (estimate + (step >> shift)) & 0xFFFFFF
    return out


def hilbert(y):
    """Quadrature pair for every centre sample whose last tap has arrived."""
    count = len(y) - 15
    padded = np.concatenate([np.zeros(15, dtype=np.int64), y])
    acc = np.zeros(max(count, 0), dtype=np.int64)
    for index, coef in enumerate(HILBERT_TAPS):
        k = 2 * index + 1
        acc += coef * (padded[15 - k:15 - k + count] - padded[15 + k:15 + k + count])
    in_phase = y[:count] * 8
    quadrature = np.clip(acc >> 9, -32768, 32767)
    return in_phase, quadrature


def cordic(in_phase, quadrature):
    """Phase in 2**-16 cycle and amplitude for arrays of I and Q."""
    in_phase = np.asarray(in_phase, dtype=np.int64)
    quadrature = np.asarray(quadrature, dtype=np.int64)
    negative = in_phase < 0
    x = wrap_array(np.where(negative, -(in_phase << 2), in_phase << 2), 20)
    y = wrap_array(np.where(negative, -(quadrature << 2), quadrature << 2), 20)
    z = np.where(negative, np.int64(1 << 19), np.int64(0))
    for i, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x_step = y >> i
        y_step = x >> i
        x = wrap_array(np.where(up, x + x_step, x - x_step), 20)
        y = wrap_array(np.where(up, y - y_step, y + y_step), 20)
        z = np.where(up, z + angle, z - angle) & 0xFFFFF
    phase = z >> 4
    amplitude = np.minimum(x >> 7, 4095)
    return phase, amplitude


# Window, unwrap and gate

@dataclass
class Window:
    phi: list
    amplitude: list
    slips: int
    min_amplitude: int
    gate_ok: bool

    def phase_words(self):
        return [(a << 20) | p for a, p in zip(self.amplitude, self.phi)]


def unwrap_window(phase, amplitude, registers):
    """Stored phase and gate result of one window of CORDIC outputs."""
    acc = 0
    phi = [0]
    slips = 0
    previous = int(phase[0])
    for value in phase[1:WINDOW].tolist():
        step = wrap(value - previous, 16)
        previous = value
        acc = (acc + step) & 0x1FFFFFF
        phi.append(acc >> 5)
        if step < 0 or step > registers.slip_step:
            slips = min(slips + 1, SLIP_COUNT_LIMIT)
    amps = [int(a) for a in amplitude[:WINDOW]]
    low = min(amps)
    gate_ok = slips <= registers.slip_limit and low >= registers.amp_floor
    return Window(phi, amps, slips, low, gate_ok)


# Fit and seed conversion

def fit_points(fit_macs):
    return range(0, 256, 2) if fit_macs == 1 else range(256)


def fit(phi, basis, fit_macs):
    """Six coefficients c_k, 48-bit accumulators."""
    coefs = []
    for row in basis:
        acc = 0
        for m in fit_points(fit_macs):
            acc = wrap(acc + phi[4 * m] * row[m], 48)
        coefs.append(acc)
    return coefs


def convert(coefs, registers):
    """Rounded coefficients and the seven conversion results."""
    rounded = []
    for c, shift in zip(coefs, registers.shifts()):
        if shift:
            rounded.append(saturate((c + (1 << (shift - 1))) >> shift, 24))
        else:
            rounded.append(saturate(c, 24))
    outs = []
    for row in registers.matrix:
        acc = 0
        for d, c in zip(row, rounded):
            acc = wrap(acc + d * c, 48)
        outs.append(acc)
    return rounded, outs


# Evaluation, residual pass and map

def seeds(outs):
    return [wrap(outs[j] << (59 - SEED_SCALE[j]), 70) for j in range(6)]


def fitted_phase(outs):
    """d_0 for n = 0..1023, Q11.59 at 70 bits."""
    d = seeds(outs)
    values = []
    for _ in range(WINDOW):
        values.append(d[0])
        d = [wrap(d[j] + d[j + 1], 70) for j in range(5)] + [d[5]]
    return values


def residual_pass(phi, fitted, limit):
    """Largest residual magnitude and whether every residual is in range."""
    largest = 0
    ok = True
    for measured, value in zip(phi, fitted):
        r = measured - (value >> 48)
        largest = max(largest, abs(r))
        if r > limit or r < -limit:
            ok = False
    return largest, ok


def build_map(outs, fitted):
    """1,024 entries {index, fraction} from the walker and divider."""
    p = [wrap(value >> 35, 36) for value in fitted]
    grid = wrap(outs[0] << 20, 70)
    bracket = 0
    entries = []
    for _ in range(WINDOW):
        g = wrap(grid >> 12, 36)
        while True:
            if bracket == 1022 or g < p[bracket + 1]:
                index = bracket
                break
            if bracket + 1 == 1022 or g < p[bracket + 2]:
                index = bracket + 1
                break
            if bracket + 2 == 1022 or g < p[bracket + 3]:
                index = bracket + 2
                break
            bracket += 2
        bracket = index
        numerator = g - p[index]
        denominator = p[index + 1] - p[index]
        if numerator < 0 or denominator <= 0:
            fraction = 0
        elif numerator >= denominator:
            fraction = 63
        else:
            fraction = (64 * numerator) // denominator
        entries.append((index << 6) | fraction)
        grid = wrap(grid + outs[6], 70)
    return entries


def map_words(entries):
    return [(entries[2 * i + 1] << 16) | entries[2 * i] for i in range(WINDOW // 2)]


@dataclass
class Calibration:
    window: Window
    coefs: list
    rounded: list
    outs: list
    largest_residual: int
    residual_ok: bool
    entries: list


def calibrate(window, basis, registers, fit_macs):
    """Fit, conversion, residual pass and map of one completed window."""
    coefs = fit(window.phi, basis, fit_macs)
    rounded, outs = convert(coefs, registers)
    fitted = fitted_phase(outs)
    largest, ok = residual_pass(window.phi, fitted, registers.resid_limit)
    entries = build_map(outs, fitted)
    return Calibration(window, coefs, rounded, outs, largest, ok, entries)
