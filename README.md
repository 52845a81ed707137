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
SRAM macros in all.

| Routed partition (M1 to M6) | Routed top with its four partitions (signals on M2 to M7, power on M8 and M9; the picture draws M1 to M6) |
|---|---|
| ![Routed partition: sixteen banks in facing pairs along the north and south edges, lanes and the west-to-east bundle in the middle band](runs/ulcomb_part-route.png) | ![Routed top: the four partitions in one row along the south side, the top's logic and its eight SRAMs in the strip along the north side](runs/ulcomb_top-route.png) |

## Release 1.0

**Release 1.0** is the commit tagged `v1.0`. Its design files (RTL, constraints,
layout scripts and settings, sign-off configurations) are those of commit
72b63f6, whose clean-clone `make signoff` matched this README
(record [runs/release-signoff.rst](runs/release-signoff.rst)); the commits
after 72b63f6 up to the tag change only this README, `doc/`, `runs/` and the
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
  is run by hand after `make signoff` (it is not a step of `make signoff` or
  of CI), and it passed on 2026-12-23 on a build whose DEF and GDS checksums
  equal the clean-clone run's (see Status).
- **Flat timing** across both levels is met for both designs, at SS and FF in
  both modes, on sign-off's parasitics (setup +22.9 ps at func SS, hold
  +9.9 ps at FF, for the frozen and the changed design alike).

The status below says what is closed and what is open.

## Targets and results

Figures name the run that made them (records in `runs/`, table in
[runs/README.rst](runs/README.rst)). They are the frozen design's: RTL of
commit c9f6115, layouts of commit d8cbf48, whole sign-off runs of both levels
on those layouts (partition recorded at aba3ed8, top at 78b5ab9), and the
project's own checks on the sign-off outputs at d51d499. The last three rows
are the changed design's: the ECO run on the layouts of d8cbf48 and the whole
sign-off runs of the change, recorded at 1cf2c3c (partition) and 1b8bd9c
(top). The clean-clone `make signoff` of commit 72b63f6 repeated every figure
of all four runs (record [runs/release-signoff.rst](runs/release-signoff.rst)).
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

## Status

Closed:

- Specification (doc/plan.rst, doc/interface.rst), review table
  (doc/design_review.rst), integration notes (doc/integration.rst) and the
  hand-off note (doc/handoff.rst).
- Reference model and self-checking testbenches of both levels; every run
  passes, with coverage and mutant bars met at both levels.
- **RTL freeze** at commit c9f6115. From there an RTL change needs a reason
  from a report, a review finding or a failing test, given in its commit.
- **Closure of the frozen design.** The partition (SIGNOFF PASS, 28 checks)
  and the top (SIGNOFF PASS, 29 checks) on the same partition GDS, sha256
  af3af117996f, with the locked limits; flat setup and hold met at SS and FF
  in both modes on sign-off's parasitics; the top's drop within 2.0% with the
  partitions counted; the partition routed at 62.2%; the bank arrangement
  chosen on routed timing (runs/bank-placement.rst). The classes of the last
  failing top run and their fixes are in runs/ulcomb_top-signoff.rst.
- Scan order of the top: chain k runs from `scan_in[k]` through chain k of
  `u_part0` to `u_part3` and then through the top's own segment, so equivalence
  of the routed top needs no exception.
- **The late change** (doc/eco.rst): the saturating add in `psum_add`,
  made by the ECO stage on the frozen routed partition (315 cells in the new
  module, 14 of them on spare cells, 301 new in the fence, 99.24% of frozen
  cells unmoved); benches of the changed design with twelve runs a level,
  whose saturation runs fail on the frozen RTL; the changed partition's whole
  sign-off with `[frozen]` against the frozen one, SIGNOFF PASS (29 checks);
  the changed top's whole sign-off, every check but frozen passing; flat
  timing of the changed design met at SS and FF in both modes.
- `make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and
  SDC per mode of both levels, frozen and changed, with the manifest
  `runs/handoff-manifest.csv` (made by the clean-clone run at commit 72b63f6).
- **Clean-clone `make signoff`** at commit 72b63f6 (124 min 42 s, exit 0):
  both designs rebuilt from committed files to GDS with the same checksums,
  the four whole sign-off runs with the recorded verdicts and every design
  figure equal, the project's own checks passing, and the hand-off manifest
  rewritten by that run. Layout thread counts are pinned in the makefiles
  (partition 8, late change 4, top 2), since a layout repeats exactly only at
  one count.
- CI (`.ci/run`) passes from a clean clone with an empty build folder and an
  empty HOME, on commits 1cf2c3c, 350c3b8 and 31ebd17 (10 of 10 steps each;
  24 min 19 s at 31ebd17).

Open (each miss with its figure in `signoff/pending`):

- `ulcomb_top_eco:frozen` (tool item): the sign-off command stops with
  "frozen.start is the final layout itself", because the changed top's own
  layout equals the frozen top's byte for byte, as the change intends. The
  project's `make top-eco-unchanged` stands in (byte comparison of the two
  DEFs, sha256 52ac5fbbb855 in both, with a bad case that fails); it is run by
  hand after `make signoff` and is not part of `make signoff` or CI, and it
  passed on the build of this working tree on 2026-12-23. The changed top is
  therefore SIGNOFF OPEN, not PASS. Tried again with the command at 1.6d on
  commits 0345da9 and fd87b0b: the same stop; the frozen top's routed database
  cannot stand as the start, since the command's reader refuses its schema,
  and its GDS is taken as a netlist, which cannot show placement, pins or
  layers.
- `top_place_slack`: the placed top, on estimated wires, is under 0.05 ps
  short at SS in func; the routed top meets timing.

Weaknesses known from the last runs (none is a miss against a target):

- The partition's setup margin is thin: +5.4 ps at SS, on a west-port path
  (partition sign-off, and +5.5 ps on the same path after the late change).
- The top's hold margin is thin: +5.3 ps at FF, `scan_in[15]` into
  `u_part0/scan_in[15]` (top sign-off).
- DRC of both levels is judged on sampled windows, which is the sign-off
  command's choice at these sizes (58 of 286 windows in the partition, 354 of
  1,767 at the top); the memory-pin via class was found only because a window
  of the top fell on it, and other seeds were not drawn.
- Five mutant survivors of the changed benches are argued by hand, not proved
  (doc/eco.rst, section on the benches of the change).
- The run `reset_writes` counts only as an extra bench, which a release does
  not count: the design file's runs alone leave the changed partition at 28 of
  30 mutants.
- The chained top run of the late change stops after five errors (the top
  bench's error limit), so a broken chain shows its first five misses only.

## Building

The flow runs from `make`; `make help` lists the targets. The test command,
which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench and mutant checks of both levels, both
levels' flows at full size as far as they go (synthesis, equivalence,
floorplan, placement, clock tree, routing), the early sign-off of each level,
and the project's own checks (floorplan and scan targets, scan shift through
every chain, four-state reset check). `make signoff` rebuilds both levels
from a clean build folder to GDS and runs the whole sign-off of each.
`make handoff` writes the views that an integrator takes, for the frozen and
the changed design, once both designs' sign-off runs exist (doc/handoff.rst).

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
