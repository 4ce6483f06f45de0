clock-3: where the clk_core insertion goes on sign-off's extraction
===================================================================

Release 1.1 passed sign-off but not ``make clock-report``: on the SPEF that
sign-off extracts, ``clk_core``'s latest register clock pin was 3.557 ns
against 3.5 ns. The tree had been closed at 3.38 ns on the flow's own
extraction (``runs/handoff-2``). This run reads the latest path stage by
stage on sign-off's extraction, tries the candidate changes on that
extraction before any new layout, and makes the first new tree.

Every figure is the late arrival at ``ss_100C_1v60`` with the 5% derate,
from the clock port, on OpenROAD's extraction with the kit's maximum rules
and sign-off's cut resistance (``flow/extract.tcl``), in ``func``.

Baseline
--------

The release 1.1 tree on the netlist of revision 1.1 (commit ``36912cf``,
``make layout``) reads 3.564 ns and 0.639 ns of skew for ``clk_core``. The
latest pins sit on the tooth segment that runs up channel B to its north
end:

.. list-table:: ``clk_core`` to ``u_core.u_walker.queue_odd[66]``, baseline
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
   * - root mux, three first nodes
     - ``mux2_8``
     - 0.156
     - 0.08
     - 0.60
   * - feeder to channel B, six nodes
     - ``clkinv_16``
     - 0.524
     - 0.42
     - 0.71
   * - tooth segment to the north end
     - ``clkinv_16``
     - 0.321
     - 0.68
     - 0.63
   * - branch, 8 leaves within 700 um
     - ``clkbuf_16``
     - 0.225
     - 0.40
     - 0.62
   * - leaf, 20 sinks
     - ``clkbuf_16``
     - 0.037
     - 0.35
     - 0.39
   * - total
     -
     -
     -
     - 3.56

The placement estimate that padded the branches read the same path
0.09 ns early, and the lanes to the east column up to 0.25 ns early: the
routed feeder changes track some thirty times, and each change adds two
via3 cuts of 3.41 ohm that the estimate does not see.

Candidates tried on the extraction
----------------------------------

Each candidate was applied to release 1.1's routed database and timed on
its extraction, with the parasitics of the changed nets scaled or the
changed cells' pins renamed in the SPEF.

.. list-table::
   :header-rows: 1

   * - change
     - ``clk_core`` latest (ns)
   * - none
     - 3.557
   * - trunk wire resistance x 0.5
     - 3.459
   * - trunk wire capacitance x 0.8
     - 3.375
   * - trunk wires at double width (resistance x 0.5, capacitance x 1.08)
     - 3.531
   * - ``clkbuf_16`` after each root mux
     - 3.558
   * - ``clkbuf_16`` first nodes and lane nodes in place of ``clkinv_16``
     - 3.635
   * - ``clkbuf_16`` first nodes, leaves of the other polarity
     - 3.722
   * - ``clkbuf_8`` buffer leaves
     - 3.557 (the latest pin has an inverting leaf; other leaves 0.05 ns
       earlier)
   * - ``clkbuf_8`` port buffer, ``sdlclkp_2`` gate
     - 3.572, 3.560

The trunk is priced by its load. Double width halves the resistance but
adds capacitance and gains 0.03 ns. A ``clkbuf_16`` node loads its span
with a fifth of a ``clkinv_16``'s 38 fF, but it drives a long span slower,
and a rising ``clkbuf_16`` output behind the feeder reached 0.92 ns of
slew. The gain has to come from the loads that each stage drives: the
feeder's six nodes, the branch's 700 um of wire and the 20-sink leaves.

First new tree
--------------

The tree was rebuilt with leaves of ``clkbuf_8``, branches within 350 um,
the first nodes 30 um from the root mux, and at most four nodes at the end
of a feeder, so that channel B gets two feeders (layout of the working
tree on ``36912cf``, build ``kcal-v2``, padding unchanged):

.. list-table:: ``clk_core`` to ``u_core.u_walker.queue_odd[3]``, first new tree
   :header-rows: 1

   * - stage
     - cell
     - load (pF)
     - slew (ns)
     - delay (ns)
   * - port buffer, clock gate
     - ``clkbuf_16``, ``sdlclkp_4``
     - 0.024, 0.007
     - 0.08, 0.07
     - 0.61
   * - root mux, four first nodes
     - ``mux2_8``
     - 0.177
     - 0.08
     - 0.64
   * - feeder to channel B, three nodes
     - ``clkinv_16``
     - 0.423
     - 0.47
     - 0.65
   * - tooth segment to the north end
     - ``clkinv_16``
     - 0.336
     - 0.54
     - 0.58
   * - branch, 8 leaves within 350 um
     - ``clkbuf_16``
     - 0.108
     - 0.39
     - 0.49
   * - leaf, 20 sinks
     - ``clkbuf_8``
     - 0.072
     - 0.19
     - 0.41
   * - total
     -
     -
     -
     - 3.38

.. list-table::
   :header-rows: 1

   * - domain (func)
     - baseline latest / skew (ns)
     - first new tree latest / skew (ns)
   * - ``clk_smp``
     - 3.256 / 0.300
     - 3.255 / 0.499
   * - ``clk_core``
     - 3.564 / 0.639
     - 3.381 / 0.587
   * - ``hclk``
     - 3.246 / 0.305
     - 3.185 / 0.303

The insertion is within the limit, but the skew of ``clk_core`` is not.
The earliest sinks sit in branches that the estimate padded to within
0.2 ns of its own latest, which was 0.06 ns below the extracted one, and a
padded branch could stay up to one delay cell (0.22 ns) short. The next
attempt (``runs/clock-4``) pads on every sink and then again on the
routed extraction.
