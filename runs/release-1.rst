release-1: release 1.0
======================

**SIGNOFF PASS** with the release bars, from a clean checkout of commit
``f81d13c`` with an empty ``build/``:
``make signoff THREADS=8 SIGNOFF_ARGS=--release``, then ``make -j3 handoff
THREADS=2``, ``make handoff-readback-bad`` and ``make handoff-check-bad`` in
the same checkout (run folder ``build/signoff/full`` of that checkout). The
project's own checks ran as part of ``make signoff`` and passed, and every
check that the project writes failed on its bad input. The release commit,
``ef6b293``, changes no design, constraint or flow file of ``f81d13c``
but the picture-width option of ``flow/image.tcl``; it adds this record,
the README, ``runs/route-5.png`` and the references of the integration
notes. The routed DEF of this run is identical to the one of
:doc:`clock-2`'s final layout.

.. image:: route-5.png
   :width: 600

Sign-off
--------

::

   PASS  design       14 of 14 items passed
   PASS  size          2 of 2 items passed
   PASS  structure     7 of 7 items passed
   PASS  grid          7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  placement     4 of 4 items passed
   PASS  antenna       1 of 1 items passed
   PASS  crossings     9 of 9 items passed
   PASS  equiv         6 of 6 items passed
   PASS  parasitics    3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      15 of 15 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage      3 of 3 items passed
   PASS  routing       6 of 6 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       27 of 27 items passed
   PASS  exceptions    3 of 3 items passed
   PASS  sdc          35 of 35 items passed
   PASS  power         5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir            2 of 2 items passed
   PASS  mutants       2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl           7 of 7 items passed
   PASS  drc           3 of 3 items passed
   PASS  goals         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kcal: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clean checkout, because the locked
limits that it compares against are kept outside the repository; it
passed in the working tree (``make bench``, ``build/signoff/bench``), and
``signoff/kcal.limits.toml`` is the locked file unchanged. ``rtl`` notes
that 177 of 25,863 compare points rest on 20,000 random cycles rather than
a proof, and ``mutants`` that survivor 101 (``u_smp.u_hilbert.in_valid``)
stays, whose proof is in ``doc/verification.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, all modes and corners
     - +0.860 ns (func and capture, ``ss_100C_1v60``)
   * - worst hold slack, all modes and corners
     - +0.088 ns (func, ``ff_n40C_1v95``)
   * - port-register skew, worst
     - 0.29 ns (``tck`` in shift, limit 1.2 ns)
   * - clock-pin slew at ``tt_025C_1v80``
     - 122 ps (limit 150 ps)
   * - worst slew at ``ss_100C_1v60``
     - 0.727 ns (limit 1 ns)
   * - IR drop, VDD and VSS
     - 1.90%, 2.43% (limit 3%)
   * - power (workload, ``ss``)
     - 154.9 mW
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
   * - die, cells
     - 3,687,637 um2 (goal at most 3,690,000), 37,290 synthesized, 45,984
       placed
   * - mutants, coverage
     - 30/30 and 19/20; 99.6% of lines, 99.3% of branches
   * - map bank swap
     - 1,165 ``clk_core`` cycles (goal at most 1,200)

Own checks
----------

``make clock-report`` (insertion delay and skew at ``ss_100C_1v60``,
extracted, limits 3.5 and 0.6 ns):

::

   func    smp   5352  7   3.181  0.331  PASS
   func    core  2701  8   3.383  0.467  PASS
   func    ahb    382  3   3.219  0.236  PASS
   shift   smp   5352  7   3.117  0.331  PASS
   shift   core  2701  8   3.320  0.467  PASS
   shift   ahb    382  3   3.230  0.236  PASS
   capture smp   5352  7   3.181  0.331  PASS
   capture core  2701  8   3.383  0.467  PASS
   capture ahb    382  3   3.230  0.236  PASS

``make checks`` on the routed netlist: scan shift through all 8 chains
(1,404 bits, 379 to 1,340 flops a chain), both clock controllers without
delays and with the routed delays at ss and ff (96 full-width pulses in 48
captures at each root, no runt), the four-state reset and the crossing
bounds (41 crossings) pass. ``make checks-bad`` and ``clock-report-bad``
fail each check on its bad input.

Hand-off views
--------------

``make handoff`` built the merged GDS, the abstract (168 signal pins on met2
and met3, supplies on met4, nothing on met5), the netlists, Liberty and SPEF
at the three corners and an SDC per mode, and read them back: the abstract
and each Liberty view agree on 168 pins, the chip top's global route
reaches all of them, the port arcs of the views match the routed block
within 7 ps (ss), 3 ps (tt) and 2 ps (ff) with no arc through an SRAM, and
every abstract pin matches its GDS label and a netlist port. The pin table
of ``doc/pins.rst`` matches the abstract. The read-back failed an abstract
with a moved pin and one with a missing pin, as it must.

What was not run: DRC and LVS of the hand-off GDS as a file of its own
(it is a copy of the final GDS that sign-off checked), a detailed route of
the chip top, and Liberty views of shift and capture.

Later finding
-------------

The insertion figures above came from the router's own extraction, which
reads the large clock nets 5 to 20% below sign-off's extraction of the same
layout. On sign-off's parasitics ``clk_core``'s latest register clock pin is
3.557 ns in ``func`` and ``capture``, over the 3.5 ns target, so release 1.0
does not meet it (:doc:`handoff-2`). The item stands in ``signoff/pending``.
