clock-6: insertion and clock power back to release 1.5's figures
=================================================================

Release 1.6's layout (:doc:`release-7`) reads ``clk_smp`` 3.436 ns and
``clk_core`` 3.449 ns of insertion in ``func`` and ``capture``, against
release 1.5's 3.338 and 3.402 ns and the plan's 3.40 ns, and takes
110.91 mW on the workload against release 1.5's 109.70 mW and its aim of
110 mW, the clock network 23.66 mW against 22.66 mW. This record gives the
cause and the trials. Every trial starts from release 1.6's placement,
which the changes below leave as it was, and runs ``make layout`` in a
build of its own; ``make clock-report`` and sign-off's ``power`` check
(``signoff run ... --only power``) measured each result. Setup and hold
are the final timing of the flow, which sign-off's reads within 1 ps.

Cause
-----

Read on the route stage's extraction (``build/trim/before.rpt``) and on the
final layout of release 1.6:

* ``clk_core``'s latest branches (``clock_branch_core_155`` to ``157``,
  3.365 to 3.431 ns) stand on the lane that runs up channel B and east in
  the gap above ``g_map[1]`` to the north-east corner, 2,210 um from the
  channel's foot and 3.6 mm from the root. Its first node shares a feeder
  with two other lanes: the feeder's 1.5 mm wire and three 41 fF node
  inputs (0.474 pF) left 0.58 ns of slew at the node, which then took
  0.42 ns. Release 1.5 read 0.54 ns there and this lane's latest branch
  3.325 ns.
* Every other tree is padded to within 0.1 ns of that latest sink
  (``DOMAIN_MATCH``): ``clk_smp``'s own latest branch was 3.071 ns and its
  target 3.331 ns, so the trim added 653 delay cells (release 1.5: 471),
  1.72 mW of them on ``clk_smp``'s branches.
* ``clk_smp``'s 3.436 ns is a padded leaf: ``clock_leaf_smp_16_1`` read
  3.014 ns in the trim's leaf round, which times the trim's new cells
  without wires, and 3.436 ns on the trimmed layout's extraction with the
  ``clkbuf_2`` it took. The padded leaves came out 0.16 to 0.42 ns later
  than the trim read them, 0.26 ns on the mean, against 0.28 ns foreseen.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion ``smp`` / ``core`` / ``hclk`` (ns)
     - skew (ns), ``tck`` over the trees
     - setup / hold (ns)
     - power (mW)
   * - release 1.6
     - (``7928c6f``)
     - 3.436 / 3.449 / 3.364
     - 0.383 / 0.372 / 0.323; 0.405
     - +1.032 / +0.110
     - 110.91
   * - T1
     - each channel's longest lane has a feeder of its own (five more
       feeders)
     - 3.356 / 3.404 / 3.279
     - 0.358 / 0.369 / 0.268; 0.412
     - +0.882 / +0.098
     - 110.96: the feeders took 0.27 mW more, the root inverter's seven
       loads 0.05 ns
   * - T2
     - T1, ``DOMAIN_MATCH`` 0.2, leaves padded 0.38 ns under the latest
     - stopped after the trim: 715 leaves padded, 1,105 delay cells
     -
     -
     -
   * - T3
     - a feeder of its own only for a lane over 2,100 um, trim resizes
       branch drivers, leaves 0.38 ns
     - stopped: the trim named the smaller cells without their library
       prefix (``STA-0354``)
     -
     -
     -
   * - T4
     - T3 mended, leaves 0.40 ns, routed repair takes setup to 1.05 ns and
       hold to 0.12 ns
     - 3.328 / 3.367 / 3.216
     - 0.362 / 0.365 / 0.225; 0.411
     - +1.075 / +0.156
     - 109.97 (clock network 22.66)
   * - T5
     - T4, leaves 0.39 ns
     - 3.298 / 3.370 / 3.218
     - 0.317 / 0.369 / 0.224; 0.398
     - +1.079 / +0.156
     - 110.14 (22.84; 238 leaves padded)
   * - T6
     - T5, ``clkbuf_1`` for the 0.22 ns delay cell in the tree stage and
       the trim
     - 3.289 / 3.297 / 3.169
     - 0.421 / 0.390 / 0.265; 0.437
     - +1.132 / +0.157
     - 109.98 (22.47)
   * - T7
     - T5, ``clkbuf_1`` (0.25 ns) ahead of ``clkbuf_2`` in the trim's
       branch cells only, 8 threads from here on
     - 3.295 / 3.381 / 3.220
     - 0.339 / 0.379 / 0.224; 0.436
     - +1.075 / +0.156
     - 109.73 (22.43)
   * - T8
     - T7, the trim resizes early leaf drivers first, hold margin 0.12 ns
     - 3.294 / 3.381 / 3.225
     - 0.332 / 0.380 / 0.227; 0.429
     - +1.075 / +0.156
     - 109.60 (22.33)
   * - T9
     - T8, the routed repair pads the leaves that its extraction shows
       early (0.35 ns per domain, 0.385 ns for ``tck``)
     - 3.251 / 3.390 / 3.218 (``shift`` 3.385 / 3.317 / 3.232)
     - 0.292 / 0.317 / 0.223; 0.385
     - +1.075 / +0.144
     - 109.61
   * - T10
     - T9, 0.365 and 0.40 ns
     - 3.250 / 3.385 / 3.217
     - 0.290 / 0.329 / 0.222; 0.400
     - +1.075 / +0.156
     - 109.54
   * - T11
     - T9, a tooth with a lone lane keeps the feeders that its lanes need
       at four each, the longest shared lanes on the emptier feeder
     - 3.257 / 3.283 / 3.151 (``shift`` 3.196 / 3.228 / 3.164)
     - 0.344 / 0.342 / 0.266; 0.376
     - +1.067 / +0.157
     - 109.28
   * - T12
     - T11, routed repair's setup goal 1.04 ns (margin 1.045 ns)
     - not measured
     -
     - +1.054 / +0.157
     - 109.29; IR 1.9546%

T1 to T6 ran on 6 or 7 threads and T7 to T10 on 8, as a release does; the
placement and routes differ by thread count, so the route stage's latest
branch moved by up to 0.07 ns between trials with the same tree (T4:
``clk_core`` lane at 1,013 um 3.376 ns, T6: 3.299 ns). The skews of T4 to
T8 over release 1.6's came from the trim's estimate: T7's earliest
``clk_core`` register, behind a gate copy of one sink, read 3.002 ns
against a latest of 3.381 ns, and its earliest ``clk_smp`` leaf 2.955 ns
where the trim had read it above 2.972 ns. The routed repair of T9 measures
every leaf on each round's extraction and pads the early ones (20, 24 and
3 leaves in its first three rounds).

Sign-off's figures beyond the clock report and power on T9 (the whole
sign-off run of ``735c073``'s layout in the working build, SIGNOFF PASS)
and T11:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - T9
     - T11
   * - port-register skew, worst of all modes and corners (ns)
     - 0.157 (``tck`` in ``shift``)
     - 0.168 (``tck`` in ``shift``, ``u_ahb.basis_write_table[1]``)
     - 0.142
   * - clock-pin slew at ``tt_025C_1v80`` (ps)
     - 147.71
     - 147.55
     - 147.09
   * - static IR drop, worst rail (``VSS`` at ``g_basis[0]``)
     - 1.9520% (35.136 mV)
     - 1.9568% (35.223 mV)
     - 1.9546% (35.182 mV)

T9 gave the tooth of channel B a fourth ``clk_core`` feeder, the lone lane's
beside three shared ones: the cells within 300 um of the root corner took
0.09 mW more, and the drop at ``g_basis[0]``'s ``VSS`` pin, 450 um from
the root, rose by 0.09 mV, while the mean drop over the block fell by
0.02 mV. T11 keeps three feeders there, as many as release 1.6, and its
latest ``clk_core`` sink comes 0.107 ns earlier than T9's. The root corner
still takes 0.05 mW more than in release 1.6: 27 leaf delay cells there
against 12, and 57 ``sdfxtp_2`` against 20 from the routed repair's setup
goal.

Result
------

T11's flow is commit ``3e1d209``. Its whole sign-off in the working build
(``make signoff THREADS=8``) passed but for the record check, which still
held release 1.6's figures until ``make record`` wrote these (``99bc071``),
and every own check passed. T9's run of ``735c073`` gave SIGNOFF PASS, but
the power report stopped on the routed repair's delay cells, whose name
(``clock_leaf_pad_eco``) named no domain; with the trim's name
(``cd9926f``) the same layout gave SIGNOFF PASS and 109.612 mW in the power
report, and its other own checks were stopped for T11. The release run of ``99bc071``
is :doc:`release-8`.

A third attempt at the drop, T12, lowered the routed repair's setup goal
to 1.04 ns, since T11's root corner holds 57 ``sdfxtp_2`` against release
1.6's 20: the drop stayed at 1.9546%, so those cells are not its cause.
