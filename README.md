# Songhua-KCAL

Songhua-KCAL is the sweep-linearization calibrator of an OCT acquisition ASIC
for MEMS-VCSEL swept sources, in sky130hd. It takes the reference
interferometer's fringe from the ADC interface, fits the phase of each 20 us
sweep and writes a 1,024-entry k-space resampling map that the resampler
reads on its own port. Four asynchronous clocks (`clk_smp` 90 MHz,
`clk_core` 80 MHz, `hclk` 50 MHz, `tck` 25 MHz), nine SRAM macros, about
38,000 cells, three modes (`func`, `shift`, `capture`). The block is one flat
level, `kcal`.

![routed layout](runs/route-1.png)

**Status: not signed off.** The RTL, testbench, reference model, constraints
and the flow to GDS are in place, and the first whole sign-off has run
([signoff-1](runs/signoff-1.rst)): 18 checks pass, and the open items stand
in `signoff/pending` with their figures.

## Targets and measured results

| target | limit | measured | from |
|---|---|---|---|
| clocks at ss 1.60 V 100 C with OCV | 11.111 / 12.5 / 20 / 40 ns | routed, extracted: func setup +0.327 ns, hold +0.079 ns (ff); capture setup -1.706 ns and shift hold -1.305 ns are open | `7f03b79`, [signoff-1](runs/signoff-1.rst) |
| setup uncertainty, hold margin | 3% of period, 50 ps | in the SDC of every mode; sign-off's sdc check passes | `7f03b79`, [signoff-1](runs/signoff-1.rst) |
| port budgets | ADC 4.4 ns, map 6.0 ns, AHB 11 ns, scan 16 ns | in the SDC by `at_mean_arrival`; sign-off's sdc and constrained checks pass; register skew at the ports 1.04 ns | `7f03b79`, [signoff-1](runs/signoff-1.rst) |
| map read latency | data 3 `clk_core` cycles after the address | exactly 3 on every read of every bench run, also at gate level | `7f03b79`, [signoff-1](runs/signoff-1.rst) |
| map bank swap | at most 1,200 `clk_core` cycles after the sweep's last sample | 1,165 (worst of the workload) | `7f03b79`, [signoff-1](runs/signoff-1.rst) |
| insertion delay, skew | 3.5 ns, 0.6 ns per domain and mode | insertion 4.76 / 6.18 / 3.73 ns (smp / core / ahb, func), open; skew 0.25 / 0.45 / 0.22 ns | `7f03b79`, [signoff-1](runs/signoff-1.rst) |
| crossing data bits | one destination period | 53 crossings, 526 endpoints within their bounds (`make check-crossings`, placed layout) | `6ca2671`, [verification](doc/verification.rst) |
| outline | 1.6:1, 45% starting utilization | 1.599:1, 44.9% | `25e85f4`, [synth-1](runs/synth-1.rst) |
| signal and supply layers | met1 to met4 | routed on met1 to met4, nothing on met5 | `7f03b79`, [signoff-1](runs/signoff-1.rst) |
| static IR drop | 3% per rail | not measured: the SRAM rings are not yet joined to the block grid | [signoff-1](runs/signoff-1.rst) |
| size | about 38,000 cells | 37,208 at synthesis (`FIT_MACS` 1), 44,999 placed | [synth-1](runs/synth-1.rst), [signoff-1](runs/signoff-1.rst) |
| function | bench, gate-level runs, mutants, coverage | bench and gate-level runs pass; mutants 29/30 and 17/20; coverage 99.5% lines, 99.1% branches | `7f03b79`, [signoff-1](runs/signoff-1.rst) |
| sign-off | SIGNOFF PASS in all three modes | SIGNOFF FAIL: 18 checks pass, 12 open | `7f03b79`, [signoff-1](runs/signoff-1.rst) |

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

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst). `build/` is scratch and is rebuilt from
the committed files.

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
