clock-4: padding on every sink, and again on the routed extraction
==================================================================

The first new tree of ``runs/clock-3`` met the insertion limit
(``clk_core`` 3.381 ns) but not the skew (0.587 ns). Its padding compared
the mean of 16 sinks of each branch with the estimate's latest branch,
inserted delay cells only where the shortfall passed 0.2 ns plus the
smallest cell, and trusted an estimate that read channel B 0.06 ns early
and its east lanes up to 0.25 ns early. Two attempts followed, on the same
placement and tree as ``runs/clock-3`` (commit ``36912cf`` with the working
tree's clock scripts). Figures are as in ``runs/clock-3``.

Second attempt: every sink, tighter margin
------------------------------------------

Each branch's earliest and latest sink were measured over all its sinks,
the earliest brought to within 0.1 ns of the latest of all domains and the
latest kept below it, and branches still short by less than the smallest
delay cell were given a ``clkbuf_8`` driver where that fitted (build
``kcal-v3``).

.. list-table::
   :header-rows: 1

   * - domain (func)
     - latest / skew (ns)
     - latest pin
   * - ``clk_smp``
     - 3.446 / 0.434
     - ``u_smp.u_fit.basis_word[67]``
   * - ``clk_core``
     - 3.497 / 0.460
     - ``u_core.u_resid.captured[12]``
   * - ``hclk``
     - 3.360 / 0.307
     -

The skew was met and the insertion lost 0.12 ns. The padded branches of
the east lanes and of channel A's north, read up to 0.2 ns early by the
estimate, were padded past the real latest pin: the latest ``clk_core``
pin is now one that the padding moved, not the end of the tree. A margin
on the estimate alone cannot give both figures, since the estimate's error
(0.05 to 0.25 ns) is as large as the skew left over.

Third attempt: padding twice
----------------------------

The padding now runs twice (build ``kcal-v4``). After the tree, on the
estimate, a branch is padded only while its earliest sink is more than
0.25 ns before the target and its latest sink more than 0.15 ns before
it, so that no padded branch can pass the real latest pin. After routing,
``flow/clock_trim.tcl`` reads the SPEF that sign-off's extraction gives for
the routed layout, and adds delay cells to the branches whose earliest sink
is still more than 0.08 ns early. A padded branch gets the cell behind its
last delay cell, so that only the short net to its driver is routed again,
and the trunk keeps its wires and its extraction.

.. list-table::
   :header-rows: 1

   * - domain (func)
     - routed, before the trim: latest / skew (ns)
     - after the trim: latest / skew (ns)
   * - ``clk_smp``
     - 3.383 / 0.549
     - 3.472 / 0.596
   * - ``clk_core``
     - 3.452 / 0.651
     - 3.453 / 0.649
   * - ``hclk``
     - 3.194 / 0.286
     - 3.438 / 0.336

The first trim left ``clk_core``'s earliest pins where they were: they
hang on branches that the estimate did not pad at all, and the trim only
padded behind existing delay cells. It also took ``clk_smp`` 0.02 ns past
the latest, because the delay cells' nominal delays are 10 to 20% below
what they give behind another delay cell. The trim therefore also pads an
unpadded branch at its driver, with the trunk span routed again, and
takes a cell only where its nominal delay raised by a quarter fits. With
both, the same routed layout gives:

.. list-table::
   :header-rows: 1

   * - domain (func)
     - after the trim: latest / skew (ns)
   * - ``clk_smp``
     - 3.371 / 0.354
   * - ``clk_core``
     - 3.458 / 0.454
   * - ``hclk``
     - 3.352 / 0.304

The trim added 99 delay cells and routed five trunk spans again, with no
router markers. Both figures now meet the limits, but the latest
``clk_core`` pin is 0.08 ns later than in ``runs/clock-3`` on the same
placement and tree: the feeder to channel B was routed with more track
changes this time (0.454 pF and 0.17 ns of wire against 0.423 pF and
0.13 ns), and the tooth node behind it saw 0.61 ns of slew rather than
0.54 ns. The routing of one long span moves the latest pin by that much,
which leaves no margin to the plan's 3.35 ns. The next attempt
(``runs/clock-5``) takes load off the last two stages.
