# Songhua-KCAL

Songhua-KCAL is the sweep-linearization calibrator of an OCT acquisition ASIC
for MEMS-VCSEL swept sources, in sky130hd. It takes the reference
interferometer's fringe from the ADC interface, fits the phase of each 20 us
sweep and writes a 1,024-entry k-space resampling map that the resampler
reads on its own port. Four asynchronous clocks (`clk_smp` 90 MHz,
`clk_core` 80 MHz, `hclk` 50 MHz, `tck` 25 MHz), nine SRAM macros, about
38,000 cells, three modes (`func`, `shift`, `capture`). The block is one flat
level, `kcal`.

![release 1.4 layout](runs/route-9.png)

**Release 1.4** describes the block as it stands: revision 1.2 of the
specification (`IRQ_SET` at 0x0024, `CTRL.irq_mask`, `ID` 0x4B43_0102) in
the RTL and bench of record, in a layout rebuilt from synthesis with the
die, the pins and the LEF footprint of release 1.3. It is an all-layer
respin, so every mask changes; a chip top built on release 1.3's LEF takes
it without change. `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit `adecf21` gave **SIGNOFF PASS** for `kcal`, and every
check of the project's own passed ([release-5](runs/release-5.rst)). Against
release 1.3 it removes the weaknesses that a metal-only fix had to leave
([respin-1](runs/respin-1.rst)): worst setup +0.864 ns (was +0.338 ns), no
global-route overflow (4 tracks were allowed), `tck` spread in `shift`
0.437 ns (was 0.496 ns). `CTRL.irq_mask` and the 26 spare flops are on the
scan chains, so no register is outside scan.

Open: `clk_core` insertion is 3.369 ns, inside this release's 3.40 ns but
over the 3.35 ns budget of release 1.2 (its latest pin moved to a divider
register in the north-east corner); the port-0 gap of the phase column
still carries about 50 nets of the core's readback and register channels
across the column, and 50 global-route edges stand exactly at capacity;
survivors of the mutant draws are answered in
[doc/verification.rst](doc/verification.rst), and survivor 90 of the second
draw is caught by a bench check that the mutant check cannot see (it
flattens the RTL).

**Release 1.5** is in progress and not signed off. It recovers power by
clock gating on the frozen bench of release 1.4: the RTL gates every SRAM
port (with one closing edge after each burst) and 28 idle register banks,
with `scan_en` on every gate's test enable, and passes the bench of record
12 of 12 with coverage held ([doc/plan.rst](doc/plan.rst), Clock gates and
Power; [doc/design_review.rst](doc/design_review.rst), GR-1 to GR-5). The
gated layout now routes with no global-route overflow
([gating-2](runs/gating-2.rst)): on the whole run of commit `37a2bcf`'s
layout (`make signoff THREADS=8`), sign-off passed every check but the
record, which `make record` then wrote (`f930111`), and the block takes
**109.70 mW** on the workload against 153.65 mW, with every power aim of
the release met ([power-2](runs/power-2.rst)). It is not signed off
because the project's test mode entry and exit check fails at the slow
corner: 354 setup violations at the functional clock gates' copies, at
start-up and about 79 ns after each fall of `test_mode`, which the check
counts at every clock gate; with release 1.4's two gates it had none. Its
bad case also fails at the fast corner, but not on the fault put in. Both
stay open, and `clk_core` insertion reads 3.402 ns, 2 ps over the plan's
3.40 ns. The table below therefore stays release 1.4's, and release 1.5's
own figures follow it.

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
scripts and patches of releases 1.1 and 1.3 are in those commits, not in
this checkout, because their start is no longer built from this RTL.

**RTL freeze** is declared at commit `7a7a379`, and the outline is frozen
with it (2,420.98 x 1,523.2 um); the pins keep the positions of
[doc/pins.rst](doc/pins.rst).

## Targets and measured results

Figures are those of release 1.4's release run
([release-5](runs/release-5.rst), commit `adecf21`, run folder
`build/signoff/full`) unless another run is named. Release 1.3's figure
([release-4](runs/release-4.rst)) is given where it changed.

| target | limit | measured | from |
|---|---|---|---|
| clocks at ss 1.60 V 100 C with OCV, hold at ff | 11.111 / 12.5 / 20 / 40 ns | routed, extracted: worst setup +0.864 ns (release 1.3: +0.338), worst hold +0.091 ns (+0.033) over all modes and corners | release-5 |
| setup uncertainty, hold margin | 3% of period, 50 ps | in the SDC of every mode; sign-off's sdc check passes | release-5 |
| port budgets | ADC 4.4 ns, map 6.0 ns, AHB 11 ns, scan 16 ns | met in every mode and corner; port-register skew at most 0.19 ns (limit 1.2 ns; 0.16) | release-5 |
| map read latency | data 3 `clk_core` cycles after the address | exactly 3 on every read of every bench run, RTL and gate level | release-5 |
| map bank swap | at most 1,200 `clk_core` cycles after the sweep's last sample | 1,165 (worst of the workload) | release-5 |
| insertion delay | 3.5 ns per domain and mode (plan: 3.40 ns) | `func` and `capture`: `clk_smp` 3.249, `clk_core` 3.369, `hclk` 3.232 (3.252 on `tck` in `capture`); `shift`: 3.337 / 3.261 / 3.252 ns (release 1.3: `clk_core` 3.203 ns); `make clock-report`, latest pin on sign-off's parasitics | release-5 |
| skew | 0.6 ns per domain and mode (plan: 0.50 ns; `tck` over the three trees in `shift`: 0.45 ns) | 0.323 / 0.362 / 0.285 ns in every mode; `tck` in `shift` over all three trees 0.437 ns (0.496) | release-5 |
| clock-pin slew | 150 ps at tt | 116 ps | release-5 |
| crossing data bits | one destination period | every crossing within its bound on the routed layout (`make check-crossings`) | release-5 |
| outline | 1.6:1, 45% starting utilization, die at most 3,690,000 um2 | 1.600:1, 44.8%, 3,687,637 um2 (frozen); pins and LEF footprint unchanged (`doc/pins.rst` check of `make handoff`) | release-5 |
| routing | met1 to met4, no overflow | global route 0 tracks over the adjusted capacity (4 were allowed); nothing on met5; 0 DRC | release-5 |
| static IR drop | 3% per rail | VDD 1.90%, VSS 2.51% (2.47%) | release-5 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met | release-5 |
| power | none set | 153.7 mW on the workload run, `func` mode, at `tt_025C_1v80` (153.0); an estimate, since 83.9 mW of it is the SRAMs' (35.9 mW from their typical-only Liberty, which charges an idle clock edge like an access, and 48.0 mW that the specification states for them and sign-off adds whatever the activity; [power-1](runs/power-1.rst)) | release-5 |
| size | about 38,000 cells | 37,819 at synthesis of revision 1.2, 49,728 placed (46,017), 208 of them spare cells; cell area 531,397 um2, 60.5% of the 0.879 mm2 left for cells (516,527 um2, 58.8%) | release-5 |
| function | bench, gate-level runs, mutants, coverage | the bench of record (revision 1.2) passes 12 of 12 runs, and sign-off's gate-level check passes (24 of 24); mutants 30/30 and 19/20; a second draw (`--seed 2`, run on commit `37ccdb1`) 29/30 and 18/20; coverage 99.6% of lines and 99.3% of branches by the design's bench (99.5% with the extra overrun bench) | release-5, [verification](doc/verification.rst) |
| spare cells | groups in each channel, for metal-only fixes | 13 groups, 208 cells, all present and tied; the 26 spare flops are scan flops on their domain's chains (`make check-spares`) | release-5 |
| scan | every register on a chain | 8 chains of 386 to 1,342 flops, 8,446 in all with `CTRL.irq_mask` and the spare flops (release 1.3: `irq_mask` and the spare flops outside scan); `make check-scan` shifts every chain | release-5 |
| controllers, scan, reset | two pulses per capture, chains intact, no unknown output | `make checks` passes on the routed netlist, the controllers also with the routed delays at ss and ff | release-5 |
| hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC | built from the final database and read back as the chip top reads them | release-5 |
| sign-off | SIGNOFF PASS in all three modes | SIGNOFF PASS | release-5 |

Release 1.5, whole run of the layout of `37a2bcf` (`make signoff
THREADS=8`, run folder `build/signoff/full`, not a release run), and
`make clock-report` and `make power-report` on it:

| target | release 1.5 measured | release 1.4 |
|---|---|---|
| sign-off | every check of the sign-off command passed but the record (then written by `make record`, `f930111`); own checks: the test mode entry and exit check fails at ss (above), every other passed | SIGNOFF PASS |
| setup at ss, hold at ff | +0.858 ns, +0.092 ns over all modes and corners | +0.864 ns, +0.091 ns |
| insertion (plan 3.40 ns) | `func`/`capture`: `clk_smp` 3.338, `clk_core` 3.402, `hclk` 3.247 ns; `shift` 3.265 / 3.335 / 3.253 ns | 3.249 / 3.369 / 3.232 ns |
| skew (plan 0.50 ns; `tck` 0.45 ns) | 0.368 / 0.419 / 0.267 ns; `tck` over the three trees in `shift` 0.438 ns | 0.323 / 0.362 / 0.285; 0.437 ns |
| clock-pin slew | within 150 ps at tt (sign-off's clock check; gate copies 148 ps at most on the flow's extraction) | 116 ps |
| routing | 0 tracks over at global route, 22 edges full, none in the port-0 gap (50 in release 1.4); 0 DRC | 0 over |
| tie nets | longest 70.7 um (a spare group's own), the port-0 gap's ties 23 um at most (`make check-tie-nets`) | 1,398.9 um |
| power on the workload at tt | 109.70 mW (aim 110); logic 52.12 mW, 25.3% less; no group up; 5,302 of 8,452 flops and all 18 SRAM clock pins behind 897 gate copies ([power-2](runs/power-2.rst)) | 153.65 mW; logic 69.77 mW |
| size | 36,896 cells at synthesis, 542,425 um2 of cells | 37,819, 531,397 um2 |
| function | bench of record 12 of 12 (18 of 18 items), mutants 28/30 and 19/20, second draw 27/30 and 18/20, coverage 99.7% / 99.3% (RTL of `b5a77a6`, unchanged since) | 30/30, 19/20; 99.6% / 99.3% |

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
