power-1: release 1.4's power by domain, unit and idle bank
============================================================

Release 1.4 has no functional clock gate. Before gates are added, its power
on the workload is divided here by clock domain and by unit, and the SRAM
ports and register banks that sit idle are measured, so that a later release
can be compared with it.

``make power-report POWER_RUN=/var/cache/kcal-rel14b/signoff/full`` at
commit ``f952a9c`` read a whole sign-off run of commit ``adecf21`` (release
1.4, the layout of ``bb289ad``), which sign-off's power item gives as
``153.7 mW on the run test=workload, mode func, corner tt_025C_1v80``. The
workload lasts 276.25 us, about 13.8 sweeps, at ``clk_smp`` 89.99 MHz,
``clk_core`` 80.00 MHz and ``hclk`` 50.00 MHz. The script took 4 s and wrote
``build/power/power_report.rst``. ``make power-report-bad`` failed its bad
case as it must (``FAIL _00004_ (sky130_fd_sc_hd__nand2_1) cannot be placed
in a row``). On copies of that case with one fault each, the script also
failed on a missing activity file, a missing ``clock_power_mw``, an unparsed
activity line, an unparsed line of the power table, an instance missing
from the netlist, an unknown pin and an ``assign`` in the netlist.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - clock network
     - 23.628
     - 15.4%
   * - registers
     - 34.950
     - 22.7%
   * - logic
     - 11.195
     - 7.3%
   * - SRAM macros
     - 83.878
     - 54.6%
   * - total
     - 153.651
     - 100.0%
   * - internal, switching, leakage
     - 78.709, 26.807, 0.135
     - 51.2%, 17.4%, 0.1%

The instance table adds up to 105.651 mW, which is internal, switching and
leakage together. The macro group is 48.000 mW larger than the macros' own
rows (35.878 mW). That difference is exactly the macro powers that the
sign-off configuration states for the IR-drop analysis (``power.macro_mw``,
6 mW for each of the six 512x32 macros and 4 mW for each of the three
256x32 macros), and the report's note says that the macros' power is only
what Liberty and ``power.macro_mw`` state. That part does not follow the
activity, so clock gating can move at most the other 105.651 mW of the
153.651 mW.

By clock domain
---------------

An SRAM's power is split between its two ports by their clock-edge energy.
Hold is the mean share of cycles in which the domain's registers keep their
value, and held clock is the clock-pin power of those registers, with each
one's share of its leaf buffer, in the cycles in which they hold.

.. list-table::
   :header-rows: 1

   * - domain
     - mW
     - share
     - clock tree
     - SRAM ports
     - cells
     - flops
     - hold
     - held clock mW
   * - ``clk_smp``
     - 60.095
     - 56.9%
     - 13.836
     - 15.196
     - 27,299
     - 5,350
     - 89.9%
     - 26.188
   * - ``clk_core``
     - 40.203
     - 38.1%
     - 8.583
     - 17.787
     - 19,704
     - 2,698
     - 93.3%
     - 11.830
   * - ``hclk``
     - 5.256
     - 5.0%
     - 1.139
     - 2.895
     - 2,437
     - 382
     - 97.3%
     - 1.214
   * - ``tck`` (still in ``func``)
     - 0.000
     -
     - 0.000
     -
     - 3
     -
     -
     -
   * - none (spare, fill, tap and tie cells)
     - 0.097
     - 0.1%
     -
     -
     - 87,431
     -
     -
     -

By unit
-------

A crossing channel has a row in each of its domains. The 26 spare flops are
counted with the spare cells, although the domain trees clock them.

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - mW
     - flops
     - hold
     - held clock mW
     - largest register (flops, hold)
   * - clock tree
     - ``clk_smp``
     - 13.836
     -
     -
     -
     -
   * - clock tree
     - ``clk_core``
     - 8.583
     -
     -
     -
     -
   * - ``u_smp.u_ctl``
     - ``clk_smp``
     - 7.856
     - 1,851
     - 100.0%
     - 10.482
     - ``pending_matrix`` (756, 100.0%)
   * - ``u_smp.u_hilbert``
     - ``clk_smp``
     - 7.697
     - 1,173
     - 74.5%
     - 4.658
     - ``product[7]`` (27, 69.5%)
   * - ``u_smp.u_cordic``
     - ``clk_smp``
     - 6.229
     - 698
     - 76.3%
     - 2.728
     - ``z[7]`` (20, 63.6%)
   * - ``g_phase[3].u_phase``
     - both
     - 5.115
     -
     -
     -
     -
   * - ``g_phase[1].u_phase``
     - both
     - 4.847
     -
     -
     -
     -
   * - ``g_phase[0].u_phase``
     - both
     - 4.805
     -
     -
     -
     -
   * - ``u_smp.u_fit``
     - ``clk_smp``
     - 4.724
     - 855
     - 96.7%
     - 4.199
     - ``accumulator`` (336, 98.5%)
   * - ``g_phase[2].u_phase``
     - both
     - 4.724
     -
     -
     -
     -
   * - ``g_map[0].u_map``
     - ``clk_core``
     - 4.557
     -
     -
     -
     -
   * - ``g_map[1].u_map``
     - ``clk_core``
     - 4.502
     -
     -
     -
     -
   * - ``u_core.u_walker``
     - ``clk_core``
     - 3.084
     - 564
     - 89.6%
     - 2.177
     - ``queue_odd`` (144, 91.8%)
   * - ``g_basis[1].u_basis``
     - ``clk_smp``, ``hclk``
     - 2.784
     -
     -
     -
     -
   * - ``g_basis[0].u_basis``
     - ``clk_smp``, ``hclk``
     - 2.754
     -
     -
     -
     -
   * - 45 other rows
     -
     - 19.556
     - 3,289
     -
     - 14.986
     -

The next rows are ``g_basis[2]`` (2.735 mW), ``u_core.u_resid_fdiff``
(2.230 mW, hold 88.9%), ``u_core.u_walk_fdiff`` (2.147 mW, 94.4%),
``u_core.u_divider`` (1.560 mW), ``u_result_chan`` (1.446 mW in
``clk_smp`` and 1.271 mW in ``clk_core``, both 100.0%), the ``hclk`` tree
(1.139 mW) and ``u_core.u_resid`` (1.096 mW). The whole table is in the
report. A phase macro's row is larger than its neighbours' where the write
bus buffers in front of its pins count with it (``g_phase[3]`` has 90
``phase_feed`` and ``phase_near`` buffers).

Of the 49,737 cells in the netlist, 9,909 were placed by their name (8,430
registers, 9 SRAMs, 1,262 clock-tree cells and 208 spare cells), 39,531 by
the registers and SRAM pins that they drive (997 of them by a majority of
their loads, 0.158 mW), 255 by their drivers (output buffers, antenna diodes
and loads) and 42 tie cells by their cell. A named cell that is no register,
such as a root mux, keeps the unit of its name and takes its domain from its
loads. No cell
was left to a row of its own. A one-off comparison, outside the script,
found the traced clock of every one of the 8,456 registers equal to the
rate of its clock pin in the activity.

SRAM ports
----------

Access is the share of the port's clock cycles with its select asserted
(one less the duty of ``csb``). The port's clock power is its share of the
macro's clock-edge power, and the idle part is that times one less the
access.

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - clock
     - access
     - port clock mW
     - macro mW
     - idle clock mW
   * - ``g_basis[0..2]`` (each)
     - 0
     - ``hclk``
     - 1.9%
     - 0.959
     - 2.701 to 2.703
     - 0.941
   * - ``g_basis[0..2]`` (each)
     - 1
     - ``clk_smp``
     - 30.9%
     - 1.726
     - 2.701 to 2.703
     - 1.193
   * - ``g_phase[0..3]`` (each)
     - 0
     - ``clk_smp``
     - 10.3%
     - 2.485
     - 4.715 to 4.716
     - 2.229
   * - ``g_phase[0..3]`` (each)
     - 1
     - ``clk_core``
     - 11.6%
     - 2.209
     - 4.715 to 4.716
     - 1.953
   * - ``g_map[0..1]`` (each)
     - 0
     - ``clk_core``
     - 11.6%
     - 2.209
     - 4.455
     - 1.953
   * - ``g_map[0..1]`` (each)
     - 1
     - ``clk_core``
     - 93.7%
     - 2.209
     - 4.455
     - 0.138

Every macro of a kind reads the same duty in this workload. The idle clock
edges take 27.316 mW of the macros' 35.878 mW.

Idle banks
----------

Registers grouped by name without the bit index, ordered by the clock power
of their held cycles:

.. list-table::
   :header-rows: 1

   * - register
     - domain
     - flops
     - hold
     - clock mW
     - held clock mW
   * - ``u_smp.u_ctl.active_matrix``
     - ``clk_smp``
     - 756
     - 100.0%
     - 4.347
     - 4.347
   * - ``u_smp.u_ctl.pending_matrix``
     - ``clk_smp``
     - 756
     - 100.0%
     - 4.262
     - 4.262
   * - ``u_result_chan.request_data``
     - ``clk_smp``
     - 329
     - 100.0%
     - 1.891
     - 1.891
   * - ``u_core.u_walk_fdiff.diff``
     - ``clk_core``
     - 420
     - 94.4%
     - 1.854
     - 1.750
   * - ``u_result_chan.dst_data``
     - ``clk_core``
     - 329
     - 100.0%
     - 1.696
     - 1.695
   * - ``u_core.u_resid_fdiff.diff``
     - ``clk_core``
     - 420
     - 88.9%
     - 1.898
     - 1.683
   * - ``u_smp.u_fit.g_unit[0].u_mac.accumulator``
     - ``clk_smp``
     - 336
     - 98.5%
     - 1.687
     - 1.661
   * - ``u_core.u_resid.captured``
     - ``clk_core``
     - 128
     - 97.2%
     - 0.664
     - 0.645
   * - ``u_core.u_walker.queue_odd``, ``queue_even``
     - ``clk_core``
     - 288
     - 91.8%, 91.9%
     - 1.218
     - 1.119
   * - ``u_smp.u_fit.basis_word``
     - ``clk_smp``
     - 96
     - 94.8%
     - 0.517
     - 0.490
   * - ``u_core.u_divider.stage_divisor``, ``stage_remainder``
     - ``clk_core``
     - 216
     - 91.2%, 86.3%
     - 0.985
     - 0.882
   * - ``u_core.u_map_wr.captured``
     - ``clk_core``
     - 64
     - 100.0%
     - 0.328
     - 0.328
   * - ``u_ahb.u_regs.count``
     - ``hclk``
     - 80
     - 100.0%
     - 0.276
     - 0.276

Over all 8,430 functional registers the held clock power is 39.232 mW.
The clock-pin energy of a register cell was taken as the median internal
energy a cycle of its registers whose D and Q never change in the workload
(47.2 fJ for ``sdfrtp_1`` from 2,125 of them, 39.8 fJ for ``sdfxtp_1`` from
324, which agree with the Liberty's clock-pin energy). ``sdfxtp_4`` has no
such register, and its 30 registers take the least energy of any of them,
an upper bound.

The report counts 0 functional clock gates (the controllers' gates
``u_occ_smp.u_gate.u_cell`` and ``u_occ_core.u_gate.u_cell`` are left
out), 0 registers and 0 SRAM clock pins behind a gate in every domain.

What the figures rest on
------------------------

* The SRAM Liberty is typical only and charges every clock edge the same
  energy, selected or not, reading or writing (13.81 pJ an edge for the
  512x32 macro, 9.59 pJ for the 256x32 macro), so the macros' figure follows
  their clock edges and their idle part is an estimate.
* The activity comes from sign-off's zero-delay gate-level run of the
  workload, so glitch power is left out, and every figure is at
  ``tt_025C_1v80``.
* A hold share counts every cycle in which a register keeps its value,
  including cycles in which its logic is busy but the bit does not change,
  so the held clock power is an upper bound of what a gate on the bank's
  enable can save. The cost of the gates themselves is not deducted.
* The gate count and the trace behind a gate were checked only on a copy of
  the bad case with one gate added, because release 1.4 has none.
* ``make power-report-bad`` is not part of ``make test``. ``make signoff``
  runs both targets with the project's own checks.
