Top placement at the slow corner
================================

The first full-size pass of the top, from synthesis to legal placement, with
the four partitions as black boxes timed by the partition abstract (LEF and SS
Liberty written from the partition's placed database). It ran as
``make top-synth top-equiv top-place top-picture`` and the CI gates
``build/ulcomb_top/gate/func.pass`` and ``shift.pass``. The abstract comes
from an unrouted partition and the memory has a typical view only, so every
slack here is an estimate.

Synthesis
---------

Synthesis gives 6,561 cells of the top's own, 1,716 of them flops, against the
specification's estimate of 25,000. Nothing was added to reach the estimate.
Counts by unit, from ``flow/common/cell_counts.py`` on the synthesized
netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_sect_buf``
     - 2,001
     - 528
   * - ``u_bfw_parser``
     - 1,200
     - 251
   * - ``u_out_fmt``
     - 832
     - 218
   * - top module itself
     - 729
     - 4
   * - ``u_smp_framer``
     - 648
     - 324
   * - ``u_cfg_sync``
     - 424
     - 161
   * - ``u_bfw_decomp``
     - 420
     - 136
   * - ``u_apb_regs``
     - 173
     - 49
   * - ``u_wr_dist``
     - 128
     - 41
   * - ``u_rst_sync``
     - 6
     - 4
   * - total
     - 6,561
     - 1,716

Equivalence checking proved the netlist equal to the RTL, with the partitions
and memories compared at their pins and both clocks listed (pulse rule off).

Floorplan
---------

The die follows from the abstract's outline of 207.09 x 121.77 um: four
partitions, two 15 um margins and three 10 um channels give 888.408 um, and
the partition row plus the 56 um strip and a 1.08 um inset at each side give
180.090 um. The plan's figure of about 1,040 x 215 um assumed a 244 x 143 um
partition. The margins and channels carry hard blockages and no rows, the
eight memories stand in two groups of four flush with the north edge, and
the framer and formatter are held in 60 um regions at the west and east ends
of the strip.

Cause and fix
-------------

In the first pass the framer followed its configuration inputs to mid-width,
so its sample outputs ran 420 um back to ``u_part0``'s west pins, and
``u_smp_framer.smp_first`` to ``u_part0/smp_in_first`` met the partition's
151 ps setup with 3.2 ps to spare. Holding the framer and formatter at their
ends of the strip fixed that path, but the chains then started at the
formatter, 470 um from the scan inputs at mid-width, and ``scan_in[2]`` to
``u_out_fmt.round_q[31]`` missed by 75.1 ps in the functional mode, where the
scan input is timed at half a cycle. The scan pins moved to the north edge
above ``u_part3``, and the chains now sweep the strip from east to west, so
no chain has a long hop.

.. list-table::
   :header-rows: 1

   * - Pass
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - free placement, scan pins at mid-width
     - +3.2
     - 0
     - ``u_smp_framer.smp_first`` to ``u_part0/smp_in_first``
   * - framer and formatter held at the ends
     - -75.1
     - -877.4
     - ``scan_in[2]`` to ``u_out_fmt.round_q[31]/SI``
   * - scan pins above ``u_part3``, chains east to west
     - +20.5
     - 0
     - ``u_bfw_decomp.align_q[16]`` to ``u_bfw_parser.saturation_seen``

Result
------

The last pass (``build/ulcomb_top/place/reports/place.summary`` and the gates)
has these figures, with ideal clocks, 5% derates and 20 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, functional, SS
     - +20.5 ps (limit -34 ps)
   * - setup TNS, functional, SS
     - 0
   * - setup WNS, shift, SS
     - +4,341 ps
   * - cells after placement (no taps)
     - 8,951, of which 80 SLVT (0.9%)
   * - tap cells
     - 3,949
   * - strip utilization (movable cells over the strip rows)
     - 14.8%
   * - die utilization (cells, taps, memories and partitions)
     - 67.4%
   * - scan
     - 16 chains of 105 to 131 top flops, one lockup latch
   * - global routing, M2 to M7
     - no overflow, 3.2% of the resources, 279,589 um

The worst path is register to register inside the strip, about 490 ps of
logic from the decompressor's alignment register through five levels of
OR into the parser's saturation flag:

.. code-block:: text

   u_bfw_decomp.align_q[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   115.2
   _2815_/Y (OR5x1_ASAP7_75t_L)                               402.5
   _2819_/Y (OR5x1_ASAP7_75t_SL)                              492.3
   u_bfw_parser.saturation_seen$_DFFE_PP_/D                   605.3
   library setup time                                         -32.3
   slack (MET)                                                 20.5

The picture of this pass is ``build/ulcomb_top/place/ulcomb_top.png``.

Not checked here
----------------

Hold is not judged before the clock tree. The partition abstract has no
typical or fast Liberty yet, so only the slow corner was timed. The early
sign-off run fails its ``sdc`` check only because the configuration gives no
port entry for the scan, clock, reset and mode pins in the functional mode,
nor for any port in the shift mode; with those entries added to a copy of the
configuration outside the repository, the same run passed. The power grid was
built and passes the supply check of the gate, but its IR drop was not
analysed.
