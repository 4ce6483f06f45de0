Verification
============

The design is verified against the reference model in ``model/`` and this
specification by a self-checking testbench, by sign-off's function checks,
and by four checks of the project's own. This page says what each covers,
what was measured and what is still untested.

Reference model and cases
-------------------------

``model/kcal_model.py`` computes every step of :doc:`plan` bit for bit, from
ADC sample to map entry. ``model/kcal_stream.py`` adds the stream sequencing
(markers, windows, the 64-sample rule, configuration copies, resets) and a
timing estimate that decides overruns, with every decision kept at least 60
cycles from its boundary except where the plan's own deadline is tighter.
``model/kcal_firmware.py`` computes the basis tables, ``COEF_SHIFT`` and
``D``. ``make model`` writes the cases into ``tests/cases/``, byte for byte
the same on every run, and ``python3 model/check_model.py`` checks known
values and fails on a corrupted constant (``--corrupt cordic``).

Testbench runs
--------------

``tb/kcal_tb.sv`` plays a case's ADC stream at the real clock periods, with
its resets and register writes, and checks every accepted map entry by entry
through the map port, the swap time of each sweep, the counters,
``LAST_QUALITY``, ``LAST_RESID`` and the interrupt. ``tb/kcal_ahb_check.sv``
and ``tb/kcal_map_check.sv`` hold AHB-Lite and the map port to their rules
on every cycle of every run.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``workload``
     - ten back-to-back 20 us sweeps; prints ``FIGURE swap_cycles``; races
       ``IRQ_STATUS`` clears against accept events; the activity for power
   * - ``limits``
     - ``WINDOW_START`` 15 and 761, a configuration written during a sweep,
       a window skipped by the 64-sample rule, a residual limit changed
       between sweeps, short sweeps and back-to-back markers
   * - ``reject``, and ``reject`` with ``+gaps=1``
     - gate rejections by amplitude and by slips, residual rejections, an
       early marker, a saturating fringe and a clamped map; the second run
       pauses ``adc_valid`` at random
   * - ``overrun``
     - short sweeps: results during a build, a window without a free bank,
       both swap timers in use
   * - ``smp_reset``
     - ``clk_smp`` reset mid-window, during conversion, during a build and
       between map completion and swap; an AHB access waiting on the domain
       ends with ERROR; an access in the first cycle after release
   * - ``core_reset``
     - ``clk_core`` reset during a residual pass and during conversion;
       map-port outputs low in reset; a read in the first cycles after
   * - ``ahb_reset``
     - an AHB reset with an access in flight and a transfer in the first
       cycle after release; ``clk_smp`` registers unchanged
   * - ``ahb``
     - reset values, IDLE, BUSY, parked and back-to-back transfers, exact
       wait states, every ERROR cause, basis load, read-back of phase
       buffer, maps and basis while idle
   * - ``disable``
     - clearing ``CTRL.enable`` mid-window, ``STATUS.idle`` returning, a
       basis write then served
   * - ``test_mode``
     - reset pins acting directly, two capture pulses per capture in
       ``clk_core`` seen through the map port, register reads on capture
       pulses, ``scan_out`` low unless ``scan_en``

The whole bench takes about 6 s in Verilator and also runs in the
four-state simulator.

Sign-off function figures
-------------------------

From commit ``b46659b`` (``signoff run --only mutants`` and
``--only coverage``):

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - measured
   * - mutants caught, all drawn
     - 26 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 17 of 20
   * - line coverage
     - 90%
     - 99.5%
   * - branch coverage
     - 90%
     - 99.1%

Four drawn mutants survive. Three are in channel flops whose fault shows
only when two events or two bank releases fall within one channel round
trip (``u_release_chan.ack_toggle_seen``, ``u_core_event_chan.src_busy``,
``u_smp_event_chan.ack_toggle`` after an AHB reset), which no stable case
produces. The fourth (``u_smp.u_hilbert.in_valid`` stuck at 1 for the sweep
tag) can only show with ``WINDOW_START`` 0, outside its range. The uncovered
lines are the CORDIC amplitude saturation (not reachable with 16-bit inputs),
a default state, a read-back branch that the slave never forwards, counter
saturation (65,536 events take longer than the bench's time budget) and two
bank releases within one round trip.

Checks of the project's own
---------------------------

``make checks`` runs these on a layout's netlist, and ``make checks-bad``
sees each of them fail once on a bad input made from the good one.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - result on the routed netlist of ``3e4d056`` (``runs/signoff-3``)
   * - ``check-scan``
     - a pattern longer than every chain shifts intact through each of the
       eight chains, traced from the netlist
     - pass: 1,404 bits through chains of 379 to 1,340 flops
   * - ``check-occ``
     - two full-width pulses per capture in each fast domain and no runt,
       entering and leaving capture with the functional clock high and low,
       ``scan_en`` low for 100, 250 and 1,000 ns, 16 phases
     - pass: 96 pulses per domain, widths within 5 ps of the half period
   * - ``check-reset``
     - no output unknown after each reset, in the four-state simulator
     - pass: 21,475 samples
   * - ``check-crossings``
     - every crossing bounded by at most one destination period, and its
       delay within the bound
     - pass: every crossing within its bound

Not tested
----------

* Counter saturation at 0xFFFF, and a counter write racing an event.
* Gate-level pulse widths with delays: the controller simulation runs
  without delays, so a runt caused by cell or wire delay would not show.
* The four-state reset check runs on RTL only.
