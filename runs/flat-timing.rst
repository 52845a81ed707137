Flat timing across both levels
==============================

Each level is signed off alone, and the top is timed there with the
partition's Liberty model, which leaves out the paths inside the partition and
the skew between the partition's registers and the top's. This record covers
the project's own checks of what that leaves open: setup and hold flat across
both levels, the clock arrival at the port registers of each level, and the
SLVT share of the whole chip.

The runs read the routed partition of the partition routing record and the top
of commit a1224a5, first placed and then routed::

    make flat-timing TIMING_TOP_STAGE=place
    make flat-timing port-clocks cell-share TIMING_LAYOUT_FAULTS=keep
    make flat-timing-selftest port-clocks-selftest TIMING_LAYOUT_FAULTS=keep

The extractor refuses the routed top as it stands. It finds 25 places where a
net touches another net's metal.
``TIMING_LAYOUT_FAULTS=keep`` lets it write parasitics anyway, so every figure
on the routed top below is an estimate until those shorts are gone, and a
plain ``make flat-timing`` fails at that step today. The memory has a typical
view only, so every figure that touches a bank read is an estimate as well.

How the flat run is built
-------------------------

We link the top's routed netlist with the partition's, read the top's SPEF
and then the partition's SPEF once for each of ``u_part0`` to ``u_part3`` at
its instance path, and read the top's SDC of the mode. ASAP7 has one set of
extraction rules, so one SPEF serves both corners. Every net with a load must
have parasitics, and every port of the partition's SPEF must carry a piece of
its own, because the timer counts a net that crosses into a partition as
annotated as soon as the top's piece is in.

The flat run judges the paths between registers. The top's port budgets count
from the mean clock arrival at the top's own registers. In a flat run the
23,748 partition registers join that mean and shift every port path with it.
Before the port paths were left out, the hold of the ``lyr_data`` outputs read
-93.0 ps flat against +2.7 ps at the top alone, with the same wires. Port paths
are therefore set false in the flat run and stay with the top alone, where the
sign-off command judges them.

A top without a tree is timed with ideal clocks, as its own placement is, and
each clock pin inside a partition takes the early and late latency that the
partition alone gives it (199 to 251 ps at SS).

Results
-------

Setup and hold WNS in ps, TNS in brackets where it is not zero. "Crossing" is
the worst flat path through a partition's edge.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Partition alone
     - Top alone, routed
     - Flat, routed top
     - Crossing, routed top
     - Flat, placed top
   * - func SS setup
     - 12.5
     - -29.1 (-171.6)
     - 8.5
     - 45.8
     - -135.5 (-1,209.5)
   * - func SS hold
     - 26.9
     - 2.7
     - 26.9
     - 54.7
     - -19.5 (-34.6)
   * - func FF setup
     - 108.3
     - 127.6
     - 253.6
     - 328.1
     - 200.0
   * - func FF hold
     - 10.7
     - 3.3
     - 4.5
     - 4.5
     - -42.2 (-2,025.2)
   * - shift SS setup
     - 4,445.8
     - 4,160.9
     - 4,781.3
     - 4,781.3
     - 4,550.5
   * - shift SS hold
     - 26.9
     - -156.9 (-2,102.4)
     - -156.9 (-2,102.4)
     - 54.7
     - -19.5 (-35.1)
   * - shift FF setup
     - 4,672.8
     - 4,560.0
     - 4,911.1
     - 4,911.1
     - 4,753.1
   * - shift FF hold
     - 10.7
     - -123.9 (-1,837.4)
     - -123.9 (-1,837.4)
     - 4.5
     - -42.2 (-2,025.2)

Against the placed top, the flat run missed setup by 135.5 ps and hold by up
to 42.2 ps on paths between the partitions and the top (``u_part3/wr_ready``
into ``u_wr_dist.wr_valid[3]``, ``u_smp_framer.pin_data`` into a lane of
``u_part0``), where the top alone passed. The cause is the partition's own
tree. Timed with ideal clocks, the partition model's arcs start 216 ps early
("clock network delay (ideal) -216.0" at ``u_part3/clk``), so the top alone
treats every partition register as if it were clocked with the top's own.
In the flat run the partition registers are 199 to 251 ps later than the top's,
which is what the top's tree has to make up for.

The tree of commit a1224a5 does this: its H-tree reaches the partition clock
pins about 165 ps ahead of the top's registers. With it, every path that
crosses a partition edge meets setup and hold at both corners in both modes
(crossing column). The closest is hold at FF, 4.5 ps on
``u_smp_framer.smp_data[116]`` into ``u_part0/smp_west_data[116]``.

Two misses remain on the routed top, both inside the top and the same flat as
alone:

- func SS setup, -29.1 ps at the top alone, is on port paths
  (``bfw_tdata`` into ``u_sect_buf.entry_data``, 305 ps input budget). The
  flat run leaves port paths out, and its worst path between registers,
  ``u_sect_buf.write_row[0]`` into ``u_sect_buf.entry_count[0]``, has 8.5 ps.
- shift hold, -156.9 ps at SS and -123.9 ps at FF, is on the ``pclk`` flops of
  ``u_cfg_sync`` that the ``clk`` flops sample
  (``u_cfg_sync.config_toggle`` into ``u_cfg_sync.u_config_sync.meta``,
  ``config_hold`` into ``core_config``). In shift the two clocks are one tester
  clock, and the ``clk`` tree reaches these flops at 365 ps against 114 ps on
  the ``pclk`` tree.

As a cross-check, OpenSTA's own ``sta`` ran the same script on the flat func
SS case. It read setup 9.4 ps, hold 26.9 ps and crossing paths of 45.9 and
54.8 ps, within 1 ps of the router's timer, in 2 min 53 s on one thread
against 9 s on two.

Port register clocks
--------------------

Arrival is taken midway between the early and late latency of each register,
and the mean is that of all registers of the level's own tree (memories, clock
gates and partition models left out). Limit: 30 ps from the mean, at every
corner.

.. list-table::
   :header-rows: 1

   * - Level, clock, corner
     - Mean arrival (ps)
     - Port registers
     - Insertion (ps)
     - Skew (ps)
     - Farthest from mean (ps)
   * - ulcomb_part clk SS
     - 223.7
     - 472
     - 215.9 to 226.6
     - 10.7
     - 7.8
   * - ulcomb_part clk FF
     - 130.1
     - 472
     - 125.9 to 133.7
     - 7.8
     - 4.2
   * - ulcomb_top clk SS
     - 352.7
     - 405
     - 336.1 to 381.2
     - 45.1
     - 28.4
   * - ulcomb_top clk FF
     - 219.1
     - 405
     - 206.5 to 232.4
     - 25.9
     - 13.3
   * - ulcomb_top pclk SS
     - 124.0
     - 51
     - 122.0 to 126.4
     - 4.4
     - 2.4
   * - ulcomb_top pclk FF
     - 72.8
     - 51
     - 71.2 to 74.6
     - 3.4
     - 1.8

All pass. The top at SS is within 1.6 ps of the limit, at
``u_smp_framer.pin_data[95]`` on leaf net ``clknet_leaf_54_clk``. The placed
top has no tree, and the check fails on it as it should.

SLVT share and utilization
--------------------------

The floorplan check counts both on each level's latest DEF.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT cells
     - Share
     - Utilization
   * - ulcomb_part, routed
     - 8,140 of 39,178
     - 20.8%
     - 68% (router's area report), 66.1% placed
   * - ulcomb_top, routed
     - 1,400 of 11,470
     - 12.2%
     - 69% (router's area report)
   * - chip, four partitions and the top
     - 33,960 of 168,182
     - 20.2%
     -

The specification's limit of 25% holds. Routing repair raised the partition's
share from 16.9% when placed. On a routed DEF the floorplan check's own
utilization counts the decap fill (93.9% for the partition, 92.0% for the
top), so the table takes the router's area report there.

Run times and self-tests
------------------------

On two threads a whole ``make flat-timing`` (12 sessions) took 44 s with the
routed top. A flat session takes 7 to 9 s, a level alone 1 to 3 s, and
extracting the partition 4 s. ``make port-clocks`` took 8 s.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Top SDC with the period halved
     - FAIL flat_timing_setup_func_ss, WNS -330.6 ps
   * - Partition SPEF missing
     - FAIL input, cannot read the file
   * - Partition SPEF without its first 40 nets (port nets)
     - FAIL annotation, 160 nets (40 in each instance)
   * - Partition SPEF without nets 1,001 to 1,040 (inner nets)
     - FAIL annotation, 160 nets
   * - Leaf clock net of the farthest port register 1,000 times as resistive
     - FAIL port_clocks_ulcomb_part, 1,336.3 ps from the mean

What is not checked
-------------------

- The routed top's parasitics were extracted despite its 25 shorts.
- No whole sign-off run had written its own extraction yet, so the checks
  read the project's extraction and not the sign-off command's.
- The flat run does not judge port paths, and the port register check judges
  each level against its own mean only. The partitions' port registers against
  the top's tree are covered by the crossing paths' slack, not by the 30 ps
  rule.
- No bad input was found that makes the timer's annotation report unreadable,
  so the check's failure on an unparsed line has not been seen.
- The two shift hold misses and the top's func SS setup miss are not listed in
  ``signoff/pending``, so ``make flat-timing`` fails on them.
