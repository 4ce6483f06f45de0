gating-2: why the gated layout did not route, and the placement and tree that route it
=====================================================================================

:doc:`gating-1` ended with no gated layout routed. These trials read the
placement, the displacement after the tree and the latest clock paths of
each trial, found three causes, and fixed each. Each trial ran ``make
route THREADS=8`` in a build folder of its own, with the global-route
overflow limit lifted by a trial settings file (``FLOW_TRIAL_SETTINGS``)
so that the congestion could be read; the trial settings files were not
committed. The RTL is that of ``b5a77a6`` from trial E1 on, and of
``39b8a8f`` before it (the read-data capture registers behind gates).
"Latest" is the tree stage's estimate of the latest sink of any domain
in ``func`` (flow's padding model, before routing).

Causes found
------------

1. **The channel-B fence.** The region that held ``u_core.u_resid`` in
   channel B (from trial 7 of :doc:`gating-1`) kept every other cell out of
   it. Channel B was then 2 to 10% full and channel A 88 to 95% (release
   1.4: about 60 to 68% and 55 to 64%). The legalizer after the tree moved
   cells 10 um on average and 731 um at most, the tree stage's repair
   started from -3 to -9 ns, and its buffers overflowed channel A. Without
   the fence (trial A) the displacement is 0.3 um on average and 45 um at
   most, and the route stage's overflow falls from 1,893 to 46 tracks.
2. **Buffers ahead of the read-data capture registers.** Timing-driven
   global placement buffers the nets that it finds long, the SRAM read
   data among them, before ``place.tcl`` moves each capture register to
   its pin. A register behind a buffer was not moved: only 74 of 288
   reached their pins (release 1.4 had the same fault). ``place.tcl`` now
   removes a chain of buffers and inverters that keeps the sense and moves
   the register; all 288 move, 211 to 219 of them off a chain.
3. **The clock controllers at the foot of channel A.** With the gates,
   ``u_occ_smp`` and ``u_occ_core`` followed the gates' test enables, which
   their ``scan_en`` synchronizers drive, to x = 550 um. ``tck`` in
   ``shift`` then reached the roots about 0.46 ns after the functional
   clocks (trial G3: ``clk_smp`` 3.735 ns in ``shift`` against the
   report's 3.5 ns limit, ``tck`` skew 0.637 ns before the balance cell).
   A fence of 60 um by the controllers' area at 30% density beside the
   clock pins holds their 14 cells at y = 73 to 91 um; it serves global
   placement alone and is removed before the tree.

Two smaller faults of the tree came out on the way: the sense inverter
(``clkinv_2`` ahead of a ``clkbuf_16``) took 0.53 ns on the branches that
feed gates from an inverted span, whose sinks were then the latest of
their domain, and a branch beyond the map column's east macro edge found no
gap to run in and stopped the tree builder with an error (trial I2).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change (from the trial above unless named)
     - route-stage overflow (tracks)
     - latest (ns)
   * - A
     - no channel-B fence
     - 46
     - 3.287
   * - B1
     - A with a fence sized to the residual pass (3,692 um2 at 50%)
     - global placement stopped: the fence over-full (117%)
     - not reached
   * - B2
     - A with a fence for the residual pass and the ``clk_core`` control
       (8,354 um2)
     - 989, channel B
     - not reached
   * - C1
     - A with routability-driven global placement
     - 37
     -
   * - C3
     - A with gate copies of up to 14 sinks within 120 um (was 10 within
       90 um)
     - 14
     - 3.330
   * - D1
     - C3 with routability-driven global placement
     - 23
     - 3.393
   * - D2
     - C3 with placement seed 4
     - 3, port-0 gap (the residual word gate's copies and enable)
     - 3.358
   * - E1
     - C3 with the capture registers ungated (``b5a77a6``)
     - 3
     - 3.537
   * - E2
     - E1 with seed 4
     - 0
     - 3.416
   * - F1
     - E1 with branches of at most 8 gates within 350 um
     - 1
     - 3.671
   * - F2
     - F1 with seed 4
     - 1
     - 3.426
   * - F3
     - F2 with a 5% density cap on the rows north of ``g_phase[3]``, to
       move the divider into channel B
     - 44, channel B
     - 3.393
   * - G1
     - E1 with a ``clkinv_4`` as the branch driver on inverted spans, in
       place of the sense inverter and the ``clkbuf_16``
     - 2
     - 3.506
   * - G2
     - G1 with copies of at most 10 sinks
     - 3
     - 3.522
   * - G3
     - G1 with seed 4; whole layout: ``clk_core`` 3.410 ns in ``func``,
       ``clk_smp`` 3.735 ns in ``shift``, setup +0.857 ns, hold +0.099 ns
     - 0
     - 3.332
   * - H1
     - G1 with a ``clkinv_8`` branch driver
     - 1
     - 3.509
   * - I1
     - G1 with the controllers' fence
     - 4
     - 3.261
   * - I2
     - I1 with seed 4, after the tree's gap fix
     - 12
     - 3.233
   * - J1
     - I1 with the capture registers taken off their buffer chains
     - 7
     - 3.248
   * - J2
     - J1 with seed 4
     - 20
     - 3.250
   * - J'
     - a J trial with 100 congestion iterations of the global router
     - unchanged: the router stops itself after about 26
     -
   * - K1
     - J1 with routability-driven global placement, seed 3: the flow of
       ``ab86f41``
     - 0, 13 edges filled to capacity
     - 3.187
   * - K2
     - K1 with seed 4
     - 13
     - 3.247

The seed moves the overflow by a few tracks either way, and no trial was
kept for its seed alone: K1 keeps the seed of record (3). The density cap
that would move the divider into channel B (F3) overflowed channel B, as
the trials of :doc:`findings-1` did, so the divider stays on the rows
north of ``g_phase[3]`` (review CR-22).

Whole layouts after the trials
------------------------------

From K1 on, each step below ran ``make layout THREADS=8`` in the working
build, ``make clock-report`` on it, and where named a whole ``make signoff
THREADS=8``. "Route" is the route stage's global route: tracks over the
adjusted capacity and edges filled exactly to it (``scripts/congestion_map.py
--full``, which until ``514daa8`` counted the full edges as tracks over).

.. list-table::
   :header-rows: 1

   * - step
     - route
     - clock report, ``func`` latest ``clk_core`` / ``tck`` in ``shift``
       (ns)
     - what it showed
   * - K1 as a whole layout (``ab86f41``)
     - 0, 13 full, none in the port-0 gap (release 1.4: 50 there)
     - 3.373 / 3.299 over 0.559 skew
     - setup +0.857 ns, hold +0.092 ns; ``tck`` over the trees misses
       0.45 ns: early crossing and access registers behind gate copies
       (2.74 to 2.85 ns in ``shift``) inside branches whose latest sinks
       are late, which the branch padding cannot reach
   * - leaf padding in the clock trim (``26b65ee``)
     - as K1
     - 3.373 / 0.429
     - 92 leaves take a ``clkbuf_2``
   * - tie row drawn by the grid stage
     - 0, 1 full
     - 3.453 / 0.454
     - the rails in the gap changed global placement (its log differs
       from the first timing-driven iteration on) and every figure after
       it; 8 wmask0 ties within 23 um of their pins
   * - tie row, taps and rails built after global placement
       (``efc17b7``, ``2a0fec2``)
     - 0, 18 full
     - 3.349 / 0.465, then 0.436 with the leaves padded again
     - global placement's log equals K1's; a padded leaf loads its
       branch less, so its neighbours come earlier, and a second round
       pads them
   * - first whole run
     - as above
     - as above
     - ``SIGNOFF FAIL``: a leaf pad named after a leaf with escaped
       brackets gave a net name on which sign-off's SPEF reader stopped
       (timing, power and IR did not run; ``9ad9702``); LVS found the
       ties' n-well in 4 pieces and DRC two ``nwell.2a`` spacings in the
       tie row, whose blockages kept the filler out (``54943cb``)
   * - second whole run, taps fill the tie row after routing
     - 0, 18 full
     - 3.348 / 0.433
     - ``SIGNOFF FAIL`` on the clock-pin slew alone (and the record):
       230.56 ps at ``tt_025C_1v80`` at 2,745 of 8,478 pins, behind gate
       copies of 11 to 14 sinks (384 ps at ss); DRC, LVS, IR, power,
       timing and every other check passed. Setup +0.860 ns, hold
       +0.066 ns
   * - a leaf buffer behind each copy of more than 4 sinks
     - 2 over
     - estimate 3.334 (3.192 before)
     - dropped: a copy and a buffer take 0.6 ns against 0.53 ns for a
       copy of 14
   * - copies of at most 6 sinks within 90 um
     - 1 over, 37 full
     - estimate 3.222
     - dropped
   * - copies of at most 8 sinks within 90 um, leaves padded to 0.42 ns
     - 0, 22 full
     - 3.389 / 0.460
     - slew at most 148 ps at tt (flow's extraction); ``tck`` misses
   * - leaves padded to 0.40 ns under the latest (``37a2bcf``)
     - 0, 22 full
     - 3.402 / 0.438
     - the layout of record; ``clk_core`` 2 ps over the plan's 3.40 ns

.. image:: route-10.png
   :width: 600

The layout of record (``37a2bcf``, picture above), as its whole run and
the release run (:doc:`release-6`) measured it:

* global route 0 tracks over the adjusted capacity, 22 edges filled
  exactly to it: 8 in channel A between x = 500 and 600 um, 4 between 600
  and 700 um, 2 between 700 and 800 um, 5 over the basis macros and 2 on
  the map column. The port-0 gap of the phase column has none (release
  1.4: 50), and the gates' enables keep out of it: the read-data captures
  there have no gate, and the tie row's 8 ties now hold their constants
  under the pins;
* ``make clock-report``: ``func`` and ``capture`` ``clk_smp`` 3.338 /
  0.368 ns, ``clk_core`` 3.402 / 0.419 ns, ``hclk`` 3.247 / 0.267 ns;
  ``shift`` 3.265 / 3.335 / 3.253 ns; ``tck`` over the three trees in
  ``shift`` 3.335 / 0.438 ns. ``clk_core`` is 2 ps over the plan's 3.40 ns
  at ``u_result_chan.dst_data[51]``, behind a copy of the result
  channel's capture gate; the layout one step before read 3.389 ns with
  ``tck`` at 0.460 ns;
* setup +0.858 ns at ``ss_100C_1v60`` and hold +0.092 ns at
  ``ff_n40C_1v95`` (sign-off's slack check); the worst gate-copy slew
  148 ps at ``tt_025C_1v80`` (flow's extraction), and sign-off's clock
  check passes;
* 109.70 mW on the workload (:doc:`power-2`).

What was left: the divider still stands partly north of ``g_phase[3]``
(35 of its 284 flops; review CR-22), and channel A between x = 500 and
700 um holds most of the full edges, where a small change of placement
put a track over in two of the layouts above.
