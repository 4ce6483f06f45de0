# Songhua-KCAL

Songhua-KCAL is the sweep-linearization calibrator of an OCT acquisition ASIC
for MEMS-VCSEL swept sources, in sky130hd. It takes the reference
interferometer's fringe from the ADC interface, fits the phase of each 20 us
sweep and writes a 1,024-entry k-space resampling map that the resampler
reads on its own port. Four asynchronous clocks (`clk_smp` 90 MHz,
`clk_core` 80 MHz, `hclk` 50 MHz, `tck` 25 MHz), nine SRAM macros, about
38,000 cells, three modes (`func`, `shift`, `capture`). The block is one flat
level, `kcal`.

![routed layout](runs/route-4.png)

**Status: not signed off.** The fourth whole sign-off
([signoff-4](runs/signoff-4.rst)) passes 27 checks: timing in every mode
and corner, DRC, LVS, antennas, the power grid and IR drop, crossings,
equivalence and the function checks among them. Two items stay open in
`signoff/pending` with their figures: two pins 26 and 23 ps over the 1 ns
slew limit, and the port-register skew on `tck` in shift mode. The clock
insertion delay of `clk_smp` and `clk_core` misses its target after three
attempts ([clock-1](runs/clock-1.rst)).

**RTL freeze** is declared at commit `7a7a379`. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and measured results

| target | limit | measured | from |
|---|---|---|---|
| clocks at ss 1.60 V 100 C with OCV, hold at ff | 11.111 / 12.5 / 20 / 40 ns | routed, extracted: worst setup +0.293 ns, worst hold +0.076 ns over all modes and corners | `f12844e`, [signoff-4](runs/signoff-4.rst) |
| setup uncertainty, hold margin | 3% of period, 50 ps | in the SDC of every mode; sign-off's sdc check passes | `3e4d056`, [signoff-3](runs/signoff-3.rst) |
| port budgets | ADC 4.4 ns, map 6.0 ns, AHB 11 ns, scan 16 ns | met in every mode; port-register skew within limits in func and capture, 1.47 ns against 1.2 ns on `tck` in shift (open) | `f12844e`, [signoff-4](runs/signoff-4.rst) |
| map read latency | data 3 `clk_core` cycles after the address | exactly 3 on every read of every bench run, RTL and gate level | `3e4d056`, [signoff-3](runs/signoff-3.rst) |
| map bank swap | at most 1,200 `clk_core` cycles after the sweep's last sample | 1,165 (worst of the workload) | `3e4d056`, [signoff-3](runs/signoff-3.rst) |
| insertion delay | 3.5 ns per domain and mode | 5.44 ns (`clk_smp`), 6.12 ns (`clk_core`), open after three attempts; `hclk` 3.37 ns in func, 3.68 ns in shift and capture | `f12844e`, [clock-1](runs/clock-1.rst), [signoff-4](runs/signoff-4.rst) |
| skew | 0.6 ns per domain and mode | 0.441 / 0.555 / 0.162 ns | `f12844e`, [signoff-4](runs/signoff-4.rst) |
| crossing data bits | one destination period | every crossing within its bound on the routed layout (`make check-crossings`) | `3e4d056`, [signoff-3](runs/signoff-3.rst) |
| outline | 1.6:1, 45% starting utilization | 1.600:1, 44.9% | `3e4d056`, [synth-1](runs/synth-1.rst) |
| signal and supply layers | met1 to met4 | routed on met1 to met4, nothing on met5 | `3e4d056`, [signoff-3](runs/signoff-3.rst) |
| static IR drop | 3% per rail | VDD 1.92%, VSS 2.38% | `3e4d056`, [signoff-3](runs/signoff-3.rst) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | capacitance and port buffers met; 2 pins over 1 ns slew (worst 1.026 ns, open) | `f12844e`, [signoff-4](runs/signoff-4.rst) |
| size | about 38,000 cells | 37,208 at synthesis (`FIT_MACS` 1), 46,641 placed | [synth-1](runs/synth-1.rst), [signoff-3](runs/signoff-3.rst) |
| function | bench, gate-level runs, mutants, coverage | all pass: mutants 29/30 and 17/20, coverage 99.5% of lines and 99.1% of branches | `3e4d056`, [signoff-3](runs/signoff-3.rst) |
| controllers, scan, reset | two pulses per capture, chains intact, no unknown output | `make checks` passes on the routed netlist | `3e4d056`, [signoff-3](runs/signoff-3.rst) |
| sign-off | SIGNOFF PASS in all three modes | SIGNOFF FAIL: 27 checks pass, 2 items open | `f12844e`, [signoff-4](runs/signoff-4.rst) |

Flat timing across a hierarchy does not apply: the block is implemented flat
as one level.

## Using it

| command | what it does |
|---|---|
| `make test` | what CI runs: model self-check, sign-off's lock, design, bench and mutants checks, the flow through placement, equivalence of the placed netlist, the floorplan check (and its bad case) and the early sign-off |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | sign-off's lock, design and bench checks |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make signoff` | every stage to GDS, then sign-off and the project's own checks |
| `make handoff` | the hand-off views: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode |

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst). `build/` is scratch and is rebuilt from
the committed files. CI (`.ci/run`) runs `make test` and takes about
10 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model, the firmware basis and the case generator |
| `tests/cases/` | generated test cases and the floorplan check's bad case |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout scripts by stage, and checks |
| `tools/` | tool command lines, the synthesis script and the tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the run table and records |
