# Songhua-KCAL

Songhua-KCAL is the sweep-linearization calibrator of an OCT acquisition ASIC
for MEMS-VCSEL swept sources, in sky130hd. It takes the reference
interferometer's fringe from the ADC interface, fits the phase of each 20 us
sweep and writes a 1,024-entry k-space resampling map that the resampler
reads on its own port. Four asynchronous clocks (`clk_smp` 90 MHz,
`clk_core` 80 MHz, `hclk` 50 MHz, `tck` 25 MHz), nine SRAM macros, about
38,000 cells, three modes (`func`, `shift`, `capture`). The block is one flat
level, `kcal`.

![release 1.3 layout](runs/route-8.png)

**Release 1.3** describes the block as it stands: revision 1.2 of the
specification (`IRQ_SET` at 0x0024, `CTRL.irq_mask`, `ID` 0x4B43_0102),
made as a metal-only ECO on release 1.2's routed database with 21 of its
spare cells ([eco-2](runs/eco-2.rst)). Its RTL and bench are the patches
in `eco/rev1.2` on `rtl/` and `tb/`, which hold revision 1.1 and stay
release 1.2's sources. `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit `5c848bf` gave **SIGNOFF PASS** for `kcal` (release
1.2's layout, rebuilt byte for byte) and for `kcal_eco2` (release 1.3:
frozen base layers, placement, pins and clock tree; no cell added,
removed, resized or moved; 82 nets rerouted against a bound of 91), and
every check of the project's own passed on both
([release-4](runs/release-4.rst)). Masks changed: li1, mcon, met1 to met4
and via to via3; the LEF footprint and pins are release 1.2's.

Open: the two weaknesses that need a rebuilt layout (a slew repair that
cost 0.52 ns of setup, and a global-route overflow allowance of 4 tracks;
plan, Open for the next rebuilt layout); the `tck` spread in `shift` is
0.496 ns, 0.004 ns inside the plan's 0.50 ns (limit 0.6 ns); the
`irq_mask` flop is a spare outside scan (integration notes); mutant
survivors are listed in [doc/verification.rst](doc/verification.rst).

**Release 1.2** is commit `3ca12ba`. It rebuilds the layout from the
committed RTL, which now holds revision 1.1 of the specification (an
interrupt bit for overruns and `ID` 0x4B43_0101), with a clock tree built
to a budget of 3.35 ns and 0.50 ns, 13 groups of spare cells for
metal-only fixes, and every routed stage timed on sign-off's own
extraction. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
commit `5dfad8a` with an empty `build/` gave **SIGNOFF PASS**, and every
check of the project's own passed, `make clock-report` included
([release-3](runs/release-3.rst)). The release commit differs from
`5dfad8a` only in the records, the documents and this README, and in
removing `signoff/pending`, whose one row, the clock insertion, is met.
Nothing is open.

**Release 1.1** is commit `f40db4f` and **release 1.0** is commit
`ef6b293`. Release 1.2 is rebuilt by `make layout` in any later checkout
(the release run of 1.3 does it), and each still rebuilds from its commit:

    git checkout 3ca12ba && make signoff THREADS=8   # release 1.2
    git checkout f40db4f && make signoff THREADS=8   # releases 1.0 and 1.1, each signed off
    git checkout ef6b293 && make layout THREADS=8    # release 1.0 alone

Release 1.1 was made as an ECO on release 1.0's routed database
([eco-1](runs/eco-1.rst)); its inputs stay in `eco/rev1.1` and
`flow/eco1.mk` keeps the method. Both miss the clock insertion target on
sign-off's parasitics (`clk_core` 3.557 and 3.558 ns against 3.5 ns,
[release-2](runs/release-2.rst)), which release 1.2 closes.

**RTL freeze** is declared at commit `7a7a379`, and the outline is frozen
with it (2,420.98 x 1,523.2 um); the pins keep the positions of
[doc/pins.rst](doc/pins.rst).

## Targets and measured results

Figures are those of release 1.2's release run
([release-3](runs/release-3.rst), commit `5dfad8a`, run folder
`build/signoff/full`) unless another run is named. Release 1.1's figure is
given where it changed. Release 1.3's release run
([release-4](runs/release-4.rst), commit `5c848bf`, run folder
`build/signoff/eco2`) gave the same figures to the stated digits: setup
+0.338 ns, hold +0.033 ns, insertion 3.110 / 3.203 / 3.001 ns, skew 0.393 /
0.361 / 0.201 ns, IR 1.90% / 2.47%, power 152.97 mW, 37,819 cells at
synthesis of revision 1.2, SIGNOFF PASS.

| target | limit | measured | from |
|---|---|---|---|
| clocks at ss 1.60 V 100 C with OCV, hold at ff | 11.111 / 12.5 / 20 / 40 ns | routed, extracted: worst setup +0.338 ns (release 1.1: +0.860), worst hold +0.033 ns (+0.088) over all modes and corners | release-3 |
| setup uncertainty, hold margin | 3% of period, 50 ps | in the SDC of every mode; sign-off's sdc check passes | release-3 |
| port budgets | ADC 4.4 ns, map 6.0 ns, AHB 11 ns, scan 16 ns | met in every mode and corner; port-register skew at most 0.16 ns (limit 1.2 ns) | release-3 |
| map read latency | data 3 `clk_core` cycles after the address | exactly 3 on every read of every bench run, RTL and gate level | release-3 |
| map bank swap | at most 1,200 `clk_core` cycles after the sweep's last sample | 1,165 (worst of the workload) | release-3 |
| insertion delay | 3.5 ns per domain and mode (plan: 3.35 ns) | `clk_core` 3.203 ns in `func` and `capture`, 3.145 ns in `shift`; `clk_smp` 3.108, `hclk` 3.001 ns (release 1.1: `clk_core` 3.558 ns); `make clock-report`, latest pin on sign-off's parasitics | release-3 |
| skew | 0.6 ns per domain and mode (plan: 0.50 ns) | 0.392 / 0.361 / 0.202 ns in every mode | release-3 |
| clock-pin slew | 150 ps at tt | 114 ps | release-3 |
| crossing data bits | one destination period | every crossing within its bound on the routed layout (`make check-crossings`) | release-3 |
| outline | 1.6:1, 45% starting utilization, die at most 3,690,000 um2 | 1.600:1, 44.8%, 3,687,637 um2 (frozen); pins unchanged (`doc/pins.rst` check) | release-3 |
| routing | met1 to met4, no overflow | nothing on met5; 0 DRC | release-3 |
| static IR drop | 3% per rail | VDD 1.90%, VSS 2.47% (release 1.1: 2.43%) | release-3 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met | release-3 |
| power | none set | 153.0 mW on the workload run, `func` mode, at `tt_025C_1v80`; an estimate, since 83.9 mW of it is the SRAMs' stated allowance | release-3 |
| size | about 38,000 cells | 36,868 at synthesis of revision 1.1, 46,017 placed, 208 of them spare cells | release-3 |
| function | bench, gate-level runs, mutants, coverage | all pass on revision 1.1: mutants 30/30 and 19/20 (a second draw, `--seed 2`: 29/30 and 18/20), coverage 99.6% of lines and 99.5% of branches (99.3% of branches by the design's bench alone, which binds at a release) | release-3, [verification](doc/verification.rst) |
| spare cells | groups in each channel, for metal-only fixes | 13 groups, 208 cells, 1,903 um2, all present, tied and on their domain's tree (`make check-spares`) | release-3 |
| controllers, scan, reset | two pulses per capture, chains intact, no unknown output | `make checks` passes on the routed netlist, the controllers also with the routed delays at ss and ff | release-3 |
| hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC | built from the final database and read back as the chip top reads them | release-3 |
| sign-off | SIGNOFF PASS in all three modes | SIGNOFF PASS | release-3 |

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
| `make layout` | every stage to the routed database: clock tree, routing, the clock trim and the ECO on the extraction of each routed stage, the GDS and the picture |
| `make signoff` | the layout, then sign-off and the project's own checks (`SIGNOFF_ARGS=--release` for a release) |
| `make record` | writes the figures of the last `make signoff` into `runs/signoff.csv` |
| `make clock-report` | insertion delay and skew of each domain in each mode, on the final layout's extraction |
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
| `eco/` | `rev1.1` and `rev1.2`: the RTL and bench patches (with the cut and mapping of revision 1.2) of releases 1.1 and 1.3 |
| `model/` | the bit-exact reference model, the firmware basis and the case generator |
| `tests/` | generated test cases, the floorplan check's bad case, and the harnesses of the own checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout scripts by stage, hand-off, and checks |
| `tools/` | tool command lines, the synthesis script, hooks and the tool notes |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table and records |
