clock-2: clock distribution rebuilt to a budget
===============================================

The attempts of :doc:`clock-1` varied one structure: a comb of ``clkbuf_16``
repeaters, each driving the next repeater, every tooth and every branch that
started at it, a first repeater beside the root mux that covered no
distance, then taps with two or three levels from the tree builder below
them. The routed layout of ``f12844e`` shows where its 6.12 ns for
``clk_core`` went (``make clock-report`` stage by stage, extracted):

.. list-table:: ``clk_core`` longest path, layout of ``f12844e``
   :header-rows: 1

   * - stage
     - cell
     - load (pF)
     - input slew (ns)
     - delay (ns)
   * - port buffer
     - ``clkbuf_4``
     - 0.028
     - 0.05
     - 0.31
   * - clock gate, root mux
     - ``sdlclkp_4``, ``mux2_8``
     - 0.006, 0.011
     - 0.15, 0.07
     - 0.63
   * - spine repeater beside the mux
     - ``clkbuf_16``
     - 0.227
     - 0.08
     - 0.47
   * - spine repeater with teeth and branches
     - ``clkbuf_16``
     - 0.505
     - 0.36
     - 0.91
   * - tooth repeater
     - ``clkbuf_16``
     - 0.404
     - 0.76
     - 0.98
   * - padding ahead of the tap
     - ``clkdlybuf4s50_2``, ``s25_2``, ``clkbuf_2``
     -
     -
     - 1.88
   * - tap and two levels of the tree builder
     - ``clkbuf_16``
     - 0.009 to 0.108
     - 0.05 to 0.19
     - 0.91
   * - total
     -
     -
     -
     - 6.12

The repeaters carried their branches, so their slews reached 0.76 ns and
each stage took up to 1 ns, and the taps that were reached early needed
1.9 ns of padding to match the late ones.

Structure
---------

The new structure is described with its budget in the clocking section of
the plan. In short: no tree builder; leaves of at most 20 sinks, branches
of at most 8 leaves whose ``clkbuf_16`` stands on the trunk, and a trunk of
``clkinv_16`` nodes that drive only their spans, with feeders from the root
to the foot of each channel and there a node for each tooth segment and
lane. Every clock port has a ``clkbuf_16``, and the ``tck`` branch into the
two gated roots passes a ``clkbuf_2`` that stands for the clock gate.

Each trial below was judged right after the tree, on one placement, with
the sign-off RC rules (``rules.openrcx.sky130A.max.calibre``) and the
placement estimate, from the stage report of the longest path of each
domain; the marked ones were routed and extracted as well. Trial folders
are ``build/c2`` to ``build/c6``, ``build/v1`` to ``build/v4`` and
``build/w0`` to ``build/w2``, unpadded unless routed.

.. list-table:: Trials, latest clock pin at ``ss_100C_1v60`` (ns)
   :header-rows: 1

   * - trial
     - change
     - smp
     - core
     - hclk
     - verdict
   * - c2 first
     - comb of ``clkinv_16`` nodes, ``clkinv_16`` branches, ``clkinv_8``
       leaves, trunk span 900 um
     - 4.68
     - 4.99
     - 2.35
     - branches of 38 fF each loaded the teeth to 0.8 to 1.0 pF
   * - c2 spans
     - a node at each channel's foot, trunk span 1,600 um, clusters filled
       to their limit, ``clkbuf_16`` branches on upright spans
     - 3.32
     - 3.97
     - 2.38
     - the ``clkinv_16`` branches of inverted spans still loaded a tooth
   * - c2 buffers
     - ``clkbuf_16`` branches everywhere, leaves invert on inverted spans
     - 3.13
     - 3.66
     - 2.34
     - east branches drove 700 um of their own wire
   * - c2 lanes
     - lanes from the channel foot along the gaps between macros
     - 3.27
     - 3.56
     - 2.38
     - kept
   * - v1, v3, v4
     - branches of 8 or 6 leaves, within 700 or 450 um
     - 3.20 to 3.28
     - 3.45 to 3.50
     - 2.32 to 2.34
     - 8 leaves within 700 um kept
   * - c2 segments
     - teeth split into segments of 12 branches, each with its own node
     - 3.08
     - 3.47
     - 2.35
     - kept
   * - w1, w2
     - segments of 8 branches, feeders of at most 4 nodes
     - 3.12, 3.22
     - 3.51, 3.46
     - 2.34
     - no gain
   * - c4, routed
     - padding to the latest branch of all domains
     - 3.44
     - 3.46
     - 3.51
     - padded branches overtook the latest once routed
   * - c5, routed
     - padding to 0.2 ns below the latest, cells chosen by delay
     - 3.29
     - 3.43
     - 3.24
     - meets, 0.07 ns to spare
   * - c6, routed
     - ``clkbuf_16`` at each clock port in place of ``clkbuf_4``
     - 3.22
     - 3.38
     - 3.16
     - meets, 0.12 ns to spare
   * - new placement, routed
     - the floorplan's mouth blockages, a second placement of the netlist
     - 3.38
     - 3.51
     - 3.44
     - a lane longer than the span took two nodes in series; misses by
       6 ps
   * - r3, routed
     - trunk span 2,400 um
     - 3.05
     - 4.10
     - 2.99
     - a ``clkbuf_1`` pad placed away from its branch drove a wire for
       1.1 ns; pads now stand at their branch driver, and ``clkbuf_1`` is
       not used
   * - s1, s3, routed
     - trunk span 2,400 and 1,600 um, pads at the driver
     - 3.06, 3.06
     - 3.39, 3.40
     - 2.92, 2.90
     - 1,600 um kept, with no overflow
   * - final, routed
     - all domains padded to one latest branch (``make layout``)
     - 3.18
     - 3.38
     - 3.22
     - meets in every mode, skew 0.33, 0.47 and 0.24 ns
   * - a fishbone
     - leaves of 30 sinks straight on the trunk, a node every 24 leaves
     - 5.94
     - 5.80
     - 2.41
     - five to six nodes in series; rejected

The placement estimate and the routed figure of the same tree agreed within
0.05 ns on the unpadded paths (c5: 3.46 and 3.43 ns for ``clk_core``), but
a new placement of the same netlist moved the latest ``clk_core`` pin by up
to 0.12 ns (3.38 to 3.51 ns over the routed trials with the final
structure).

.. list-table:: Final layout, ``make clock-report`` at ``ss_100C_1v60``, extracted
   :header-rows: 1

   * - mode
     - ``clk_smp`` (ns, skew)
     - ``clk_core`` (ns, skew)
     - ``hclk`` (ns, skew)
   * - func
     - 3.181, 0.331
     - 3.383, 0.467
     - 3.219, 0.236
   * - shift (all on ``tck``)
     - 3.117, 0.331
     - 3.320, 0.467
     - 3.230, 0.236
   * - capture
     - 3.181, 0.331
     - 3.383, 0.467
     - 3.230, 0.236

What limits it
--------------

The controller takes 1.18 ns up to the root mux output: the port buffer
0.24 ns, the clock gate 0.31 ns, and the ``mux2_8``, the strongest mux of
the library, 0.58 ns into the three first nodes. Below it four stages
remain on the longest path, feeder, segment or lane node, branch and leaf,
of 0.41 to 0.68 ns each. Splitting a loaded span into two in series adds a
stage that costs more than it saves, and splitting it side by side moves
the load onto the span above, so the trials from c2 segments on all came
out within 0.05 ns of each other.
