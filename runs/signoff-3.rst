signoff-3: read-data registers at their pins, third whole sign-off
==================================================================

Layout of commit ``3e4d056`` (RTL of ``7a7a379``), ``make layout THREADS=6``,
then ``signoff run signoff/kcal.toml -j 6 --record`` (run folder
``build/signoff/full3``). Verdict: SIGNOFF FAIL with 25 checks passing; the
only items left are 9 slew pins and the ``tck`` port buffer (electrical)
and the port-register skew on ``tck`` in shift (clocks). The other fails
were pending rows that nothing failed under any more.

.. image:: route-3.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - worst setup slack, all modes
     - +0.384 ns
     - +0.143 ns
   * - worst hold slack, all modes and corners
     - +0.067 ns
     - +0.077 ns
   * - IR drop, VDD and VSS
     - 3.97%, 2.43%
     - 1.92%, 2.38%
   * - antenna nets
     - 1
     - 0
   * - SRAM read-data pins over 27.56 fF
     - 159
     - 0
   * - pins over the 1 ns slew (ss)
     - 271
     - 9
   * - ports without a buffer
     - 70 or more
     - 1 (``tck``)
   * - port-register skew on ``tck``, shift
     - 1.33 ns
     - 1.59 ns
   * - router and KLayout markers
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 46,263, 520,739 um2
     - 46,876, 520,791 um2

::

   OPEN  electrical  slew/func/ss_100C_1v60: 9 pins over; worst phase_near10270/A 1.353 ns
                     (at most 1), phase_feed10181/X 1.268 ns (at most 1)
                     port_buffers: 1 ports meet logic with no buffer or pad between: tck
   OPEN  clocks      port_skew/shift/ss_100C_1v60/tck: 1.5879 ns (at most 1.2),
                     u_ahb.basis_write_addr[7]/CLK at 3.155, mean 4.743

What changed since signoff-2:

* The row cutter had left no rows in the bands between stacked macros, so
  the registers that capture SRAM read data were legalized 200 to 450 um
  from their pins. Rows are now added there after the tap stage, 16 um from
  the port edges, and each register fed only by a dout pin moves into the
  row by its pin; the distance fell to 22 um (median).
* Every signal port gets a buffer, and the scan outputs their own.
* The scan_en tree, constant under the case analysis of every mode, was
  invisible to the flow's slew repair; a last ECO pass lifts that case
  analysis and repairs it.
* The added rows bring rails and straps near the SRAM rings, which lowered
  the VDD drop at ``g_phase[3]`` from 3.97% to 1.92%.

Open and why:

* The 9 slew pins sit on the ``buf_4`` buffers that feed ``g_phase[3]``'s
  write pins from the north end of channel A; a larger feed buffer or one
  repeater per feed wire should clear them.
* ``tck`` and ``hclk`` drive their root muxes directly; ``hclk`` passed
  this run, ``tck`` did not get a clock buffer at the port.
* In shift every port register runs on ``tck`` through its own domain's
  tree, and the ``hclk`` tree is about 2.2 ns shorter than the other two,
  so the port registers spread 1.59 ns around their mean.

Clock insertion (``make clock-report``, func): 5.403 ns (``clk_smp``, skew
0.398), 6.226 ns (``clk_core``, 0.399), 3.264 ns (``hclk``, 0.128). The
project's checks pass on this routed netlist: scan shift through all eight
chains, the clock controllers, the four-state reset and the crossing bounds.
