Verification
============

The design is verified against the reference model in ``model/`` and this
specification by a self-checking testbench, by sign-off's function checks,
and by five checks of the project's own. This page says what each covers,
what was measured and what is still untested.

Reference model and cases
-------------------------

``model/kcal_model.py`` computes every step of :doc:`plan` bit for bit, from
ADC sample to map entry. ``model/kcal_stream.py`` adds the stream sequencing
(markers, windows, the 64-sample rule, configuration copies, resets) and a
timing estimate that decides overruns. Every decision is kept at least 60
``clk_core`` cycles from its boundary, except where the plan's own deadline
is tighter (20 cycles), for a reset against a sweep's end, a window's
completion or a result (8 to 12 cycles), and in the ``short_sweep`` case
(30 cycles). A case that would need a decision closer than that is refused.
``model/kcal_firmware.py`` computes the basis tables, ``COEF_SHIFT`` and
``D``. ``make model`` writes the cases into ``tests/cases/``, byte for byte
the same on every run, and ``python3 model/check_model.py`` checks known
values and fails on a corrupted constant (``--corrupt cordic``).

Each case folder holds the ADC stream with its markers and actions, both
register sets, the expected outcome, phase words and map of every sweep,
the final counters, the earliest and latest time at which each sweep's
outcome can reach the counters (``decide.hex``), and the time for which
``core_rst_n`` is held low at each ``clk_core`` reset of the stream
(``pulses.hex``, 100 ns unless the case gives another).

Testbench runs
--------------

``tb/kcal_tb.sv`` plays a case's ADC stream at the real clock periods, with
its resets and register writes, and checks every accepted map entry by entry
through the map port, the swap time of each sweep, the counters,
``LAST_QUALITY``, ``LAST_RESID`` and the interrupt. ``tb/kcal_ahb_check.sv``
and ``tb/kcal_map_check.sv`` hold AHB-Lite and the map port to their rules
on every cycle of every run.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``workload``
     - ten back-to-back 20 us sweeps; prints ``FIGURE swap_cycles``; races
       ``IRQ_STATUS`` clears against accept events; the activity for power
   * - ``limits``
     - ``WINDOW_START`` 15 and 761, a configuration written during a sweep,
       a window skipped by the 64-sample rule, a residual limit changed
       between sweeps, short sweeps and back-to-back markers, a map due 9
       cycles before its swap time
   * - ``reject``, and ``reject`` with ``+gaps=1``
     - gate rejections by amplitude and by slips, residual rejections, an
       early marker, a saturating fringe and a clamped map; the second run
       pauses ``adc_valid`` at random
   * - ``overrun``
     - short sweeps: results during a build, a window without a free bank,
       two swap timers in use; nine clears of ``IRQ_STATUS`` bit 2 timed
       around overruns; ``IRQ_SET`` raced against an overrun and against an
       accepted sweep; then the ``short_sweep`` and ``small_sweep_last``
       cases (Release 1.6)
   * - ``smp_reset``
     - ``clk_smp`` reset mid-window, during conversion, during a build and
       between map completion and swap; an AHB access waiting on the domain
       ends with ERROR; an access in the first cycle after release; two
       windows at ``WINDOW_START`` 2 right after a reset, compared word by
       word; a reset held for 2,000 cycles in mid-traffic; a register read
       with the reset in each cycle of the access (Release 1.6)
   * - ``core_reset``
     - ``clk_core`` reset during a residual pass and during conversion;
       map-port outputs low in reset; a read in the first cycles after; a
       reset held for 2,000 cycles in mid-traffic; a map word read with the
       reset in each cycle of the access; the ``core_reset_end`` case, with
       resets around five sweep ends (Release 1.6)
   * - ``ahb_reset``
     - an AHB reset with an access in flight and a transfer in the first
       cycle after release; ``clk_smp`` registers unchanged; ``STATUS.idle``
       in the first cycle after an AHB reset; sweep numbers past 255; a
       result that arrives after its own swap time
   * - ``ahb``
     - reset values, IDLE, BUSY, parked and back-to-back transfers, exact
       wait states, every ERROR cause, basis load, basis reads right behind
       basis writes in each table (Basis reads behind writes), read-back of
       phase buffer, maps and basis while idle
   * - ``disable``
     - clearing ``CTRL.enable`` mid-window, ``STATUS.idle`` returning, a
       basis write then served
   * - ``test_mode``
     - reset pins acting directly, two capture pulses per capture in
       ``clk_core`` seen through the map port, register reads on capture
       pulses with the ``hclk`` pin held low, ``scan_out`` low unless
       ``scan_en``
   * - ``round_trip``
     - after an AHB reset that leaves the acknowledge toggle of the
       ``clk_smp`` event channel at 1, a result dropped by a core reset two
       cycles after a window refused by the 64-sample rule; then four gate
       rejections whose results reach ``clk_core`` within three cycles of
       the end of the previous sweep's residual pass, so that two bank
       releases and two ``clk_core`` events fall within one channel round
       trip
   * - ``saturate``
     - 65,557 sweeps of 16 samples at ``WINDOW_START`` 15, each window
       aborted by the next marker: ``COUNT_ABORT`` counts each abort up to
       0xFFFE, reaches 0xFFFF, holds it through 20 more aborts with the
       other counters at 0 and ``IRQ_STATUS`` at 2, and counts from 0 again
       after a write
   * - ``overrun`` with ``tb/kcal_irq_check.sv``
     - the ``overrun`` run with ``IRQ_STATUS`` checked at the register
       (Revision 1.1, Register check)

``saturate`` and the ``overrun`` run with the register check are listed as
extra benches in ``signoff/kcal.toml``, because the bench of
``design.json`` holds at most twelve runs and may not reach into the
design. Sign-off counts them for mutants and coverage, but not in its bench
check, at gate level or at a release. The ``overrun`` run with the register
check also runs at gate level on every layout's netlist as ``make
check-overrun``, part of ``make checks``; neither has been run in the
four-state simulator.

The table gives the simulation time of each run, the CPU time that
Verilator reports, for the bench before and after the checks described
under Revision 1.1 and Mutant draws. Both were built alike and run one after the other on
the same machine, which other jobs loaded (load 3 to 6 on 15 cores), so the
figures vary by about 20% from one run to the next.

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``smp_reset``
     - 1.03
     - 1.61
   * - ``core_reset``
     - 0.78
     - 1.09
   * - ``ahb_reset``
     - 0.61
     - 1.03
   * - the other nine of ``design.json``
     - 8.52
     - 8.70
   * - the twelve of ``design.json``
     - 10.93
     - 12.43
   * - ``overrun`` with the register check
     -
     - 1.08
   * - ``saturate``
     - 27.0
     - 26.1 and 31.7

``saturate`` takes 16 to 19 s on an idle machine and 21 to 33 s on a
loaded one, because a short sweep every 178 ns is the fastest legal source
of events and 65,535 of them are needed. On the loaded machine above all
runs together take 39 to 45 s, at or over the bench's budget of 40 s, of
which ``saturate`` is two thirds. The other per-cycle processes of the
testbench wait while the short sweeps play.

Sign-off function figures
-------------------------

From ``signoff run signoff/kcal.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit ``36912cf`` with this
bench, in which all five checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - result
   * - bench runs of ``design.json``
     - all pass
     - 12 of 12, 11.9 s of simulation on a loaded machine
   * - mutants caught, all drawn (seed 1)
     - 26 of 30
     - 30 of 30
   * - mutants caught, control logic (seed 1)
     - 14 of 20
     - 19 of 20
   * - line coverage
     - 90%
     - 99.6% (1,410 of 1,415), 99.6% by ``design.json`` alone
   * - branch coverage
     - 90%
     - 99.5% (576 of 579), 99.3% by ``design.json`` alone

The same command with the register check added as an extra bench gave the
same figures, and its ``overrun`` run met the same-cycle case twice in the
coverage check. At a release sign-off counts the bench of ``design.json``
alone.

In the draws of release 1.0, ``round_trip`` caught the three channel
mutants that survived without it. Each was first seen to fail on a copy of
the RTL with that change.

* ``u_release_chan.ack_toggle_seen`` stored inverted completes every second
  release at once. The next release then overwrites the bank number before
  ``clk_smp`` has captured it, one bank is never released, and every later
  window meets that bank and is skipped as an overrun. Whether the capture
  comes before or after the overwrite depends on the phase of the two
  clocks, so the case puts four pairs one to three cycles on either side of
  the pass end.
* ``u_core_event_chan.src_busy`` never set sends each event without
  waiting for the acknowledge, so an event one to three cycles behind
  another overwrites it before ``hclk`` has captured it. On the copy the
  counters read 8 gate and 1 residual rejections instead of 5 and 4.
* ``u_smp_event_chan.ack_toggle`` not cleared by ``ahb_hresetn`` leaves the
  source one acknowledge ahead after the AHB reset, so the abort overwrites
  the overrun in flight. The abort is counted twice and the overrun not at
  all.

Mutant draws
~~~~~~~~~~~~

Sign-off draws its mutants from the text of each expression, so a draw
stays the same while the RTL does. Revision 1.1 changed
``rtl/kcal_regs.sv`` and ``rtl/kcal_ahb.sv``, and both draws of the RTL of
record were taken again with ``signoff run signoff/kcal.toml --only
lock,design,bench,mutants -j 3``, once with the default draw (seed 1) and
once with ``--seed 2``, before and after the tests below. The draws before
and after hold the same mutants.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all, bar 26 of 30
     - control, bar 14 of 20
     - survivors
   * - seed 1
     - before
     - 30 of 30
     - 19 of 20
     - 101
   * - seed 1
     - after
     - 30 of 30
     - 19 of 20
     - 101
   * - seed 2
     - before
     - 27 of 30
     - 16 of 20
     - 11, 13, 22; 90, 96, 100, 105
   * - seed 2
     - after
     - 29 of 30
     - 18 of 20
     - 22; 90, 100
   * - seed 1
     - with the latency assertions
     - 30 of 30
     - 19 of 20
     - 101
   * - seed 2
     - with the latency assertions
     - 29 of 30
     - 18 of 20
     - 22; 90, 100

Sign-off proved two mutants of seed 1 and one of seed 2 equivalent and drew
others in their place. Every survivor is answered as follows.

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutant
     - answer
   * - 1, 101
     - ``u_smp.u_hilbert.in_valid`` stuck at 1 as the enable of
       ``line_sweep``
     - proof below, unchanged from release 1.0
   * - 2, 11
     - ``u_ahb_root_mux.select_test`` stuck at 0, so the ``hclk`` root never
       takes ``tck``
     - caught by ``test_mode``. The testbench drove the ``hclk`` pin from
       ``tck`` in the test modes, which hid the mux. It now holds the pin
       low there, and every register read in test mode fails on the mutant
   * - 2, 13
     - ``u_smp.u_hilbert.line`` never reset
     - caught by ``smp_reset``. Two windows at ``WINDOW_START`` 2, each with
       its marker on the first sample after a ``clk_smp`` reset and after
       different samples, must store the same phase words. On the mutant
       words 1, 3, 5 and 7 differ
   * - 2, 22
     - ``u_smp.u_dc.out_valid`` never reset
     - proof below
   * - 2, 90
     - ``u_result_chan.dst_pending`` inverted where it holds its value
     - caught by the latency assertions in a simulation of the RTL, but not
       by the mutant check, which removes assertions. See below
   * - 2, 96
     - ``u_ahb.u_regs.quiet_count`` never reset
     - caught by ``ahb_reset``. ``STATUS`` read in the first cycle after an
       AHB reset of the idle block must read 0, because ``idle`` reads 0
       for the first 4 cycles after reset. The mutant reads 1
   * - 2, 100
     - ``u_smp.u_fit.g_unit[0].u_mac.partial_valid`` stuck at 1 where the
       span slot takes its sum
     - proof below
   * - 2, 105
     - ``expire && !pending_hit`` stuck at 0 in ``u_core.u_ctl``, so a swap
       time that passes without a map is never remembered
     - caught by ``ahb_reset``. With ``SWEEP_LAST`` 50 a sweep's swap time
       passes about 100 ``clk_core`` cycles before its result arrives, and
       :doc:`plan` counts such a result as an overrun. The mutant builds the
       map instead and counts nothing

While hunting 105, ``ahb_reset`` also gained a check of sweep numbers past
255. After a ``clk_smp`` reset, 255 short sweeps take the number to 254,
sweep 255 is rejected by the gate so that its swap time passes with no
map, and the next sweep, number 0, must still be accepted and swap. It
does not catch 105, which stops remembering the passed swap time as well
as its number, but it covers the comparison of a remembered number after
the wrap.

Sign-off's own proof does not finish on 22, 100 and 101 in its time, so it
keeps them drawn. The proofs below are by hand.

Survivor 101. Without a gap in ``adc_valid`` the sweep tags shift with the
samples, as in the design. The other steps are these.

#. With gaps, the tag that leaves the delay line with sample ``s`` is the
   tag of the newest valid sample 15 cycles earlier, because the DC stage
   holds the tag of its last valid sample. At most 15 valid samples enter
   in 15 cycles, so that sample is ``s`` or one of the 15 valid samples
   after ``s``, and the two tags differ only when a marker lies among those
   15 samples.
#. The tag is read once, when a window starts at ``s``. It leaves the
   ``clk_smp`` domain only with a completed window, in ``LAST_QUALITY`` and
   in the result (and from there ``CORE_STATUS`` and the swap timer).
#. A marker among the 15 valid samples after a window's first sample
   reaches the unwrap stage while that window is open, because a window
   needs 1,024 samples, and aborts it. The sweep number of an aborted window
   is overwritten at the next window start and never sent.

So every window whose tag differs is aborted, and no output can differ,
with any ``WINDOW_START``.

Survivor 22. ``out_valid`` of the DC stage takes ``in_valid`` at every
``clk_smp`` edge, and only its reset is lost. ``in_valid`` comes from
``kcal_adc_in``, which the same reset clears.

#. In ``func`` the domain reset asserts at once and releases only after the
   two synchronizer stages and a hold of 8, so at least 10 edges pass in
   reset. The first of them loads 0, as the reset would, and until then
   every later stage is held in reset and ignores the flag.
#. In the test modes the pin acts directly, and a reset with no edge can
   leave a 1 for the first edge after the release. The DC stage's data,
   marker, index and tag are reset to 0, 0, 2047 and 0xFF, which are also
   the reset contents of every Hilbert delay line entry, so the extra shift
   leaves all delay lines as they are. It only sends one more valid flag
   down the filter and the CORDIC, with index 2047.
#. At the unwrap stage that flag meets ``CTRL.enable`` at 0, which the same
   reset cleared, and no open window, so it starts, takes and aborts
   nothing and makes no overrun. The 64-sample count is still at its reset
   value, which is full. The stage registers it loads are overwritten by
   the next valid sample before they are used, because the step of a
   window's first sample is never accumulated or judged for a slip. A
   basis read that it may start (only at ``WINDOW_START`` above 1,023) is
   read again before a fit sample uses it.

Survivor 100. With one multiply-accumulate unit the unit has seven slots,
and slot 6 holds the span row of the seed conversion, which leaves the fit
only through ``span_out``. The mutant lets slot 6 take the adder's sum in
every cycle in which the partial product stage names slot 6, valid or not.

#. Outside a valid issue the unit is given the conversion's operands, and
   its slot is ``row``. ``row`` is 0 from reset to the first conversion and
   6 from the last conversion step until the next conversion sets it to 0.
   The fit itself issues only to slots 0 to 5, so slots 0 to 5, which the
   result takes directly, are never touched.
#. The conversion issues in every cycle from row 0 to the end of row 6, so
   no extra sum lands in slot 6 while it is built, and its first product
   (column 0) starts from zero.
#. In the drain the last valid product lands in slot 6 two cycles after its
   issue. ``span_out`` is loaded in the next cycle, the first with the unit
   idle, and the first extra sum lands in slot 6 at that same edge, so
   ``span_out`` takes the correct span.

Slot 6 is next read after the next conversion has rebuilt it from zero, so
no output changes.

Survivor 90 is not equivalent, and the mutant check still does not catch
it. While the channel is idle the mutant's ``dst_pending`` toggles every
``clk_core`` cycle, so a result whose synchronized request arrives on an
odd cycle is taken one cycle late. :doc:`plan` (Crossings) gives the take
exactly one destination cycle after the synchronizer output changes, and
two concurrent assertions at the end of ``rtl/kcal_xchan.sv`` hold every
channel to it, ``request_latency`` at the destination and ``ack_latency``
at the source. Each fails when a toggle is still untaken after that cycle
or arrives while its end is busy. A toggle that waited through a peer
reset may be taken in the first cycle after the status releases. The
``test_mode`` run needs that allowance, because without it the request
check failed on ``u_smp_reg_chan`` at 3,107 ns, where ``clk_smp`` saw the
AHB reset end at a capture pulse after the toggle.

The assertions run in the bench check, in which all twelve runs pass, and
in the four-state reset check. Sign-off builds each mutant from the RTL as
its synthesis front end reads it, with assertions removed, and simulates
that netlist in place of the RTL. No RTL assertion therefore takes part in
the mutant check, and the bus protocol checks of ``rtl/kcal_ahb.sv`` do
not either. On a copy of the RTL with the mutant written into
``u_result_chan`` by hand, eleven of the twelve runs stop at a result,
``workload`` first at 79,372 ns with

.. code-block:: text

   %Error: kcal_xchan.sv:143: Assertion failed in kcal_tb.dut.u_result_chan.request_latency: 'assert' failed.

(line 140 in the file of record). Both results of ``test_mode`` arrive on
even cycles, and that run passes. On a copy in which
``u_core_event_chan.src_busy`` is never set, ``ack_latency`` fails in
``workload`` and ``round_trip``.

With the assertions taken out of both copies, the design and the mutant
give the same outputs at every time in eleven of the twelve runs. In
``smp_reset`` one register poll reads its new value one poll later, which
no check of the testbench holds to a cycle. The mutant stays a survivor of
the mutant check. The testbench now holds each crossing's take
to its cycle from outside the RTL as well (Revision 1.2, Crossing takes),
which the mutant check cannot see either.

The uncovered lines are the CORDIC amplitude saturation (not reachable with
16-bit inputs), a default state and a read-back branch that the slave never
forwards. Counter saturation in ``rtl/kcal_regs.sv`` is covered by
``saturate``, which fails with ``COUNT_ABORT`` at 0x0013 after the 20 extra
aborts when the saturation is taken out of a copy of that file. Two bank
releases within one round trip in ``rtl/kcal_core_ctl.sv`` are covered by
``round_trip``.

Checks of the project's own
---------------------------

``make checks`` runs these on a layout's netlist, and ``make checks-bad``
sees each of them fail once on a bad input made from the good one. The
scan shift and the clock controller checks run in the simulator on the
kit's own cell models. Without delays the netlist and its testbench are
built into one program from the functional models. With delays the
simulator runs the timing models in four states from an unknown start and
annotates the SDF that the router writes from the routed database and the
SPEF that sign-off extracts from the same layout at that corner
(``kcal_ss_100C_1v60.spef`` with ss cells, ``kcal_ff_n40C_1v95.spef`` with
ff cells, beside the DEF, read by ``scripts/write_sdf.tcl``). The
timed run therefore needs a routed layout and fails on a placed one. The
simulator's commands are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - check
     - runs in
     - what it holds
   * - ``check-scan``
     - simulator, functional models, no delays
     - a pattern longer than every chain shifts intact through each of the
       eight chains, traced from the netlist
   * - ``check-occ``
     - simulator, functional models, no delays
     - two full-width pulses per capture at each fast root and no runt,
       entering and leaving capture with the functional clock high and low,
       ``scan_en`` low for 100, 250 and 1,000 ns, 16 phases, every pulse
       within 5 ps of the half period
   * - ``check-occ-delays``
     - simulator, timing models with the layout's SDF at ss and at ff
     - the same captures, every SDF entry applied, every pulse within
       0.5 ns of the half period, the capture pulses of one root within
       5 ps of each other, and no timing check violation in the controllers
       except at the first flop of each ``scan_en`` synchronizer, which
       samples an asynchronous input
   * - ``check-reset``
     - simulator, four states, RTL
     - no output unknown after each reset
   * - ``check-crossings``
     - open timer, on the DEF
     - every crossing bounded by at most one destination period, and its
       delay within the bound

Under delays every pulse at a root widens by the same amount, because the
root mux rises faster than it falls (``sky130_fd_sc_hd__mux2_8`` from
``A0``, 0.28 ns rising and 0.57 ns falling at ss, 0.10 and 0.16 ns at ff).
The 0.5 ns tolerance takes that widening, and the 5 ps spread still catches
a pulse cut short by the clock gate or by the mux select.

The figures below are from the routed layout of ``c142a08`` with flow
settings under change, copied to ``build/pgate/layout``, and the runs are
in ``build/pgate/checks``. On the released layout (``runs/release-1``) the
same checks passed as part of ``make signoff``, with pulse widths of 5.771
and 6.468 ns at the two roots under the ss delays, and every check failed
its bad input.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``check-scan``
     - pass: 1,403 bits through chains of 379 to 1,339 flops
     - build 3 s, shift 0.2 s
   * - ``check-occ``
     - pass: 96 pulses in 48 captures per root, ``clk_smp`` 5.556 ns,
       ``clk_core`` 6.250 ns
     - build 7 s, run 1.7 s
   * - ``check-occ-delays``, ss
     - pass: 96 pulses per root, ``clk_smp`` 5.829 ns, ``clk_core``
       6.527 ns, all equal to 1 ps; 2 setup violations at
       ``u_occ_smp.u_scan_en_sync.stage1``, none elsewhere in the
       controllers
     - SDF 10 s, run 3.9 s
   * - ``check-occ-delays``, ff
     - pass: ``clk_smp`` 5.635 ns, ``clk_core`` 6.330 ns, all equal to
       1 ps; 1 removal violation at ``u_occ_smp.u_scan_en_sync.stage1``,
       where the testbench releases ``smp_rst_n`` near a clock edge
     - SDF 10 s, run 3.7 s
   * - ``check-reset``
     - pass: 21,475 samples
     - 0.3 s
   * - ``check-crossings``
     - pass: 41 crossings, 506 endpoints
     - 49 s

Every annotation applied 46,495 cells, 117,685 paths and 133,192 timing
checks. On the bad input, with the enable of the ``u_occ_core`` clock gate
tied high, the run without delays and both timed runs fail with 8 pulses in
a capture and about 1,700 pulses where 96 belong. The narrowest runt is
0.029 ns without delays, 1.323 ns at ss and 0.388 ns at ff.

Release 1.3 added two checks to ``make checks``. They run on every layout
that ``make signoff`` builds, with the SPEF beside the layout's DEF.


.. list-table::
   :header-rows: 1

   * - check
     - runs in
     - what it holds
   * - ``check-test-mode``
     - simulator, timing models with the layout's SDF at ss and at ff
     - 114 entries and exits of test mode under the tester's rule, with
       ``scan_en`` 0 and the four clocks stopped low for 20 ns before and
       after each change: 16 rounds with the change 0.31 to 19.06 ns beyond
       the limit after the last fall of ``hclk`` in 1.25 ns steps, and 49
       rounds each for ``clk_smp`` and ``clk_core`` with the change and the
       restart 0 to 2.4 ns beyond the limit in 0.05 ns steps. Every high
       phase at each of the three roots matches the functional or the
       ``tck`` half period within 0.5 ns and no low phase is shorter than
       the functional half period. Every SDF entry applied, no timing check
       violation at a clock gate, in the controllers (except at the first
       flop of each ``scan_en`` synchronizer) or anywhere in the block
       within 50 ns after a ``test_mode`` edge. From release 1.5 a register
       bank's clock gate is not judged while the bench holds the domains
       in reset (at start-up and in the 60 ns reset after each exit, which
       the bench reports): the gates that failed there take their domain's
       reset in their enable, which asserts at once, and clock registers
       held in reset then (review GR-6).
       The controllers' gates and the SRAM port gates are judged there as
       everywhere. On release 1.5's layout 354 setup checks at ss fall in
       those windows (the answer gate of ``u_smp_reg_chan`` and the
       active and pending gates of ``u_smp.u_ctl``) and none outside. The
       bench's own record of
       the gaps, edges, entries and exits complete, and ``ID`` read back
       after every exit. A violation table or log that cannot be read fails
       the check
   * - ``check-overrun``
     - simulator, functional models, no delays
     - the bench's ``overrun`` run on the netlist, with the check of
       ``tb/kcal_irq_check.sv`` bound to the registers of the netlist

Results on release 1.2:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``check-occ-delays``, ss
     - pass: ``clk_smp`` 5.843 ns, ``clk_core`` 6.539 ns, 2 setup
       violations at the ``scan_en`` synchronizer inputs
     - 5 s
   * - ``check-occ-delays``, ff
     - pass: 5.637 and 6.332 ns, 1 violation at a synchronizer input
     - 4 s
   * - ``check-test-mode``, ss
     - pass: 114 entries and exits, no runt at the three roots, no timing
       check violation after the first 10 ns of the run (7 while the block
       settles from its unknown start), every clock low 20.000 ns before
       and after a change at the least (``hclk`` 20.310 ns before)
     - 26 s
   * - ``check-test-mode``, ff
     - pass: the same, with no timing check violation at all
     - 27 s
   * - ``check-overrun``
     - pass: ``BENCH PASS``, 19 overrun cycles, 2 of them with a write of
       one to bit 2
     - build 5 s, run 147 s

Bad inputs added to ``make checks-bad``:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``clock-report-bad``, second run
     - ``shift`` with a skew limit of 0.45 ns
     - the three trees pass, ``tck`` fails at 0.496 ns
   * - ``check-test-mode``, ss and ff, ``--break-rule clocks``
     - the earlier rule: ``test_mode`` changes with ``scan_en`` 0 and
       ``tck`` low while the functional clocks run, 16 times over the phase
       of ``hclk`` and 49 times each from 2.0 ns before to 0.4 ns after a
       rising edge of ``clk_smp`` and of ``clk_core``
     - ss: 8 setup violations at the clock gates (4 at ``u_occ_smp``, 4 at
       ``u_occ_core``, all 1.75 to 1.80 ns after a fall, short by 2 to
       105 ps), 125 setup violations elsewhere in the block within 50 ns
       after a change, 79 runts at the ``hclk`` root (narrowest 1.243 ns).
       ff: 3 at the clock gates (two 0.61 to 0.63 ns after a fall, one
       0.69 ns after a rise, short by 2 to 47 ps), 139 in the block, 24 of
       them ``$width`` at the basis SRAMs' write clocks (short by up to
       560 ps of 0.896 ns), 73 runts at the ``hclk`` root (0.363 ns)
   * - ``check-test-mode``, ss, ``--break-rule gap``
     - the clocks stopped 20 ns before each change, as the rule asks, but
       restarted 1 ns after it
     - 16 setup violations at the clock gates, 98 in the block, 12 runts at
       the ``hclk`` root (narrowest 0.933 ns)
   * - ``check-test-mode``, ss and ff, ``--break-rule shift``
     - ``test_mode`` falls 1.5 ns after a rise of ``tck`` in ``shift``, 16
       times, the functional clocks stopped as the rule asks
     - a runt at each exit at all three roots: ss 3.606 ns at the fast
       roots and 3.380 ns at ``hclk``, ff 2.145, 2.146 and 2.076 ns
   * - ``check-overrun``
     - the ``w1c`` netlist above
     - fails on the assertion at 338,044.3 ns

``make checks`` took 97 s and ``make checks-bad`` 93 s with three threads.
On the same netlist the earlier builds, Verilator on cell models that Yosys
wrote from Liberty, took 60 s for the scan shift and 106 s for the
controllers, with the same results.

Release 1.4 changes three checks and adds one report.

.. list-table::
   :header-rows: 1

   * - check
     - change
   * - ``check-scan``
     - the spare flops are scan flops on their domain's chains, and the
       trace counts them on each chain (``--spare-prefix``, from
       ``SPARE_PREFIX`` in ``flow/settings.tcl``)
   * - ``check-spares``
     - each spare flop must have ``D`` and ``RESET_B`` on its tie, ``CLK``
       on its domain's tree, ``SCE`` reaching ``scan_en``, ``SCD`` driven
       from a scan flop or ``scan_in`` and ``Q`` loading only the next scan
       input or a scan output gate, through buffers. A spare on the used
       list of a metal fix must have its functional input off the tie and
       a load on its output, with its scan connection left as it is. The
       check also runs a correct used list on ``eco_used.def``, where it
       must pass
   * - ``clock-report-bad``, second run
     - ``tck`` over the three trees in ``shift`` judged against 0.1 ns,
       each tree against its usual limit, since the balanced ``tck`` now
       passes 0.45 ns. The report marks a row over the plan's 3.40 ns,
       0.50 ns or, for ``tck`` over all trees, 0.45 ns
   * - ``long-nets``
     - a report, not a check: the ten longest routed signal nets of the
       final layout with driver, receivers, wire and total load and the
       slowest transition at a receiver, at ss in ``func``

The bad inputs of ``check-spares`` are made from a layout by
``tests/cases/spares/make_cases.py``. Each fails on its own fault:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - result
   * - ``missing_group.def``
     - group ``spare_b_core_2`` left out
     - ``spare_b_core_2 missing``
   * - ``unstitched.def``
     - ``SCD`` of ``spare_east_core_1_sdfrtp_1`` on the tie, its ``Q``
       unloaded
     - ``spare_east_core_1_sdfrtp_1 is not stitched``
   * - ``eco_used.def`` with ``used_unlisted.txt``
     - a connected ``inv_2`` left off the used list
     - ``spare_a_ahb_1_inv_2 is used but not listed``
   * - ``eco_used.def`` with ``used_tied.txt``
     - a listed ``or2_2`` still tied
     - ``spare_a_ahb_1_or2_1 is listed as used but still tied``
   * - ``eco_used.def`` with ``used_flop_tied.txt``
     - a listed spare flop still tied
     - ``spare_a_ahb_1_sdfrtp_2 is listed as used but still tied``
   * - ``eco_off_chain.def`` with ``used.txt``
     - a used spare flop taken off its chain
     - ``spare_a_ahb_1_sdfrtp_1 is not stitched``
   * - ``delay_tied.def``
     - ``SCD`` of ``spare_b_core_1_sdfrtp_2`` on the tie through two hold
       delay cells (``dlygate4sd3_1``), its ``Q`` unloaded
     - ``spare_b_core_1_sdfrtp_2 is not stitched: SCD is on
       spare_b_core_1_tie LO``

The last case holds the check's walk through hold delay cells, which the
other cases never reach. Without that walk the check stops at the second
delay cell and reports it as the source, so the case fails on another
fault and ``make check-spares-bad`` fails. The spare cases need no layout,
and ``make check-spares-bad`` runs them alone (``make checks-bad`` runs
it too).

Tie nets
--------

``make check-tie-nets`` lists every net driven by a tie cell (a cell whose
signal pins are all outputs) in the routed DEF of the final layout, with
its loads and routed wire length, and fails on a net longer than
``TIE_NET_MAX`` (100 um) or one that has loads and no wire. Its report is
``build/checks/tie_nets.rpt``, longest first. ``make check-tie-nets-bad``
runs it on ``tests/cases/tie_nets/long_tie.def``, which has one tie net
of 9 um, one of 420 um and one left unrouted, and passes only when the
check fails on the 420 um net. Both run in ``make signoff``.

The gate-level ``overrun`` run first failed on the netlist where the
simulator's run of the RTL passed: the search for the interrupt's rising
edge in the ``IRQ_SET`` bit 0 case against an accepted sweep read trace
entries older than the trace's 1,024 edges, which return unknown, and the
gate-level build (``--x-assign unique``) turned that unknown into 1. The
search now starts at the oldest edge held. Other callers of ``irq_at`` ask
only for recent edges, but the function still returns an unknown for an
old one, so a new caller must keep to the trace's depth.

Gated banks in capture
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 places functional clock gates (``kcal_cg``, a
``sky130_fd_sc_hd__sdlclkp`` cell) ahead of idle register banks and SRAM
ports. Each gate has ``scan_en`` on its test enable ``SCE``, so every flop
is clocked in ``shift``. In ``capture`` the gates follow their functional
enables on ``GATE``, and the two at-speed pulses reach a bank only while
its enable is asserted.

``check-occ`` and ``check-occ-delays`` therefore also count the pulses at
one clock pin behind a functional gate on each fast root. The script takes
every ``sdlclkp`` cell whose ``CLK`` traces back through buffers and
inverters to a controller's root mux, which leaves out the controllers'
own gates. A gate and the copies that the layout makes of it
(``<gate>_partN``) count as one gate, and the gate with the most flop and
SRAM clock pins behind it is checked. Its ``GCLK`` is followed through
buffers, inverters and delay cells, and the non-inverted clock pin at the
end of the longest chain is watched. The output tells you which gate, copy
and pin were taken and which cells lie between them. A netlist with no
functional gate on a fast root, such as one of release 1.4, fails the
check.

The enable is not loaded through scan, because that would need values for
its whole logic cone. The testbench forces the net on the ``GATE`` pin of
the chosen copy for a whole run instead, and the script says so and names
the net. Note that the force also reaches any other load of that net. Two
runs are made, and the roots are held to their usual rules in both.

.. list-table::
   :header-rows: 1

   * - run
     - the watched clock pin must see
   * - enable forced to 1
     - the root's two pulses in every capture, each within the roots'
       tolerance of the half period (5 ps without delays, 0.5 ns with
       them), within 5 ps of each other, and no runt
   * - enable forced to 0
     - no pulse in any capture
   * - both
     - every shift pulse that the root gives, which shows that the probe
       sits on a live clock pin

In ``make checks-bad``, ``scripts/bad_inputs.py bank`` moves ``SCE`` of the
chosen ``clk_core`` gate copy from ``scan_en`` to ``test_mode``, which stays
at 1 in ``capture``. The run with the enable at 0 must fail on that copy,
without delays and with the ss and ff delays.

The figures below are from a routed layout of the clock tree with the gates
in place (40 gate cells, 13 of them the result channel's gate and its
copies), copied to ``build/gates/final``. The checked gates are
``u_result_chan.u_request_cg.u_cell`` on ``clk_smp`` (329 clock pins, pin
``CLK`` of ``u_result_chan.request_data[0]`` behind copy ``_part11`` and
one ``clkbuf_8``) and ``u_core_event_chan.u_request_cg.u_cell`` on
``clk_core`` (5 clock pins, ``u_core_event_chan.request_data[0]`` straight
from ``GCLK``).

.. list-table::
   :header-rows: 1

   * - run
     - roots, ``clk_smp`` and ``clk_core``
     - flops, enable at 1
     - flops, enable at 0
   * - no delays
     - 5.556 and 6.250 ns
     - 96 pulses in 48 captures, 5.556 and 6.250 ns
     - no pulse, 145 shift pulses each
   * - ss delays
     - 5.843 and 6.537 ns
     - 96 pulses, 5.619 and 6.517 ns
     - no pulse, 145 shift pulses each
   * - ff delays
     - 5.636 and 6.331 ns
     - 96 pulses, 5.585 and 6.350 ns
     - no pulse, 145 shift pulses each
   * - bad input, no delays, ss and ff
     - as above
     - as above
     - ``clk_core``: 96 pulses in 48 captures, a fail

Every pulse width within one run was equal to 1 ps. The timed runs matched
all 48,572 cells of the SDF, applied every path and timing check, left no
interconnect unresolved, and saw one violation at a ``scan_en``
synchronizer input and none elsewhere in the controllers. On the same
layout ``make checks-bad`` saw each of its 21 bad inputs fail, the three
above included, in 163 s with four threads.

Revision 1.1
------------

The checks of revision 1.1 sit in the twelve runs of the bench of record,
and one more run checks ``IRQ_STATUS`` at the register.

.. list-table::
   :header-rows: 1

   * - check
     - runs
   * - ``ID`` reads 0x4B43_0101 wherever it is read
     - ``ahb``, ``ahb_reset``, ``test_mode``
   * - bit 2 is set exactly when ``COUNT_OVERRUN`` has counted an overrun
       since the last clear, checked 40 ``hclk`` cycles after each decided
       sweep and at the end of every run, and an overrun also sets bit 1
     - all twelve; overruns in ``overrun``, ``limits``, ``round_trip``,
       ``smp_reset``, ``core_reset`` and ``ahb_reset``
   * - bit 2 is never set by a gate or residual rejection or an abort
     - ``reject``, ``disable``, ``limits``, the reset runs, ``saturate``
   * - writing 0 or 0x3 leaves bit 2, writing 0x4 clears it and keeps bit 1
     - ``overrun``, and after each decided sweep
   * - nine clears of bit 2 timed around an overrun: the overrun is never
       lost
     - ``overrun``
   * - in the cycle after every overrun, bits 1 and 2 are set and
       ``COUNT_OVERRUN`` has counted it; a write of one to bit 2 in the
       cycle of an overrun leaves both bits set, and the run fails if that
       cycle never came
     - ``overrun`` with ``tb/kcal_irq_check.sv``
   * - ``IRQ_ENABLE`` bit 2 reads back and masks bit 2 from ``ahb_irq``, which
       rises within two ``hclk`` cycles once it is enabled
     - ``overrun``, ``ahb``, ``ahb_reset``
   * - bit 2 stays set through eight short ``smp_rst_n`` or ``core_rst_n``
       pulses and is cleared by ``ahb_hresetn``
     - ``smp_reset``, ``core_reset``, ``ahb_reset``
   * - bit 2 and ``ahb_irq`` stay set through a ``clk_smp`` or ``clk_core``
       reset held for 2,000 cycles in mid-traffic, which makes no overrun
     - ``smp_reset``, ``core_reset``

Register check
~~~~~~~~~~~~~~

``tb/kcal_irq_check.sv`` is bound into ``kcal_regs`` and reads its inputs
and ``irq_status`` and ``count[4]``. It decodes a write of one to bit 2 and
each overrun event from the register's inputs, not from the register's own
set and clear terms, and checks the cycle after every overrun: bits 1 and 2
set, and ``COUNT_OVERRUN`` up by the overruns of that cycle unless it was
written. It counts and prints each cycle in which a write of one to bit 2
meets an overrun, and the ``overrun`` run fails when there is none.

The bench of ``design.json`` may not reach into the design, so the check
runs as an extra bench of ``signoff/kcal.toml``, the ``overrun`` run with
this file added. Sign-off runs it in its coverage check, which builds the
RTL with its hierarchy, and a failure there fails that check. Its mutant
check simulates a flattened copy of the RTL, in which the bind finds no
``kcal_regs``, so there the run is a plain ``overrun`` run.

``make check-overrun`` runs the same ``overrun`` run on a layout's
netlist, so it runs in every ``make signoff``. In the flat netlist the
register is the flop ``u_ahb.u_regs.irq_status[2]$_DFF_PN0_``, and
``tb/kcal_irq_gate_bind.sv`` binds the check into ``kcal`` with the
registers that feed ``kcal_regs`` there (``u_ahb.reg_write``,
``u_ahb.reg_write_index``, ``u_ahb.wdata_q``, the event channels'
``dst_valid`` and ``dst_data``, ``u_ahb.u_regs.irq_status`` and
``count[79:64]``). ``scripts/overrun_gate.py`` takes the check module
from ``tb/kcal_irq_check.sv`` without its bind into ``kcal_regs``, so
the RTL file stays the one that sign-off's coverage build reads, and it
fails if any bound net is not the output of a flop. The gate-level check
samples on the falling edge of ``hclk``. Without delays every leaf of the
tree rises at the same time as the port, so the registers could change
while the check reads them. Each cycle is therefore reported half a
period before the edge that the RTL run reports: the two same-cycle
writes show at 338,024.3 and 399,144.3 ns against 338,034.3 and
399,154.3 ns, with the same count of 19 overrun cycles.

``make checks-bad`` runs it on a netlist in which a decode of the write
gates the flop's next state, so that a write of one clears bit 2 even
when an overrun sets it in the same cycle. The check then fails at the
first such cycle::

   [338044300] %Error: kcal_irq_check.sv:70: Assertion failed in kcal_tb.dut.u_irq_check:
     IRQ_STATUS 0x2 in the cycle after an overrun that met a write of one to bit 2

The ``overrun`` run makes the same-cycle case with nine clears of bit 2,
placed from the latency of the first overrun to ``ahb_irq``: six at
successive ``hclk`` cycles and three more at the middle ones. The
``hclk`` phase of each overrun moves from one to the next, so the case is
met at two of them, 29 cycles after the marker::

   [338034.3 ns] IRQ_STATUS bit 2 written with one in the cycle of an overrun (1 so far)
   [399154.3 ns] IRQ_STATUS bit 2 written with one in the cycle of an overrun (2 so far)
   IRQ_STATUS bit 2: 19 overrun cycles, 2 of them with a write of one to the bit

Long peer resets
~~~~~~~~~~~~~~~~

At the end of ``smp_reset`` and ``core_reset``, with ``IRQ_STATUS`` bit 2
left set by an overrun and only ``IRQ_ENABLE`` bit 2 set, the bench plays
the case's first four sweeps again and holds ``smp_rst_n`` or
``core_rst_n`` low for 2,000 cycles of the domain's clock (22 us and
25 us), longer than a sweep. A read of the domain's register waits when the
reset asserts. The ``clk_core`` reset asserts 600 samples after the first
window ends, inside its residual pass. The ``clk_smp`` reset asserts 123
samples into the second window, while the first map is built, and the
stream runs on through it, markers included. After the release a read is
issued in the first ``hclk`` cycle, and for ``clk_smp`` the configuration
and ``CTRL.enable`` are written again before the stream goes on.

The bench checks that ``ahb_irq`` is 1 at every ``hclk`` edge from before
the reset until the last swap, and every 50 ``hclk`` cycles during the
reset that ``IRQ_STATUS`` bit 2 is set, ``STATUS`` shows the domain in
reset, ``COUNT_OVERRUN`` has not moved and an access to the domain ends
with ERROR. At the end it checks each counter against the outcome that
:doc:`plan` gives each sweep for where the reset fell, and fails if a
sweep lies within 100 samples of a boundary:

.. list-table::
   :header-rows: 1

   * - sweep
     - ``clk_core`` held
     - ``clk_smp`` held
   * - 0
     - map lost in the build, not counted
     - map dropped in the build, counted as aborted
   * - 1
     - window ends in the reset, result dropped and counted as aborted
     - window cut by the reset, not counted
   * - 2
     - accepted
     - marker in the reset, no sweep
   * - 3
     - accepted
     - accepted

Each accepted sweep must swap 1,130 to 1,200 ``clk_core`` cycles after its
last sample, as in the rest of the bench, and ``IRQ_STATUS`` must read 0x7
afterwards.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run once on a copy of one RTL file with a fault, built
in the build folder with the bench of record and the register check. The
never-hit check was run on a copy of the bench whose clears all come after
the overrun.

.. list-table::
   :header-rows: 1

   * - bad input
     - runs
     - first failure
   * - ``kcal_regs.sv``: a write of one clears a bit set in the same cycle
     - ``overrun``
     - ``IRQ_STATUS 0x2 in the cycle after an overrun that met a write of
       one to bit 2`` at 338,054 ns
   * - ``kcal_regs.sv``: bit 2 set one cycle after the count
     - ``overrun``
     - ``IRQ_STATUS 0x2 in the cycle after an overrun`` at 67,954 ns
   * - the bench's nine clears moved 9 cycles later
     - ``overrun``
     - ``no write of one to IRQ_STATUS bit 2 met an overrun in the same
       hclk cycle``, after ``BENCH PASS``
   * - ``kcal_regs.sv``: ``ahb_irq`` held low while a peer domain is in
       reset
     - ``smp_reset``, ``core_reset``
     - ``ahb_irq 0 at replayed line 3721`` (``clk_smp``) and ``3420``
       (``clk_core``), 1,114 and 1,253 low edges
   * - ``kcal_regs.sv``: bit 2 cleared once a peer has been in reset for
       64 ``hclk`` cycles
     - ``smp_reset``, ``core_reset``
     - ``ahb_irq 0``, then ``IRQ_STATUS 0x00000002 in the reset, bit 2
       lost`` at every poll
   * - ``kcal_smp_ctl.sv``: no window starts while ``clk_core`` is in reset
     - ``core_reset``
     - ``COUNT_OVERRUN 2 in the reset, 1 before it``; ``smp_reset`` passes
   * - ``kcal_smp_ctl.sv``: a result dropped by a ``clk_core`` reset is not
       counted
     - ``core_reset``
     - the case's own abort count first, then ``counter after the long
       clk_core reset: 0x001c reads 0x00000000, expected 0x00000001``

The bit-2 lag passes all twelve runs of ``design.json``; only the register
check finds it. The same-cycle fault also fails the ``overrun`` run without
the register check, at the two clears that meet the overrun. Only the long
reset finds a window refused while ``clk_core`` is in reset, because the
short pulses of the case never meet a window start.

Weaknesses
~~~~~~~~~~

* The register check runs only on RTL, in one run. At gate level and at a
  release the same-cycle case is checked only by the order of the reads
  around the nine clears.
* The same-cycle case is met at two of the nine clears. A change that
  moves the overrun's ``hclk`` phase so that no clear lands on it makes the
  run fail, not pass unchecked.
* Each long reset falls at one place in the stream and lasts 2,000 cycles.

Not tested
----------

* A counter write racing an event, and saturation of the four counters
  other than ``COUNT_ABORT``. They share its code, but only aborts come
  fast enough to reach 0xFFFF within the bench's time.
* Pulses at the clock tree leaves: the timed controller runs watch the two
  root nets only.
* The scan shift with delays: it runs without them, so a shift hold race
  would show only in sign-off's hold check.
* SRAM delays at ff and ss: their views are typical only, so both SDF files
  give the macros the same delays.
* The four-state reset check runs on RTL only.
* The checks described under Revision 1.1 and Mutant draws (long peer
  resets, the front end after a reset, ``STATUS.idle`` after an AHB reset, sweep
  numbers past 255, a late result, the ``hclk`` pin held low in test mode)
  have run on RTL in Verilator only, not at gate level and not in the
  four-state simulator.
* Survivor 90 of the seed 2 draw, a result taken one ``clk_core`` cycle
  late. The latency assertions and the crossing check of the testbench
  catch it in a simulation of the RTL, but the mutant check runs a
  flattened copy without assertions (Revision 1.2, Crossing takes).
* The latency assertions have not run at gate level, where the netlist
  holds none of them, and they ran in the four-state simulator only in
  the reset check.

Revision 1.2
------------

Revision 1.2 is the RTL of record in ``rtl/``, and its checks are part of
the bench of record in ``tb/``, which ``signoff/kcal.toml`` runs. Every
check sits in the twelve runs of ``design.json``, whose names are
unchanged, so all of them bind at a release. The crossing check described
under Crossing takes is the one exception. It is bound into the RTL and runs
in the ``overrun`` run of the register check.

.. list-table::
   :header-rows: 1

   * - check
     - runs
   * - ``ID`` reads 0x4B43_0102 wherever it is read, and at the end of
       every run
     - all twelve
   * - ``IRQ_SET`` reads 0 with one wait state. A write takes no wait state,
       sets only the bits written 1, leaves the others, ignores bits 31 to
       3, moves no counter, ``IRQ_ENABLE`` or ``CTRL``, and a read of
       ``IRQ_STATUS`` right behind it sees the bit
     - ``ahb``
   * - ``IRQ_SET`` of all three bits under ``irq_mask``, the mask cleared,
       and no counter moved
     - all twelve, at the end of each run
   * - ``IRQ_SET`` and a clear of the same bit in consecutive cycles, in
       both orders, for each bit
     - ``ahb``
   * - 0x0028 and 0x003C, a misaligned address and byte or halfword
       transfers to ``IRQ_SET`` end with ERROR and change nothing, and an
       ``IRQ_SET`` or ``CTRL`` write to another slave changes nothing
     - ``ahb``
   * - ``CTRL`` reads ``enable`` and ``irq_mask`` in all four
       combinations
     - ``ahb``, and after every peer reset of revision 1.2
   * - ``irq_mask`` written 1 and 0 while ``IRQ_STATUS & IRQ_ENABLE`` is
       not 0, alone and together with ``enable``. ``ahb_irq`` falls or
       rises exactly one cycle after the edge at which ``ahb_hreadyout``
       rises, and ``IRQ_STATUS`` keeps its bits
     - ``ahb``, all twelve at the end of each run
   * - ``IRQ_SET`` and ``IRQ_ENABLE`` written while masked, a bit set and
       cleared while masked, the mask set and cleared with nothing pending
     - ``ahb``
   * - ``IRQ_SET`` of a disabled bit gives no ``ahb_irq`` until the bit is
       enabled, then exactly one cycle after, and none if the bit was
       cleared first
     - ``ahb``
   * - a byte or halfword ``CTRL`` write leaves ``irq_mask``
     - ``ahb``
   * - an overrun while masked is recorded, and ``ahb_irq`` rises one cycle
       after the mask is cleared
     - ``overrun``
   * - ``IRQ_SET`` bit 2 and bit 1 written in the cycle of an overrun leave
       both bits set, and the overrun is counted once
     - ``overrun``
   * - ``IRQ_SET`` bit 0 written in the cycle in which an accepted sweep
       sets ``IRQ_STATUS`` bit 0 leaves the bit set, and the sweep is counted
       once
     - ``overrun``
   * - a sweep whose swap comes 1,135 ``clk_core`` cycles after its
       window's last sample, 9 cycles past the plan's budget for a complete
       map, is accepted
     - ``limits``
   * - each crossing takes a toggle one edge after its synchronizer output
       changes, and shows the take for one cycle
     - ``overrun`` with the register check
   * - ``IRQ_SET`` is served in a ``clk_smp`` or ``clk_core`` reset in
       mid-window and from the first cycle after its release, with
       ``irq_mask`` set and clear. ``irq_mask`` is kept through the reset.
       A ``CTRL`` write refused with ERROR in a ``clk_smp`` reset leaves
       ``irq_mask``, and ``CTRL`` is served in a ``clk_core`` reset
     - ``smp_reset``, ``core_reset``
   * - ``irq_mask`` set before an AHB reset in mid-traffic reads 0 after
       it, and ``ahb_irq`` then rises for the next accepted sweep
     - ``ahb_reset``, ``round_trip``
   * - ``IRQ_SET`` in the data phase of the cycle in which ``ahb_hresetn``
       asserts, and on the pins while it is low, is lost. An ``IRQ_SET``
       write in the first cycle after the release is served and seen by a
       read right behind it
     - ``ahb_reset``

Interrupt timing
~~~~~~~~~~~~~~~~

The bench records ``ahb_irq`` and ``ahb_hreadyout`` half a cycle after every
``hclk`` edge and checks the interrupt against the edge at which each
transfer's address phase was sampled. The rules come from
:doc:`interface`, Registers.

.. list-table::
   :header-rows: 1

   * - write
     - register changes at
     - ``ahb_irq`` follows at
   * - ``IRQ_SET``, ``IRQ_STATUS`` or ``IRQ_ENABLE``, address phase at edge
       A
     - A + 2, the end of the cycle after the data phase
     - A + 3
   * - ``CTRL``, with ``ahb_hreadyout`` rising at edge X
     - X (``irq_mask``)
     - X + 1

A check fails if ``ahb_irq`` has not taken the old value after the edge
before and the new value after the edge given. A hold check follows
``ahb_irq`` over 8 to 12 edges.

IRQ_SET against an overrun
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of ``overrun``, four sweeps with ``SWEEP_LAST`` 50 and
``WINDOW_START`` 388 each give a late result, an overrun that sets
``IRQ_STATUS`` bits 1 and 2 at one edge with no other event near it. The
first sweep times that edge from its marker with only bit 2 enabled. The
second plays with ``irq_mask`` set. The third and fourth write ``IRQ_SET``
in 20 consecutive cycles from 8 edges before the expected event, bit 2
with only bit 1 enabled and then bit 1 with only bit 2 enabled. The
enabled bit shows the edge of the overrun, and the run fails unless it
falls on one of the 20 writes and within 3 edges of the first sweep's
time. In every sweep ``COUNT_OVERRUN`` must count one and ``IRQ_STATUS``
must read 0x6.

You must end an open sweep before the first late sweep. ``make_overruns``
leaves one open, which ends at the next marker. Its last sample then comes
50 samples before that of the late sweep, closer than the 1,035
``clk_core`` cycles for which :doc:`plan` keeps outcomes fixed, and the
late sweep became a residual rejection. A short sweep with ``CTRL.enable``
at 0 and a wait of 1,300 ``clk_core`` cycles now closes it.

::

   [482694.3 ns] ahb_irq rose 838 hclk edges after the marker of a late result
   [517934.3 ns] overrun recorded while irq_mask was 1
   [552954.3 ns] IRQ_SET bit 2 and an overrun landed at one edge, write 7 of 20
   [587994.3 ns] IRQ_SET bit 1 and an overrun landed at one edge, write 7 of 20

Resets
~~~~~~

At the end of ``smp_reset`` and ``core_reset`` the bench plays the case's
sweeps from the first marker with the first configuration, ``CTRL.enable``
set and only ``IRQ_ENABLE`` bit 2 set. From sample 600, inside the first
window, it resets the domain twice, first with ``irq_mask`` set and then
clear. Each pass goes as follows.

#. ``CTRL`` is written with ``enable`` and the mask, and ``IRQ_SET`` bit 2
   is written. ``ahb_irq`` rises at A + 3, or stays 0 under the mask.
#. The reset asserts at an edge of the domain's clock, with a read of a
   register of the domain waiting, which must end with ERROR.
#. In the reset, ``STATUS`` shows the domain in reset. For ``clk_smp`` a
   ``CTRL`` write with the mask inverted ends with ERROR after one wait
   state, ``ahb_irq`` holds its value, and a ``CTRL`` read ends with ERROR.
   For ``clk_core`` the mask is written inverted and back, and ``ahb_irq``
   follows at X + 1 each time. Bit 2 is then cleared and set with
   ``IRQ_SET``, with no wait state and a read right behind it.
#. After 40 cycles of the domain's clock the reset is released just after
   an ``hclk`` edge. From the first ``hclk`` cycle after the release,
   ``IRQ_SET`` and clears of bit 2 alternate for 16 cycles, which outlast
   the domain's reset hold. ``ahb_irq`` must read 1, 0, 1, 0 from A + 3, or
   0 throughout under the mask.
#. The domain's register then reads its reset value (``WINDOW_START`` 388,
   or ``CORE_STATUS`` bits 2 and 1 at 0) after at most 8 ERROR responses,
   and ``CTRL`` reads the mask as it was before the reset.

The AHB reset that the ``ahb_reset`` and ``round_trip`` cases place in
mid-traffic now comes with ``irq_mask`` set a few cycles before it. Its
first transfer after the release is unchanged, and ``CTRL`` must then read
``enable`` alone.

IRQ_SET against an accepted sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted sweep sets ``IRQ_STATUS`` bit 0 alone, so no other bit can show
the edge of its event while ``IRQ_SET`` writes bit 0. At the end of
``overrun`` the case's first sweep (1,110 samples, accepted) is played three
more times with its first configuration and only ``IRQ_ENABLE`` bit 0 set.
The first time, the bench counts the ``hclk`` edges from the marker to the
rise of ``ahb_irq``. The second and third times it writes ``IRQ_SET`` bit 0
in 20 consecutive cycles around that edge, starting 4 edges apart, and
reads ``COUNT_ACCEPT`` in the cycle right behind the last write.

The writes land at 20 consecutive edges. ``ahb_irq`` must still be 0 one
edge after the first write lands and 1 an edge later, so the event came no
earlier than the first write. The read samples the counter after the last
write's edge and must already show the sweep, so the event came no later.
The event therefore lands on one of the writes. The read must show
``COUNT_ACCEPT`` one higher, every other counter must be unchanged, and
``IRQ_STATUS`` must read 0x1.

::

   [629594.3 ns] ahb_irq rose 1349 hclk edges after the marker of an accepted sweep
   [670614.3 ns] IRQ_SET bit 0 and an accepted sweep landed at one edge, expected at write 9 of 20
   [711654.3 ns] IRQ_SET bit 0 and an accepted sweep landed at one edge, expected at write 5 of 20

Walker against the deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of ``limits`` the case's first sweep is played again with its
first configuration (``WINDOW_START`` 15) and ``SWEEP_LAST`` 33 samples
before the window's last sample, so that the swap time comes about 1,135
``clk_core`` cycles after that sample. :doc:`plan`, Map deadline, budgets
1,126 cycles from the window's last sample to a complete map with one fit
unit, which includes 1,024 cycles for 1,024 entries. The bench adds one
cycle for each step of the expected map in which the walker only advances
(a bracket that moves by three samples or more), which is none in this
sweep. A map complete within the budget must swap, so the sweep must be
accepted and counted once, with ``IRQ_STATUS`` at 0x1. The run fails
without testing anything if the swap comes before the budget.

On the RTL of record the map is complete about 1,114 cycles after the
window's last sample, 21 cycles before the swap decision (seen with a probe
bound into ``kcal_core_ctl`` in a build under ``build/``), and the swap
comes 1,135 cycles after that sample (1,164 after the sweep's last
sample). The third rule of the walker gives 55 of the sweep's
1,024 entries, and a walker that spends an extra cycle on each of them,
such as mutant 30 of the second draw, misses the swap.

::

   [251534.3 ns] walker deadline: WINDOW_START 15, SWEEP_LAST 1005, map due 1126 clk_core cycles after the window (0 advances)
   [298714.3 ns] walker deadline: map_swap 1164 cycles after the sweep's last sample, 1135 after the window's

Crossing takes
~~~~~~~~~~~~~~

:doc:`plan`, Crossings, gives each channel's take exactly one edge after its
synchronizer output changes, or the first edge after a peer-in-reset status
releases, and the take shows as ``dst_valid`` or ``src_done`` for the next
cycle. The RTL asserts this, but the mutant check removes assertions.
``kcal_xchan_check`` in ``tb/kcal_irq_check.sv`` holds both takes of every
channel to that rule from the testbench. It is bound into ``kcal_xchan``
and reads the synchronizer outputs, the taken toggles, the peer-in-reset
status, ``dst_valid`` and ``src_done``. It reports a toggle still untaken
one edge after its synchronizer output changed, and a ``dst_valid`` or
``src_done`` that does not follow a due take. At the end of the run it
prints the takes that it checked for each channel.

No port shows the take of the sweep result to the cycle. The map is the
same, the swap is timed by the sweep-end channel, and a take one cycle late
moves only the end of the build, which no register reads to the cycle. The
check therefore has to read the channel. The bench of ``design.json`` may
not reach into the design, so the check rides with the register check in
the ``overrun`` run that ``signoff/kcal.toml`` lists as an extra bench.
Sign-off runs that bench in its coverage check, on the RTL with its
hierarchy. With the register check added to the twelve runs of
``design.json``, run by hand in Verilator on ``37ccdb1``, every run passes
with no error from the check. In ``overrun``:

::

   kcal_tb.dut.u_result_chan.u_xchan_check: 31 requests and 31 acknowledges taken on time
   kcal_tb.dut.u_sweep_end_chan.u_xchan_check: 47 requests and 47 acknowledges taken on time

The mutant check cannot see this check either. It builds each mutant from
a flattened copy of the RTL, one module ``kcal`` in ``mutants/mutated.v``,
so the bind finds no instance of ``kcal_xchan`` and the run is a plain
``overrun`` run. The line of its script that shows it is in
``mutants/read_slang.ys``, right after the RTL is read with
``--ignore-assertions``::

   flatten

The mutant's log of the ``overrun`` run carries no line of
``kcal_xchan_check``, where the RTL run prints one for each channel.

Results
~~~~~~~

Every command below ran on commit ``37ccdb1``, the bench of record with
the three checks above, with four threads on a machine that other jobs
loaded. Simulation time is the CPU time that Verilator reports for the
twelve runs of ``design.json``.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/kcal.toml --only lock,design,bench -j 4
       --out build/signoff/bench_rec``
     - 12 of 12 runs pass, 6.7 s of simulation (7.5 s on ``f9236ca``,
       before the three checks, in ``build/signoff/base``)
   * - ``signoff run signoff/kcal.toml --only
       lock,design,bench,mutants,coverage -j 4 --out build/signoff/mut1``
     - 12 of 12 runs pass. Mutants 30 of 30 (bar 26) and 19 of 20 in
       control logic (bar 14), one of each proved equivalent and drawn
       again, survivor 102. Lines 99.6% (1,417 of 1,422), branches 99.5%
       (581 of 584), and 99.6% and 99.3% by ``design.json`` alone
   * - the same with ``--seed 2 --out build/signoff/mut2``
     - 12 of 12 runs pass. Mutants 29 of 30 and 18 of 20, one of the first
       proved equivalent, survivors 22, 90 and 100. The same coverage

On ``f9236ca`` the second draw gave 28 of 30 and 18 of 20 with survivors
22, 30, 90 and 100 (``build/signoff/base_s2``). Mutant 30 is now caught by
``limits``. The draws hold the same mutants as before, because the RTL did
not change. Every survivor is answered as follows.

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutant
     - answer
   * - 1, 102
     - ``u_smp.u_hilbert.in_valid`` stuck at 1 as the enable of
       ``line_sweep``
     - the proof of survivor 101 under Mutant draws, unchanged
   * - 2, 22
     - ``u_smp.u_dc.out_valid`` never reset
     - the proof under Mutant draws, unchanged
   * - 2, 90
     - ``u_result_chan.dst_pending`` inverted where it holds its value
     - caught by the crossing check in a simulation of the RTL (Crossing
       takes), and by the latency assertions. The mutant check sees
       neither, because it runs a flattened copy of the RTL without
       assertions, and no port shows the result's take to the cycle
   * - 2, 100
     - ``u_smp.u_fit.g_unit[0].u_mac.partial_valid`` stuck at 1
     - the proof under Mutant draws, unchanged

The coverage check also ran the ``overrun`` run with the register and
crossing checks bound into the RTL. It passed, and its log holds a line of
``kcal_xchan_check`` for each of the seven channels. The mutant's log of
the same run (``mutants/runs/90.log`` of the second draw) holds none, and
no line of the register check either.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each of the three checks above was run once on a copy of the RTL of
record under ``build/faults/`` with one fault, built with the bench of
record and ``tb/kcal_irq_check.sv`` and run in the simulator on the twelve
runs of ``design.json``.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first failure
   * - ``kcal_regs.sv``: an ``IRQ_SET`` write of bit 0 drops the accepted
       sweep of its cycle from ``COUNT_ACCEPT`` and from its event bit
     - ``overrun``
     - ``COUNT_ACCEPT 1 right behind the IRQ_SET writes, expected 2: the
       accepted sweep was lost or came after the writes``, in both racing
       sweeps
   * - ``kcal_walker.sv``: mutant 30 of the second draw written in
     - ``limits``
     - ``0 map swaps for a sweep whose map is due 1126 clk_core cycles
       after its window``, the sweep counted as an overrun
   * - ``kcal_xchan.sv``: survivor 90 written into the result channel alone,
       and the two latency assertions removed
     - eleven runs, all but ``test_mode``
     - ``Assertion failed in kcal_tb.dut.u_result_chan.u_xchan_check: dst_valid 0
       one cycle after a request was due``, in ``workload`` at 79,384 ns

The first fault leaves bits 1 and 2 alone, and only the new race finds it.
The earlier fault that drops every event of an ``IRQ_SET`` write's cycle
fails ``overrun`` at the race against an overrun, as listed below. Every
other run passes on the first two copies. On the third, the bench of
``design.json`` without the crossing check passes all twelve runs, as the
mutant check found.

The checks below were run while revision 1.2 was a patch, on a copy of the
RTL of revision 1.1 extended to revision 1.2 from :doc:`interface` alone,
with one fault at a time. The copy without a fault passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
   * - ``irq_mask`` cleared by a ``clk_smp`` reset
     - ``smp_reset``
   * - ``irq_mask`` cleared by a ``clk_core`` reset
     - ``core_reset``
   * - ``irq_mask`` loaded at the first data-phase edge of every ``CTRL``
       write, ERROR included
     - all twelve
   * - ``irq_mask`` not reset by ``ahb_hresetn``
     - ``ahb_reset``, ``round_trip``
   * - ``irq_mask`` acting one cycle late
     - all twelve
   * - an ``IRQ_SET`` write that drops the events of its cycle
     - ``overrun``
   * - ``ahb_irq`` taken from the next register values, one cycle early
     - all twelve
   * - ``IRQ_SET`` bit 0 counted as an accepted sweep
     - all twelve
   * - ``IRQ_SET`` read returning ``IRQ_STATUS``
     - ``ahb``
   * - 0x0028 decoded as a register
     - ``ahb``
   * - one wait state on an ``IRQ_SET`` write
     - all twelve
   * - ``IRQ_SET`` landing one cycle late
     - ``ahb``, ``smp_reset``, ``core_reset``, ``ahb_reset``
   * - ``IRQ_SET`` ignored while a peer domain is in reset
     - ``smp_reset``, ``core_reset``

The end-of-run check compares the counters before and after its
``IRQ_SET`` writes. It was added after the other twelve faults had run, and
the counter fault was run again with it.

Weaknesses
~~~~~~~~~~

* ``IRQ_SET`` bit 0 meets an accepted sweep in two sweeps of one run, and
  the edge of the event is shown only to lie within the 20 writes, not
  which of them it met.
* The walker is held to its rate by one sweep, 21 cycles inside the swap
  time on the RTL of record. A walker that loses fewer than about 20
  cycles over a map would still pass, and the sweep has no step in which
  the walker only advances.
* The crossing check runs in one run, ``overrun``, and only where the RTL
  keeps its hierarchy. It does not run at gate level, at a release or in
  the mutant check, so survivor 90 stays a survivor of the second draw.
* Each peer reset of revision 1.2 falls at one place, 600 samples after
  the first marker, and lasts 40 cycles of the domain's clock. The second
  ``clk_smp`` pass runs with the reset configuration.
* The AHB reset meets an ``IRQ_SET`` write in its data phase. An address
  phase cut by the reset in mid-cycle is not tested apart from the pins
  driven while the reset is low.
* The interrupt is sampled half a cycle after each edge, so a glitch
  inside a half cycle would not be seen.
* The checks have run on RTL in Verilator only, not at gate level and not
  in the four-state simulator.

Scan of the ECO's spare flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 ``CTRL.irq_mask`` lives in the spare flop
``spare_a_ahb_2_dfrtp_1``, which no chain reaches. ``make check-scan`` on
the ECO's netlist flushes the eight chains of release 1.2 and does not load
or observe it. The stuck-at faults of its ``D``, ``Q``, ``RESET_B`` and
``CLK`` and of the ``mux2`` and ``nor2`` that feed only its data are left to
functional patterns. The revision 1.2 bench writes and reads ``CTRL`` and
checks ``ahb_irq`` to the cycle, at RTL and, in sign-off's gate-level
check, on the ECO's netlist.

Release 1.5
-----------

Release 1.5 adds the clock gates of the plan (Clock gates) to the RTL of
revision 1.2, and the bench of record is unchanged. Every command below ran
with four threads on the RTL of commit ``8241c21``, which the later commits
of the release leave as it is.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make bench THREADS=4``
     - 12 of 12 runs pass, ``FIGURE swap_cycles`` 1,165 as before
   * - ``signoff run signoff/kcal.toml --only
       lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci``
     - 12 of 12 runs pass. Mutants 28 of 30 (bar 26) and 20 of 20 in
       control logic (bar 14), survivors 1 and 30. Lines 99.7%, branches
       99.3% by ``design.json`` alone
   * - the same with ``--seed 2 --out build/signoff/ci2``
     - 12 of 12 runs pass. Mutants 29 of 30 and 18 of 20, survivors 24, 90
       and 102. The same coverage
   * - ``signoff run signoff/kcal.toml --only gatesim -j 4``
     - the 12 runs pass on the synthesized netlist from three random
       power-up states and from all ones. The final layout's part has no
       layout to run on
   * - ``make check-reset``
     - no output unknown after reset in the four-state simulation

Both draws hold other mutants than those of revision 1.2, because the RTL
text changed. Mutant 24 of the second draw is survivor 22 of revision 1.2
and mutant 90 is survivor 90, both answered there. The new survivors are
answered as follows.

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutant
     - answer
   * - 1, 1
     - ``u_smp.u_ctl.active_sweep_last`` never reset
     - Before its first load the active copy is read only from the first
       marker after reset until that marker reaches the unwrap stage,
       where ``kcal_adc_in`` compares it with the sample index. Only a
       power-up value below that delay (a few tens of samples) reports an
       early sweep end. A later bench needs a check of the first sweep end
       after reset
   * - 1, 30
     - ``u_smp.u_ctl.active_slip_limit[1]`` stuck at 1
     - Raises a limit with bit 1 clear by 2. No run has a window whose slip
       count lies one or two above such a limit, so a later bench needs one
   * - 2, 102
     - ``basis_write`` inverted in the enable of ``u_ahb.u_access_cg``
     - A staged basis write that finds the bus idle then keeps its flag,
       and writes the same word with the same data again in every cycle
       until the next transfer opens the gate. The table holds the same
       data, so no port can tell it apart

The RTL of record then changed twice: the Hilbert filter and the CORDIC
went back to their ungated registers, and each SRAM port gate passes one
closing edge after its last selected cycle (commits ``26629ca`` and
``482eab2``). The draws on commit ``086eb7a`` gave these figures. Seed 1
ran in CI (``.ci/run`` on a clean clone with an empty home folder, which
passed in 8 minutes, equivalence of the placed netlist included), and
seed 2 ran as ``signoff run signoff/kcal.toml --only
lock,design,bench,mutants --seed 2 -j 4``.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants
     - control logic
     - survivors
   * - seed 1
     - 28 of 30
     - 19 of 20
     - 1 and 29 (the two of mutants 1 and 30 above)
   * - seed 2
     - 27 of 30
     - 18 of 20
     - 23, 24, 35; control 90 and 101

Coverage stays at 99.7% of lines and 99.3% of branches. Seed 2's survivors
are not yet caught. Mutant 23 inverts the clock into the response gate of
``u_smp_reg_chan``, so the register answers load on the falling edge, half
a cycle early, and the bench cannot see it because the answer is held
until the handshake takes it. Mutants 24 (``u_smp.u_dc.out_valid`` never
reset) and 35 (``u_smp.u_ctl.active_coef_shift`` never reset) differ only
before the first sweep after reset. Mutant 90 is survivor 90 of revision
1.2, and 101 is mutant 102 above. A later bench needs a check of the
register answer's timing and of the first sweep after reset.

The RTL of record changed once more after that (``b5a77a6``: the read-data
capture registers at the SRAM pins went back on the free clock), and no
RTL file changed after it. Both draws were taken again on it with
``signoff run signoff/kcal.toml --only lock,design,bench,mutants,coverage
-j 3`` (seed 1) and ``--only lock,design,bench,mutants -j 3 --seed 2``,
and gave the same figures and the same survivors as the table above:
seed 1 28 of 30 and 19 of 20 (survivors 1, 29; control 102), seed 2 27 of
30 and 18 of 20 (23, 24, 35; control 90, 101), with coverage at 99.7% of
lines and 99.3% of branches and the bench at 18 of 18 items.

A gate's enable may be wider than the loads behind it, so a mutant that
only widens an enable changes no register, and the draws can meet
survivors of that kind. Mutant 102 widens the enable while no write is
staged and narrows it only where the bank behind it repeats an identical
write.

Release 1.6
-----------

Release 1.6 mends the sweep ends of :doc:`plan` (Map deadline): a sweep of
fewer than 1,024 samples gets no swap timer, each sweep takes its own
``SWEEP_LAST`` at the input stage, ``clk_core`` has three timers, the held
data of every channel has no reset, and ``clk_smp`` aborts the sweeps whose
swap timer a ``clk_core`` reset cleared. The bench of record gained the
checks below. Each sits in a run of ``design.json``, so all of them bind at
a release.

.. list-table::
   :header-rows: 1

   * - check
     - runs
   * - the ``short_sweep`` case: a marker glitch whose 90-sample sweep is
       aborted, a sweep of 1,139 samples ended by the next marker whose map
       must still swap, and a result that arrives 38 ``clk_core`` cycles
       before the previous map is complete (an overrun), then three
       accepted sweeps
     - ``overrun``
   * - the ``small_sweep_last`` case: ``SWEEP_LAST`` written 18 during
       sweep 0, so that sweep 1 ends at its sample 18 and its result comes
       after its swap time (an overrun). Three sweeps of 90 samples send
       their ends at sample 18 and their markers must cancel them. The long
       sweep after them, still at 18, must find a free timer and count as
       an overrun, and 1,799 is written again in it, so two accepted sweeps
       follow
     - ``overrun``
   * - a ``clk_smp`` register (``AMP_FLOOR``) read with ``smp_rst_n``
       asserted in each ``hclk`` cycle of the access, at three points of
       the cycle
     - ``smp_reset``
   * - a map read-back word read with ``core_rst_n`` asserted in each
       ``hclk`` cycle of the access, at three points of the cycle
     - ``core_reset``
   * - the ``core_reset_end`` case: ``core_rst_n`` pulses around the ends
       of five sweeps at ``WINDOW_START`` 761
     - ``core_reset``

Cases played after a run's own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run can play another case of the model after its own. The bench clears
``CTRL.enable``, waits for ``STATUS.idle`` and one swap time, and resets
``clk_smp`` for 4 cycles so that the front end and the sweep numbers start
as in the model. It then loads the case, takes ``map_bank`` and
``map_ready`` from ``CORE_STATUS``, writes the case's configuration,
clears the counters and ``IRQ_STATUS``, and plays the stream through the
same map port, swap and ``LAST_RESID`` checks as the run's own case.
Beside them it does the following.

* It reads all five counters 1.5 us after the latest time at which each
  sweep's outcome can be counted (``decide.hex``) and compares them with
  the outcomes of every sweep due by then. A read that the outcome of
  another sweep may meet is left out, and the log says so.
* Every accepted sweep must swap 1,163 to 1,165 ``clk_core`` cycles after
  the ``clk_smp`` edge that takes its last sample, or after the marker
  that ends it before its own ``SWEEP_LAST``.
* At the end the number of swaps must equal the number of accepted
  sweeps, the counters must equal the model's, and ``CORE_STATUS`` must
  give the bank, ``map_ready`` and the sweep number of the active map.

``overrun`` plays ``short_sweep`` and ``small_sweep_last`` this way and
``core_reset`` plays ``core_reset_end``.

Reads against a domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of ``smp_reset``, ``AMP_FLOOR`` is written 0x2B3 and read with
``smp_rst_n`` asserted in each ``hclk`` cycle of the access in turn, from
the address phase on, at 15, 50 and 85% of the cycle, until the read ends
before the reset in two whole cycles. The register is written again after
each reset. ``core_reset`` does the same with ``core_rst_n`` and the map
read-back word at 0x8EA8 (bank 1, word 426), read once without a reset
for its value, and waits for ``STATUS.idle`` after each reset. Each read
must end with ERROR, or with OKAY and the word's value, as
:doc:`interface` gives for an access that meets a reset of one domain
alone. An ERROR before the reset, another response, or an OKAY with
another value fails, and ``STATUS`` must show the domain in reset before it
is released. The log gives the three outcomes of each cycle::

   [446994.3 ns] clk_core reset in cycle 8 of the access: 0 OKAY before the reset, 0 OKAY after it, 3 ERROR
   [448794.3 ns] clk_core reset in cycle 9 of the access: 0 OKAY before the reset, 3 OKAY after it, 0 ERROR
   [454334.3 ns] 42 reads against a clk_core reset: 6 OKAY before it, 6 OKAY after it, 30 ERROR, 0 checks failed

Core resets at a sweep's end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``WINDOW_START`` 761, ``SWEEP_LAST`` 1,799 and sweeps of 1,800
samples, the window's last sample is sample 1,784, and the input stage
finds the sweep's end at sample 1,799. With one fit unit the result is
requested 85 samples after the window's last sample, at sample 1,869, and
``clk_core`` takes it at about 1,873, so the end reaches ``clk_core``
about 68 ``clk_smp`` cycles before the result. :doc:`plan` (Sweep
outcome) and :doc:`interface` (Reset of one domain alone) give the
outcome of a ``clk_core`` reset in that interval. The reset clears the
swap timers, so ``clk_smp`` aborts, or does not start, the window of every
sweep whose end it found before the last of its edges that see
``clk_core`` in reset, and counts that sweep as aborted. A sweep whose end
is found at that edge or later is not affected.

``core_reset_end`` plays twelve sweeps and places each reset while
``clk_core`` is idle, after the previous map has swapped, so that only the
sweep whose end it meets is touched. The reset falls at the ``clk_smp``
edge that takes the sample named below. Sample numbers count from the
marker of the sweep whose end is met, so 1,800 is the next marker.

.. list-table::
   :header-rows: 1

   * - sweep
     - ``core_rst_n`` low
     - where
     - expected
   * - 1
     - 20 ns from sample 1,808
     - just after ``clk_core`` takes the end (about sample 1,805) and
       before the window completes at the unwrap stage (sample 1,816)
     - aborted, no swap
   * - 3
     - 20 ns from sample 1,839
     - during seed conversion, midway between the two takes
     - aborted, no swap
   * - 5
     - 20 ns from sample 1,864
     - 5 samples before the result's request
     - aborted, no swap
   * - 7
     - 150 ns from sample 1,794
     - over the end: ``clk_smp`` sees the reset from sample 1,795 to about
       1,811
     - aborted, no swap
   * - 9
     - 20 ns from sample 1,782
     - before the end: ``clk_smp`` sees the reset until about sample
       1,787
     - accepted
   * - 0, 2, 4, 6, 8, 10, 11
     - none
     -
     - accepted

Each sweep after a reset, whose marker and end both come after it, must
be accepted, swap 1,163 to 1,165 ``clk_core`` cycles after its last sample
and read back the model's map entry by entry. The counters are read after
every sweep and must end at 8 accepted and 4 aborted, with no overrun. As
with the run's own resets, a ``CORE_STATUS`` read waiting at each reset
must end with ERROR, and a read issued at the release must end with ERROR
or read ``map_ready`` and ``map_bank`` as 0.

The model places each reset at least 8 ``clk_core`` cycles from the end
found and 12 from its estimate of the result, well away from the cycle or
two in which :doc:`plan` leaves the outcome free. In scratch runs of the
same case on the RTL of record, with the resets moved, a 20 ns reset from
sample 1,795 left the sweep accepted and one from 1,796 aborted it, where
the model puts that boundary. A reset from sample 1,872 aborted the sweep
and one from 1,874 lost its map without a count. That boundary lies about
8 samples before the model's estimate of the result, inside the margin
that the model keeps.

::

   [538682.7 ns] core reset at stream line 5008 for 20.0 ns
   [540594.3 ns] counters after sweep 1 (abort): accept 1, gate 0, residual 0, abort 1, overrun 0, as expected
   [553596.7 ns] sweep 1 (number 1): no swap, outcome 3 as expected
   [573146.7 ns] sweep 2 (number 2): map_swap 1164 cycles after its last sample, bank 1
   [767934.3 ns] case core_reset_end ended with 8 map swaps for 8 accepted sweeps

Results
~~~~~~~

Every command below ran on commit ``1730afa``, with four threads on a
machine that other jobs loaded. Simulation time is the CPU time that
Verilator reports for the twelve runs of ``design.json``.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/kcal.toml --only lock,design,bench -j 4
       --out build/signoff/bench-new``
     - 12 of 12 runs pass, 18 of 18 items, ``FIGURE swap_cycles`` 1,165,
       11.1 s of simulation. ``core_reset`` simulates 768 us in 1.3 s
   * - ``signoff run signoff/kcal.toml --only
       lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci``
     - 12 of 12 runs pass, 12.9 s of simulation. Mutants 28 of 30 (bar
       26) and 18 of 20 in control logic (bar 14), survivors 2 and 5, and
       90 and 106 in control logic. Lines 99.7% (1,490 of 1,495),
       branches 99.5% (592 of 595), and 99.7% and 99.3% by
       ``design.json`` alone

The draw holds other mutants than that of release 1.5, because the RTL
text changed. Mutant 98 holds ``lost_window`` in ``kcal_smp_ctl.sv`` at 0,
so that an open window is not aborted when a reset has cleared its timer,
and ``core_reset`` catches it in ``core_reset_end``. Survivors 2, 5 and 90
are not yet answered.

.. list-table::
   :header-rows: 1

   * - number
     - mutant
   * - 2
     - ``u_smp.u_ctl.active_slip_limit[1]`` stuck at 1, as survivor 30 of
       release 1.5
   * - 5
     - a constant inverted in ``ordered_valid[count] = 1'b1`` of the sweep
       end queue in ``kcal_adc_in.sv``
   * - 90
     - ``u_core.u_ctl.timer_expire[2]`` stuck at 1 where a free timer is
       chosen, so the third timer counts as free while it runs
   * - 106
     - ``u_smp.u_hilbert.in_valid`` stuck at 1 as the enable of
       ``line_sweep``, answered by the proof of survivor 101 under Mutant
       draws

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run on an RTL without the repair that it tests, with the
bench of commit ``1730afa``. Release 1.5 is the RTL of commit
``4d625e3``, built in the build folder and run in Verilator.

.. list-table::
   :header-rows: 1

   * - check
     - RTL
     - failures
   * - ``short_sweep``
     - release 1.5
     - the sweep ended by the next marker and two of the three after it
       never swap, and the counters end at accept 2 and overrun 3 where 5
       and 1 are due
   * - ``small_sweep_last``
     - release 1.5
     - sweep 1 swaps as if accepted, sweeps 6 and 7 never swap, and the
       counters end at accept 2 where 3 are due
   * - ``small_sweep_last``, the three short sweeps
     - release 1.6 with the cancels taken out of the input stage (commit
       ``6b3daaa``)
     - ``counters after sweep 5 (overrun): ... overrun 1, expected ...
       overrun 2`` and ``no map_swap for accepted sweep 6``
   * - reads against a domain reset
     - release 1.5
     - a reset in cycle 6 of the access for ``AMP_FLOOR`` and in cycle 8
       for the map word, just before the slave takes the answer, ends the
       read OKAY with 0x00000000, at all three points
   * - ``core_reset_end``
     - release 1.6 with ``kcal_smp_ctl.sv``, ``kcal_smp.sv`` and
       ``kcal_adc_in.sv`` of commit ``c746e83``, and release 1.5
     - ``core_reset`` fails with 17 checks (20 on release 1.5), every other
       run of ``build/signoff/bench-old`` passes

On the RTL of ``c746e83`` the sweeps whose end comes 9 samples before the
reset and inside the reset are counted nowhere, and the sweep after each
never swaps and is counted as an overrun. The resets during conversion and
before the result's request are counted as aborts there too, because the
result is dropped, and the reset that ends before the end is found leaves
its sweep accepted. The first failures in
``build/signoff/bench-old``::

   FAIL at 540594.3 ns: counters after sweep 1 (abort): accept 1, gate 0, residual 0, abort 0, overrun 0, expected accept 1, gate 0, residual 0, abort 1, overrun 0
   FAIL at 573609.2 ns: no map_swap for accepted sweep 2
   FAIL at 575034.3 ns: counters after sweep 2 (accepted): accept 1, gate 0, residual 0, abort 0, overrun 1, expected accept 2, gate 0, residual 0, abort 1, overrun 0
   FAIL at 693609.2 ns: no map_swap for accepted sweep 8
   FAIL at 767314.3 ns: case core_reset_end: 6 map swaps, expected 8

Weaknesses
~~~~~~~~~~

* Each reset of ``core_reset_end`` falls at one place and one phase of
  the clocks, with ``WINDOW_START`` 761, one fit unit, a valid sample in
  every cycle and ``clk_core`` idle. A sweep ended by a marker, a reset
  while a map is built, and a sweep whose end is found before its window
  starts (a small ``SWEEP_LAST``, whose window must then not start) are
  not played. The model covers the last case, but no case uses it.
* No reset of the case falls where ``clk_smp`` keeps the sweep but
  ``clk_core`` is still in its reset hold when the end is requested, so
  that the end is taken late. In the scratch runs above, 20 ns resets from
  samples 1,789 to 1,795 left the sweep accepted, as :doc:`plan` gives,
  but its swap came 1,167 to 1,172 ``clk_core`` cycles after the last
  sample, after the plan's 1,163 to 1,165. :doc:`interface` (Map port)
  gives which such sweeps keep their swap and the bound on it; no case of
  the bench checks either. The reset from sample 1,782 of the case ends
  its hold before the end is requested.
* No case of the bench is built to let a domain reset fall between an
  outcome's decision and the take of its event in ``hclk``, where
  :doc:`plan` (Sweep outcome) gives that the outcome is lost with its
  count and its ``IRQ_STATUS`` bit; no case checks the times given there.
* The ``short_sweep`` case keeps its decisions 30 cycles from their
  boundaries, because its fourth result comes 38 cycles before the
  previous map is complete.
* The reads against a domain reset use one register and one map word,
  and each reset is held until the slave has seen it.
* Counters are read only where no other outcome may meet the read, and
  the log names each read that was left out.
* These checks have run on RTL in Verilator only, not at gate level and
  not in the four-state simulator.

Basis reads behind writes
-------------------------

A basis write is staged for the cycle after its data phase, and a basis
read in its first data-phase cycle takes the SRAM port ahead of it, so the
write waits one cycle. The slave then answers the read with the waiting
write's data if the read is of the same word (table and word address),
and with the word the SRAM returned otherwise. The ``ahb`` run checks
this at the ports of ``kcal`` in ``check_basis_forwarding`` of
``tb/kcal_tb.sv``, after the earlier hazard check on words 10 to 12 of
table 0. For word offsets 36 and 164 (bit 7 of the word address clear and
set) and each of the three tables, it writes a test word and reads the
same word right behind it, then writes again and reads the word at that
offset in each of the other two tables, then writes the stored word back
and reads it right behind. The same-word reads must return the word just
written and the other reads the other tables' stored words, all with
OKAY. The bench fails if a read did not enter its data phase one
``hclk`` cycle after its write, or if a test word equals a word that a
wrong read could return; the stored words at these offsets are all
different and not 0. ``read_basis`` then reads all 768 words back.

The earlier hazard check used words of table 0 below 128 only, so a slave
that compared the table number with bits 9 to 7 of the word index instead
of bits 9 to 8 passed every run: it forwards correctly there, misses every
same-word read in tables 1 and 2 and above word 127 of table 0, and
forwards a write to table 1 at an offset of 128 or more into a read of
table 0 at that offset, and a write to table 2 below 128 into a read of
table 1.

.. list-table::
   :header-rows: 1

   * - command, on commit ``24eca22`` or the copy named
     - result
   * - ``make bench THREADS=6``, bench of record
     - 12 of 12 runs pass, 18 of 18 items; ``ahb`` prints ``basis reads
       behind writes in each table at offsets 36 and 164, 0 errors``
   * - ``make bench-ci THREADS=8``
     - 12 of 12 runs pass; mutants 28 of 30 and 18 of 20 in control logic,
       survivors 2 and 5, and 90 and 106 in control logic, the same draw
       and survivors as under Release 1.6; lines 99.7% and branches 99.3%
       by ``design.json`` alone
   * - ``make bench THREADS=6`` on a copy whose ``rtl/kcal_ahb.sv`` line
       385 compares ``basis_write_table`` with ``dp_index[9:7]``, bench of
       record
     - ``ahb`` fails with 12 checks, first ``FAIL at 105114.3 ns: basis
       word 292 read behind a write to word 292 gave 0xdeeadaa6, expected
       0x5a000124``; the other eleven runs pass
   * - the same faulty copy with the bench of ``60c82d3``, the commit before
     - 12 of 12 runs pass, 18 of 18 items
   * - a copy of the bench of record that holds the reads of each group to
       3 to 9 ``hclk`` cycles after the group is queued, so that the first
       read of each group comes late
     - ``ahb`` fails with 6 checks, first ``FAIL at 104794.3 ns: bench:
       the read of basis word 36 did not follow the write to word 36 at
       once``

The copies were built outside the project and are not committed.

Weaknesses:

* Two word offsets are checked in each table, and only while the block is
  idle, since a basis access is refused otherwise.
* The check has run on RTL in the simulator only, not at gate level and
  not in the four-state simulator.
