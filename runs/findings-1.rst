findings-1: tie cells at their loads, and where the divider stands
===================================================================

Release 1.4 ran two constant nets across the die. ``_31246_`` went from
one ``conb_1`` to 35 loads (``SCE`` of both clock gates and constant
registers of the CORDIC and the Hilbert filter) over 1,398.9 um, and
``_31247_`` fed the four ``wmask0`` pins of ``g_phase[3]`` through the
feed buffers at channel A's north end over 1,220.7 um. Synthesis leaves
one tie for each constant, and nothing in the flow split them.

Placement now gives every constant input a tie cell of its own after global
placement (``repair_tie_fanout`` with ``-dont_touch_loads``, 4 um off the
load), before the spare groups are added, so their ties keep their groups.
The feed of ``g_phase[3]`` skips a pin that is on a tie. The run below is
``make layout THREADS=4`` on commit ``bd96610``. Global placement is the
same as release 1.4's (same HPWL and overflow), so every change comes after
it::

   place: 91 tie cells, 2 before
   place: 82 buffers feed the write pins of g_phase\[3\].u_phase.u_macro from the north
   route: 0 tracks over capacity, 39 gcell edges filled to capacity
   eco: round 5 meets every check on the eco parasitics

``make check-tie-nets`` on the final DEF::

   tie_nets: 96 tie cells, 109 loaded tie nets, 8 over the limit or unrouted
   net11244   g_phase\[1\].u_phase.u_macro_11244/HI   2   155.8  FAIL over 100 um

The eight nets left are the ``wmask0`` ties of ``g_phase[1]`` and
``g_phase[2]``. Their pins face the port-0 gap, which has no rows, so the
legalizer puts the ties at the gap's west mouth. Release 1.4 had the same
eight ties there (114 to 142 um), made by the placement's repair. They stand
in ``signoff/pending``. The spare groups are whole (``make check-spares`` on
the final DEF: all 13 groups and 208 cells, inputs tied, 26 flops on their
domain's tree and chain).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``adecf21``)
     - ``bd96610``
   * - longest tie net
     - 1,398.9 um, 35 loads
     - 155.8 um, 2 loads
   * - tie nets over 100 um, of all loaded tie nets
     - 10 of 68
     - 8 of 109
   * - ``clk_core`` insertion in ``func``, latest pin
     - 3.369 ns, ``u_core.u_divider.stage_remainder[101]``
     - 3.306 ns, the same pin
   * - ``clk_core`` skew in ``func``
     - 0.362 ns
     - 0.361 ns
   * - worst setup, ss / ff (``summary.rpt``)
     - +0.861 / +3.175 ns
     - +0.852 / +3.192 ns
   * - worst hold, ss / ff
     - +0.314 / +0.090 ns
     - +0.416 / +0.088 ns
   * - ``capture`` setup ss, hold ff
     - +0.861 / +0.095 ns
     - +0.852 / +0.088 ns
   * - ``shift`` setup ss, hold ff
     - +9.102 / +0.117 ns
     - +9.057 / +0.116 ns
   * - global-route overflow
     - 0
     - 0
   * - cells, cell area
     - 49,728, 531,397 um2
     - 49,531, 531,211 um2

The first placements with the new ties each missed a gate that release 1.4
passed narrowly. With the ties 2, 5 and 10 um off their loads, global
routing left 1 to 2 tracks over the adjusted capacity at the west mouth of
the port-0 gap, where about 50 edges stand at capacity. Placing the ties
after the feed left 3 over in the south passage. At 3 um routing passed,
but the clock trim stopped on a delay cell 25.14 um from its branch
driver, over the 25 um bound. At 4 um every stage passed. These are the
layout's thin margins, not an effect of the ties themselves.

Divider
-------

The latest ``clk_core`` pin of release 1.4 is a divider register in the
rows north of ``g_phase[3]``, the farthest corner from the clock roots,
where the tree reaches it through a lane at y = 1,477.7 um. The divider
takes its operands from the walker registers in channel B (median at
1,577, 1,197 um) and gives its entries to the map writer in the gap under
``g_phase[3]`` (median 1,736, 1,012 um). Nothing that it talks to stands in
the north-east. After placement 48 of its 280 registers and about 350
logic and repair cells sit there, and the rest fill channel B's north end.
The core is full (the placer raised its target density from 0.50 to
0.63), and the rows north of ``g_phase[3]``, thinned to 30% during global
placement, are where channel B's overflow goes.

Four placements were tried on the same netlist, up to the clock tree or
the first global route:

.. list-table::
   :header-rows: 1

   * - placement
     - overflow
     - clock tree stage, latest arrival
     - registers north of ``g_phase[3]``
   * - release 1.4
     - 16 tracks (first global route), 0 after the tree
     - 3.122 ns
     - 48 divider
   * - divider registers held beside ``g_phase[3]`` from the map gap up, rows north of it capped at 5%
     - 130 tracks after the tree
     - 3.023 ns
     - none
   * - the same region from a keep-out above the macro's south face
     - 84 tracks (first global route)
     - not run
     - none
   * - no region, rows capped at 5%
     - 64 tracks (first global route)
     - 2.986 ns
     - 3 residual pass
   * - no region, rows capped at 15%
     - 48 tracks (first global route)
     - 3.059 ns
     - 19 residual pass, 4 divider

The placer keeps every cell that is not in a region out of it, so the
region pushed the walker and the residual pass out of channel B's north
half and into the crossing between the two port-0 gaps, where routing
overflowed. The placer also took a region of type ``SUGGESTED`` as a hard one. Capping the rows
north of ``g_phase[3]`` moves channel B's overflow into that crossing
too, and with the region gone the divider went into the map gap instead.
Which core registers end in the north-east changes with each placement
(map writer and residual pass registers in other trials). None of these
placements was kept. The divider stays where release 1.4 put it, at
3.306 ns in this layout, against the plan's 3.40 ns.

Not run
-------

``make signoff`` and the hand-off were not run on this layout, so the
figures above are the flow's own timing on OpenROAD's extraction, not
sign-off's. ``make check-tie-nets`` fails on this layout until the eight
gap ties are moved. ``make long-nets`` now lists two repeater nets of
1,933.5 and 1,772.9 um (far-end slew 0.63 and 0.69 ns) as the longest, where
release 1.4's longest signal net was 1,220.6 um.
