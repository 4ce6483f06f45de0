release-2: release 1.1
======================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
commit ``f1ecf28`` with an empty ``build/``, beside the locked limits, then
``make -j3 handoff THREADS=2``, ``make handoff-readback-bad``, ``make
handoff-check-bad`` and ``make record`` in the same checkout (run folders
``build/signoff/full`` and ``build/signoff/eco1``). It took 74 minutes from
the first stage to the hand-off: 4 minutes to release 1.0's routed
database, 4 more for the ECO, 29 minutes for each of the two sign-off runs,
then the project's checks and the hand-off.

Sign-off passed with the release bars for both layouts. The project's own
checks passed on both routed netlists, but for ``make clock-report``, which
fails on ``clk_core``'s insertion in both (``signoff/pending``). The block
is therefore not signed off.

Release 1.0 rebuilds unchanged: the routed DEF of this run is byte for byte
the one of :doc:`release-1`, and the ECO's DEF is the one of :doc:`eco-1`.

.. image:: route-6.png
   :width: 600

Sign-off
--------

::

   SIGNOFF PASS kcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kcal_eco1: 32 passed; not applicable: rebuilt, levels

The ``kcal`` run checks release 1.0's layout and RTL, the ``kcal_eco1`` run
the ECO's layout against the patched RTL, its resynthesis (``equiv``) and
release 1.0's layout (``frozen``). Both include the lock, which passed.
``faults`` planted release 1.0's RTL in the patched copy, and the patched
bench failed on it. ``record`` compared both runs with
``runs/signoff.csv``, which ``make record`` then rewrote from these two
reports; it changed three figures of ``kcal`` that the earlier record had
from another run (cell area 520,791 to 519,483 um2, wire length 2,856,500
to 2,867,818 um, timed endpoints 57,407 to 57,409).

.. list-table::
   :header-rows: 1

   * - figure
     - ``kcal`` (release 1.0)
     - ``kcal_eco1`` (release 1.1)
   * - worst setup, ss (ns)
     - +0.860
     - +0.860
   * - worst hold, ff (ns)
     - +0.088
     - +0.088
   * - static IR drop, VDD / VSS
     - 1.90% / 2.43%
     - 1.90% / 2.43%
   * - power, workload, ``func``, tt (mW)
     - 154.9
     - 154.9
   * - cells at synthesis / placed
     - 37,290 / 45,984
     - 36,868 / 46,273
   * - mutants, coverage
     - 30/30, 19/20; 99.6% / 99.3%
     - 30/30, 19/20; 99.6% / 99.5%
   * - ECO: added, removed, resized, moved, rerouted
     -
     - 321, 35, 0, 0, 928

Own checks
----------

::

   func   core       2701      8        3.558     0.568  FAIL limits 3.5 and 0.6 ns
   capture core       2701      8        3.558     0.568  FAIL limits 3.5 and 0.6 ns
   PASS chain 0: 381 flops, 1404 bits delivered intact
   scan shift: PASS in 6 s
   clock controllers: PASS in 12 s
   four-state reset: PASS in 0 s
   crossing bounds: PASS in 50 s

These lines are the ECO's. On release 1.0 ``make clock-report`` read
``clk_core`` at 3.557 ns in ``func`` and ``capture`` and failed the same
way; the chain, controller (zero delay, and with the routed delays at ss and
ff), four-state reset and crossing checks passed, and every check failed its
bad input. On the ECO the ``hclk`` chain holds 381 flops with the two new
ones, and the reset check ran on the patched RTL.

.. list-table::
   :header-rows: 1

   * - ``make clock-report``, latest pin / skew (ns)
     - ``clk_smp``
     - ``clk_core``
     - ``hclk``
   * - release 1.0, ``func``
     - 3.276 / 0.394
     - 3.557 / 0.569
     - 3.328 / 0.297
   * - release 1.1, ``func``
     - 3.279 / 0.396
     - 3.558 / 0.568
     - 3.332 / 0.302
   * - release 1.1, ``shift``
     - 3.206 / 0.396
     - 3.489 / 0.569
     - 3.345 / 0.302
   * - release 1.1, ``capture``
     - 3.279 / 0.396
     - 3.558 / 0.568
     - 3.345 / 0.302

Hand-off
--------

``make handoff`` built release 1.1's views from the ECO's database: GDS,
LEF, netlists, SPEF at three corners and Liberty views of every mode at
three corners, and read them back. Each view agreed with the abstract in its
168 pins, the chip top's global route reached every pin, and the port arcs
agreed with the routed block within 7 ps at ss and 3 ps at tt in ``func``.
The pin table check passed, so ``doc/pins.rst`` is unchanged. The two bad
read-back cases and the bad abstract failed as they must.

Not run
-------

CI (``.ci/run``) ran on a clean checkout of ``737c2d8``, two commits later
with only CI changes, with an empty ``HOME``, and passed in 593 s. No DRC or
LVS was run on the hand-off GDS beyond sign-off's on the final GDS, which
is the same file.
