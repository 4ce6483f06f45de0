release-3: release 1.2
======================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
commit ``5dfad8a`` with an empty ``build/``, beside the locked limits, then
``make -j3 handoff THREADS=2``, ``make handoff-readback-bad handoff-check-bad``
and ``make record`` in the same checkout (run folder ``build/signoff/full``).
It took 39 minutes: 11 to the final layout (the ECO's four rounds 6 of
them), 23 for sign-off, then the project's checks and the hand-off.

Release 1.2 rebuilds the layout from the RTL of record, which holds revision
1.1, with the clock tree of ``runs/clock-5``, spare cells, and every routed
stage timed on sign-off's extraction. Sign-off passed with the release bars,
and every check of the project's own passed, ``make clock-report``
included, so nothing is open. The layout is the same as that of the whole
run of ``a223c5e`` that ``runs/signoff.csv`` was written from (same commit
of the flow, same eight threads): the final DEF is byte for byte that
run's, and ``make record`` changed no figure.

.. image:: route-7.png
   :width: 600

Sign-off
--------

::

   PASS  slack        72 of 72 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kcal: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``runs/release-2``)
     - release 1.2
   * - worst setup, ss (ns)
     - +0.860
     - +0.338
   * - worst hold, ff (ns)
     - +0.088
     - +0.033
   * - port-register skew (ns, limit 1.2)
     - 0.29
     - 0.16
   * - clock-pin slew at tt (ps, limit 150)
     - 122
     - 114
   * - static IR drop, VDD / VSS (limit 3%)
     - 1.90% / 2.43%
     - 1.90% / 2.47%
   * - power, workload, ``func``, tt (mW)
     - 154.9
     - 153.0
   * - die area (um2), outline
     - 3,687,637, 1.600:1
     - 3,687,637, 1.600:1 (pins unchanged)
   * - cells at synthesis / placed
     - 36,868 / 46,273
     - 36,868 / 46,017 (208 spare cells)
   * - wire length (m)
     - 2.89
     - 2.82
   * - map bank swap (``clk_core`` cycles, limit 1,200)
     - 1,165
     - 1,165
   * - mutants, coverage
     - 30/30, 19/20; 99.6% / 99.5%
     - 30/30, 19/20; 99.6% / 99.5% (99.3% of branches by the design's
       bench alone, which binds at a release)

The setup slack fell by 0.52 ns. The worst path now runs from
``u_core.u_ctl.readback_map`` to ``u_core.u_ctl.reg_ack_data[6]``, a
register read-back across channel A in which the ECO's slew repairs left
two long wires behind ``buf_12`` drivers (0.32 and 0.36 pF, 0.9 ns into a
``buf_1`` each). The path still has 0.338 ns, and the ECO does not repair
setup above its 0.05 ns margin. Hold at ff fell to 0.033 ns, above the
50 ps of uncertainty that every hold check already carries.

Clocks
------

``make clock-report`` on the SPEF that the flow extracted from the final
DEF, which is sign-off's (``build/final/kcal_ss_100C_1v60.spef`` against
``build/signoff/full/parasitics/ss_100C_1v60.spef``, equal but for the
``*DATE`` line):

.. list-table:: latest pin / skew at ss with the 5% derate (ns)
   :header-rows: 1

   * - mode
     - ``clk_smp``
     - ``clk_core``
     - ``hclk``
   * - ``func``
     - 3.108 / 0.392
     - 3.203 / 0.361
     - 2.977 / 0.202
   * - ``shift``
     - 3.042 / 0.392
     - 3.145 / 0.361
     - 3.001 / 0.202
   * - ``capture``
     - 3.108 / 0.392
     - 3.203 / 0.361
     - 3.001 / 0.202

Every domain is within the plan's 3.35 ns and 0.50 ns in every mode
(release 1.1: ``clk_core`` 3.558 ns and 0.568 ns). The clock report run on
sign-off's own SPEF gives the same figures to the picosecond. The trim
stage added 110 delay cells on the routed extraction and routed five trunk
spans again, and the ECO met every check in four rounds, with the nets of
the test trees that missed a limit routed again on met3 and met4.

Spare cells
-----------

``make check-spares`` on the final DEF:

::

   group               channel  domain  cells  x (um)  y (um)  spread (um)
   spare_corner_smp_1  corner   smp     16/16  233.4   63.1    13.8
   spare_a_smp_1       a        smp     16/16  665.8   141.6   14.3
   spare_a_smp_2       a        smp     16/16  621.5   602.5   16.1
   spare_a_smp_3       a        smp     16/16  654.2   1216.4  15.2
   spare_a_ahb_1       a        ahb     16/16  521.8   1043.0  13.6
   spare_a_ahb_2       a        ahb     16/16  544.8   1353.0  13.3
   spare_a_core_1      a        core    16/16  735.3   798.3   12.4
   spare_b_core_1      b        core    16/16  1580.6  118.3   13.3
   spare_b_core_2      b        core    16/16  1581.2  863.9   9.7
   spare_b_core_3      b        core    16/16  1578.2  1276.4  13.6
   spare_b_smp_1       b        smp     16/16  1547.4  328.3   10.9
   spare_east_core_1   east     core    16/16  2074.8  510.0   12.4
   spare_east_core_2   east     core    16/16  2095.1  1007.8  14.3
   spare_table: all 13 groups and 208 cells present, inputs tied, outputs free, flops on their domain's tree

Each group's flops hang on a leaf of their own domain's tree. Sign-off's
equivalence, LVS, gate-level and timing checks passed with the spares in
the layout.

Own checks
----------

::

   func   core       2713      8        3.203     0.361  PASS
   shift  core       2713      8        3.145     0.361  PASS
   capture core       2713      8        3.203     0.361  PASS
   PASS chain 0: 381 flops, 1404 bits delivered intact
   scan shift: PASS in 4 s
   clock controllers: PASS in 9 s
   clock controllers: PASS in 4 s      (routed delays at ss)
   clock controllers: PASS in 5 s      (routed delays at ff)
   four-state reset: PASS in 0 s
   crossing bounds: PASS in 47 s

All eight chains delivered their 1,404 bits intact.

Every check failed its bad input as it must.

Hand-off
--------

``make handoff`` built release 1.2's views from the final database: GDS,
LEF, netlists, SPEF at three corners (the flow's own, equal to sign-off's)
and Liberty views of every mode at three corners, and read them back. Each
view agreed with the abstract in its 168 pins, the chip top's global route
reached every pin, and the port arcs agreed with the routed block within
7 ps at ss, 4 ps at tt and 2 ps at ff. The pin table check passed, so
``doc/pins.rst`` is unchanged from release 1.0. The two bad read-back cases
and the bad abstract failed as they must.

Not run
-------

CI (``.ci/run``) ran on clean checkouts with an empty ``HOME`` and without
the locked limits beside them, and passed in 602 s on ``3997169`` and in
570 s on ``3ca12ba``, the release commit. No DRC or LVS was run on the hand-off GDS beyond sign-off's on the
final GDS, which is the same file.
