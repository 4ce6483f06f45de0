spares-1: first layout with spare cells
=======================================

The flow of commit ``36912cf`` with the spare cell groups of
``doc/plan.rst`` (Spare cells) was run to GDS (``make layout``), and the same
commit without them was run beside it for comparison. Both used four
threads and the same synthesis, floorplan, grid and scan stages.

``flow/spares.tcl`` added 13 groups after global placement::

   spares: 13 groups, 182 gates and tie cells held

and ``make check-spares`` found every group in the final DEF, each spread
over 9 to 17 um, with inputs on its tie cell, no output loaded and both
flops on a leaf of their own domain's tree::

   spare_table: all 13 groups and 208 cells present, inputs tied, outputs free, flops on their domain's tree

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - cells placed (final), cell area (um2)
     - 45,685, 519,338
     - 45,877, 518,624
   * - placed utilization (floorplan check, limit 70%)
     - 58.0%
     - 58.1%
   * - flow's final worst setup / hold at ss (ns)
     - +0.766 / +0.308
     - +0.623 / +0.316
   * - ``make clock-report``, ``func``: latest pin / skew, ``clk_core`` (ns)
     - 3.564 / 0.639
     - 3.609 / 0.666
   * - same, ``clk_smp`` / ``hclk`` latest pin (ns)
     - 3.256 / 3.246
     - 3.213 / 3.313

No spare flop is the earliest or latest pin of its domain. The clock
figures move by the amount that a new placement of the same netlist moves
them, and ``clk_core`` misses both its insertion and its skew limit with and
without spares.

On the layout with spares, ``make equivalence`` proved the placed netlist
equal to the RTL (18 s), and ``signoff run signoff/kcal.toml --only
equiv,lvs,drc,gatesim,structure,slack,electrical,crossings,constrained``
passed all nine (worst setup +0.720 ns, worst hold +0.089 ns, 0 DRC), as did
``--only clocks`` (clock-pin slew 121 ps at tt). ``make checks`` passed (the
scan shift of all eight chains, the controllers with and without the routed
delays, the four-state reset, the crossing bounds and the spare table), and
``make checks-bad`` saw each check fail its bad input, the spare table on
``tests/cases/spares/missing_group.def``::

   FAIL spare_b_core_2 missing: none of its 16 cells is in the layout

Not run: the whole sign-off, power, IR drop and the hand-off views. The
sign-off run of the layout without spares was not made, so its slack is the
flow's own.
