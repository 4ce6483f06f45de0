signoff-5: the new clock trees, fifth whole sign-off
====================================================

Layout of the working tree at commit ``844f100`` with the ``hclk`` padding
at 0.5 ns below the other domains, ``make layout THREADS=8``, then
``signoff run signoff/kcal.toml -j 8`` (run folder
``build/signoff/full5``). Verdict: SIGNOFF FAIL with 26 checks passing.
The new trees pass every clock item, and the port-register skew on ``tck``
in shift, open since :doc:`signoff-3`, is now 0.40 ns against 1.2 ns, so
its pending row had to go. Two things failed:

::

   FAIL  slack      hold/shift/ff_n40C_1v95: -0.037122 ns (at least 0), map_rd_en to
                    u_core.u_map_port.map_csb1$_DFF_PP1_/D; 4 of 17270 endpoints miss
   OPEN  electrical slew/func/ss_100C_1v60: 1 pins over; worst
                    u_core.u_resid.captured[100]$_DFF_P_/SCD 1.007 ns (at most 1)
   FAIL  clocks     pending/port_skew/shift/ss_100C_1v60/tck: nothing fails under
                    the pending row ... remove the row

The hold miss is at the map port's inputs in shift, whose budget counts from
the mean clock arrival over the port registers of all chains. With ``hclk``
padded only to within 0.5 ns of the others, that mean fell 0.22 ns before
the ``clk_core`` registers at the fast corner, and the input paths of
0.18 ns no longer covered it. The router's own timing of the same path
read +0.086 ns, because in its one session the budget's reference register
is picked at the slow corner, while sign-off picks one at each corner. The
next layout pads all three domains to one latest branch and repairs hold
to 0.05 ns on the routed wires.

The slew miss is a scan data pin of a register beside the phase SRAMs,
0.7% over. The repairs aimed 10% under the limit at placement, but the
routed check counted only misses of the limit itself; the routed repair now
aims 10% under it as well.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - latest clock pin, func, ss (smp, core, hclk)
     - 5.44, 6.12, 3.37 ns
     - 3.08, 3.37, 2.67 ns (``make clock-report``)
   * - mean clock arrival at the port registers, ss
     - 4.88 ns (``tck``, shift)
     - 2.77, 3.11, 2.54 ns (func), 2.81 ns (``tck``, shift)
   * - port-register skew on ``tck``, shift, ss
     - 1.47 ns
     - 0.40 ns
   * - clock-pin slew at tt
     - not recorded
     - 120 ps
   * - worst setup slack, all modes
     - +0.293 ns
     - +0.895 ns
   * - worst hold slack, all modes and corners
     - +0.076 ns
     - -0.037 ns (shift, ff)
   * - pins over the 1 ns slew (ss)
     - 2, worst 1.026 ns
     - 1, 1.007 ns
   * - IR drop, VDD and VSS (worst)
     - 2.38%
     - 2.43%
   * - power
     - 151.1 mW
     - 154.6 mW
   * - placed cells, cell area
     - 46,641, 522,771 um2
     - 45,965, 519,526 um2

The project's checks (``make checks checks-bad clock-report-bad``) passed
on the routed netlist of this run.
