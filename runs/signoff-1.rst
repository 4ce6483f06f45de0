signoff-1: first routed layout and the first whole sign-off
===========================================================

Layout from commit ``7f03b79`` (RTL of ``bb17f87``, ``FIT_MACS`` 1),
``make layout`` then ``signoff run signoff/kcal.toml`` (run folder
``build/signoff/full1``). Verdict: SIGNOFF FAIL, 18 checks passed.

.. image:: route-1.png
   :width: 600

Layout figures from the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 44,999, 510,938 um2
   * - core
     - 2,380.04 x 1,487.84 um
   * - utilization (cells, taps and macros over the core)
     - 79.2%
   * - wire length
     - 2,941 mm (met1 891, met2 902, met3 590, met4 558, met5 0)
   * - power (workload, typical corner)
     - 150.9 mW, of which 84.0 mW in the macros
   * - worst setup slack, func, ``ss_100C_1v60``
     - +0.327 ns
   * - worst hold slack, func, ``ff_n40C_1v95``
     - +0.079 ns

Failing checks, as the report gives them (shortened):

::

   FAIL  slack   hold/shift/ss_100C_1v60: -1.3046 ns, u_core_event_chan.ack_toggle
                 to u_core_event_chan.u_ack_sync.stage1/D; 371 of 17270 endpoints miss
                 setup/capture/ss_100C_1v60: -1.706 ns at scan_in[6]
                 removal/shift/ss_100C_1v60: -0.819 ns, ahb_hresetn to u_core_peer_ahb.stage1
   FAIL  electrical  capacitance/func/ss_100C_1v60: 160 pins over; worst
                 g_map[1].u_map.u_macro/dout0[24] 125.3 fF (at most 27.56)
                 slew/func/ss_100C_1v60: 280 pins over; worst scan_out[2] 7.893 ns
   FAIL  grid    connected/VDD: 2000 pins and shapes are cut off
   ERROR ir      drop/VDD: VDD is not in one piece; see the check grid
   FAIL  lvs     opens: VDD is in 10 pieces, the smallest with g_basis[0].u_basis.u_macro/vccd1
   FAIL  routing rules/Metal_Spacing/met3: 54, met4: 44, at the g_basis port-0 pins
   FAIL  drc     rule/m4.2: 20 at the same places
   FAIL  antenna nets: 576 nets break an antenna rule
   FAIL  rtl     registers: 110 of 8427 registers' next states differ from the RTL:
                 u_smp.u_cordic.marker[0] ...
                 sync/ahb_hresetn: the design's JSON says "sync": true
   FAIL  structure  unread_input: ahb_htrans[0]
   FAIL  crossings  unlisted/func: 526 crossings with no [[crossing]] entry

Diagnosis and what followed:

* The SRAM supply rings were left as separate pieces for the chip's met5
  grid, so grid, ir and lvs see ten pieces per supply. The rings are being
  joined to the block grid on met3 below met5.
* Shift hold misses are cross-domain paths timed on ``tck`` through trees
  whose latencies differ by 1.8 ns; the flow repaired only the func
  constraints.
* SRAM ``dout`` nets are long because their capture registers were placed
  away from the pins, and the flow's extraction read about half of
  sign-off's capacitance, so its repair did not see them.
* The crossings were unlisted, ``ahb_htrans[0]`` was not allowed, and
  ``ahb_hresetn`` was described as synchronous: fixed in the configuration
  and ``design.json`` (``38d8a80``, ``be9f75f``). The raw domain resets also
  reached the reset-hold counters and the clock controllers' flops; the RTL
  now keeps them to the synchronizer stages (``38d8a80``).
* Clock insertion from the project's clock report (``make clock-report``):

  ====== ====== ============== =========
  mode   domain insertion (ns) skew (ns)
  ====== ====== ============== =========
  func   smp    4.763          0.246
  func   core   6.177          0.452
  func   ahb    3.725          0.223
  ====== ====== ============== =========

  Skew meets 0.6 ns; insertion misses 3.5 ns. The controller costs 0.97 ns,
  each 600 um trunk stage about 0.5 ns and the leaf trees seven levels.

Passed: lock, design, size, bench, equiv, placement, coverage, parasitics,
corners, power, macros, clocks, constrained, sdc, exceptions, gatesim,
mutants, goals (``bench_swap_cycles`` 1,165).
