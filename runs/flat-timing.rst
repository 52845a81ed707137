Flat timing across both levels
==============================

Each level is signed off alone, and the top is timed there with the
partition's Liberty model, which leaves out the paths inside the partition and
the skew between the partition's registers and the top's. This record covers
the project's own checks of what that leaves open: setup and hold flat across
both levels, the clock arrival at the port registers of each level, and the
SLVT share of the whole chip.

The checks read what the whole sign-off runs of the two levels wrote for the
layouts of commit d8cbf48, the runs that gave SIGNOFF PASS at both levels (the
top sign-off record). They ran at commit d51d499::

    make flat-timing port-clocks cell-share
    make flat-timing-selftest port-clocks-selftest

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

Setup and hold in ps, WNS, with TNS 0 everywhere. The columns for each level
alone are the figures of its own sign-off run (setup / hold).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Partition alone
     - Top alone
     - Flat setup
     - Flat hold
   * - func SS
     - 5.4 / 27.9
     - 33.7 / 30.5
     - 22.9
     - 28.0
   * - func FF
     - 111.8 / 9.9
     - 177.3 / 5.3
     - 170.5
     - 9.9
   * - shift SS
     - 4,381.5 / 27.9
     - 4,399.3 / 30.5
     - 4,517.8
     - 28.0
   * - shift FF
     - 4,659.0 / 9.9
     - 4,700.9 / 5.3
     - 4,789.5
     - 9.9

Setup and hold are met flat at SS and FF in both modes. The flat run leaves
the port paths of both levels out, because their budgets count from the mean
clock arrival of each level alone and stay with each level's sign-off; that is
why the flat setup at func SS (22.9 ps) is above the partition's 5.4 ps,
which is a port path of the partition (``smp_in_data[102]``), and why the flat
hold at FF (9.9 ps) is above the top's 5.3 ps, a port path too
(``scan_in[15]``). The earlier miss, hold at FF in shift from
``u_cfg_sync.config_toggle`` into its synchronizer, is gone since the top's
routed tree of commit 34f031b, so ``flat_timing_hold_shift_ff`` has left
``signoff/pending``.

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
     - 141.0
     - 111.7
     - 380.0
     - 49.9
     - 111.7
     - 49.9
   * - east
     - 91.3
     - 111.7
     - 333.9
     - 50.5
     - 111.7
     - 50.5
   * - north
     - 99.5
     - 145.6
     - 354.2
     - 67.1
     - 145.6
     - 67.1
   * - scan
     - 151.3
     - 159.9
     - 381.5
     - 80.1
     - 159.9
     - 80.1

Setup in shift has more than 9.4 ns on every edge. The closest path through
an edge is the east edge's setup at func SS, ``u_part3/psum_out_valid`` into
the enable of the output formatter's clock gate (91.3 ps), then the write
port's ``u_part0/wr_ready`` into ``u_wr_dist.wr_valid[0]`` (99.5 ps). The
closest hold is at func FF on the west edge, ``u_smp_framer.smp_data[115]``
into ``u_part0/smp_west_data[115]`` (49.9 ps).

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
     - 245.2
     - 472
     - 226.7 to 241.4
     - 14.7
     - 18.4
   * - ulcomb_part clk FF
     - 142.7
     - 472
     - 132.7 to 142.2
     - 9.6
     - 10.0
   * - ulcomb_top clk SS
     - 452.4
     - 405
     - 439.1 to 474.4
     - 35.2
     - 22.0
   * - ulcomb_top clk FF
     - 274.6
     - 405
     - 266.4 to 283.7
     - 17.3
     - 9.1
   * - ulcomb_top pclk SS
     - 447.3
     - 50
     - 445.2 to 450.0
     - 4.8
     - 2.7
   * - ulcomb_top pclk FF
     - 261.1
     - 50
     - 258.4 to 262.7
     - 4.3
     - 2.7

All pass. The partition is farthest at ``g_lane[6].u_lane.low_qi[16]`` and the
top at SS at ``u_out_fmt.lyr_data[20]``. The skew between the earliest and
latest port registers of the top at SS is 35.2 ps, but each stays within 22.0
ps of the mean, which is what the limit asks.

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
     - 8,050 of 38,115
     - 21.1%
     - 62.2%
   * - ulcomb_top
     - 1,309 of 11,403
     - 11.5%
     - 68.1% of the die, partitions counted as blocked
   * - chip, four partitions and the top
     - 33,509 of 163,863
     - 20.4%
     -

The specification's limit of 25% holds.

Run times and self-tests
------------------------

On two threads each flat session took 14 to 22 s. The self-test takes the
func SS session and changes one input at a time.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Top SDC with the period cut from 678.168 to 600 ps
     - FAIL flat_timing_setup_func_ss, WNS -55.3 ps, TNS -90,463.5 ps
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
     - FAIL port_clocks_ulcomb_part, 1,068.4 ps from the mean

What is not checked
-------------------

- The flat run does not judge port paths, and the port register check judges
  each level against its own mean only. The partitions' port registers against
  the top's tree are covered by the edge paths' slack, not by the 30 ps rule.
- Sign-off's timer reads the cells' Liberty with the clock arcs of the clock
  gates freed of their ``when`` conditions, and the flat run reads the kit's
  files as they are. On the layouts of an earlier run that moved no flat
  figure, but it moved the top's mean clock arrival in shift at FF by 2.6 ps
  (see *Routed timing against sign-off*); it was not measured again here.
- No bad input was found that makes the timer's annotation report unreadable,
  so the check's failure on an unparsed line has not been seen.
- The self-tests ran on func SS only.
