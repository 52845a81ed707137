Release history
===============

The README gives the status of the present release. This record keeps what it said of
releases 1.0, 1.1 and 1.3 when each was named, with the tables of targets and results of
the frozen and changed design and of the derivative, the status list of release 1.1,
and the tables of release 1.3, which also hold release 1.2's column.
Where it says "this README", it means the README of that release.

Release 1.0
-----------


**Release 1.0** is commit e0bd97d (tag ``v1.0`` where tags are kept). Its design files (RTL, constraints,
layout scripts and settings, sign-off configurations) are those of commit
72b63f6, whose clean-clone ``make signoff`` matched this README
(record *Clean-clone sign-off at 72b63f6*); the commits
after 72b63f6 up to e0bd97d change only this README, ``doc/``, ``runs/`` and the
reason text of ``signoff/pending``.

- The **frozen design** is signed off: SIGNOFF PASS at both levels on one
  partition GDS (sha256 af3af117996f), the partition with 28 checks and the
  top with 29.
- The **late change** (a saturating partial-sum add, made as an ECO on the
  frozen routed partition) is signed off at the partition: SIGNOFF PASS with
  ``[frozen]`` against the frozen partition, 29 checks.
- The **changed top** is SIGNOFF OPEN on one tool item alone,
  ``ulcomb_top_eco:frozen``, with every other check passing (29), and SIGNOFF
  FAIL under ``signoff run --release`` for that reason alone (30 checks
  passing). Its own layout is the frozen top's byte for byte, as the change
  intends, and the sign-off command stops its frozen check when the start is
  the final layout itself. ``make top-eco-unchanged`` stands in and passes; it
  is a step of ``make signoff`` (not of CI).
- **Flat timing** across both levels is met for both designs, at SS and FF in
  both modes, on sign-off's parasitics (setup +22.9 ps at func SS, hold
  +9.9 ps at FF, for the frozen and the changed design alike).

The clean-clone ``make signoff`` of commit 68826fb (release 1.1) rebuilt release
1.0 to the same layouts and repeated every figure of its sign-off runs. The
status below says what is closed and what is open.
Targets and results
-------------------


Figures name the run that made them (records in ``runs/``, table in
*Runs*). They are the frozen design's: RTL of
commit c9f6115, layouts of commit d8cbf48, whole sign-off runs of both levels
on those layouts (partition recorded at aba3ed8, top at 78b5ab9), and the
project's own checks on the sign-off outputs at d51d499. The last three rows
are the changed design's: the ECO run on the layouts of d8cbf48 and the whole
sign-off runs of the change, recorded at 1cf2c3c (partition) and 1b8bd9c
(top). The clean-clone ``make signoff`` of commit 72b63f6 repeated every figure
of all four runs (record *Clean-clone sign-off at 72b63f6*).
Slack is the worst
over SS, TT and FF with 5% derates and the specification's uncertainties;
figures that touch the memories rest on their typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Required
     - Measured
     - Run
   * - Throughput
     - 1 vector / 16 cycles, 92.2 M vectors/s
     - 16 cycles, 92.16 M vectors/s, 8 lanes
     - top sign-off, bench and goals
   * - Fixed crossing latency of a partition
     - at most 4 cycles
     - 3 cycles for samples and sums
     - partition testbench, every run
   * - Cells per partition
     - about 74,000 (estimate)
     - 33,032 logic cells, 38,115 placed and routed
     - partition sign-off
   * - Cells of the top's own
     - about 25,000 (estimate)
     - 6,616 logic cells, 11,403 placed and routed
     - top sign-off
   * - SRAMs
     - 72
     - 72 (16 per partition, 8 in the top)
     - floorplan check
   * - Partition outline
     - about 1.7:1, 62% utilization, at most 27,500 um2
     - 215.73 x 126.90 um (1.70:1), 27,376 um2, 62.2% routed
     - partition sign-off, cell-share
   * - Top die, channels
     - at most 175,000 um2, channels at most 12 um
     - 926.208 x 185.220 um, 171,552 um2, 11.07 um channels
     - top sign-off, floorplan check
   * - Routing layers
     - partition M1 to M6, top to M7
     - as required
     - sign-off routing check
   * - Partition setup / hold at 1474.56 MHz
     - closed
     - +5.4 / +9.9 ps, every mode and corner
     - partition sign-off
   * - Top setup / hold
     - closed
     - +33.7 / +5.3 ps, every mode and corner
     - top sign-off
   * - Flat setup / hold across both levels
     - closed at SS and FF, both modes
     - setup +22.9 ps (func SS), hold +9.9 ps (FF)
     - flat-timing on sign-off's parasitics
   * - Port register clock skew
     - within 30 ps of the mean
     - partition 18.4 ps, top 22.0 ps (SS)
     - port-clocks check, sign-off clock checks
   * - SLVT share
     - at most 25% of cells
     - partition 21.1%, top 11.5%, chip 20.4%
     - cell-share check
   * - Static IR drop
     - 3% in all: 1.0% partition, 2.0% top
     - partition VDD 0.25%, VSS 0.33%; top VDD 1.37%, VSS 1.62% with the partitions counted
     - partition and top sign-off
   * - Coverage
     - 90% lines and branches
     - 100% / 100% at both levels
     - sign-off coverage
   * - Mutants caught
     - 85% of all, 70% of control
     - partition 28/30, 20/20; top 27/30, 19/20
     - sign-off mutants
   * - Scan
     - full scan, 16 chains a level
     - 16 chains each, shifted through every chain
     - scan-shift at d8cbf48
   * - ECO on the partial-sum add
     - at least 95% of frozen cells unmoved
     - 99.24% (project's count), 99.1% (sign-off: 325 of 38,115 removed, 0 moved); outline, pins and 3-cycle latency unchanged
     - part-eco on d8cbf48, changed partition's sign-off
   * - Changed design, setup / hold
     - closed, flat too
     - partition +5.5 / +9.9 ps, top +33.7 / +5.3 ps; flat func SS setup +22.9 ps, FF hold +9.9 ps
     - sign-off of the change, flat-timing on its outputs
   * - Changed design, IR drop
     - as above
     - partition 0.33%, top VDD 1.37%, VSS 1.62%
     - sign-off of the change


The derivative for one 50 MHz carrier
-------------------------------------


The derivative serves one 50 MHz carrier at 30 kHz (44.69 M vectors/s): the
function of release 1.0 with the saturating partial-sum add from the start
(not as an ECO) and ``LANES`` = 4, so a vector takes 32 cycles (46.08 M
vectors/s, a margin of 3.1%). Every other requirement is release 1.0's: the
units, 72 SRAMs, ports and budgets, clocks ``clk`` and ``pclk``, modes ``func`` and
``shift``, full scan in 16 chains a level, the 3-cycle crossing, the layers,
SLVT, IR-drop, timing, utilization, outline and channel targets. Its RTL is
release 1.0's tree with two patches applied to a copy in the build folder
(``lanes4/``, ``eco/``), so release 1.0's netlist is unchanged; it has its own
design files (``designs/*_lanes4.json``), sign-off configurations
(``signoff/ulcomb_part_lanes4.toml``, ``signoff/ulcomb_top_lanes4.toml``), layout
settings (``flow/lanes4/``) and build folders. ``make help`` lists its targets
(``lanes4-*``). The section The derivative for one 50 MHz carrier of the *Plan of the uplink
combiner* gives its schedule, latencies, outline and die; the same section of
the *Interface of the uplink combiner* what differs at the ports; the *Design
review* findings D1 to D3 and the runs that cover them.

The routed derivative partition is drawn in ``ulcomb_part_lanes4-route.png`` and the
routed derivative top in ``ulcomb_top_lanes4-route.png``, beside this record (M1 to M6).


- **Release 1.1** is the commit that first names it here (tag ``v1.1`` where
  tags are kept). Its design files (RTL, patches, constraints, layout scripts
  and settings, sign-off configurations) are those of commit 68826fb, whose
  clean-clone ``make signoff`` with an empty build folder (3 h 25 min, exit 0)
  rebuilt release 1.0, the late change and the derivative to the recorded
  layouts by checksum, repeated the verdicts of all six sign-off runs and
  every recorded figure, and passed the own checks and the stand-in (record
  *Clean-clone sign-off at 68826fb (release 1.1)*). The commits
  after 68826fb change this README, ``doc/``, ``runs/``, the reason text of
  ``signoff/pending`` and how ``flow/common/design.mk`` writes a content stamp;
  on the clone's build they redid no stage. Release 1.0 stays as it was,
  built and signed off by the same ``make signoff`` with the same figures.
- **Signed off at both levels**: SIGNOFF PASS of the partition (28 checks)
  and of the top on the partition's GDS with the levels check passing
  (29 checks), every mode and corner, on the design files of commit a3442fa;
  the rows in ``runs/signoff.csv`` were recorded at commit 68826fb.
- **Flat timing** across both levels is met at SS and FF in both modes on
  sign-off's parasitics, and every own check passes (record
  *Own checks of the derivative*).

Figures are from the whole sign-off runs of the build of a3442fa's design
files (records *Sign-off of the derivative partition*
and *Sign-off of the derivative top*,
recorded at 68826fb) and from the own checks on their outputs (`make -k
lanes4-checks`, same build). Slack is the worst over SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Required
     - Measured
     - Run
   * - Throughput
     - one 50 MHz carrier at 30 kHz, 44.69 M vectors/s; 32 cycles a vector at 4 lanes
     - 32 cycles, 46.08 M vectors/s, 4 lanes (``FIGURE vector_cycles 32``, ``FIGURE lanes 4``)
     - top sign-off, bench and goals
   * - Fixed crossing latency of a partition
     - at most 4 cycles
     - 3 cycles; partition latency 27 cycles (23 + 16 / 4)
     - partition and top testbenches, every run
   * - Cells per partition
     - about 74,000 (estimate)
     - 19,053 logic cells, 23,428 placed and routed; nothing added or cut
     - partition sign-off, *Synthesis of the derivative at four lanes* (runs/)
   * - Cells of the top's own
     - about 25,000 (estimate)
     - 6,595 logic cells, 11,356 placed and routed
     - top sign-off
   * - SRAMs
     - 72
     - 72 (16 per partition, 8 in the top)
     - floorplan check
   * - Partition outline
     - about 1.7:1, 62% within 2 points
     - 206.982 x 117.18 um, 24,254 um2, 62.2% routed; 1.77:1, 0.07 over, because the bank rows need 205.76 um of width
     - partition sign-off, own utilization check
   * - Top die, channels
     - at most 175,000 um2, channels at most 12 um, one row, one orientation
     - 885.168 x 175.50 um, 155,347 um2, four partitions in R0, 9.018 um channels, pitch 216 um (40 M7 strap pitches of 5.4 um)
     - top sign-off, floorplan check
   * - Routing layers
     - partition M1 to M6, top to M7, M8 and M9 for power
     - as required
     - sign-off routing check, floorplan check
   * - Partition setup / hold
     - closed
     - +0.4 / +10.1 ps, every mode and corner
     - partition sign-off
   * - Top setup / hold
     - closed
     - +13.5 / +10.7 ps, every mode and corner
     - top sign-off (after the top's hold ECO)
   * - Flat setup / hold across both levels
     - closed at SS and FF, both modes
     - setup +17.5 ps (func SS), hold +10.1 ps (FF, both modes)
     - own flat-timing check
   * - Port register clock skew
     - within 30 ps of the mean
     - partition 20.6 ps, top 11.5 ps (SS)
     - own port-clocks check, sign-off clock checks
   * - SLVT share
     - at most 25% of cells
     - partition 10.6%, top 15.8%, chip 11.2%
     - own cell-share check
   * - Static IR drop
     - 1.0% partition, 2.0% top, each SRAM at 3 mW
     - partition VDD 0.41%, VSS 0.38%; top VDD 1.26%, VSS 1.52% with the partitions counted
     - partition and top sign-off
   * - Coverage
     - 90% lines and branches
     - 100% / 100% at both levels
     - sign-off coverage
   * - Mutants caught
     - 85% of all, 70% of control
     - partition 30/30, 20/20 (29 of 30 by the design file's runs alone); top 27/30, 19/20
     - sign-off mutants
   * - Scan
     - full scan, 16 chains a level, clock gating
     - 16 chains each, shifted through every chain
     - own scan-shift check
   * - Power (workload)
     - none set
     - partition 77.4 mW, top 340.1 mW
     - sign-off power


Status at release 1.1
---------------------


Closed:

- Specification (*Plan of the uplink combiner*, *Interface of the uplink
  combiner*), review table (*Design review*), *Integration notes* and the
  hand-off note (*Hand-off views*), all in ``doc/``.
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
- Scan order of the top: chain k runs from ``scan_in[k]`` through chain k of
  ``u_part0`` to ``u_part3`` and then through the top's own segment, so equivalence
  of the routed top needs no exception.
- **The late change** (*The late change: a saturating partial-sum add*): the saturating add in ``psum_add``,
  made by the ECO stage on the frozen routed partition (315 cells in the new
  module, 14 of them on spare cells, 301 new in the fence, 99.24% of frozen
  cells unmoved); benches of the changed design with twelve runs a level,
  whose saturation runs fail on the frozen RTL; the changed partition's whole
  sign-off with ``[frozen]`` against the frozen one, SIGNOFF PASS (29 checks);
  the changed top's whole sign-off, every check but frozen passing; flat
  timing of the changed design met at SS and FF in both modes.
- ``make handoff``: GDS, LEF, Liberty per corner, netlist, SPEF per corner and
  SDC per mode of both levels, frozen, changed and derivative, with the
  manifest ``runs/handoff-manifest.csv`` (made by the clean-clone run at commit
  68826fb; the views of the frozen and the changed design equal those of the
  run at 72b63f6 but for the SPEF date line).
- **Clean-clone ``make signoff``** at commit 68826fb, for release 1.1
  (3 h 25 min 9 s, exit 0): all three designs, six whole sign-off runs with
  the recorded verdicts and figures, own checks, stand-in and hand-off
  (record *Clean-clone sign-off at 68826fb (release 1.1)*).
- **Clean-clone ``make signoff``** at commit 72b63f6 (124 min 42 s, exit 0):
  both designs rebuilt from committed files to GDS with the same checksums,
  the four whole sign-off runs with the recorded verdicts and every design
  figure equal, the project's own checks passing, and the hand-off manifest
  rewritten by that run. Layout thread counts are pinned in the makefiles
  (partition 8, late change 4, top 2), since a layout repeats exactly only at
  one count.
- CI (``.ci/run``) passes from a clean clone with an empty build folder and an
  empty HOME, on commits 1cf2c3c, 350c3b8 and 31ebd17 (10 of 10 steps each;
  24 min 19 s at 31ebd17), and with the derivative on 77dfed7, c257ab8
  and 6fd73e2 (18 of 18 steps each; 28 min 18 s at c257ab8, 25 min 46 s at 6fd73e2). On 68826fb five of the
  derivative's steps failed: two makes side by side read each other's
  half-written content stamp and rebuilt the derivative's source copy at
  once; c257ab8 writes each stamp to a file of its own first.
- **The derivative for one 50 MHz carrier** (section above): its plan,
  interface and review sections; RTL with ``LANES`` = 4 from a define whose
  default is 8 and the saturating add from the late change's patch, on a copy,
  so release 1.0's netlist is unchanged; synthesis of both levels with cells
  by unit against release 1.0 (*Synthesis of the derivative at four lanes*);
  the top bench's latency from the lane count in ``ID`` and a case folder per
  design (``+cases``), with the derivative's cases generated by the model at
  4 lanes with the saturation runs chained (findings D1, D2); the outline from
  its own routed cells and the top's pitch on whole 5.4 um strap pitches
  (finding D3); the bank arrangement judged on routed, extracted timing
  (*Bank placement of the derivative partition*); a hold
  ECO stage on the routed top; SIGNOFF PASS at both levels; the own checks
  (*Own checks of the derivative*); CI, ``make signoff`` and
  ``make handoff`` cover it (*Hand-off views*, section The derivative).

Open (each miss with its figure in ``signoff/pending``):

- ``ulcomb_top_eco:frozen`` (tool item): the sign-off command stops with
  "frozen.start is the final layout itself", because the changed top's own
  layout equals the frozen top's byte for byte, as the change intends. The
  project's ``make top-eco-unchanged`` stands in (byte comparison of the two
  DEFs, sha256 52ac5fbbb855 in both, with a bad case that fails); it is a step
  of ``make signoff``, not of CI. The changed top is
  therefore SIGNOFF OPEN, not PASS. Tried again with the command at 1.6d on
  commits 0345da9, fd87b0b and 68826fb (the last in the clean-clone `make
  signoff` of the derivative): the same stop; the frozen top's routed database
  cannot stand as the start, since the command's reader refuses its schema,
  and its GDS is taken as a netlist, which cannot show placement, pins or
  layers.
- ``top_place_slack``: the placed top, on estimated wires, is under 0.05 ps
  short at SS in func; the routed top meets timing.

Release 1.3
-----------

Release 1.3 is commit 2b16c26, with the design files of 356dbfd. Its README gave these
targets and results (per-layer scaling and the respin on release 1.2's top, before the
``CFG_MATCH`` mend) and this status, as Markdown tables::

    | Target (specification) | Required | 100 MHz design, late change (1.1) | Derivative (1.1) | Per-layer scaling (1.2) | Power recovery respin (1.3) |
    |---|---|---|---|---|---|
    | Throughput | one vector per 128 / `LANES` cycles | 16 cycles, 92.16 M vectors/s | 32 cycles, 46.08 M vectors/s | 16 cycles, 92.16 M vectors/s | 16 cycles, 92.16 M vectors/s |
    | Partition crossing latency | at most 4 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles |
    | SRAMs | 72 | 72 | 72 | 72 | 72 |
    | Partition outline | about 1.7:1, 62% | 215.73 x 126.90 um, 62.2% routed | 206.982 x 117.18 um (1.77:1), 62.2% | the late change's | the late change's; 62.1% routed |
    | Top die, channels | at most 175,000 um2, at most 12 um | 171,552 um2, 11.07 um | 155,347 um2, 9.018 um | 171,552 um2, 11.07 um | release 1.2's top, unchanged |
    | Partition setup / hold | closed | +5.5 / +9.9 ps | +0.4 / +10.1 ps | the late change's | +4.1 / +2.4 ps |
    | Top setup / hold | closed | +33.7 / +5.3 ps | +13.5 / +10.7 ps | +11.0 / +14.6 ps | +6.6 / +14.6 ps |
    | Flat setup / hold, both levels | closed at SS and FF | +22.9 / +9.9 ps | +17.5 / +10.1 ps | +10.9 / +9.9 ps | +5.1 / +7.9 ps |
    | Port register clocks, top, SS | within 30 ps of the mean | 22.0 ps (frozen design) | 11.5 ps | 28.2 ps | 28.2 ps |
    | Respin's port registers against their released clock arrival, SS / FF | within 10 ps | n/a | n/a | n/a | -7.9 / -7.5 ps (mean -1.1 / -2.3 ps, limit 3 ps) |
    | SLVT share of the chip | at most 25% | 20.4% (frozen design; not run on the late change, which adds 46 cells) | 11.2% | 20.4% | 6.2% (partition 5.8%, released 21.4%) |
    | Static IR drop, partition / top | 1.0% / 2.0% | 0.33% / 1.62% | 0.41% / 1.52% | 0.33% / 1.62% (VDD 1.37%) | 0.41% / 1.55% (VDD 1.37%) |
    | Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | 100% / 100% (top) | 100% / 100% |
    | Mutants caught, partition / top | 85% of all, 70% of control | 29/30, 20/20 / 27/30, 19/20 | 30/30, 20/20 / 27/30, 19/20 | top 27/30, 19/20 | 29/30, 20/20 / 28/30, 19/20 |
    | Scan | 16 chains a level | shifted through every chain | shifted through every chain | shifted through every chain; top's segment 143 to 144 flops | shifted through every chain; partition chains 375 to 377 flops |
    | ECO | at least 95% of cells unmoved | 99.24% (late change) | n/a (built whole) | 99.06% of the top's cells | n/a (partition laid out anew, top's DEF unchanged) |
    | Partition logic power, `workload` run | at most 90% of the released 31.40 mW (28.26 mW) | 31.40 mW | not run | 31.40 mW (the late change's partition) | 27.66 mW (-11.9%) |
    | Partition power, banks at 3 mW each added | none | 92.92 mW | not run | 92.92 mW | 89.17 mW |
    | Top power, `workload` run, banks at 3 mW each | none | 402.45 mW | 340.14 mW | 403.43 mW | 388.45 mW |

    | Release | Commit of its design files | Closed | Open |
    |---|---|---|---|
    | 1.0 (commit e0bd97d) | 72b63f6 | frozen design SIGNOFF PASS at both levels; late change's partition SIGNOFF PASS with `[frozen]`; flat timing; clean-clone `make signoff` at 72b63f6 | changed top SIGNOFF OPEN on the tool item `ulcomb_top_eco:frozen` alone |
    | 1.1 (commit a3803c2) | 68826fb | release 1.0 rebuilt with the same figures; derivative SIGNOFF PASS at both levels, own checks; clean-clone `make signoff` at 68826fb | the same tool item |
    | 1.2 (the commit that first names it here) | 5c3cde5 | release 1.1 unchanged, rebuilt to the same layouts with every recorded figure; per-layer output scaling: interface, plan and review sections (S1 to S7), RTL, model and bench patches, the ECO stage on the routed top, SIGNOFF PASS of `ulcomb_top_scale` (30 checks) with its frozen check run and passing, own checks, equivalence of the ECO, hand-off views; clean-clone `make signoff` at 5c3cde5 (1 h 28 min, exit 0) | the same tool item |
    | 1.3 (the commit that first names it here) | 356dbfd | releases 1.0 to 1.2 rebuilt to the same layouts with every recorded figure; power recovery respin: baseline, plan and review sections (P1 to P4), RTL patch with lane and layer-sum clock gates, respin flow with the port registers' leaf buffers resized after routing; `ulcomb_part_lp` SIGNOFF PASS (30 checks, logic power 27.66 mW against 31.40 mW, -11.9%) and `ulcomb_top_lp` SIGNOFF PASS (30 checks) with release 1.2's top DEF unchanged; the clock rules (P3), flat timing, port clocks, SLVT share, scan shift, four-state runs, floorplan, spare reach and the abstract's pins and supply pins pass; hand-off views; CI on 34fa08e; clean-clone `make signoff` at 356dbfd (2 h 11 min, exit 0) | the abstract's obstructions differ from the released ones (`lp_lef_obstructions`); the equivalence tool's comparison with the late change's RTL is inconclusive; the same tool item |
