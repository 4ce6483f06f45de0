release-5: release 1.4
======================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
commit ``adecf21`` with an empty ``build/``, beside the locked limits, then
``make -j3 handoff THREADS=2``, ``make handoff-readback-bad
handoff-check-bad`` and ``make record`` in the same checkout. Run folder
``build/signoff/full``. It took 26 minutes in all, with the hand-off
running beside it on the first whole run.

.. image:: route-9.png
   :width: 600

The first whole run, of commit ``5d5438c``, passed every check but the
record, whose figures were release 1.2's (setup +0.338 ns, 36,868 cells at
synthesis). ``make record`` wrote its figures into ``runs/signoff.csv``,
and ``adecf21`` differs from ``5d5438c`` only in that record and in
documents. The final DEF of both runs, and of the trial layout of the same
flow in the working build, has the same sha256 (``0056eeca...``).

Sign-off
--------

::

   PASS  slack        72 of 72 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kcal: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (:doc:`release-4`)
     - release 1.4
   * - cells at synthesis
     - 37,819
     - 37,819
   * - placed cells, cell area
     - 46,017, 516,527 um2
     - 49,728, 531,397 um2
   * - cell area over the 0.879 mm2 left for cells
     - 58.8%
     - 60.5%
   * - worst setup at ``ss_100C_1v60``
     - +0.338 ns
     - +0.864 ns (``u_smp.u_fit.coefficient[5][16]``)
   * - worst hold at ``ff_n40C_1v95``
     - +0.033 ns
     - +0.091 ns
   * - global-route overflow over the adjusted capacity
     - up to 4 tracks allowed
     - 0 tracks, ``GLOBAL_ROUTE_OVERFLOW_MAX`` 0
   * - insertion, ``clk_smp`` / ``clk_core`` / ``hclk`` in ``func``
     - 3.110 / 3.203 / 2.977 ns
     - 3.249 / 3.369 / 3.232 ns
   * - skew, ``clk_smp`` / ``clk_core`` / ``hclk``
     - 0.393 / 0.361 / 0.201 ns
     - 0.323 / 0.362 / 0.285 ns
   * - ``tck`` in ``shift`` over the three trees
     - 3.145 ns, 0.496 ns
     - 3.337 ns, 0.437 ns
   * - IR drop, VDD / VSS
     - 1.90% / 2.47%
     - 1.90% / 2.51%
   * - power, workload, ``func``, tt
     - 152.97 mW
     - 153.65 mW
   * - ``bench_swap_cycles``
     - 1,165
     - 1,165
   * - port-register skew, clock-pin slew
     - 0.16 ns, 114 ps
     - 0.19 ns, 116 ps
   * - scan flops on the chains
     - all but ``irq_mask`` and the 26 spare flops
     - 8,446, every register

The insertion rose by up to 0.25 ns (``hclk``) and stays inside the
3.40 ns of this release. ``clk_core``'s latest pin is now a divider
register in the north-east corner, reached up channel B and east along the
north edge. VSS drop rose by 0.04 points because the read gap moved 6 um
south, so the assumed met5 VSS strap at y = 600 um no longer meets the
block's met4 stripes over the phase column.

Own checks
----------

All pass on the routed netlist: ``make clock-report`` in every mode (table
in :doc:`respin-1`, the same figures), the scan shift through all 8
chains, the clock controllers at zero delay and with routed delays at ss
and ff, test mode entry and exit at ss and ff (0 runts at any root), the
overrun bench at gate level, the four-state reset, the crossing bounds (41
crossings, 506 endpoints) and ``check-spares`` (13 groups, 208 cells, 26
flops on their domain's tree and chain). Each of the 20 bad cases failed
as it must.

The ten longest signal nets, from ``make long-nets``:

::

   net        length_um  driver                    loads  wire_pf  far-end slew_ns
   _31246_       1398.9  _60622_/LO (conb_1)          35   0.2445  0.248
   _31247_       1220.7  _60623_/HI (conb_1)           4   0.2192  0.433
   net21319      1220.6  load_slew25742/X (buf_12)     2   0.2725  0.494
   net13165      1037.2  rebuffer13164/Y (inv_6)       2   0.1730  0.541
   net9657       1021.8  rebuffer9657/Y (inv_4)        1   0.1758  0.781
   net3612        982.6  rebuffer3612/Y (inv_8)        2   0.1870  0.493
   net8861        948.8  rebuffer8861/X (buf_4)        1   0.1562  0.697
   net1078        937.9  rebuffer1078/Y (inv_12)       4   0.2018  0.532
   net1035        911.0  rebuffer1035/Y (inv_16)       7   0.1962  0.454
   net21094       897.3  max_length25486/X (buf_6)     1   0.1813  0.618

None is longer than 1.4 mm, where trial 2b of :doc:`respin-1` had ten of
1.8 to 2.1 mm round the phase column. The two longest are constant nets
from tie cells (the functional value of the controllers' scan enables and
of the phase feed), whose timing does not count. The slowest far end of a
timed net is 0.781 ns, into a full adder.

Hand-off
--------

``make handoff`` built release 1.4's views from ``build/final`` (GDS, LEF,
Liberty for each mode at ss, tt and ff, SPEF per corner, netlists, SDC per
mode) and read them back: 168 signal pins in every view, the top's global
route reaching all of them, port arcs within 7 ps of the routed block. The
pin table check found ``doc/pins.rst`` equal to the new LEF, so the die,
the pins and the footprint are release 1.3's. The bad cases (a moved pin,
a missing pin, an abstract without a pin) failed. ``make record`` changed
no figure.

CI
--

``.ci/run`` on a clean clone of ``5d5438c`` with an empty HOME and a bare
environment passed (``make test THREADS=8``) in 6 minutes beside the first
whole run.
