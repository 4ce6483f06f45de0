place-1: first placement and global route
=========================================

Commit ``25e85f4`` (``FIT_MACS`` 2), ``make place groute``. The nine macros
stand in the five columns of the plan, with the scan flops swapped and eight
chains stitched by location.

.. image:: place-1.png
   :width: 600

Placed setup slack at ``ss_100C_1v60`` (placement parasitics, after the
placement timing repair):

.. list-table::
   :header-rows: 1

   * - group or path
     - slack (ns)
   * - ``clk_smp``
     - +1.475
   * - ``clk_core``
     - +1.741
   * - ``hclk``
     - +3.709
   * - unwrap accumulator
     - +1.475
   * - walker
     - +2.007
   * - forward differences
     - +1.772
   * - SRAM reads
     - +2.493
   * - map-port select
     - +2.493

Before the repair the divider missed by 2.39 ns (34 logic levels into
``u_core.u_divider.stage_quotient[18]``); it is the path to watch.

The first global route overflows by 7,496 tracks, mostly on met2 (3,937) and
met1 (2,555); 0.7% of the die is over capacity::

   met1  230886  114921  49.77%   9 /  0 / 2555
   met2  234352  145190  61.95%   0 / 10 / 3937
   Total 909621  462857  50.88%  11 / 13 / 7496

The hot spots are the north gap above ``g_phase[2]``, the gap between
``g_map[1]`` and ``g_phase[3]``, channel A around x 600 to 800 um, channel B
around x 1,500 to 1,600 um, and channel E at the map pins. The south passage
itself (DR-7) is not among them. Detailed routing was not started.

The SRAM supply rings lie inside each macro's obstruction on met1 to met4,
so the block's grid cannot reach them without met5. The flow makes each
ring's met4 side a supply pin of the block for the chip's met5 straps.
