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

![Placed partition: sixteen banks in facing pairs along the north and south edges, lanes and the west-to-east bundle in the middle band](runs/ulcomb_part-place.png)

The design is **not signed off**. The status below says what is closed and
what is open.

## Targets and results

Figures name the run that made them (records in `runs/`, table in
[runs/README.rst](runs/README.rst)). RTL of commit c9f6115 (frozen); layouts and sign-off runs of commit bf486e5 and its parent commits, as the records say.
Slack is at the slow corner with 5% derates and the specification's
uncertainties; figures that touch the memories rest on their typical-only view
and are estimates.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector / 16 cycles, 92.2 M vectors/s | 16 cycles (`FIGURE vector_cycles 16`), 92.16 M vectors/s, 8 lanes | top testbench, run workload |
| Fixed crossing latency of a partition | at most 4 cycles | 3 cycles for samples and sums | partition testbench, every run |
| Cells per partition | about 74,000 (estimate) | 33,049 synthesized, 39,971 placed and routed | partition sign-off |
| Cells of the top's own | about 25,000 (estimate) | 6,624 synthesized, 11,949 placed with taps and buffers | top sign-off (`runs/signoff.csv`) |
| SRAMs | 72 | 72 (16 per partition, 8 in the top) | floorplan check |
| Partition outline | about 1.7:1, 62% utilization | 215.73 x 126.90 um (1.70:1), 62.1% after routing | partition sign-off at 101cb2b |
| Channel between partitions | at most 12 um | 10 um, one row, R0 | floorplan check |
| Routing layers | partition M1 to M6, top to M7 | as required | sign-off routing check |
| Partition setup / hold at 1474.56 MHz | closed | +5.4 / +9.9 ps, every mode and corner | partition sign-off at 101cb2b (SIGNOFF PASS) |
| Top setup / hold | closed | setup +4.9 ps; hold +10.4 ps except -2.6 ps in `shift` at FF (configuration handshake) | top sign-off, open |
| Flat setup / hold across both levels | closed | hold met in both modes at SS and FF (+1.9 ps worst); setup -7.4 ps at SS in func on a top path in the project's own extraction, met in sign-off's | flat-timing, open |
| Port register clock skew | within 30 ps of the mean | partition 6.1 ps, top 18.4 ps (SS) | port-clocks check, sign-off clock checks |
| SLVT share | at most 25% of cells | partition 22.1%, top 13.1%, chip 21.4% | cell-share check |
| Static IR drop | 3% in all: 1.0% partition, 2.0% top | partition 0.31%; top 1.96% with its own power only, 3.49% with the partitions' power | partition and top sign-off; ulcomb_top-route, open |
| Coverage | 90% lines and branches | 100% / 100% at both levels | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | partition 28/30, 20/20; top 27/30, 19/20 | sign-off mutants |
| Scan | full scan, 16 chains a level | 16 chains each, shifted through every chain | scan-shift |
| ECO on the partial-sum add | at least 95% of cells unmoved | not started | |

## Status

Closed:

- Specification (doc/plan.rst, doc/interface.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Reference model and self-checking testbenches of both levels; every run
  passes, with coverage and mutant bars met at both levels.
- The second reading of the plan: its five cases (oversize sections, the
  first section after a core reset, traffic after a core reset alone, a
  compression change with sections queued, rounding of a full-scale weight)
  are settled in the interface and the model, fixed in the RTL and covered by
  the top testbench's runs malformed, reset_core, comp_change and widths.
- Trial netlist: both levels synthesized and placed at full size, placed
  slack within 5% of the period at both levels.
- The partition from RTL to GDS: **SIGNOFF PASS** on its own.
- **RTL freeze.** The RTL of commit c9f6115 is frozen. From here on an RTL
  change needs a reason from a report, a review finding or a failing test,
  given in its commit. Outlines at freeze: partition 207.09 x 121.77 um
  (25,217 um2), top 888.408 x 180.090 um (159,993 um2).

Open (each with its figure in `signoff/pending`):

- The top's whole sign-off run on the partition GDS that passed at commit
  0e83c7f (top layout of 34f031b, recorded in f4c6845): SIGNOFF FAIL on
  crossings (chain 0 ends on a pclk flop into the clk output scan_out[0]),
  exceptions (the scan_in-to-pclk bound matches no path now), ir (the
  configuration's feed points are the old grid's) and drc (18 M4.S.2
  markers). Levels, setup and hold in every mode and corner, equiv, rtl, lvs
  and routing pass.
- The top's IR drop with the partitions counted: the reworked grid of commit
  34f031b is estimated at VDD 1.29%, VSS 1.60% by the sign-off drop script,
  not yet by a sign-off run; the last signed figure is 3.49% on VSS.
- Flat timing across both levels has not been rerun on the present top.
- The late ECO (saturating partial-sum add): its stage, configurations and
  bench runs are committed (doc/eco.rst); their runs on the final frozen
  database, the hand-off views and release 1.0 are not done.

Latest partition figures (whole sign-off, SIGNOFF PASS, at commit 101cb2b,
recorded in commit 0e83c7f): outline 215.73 x 126.90 um (27,376 um2), 62.1%
routed, setup +5.4 ps, hold +9.9 ps, 92.9 mW. The table above still shows
earlier figures where no newer run exists.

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
| `flow/` | layout scripts by level (setup, floorplan, grid, placement, clock, routing) and shared settings |
| `tools/` | the tool layer: make include, synthesis script, hooks, tool versions |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, port register clocks |
| `signoff/` | sign-off configuration of each level, locked limits, open items (`signoff/pending`) |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table and records |
