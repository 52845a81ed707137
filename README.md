# Picrite-ULC uplink combiner

The uplink combiner of a 64T64R split-7.2x radio unit. For every subcarrier it
takes the 64 antenna samples from the FFT block, multiplies the vector by an
8 x 64 complex weight matrix, and sends 8 layer samples to the fronthaul
framer, one vector every 16 cycles of a 1474.56 MHz clock (92.16 M
vectors/s, enough for one 100 MHz carrier at 30 kHz spacing). Weights arrive
as compressed beamforming-weight sections on AXI4-Stream, and software
configures the block over APB. It is built in ASAP7 as four identical
hardened partitions (`ulcomb_part`, 16 antennas and 16 weight banks each) in
one row under a top level (`ulcomb_top`) with 8 section-buffer SRAMs, 72
SRAM macros in all. A derivative with four lanes a partition, 32 cycles a
vector, serves one 50 MHz carrier (section The derivative for one 50 MHz
carrier).

| Routed partition (M1 to M6) | Routed top with its four partitions (signals on M2 to M7, power on M8 and M9; the picture draws M1 to M6) |
|---|---|
| ![Routed partition: sixteen banks in facing pairs along the north and south edges, lanes and the west-to-east bundle in the middle band](runs/ulcomb_part-route.png) | ![Routed top: the four partitions in one row along the south side, the top's logic and its eight SRAMs in the strip along the north side](runs/ulcomb_top-route.png) |

## Release 1.0

**Release 1.0** is commit e0bd97d (tag `v1.0` where tags are kept). Its design files (RTL, constraints,
layout scripts and settings, sign-off configurations) are those of commit
72b63f6, whose clean-clone `make signoff` matched this README
(record [*Clean-clone sign-off at 72b63f6*](runs/release-signoff.rst)); the commits
after 72b63f6 up to e0bd97d change only this README, `doc/`, `runs/` and the
reason text of `signoff/pending`.

- The **frozen design** is signed off: SIGNOFF PASS at both levels on one
  partition GDS (sha256 af3af117996f), the partition with 28 checks and the
  top with 29.
- The **late change** (a saturating partial-sum add, made as an ECO on the
  frozen routed partition) is signed off at the partition: SIGNOFF PASS with
  `[frozen]` against the frozen partition, 29 checks.
- The **changed top** is SIGNOFF OPEN on one tool item alone,
  `ulcomb_top_eco:frozen`, with every other check passing (29), and SIGNOFF
  FAIL under `signoff run --release` for that reason alone (30 checks
  passing). Its own layout is the frozen top's byte for byte, as the change
  intends, and the sign-off command stops its frozen check when the start is
  the final layout itself. `make top-eco-unchanged` stands in and passes; it
  is a step of `make signoff` (not of CI).
- **Flat timing** across both levels is met for both designs, at SS and FF in
  both modes, on sign-off's parasitics (setup +22.9 ps at func SS, hold
  +9.9 ps at FF, for the frozen and the changed design alike).

The clean-clone `make signoff` of commit 68826fb (release 1.1) rebuilt release
1.0 to the same layouts and repeated every figure of its sign-off runs. The
status below says what is closed and what is open.

## Targets and results

Figures name the run that made them (records in `runs/`, table in
[*Runs*](runs/README.rst)). They are the frozen design's: RTL of
commit c9f6115, layouts of commit d8cbf48, whole sign-off runs of both levels
on those layouts (partition recorded at aba3ed8, top at 78b5ab9), and the
project's own checks on the sign-off outputs at d51d499. The last three rows
are the changed design's: the ECO run on the layouts of d8cbf48 and the whole
sign-off runs of the change, recorded at 1cf2c3c (partition) and 1b8bd9c
(top). The clean-clone `make signoff` of commit 72b63f6 repeated every figure
of all four runs (record [*Clean-clone sign-off at 72b63f6*](runs/release-signoff.rst)).
Slack is the worst
over SS, TT and FF with 5% derates and the specification's uncertainties;
figures that touch the memories rest on their typical-only view and are
estimates.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector / 16 cycles, 92.2 M vectors/s | 16 cycles, 92.16 M vectors/s, 8 lanes | top sign-off, bench and goals |
| Fixed crossing latency of a partition | at most 4 cycles | 3 cycles for samples and sums | partition testbench, every run |
| Cells per partition | about 74,000 (estimate) | 33,032 logic cells, 38,115 placed and routed | partition sign-off |
| Cells of the top's own | about 25,000 (estimate) | 6,616 logic cells, 11,403 placed and routed | top sign-off |
| SRAMs | 72 | 72 (16 per partition, 8 in the top) | floorplan check |
| Partition outline | about 1.7:1, 62% utilization, at most 27,500 um2 | 215.73 x 126.90 um (1.70:1), 27,376 um2, 62.2% routed | partition sign-off, cell-share |
| Top die, channels | at most 175,000 um2, channels at most 12 um | 926.208 x 185.220 um, 171,552 um2, 11.07 um channels | top sign-off, floorplan check |
| Routing layers | partition M1 to M6, top to M7 | as required | sign-off routing check |
| Partition setup / hold at 1474.56 MHz | closed | +5.4 / +9.9 ps, every mode and corner | partition sign-off |
| Top setup / hold | closed | +33.7 / +5.3 ps, every mode and corner | top sign-off |
| Flat setup / hold across both levels | closed at SS and FF, both modes | setup +22.9 ps (func SS), hold +9.9 ps (FF) | flat-timing on sign-off's parasitics |
| Port register clock skew | within 30 ps of the mean | partition 18.4 ps, top 22.0 ps (SS) | port-clocks check, sign-off clock checks |
| SLVT share | at most 25% of cells | partition 21.1%, top 11.5%, chip 20.4% | cell-share check |
| Static IR drop | 3% in all: 1.0% partition, 2.0% top | partition VDD 0.25%, VSS 0.33%; top VDD 1.37%, VSS 1.62% with the partitions counted | partition and top sign-off |
| Coverage | 90% lines and branches | 100% / 100% at both levels | sign-off coverage |
| Mutants caught | 85% of all, 70% of control | partition 28/30, 20/20; top 27/30, 19/20 | sign-off mutants |
| Scan | full scan, 16 chains a level | 16 chains each, shifted through every chain | scan-shift at d8cbf48 |
| ECO on the partial-sum add | at least 95% of frozen cells unmoved | 99.24% (project's count), 99.1% (sign-off: 325 of 38,115 removed, 0 moved); outline, pins and 3-cycle latency unchanged | part-eco on d8cbf48, changed partition's sign-off |
| Changed design, setup / hold | closed, flat too | partition +5.5 / +9.9 ps, top +33.7 / +5.3 ps; flat func SS setup +22.9 ps, FF hold +9.9 ps | sign-off of the change, flat-timing on its outputs |
| Changed design, IR drop | as above | partition 0.33%, top VDD 1.37%, VSS 1.62% | sign-off of the change |

## The derivative for one 50 MHz carrier

The derivative serves one 50 MHz carrier at 30 kHz (44.69 M vectors/s): the
function of release 1.0 with the saturating partial-sum add from the start
(not as an ECO) and `LANES` = 4, so a vector takes 32 cycles (46.08 M
vectors/s, a margin of 3.1%). Every other requirement is release 1.0's: the
units, 72 SRAMs, ports and budgets, clocks `clk` and `pclk`, modes `func` and
`shift`, full scan in 16 chains a level, the 3-cycle crossing, the layers,
SLVT, IR-drop, timing, utilization, outline and channel targets. Its RTL is
release 1.0's tree with two patches applied to a copy in the build folder
(`lanes4/`, `eco/`), so release 1.0's netlist is unchanged; it has its own
design files (`designs/*_lanes4.json`), sign-off configurations
(`signoff/ulcomb_part_lanes4.toml`, `signoff/ulcomb_top_lanes4.toml`), layout
settings (`flow/lanes4/`) and build folders. `make help` lists its targets
(`lanes4-*`). The section The derivative for one 50 MHz carrier of the *Plan of the uplink
combiner* gives its schedule, latencies, outline and die; the same section of
the *Interface of the uplink combiner* what differs at the ports; the *Design
review* findings D1 to D3 and the runs that cover them.

| Routed derivative partition (M1 to M6) | Routed derivative top (signals on M2 to M7, power on M8 and M9; the picture draws M1 to M6) |
|---|---|
| ![Routed derivative partition: sixteen banks, eight in the north row and eight in the south row, in facing pairs; four lanes and the bundle in the middle band](runs/ulcomb_part_lanes4-route.png) | ![Routed derivative top: the four partitions in one row along the south side, the top's logic and its eight SRAMs along the north side](runs/ulcomb_top_lanes4-route.png) |

- **Release 1.1** is the commit that first names it here (tag `v1.1` where
  tags are kept). Its design files (RTL, patches, constraints, layout scripts
  and settings, sign-off configurations) are those of commit 68826fb, whose
  clean-clone `make signoff` with an empty build folder (3 h 25 min, exit 0)
  rebuilt release 1.0, the late change and the derivative to the recorded
  layouts by checksum, repeated the verdicts of all six sign-off runs and
  every recorded figure, and passed the own checks and the stand-in (record
  [*Clean-clone sign-off at 68826fb (release 1.1)*](runs/release-1.1-signoff.rst)). The commits
  after 68826fb change this README, `doc/`, `runs/`, the reason text of
  `signoff/pending` and how `flow/common/design.mk` writes a content stamp;
  on the clone's build they redid no stage. Release 1.0 stays as it was,
  built and signed off by the same `make signoff` with the same figures.
- **Signed off at both levels**: SIGNOFF PASS of the partition (28 checks)
  and of the top on the partition's GDS with the levels check passing
  (29 checks), every mode and corner, on the design files of commit a3442fa;
  the rows in `runs/signoff.csv` were recorded at commit 68826fb.
- **Flat timing** across both levels is met at SS and FF in both modes on
  sign-off's parasitics, and every own check passes (record
  [*Own checks of the derivative*](runs/lanes4-checks.rst)).

Figures are from the whole sign-off runs of the build of a3442fa's design
files (records [*Sign-off of the derivative partition*](runs/ulcomb_part_lanes4-signoff.rst)
and [*Sign-off of the derivative top*](runs/ulcomb_top_lanes4-signoff.rst),
recorded at 68826fb) and from the own checks on their outputs (`make -k
lanes4-checks`, same build). Slack is the worst over SS, TT and FF.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Throughput | one 50 MHz carrier at 30 kHz, 44.69 M vectors/s; 32 cycles a vector at 4 lanes | 32 cycles, 46.08 M vectors/s, 4 lanes (`FIGURE vector_cycles 32`, `FIGURE lanes 4`) | top sign-off, bench and goals |
| Fixed crossing latency of a partition | at most 4 cycles | 3 cycles; partition latency 27 cycles (23 + 16 / 4) | partition and top testbenches, every run |
| Cells per partition | about 74,000 (estimate) | 19,053 logic cells, 23,428 placed and routed; nothing added or cut | partition sign-off, *Synthesis of the derivative at four lanes* (runs/) |
| Cells of the top's own | about 25,000 (estimate) | 6,595 logic cells, 11,356 placed and routed | top sign-off |
| SRAMs | 72 | 72 (16 per partition, 8 in the top) | floorplan check |
| Partition outline | about 1.7:1, 62% within 2 points | 206.982 x 117.18 um, 24,254 um2, 62.2% routed; 1.77:1, 0.07 over, because the bank rows need 205.76 um of width | partition sign-off, own utilization check |
| Top die, channels | at most 175,000 um2, channels at most 12 um, one row, one orientation | 885.168 x 175.50 um, 155,347 um2, four partitions in R0, 9.018 um channels, pitch 216 um (40 M7 strap pitches of 5.4 um) | top sign-off, floorplan check |
| Routing layers | partition M1 to M6, top to M7, M8 and M9 for power | as required | sign-off routing check, floorplan check |
| Partition setup / hold | closed | +0.4 / +10.1 ps, every mode and corner | partition sign-off |
| Top setup / hold | closed | +13.5 / +10.7 ps, every mode and corner | top sign-off (after the top's hold ECO) |
| Flat setup / hold across both levels | closed at SS and FF, both modes | setup +17.5 ps (func SS), hold +10.1 ps (FF, both modes) | own flat-timing check |
| Port register clock skew | within 30 ps of the mean | partition 20.6 ps, top 11.5 ps (SS) | own port-clocks check, sign-off clock checks |
| SLVT share | at most 25% of cells | partition 10.6%, top 15.8%, chip 11.2% | own cell-share check |
| Static IR drop | 1.0% partition, 2.0% top, each SRAM at 3 mW | partition VDD 0.41%, VSS 0.38%; top VDD 1.26%, VSS 1.52% with the partitions counted | partition and top sign-off |
| Coverage | 90% lines and branches | 100% / 100% at both levels | sign-off coverage |
| Mutants caught | 85% of all, 70% of control | partition 30/30, 20/20 (29 of 30 by the design file's runs alone); top 27/30, 19/20 | sign-off mutants |
| Scan | full scan, 16 chains a level, clock gating | 16 chains each, shifted through every chain | own scan-shift check |
| Power (workload) | none set | partition 77.4 mW, top 340.1 mW | sign-off power |

## Status

Closed:

- Specification (*Plan of the uplink combiner*, *Interface of the uplink
  combiner*), review table (*Design review*), *Integration notes* and the
  hand-off note (*Hand-off views*), all in `doc/`.
- Reference model and self-checking testbenches of both levels; every run
  passes, with coverage and mutant bars met at both levels.
- **RTL freeze** at commit c9f6115. From there an RTL change needs a reason
  from a report, a review finding or a failing test, given in its commit.
- **Closure of the frozen design.** The partition (SIGNOFF PASS, 28 checks)
  and the top (SIGNOFF PASS, 29 checks) on the same partition GDS, sha256
  af3af117996f, with the locked limits; flat setup and hold met at SS and FF
  in both modes on sign-off's parasitics; the top's drop within 2.0% with the
  partitions counted; the partition routed at 62.2%; the bank arrangement
  chosen on routed timing (*Bank placement on routed timing*, runs/). The classes of the last
  failing top run and their fixes are in *Top sign-off closure* (runs/).
- Scan order of the top: chain k runs from `scan_in[k]` through chain k of
  `u_part0` to `u_part3` and then through the top's own segment, so equivalence
  of the routed top needs no exception.
- **The late change** (*The late change: a saturating partial-sum add*): the saturating add in `psum_add`,
  made by the ECO stage on the frozen routed partition (315 cells in the new
  module, 14 of them on spare cells, 301 new in the fence, 99.24% of frozen
  cells unmoved); benches of the changed design with twelve runs a level,
  whose saturation runs fail on the frozen RTL; the changed partition's whole
  sign-off with `[frozen]` against the frozen one, SIGNOFF PASS (29 checks);
  the changed top's whole sign-off, every check but frozen passing; flat
  timing of the changed design met at SS and FF in both modes.
- `make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and
  SDC per mode of both levels, frozen, changed and derivative, with the
  manifest `runs/handoff-manifest.csv` (made by the clean-clone run at commit
  68826fb; the views of the frozen and the changed design equal those of the
  run at 72b63f6 but for the SPEF date line).
- **Clean-clone `make signoff`** at commit 68826fb, for release 1.1
  (3 h 25 min 9 s, exit 0): all three designs, six whole sign-off runs with
  the recorded verdicts and figures, own checks, stand-in and hand-off
  (record [*Clean-clone sign-off at 68826fb (release 1.1)*](runs/release-1.1-signoff.rst)).
- **Clean-clone `make signoff`** at commit 72b63f6 (124 min 42 s, exit 0):
  both designs rebuilt from committed files to GDS with the same checksums,
  the four whole sign-off runs with the recorded verdicts and every design
  figure equal, the project's own checks passing, and the hand-off manifest
  rewritten by that run. Layout thread counts are pinned in the makefiles
  (partition 8, late change 4, top 2), since a layout repeats exactly only at
  one count.
- CI (`.ci/run`) passes from a clean clone with an empty build folder and an
  empty HOME, on commits 1cf2c3c, 350c3b8 and 31ebd17 (10 of 10 steps each;
  24 min 19 s at 31ebd17), and with the derivative on 77dfed7, c257ab8
  and 6fd73e2 (18 of 18 steps each; 28 min 18 s at c257ab8, 25 min 46 s at 6fd73e2). On 68826fb five of the
  derivative's steps failed: two makes side by side read each other's
  half-written content stamp and rebuilt the derivative's source copy at
  once; c257ab8 writes each stamp to a file of its own first.
- **The derivative for one 50 MHz carrier** (section above): its plan,
  interface and review sections; RTL with `LANES` = 4 from a define whose
  default is 8 and the saturating add from the late change's patch, on a copy,
  so release 1.0's netlist is unchanged; synthesis of both levels with cells
  by unit against release 1.0 ([*Synthesis of the derivative at four lanes*](runs/lanes4-synth.rst));
  the top bench's latency from the lane count in `ID` and a case folder per
  design (`+cases`), with the derivative's cases generated by the model at
  4 lanes with the saturation runs chained (findings D1, D2); the outline from
  its own routed cells and the top's pitch on whole 5.4 um strap pitches
  (finding D3); the bank arrangement judged on routed, extracted timing
  ([*Bank placement of the derivative partition*](runs/lanes4-bank-placement.rst)); a hold
  ECO stage on the routed top; SIGNOFF PASS at both levels; the own checks
  ([*Own checks of the derivative*](runs/lanes4-checks.rst)); CI, `make signoff` and
  `make handoff` cover it (*Hand-off views*, section The derivative).

Open (each miss with its figure in `signoff/pending`):

- `ulcomb_top_eco:frozen` (tool item): the sign-off command stops with
  "frozen.start is the final layout itself", because the changed top's own
  layout equals the frozen top's byte for byte, as the change intends. The
  project's `make top-eco-unchanged` stands in (byte comparison of the two
  DEFs, sha256 52ac5fbbb855 in both, with a bad case that fails); it is a step
  of `make signoff`, not of CI. The changed top is
  therefore SIGNOFF OPEN, not PASS. Tried again with the command at 1.6d on
  commits 0345da9, fd87b0b and 68826fb (the last in the clean-clone `make
  signoff` of the derivative): the same stop; the frozen top's routed database
  cannot stand as the start, since the command's reader refuses its schema,
  and its GDS is taken as a netlist, which cannot show placement, pins or
  layers.
- `top_place_slack`: the placed top, on estimated wires, is under 0.05 ps
  short at SS in func; the routed top meets timing.

Weaknesses known from the last runs (none is a miss against a target):

- The partition's setup margin is thin: +5.4 ps at SS, on a west-port path
  (partition sign-off, and +5.5 ps on the same path after the late change).
- The derivative partition's setup margin is thinner: +0.4 ps at SS on a
  west input (`smp_in_data[112]`), and its placement draws moved that path by
  about 16 ps (derivative partition sign-off, bank-placement record); the
  margin holds for the layout that make builds at 8 threads.
- The derivative's bank arrangement (`lane_pairs`) was kept within the noise
  of three draws: with the final flow it and `facing_rows` are within 1 ps,
  and wirelength ranked them the other way.
- The derivative top's hold ECO repairs in one session with SS and FF loaded;
  its result was judged by one-corner sessions and by sign-off (+10.7 ps).
- The derivative top's four mutant survivors, three of all and one of control (`cfg_sync.v` lines 97 and
  111, `wr_dist.v` line 29, and the accumulator's bit 32 in `adder_tree.v`)
  are release 1.0's own, argued by hand, not proved (*Sign-off of the
  derivative top*).
- Two makes that rebuild the derivative's source copy at once, after a real
  change to its inputs, can still meet in its folder; CI makes the copy
  alone first, and only the stamp check runs side by side.
- The top's hold margin is thin: +5.3 ps at FF, `scan_in[15]` into
  `u_part0/scan_in[15]` (top sign-off).
- DRC of both levels is judged on sampled windows, which is the sign-off
  command's choice at these sizes (58 of 286 windows in the partition, 354 of
  1,767 at the top; 51 of 252 and 321 of 1,602 for the derivative); the memory-pin via class was found only because a window
  of the top fell on it, and other seeds were not drawn.
- Five mutant survivors of the changed benches are argued by hand, not proved
  (*The late change: a saturating partial-sum add*, section on the benches of the change).
- The run `reset_writes` counts only as an extra bench, which a release does
  not count: the design file's runs alone leave the changed partition at 28 of
  30 mutants.
- The chained top run of the late change stops after five errors (the top
  bench's error limit), so a broken chain shows its first five misses only.

## Building

The flow runs from `make`; `make help` lists the targets. The test command,
which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of both levels
of release 1.0 and of the derivative, both designs' flows at full size as far
as they go (synthesis, equivalence, floorplan, placement, clock tree,
routing), the early sign-off of each level, and the project's own checks
(floorplan and scan targets, scan shift through every chain, four-state reset
check), levels side by side at pinned thread counts. `make signoff` rebuilds
release 1.0, the late change and the derivative from a clean build folder to
GDS, runs the whole sign-off of each of the six levels, the stand-in for the
changed top's frozen check and the own checks, and writes the hand-off.
`make handoff` writes the views that an integrator takes, for the frozen, the
changed and the derivative design, once their sign-off runs exist
(*Hand-off views*).

The build folder `build/` is not part of the repository. It should be a link
to a folder outside the checkout
(for example under /var/cache). Results are never committed; run records in
`runs/` keep the figures and short report excerpts.

Needed on the machine: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` wrappers, `part/` the partition, `top/` the top level |
| `tb/` | testbenches of both levels, four-state and scan shift benches, simulation models of the memory and clock gate |
| `model/` | reference model of the datapath and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts by level (setup, floorplan, grid, placement, clock, routing, ECO), shared settings and the hand-off (`flow/handoff`) |
| `tools/` | the tool layer: make include, synthesis script, hooks, tool versions |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, port register clocks |
| `signoff/` | sign-off configuration of each level, locked limits, open items (`signoff/pending`) |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, design review, integration notes, hand-off views, the late change (ECO) |
| `runs/` | run table and records, routed pictures, `signoff.csv`, hand-off manifest |
| `eco/` | the late change: RTL patch, netlist difference and the frozen cells it removes |
| `lanes4/` | the derivative for one 50 MHz carrier: patches of the RTL header and the top bench, applied to a copy in the build folder |
