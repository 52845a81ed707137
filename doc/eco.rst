The late change: a saturating partial-sum add
=============================================

After sign-off the add into the partial sum in each partition saturates I and Q
separately to the 32-bit two's-complement range, where the frozen design wraps.
The add stays in one cycle, in the middle stage of the partition, so forwarded
samples and partial sums still cross a partition in exactly 3 cycles. Outline,
pins and their order are unchanged, and all four instances take the same
changed partition.

Behaviour
---------

When ``psum_out_valid(t)`` is high, each 32-bit half of ``psum_out_data(t)`` is
``psum_in_data(t-3) + own(t)`` of that half, taken as signed numbers and
clipped to -2,147,483,648 .. +2,147,483,647. Every other rule of the partition
interface is unchanged. The chain saturates in every partition, so the result
depends on the order of the partial sums. With own sums of +1,073,741,824 in
``u_part0`` to ``u_part2`` and -1,073,709,056 in ``u_part3``, the chain reaches
+2,147,483,647 in ``u_part1`` and ends at +1,073,774,591, where the frozen
design wraps to -2,147,450,880.

The RTL change is ``eco/psum_add_saturate.patch``. It touches only
``psum_add``, which sums each half in 33 bits and takes the limit of the sign
when the two top bits differ. The frozen ``rtl/`` stays as it is, so make still
rebuilds the frozen database, and ``make part-eco-source`` copies ``rtl/``,
``tb/``, ``model/`` and ``tests/`` to ``build/ulcomb_part_eco/source`` and applies
the patches that ``ECO_PATCHES`` in ``flow/ulcomb_part/eco.mk`` lists there: the
RTL change, and the top bench and cases of the changed design (section
Testbenches of the change). The design descriptions of the change
(``designs/ulcomb_part_eco.json`` and ``designs/ulcomb_top_eco.json``) read that
copy.

How the ECO is made
-------------------

``psum_add`` keeps its module border through synthesis, and the floorplan
fences its cells at mid-width at half density, with spare cells beside them
(64 AO22, 16 NAND2, 16 NOR2, 8 XNOR2 and 8 inverters, all x1 RVT, inputs tied
low). No tool computes the functional patch, so we synthesize the whole patched
partition the same way as the frozen one and copy the new module in.

#. Synthesis of the patched partition (``make part-eco-synth``). Registers keep
   their names, so the new netlist and the frozen database name the same
   registers around the module.
#. ``flow/ulcomb_part/eco_cone.tcl`` reads the new netlist and writes the
   module's cells with their connections, and for each net at its border the
   register pin behind it (through any buffers and inverters) with the
   polarity.
#. ``flow/ulcomb_part/eco.tcl`` starts from the frozen routed database. It finds
   the fence through the group of the module's cells, and the free spares as
   the fence's cells whose inputs all sit on the spare tie cell. It connects
   the module's inputs to the frozen nets of those registers at the right
   polarity and rebuilds the module. A new cell whose master a free spare has
   takes that spare, which keeps its place, and every other cell is created in
   the fence. The module's outputs go to the D pins of the 64 middle-stage
   registers, and the old cone is swept from there back to the registers,
   together with the repair buffers that drove only it.
#. With every frozen cell LOCKED, global placement places the new cells inside
   the fence and the legalizer finds their sites. Repair then sizes and buffers
   the new logic alone, because every frozen cell, and every net that reaches
   no new cell, is held with dont_touch. The legalizer runs once more, and each
   frozen cell gets its own placement status back.
#. Fill goes back in (its names follow its sites, so untouched rows get the
   same fill), the touched nets lose their wires, and global and detailed
   routing run incrementally. If the router stops on a pin of an untouched net
   without an access point, the nets that its message names lose their wires
   too and the route runs once more. That has not happened on this database.
#. The stage writes the database, DEF and netlist into
   ``build/ulcomb_part_eco/route``, and reports extracted timing at SS and FF.
   GDS and DEF go to ``build/ulcomb_part_eco/final``, and the LEF and one
   Liberty a corner, each corner in a session of its own, to
   ``build/ulcomb_part_eco/abstract``.

The stage types in no coordinate or instance name, so it runs again unchanged
on the final frozen database. After such a run, ``make part-eco-netlist-diff``
renews ``eco/netlist_changes.txt`` and ``eco/frozen_except.toml``, which then
have to be committed.

Make targets
------------

=============================  ==================================================
Target                         What it does
=============================  ==================================================
``part-eco``                   the whole change: stage, final DEF and GDS, views,
                               and the count of unmoved cells, which fails below
                               95%
``part-eco-source``            patched copy of the sources
``part-eco-synth``             synthesis of the patched partition
``part-eco-route``             the ECO stage alone
``part-eco-final``             DEF and GDS of the changed partition
``part-eco-abstract``          LEF and Liberty at SS, TT and FF
``part-eco-equiv``             equivalence of the changed routed netlist with the
                               patched RTL
``part-eco-gate``              the CI gate of the changed database in both modes
``part-eco-netlist-diff``      ``eco/netlist_changes.txt`` and
                               ``eco/frozen_except.toml``
``part-eco-unmoved-selftest``  the count of unmoved cells on a DEF with every
                               tenth cell moved, which must fail
``top-eco-final``              the frozen top's layout with the changed
                               partition's GDS merged in
``part-eco-bench``             every run of the changed partition's bench on the
                               patched copy, which must pass
``top-eco-bench``              the same for the changed top's bench
``part-eco-bench-frozen``      the changed partition's run ``limits`` on the
                               frozen RTL, which must stop on a wrong value
``top-eco-bench-frozen``       the changed top's saturation cases on the frozen
                               RTL, each run of which must stop on a wrong value
=============================  ==================================================

``bench-part`` and ``bench-top`` run the frozen benches on the frozen RTL. Any of
these bench targets takes ``BENCH_RUNS`` (plusargs entries separated by
semicolons) in place of its list.

Results
-------

The frozen design is the signed-off one: the layouts of commit d8cbf48,
whose whole sign-off runs passed at both levels (the README gives them). The
figures come from these runs:

* frozen database: ``make part-final`` on the scripts of commit d8cbf48;
* ECO run: ``make part-eco part-eco-netlist-diff part-eco-gate part-eco-equiv``
  on that database (scripts of commit cf42b6d), with the count by
  ``eco/compare_def.py``, the netlist changes by ``eco/netlist_diff.py`` and the
  timing by ``flow/ulcomb_part/eco_timing.tcl``;
* sign-off try: ``signoff run signoff/ulcomb_part_eco.toml --only
  frozen,placement,macros,grid,routing,slack,equiv,drc,lvs,ir`` at commit
  d51d499, on the database of the ECO run.

=======================================  ====================  ==============
Figure                                   Value                 Run
=======================================  ====================  ==============
Frozen standard cells (fill and banks    42,863                ECO run
left out)
Cells removed                            325                   ECO run,
                                                               sign-off try
Cells added                              371                   ECO run
Cells resized                            0                     ECO run
Cells moved                              0                     ECO run,
                                                               sign-off try
Frozen cells left in place               42,538 (99.24%)       ECO run
Spare cells taken                        14 of 112             ECO run
Nets rerouted                            932                   ECO run
Layers touched                           M1 to M6, V1 to V5    ECO run
Router violations                        0                     ECO run
=======================================  ====================  ==============

The 325 removed cells are the 249 cells of the wrapping ``psum_add``, 75 repair
buffers and inverters that drove only them and one inverter that did too. Of
the 371 added cells, 301 are the new module's cells placed in the fence (the
other 14 of its 315 cells are spares) and 70 are repair buffers on the long
nets from the fence to the middle-stage registers and from the west port and
accumulator registers to the fence. Each cell of the change is listed in
``eco/netlist_changes.txt``.

Timing of the ECO run (``build/ulcomb_part_eco/timing.txt``), with the flow's
own extraction of both databases in ``func``:

===========================================  ==========  ==========
Path                                         Frozen      ECO run
===========================================  ==========  ==========
Worst setup at SS, whole partition           +13.6 ps    +13.7 ps
Worst setup at SS, into the middle stage     +41.7 ps    +47.1 ps
Worst hold at FF, whole partition            +8.8 ps     +8.8 ps
Worst hold at FF, into the middle stage      +36.0 ps    +44.3 ps
===========================================  ==========  ==========

The sign-off try passed all 7 frozen items (ports, pins, pin order, outline,
clock tree, placement with the removed cells listed, and no listed name
unused) and all 36 slack items, with setup +5.5 ps (the same west-port path as
the frozen partition's +5.4 ps) and hold +9.9 ps over every mode and corner.
Placement, macros, grid, routing, equiv, drc and lvs passed too. Its ir check
could not run: the power figure comes from the bench's workload run on the
final netlist, and that run, which then still expected the wrapping sum,
failed at the first saturated partial sum.

On the database of the ECO run, ``make part-eco-equiv`` proved the changed
routed netlist equal to the patched RTL (scan enable held at 0), and the CI
gate (``make part-eco-gate``) passed it in both modes (func setup +5.5 ps,
hold +9.9 ps, on the flow's extraction).

Why the change is not metal-only
--------------------------------

A metal-only change would keep every base layer, so every new gate would have
to be a spare. The synthesized module has 315 cells, mostly full adders, AO21,
AO32 and OA22 gates of the sizes and flavours that synthesis chose, and the
spare set offers only five masters. Only 14 of the module's cells have a master
that a spare has, so 301 new cells and the repair buffers change the base
layers inside the fence, and the routing reaches M1 to M6.

The spares were sized for a select between the old sum and a limit, which
would keep the old adder and add, for each half, 32 AO22, two XNOR2, one NOR2
and three inverters. That is a hand-made patch of the old gates. Each select
net would drive 32 x1 AO22 inputs from one x1 gate, after the carry out of
bit 31, on a path that had 43.3 ps of setup slack in the frozen database. This
version was not built or timed.

Testbenches of the change
-------------------------

Both benches of the changed design expect the saturating add, read the patched
copy, and keep to the twelve runs that the sign-off command allows a bench.

The partition bench (``designs/ulcomb_part_eco.json``) runs the eleven frozen
runs with ``+psum=saturate``, which makes the bench's own reference clip each
half of the partial sum, and the run ``limits`` (seed 12). That run sets the
partial sum at ``psum_in`` so that the add of a layer lands exactly on a limit,
one step past it, or far past it. In ``make part-eco-bench`` it made 192, 134,
196 and 124 adds in I (on the largest value, one past, on the smallest, one
past) and 172, 170, 145 and 130 in Q. A thirteenth run, ``reset_writes`` (seed
13), stands in ``signoff/ulcomb_part_eco.toml`` as an extra bench, which counts
for coverage and mutants but not at a release. It drops ``rst_n`` for one cycle
at the edge that takes a weight, 250 times, and lets the idle write fields name
words that later vectors read, so a bank that finishes the cut write at the
wrong word is seen. The run is in ``tb/ulcomb_part_tb.sv`` and serves the
frozen design too, though the frozen list does not name it.

The top bench (``designs/ulcomb_top_eco.json``) reads the cases of the copy,
which ``eco/cases_saturate.patch`` gives the saturating rule. The model wrote
them again with ``python3 model/gen_cases.py --psum-rule saturate``. Only
``datapath`` differs in value (168 of its 1,600 expected layer samples, the
full-scale sums that pass a limit), and the other eleven name the rule and
nothing else. ``eco/top_bench_case_chain.patch`` adds ``+then=NAME,NAME`` to the
copy's top bench. After the last case has drained, the bench asserts both
resets, releases them as at time 0 and plays the next case, because each case's
model starts from the reset values of both clock domains. Weights stay in the
banks, and a case expects only weights it loaded itself. So the eleven other
frozen runs stay as they are, and ``datapath`` is followed in its own run by the
four saturation cases:

================  ============================================================
Case              What it checks
================  ============================================================
``sat_pos``       upward overflow at ``u_part1`` (Q, by exactly one), and at
                  ``u_part2`` and ``u_part3`` in I and Q, by one and well past,
                  then held at the limit or pulled down onto a rounding step
``sat_neg``       the same downward at ``u_part2`` and ``u_part3``, and
                  ``u_part1`` at its most negative own sums, which stays in
                  range
``sat_wrap``      sums that wrap in the frozen design and saturate in the
                  changed one, at ``SHIFT`` 0, 8, 15, 16, 17, 24 and 31
``sat_limits``    sums that land exactly on either limit at ``u_part2`` and
                  ``u_part3``, and one step past it at ``u_part3``
================  ============================================================

``u_part0`` never overflows, because its incoming partial sum is 0 and its own
sum lies within 2^31 - 1 by construction (section Saturating partial sums of
the interface). ``u_part1`` can pass only the largest value, in Q and by exactly
one, because two own sums add up to no less than -2,147,450,880. Downward
overflow therefore starts at ``u_part2``. Each case checks every layer of every
vector exactly, and the generator refuses to write a saturation case in which
no layer sample tells the two rules apart.

Runs of the benches, on the tree of commit 62e5bc8:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-part bench-top`` (frozen benches, frozen RTL)
     - 11 and 12 passed
   * - ``make part-eco-bench top-eco-bench``
     - 12 and 12 passed
   * - ``make part-eco-bench BENCH_RUNS="+test=reset_writes +seed=13 +psum=saturate"``
     - passed
   * - ``make part-eco-bench-frozen``
     - 1 of 1 stopped on a wrong value
   * - ``make top-eco-bench-frozen`` (``datapath`` with the four cases, each
       case alone, ``comp_change`` followed by ``sat_limits``)
     - 6 of 6 stopped on a wrong value

On the frozen RTL the first wrong values were, for example, ``psum_out_data
8000000080000000`` where ``7fffffff80000000`` was expected (``limits``), and
``lyr_data 80000000`` where ``7fff0000`` was expected, with Q passing the largest
value at ``u_part1`` (``sat_pos``). ``comp_change`` passes on the frozen RTL, so
its run fails only because ``sat_limits``, played after it, is checked.

``signoff run CONFIG --only bench,coverage,mutants -j 2``, partition at commit
7ca63b0 and top at commit 62e5bc8:

==========================  =======================  =======================
Check                       Changed partition        Changed top
==========================  =======================  =======================
Bench                       12 runs passed           12 runs passed
Lines                       100% (182 of 182)        100% (629 of 629)
Branches                    100% (48 of 48)          100% (278 of 278)
Mutants, all                29 of 30 (28 of 30 by    27 of 30
                            the design file's runs
                            alone)
Mutants, control logic      20 of 20                 19 of 20
==========================  =======================  =======================

The frozen configurations' own runs of the same three checks, on the tree of
commit 7ca63b0 with the frozen RTL, passed every run and gave 28 of 30 and 20 of
20 for the partition and 27 of 30 and 19 of 20 for the top. Their survivors are
the five below and the partition's ``bank_ctrl.v`` line 79 (the reset of
``merge_pending`` in ``g_bank[6]`` lost), which ``reset_writes`` now catches, so
none comes from the change. Each survivor was argued by hand from the source, and
the design was not changed for any:

* Partition, ``mac_lane.v`` line 50, ``bits[1] && bits[0]`` stuck at 0 in the
  Booth recoder. The Booth digit 111 then becomes a negative zero, whose row is
  all ones and whose +1 is added with the rows, so every product is unchanged.
  No test can catch it.
* Top, ``adder_tree.v`` line 53, bit 32 of ``u_part3.u_tree.accumulator_i``
  inverted. The inversion adds 2^32 at each of the two cycles of a layer, 2^33
  in all, which the 33-bit accumulator drops. No test at 8 lanes can catch it.
* Top, ``wr_dist.v`` line 29, ``wr_valid[2]`` stuck at 0 in
  ``wr_valid & ~wr_ready``, so a weight for ``u_part2`` is offered for one cycle
  only. The parser sends a weight only when the decompressor and the write
  buses are empty, and a probe on a copy of the RTL saw no cycle in any of the
  twelve runs in which a partition held ``wr_ready`` low against a waiting
  weight. We found no input sequence that reaches it.
* Top, ``cfg_sync.v`` line 97 (``status_free`` inverted, so the status hold
  register loads while a transfer is on its way) and line 111 (``status_ack``
  without its APB reset, so the first fresh copy after ``presetn`` follows one
  handshake later). Both change only how old a status copy is, within the 16
  ``pclk`` cycles that the interface allows, and we found no sequence within
  its rules that tells them apart.

Sign-off of the change
----------------------

``signoff/ulcomb_part_eco.toml`` and ``signoff/ulcomb_top_eco.toml`` include the
same locked limits as the frozen configurations. The partition's ``[frozen]``
table keeps ports, pins, pin order, outline, clock tree and placement against
the frozen routed DEF. Its placement item passes by the removed cells listed in
``eco/frozen_except.toml``, with the reason for each group. The top keeps all
of its own layout, wires included, and takes the changed partition's views,
GDS and sign-off report. The frozen and changed partition LEFs are identical
(compared byte for byte), so the top's routing is unchanged, and
``make top-eco-final`` writes the changed top's DEF as a copy of the frozen
one beside the GDS with the changed partition merged in.

Whole runs (``signoff run CONFIG -j 8 --record``), on the databases of the ECO
run, after the benches above were merged:

.. code-block:: text

   SIGNOFF PASS ulcomb_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ulcomb_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Changed partition
     - Changed top
   * - frozen items
     - 7 of 7 (325 cells removed, as listed; 0 moved, 0 resized)
     - open, see below
   * - setup, worst over modes and corners
     - +5.5 ps
     - +33.7 ps
   * - hold, worst over modes and corners
     - +9.9 ps
     - +5.3 ps
   * - IR drop, VDD / VSS
     - 0.25% / 0.33%
     - 1.37% / 1.62%, the partitions counted
   * - power at TT, workload
     - 92.9 mW
     - 402.5 mW
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - mutants, all / control
     - 29 of 30 (28 by the design file's runs) / 20 of 20
     - 27 of 30 / 19 of 20

By sign-off's figures 325 of the frozen partition's 38,115 placed cells were
removed and none moved or resized, so 99.1% stay; the project's count, which
takes fill and banks out, gives 99.24%. Flat timing of the changed design on
both sign-off runs' outputs (``make flat-timing`` with ``PART_SIGNOFF_OUT`` and
``TOP_SIGNOFF_OUT`` on the two folders of the change) met setup and hold at SS
and FF in both modes: func SS setup +22.9 ps and hold +27.9 ps, func FF hold
+9.9 ps, the same as the frozen design within 0.1 ps.

The top's frozen check did not run. With the top's own layout unchanged, its
final DEF equals the frozen start byte for byte, and the sign-off command then
stops with "frozen.start is the final layout itself". That is a limit of the
command for a change that leaves a level alone, so it stays open in
``signoff/pending`` as a tool item, and ``make top-eco-unchanged`` stands in:
it compares the two DEFs byte for byte (sha256 ``52ac5fbbb855`` for both) and
fails on a copy with one cell moved.

Open items
----------

* The changed top's frozen check is open as a tool item (above).
* ``reset_writes`` counts only as an extra bench, which a release does not
  count. The design file's runs alone leave the partition at 28 of 30 mutants,
  and the frozen partition's configuration, which is not changed, has the same
  survivor (``bank_ctrl.v`` line 79, the reset of ``merge_pending`` in
  ``g_bank[6]``) in its own mutant check.
* The survivors above that no test catches are argued by hand. None was
  proved by a tool.
* The chained top run stops after five errors (the top bench's error limit),
  so a broken chain shows only its first five misses.
