Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix in the
plan, and the test or run that covers it. A covering item that does not yet
pass says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Map reads took four cycles: with every ``dout`` registered and no
       logic before it, the bank and half select could only load the output
       register at edge 4.
     - serious
     - A 4:1 select by the registered bank and ``map_rd_addr[0]`` loads one
       output register at edge 3. The map macros stand R0 and MX with their
       port-1 faces across one gap that opens east.
     - bench: exact three-cycle latency on every read of every run, with
       reads in the cycle before ``map_swap`` and in the swap cycle; map-port
       timing at sign-off
   * - DR-2
     - With every AHB input registered, ``ahb_hreadyout`` in the first data
       cycle could not depend on the transfer, so an IDLE got a wait state.
     - serious
     - The address-phase decode runs from the pins into the
       ``ahb_hreadyout`` and ``ahb_hresp`` registers.
     - bench run ``ahb`` with its protocol checker; AHB port timing at
       sign-off
   * - DR-3
     - The first transfer after ``ahb_hresetn`` met logic still held by a
       reset synchronizer and was lost.
     - serious
     - ``ahb_hresetn`` is used directly; the chip releases it synchronously.
     - bench run ``ahb_reset``: a transfer in the first cycle after release
   * - DR-4
     - A reset of one domain stranded its peers: a phase bank stayed owned,
       or an AHB read hung.
     - serious
     - Each domain takes every peer's reset as a synchronized status that
       clears its channel ends; banks are reclaimed, results dropped, a
       waiting access ends with ERROR.
     - bench runs ``smp_reset``, ``core_reset``, ``ahb_reset``
   * - DR-5
     - Entering capture could send a runt or extra pulses into a fast domain.
     - serious
     - Clock gate on the functional clock ahead of the root mux, opened only
       by the two-pulse counter; ``tck`` low at ``scan_en`` edges.
     - ``make check-occ``: gate-level simulation of both controllers in the
       scan-inserted netlist, 16 phases, functional clock high and low at
       each ``scan_en`` edge, two full-width pulses per capture, no runt
   * - DR-6
     - A channel cleared asynchronously by the other domain's reset could
       corrupt a register in the setup window of a load.
     - serious
     - The peer reset is caught asynchronously but asserts the status on the
       receiving domain's edge, and clears only channel control flops.
     - crossing check at sign-off; bench reset runs read the registers back
   * - DR-7
     - A 400-bit result bundle could not pass a 75 um gap under the phase
       column.
     - serious
     - Larger outline and a south passage of at least 130 um; two beats if
       global routing still overflows.
     - first global route (``runs/place-1``): the passage is not among the
       hot spots; the routed layout (``runs/signoff-1``) has no overflow
   * - DR-8
     - Seed conversion on narrow units put the swap at about 1,203 cycles.
     - serious
     - 24 x 18 units with coefficients rounded to 24 bits, one pass per
       product.
     - bench run ``workload``: ``FIGURE swap_cycles`` 1,165 with one unit,
       held to 1,200 by sign-off's goal
   * - DR-9
     - The outline reached 45% only by counting keep-outs as room for cells.
     - serious
     - Utilization is counted over the core less macros and keep-outs.
     - floorplan check in CI (44.9% at synthesis, 1.599:1)
   * - DR-10
     - With the window selected ahead of the Hilbert filter, the first 15
       window samples used the previous sweep.
     - serious
     - The front end runs on every sample; the window is selected after the
       CORDIC; ``WINDOW_START`` lies between 15 and 761.
     - bench run ``limits`` at both limits
   * - DR-11
     - With the source stopped mid-window, ``STATUS.idle`` never returned.
     - minor
     - Clearing ``CTRL.enable`` aborts an unfinished window.
     - bench run ``disable``
   * - DR-12
     - A window starting right after the previous sweep collided with its
       seed conversion.
     - minor
     - A window must start 64 samples or more after the previous window's
       end, or it is skipped and counted as an overrun.
     - bench run ``limits`` (a 761 window followed by a 15 window)
   * - DR-13
     - The stated east-facing port-1 faces needed a column of 1,446 um.
     - minor
     - R0 and MX facing one gap that opens east.
     - floorplan check in CI (44.9% at synthesis, 1.599:1): macro orientation
   * - SR-1
     - The swap time moved with ``WINDOW_START``, so a resampler pass
       starting at a sweep boundary could read two maps.
     - serious
     - The swap follows at a fixed 1,163 to 1,165 cycles after the sweep's
       last sample, whatever ``WINDOW_START`` is; a map not ready by then is
       rejected; the read interval is specified.
     - bench runs: every swap inside 1,130 to 1,200 cycles of its sweep's
       end, at ``WINDOW_START`` 15, 388 and 761
   * - SR-2
     - A capture with ``scan_en`` low for one ``tck`` cycle cut off the
       at-speed pulses.
     - serious
     - ``scan_en`` stays low for at least 100 ns in capture (integration
       requirement).
     - ``make check-occ`` with ``scan_en`` low for exactly 100 ns, and for
       250 and 1,000 ns
   * - SR-3
     - A short reset of one domain replayed the last register write, because
       the peer cleared its toggle too late.
     - serious
     - Peer resets are caught asynchronously, ``clk_smp`` and ``clk_core``
       stay in reset 8 cycles after release, and ``ahb_hresetn`` is held at
       least 4 ``hclk`` cycles.
     - bench runs ``smp_reset`` and ``core_reset``: 15 ns pulses at four
       clock phases with the toggle at 1, and a 4-cycle AHB reset; a copy
       whose peer status misses short pulses fails them
   * - SR-4
     - New configuration taking effect at a marker while the previous sweep
       was still judged could change its residual limit or ``D``.
     - serious
     - A sweep uses the configuration taken at its marker until its swap
       decision; ``RESID_LIMIT`` travels with the result and the copy waits
       for a running conversion.
     - bench run ``limits``
   * - RV-1
     - Revision 1.1: a write of 1 to ``IRQ_STATUS`` bit 2 in the same
       ``hclk`` cycle as an overrun event could clear the new overrun.
     - moderate
     - The set takes priority over the clear, as for bits 0 and 1, and the
       overrun also keeps bit 1 set (:doc:`interface`, Requests that meet).
     - patched bench: write-one-to-clear checks of bit 2
   * - RV-2
     - Revision 1.1: a reset of ``clk_smp`` or ``clk_core`` while bit 2 is
       set could clear it, or report the dropped work as an overrun.
     - moderate
     - Bit 2 lives in ``hclk`` and only ``ahb_hresetn`` or a write of 1
       clears it; work dropped by a reset is counted as aborted.
     - patched bench runs ``smp_reset`` and ``core_reset``
   * - CR-1
     - Release 1.2: the second, routed padding pass was written but no make
       stage ran it, so the routed tree kept the placement estimate's
       padding (``clk_core`` skew 0.651 ns before the pass).
     - serious
     - A ``trim`` stage between routing and the ECO extracts the routed
       DEF and runs ``flow/clock_trim.tcl``, the ECO reads its layout, and
       the clock tree stage's inputs name ``flow/clock_pad.tcl``.
     - ``make clock-report`` in the release run (``runs/release-3``)
   * - CR-2
     - Release 1.2: the routed padding moves clock arrivals after the last
       hold repair; on one trial layout ``u_smp.u_adc_in.pin_valid`` went
       from -0.05 to -0.11 ns of hold at ``ff_n40C_1v95`` before any repair.
     - moderate
     - The ECO follows the trim and repairs setup and hold in every mode at
       both corners on the trimmed layout's extraction, and the trim's
       cells are ``dont_touch`` (plan, Clock structure).
     - sign-off slack in the release run
   * - CR-3
     - Release 1.2: the tree of ``runs/clock-4`` and the first layout with
       spare cells read 3.465 ns for ``clk_core``, 35 ps under the limit and
       above the plan's 3.35 ns budget.
     - serious
     - A ``clkinv_16`` at each root mux drives the first nodes, so the mux
       drives one input (0.2 ns earlier on the routed extraction), and each
       domain is padded to within 0.1 ns of the latest of all
       (``DOMAIN_MATCH``) rather than to it.
     - ``runs/clock-5``; ``make clock-report`` in the release run
   * - CR-4
     - Release 1.2: the plan said that every branch more than 0.08 ns early
       gets a further delay cell, while the smallest cell needs 0.28 ns of
       shortfall.
     - minor
     - The plan gives the real rule.
     - plan text
   * - CR-5
     - Release 1.2: padding an unpadded branch routes its trunk span again,
       which could move the latest pin, and a legalized delay cell far from
       its branch would drive a wire.
     - moderate
     - The trim never routes the span of a domain's latest branch again,
       fails on a new cell more than 25 um from its branch driver, on a
       router marker or an antenna violation, and the ECO and the final
       stage extract the result again.
     - trim stage log and ``make clock-report`` in the release run
   * - CR-6
     - Release 1.2: the Floorplan section said that the outline follows the
       synthesized netlist, while it is frozen, and a new revision's netlist
       moved the pin placer's pins, so ``doc/pins.rst`` no longer matched.
     - moderate
     - The plan states the frozen outline and its utilization, and the
       floorplan holds every pin at its ``doc/pins.rst`` position.
     - ``make check-floorplan``; the pin table check of ``make handoff``
   * - CR-7
     - Release 1.2: spare flops are plain flops, so a fix that uses one adds
       a register that no chain reaches.
     - moderate
     - Kept: the spares are outside scan by the release's requirement. A
       fix that uses one must list it as a register that scan does not
       reach (plan, Spare cells).
     - open; not covered by a check
   * - CR-8
     - Release 1.2: ``make check-spares`` fails on any spare with a load, so
       it would fail on the layout of a metal-only ECO that uses spares.
     - moderate
     - The check takes the ECO's list of used spares, each with its reason,
       and holds only the others to the rules (plan, Spare cells).
     - ``make check-spares SPARES_USED=...``; ``make checks-bad`` fails a
       used spare that is not listed and a listed one that is still tied
   * - CR-9
     - Release 1.2: the hand count of revision 1.1's logic difference gave
       12 gates where the terms listed make 11.
     - minor
     - Corrected in the plan.
     - plan text
   * - CR-10
     - Release 1.2: in shift, ``tck`` clocks all three trees, and no report
       gives the skew over all of them.
     - minor
     - ``make clock-report`` gives ``tck`` in ``shift`` as one row over
       every sink of the three trees, and the clock of the ``hclk``
       registers in ``capture`` as a row of its own. A row above the plan's
       0.50 ns reads ``thin margin``, and fails at the 0.6 ns limit.
     - ``make clock-report`` and ``clock-report-bad`` (a 0.45 ns limit fails
       the ``tck`` row). Release 1.2: 3.145 ns and 0.496 ns over 8,463
       sinks; ``tck`` alone clocks the ``hclk`` registers in ``capture``,
       3.001 ns and 0.202 ns
   * - CR-11
     - Release 1.2: the root muxes select on ``test_mode``, and a change of
       ``test_mode`` while ``tck`` or ``hclk`` is high can cut a pulse.
     - minor
     - Tester rule revised after simulation: ``test_mode`` changes only
       with ``scan_en`` at 0 and ``tck``, ``clk_smp``, ``clk_core`` and
       ``hclk`` held low from 20 ns before to 20 ns after the change, and all
       three resets are asserted after it falls (:doc:`integration`). Under
       the earlier rule the setup checks of the ``clk_smp`` and
       ``clk_core`` clock gates fired (8 times at ss, 3 at ff, short by 2 to
       105 ps), because ``test_mode`` reaches them without a synchronizer,
       and cut ``hclk`` pulses down to 0.363 ns reached the basis SRAMs'
       write clocks at ff.
     - ``make check-test-mode``: 114 entries and exits at ss and ff with the
       routed delays, no runt at any root and no timing check fired within
       50 ns of a change; ``make checks-bad`` fails the earlier rule, a
       1 ns stop and an exit in ``shift`` with ``tck`` high
   * - CR-12
     - Release 1.2: the first padding pass's margin of 0.15 ns was smaller
       than the estimate's recorded error of up to 0.25 ns on the east
       lanes.
     - minor
     - The clock tree stage prices met3 and met4 at values fitted to the
       extraction, which read the branches within about 0.05 ns.
     - ``make clock-estimate``
   * - CR-13
     - Release 1.2: the plan gave 20 um keep-outs on every side and the
       phase macros' port faces as facing the channels, which the flow does
       not do.
     - minor
     - The plan gives the 16 um keep-out at data pin faces and the faces as
       built.
     - plan text; ``make check-floorplan``
   * - CR-14
     - Release 1.2: the Power grid section gave neither the feed offsets nor
       a measured drop.
     - minor
     - Both are in the plan.
     - plan text; sign-off ``ir`` in the release run
   * - CR-15
     - Revision 1.2 bench: :doc:`interface` specifies an ``IRQ_SET`` write
       of bit 0 in the ``hclk`` cycle in which an accepted sweep sets
       ``IRQ_STATUS`` bit 0 (the bit is set and the sweep counted), but no
       run drove it. Bits 1 and 2 were raced against an overrun, whose
       other bit shows its edge, while an accepted sweep sets bit 0 alone.
       A design that drops the event on such a write passed every run.
     - moderate
     - The ``overrun`` run writes ``IRQ_SET`` bit 0 in 20 consecutive
       cycles across an accepted sweep's event, bracketed by ``ahb_irq``
       before the first write lands and by ``COUNT_ACCEPT`` read right
       behind the last, and checks the count.
     - bench run ``overrun`` (:doc:`verification`, IRQ_SET against an
       accepted sweep); a copy that drops the event fails it
   * - CR-16
     - Revision 1.2 bench: mutant 30 of the second draw (``!take_1`` stuck
       at 0 in ``take_2`` of ``u_core.u_walker``) survived. The walker
       then spends an extra cycle on each entry of its third rule, 55 a
       sweep, and no run held the end of a map build to the plan's budget.
     - moderate
     - The ``limits`` run plays a sweep whose swap comes 9 cycles after the
       plan's budget for a complete map (Map deadline), so it must be
       accepted.
     - bench run ``limits``; mutant check with ``--seed 2``, in which
       mutant 30 is caught
   * - CR-17
     - Revision 1.2 bench: survivor 90 of the second draw (a sweep result
       taken one ``clk_core`` cycle late) was caught only by the latency
       assertions in ``rtl/kcal_xchan.sv``, which the mutant check strips.
     - minor
     - A checker in the testbench, outside the RTL, holds both takes of
       every crossing to the plan's cycle. No port shows the result's take
       to the cycle, and the mutant check flattens the RTL, so the checker
       binds to nothing there and 90 stays a survivor with this answer.
     - ``overrun`` run with the register check, in sign-off's coverage
       check; a copy with the mutant written in fails it. The mutant check
       itself still leaves 90
   * - CR-18
     - Release 1.3: the ECO's sign-off configuration listed 19 spares by
       their assignment before the swaps, while 21 were used and three of
       the names differ.
     - minor
     - A record error, not a design fault. ``runs/eco-2.rst`` notes the
       difference, and release 1.3's configuration stays as committed (it
       is no longer in this checkout).
     - ``runs/eco-2.rst``, Spares assigned, last paragraph
   * - CR-19
     - Release 1.3: the plan's ECO method said that the cut is found by
       matched signals, while the search did not converge and the cut was
       written by hand and proved by the solver.
     - minor
     - The ECO method in the plan says what the method did: a hand-written
       cut with the solver's proof, and a hand-written mapping where the
       restricted synthesis asked for more of a type than the groups held.
     - :doc:`plan`, ECO method, steps 2 and 3
   * - CR-20
     - Revision 1.2: the README's function row did not give the figures of
       the bench of record with both mutant draws.
     - minor
     - The README row gives the figures of :doc:`verification`, Revision
       1.2, Results.
     - :doc:`verification`, Revision 1.2, Results, and the function row of
       the README
   * - CR-21
     - Release 1.4: one ``conb_1`` drove the constant net ``_31246_`` to 35
       loads (``SCE`` of both clock gates and constant registers of the
       CORDIC and the Hilbert filter) over 1,398.9 um of routed wire, and
       another fed the four ``wmask0`` pins of ``g_phase[3]`` through the
       feed buffers over 1,220.7 um. Ten tie nets were over 100 um, and no
       check measured them.
     - moderate
     - After global placement every constant input gets a tie cell of its
       own 4 um from it, before the spare groups bring their own ties, and
       the feed of ``g_phase[3]`` leaves tied pins on their ties. The
       longest tie net was then 155.8 um: the eight ``wmask0`` ties of
       ``g_phase[1]`` and ``g_phase[2]`` stood at the west mouth of the
       port-0 gap between them, which has no rows, 117 to 156 um from
       their pins. From release 1.5 such a gap gets one short tie row at
       its middle, built with its taps and rails after global placement
       (whose result it leaves unchanged), and the ties stand on it under
       their pins. The longest tie net is 70.7 um, a spare group's own,
       and no other is over 23.3 um.
     - ``make check-tie-nets`` (100 um) in ``make signoff`` and
       ``check-tie-nets-bad``; ``runs/findings-1``, ``runs/gating-2``
   * - CR-22
     - Release 1.4: the latest ``clk_core`` pin,
       ``u_core.u_divider.stage_remainder[101]`` at 3.369 ns against the
       plan's 3.40 ns, stands in the rows north of ``g_phase[3]``, the
       farthest corner from the clock roots. The divider talks only to the
       walker in channel B and the map writer in the gap under
       ``g_phase[3]``. Channel B is full, and the global placer puts its
       overflow into those rows (48 divider registers there).
     - minor
     - None yet. Holding the divider's registers in a region beside
       ``g_phase[3]`` kept every other cell out of the region, and global
       routing then ended 130 tracks over at the crossing between the two
       port-0 gaps. A density cap of 5% and 15% on the rows north of
       ``g_phase[3]`` left 64 and 48 tracks over at the first global route,
       and at 15% residual-pass registers still stood there. The divider is
       the cell group that overflows channel B, not a placement fault, so
       the fix needs room in channel B. ``clk_core`` now reaches the same
       pin at 3.306 ns. Release 1.5 tried once more: a 5% density cap on
       those rows moved the divider into channel B and overflowed it by 44
       tracks (trial F3 of ``runs/gating-2``). The divider stays bounded by
       the clock budget instead: 35 of its 284 flops stand there, and its
       ``stage_divisor[74]`` is again the latest ``clk_core`` pin, at
       3.348 ns behind a copy of the divider's gate, 0.052 ns inside the
       3.40 ns budget.
     - ``make clock-report`` (latest pin of each domain in its log);
       ``runs/findings-1``, ``runs/gating-2``
   * - CR-23
     - Release 1.4: ``check-spares`` follows scan inputs, scan outputs and
       clocks through hold delay cells (``dlygate``, ``dlymetal``,
       ``clkdlybuf``), but no bad case reached a delay cell, so a check
       that stopped at them passed every bad case.
     - minor
     - ``delay_tied.def`` puts the scan input of
       ``spare_b_core_1_sdfrtp_2`` on its tie through two
       ``dlygate4sd3_1``. The check names the tie only through the delay
       cells. Without that walk it reports the delay cell as the source,
       and the bad target fails because the case then fails on another
       fault.
     - ``make check-spares-bad`` (also run by ``make checks-bad``)
   * - GR-1
     - Release 1.5, Power: on the plan's own figures the aims are out of
       reach. The best case is 153.65 − 47.86 = 105.79 mW. The evaluator
       gates stay open through the whole residual pass and walk, which
       takes 2.26 mW off that row, and about 1,270 gate copies of at most
       6 sinks cost 41.2 fJ a cycle each (4.46 mW), which the plan did not
       deduct. That gives at least 112.5 mW against 110 mW, and 55.95 mW of
       logic against the 55.82 mW aim.
     - serious
     - Measured, and the aims are met: 109.70 mW on the workload, logic
       52.12 mW against 69.77 mW (25.3% less), no group up (clock network
       22.66 mW against 23.63 mW), with 897 copies of at most 8 sinks. The
       plan's pricing overstated the copies' cost: the copies stand in for
       the leaf buffers that the gated registers had, and the registers'
       clock pins fell from 34.95 to 18.99 mW. The read-data captures stay
       on the free clock.
     - ``make power-report`` on the whole run of ``37a2bcf``'s layout
       (``runs/power-2``) and on the release run (``runs/release-6``)
   * - GR-2
     - Release 1.5, Power: the front-end pipeline is not stopped outside
       the window. With ``WINDOW_START`` 388, sample 1,500 of a sweep still
       clocks the Hilbert difference, product and output stages (446 flops)
       and the nine CORDIC stages (689 flops), and the unwrap stage drops
       it. That is 776 of 1,800 samples a sweep, about 2.5 mW of clock.
     - moderate
     - Open, not done in release 1.5: the Hilbert filter and the CORDIC
       stay on the root (7.56 and 6.01 mW on the workload), since their
       gates opened on 78% of the cycles and their copies crowded channel
       A (``runs/gating-1``). The fix stays as planned: clock the datapath
       stages on the valid gate and an in-window bit taken from the centre
       sample's index tag, and keep the tags on the valid gate.
     - the bench at ``WINDOW_START`` 15, 388 and 761, and a count of
       CORDIC edges outside the window (not yet written)
   * - GR-3
     - Release 1.5, clock tree: branches mixed gate copies (0.41 ns with 6
       sinks) and plain leaves (0.12 ns with 1 or 2), a spread of 0.29 ns
       inside one branch. Padding acts on whole branches, so the domain
       skew could reach 0.56 ns against 0.50 ns.
     - moderate
     - Gate copies form branches of their own, of at most 4 copies within
       200 um, and plain leaves keep theirs (``flow/clock_tree.tcl``).
     - ``make clock-report`` on the routed gated layout of ``37a2bcf``:
       skew 0.368, 0.419 and 0.267 ns by domain in every mode
       (``runs/gating-2``); the tree report lists leaves and gates of each
       branch
   * - GR-4
     - Release 1.5, clock tree: the plan gave no insertion budget with a
       gate copy in the path. Release 1.4's latest ``clk_core`` path, now
       behind the divider's gate, reads 3.46 ns with a 6-sink copy, over
       the 3.40 ns budget, and over the 3.5 ns limit once a copy is
       0.14 ns slower than a leaf.
     - moderate
     - Gate branches are smaller than leaf branches, their driver on an
       inverted span is one ``clkinv_4``, copies drive at most 8 sinks
       within 90 um, and the clock trim pads the early leaves. The routed
       layout of ``37a2bcf`` reads 3.402 ns at the latest ``clk_core`` pin
       (a crossing register behind a copy of its capture gate), 2 ps over
       the budget and inside the 3.5 ns limit; the layout before the last
       step read 3.389 ns with ``tck`` 0.460 ns over the trees. Open by
       those 2 ps (``runs/gating-2``).
     - ``cts: latest`` in the clock tree stage's log and ``make
       clock-report``; ``runs/gating-2``
   * - GR-5
     - Release 1.5, SRAM ports: the macro registers its select on the
       rising edge and keeps the word line of its last access on while its
       clock is low. With only selected edges passed, ``g_phase[0]``
       port 1 held the row of addresses 508 to 511 on for two sweeps, while
       port 0 wrote that row. The plan also left out what the gates do in
       ``shift`` and ``capture``.
     - minor
     - Each port gate passes one more edge after its last selected cycle
       (``port0_was_selected``, ``port1_was_selected`` in the SRAM
       wrappers), which registers the deselect. The Clock gates subsection
       describes the macros in the test modes.
     - the bench of record (12 of 12) and the four-state reset check; the
       word-line state itself is not simulated
   * - GR-6
     - Release 1.5, test mode check: with the functional gates the check
       failed at ss on 354 setup checks at gate copies, all while the
       bench held every domain in reset, and its bad case with the rule
       broken failed at ff on functional gates listed ahead of the
       controllers' gate, so the check read "not on the fault put in".
     - moderate
     - The three gates that failed take ``!rst_n`` in their enable
       (``dst_pending || !dst_rst_n``, ``request || !rst_n``,
       ``copy_wanted || !rst_n``), which asserts at once, and in reset they
       clock registers that are held in reset or, for a channel's held
       data, whose load condition is false, so they keep their value. The check counts a register bank
       gate's violations inside the bench's reset windows apart and judges
       the controllers' and the SRAM port gates everywhere; the
       controllers' gates are listed first. Open: the window applies to
       every bank gate, and that a bank without the reset term cannot be
       left wrong by a clipped pulse in reset is reasoned (its registers
       are loaded again before use), not proven; no bad case puts a
       violation at a bank gate outside a reset window on purpose (the
       broken-rule case at ff shows such violations failing).
     - ``make check-test-mode`` and ``make checks-bad`` on the layout of
       ``37a2bcf`` and in the release run (``runs/release-6``)
   * - FR-1
     - Release 1.6, sweep ends: a ``clk_core`` reset clears the swap
       timers. With ``WINDOW_START`` 761 a sweep's end reaches ``clk_core``
       about 50 ``clk_smp`` cycles before its result. A ``core_rst_n``
       pulse in between loses the timer, the result still completes and is
       built after the reset, the map never swaps, the next sweep's walk
       waits behind it and that sweep is counted as an overrun, while the
       first is counted nowhere.
     - serious
     - ``clk_smp`` keeps the newest sweep whose end it found before or
       while it saw ``clk_core`` in reset, and aborts, or does not start,
       the window of every such sweep, which counts as aborted.
     - bench run ``core_reset``, case ``core_reset_end``: pulses just after
       ``clk_core`` takes the end, in the middle, just before the result
       crosses and over the end abort the sweep, one before the end leaves
       it accepted (fails on the RTL of ``c746e83``)
   * - FR-2
     - Release 1.6, configuration: ``SWEEP_LAST`` is taken when the marker
       is taken at the input stage and the other registers when it reaches
       the unwrap stage, 31 ``clk_smp`` cycles later. Firmware that writes
       ``SWEEP_LAST`` and then ``WINDOW_START`` with a marker between the
       two instants runs one sweep with the old end and the new window, a
       spurious overrun.
     - minor
     - Not changed: holding ``clk_smp`` writes while a marker travels to
       the unwrap stage would hold the bus for as long as ``adc_valid``
       stays low behind the marker. The plan's Configuration section states
       both instants and which sweep a write between them reaches.
     - documents only
   * - FR-3
     - Release 1.6, map deadline: a sweep that the next marker ends is
       timed from that marker. With a gap of about 41 ``clk_smp`` cycles or
       more in ``adc_valid`` before the marker, ``map_swap`` comes more
       than 1,200 ``clk_core`` cycles after the sweep's last sample.
     - minor
     - Not changed: the block learns the end only from the marker. The
       plan, the interface and the integration notes give the swap of such
       a sweep as 1,163 to 1,165 cycles after the marker is taken, and the
       1,200-cycle bound then holds only for a gap of less than about 40
       ``clk_smp`` cycles before the marker. When a ``core_rst_n`` pulse
       ends just before the marker, the swap comes up to 1,174 cycles
       after it and the bound holds only for a gap of less than about 30
       cycles (:doc:`interface`, Map port). Open against the
       specification's deadline for that input.
     - documents only
   * - FR-4
     - Release 1.6, map deadline: a short ``core_rst_n`` pulse that
       ``clk_smp`` has stopped seeing when it finds a sweep's end, while
       ``clk_core`` is still in its reset hold, leaves the sweep accepted,
       but ``clk_core`` takes the end only after its hold. Pulses at samples
       1,789 to 1,795 of a 1,800-sample sweep gave swaps 1,167 to 1,172
       cycles after the last sample.
     - minor
     - Not changed: for an end at ``SWEEP_LAST`` the swap stays inside
       the specification's 1,200 cycles. :doc:`interface` (Map port) gives
       which such sweeps keep their swap and the bound on it that follows
       from the reset hold and the synchronizers, counted from the marker
       for a sweep that the next marker ends; after a gap in ``adc_valid``
       before that marker the swap can pass 1,200 cycles (FR-3).
     - found in trial runs of the ``core_reset_end`` case, which keeps out
       of that window
