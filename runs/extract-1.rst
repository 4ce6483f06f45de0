extract-1: the flow times what sign-off times
=============================================

Until release 1.1 the routed stages timed the layout on the router's own
extraction, which read the large clock nets 5 to 20% below sign-off's and
left out the cut resistance that sign-off sets (``runs/handoff-2``). Every
routed stage now writes its DEF, ``flow/extract.tcl`` extracts it in
OpenROAD with the PDK's rules of the corner and sign-off's cut resistance,
and the router reads the SPEF back into every mode at that corner. The
ECO repairs on it, routes its edits and is extracted and judged again, and
the final timing, ``make clock-report`` and the hand-off read the final
stage's SPEF.

This run is the flow of commit ``36912cf`` with those changes, on the
clock tree of release 1.1, built with ``make layout THREADS=4`` (build
``kcal-extract``).

Same layout, flow and sign-off
------------------------------

The flow's SPEF of the final DEF at ``ss_100C_1v60`` and ``ff_n40C_1v95``
equals the one that ``signoff run signoff/kcal.toml --only
slack,clocks,electrical`` extracted, apart from the ``*DATE`` line, and the
extractor's net and node counts match. ``make clock-report`` gives the same
figures on either file, so the difference is 0 ps in every mode:

.. list-table:: latest pin / skew at ss (ns), flow's SPEF and sign-off's
   :header-rows: 1

   * - mode
     - ``clk_smp``
     - ``clk_core``
     - ``hclk``
   * - ``func``
     - 3.259 / 0.300
     - 3.558 / 0.634
     - 3.237 / 0.297
   * - ``shift``
     - 3.187 / 0.300
     - 3.471 / 0.634
     - 3.240 / 0.297
   * - ``capture``
     - 3.259 / 0.300
     - 3.558 / 0.634
     - 3.240 / 0.297

On the same layout the router's own extraction read ``clk_core`` at
3.468 ns and 0.555 ns and passed both limits, so the old flow would have
hidden the miss again. Sign-off's slack, clocks and electrical checks
passed on this layout (setup +0.885 ns, hold +0.059 ns). The router's
slack on the same SPEF was within 1 ps of sign-off's for setup at both
corners and for hold in ``func``; in ``shift`` and ``capture`` it read
hold 10 to 31 ps lower, on the safe side, and in ``func`` at ff 3 ps
higher, which ``ECO_HOLD_FLOOR`` (0.01 ns) covers.

Placement estimate against the extraction
-----------------------------------------

The clock tree stage pads its branches on the placement estimate.
``make clock-estimate`` times every branch driver and each domain's latest
sink on the estimate and on the routed extraction:

.. list-table:: late arrival at ss, estimate minus extraction, 97 branch drivers
   :header-rows: 1

   * - estimate
     - mean (ps)
     - range (ps)
     - rms (ps)
     - within 20 ps
   * - the rules file (before)
     - -57
     - -207 to +26
     - 74
     - 22
   * - met3 and met4 at fitted values (``ESTIMATE_LAYER_RC``)
     - +0.6
     - -53 to +49
     - 17
     - 74

The fitted values (capacitance and resistance per um: met3 1.946e-4 pF
and 4.527e-4 kohm, met4 1.904e-4 pF and 2.892e-4 kohm) carry the via cuts
and the track changes of the routed trunks, which the rules file does not
see. They are used for the clock padding only: with them in force for the
whole flow the placement changed and global routing overflowed by one
track. The latest sinks were still 33 to 53 ps off, which the routed trim
of the clock tree (``runs/clock-4``) takes up.

The ECO
-------

With placement estimates for the nets that it changes, the ECO did not
converge: one repaired long net kept 1.05 ns of slew at its far end after
four rounds. It now times changed nets on the global routes, and on this
layout it met every check in three rounds (19 misses and 146 on the test
trees, then 2, then none). Each bad input failed as it must: a SPEF without
``adc_valid`` (``1 driven nets of final have no parasitics``),
``make clock-estimate`` on a placed database, ``flow/extract.tcl`` with an
unknown corner, and an ECO that still missed in its last round.
