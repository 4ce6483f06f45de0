gating-1: clock trees through the clock gates, and why the gated layout does not route yet
=========================================================================================

Release 1.5's RTL gates the 18 SRAM ports and 31 register banks
(:doc:`../doc/plan`, Clock gates). The clock tree stage had to take each
gate as a node of its tree, and the layout has to route with the gates in
it. These trials ran ``make route`` (and in the first two the whole
``make layout``) with ``THREADS=8``, each with the global-route overflow
limit lifted by a trial settings file so that the congestion could be read.
The gated layout has not routed with zero overflow in any of them, so no
sign-off, power or clock report of a gated layout exists yet.

The first netlist (trials 1 and 2) gated only the SRAM ports and the
crossings' data registers (25 gates), written for these trials and not
committed. The others used the RTL of record at the time.

.. list-table::
   :header-rows: 1

   * - trial
     - tree below a gate
     - latest pin, estimate (ns)
     - route-stage overflow (tracks)
     - what it showed
   * - 1
     - gate hung on the trunk as a branch, leaves of its own, up to 8
     - 3.40 (routed 3.51, final 3.601 on ``clk_smp``)
     - 72, the mouth of the read gap between ``g_phase[0]`` and ``g_phase[1]``
     - a gate driving 8 leaves takes 1.0 ns; two SRAM port gates stood in
       the read gap's mouth
   * - 2
     - as 1, at most 4 leaves within 200 um, gates out of the keep-outs
     - 3.17 (routed 3.255 before the trim)
     - 24, the same gap
     - the routed repair ended with setup -0.054 ns after 7 rounds
   * - 3
     - as 2, with all 52 gates of the RTL
     - 3.93
     - not reached
     - 285 gates hung on the trunk load its spans with their stubs
   * - 4
     - copies of the gate as leaf drivers (at most 14 sinks), fed from
       branches, ``clkinv_16`` ahead of a branch on an inverted span
     - 3.68, then 3.53 with a ``clkinv_2`` ahead
     - not reached
     - a copy is 0.25 ns slower than a ``clkbuf_8`` leaf at 14 sinks
   * - 5
     - copies of at most 6 sinks within 60 um
     - 3.38
     - 313 to 393, the read gap
     - the residual pass was drawn into channel A (127 cells, against 18
       in release 1.4); 110 repeaters in the read gap
   * - 6
     - as 5, the ``clk_core`` datapath held in a region of channel B
     - not reached
     - 186,392 at the first global route
     - the region crowded the south passage; only the residual pass is
       held from here on
   * - 7
     - as 5, residual pass held in channel B
     - 3.43
     - 12,879, channel A
     - the copies crowd channel A
   * - 8
     - copies of at most 10 sinks within 90 um in branches of their own
       (at most 4 within 200 um), Hilbert filter and CORDIC ungated
     - 3.41
     - 1,893, the east column's gaps
     - the best so far
   * - 9
     - as 8, with the SRAM ports' closing edge
     - 3.32
     - 8,462, the east column
     - the map writer's data registers stood away from the map macros
       (767 repeaters in the east column against 39)
   * - 10
     - as 9, gates' sinks hung on the root during global placement
     - 3.56
     - 60,509, channel A and the basis column
     - dropped
   * - 11
     - as 9, with the Hilbert filter and CORDIC gated again
     - 3.52
     - 24,050 and 32,653
     - dropped
   * - 12
     - as 9, at the commit that merges the tie-cell repair
     - 3.51
     - 26,157
     - the tie repair changed the placement again

In trials 7 to 12 the detailed placement that follows the tree moves the
cells by 10 to 15 um on average and up to 740 um (release 1.4: 0.1 um and
42 um). The tree stage's repair then starts from a worst setup of -5 to
-9 ns, resizes most cells and adds up to 9,000 buffers, and the cells that
no longer fit in channel A spill into the gaps of the basis column (651
cells there after placement, about 2,450 after the tree). The copies and
the sense inverters add about 500 cells to the tree against release 1.4's
1,084, mostly in channel A, which was already full. The cause of the
displacement is not settled. Smaller copies are faster but more numerous,
larger ones are fewer but slower and the route overflowed as well, and
from trial 8 on the results moved more with small changes of the netlist
than with the tree's settings.

What is left to try, in order: place the tree's cells by legalizing them
alone before the rest (or with room reserved for them in placement), a
gate with a leaf buffer per cluster in place of copies where a bank is
rarely enabled (review GR-1), and the front end's window gating (GR-2),
which would also take cells out of channel A. Release 1.4 (``bb289ad``)
stays the signed-off release.
