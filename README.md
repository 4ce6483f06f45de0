# Songhua-KCAL

Songhua-KCAL is the sweep-linearization calibrator of an OCT acquisition ASIC
for MEMS-VCSEL swept sources, in sky130hd. It takes the reference
interferometer's fringe from the ADC interface, fits the phase of each 20 us
sweep and writes a 1,024-entry k-space resampling map that the resampler
reads on its own port. Four asynchronous clocks (`clk_smp` 90 MHz,
`clk_core` 80 MHz, `hclk` 50 MHz, `tck` 25 MHz), nine SRAM macros, about
38,000 cells, three modes (`func`, `shift`, `capture`). The block is one flat
level, `kcal`.

![release 1.7 layout](runs/route-12.png)

**Release 1.7** is release 1.6's RTL with a new clock tree, clock trim
and routed repair, which bring the clock insertion and the workload power
back under release 1.5's figures: `clk_smp` 3.257 ns and `clk_core`
3.283 ns in `func` and `capture` (release 1.6: 3.436 and 3.449 ns),
109.28 mW on the workload (110.91 mW). `clk_core`'s lane to the north-east
corner has a feeder of its own, the trim gives an early branch or leaf a
smaller driver before a delay cell, and the routed repair pads the leaves
that its own extraction shows early ([clock-6](runs/clock-6.rst)). `make
clock-report` now fails a layout where `clk_smp` passes 3.40 ns or
`clk_core` 3.402 ns, and `make power-report` one over 110 mW; both fail on
release 1.6's layout. The function, the registers, the ports, the die, the
pins and the LEF footprint are release 1.6's; it is an all-layer respin, so
every mask changes. `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit `99bc071` gave **SIGNOFF PASS** for `kcal`
([release-8](runs/release-8.rst)).

Open: two figures come out slightly worse than release 1.6's. The static IR
drop reads 1.9546% at the worst rail, 1.95% as release 1.6's 1.9520% but
0.05 mV more at `g_basis[0]`'s `VSS` pin, where the cells within 300 um of
the clock roots take 0.05 mW more; the longest tie net, a spare group's, is
69.7 um against 69.4 um (limit 100 um). A sweep that the next marker
ends after a gap of more than about 40 `clk_smp` cycles in `adc_valid`
(about 30 when a `core_rst_n` pulse ends just before that marker) swaps
more than 1,200 `clk_core` cycles after its last sample (review FR-3);
the front end's window gating (review GR-2) was not done; the test mode
check counts a register bank gate's timing checks in the bench's reset
windows apart (GR-6); survivors of the mutant draws are answered in
[doc/verification.rst](doc/verification.rst).

**Release 1.6** (`7928c6f`, [release-7](runs/release-7.rst)) stays
buildable and signed off: the function repairs, with `clk_smp` at 3.436 ns,
`clk_core` at 3.449 ns and 110.91 mW on the workload.

**Release 1.5** (`f46c947`, [release-6](runs/release-6.rst)) stays
buildable and signed off: clock gating, 109.70 mW on the workload, with
the function faults above.

**Release 1.4** (`bb289ad`, [release-5](runs/release-5.rst)) stays
buildable and signed off: revision 1.2 of the registers without clock
gates, 153.65 mW on the workload.

Earlier releases rebuild from their commits:

    git checkout 7928c6f && make signoff THREADS=8   # release 1.6
    git checkout f46c947 && make signoff THREADS=8   # release 1.5
    git checkout bb289ad && make signoff THREADS=8   # release 1.4
    git checkout 009e38b && make signoff THREADS=8   # release 1.3 (revision 1.2 as an ECO on release 1.2)
    git checkout 3ca12ba && make signoff THREADS=8   # release 1.2
    git checkout f40db4f && make signoff THREADS=8   # releases 1.0 and 1.1, each signed off
    git checkout ef6b293 && make layout THREADS=8    # release 1.0 alone

Release 1.3 (commit `009e38b`; its release run was of `5c848bf`, which
differs only in records) made revision 1.2 as a metal-only ECO on release
1.2's routed database with 21 spare cells ([eco-2](runs/eco-2.rst),
[release-4](runs/release-4.rst)). Release 1.2 rebuilt the layout from
revision 1.1 with a clock tree built to a budget, spare cells and every
routed stage timed on sign-off's extraction ([release-3](runs/release-3.rst)).
Release 1.1 was an ECO on release 1.0 ([eco-1](runs/eco-1.rst)); both miss
the clock insertion target on sign-off's parasitics
([release-2](runs/release-2.rst)), which release 1.2 closed. The ECO
scripts and patches of releases 1.1 and 1.3 are kept in [eco/](eco/README.rst),
outside the build and CI; they run at commit `009e38b`.

**RTL freeze** is declared at commit `7a7a379`, and the outline is frozen
with it (2,420.98 x 1,523.2 um); the pins keep the positions of
[doc/pins.rst](doc/pins.rst).

## Targets and measured results

Figures are those of release 1.7's release run ([release-8](runs/release-8.rst),
commit `99bc071`, run folder `build/signoff/full`) and of `make clock-report`,
`make power-report` and `make check-tie-nets` in that checkout, unless
another run is named. Release 1.6's figure ([release-7](runs/release-7.rst))
is given in brackets.

| target | limit | measured | from |
|---|---|---|---|
| clocks at ss 1.60 V 100 C with OCV, hold at ff | 11.111 / 12.5 / 20 / 40 ns | routed, extracted: worst setup +1.067 ns (+1.032), the gates' enables included; worst hold +0.157 ns (+0.110), over all modes and corners | release-8 |
| setup uncertainty, hold margin | 3% of period, 50 ps | in the SDC of every mode; sign-off's sdc check passes | release-8 |
| port budgets | ADC 4.4 ns, map 6.0 ns, AHB 11 ns, scan 16 ns | met in every mode and corner; port-register skew at most 0.14 ns (limit 0.5, 0.6 and 1.2 ns; 0.16) | release-8 |
| map read latency | data 3 `clk_core` cycles after the address | exactly 3 on every read of every bench run, RTL and gate level | release-8 |
| map bank swap | at most 1,200 `clk_core` cycles after the sweep's last sample | 1,165 (worst of the workload; 1,165); the repair's cases swap at 1,164 or 1,165; open for a marker-ended sweep after a gap in `adc_valid` (review FR-3) | release-8, [verification](doc/verification.rst) |
| function: sweep ends, `SWEEP_LAST`, channel data in a reset | every sweep that can deliver a map gets its swap decision and is counted at most once, and once unless a domain reset loses its outcome as the [interface](doc/interface.rst) reset table states; each sweep's own `SWEEP_LAST`; no access ends OKAY with a value the word did not hold | the bench's `short_sweep`, `small_sweep_last`, `core_reset_end` cases and the reads against a domain reset in every `hclk` cycle of the access pass, and fail on the RTL of release 1.5 | release-8, [verification](doc/verification.rst) |
| insertion delay | 3.5 ns per domain and mode (plan: 3.40 ns; `clk_smp` at most 3.40 and `clk_core` at most 3.402 ns, release 1.5's figure) | `func` and `capture`: `clk_smp` 3.257, `clk_core` 3.283, `hclk` 3.151 ns (3.164 on `tck` in `capture`); `shift`: 3.196 / 3.228 / 3.164 ns (3.436 / 3.449 / 3.364; `shift` 3.377 / 3.399 / 3.380) | release-8 |
| skew | 0.6 ns per domain and mode (plan: 0.50 ns; `tck` over the three trees in `shift`: 0.45 ns) | 0.344 / 0.342 / 0.266 ns in every mode (0.383 / 0.372 / 0.323); `tck` in `shift` over all three trees 0.376 ns (0.405) | release-8 |
| clock-pin slew | 150 ps at tt | 147.1 ps (147.7) | release-8 |
| crossing data bits | one destination period | every crossing within its bound on the routed layout (`make check-crossings`); sign-off's crossings check passes with the channels' held data unreset | release-8 |
| outline | 1.6:1, 45% starting utilization, die at most 3,690,000 um2 | 1.600:1, 44.9%, 3,687,637 um2 (frozen); pins and LEF footprint unchanged (`doc/pins.rst` check of `make handoff`) | release-8 |
| routing | met1 to met4, no overflow | global route 0 tracks over the adjusted capacity, 1 edge full (2); nothing on met5; 0 DRC | release-8 |
| tie nets | none over 100 um of routed wire | longest 69.7 um (69.4) | release-8 |
| static IR drop | 3% per rail | 1.95% at the worst rail (1.95%): 1.9546% against 1.9520%, see Open | release-8 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met | release-8 |
| power | at most 110 mW on the workload; logic at least 20% below release 1.4; no other group up by more than 1 mW | 109.28 mW (110.91) at `tt_025C_1v80`, `func`; logic (total less the macro group) 51.70 mW (53.33; release 1.4 69.77, 25.9% less); clock 21.76 (23.66; release 1.4 23.63), registers 19.16 (19.11), combinational 10.79 (10.56), leakage 0.135 mW (0.135); an estimate, since 57.58 mW of it is the SRAMs'; `make power-report` fails over 110 mW | release-8 |
| clock gating | gates on idle banks and SRAM ports | 46 gates, 911 copies; 5,293 of 8,495 flops (62.3%) and all 18 SRAM clock pins behind a gate | release-8 |
| size | about 38,000 cells | 37,230 at synthesis (37,230); cell area 547,610 um2 (545,050), 59.2% of the 0.879 mm2 left for cells at placement | release-8 |
| function | bench, gate-level runs, mutants, coverage | the bench passes 12 of 12 runs (18 of 18 items) and sign-off's gate-level check passes; mutants 28/30 and 18/20; coverage 99.7% of lines and 99.3% of branches by the design's own bench, which binds at a release (99.5% of branches with the extra bench in the working build) | release-8, [verification](doc/verification.rst) |
| spare cells | groups in each channel, for metal-only fixes | 13 groups, 208 cells, all present and tied; the 26 spare flops are scan flops on their domain's chains (`make check-spares`) | release-8 |
| scan | every register on a chain | 8 chains of 389 to 1,349 flops, 8,511 in all (8,511), every gated flop included; `make check-scan` shifts every chain | release-8 |
| controllers, scan, reset, test mode | two pulses per capture, a gated bank's flops take both when enabled, chains intact, no unknown output, no runt at a test mode change | `make checks` passes on the routed netlist, the controllers also with the routed delays at ss and ff | release-8 |
| hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC | built from the final database and read back as the chip top reads them | release-8 |
| sign-off | SIGNOFF PASS in all three modes | SIGNOFF PASS | release-8 |

Flat timing across a hierarchy does not apply: the block is implemented flat
as one level. Figures that rest on the SRAMs' typical-only views are
estimates (see the integration notes).

## Using it

| command | what it does |
|---|---|
| `make test` | what CI runs: model self-check, sign-off's lock, design, bench, mutants and coverage checks, the flow through placement, equivalence of the placed netlist, the floorplan check (and its bad case) and the early sign-off |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | sign-off's lock, design and bench checks |
| `make place` | synthesis, floorplan, power grid, scan swap, placement, spare cells and chain stitching |
| `make layout` | every stage to the routed database: clock tree, routing, the clock trim and the routed repairs (with the `tck` balance) on the extraction of each routed stage, the GDS and the picture |
| `make signoff` | the layout, then sign-off and the project's own checks (`SIGNOFF_ARGS=--release` for a release) |
| `make record` | writes the figures of the last `make signoff` into `runs/signoff.csv` |
| `make placement-seed` | writes `flow/placement_seed.txt`, the register places that global placement starts from, from a placed database (`SEED_DB`, `SEED_SOURCE`) |
| `make clock-report` | insertion delay and skew of each domain in each mode, on the final layout's extraction |
| `make long-nets` | the ten longest signal nets of the final layout with driver, receivers, load and far-end slew |
| `make check-tie-nets` | every net driven by a tie cell in the final layout with its routed length, failing above 100 um |
| `make check-floorplan` | the floorplan rules on the placed layout (die, core, aspect, keep-outs with the tie rows, pins, layers, chains) |
| `make power-report` | power of the last sign-off run by group, domain, unit, SRAM port and clock gate |
| `make clock-estimate` | the clock tree stage's estimate against the routed extraction, branch by branch |
| `make handoff` | the hand-off views, GDS, LEF, Liberty per mode and corner, SPEF per corner, netlists, SDC per mode, and their read-back |

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst). `build/` is scratch and is rebuilt from
the committed files. CI (`.ci/run`) runs `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), integration notes and pin table, the design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model, the firmware basis and the case generator |
| `tests/` | generated test cases, the floorplan check's bad case, and the harnesses of the own checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout scripts by stage, hand-off, and checks |
| `tools/` | tool command lines, the synthesis script, hooks and the tool notes |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table and records |
