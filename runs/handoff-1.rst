handoff-1: hand-off views and their read-back
==============================================

The views were written from ``build/final/kcal.odb`` and ``kcal.gds``,
built by ``make layout THREADS=8`` from a checkout of commit ``c142a08``
whose flow is that of ``f12844e`` (46,641 cells and 522,771 um2, as in
:doc:`signoff-4`). The only change in the checkout was the die-area goal in
``signoff/kcal.limits.toml``, which the layout does not read. Commands:
``make -j3 handoff THREADS=1``, ``make handoff-readback-bad``,
``make handoff-check-bad`` and ``make pin-table``, each with ``-o`` on the
final database, the GDS and the SRAM views, so that make took
``build/final`` as it stood. No ``clock_*.rpt`` had been made for this
layout, so ``make clock-report`` ran with ``BUILD=build/handoff/clock``, a
folder with links to the final database and the SRAM views, and
``build/final`` was only read. Run folders: ``build/handoff`` (views,
``logs/``, ``readback/``, and the logs of the three make calls) and
``build/handoff/clock/final``. A whole ``make handoff`` took 1 min 46 s.

What changed
------------

The mode constraints were the committed SDC with each budget bound to a
register of the routed netlist by ``-reference_pin``, which only a flat
timing of ``kcal.v`` can read, and they kept the input drivers. They are now
interface constraints for the chip top: every budget counts from the clock
port, moved by the mean insertion of its clock at ``ss_100C_1v60``
(``-max``) or ``ff_n40C_1v95`` (``-min``), the header lists the mean and
latest insertion per clock and corner, the input drivers are left out, and
the constraints on the block's own cells and pins are named, not copied.

A trial counted the budgets instead from the early or late arrival at the
register that sign-off counts from. Against sign-off's own count, the
outputs then read up to 0.26 ns pessimistic at ``ss_100C_1v60`` and the
inputs were still 0.005 to 0.03 ns optimistic at ``ff_n40C_1v95``, because
sign-off follows the budget through the block's tree with derates and
common-path credit, which no constraint at a port can express. The mean was
kept, as the budgets are defined from it.

The abstract check now also fails on a signal pin off the block's edges, on
anything on met5 and on supply pins off met4. Its pin lists take every pin
but the supplies as a signal, because the database marks the clock pins as
clocks once a timing view is read. The netlist timing check reads each
mode's interface constraints with the block's own and reports setup at
``ss_100C_1v60`` and hold at ``ff_n40C_1v95``.

The read-back (``scripts/handoff_readback.tcl``, ``scripts/handoff_pins.py``)
is new. It places the abstract and each Liberty view as ``u_kcal`` in an
empty top, finds pin access, routes the top globally on met1 to met5 and
checks that a guide reaches every pin on its layer. It then times each port
with no budget, so that every slack is the arc itself, in the view at the
top and in the routed database with that corner's SPEF, and compares them.
Last, it compares the abstract's pins with the GDS labels, pin and drawing
shapes and with the netlist's ports, and ``doc/pins.rst`` with the abstract.

Derates and the views' output arcs
----------------------------------

The first comparison timed the view at the top without derates. Every input
agreed to 1 ps, and every output was optimistic:

::

   readback: ss_100C_1v60 view against the routed block, 146 ports, largest difference 5.437 ns
   map_swap           setup     4.873     4.512   0.361  FAIL
   ahb_hrdata[0]      setup    13.425    13.131   0.294  FAIL
   ahb_hrdata[0]      hold      5.734     5.447   0.287  FAIL

The differences are 5% of each output's clock and data path (about 7.2 ns
for ``map_swap``). The timing model puts the block's derates into its input
checks but not into its clock-to-output arcs, which take the top's
``set_timing_derate -cell_delay`` instead. The read-back now times the top
with the sign-off derates, and the integration notes tell the chip to do
the same. The 5.4 ns on ``smp_rst_n`` came from the block's reset bounds
(``set_max_delay`` to its own pins), which the routed side had read and the
view cannot hold; both sides now time the resets as plain arcs. ``scan_in``
hold is cut in the committed constraints and so absent from the view; the
port constraints now carry that cut too.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - pins of the abstract and the view
     - 168 agree
     - 168 agree
     - 168 agree
   * - pins reached by the top's global route
     - 168 of 168
     - 168 of 168
     - 168 of 168
   * - ports timed, largest difference view to routed block
     - 146, 0.009 ns
     - 146, 0.005 ns
     - 146, 0.002 ns
   * - port figures through an SRAM
     - 0
     - 0
     - 0
   * - routed block, func constraints without drivers, setup and hold
     - +0.295, +0.328 ns
     - +2.638, +0.151 ns
     - +3.130, +0.076 ns

The largest differences are output setup slacks, where the view interpolates
between its load points (20 fF lies between 11.7 and 33.5 fF); the
read-back allows 20 ps. Pin access found 405 access points on the block, and
every one of its 170 pins (168 signals, ``VDD``, ``VSS``) has its label, pin
and drawing shapes in the GDS. ``doc/pins.rst`` matches the abstract: 20
pins on the west edge, 99 north, 31 east and 18 south.

Netlist and SPEF with each mode's interface constraints and the block's own
constraints:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at ss_100C_1v60
     - hold at ff_n40C_1v95
   * - ``func``
     - +0.295 ns
     - +0.109 ns
   * - ``shift``
     - +9.008 ns
     - +0.115 ns
   * - ``capture``
     - +0.295 ns
     - +0.115 ns

The hold figures are 0.03 to 0.04 ns above the +0.076 ns of the committed
count, because the interface counts input budgets from the mean. Port by
port, against the committed constraints on the routed block, the interface
reads inputs 0.071 (AHB), 0.178 (ADC) and 0.233 ns (map) better in setup at
``ss_100C_1v60`` and 0.086 to 0.116 ns better in hold at ``ff_n40C_1v95``,
and outputs between 0.085 ns worse and 0.112 ns better.

Clock insertion at ``ss_100C_1v60``, latest pin with macros, and mean to the
registers (macros and clock gates left out) at each corner, ``func``:

.. list-table::
   :header-rows: 1

   * - clock
     - latest, skew
     - mean ss
     - mean tt
     - mean ff
   * - ``clk_smp``
     - 5.444, 0.441 ns
     - 4.931 ns
     - 2.663 ns
     - 1.750 ns
   * - ``clk_core``
     - 6.119, 0.555 ns
     - 5.689 ns
     - 3.076 ns
     - 2.010 ns
   * - ``hclk``
     - 3.369, 0.162 ns
     - 3.184 ns
     - 1.755 ns
     - 1.166 ns

Bad views
---------

``make handoff-readback-bad`` moved ``adc_marker`` 30 um along the west
edge in one copy of the abstract and removed ``map_swap`` from another:

::

   handoff_pins: FAIL adc_marker has no label on its shapes
   handoff_pins: FAIL adc_marker lacks met3 datatype 20 at (0,144430;800,144730)
   the read-back failed the moved pin, as it must
   readback: FAIL the abstract and the ss_100C_1v60 view differ, missing from the abstract {map_swap}, extra {}
   the read-back failed the missing pin, as it must

The moved pin passed the router and the timer, since the top's route
reaches it wherever it is, and only the comparison with the GDS caught it.
Run alone on the abstract without ``map_swap``, the pin comparison failed as
well (a label without a pin, and a netlist port missing).
``make handoff-check-bad`` still fails on the abstract without
``adc_valid``.

Not checked
-----------

* Sign-off's own timing reports were not available for this layout, so the
  views were compared with the project's timing of the routed database.
* The views model ``func`` only; ``shift`` and ``capture`` were timed flat.
* The reset ports were compared as plain arcs. Their bound inside the block
  (``set_max_delay`` of one receiving period) is not in the views.
* The top was routed globally, not in detail, and its supply was not
  connected to the block's met4 pins.
* DRC and LVS of the hand-off GDS were not run; it is a copy of the final
  GDS that sign-off judges.
* Every figure here belongs to the layout of ``c142a08`` and will change
  with the rebuilt clock tree.
