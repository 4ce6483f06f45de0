ir-1: longer ring bars for the SRAM supplies (trial)
====================================================

In :doc:`signoff-2` the VDD drop was 3.97% at ``g_phase[3]``, whose ring
reached the grid at two of its four corners: a ring stub is kept only when
its met3 bar crosses a core strap, and the bars were clipped 16 um beyond
the macro, inside the keep-out, where few straps run. Counting the met4
stubs per macro on the grid database showed ``g_phase[3]`` and ``g_map[1]``
with two VDD stubs each.

Trial (a worktree of commit ``468b73e`` with ``SRAM_BAR_REACH`` 80 um and
the bars allowed 40 um beyond the keep-out, ``make layout`` then
``signoff run --only grid,ir,lvs,routing,drc,antenna,electrical``): 70 stubs
instead of 51, and

.. list-table::
   :header-rows: 1

   * - item
     - signoff-2
     - trial
   * - IR drop, VDD
     - 3.97%
     - 1.31% (23.5 mV at ``g_phase[3]``)
   * - IR drop, VSS
     - 2.43%
     - 0.81%
   * - antenna nets
     - 1
     - 0
   * - routing shorts
     - 0
     - 1 (VDD to VSS on met3 at 522.3, 125.1 um)
   * - KLayout DRC markers
     - 0
     - 314 (via3.1_b 192, via3.2 112, m3.2 10)
   * - LVS shorts
     - 0
     - 1 (an antenna diode's wells under a bar)

The longer bars cross straps and cells in the channels, where the via
arrays of the bar meet the grid's own via3 and a bar of the other net. The
drop target is reachable this way, but the bars must stop clear of the
other net's shapes and reuse the straps' via positions before this lands.
The flow keeps the short bars, and the IR item stays open.
