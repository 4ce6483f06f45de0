"""Songhua-KCAL sweep synthesis and test scenarios"""

import math
import random
import zlib
from dataclasses import dataclass, field, replace

import numpy as np

import kcal_model as model
from kcal_stream import (ACTION_AHB_RESET, ACTION_CONFIG1, ACTION_CONFIG2, ACTION_CORE_RESET,
                         ACTION_DISABLE, ACTION_ENABLE, ACTION_SMP_RESET, Stream)

SWEEP = 1800
MEMS_HALF_PERIOD = 1800.0
CENTRE = 900.0


class Noise:
    """Seeded random numbers that stay the same across Python and NumPy releases."""

    def __init__(self, name):
        self.source = random.Random(zlib.crc32(name.encode()))

    def uniform(self, low, high):
        return low + (high - low) * self.source.random()

    def normal(self, mean, deviation, count):
        # Box-Muller on the generator's base sequence
        pairs = (count + 1) // 2
        first = np.array([1.0 - self.source.random() for _ in range(pairs)])
        second = np.array([self.source.random() for _ in range(pairs)])
        radius = np.sqrt(-2.0 * np.log(first))
        values = np.concatenate([radius * np.cos(2 * math.pi * second),
                                 radius * np.sin(2 * math.pi * second)])
        return mean + deviation * values[:count]


@dataclass
class Fringe:
    """One reference-interferometer sweep as the ADC sees it."""
    length: int = SWEEP
    window_start: int = 388
    mean_rate: float = 0.22
    amplitude: float = 1100.0
    offset: float = 2048.0
    noise: float = 2.5
    start_phase: float = 0.0
    trigger: float = 0.0
    second: float = 0.0
    third: float = 0.0
    third_phase: float = 0.0
    ripple: float = 0.0
    ripple_period: float = 500.0
    ripple_phase: float = 0.0
    glitch: tuple = None
    dropout: tuple = None
    surge: tuple = None
    clip: tuple = None


def random_fringe(noise, **fixed):
    """Sweep with the spread of a MEMS-VCSEL source from sweep to sweep."""
    fringe = Fringe(
        mean_rate=noise.uniform(0.15, 0.28),
        amplitude=noise.uniform(850.0, 1500.0),
        offset=2048.0 + noise.uniform(-40.0, 40.0),
        noise=noise.uniform(1.5, 3.0),
        start_phase=noise.uniform(0.0, 1.0),
        trigger=noise.uniform(-3.0, 3.0),
        second=noise.uniform(-0.004, 0.004),
        third=noise.uniform(-0.0015, 0.0015),
        third_phase=noise.uniform(0.0, 2 * math.pi),
        ripple=noise.uniform(0.0, 0.08),
        ripple_period=noise.uniform(250.0, 700.0),
        ripple_phase=noise.uniform(0.0, 2 * math.pi),
    )
    return replace(fringe, **fixed)


def synthesize(noise, fringe):
    """12-bit offset-binary samples of one sweep."""
    i = np.arange(fringe.length, dtype=float)

    # place the MEMS turning points so that the window sits across the steep part
    t = i - (fringe.window_start + (model.WINDOW - 1) / 2.0) + CENTRE + fringe.trigger
    angle = math.pi * t / MEMS_HALF_PERIOD
    start = math.pi * (CENTRE - (model.WINDOW - 1) / 2.0) / MEMS_HALF_PERIOD
    end = math.pi * (CENTRE + (model.WINDOW - 1) / 2.0) / MEMS_HALF_PERIOD
    depth = 2.0 * (model.WINDOW - 1) * fringe.mean_rate / (math.cos(start) - math.cos(end))

    # add drive nonlinearity to the sinusoidal sweep
    phase = depth / 2.0 * (1.0 - np.cos(angle))
    phase += depth * fringe.second * (1.0 - np.cos(2.0 * angle)) / 4.0
    phase += depth * fringe.third * np.sin(3.0 * angle + fringe.third_phase) / (3.0 * math.pi)
    phase += fringe.start_phase

    # follow the source power over the sweep
    envelope = fringe.amplitude * (0.7 + 0.3 * np.abs(np.sin(angle)))
    ripple = np.sin(2 * math.pi * i / fringe.ripple_period + fringe.ripple_phase)
    envelope *= 1.0 + fringe.ripple * ripple

    # add faults
    if fringe.glitch:
        where, height, width = fringe.glitch
        phase += height * np.exp(-0.5 * ((i - where) / width) ** 2)
    if fringe.dropout:
        where, fraction, width = fringe.dropout
        envelope *= 1.0 - fraction * np.exp(-0.5 * ((i - where) / width) ** 2)
    if fringe.surge:
        # fringe rate rises to a peak for a few samples, as when the mirror rings
        where, peak, width = fringe.surge
        local = np.gradient(phase)[where]
        height = 4.0 * width * (peak - local)
        phase += height / (1.0 + np.exp(np.clip((where - i) / width, -50.0, 50.0)))

    signal = fringe.offset + envelope * np.cos(2 * math.pi * phase)
    signal += noise.normal(0.0, fringe.noise, fringe.length)
    if fringe.clip:
        # full-scale square wave, as from an overdriven input stage
        first, last, period = fringe.clip
        square = (i[first:last] - first) % period < period / 2
        signal[first:last] = np.where(square, 4095.0, 0.0)
    return np.clip(np.rint(signal), 0, 4095).astype(np.int64)


# Configuration

AMP_FLOOR = 128
SLIP_LIMIT = 2
RESID_LIMIT = 0x0C0
TIGHT_RESID_LIMIT = 0x060

# A fast sweep peaks just above this step, which gives it exactly one slip,
# the limit of that scenario.
REJECT_SLIP_STEP = 0x5400
REJECT_SLIP_LIMIT = 1
FAST_RATE = 0.2858

# Phase bumps in cycles, one that only the tight limit rejects and one that
# any limit rejects
MODERATE_GLITCH = 0.07
GLITCH = 0.5

# Sweep length in samples that puts each window 64 samples after the
# previous one
BANK_CYCLE = 1087


def configuration(firmware, **fields):
    registers = firmware.registers()
    registers.amp_floor = AMP_FLOOR
    registers.slip_limit = SLIP_LIMIT
    registers.resid_limit = RESID_LIMIT
    for name, value in fields.items():
        setattr(registers, name, value)
    return registers


@dataclass
class Scenario:
    name: str
    stream: Stream
    config: list
    config2: list = field(default_factory=list)
    labels: list = field(default_factory=list)
    margin: int = None


class Builder:
    """Stream of sweeps with their labels."""

    def __init__(self, name, window_start):
        self.name = name
        self.window_start = window_start
        self.noise = Noise(name)
        self.stream = Stream()
        self.labels = []

    def preamble(self, count=1400):
        # tail of an unmarked sweep, so that the DC estimate has settled
        fringe = random_fringe(self.noise, window_start=self.window_start)
        self.stream.add(synthesize(self.noise, fringe)[-count:], marker_first=False)

    def sweep(self, label, actions=None, pulses=None, **fixed):
        fixed.setdefault("window_start", self.window_start)
        fringe = random_fringe(self.noise, **fixed)
        self.stream.add(synthesize(self.noise, fringe), actions=actions, pulses=pulses)
        self.labels.append(label)

    def scenario(self, config, config2=(), margin=None):
        return Scenario(self.name, self.stream, model.register_writes(config), list(config2),
                        self.labels, margin)


def workload(firmware):
    build = Builder("workload", 388)
    build.preamble()
    for _ in range(10):
        build.sweep("good")
    return build.scenario(configuration(firmware))


def limits(firmware):
    config = configuration(firmware, window_start=15)
    build = Builder("limits", 15)
    build.preamble()
    build.sweep("good")
    build.sweep("phase bump inside the first limit, second configuration written",
                glitch=(15 + 520, MODERATE_GLITCH, 12.0), actions={1600: ACTION_CONFIG2})
    build.sweep("good, window at 761", window_start=761)
    build.sweep("window starts 31 samples after the previous one")
    build.sweep("phase bump beyond the second limit", glitch=(15 + 480, MODERATE_GLITCH, 12.0))
    build.sweep("good")

    # The second set takes effect at the next marker. Its last write, back to
    # 15, lands only after that marker, because the D writes before it take
    # at least 4.5 us at the bench, so the sweep after takes it over.
    config2 = [(model.REG_DC_SHIFT, 7), (model.REG_WINDOW_START, 761),
               (model.REG_RESID_LIMIT, TIGHT_RESID_LIMIT)]
    config2 += [(address, data) for address, data in model.register_writes(config)
                if address >= model.REG_D_BASE][:34]
    config2.append((model.REG_WINDOW_START, 15))
    return build.scenario(config, config2)


def reject(firmware):
    build = Builder("reject", 388)
    build.preamble()
    build.sweep("good")
    build.sweep("amplitude dropout", dropout=(388 + 500, 0.9, 25.0))
    build.sweep("good, one slip at its peak fringe rate", mean_rate=FAST_RATE)
    build.sweep("fringe rate surge", surge=(388 + 512, 0.42, 3.0))
    build.sweep("good")
    build.sweep("phase bump", glitch=(388 + 120, GLITCH, 12.0))
    build.sweep("good")
    build.sweep("early marker", length=1000)
    build.sweep("good")
    build.sweep("phase bump near the window end", glitch=(388 + 1000, GLITCH, 6.0))
    build.sweep("good, square wave at full scale before the window, span row written",
                clip=(100, 300, 64), actions={1000: ACTION_CONFIG2})
    build.sweep("good, grid runs past the last sample")

    # A span row half as large again as the firmware's puts the last third of
    # the grid beyond the window, where the entries clamp to the last bracket.
    span = [(model.REG_D_BASE + 4 * (36 + k), model.wrap(3 * value // 2, 18) & 0x3FFFF)
            for k, value in enumerate(firmware.matrix[6])]
    return build.scenario(configuration(firmware, slip_step=REJECT_SLIP_STEP,
                                        slip_limit=REJECT_SLIP_LIMIT), span)


def overrun(firmware):
    # Results of sweeps after a short one arrive while the previous map is
    # built. The long sweeps let the bank of the accepted sweep return
    # before the window after next.
    build = Builder("overrun", 40)
    build.preamble()
    for i in range(7):
        build.sweep("short sweep" if i % 2 == 0 else "long sweep after a short one",
                    length=1110 if i % 2 == 0 else 1300)

    # At 1,087 samples a window starts exactly 64 samples after the previous
    # one, and the window after next meets its bank while the residual pass
    # of the accepted sweep still reads it. Each accepted sweep ends while the
    # timer of the sweep before it still runs, so both swap timers are in use.
    build.sweep("long sweep after a short one", length=1300)
    for i in range(6):
        build.sweep(("accepted", "result while a map is built", "its bank still owned")[i % 3],
                    length=BANK_CYCLE)
    build.sweep("short sweep", length=1110)
    return build.scenario(configuration(firmware, window_start=40, sweep_last=1109))


def smp_reset(firmware):
    build = Builder("smp_reset", 388)
    build.preamble()
    build.sweep("good, its map dropped while being built")
    build.sweep("smp reset while the previous map is built", actions={400: ACTION_SMP_RESET})
    build.sweep("good, its map finished before the reset")
    build.sweep("smp reset inside the window, between the previous map and its swap",
                actions={1000: ACTION_SMP_RESET})
    build.sweep("good")
    build.sweep("smp reset during seed conversion", actions={388 + 1023 + 50: ACTION_SMP_RESET})
    build.sweep("good")
    build.sweep("good")
    return build.scenario(configuration(firmware))


def core_reset(firmware):
    build = Builder("core_reset", 388)
    build.preamble()
    build.sweep("good")
    build.sweep("good, core reset during its residual pass")
    build.sweep("good", actions={300: ACTION_CORE_RESET})
    build.sweep("good")
    build.sweep("good, core reset during its seed conversion",
                actions={388 + 1023 + 60: ACTION_CORE_RESET})
    build.sweep("good")
    build.sweep("good")
    return build.scenario(configuration(firmware))


def ahb_reset(firmware):
    build = Builder("ahb_reset", 388)
    build.preamble()
    build.sweep("good")
    build.sweep("good")
    build.sweep("good, AHB reset inside the window", actions={700: ACTION_AHB_RESET})
    build.sweep("good")
    build.sweep("good")
    return build.scenario(configuration(firmware))


# Sweep lengths after a residual rejection that bring the next sweep's
# result into the clk_core cycles around the end of that residual pass,
# within one round trip of the release and event channels
PASS_PAIRS = (1159, 1157, 1160, 1158)

# Offset into the sweep after a dropped one at which the core reset makes
# clk_smp drop that result two cycles after it refuses the new window
DROP_BESIDE_OVERRUN = 62


def round_trip(firmware):
    # A result dropped by a core reset meets a window refused by the
    # 64-sample rule, so that two clk_smp events follow each other after an
    # AHB reset. Then each pair puts a gate rejection's result next to the
    # end of the previous sweep's residual pass, so that two bank releases
    # and two clk_core events fall within one channel round trip.
    build = Builder("round_trip", 30)
    build.preamble()
    build.sweep("good", length=1300)
    build.sweep("early marker", length=1000)
    build.sweep("good, AHB reset inside the window", actions={600: ACTION_AHB_RESET})
    build.sweep("good", length=1300)
    build.sweep("amplitude dropout", dropout=(30 + 400, 0.9, 25.0), length=1300)
    build.sweep("good, its result dropped by the core reset", length=30 + model.WINDOW)
    build.sweep("window within 64 samples of the last, core reset during the previous conversion",
                actions={DROP_BESIDE_OVERRUN: ACTION_CORE_RESET}, length=1300)
    build.sweep("good", length=1300)
    for i, length in enumerate(PASS_PAIRS):
        build.sweep("phase bump, next result at the end of its residual pass",
                    glitch=(30 + 120 + 250 * i, GLITCH, 12.0), length=length)
        build.sweep("amplitude dropout", dropout=(30 + 300 + 150 * i, 0.9, 25.0), length=1300)
    build.sweep("good", length=1300)
    build.sweep("good")
    return build.scenario(configuration(firmware, window_start=30))


def saturate(firmware):
    # The bench adds the short sweeps that take a counter to its limit.
    build = Builder("saturate", 15)
    build.preamble()
    build.sweep("good")
    return build.scenario(configuration(firmware, window_start=15))


def ahb(firmware):
    build = Builder("ahb", 388)
    build.preamble()
    for _ in range(3):
        build.sweep("good")
    return build.scenario(configuration(firmware))


def disable(firmware):
    build = Builder("disable", 388)
    build.preamble()
    build.sweep("good")
    build.sweep("disabled inside the window, enabled before the next marker",
                actions={900: ACTION_DISABLE, 1600: ACTION_ENABLE})
    build.sweep("good")
    build.sweep("good")
    return build.scenario(configuration(firmware))


def test_mode(firmware):
    build = Builder("test_mode", 388)
    build.preamble()
    build.sweep("good, after the test-mode sequence")
    build.sweep("good")
    return build.scenario(configuration(firmware))


# clk_core cycles that the model keeps from each boundary in the short-sweep case
SHORT_SWEEP_MARGIN = 30


def short_sweep(firmware):
    # A marker glitch makes a sweep too short for a window, and the sweep
    # after it is ended by the next marker, so the ends of the first three
    # sweeps fall within one swap delay. The third sweep's map must still
    # swap. The fourth sweep's result arrives while that map is built.
    build = Builder("short_sweep", 29)
    build.preamble()
    build.sweep("good")
    build.sweep("marker glitch, window aborted by the next marker", length=90)
    build.sweep("good, ended by the next marker", length=1139)
    build.sweep("result while the previous map is built")
    for _ in range(3):
        build.sweep("good")

    # The fourth result comes about 38 clk_core cycles before the third map
    # is complete, nearer than the model's usual margin of 60.
    return build.scenario(firmware.registers(model.Registers(window_start=29)),
                          margin=SHORT_SWEEP_MARGIN)


# SWEEP_LAST that the first samples of the next sweep would already pass
SMALL_SWEEP_LAST = 18


def small_sweep_last(firmware):
    # Each sweep ends by the SWEEP_LAST that the register held at its marker.
    # A sweep that takes the small value ends at that sample, so its result
    # comes after its swap time. Three sweeps too short for a window then
    # send their ends at that sample, and their markers must cancel them, or
    # the long sweep after them finds no free timer and is never counted.
    # The sweep after that takes 1,799 again.
    config = firmware.registers()
    build = Builder("small_sweep_last", config.window_start)
    build.preamble()
    build.sweep("good, SWEEP_LAST %d written" % SMALL_SWEEP_LAST, actions={900: ACTION_CONFIG2})
    build.sweep("result after its own swap time")
    for _ in range(3):
        build.sweep("too short for a window, its end sent and cancelled", length=90)
    build.sweep("result after its own swap time, first configuration written again",
                actions={100: ACTION_CONFIG1})
    build.sweep("good")
    build.sweep("good")
    return build.scenario(config, [(model.REG_SWEEP_LAST, SMALL_SWEEP_LAST)])


# Core resets around a sweep's end at WINDOW_START 761, in samples from the
# next marker: 8 is just after clk_core takes the end (about sample 5), 39 is
# midway to the result's take (about 73 with one fit unit), and 64 is 5
# samples before the result's request (69). A pulse at sample 1794 of the
# sweep itself covers the end, and one at 1782 is seen only until about
# 1787, before the end is found.
END_RESET_AFTER = (8, 39, 64)
END_RESET_COVERING = 1794
END_RESET_BEFORE = 1782
SHORT_PULSE = 20.0
LONG_PULSE = 150.0


def core_reset_end(firmware):
    # Every reset falls while clk_core is idle, so that only the sweep whose
    # end it meets is touched, and the sweep after it must swap on time.
    build = Builder("core_reset_end", 761)
    build.preamble()
    build.sweep("good")
    for offset in END_RESET_AFTER:
        build.sweep("good, core reset %d samples after its end" % (offset + 1))
        build.sweep("good", actions={offset: ACTION_CORE_RESET}, pulses={offset: SHORT_PULSE})
    build.sweep("good, core reset over its end",
                actions={END_RESET_COVERING: ACTION_CORE_RESET},
                pulses={END_RESET_COVERING: LONG_PULSE})
    build.sweep("good")
    build.sweep("good, core reset ending before its end is found",
                actions={END_RESET_BEFORE: ACTION_CORE_RESET},
                pulses={END_RESET_BEFORE: SHORT_PULSE})
    build.sweep("good")
    build.sweep("good")
    return build.scenario(configuration(firmware, window_start=761))


SCENARIOS = (workload, limits, reject, overrun, smp_reset, core_reset, ahb_reset, ahb, disable,
             test_mode, round_trip, saturate, short_sweep, small_sweep_last, core_reset_end)
