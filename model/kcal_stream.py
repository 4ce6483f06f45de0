"""Songhua-KCAL stream and sweep sequencing model"""

from dataclasses import dataclass, field

import numpy as np

import kcal_model as model

# Outcomes as written to expect.hex
ACCEPTED = 0
GATE = 1
RESIDUAL = 2
ABORT = 3
OVERRUN = 4
NO_WINDOW = 5
LOST = 6
OUTCOME_NAMES = ("accepted", "gate", "residual", "abort", "overrun", "no window", "lost")
COMPLETED = (ACCEPTED, GATE, RESIDUAL, OVERRUN)

# Stream actions
ACTION_SMP_RESET = 1
ACTION_CORE_RESET = 2
ACTION_AHB_RESET = 3
ACTION_DISABLE = 4
ACTION_ENABLE = 5
ACTION_CONFIG2 = 6
ACTION_CONFIG1 = 7

T_SMP = 1000.0 / 90.0
T_CORE = 12.5

# core_rst_n low time of a core reset action, unless the scenario gives one
CORE_PULSE = 100.0


@dataclass
class Timing:
    """Latencies in ns that decide outcomes, and the margin every decision keeps."""
    fit_macs: int = 2
    front_end: float = 40 * T_SMP
    map_build: float = 1050 * T_CORE
    swap_delay: float = 1163 * T_CORE
    release: float = 4 * T_SMP
    # clk_smp still sees clk_core in reset for up to three of its edges after the pin rises
    peer_view: float = 3 * T_SMP
    write_min: float = 120.0
    write_max: float = 400.0
    reset_stop: float = 40000.0
    margin: float = 60 * T_CORE
    deadline_margin: float = 20 * T_CORE
    reset_margin: float = 8 * T_CORE
    conversion_margin: float = 12 * T_CORE

    @property
    def result(self):
        # window's last sample at the pins to the result in clk_core
        conversion = {1: 91, 2: 70, 3: 63}[self.fit_macs]
        return conversion * T_SMP + 6 * T_CORE


@dataclass
class Stream:
    samples: list = field(default_factory=list)
    markers: list = field(default_factory=list)
    actions: list = field(default_factory=list)
    pulses: dict = field(default_factory=dict)

    def add(self, samples, marker_first=True, actions=None, pulses=None):
        start = len(self.samples)
        self.samples.extend(int(v) for v in samples)
        self.markers.extend([False] * len(samples))
        self.actions.extend([0] * len(samples))
        if marker_first:
            self.markers[start] = True
        for offset, action in (actions or {}).items():
            self.actions[start + offset] = action
        for offset, width in (pulses or {}).items():
            if self.actions[start + offset] != ACTION_CORE_RESET:
                raise ValueError("a pulse width at %d without a core reset" % offset)
            self.pulses[start + offset] = width
        return start

    def pulse(self, position):
        return self.pulses.get(position, CORE_PULSE)

    def pulse_widths(self):
        """core_rst_n low time in ns of each core reset, in stream order."""
        return [self.pulse(p) for p, a in enumerate(self.actions) if a == ACTION_CORE_RESET]

    def words(self):
        words = [(a << 13) | (int(m) << 12) | s
                 for s, m, a in zip(self.samples, self.markers, self.actions)]
        if 0xFFFF in words:
            raise ValueError("a stream word equals the end mark 0xFFFF")
        return words


@dataclass
class Sweep:
    number: int
    marker: int
    last: int
    registers: model.Registers
    outcome: int = NO_WINDOW
    window_start: int = None
    window_end: int = None
    calibration: model.Calibration = None
    times: dict = field(default_factory=dict)
    margins: dict = field(default_factory=dict)
    decided: tuple = None

    @property
    def phase_words(self):
        if self.outcome not in COMPLETED or self.calibration is None:
            return [0] * model.WINDOW
        return self.calibration.window.phase_words()

    @property
    def map_words(self):
        if self.outcome != ACCEPTED:
            return [0] * (model.WINDOW // 2)
        return model.map_words(self.calibration.entries)


class TimingError(Exception):
    pass


def side(value, boundary, margin):
    """1 when value lies clearly after boundary, -1 clearly before it, 0 near it."""
    if value > boundary + margin:
        return 1
    if value < boundary - margin:
        return -1
    return 0


def decide(name, sweep, value, boundary, timing, margin=None):
    """True when value lies after boundary, refusing values near it."""
    margin = timing.margin if margin is None else margin
    distance = value - boundary
    sweep.margins[name] = distance / T_CORE
    if abs(distance) < margin:
        raise TimingError("sweep at %d: %s is %.0f clk_core cycles from its boundary"
                          % (sweep.marker, name, distance / T_CORE))
    return distance > 0


def landed(name, sweep, when, time, timing):
    """True when a register write issued at when has landed by time."""
    low = when + timing.write_min
    high = when + timing.write_max
    if high < time - timing.margin:
        return True
    if low > time + timing.margin:
        return False
    raise TimingError("sweep at %d: %s lands within %.0f clk_core cycles"
                      % (sweep.marker, name, timing.margin / T_CORE))


class Writes:
    """Register writes landing somewhere inside known time intervals."""

    def __init__(self):
        self.pending = []

    def add(self, start_time, writes, timing):
        for i, (address, data) in enumerate(writes):
            self.pending.append((start_time + (i + 1) * timing.write_min,
                                 start_time + (i + 1) * timing.write_max, address, data))

    def state_at(self, base, time, timing):
        """Register copy as of a time, refusing a changing write near it."""
        registers = base.copy()
        for low, high, address, data in self.pending:
            trial = registers.copy()
            trial.write(address, data)
            changes = trial != registers
            if high < time - timing.margin:
                registers = trial
            elif low > time + timing.margin:
                continue
            elif changes:
                raise TimingError("register write at 0x%03X lands too close to a marker" % address)
        return registers


def times_of(stream, timing):
    times = np.arange(len(stream.samples)) * T_SMP
    stops = np.cumsum([a == ACTION_SMP_RESET for a in stream.actions])
    return times + stops * timing.reset_stop


def simulate(stream, config, config2, basis, fit_macs, timing=None):
    """Outcome, phase and map of every sweep, and the final counters."""
    timing = timing or Timing(fit_macs=fit_macs)
    times = times_of(stream, timing)
    samples = np.array(stream.samples, dtype=np.int64)
    actions = stream.actions
    positions = {a: [p for p, v in enumerate(actions) if v == a] for a in range(1, 8)}
    resets = positions[ACTION_SMP_RESET]
    bounds = [0] + resets + [len(samples)]
    sweeps = []
    events = []
    core_resets = [(times[p], stream.pulse(p)) for p in positions[ACTION_CORE_RESET]]

    def event(sweep, kind, time):
        events.append((time, kind))
        sweep.decided = time if isinstance(time, tuple) else (time, time)

    for start, stop in zip(bounds[:-1], bounds[1:]):
        cut_by_reset = stop < len(samples)

        # build the pending copy and its later writes
        pending = model.Registers()
        for address, data in config:
            pending.write(address, data)
        writes = Writes()
        for p in range(start, stop):
            if actions[p] == ACTION_CONFIG2:
                writes.add(times[p], config2, timing)
            elif actions[p] == ACTION_CONFIG1:
                writes.add(times[p], config, timing)
        switches = [(times[p], actions[p] == ACTION_ENABLE) for p in range(start, stop)
                    if actions[p] in (ACTION_DISABLE, ACTION_ENABLE)]

        # take the active copy at each marker
        markers = [p for p in range(start, stop) if stream.markers[p]]
        active = {p: writes.state_at(pending, times[p], timing) for p in markers}
        shifts = np.full(stop - start, model.Registers().dc_shift, dtype=np.int64)
        for p in markers:
            shifts[p - start:] = active[p].dc_shift

        # run the front end from its reset state
        y = model.dc_removal(samples[start:stop], shifts)
        in_phase, quadrature = model.hilbert(y)
        phase, amplitude = model.cordic(in_phase, quadrature)
        complete = start + len(phase)

        reset_time = times[stop - 1] + T_SMP if cut_by_reset else None
        previous_ends = []
        next_bank = 0
        bank_free = [0.0, 0.0]
        core_free = None
        for number, marker in enumerate(markers):
            registers = active[marker]
            following = markers[number + 1] if number + 1 < len(markers) else stop
            last = min(marker + registers.sweep_last, following - 1)
            if following == stop and not cut_by_reset and marker + registers.sweep_last >= stop:
                raise ValueError("stream ends before the last sweep's last sample")
            sweep = Sweep(number % 256, marker, last, registers)
            sweeps.append(sweep)
            sweep_end = times[last]

            # The input stage flags the end one edge after it takes the last
            # sample, or the marker that ends the sweep.
            if last < marker + registers.sweep_last:
                found = times[following] + T_SMP if following < len(times) else float("inf")
            else:
                found = times[last] + T_SMP

            # start the window
            begin = marker + registers.window_start
            if registers.window_start > model.INDEX_LIMIT or begin >= following:
                sweep.outcome = LOST if following == stop and cut_by_reset else NO_WINDOW
                continue
            at_unwrap = times[begin] + timing.front_end
            enabled = True
            for when, value in switches:
                if landed("enable at start", sweep, when, at_unwrap, timing):
                    enabled = value
            if not enabled:
                sweep.outcome = NO_WINDOW
                continue
            sweep.window_start = begin

            # A sweep whose end clk_smp found before or while it saw a core
            # reset has no swap timer, so its window does not start.
            if found < at_unwrap:
                lost = [(reset, reset + width + timing.peer_view) for reset, width in core_resets
                        if reset < at_unwrap and side(reset + width + timing.peer_view, found,
                                                      timing.reset_margin) >= 0]
                if lost:
                    reset, seen_until = lost[0]
                    decide("core reset seen after sweep end", sweep, seen_until, found, timing,
                           timing.reset_margin)
                    sweep.outcome = ABORT
                    event(sweep, ABORT, (at_unwrap, at_unwrap + timing.peer_view))
                    bank_free = [reset + timing.release] * 2
                    core_free = reset
                    continue

            gap_rule = {begin - previous < model.WINDOW_GAP for previous in previous_ends}
            if len(gap_rule) > 1:
                raise TimingError("sweep at %d: the 64-sample rule depends on whether a core reset "
                                  "aborted the previous window before it completed" % marker)
            if True in gap_rule:
                sweep.outcome = OVERRUN
                event(sweep, OVERRUN, at_unwrap)
                continue
            if not decide("bank free", sweep, at_unwrap, bank_free[next_bank], timing):
                sweep.outcome = OVERRUN
                event(sweep, OVERRUN, at_unwrap)
                continue

            # complete or abort the window
            end = begin + model.WINDOW - 1
            if following <= end:
                if following == stop and cut_by_reset:
                    sweep.outcome = LOST
                else:
                    sweep.outcome = ABORT
                    event(sweep, ABORT, times[following] + timing.front_end)
                continue
            if end >= complete:
                if not cut_by_reset:
                    raise ValueError("stream ends before the last window has passed the filter")
                sweep.outcome = LOST
                continue
            end_at_unwrap = times[end] + timing.front_end
            aborted = False
            for when, value in switches:
                if not value and landed("disable at end", sweep, when, end_at_unwrap, timing):
                    if not landed("disable at start", sweep, when, at_unwrap, timing):
                        aborted = True
                        event(sweep, ABORT, when + timing.write_max)
            if aborted:
                sweep.outcome = ABORT
                continue

            # fit and build the map
            earlier_ends = previous_ends
            sweep.window_end = end
            previous_ends = [end]
            bank = next_bank
            next_bank ^= 1
            offset = begin - start
            window = model.unwrap_window(phase[offset:offset + model.WINDOW],
                                         amplitude[offset:offset + model.WINDOW], registers)
            sweep.calibration = model.calibrate(window, basis, registers, fit_macs)
            result = times[end] + timing.result
            swap = sweep_end + timing.swap_delay
            sweep.times.update(result=result, swap=swap)

            # lose a result that an smp reset overtakes
            if cut_by_reset and not decide("smp reset after result", sweep, reset_time, result,
                                           timing, timing.reset_margin):
                sweep.outcome = LOST
                continue

            # A core reset before the result is taken aborts the sweep if
            # clk_smp sees it at or after the sweep's end, which clears the
            # swap timer, or after the window completed, which drops the
            # result. Otherwise the sweep goes on.
            completion = times[end] + timing.front_end
            abort = None
            for reset, width in core_resets:
                seen_until = reset + width + timing.peer_view
                if reset > result + timing.margin:
                    continue
                if seen_until < found - timing.margin and reset < completion - timing.margin:
                    continue
                if not decide("core reset before result", sweep, result, reset, timing,
                              timing.conversion_margin):
                    continue
                timer_lost = side(seen_until, found, timing.reset_margin)
                dropped = side(reset, completion, timing.conversion_margin)
                if dropped > 0:
                    abort = (reset, reset)
                elif timer_lost > 0:
                    abort = (reset, max(reset, found))
                elif timer_lost < 0 and dropped < 0:
                    continue
                else:
                    raise TimingError("sweep at %d: a core reset lies near the sweep's end or its "
                                      "window's completion" % marker)
                break
            if abort is not None:
                reset, when = abort
                sweep.margins["core reset after sweep end"] = (reset - found) / T_CORE

                # A window aborted before it completed leaves the 64-sample
                # rule and the bank order as they were. Both banks are free
                # after the reset, so an unknown bank order changes nothing.
                finished = side(when, completion, timing.reset_margin)
                if finished < 0:
                    sweep.window_end = None
                    previous_ends = earlier_ends
                    next_bank = bank
                elif finished == 0:
                    previous_ends = earlier_ends + [end]
                sweep.outcome = ABORT
                event(sweep, ABORT, (when, when) if when == reset else (when, when + timing.peer_view))
                bank_free = [reset + timing.release] * 2
                core_free = reset
                continue

            if not window.gate_ok:
                sweep.outcome = GATE
                bank_free[bank] = result + timing.release
                event(sweep, GATE, result)
                continue
            if core_free is not None and decide("core busy", sweep, core_free, result, timing):
                sweep.outcome = OVERRUN
                bank_free[bank] = result + timing.release
                event(sweep, OVERRUN, result)
                continue
            done = result + timing.map_build
            sweep.times["map"] = done
            core_free = done
            bank_free[bank] = done + timing.release

            # lose a map that a core reset meets
            hit = [t for t, _ in core_resets if result < t < swap + timing.margin]
            if hit:
                decide("core reset after result", sweep, hit[0], result, timing)
                decide("core reset before swap", sweep, swap, hit[0], timing)
                sweep.outcome = LOST
                core_free = hit[0]
                bank_free[bank] = hit[0] + timing.release
                continue

            # An smp reset drops a map that is still being built, and a
            # finished one whose sweep end never reached clk_core. A finished
            # map keeps its timer.
            if cut_by_reset and reset_time < swap + timing.margin:
                ended = following < stop or marker + registers.sweep_last < stop - 1
                if not ended or not decide("map before smp reset", sweep, reset_time, done, timing):
                    sweep.outcome = ABORT
                    event(sweep, ABORT, reset_time)
                    continue

            if not sweep.calibration.residual_ok:
                sweep.outcome = RESIDUAL
                event(sweep, RESIDUAL, (done, swap))
                continue
            # A late result is counted when it arrives, an unfinished map at its swap time.
            if not decide("map before swap", sweep, swap, done, timing, timing.deadline_margin):
                sweep.outcome = OVERRUN
                event(sweep, OVERRUN, (swap, result) if result > swap else swap)
                continue
            sweep.outcome = ACCEPTED
            event(sweep, ACCEPTED, swap)

    # count events since the last AHB reset
    ahb_resets = [times[p] for p in positions[ACTION_AHB_RESET]]
    since = max(ahb_resets) if ahb_resets else -1e30
    counts = [0] * 5
    kinds = {ACCEPTED: 0, GATE: 1, RESIDUAL: 2, ABORT: 3, OVERRUN: 4}
    for when, kind in events:
        window = when if isinstance(when, tuple) else (when, when)
        for reset in ahb_resets:
            if window[0] - timing.margin < reset < window[1] + timing.margin:
                raise TimingError("an event meets the AHB reset at %.0f ns" % reset)
        if window[0] > since:
            counts[kinds[kind]] += 1
    return sweeps, counts
