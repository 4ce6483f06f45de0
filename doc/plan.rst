Songhua-KCAL specification
==========================

Songhua-KCAL calibrates the sweep of a MEMS-VCSEL swept source on an OCT
acquisition ASIC. It reads the reference-interferometer fringe from the ADC
interface, measures the phase of each sweep, fits a polynomial to it, and
writes a k-space resampling map that the resampler reads on its own port. The
block is implemented flat as one level, ``kcal``, in sky130hd.

This document is the specification. The ports, registers and the outcome of
every collision are in :doc:`interface`, and what the chip must provide is in
:doc:`integration`. The reference model in ``model/`` implements the
arithmetic below bit for bit, and the testbench compares the map that the
block writes with it entry by entry.

Operation
---------

Every sweep lasts 20 us and delivers 1,800 samples of 12 bits on ``clk_smp``,
one sample per cycle, on a valid-and-marker stream. The marker comes with the
first sample of a sweep. A window of 1,024 samples starting ``WINDOW_START``
samples after the marker is calibrated.

#. The front end removes DC, forms the quadrature signal with a 31-tap Hilbert
   filter and converts each sample to phase and amplitude with a pipelined
   CORDIC. It runs on every valid sample, across sweep boundaries, so the
   filter always has real samples on both sides of the window.
#. The unwrap stage selects the window after the CORDIC, unwraps the phase,
   counts phase slips and tracks the smallest amplitude. Every window sample
   is written as ``{amplitude, phase}`` into one bank of the phase buffer.
#. As the phase arrives, the fit projects every fourth window sample (every
   eighth with one multiply-accumulate unit) onto six polynomials from the
   basis table. At the window end the six coefficients are rounded and
   multiplied by the firmware matrix ``D`` on the same units, which gives six
   forward-difference seeds and the phase span.
#. The result crosses to ``clk_core``. There the residual pass reads the
   stored phase back and compares it with the fitted phase, while the map
   generator evaluates the fitted phase a second time, walks a uniform grid of
   phase and divides out the fractional sample position of each grid point.
   The 1,024 entries go into the inactive map bank, one per cycle.
#. At a fixed time after the sweep's last sample the bank swaps if the map is
   complete and no check rejected the sweep. Otherwise the previous map stays
   in use.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - contents
   * - ``clk_smp``
     - 11.111 ns (90 MHz)
     - ADC interface
     - front end, fit, phase-buffer writes, basis reads
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - chip PLL
     - residual pass, map generator, map port, buffer readback
   * - ``hclk``
     - 20 ns (50 MHz)
     - AHB fabric
     - AHB-Lite slave, registers, basis load
   * - ``tck``
     - 40 ns (25 MHz)
     - test pad
     - scan shift in every domain, ``hclk`` capture

The four clocks are mutually asynchronous.

Each domain has its own active-low reset. ``smp_rst_n`` and ``core_rst_n``
assert asynchronously and are released through a two-flop reset synchronizer
and a hold. The hold counts to 8 after the synchronizer releases it and
releases the domain one edge later, so it lasts 9 cycles of the domain's
clock. The domain therefore leaves reset 11 of its own cycles after the pin
rises, just after the 11th edge, which it ignores, and takes input from the
12th edge. A ``clk_smp`` domain takes its first sample, and a ``clk_core``
domain its first map request, at that 12th edge. The count starts at the
first edge that sees the pin high, which can be one edge later when the pin
rises within the setup time of an edge. The hold makes sure that both peers
have cleared their ends of every channel before the domain acts again.
``ahb_hresetn`` is used as it arrives, because the chip releases it
synchronously to ``hclk``, so the slave answers the first transfer after the
release.

A domain's state is reset only by its own reset. Each domain also takes every
peer's raw reset into a "peer in reset" status: two flops that the peer reset
clears asynchronously, so that the pulse is caught wherever it falls against
the clock, followed by a plain flop, so that the status asserts and releases
on the domain's own clock edge. The status clears the domain's end of each
channel to that peer (request, acknowledge and toggle flops) and never the
held data or a register. The effect of each reset alone is in
:doc:`interface`.

``smp_rst_n`` and ``core_rst_n`` must each stay low for at least 2 ns. Each
pin clears its own domain's reset synchronizer and the peer status chains in
the two other domains, on separate branches of the reset net. A pulse near
the flops' minimum reset pulse width (0.37 ns for
``sky130_fd_sc_hd__dfrtp_1`` at ``ss_100C_1v60``) can clear some of them and
not others. The two ends of a channel are then out of step, and the last
register write can be carried out again. The 2 ns leave margin over that
width and over the spread of the reset branches in the layout.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocking
   * - ``func``
     - 0
     - 0
     - every domain on its own clock
   * - ``shift``
     - 1
     - 1
     - every flop on ``tck`` through the root muxes
   * - ``capture``
     - 1
     - 0
     - ``clk_smp`` and ``clk_core`` give one launch and one capture pulse at
       speed, ``hclk`` flops capture on ``tck``

While ``test_mode`` is 1 the reset synchronizers and the reset hold are
bypassed by the raw reset ports, so the tester controls reset.

Number formats
--------------

Phase is counted in cycles of the fringe (one cycle is 2 pi). ``Qm.f`` is a
fixed-point number with ``f`` fractional bits; every value is two's complement
unless it is called unsigned. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. Where a width is given, results wrap modulo
two to that width, and the model wraps the same way.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - format
   * - ADC sample ``x``
     - 12
     - unsigned, offset binary
   * - DC estimate ``m``
     - 24
     - unsigned Q12.12
   * - high-pass output ``y``
     - 13
     - integer
   * - quadrature pair ``I``, ``Q``
     - 16 each
     - integer, ``y`` scaled by 8
   * - CORDIC phase
     - 16
     - unsigned fraction of a cycle, ``2**-16`` cycle
   * - amplitude
     - 12
     - unsigned
   * - unwrap accumulator
     - 25
     - unsigned Q9.16 cycles from the window start
   * - stored phase ``phi``
     - 20
     - unsigned Q9.11 cycles from the window start
   * - basis value ``P_k(m)``
     - 16
     - integer
   * - fit accumulator ``c_k``
     - 48
     - integer
   * - rounded coefficient ``c24_k``
     - 24
     - integer
   * - matrix entry ``D[j][k]``
     - 18
     - integer
   * - conversion result ``out_j``
     - 48
     - integer, ``out_0`` to ``out_5`` seeds, ``out_6`` span
   * - forward differences ``d_j``
     - 70
     - Q11.59 cycles
   * - grid accumulator ``G``
     - 70
     - Q34.36 cycles
   * - compared phase ``p(n)``, grid point ``g_k``
     - 36
     - Q12.24 cycles
   * - map entry
     - 16
     - ``{index[9:0], fraction[5:0]}``

Front end
---------

**DC removal.** For each valid sample, ``y = x - (m >> 12)`` and
``m = m + (((x << 12) - m) >>> DC_SHIFT)``, with the difference taken at 25
bits. ``m`` starts at 0 after reset.

**Hilbert filter.** The filter has 31 taps, of which the 16 at odd distance
``k`` from the centre are non-zero and antisymmetric. For the centre sample
``s``, with ``y[s-15]`` to ``y[s+15]`` the 31 latest high-pass outputs in
stream order, the filter forms ``acc = sum c_k * (y[s-k] - y[s+k])`` over
``k = 1, 3, ..., 15`` and then ``I = y[s] * 8`` and ``Q`` = ``acc >>> 9``
saturated to 16 bits. The coefficients are ``round(4096 * 2/(pi k) * w_k)``
with the Hamming weight ``w_k = 0.54 + 0.46 cos(pi k / 15)``:

.. list-table::
   :header-rows: 1

   * - k
     - 1
     - 3
     - 5
     - 7
     - 9
     - 11
     - 13
     - 15
   * - c_k
     - 2581
     - 793
     - 402
     - 219
     - 115
     - 55
     - 24
     - 14

The pair for sample ``s`` is complete when sample ``s+15`` arrives. The delay
line holds zeros after reset and is never cleared at a marker.

**CORDIC.** The CORDIC works on 20-bit ``x`` and ``y`` and a 20-bit phase
``z`` in units of ``2**-20`` cycle. It starts from ``x = I << 2``,
``y = Q << 2`` and ``z = 0``; if ``I`` is negative, both are negated and ``z``
starts at ``2**19`` (half a cycle). Iteration ``i`` (0 to 15) then adds
``y >>> i`` to ``x``, subtracts ``x >>> i`` from ``y`` and adds ``a_i`` to
``z`` when ``y`` is zero or positive, and does the opposite when ``y`` is
negative. The angles ``a_i = round(2**20 * atan(2**-i) / (2 pi))`` are 131072,
77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10
and 5. The phase is ``z >> 4`` and the amplitude is ``x >> 7`` saturated to
4095.

Window, unwrap and quality gate
-------------------------------

The sample index counts valid samples from the marker (0 at the marker) and
stops at 2047. It is 2047 after a reset, so no window starts before the
first marker. Sample ``s`` is window sample ``w = s - WINDOW_START`` for
``w`` from 0 to 1023. ``WINDOW_START`` must lie between 15 and 761, so the
filter has 15 samples of the same sweep on each side of the window.

At ``w = 0`` the accumulator is set to 0. For each later window sample the
step ``dphi``, the difference of the new and the previous CORDIC phase taken
modulo ``2**16`` as a signed number (half a cycle either way), is added to
the accumulator. The stored phase is ``phi(w) = acc >> 5``.

A step is a slip when ``dphi`` is negative or greater than ``SLIP_STEP``. The
gate passes a window when its slip count is at most ``SLIP_LIMIT`` and every
amplitude is at least ``AMP_FLOOR``. The slip count stops at 255. Each window
sample is written to the phase buffer as ``{amplitude[11:0], phi[19:0]}``, and
a gate-rejected window still completes, so that its data can be read back.

Fit and seed conversion
-----------------------

The fit takes window samples ``w = 4m`` for ``m`` = 0 to 255, or with one
unit (``FIT_MACS`` = 1) only the even ``m``. Basis table ``t`` holds
``{P_2t+1(m), P_2t(m)}`` in word ``m``. Each coefficient is

``c_k = sum phi(4m) * P_k(m)``, for ``k`` = 0 to 5,

with ``phi`` as a positive 24-bit operand and ``P_k`` as an 18-bit operand of
the 24 x 18 multiplier, accumulated in 48 bits.

At the window end each coefficient is rounded with its own shift
``s_k = COEF_SHIFT[k]``: ``c24_k = sat24((c_k + 2**(s_k-1)) >>> s_k)`` for
``s_k`` above 0 and ``sat24(c_k)`` for ``s_k`` = 0. The same units then form
``out_j = sum D[j][k] * c24_k`` for ``j`` = 0 to 6, one pass per product,
accumulated in 48 bits.

The firmware loads the basis, ``COEF_SHIFT`` and ``D``, and chooses them so
that ``out_j`` for ``j`` = 0 to 5 is the forward difference ``delta^j phi_fit(0)`` in units of
``2**-F_j`` cycle, and ``out_6`` is ``phi_fit(1023) - phi_fit(0)`` in units of
``2**-26`` cycle. The scales follow from the growth of an error in the
``j``-th difference, which is ``C(n, j)`` after ``n`` steps, so each order
keeps about 16 fractional bits of margin at ``n`` = 1023. Each seed needs
about 23 significant bits, which an 18-bit row of ``D`` cannot hold when the
basis is orthonormal: the reference model measured fitted-phase errors of up
to about 1,300 units of ``2**-11`` cycle that way. The firmware in ``model/``
therefore loads the six polynomials whose projections are the forward
differences at ``n`` = 0 themselves (the dual basis of the forward
differences over the sampled points), so that ``D`` is diagonal with powers
of two, apart from the span row. The hardware projects onto whatever six
functions the tables hold.

.. list-table::
   :header-rows: 1

   * - j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``F_j``
     - 16
     - 26
     - 35
     - 43
     - 51
     - 59

Against a floating-point least-squares fit, this basis gives fitted phase
within 0.67 units of ``2**-11`` cycle over 75 model sweeps at
``WINDOW_START`` 15, 388 and 761 (0.05 rms), and good sweeps show residuals
of at most 39 units.

Evaluation
----------

Both evaluators in ``clk_core`` start from ``d_j = sext(out_j) << (59 - F_j)``
at 70 bits. One step is ``d_j = d_j + d_(j+1)`` for ``j`` = 0 to 4, all from
the old values. After ``n`` steps ``d_0`` is the fitted phase of sample
``n``. The compared phase is ``p(n) = d_0 >>> 35``, at 36 bits.

The residual evaluator makes one step a cycle. The residual of sample ``n`` is
``r = phi(n) - (d_0 >>> 48)``, in units of ``2**-11`` cycle. The sweep is
rejected if any ``r`` is greater than ``RESID_LIMIT`` or less than its
negative. The largest magnitude is kept for ``LAST_RESID``.

The walker's evaluator can make two steps a cycle, with
``d_j = d_j + 2 d_(j+1) + d_(j+2)`` (``d_6`` is 0). It gives ``p(2i)`` and
``p(2i+1) = (d_0 + d_1) >>> 35`` for each pair of samples.

Map generation
--------------

The grid accumulator starts at ``G = sext(out_0) << 20`` and adds
``sext(out_6)`` after each entry, so grid point ``k`` is
``g_k = (G >>> 12)`` at 36 bits. The walker holds the bracket index ``n``,
which starts at 0, and for each ``k`` from 0 to 1023 applies the first rule
that holds:

.. list-table::
   :header-rows: 1

   * - condition
     - entry index
     - bracket after the entry
   * - ``g_k < p(n+1)`` or ``n = 1022``
     - ``n``
     - ``n``
   * - ``g_k < p(n+2)`` or ``n+1 = 1022``
     - ``n+1``
     - ``n+1``
   * - ``g_k < p(n+3)`` or ``n+2 = 1022``
     - ``n+2``
     - ``n+2``
   * - otherwise
     - none; the walker advances two samples and tries again
     - ``n+2``

For the entry with index ``e``, ``num = g_k - p(e)`` and
``den = p(e+1) - p(e)``. The fraction is 0 if ``num`` is negative or ``den``
is not positive, 63 if ``num`` is at least ``den``, and
``floor(64 num / den)`` otherwise. The entry is ``{e[9:0], fraction[5:0]}``.
Entry ``k`` is stored in word ``k >> 1`` of the map bank, in bits 15:0 when
``k`` is even and 31:16 when it is odd.

One entry a cycle holds while the local phase slope stays above half its
mean, because the walker can then always reach the next bracket in one step
of two samples. A sinusoidal MEMS sweep keeps 70% of its mean slope at the
edges of the central 1,024 samples.

Sweep outcome
-------------

A sweep whose window completes sends its result to ``clk_core``. It is
rejected for one of these reasons, each with its own counter:

.. list-table::
   :header-rows: 1

   * - reason
     - when
   * - gate
     - slips above ``SLIP_LIMIT`` or an amplitude below ``AMP_FLOOR``
   * - residual
     - a residual beyond ``RESID_LIMIT``
   * - abort
     - the next marker reaches the unwrap stage before the window completes,
       ``CTRL.enable`` is cleared during the window, or a peer reset drops
       the result
   * - overrun
     - the window would start fewer than 64 valid samples after the previous
       window's last sample, or while no phase bank is free, a result arrives
       while the previous map is still being built, or the map is not
       complete at the swap time

A sweep whose window never starts, because ``CTRL.enable`` is 0 at the
window start or the next marker comes first, is not counted. A sweep with
fewer than 1,024 valid samples gets no swap decision (Map deadline). Each
sweep is counted at most once, and once unless a reset loses its outcome
(below); the gate is judged before an overrun. The
64-sample rule counts from the last sample of the previous completed window,
including one that the gate rejected or a reset dropped, and not from an
aborted or skipped one. The phase banks alternate strictly, so a window
whose bank is still owned by ``clk_core`` is skipped as an overrun even when
the other bank is free.

A sweep in flight when a domain is reset is lost without a count if the
reset domain held it: a ``clk_smp`` reset before its result crossed, or a
``clk_core`` reset between the result and the swap. A ``clk_core`` reset
also clears the swap timers, so ``clk_smp`` aborts, or does not start, the
window of every sweep whose end it found before the last of its edges that
see ``clk_core`` in reset, and counts that sweep as aborted. A sweep whose
end is found at that edge or later is not affected (:doc:`interface`, Map
port, gives the swap of such a sweep). When the ``clk_smp`` domain is
reset, ``clk_core`` drops a map that it is still building and counts it as
aborted, while a complete map that passed its residual pass keeps its timer
and swaps on time.

An outcome is counted, and sets its ``IRQ_STATUS`` bit, when ``hclk``
takes its event from the event channel of the domain that decided it. A
reset of that domain clears its pending events and its end of the channel,
and ``hclk`` drops an event that it has not taken once it sees that reset,
so a reset that falls before the take loses both the count and the bit,
also for a sweep whose map has swapped. The domain requests the event at
its edge after the decision, and ``hclk`` takes it at the third of its
edges after the request unless the reset falls before the second. A fall
can therefore lose the outcome up to 1 cycle of the deciding domain and 2
``hclk`` cycles after the decision, which for an accepted sweep is the
``clk_core`` edge at which ``map_swap`` rises: 52.5 ns for ``clk_core`` and
51.1 ns for ``clk_smp`` with ``clk_core`` at 80 MHz, ``clk_smp`` at 90 MHz
and ``hclk`` at 50 MHz. While the channel still
carries an earlier event, the new one waits in the domain until that
event's acknowledge has returned, and the time grows to 4 ``clk_core``
cycles (5 ``clk_smp`` cycles) and 6 ``hclk`` cycles, 170 ns (175.6 ns).
Each synchronizer flop that misses its toggle adds a cycle of its clock.

In ``clk_core`` the outcome of each result is decided as follows.

* A result that fails the gate is rejected at once, even while a map is
  being built, and its bank is released; it is counted as such when its
  event reaches ``hclk``.
* A result that arrives while a map is being built, or after its own swap
  time, is counted as an overrun and its bank is released. Map deadline
  gives the edges that decide both.
* The residual pass reports a failure when it ends and stops the walk.
* A map not complete at its swap time is stopped and counted as an overrun.
* With a small ``WINDOW_START`` the next result can arrive before the swap of
  the previous map, whose bank is then still the inactive one. Its residual
  pass starts at once, and its walk waits for the swap decision. This changes
  no outcome while sweeps are at least 1,035 ``clk_core`` cycles apart.
* Read-back is refused while a map is being built. A complete map waiting
  for its swap does not hold it off.

A rejected sweep leaves the active map and ``map_bank`` unchanged.

Configuration
-------------

Configuration registers in ``clk_smp`` are written into a pending copy. The
pending copy becomes active when the marker of the next sweep reaches the
unwrap stage, and the sweep then uses that active copy until its swap
decision. ``RESID_LIMIT`` is sent with the result for that reason. Two
registers are taken earlier, because the stages that use them run ahead of
the unwrap stage:

* ``DC_SHIFT`` is taken over when the marker enters the DC removal, because
  the front end runs across sweeps.
* ``SWEEP_LAST`` is taken when the marker is taken at the input stage, where
  the sweep's end is found. A sweep's ``SWEEP_LAST`` is the value that the
  register holds then, so every value from 0 to 2,047 applies to its own
  sweep from the marker sample on, and 0 makes the marker sample the
  sweep's last. The marker reaches the unwrap stage 31 ``clk_smp`` cycles
  later (more with gaps in ``adc_valid``). A ``SWEEP_LAST`` write that
  lands in between applies to the next sweep, while the other registers
  written then apply to this one.

A small ``SWEEP_LAST`` makes its sweep end early, and the swap is timed from
that end. If it lies far enough before the window's last sample (57 samples
or more with one unit, Map deadline), the map may not be complete at the
swap, and the sweep is then counted as an overrun. If the sweep has fewer
than 1,024 samples, the end sent at ``SWEEP_LAST`` is cancelled at its
marker.

Seed conversion ends within 64 ``clk_smp`` cycles of the window's last
sample at the unwrap stage. If it is still running at the marker, which
happens when the previous window ended near its sweep's end, the copy waits
until conversion ends, and register writes to ``clk_smp`` wait as well, so
the copy still holds what was written before the marker. A window may start
only 64 valid samples or more after the previous window's last sample, so
conversion and the copy are always done by then. The rule is counted in
samples at the unwrap stage, which keeps the outcome independent of gaps in
``adc_valid``.

``CTRL.enable`` acts at once. A window starts only while it is 1, and
clearing it aborts an unfinished window.

Phase buffer
------------

The phase buffer has two banks of 1,024 words. Bank A is ``u_phase[0]``
(window samples 0 to 511) and ``u_phase[1]`` (512 to 1023), bank B is
``u_phase[2]`` and ``u_phase[3]``. Port 0 of each macro is written on
``clk_smp`` and port 1 is read on ``clk_core``. The first window after a
``clk_smp`` reset uses bank A, and the bank changes after every completed
window. A ``clk_core`` reset does not change the order. A bank belongs to
``clk_core`` from the completed window until the residual pass has read it,
or until the result is dropped.

Map deadline
------------

The bank swap takes place at a fixed time after the sweep's last sample, so
that the resampler knows when each map becomes active whatever
``WINDOW_START`` is. The input stage (the ADC pin register) finds the end
of each sweep. It is the valid sample whose index equals the sweep's own
``SWEEP_LAST`` (Configuration), or, if the sweep does not reach that index,
the marker that ends it. In the second case the sweep's last sample is the
sample before that marker, but the block knows the end only when it takes
the marker, so the swap is timed from the marker.

The input stage sends each end to ``clk_core`` over the sweep end channel.
``clk_core`` starts a swap timer when it takes the end and takes the swap
decision 1,160 of its cycles later. With the synchronizer, ``map_swap``
pulses 1,163 to 1,165 ``clk_core`` cycles after the sweep's last sample,
inside the limit of 1,200. For a sweep that the next marker ends, it pulses
1,163 to 1,165 cycles after that marker is taken, one sample later than the
sweep's last sample, and later still when ``adc_valid`` has a gap before
the marker.

A sweep with fewer than 1,024 valid samples cannot complete a window, so it
can deliver no map and gets no swap timer. If such a sweep ends at a marker
without having reached ``SWEEP_LAST``, no end is sent for it. If its end
was already sent at ``SWEEP_LAST``, a cancel for that sweep is sent when its
marker is taken, or the end is withdrawn if it is still queued. Ends and
cancels wait in a two-entry queue in ``clk_smp`` while the channel carries
the previous message, and none is dropped. Only a message that follows the
previous one within one handshake waits, which happens only to a sweep
whose end index lies a few samples from its marker. Such a sweep cannot
meet its deadline anyway, and its timer starts when ``clk_core`` takes the
delayed end.

``clk_core`` has three swap timers. An end starts a free timer, and a
cancel stops the timer of its sweep. Every timed sweep has at least 1,024
samples, so at most three timers run at once. Any two older timers belong
to sweeps whose ends lie within one timer life (1,160 ``clk_core`` cycles,
about 1,305 ``clk_smp`` cycles) of the new end, and a fourth would need two
sweeps of 1,024 samples in between. A sweep end therefore always finds a
free timer, which an assertion in the RTL checks. Every sweep that can
still deliver a map gets its swap decision, and every sweep is counted at
most once, and once unless a reset loses its outcome (Sweep outcome).

Whether a map is complete at its swap decision, and whether a result meets
a map that is still being built, follows from the latencies below. They are
counted from the taking of a sample at the ADC pins, with a valid sample in
every ``clk_smp`` cycle. The Hilbert filter needs the 15 valid samples that
follow the window, so a gap in ``adc_valid`` there delays the result by the
length of the gap. A crossing is taken at the third ``clk_core`` edge after
the source's request, or at the fourth when the first synchronizer stage
misses the toggle (Crossings).

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - ``FIT_MACS`` 1
     - ``FIT_MACS`` 2
     - ``FIT_MACS`` 3
   * - window's last sample to the window complete at the unwrap stage
     - ``clk_smp``
     - 32
     - 32
     - 32
   * - window complete to the result request (rounding, seed conversion,
       drain and hand-over)
     - ``clk_smp``
     - 53
     - 33
     - 25
   * - window's last sample to the result request
     - ``clk_core``
     - 75.6
     - 57.8
     - 50.7
   * - result request to the result taken
     - ``clk_core``
     - 3rd or 4th edge
     - 3rd or 4th edge
     - 3rd or 4th edge
   * - result taken to the end of the residual pass (1,024 reads from the
       next edge)
     - ``clk_core``
     - 1,029
     - 1,029
     - 1,029
   * - result taken to the map complete (first entry at the 5th edge, then
       one a cycle)
     - ``clk_core``
     - 1,034
     - 1,034
     - 1,034
   * - sweep's last sample, or the marker that ends it, to the end request
     - ``clk_smp``
     - 2
     - 2
     - 2
   * - end request to the end taken
     - ``clk_core``
     - 3rd or 4th edge
     - 3rd or 4th edge
     - 3rd or 4th edge
   * - end taken to the swap decision
     - ``clk_core``
     - 1,160
     - 1,160
     - 1,160

The walk takes one more cycle for each step in which the walker only
advances (Map generation), and these counts hold for none. With the result
taken at edge ``R``, the end taken at edge ``E`` and the swap decision at
edge ``E`` + 1,160, the outcome in ``clk_core`` is as follows.

* The map swaps if the decision comes at ``R`` + 1,035 or later and the
  residual pass, which ends at ``R`` + 1,029, found no residual over the
  limit.
* A result taken at ``E`` + 1,159 or later is late and is counted as an
  overrun when it arrives. One taken earlier whose map is not complete at
  the decision is stopped there and counted as an overrun.
* A result taken while the previous result's build still runs, that is
  before that result's ``R`` + 1,035 (``R`` + 1,030 after a residual
  failure), is counted as an overrun when it arrives.
* A result taken while the previous complete map waits for its swap starts
  its residual pass at once and its walk at the edge after that map's
  decision. Its map is complete for a decision 1,032 cycles or more after
  the previous one.

The two takes each fall 2 to 4 ``clk_core`` cycles after their request, so
these rules fix the outcome except within 2 cycles of each boundary, where
it depends on the phase of the clocks and is free. For a sweep whose
``SWEEP_LAST`` lies ``k`` samples before its window's last sample, the map
is complete at the swap for ``k`` up to 56 with one unit (76 with two, 84
with three) and never for ``k`` of 60 or more (80, 88), and the outcome
between is free. With ``WINDOW_START`` 761 and ``SWEEP_LAST`` 1,799 (``k``
of -15), the latest window of a sweep of 1,800 samples, the swap leaves 63
to 66 cycles of margin with one unit (81 to 84 with two, 88 to 91 with
three). In the same way, a result whose window ends 1,166 samples or more
after the previous result's window never finds that build running, and one
whose window ends 1,162 samples or less after it always does, unless that
build was stopped before its end. These figures hold for a walk with no
step in which the walker only advances. Each such step ends the map's build
one ``clk_core`` cycle later and moves every figure of this paragraph by
that cycle: the bounds on ``k`` fall by 1.125 samples, the margins shrink
by one cycle, and the bounds on the distance between two results' windows
rise by 1.125 samples for each such step in the earlier result's walk.

The resampler must read a map between two swaps, a window of one sweep
period (1,600 ``clk_core`` cycles) that starts 1,163 cycles after each
sweep's end.

Floorplan
---------

The outline was set from the first synthesis and frozen with the RTL.
Utilization is the standard-cell area over the core less the macros and
their keep-outs, which gives

``core area = macro area + keep-out area + cell area / 0.45``

as a 1.6:1 rectangle with its long side east to west. The nine macros take
2.28 mm2 and their keep-outs about 0.38 mm2, which leaves 0.879 mm2 for
cells. The die is 2,420.98 x 1,523.20 um and the core 2,380.50 x
1,487.84 um; both stand as fixed coordinates in ``flow/settings.tcl``, and
``make check-floorplan`` fails a layout whose outline differs or whose
synthesized cell area falls outside 44 to 46% of the space for cells
(393,572 um2, 44.8%, for revision 1.1). The pins keep their order and
positions, which ``doc/pins.rst`` lists and ``make handoff`` checks against
the abstract.

The keep-out is 20 um round each macro, except at the faces that carry a
macro's data pins, where rows come within 16 um so that the read-capture
registers stand at their pins.

Macros stand in five columns from west to east:

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - basis
     - ``u_basis[0..2]`` stacked, R0 and MX alternating, gaps open east; the
       clock roots, controllers and ADC registers in the southwest corner
   * - channel A
     - ``clk_smp`` front end in the south, the fit in the middle, ``hclk``
       logic under the AHB pins in the north
   * - phase
     - ``u_phase[0..2]`` stacked R0, MX and R0, so that the port-1 read
       buses of the first two face each other across one 41 um gap and
       their port-0 write buses across one 37 um gap (47 and 31 um up to
       release 1.3), and the port 1 of
       ``u_phase[2]`` faces the 30 um gap at the north edge, with a south
       passage of at least 130 um for the result bundle
   * - channel B
     - ``clk_core`` logic: evaluators, residual pass, walker, divider, sequencer
   * - east
     - ``u_map[0]`` (R0) and ``u_map[1]`` (MX) with their port-1 faces across
       one gap that opens east to the map pins, ``u_phase[3]`` to the north

No signal crosses a macro, because the macros block met1 to met4 and met5
belongs to the chip grid.

Signals between channels A and B cross the phase column in its gaps and
the south passage. The core's readback and register channels run between
the AHB logic in channel A's north and the core's control logic in channel
B at the height of the port-0 gap, beside the shared write bus of the
second and third phase macros. At 31 um that gap's west mouth went up to
nine tracks over the adjusted global-route capacity, so from release 1.4
it is 37 um and the read gap 41 um, which still leaves the two rows of
read-capture registers apart. The scan stitch, which cuts each domain
into strips by x and runs each strip in bands of 40 um, splits a strip at
the middle of each macro column that it spans and runs each part on its
own, so that a chain crosses a column once. Banded across the column it
had crossed at every turn (16 hops).

Clock structure
---------------

All clocks enter at the southwest corner. The controllers of ``clk_smp`` and
``clk_core`` sit at their roots. Each has a clock gate on the functional
clock, open in ``func`` and, in the test modes, opened only by a two-pulse
counter that a synchronizer of ``scan_en`` arms once per fall of ``scan_en``.
A root mux follows and selects ``tck`` while ``scan_en`` and ``test_mode``
are both 1. Both mux inputs are low whenever the select changes, because
``tck`` is held low at each ``scan_en`` edge and the gate is closed, so no
runt pulse reaches the tree. The ``hclk`` root is a mux between ``hclk`` and
``tck`` selected by ``test_mode``.

From release 1.5 global placement holds the two controllers in a fence of
60 um by their area at 30% density beside the clock pins (14 cells, at
y = 73 to 91 um), which it removes before the tree. Left free, they
followed the clock gates' test enables, which their ``scan_en``
synchronizers drive, 0.5 mm up channel A, and ``tck`` in ``shift`` reached
the roots 0.46 ns after the functional clocks.

The two pulses take three ``clk_core`` cycles to arm and two to issue after
``scan_en`` falls, 62.5 ns in the slower fast domain, so ``scan_en`` must stay
low for at least 100 ns in capture (:doc:`integration`).

Each domain's tree is built from the placed sinks by
``flow/clock_tree.tcl``, without the tree builder. It has three levels below
the root mux:

* Leaves. The sinks of a domain, flops and SRAM clock pins alike, are split
  across their longer side into clusters of at most 14 sinks within a
  half-perimeter of 120 um. Each cluster gets one ``clkbuf_8`` at its
  centre, or a ``clkinv_8`` where the trunk span above it is inverted. A
  leaf then drives about 0.05 pF, and its delay is 0.12 to 0.30 ns at
  ``ss_100C_1v60``.

  A clock gate takes the place of leaf drivers. Its sinks are split into
  clusters of at most 8 sinks within 90 um, and each cluster gets a copy
  of the gate (``sdlclkp_4``, with the same enable and test enable) at its
  centre, moved out of any macro keep-out, which drives the cluster
  directly. A gate copy is slower and weaker than a leaf buffer with the
  same load (0.34 ns with one or two sinks, 0.41 ns with six, 0.55 ns with
  14, against 0.12 to 0.30 ns for a leaf of 14), and its drive sets the
  slew at its sinks: copies of 14 sinks within 120 um reached 231 ps at
  ``tt_025C_1v80`` against the 150 ps limit, copies of 8 within 90 um
  148 ps. Copies of 6 added 19 full global-route edges and left a track
  over, and a leaf buffer behind each copy of more than 4 sinks added
  0.14 ns to the latest pin (``runs/gating-2``). A gate with more sinks
  than one cluster is therefore a set of copies, which share the enable
  net.
* Branches. Leaves are split the same way into branches of at most 8 leaves
  within 350 um. Each branch has one ``clkbuf_16`` that stands on the trunk
  at the point nearest its leaves, so a trunk span carries 7.5 fF for each
  branch and never the branch's own wire, and a branch drives 0.10 to
  0.15 pF. Gate copies form branches of their own, of at most 4 copies
  within 200 um, whose shorter delay makes up for part of the gate's
  longer one, and no branch mixes copies with leaves. A gate needs its clock
  in its true sense, so a branch that feeds gates from an inverted trunk
  span is driven by a ``clkinv_4``, which loads the span about as a
  buffer's input does. A ``clkinv_16`` as the branch driver loaded the
  span with 38 fF, and with one for each such branch the latest estimate
  rose from 3.38 to 3.53 ns; a ``clkinv_2`` ahead of a ``clkbuf_16`` took
  0.53 ns, and the gates behind it were the latest sinks of their domain
  (``runs/gating-2``).
* Trunk. Every node is a ``clkinv_16``, which has two thirds of the drive
  resistance of ``clkbuf_16`` and half its intrinsic delay. The root mux
  drives only the first nodes, 30 um east of it: one for the spine, which
  runs east along the south edge and takes the branches within 250 um of
  it, and feeders along the spine to the foot of each channel. At the foot
  each feeder drives a node of its own for each of a few tooth
  segments (up the channel, at most 12 branches each) and lanes (up the
  channel to a gap between macros and along that gap, for branches more
  than 300 um from the channel). Each gap gets its lanes from one channel,
  the one that most of the gap's sinks lie nearest to, so that no
  channel's feeders also drive a lane into a gap that the other channel
  serves. A node drives only its own span, and a run longer than 1,600 um
  takes another node. A feeder carries 41 fF for each node that it ends
  in, on top of its 1.5 mm of wire, so a lane that runs more than 2,100 um
  from its channel's foot (``LONE_LANE_RUN``) has a feeder of its own. Only
  ``clk_core``'s lane up channel B and east to the north-east corner does
  (2,210 um); its sinks are the farthest from the root, and with a shared
  feeder they were the latest of all trees, to which every other tree is
  padded. A channel keeps as many feeders as its lanes need at four each,
  the lone lane's among them, so ``clk_core``'s other nine lanes in channel
  B share two feeders, the four longest one and the five shortest the
  other. Every feeder at the root draws its current 450 um from
  ``g_basis[0]``'s supply pins, the worst node of the drop analysis.

At the slow corner a trunk stage is priced by its load more than by its
wire. On sign-off's extraction of release 1.1, scaling the trunk wires'
resistance by one half took 0.10 ns off the latest ``clk_core`` pin, while
scaling their capacitance by 0.8 took off 0.18 ns, and a ``clkinv_16`` node
loads its span with 38 fF against 7.5 fF for a ``clkbuf_16`` branch driver.
The feeders therefore end in at most four nodes (five for the shared
feeder beside a lone lane), and the trunk and branch
nets are routed on met3 and met4 at single width with double spacing,
which lowers their capacitance.

Sinks of one domain must be clocked within 0.5 ns of each other, and
``tck`` clocks all three domains in shift, where the port budgets count
from one mean over the registers of every chain. Every branch is therefore
brought up to its domain's latest sink, and each domain to within 0.1 ns of
the latest sink of all three (``DOMAIN_MATCH``), by delay cells ahead of its
driver (``clkdlybuf4s50_2``, ``s25_2``, ``s15_2`` or ``clkbuf_2``, 1.0,
0.58, 0.42 and 0.22 ns, the largest that fits). The latest of all is
called the latest below. This is done twice:

#. After the tree is built, on the placement estimate, each branch's
   earliest sink is brought to within 0.25 ns of the latest, and no branch's
   latest sink comes within 0.15 ns of it. The estimate prices the clock
   wires on met3 and met4 at values fitted to sign-off's extraction of a
   routed layout (``ESTIMATE_LAYER_RC``), which read the branch arrivals
   within about 0.05 ns of it, where the rules file alone read them up to
   0.2 ns early. The margins keep a padded branch from overtaking the latest
   once it is routed.
#. After routing, on sign-off's extraction of the routed layout at
   ``ss_100C_1v60`` (``flow/clock_trim.tcl``), a branch whose earliest sink
   is more than 0.08 ns before the latest first takes a smaller driver
   (``clkbuf_8``, then ``clkbuf_4``), timed in place and kept while the
   branch stays inside that shortfall and its room and the driver's output
   slew stays under 0.20 ns, since a smaller driver delays the branch as a
   delay cell would and takes less power. A branch still short then gets a
   further delay cell (``TRIM_PAD_CELLS``), the largest whose nominal delay,
   raised by a quarter, fits both the shortfall and the room left before
   its latest sink passes the latest: ``clkdlybuf4s50_2``, ``s25_2``,
   ``s15_2``, ``clkbuf_1`` or ``clkbuf_2`` (1.0, 0.58, 0.42, 0.25 and
   0.22 ns). A ``clkbuf_1`` gives the most delay for its power. The
   smallest cell therefore needs 0.28 ns of shortfall and room, and a
   branch short by less keeps its shortfall. A padded branch gets the cell
   behind its last one, so that only the short net to its driver is routed
   again. An unpadded branch gets it at its driver and the trunk span is
   routed again. Up to release 1.3 the span that carried a domain's latest
   branch was never routed again, which left an early branch on the same
   lane unpadded (``g_phase[3]``'s clock pin 0.48 ns before the latest
   ``clk_smp`` pin in a trial of release 1.4).
   Then the same stage pads leaves. A branch whose latest sink is near the
   latest cannot take a cell for its early leaves, and ``tck`` in
   ``shift`` sees the earliest leaf of one tree against the latest sink of
   another, so a leaf driver or gate copy below a root mux whose earliest
   sink is more than 0.40 ns before the latest (``LEAF_TRIM_BELOW``) first
   takes a smaller driver (``clkbuf_4`` for a ``clkbuf_8``, ``clkinv_4`` for
   a ``clkinv_8``) while its latest sink stays 0.03 ns
   (``LEAF_TRIM_MARGIN``) before the latest and its output slew under
   0.20 ns, and then the least delay cell that brings it there, ahead of its
   input, if its own latest sink then stays 0.03 ns before the latest with
   the cell's delay raised by a quarter. A padded leaf loads its branch
   less than before, so its neighbours come earlier, and the leaves are
   measured and padded again, up to three rounds. About 200 leaves take a
   ``clkbuf_2`` and about 50 a smaller driver; without them ``tck`` read
   0.559 ns over the trees. The stage fails if a new cell stands more than
   40 um from its branch driver, or if the router leaves a marker or an
   antenna violation.

The trim moves clock arrivals after the placement's hold repair, so the
routed repair (``flow/eco.tcl``) follows it and repairs setup and hold in
every mode at both corners on the extraction of the trimmed layout. In its
first four rounds it takes setup to 1.05 ns and hold to 0.115 ns, above
release 1.6's +1.032 and +0.110 ns, and it pads the leaves that the round's
extraction shows early, since the trim times its new cells without wires
and read the earliest leaves up to 0.04 ns late: a leaf whose earliest
register is more than 0.35 ns (``SKEW_GOAL``) before its domain's latest
in func, or more than 0.385 ns (``TCK_SKEW_GOAL``) before the latest of
all trees on ``tck`` in shift, takes the least delay cell that brings it
there, if its latest register then stays under its domain's latest and
0.03 ns under the latest on ``tck``, with the cell's delay raised by a
quarter. Each round measures the pads of the round before on its
extraction; on release 1.7's layout the first two rounds padded 20 and 8
leaves.

Every clock port gets a ``clkbuf_16``, ``hclk`` included, and the ``tck``
input of the ``clk_smp`` and ``clk_core`` root muxes passes a ``clkbuf_2``
that stands for the clock gate, so that shift and capture see about the
same insertion as func.

In shift ``tck`` clocks all three trees, and the port budgets count from
one mean over every chain, so its skew is taken over the three trees
together. The routed repair's first round measures each tree in shift on
the extraction of the trimmed layout and puts a delay cell ahead of an
early tree's root mux on its ``tck`` input (``flow/tck_balance.tcl``), the
cell of ``TCK_BALANCE_CELLS`` that leaves the least skew, provided that
the tree's latest sink passes the latest of all by no more than 0.05 ns.
The functional clock takes the other mux input, so the functional
insertion does not move. The smallest cell moves a tree by about 0.16 ns.
The clock trim first did this on its own estimate, in which its new cells
are timed without wires, and that read the padded tree up to 0.16 ns early
against the others (0.472 ns of skew where it foresaw 0.382 ns).

The insertion budget of the latest ``clk_core`` pin, at ``ss_100C_1v60``
on sign-off's extraction with the late 5% derate, is given below for
release 1.2's layout (``runs/release-3``). Load is the capacitance that the
stage drives, slew the transition at its input, and delay includes the wire
to the next stage. The path runs east along the spine to channel B, north
up the channel and east in the gap above ``g_map[1]`` to the map writer
(``u_core.u_map_wr.captured[43]``).

.. list-table:: ``clk_core`` to the latest map writer register
   :header-rows: 1

   * - stage
     - cell
     - load (pF)
     - slew (ns)
     - delay (ns)
   * - clock pin and port buffer
     - ``clkbuf_16``
     - 0.025
     - 0.07
     - 0.29
   * - clock gate
     - ``sdlclkp_4``
     - 0.007
     - 0.07
     - 0.31
   * - root mux
     - ``mux2_8``
     - 0.042
     - 0.08
     - 0.38
   * - root inverter, four first nodes
     - ``clkinv_16``
     - 0.157
     - 0.15
     - 0.23
   * - feeder, 1.5 mm to channel B and four nodes there
     - ``clkinv_16``
     - 0.469
     - 0.18
     - 0.50
   * - lane, first span up channel B
     - ``clkinv_16``
     - 0.194
     - 0.54
     - 0.44
   * - lane, second span east in the gap above ``g_map[1]``
     - ``clkinv_16``
     - 0.195
     - 0.29
     - 0.32
   * - branch, 8 leaves
     - ``clkbuf_16``
     - 0.099
     - 0.23
     - 0.41
   * - leaf, 7 sinks
     - ``clkbuf_8``
     - 0.029
     - 0.18
     - 0.32
   * - total
     -
     -
     -
     - 3.20

The budget for every domain in every mode was 3.35 ns of insertion and
0.50 ns of skew up to release 1.3, macro clock pins included, against the
limits of 3.5 ns and 0.6 ns. From release 1.4 it is 3.40 ns and 0.50 ns,
and 0.45 ns for ``tck`` over the three trees in ``shift``. ``make
clock-report`` marks a row over these figures, and fails a row in which
``clk_smp`` passes 3.40 ns or ``clk_core`` 3.402 ns, release 1.5's figure,
which no later layout may pass. The margin is for a later ECO or the new placement of a leaf, which
moved the latest pin by up to 0.1 ns in the trials (``runs/clock-5``).
Release 1.2 reads 3.20 ns and 0.39 ns at most. ``clk_smp`` has the same
stages with a feeder to channel A, and ``hclk`` has no clock gate and is
padded to the latest of the other domains. In shift the ``tck`` port buffer
and the gate's stand-in take the place of the port buffer and the gate, and
in capture ``hclk`` takes the ``tck`` path, so each domain's insertion
changes by less than 0.1 ns from func. ``make clock-report`` measures the
figures on every layout on the SPEF that the flow extracts from the final
DEF, which is sign-off's, and fails over the limits.

Clock gates
~~~~~~~~~~~

From release 1.5 the clock of an SRAM port or of a register bank that holds
its value for most of a sweep passes a clock gate of its own (``kcal_cg``, a
``sdlclkp`` with ``scan_en`` on its test enable, so that ``shift`` clocks
every flop). Each gate hangs directly from its domain's root, one level
below the controller, and no gate stands behind another. The
synchronizers, reset synchronizers, peer reset status and controllers stay
on the root, and so does every bank of fewer than 8 flops. The DC
removal, Hilbert filter and CORDIC stay on the root too: they take a
sample in nearly every cycle of a sweep, so a gate on their valid flags
would seldom close.

A gate passes an edge in every cycle in which release 1.4 could load its
bank, so the registers take the same values in the same cycles. Most
banks keep their own load condition, so the gate only removes edges that
would have reloaded the old value. Two banks with no other load
condition (the unwrap stage and the phase write registers) take the gate
as their load enable and have no hold path.
Every enable is a register or a few gates after registers, latched while
the clock is low, and it is known from the start of the cycle that ends in
the gated edge. None comes from a macro's ``dout``.

One term recurs in the enables. A bank with an asynchronous reset also
has its gate open while its domain is in reset (``!rst_n``), because the
simulator applies such a reset only on a clock edge when the reset is low
from the first instant. In ``hclk`` that term is the ``ahb_hresetn`` pin,
which is timed as an input and leaves 9 ns to the gate.

A port gets an edge in each cycle that selects it and in the cycle after
its last selected one. The macro registers its select on the rising edge
and keeps the word line of its last access on while its clock stays low,
so that extra edge registers the deselect before the clock stops
(``port0_was_selected`` and ``port1_was_selected`` in the SRAM wrappers).
Between bursts the port gets no edge, so its ``dout`` keeps the last word
read, where the simulation model of release 1.4 made it unknown. The
``dout`` capture registers (the fit's basis word, the residual pass's and
the map writer's read words, 288 flops) stay on the free clock and take
that word in every cycle, where release 1.4 took the unknown value, as do
the residual and its magnitude, which follow the capture. Each is used
only with its valid flag, so no result depends on ``dout`` of an
unselected cycle. Their gates, clocked in the cycle after a read, stood
in the gaps between the macros beside the registers, and their enables
and copies ran along gaps that the read buses already fill
(``runs/gating-2``).

In ``shift`` every gate is open, so every flop and every macro port takes
each ``tck`` edge, and the macros are written at the addresses that the
shifting flops give, as in release 1.4. In ``capture`` the gates follow
their enables, which the scan load sets, so a port or bank takes the two
capture pulses only if its enable was loaded as 1. The macros are not on
the chains.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - domain
     - enable and what it means
     - known from
     - sinks
   * - ``g_phase[i].u_phase.u_port0_cg``
     - ``clk_smp``
     - ``!csb0``, a window sample is written to the macro
     - ``u_smp.u_phase_wr.phase_csb0``
     - port 0 of ``u_phase[i]``
   * - ``g_basis[i].u_basis.u_port1_cg``
     - ``clk_smp``
     - ``!csb1``, the fit reads the basis
     - ``u_smp.u_fit.read_csb``
     - port 1 of ``u_basis[i]``
   * - ``g_phase[i].u_phase.u_port1_cg``
     - ``clk_core``
     - ``!csb1``, a residual or readback read
     - ``u_core.u_resid.phase_csb1``
     - port 1 of ``u_phase[i]``
   * - ``g_map[i].u_map.u_port0_cg``
     - ``clk_core``
     - ``!csb0``, an entry write or a readback read
     - ``u_core.u_map_wr.map_csb0``
     - port 0 of ``u_map[i]``
   * - ``g_map[i].u_map.u_port1_cg``
     - ``clk_core``
     - ``!csb1``, a resampler read
     - ``u_core.u_map_port.map_csb1``
     - port 1 of ``u_map[i]``
   * - ``g_basis[i].u_basis.u_port0_cg``
     - ``hclk``
     - ``!csb0``, a basis write or table read
     - ``u_ahb`` pin registers, ``hresp``, ``state``, ``basis_write``
     - port 0 of ``u_basis[i]``
   * - ``u_smp.u_unwrap.u_stage_cg``
     - ``clk_smp``
     - ``in_valid``, a CORDIC output
     - register
     - 64, unwrap stage
   * - ``u_smp.u_unwrap.u_window_cg``
     - ``clk_smp``
     - ``stage_valid``, a staged sample that the window can take
     - register
     - 67, accumulator, slip count, smallest amplitude, window word
   * - ``u_smp.u_phase_wr.u_write_cg``
     - ``clk_smp``
     - ``in_valid``, a window sample
     - register
     - 41, port 0 address and data
   * - ``u_smp.u_fit.u_hold_cg``
     - ``clk_smp``
     - ``sample_valid`` or state ``CONVERT_DRAIN``
     - registers
     - 68, held phase and span
   * - ``u_smp.u_fit.u_coefficient_cg``
     - ``clk_smp``
     - ``rounded_valid``, a coefficient is rounded
     - register
     - 144, coefficients
   * - ``u_smp.u_fit.g_unit[0].u_mac.u_accumulator_cg``
     - ``clk_smp``
     - ``partial_valid``, a product reaches the accumulator
     - register
     - 336, accumulators
   * - ``u_smp.u_ctl.u_pending_cg``
     - ``clk_smp``
     - ``reg_valid`` or ``request_held``, a register request waits
     - registers
     - 864, pending copy and ``CTRL.enable``
   * - ``u_smp.u_ctl.u_active_cg``
     - ``clk_smp``
     - ``copy_wanted``, a marker at the unwrap stage or a deferred copy
     - ``stage_valid``, ``stage_marker``, ``deferred``
     - 859, active copy
   * - ``u_smp.u_ctl.u_result_cg``
     - ``clk_smp``
     - the last window sample in an open window, or ``complete_seen``
     - ``window_active``, ``stage_valid``, ``stage_in_window``, ``stage_w``, ``complete_seen``
     - 54, result facts and ``LAST_QUALITY``
   * - ``u_core.u_resid_fdiff.u_difference_cg``
     - ``clk_core``
     - ``result_valid`` or ``capture_valid``, a load or a step can come
     - registers
     - 420, differences
   * - ``u_core.u_walk_fdiff.u_difference_cg``
     - ``clk_core``
     - ``result_valid`` or the walker's ``armed``
     - registers
     - 420, differences
   * - ``u_core.u_walker.u_walk_cg``
     - ``clk_core``
     - ``result_valid``, ``armed`` or ``walking``
     - registers
     - 538, pair queue, grid and entry
   * - ``u_core.u_divider.u_stage_cg``
     - ``clk_core``
     - ``in_valid``, ``flush_seen``, ``stage_moved[2:0]`` or reset, an entry is in the stages
     - registers
     - 276, division stages
   * - ``u_core.u_map_wr.u_entry_cg``
     - ``clk_core``
     - ``entry_valid``, a new entry
     - register
     - 48, entry pair and write data
   * - ``u_ahb.u_access_cg``
     - ``hclk``
     - a transfer in its first data-phase cycle, ``state`` not idle, or ``basis_write``
     - pin registers, ``slave_ready_q``, ``state``, ``basis_write``
     - 91, write data, read data, data-phase index, staged basis write
   * - ``u_ahb.u_regs.u_count_cg``
     - ``hclk``
     - ``write_enable`` or an event from either domain
     - registers
     - 86, ``IRQ_STATUS``, ``IRQ_ENABLE`` and counters
   * - ``*_chan.g_request_gates.u_request_cg``
     - source
     - ``src_send``, a transfer starts
     - the source's send register (``send`` and ``to_smp`` in ``u_ahb``)
     - held data: 45 and 15 (``hclk``), 329 and 9 (``clk_smp``)
   * - ``*_chan.g_request_gates.u_capture_cg``
     - destination
     - the synchronized request toggle differs from the one seen
     - registers
     - captured data: 45 (``clk_smp``), 15, 329 and 9 (``clk_core``)
   * - ``*_chan.g_ack_gates.u_answer_cg``
     - destination
     - ``dst_pending``
     - register
     - answer data: 33 (``clk_smp``), 33 (``clk_core``)
   * - ``*_chan.g_ack_gates.u_response_cg``
     - source
     - the synchronized acknowledge toggle differs from the one seen
     - registers
     - response data: 33 and 33 (``hclk``)

The gates cover 5,302 of the 8,452 flops of the routed netlist of release
1.5 (62.7%) and all 18 SRAM ports (``runs/power-2``), and synthesis keeps
every gate (48 ``sdlclkp`` cells with the
two of the controllers):

.. list-table:: Gated sinks by domain, routed netlist of release 1.5
   :header-rows: 1

   * - domain
     - bank gates
     - flops behind a gate
     - SRAM port gates
     - flops left on the root
   * - ``clk_smp``
     - 13
     - 2,912 of 5,357
     - 7
     - 2,445
   * - ``clk_core``
     - 9
     - 2,087 of 2,710
     - 8
     - 623
   * - ``hclk``
     - 6
     - 303 of 385
     - 3
     - 82

In the layout each gate is a set of copies, one for each cluster of at most
8 sinks: 897 copies in all.

The flops left on the root are the control flops (valid flags, states,
counters), the pin registers of the ADC, AHB and map ports with the map
port's output register, DC removal, the Hilbert filter and the CORDIC,
the SRAM ports' closing-edge flops, the
channel toggles and synchronizers, and datapath registers that load in
every cycle from a source that can change without a valid flag (the
multiplier's operand and partial-product registers, the fit's rounding
register, and the residual and its magnitude). No exact enable from
registers exists for those. The register answers of ``clk_smp`` and
``clk_core`` (33 flops each) also stay on the root.

Power grid
----------

The grid uses met1 rails and met4 straps in the channels, and each macro's
ring joins it through met3 in the gaps. Supply pins are on met4, and the
chip's met5 grid joins them from above at an assumed pitch of 200 um, with
the VDD straps 100 um and the VSS straps 200 um from the west edge
(``flow/power_sources.toml``, written by ``make power-sources``). The
static IR drop is held to 3% per rail with 6 mW per 512x32 macro and 4 mW per
256x32 macro. Release 1.0 measured 1.90% on VDD and 2.43% on VSS.

Power
-----

On the workload run of release 1.4 (``func``, ``tt_025C_1v80``, zero-delay
activity) the block takes 153.7 mW (``runs/power-1``). Of that, 48.0 mW is
the SRAM power that the sign-off configuration states for the IR-drop
analysis (6 mW a 512x32 macro, 4 mW a 256x32 macro), which sign-off adds
whatever the activity. The other 105.7 mW follows the activity:

.. list-table::
   :header-rows: 1

   * - part
     - ``clk_smp`` (mW)
     - ``clk_core`` (mW)
     - ``hclk`` (mW)
   * - clock tree
     - 13.8
     - 8.6
     - 1.1
   * - SRAM clock edges
     - 15.2
     - 17.8
     - 2.9
   * - registers and logic
     - 31.1
     - 13.8
     - 1.2
   * - total
     - 60.1
     - 40.2
     - 5.3

The spare cells take the remaining 0.1 mW. Most of the power goes into
the clock. The SRAM Liberty is typical only and charges every clock edge
the same energy whether the port is selected or not, so the macros' figure
follows their clock edges, and it is an estimate. The registers' clock pins
take 31.2 mW and the leaf buffers 11.9 mW, while the registers keep their
value in 90% (``clk_smp``), 93% (``clk_core``) and 97% (``hclk``) of their
cycles. The largest units are the smp domain's control (``u_smp.u_ctl``,
7.9 mW), which holds the firmware matrix, the Hilbert filter (7.7 mW), the
CORDIC (6.2 mW) and the fit (4.7 mW).

A sweep lasts 20 us, which is 1,800 ``clk_smp``, 1,600 ``clk_core`` and
1,000 ``hclk`` cycles. The front end runs on every valid sample, so it has
no idle cycles, and its registers hold only where a bit of the data does not
change, which a gate on an enable cannot use. The fit works through the
1,024-sample window and the seed conversion, and the map build takes about
1,100 ``clk_core`` cycles, so the evaluators, walker, divider and residual
pass stand idle for about 500 ``clk_core`` cycles of each sweep. Every bank
in the table below keeps its value in more than 90% of its cycles.

The most that gating each idle part can save is its clock power in the
cycles in which it is idle. For an SRAM port that is the port's share of
the macro's clock-edge power times one less its access duty. For a register
bank it is the clock-pin power of its registers, with their share of the
leaf buffers, times their hold share. The idle cycles below are those
shares of a sweep, as the workload's 13.8 sweeps measure them. The workload
also loads the basis and leaves gaps between its sweeps, so in steady
operation the phase and map ports are busier than here: each phase macro is
written for 512 cycles every second sweep, 256 a sweep on average against
185 here. The cost of the gates is not deducted.

.. list-table::
   :header-rows: 1

   * - idle part
     - clock
     - idle cycles of a sweep
     - clock power (mW)
     - most saved (mW)
   * - phase buffer writes, port 0 of ``g_phase[0..3]``
     - ``clk_smp``
     - 1,615 of 1,800
     - 9.94
     - 8.92
   * - phase buffer reads, port 1 of ``g_phase[0..3]``
     - ``clk_core``
     - 1,415 of 1,600
     - 8.84
     - 7.81
   * - map writes, port 0 of ``g_map[0..1]``
     - ``clk_core``
     - 1,415 of 1,600
     - 4.42
     - 3.91
   * - basis reads, port 1 of ``g_basis[0..2]``
     - ``clk_smp``
     - 1,244 of 1,800
     - 5.18
     - 3.58
   * - basis load, port 0 of ``g_basis[0..2]``
     - ``hclk``
     - 981 of 1,000, all after the load
     - 2.88
     - 2.82
   * - map reads, port 1 of ``g_map[0..1]``
     - ``clk_core``
     - 100 of 1,600, as the resampler reads
     - 4.42
     - 0.28
   * - firmware matrix, pending and active copies (``u_smp.u_ctl``, 1,512
       flops)
     - ``clk_smp``
     - 1,800 of 1,800, loaded on a register write and copied at a marker
     - 8.61
     - 8.61
   * - result bundle, both ends of ``u_result_chan`` (658 flops)
     - ``clk_smp``, ``clk_core``
     - all but the one load of a sweep
     - 3.59
     - 3.59
   * - evaluator differences (``u_walk_fdiff``, ``u_resid_fdiff``, 840
       flops)
     - ``clk_core``
     - 1,466 of 1,600, about 500 with the evaluators stopped
     - 3.75
     - 3.43 (1.17 on the evaluators' step)
   * - walker queues, divider stages, residual and map-writer captures (696
       flops)
     - ``clk_core``
     - 1,482 of 1,600
     - 3.20
     - 2.97
   * - fit accumulators (``u_mac``, 336 flops)
     - ``clk_smp``
     - 1,773 of 1,800
     - 1.69
     - 1.66
   * - event counters (``u_ahb.u_regs``, 80 flops)
     - ``hclk``
     - 1,000 of 1,000
     - 0.28
     - 0.28
   * - total
     -
     -
     - 56.80
     - 47.86

Gating the idle SRAM ports could save at most 27.3 mW of the macros'
35.9 mW, and the banks above at most 20.5 mW of the 39.2 mW that every
register's clock takes in its held cycles. The figure that sign-off reports
would then fall from 153.7 mW towards 106 mW at best, because the stated
48.0 mW does not move. The SRAM part rests on the Liberty's charge for an
idle edge, and a macro whose select is deasserted may well take less on
silicon. You can measure these figures on any sign-off run with ``make
power-report POWER_RUN=<run folder>``, which also counts the clock gates and
the registers and SRAM clock pins behind each.

The clock gates that are built from this table, with what each one clocks,
are listed in the Clock gates table under Clock structure.

Measured on release 1.5's layout (``runs/power-2``, the whole run of
``37a2bcf``'s layout, ``make power-report``), the block takes 109.70 mW on
the same workload: clock network 22.66 mW (23.63), registers 18.99 mW
(34.95), logic 10.48 mW (11.20), SRAM macros 57.58 mW (83.88, of which the
stated 48.0 mW), leakage 0.135 mW (0.135). The logic part, the total less
the macro group, falls from 69.77 to 52.12 mW, 25.3%. The gate copies and
the clock trim's delay cells cost about what the held clocks would have,
so the clock network moves little; the saving is in the registers' clock
pins and the macros' clock edges.

Release 1.7's layout (``runs/clock-6``) takes 109.28 mW on the same
workload: clock network 21.76 mW, registers 19.16 mW, logic 10.79 mW, SRAM
macros 57.58 mW, leakage 0.135 mW. The logic part falls to 51.70 mW, 25.9%
under release 1.4's. ``make power-report`` fails a run over 110 mW, release
1.5's aim, which no later layout may pass.

Spare cells
-----------

From release 1.2 the layout holds groups of spare cells, so that a later
fix to the control logic can be made by changing metal and vias alone.
Releases 1.0 and 1.1 have none, which is why revision 1.1 needed new cells
on the base layers.

Each group has the cells below. A tie cell feeds every data input from its
low output and the flops' ``RESET_B`` from its high output. Gate outputs are
left unconnected. The flops are scan flops in a chain of their own domain,
as described below.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - width (um)
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - 2.30
   * - ``and2_2``, ``or2_2``
     - 1 each
     - 2.76, 2.30
   * - ``inv_2``
     - 2
     - 1.38
   * - ``xor2_1``, ``a21oi_2``
     - 1 each
     - 3.22
   * - ``a22o_2``
     - 1
     - 3.68
   * - ``mux2_2``
     - 1
     - 4.14
   * - ``buf_4``
     - 1
     - 2.76
   * - ``sdfrtp_1``, on the group's clock domain and one of its chains
     - 2
     - 11.50
   * - ``conb_1`` (tie)
     - 1
     - 1.38

A group is 16 cells in 58.42 um of row, or 158.9 um2, as measured on the
placed layout. The mix follows from revision 1.1 written as its smallest
logic difference, counted by hand from its RTL change: two ``hclk`` flops
with an asynchronous reset (``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]``), the
overrun set term (an ``a22o``), the write-one-to-clear term (a ``nand2``),
the status bit's next state (an ``a21oi`` and an inverter), the enable's
write (a ``mux2``), the third term of ``irq`` (an ``a21oi`` and an
inverter), two terms of read data bit 2 (three ``nand2``) and the ``ID`` bit
(an ``or2``). That is 2 flops and 11 gates, about one group, with two more
``nand2`` and one more ``a21oi`` than a group holds. The registers of all
three domains have an asynchronous active-low reset, an asynchronous set or
neither (``sdfrtp``, ``sdfstp``, ``sdfxtp`` after the scan swap), and the
control registers mostly have the reset. The spare flop is therefore
``sdfrtp``, the scan twin of ``dfrtp``, which also serves as a flop without
reset while its ``RESET_B`` stays tied high, and as a flop with a set
between two inverters. The ``xor2`` serves counters and compares, and
``buf_4`` drives the longest new wire of a fix, since a metal-only change
cannot add a buffer.

The groups stand in each channel among the registers of each domain that
has registers there. The regions are found from the first macro of each
column: the corner below the basis column, channel A up to the middle of
the phase column, channel B up to the map column, and the east column.

.. list-table::
   :header-rows: 1

   * - region
     - domain
     - registers at placement
     - groups
   * - corner (controllers, ADC registers)
     - ``clk_smp``
     - 575
     - 1
   * - channel A
     - ``clk_smp``
     - 3,983
     - 3
   * - channel A (AHB slave and registers)
     - ``hclk``
     - 381
     - 2
   * - channel A (crossing destinations)
     - ``clk_core``
     - 412
     - 1
   * - channel B
     - ``clk_core``
     - 2,026
     - 3
   * - channel B
     - ``clk_smp``
     - 787
     - 1
   * - east column (map port)
     - ``clk_core``
     - 255
     - 2

The groups of one region and domain split its registers by height into equal
slices, and each group starts at the register nearest the middle of its
slice. In the first layout with spares half of each domain's registers lie
within 150 to 180 um of a group of their domain and nine in ten within 360
um, counted along x and y. The revision 1.1 fix would have used the two
``hclk`` groups, which stand about 290 um apart under the AHB pins, and
gates of the ``clk_smp`` group beside them, since gates serve any domain.

The set is 13 groups, 208 cells and 2,066 um2. It counts against the cell
ceiling of 76,000 and against the placed utilization limit of 70%
(``PLACED_UTILIZATION_MAX``). The first layout with spares
(``runs/spares-1``) placed 45,877 cells and reached 58.1% of the 0.879 mm2
placeable area, where the same flow without spares reached 58.0%. With scan
flops as spares, ``make place`` placed 45,511 cells at 58.7% (commit
``626e86f``), where the same stage with the plain ``dfrtp_1`` spares of
releases 1.2 and 1.3 placed 45,622 cells at 58.9% (commit ``f9236ca``). The
difference is the repair's own scatter, since the scan flops add only 163
um2 of cells. The outline is still sized from the synthesized cells, which
hold no spares, so the outline rule of the floorplan check (45%) does not
change.

``flow/spares.tcl`` adds the groups after global placement, because the
groups are placed among the placed registers and the global placer would
otherwise pull the unconnected cells anywhere. Detailed placement then
legalizes them with the rest, and in the placed layout a group spreads over
11 to 24 um. The gates and tie cells are ``dont_touch``, so that repair and
sweeps keep them. Names are ``spare_REGION_DOMAIN_N_CELL_I`` (for example
``spare_a_ahb_1_mux2_1`` or ``spare_b_core_2_sdfrtp_1``), tie nets are
``spare_REGION_DOMAIN_N_low`` and ``_high``, and a flop's output net is its
name followed by ``_q``.

Each spare flop's clock pin is connected to its domain's root net before the
tree is built, so ``flow/clock_tree.tcl`` hangs it on the nearest leaf like
any other sink. Its clock is therefore balanced and timed from the start.
Its ``SCE`` is on ``scan_en`` and its ``SCD`` waits on the tie, and
``flow/place.tcl`` adds the groups before the chain stitching, which takes
every ``sdf*`` flop by domain and location. Each spare flop therefore lies
in a chain of its own domain between the registers around its group, and the
shift runs through it like any other scan flop. The flops are not
``dont_touch``, because the stitching moves their ``SCD`` and the tree
builder their clock pins. In releases 1.2 and 1.3 the spare flops were plain
``dfrtp_1`` outside the chains.

The spare flops lengthen the chains as below. Both columns are from the
chain report of ``make place`` on this flow, with the plain spare flops
(commit ``f9236ca``) and with the scan spare flops (commit ``626e86f``). The
release records give only the ``hclk`` chain, 381 flops in release 1.2,
which release 1.3 keeps because its metal-only fix adds no cell. That is one
flop fewer than the first column, whose RTL holds ``CTRL.irq_mask`` as a
register of its own. The stitching cuts each domain into strips of equal
size by x, so a spare moves the strip edges, and a chain can grow by more or
fewer flops than the spares on it. The longest chain, which sets the shift
time, grows by two flops.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - spare flops on it
     - flops, plain spare flops
     - flops, scan spare flops
   * - 0
     - ``hclk``
     - 4
     - 382
     - 386
   * - 1
     - ``clk_core``
     - 2
     - 903
     - 907
   * - 2
     - ``clk_core``
     - 6
     - 895
     - 899
   * - 3
     - ``clk_core``
     - 4
     - 895
     - 899
   * - 4
     - ``clk_smp``
     - 2
     - 1,339
     - 1,341
   * - 5
     - ``clk_smp``
     - 4
     - 1,336
     - 1,338
   * - 6
     - ``clk_smp``
     - 2
     - 1,337
     - 1,339
   * - 7
     - ``clk_smp``
     - 2
     - 1,333
     - 1,337
   * - all
     -
     - 26
     - 8,420
     - 8,446

Release 1.4's stitch also splits each strip at the macro columns
(Floorplan), which moves flops between the chains of a domain but not their
number per domain. Its release run holds 386, 907, 899, 899, 1,338, 1,338,
1,342 and 1,337 flops in chains 0 to 7, 8,446 in all.

``scripts/spare_table.py`` lists the groups of a DEF with their cells,
position, domain, region, the leaf that clocks their flops and the chain of
each flop. Each spare is held to these rules:

* A gate has every input on its group's tie cell and drives nothing.
* A flop has ``D`` on the tie's low output, ``RESET_B`` on its high output
  and ``CLK`` on its own domain's tree.
* Its ``SCE`` reaches the ``scan_en`` port, and its ``SCD`` is driven by a
  scan flop's ``Q`` or a ``scan_in`` port.
* Its ``Q`` drives the next scan input or a scan output gate, and nothing
  else.

``SCE``, ``SCD`` and ``Q`` are followed through buffers, inverter pairs and
hold delay cells. A flop whose ``SCD`` is still on the tie, or whose ``Q``
reaches no scan input, fails as not stitched. The check also fails on a
missing group or cell. The chain column follows each flop's chain to its
scan output gate and shows a dash where the DEF holds only part of the
chain, as in the test excerpts. ``make check-spares`` runs it on the layout
under check, and ``make checks-bad`` runs it where it must fail, on
``tests/cases/spares/missing_group.def`` (group ``spare_b_core_2`` left out)
and on ``unstitched.def`` (``spare_east_core_1_sdfrtp_1`` with its ``SCD``
on the tie and the chain closed around it).

A fix uses a spare flop by connecting its functional input ``D`` (and its
enable, on a cell that has one) and hanging the new logic on ``Q``. Its scan
connection is left as it is: ``SCE`` on ``scan_en``, ``SCD`` on the chain
and ``Q`` still driving the next scan input beside its new loads. A metal
fix therefore keeps the flop on its chain, and the chain lengths and the
scan shift do not change. ``RESET_B`` may stay tied high for a flop without
reset.

On the layout of a metal-only ECO the spares that the fix uses carry logic,
so you give the check the ECO's list of used spares (``make check-spares
SPARES_USED=FILE``), one instance a line with its reason after the name. The
unlisted spares are held to the rules above, and one with an input off its
tie or a load on its output (off the chain, for a flop) fails as used but
not listed. A listed gate fails if every input is still on its tie or if its
output drives nothing. A listed flop fails if ``D`` is still on its tie or
if its ``Q`` drives only the chain, and it is still held to its scan
connection. Other inputs of a listed spare may stay tied, such as the unused
term of an ``a21oi`` or the ``RESET_B`` of a flop without reset.

``tests/cases/spares/eco_used.def`` is an excerpt of the placed layout with
a small fix in ``spare_a_ahb_1``: a buffer and an inverter pair ahead of two
logic pins, and a ``nand2`` feeding a spare flop whose ``Q`` takes over a
third pin. ``make check-spares`` runs the check on it with the fix's list
(``used.txt``), where it must pass. ``make checks-bad`` runs it with one
used spare left off the list (``used_unlisted.txt``), with a tied gate added
(``used_tied.txt``) and with a tied flop added (``used_flop_tied.txt``), and
on ``eco_off_chain.def``, the same fix with the used flop taken off its
chain. Every case is made from a placed DEF that passes the rules by
``tests/cases/spares/make_cases.py`` (``python3
tests/cases/spares/make_cases.py build/place/kcal.def``), which you run
again whenever the spare plan changes.

Timing budgets
--------------

At the slow corner a stage of ``clk_smp`` has about 8.5 ns for logic after
3% uncertainty, 5% OCV, the scan mux and the flop.

* SRAM read data appears after the falling edge, so every ``dout`` is
  captured in a register at the macro with no logic before it, except the
  map port's select. That leaves about 4.9 ns at 90 MHz and 5.6 ns at 80 MHz
  for the wire.
* The unwrap accumulator (90 MHz), the walker's compare-and-advance and the
  forward-difference accumulators (80 MHz, 70 bits) are one-cycle loops, and
  their adders are parallel-prefix.
* The basis-table read into ``ahb_hrdata`` passes a 3:1 select after the
  macro, so that it needs only two wait states. At 50 MHz the half period
  leaves 10 ns for it, which the synthesized netlist meets with margin.
* ADC and map inputs enter a register at the pins and outputs leave from a
  register. The AHB address-phase decode into ``ahb_hreadyout`` and
  ``ahb_hresp`` is the one exception, with 8.4 ns after the 11 ns input delay.

Crossings
---------

Every crossing uses a request and acknowledge handshake with toggle pulse
synchronizers, as in the thesis *跨时钟域信号同步技术研究* (Research on signal
synchronization across clock domains), Chapter 3.
The source holds the data from request to acknowledge, and the destination
captures it on the synchronized request. The held data (the request data at
the source and the acknowledge data at the destination) has no reset,
because it is read only after a toggle and a reset of one domain must not
change it while the other domain takes it. A read that a domain answered
just before its reset therefore returns the register's value. Data bits are
bounded by ``set_max_delay`` of one destination period with
``-ignore_clock_latency``, and their hold checks are cut.

.. list-table::
   :header-rows: 1

   * - channel
     - direction
     - content
   * - register access
     - ``hclk`` to ``clk_smp`` and back
     - write, address, data; read data
   * - register access and readback
     - ``hclk`` to ``clk_core`` and back
     - write, address, data; read data and error
   * - sweep result
     - ``clk_smp`` to ``clk_core``
     - seven conversion results, bank, gate status, sweep number,
       ``RESID_LIMIT`` (362 bits)
   * - sweep end
     - ``clk_smp`` to ``clk_core``
     - sweep number and a cancel flag
   * - bank release
     - ``clk_core`` to ``clk_smp``
     - bank
   * - events
     - ``clk_smp`` and ``clk_core`` to ``hclk``
     - outcome of each sweep

The busy levels of ``clk_smp`` and ``clk_core``, which make up
``STATUS.idle``, reach ``hclk`` through two-flop synchronizers.

Every crossing in the table is an instance of the same channel
(``u_smp_reg_chan``, ``u_core_reg_chan``, ``u_result_chan``,
``u_sweep_end_chan``, ``u_release_chan``, ``u_smp_event_chan`` and
``u_core_event_chan``), so all seven have the latencies below. Each step is
counted in edges of the named clock from the edge that ends the step before
it.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - edges
   * - request toggle to the output of the request synchronizer
     - destination
     - 2, or 3 when the first stage misses the toggle
   * - synchronizer output to the take (``dst_data`` loaded, ``dst_valid``
       high for the next cycle)
     - destination
     - exactly 1
   * - take to the acknowledge toggle
     - destination
     - the first edge with ``dst_ack`` high, which is 1 for the sweep
       result, sweep end and events
   * - acknowledge toggle to the output of the acknowledge synchronizer
     - source
     - 2, or 3 when the first stage misses the toggle
   * - synchronizer output to the take (``src_ack_data`` loaded,
       ``src_done`` high for the next cycle)
     - source
     - exactly 1

Both takes are exact because the receiving end is always free when a toggle
arrives. The source sends again only after the acknowledge of its previous
request, and the destination clears its pending flag at the edge that sends
that acknowledge. While an end's peer-in-reset status is asserted it takes
nothing, and a toggle still waiting when the status releases is taken at the
first edge after the release. That case arises in the test modes, where a
domain can see its peer leave reset only at a capture pulse after the toggle.

Revision 1.1
------------

Revision 1.1 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2, which flags every
overrun (:doc:`interface`, Registers). An overrun says that the sweep rate and
the map deadline no longer fit together, which firmware must act on at once,
while a gate or residual rejection is a quality event that it can count
later. Bit 1 keeps its meaning, so firmware that knows only bits 0 and 1 sees
no change. ``ID`` reads 0x4B43_0101.

Release 1.1 made the change as an ECO on the routed database of release
1.0, which stayed as it was. Its RTL and testbench changes were patches in
``eco/rev1.1`` with the ECO's sign-off configuration, applied to a copy in
the build folder (``make eco1-src`` and ``make eco1`` in commit
``f40db4f``, up to release 1.3). From release 1.2 the RTL and testbench of
record hold revision 1.1, and the layout is built from them. The ECO stage
of release 1.1 worked as follows.

#. The patched copy is synthesized with the release's script and settings.
#. The two syntheses are compared register by register. A register differs
   when its next-state function differs under random patterns, when it reads
   a new register, or when the equivalence checker finds a counterexample for
   it. Three registers differ (``hrdata[0]``, ``hrdata[2]`` and ``irq``) and
   two are new (``irq_status[2]`` and ``irq_enable[2]``).
#. The fan-in cones of these five registers are copied from the new netlist
   into the database, cut at registers, ports and macro outputs, which are
   matched by name. Each cut signal is taken from the buffer branch that
   already serves cells nearest the cone, so that a new load sees the delay
   that its neighbours see (the reset of the new flops needs the removal
   margin of the reset tree's late branches).
#. Gates of the old cones that are left without loads are removed.
#. The new cells start at the mean place of their connections and are
   legalized into free sites with every other cell locked. The stage stops
   if any cell of the layout moves.
#. Each new flop is hung on the nearest ``hclk`` leaf with fewer than 20
   sinks, takes the scan enable of its nearest chain neighbour, and is
   inserted into the ``hclk`` chain ahead of its nearest chain flop.
#. Only the nets whose pins changed lose their wires. Global routing runs
   incrementally, then detailed routing, antenna repair, fill and the GDS.

The clock tree is not rebuilt and nothing is placed again, because
``clk_core``'s insertion is close to its 3.5 ns limit and a new placement
moved it by 0.12 ns in the trials of release 1.0. The release has no spare
cells, so the patch uses every layer.

The ECO's own targets are bounds on what sign-off counts against the
release's layout. They are taken from the synthesized cones.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - ``cells_moved``
     - 0
     - every cell of the layout is locked
   * - ``cells_added``
     - 340
     - 278 cells in the cones of the changed and new registers, the two new
       flops, and 20% for the buffers that repair puts on the new nets,
       since synthesis sizes the cones without the wires of up to 100 um
       that reach the SRAM outputs and the counters
   * - ``cells_removed``
     - 331
     - the cells of the three changed registers' cones in the layout, which
       is the most that the sweep can remove
   * - ``nets_rerouted``
     - 1,000
     - the nets whose pins the patch changes (494 before repair, 535 with
       the repair's buffers), and about as many again for the neighbours
       that detailed routing rips up and repairs

Revision 1.2
------------

Revision 1.2 adds ``IRQ_SET`` at 0x0024 and ``CTRL.irq_mask``, both held in
``hclk`` (:doc:`interface`, Registers), so that firmware can test its
interrupt handler and the chip's interrupt wiring without running sweeps,
and hold ``ahb_irq`` low while it works through ``IRQ_STATUS``. ``ID`` reads
0x4B43_0102. From release 1.4 revision 1.2 is the RTL and bench of record
in ``rtl/`` and ``tb/``, built with every stage from synthesis.

Release 1.3 made the change as a metal-only ECO on release 1.2's routed
database, by the method of ECO method below. Its patches, stages and
scripts (``eco/rev1.2``, ``flow/eco2.mk``, ``scripts/eco_spare.py``) are
in commit ``009e38b`` and not in later checkouts, because release 1.2's
layout, their start, is no longer built from this RTL. The steps were as
follows.

#. The two syntheses differ at 39 register inputs: ``hrdata[31:0]``,
   ``hreadyout``, ``hresp``, ``reg_write``, ``irq`` and ``irq_status[2:0]``.
   ``irq_mask`` is new. Random patterns found 5 of them; the rest differ
   only for an access to index 9, which the solver found when it compared
   each of the 425 ``hclk`` register inputs and ports of the two netlists.
#. The cut is in ``eco/rev1.2/cut.txt``. The search of the script found its
   first step, one input of the data-phase region decode moved to a net
   that admits index 9 (``_30714_``), which puts 30 register inputs right
   with no cell. For the others it proposed cones of 9 to 11 cells for the
   ``IRQ_STATUS`` bits and tables whose inputs rested on the patterns, of
   which the solver refuted 36. The cut was therefore written from its
   findings by reading the cones. It moves two inputs, gives seven nets a
   new function of nets that the layout holds, and gives ``irq_mask`` its
   data. Its signals ``_01461_`` (an ``hclk`` read of index 0),
   ``net8628`` (its complement) and ``_29707_`` (low when ``clk_smp``'s
   answer to a ``CTRL`` access ends the wait) were matched by the patterns,
   and the solver proved the patched netlist equal to the new synthesis at
   all 426 compared inputs and at ``irq_mask``'s data.
#. Synthesis restricted to the spare types (``tools/spare_map.tcl``) mapped
   the cut onto 7 ``and2`` and 6 ``or2``, where the groups within 350 um
   hold three of each. With those two types left out it needed 8 ``nor2``
   against six and reached spares 730 um away. The mapping in
   ``eco/rev1.2/mapped.v`` was therefore written by hand on the types that
   the three nearest groups hold, and the solver proves it with the cut:
   19 gates and one flop. Bit 2 of ``IRQ_STATUS`` takes an ``a21oi`` and an
   inverter of ``spare_a_ahb_2`` rather than an ``a22o``, because the
   third ``a22o`` lay 250 um from its old data, whose driver is an
   ``or2_0``, and the first trial of the layout failed the slew and load
   limits there (``_57844_`` 94 fF against 49 fF).
#. Each cell takes the nearest free spare of its type, the flop one of an
   ``hclk`` group. Spares of one type are then swapped, or a cell moved to
   a free spare, while that shortens the wire that the patch adds, counted
   from each input's driver (three times for a weak one) and between patch
   cells. An old driver of size 0 or 1 whose net now reaches a spare more
   than 120 um away drives it through a free ``buf_4`` beside it (one
   here). ``irq_mask`` takes the reset branch whose loads lie nearest it.
   The second trial, before the swaps, still failed the slew limit on a
   ``nor2`` that drove 310 um; after them sign-off's electrical check
   passes.

.. list-table::
   :header-rows: 1

   * - cells
     - spares used
     - farthest from its nets
   * - 2 ``a22o``, 1 ``a21oi``, 3 ``and2``, 6 ``nor2``, 2 ``nand2``,
       1 ``or2``, 3 ``inv``, 1 ``mux2``, 1 ``buf_4``, 1 ``dfrtp``
     - ``spare_a_ahb_2`` (12), ``spare_a_ahb_1`` (4), ``spare_a_smp_3`` (5)
     - 305 um

The configuration ``signoff/kcal_eco2.toml`` was committed with these
bounds before the layout step first ran.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - spares only, every cell locked
   * - ``nets_rerouted``
     - 91
     - 48 nets changed pins in the assignment from which the bound was
       derived (step 4, the groups' tie nets included), times 928/494
       for the neighbours that detailed routing rips up, the ratio of
       release 1.1's ECO
   * - layers
     - met1 to met4, mcon and via to via3
     - ``[frozen]`` keeps the base layers, met5 and via4

The buffer of step 4 came after the bound and adds a 49th net; the bound
was not changed. No cell of the old cones is left without loads: each old driver of a net
with a new function feeds the patch, and the two moved inputs leave their
old nets with other loads.

In release 1.3 ``irq_mask`` is the flop ``spare_a_ahb_2_dfrtp_1``. Spare
flops of that release are made after the scan swap and are in no chain, so
scan reaches neither it nor the ``mux2`` and ``nor2`` that only feed its
data. Their stuck-at faults are left to functional patterns, which observe
the flop through ``CTRL`` reads and ``ahb_irq``. From release 1.4
``irq_mask`` is an ordinary ``hclk`` register, swapped to a scan flop and
stitched into the ``hclk`` chain like its neighbours, and the spare flops
are scan flops on their domain's chains (Spare cells).

Release 1.4
-----------

Release 1.4 is an all-layer respin of revision 1.2, rebuilt from
synthesis with the die, the pins and the LEF footprint of release 1.3. It
removes the three weaknesses that a metal-only change had to leave
(``runs/respin-1``).

The routed ECO of release 1.2 met the slew limit on long nets with a
strong driver into a weak receiver, before any setup repair of its round,
and took the worst path (``u_core.u_ctl.readback_map`` to
``reg_ack_data[6]``) from +0.860 to +0.338 ns. Setup is now repaired with
0.9 ns in hand at placement and after the clock tree, and the routed ECO
cuts long nets at the same 600 um, repairs setup in the same round as its
slew repair, and aims at 0.85 ns in its first four rounds. A net that is
already routed is not cut by the repair, so the margin kept before routing
is what holds the setup.

The route stage let up to four tracks over the adjusted global-route
capacity through. The full edges moved with each placement, but the
port-0 gap of the phase column was the worst in every trial, where the
core's readback and register channels cross the column beside the write
bus. That gap is now 37 um (Floorplan), partial blockages thin out channel
A's north end and channel B's south end, and ``GLOBAL_ROUTE_OVERFLOW_MAX``
is 0.

``tck`` in ``shift`` spread 0.496 ns over the three trees. A delay cell
ahead of the early trees' root muxes now balances it in the routed repair
(Clock structure), and the trim pads every early branch, so the target is
at most 0.45 ns over the three trees, with insertion at most 3.40 ns and
skew at most 0.50 ns for every domain and mode.

The spare flops are scan flops on their domain's chains, and
``CTRL.irq_mask`` is an ordinary scanned register (Spare cells).

Release 1.6
-----------

Release 1.6 repairs three function faults of release 1.5: a sweep end that
found both swap timers running, a sweep ended by the previous sweep's
``SWEEP_LAST``, and channel data cleared by a reset while the other domain
took it. It also aborts the sweeps whose swap timer a ``clk_core`` reset
cleared (review FR-1). Map deadline, Configuration, Sweep outcome and
Crossings give the behaviour. It is an all-layer respin with the die, the
pins and the LEF footprint of release 1.3.

Placed freely, the repaired netlist put the residual pass in channel A and
the divider and the walker in the south passage. Bank A's read data then
left the read gap by its west mouth, which went a track over the
global-route capacity, and the ``clk_core`` tree reached its sinks 0.15 ns
later (``runs/repair-1``). Global placement therefore starts from the
registers' places in the placed layout of release 1.5. It first holds
every register there while it places the logic, then lets them go and
spreads every cell again from there. ``flow/placement_seed.txt`` holds the
places and ``make placement-seed`` writes it from a placed database. A
register that the seed lacks is placed freely, so a small netlist change
keeps the seed, while a change of the floorplan needs a new one.

The tree gives each gap between macros its lanes from one channel (Clock
structure). With both changes ``clk_core`` reaches its latest sink at
3.449 ns, inside the specification's 3.5 ns and over this plan's 3.40 ns.

ECO method
----------

The next functional change is made on the routed database of the release
that carries spare cells, by changing metal and vias alone. Release 1.1 did
it differently: it copied the whole fan-in cones of the changed registers
from the new synthesis (278 cells for ``hrdata[0]`` and ``hrdata[2]``,
whose only changes were one bit of ``ID`` and two terms of the read
select), and its bounds were written after trial runs. A metal-only change
has no room for that, so the next ECO works as follows.

#. Synthesize the patched RTL with the release's script and settings, and
   compare the two syntheses register by register as in revision 1.1
   (random patterns, new registers read, and the equivalence checker's
   counterexamples). This gives the changed and the new registers.
#. Inside each changed cone, find the smallest cut. Match the signals of
   the old and new cone that are equal: first by structure (the same cell
   on the same matched inputs, from the registers and ports inward), then
   by random patterns that propose pairs, each pair then proved by the
   equivalence checker. A pair that cannot be proved is not used. The
   matched signals closest to the changed register whose new function
   differs form the cut, and only the gates between the cut and the
   register are rebuilt. For ``hrdata[0]`` of revision 1.1 this is the one
   term that adds the ``ID`` bit, not the 241 cells of its cone. In release
   1.3 the search found only the first step of the cut and then proposed
   pairs that the solver refuted, so it did not converge. The cut was
   written by hand from its findings, by reading the cones, and the solver
   proved the patched netlist equal to the new synthesis at every register
   input and port. Until the search converges, that is the method: the
   search proposes, a hand-written cut is used where it stops, and nothing
   is used without the solver's proof.
#. Map the rebuilt logic onto the spare cell types (``nand2``, ``nor2``,
   ``and2``, ``or2``, ``inv``, ``xor2``, ``a21oi``, ``a22o``, ``mux2``,
   ``buf_4`` and the scan flop ``sdfrtp``). Synthesis restricted to those
   cells proposes the mapping. In release 1.3 it asked for more of one type
   than the nearby groups held, so the mapping was written by hand on the
   types of the nearest groups. Either way it is proved equal to the
   rebuilt logic before it is used.
#. Assign each patch cell to the nearest free spare of its type, by its
   distance to the cut signals and loads that it joins. New flops take
   spare flops of their own domain only, because only those are on that
   domain's clock tree. Remove ``dont_touch`` from the spares used, connect
   them, and return each input that the patch leaves unused to its tie
   cell. A flop's ``RESET_B`` moves from the tie's high output to the
   domain's reset net, on the buffer branch that serves its neighbours.
   Its ``D`` takes the new data, and its ``SCD``, ``SCE`` and ``Q`` stay on
   the chain, so that the new register is scanned (Spare cells).
#. Cells of the old cone that are left without loads stay where they are,
   with their inputs tied, since removing them would change the base
   layers. They become spares of their own kind.
#. Destroy the wires of the nets whose pins changed, route them
   incrementally on met1 to met4 with every cell locked, and repair
   antennas by a jump to a higher layer, because a new diode would change
   the base layers. Then check that the base layers of the GDS (wells,
   diffusion, implants, poly, licon and li1) equal the release's.

No spare is added, moved or resized, so the base layers do not change. If a
patch cannot be mapped within reach of its cut, the change is not
metal-only and falls back to the revision 1.1 method.

Before its first run, the ECO's sign-off configuration gets its bounds from
steps 1 to 4, written into its ``[frozen]`` table and goals with the
derivation in this plan:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
   * - cells changed
     - the patch cells of step 3
   * - spares used
     - the spares assigned in step 4, listed by name
   * - ``nets_rerouted``
     - the nets whose pins change in steps 4 and 5, and as many again for
       the neighbours that detailed routing rips up and repairs (the
       ratio that revision 1.1 measured, 928 against 494)
   * - layers touched
     - met1 to met4, mcon and via to via3, and no base layer

The spare flops are on their domain's tree already, so the change adds no
clock sink and the tree stays as it is.

Release 1.3's layout step (``flow/eco2.tcl`` in commit ``009e38b``) locked
every cell, routed the changed nets on met1 to met4, and stopped on a
moved, added, removed or resized cell, on global-route overflow or a
router marker beyond the start's, and on an antenna that layer jumps did
not mend. Antennas were mended by the router's bridges, never by diodes.
Its check of the base layers compared every layer below mcon, li1
included, between the GDS of the start and of the ECO. The next metal-only
change starts from those scripts, with the start's commit named in its
sign-off configuration.
