Integration notes
=================

``kcal`` is a hard block of about 2.4 mm by 1.5 mm with nine SRAM macros. It
uses met1 to met4 for signals and supplies and leaves met5 to the chip's
grid. This page lists what the chip must provide and what it can rely on.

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
     - asynchronous, any width; each domain leaves reset 10 of its own
       cycles after the release
   * - ``ahb_hresetn``
     - released synchronously to ``hclk`` as AHB requires, and held low for
       at least 4 ``hclk`` cycles, so that both peers have cleared their ends
       of the channels before the first transfer after the release

All four clocks are mutually asynchronous. Every functional clock must run
while its domain is used, because register accesses and the sweep result
cross between domains by handshake.

Pins
----

The clocks, the resets ``smp_rst_n`` and ``core_rst_n`` and the ADC stream
are at the southwest corner, beside the chip's clock generator. The map port
is on the east edge, AHB on the north edge and the test pins on the south
edge. Every pin is on met2 or met3 (by edge), with the budgets below measured
from the mean clock arrival at the block's registers.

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

Inputs are driven as by ``sky130_fd_sc_hd__buf_4`` and outputs see 20 fF.

Map port
--------

A map becomes active 1,163 to 1,165 ``clk_core`` cycles after the last sample
of its sweep, marked by a one-cycle ``map_swap``. The resampler must read one
sweep's map between two swaps, that is within 1,600 ``clk_core`` cycles of a
swap at 1,800 samples per sweep. A sweep that is rejected gives no swap, and
the previous map stays active.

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

The tester must hold ``tck`` low whenever ``scan_en`` changes, and keep
``scan_en`` low for at least 100 ns in each capture, because the controllers
synchronize its fall and then issue their two pulses, which takes 62.5 ns in
``clk_core``. ``scan_out`` is 0 unless ``scan_en`` is 1. The reset
synchronizers are bypassed while ``test_mode`` is 1, so the reset pins act
directly.

Power
-----

Supply pins ``VDD`` and ``VSS`` are straps on met4. The chip's met5 grid
must cross them at a pitch of 200 um or less, with a via stack at every
crossing. The static IR drop analysis of the block feeds the grid only at
those crossings and assumes 6 mW for each 512x32 macro and 4 mW for each
256x32 macro. The block is held to 3% drop per rail on its own, so the chip's
grid must keep its own drop within what is left of the chip's budget.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff``
from the final database, and reads each of them back. It takes about a
minute; ``make -j3 handoff THREADS=1`` writes the three corners side by side.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``kcal.gds``
     - layout with the SRAMs and cells merged in
   * - ``kcal.lef``
     - abstract with signal pins on met2 and met3, supply pins ``VDD`` and
       ``VSS`` on met4, and met1 to met4 blocked over the whole block
   * - ``kcal.v``, ``kcal_pg.v``
     - routed netlist without and with supply connections, taps and fill
       left out
   * - ``kcal_ss_100C_1v60.lib``, ``kcal_tt_025C_1v80.lib``,
       ``kcal_ff_n40C_1v95.lib``
     - timing views of the functional mode, with maximum, nominal and
       minimum RC
   * - ``kcal_ss_100C_1v60.spef`` and the other corners
     - extracted parasitics of the netlist
   * - ``kcal_func.sdc``, ``kcal_shift.sdc``, ``kcal_capture.sdc``
     - constraints of each mode in one file

Each timing view is written with only its own corner loaded and without
input drivers, so you must time the block's inputs with the drivers of your
own top. The SRAMs have a typical view only, so their arcs are estimates at
every corner. The views leave out the bounds on the crossings and resets and
give ``scan_out`` no arc, because it is 0 in the functional mode. The mode
files count port budgets from a named register of the routed netlist, so use
them to time the block flat with ``kcal.v`` and its parasitics.
