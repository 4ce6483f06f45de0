# Songhua-KCAL

Songhua-KCAL is the sweep-linearization calibrator of an OCT acquisition ASIC
for MEMS-VCSEL swept sources, in sky130hd. It takes the reference
interferometer's fringe from the ADC interface, fits the phase of each 20 us
sweep and writes a 1,024-entry k-space resampling map that the resampler
reads on its own port. Four asynchronous clocks (`clk_smp` 90 MHz,
`clk_core` 80 MHz, `hclk` 50 MHz, `tck` 25 MHz), nine SRAM macros, about
38,000 cells, three modes (`func`, `shift`, `capture`). The block is one flat
level, `kcal`.

![released layout](runs/route-5.png)

**Release 1.0** is the commit tagged `v1.0`. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of commit `f81d13c` with an
empty `build/` gave **SIGNOFF PASS**, and the project's own checks and the
hand-off views passed as well ([release-1](runs/release-1.rst)). The
release commit changes no design, constraint or flow file of `f81d13c`
but the picture-width option of `flow/image.tcl`; it adds that record,
this README, the layout picture and the integration notes' references. Nothing is open:
there is no `signoff/pending`.

**RTL freeze** is declared at commit `7a7a379`, and the outline is frozen
with it (2,420.98 x 1,523.2 um).

## Targets and measured results

Figures are from the release run ([release-1](runs/release-1.rst), layout
of `f81d13c`) unless another run is named.

| target | limit | measured | from |
|---|---|---|---|
| clocks at ss 1.60 V 100 C with OCV, hold at ff | 11.111 / 12.5 / 20 / 40 ns | routed, extracted: worst setup +0.860 ns, worst hold +0.088 ns over all modes and corners | release-1 |
| setup uncertainty, hold margin | 3% of period, 50 ps | in the SDC of every mode; sign-off's sdc check passes | release-1 |
| port budgets | ADC 4.4 ns, map 6.0 ns, AHB 11 ns, scan 16 ns | met in every mode and corner; port-register skew at most 0.29 ns (`tck` in shift, limit 1.2 ns) | release-1 |
| map read latency | data 3 `clk_core` cycles after the address | exactly 3 on every read of every bench run, RTL and gate level | release-1 |
| map bank swap | at most 1,200 `clk_core` cycles after the sweep's last sample | 1,165 (worst of the workload) | release-1 |
| insertion delay | 3.5 ns per domain and mode | func and capture: 3.18 (`clk_smp`), 3.38 (`clk_core`), 3.22 / 3.23 ns (`hclk`); shift: 3.12, 3.32, 3.23 ns (`make clock-report`) | release-1, [clock-2](runs/clock-2.rst) |
| skew | 0.6 ns per domain and mode | 0.33 / 0.47 / 0.24 ns in every mode | release-1 |
| clock-pin slew | 150 ps at tt | 122 ps | release-1 |
| crossing data bits | one destination period | every crossing within its bound on the routed layout (`make check-crossings`) | release-1 |
| outline | 1.6:1, 45% starting utilization, die at most 3,690,000 um2 | 1.600:1, 44.9%, 3,687,637 um2 (frozen) | release-1, [synth-1](runs/synth-1.rst) |
| routing | met1 to met4, no overflow | nothing on met5; 0 tracks over capacity at global routing, 0 DRC | release-1, [congestion-1](runs/congestion-1.rst) |
| static IR drop | 3% per rail | VDD 1.90%, VSS 2.43% | release-1 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met, worst slew 0.73 ns at ss | release-1 |
| size | about 38,000 cells | 37,290 at synthesis, 45,984 placed | release-1 |
| function | bench, gate-level runs, mutants, coverage | all pass: mutants 30/30 and 19/20, coverage 99.6% of lines and 99.3% of branches | release-1 |
| controllers, scan, reset | two pulses per capture, chains intact, no unknown output | `make checks` passes on the routed netlist, the controllers also with the routed delays at ss and ff | release-1 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back as the chip top reads them | release-1 |
| sign-off | SIGNOFF PASS in all three modes | SIGNOFF PASS | release-1 |

Flat timing across a hierarchy does not apply: the block is implemented flat
as one level. Figures that rest on the SRAMs' typical-only views are
estimates (see the integration notes).

## Using it

| command | what it does |
|---|---|
| `make test` | what CI runs: model self-check, sign-off's lock, design, bench, mutants and coverage checks, the flow through placement, equivalence of the placed netlist, the floorplan check (and its bad case) and the early sign-off |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | sign-off's lock, design and bench checks |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make layout` | every stage to the routed database, the GDS and the picture |
| `make signoff` | every stage to GDS, then sign-off and the project's own checks (`SIGNOFF_ARGS=--release` for a release) |
| `make clock-report` | insertion delay and skew of each domain in each mode |
| `make handoff` | the hand-off views, GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, and their read-back |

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
