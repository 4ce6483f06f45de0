release-8: release 1.7
======================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
commit ``99bc071`` with an empty ``build/``, beside the locked limits (both
speed grades' files), then ``make -j3 handoff THREADS=2``, ``make
handoff-readback-bad handoff-check-bad``, ``make record``, ``make
power-report`` and ``make clock-report`` in the same checkout. Run folder
``build/signoff/full``.

.. image:: route-12.png
   :width: 600

The final DEF of this run has the same sha256 (``17ca6944...``) as that of
the working build's whole run of ``3e1d209``'s layout, from which ``make
record`` wrote ``runs/signoff.csv`` (``99bc071``). How that layout was
reached is in :doc:`clock-6`.

Result
------

``SIGNOFF PASS kcal: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, the lock and the record among them. The whole command ended with
status 0. Every own check on the routed layout passed: the clock report in
all modes, now against ``clk_smp`` 3.40 ns and ``clk_core`` 3.402 ns, long
nets, the floorplan check, the power report, now against 110 mW, the
tie-net check (96 ties, 109 tie nets, none over 100 um), scan shift
through all 8 chains, the controllers at zero delay and with the routed
delays at ss and ff, test mode entry and exit at ss and ff, the gate-level
overrun check, the four-state reset check, the crossing bounds and the
spare table; and all 30 bad cases failed as they must, among them the clock
report's new one (``clk_smp`` and ``clk_core`` in ``capture`` against
1.0 ns) and the power report's (a sound run against 0.1 mW).

Then ``make -j3 handoff THREADS=2`` built release 1.7's views and read them
back as a chip top would: the top's global route reaches all 168 signal
pins, and the port figures of every mode and corner's Liberty view match
the routed block within 8 ps. ``doc/pins.rst``, which the hand-off checks
against the new LEF, did not change, so the die, the pins and the LEF
footprint are release 1.6's. ``make handoff-readback-bad
handoff-check-bad`` failed every bad view as it must. ``make record``
changed none of the 17 figures of ``runs/signoff.csv``, and ``make
power-report`` gave 109.283 mW, within its limit of 110 mW.

The clock and power reports against their limits
------------------------------------------------

On release 1.6's layout (the working build of ``7928c6f``'s flow, final DEF
``2f1b1689...``, the release's), ``make clock-report`` at ``34043bb``:

::

    func   smp        5391      7        3.436     0.383  FAIL insertion over 3.40 ns
    func   core       2746      8        3.449     0.372  FAIL insertion over 3.402 ns
    func   ahb         392      3        3.364     0.323  PASS
    shift  smp        5391      7        3.377     0.383  PASS
    shift  core       2746      8        3.399     0.372  PASS
    shift  ahb         392      3        3.380     0.323  PASS
    shift  tck        8529     18        3.399     0.405  PASS
    capture smp        5391      7        3.436     0.383  FAIL insertion over 3.40 ns
    capture core       2746      8        3.449     0.372  FAIL insertion over 3.402 ns
    capture ahb         392      3        3.380     0.323  PASS
    capture ahb/tck     392      3        3.380     0.323  PASS

and ``make power-report`` on release 1.6's sign-off run:
``FAIL power: 110.905 mW on the workload, over the limit of 110.0 mW``.

On this release's layout, ``make clock-report``:

::

    func   smp        5391      7        3.257     0.344  PASS
    func   core       2746      8        3.283     0.342  PASS
    func   ahb         392      3        3.151     0.266  PASS
    shift  smp        5391      7        3.196     0.344  PASS
    shift  core       2746      8        3.228     0.342  PASS
    shift  ahb         392      3        3.164     0.266  PASS
    shift  tck        8529     18        3.228     0.376  PASS
    capture smp        5391      7        3.257     0.344  PASS
    capture core       2746      8        3.283     0.342  PASS
    capture ahb         392      3        3.164     0.266  PASS
    capture ahb/tck     392      3        3.164     0.266  PASS

and ``make power-report``: ``power: 109.283 mW on the workload, within the
limit of 110.0 mW``.

Figures, before (release 1.6, :doc:`release-7`) and after
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - synthesis cells
     - 37,230
     - 37,230
   * - cell area
     - 545,050 um2
     - 547,610 um2 (59.2% of the space left for cells at placement)
   * - worst setup at ``ss_100C_1v60`` (all modes)
     - +1.032 ns
     - +1.067 ns
   * - worst hold at ``ff_n40C_1v95``
     - +0.110 ns
     - +0.157 ns
   * - insertion / skew, ``func`` and ``capture``
     - ``clk_smp`` 3.436 / 0.383, ``clk_core`` 3.449 / 0.372, ``hclk``
       3.364 / 0.323 ns
     - ``clk_smp`` 3.257 / 0.344, ``clk_core`` 3.283 / 0.342, ``hclk``
       3.151 / 0.266 ns
   * - insertion, ``shift``; ``tck`` over the three trees
     - 3.377 / 3.399 / 3.380 ns; 3.399 / 0.405 ns
     - 3.196 / 3.228 / 3.164 ns; 3.228 / 0.376 ns
   * - port-register skew, worst of all modes and corners
     - 0.157 ns
     - 0.142 ns
   * - clock-pin slew at tt
     - 147.71 ps
     - 147.09 ps
   * - global route
     - 0 over, 2 edges full
     - 0 over, 1 edge full
   * - IR drop, worst rail (``VSS`` at ``g_basis[0]``)
     - 1.9520% (35.136 mV)
     - 1.9546% (35.182 mV)
   * - longest tie net
     - 69.4 um
     - 69.7 um
   * - power on the workload (``make power-report``)
     - 110.905 mW (clock network 23.656)
     - 109.283 mW (clock network 21.755, registers 19.155, logic 10.793,
       SRAM macros 57.580, leakage 0.135)
   * - scan flops, chains
     - 8,511 in 8
     - 8,511 in 8
   * - bench, mutants, coverage
     - 12/12 (18/18 items), 28/30 and 18/20
     - 12/12 (18/18 items), 28/30 and 18/20; coverage 99.7% of lines and
       99.3% of branches by the design's own bench

Not met: the IR drop is 0.05 mV higher at its worst node, and the longest
tie net 0.3 um longer, than release 1.6's; :doc:`clock-6` gives what was
tried for the drop.

CI (``.ci/run`` on a clean clone with an empty home folder) passed in
571 s on ``f3b1a82`` and in 493 s on ``12df670``, which differs from it in
records only.
