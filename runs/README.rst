Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in ``func`` unless the row says otherwise, and hold is the
worst over the corners that the run timed. Figures that touch the memories
rest on their typical-only view and are estimates. The records beside this
file give the failing paths, the diagnosis, the fix and the figures before and
after.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 8 8 8 8 8 20

   * - Record
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ulcomb_part-synth
     - 0eacb8c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,902 cells, 4,404 um2 of cells; outline 207.09 x 121.77 um
   * - ulcomb_part-place
     - 2036b00
     - placement
     - +26.2
     - 0
     - +16.1
     - 0% over 100%
     - n/a
     - 35,066 cells, 66.1% utilization
   * - ulcomb_part-route
     - fd0b2ac
     - routing, sign-off of the physical groups
     - +11.7
     - 0
     - +10.3
     - 0
     - 0
     - 39,178 cells, 67.7%; IR drop 0.96%, then 0.30% with M5 straps at 2.7 um
   * - ulcomb_part sign-off (``runs/signoff.csv``)
     - c9f6115
     - whole sign-off, SIGNOFF PASS
     - +7.1
     - 0
     - +9.5
     - 0
     - 0
     - 39,971 cells, 68.0%; IR drop 0.31%; 91.7 mW with 3 mW added per bank
   * - ulcomb_top-place
     - ade73d4
     - placement
     - +20.5
     - 0
     - n/a
     - 0 (trial route, 3.2% of resources)
     - n/a
     - 6,561 cells of the top's own; die 888.408 x 180.090 um
   * - ulcomb_top-route, first whole run
     - c9f6115
     - routing, whole sign-off (SIGNOFF FAIL)
     - -2.8
     - -2.8
     - -115.2 (``shift``)
     - 0
     - 478 router markers, 8 DRC
     - IR drop 4.0% (limit 2.0%)
   * - ulcomb_top-route, partition LEF with open edges
     - c9f6115
     - routing, whole sign-off (SIGNOFF FAIL on equiv, rtl, slack, levels)
     - +4.9
     - 0
     - -2.6 (``shift``, FF)
     - 0
     - 0 router markers, 0 DRC
     - 11,949 cells; IR drop 1.96% of the top's own power
   * - flat-timing
     - c9f6115
     - flat timing on both levels' sign-off outputs, layouts of d8cbf48
     - +22.9
     - 0
     - +9.9
     - n/a
     - n/a
     - SLVT 20.4% of the chip's cells
   * - scan-shift
     - c9f6115
     - scan shift of both routed levels, layouts of d8cbf48
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 chains a level, 371 to 372 flops (partition), 1,590 to 1,617 (top)
   * - ulcomb_part-hold
     - c9f6115
     - routing in the first outline, write-data registers clocked late
     - +3.7
     - 0
     - +10.0
     - 0
     - 0
     - 1,696 hold cells (109.1 um2), against 3,880 (343.3 um2)
   * - bank-placement
     - c9f6115
     - routing of three bank arrangements, three draws each
     - +5.8 (kept arrangement; -8.2 to +17.2 over all runs)
     - 0 (down to -68.6 over all runs)
     - +4.9
     - 0
     - 0
     - 1,593 to 2,425 hold cells
   * - ulcomb_part-outline
     - c9f6115
     - routing, sign-off slack and placement
     - +1.0
     - 0
     - +6.0
     - 0
     - 0
     - 37,927 cells, 62.1%; outline 215.73 x 126.90 um
   * - ulcomb_top-signoff
     - c9f6115
     - whole sign-off of both levels on one partition GDS (layouts of d8cbf48), SIGNOFF PASS at both
     - +5.4 (partition), +33.7 (top)
     - 0
     - +9.9 (partition), +5.3 (top)
     - 0
     - 0 outside the stock rules
     - partition 38,115 cells, 62.2%, IR 0.33%; top 11,403 cells, die 171,552 um2, IR 1.62% with the partitions
   * - eco (doc/eco.rst)
     - c9f6115 with the saturating patch
     - ECO stage on the frozen partition of d8cbf48; whole sign-off of the change, PASS (partition), OPEN on the frozen tool item (top)
     - +5.5 (partition), +33.7 (top)
     - 0
     - +9.9 (partition), +5.3 (top)
     - 0
     - 0 outside the stock rules
     - 325 cells removed, 371 added, 0 moved; 99.24% of frozen cells unmoved; top IR 1.62%
   * - release-signoff
     - c9f6115, and the change
     - ``make signoff`` from a clean clone of 72b63f6: both designs rebuilt to GDS, four whole sign-off runs (PASS, PASS, PASS, OPEN on the frozen tool item), own checks and hand-off
     - +5.4 / +5.5 (partition), +33.7 (top)
     - 0
     - +9.9 (partition), +5.3 (top)
     - 0
     - 0 outside the stock rules
     - every figure and GDS checksum equal to the recorded runs'; 124 min 42 s
   * - lanes4-synth
     - a3442fa (derivative: release 1.0 with the saturating patch, ``LANES`` = 4)
     - synthesis of both levels at full size, cells by unit against release 1.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 19,086 instances (16 banks), 2,969 um2 of standard cells; nothing added or cut
   * - lanes4-bank-placement
     - a3442fa (derivative)
     - routing of two bank arrangements, three draws each and the final flow
     - +0.4 (kept ``lane_pairs``, final flow; -9.7 to +10.8 over all runs)
     - 0
     - +10.1
     - 0
     - n/a
     - wirelength ranked the arrangements the other way (``facing_rows`` 2.5 to 3% shorter)
   * - ulcomb_part_lanes4-signoff
     - a3442fa (derivative)
     - whole sign-off of the derivative partition, SIGNOFF PASS (28 checks)
     - +0.4
     - 0
     - +10.1
     - 0
     - 0 outside the stock rules
     - 23,428 cells, 62.2%; 206.982 x 117.18 um (1.77:1); IR VDD 0.41%, VSS 0.38%; SLVT 10.6%; 77.4 mW
   * - ulcomb_top_lanes4-signoff
     - a3442fa (derivative)
     - hold ECO on the routed top, whole sign-off of the derivative top on the derivative partition's GDS, SIGNOFF PASS (29 checks)
     - +13.5
     - 0
     - +10.7
     - 0
     - 0 outside the stock rules
     - 11,356 cells of the top's own; die 885.168 x 175.50 um, channels 9.018 um; IR VDD 1.26%, VSS 1.52% with the partitions; 340.1 mW
   * - lanes4-checks
     - a3442fa (derivative)
     - the project's own checks on the derivative's sign-off outputs and layouts, all passing
     - +17.5 (flat, func SS)
     - 0
     - +10.1 (flat, FF)
     - n/a
     - n/a
     - SLVT: partition 10.6%, top 15.8%, chip 11.2%; port register clocks 20.6 ps (partition), 11.5 ps (top)
   * - release-1.1-signoff
     - c9f6115 and the change; the derivative at 68826fb
     - ``make signoff`` from a clean clone of 68826fb: three designs rebuilt to GDS, six whole sign-off runs (PASS, PASS, PASS, OPEN on the frozen tool item, PASS, PASS), own checks, stand-in and hand-off
     - +5.4 / +5.5 / +0.4 (partitions), +33.7 / +13.5 (tops)
     - 0
     - +9.9 / +10.1 (partitions), +5.3 / +10.7 (tops)
     - 0
     - 0 outside the stock rules
     - every layout checksum and recorded figure equal; 3 h 25 min 9 s
   * - ulcomb_part_lp-power
     - c9f6115, the late change and ``lp/lane_gate.patch``; flow of 8c356b2
     - power recovery respin to GDS, whole sign-off of ``ulcomb_part_lp`` and ``ulcomb_top_lp`` (SIGNOFF PASS, 29 checks each)
     - +1.7 (partition), +5.7 (top)
     - 0
     - +3.6 (partition), +14.6 (top)
     - 0
     - 0 outside the stock rules
     - logic power 27.63 mW (baseline 31.40); 36 port registers more than 10 ps from their released clock arrival at SS, 16 at FF
   * - ulcomb_part_lp-power
     - the same RTL; flow of b753512
     - the recovery stage resizes the leaf buffers of early port registers; whole sign-off of both levels again (SIGNOFF PASS, 29 checks each) and the own checks
     - +4.1 (partition), +6.6 (top), +5.1 (flat)
     - 0
     - +2.4 (partition), +14.6 (top), +7.9 (flat, FF)
     - 0
     - 0 outside the stock rules
     - logic power 27.66 mW (-11.9%); 33,377 cells, 62.1%; SLVT 5.8% (chip 6.2%); IR 0.41% / top VDD 1.37%, VSS 1.55%; every port register within 7.9 ps of its released arrival; top 388.45 mW
   * - release-1.3-signoff
     - c9f6115 and the changes; the respin at 356dbfd
     - ``make signoff`` from a clean clone of 356dbfd: five designs rebuilt to GDS, nine whole sign-off runs (PASS on all but the changed top, OPEN on its frozen tool item), own checks, stand-in and hand-off
     - +4.1 / +6.6 (respin partition, top), the others as recorded
     - 0
     - +2.4 / +14.6 (respin partition, top), the others as recorded
     - 0
     - 0 outside the stock rules
     - every layout checksum and recorded figure equal; 110 hand-off views; 2 h 11 min 14 s
   * - cfg-match-mend
     - 8507472 (the late change, per-layer scaling and ``eco/cfg_match_rtl.patch``)
     - the ECO stage on the changed top's routed layout again, with the mend; whole sign-off of ``ulcomb_top_scale`` (SIGNOFF PASS, 30 checks)
     - +3.2
     - 0
     - +13.6
     - 0
     - 0 outside the stock rules
     - 99.02% of start cells unmoved; 403.42 mW; CFG_MATCH within 10 pclk cycles; flat +0.0 (at a scan lockup latch) / +9.9
   * - cfg-match-mend
     - 8507472 (the derivative and ``lanes4/cfg_match_rtl.patch``)
     - derivative top rebuilt from synthesis; whole sign-off of ``ulcomb_top_lanes4`` (SIGNOFF PASS, 29 checks); its port-clock check failed
     - +35.2
     - 0
     - +13.2
     - 0
     - 0 outside the stock rules
     - ``lyr_*`` port registers 30.6 ps after the mean at SS (limit 30 ps); 340.09 mW
   * - cfg-match-mend
     - 21063aa (respin flow with the restored gate and the openings under M6 pins, references of the mended top)
     - respin on the mended top's references, to its recovery stage
     - +4.8 (router's extraction)
     - 0
     - +5.6
     - 0
     - 1 router marker with the blockages in place
     - 12 port registers beyond 10 ps of their released clock arrival (worst +13.1 ps); the respin went back to release 1.2's references
   * - cfg-match-mend
     - 19a4f94 (respin on release 1.2's references, under the mended top)
     - whole sign-off of ``ulcomb_part_lp`` (SIGNOFF PASS, 29 checks) and ``ulcomb_top_lp`` (SIGNOFF FAIL on routing alone), own checks
     - +3.1 (partition), +3.2 (top), +0.0 (flat)
     - 0
     - +3.4 (partition), +13.6 (top), +7.9 (flat, FF)
     - 0
     - 2 M5 shorts of the top's routing check against the respin's abstract
     - logic power 27.65 mW (-11.9%); top 388.38 mW; clock rules met (worst -8.1 / -7.6 ps)
   * - cfg-match-mend
     - 56390b8 (respin against the mended top's edge wires, port clocks in rounds)
     - respin to GDS; whole sign-off of ``ulcomb_part_lp`` (SIGNOFF PASS, 30 checks)
     - +2.0 (partition)
     - 0
     - +2.1 (partition)
     - 0
     - 0 router markers with the blockages in place and as saved
     - logic power 27.97 mW (-10.9%); clock rules met (worst -9.2 ps at SS, +8.2 ps at FF); edge spacing 781 places at or above the rule
   * - cfg-match-mend
     - 56390b8, abstracts of five kinds
     - the top's sign-off routing check alone (``--only routing``) on the respin's abstract with bloat factors 10, 4, 2 and 0 and three combined abstracts
     - n/a
     - n/a
     - n/a
     - n/a
     - default: 2 M5 shorts, 1 M3 short, 1 M3 spacing; factor 2: 1,195 end-of-line keepouts at pins; combined with no obstruction within 0.1 um of 10 pins: none
     - the combined abstract taken (``flow/lp/abstract_settings.tcl``)
