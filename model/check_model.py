#!/usr/bin/env python3
"""Self-check of the reference model on values known in advance.

Usage: python3 model/check_model.py [--corrupt cordic|hilbert|scale]
--corrupt changes one constant of the model first, and the check must then fail.
"""

import argparse
import math
import sys

import numpy as np

import kcal_firmware
import kcal_model as model
import kcal_stream
import scenarios

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print("check_model: %-52s %s %s" % (name, "ok" if passed else "FAIL", detail))


def corrupt(constant):
    # transpose two digits, or move a scale by one bit
    if constant == "cordic":
        angles = list(model.CORDIC_ANGLES)
        angles[2] = 40844
        model.CORDIC_ANGLES = tuple(angles)
    elif constant == "hilbert":
        taps = list(model.HILBERT_TAPS)
        taps[0] = 2518
        model.HILBERT_TAPS = tuple(taps)
    elif constant == "scale":
        scale = list(model.SEED_SCALE)
        scale[2] += 1
        model.SEED_SCALE = tuple(scale)


def constants():
    taps = [round(4096 * 2 / (math.pi * k) * (0.54 + 0.46 * math.cos(math.pi * k / 15)))
            for k in range(1, 16, 2)]
    check("Hilbert taps from their formula", tuple(taps) == model.HILBERT_TAPS)
    angles = [round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
    check("CORDIC angles from their formula", tuple(angles) == model.CORDIC_ANGLES)


def cordic():
    # worked by hand from the iteration rule: y stays at -1 from iteration 12 on,
    # so z ends at -42 and the phase 3 LSB below 0
    phase, amplitude = model.cordic([1000], [0])
    check("CORDIC of (1000, 0)", (int(phase[0]), int(amplitude[0])) == (65533, 51),
          "phase %d amplitude %d" % (phase[0], amplitude[0]))

    # other directions within the same few LSB, amplitude 1000 * 4 * 1.6468 / 128
    for i, q in ((0, 1000), (-1000, 0), (0, -1000), (707, 707), (-500, 866)):
        phase, amplitude = model.cordic([i], [q])
        expected = math.atan2(q, i) / (2 * math.pi) * 65536
        error = (int(phase[0]) - expected + 32768) % 65536 - 32768
        check("CORDIC of (%d, %d)" % (i, q), abs(error) <= 4 and abs(int(amplitude[0]) - 51) <= 1,
              "phase %d amplitude %d" % (phase[0], amplitude[0]))


def dc_removal():
    samples = np.full(4000, 2048, dtype=np.int64)
    y = model.dc_removal(samples, np.full(4000, 8, dtype=np.int64))
    check("DC removal of a constant settles to 0", int(abs(y[-1])) <= 1, "last %d" % y[-1])


def walker():
    # p(n) = 0.2 n exactly and a grid of 1024 steps of 0.2 put entry k at sample k
    slope = 13421773
    outs = [0, slope, 0, 0, 0, 0, 1024 * slope]
    entries = model.build_map(outs, model.fitted_phase(outs))
    expected = [k << 6 for k in range(1023)] + [(1022 << 6) | 63]
    check("linear phase gives index k and fraction 0", entries == expected)


def firmware(fit_macs):
    # an integer quadratic phase comes back exactly through fit, conversion and evaluation
    design = kcal_firmware.design(fit_macs)
    registers = design.registers()
    phi = [12 + 300 * n + n * (n - 1) // 2 for n in range(model.WINDOW)]
    coefs = model.fit(phi, design.basis, fit_macs)
    rounded, outs = model.convert(coefs, registers)
    differences = [12, 300, 1, 0, 0, 0]
    exact = [d << (model.SEED_SCALE[j] - 11) for j, d in enumerate(differences)]
    check("FIT_MACS %d: seeds of a quadratic phase" % fit_macs, outs[:6] == exact)
    largest, ok = model.residual_pass(phi, model.fitted_phase(outs), 0)
    check("FIT_MACS %d: quadratic phase without residual" % fit_macs, largest == 0,
          "residual %d" % largest)
    span = (phi[-1] - phi[0]) << (model.SPAN_SCALE - 11)
    check("FIT_MACS %d: span of a quadratic phase" % fit_macs, abs(outs[6] - span) <= 1 << 16,
          "error %d" % (outs[6] - span))


def pipeline():
    # a constant fringe rate of 0.2 cycles a sample puts entry k at 1023 k / 1024
    design = kcal_firmware.design(2)
    registers = design.registers()
    n = np.arange(4000)
    samples = np.rint(2048 + 1000 * np.cos(2 * np.pi * 0.2 * n)).astype(np.int64)
    stream = kcal_stream.Stream()
    stream.add(samples[:2000], marker_first=False)
    stream.add(samples[2000:])
    sweeps, counts = kcal_stream.simulate(stream, model.register_writes(registers), [],
                                          design.basis, 2)
    sweep = sweeps[0]
    check("constant fringe rate is accepted", sweep.outcome == kcal_stream.ACCEPTED,
          kcal_stream.OUTCOME_NAMES[sweep.outcome])
    if sweep.calibration is None:
        return
    position = np.array([(e >> 6) + (e & 63) / 64.0 for e in sweep.calibration.entries])
    error = np.abs(position - np.arange(1024) * 1023 / 1024.0).max()
    check("constant fringe rate gives a uniform map", error < 0.05, "error %.3f samples" % error)


def accuracy(fit_macs):
    # compare the evaluated fit of realistic sweeps with a floating-point fit
    design = kcal_firmware.design(fit_macs)
    scenario = scenarios.workload(design)
    sweeps, counts = kcal_stream.simulate(scenario.stream, scenario.config, [], design.basis,
                                          fit_macs)
    samples = 4 * np.array(list(model.fit_points(fit_macs)))
    axis = (np.arange(model.WINDOW) - 511.5) / 511.5
    errors, residuals = [], []
    for sweep in sweeps:
        phi = np.array(sweep.calibration.window.phi, dtype=float)
        coefs = np.polynomial.legendre.legfit(axis[samples], phi[samples], 5)
        reference = np.polynomial.legendre.legval(axis, coefs)
        fitted = np.array(model.fitted_phase(sweep.calibration.outs), dtype=float) / 2.0 ** 48
        errors.append(np.abs(fitted - reference))
        residuals.append(sweep.calibration.largest_residual)
    errors = np.array(errors)
    check("FIT_MACS %d: fit within 1 LSB of floating point" % fit_macs, errors.max() < 1.0,
          "max %.3f rms %.3f LSB" % (errors.max(), np.sqrt((errors ** 2).mean())))
    check("FIT_MACS %d: residuals inside a quarter of the limit" % fit_macs,
          max(residuals) < scenarios.RESID_LIMIT / 4, "largest %d" % max(residuals))


def main():
    parser = argparse.ArgumentParser(description="Self-check of the reference model.")
    parser.add_argument("--corrupt", choices=("cordic", "hilbert", "scale"),
                        help="change one model constant, so that the check must fail")
    args = parser.parse_args()
    if args.corrupt:
        print("check_model: corrupting the %s constant" % args.corrupt)
        corrupt(args.corrupt)

    constants()
    cordic()
    dc_removal()
    walker()
    for fit_macs in (1, 2):
        firmware(fit_macs)
        accuracy(fit_macs)
    pipeline()

    failed = results.count(False)
    print("check_model: %d passed, %d failed" % (results.count(True), failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
