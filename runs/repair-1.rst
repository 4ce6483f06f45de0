repair-1: the layout of the repaired RTL
========================================

The RTL of release 1.6 (``c746e83`` and ``dd43624``: sweep ends, per-sweep
``SWEEP_LAST``, crossing data without reset, the timer lost in a
``clk_core`` reset) changed the netlist by a few hundred cells: a third
swap timer, the sweep-end queue, and 470 channel data flops that lost
their reset. With the flow of release 1.5 the layout no longer routed.
Each trial ran ``make signoff THREADS=8`` in the working build, which stops
at the route stage when global routing leaves a track over capacity. The
figures of release 1.5 rebuilt on the same machine (final DEF equal to the
release's, sha256 ``116f88bc...``) are given for comparison.

Cause
-----

Global placement of the new netlist took a different arrangement of the
``clk_core`` units: the residual pass's registers in channel A (x median
714 um against 1,502 um in release 1.5), the divider and the walker in the
south passage (y median 35 and 82 um against 1,401 and 1,189 um). Bank A's
64 read-data nets then left the read gap of the phase column by its west
mouth, beside nothing but tap rows, and one to three edges went a track
over capacity there:

::

    comment: capacity:25 usage:26 congestion:1
    bbox = (814.2000, 579.6000) - (821.1000, 586.5000) on Layer -

Every net on that edge ran from a cell in the gap at x = 957 to 1,337 um
to a cell in channel A at x = 693 to 773 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - route stage
     - note
   * - release 1.5
     - (``f46c947``, rebuilt)
     - 0 tracks over, 21 edges full
     - tree stage latest 3.192 ns, trim 3.360 ns
   * - 1
     - RTL ``c746e83``
     - 2 over (read gap west mouth, basis gap)
     - stopped before detailed routing
   * - 2
     - RTL ``dd43624``
     - 1 over (read gap west mouth), 12 full
     - residual pass in channel A
   * - 3
     - read gap 43.72 um, north gap 27.5 um
     - 3 over in the read gap
     - a fourth row came in, capacity 21 to 23 there
   * - 4
     - fence for the residual pass in channel B
     - 22 over (read gap east mouth)
     - the result bundle rose to the gaps
   * - 5
     - 4 and a fence for the result bundle along the passage's foot
     - 136 over (south passage)
     - 658 flops in a 42 um band
   * - 6, 7, 8
     - fences at the feet of channels A and B
     - placement failed at 110% in the region, then 11,771 and 3,134 over
     - a fence keeps every other cell out (as in ``gating-2``)
   * - 9
     - no fence; gap rows end 20 um beyond the faces' outermost pins
     - 0 over, 2 full
     - ``clk_core`` 3.518 ns at routing; the trim stopped on a pad 34.9 um
       from its driver
   * - 11
     - 9 and every register held at its release 1.5 place during global
       placement
     - 375 over in channel A
     - tree stage latest 3.262 ns
   * - 12
     - 11 and a second, incremental global placement with the registers
       free
     - 0 over, 6 full, 0 markers
     - sign-off: only the grid failed, ``VSS`` cut off at 734 pins of the
       shortened gap rows, whose rails had reached the grid through the
       channel rows; clock-pin slew 161 ps
   * - 13
     - 12 with the gap rows of release 1.5
     - 0 over, 2 full, 0 markers
     - the trim stopped on a pad 26.4 um from its driver (limit 25 um)
   * - 14
     - 13, pad limit 40 um
     - 0 over, 0 markers
     - sign-off passes but for the record check; own checks: ``clk_core``
       insertion 3.548 ns in ``func`` and ``capture``, over the 3.5 ns limit
   * - 15
     - 14, a feeder drives three lanes instead of four
     - 0 over
     - worse: trim latest 3.625 ns (stopped)
   * - 16, 17
     - 14 with one lane per gap, from the channel nearest to most of the
       gap's sinks (16 weighed leaves and left a tie, 17 weighs sinks)
     - 0 over, 2 full, 0 markers
     - tree stage latest 3.199 ns; ``make clock-report``: ``clk_core``
       3.449 ns, ``clk_smp`` 3.436 ns, skew at most 0.383 ns, ``tck``
       0.405 ns over the trees

Result
------

The layout of trial 17 (commit ``eb32693``'s flow) passed ``make signoff
THREADS=8`` in the working build with every check but ``record``, which
held release 1.5's figures until ``make record`` wrote these: setup
+1.032 ns at ``ss_100C_1v60``, hold +0.110 ns at ``ff_n40C_1v95``, power
110.91 mW on the workload, 37,230 cells at synthesis. Every own check
passed and all 28 bad cases failed as they must. The release run is in
:doc:`release-7`.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - trial 14
     - trial 17
   * - ``clk_core`` insertion, ``func`` (ns)
     - 3.402
     - 3.548
     - 3.449
   * - ``clk_smp`` insertion, ``func`` (ns)
     - 3.338
     - 3.479
     - 3.436
   * - ``tck`` over the trees, ``shift`` (ns)
     - 0.438
     - 0.482
     - 0.405
   * - setup / hold (ns)
     - +0.858 / +0.092
     - +1.013 / +0.108
     - +1.032 / +0.110
   * - power (mW)
     - 109.70
     - 111.48
     - 110.91

Not met: ``clk_core`` reads 3.449 ns against the plan's 3.40 ns (the
specification's limit is 3.5 ns), and the power of 110.91 mW is 0.91 mW
over release 1.5's aim of 110 mW, from the clock network (23.66 mW against
22.66 mW).
