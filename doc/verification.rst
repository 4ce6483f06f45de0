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
timing estimate that decides overruns, with every decision kept at least 60
cycles from its boundary except where the plan's own deadline is tighter.
``model/kcal_firmware.py`` computes the basis tables, ``COEF_SHIFT`` and
``D``. ``make model`` writes the cases into ``tests/cases/``, byte for byte
the same on every run, and ``python3 model/check_model.py`` checks known
values and fails on a corrupted constant (``--corrupt cordic``).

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
       between sweeps, short sweeps and back-to-back markers
   * - ``reject``, and ``reject`` with ``+gaps=1``
     - gate rejections by amplitude and by slips, residual rejections, an
       early marker, a saturating fringe and a clamped map; the second run
       pauses ``adc_valid`` at random
   * - ``overrun``
     - short sweeps: results during a build, a window without a free bank,
       both swap timers in use
   * - ``smp_reset``
     - ``clk_smp`` reset mid-window, during conversion, during a build and
       between map completion and swap; an AHB access waiting on the domain
       ends with ERROR; an access in the first cycle after release
   * - ``core_reset``
     - ``clk_core`` reset during a residual pass and during conversion;
       map-port outputs low in reset; a read in the first cycles after
   * - ``ahb_reset``
     - an AHB reset with an access in flight and a transfer in the first
       cycle after release; ``clk_smp`` registers unchanged
   * - ``ahb``
     - reset values, IDLE, BUSY, parked and back-to-back transfers, exact
       wait states, every ERROR cause, basis load, read-back of phase
       buffer, maps and basis while idle
   * - ``disable``
     - clearing ``CTRL.enable`` mid-window, ``STATUS.idle`` returning, a
       basis write then served
   * - ``test_mode``
     - reset pins acting directly, two capture pulses per capture in
       ``clk_core`` seen through the map port, register reads on capture
       pulses, ``scan_out`` low unless ``scan_en``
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

The twelve runs listed in ``design.json``, ``round_trip`` among them, take
about 9 s together in Verilator. ``saturate`` is listed as an extra bench in
``signoff/kcal.toml``, because the bench of ``design.json`` holds at most
twelve runs. Sign-off counts it for mutants and coverage, but not in its
bench check, at gate level or at a release, and it has not been run in the
four-state simulator.
``round_trip`` takes about 1 s. ``saturate`` takes 16 to 19 s on an idle
machine and 25 to 31 s in ``build/ptests/ci`` on a loaded one, because a
short sweep every 178 ns is the fastest legal source of events and 65,535
of them are needed. The runs together therefore come close to the bench's
budget of 40 s. The other per-cycle processes of the testbench wait while
the short sweeps play.

Sign-off function figures
-------------------------

From ``signoff run --only lock,design,bench,mutants,coverage -j 3`` on
commit ``c142a08``, without the two runs above (``build/ptests/base``) and
with them (``build/ptests/ci``):

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - without
     - with
   * - mutants caught, all drawn
     - 26 of 30
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 17 of 20
     - 19 of 20
   * - line coverage
     - 90%
     - 99.5% (1,408 of 1,415)
     - 99.6% (1,410 of 1,415)
   * - branch coverage
     - 90%
     - 99.1% (574 of 579)
     - 99.5% (576 of 579)

At a release sign-off counts the bench of ``design.json`` alone, which
gives the figures without the two runs.

``round_trip`` catches the three channel mutants that survived without it.
Each was first seen to fail on a copy of the RTL with that change.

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

The remaining survivor, ``u_smp.u_hilbert.in_valid`` stuck at 1 as the
enable of ``line_sweep``, changes no output under any input sequence, with
any ``WINDOW_START``. Sign-off's proof of that does not finish in its time,
so it stays drawn. The reasoning is as follows.

#. Without a gap in ``adc_valid`` the sweep tags shift with the samples, as
   in the design. With gaps, the tag that leaves the delay line with sample
   ``s`` is the tag of the newest valid sample 15 cycles earlier, because
   the DC stage holds the tag of its last valid sample. At most 15 valid
   samples enter in 15 cycles, so that sample is ``s`` or one of the 15
   valid samples after ``s``, and the two tags differ only when a marker
   lies among those 15 samples.
#. The tag is read once, when a window starts at ``s``. It leaves the
   ``clk_smp`` domain only with a completed window, in ``LAST_QUALITY`` and
   in the result (and from there ``CORE_STATUS`` and the swap timer).
#. A marker among the 15 valid samples after a window's first sample
   reaches the unwrap stage while that window is open, because a window
   needs 1,024 samples, and aborts it. The sweep number of an aborted window
   is overwritten at the next window start and never sent.

So every window whose tag differs is aborted, and no output can differ.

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
annotates the SDF that the router writes from the routed database, with
parasitics extracted at the same corner (``scripts/write_sdf.tcl``: ss cells
with the PDK's maximum RC rules, ff cells with its minimum rules). The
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

``make checks`` took 97 s and ``make checks-bad`` 93 s with three threads.
On the same netlist the earlier builds, Verilator on cell models that Yosys
wrote from Liberty, took 60 s for the scan shift and 106 s for the
controllers, with the same results.

Revision 1.1
------------

The revision 1.1 checks are a patch of the testbench in ``eco/tb.patch``,
applied with the RTL patch to a copy (``make eco1-src``), and run under
``signoff/kcal_eco1.toml``. They sit in the existing twelve runs.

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
       ``smp_reset`` and ``core_reset``
   * - bit 2 is never set by a gate or residual rejection or an abort
     - ``reject``, ``disable``, ``limits``, the reset runs, ``saturate``
   * - writing 0 or 0x3 leaves bit 2, writing 0x4 clears it and keeps bit 1
     - ``overrun``, and after each decided sweep
   * - six clears of bit 2 timed around an overrun: the overrun is never lost
     - ``overrun``
   * - ``IRQ_ENABLE`` bit 2 reads back and masks bit 2 from ``ahb_irq``, which
       rises within two ``hclk`` cycles once it is enabled
     - ``overrun``, ``ahb``, ``ahb_reset``
   * - bit 2 stays set through eight short ``smp_rst_n`` or ``core_rst_n``
       pulses and is cleared by ``ahb_hresetn``
     - ``smp_reset``, ``core_reset``, ``ahb_reset``

With release 1.0's RTL in the copy, eight of the twelve runs fail (a
``[[fault]]`` of the ECO configuration shows it at every sign-off run);
``workload``, ``reject``, ``reject +gaps=1`` and ``disable`` read no ``ID``
and make no overrun, so they pass on both. On the patched copy the mutants
were 30 of 30 and 19 of 20 (the survivor is the one of release 1.0 above),
coverage 99.6% of lines and 99.5% of branches, and all runs together take
10.5 s of simulation.

The following are weaker than the rest of the bench:

* A clear in the same ``hclk`` cycle as an overrun is inferred from the
  timing of six clears (kept from 27 to 29 cycles after the marker, cleared
  from 30 on), which holds only while the overrun's latency is constant.
* That bit 2 is set in the same cycle as the count is checked only by order,
  with reads on either side, so a lag of one or two cycles would pass.
* Peer resets meet bit 2 set only as short pulses with the stream idle.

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
