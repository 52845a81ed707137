Synthesis of the derivative at four lanes
=========================================

Both levels of the derivative were synthesized at full size from the derivative's copy
of the RTL (release 1.0's tree with the saturating partial-sum add and ``LANES`` = 4),
with ``make lanes4-part-synth`` and ``make lanes4-top-synth``, at the slow corner with
release 1.0's script and settings. Counts come from ``flow/common/cell_counts.py`` on
each synthesized netlist, beside those of release 1.0's netlists from the same script.
Nothing was added or cut to reach the specification's estimates.

Partition
---------

.. list-table:: Partition cells by unit
   :header-rows: 1

   * - Unit
     - Release 1.0 cells
     - Release 1.0 flops
     - Derivative cells
     - Derivative flops
   * - ``g_lane[*].u_lane`` (``mac_lane``)
     - 23,760
     - 2,440
     - 11,690
     - 1,228
   * - ``g_bank[*].u_bank`` (``bank_ctrl``)
     - 3,276
     - 1,584
     - 3,282
     - 1,584
   * - ``ulcomb_part`` itself
     - 2,871
     - 652
     - 1,612
     - 652
   * - ``u_capture`` (``smp_capture``)
     - 1,092
     - 1,024
     - 1,091
     - 1,024
   * - ``u_tree`` (``adder_tree``)
     - 1,687
     - 190
     - 942
     - 128
   * - ``u_psum_add`` (``psum_add``)
     - 249
     - 0
     - 315
     - 0
   * - ``u_sched`` (``part_sched``)
     - 112
     - 47
     - 136
     - 59
   * - clock gates of the middle stage
     - 2
     - 0
     - 2
     - 0
   * - total
     - 33,049
     - 5,937
     - 19,070
     - 4,675

With its 16 banks the derivative partition has 19,086 instances in 13,977 um2, of
which the standard cells take 2,969 um2 (release 1.0: 33,065 and 15,708 um2). The
lanes halve, as the plan expects: four lanes of 2,922 cells against eight of 2,970.
The adder tree loses one level of four-lane groups, and the partial-sum add grows by
66 cells for the saturation. The banks, the capture buffer and the port registers do
not depend on the lane count. The partition level is 26% of the specification's
estimate of 74,000 cells. The SLVT share of the netlist is 6.2% (release 1.0: 4.4%).

Synthesis reports the clock missed by 18 ps by its estimate of the layout, on the
output path of ``smp_out_data[0]``; release 1.0's netlist was missed by 15 ps. Both
close in the layout.

Top
---

.. list-table:: Top cells by unit
   :header-rows: 1

   * - Unit
     - Release 1.0 cells
     - Derivative cells
     - Flops (both)
   * - ``u_sect_buf``
     - 2,052
     - 2,050
     - 546
   * - ``u_bfw_parser``
     - 1,191
     - 1,190
     - 251
   * - ``u_out_fmt``
     - 848
     - 842
     - 218
   * - ``ulcomb_top`` itself
     - 730
     - 715
     - 4
   * - ``u_smp_framer``
     - 648
     - 647
     - 324
   * - ``u_cfg_sync``
     - 425
     - 427
     - 162
   * - ``u_bfw_decomp``
     - 418
     - 425
     - 136
   * - ``u_apb_regs``
     - 172
     - 175
     - 49
   * - ``u_wr_dist``
     - 127
     - 122
     - 41
   * - ``u_rst_sync``
     - 6
     - 6
     - 4
   * - total
     - 6,617
     - 6,599
     - 1,735

The top's own logic hardly depends on the lane count: the framer's vector spacing and
the ID register take it as a constant. The top has 26% of the specification's
estimate of 25,000 cells of its own.
