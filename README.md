# Songhua-KCAL

Songhua-KCAL is the sweep-linearization calibrator of an OCT acquisition ASIC
for MEMS-VCSEL swept sources, in sky130hd. It takes the reference
interferometer's fringe from the ADC interface, fits the phase of each 20 us
sweep and writes a 1,024-entry k-space resampling map that the resampler
reads on its own port. Four asynchronous clocks (`clk_smp` 90 MHz,
`clk_core` 80 MHz, `hclk` 50 MHz, `tck` 25 MHz), nine SRAM macros, about
38,000 cells, three modes (`func`, `shift`, `capture`). The block is one flat
level, `kcal`.

![release 1.1 layout](runs/route-6.png)

**Release 1.1** is commit `f40db4f`: revision 1.1 of the specification (an
interrupt bit for overruns, `IRQ_STATUS` and `IRQ_ENABLE` bit 2, and `ID`
0x4B43_0101), made as an ECO on release 1.0's routed database
([eco-1](runs/eco-1.rst)). It differs from `f1ecf28`, where the release
run was made, only in CI's install lines, the wording of the open item in
`signoff/pending`, the records, this README and the integration notes'
figures.
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
`f1ecf28` with an empty `build/` gave **SIGNOFF PASS** for `kcal` (release
1.0's layout) and for `kcal_eco1` (the ECO), with `frozen` and `goals`
passing ([release-2](runs/release-2.rst)). The block is **not signed off**,
though: one target that sign-off does not measure is missed. On sign-off's
parasitics `clk_core`'s latest clock pin is 3.558 ns from the port in `func`
and `capture` (3.557 ns on release 1.0), against 3.5 ns, so `make clock-report` fails on both layouts;
every other check of the project's own passes. The miss was in release 1.0
already and was hidden by the flow's own extraction; it stands in
`signoff/pending` ([handoff-2](runs/handoff-2.rst)).

**Release 1.0** is commit `ef6b293` (release run on `f81d13c`,
[release-1](runs/release-1.rst)). It is frozen and still rebuilds: `make
layout` builds its database in `build/final` from the committed RTL and
scripts, unchanged, and `make eco1-layout` then applies the ECO, whose RTL
and bench changes are patches in `eco/` applied to a copy. `make handoff`
hands off release 1.1; `make handoff HANDOFF_SOURCE=build/final` hands off
release 1.0's database.

**RTL freeze** is declared at commit `7a7a379`, and the outline is frozen
with it (2,420.98 x 1,523.2 um).

## Targets and measured results

Figures are those of release 1.1's layout in the release run
([release-2](runs/release-2.rst), commit `f1ecf28`, run folders
`build/signoff/full` and `build/signoff/eco1`) unless another run is named.
Release 1.0's layout gave the same slack, IR drop and insertion there.

| target | limit | measured | from |
|---|---|---|---|
| clocks at ss 1.60 V 100 C with OCV, hold at ff | 11.111 / 12.5 / 20 / 40 ns | routed, extracted: worst setup +0.860 ns, worst hold +0.088 ns over all modes and corners | release-2 |
| setup uncertainty, hold margin | 3% of period, 50 ps | in the SDC of every mode; sign-off's sdc check passes | release-2 |
| port budgets | ADC 4.4 ns, map 6.0 ns, AHB 11 ns, scan 16 ns | met in every mode and corner; port-register skew at most 0.29 ns (`tck` in shift, limit 1.2 ns) | release-2 |
| map read latency | data 3 `clk_core` cycles after the address | exactly 3 on every read of every bench run, RTL and gate level | release-2 |
| map bank swap | at most 1,200 `clk_core` cycles after the sweep's last sample | 1,165 (worst of the workload) | release-2 |
| insertion delay | 3.5 ns per domain and mode | **open**: `clk_core` 3.558 ns in `func` and `capture` (3.489 in `shift`); `clk_smp` 3.279, `hclk` 3.332 ns in `func` (`make clock-report`, latest pin on sign-off's parasitics) | release-2, [handoff-2](runs/handoff-2.rst) |
| skew | 0.6 ns per domain and mode | 0.40 / 0.57 / 0.30 ns in every mode | release-2 |
| clock-pin slew | 150 ps at tt | 122 ps | release-2 |
| crossing data bits | one destination period | every crossing within its bound on both routed layouts (`make check-crossings`) | release-2 |
| outline | 1.6:1, 45% starting utilization, die at most 3,690,000 um2 | 1.600:1, 44.9%, 3,687,637 um2 (frozen) | release-2, [synth-1](runs/synth-1.rst) |
| routing | met1 to met4, no overflow | nothing on met5; 0 DRC | release-2 |
| static IR drop | 3% per rail | VDD 1.90%, VSS 2.43% | release-2 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met, worst slew 0.74 ns at ss | release-2 |
| power | none set | 154.9 mW on the workload run, `func` mode, at `tt_025C_1v80`; an estimate, since 83.9 mW of it is the SRAMs' stated allowance | release-2 |
| size | about 38,000 cells | 36,868 at synthesis of revision 1.1, 46,273 placed | release-2 |
| function | bench, gate-level runs, mutants, coverage | all pass on revision 1.1: mutants 30/30 and 19/20, coverage 99.6% of lines and 99.5% of branches | release-2 |
| ECO | placement and clock tree of release 1.0 kept | 0 cells moved, 321 added, 35 removed, 928 nets rerouted, within the plan's bounds | release-2, [eco-1](runs/eco-1.rst) |
| controllers, scan, reset | two pulses per capture, chains intact, no unknown output | `make checks` passes on both routed netlists, the controllers also with the routed delays at ss and ff | release-2 |
| hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC | built from the ECO's database and read back as the chip top reads them | release-2 |
| sign-off | SIGNOFF PASS in all three modes | SIGNOFF PASS for `kcal` and `kcal_eco1` | release-2 |

Flat timing across a hierarchy does not apply: the block is implemented flat
as one level. Figures that rest on the SRAMs' typical-only views are
estimates (see the integration notes).

## Using it

| command | what it does |
|---|---|
| `make test` | what CI runs: model self-check, sign-off's lock, design, bench, mutants and coverage checks, the patched bench of revision 1.1, the flow through placement, equivalence of the placed netlist, the floorplan check (and its bad case) and the early sign-off |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | sign-off's lock, design and bench checks |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make layout` | release 1.0: every stage to the routed database, the GDS and the picture |
| `make eco1-layout` | release 1.1: the ECO on release 1.0's database, its GDS and pictures |
| `make signoff` | both layouts, then sign-off of both and the project's own checks on both (`SIGNOFF_ARGS=--release` for a release) |
| `make record` | writes the figures of the last `make signoff` into `runs/signoff.csv` |
| `make clock-report` | insertion delay and skew of each domain in each mode, on the hand-off's parasitics |
| `make handoff` | the hand-off views of release 1.1, GDS, LEF, Liberty per mode and corner, SPEF per corner, netlists, SDC per mode, and their read-back |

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
| `eco/` | the RTL and testbench patches of revision 1.1 |
| `model/` | the bit-exact reference model, the firmware basis and the case generator |
| `tests/` | generated test cases, the floorplan check's bad case, and the harnesses of the own checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout scripts by stage, hand-off, and checks |
| `tools/` | tool command lines, the synthesis script, hooks and the tool notes |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table and records |
