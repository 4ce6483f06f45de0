handoff-2: one extraction for every view, and views of every mode
==================================================================

The views were written from the final database of release 1.0 (the
``kcal.def`` that the release sign-off read), copied into ``build/hoff``.
Commands, each with ``-o`` on the final database, its GDS and the SRAM
views, since ``build/hoff`` holds no earlier stage:

* before the change, ``make handoff BUILD=build/hoff THREADS=4`` (1 min 53 s)
  and ``make clock-report BUILD=build/hoff THREADS=4`` (28 s);
* after it, ``make -j3 handoff BUILD=build/hoff THREADS=1`` (2 min 47 s),
  ``make clock-report BUILD=build/hoff THREADS=4`` (11 s, the SPEF already
  written), then ``make handoff-readback-bad``, ``make handoff-check-bad``
  and ``make clock-report-bad``;
* ``make -j3 handoff clock-report HANDOFF_SOURCE=build/hoff/alt/final``, a
  folder of links to the same four files, which wrote
  ``build/hoff/alt/handoff`` in 2 min 43 s. Its SPEF, Liberty views,
  abstract and netlist are identical to those of ``build/hoff/handoff``, and
  its SDC differ only in the source named in the header.

Sign-off's figures are those of the release run's report (its
``clock_arrival`` figures and its SPEF of each corner). No sign-off was run
here.

Cause
-----

The integration notes gave the latest clock pins from ``make clock-report``
and the mean insertion from the headers of ``kcal_MODE.sdc``, and put their
difference of up to 0.15 ns down to two extractions. The extractions were
not the cause. Timed on the shipped SPEF, ``clock_report.tcl`` gave the
same figures as on the router's own timing extraction, to 1 ps
(3.181, 3.383 and 3.219 ns in ``func``). The tables measure different
things. The clock report takes each pin's late arrival, with the 5% clock
derate, and counts the SRAM clock pins, while the header takes each
register's arrival midway between early and late. The latest ``clk_core``
register read 3.222 ns midway and 3.383 ns late.

Neither extraction had sign-off's via resistance, though. The hand-off
extracted with the technology LEF's cut values (0.377 ohm for via3 and
0.006 ohm for via4, against sign-off's 3.41 and 0.38), and the router's
timing extraction gave the same clock figures with and without the cut
values set on the layers. The trunks climb to met3 and met4 through many
cuts, so their resistance read 20 to 40% low:

::

   net                                 shipped before   shipped after   sign-off
   clock_spine_smp_1_out                      679 ohm         874 ohm    891 ohm
   clock_lane_ahb_648_1026_west_0_out         407 ohm         674 ohm    686 ohm

Fix
---

Each corner is now extracted once, in a session of its own, with the
corner's rules and sign-off's via resistance (taken from the flow setup),
and written as ``kcal_CORNER.spef``. The Liberty views, the insertion in
the constraint headers and ``make clock-report`` read that file. The clock
report no longer extracts or estimates, and fails without a SPEF, so it
needs none of the router's own commands. ``make clock-report`` reads the
``ss_100C_1v60`` file and builds it first if needed. The source database is
``HANDOFF_SOURCE`` (``$(BUILD)/final`` by default), and the views of another
source go to a ``handoff`` folder beside it.

Liberty views are now written for ``func``, ``shift`` and ``capture`` at
each corner, ``kcal_MODE_CORNER.lib``, each in a session with one corner
loaded, and each is read back at the chip top and compared with the routed
block under the mode's constant pins.

Insertion before and after
--------------------------

Latest pin and skew in ``func`` at ``ss_100C_1v60`` (``make clock-report``,
late arrival, SRAM clock pins included), in ns:

.. list-table::
   :header-rows: 1

   * - domain
     - router's timing extraction (before)
     - shipped SPEF before
     - shipped SPEF after
     - sign-off's SPEF
   * - ``clk_smp``
     - 3.181, 0.331
     - 3.181, 0.331
     - 3.197, 0.342
     - 3.276, 0.394
   * - ``clk_core``
     - 3.383, 0.467
     - 3.383, 0.467
     - 3.436, 0.515
     - 3.557, 0.569 (over 3.5)
   * - ``hclk``
     - 3.219, 0.236
     - 3.219, 0.236
     - 3.252, 0.264
     - 3.328, 0.297

Mean insertion to the registers at ``ss_100C_1v60`` (header of
``kcal_MODE.sdc``, midway arrivals), in ns:

.. list-table::
   :header-rows: 1

   * - clock and mode
     - shipped SPEF before
     - shipped SPEF after
     - sign-off's ``clock_arrival``
     - this measure on sign-off's SPEF
   * - ``clk_smp``, ``func``
     - 2.902
     - 2.908
     - 2.938
     - 2.939
   * - ``clk_core``, ``func``
     - 3.044
     - 3.078
     - 3.128
     - 3.128
   * - ``hclk``, ``func``
     - 2.970
     - 2.978
     - 3.018
     - 3.020
   * - ``tck``, ``capture``
     - 2.981
     - 2.989
     - 3.030
     - 3.032
   * - ``tck``, ``shift``
     - 2.897
     - 2.912
     - 2.941
     - 2.942

On sign-off's SPEF the hand-off's measure gives sign-off's means within
2 ps, so what is left (0.03 to 0.05 ns at ss, 0.02 to 0.03 ns at ff) is the
extraction itself. Sign-off extracts with OpenROAD's extractor, which gives
the 40 clock nets above 0.1 pF 5 to 25% more capacitance than the router's
(12% at the median) and 1 to 3% more resistance. The same capacitance puts
the latest ``clk_core`` register (``u_core.u_divider.stage_remainder[76]``)
at 3.557 ns on sign-off's SPEF in ``func`` and ``capture``, over the 3.5 ns
target. ``make clock-report`` passes only on the hand-off's extraction
(3.436 ns).

Views of every mode
-------------------

::

   readback: func view at ss_100C_1v60 against the routed block, 146 ports, largest difference 0.007 ns, 0 figures through an SRAM
   readback: shift view at ss_100C_1v60 against the routed block, 152 ports, largest difference 0.008 ns, 0 figures through an SRAM
   readback: capture view at ss_100C_1v60 against the routed block, 144 ports, largest difference 0.007 ns, 0 figures through an SRAM

At ``tt_025C_1v80`` and ``ff_n40C_1v95`` the largest difference was 3 ps
and 2 ps in every mode, and the abstract, all nine views and the netlist
agree on 168 pins. The shift view times every port on ``tck``, ``scan_in``
to the first flop and the last flop to ``scan_out`` included, except the
clocks, the AHB inputs that drive nothing and the four pins that the mode
holds constant. The capture view times the ADC on
``clk_smp``, the map port on ``clk_core`` and AHB on ``tck``.

.. list-table:: Worst slack of each view's own timing, in ns
   :header-rows: 1

   * - mode
     - ss setup, hold
     - tt setup, hold
     - ff setup, hold
   * - ``func``
     - +0.797, +0.316
     - +3.010, +0.157
     - +3.385, +0.092
   * - ``shift``
     - +9.061, +0.569
     - +9.928, +0.262
     - +10.252, +0.134
   * - ``capture``
     - +0.797, +0.569
     - +3.642, +0.262
     - +4.080, +0.134

The ``func`` and ``capture`` views log that the model leaves out path
exceptions with ``-through`` or ``-to``, which are the crossing and reset
bounds. The integration notes list what the views cannot hold.

The bad cases still fail:

::

   handoff_pins: FAIL adc_marker lacks met3 datatype 20 at (0,144430;800,144730)
   readback: FAIL the abstract and the func view at ss_100C_1v60 differ, missing from the abstract {map_swap}, extra {}
   handoff: FAIL abstract and func view at ss_100C_1v60, missing , extra adc_valid
   func   core       2701      8        3.436     0.515  FAIL limits 100 and 0.1 ns

Extraction by OpenROAD
----------------------

With the via resistance in, the hand-off's means still sat 0.03 to 0.05 ns
before sign-off's at ``ss_100C_1v60`` and its latest ``clk_core`` pin
0.12 ns before, all from the router's extractor. The extract step therefore
moved to OpenROAD's extractor, which sign-off runs. OpenROAD cannot open the
router's database, so the step reads ``kcal.def`` with the technology, cell
and SRAM LEFs, gives the cuts the via resistance of the flow setup, and
extracts each corner with its rules (``EXTRACT_RUN`` in ``tools/tools.mk``).
The Liberty views, the constraint headers, the checks and the clock report
still time the routed database in the router, now with this SPEF.

The views were written again from the same release database, copied into
``build/hext``, each command with ``-o`` on ``build/hext/final/kcal.odb``,
``kcal.gds`` and ``build/hext/kit/views.sha``:

* ``make -j3 handoff BUILD=build/hext THREADS=1``, 2 min 44 s from an empty
  ``handoff`` folder (one corner's extraction takes about 33 s);
* ``make clock-report BUILD=build/hext THREADS=4``, 10 s, which fails;
* ``make clock-report-bad``, ``make handoff-readback-bad`` and ``make
  handoff-check-bad``, which fail their bad inputs as they must;
* ``scripts/clock_report.tcl`` in each mode with ``CLOCK_SPEF`` set to
  sign-off's ``ss_100C_1v60.spef`` of the release run.

The SPEF of every corner is now the same file as sign-off's apart from the
``*DATE`` line, and the extractor's counts match those in sign-off's log:

::

   [INFO RCX-0040] Final 250998 rc segments
   [INFO RCX-0045] Extract 47767 nets, 298229 rsegs, 298229 caps, 585197 ccs

Totals at ``ss_100C_1v60`` (each net's total capacitance and the sum of its
resistors), before on the shipped SPEF of the run above and after on the
new one. The trees are the nets below each root mux, through buffers and
inverters:

.. list-table::
   :header-rows: 1

   * - nets
     - router's extractor (before)
     - OpenROAD's extractor (after)
     - sign-off
   * - ``clk_smp`` tree, 490 nets
     - 15.050 pF, 177.9 kohm
     - 13.794 pF, 183.9 kohm
     - 13.794 pF, 183.9 kohm
   * - ``clk_core`` tree, 354 nets
     - 11.692 pF, 105.0 kohm
     - 11.454 pF, 108.1 kohm
     - 11.454 pF, 108.1 kohm
   * - ``hclk`` tree, 76 nets
     - 1.991 pF, 16.31 kohm
     - 1.951 pF, 16.81 kohm
     - 1.951 pF, 16.81 kohm
   * - the 44 clock nets above 0.1 pF
     - 6.999 pF, 17.53 kohm
     - 7.865 pF, 17.79 kohm
     - 7.865 pF, 17.79 kohm
   * - 500 signal nets drawn at random
     - 6.680 pF, 62.22 kohm
     - 6.492 pF, 63.70 kohm
     - 6.492 pF, 63.70 kohm
   * - all 47,625 nets
     - 576.7 pF, 5,776 kohm
     - 551.8 pF, 5,940 kohm
     - 551.8 pF, 5,940 kohm

The router's extractor gives the 44 large clock nets 5 to 20% less
capacitance (the median net 11% less) and the 876 smaller ones 12% more
(21.73 against 19.33 pF). The latest pins moved later all the same.

Latest pin and skew at ``ss_100C_1v60`` (``make clock-report``), in ns. The
clock report on sign-off's SPEF gives the same report, line for line.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_smp`` before
     - ``clk_smp`` after
     - ``clk_core`` before
     - ``clk_core`` after
     - ``hclk`` before
     - ``hclk`` after
   * - ``func``
     - 3.197, 0.342
     - 3.276, 0.394
     - 3.436, 0.515
     - 3.557, 0.569
     - 3.252, 0.264
     - 3.328, 0.297
   * - ``shift``
     - 3.133, 0.342
     - 3.203, 0.394
     - 3.373, 0.515
     - 3.489, 0.569
     - 3.263, 0.264
     - 3.341, 0.297
   * - ``capture``
     - 3.197, 0.342
     - 3.276, 0.394
     - 3.436, 0.515
     - 3.557, 0.569
     - 3.263, 0.264
     - 3.341, 0.297

::

   func   core       2701      8        3.557     0.569  FAIL limits 3.5 and 0.6 ns
   capture core       2701      8        3.557     0.569  FAIL limits 3.5 and 0.6 ns
   clock_report: core latest at u_core.u_divider.stage_remainder[76]$_DFF_P_/CLK, earliest at g_map[0].u_map.u_macro/clk0

``clk_core`` misses the 3.5 ns target by 0.057 ns in ``func`` and
``capture`` and meets it by 0.011 ns in ``shift``. Its skew is 0.031 ns
within the 0.6 ns limit. The extraction no longer hides this miss, and
``make clock-report`` now fails on the release layout.

Mean insertion to the registers (header of ``kcal_MODE.sdc``), in ns, with
sign-off's ``clock_arrival`` of the release run in parentheses:

.. list-table::
   :header-rows: 1

   * - clock and mode
     - ss before
     - ss after
     - tt after
     - ff after
   * - ``clk_smp``, ``func`` and ``capture``
     - 2.908
     - 2.939 (2.938)
     - 1.642 (1.642)
     - 1.105 (1.105)
   * - ``clk_core``, ``func`` and ``capture``
     - 3.078
     - 3.128 (3.128)
     - 1.770 (1.770)
     - 1.203 (1.203)
   * - ``hclk``, ``func``
     - 2.978
     - 3.020 (3.018)
     - 1.692 (1.692)
     - 1.139 (1.139)
   * - ``tck``, ``capture``
     - 2.989
     - 3.032 (3.030)
     - 1.699 (1.699)
     - 1.143 (1.143)
   * - ``tck``, ``shift``
     - 2.912
     - 2.942 (2.941)
     - 1.673 (1.673)
     - 1.136 (1.136)
   * - ``clk_smp`` and ``clk_core`` controller flops, ``shift``
     - 0.280, 0.287
     - 0.283, 0.285 (0.282, 0.285)
     - 0.161, 0.162 (0.161, 0.162)
     - 0.110, 0.111 (0.110, 0.111)

The means agree with sign-off's within 2 ps, and on the same SPEF the rest
lies in the timing runs. The latest register midway between early and late
moved from 3.273 to 3.388 ns for ``clk_core``.

The extractor writes no net for the eight inputs that drive nothing
(``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``), so the first run of
the annotation check in ``handoff-check`` stopped:

::

   handoff: FAIL 8 driven nets have no parasitics, {ahb_hburst[0]} {ahb_hburst[1]} {ahb_hburst[2]} {ahb_hprot[0]} ...

The check now passes an input port that reaches no pin, as it already
passed an output that drives nothing. Run by hand on copies of the SPEF
without the net of ``clock_spine_smp_1`` and without that of ``adc_valid``,
it still fails:

::

   handoff: FAIL 1 driven nets have no parasitics, clock_spine_smp_1/Y
   handoff: FAIL 1 driven nets have no parasitics, adc_valid

Worst slack of each view's own timing after the change, in ns (before in
the table above):

.. list-table::
   :header-rows: 1

   * - mode
     - ss setup, hold
     - tt setup, hold
     - ff setup, hold
   * - ``func``
     - +0.860, +0.301
     - +2.979, +0.149
     - +3.365, +0.088
   * - ``shift``
     - +9.084, +0.549
     - +9.949, +0.258
     - +10.264, +0.126
   * - ``capture``
     - +0.860, +0.559
     - +3.559, +0.258
     - +4.042, +0.126

The read-back still finds the port arcs within 8 ps of the routed block
(7, 3 and 2 ps in ``func``, 8, 4 and 2 ps in ``shift``, 7, 3 and 2 ps in
``capture`` at ss, tt and ff), the abstract, the nine views and the netlist
agree on 168 pins, and the bad cases fail:

::

   handoff_pins: FAIL adc_marker lacks met3 datatype 20 at (0,144430;800,144730)
   readback: FAIL the abstract and the func view at ss_100C_1v60 differ, missing from the abstract {map_swap}, extra {}
   handoff: FAIL abstract and func view at ss_100C_1v60, missing , extra adc_valid
   func   core       2701      8        3.557     0.569  FAIL limits 100 and 0.1 ns

Not checked
-----------

* ``clk_core`` misses the 3.5 ns insertion target by 0.057 ns in ``func``
  and ``capture`` on the shipped extraction, which is sign-off's, and this
  stays open.
* The flow's own timing extraction, which its clock tree and repairs use,
  was not changed. It still reads the large clock nets low, and was seen to
  ignore the via resistance that the flow sets.
* ``make clock-report`` measures ``ss_100C_1v60`` only.
* The input and output slacks of ``kcal_MODE.sdc`` against sign-off's count
  were not measured again (the figures in the notes are from
  :doc:`handoff-1`).
* ``HANDOFF_SOURCE`` was tried on links to the release's files only, and
  with the router's extractor. The hand-off of an ECO database with
  OpenROAD's extractor was not run.
* DRC and LVS of the hand-off GDS and a detailed route of the chip top were
  not run, and the views were not read by another timer. No sign-off was
  run, and its figures are those of the release run.
