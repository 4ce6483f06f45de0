eco-1: revision 1.1 as an ECO on release 1.0
============================================

Revision 1.1 (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2 for overruns, ``ID``
0x4B43_0101) was put on release 1.0's routed database by ``make eco1``, as
``doc/plan.rst`` (Revision 1.1) describes. It is an all-layer ECO, since
release 1.0 holds no spare cells: new cells take free sites of the base
layers and their wires use every routing layer. The figures below are from
the whole sign-off run of the ECO layout that wrote the record
(``signoff run signoff/kcal_eco1.toml --record``, commit ``db92171``, run
folder ``build/signoff/eco1_record``), which gave **SIGNOFF PASS** with 31
checks, ``frozen`` and ``goals`` among them. The release run
(:doc:`release-2`) repeats the ECO from a clean checkout.

.. image:: eco-1.png
   :width: 600

The picture shows the die with its SRAMs in grey, the cells that the ECO
added in red, the two new flops in green and the cells that it removed in
blue.

The patch
---------

``eco/rtl.patch`` widens ``kcal_regs``' interrupt registers to three bits,
sets bit 2 on each overrun event, and changes ``ID``; ``kcal_ahb`` passes
three bits of write data. ``eco/tb.patch`` adds the bench checks of
``doc/verification.rst`` (Revision 1.1). Both are applied to a copy in
``build/eco1/src``.

The stage
---------

::

   eco_cone: registers: 8427 in the layout, 8429 resynthesized, 2 new, 0 gone
   eco_cone: 1 registers differ by the equivalence report
   eco_cone: changed register u_ahb.hrdata[0]$_DFFE_PN0P_ D
   eco_cone: changed register u_ahb.hrdata[2]$_DFFE_PN0P_ D
   eco_cone: changed register u_ahb.u_regs.irq$_DFF_PN0_ D
   eco_cone: 278 cells copied, 169 nets reused, 35 cells swept
   eco1: new cells legalized, largest move 109.7 um, no layout cell moved
   eco1: u_ahb.u_regs.irq_enable\[2\]$_DFFE_PN0P_ on clock_leaf_ahb_5_1_out, in the chain ahead of u_ahb.basis_write_addr\[3\]$_DFFE_PN0P_
   eco1: u_ahb.u_regs.irq_status\[2\]$_DFF_PN0_ on clock_leaf_ahb_5_7_out, in the chain ahead of u_ahb.reg_write_index\[3\]$_DFF_PN0_
   eco1: 41 buffers added by the repair of the new nets
   eco1: 535 nets to route
   eco1: 0 markers left

Random patterns alone did not find ``hrdata[0]``, whose only change is bit 0
of ``ID``: the read that shows it needs a register read at address 0, which
no pattern hit. The equivalence checker's comparison of the two syntheses
found it with a counterexample, and the other two changed registers read a
new register. The cones of ``hrdata[0]`` and ``hrdata[2]`` are large (241
and 249 cells) because each reaches every readable register's bit through
the read select, counters included.

Sign-off's count of the changes against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bound
   * - ``cells_added``
     - 321
     - 340
   * - ``cells_removed``
     - 35
     - 331
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 928
     - 1,000

``frozen`` passed with ports, pins, pin order, outline, placement and clock
tree kept; its ``except`` names the two new flops (the only new clock sinks)
and the 35 swept cells.

Before and after
----------------

Release 1.0 is the release run :doc:`release-1`; the ECO is the release
run :doc:`release-2`, whose figures equal those of the run above. Slack
includes uncertainty and the 5% derates.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.0, setup / hold (ns)
     - ECO, setup / hold (ns)
   * - ``func``, ``ss_100C_1v60``
     - +0.860 / +0.301
     - +0.860 / +0.301
   * - ``func``, ``tt_025C_1v80``
     - +2.958 / +0.149
     - +2.958 / +0.149
   * - ``func``, ``ff_n40C_1v95``
     - +3.351 / +0.088
     - +3.351 / +0.088
   * - ``shift``, ``ss_100C_1v60``
     - +9.076 / +0.558
     - +9.076 / +0.558
   * - ``shift``, ``tt_025C_1v80``
     - +9.949 / +0.258
     - +9.949 / +0.258
   * - ``shift``, ``ff_n40C_1v95``
     - +10.264 / +0.126
     - +10.264 / +0.126
   * - ``capture``, ``ss_100C_1v60``
     - +0.860 / +0.558
     - +0.860 / +0.558
   * - ``capture``, ``tt_025C_1v80``
     - +3.566 / +0.258
     - +3.567 / +0.258
   * - ``capture``, ``ff_n40C_1v95``
     - +4.047 / +0.126
     - +4.046 / +0.126

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO
   * - mean insertion at ss, ``clk_smp`` / ``clk_core`` / ``hclk`` (ns)
     - 2.938 / 3.128 / 3.018
     - 2.939 / 3.129 / 3.028
   * - latest clock pin at ss, ``func`` (ns)
     - 3.276 / 3.557 / 3.328
     - 3.279 / 3.558 / 3.332
   * - skew at ss, ``func`` (ns)
     - 0.394 / 0.569 / 0.297
     - 0.396 / 0.568 / 0.302
   * - clock-pin slew at tt (ps)
     - 122
     - 122
   * - static IR drop, VDD / VSS
     - 1.90% / 2.43%
     - 1.90% / 2.43%
   * - power, workload at tt (mW)
     - 154.9
     - 154.9
   * - DRC (KLayout deck, router)
     - 0 / 0
     - 0 / 0
   * - cells placed, cell area (um2)
     - 45,984, 519,483
     - 46,273, 521,095
   * - wire length (um)
     - 2,867,818
     - 2,892,622

The latest clock pins are those of ``make clock-report`` on sign-off's
parasitics; ``clk_core`` is over its 3.5 ns limit on both layouts
(``signoff/pending``).

Trials
------

The stage was run on the same database several times while it was written.
Each trial that failed changed the script, not the bounds of the design:

* The first connection of a new flop to its ``hclk`` leaf stopped
  (``ODB-0373``), because tree nets are held from repairs. The stage lifts
  the hold for the new pin only.
* The new flops' reset came from the port's first buffer, 0.61 ns too early
  for the removal check. The cut signals are now taken from the buffer
  branch that serves the cells nearest the cone.
* Without repair, the synthesized cone's cells drove wires of up to 100 um:
  89 pins over the 1 ns slew (2.86 ns worst) and SRAM outputs loaded with
  178 fF. A repair of the new and touched nets with the layout held added
  about 40 buffers and left one pin at 1.04 ns, which 20% slew and
  capacitance margins cleared.
* New names were first created with bare brackets, which the DEF and netlist
  writers took for bus bits, so power and IR drop could not read the
  parasitics. They are now escaped as the database does.

The bounds of the plan were written after the first trials. The first
ceilings, 310 added cells and 550 rerouted nets, left out the repair buffers
and the neighbours that detailed routing rips up; trials measured 321 to 324
added cells and 902 to 928 rerouted nets, and the bounds were set to 340 and
1,000 with those causes.

Not run
-------

No separate timing of the hand-off views of the ECO against the release's
views was made beyond the read-back of :doc:`release-2`. The bench checks of
bit 2 have the weaknesses that ``doc/verification.rst`` lists.
