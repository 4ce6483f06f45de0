release-4: release 1.3
======================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
commit ``5c848bf`` with an empty ``build/``, beside the locked limits, then
``make -j3 handoff THREADS=2 HANDOFF_SOURCE=build/eco2/final``, ``make
handoff-readback-bad handoff-check-bad HANDOFF_SOURCE=build/eco2/final`` and
``make record`` in the same checkout. Run folders: ``build/signoff/full``
(release 1.2's layout, rebuilt) and ``build/signoff/eco2`` (release 1.3,
the metal-only ECO of revision 1.2, :doc:`eco-2`). About two hours and a
half with the project's own checks on both layouts.

.. image:: route-8.png
   :width: 600

Sign-off
--------

::

   SIGNOFF PASS kcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kcal_eco2: 32 passed; not applicable: rebuilt, levels

``goals``: ``nets_rerouted`` 82 (at most 91), ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 (at most 0),
``bench_swap_cycles`` 1,165 (at most 1,200), ``die_area_um2`` 3,687,637
(at most 3,690,000). Release 1.3's figures: setup +0.338 ns, hold +0.033 ns
(ff), IR 1.90% / 2.47%, power 152.97 mW, 37,819 cells at synthesis, 57,433
timed endpoints. ``make record`` left ``kcal``'s figures unchanged and
rewrote four of ``kcal_eco2``'s, which had been seeded from the first ECO
layout.

The rebuilt layout of release 1.2 is byte for byte that of a separate
``make layout THREADS=8`` of commit ``3ca12ba`` (sha256 of the final DEF
``a914ca23...2180eb3c``, :doc:`eco-2`).

Own checks
----------

All pass on both layouts in the same run: ``make clock-report`` with the
``tck`` rows (``tck`` in ``shift`` 3.145 ns, spread 0.496 ns over 8,463
sinks; ``hclk`` on ``tck`` in ``capture`` 3.001 / 0.201 ns), the scan
chains, the clock controllers at zero delay and with routed delays at ss
and ff, test mode entry and exit at ss and ff (0 runts at any root), the
overrun bench at gate level, the four-state reset, the crossing bounds,
``check-spares`` (with the 21 used spares on the ECO), and the base-layer
comparison of the ECO's GDS with release 1.2's. Each of their bad cases
failed as it must.

Hand-off
--------

``make handoff`` built release 1.3's views from ``build/eco2/final`` (GDS,
LEF, Liberty for each mode at ss, tt and ff, SPEF per corner, netlists, SDC
per mode), read them back, and ``doc/pins.rst`` matches its LEF; the bad
cases (a moved pin, a missing pin, an abstract without a pin) failed.

CI
--

``.ci/run`` on a clean clone of ``5c848bf`` with an empty HOME and a bare
environment passed (``make test THREADS=8``, revision 1.2's bench
included) in 6 minutes beside the release run.
