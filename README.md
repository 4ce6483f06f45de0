# Songhua-KCAL

Songhua-KCAL is the sweep-linearization calibrator of an OCT acquisition ASIC
for MEMS-VCSEL swept sources, in sky130hd. It takes the reference
interferometer's fringe from the ADC interface, fits the phase of each 20 us
sweep and writes a 1,024-entry k-space resampling map that the resampler
reads on its own port. Four asynchronous clocks (`clk_smp` 90 MHz,
`clk_core` 80 MHz, `hclk` 50 MHz, `tck` 25 MHz), nine SRAM macros, about
38,000 cells, three modes (`func`, `shift`, `capture`). The block is one flat
level, `kcal`.

![release 1.5 layout](runs/route-10.png)

**Release 1.5** recovers power by clock gating, on the frozen bench of
release 1.4 and with the function, the interface, the die, the pins and
the LEF footprint of release 1.4: 28 idle register banks and all 18 SRAM
ports pass clock gates (`sdlclkp`, 897 copies in the layout), with
`scan_en` on every gate's test enable, so `shift` clocks every flop. It is
an all-layer respin, so every mask changes; a chip top built on release
1.3's or 1.4's LEF takes it without change. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of commit `f46c947` gave
**SIGNOFF PASS** for `kcal`, with every check of the project's own passing
([release-6](runs/release-6.rst)). On the workload the block takes
**109.70 mW** against release 1.4's 153.65 mW, and its logic part 25.3%
less ([power-2](runs/power-2.rst)); 48.0 mW of it is the SRAMs' power that
the specification states whatever the activity, and 9.58 mW comes from
their typical-only Liberty, which charges an idle clock edge like an
access, so the saving in silicon depends on the macros' idle power, which
their views do not give ([integration notes](doc/integration.rst)). How
the gated layout was made to route is in [gating-2](runs/gating-2.rst).

Open: `clk_core` insertion reads 3.402 ns, 2 ps over the plan's 3.40 ns
(the limit is 3.5 ns), set by the gate copies, which drive at most 8 sinks
so that the clock-pin slew stays within 150 ps (147.9 ps); the front end's
window gating (review GR-2) was not done; the test mode check counts a
register bank gate's timing checks in the bench's reset windows apart
(review GR-6); survivors of the mutant draws are answered in
[doc/verification.rst](doc/verification.rst), and survivor 90 is caught by
a bench check that the mutant check cannot see.

**Release 1.4** (`bb289ad`, [release-5](runs/release-5.rst)) stays
buildable and signed off: revision 1.2 of the registers without clock
gates, 153.65 mW on the workload.

Earlier releases rebuild from their commits:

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

Figures are those of release 1.5's release run ([release-6](runs/release-6.rst),
commit `f46c947`, run folder `build/signoff/full`) and of `make clock-report`,
`make power-report` and `make check-tie-nets` in that checkout, unless
another run is named. Release 1.4's figure ([release-5](runs/release-5.rst))
is given in brackets.

| target | limit | measured | from |
|---|---|---|---|
| clocks at ss 1.60 V 100 C with OCV, hold at ff | 11.111 / 12.5 / 20 / 40 ns | routed, extracted: worst setup +0.858 ns (+0.864), the gates' enables included; worst hold +0.092 ns (+0.091), over all modes and corners | release-6 |
| setup uncertainty, hold margin | 3% of period, 50 ps | in the SDC of every mode; sign-off's sdc check passes | release-6 |
| port budgets | ADC 4.4 ns, map 6.0 ns, AHB 11 ns, scan 16 ns | met in every mode and corner; port-register skew at most 0.18 ns (limit 1.2 ns; 0.19) | release-6 |
| map read latency | data 3 `clk_core` cycles after the address | exactly 3 on every read of every bench run, RTL and gate level | release-6 |
| map bank swap | at most 1,200 `clk_core` cycles after the sweep's last sample | 1,165 (worst of the workload; 1,165) | release-6 |
| insertion delay | 3.5 ns per domain and mode (plan: 3.40 ns) | `func` and `capture`: `clk_smp` 3.338, `clk_core` 3.402, `hclk` 3.247 ns; `shift`: 3.265 / 3.335 / 3.253 ns (3.249 / 3.369 / 3.232); `clk_core` 2 ps over the plan, see Open | release-6 |
| skew | 0.6 ns per domain and mode (plan: 0.50 ns; `tck` over the three trees in `shift`: 0.45 ns) | 0.368 / 0.419 / 0.267 ns in every mode; `tck` in `shift` over all three trees 0.438 ns (0.437) | release-6 |
| clock-pin slew | 150 ps at tt | 147.9 ps (116), at the gate copies' sinks | release-6 |
| crossing data bits | one destination period | every crossing within its bound on the routed layout (`make check-crossings`) | release-6 |
| outline | 1.6:1, 45% starting utilization, die at most 3,690,000 um2 | 1.600:1, 44.8%, 3,687,637 um2 (frozen); pins and LEF footprint unchanged (`doc/pins.rst` check of `make handoff`) | release-6 |
| routing | met1 to met4, no overflow | global route 0 tracks over the adjusted capacity, 22 edges full, none in the port-0 gap (50); nothing on met5; 0 DRC | release-6 |
| tie nets | none over 100 um of routed wire | longest 70.7 um (1,398.9 um in release 1.4's review) | release-6 |
| static IR drop | 3% per rail | 1.94% at the worst rail (2.51%) | release-6 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met | release-6 |
| power | at most 110 mW on the workload; logic at least 20% below release 1.4; no other group up by more than 1 mW | 109.70 mW (153.65) at `tt_025C_1v80`, `func`; logic (total less the macro group) 52.12 mW (69.77, 25.3% less); clock 22.66 (23.63), sequential 18.99 (34.95), combinational 10.47 (11.20), leakage 0.135 mW (0.135); an estimate, since 57.58 mW of it is the SRAMs' ([power-2](runs/power-2.rst)) | release-6 |
| clock gating | gates on idle banks and SRAM ports | 46 gates, 897 copies; 5,302 of 8,452 flops (62.7%) and all 18 SRAM clock pins behind a gate | release-6 |
| size | about 38,000 cells | 36,896 at synthesis (37,819), 49,027 placed (49,728); cell area 542,425 um2, 58.8% of the 0.879 mm2 left for cells at placement | release-6 |
| function | bench, gate-level runs, mutants, coverage | the bench of record (revision 1.2, frozen) passes 12 of 12 runs, and sign-off's gate-level check passes; mutants 28/30 and 19/20 in the release run; a second draw (`--seed 2`, on the RTL of `b5a77a6`, which the release's `rtl/` and `tb/` equal) 27/30 and 18/20; coverage 99.7% of lines and 99.3% of branches by the design's bench | release-6, [verification](doc/verification.rst) |
| spare cells | groups in each channel, for metal-only fixes | 13 groups, 208 cells, all present and tied; the 26 spare flops are scan flops on their domain's chains (`make check-spares`) | release-6 |
| scan | every register on a chain | 8 chains of 389 to 1,344 flops, 8,468 in all (8,446), every gated flop included; `make check-scan` shifts every chain | release-6 |
| controllers, scan, reset, test mode | two pulses per capture, a gated bank's flops take both when enabled, chains intact, no unknown output, no runt at a test mode change | `make checks` passes on the routed netlist, the controllers also with the routed delays at ss and ff | release-6 |
| hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC | built from the final database and read back as the chip top reads them | release-6 |
| sign-off | SIGNOFF PASS in all three modes | SIGNOFF PASS | release-6 |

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
