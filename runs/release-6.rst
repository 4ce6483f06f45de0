release-6: release 1.5
======================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
commit ``f46c947`` with an empty ``build/``, beside the locked limits
(``tb/`` among them), then ``make -j3 handoff THREADS=2``, ``make
handoff-readback-bad handoff-check-bad``, ``make record`` and ``make
power-report`` in the same checkout. Run folder ``build/signoff/full``.

.. image:: route-10.png
   :width: 600

The final DEF of this run has the same sha256 (``116f88bc...``) as that
of the whole run of ``37a2bcf``'s layout in the working build, from which
``runs/signoff.csv`` was written (``f930111``); ``f46c947`` differs from
``37a2bcf`` in checks, documents and records only, none of them an input
of a layout stage. The first release run, of ``f930111``, was stopped
during routing when the test mode check was changed (review GR-6), and
the run of ``579e5a0`` during synthesis when the change was narrowed to
register banks' gates.

Result
------

``SIGNOFF PASS kcal: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, the lock with ``tb/`` included and the record among them (the
record of ``f930111`` matched every figure). The whole command ended with
status 0 in 2,922 s (49 minutes on 8 threads). Every own check on the
routed layout passed: the clock report in all modes (``clk_core`` marked
"over the plan's 3.40 ns"), long nets, the floorplan check, the power
report, the tie-net check (96 ties, 109 tie nets, none over 100 um), scan
shift through all 8 chains, the controllers at zero delay and with the
routed delays at ss and ff (the gated-bank capture case among them),
test mode entry and exit at ss and ff (0 faults; 354 timing checks at
register banks' gates inside the bench's reset windows at ss, review
GR-6), the gate-level overrun check, the four-state reset check, the
crossing bounds and the spare table; and all 28 bad cases failed as they
must.

Then ``make -j3 handoff THREADS=2`` built release 1.5's views and read
them back as a chip top would: the top's global route reaches all 168
signal pins, and the port figures of every mode and corner's Liberty view
match the routed block within 8 ps. ``doc/pins.rst``, which the hand-off
writes from the new LEF, did not change, so the die, the pins and the LEF
footprint are release 1.4's (and release 1.3's). ``make
handoff-readback-bad handoff-check-bad`` failed both bad views as they
must. ``make record`` changed none of the 17 figures of
``runs/signoff.csv``, and ``make power-report`` gave the figures of
:doc:`power-2` unchanged.

Figures, before (release 1.4, :doc:`release-5`) and after
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - synthesis cells
     - 37,819
     - 36,896 (48 ``sdlclkp``)
   * - placed cells, cell area
     - 49,728, 531,397 um2
     - 49,027, 542,425 um2
   * - utilization of the space left for cells (floorplan check)
     - 60.5%
     - 58.8% at placement
   * - worst setup at ``ss_100C_1v60`` (all modes), gating checks included
     - +0.864 ns
     - +0.858 ns (``func`` and ``capture``)
   * - worst hold at ``ff_n40C_1v95``
     - +0.091 ns
     - +0.092 ns (``func``)
   * - insertion / skew, ``func`` and ``capture`` (``make clock-report``)
     - ``clk_smp`` 3.249 / 0.323, ``clk_core`` 3.369 / 0.362, ``hclk``
       3.232 / 0.285 ns
     - ``clk_smp`` 3.338 / 0.368, ``clk_core`` 3.402 / 0.419, ``hclk``
       3.247 / 0.267 ns
   * - insertion, ``shift``; ``tck`` over the three trees
     - 3.337 / 3.261 / 3.252 ns; 3.337 / 0.437 ns
     - 3.265 / 3.335 / 3.253 ns; 3.335 / 0.438 ns
   * - clock-pin slew at tt (limit 150 ps)
     - 116 ps
     - 147.9 ps
   * - port-register skew
     - 0.19 ns
     - 0.18 ns
   * - static IR drop (limit 3%)
     - 1.90% / 2.51%
     - 1.94% worst (sign-off's figure)
   * - global route
     - 0 tracks over, 50 full edges in the port-0 gap
     - 0 tracks over, 22 full edges, none in the port-0 gap
   * - longest tie net (limit 100 um)
     - 1,398.9 um
     - 70.7 um
   * - power on the workload at ``tt_025C_1v80``
     - 153.65 mW
     - 109.70 mW (:doc:`power-2`)
   * - clock / sequential / combinational / macro / leakage power
     - 23.63 / 34.95 / 11.20 / 83.88 / 0.135 mW
     - 22.66 / 18.99 / 10.47 / 57.58 / 0.135 mW
   * - internal / switching power
     - 78.71 / 26.81 mW
     - 38.60 / 22.96 mW
   * - clock gates, flops behind a gate
     - the two controllers' gates only
     - 46 gates as 897 copies; 5,302 of 8,452 flops (62.7%) and all 18
       SRAM clock pins (``clk_smp`` 2,912 of 5,357, ``clk_core`` 2,087 of
       2,710, ``hclk`` 303 of 385)
   * - scan
     - 8,446 flops on 8 chains
     - 8,468 flops on 8 chains (389 / 911 / 903 / 903 / 1,340 / 1,340 /
       1,344 / 1,338)
   * - ``bench_swap_cycles``
     - 1,165
     - 1,165
   * - bench of record, mutants, coverage
     - 12 of 12; 30/30 and 19/20 (seed 2 29/30, 18/20); 99.6% / 99.3%
     - 12 of 12 (18 of 18 items); seed 1 28/30 and 19/20 in this run;
       seed 2 27/30 and 18/20 on the RTL of ``b5a77a6``, which ``rtl/``
       and ``tb/`` of ``f46c947`` equal byte for byte; 99.7% / 99.3%

Worst paths
-----------

Sign-off's timing reports of the run (``build/signoff/full/timing``):

* setup, ``func`` at ``ss_100C_1v60``: ``u_smp.u_fit.round_k[0]`` to
  ``u_smp.u_fit.rounded[23]``, +0.858 ns (the fit's rounding; the next are
  +0.881 ns to ``coefficient[4][22]`` and +0.902 ns from
  ``u_core.u_resid.capture_macro[1]`` to ``u_core.u_resid.resid[21]``).
  ``capture`` has the same worst path;
* clock gating, the same report: the worst reported path to a gate's
  enable is ``ahb_hresetn`` to ``u_ahb.u_access_cg.u_cell_part9``,
  +2.466 ns, the AHB reset term of the access gate's enable, timed as an
  input;
* hold, ``func`` at ``ff_n40C_1v95``: ``u_core_rst_sync.stage2`` to
  ``u_core_rst_sync.hold_count[3]``, +0.092 ns.

The latest clock pins (``make clock-report``) are
``u_result_chan.dst_data[51]`` (``clk_core``, 3.402 ns, behind a copy of
the result channel's capture gate), ``u_smp_reg_chan.dst_pending``
(``clk_smp``) and a spare flop of ``spare_a_ahb_1`` (``hclk``).

Open
----

* ``clk_core`` insertion 3.402 ns against the plan's 3.40 ns (the
  report's limit is 3.5 ns); the layout one step before read 3.389 ns
  with ``tck`` at 0.460 ns against 0.45 ns (:doc:`gating-2`). A gate copy
  drives at most 8 sinks to keep its slew within 150 ps at tt, and a
  copy with its ``clkinv_4`` branch takes about 0.3 ns more than a leaf
  with its branch, so the gated sinks set the latest pin and the trim
  pads the rest up to it.
* Clock-pin slew 147.9 ps against 150 ps: the gate copies of 8 sinks.
* Review GR-2 (the front end's window gating) and GR-6 (the test mode
  check's reset windows) stay open as written in ``doc/design_review.rst``.

CI (``.ci/run`` on a clean clone of ``9e95da4``, which differs from
``f46c947`` in documents only, with an empty home folder) passed in 796 s.
