eco-2: revision 1.2 as a metal-only ECO on release 1.2
=====================================================

Revision 1.2 (``IRQ_SET`` at 0x0024, ``CTRL.irq_mask``, ``ID``
0x4B43_0102; :doc:`../doc/interface`) was put on release 1.2's routed
database by ``make eco2-patch`` and the ECO layout stage of ``make
signoff``, by the method of ``doc/plan.rst`` (Revision 1.2, ECO method).
Every figure below is from the release run :doc:`release-4` (clean
checkout of commit ``5c848bf``, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, run folders ``build/signoff/full`` for release
1.2 rebuilt and ``build/signoff/eco2`` for the ECO), which gave **SIGNOFF
PASS** for ``kcal`` and for ``kcal_eco2``.

.. image:: eco-2.png
   :width: 600

.. image:: eco-2-zoom.png
   :width: 600

The pictures (``scripts/eco2_map.py``) show the SRAMs in grey, the spare
groups in green, the 21 spares used in red, the 49 nets whose pins changed
in blue and the 33 neighbour nets that detailed routing also rerouted in
orange; the second is a close-up of the north of channel A, where all
three groups used lie.

The start
---------

The start is release 1.2's final DEF, rebuilt by ``make signoff`` in the
same checkout. It is byte for byte the DEF of a separate ``make layout
THREADS=8`` of release 1.2's commit ``3ca12ba`` on the same machine:
sha256 ``a914ca2327141975e54fb19debfae52540dc958431ed7e64fb742cff2180eb3c``
for both (1,154,122 lines).

The logic difference
--------------------

Revision 1.2's synthesis has 37,819 cells against revision 1.1's 36,868.
The two netlists differ at 39 register inputs: ``hrdata[31:0]``,
``hreadyout``, ``hresp``, ``reg_write``, ``irq`` and ``irq_status[2:0]``
of ``u_ahb``; ``u_ahb.u_regs.irq_mask`` is new. The cut
(``eco/rev1.2/cut.txt``) moves two inputs (``_30714_/A2`` to ``_00979_``,
which admits index 9 to the data-phase region decode and puts the 30
``hrdata`` inputs and the response flops right; ``_57814_/A`` to its tie),
gives seven nets a new function (``_01233_``, ``_01120_``, ``_01333_``:
the set of ``IRQ_STATUS`` bits 0 to 2 by an ``IRQ_SET`` write; ``_29999_``:
``ahb_irq`` gated by the mask; ``_01240_`` and ``_01258_``: the ``CTRL``
read of bit 1 and its update) and gives ``irq_mask`` its data. The solver
proved the patched netlist equal to revision 1.2's synthesis at all 426
compared inputs and at ``irq_mask``'s data.

The patch is 21 cells, all spares, against revision 1.1's 321 added and 35
removed (:doc:`eco-1`):

.. list-table::
   :header-rows: 1

   * - type
     - cells
   * - ``a21oi_2``, ``buf_4``, ``dfrtp_1``, ``mux2_2``, ``or2_2``
     - 1 each
   * - ``a22o_2``, ``nand2_2``
     - 2 each
   * - ``and2_2``, ``inv_2``
     - 3 each
   * - ``nor2_2``
     - 6

Spares assigned
---------------

From ``build/eco2/patch/patch.rpt`` (position of the cell, and the distance
from it to the farthest pin of its nets):

::

   spare_a_ahb_2_dfrtp_1 dfrtp_1 (549.7, 1357.3) 229.0   irq_mask
   spare_a_ahb_2_nand2_1 nand2_2 (548.8, 1351.8) 28.1
   spare_a_ahb_2_or2_1   or2_2   (544.2, 1354.6) 73.8
   spare_a_ahb_1_nor2_2  nor2_2  (523.0, 1039.0) 305.2
   spare_a_ahb_1_nor2_1  nor2_2  (520.7, 1039.0) 193.1
   spare_a_smp_3_nor2_2  nor2_2  (654.1, 1215.8) 216.7
   spare_a_smp_3_and2_1  and2_2  (651.4, 1218.6) 207.2
   spare_a_ahb_2_nor2_1  nor2_2  (543.3, 1357.3) 99.6
   spare_a_ahb_2_inv_1   inv_2   (541.9, 1357.3) 98.2
   spare_a_ahb_2_mux2_1  mux2_2  (546.5, 1354.6) 38.2
   spare_a_ahb_2_nor2_2  nor2_2  (542.3, 1351.8) 27.3
   spare_a_smp_3_nor2_1  nor2_2  (653.2, 1213.1) 131.6
   spare_a_ahb_1_nand2_2 nand2_2 (519.8, 1036.3) 82.4
   spare_a_smp_3_inv_2   inv_2   (650.4, 1215.8) 131.5
   spare_a_ahb_2_and2_1  and2_2  (545.6, 1357.3) 49.3
   spare_a_smp_3_a22o_1  a22o_2  (658.7, 1213.1) 212.9
   spare_a_ahb_2_a22o_1  a22o_2  (544.6, 1351.8) 37.6
   spare_a_ahb_2_inv_2   inv_2   (542.8, 1354.6) 53.5
   spare_a_ahb_2_a21oi_1 a21oi_2 (547.9, 1349.1) 46.6
   spare_a_ahb_1_and2_1  and2_2  (520.7, 1047.2) 282.8
   spare_a_ahb_2_buf_1   buf_4   (541.9, 1349.1) 53.2   for the weak driver _30954_

Groups: ``spare_a_ahb_2`` 12, ``spare_a_ahb_1`` 4, ``spare_a_smp_3`` 5
(a combinational spare of a ``clk_smp`` group serves ``hclk`` logic; only
a flop's group is bound to its domain). No cell of the old cones was left
without loads, so no cell was tied. ``make check-spares`` with the list of
used spares passes on the ECO layout (21 used connected, 187 tied, flops on
their domain's tree) and fails on a used spare that is not listed and on a
listed spare that is still tied.

The comment in ``signoff/kcal_eco2.toml`` that lists the spares used
(commit ``d7846b8``, kept unchanged at release 1.3) was written from the
assignment before the swaps and names 19 spares. The layout uses the 21
above. Listed but not used are ``spare_a_ahb_1_a22o_1``, whose function
(bit 2 of ``IRQ_STATUS``) went to ``spare_a_ahb_2_a21oi_1`` and
``spare_a_ahb_2_inv_2`` beside its old driver, and
``spare_a_ahb_1_nand2_1``, swapped for ``spare_a_ahb_1_nand2_2``.
``spare_a_ahb_2_buf_1`` was added for the weak driver. The list that the
check read (``build/eco2/patch/spares_used.txt``) is the layout's, so the
check and the figures above are not affected. Only the comment is wrong.

Nets rerouted and layers changed
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bound (``signoff/kcal_eco2.toml``, committed before the first run)
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
     - 0
   * - ``nets_rerouted``
     - 82: 49 with changed pins (21 of them new), 33 neighbours
     - 91

The first trial of the layout, with the assignment before the swaps of
step 4 of the plan, rerouted 133 nets (85 neighbours), 42 over the bound,
and failed the slew and load limits; the bound was kept and the assignment
was fixed (plan, Revision 1.2).

Wires and vias changed, by layer (``scripts/rerouted_nets.py``): li1 189,
mcon 189, met1 1,283, met2 1,431, met3 665, met4 139, via 436, via2 287,
via3 86; met5 and via4 none. The li1 and mcon shapes are the router's pin
access at the top level (123 places of li1 at the top, none inside a cell
definition, by ``scripts/base_layers.py``); the cells and the base layers
are unchanged: sign-off's ``frozen`` passes with ports, pins, pin order,
outline, placement, clock tree, base layers, met5 and via4 held. Global
routing had no overflow beyond release 1.2's own, the router and the
checker left no marker beyond release 1.2's, and no net broke an antenna
rule.

Before and after
----------------

Slack (ns) by sign-off on its own extraction, with uncertainty and derates;
release 1.2 is the rebuilt layout of the same run.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.2, setup / hold
     - ECO, setup / hold
   * - ``func``, ``ss_100C_1v60``
     - +0.338 / +0.123
     - +0.338 / +0.123
   * - ``func``, ``tt_025C_1v80``
     - +3.045 / +0.057
     - +3.045 / +0.057
   * - ``func``, ``ff_n40C_1v95``
     - +3.407 / +0.033
     - +3.407 / +0.033
   * - ``shift``, ``ss_100C_1v60``
     - +9.113 / +0.173
     - +9.113 / +0.174
   * - ``shift``, ``tt_025C_1v80``
     - +9.951 / +0.088
     - +9.951 / +0.088
   * - ``shift``, ``ff_n40C_1v95``
     - +10.276 / +0.056
     - +10.276 / +0.056
   * - ``capture``, ``ss_100C_1v60``
     - +0.338 / +0.123
     - +0.338 / +0.123
   * - ``capture``, ``tt_025C_1v80``
     - +3.477 / +0.057
     - +3.477 / +0.057
   * - ``capture``, ``ff_n40C_1v95``
     - +3.997 / +0.033
     - +3.997 / +0.033

The nets with changed pins have at least +2.706 ns of setup and +0.325 ns
of hold slack at the flow's slow and fast corners (``build/eco2/final``
timing report).

Clock insertion (latest pin) and skew at ss by ``make clock-report`` on
each layout's extraction (ns):

.. list-table::
   :header-rows: 1

   * - mode, domain
     - release 1.2
     - ECO
   * - ``func`` and ``capture``, ``clk_smp``
     - 3.108 / 0.392
     - 3.110 / 0.393
   * - ``func`` and ``capture``, ``clk_core``
     - 3.203 / 0.361
     - 3.203 / 0.361
   * - ``func``, ``hclk``
     - 2.977 / 0.202
     - 2.977 / 0.201
   * - ``capture``, ``hclk`` (and ``hclk`` on ``tck``)
     - 3.001 / 0.202
     - 3.001 / 0.201
   * - ``shift``, ``clk_smp`` / ``clk_core`` / ``hclk`` trees
     - 3.042 / 0.392, 3.145 / 0.361, 3.001 / 0.202
     - 3.043 / 0.393, 3.145 / 0.361, 3.001 / 0.201
   * - ``shift``, ``tck`` over all 8,463 sinks of the three trees
     - 3.145 / 0.496
     - 3.145 / 0.496

The ``tck`` spread in ``shift`` is 0.496 ns on both layouts, inside the
plan's 0.50 ns and the 0.6 ns limit, with 0.004 ns to the plan: thin.

Static IR drop: VDD 1.899% / 1.899%, VSS 2.471% / 2.470% (limit 3%).
Power on the workload, ``func``, tt: 153.05 / 152.97 mW.

Function on the ECO
-------------------

In the ``kcal_eco2`` run: ``equiv`` (the ECO netlist against revision
1.2's synthesis) passes, ``bench`` and ``gatesim`` run revision 1.2's bench
on RTL and on the ECO netlist, ``faults`` shows that bench to fail on
release 1.2's RTL, and ``mutants`` and ``coverage`` run on revision 1.2's
RTL. The project's own checks on the ECO layout (``make signoff``, second
part) pass: the scan chains (8 chains, 1,404 bits intact), the clock
controllers at zero delay and with the routed delays at ss and ff, test
mode entry and exit at ss and ff, the overrun bench at gate level, the
four-state reset, the crossing bounds, ``check-spares`` with the used list,
``clock-report`` and the base-layer comparison with both of its bad cases.
