Partition synthesis and outline
===============================

The partition was first synthesized from the RTL of commit 0eacb8c (the first
partition RTL) with ``make part-synth``, at the slow corner (SS, 0.63 V,
100 C) with RVT, LVT and SLVT cells, registers kept one to one with the RTL
and the partial-sum add kept as its own module. Counts come from
``flow/common/cell_counts.py`` on the synthesized netlist. Nothing was added
to reach the specification's estimate.

First synthesis
---------------

.. list-table:: Cells by unit, RTL 0eacb8c
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
   * - ``g_lane[*].u_lane`` (``mac_lane``)
     - 8
     - 22,837
     - 1,808
   * - ``g_bank[*].u_bank`` (``bank_ctrl``)
     - 16
     - 3,280
     - 1,584
   * - ``u_tree`` (``adder_tree``)
     - 1
     - 1,719
     - 190
   * - ``ulcomb_part`` itself (port and middle registers, write port)
     - 1
     - 1,592
     - 652
   * - ``u_capture`` (``smp_capture``)
     - 1
     - 1,089
     - 1,024
   * - ``u_psum_add`` (``psum_add``)
     - 1
     - 269
     - 0
   * - ``u_sched`` (``part_sched``)
     - 1
     - 116
     - 50
   * - total
     -
     - 30,902
     - 5,308

The partition level has 30,902 cells and 16 memories, 42% of the
specification's estimate of 74,000 and well inside the 110,000 that sign-off
fits in one level. The cells take 4,404 um2.

The first run, with the default price on leakage, came out at 31.3% SLVT,
above the specification's limit of 25% of cells. With the leakiest flavour
priced at 0.2 (``SYNTH_LEAK_PRICE`` in ``flow/common/platform.mk``) the share
fell to 16.7% for 0.7% more area (15,303 to 15,412 um2 with the memories),
and synthesis kept that price.

Outline
-------

The outline is fixed from this first synthesis. The cells (4,404 um2) and the
16 banks of 16.72 x 42 um (11,236 um2) at 62% utilization need 25,226 um2,
which at 1.7:1 is 207.1 x 121.8 um. Snapped to 3,835 sites and 451 rows that
is 207.09 x 121.77 um (25,217 um2), the figures in
``flow/ulcomb_part/config.tcl``.

The four bank pairs need 4 x (2 x 16.72 + 18) = 205.76 um of width, so they
fit with 0.66 um to spare at each end, and the two bank rows leave a middle
band of 121.77 - 2 x 42 = 37.77 um for the lanes, the adder tree and the
bundle. The plan's figure of 244 x 143 um rested on the estimate of 74,000
cells.

Later RTL
---------

Commit 2036b00 recodes the weights into Booth digits ahead of the product
stage and adds registers to each lane. The outline stays as fixed above.

.. list-table:: Cells by unit, RTL 2036b00
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``g_lane[*].u_lane``
     - 23,760
     - 2,440
   * - ``g_bank[*].u_bank``
     - 3,278
     - 1,584
   * - ``ulcomb_part`` itself
     - 2,869
     - 652
   * - ``u_tree``
     - 1,683
     - 190
   * - ``u_capture``
     - 1,092
     - 1,024
   * - ``u_psum_add``
     - 263
     - 0
   * - ``u_sched``
     - 112
     - 47
   * - total
     - 33,057
     - 5,937

SLVT is 4.6% of these cells. Synthesis's own estimate of the layout misses
the clock by 19 ps on the lanes' third stage (``low_qq`` to ``sum_i``); the
placed design meets it (see the placement record).

Equivalence checking proved each netlist equal to its RTL with ``make
part-equiv``, with ``scan_en`` held at 0 and the 16 memories compared at
their pins, in about a minute. It claims equality after reset in mode
``replace``, with registers free; pairing registers one to one by name stayed
undecided.
