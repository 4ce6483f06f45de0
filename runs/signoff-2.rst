signoff-2: joined SRAM rings, repair in every mode, second whole sign-off
=========================================================================

Layout of commit ``468b73e`` (RTL of ``7a7a379``), ``make layout THREADS=6``,
then ``signoff run signoff/kcal.toml -j 6`` (run folder
``build/signoff/full2``). Verdict: SIGNOFF FAIL, 19 checks passed; the
remaining fails were pending rows that nothing failed under any more, and
four open items.

.. image:: route-2.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - worst setup slack, all modes, ``ss_100C_1v60``
     - -1.706 ns (capture)
     - +0.384 ns
   * - worst hold slack, all modes and corners
     - -1.305 ns (shift)
     - +0.067 ns (capture, ``ff_n40C_1v95``)
   * - router markers, KLayout DRC markers
     - 98, 20
     - 0, 0
   * - supply pieces (lvs)
     - 10 per net
     - 1 per net
   * - static IR drop, VDD and VSS
     - not measured
     - 3.97% and 2.43%
   * - antenna nets
     - 576
     - 1
   * - SRAM read-data pins over 27.56 fF
     - 160
     - 159
   * - placed cells, cell area
     - 44,999, 510,938 um2
     - 46,263, 520,739 um2
   * - power (workload, typical corner)
     - 150.9 mW
     - 151.0 mW

The open items, as the report gives them:

::

   OPEN  antenna     nets: 1 nets break an antenna rule: clknet_0_clock_tap_core_1_out
                     on met4 at g_phase[3].u_phase.u_macro/clk1 (ratio 3699.47, at most 400.00)
   OPEN  electrical  capacitance/func/ss_100C_1v60: 159 pins over; worst
                     g_map[1].u_map.u_macro/dout0[30] 149.3 fF (at most 27.56)
                     slew/func/ss_100C_1v60: 271 pins over; worst
                     u_smp.u_fit.g_unit[0].u_mac.operand_a[7]/SCE 2.311 ns (at most 1)
   FAIL  clocks      port_skew/shift/ss_100C_1v60/tck: 1.3347 ns (at most 1.2),
                     u_ahb.wdata_q[3]/CLK at 3.171, mean 4.506
   OPEN  ir          drop/VDD: 3.9742 % (at most 3), 71.5 mV at g_phase[3].u_phase.u_macro

What changed since signoff-1:

* The SRAM rings are joined to the block grid on met4 stubs and met3 bars
  at their upright sides, so each supply is one piece below met5; the core
  straps stop 3 um short of the port edges, and the basis column moved by
  half a met4 pitch, which cleared every spacing marker.
* The clock-tree and ECO stages repair against all three modes at the slow
  and fast corners, with the kit's calibre RC rules.
* The one-bit stage tags of the CORDIC and Hilbert filter became packed
  vectors (``7a7a379``), after which the rtl check pairs every register.

Diagnosis of what is left:

* IR: ``g_phase[3]`` reaches its VDD ring at two of its four corners,
  because only straps inside the keep-out band are collected. Longer bars
  that reach the first channel straps are on trial.
* Electrical: the row cutter leaves no rows in the bands between stacked
  macros, so the capture registers of the SRAM read data are legalized
  200 to 450 um from their pins.
* Clock insertion (``make clock-report``, func): 5.478 ns (``clk_smp``,
  skew 0.598), 5.927 ns (``clk_core``, 0.537), 3.365 ns (``hclk``, 0.172);
  see :doc:`clock-1`.

The project's checks on this routed netlist (``make checks`` on
``build/final``): scan shift passes on all eight chains (1,404 bits, longest
chain 1,340 flops), the clock controllers pass, the four-state reset check
passes and the crossing bounds pass (41 crossings, 506 endpoints).
