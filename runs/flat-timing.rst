Flat timing across both levels
==============================

Each level is signed off alone, and the top is timed there with the
partition's Liberty model, which leaves out the paths inside the partition and
the skew between the partition's registers and the top's. This record covers
the project's own checks of what that leaves open: setup and hold flat across
both levels, the clock arrival at the port registers of each level, and the
SLVT share of the whole chip.

The checks read what the sign-off runs of the two levels wrote for the layouts
of the top routing record, section Partition LEF with open edges (partition DEF
``712c5942539e``, top DEF ``74535fd4eb40`` by SHA-256). They ran at commit
cd15fcf::

    make flat-timing flat-timing-selftest
    make port-clocks port-clocks-selftest cell-share

How the flat run is built
-------------------------

For each mode and corner we link the top's ``layout/final.v`` with the
partition's, read the top's ``parasitics/CORNER.spef`` and then the
partition's once for each of ``u_part0`` to ``u_part3`` at its instance path,
and read the top's SDC of the mode. Both levels are routed with their trees,
so every clock is propagated. The make variables ``PART_SIGNOFF_OUT`` and
``TOP_SIGNOFF_OUT`` name the two sign-off folders (by default
``build/signoff/ulcomb_part`` and ``build/signoff/ulcomb_top``).

As in sign-off, the parasitics are read once before the constraints and once
after them, because the port budgets pick their reference register from the
clock arrivals and a load that the SDC sets reaches a net only when its
parasitics are read after it. The check fails when a file is missing, when
the reader warns about any part of a SPEF (a net or pin that the netlist
lacks), when a net with a load has no parasitics, and when a port of the
partition's SPEF has no piece of its own, since the timer counts a net that
crosses into a partition as annotated once the top's piece is in.

The flat run judges the paths between registers. The top's port budgets count
from the mean clock arrival at the top's own registers, and in a flat run the
23,748 partition registers would join that mean and shift every port path with
it. Port paths are therefore set false in the flat run and stay with the top's
sign-off. Negative slack fails under the key ``flat_timing_KIND_MODE_CORNER``
unless ``signoff/pending`` lists that key.

The router's timer runs the sessions. With the tool layer's timer hook it
takes each input of a gate alone, as sign-off's timer does, and on these
inputs it reads the same worst slack as OpenSTA's own ``sta``, which ran the
func SS session as a cross-check (4.9 ps setup, 24.7 ps hold, and edge paths
within 0.5 ps, in 2 min 36 s against 10 s). Only the annotation count differs,
because ``sta`` also counts the 26 APB write-data inputs that no logic reads.

Results
-------

Setup and hold in ps, WNS with TNS in brackets where it is not zero. The
columns for each level alone are the figures of its own sign-off run.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Partition alone
     - Top alone
     - Flat setup
     - Flat hold
   * - func SS
     - 7.1 / 17.2
     - 4.9 / 24.7
     - 4.9
     - 24.7
   * - func FF
     - 110.2 / 9.5
     - 157.9 / 10.6
     - 248.7
     - 9.8
   * - shift SS
     - 4,447.1 / 17.2
     - 4,399.8 / 10.4
     - 4,432.9
     - 10.4
   * - shift FF
     - 4,687.3 / 9.5
     - 4,696.7 / -2.6
     - 4,722.3
     - -2.6 (-2.6)

Every figure flat is the same as, or better than, the worse of the two levels
alone. That is what we expect, because the flat run leaves the top's port
paths out and the partition's port budgets are tighter than the crossings
they stand for. The worst flat setup at func SS is the top's own
path from ``u_sect_buf.write_bank[1]`` into ``ce_in`` of the memory
``u_sect_buf.g_bank[2].u_sram``, the same path and slack as the top alone.

The one miss is hold at FF in shift, -2.6 ps from
``u_cfg_sync.config_toggle`` into ``u_cfg_sync.u_config_sync.meta``. It is the
top's own path and the figure of the top's sign-off run. In shift one tester
clock drives ``clk`` and ``pclk``, and the ``clk`` tree reaches the
synchronizer later than the ``pclk`` tree reaches the toggle flop. It is
listed in ``signoff/pending`` as ``flat_timing_hold_shift_ff``, beside the
top's own row, so ``make flat-timing`` reports it as pending and passes.

Paths through the partition edges
---------------------------------

Worst setup and hold, in ps, of the paths through each edge of any partition.
West is ``smp_in_*`` and ``psum_in_*``, east is ``smp_out_*`` and
``psum_out_*``, north is the write port ``wr_*``, and scan is ``scan_in`` and
``scan_out``. A path between two partitions crosses an east and a west edge,
so it can be the worst of both.

.. list-table::
   :header-rows: 1

   * - Edge
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS hold
     - shift FF hold
   * - west
     - 135.1
     - 93.5
     - 385.6
     - 35.7
     - 93.5
     - 35.7
   * - east
     - 102.5
     - 93.5
     - 352.8
     - 40.9
     - 93.5
     - 40.9
   * - north
     - 57.5
     - 122.4
     - 330.6
     - 48.1
     - 122.4
     - 48.1
   * - scan
     - 146.8
     - 102.7
     - 377.3
     - 26.3
     - 102.7
     - 26.3

Setup in shift has more than 4.4 ns on every edge. The closest paths are the
write port at func SS, ``u_wr_dist.wr_weight[4]`` into
``u_part3/write_weight[4]`` (57.5 ps), and hold at func FF through the scan
edge, ``u_smp_framer.pin_data[97]`` into a lane register's scan input in
``u_part0`` (26.3 ps). The east edge's worst setup leaves ``u_part3`` at
``psum_out_valid`` for the enable of the output formatter's clock gate
(102.5 ps).

Port register clocks
--------------------

The port register check now reads the same sign-off outputs, each level
alone. Arrival is taken midway between the early and late latency of each
register, and the mean is that of all registers of the level's own tree
(memories, clock gates and partition models left out). Limit: 30 ps from the
mean, at every corner.

.. list-table::
   :header-rows: 1

   * - Level, clock, corner
     - Mean arrival (ps)
     - Port registers
     - Insertion (ps)
     - Skew (ps)
     - Farthest from mean (ps)
   * - ulcomb_part clk SS
     - 247.8
     - 471
     - 243.6 to 253.6
     - 10.0
     - 5.8
   * - ulcomb_part clk FF
     - 144.1
     - 471
     - 139.9 to 149.2
     - 9.3
     - 5.0
   * - ulcomb_top clk SS
     - 435.3
     - 406
     - 424.9 to 452.0
     - 27.1
     - 16.7
   * - ulcomb_top clk FF
     - 257.5
     - 406
     - 248.7 to 268.0
     - 19.3
     - 10.5
   * - ulcomb_top pclk SS
     - 419.3
     - 51
     - 415.6 to 420.9
     - 5.3
     - 3.7
   * - ulcomb_top pclk FF
     - 249.8
     - 51
     - 247.5 to 250.8
     - 3.2
     - 2.2

All pass. The top at SS is farthest at ``u_smp_framer.pin_data[9]`` on leaf
net ``clknet_leaf_55_clk``.

SLVT share and utilization
--------------------------

The floorplan check counts both on each level's routed DEF, the same files
that sign-off judged.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT cells
     - Share
     - Utilization
   * - ulcomb_part
     - 8,817 of 39,971
     - 22.1%
     - 68.0% (listed as ``floorplan_utilization_ulcomb_part``)
   * - ulcomb_top
     - 1,569 of 11,949
     - 13.1%
     - 67.6%
   * - chip, four partitions and the top
     - 36,837 of 171,833
     - 21.4%
     -

The specification's limit of 25% holds.

Run times and self-tests
------------------------

On two threads each flat session took 8 to 10 s, and the whole
``make flat-timing`` 36 s. The self-test takes the func SS session and
changes one input at a time.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Top SDC with the period cut from 678.168 to 600 ps
     - FAIL flat_timing_setup_func_ss, WNS -73.3 ps, TNS -85,006.6 ps
   * - Partition SPEF missing
     - FAIL input, cannot read ``parasitics/SS.spef``
   * - Partition SPEF without its first 40 nets (port nets)
     - FAIL annotation, 160 nets (40 in each instance), such as
       ``u_part0/clk``
   * - Partition SPEF without nets 1,001 to 1,040 (inner nets)
     - FAIL annotation, 160 nets
   * - Partition SPEF whose first net is renamed ``no_such_net``
     - FAIL parasitics, "there is no net no_such_net"
   * - Leaf clock net of the partition's farthest port register 1,000 times
       as resistive
     - FAIL port_clocks_ulcomb_part, 729.7 ps from the mean

What is not checked
-------------------

- The flat run does not judge port paths, and the port register check judges
  each level against its own mean only. The partitions' port registers against
  the top's tree are covered by the edge paths' slack, not by the 30 ps rule.
- Sign-off's timer reads the cells' Liberty with the clock arcs of the clock
  gates freed of their ``when`` conditions, and the flat run reads the kit's
  files as they are. On these layouts that moves no flat figure, but it moves
  the top's mean clock arrival in shift at FF by 2.6 ps (see *Routed timing
  against sign-off*).
- No bad input was found that makes the timer's annotation report unreadable,
  so the check's failure on an unparsed line has not been seen.
- The self-tests ran on func SS only.
