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
     - 27.63 mW
     - The final layout (DEF 50907754582b, the same at 4 and 8 threads): both levels SIGNOFF PASS; 36 port registers more than 10 ps from their released arrival (open item).
