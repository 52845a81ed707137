Power recovery respin
=====================

The respin lays the late change's partition out again for lower logic power,
as a drop-in under release 1.2's top. This record gives the baseline, the runs
that decided the flow, the sign-off of both new levels and the figures before
and after. Figures that touch the memories rest on their typical-only view and
are estimates.

Baseline
--------

The released changed partition's power, from the sign-off command's power
check on its final layout (the layout of release 1.2, DEF ``ad83fcb1e530``)::

    signoff run signoff/ulcomb_part_eco.toml --only power --out build/lp_baseline/power -j 4
    PASS  power        3 of 3 items passed, 118 s
    figures: power_mw=92.92

.. list-table:: Baseline figures of the power check (mW)
   :header-rows: 1

   * - Total
     - Banks
     - Logic
     - Clock
     - Sequential
     - Combinational
     - Internal
     - Switching
     - Leakage
   * - 92.92
     - 61.52
     - 31.40
     - 5.55
     - 10.17
     - 15.68
     - 29.26
     - 13.51
     - 2.14

Internal, switching and leakage include the banks' Liberty figures; the plan's
3 mW a bank comes on top of them. The per-instance table, summed by
``flow/lp/power_split.py`` (section Power recovery respin of the partition in
the plan gives the split by kind):

.. list-table:: Baseline logic power by unit (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Clock buffers
     - Gates
     - Buffers and inverters
     - Total
   * - Lanes (8)
     - 6.70
     - 
     - 7.88
     - 2.16
     - 16.74
   * - Partition level (port registers, repair and port buffers, hold cells)
     - 1.63
     - 
     - 0.11
     - 4.07
     - 6.02
   * - Clock tree (807 buffers)
     - 
     - 5.48
     - 
     - 
     - 5.48
   * - Layer sums
     - 0.54
     - 
     - 0.54
     - 0.17
     - 1.25
   * - Bank control (16)
     - 0.75
     - 
     - 0.35
     - 0.01
     - 1.16
   * - Sample buffers
     - 0.43
     - 
     - 0.01
     - 
     - 0.46

Every lane register group is clocked in every cycle (share 1.000) while its
data moves in 0.30 to 0.34 of them; the sample buffers (0.021), the bank read
registers (0.168) and merge registers (0.005) are gated already. The clock
arrivals, from the port clock check on the same run's outputs, are the
reference of the clock rules (``tests/cases_lp``)::

    INFO ulcomb_part ss clk: mean arrival 245.1 ps over 5937 registers, 472 port registers from 226.7 to 241.4 ps (skew 14.6 ps)
    INFO ulcomb_part ff clk: mean arrival 142.6 ps over 5937 registers, 472 port registers from 132.7 to 142.2 ps (skew 9.5 ps)

Runs that decided the flow
--------------------------

Logic power is the power check's ``power_mw - macro_power_mw`` on the
respin's final layout. The runs below were made at 4 threads in scratch
folders; the layout repeats exactly at 8, which the flow uses.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Run
     - Logic power
     - What it showed
   * - Released RTL, new placement and spare clusters, skew bound 30 ps
       with every buffer size (581 buffers), the router's power recovery
     - 30.52 mW
     - The tree alone saves 0.7 mW; the router's ``-recover_power`` changed
       no cell on the routed database, so recovery is a script of the
       project's (one cell at a time, kept where every path through it keeps
       its margins).
   * - Lane gates, one for all registers of a lane
     - not routed
     - Gated branches of 300 registers needed deeper trees: 918 buffers and
       the mean arrival 52 ps later at the clock stage.
   * - Nine gates a lane and six in the layer sums, BUFx6f and BUFx12f tree
       (311 buffers), root delay, recovery
     - 27.61 mW
     - Two leaf buffers 31.2 um from the nearest spare cluster; not timed.
   * - Spare aim 22 um
     - 27.96 mW
     - The tree's mean arrival moved 25 ps later with 74 spare flops in
       place of 46; the clock stage now builds five trees and keeps one.
   * - BUFx16f tree, root delay before repair
     - 27.94 mW
     - Sign-off: mean arrival +16.2 ps at SS, setup -4.0 ps on a west input.
       Repair's last steps moved clock leaves after the root delay was set.
   * - Repair without its clock changes
     - not signed off
     - West inputs 7 ps short after hold repair: the RVT gates moved the mean
       against the port registers.
   * - LVT gates, root delay after repair
     - 27.94 mW
     - Setup +9.2 ps, but the mean +18 ps: the delay cell was placed at the
       pin and drove the port's whole wire.
   * - Root delay beside the root
     - 27.94 mW
     - Setup +11.0 ps, hold +9.8 ps, mean -1.1 ps (SS) and +0.7 ps (FF), but
       20 port registers up to 12.3 ps before their released arrivals.
   * - Later aim, root size as a fine step
     - 27.95 mW
     - Every clock rule met; the top with this partition missed setup by
       40 ps behind ``psum_out_layer`` and had 42 shorts and spacing faults
       on M5 and M6 at the partitions' edges.
   * - Ports' path cells kept from recovery, outputs' hold buffers taken
       off, views from the router's extraction
     - not signed off
     - The top still missed setup by 11 ps behind ``psum_out_layer``, and
       its minimum period at the partitions' clock pins by 0.3 to 0.6 ps.
   * - Edge band blocked wherever the released partition had no metal
       (953 blockages)
     - not signed off
     - The partition's routing ended with 199 faults at its pins.
   * - Blockages on the top's own wires inside the outline (230), cut back
       from the pins
     - not signed off
     - The partition routed clean; the clock stage found no tree early
       enough (all five from 304.3 to 359.6 ps at SS against 278.8 ps).
   * - Flow budgets at every port from the released partition's slack,
       5 ps later allowed
     - not signed off
     - Setup -24.8 ps at routing on ``scan_out`` from spare flops that end
       the new chains: the chain ends are the respin's own.
   * - Flow budgets from the top's slack through each pin (24 ports
       tightened), twelve tree choices
     - not signed off
     - No tree fit: 256.0 to 384.0 ps at SS, and the one early tree
       spread the port registers 23.2 ps from the mean.
   * - Setup repair at the clock stage without its last steps, 5 ps
       allowance, nineteen tree choices
     - not signed off
     - Five trees fit; the one delay cell before the root put the FF mean
       4.1 ps over its aim.
   * - Root size chosen before any delay cell
     - not signed off
     - SS 294.0 ps and FF 147.1 ps at the stage without a chain. The top:
       LVS clean, setup and hold met but the views' minimum period 0.5 ps
       over the period, and 22 shorts and spacing faults at the
       partitions' north edges, where the respin's abstract, which covers
       each layer out to its outermost shape, covered the top's wires.
   * - Views on the partition's own constraints, blockages reaching out to
       the nearest edge
     - not signed off
     - The views' minimum period 679.48 ps: the views' timer takes a
       gate's inputs as switching together. The top: 9 faults left in
       the partitions' north-east corners, where a blockage reached east
       only.
   * - Last setup repair as the views read, 2 ps
     - 27.38 mW
     - Views' minimum period 676.12 ps; the top's slack and LVS checks pass,
       the partition's slack, power and clock checks pass (setup +4.3 ps,
       hold +4.0 ps); 9 routing faults left at the top.
   * - Blockages reaching every edge of their band (corners)
     - not signed off
     - 5 routing faults at the top, all at ``u_part0``: the abstract merged
       the respin's shapes on either side of a top wire.
   * - Blockages grown by 0.02 um; abstract with the band's shapes as they
       are (grow factor 1)
     - not signed off
     - The partition's routing left a fault at a pin beside a grown
       blockage; the detailed abstract gave 1,889 line-end keep-out faults
       at the top (39 with factor 4, 2 shorts with the merged abstract, on
       the same layout).
   * - Growth kept away from the pins; root size and chain each tried from
       the tree as built
     - 28.39 mW
     - Over the bound of 28.26 mW: the tree kept (least area) had 557
       buffers and drew 4.21 mW, against 273 buffers and 3.26 mW in the
       run above. 3 faults left at the top, at ``u_part0``'s west edge.
   * - Blockages 0.3 um further inward; trees ranked by buffer count
       (design files of 8c356b2)
     - 27.63 mW
     - Layout DEF 50907754582b, the same at 4 and 8 threads: both levels
       SIGNOFF PASS, but 36 port registers more than 10 ps from their
       released arrival at SS (worst -15.9 ps) and 16 at FF (worst
       -11.5 ps), all early, on the east and north edges; and 4 router
       markers where a respin wire under an M6 pin on the east edge reaches
       into a blockage of the top's wires, which CI's routing gate counted.
   * - Early port registers onto a buffer of their own after routing
     - not signed off
     - The smallest buffer adds 15 to 20 ps at SS: 111 registers 8 to 12 ps
       early had no cell that fit, and 30 stayed beyond 10 ps (the router's
       extraction).
   * - Early port registers moved to a later leaf buffer nearby
     - not signed off
     - The leaves that lost registers drove less and came earlier: the
       registers left on one came 8 ps earlier, and the worst stayed at
       -16.0 ps.
   * - Each leaf buffer of a port register beyond 8 ps takes the size and
       flavour that bring its port registers nearest, its sinks' slew at SS
       within 55 ps (design files of b753512)
     - 27.66 mW
     - The final layout (DEF 897d47fb7082): 16 leaf buffers changed, no
       buffer added; both levels SIGNOFF PASS and every clock rule met
       (worst port register -7.9 ps at SS, -7.5 ps at FF). The router's
       check of the saved layout, once the blockages are out, has no
       marker; the 4 markers against the blockages are counted apart.

Sign-off of the final layout
----------------------------

Both levels on the design files of b753512 (``signoff run ... -j 12
--record``), the partition first, then the top with its GDS and views::

    PASS  slack        ... setup/func/SS 0.004144 ns (at least 0), smp_in_data[60] to smp_west_data[60]$_DFF_P_/D
    PASS  clocks       ... slew/func/TT 35.47 ps (at most 60); port_skew/func/SS/clk 0.026001 ns (at most 0.033908)
    PASS  ir           ... drop/VDD 0.41114 % (at most 1); drop/VSS 0.361 % (at most 1)
    PASS  power        ... 89.17 mW on the run test=workload,seed=1,psum=saturate, mode func, corner TT
    figures: ... power_mw=89.172 ... setup_slack_ns=0.004144 hold_slack_ns=0.002365 ... logic_power_mw=27.664
    SIGNOFF PASS ulcomb_part_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  slack        ... min_period/func/SS 0.002354 ns (at least 0), u_part0/clk
    PASS  ir           ... drop/VDD 1.3674 % (at most 2); drop/VSS 1.5546 % (at most 2), at u_part3
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=388.45 ... setup_slack_ns=0.006648 hold_slack_ns=0.014641 ...
    SIGNOFF PASS ulcomb_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the same outputs (``make lp-checks``): the clock
rules (``make lp-clock-rules``)::

    PASS clock_rules mean ss: 244.0 ps over 6011 registers, released 245.1 ps over 5937, -1.1 ps, limit 3 ps
    PASS clock_rules ports ss: 446 port registers against their released arrival, worst -7.9 ps at write_weight[21]$_DFFE_PP_/CLK, 0 beyond 10 ps
    PASS clock_rules window ss: 468 port registers, farthest -26.0 ps from the mean at spare_cluster30_6/CLK, limit 30 ps
    PASS clock_rules mean ff: 140.4 ps over 6011 registers, released 142.6 ps over 5937, -2.3 ps, limit 3 ps
    PASS clock_rules ports ff: 446 port registers against their released arrival, worst -7.5 ps at smp_out_data[40]$_DFF_P_/CLK, 0 beyond 10 ps
    PASS clock_rules window ff: 468 port registers, farthest -11.2 ps from the mean at spare_cluster0_7/CLK, limit 30 ps

flat timing over both levels on sign-off's parasitics (func SS setup +5.1 ps,
hold +27.6 ps; func FF hold +7.9 ps; shift passes in both corners), port
register clocks at the top (28.2 ps from the mean at SS, limit 30 ps), the
chip's SLVT share (6.2%), scan shift through every chain of both levels
(partition chains of 375 to 377 flops), the four-state reset runs of both
levels, the floorplan check, the spare reach (28.0 um, limit 30 um) and the
top's DEF (c55d11dbb58a, release 1.2's) pass. The abstract comparison passes
on outline, signal pins and supply pins; its obstructions differ (3,400
shapes differ, against 3,000 released ones), an open item
(``lp_lef_obstructions`` in ``signoff/pending``).

Equivalence with the late change
--------------------------------

Sign-off's equivalence check proves the respin's netlist equal to its own RTL.
``make lp-equiv-late-change`` compares it with the late change's RTL as well;
on the design files of b753512 the equivalence tool ended inconclusive::

    [eqcheck] diagnosis: registers without partner (clock gates): candidate g_lane[3].u_lane.g_gate[8].u_gate.u_icg, ... and 74 more
    [eqcheck] Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    equivalence: no proof (exit 2)

The gated lane and layer-sum registers hold in cycles where the late change's registers load, so
no register pairs with its counterpart there, and the 78 new clock gates have
none. A second try, by hand on a copy of the same job with the reset named
(``rst_n`` low for 4 ticks, 900 s of budget), ended inconclusive too::

    [eqcheck] diagnosis: no trace: no run was found that reaches a case in which the designs part
    [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 660 s; no-proof no relation between the registers was found

The comparison stays unproved (neither try found a run in which the designs
differ, which is no proof); the locked bench stands for it.

Before and after
----------------

Baseline: release 1.2's changed partition (the baseline power run above, its
sign-off rows in ``runs/signoff.csv``) and release 1.2's top with per-layer
scaling. Respin: the design files of b753512, the sign-off runs above. SLVT
shares are the project's cell count (``make cell-share``, run on the released
partition's final DEF with the respin's check settings).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Baseline
     - Respin
     - Change
   * - Partition power, banks at 3 mW each (mW)
     - 92.92
     - 89.17
     - -3.75
   * - Logic power (mW)
     - 31.40
     - 27.66
     - -3.74 (-11.9%; bound 28.26)
   * - Registers (mW)
     - 10.17
     - 8.86
     - -1.31
   * - Clock tree buffers (mW, count)
     - 5.48 (807)
     - 3.61 (296)
     - -1.87
   * - Clock gates (mW, count)
     - 0.08 (82)
     - 0.29 (160)
     - +0.21
   * - Gates (mW)
     - 9.05
     - 8.61
     - -0.44
   * - Buffers and inverters (mW)
     - 6.42
     - 6.02
     - -0.40
   * - Hold and delay cells (mW, count)
     - 0.20 (1,676)
     - 0.27 (1,949)
     - +0.07
   * - Internal / switching / leakage (mW, banks' Liberty included)
     - 29.26 / 13.51 / 2.14
     - 26.29 / 12.79 / 2.09
     - -2.97 / -0.72 / -0.05
   * - Top power, banks at 3 mW each (mW)
     - 403.43
     - 388.45
     - -14.98
   * - Mean register clock arrival, SS / FF (ps)
     - 245.1 / 142.6
     - 244.0 / 140.4
     - -1.1 / -2.3
   * - Worst port register against its released arrival, SS / FF (ps)
     - 0 / 0
     - -7.9 / -7.5
     - limit 10
   * - Partition setup / hold (ps)
     - +5.5 / +9.9
     - +4.1 / +2.4
     - 
   * - Top setup / hold (ps)
     - +11.0 / +14.6
     - +6.6 / +14.6
     - 
   * - Flat setup / hold, both levels (ps)
     - +10.9 / +9.9
     - +5.1 / +7.9
     - 
   * - Partition cells after synthesis (sign-off figure) / cell area (um2)
     - 33,106 / 5,664.4
     - 33,377 / 5,633.8
     - +271 / -30.5
   * - Partition utilization
     - 62.2%
     - 62.1%
     - 
   * - SLVT share, partition / chip
     - 21.4% / 20.4%
     - 5.8% / 6.2%
     - 
   * - Static IR drop, partition / top VDD / top VSS
     - 0.33% / 1.37% / 1.62%
     - 0.41% / 1.37% / 1.55%
     - 
