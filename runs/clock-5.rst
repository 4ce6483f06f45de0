clock-5: lighter leaves, spare cells, and an inverter at the root
================================================================

The padding of ``runs/clock-4`` met both limits, but the latest
``clk_core`` pin depended on how one feeder was routed (3.38 to 3.46 ns on
one placement), which left no margin to the plan's 3.35 ns. This attempt
takes load off the stages of the latest path and then off the root mux.
Figures are as in ``runs/clock-3``, after the routed padding
(``flow/clock_trim.tcl``).

Leaves of 14 sinks
------------------

A leaf of 20 sinks drove 0.072 pF with its ``clkbuf_8`` (0.41 ns). With at
most 14 sinks a leaf drives about 0.05 pF. Two variants on the placement of
``runs/clock-4`` (builds ``kcal-v5`` and ``kcal-v6``, no spare cells yet):

.. list-table::
   :header-rows: 1

   * - leaves
     - ``clk_smp`` latest / skew (ns)
     - ``clk_core`` latest / skew (ns)
     - ``hclk`` latest / skew (ns)
   * - 14 sinks within 120 um
     - 3.283 / 0.290
     - 3.354 / 0.346
     - 3.241 / 0.258
   * - 16 sinks within 100 um
     - 3.299 / 0.309
     - 3.361 / 0.384
     - 3.261 / 0.238

Leaves of 14 sinks were kept. The latest pin's path then ran through the
east lane above ``g_map[1]`` to ``u_core.u_divider.stage_quotient[18]``:

.. list-table:: ``clk_core`` latest path, leaves of 14 sinks
   :header-rows: 1

   * - stage
     - cell
     - load (pF)
     - slew (ns)
     - delay (ns)
   * - port buffer, clock gate
     - ``clkbuf_16``, ``sdlclkp_4``
     - 0.025, 0.007
     - 0.08, 0.07
     - 0.61
   * - root mux, four first nodes
     - ``mux2_8``
     - 0.176
     - 0.08
     - 0.64
   * - feeder to channel B, four nodes
     - ``clkinv_16``
     - 0.454
     - 0.46
     - 0.67
   * - lane, first span
     - ``clkinv_16``
     - 0.220
     - 0.57
     - 0.48
   * - lane, second span
     - ``clkinv_16``
     - 0.209
     - 0.32
     - 0.36
   * - branch, 4 leaves
     - ``clkbuf_16``
     - 0.124
     - 0.26
     - 0.47
   * - leaf, inverting
     - ``clkinv_8``
     - 0.026
     - 0.15
     - 0.13
   * - total
     -
     -
     -
     - 3.35

With spare cells
----------------

The spare cells of the plan add 26 flops to the trees and move the
placement. The same tree on the placement with spares (build ``kcal-v7``)
read ``clk_core`` at 3.465 ns and 0.369 ns of skew, and with the estimate
priced at the fitted wire values and the full routed ECO after the trim
(build ``kcal-v8``) at 3.485 ns and 0.377 ns. The latest pins were on the
east lanes (``u_core.u_map_wr.captured[52]``), behind a feeder that had
again been routed with more track changes (0.19 ns of wire). A new
placement of the same netlist thus moved the latest pin by 0.1 ns, which
the margin of 3.35 ns against 3.5 ns just covers. Three quarters of a
nanosecond of every path is spent before the trunk starts, in the port
buffer, the clock gate and the root mux, and the mux alone took 0.64 ns to
drive the first nodes with 0.47 ns of slew.

An inverter at the root
-----------------------

Tried first on the routed layout of ``kcal-v7`` and its extraction, a
``clkinv_16`` beside each root mux, driving the first nodes, with every
leaf of the other polarity, read:

.. list-table::
   :header-rows: 1

   * - domain (func)
     - without: latest / skew (ns)
     - with the root inverter: latest / skew (ns)
   * - ``clk_smp``
     - 3.441 / 0.328
     - 3.196 / 0.375
   * - ``clk_core``
     - 3.465 / 0.369
     - 3.270 / 0.422
   * - ``hclk``
     - 3.355 / 0.229
     - 3.304 / 0.251

The mux then drives one inverter input, and the strong inverter gives the
first nodes a sharp edge. The clock tree stage now builds the tree behind
such an inverter and starts each tree inverted, so that the leaves restore
the polarity, and the padding brings each domain to within 0.1 ns of the
latest of all rather than to it, which keeps ``clk_smp`` and ``hclk`` away
from ``clk_core``'s latest pin. On the placement with spares (this build,
``build/``), the routed layout before the trim read:

.. list-table::
   :header-rows: 1

   * - domain (func)
     - latest / skew (ns), routed, before the trim
   * - ``clk_smp``
     - 2.982 / 0.441
   * - ``clk_core``
     - 3.252 / 0.586
   * - ``hclk``
     - 2.743 / 0.203

The figures of the released layout, after the trim and the routed ECO, are
in ``runs/release-3``.
