respin-1: the base-layer weaknesses of release 1.3, fixed at their cause
=====================================================================

Revision 1.2 moved into the RTL of record, and the layout was rebuilt from
synthesis with ``make layout THREADS=8`` in one build folder, each trial
from the stage that its change touched. Three weaknesses were to be
removed: setup given away by the routed slew repair, the four tracks of
global-route overflow that the route stage let through, and a ``tck``
spread in ``shift`` of 0.496 ns against the plan's 0.50 ns. The table
lists the trials that decided something, failed ones included. Slack is
the flow's own timing of the final DEF on its extraction (the figures that
sign-off reads came out equal in earlier releases), and the clock figures
are ``make clock-report``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup / hold (ns)
     - overflow (tracks)
     - ``tck`` in ``shift``, skew (ns)
   * - 1
     - release 1.3's flow on revision 1.2's RTL (commit ``f7cf320``)
     - +0.547 / +0.103
     - 3, in the port-0 gap of the phase column
     - 0.583
   * - 2
     - setup repaired with 0.9 ns in hand at placement and after the tree,
       the routed ECO with ``-max_wire_length`` and a setup repair in the
       same round, ``tck`` balanced in the clock trim, the blockage at
       channel A's north end, overflow gate at 0
     - +0.874 / +0.087 (trial 2b, gate at 4)
     - 1, in channel B's south
     - 0.445
   * - 3
     - routability-driven global placement
     - not reached
     - 6, five in the port-0 gap
     -
   * - 4
     - no routability mode, a blockage at channel B's south end
     - not reached
     - 2, port-0 gap and the south passage's west mouth
     -
   * - 6
     - chains split at the middle of each macro column (0 hops across,
       from 16)
     - not reached
     - 9, all in the port-0 gap
     -
   * - 7
     - port-0 gap 37 um and read gap 41 um, scan spare flops
     - +0.806 / +0.090
     - 0
     - 0.485
   * - 8
     - the trim pads branches on a held span too
     - +0.780 / +0.090
     - 0
     - 0.472
   * - 10
     - ``tck`` balanced in the routed repair's first round, on the
       extraction of the trimmed layout
     - +0.800 / +0.090
     - 0
     - 0.437
   * - 11
     - setup repaired towards 0.85 ns in the first four repair rounds
       (commit ``88d8436``)
     - +0.861 / +0.090
     - 0
     - 0.437

Setup
-----

Trial 1's worst path was a multiply-accumulate chain of ``u_smp.u_fit``
(+0.547 ns), and the worst ``clk_core`` path ran through the ECO's slew
buffers (``load_slew17535``, a ``clkbuf_16`` driving 0.19 pF into a
``clkbuf_1`` that takes 0.45 ns). Placement had repaired setup only to 0
and the tree stage to 0.1 ns, so the routed wires and the ECO's repairs
took the paths down to 0.5 to 0.7 ns. With 0.9 ns at both stages the
placement met 1.36 ns and the tree stage 1.64 ns. The ECO's first round
now cuts long nets at 600 um and repairs setup after the slew repair, and
its first rounds aim at 0.85 ns. Trial 10 ended at +0.800 ns because its
last repair round was its second, and trial 11 took two more rounds to
+0.861 ns.

``-max_wire_length`` in the routed repair does not cut a net that is
already routed: the ten longest signal nets of trial 2b were still 1.8 to
2.1 mm, crossing channels round the phase column, each a ``buf_12`` to
``buf_16`` (or ``clkinv_16``) into a ``buf_1`` or ``buf_2`` with 0.68 to
0.97 ns at the far end, inside the slew limit. What removed the setup loss
is the margin kept before routing and the setup repair after the slew
repair. The release's own list is in :doc:`release-5`.

Overflow
--------

.. image:: congestion-2.png
   :width: 600

The map above is trial 6, with every gcell edge over the adjusted capacity
in red: all at the west mouth of the port-0 gap between the second and
third phase macros, where the gap is 31 um. The nets through the full
edges were the shared write bus of the two macros and about 50 nets that
cross the phase column: ``u_core.u_ctl.reg_ack_data`` on its way from
channel B to the AHB read multiplexer in channel A's north, and
``u_core_reg_chan`` data the other way, each with a pair of
``max_length`` repeaters standing at the two edges of the column at y =
1,020 to 1,050 um, the height of that gap. Release 1.3's layout had its
one full edge in channel A's north (the plan's first fix), and the
trials moved the hot spot about with each placement (channel B's south,
the south passage's mouth, the basis column's east edge) while the
port-0 gap stayed the worst.

Attempts that did not help: routability-driven placement (6 tracks), a
30% capacity cut on met1 and met3 inside the gap to push the crossing nets
elsewhere (33 tracks, since the write bus needs that capacity at its
pins), 200 rip-up rounds in place of the router's early end (no change:
it stops once no edge is short of real tracks), and chains that no longer
cross a column (9 tracks, the scan hops were not the load). The fix that
held was the gap itself: 37 um for the port-0 gap, 6 um taken from the
read gap, whose two rows of read-capture registers still clear each other
at 41 um. Trials 7 to 11 route with 0 tracks over; 50 edges stand exactly
at capacity.

``tck`` in ``shift``
--------------------

``tck`` clocks the three trees in ``shift``, so its skew is taken over all
of them. In trial 1 the ``clk_smp`` tree in ``shift`` reached its latest
pin 0.195 ns before ``clk_core``'s, and its earliest pin set the spread. A
delay cell on ``tck``'s branch into the ``clk_smp`` root mux moves that
tree alone. Chosen in the clock trim, on the trim's estimate, the cell
overshot: the trim times its new cells without wires, and the padded tree
came out 0.10 to 0.16 ns later against the others than foreseen (0.472 ns
in trial 8, where it foresaw 0.382 ns). Trial 7 also showed the trim
leaving ``g_phase[3]``'s clock pin 0.48 ns early, on a branch that shared
its lane with the latest ``clk_smp`` branch, which the trim never routed
again. With the lane routed again like any other, ``clk_smp``'s own skew
fell from 0.485 to 0.323 ns.

The balance now runs in the first round of the routed repair, on the
extraction of the trimmed layout, where its estimate matched the final
layout within 7 ps. It adds one ``clkbuf_2`` ahead of the ``clk_smp`` root
mux's ``tck`` input (0.164 ns), the smallest move of any cell tried.

.. list-table:: ``make clock-report`` on trial 11 (ns)
   :header-rows: 1

   * - mode
     - ``clk_smp``
     - ``clk_core``
     - ``hclk``
     - ``tck`` over all
   * - ``func``
     - 3.249 / 0.323
     - 3.369 / 0.362
     - 3.232 / 0.285
     -
   * - ``shift``
     - 3.337 / 0.323
     - 3.261 / 0.361
     - 3.252 / 0.285
     - 3.337 / 0.437
   * - ``capture``
     - 3.249 / 0.323
     - 3.369 / 0.362
     - 3.252 / 0.285
     -

Insertion rose from release 1.3's 3.203 ns to 3.369 ns for ``clk_core``.
Its latest pin is now a divider register in the north-east corner
(``u_core.u_divider.stage_remainder[101]``), which the tree reaches up
channel B and east along the north edge (lane 2.63 ns, branch 3.06 ns,
leaf 3.37 ns). It stays inside the 3.40 ns set for this release, and over
the plan's budget of 3.35 ns, which is written for release 1.2.

Not checked in these trials: sign-off and the project's own checks, which
ran on the release run (:doc:`release-5`).
