Own checks of the derivative
============================

The project's own checks on the derivative read the outputs of its two whole sign-off
runs (*Sign-off of the derivative partition* and *Sign-off of the derivative top*) and
its latest layouts, all from the build of the design files of commit a3442fa on
2026-12-23. They ran with::

    make -k lanes4-checks

in 1 min 56 s, and every check passed (52 result lines, none failing). The checks are
release 1.0's (the *Flat timing across both levels* and *Scan shift* records say how
each is built), pointed at the derivative's netlists, parasitics, layouts and copy of
the RTL; their self-tests, which show each failing on a bad input, run in CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both levels, sign-off's parasitics
     - func SS setup +17.5 ps, hold +24.3 ps; func FF setup +191.1 ps, hold +10.1 ps;
       shift SS hold +24.3 ps; shift FF hold +10.1 ps; TNS 0 everywhere; every loaded
       net annotated
   * - Scan shift through every chain (routed netlists)
     - partition alone: 4,675 scan flops in 16 chains, 550 shift cycles; top with its four
       partitions: 1,735 scan flops of its own in 16 chains, 1,557 shift cycles
   * - Four-state reset runs (RTL)
     - partition 798 cycles, top 2,993 cycles and 573 layer samples, control outputs
       known
   * - Port register clocks (limit 30 ps from the mean)
     - partition 20.6 ps (SS), 11.7 ps (FF); top ``clk`` 11.5 ps (SS), 7.0 ps (FF),
       ``pclk`` 8.1 ps (SS), 5.2 ps (FF)
   * - Cell share, SLVT (at most 25%)
     - partition 10.6% (2,480 of 23,428), top 15.8% (1,797 of 11,356), chip 11.2%
       (11,717 of 105,068)
   * - Utilization (62% within 2 points)
     - routed partition 62.2%; placed partition 61.2%
   * - Floorplan and scan targets
     - 16 banks in facing pairs; 478 partition ports and 362 top ports on their sides;
       signals up to M6 in the partition and M7 at the top in every stage, the hold ECO
       included; 4 partitions in R0 in one row, channels within 12 um; margins and
       channels free of cells; 8 top memories in 2 groups; 16 chains a level (290 to
       294 flops in the partition, 106 to 133 at the top)

Excerpt::

    PASS flat_timing_setup_func_ss: flat func ss setup WNS 17.5 ps, TNS 0.0 ps
    PASS flat_timing_hold_func_ff: flat func ff hold WNS 10.1 ps, TNS 0.0 ps
    PASS flat_timing_hold_shift_ff: flat shift ff hold WNS 10.1 ps, TNS 0.0 ps
    SCAN PASS: ulcomb_part, 16 chains, 550 shift cycles
    SCAN PASS: ulcomb_top, 16 chains, 1557 shift cycles
    XPROP PASS: 2993 clk cycles checked, 573 layer samples, control outputs known
    PASS port_clocks_ulcomb_part: ulcomb_part ss clk port registers within 20.6 ps of the mean, limit 30 ps
    PASS utilization: 62.2% of the die, target 62%
    PASS chip slvt: 11717 of 105068 cells, 11.2%, at most 25%
    PASS partition_row: 4 partitions in R0, one row, channels within 12.0 um

Not checked
-----------

* Flat timing ran at SS and FF in both modes; TT was timed only by sign-off, level by
  level.
* The four-state runs are of the RTL; no check of the project ran a routed netlist from
  X (sign-off's gate-level check runs the routed netlists in its own way).
