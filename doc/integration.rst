Integration notes
=================

``kcal`` is a hard block of 2420.98 um by 1523.2 um with nine SRAM macros.
It uses met1 to met4 for signals and supplies and leaves met5 to the chip's
grid. This page lists what the chip must provide and what it can rely on.
The figures named by a run come from its record in ``runs/``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk_smp``
     - 90 MHz from the ADC interface, in phase with ``adc_*``
   * - ``clk_core``
     - 80 MHz from the chip PLL, the resampler's clock
   * - ``hclk``
     - 50 MHz, the AHB fabric clock
   * - ``tck``
     - 25 MHz test clock, held low at every edge of ``scan_en``
   * - ``smp_rst_n``, ``core_rst_n``
     - asynchronous, low for at least 2 ns. Each domain leaves reset 11 of
       its own cycles after the release and takes input from the 12th edge.
   * - ``ahb_hresetn``
     - released synchronously to ``hclk`` as AHB requires, and held low for
       at least 4 ``hclk`` cycles, so that both peers have cleared their ends
       of the channels before the first transfer after the release

All four clocks are mutually asynchronous. Every functional clock must run
while its domain is used, because register accesses and the sweep result
cross between domains by handshake.

Each of ``smp_rst_n`` and ``core_rst_n`` clears its own domain's reset
synchronizer and the peer status chains in the two other domains on
separate branches. A pulse near the flops' minimum reset pulse width
(0.37 ns for ``sky130_fd_sc_hd__dfrtp_1`` at ``ss_100C_1v60``) can clear
some of them and not others, which leaves the two ends of a channel out of
step and can repeat the last register write. The 2 ns minimum leaves margin
over that width and over the spread of the reset branches in the layout,
so a reset pulse at the pins must never be shorter, glitches included.

The three resets may be asserted and released in any order, and each may be
asserted alone. What a reset of one domain does to the others is given in
:doc:`interface`. At power-up, hold all three low until the clocks run,
because each domain leaves reset on edges of its own clock. In the
test modes the reset synchronizers are bypassed, so the tester drives the
reset pins directly and holds ``smp_rst_n`` and ``core_rst_n`` high while it
shifts and captures.

Clock entry and insertion
-------------------------

All four clocks enter on the west edge near the southwest corner, beside the
chip's clock generator (see the pin table below). Each clock pin drives one
``clkbuf_16``. ``clk_smp`` and ``clk_core`` then pass their capture
controller, a clock gate and the root mux, and ``hclk`` passes its root mux,
which selects ``tck`` in the test modes. An inverter at each root drives
its tree, and each domain's tree is balanced to within 0.1 ns of the latest
register of all three, so that ``tck`` reaches every register at nearly the
same time in shift. The chip must
balance its own registers on each interface to the block's mean insertion,
which is also the point that the port budgets count from.

Every insertion figure of the block on this page, apart from sign-off's own
in parentheses, comes from one extraction, the SPEF that the hand-off ships
for each corner (``kcal_CORNER.spef``). The flow extracts it from the final
DEF with OpenROAD's extractor, which sign-off also uses, with the PDK's
rules for that corner and sign-off's via resistance. ``make clock-report``
reads the one of ``ss_100C_1v60``.

The first table gives the latest clock pin of each domain, SRAM clock pins
included, and the skew between the earliest and the latest pin. Each pin's
arrival is the late one, with the 5% clock derate. The figures are from
``make clock-report`` on release 1.4's layout in its release run
(``runs/release-5``). The limits are 3.5 ns of insertion and 0.6 ns of
skew, and the plan's budget is 3.40 ns and 0.50 ns, and 0.45 ns for
``tck`` over the three trees in ``shift``.

.. list-table::
   :header-rows: 1

   * - mode
     - domain
     - registers and macros
     - latest pin (ns)
     - skew (ns)
   * - ``func``, ``capture``
     - ``clk_smp``
     - 5,362
     - 3.249
     - 0.323
   * - ``func``, ``capture``
     - ``clk_core``
     - 2,713
     - 3.369
     - 0.362
   * - ``func``
     - ``hclk``
     - 389
     - 3.232
     - 0.285
   * - ``capture``
     - ``hclk`` flops on ``tck``
     - 389
     - 3.252
     - 0.285
   * - ``shift``
     - ``clk_smp`` tree on ``tck``
     - 5,362
     - 3.337
     - 0.323
   * - ``shift``
     - ``clk_core`` tree on ``tck``
     - 2,713
     - 3.261
     - 0.361
   * - ``shift``
     - ``hclk`` tree on ``tck``
     - 389
     - 3.252
     - 0.285
   * - ``shift``
     - all three trees on ``tck``
     - 8,464
     - 3.337
     - 0.437

The register counts include the spare flops (plan, Spare cells), which
hang on the trees like any other register. In ``shift`` the ``clk_smp``
tree takes ``tck`` through one more buffer than the others, which balances
``tck`` over the three trees (plan, Clock structure).

The second table gives the mean insertion to the registers by corner, from
the header of each mode's ``kcal_MODE.sdc``. Macros and clock gates are left
out, and each register's arrival is taken midway between early and late,
which is how sign-off takes it too. This mean is the point that the port
budgets count from. Sign-off's own mean of the release run (its
``clock_arrival`` figure for the same clock, mode and corner) is given in
parentheses.

.. list-table::
   :header-rows: 1

   * - clock
     - modes
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``clk_smp``
     - ``func``, ``capture``
     - 2.907 (2.906)
     - 1.618 (1.618)
     - 1.092 (1.092)
   * - ``clk_core``
     - ``func``, ``capture``
     - 3.009 (3.008)
     - 1.701 (1.701)
     - 1.157 (1.157)
   * - ``hclk``
     - ``func``
     - 2.895 (2.893)
     - 1.629 (1.629)
     - 1.108 (1.108)
   * - ``tck``
     - ``capture`` (``hclk`` flops)
     - 2.914 (2.912)
     - 1.640 (1.639)
     - 1.114 (1.114)
   * - ``tck``
     - ``shift`` (every register)
     - 2.963 (2.962)
     - 1.677 (1.677)
     - 1.141 (1.141)

In ``shift`` five controller flops at each fast root stay on ``clk_smp`` and
``clk_core`` (0.28 ns at ss), and no other register does.

The two tables differ in what they measure, not in their parasitics. The
latest register of ``clk_core`` lies 3.208 ns from the port midway between
early and late, and 3.369 ns late, which is 5% more.

The hand-off's means agree with sign-off's within 2 ps at every corner. Its
SPEF of each corner is the one that the flow extracted from the final DEF,
the same as sign-off's apart from the date line, because both extract the
same DEF with the same extractor, rules and via resistance. The 1 to 2 ps
that remain come from the timing runs, not from the parasitics, and the
budgets of ``kcal_MODE.sdc`` count from the mean that sign-off measures.

Pins
----

The clocks, the resets ``smp_rst_n`` and ``core_rst_n`` and the ADC stream
are on the west edge, the map port on the east edge, AHB on the north edge
and the test pins on the south edge. West and east pins are on met3, north
and south pins on met2. A met3 pin is 0.3 um wide and reaches 0.8 um into
the block, a met2 pin is 0.14 um wide and reaches 0.485 um. The GDS holds
each pin as drawn metal, pin shape and label. The table below is generated
from the abstract by ``make pin-table``, and ``make handoff`` fails if it no
longer matches.

.. include:: pins.rst

Port timing
-----------

The block was closed with inputs driven as by ``sky130_fd_sc_hd__buf_4`` and
outputs loaded with 20 fF. Budgets are counted from the mean clock arrival at
the block's registers, so that a chip register balanced to that mean sees
them as written.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
   * - ``adc_*``
     - ``clk_smp``
     - 4.4 ns
   * - ``map_*``
     - ``clk_core``
     - 6.0 ns; data exactly three cycles after the address
   * - ``ahb_*``
     - ``hclk``
     - 11 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``tck``
     - 16 ns

ADC and map port inputs enter a register at the pins, and every output
leaves from a register. The one exception is the AHB address-phase decode
from the pins into the ``ahb_hreadyout`` and ``ahb_hresp`` registers, which
has 8.4 ns inside the block after the 11 ns input delay. In ``func`` and
``capture``, ``scan_in`` reaches only the deselected scan input of each
chain's first flop, and its path is bounded to 20 ns from the pin instead.

A map becomes active 1,163 to 1,165 ``clk_core`` cycles after the last sample
of its sweep, marked by a one-cycle ``map_swap``. The last sample is the one
whose index equals the sweep's ``SWEEP_LAST``. For a sweep that the next
marker ends before that index, the block knows the end only when it takes
the marker, so the map becomes active 1,163 to 1,165 cycles after that
marker, one sample later than the sweep's last sample and later still after
a gap in ``adc_valid`` before the marker. Both hold for an end that
``clk_core`` takes outside its own reset; :doc:`interface` (Map port) gives
the swap after a ``core_rst_n`` pulse. The resampler must read one
sweep's map between two swaps, that is within 1,600 ``clk_core`` cycles of a
swap at 1,800 samples per sweep. A sweep that is rejected gives no swap, and
the previous map stays active. A read issued in the cycle of ``map_swap``
already returns the new map.

The AHB slave answers IDLE transfers with zero wait states, serves the
first transfer after ``ahb_hresetn`` rises, and ends with ERROR an access to
a domain that it sees in reset. It sees ``smp_rst_n`` or ``core_rst_n`` from
the first ``hclk`` edge after the pin falls, or the second when the fall
comes within the setup time of the first. An access that the domain
answered before its reset can still end OKAY in that cycle, with the value
that the register held (:doc:`interface`, AHB-Lite slave).

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - notes
   * - ``func``
     - 0
     - 0
     -
   * - ``shift``
     - 1
     - 1
     - eight chains on ``tck``, each inside one clock domain
   * - ``capture``
     - 1
     - 0
     - one launch and one capture pulse at speed in ``clk_smp`` and
       ``clk_core``, ``hclk`` flops on ``tck``

The tester must follow three rules:

* ``tck`` is low at every edge of ``scan_en``, so that the root muxes switch
  while both their inputs are low.
* ``scan_en`` stays low for at least 100 ns in each capture, because the
  controllers synchronize its fall and then issue their two pulses, which
  takes 62.5 ns in ``clk_core``.
* ``test_mode`` changes only while ``scan_en`` is 0 and ``tck``,
  ``clk_smp``, ``clk_core`` and ``hclk`` are held low, each from at least
  20 ns before the change until at least 20 ns after it. After
  ``test_mode`` falls, assert ``smp_rst_n``, ``core_rst_n`` and
  ``ahb_hresetn`` before the block is used again, because every register
  still holds scan data.

``test_mode`` reaches the clock gates of ``clk_smp`` and ``clk_core``, the
``hclk`` root mux and the reset bypass of each domain without a
synchronizer. A change close to a rising edge of a running clock can
therefore violate the setup time of a clock gate or cut a pulse at the
``hclk`` root, and a cut ``hclk`` pulse also reaches the write clocks of
the basis SRAMs. With every clock stopped the gates and the mux switch
while their clock inputs are low. The gates need about 2.3 ns at ss
between the change and the first clock edge (2.15 ns from the pin to the
gate and 0.47 ns of setup, less 0.28 ns of clock insertion). When
``test_mode`` falls, a domain whose reset synchronizer holds 0 from the
scan load enters reset at once. In simulation at ss this still upset the
first clock edge after a stop of 8 ns, but not after one of 12 ns. The
20 ns of the rule cover both. The chip must stop the clocks at the block's
pins without a glitch; a ``clk_core`` taken from a PLL needs a clock gate
at chip level for it.

A gate-level simulation with the routed delays at ss and ff (``make
check-test-mode``) entered and left test mode 114 times under the rule. The
change and the restart of the clocks lay 0 to 2.4 ns beyond the rule's
limit for ``clk_smp`` and ``clk_core``, in 0.05 ns steps, and 0.31 to
19.06 ns beyond it for ``hclk``. No runt reached a clock root, no timing
check fired at the clock gates or anywhere in the block within 50 ns after
a change, and the bus read ``ID`` correctly after every exit. Under the
earlier rule, which let ``test_mode`` change while the functional clocks
ran, the clock gates' setup checks fired and ``hclk`` pulses down to
0.363 ns reached the basis SRAMs at ff.

``scan_out`` is 0 unless ``scan_en`` is 1.

Power
-----

Supply pins ``VDD`` and ``VSS`` are vertical met4 stripes, 1.6 um wide at a
pitch of 27.14 um, broken where the SRAMs stand. The chip's met5 grid must
cross them with horizontal straps and a via stack at every crossing. The
block's drop analysis assumes a pitch of 200 um for each net, with ``VDD``
straps 100 um and ``VSS`` straps 200 um above the block's south edge and
every 200 um after that, and feeds the grid only at those crossings
(``flow/power_sources.toml``, generated by ``make power-sources``). It
assumes 6 mW for each 512x32 macro and 4 mW for each 256x32 macro.

The block takes 3% static drop per rail of the chip's budget, and measured
1.92% on ``VDD`` and 2.38% on ``VSS`` (``runs/signoff-4``). Because the
drops of the two levels add, the chip's grid down to the met5 crossings must
keep its own drop within what is left of the chip's budget after those 3%.
If your met5 pitch is wider than 200 um or your straps lie elsewhere, the
block's figure no longer holds and the analysis must be run again with your
crossings.

On the workload, release 1.4 takes 153.65 mW at ``tt_025C_1v80``
(``runs/power-1``). Of that, 48.0 mW is the macros' power that the
specification states for the drop analysis, which sign-off adds whatever
the activity, and 35.9 mW comes from the macros' typical-only Liberty,
which charges a clock edge of an unselected port like an access. Both are
estimates, and the macros' power in silicon depends on their idle power,
which their views do not give.

Release 1.5 stops the clocks of idle SRAM ports and register banks with
clock gates (``sdlclkp``) whose test enable is ``scan_en``: 28 bank gates
and 18 SRAM port gates, built in the layout as 897 copies, with 5,302 of
the 8,452 flops and every SRAM clock pin behind a gate. In ``func`` a gate
passes an edge only in a cycle that can load its bank, and an SRAM port's
gate in each selected cycle and the one after it. In ``shift`` every gate
is open, so every flop and macro port takes each ``tck`` edge, as in
release 1.4. In ``capture`` the gates follow the enables that the scan
load sets, so a bank or port takes the two capture pulses only if its
enable was loaded as 1. Nothing at the ports or registers changes.

On the workload release 1.5 takes 109.70 mW at ``tt_025C_1v80`` against
release 1.4's 153.65 mW (``runs/power-2``). The SRAM macro group is 57.58
mW of it: the 48.0 mW that the specification states for the macros, which
sign-off adds whatever the activity, and 9.58 mW from their typical-only
Liberty, which charges an edge of an unselected port like an access. The
gates remove most of those edges, so the Liberty part fell from 35.88 mW.
What the gating saves in silicon depends on the macros' idle power, which
their views do not give: a macro that draws little on an unselected edge
saves less than these figures say.

Spare cells
-----------

The block holds 13 groups of spare cells (208 cells named ``spare_*``), so
that a later fix can come as a change of met1 to met4 and their vias alone,
with the block's base layers and its abstract unchanged. The gates have
their inputs tied and their outputs unconnected. The two flops of each
group are scan flops, clocked by a leaf of their domain's tree, with their
data input tied and their scan input and output stitched into a chain of
their domain, so a flop that a fix uses stays on its chain. The hand-off
netlist and the GDS hold them as they are. Do not remove them, and expect a
netlist lint at the chip level to report the unconnected outputs of the
gates. The plan's sections on spare cells and on the ECO method say what
they hold and how a fix uses them.

Release 1.7 is release 1.6's RTL and netlist with a new clock tree, clock
trim and routed repair: every mask changes again, and the die, the LEF
footprint and the pins stay release 1.3's. The function at the ports is
release 1.6's, and so are the scan chains (8,511 flops). The clock arrives
earlier at the registers (insertion at ``ss_100C_1v60`` in ``func``:
``clk_smp`` 3.257 ns, ``clk_core`` 3.283 ns, ``hclk`` 3.151 ns, against
3.436, 3.449 and 3.364 ns), so the Liberty views' port figures change; time
the chip top again with the new views. On the workload release 1.7 takes
109.28 mW at ``tt_025C_1v80``, of which 21.76 mW is the clock network.

Release 1.6 is an all-layer respin too: every mask changes, and the die,
the LEF footprint and the pins stay release 1.3's. It repairs the function
at the ports where release 1.5 lost a sweep's swap, ended a sweep on the
previous sweep's ``SWEEP_LAST``, or returned a read that a domain's reset
had cleared (:doc:`interface`). Expect a changed order of events in three
places: a sweep of fewer than 1,024 samples never gets a swap, a
``clk_core`` reset also aborts a sweep whose end was found before or
during it, and an access that meets a reset of its domain can end OKAY
only with the value that the register held. The chains hold 8,511 scan
flops (release 1.5: 8,468), so the tester's pattern length changes again.
On the workload release 1.6 takes 110.91 mW at ``tt_025C_1v80``, of which
23.66 mW is the clock network (release 1.5: 109.70 and 22.66 mW).

Release 1.5 is an all-layer respin as well: every mask changes, and the
die, the LEF footprint and the pins stay release 1.3's (the pin table
check of ``make handoff``). Every register is on a scan chain, every gated
flop included (``make check-scan`` shifts through them); the chains are
longer than release 1.4's by 22 flops, 18 of them the SRAM port gates'
closing-edge flops (8,468 scan flops against 8,446), so the tester's
pattern length changes with them.

Release 1.4 is an all-layer respin. It carries revision 1.2 of the
registers, the same as release 1.3, with no change at the ports or
registers, and rebuilds the layout from synthesis, so every mask changes.
The die, the LEF footprint and the pins are release 1.3's (the pin table
check of ``make handoff``), so a chip top built on release 1.3's LEF takes
release 1.4's views without change. Every register is on a scan chain,
``CTRL.irq_mask`` included, which release 1.3 held in a spare flop outside
scan. The chains are longer than release 1.3's by that register and the 26
spare flops (:doc:`plan`, Spare cells), so the tester's pattern length
changes with them.

Hand-off views
--------------

``make handoff`` writes the block's views into ``build/handoff``
from the final database (``build/final/kcal.odb``, ``kcal.def``,
``kcal.gds``, ``kcal.v`` and the SPEF of each corner that the flow
extracted from the DEF), then reads each of them back as a chip top would.
``make -j3 handoff THREADS=2`` writes the corners and modes side by side,
in under three minutes. To hand off another routed database, name its
folder, which must hold the same files. The views then go to a ``handoff``
folder beside it, for example for a layout built in another folder:

::

   make handoff HANDOFF_SOURCE=build/trial/final    # writes build/trial/handoff
   make clock-report HANDOFF_SOURCE=build/trial/final

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``kcal.gds``
     - layout with the SRAMs and cells merged in, every pin as drawn metal,
       pin shape and label
   * - ``kcal.lef``
     - abstract with signal pins on met2 and met3 at the edges, supply pins
       ``VDD`` and ``VSS`` on met4, li1 and met1 to met4 blocked over the
       whole block, and nothing on met5
   * - ``kcal.v``, ``kcal_pg.v``
     - scan-inserted routed netlist without and with supply connections,
       taps and fill left out
   * - ``kcal_ss_100C_1v60.spef``, ``kcal_tt_025C_1v80.spef``,
       ``kcal_ff_n40C_1v95.spef``
     - parasitics of the netlist, extracted once per corner from
       ``kcal.def`` by OpenROAD's extractor with the PDK's maximum, nominal
       and minimum RC rules and sign-off's via resistance
   * - ``kcal_MODE_CORNER.lib``, for the modes ``func``, ``shift`` and
       ``capture`` at each of the three corners
     - timing views, each written in a session of its own with only its
       corner loaded, from the mode's constraints and that corner's SPEF
   * - ``kcal_func.sdc``, ``kcal_shift.sdc``, ``kcal_capture.sdc``
     - interface constraints of each mode, with the measured insertion in
       their header

The Liberty views, the insertion in the constraints and ``make
clock-report`` all read the shipped SPEF, so the chip sees the parasitics
that the block's figures were measured with.

The read-back places ``kcal`` from its abstract and each Liberty view, one
mode and corner at a time, as the only instance of an empty top, with every
port brought out, and fails unless the router finds access to every pin and
a global route reaches it. It then times each port's arcs in the view
against the routed block under the same constraints at that corner, with
the mode's constant pins, and compares the abstract's pins with the labels
and pin shapes of the GDS and with the ports of the netlist. ``make
handoff-readback-bad`` and ``make handoff-check-bad`` show the checks
failing on an abstract with a pin moved and with a pin removed.

Each view holds the arcs that its mode times. Pins held constant in a mode
have no arc in its view, and ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]`` have none in any view, because they drive nothing.

.. list-table::
   :header-rows: 1

   * - view
     - clocks of the port arcs
     - pins without arcs (constant in the mode)
   * - ``func``
     - ``clk_smp`` (ADC), ``clk_core`` (map port), ``hclk`` (AHB, and
       ``scan_in`` setup into each chain's first flop)
     - ``test_mode``, ``scan_en``, ``scan_out``
   * - ``shift``
     - ``tck`` for every other port, ``scan_in`` to the first flop and the
       last flop to ``scan_out`` included
     - ``test_mode``, ``scan_en``, ``smp_rst_n``, ``core_rst_n``
   * - ``capture``
     - ``clk_smp`` (ADC), ``clk_core`` (map port), ``tck`` (AHB, and
       ``scan_in`` setup)
     - ``test_mode``, ``scan_en``, ``smp_rst_n``, ``core_rst_n``,
       ``scan_out``

Use the views as follows:

* Load each view only in its own mode and corner of your analysis. A view
  written with several corners loaded takes the slow corner's
  clock-to-output arcs into the fast view, which hides hold misses.
* Time the Liberty views with the same 5% derates on cells and nets, early
  and late, as sign-off uses. The input checks of the views already contain
  the block's derates, but their clock-to-output arcs are written without
  them and take them from your ``set_timing_derate -cell_delay``. Without
  derates the outputs read about 0.3 ns optimistic at ``ss_100C_1v60``
  (``runs/handoff-1``).
* The views were written without input drivers, so time the block's inputs
  with the drivers of your own top.
* The budgets in ``kcal_MODE.sdc`` count from the clock ports. Each is the
  budget above moved by the mean insertion, at ``ss_100C_1v60`` for ``-max``
  and at ``ff_n40C_1v95`` for ``-min`` (later for inputs, earlier for
  outputs). At ``tt_025C_1v80``, shift each figure by the difference of the
  means in the file's header. The file keeps the block's 20 fF output loads
  and leaves the input drivers to you. Use it to budget your side of each
  interface. Sign-off counts the same budgets through the block's own tree,
  with its derates, from the register nearest the mean, which a constraint
  at the port cannot follow. Against that count the file reads 0.07 to
  0.23 ns more input setup slack at ``ss_100C_1v60``, 0.09 to 0.12 ns more
  input hold slack at ``ff_n40C_1v95``, and output slacks within 0.12 ns
  (``runs/handoff-1``). Time your top with the Liberty views, whose port
  arcs agree with the routed block within 8 ps in every mode and corner
  (``runs/handoff-2``).

The method cannot give the following, which you must time flat with
``kcal.v``, the corner's SPEF, the mode's ``kcal_MODE.sdc`` and the block's
own constraints (``constraints/resets.sdc``, ``crossings.sdc`` and
``macros.sdc``, as named at the end of each file), or cover by the tester's
rules:

* The changes between modes. ``test_mode`` and ``scan_en`` are constant in
  every mode, so no view has an arc from them. Their edges are covered by
  the tester's rules under Test below.
* The single launch and capture pulses of ``capture``. The view times
  ``clk_smp`` and ``clk_core`` as periodic clocks at their functional
  period, as the block's own constraints do.
* The bounds inside the block. The arcs of ``smp_rst_n`` and ``core_rst_n``
  (``func``) and of ``ahb_hresetn`` (``func`` and ``capture``) into the
  peer status flops of the other domains are ordinary recovery checks, and
  ``scan_in`` in ``func`` and ``capture`` has an ordinary setup check.
  Inside the block those paths are bounded by ``set_max_delay`` instead
  (``constraints/resets.sdc``, and 20 ns for ``scan_in``), which a Liberty
  view cannot hold.

Estimates
---------

The SRAMs have a typical view only, which the block times at every corner
with a 10% derate. Every figure that rests on it is an estimate:

* internal setup and hold of the paths from and to the SRAMs, among them
  the read-data registers and the map port's select;
* the clock pin loads of the SRAMs in the insertion and skew above;
* the SRAM powers (6 mW and 4 mW) of the drop analysis, which are assumed
  rather than taken from a view.

No port arc of the views passes an SRAM (``runs/release-1``), so the
port timing itself does not rest on the typical view.
