# Picrite-ULC uplink combiner

The uplink combiner of a 64T64R split-7.2x radio unit. For every subcarrier it
takes the 64 antenna samples from the FFT block, multiplies the vector by an
8 x 64 complex weight matrix, and sends 8 layer samples to the fronthaul
framer, one vector every 16 cycles of a 1474.56 MHz clock (92.16 M
vectors/s, one 100 MHz carrier at 30 kHz spacing). Weights arrive as
compressed beamforming-weight sections on AXI4-Stream, and software
configures the block over APB. It is built in ASAP7 as four identical
hardened partitions (`ulcomb_part`, 16 antennas and 16 weight banks each) in
one row under a top level (`ulcomb_top`) with 8 section-buffer SRAMs, 72
SRAM macros in all. Beside it stand a late change (a saturating partial-sum
add, an ECO on the routed partition), a derivative with four lanes a
partition for one 50 MHz carrier, per-layer output scaling (an ECO on the
routed top, release 1.2), a power recovery respin of the partition (release
1.3) and a mend of `CFG_MATCH` in the delivered tops (release 1.4).

![Routed top: the four partitions in one row along the south side, the top's logic and its eight SRAMs in the strip along the north side (M1 to M6 drawn)](runs/ulcomb_top-route.png)

## Targets and results

Release 1.4 holds the designs that are delivered: the top with per-layer scaling
on the late change's partition, the same top with the power recovery respin's
partition, and the derivative for one 50 MHz carrier, each top with the mended
`CFG_MATCH` (record *CFG_MATCH mend on the delivered tops* in `runs/`). Their
figures are from the whole sign-off runs of each level (`runs/signoff.csv`) and from
the project's own checks on their outputs: for the derivative and the top with
per-layer scaling, runs made between commits 8507472 and da47cc5 on the design files
of commit db729ef; for the respin and its top, runs on the design files of commit
7727e60 (the respin laid out against the mended top's wires, its abstract with the
corridors of those wires). No clean-clone `make signoff` of release 1.4 has been
run. The first
column is release 1.1's 100 MHz design after the late change, whose top does not
carry the mend; its figures were repeated by the clean-clone `make signoff` of
commit 356dbfd (record *Clean-clone sign-off at 356dbfd (release 1.3)*). The
respin's baseline, 31.40 mW of logic power in the released changed partition, is
the power run of record *Power recovery respin*. Slack is the worst over SS, TT
and FF; figures that touch the memories rest on their typical-only view and are
estimates. The tables of releases 1.0 to 1.3 are in *Release history* (`runs/`).

| Target (specification) | Required | 100 MHz design, late change (1.1) | Derivative (1.4) | Per-layer scaling (1.4) | Power recovery respin (1.4) |
|---|---|---|---|---|---|
| Throughput | one vector per 128 / `LANES` cycles | 16 cycles, 92.16 M vectors/s | 32 cycles, 46.08 M vectors/s | 16 cycles, 92.16 M vectors/s | 16 cycles, 92.16 M vectors/s |
| Partition crossing latency | at most 4 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles |
| SRAMs | 72 | 72 | 72 | 72 | 72 |
| Partition outline | about 1.7:1, 62% | 215.73 x 126.90 um, 62.2% routed | 206.982 x 117.18 um (1.77:1), 62.2% | the late change's | the late change's; 62.1% routed |
| Top die, channels | at most 175,000 um2, at most 12 um | 171,552 um2, 11.07 um | 155,347 um2, 9.018 um | 171,552 um2, 11.07 um | the top with per-layer scaling, unchanged |
| Partition setup / hold | closed | +5.5 / +9.9 ps | +0.4 / +10.1 ps | the late change's | +2.0 / +2.1 ps |
| Top setup / hold | closed | +33.7 / +5.3 ps | +35.2 / +13.2 ps | +3.2 / +13.6 ps | +3.2 / +13.6 ps |
| Flat setup / hold, both levels | closed at SS and FF | +22.9 / +9.9 ps | +17.5 / +10.1 ps | +0.0 / +9.9 ps (0.0 at a scan lockup latch, which borrows) | +0.0 / +9.6 ps (0.0 at a scan lockup latch, which borrows) |
| Port register clocks, top, SS | within 30 ps of the mean | 22.0 ps (frozen design) | 26.6 ps (a leaf buffer resized by the hold ECO stage) | 29.1 ps | 29.1 ps |
| Respin's port registers against their released clock arrival, SS / FF | within 10 ps | n/a | n/a | n/a | -9.2 / +8.2 ps (mean +1.0 / +2.4 ps, limit 3 ps) |
| SLVT share of the chip | at most 25% | 20.4% (frozen design; not run on the late change, which adds 46 cells) | 11.0% | 20.4% | 5.9% (partition 5.5%) |
| Static IR drop, partition / top | 1.0% / 2.0% | 0.33% / 1.62% | 0.41% / 1.55% (VDD 1.52%) | 0.33% / 1.62% (VDD 1.37%) | 0.40% / 1.56% (VDD 1.37%) |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | 100% / 100% (top) | 100% / 100% |
| Mutants caught, partition / top | 85% of all, 70% of control | 29/30, 20/20 / 27/30, 19/20 | 30/30, 20/20 / 28/30, 19/20 | top 28/30, 19/20 | 29/30, 20/20 / 29/30, 19/20 |
| Scan | 16 chains a level | shifted through every chain | shifted through every chain | shifted through every chain; top's segment 144 flops | shifted through every chain; partition chains 375 to 376 flops, top chains 1,644 to 1,648 |
| `CFG_MATCH` after the last write (top bench `cfg_match`) | the core holds the values shown, and no transfer with others is on its way | not mended | 0 wrong of 80 tries, within 10 pclk cycles | 0 wrong of 120 tries, within 10 pclk cycles | 0 wrong of 120 tries, within 10 pclk cycles |
| ECO | at least 95% of cells unmoved | 99.24% (late change) | n/a (built whole) | 99.02% of the top's cells | n/a (partition laid out anew, top's DEF unchanged) |
| Partition logic power, `workload` run | at most 90% of the released 31.40 mW (28.26 mW) | 31.40 mW | not run | 31.40 mW (the late change's partition) | 27.97 mW (-10.9%) |
| Partition power, banks at 3 mW each added | none | 92.92 mW | not run | 92.92 mW | 89.48 mW |
| Top power, `workload` run, banks at 3 mW each | none | 402.45 mW | 340.09 mW | 403.42 mW | 389.65 mW |

## Status

| Release | Commit of its design files | Closed | Open |
|---|---|---|---|
| 1.0 (commit e0bd97d) | 72b63f6 | frozen design SIGNOFF PASS at both levels; late change's partition SIGNOFF PASS with `[frozen]`; flat timing; clean-clone `make signoff` at 72b63f6 | changed top SIGNOFF OPEN on the tool item `ulcomb_top_eco:frozen` alone |
| 1.1 (commit a3803c2) | 68826fb | release 1.0 rebuilt with the same figures; derivative SIGNOFF PASS at both levels, own checks; clean-clone `make signoff` at 68826fb | the same tool item |
| 1.2 (the commit that first names it here) | 5c3cde5 | release 1.1 unchanged, rebuilt to the same layouts with every recorded figure; per-layer output scaling: interface, plan and review sections (S1 to S7), RTL, model and bench patches, the ECO stage on the routed top, SIGNOFF PASS of `ulcomb_top_scale` (30 checks) with its frozen check run and passing, own checks, equivalence of the ECO, hand-off views; clean-clone `make signoff` at 5c3cde5 (1 h 28 min, exit 0) | the same tool item |
| 1.3 (commit 2b16c26) | 356dbfd | releases 1.0 to 1.2 rebuilt to the same layouts with every recorded figure; power recovery respin: baseline, plan and review sections (P1 to P4), RTL patch with lane and layer-sum clock gates, respin flow with the port registers' leaf buffers resized after routing; `ulcomb_part_lp` SIGNOFF PASS (30 checks, logic power 27.66 mW against 31.40 mW, -11.9%) and `ulcomb_top_lp` SIGNOFF PASS (30 checks) with release 1.2's top DEF unchanged; the clock rules (P3), flat timing, port clocks, SLVT share, scan shift, four-state runs, floorplan, spare reach and the abstract's pins and supply pins pass; hand-off views; CI on 34fa08e; clean-clone `make signoff` at 356dbfd (2 h 11 min, exit 0) | the abstract's obstructions differ from the released ones (`lp_lef_obstructions`); the equivalence tool's comparison with the late change's RTL is inconclusive; the same tool item |
| 1.4 (the commit that first names it here) | db729ef | releases 1.0 and 1.1 rebuilt to the recorded layouts (checksums); `CFG_MATCH` mended in the top with per-layer scaling and in the derivative's top (RTL patches), bench run `cfg_match` that fails before the mend (must-fail targets in CI); the scaling ECO stage run again with the mend (99.02% unmoved) and `ulcomb_top_scale` SIGNOFF PASS (30 checks); the derivative's top rebuilt, its port-clock leaf resized by its hold ECO stage, `ulcomb_top_lanes4` SIGNOFF PASS (29 checks); the respin's routing gate judges the router's check with the top's edge blockages in place again; the respin laid out against the mended top's edge wires on the design files of 56390b8, its port clocks brought back in rounds (an SLVT leaf or the buffer above it where no other size serves), routed with no marker, `ulcomb_part_lp` SIGNOFF PASS (30 checks, logic power 27.97 mW); its abstract keeps the corridors of the top's wires open, and `ulcomb_top_lp` SIGNOFF PASS (29 checks) on the design files of 7727e60; the respin measured against the mended top's edge wires (`make lp-edge-spacing`, 781 places); own checks of the three designs pass; interface and integration notes at the ports; CI on db729ef and 00d0353 | the abstract's obstructions (`lp_lef_obstructions`); the frozen and changed tops of releases 1.0 and 1.1 keep the `CFG_MATCH` fault; no clean-clone `make signoff` of 1.4; hand-off views of 1.4 not written (`make handoff` needs the sign-off of all nine levels in one build, and those of the frozen design, the late change's top and the scaling top on the late change's partition alone were not run here), so `runs/handoff-manifest.csv` is release 1.3's; the same tool item |

The tree now builds the top with per-layer scaling, the respin's top and the
derivative's top with the mend, so the layouts of releases 1.1 to 1.3 of those tops
come from `make signoff` at commit 356dbfd (record *Clean-clone sign-off at 356dbfd
(release 1.3)*), where their patches and stages run as they were.

Open items with their figures are in `signoff/pending`:

- `ulcomb_top_eco:frozen` (tool item): the sign-off command stops with
  "frozen.start is the final layout itself", because the changed top's own
  layout is the frozen top's byte for byte, as the late change intends. `make
  top-eco-unchanged` stands in (a byte comparison of the two DEFs, with a bad
  case that fails) and passes in `make signoff`. Tried again with the command
  at 1.6d on commits 0345da9, fd87b0b, 68826fb, e9e8f8a, 5c3cde5, b6c819c,
  b753512, a70e702 and 35760fc: the same stop.
- `lp_lef_obstructions`: the respun partition's abstract differs from the
  released one in its obstructions (3,984 shapes differ, against 3,000
  released, on the design files of 7727e60), since the respin keeps clear of
  the top's wires in the edge band and its abstract keeps corridors open
  around them; outline, signal pins and supply pins are equal, and the top
  with it passes sign-off.
- `top_place_slack`: the placed top of release 1.0, on estimated wires, is
  under 0.05 ps short at SS in func; the routed top meets timing.

The known weaknesses, each with its figure, are listed in *Known weaknesses*
(`runs/`). CI (`.ci/run`) passed from a clean clone with the change on commits d8e981a
(22 of 22 steps, 17 min 50 s) and 5c3cde5 (24 of 24 steps, 18 min 55 s); in both
the ECO stage gave the recorded final DEF (c55d11dbb58a). With the respin it
passed on commit 34fa08e (38 of 38 steps, 29 min 19 s, its last 13 minutes
beside a clean-clone `make signoff`): the respin's flow gave the signed-off
DEF (897d47fb7082), its clock rules read -7.9 ps (SS) and -7.5 ps (FF), and
the abstract comparison listed its obstructions as the open item. It passed again on commit 2b16c26, which names release 1.3 (38 of 38
steps, 29 min 55 s). With the `CFG_MATCH` mend it passed on commit
db729ef (42 of 42 steps, 71 min 19 s, while the sign-off runs of release 1.4
shared the machine, so its time alone against the 30 minutes that CI aims at
was not measured): the scaling ECO gave the signed-off top DEF (fb519510bfe0),
the respin's flow gave its signed-off DEF (fbabe7993ed7) with no router marker
with the top's edge blockages in place, the edge spacing check passed, and the
`cfg_match` run failed on both unmended tops as it must. With the respin laid
out against the mended top's wires it passed on commit 00d0353 (42 of 42 steps,
48 min 38 s, beside a partition sign-off run, so again not a time alone): the
respin's flow gave its signed-off DEF (29023fcfbf0a), the scaling ECO its
signed-off top DEF (fb519510bfe0), and the clock rules, abstract comparison and
edge spacing checks passed.

## Building

The flow runs from `make`; `make help` lists the targets. The test command,
which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of both levels
of release 1.0, of the derivative, of the top with per-layer scaling and of
the power recovery respin, the partition flows at full size as far as they go
(synthesis, equivalence, floorplan, placement, clock tree, routing, and the
respin's recovery stage), the late change's partition ECO,
the scaling ECO on the routed top through repair with its timing gate,
unmoved count and equivalence, the early sign-off of each level, and the
project's own checks (floorplan and scan targets, scan shift through every
chain, four-state reset check, the bench run `cfg_match` on both tops without the
`CFG_MATCH` mend, where it must fail, and the respin's clock rules, abstract
comparison, edge spacing against the top's wires and spare reach), levels side
by side at pinned thread counts.
`make signoff` rebuilds release 1.0, the late change, the top with per-layer
scaling, the derivative and the respin with its top from a clean build folder
to GDS, runs the whole sign-off of each of the nine levels, the stand-in for
the changed top's frozen check and the own checks, and writes the hand-off
(*Hand-off views*, `doc/`).

The build folder `build/` is not part of the repository. It should be a link
to a folder outside the checkout (for example under /var/cache). Results are
never committed; run records in `runs/` keep the figures and short report
excerpts.

Needed on the machine: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` wrappers, `part/` the partition, `top/` the top level |
| `tb/` | testbenches of both levels, four-state and scan shift benches, simulation models of the memory and clock gate |
| `model/` | reference model of the datapath and the generator of `tests/cases*/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts by level, the derivative's and the changes' settings and steps, the hand-off |
| `tools/` | the tool layer: make include, synthesis script, hooks, tool versions |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, port register clocks |
| `signoff/` | sign-off configuration of each level, locked limits, open items (`signoff/pending`) |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, design review, integration notes, hand-off views, the late change |
| `runs/` | run table and records, release history, known weaknesses, pictures, `signoff.csv`, hand-off manifest |
| `eco/` | patches of the late change and of per-layer output scaling, netlist difference, frozen cells removed |
| `lanes4/` | patches of the derivative, applied to a copy in the build folder |
| `lp/` | the power recovery respin's RTL patch (lane and layer-sum clock gates), applied to a copy in the build folder |
