clock-1: clock insertion delay, three attempts
==============================================

The limit is 3.5 ns from the clock pin to every sink, the controller
included, with skew of at most 0.6 ns, per domain and mode. The first routed
layout (:doc:`signoff-1`) met the skew and missed the insertion delay. Each
attempt below was judged right after the clock tree, on the same placement,
with the sign-off RC rules; figures are the latest sink at
``ss_100C_1v60`` with derates, in func mode (run folders
``build/p2/a1`` to ``a5``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - smp (ns)
     - core (ns)
     - ahb (ns)
     - skew (ns)
     - verdict
   * - baseline
     - 600 um trunk stages, taps padded to the latest
     - 4.70
     - 5.37
     - 3.55
     - 0.15 or less
     - reference
   * - a1
     - fewer, stronger trunk stages, 1,000 um apart
     - 4.83
     - 4.80
     - 3.08
     - 0.19 or less
     - kept
   * - a2
     - denser tap grid (300 um), clkbuf_8 and clkbuf_16 leaves, clusters
       of 32
     - 5.09
     - 5.43
     - 3.89
     - 0.17 or less
     - worse
   * - a3
     - a1 with spine repeaters at the channels and padding only to within
       0.25 ns of the latest
     - 4.65
     - 5.23
     - 3.09
     - 0.38
     - rejected
   * - a5
     - a1 with the SRAM taps at their clock pins
     - 5.17
     - 5.08
     - 2.95
     - 0.25 or less
     - rejected

Routed and extracted with ``a1`` (``make clock-report`` on the layout of
commit ``24a8508``): smp 5.44 ns (skew 0.56), core 5.20 ns (0.30), ahb
3.40 ns (0.22) in func; the first layout had smp 4.95, core 5.97 and ahb
3.90 ns under the same rules.

What limits it: the farthest sinks lie about 2,350 um east and 1,490 um
north of the southwest clock entry (``g_phase[3]`` for ``clk_smp``, the map
SRAMs for ``clk_core``). The controller takes 0.95 ns (input clkbuf_4
0.32, sdlclkp_4 0.33, mux2_8 0.27), each 800 to 1,000 um trunk stage of
clkbuf_16 on met3 and met4 0.6 to 0.75 ns, and the leaf trees two to three
levels of 0.33 to 0.4 ns below taps of 500 to 1,200 sinks, which puts the
floor near 4.3 ns for the two fast domains. ``hclk`` meets the limit at
3.40 ns. The insertion target of ``clk_smp`` and ``clk_core`` stays open
with these figures.
