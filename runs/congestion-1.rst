congestion-1: routing margin at the gap mouths
==============================================

The first full pass routed with a few tracks of global-routing overflow
that detailed routing then cleared, and its notes called the placement
seed-sensitive. The route stage's congestion report of the layout of
``f12844e`` (and of the same placement with the new clock tree,
``build/c4``) puts every edge that was over or at capacity in three places:

.. list-table::
   :header-rows: 1

   * - area (um)
     - where
     - cause
   * - 1,449 to 1,477, 552 to 600
     - channel B, at the east mouth of the 47 um gap between ``g_phase[0]``
       and ``g_phase[1]``
     - the port-1 buses of both macros leave the gap here beside their
       ``clk1``, ``csb1`` and address side pins, into a channel edge that the
       placer had filled with the read-back and residual logic
   * - 793 to 835, 1,007 to 1,055
     - channel A, at the west mouth of the 31 um gap between ``g_phase[1]``
       and ``g_phase[2]``
     - the port-0 buses of both macros (data in and out, address and mask)
       leave the narrowest gap here
   * - 497 to 538, 987
     - channel A, at the east mouth of the gap between ``g_basis[1]`` and
       ``g_basis[2]``
     - the port-1 buses of the two basis macros

All three are pin access at an SRAM edge where two buses leave one gap. The
clock trunk nets with double spacing were not among the nets over capacity,
and met3 and met4 stayed near a third of their tracks.

Fix
---

The gaps are as wide as the frozen outline allows: the phase column's
heights add up to the core's height less the 130 um south passage that the
result bundle needs. The fix is therefore at the mouths. The floorplan now
puts a partial placement blockage of 25% over each mouth, from the macro
edge 80 um beyond the keep-out into the channel and 20 um above and below
the gap, so that the channel edge keeps tracks for the buses, and global
routing keeps 85% of met1 (in place of 75%), since the shortage was met1
across the mouths while pin access on met1 had room. The route stage now
stops on any overflow.

.. list-table:: Route-stage global routing, tracks over capacity and edges at capacity
   :header-rows: 1

   * - run
     - mouths
     - met1 kept
     - over
     - at capacity
     - fullest layer
   * - layout of ``f12844e``
     - none
     - 75%
     - 7
     - 34
     - met2 50.8%
   * - ``build/r0``
     - none
     - 75%
     - 7
     - 33
     - met2 50.9%
   * - ``build/r1``
     - 35%, 60 um
     - 75%
     - 5
     - 21
     - met2 51.7%
   * - ``build/r2``
     - 35%, 60 um
     - 85%
     - 1
     - 9
     - met2 51.1%
   * - ``build/r4``
     - 25%, 80 um
     - 85%
     - 0
     - 6
     - met2 50.8%
   * - ``build/r5``
     - 35%, 60 um, gaps at 20%
     - 85%, met2 85%
     - 0
     - 9
     - met2 49.6%
   * - final layout (``make layout``)
     - 25%, 80 um
     - 85%
     - 0
     - 9
     - met2 50.6%

One more run with the 35% mouths and the old met1 share (``make layout``
before the last settings, ``build/route`` of that run) came out at 20
tracks over, all at the west mouth of the ``g_phase[0]``/``g_phase[1]`` gap,
which shows how much the result moved with the placement before the fix.

Margin
------

On the final layout no global-routing edge is over capacity and 9 of them
are exactly at it: 7 at the west mouth of the ``g_phase[1]``/``g_phase[2]``
gap, one at the west face of ``g_map[0]`` and one at the basis gap. met2,
the fullest layer, uses 50.6% of its tracks over the die and met1 32.1%.
Detailed routing ends with no marker. The margin is thus zero at those nine
edges and about half of every layer elsewhere; a placement that moves more
logic into a mouth can overflow there again, and the route stage then stops.
