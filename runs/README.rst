Runs
====

Each row is a run that decided something. Its record gives the failing
paths or report lines, the diagnosis and the fix that followed. Slack is the
worst setup slack at ``ss_100C_1v60`` with uncertainty and 5% derates, hold
at ``ff_n40C_1v95``. Figures that rest on the typical-only SRAM views are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - DRC
     - cell area (um2)
   * - :doc:`synth-1`
     - ``25e85f4``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 417,618 (39,640 cells)
   * - :doc:`place-1`
     - ``25e85f4``
     - global route
     - +1.475 placed, +0.512 after global route
     - 0
     - not run
     - 7,496
     - not run
     - 523,196 placed
   * - :doc:`signoff-1`
     - ``7f03b79``
     - GDS and whole sign-off (FAIL)
     - +0.327 func; -1.706 capture
     - -9.6 capture
     - +0.079 func, -1.305 shift
     - 0
     - 98 router, 20 KLayout
     - 510,938 (44,999 cells)
   * - :doc:`clock-1`
     - ``24a8508``
     - clock tree, three attempts
     - see record
     -
     -
     -
     -
     -
   * - :doc:`signoff-2`
     - ``468b73e``
     - GDS and whole sign-off (FAIL, 4 items open)
     - +0.384 (all modes)
     - 0
     - +0.067 (capture, ff)
     - 0
     - 0 router, 0 KLayout
     - 520,739 (46,263 cells)
   * - :doc:`ir-1`
     - see record
     - trial: longer SRAM ring bars
     - not timed
     -
     -
     - 0
     - 314 KLayout, 1 short
     -
   * - :doc:`signoff-3`
     - ``3e4d056``
     - GDS and whole sign-off (FAIL, 2 items open)
     - +0.143 (all modes)
     - 0
     - +0.077 (all modes and corners)
     - 0
     - 0 router, 0 KLayout
     - 520,791 (46,876 cells)
   * - :doc:`signoff-4`
     - ``f12844e``
     - GDS and whole sign-off (FAIL, 2 items open)
     - +0.293 (all modes)
     - 0
     - +0.076 (all modes and corners)
     - 0
     - 0 router, 0 KLayout
     - 522,771 (46,641 cells)
   * - :doc:`handoff-1`
     - ``c142a08``
     - hand-off views and their read-back
     - not timed
     -
     -
     -
     -
     -
   * - :doc:`clock-2`
     - ``844f100``
     - clock trees, trials after the tree and routed
     - see record
     -
     -
     -
     -
     -
   * - :doc:`congestion-1`
     - ``63e0e04``
     - route stage, trials of the gap mouths
     - not timed
     -
     -
     - 0 (final layout)
     - 0 router
     -
   * - :doc:`signoff-5`
     - ``844f100``
     - GDS and whole sign-off (FAIL, hold in shift and 1 slew pin)
     - +0.895 (all modes)
     - 0
     - -0.037 (shift, ff)
     - 0
     - 0 router, 0 KLayout
     - 519,526 (45,965 cells)
   * - :doc:`release-1`
     - ``f81d13c``
     - release 1.0: clean checkout to GDS, sign-off with release bars (PASS), own checks, hand-off views
     - +0.860 (all modes)
     - 0
     - +0.088 (all modes and corners)
     - 0
     - 0 router, 0 KLayout
     - 519,483 (45,984 cells)
   * - :doc:`handoff-2`
     - ``27d8ba5``
     - hand-off views of every mode from one extraction, equal to sign-off's
     - not timed
     -
     -
     -
     -
     -
   * - :doc:`eco-1`
     - ``db92171``
     - revision 1.1 as an ECO on release 1.0's database, whole sign-off (PASS)
     - +0.860 (all modes)
     - 0
     - +0.088 (all modes and corners)
     - 0
     - 0 router, 0 KLayout
     - 521,095 (46,273 cells)
   * - :doc:`release-2`
     - ``f1ecf28``
     - release 1.1: clean checkout, both layouts to GDS, sign-off of both with release bars (PASS, PASS), own checks (clock report fails on ``clk_core``), hand-off views of the ECO
     - +0.860 (all modes)
     - 0
     - +0.088 (all modes and corners)
     - 0
     - 0 router, 0 KLayout
     - 521,095 (46,273 cells)
   * - :doc:`clock-3`
     - ``36912cf`` and working tree
     - where ``clk_core``'s insertion goes on sign-off's extraction; first new tree (3.381 ns, skew 0.587 ns)
     - not timed
     -
     -
     - 0
     - not run
     -
   * - :doc:`clock-4`
     - ``36912cf`` and working tree
     - padding on every sink, then again on the routed extraction (3.458 ns, skew 0.454 ns)
     - not timed
     -
     -
     - 0
     - 0 router
     -
   * - :doc:`spares-1`
     - ``36912cf`` and working tree
     - first layout with spare cells; equivalence and nine sign-off checks (PASS)
     - +0.720
     - 0
     - +0.089
     - 0
     - 0 router, 0 KLayout
     - 518,624 (45,877 cells)
   * - :doc:`clock-5`
     - ``8841095`` and working tree
     - leaves of 14 sinks, spare cells, an inverter at each root (3.252 ns routed before the trim)
     - not timed
     -
     -
     - 0
     - 0 router
     -
   * - :doc:`extract-1`
     - ``36912cf`` and working tree
     - routed stages on OpenROAD's extraction, the flow's clock figures against sign-off's (0 ps apart), fitted clock wire values
     - +0.885 (slack, clocks, electrical only)
     - 0
     - +0.059
     - 0
     - not run
     -
   * - :doc:`release-3`
     - ``5dfad8a``
     - release 1.2: clean checkout to GDS, sign-off with release bars, own checks (clock report passes), hand-off views
     - +0.338 (all modes)
     - 0
     - +0.033 (all modes and corners)
     - 1 over the adjusted capacity, none physical
     - 0 router, 0 KLayout
     - 516,527 (46,017 cells)
   * - :doc:`eco-2`
     - ``5c848bf``
     - revision 1.2 as a metal-only ECO on release 1.2: 21 spares, 0 cells added, removed, resized or moved, 82 nets rerouted (bound 91)
     - +0.338 (all modes)
     - 0
     - +0.033 (all modes and corners)
     - none beyond release 1.2's
     - 0 router beyond release 1.2's
     - 516,527 (46,017 cells)
   * - :doc:`release-4`
     - ``5c848bf``
     - release 1.3: clean checkout, release 1.2 rebuilt byte for byte, the ECO, sign-off of both with release bars, own checks on both, hand-off views of 1.3
     - +0.338 (all modes)
     - 0
     - +0.033 (all modes and corners)
     - none beyond release 1.2's
     - 0 router, 0 KLayout
     - 516,527 (46,017 cells)
   * - :doc:`respin-1`
     - ``f7cf320`` to ``88d8436``
     - routed, eleven trials of the respin: setup margins, overflow, ``tck`` balance
     - +0.547 (trial 1) to +0.861 (trial 11)
     - 0
     - +0.103 to +0.090
     - 3 (trial 1), 1 to 9 in trials 2 to 6, 0 from trial 7
     - 0 router
     - 531,397 (49,728 cells, trial 11)
   * - :doc:`release-5`
     - ``adecf21``
     - release 1.4: clean checkout, every stage from synthesis, sign-off with release bars, own checks, hand-off views
     - +0.864 (all modes)
     - 0
     - +0.091 (all modes and corners)
     - 0
     - 0 router, 0 KLayout
     - 531,397 (49,728 cells)
   * - :doc:`power-1`
     - ``adecf21`` (report of ``f952a9c``)
     - power of release 1.4's sign-off run by domain, unit, SRAM port and idle bank: 153.65 mW, 105.65 mW of it from the instances
     - not re-run (the layout of release-5)
     -
     -
     -
     -
     - 531,397 (49,728 cells)
   * - :doc:`findings-1`
     - ``bd96610``
     - routed (``make layout``), tie cells at their loads; placement trials for the divider, none kept
     - +0.852 (flow's timing, all modes)
     - 0
     - +0.088 (flow's timing, all modes and corners)
     - 0; 48 to 130 in the divider trials
     - 0 router, sign-off not run
     - 531,211 (49,531 cells)
   * - :doc:`gating-1`
     - ``488db11`` to ``482eab2`` (trial settings not committed)
     - global route of the gated netlist, twelve trials of the clock tree through the gates; none routed
     - not reached
     - not reached
     - not reached
     - 24 (trial 2) to 186,392 (trial 6); 1,893 at best with the gated RTL (trial 8)
     - not reached
     - not reached
   * - :doc:`gating-2`
     - ``b5a77a6`` to ``37a2bcf`` (trial settings of trials A to K2 not committed)
     - why the gated layout did not route (a fence that emptied channel B, buffers ahead of the read-data registers, the controllers drawn away from the clock pins), the fixes, the tie row, the leaf padding and the gate copies' slew; routed and signed off in whole runs
     - +0.857 (flow's timing, layout of ``37a2bcf``)
     - 0
     - +0.092 (flow's timing)
     - 46 (trial A) to 0 (K1 on); 0 in every whole layout kept, 22 edges full
     - 0 router; sign-off's DRC passed from the second whole run
     - see :doc:`release-6`
   * - :doc:`power-2`
     - ``37a2bcf`` (report of ``f46c947``)
     - power of release 1.5's layout by group, domain, unit, SRAM port and clock gate: 109.70 mW, every aim met
     - not re-run (the layout of release-6)
     -
     -
     -
     -
     - 542,425 (49,027 cells)
   * - :doc:`release-6`
     - ``f46c947``
     - release 1.5: ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, SIGNOFF PASS, every own check passing; hand-off built and read back
     - +0.858
     - 0
     - +0.092
     - 0 (22 edges full)
     - 0 router, 0 KLayout
     - 542,425 (49,027 cells)
   * - :doc:`repair-1`
     - ``c746e83`` to ``eb32693``
     - layout of the repaired RTL: placed freely it overflowed the read gap's west mouth and slowed the ``clk_core`` tree; fences failed; placement seeded from release 1.5's registers and one clock lane per gap route it with ``clk_core`` at 3.449 ns
     - +1.032 (sign-off, working build of ``eb32693``)
     - 0
     - +0.110
     - 1 to 3 (trials 1 to 3), up to 11,771 with fences; 0 from trial 9 on (2 edges full at the end)
     - 0 router
     - 545,050 (37,230 cells at synthesis)
   * - :doc:`release-7`
     - ``7928c6f``
     - release 1.6: ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout; hand-off built and read back
     - see :doc:`release-7`
     -
     -
     -
     -
     -
   * - :doc:`clock-6`
     - ``735c073`` to ``3e1d209``
     - insertion and clock power of the repaired RTL: a feeder of its own for clk_core's lane to the north-east corner, smaller branch and leaf drivers before delay cells, leaves padded on the routed repair's extraction; ``clk_core`` 3.283 ns, 109.28 mW
     - +1.067 (sign-off, working build of ``3e1d209``)
     - 0
     - +0.157
     - 0 (1 edge full)
     - 0 router
     - 547,610 (37,230 cells at synthesis)
   * - :doc:`release-8`
     - ``99bc071``
     - release 1.7: ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout; hand-off built and read back
     - see :doc:`release-8`
     -
     -
     -
     -
     -
