release-7: release 1.6
======================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
commit ``7928c6f`` with an empty ``build/``, beside the locked limits (both
speed grades' files), then ``make -j3 handoff THREADS=2``, ``make
handoff-readback-bad handoff-check-bad``, ``make record`` and ``make
power-report`` in the same checkout. Run folder ``build/signoff/full``.

.. image:: route-11.png
   :width: 600

The final DEF of this run has the same sha256 (``2f1b1689...``) as that of
the working build's whole run of ``eb32693``'s layout, from which ``make
record`` wrote ``runs/signoff.csv`` (``7928c6f``); the commits between
change documents and records only. How that layout was reached is in
:doc:`repair-1`.

Result
------

``SIGNOFF PASS kcal: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, the lock and the record among them. The whole command ended with
status 0 in about 34 minutes on 8 threads. Every own check on the routed
layout passed: the clock report in all modes (``clk_smp`` and ``clk_core``
marked "over the plan's 3.40 ns"), long nets, the floorplan check, the
power report, the tie-net check (96 ties, 109 tie nets, none over
100 um), scan shift through all 8 chains, the controllers at zero delay
and with the routed delays at ss and ff, test mode entry and exit at ss
and ff, the gate-level overrun check, the four-state reset check, the
crossing bounds and the spare table; and all 28 bad cases failed as they
must.

Then ``make -j3 handoff THREADS=2`` built release 1.6's views and read
them back as a chip top would: the top's global route reaches all 168
signal pins, and the port figures of every mode and corner's Liberty view
match the routed block within 8 ps. ``doc/pins.rst``, which the hand-off
checks against the new LEF, did not change, so the die, the pins and the
LEF footprint are release 1.5's (and release 1.3's). ``make
handoff-readback-bad handoff-check-bad`` failed every bad view as it
must. ``make record`` changed none of the 17 figures of
``runs/signoff.csv``, and ``make power-report`` gave 110.905 mW, the
working build's figure.

Figures, before (release 1.5, :doc:`release-6`) and after
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - synthesis cells
     - 36,896
     - 37,230
   * - cell area
     - 542,425 um2
     - 545,050 um2 (59.2% of the space left for cells at placement)
   * - worst setup at ``ss_100C_1v60`` (all modes)
     - +0.858 ns
     - +1.032 ns
   * - worst hold at ``ff_n40C_1v95``
     - +0.092 ns
     - +0.110 ns
   * - insertion / skew, ``func`` and ``capture`` (``make clock-report``)
     - ``clk_smp`` 3.338 / 0.368, ``clk_core`` 3.402 / 0.419, ``hclk``
       3.247 / 0.267 ns
     - ``clk_smp`` 3.436 / 0.383, ``clk_core`` 3.449 / 0.372, ``hclk``
       3.364 / 0.323 ns
   * - insertion, ``shift``; ``tck`` over the three trees
     - 3.265 / 3.335 / 3.253 ns; 3.335 / 0.438 ns
     - 3.377 / 3.399 / 3.380 ns; 3.399 / 0.405 ns
   * - clock-pin slew at tt
     - 147.9 ps
     - 147.7 ps
   * - global route
     - 0 over, 22 edges full
     - 0 over, 2 edges full
   * - IR drop, worst rail
     - 1.94%
     - 1.95%
   * - power on the workload (``make power-report``)
     - 109.70 mW, clock network 22.66 mW
     - 110.91 mW, clock network 23.66 mW
   * - scan flops, chains
     - 8,468 in 8 chains
     - 8,511 in 8 chains of 389 to 1,349
   * - bench, mutants, coverage
     - 12/12 runs; 28/30, 19/20; 99.7% / 99.3%
     - 12/12 runs (18 of 18 items); 28/30, 18/20; 99.7% / 99.5%
   * - swap, workload
     - 1,165 cycles
     - 1,165 cycles

Not met
-------

- ``clk_core`` insertion 3.449 ns and ``clk_smp`` 3.436 ns against the
  plan's 3.40 ns (the specification's limit of 3.5 ns is met). Attempts in
  :doc:`repair-1`: the seeded placement (3.548 ns), one lane per gap
  (3.449 ns); three lanes a feeder made it worse (3.625 ns at the trim).
- Power 110.91 mW against release 1.5's aim of 110 mW: the clock network
  rose by 1.0 mW with this layout's tree; no attempt was made.
- Mutant survivors 2 and 5 (all) and 90, 98 or 106 (control) are answered
  or listed in ``doc/verification.rst``.

CI
--

``.ci/run`` on a clean clone of ``07ff6c4`` with an empty home folder
passed in 461 s: model check, lock, design, bench, mutants and coverage,
the flow through placement, equivalence of the placed netlist, the early
sign-off, the floorplan check and the power report's bad case.
