signoff-4: feed buffers and the tck port buffer, fourth whole sign-off
======================================================================

Layout of commit ``f12844e`` (RTL of ``7a7a379``), ``make layout
THREADS=8``, then ``signoff run signoff/kcal.toml -j 8`` (run folder
``build/signoff/full4``), and ``--only routing --record`` to renew the wire
length in ``runs/signoff.csv``, which moved by 2.1%. Verdict: SIGNOFF FAIL
with 27 checks passing; open are 2 slew pins (electrical) and the port
skew on ``tck`` in shift (clocks).

.. image:: route-4.png
   :width: 600

Two changes from :doc:`signoff-3`, each from its report line:

* The buffers that feed ``g_phase[3]``'s write pins over about 1.3 mm of
  wire were ``buf_4`` and set the worst slews (1.353 ns); they are
  ``buf_16`` now.
* ``tck`` reached its three root muxes with no port buffer; it now gets the
  same clock buffer as ``clk_smp`` and ``clk_core``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - worst setup slack, all modes
     - +0.143 ns
     - +0.293 ns
   * - worst hold slack, all modes and corners
     - +0.077 ns
     - +0.076 ns
   * - pins over the 1 ns slew (ss)
     - 9, worst 1.353 ns
     - 2, worst 1.026 ns
   * - ports without a buffer
     - 1 (``tck``)
     - 0
   * - port-register skew on ``tck``, shift
     - 1.59 ns
     - 1.47 ns
   * - IR drop, VDD and VSS
     - 1.92%, 2.38%
     - 1.92%, 2.38%
   * - ``hclk`` insertion in shift and capture
     - 3.36 ns
     - 3.68 ns
   * - placed cells, cell area
     - 46,876, 520,791 um2
     - 46,641, 522,771 um2

::

   OPEN  electrical  slew/func/ss_100C_1v60: 2 pins over; worst rebuffer6223/A 1.026 ns
                     (at most 1), load_slew16237/A 1.023 ns (at most 1)
   OPEN  clocks      port_skew/shift/ss_100C_1v60/tck: 1.472 ns (at most 1.2),
                     u_ahb.write_q/CLK at 3.404, mean 4.876

The port buffer on ``tck`` costs the ``hclk`` domain about 0.3 ns in shift
and capture, where it runs on ``tck``, and pushes it over the 3.5 ns
insertion limit there. The two slew pins miss by 26 and 23 ps. Clock
insertion in func (``make clock-report``): 5.444 ns (``clk_smp``, skew
0.441), 6.119 ns (``clk_core``, 0.555), 3.369 ns (``hclk``, 0.162).
