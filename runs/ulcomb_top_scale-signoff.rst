Sign-off of the top with per-layer scaling
==========================================

The changed top with per-layer output scaling holds four copies of the changed
partition (its own sign-off, ``ulcomb_part_eco``, SIGNOFF PASS with 30 checks in
the same build) and was built with ``make scale-final scale-bumps`` on the design
files of commit 5a98dbf: the ECO stage of *Per-layer output scaling on the routed
top* on the changed top's routed layout. The bump feed points that ``make
scale-bumps`` wrote equal those in ``signoff/ulcomb_top_scale.toml`` (888 a rail,
compared point by point). The whole sign-off::

    signoff run signoff/ulcomb_top_scale.toml -j 12 --record

took 16 min and gave::

    SIGNOFF PASS ulcomb_top_scale: 30 passed; not applicable: antenna, rebuilt, faults, record

The levels check passed on the changed partition's PASS of the same build, and the
frozen check ran against the changed top's final layout
(``build/ulcomb_top_eco/final/ulcomb_top.def``, sha256 52ac5fbbb855), which differs
from this one. With ``--record`` the record check writes the run's figures into
``runs/signoff.csv`` rather than comparing them. The final DEF has sha256
``c55d11dbb58a`` and the merged GDS ``471686e76a3e``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Changed top (late change)
     - With per-layer scaling
   * - Setup slack, worst over SS, TT, FF
     - +33.7 ps
     - +11.0 ps (func SS, ``push_shift[39]`` to ``layer_entry[1][34]`` in ``u_out_fmt``)
   * - Hold slack
     - +5.3 ps
     - +14.6 ps
   * - Static IR drop, partitions counted
     - VDD 1.37%, VSS 1.62%
     - VDD 1.37%, VSS 1.62% (at most 2.0%)
   * - Port register skew at SS, ``clk`` (clocks check)
     - not in the recorded figures
     - 28.1 ps (at most 33.9 ps), ``lyr_data[29]``
   * - Cells of the top's own, buffers and ties aside
     - 6,617
     - 8,344 (planned 25,000)
   * - Power on the workload
     - 402.4 mW
     - 403.4 mW
   * - Coverage, lines and branches
     - 100% / 100%
     - 100% (674 lines) / 100% (298 branches)
   * - Mutants caught, all and control
     - 27/30, 19/20
     - 27/30, 19/20
   * - DRC markers (354 of 1,767 windows)
     - 0
     - 0

Frozen check, against the changed top's final layout::

    pins 0 changes; pin_order 0 changes; outline 0 changes
    placement 0 changes (frozen.except allows 157 changes)
    clock_tree 0 changes (frozen.except allows 606 changes)
    listed 0 frozen.except names that match no change
    cells_added 2899, cells_removed 78, cells_resized 504, cells_moved 79

The except list names the removed cells, the moved ones and the new clock sinks,
each group with its reason; ``make scale-frozen-except`` writes it from the two
DEFs. The crossings check found the two qualified crossings of the configuration
and status bundles at 50 and 129 bits, and no crossing without an entry. The
equivalence check proved 2,311 registers' next states and 72 outputs of the final
netlist equal to the synthesized one.

The four mutant survivors are those of release 1.0's top: ``cfg_sync.v`` lines 97
and 111, ``wr_dist.v`` line 29, and bit 32 of an accumulator in ``adder_tree.v``
(*Sign-off of the derivative top* argues them by hand; they are not proved). The
bench ran the twelve runs of the design file, seven of them new
(``lshift_workload``, ``lshift_pairing``, ``lshift_regs``, ``lshift_split``,
``lshift_symbol``, ``lshift_reset_apb``, ``lshift_reset_core``), which cover review
findings S1 to S7.

Earlier runs of this configuration
----------------------------------

Two earlier whole runs on layouts of the same day were stopped once a check had
failed: the first on ``electrical`` (``apb_pwdata[0]`` met new logic with no port
buffer), the second on ``frozen`` (a clock buffer of the start moved behind the
root buffer by the fix of the first). *Per-layer output scaling on the routed top*
gives both causes. A run of ``--only clocks`` before them failed on port skew
(41 ps on ``lyr_data[29]``), fixed in the placement of new clock sinks.

Own checks
----------

``make -k scale-checks`` on this run's outputs, the changed partition's sign-off
outputs and the same layout passed every check (exit 0). Its one FAIL line is the
floorplan check's bad case, a copy with one wire on M8, which must fail::

    SCAN PASS: ulcomb_top, 16 chains, 1887 shift cycles
    XPROP PASS: 2993 clk cycles checked, 1181 layer samples, control outputs known
    PASS scan_chains: 16 chains of 143 to 144 flops, 2302 flops
    PASS routing_layers: no signal pin or wire above M7
    FAIL routing_layers: 1 signal shapes above M7, such as net _0001_ on M8
    PASS flat_timing_setup_func_ss: flat func ss setup WNS 10.9 ps, TNS 0.0 ps
    PASS flat_timing_hold_func_ff: flat func ff hold WNS 9.9 ps, TNS 0.0 ps
    PASS flat_timing_setup_shift_ss: flat shift ss setup WNS 4530.8 ps, TNS 0.0 ps
    PASS flat_timing_hold_shift_ff: flat shift ff hold WNS 9.9 ps, TNS 0.0 ps
    PASS port_clocks_ulcomb_top: ulcomb_top ss clk port registers within 28.2 ps of the mean, limit 30 ps
    PASS port_clocks_ulcomb_top: ulcomb_top ss pclk port registers within 10.7 ps of the mean, limit 30 ps
    PASS slvt: 1432 of 14224 cells, 10.1%, at most 25%
    PASS chip slvt: 34048 of 166868 cells, 20.4%, at most 25%

Flat timing reads both levels' netlists and sign-off's parasitics at SS and FF in
both modes. The top's port registers on ``clk`` are within 28.2 ps of their mean
arrival at SS, 1.8 ps inside the specification's 30 ps; that is the thinnest
margin of this design.
