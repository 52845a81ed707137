Known weaknesses
================

Weaknesses known from the sign-off runs and checks of releases 1.0 and 1.1 (none is a miss against a target):

- The partition's setup margin is thin: +5.4 ps at SS, on a west-port path
  (partition sign-off, and +5.5 ps on the same path after the late change).
- The derivative partition's setup margin is thinner: +0.4 ps at SS on a
  west input (``smp_in_data[112]``), and its placement draws moved that path by
  about 16 ps (derivative partition sign-off, bank-placement record); the
  margin holds for the layout that make builds at 8 threads.
- The derivative's bank arrangement (``lane_pairs``) was kept within the noise
  of three draws: with the final flow it and ``facing_rows`` are within 1 ps,
  and wirelength ranked them the other way.
- The derivative top's hold ECO repairs in one session with SS and FF loaded;
  its result was judged by one-corner sessions and by sign-off (+10.7 ps).
- The derivative top's four mutant survivors, three of all and one of control (``cfg_sync.v`` lines 97 and
  111, ``wr_dist.v`` line 29, and the accumulator's bit 32 in ``adder_tree.v``)
  are release 1.0's own, argued by hand, not proved (*Sign-off of the
  derivative top*).
- Two makes that rebuild the derivative's source copy at once, after a real
  change to its inputs, can still meet in its folder; CI makes the copy
  alone first, and only the stamp check runs side by side.
- The top's hold margin is thin: +5.3 ps at FF, ``scan_in[15]`` into
  ``u_part0/scan_in[15]`` (top sign-off).
- DRC of both levels is judged on sampled windows, which is the sign-off
  command's choice at these sizes (58 of 286 windows in the partition, 354 of
  1,767 at the top; 51 of 252 and 321 of 1,602 for the derivative); the memory-pin via class was found only because a window
  of the top fell on it, and other seeds were not drawn.
- Five mutant survivors of the changed benches are argued by hand, not proved
  (*The late change: a saturating partial-sum add*, section on the benches of the change).
- The run ``reset_writes`` counts only as an extra bench, which a release does
  not count: the design file's runs alone leave the changed partition at 28 of
  30 mutants.
- The chained top run of the late change stops after five errors (the top
  bench's error limit), so a broken chain shows its first five misses only.


Weaknesses of the top with per-layer scaling, from its sign-off run and own checks
(*Sign-off of the top with per-layer scaling*) and the ECO stage (*Per-layer output
scaling on the routed top*), none a miss against a target:

- The top's port registers on ``clk`` arrive within 28.2 ps of their mean at SS,
  1.8 ps inside the 30 ps of the specification (own port-clocks check; sign-off's
  clocks check reads 28.1 ps against its 33.9 ps). New flops of the formatter share
  the leaves of the layer-stream port registers.
- Setup at SS is +11.0 ps, on the formatter's new push shifts into its FIFO entries,
  and the paths that repair closed are enables and selects with 40 to 130 loads
  (``psum_out_layer`` of ``u_part3`` into the held shifts, the framer's spacing count,
  ``status_toggle`` into ``status_hold``).
- The ECO's repair moved 79 cells of the start by up to 5.3 um, all listed under
  ``[frozen] except``; the start's cells were not locked during repair, because with
  them locked repair could not size the start's drivers and setup stayed 145 ps short.
- The four mutant survivors are release 1.0's own (``cfg_sync.v`` lines 97 and 111,
  ``wr_dist.v`` line 29, bit 32 of an accumulator in ``adder_tree.v``), argued by hand,
  not proved.
- The design file allows twelve runs, so the sixteen earlier top cases run chained
  in five runs; a run stops after five errors, so a failure in an early case of a
  chain hides the cases after it.
- Right after ``presetn`` or ``rst_n`` alone, the applied words at 0x028 and 0x02C
  may show either the reset copy or the core's present set until the next status
  copy; the reset runs accept either, and require 0 after a core reset only once the
  copy has had 16 ``pclk`` cycles to refresh.
- The traffic of the split-read run carries all-zero samples, so that run checks the
  registers and the stream's timing, not the shifted values; the per-layer workload
  and symbol runs check those.
- The register walk of case ``datapath`` changed beyond the ``ID`` read: it meets
  registers at 0x020 and 0x024 where it met errors before.


Weaknesses of the power recovery respin, from the sign-off runs of both its levels and
its own checks on the design files of b753512 (*Power recovery respin*):

- Logic power is 27.66 mW against a bound of 28.26 mW: 0.60 mW, under 2% of the
  baseline, to spare. The clock tree alone moved the figure by 0.8 mW between trees
  of one settings file (273 and 557 buffers).
- The partition's margins are thin: setup +4.1 ps at SS on a west input
  (``smp_in_data[60]``), hold +2.4 ps; the top's views give a minimum period of
  u_part0's clock 2.4 ps inside the period. Flat timing over both levels reads setup
  +5.1 ps and hold +7.9 ps.
- The tree builder's insertion delay moved by 30 to 90 ps between placements that
  differed only in a few spare flops or edge blockages. The clock stage builds
  eighteen trees and keeps one; a change upstream may leave none that fits, and the
  stage then stops.
- The port registers' clock rule is met by resizing 16 leaf buffers after routing
  (worst -7.9 ps at SS against the 10 ps rule). The stage reads the arrivals on the
  router's extraction, which read within 1.3 ps of sign-off's at SS and up to 2.1 ps
  below it at FF on one layout; those differences were not measured on others.
- The respin's blockages stand for release 1.2's top wires, while the top that
  takes it is the one with the mended ``CFG_MATCH``, whose ECO moved some edge wires
  (177 rectangles against 166 once grown). ``make lp-edge-spacing`` finds every respin
  shape within 0.2 um of those wires at or above the layer's spacing from the
  technology LEF (809 places), and the top's sign-off judges the rest. The edge
  spacing check reads only the LEF's spacing and, for wide metal, its spacing table,
  not the end-of-line or cut rules of the DRC deck.
- The abstract's obstructions differ from the released one's (3,400 shapes differ,
  against 3,000 released): an open item (``lp_lef_obstructions``).
- The respin's netlist was compared with the late change's RTL by the equivalence
  tool: inconclusive (exit 2), since the gated lane and layer-sum registers hold in
  cycles where the late change's registers load, so no register pairs with its counterpart; the 78 new clock
  gates have no partner. The locked bench, whose twelve runs pass at sign-off, stands for that
  comparison; the netlist against the respin's own RTL is proved at sign-off.
- The views are written by a timer that takes a gate's inputs as switching together,
  up to 15 ps slower than sign-off's timer on some paths, and the last setup repair
  reads them so: it sizes up cells that sign-off's timer would not need.
- DRC of both levels is judged on sampled windows (58 of the partition's 286).

Weaknesses of release 1.4, the tops with the mended ``CFG_MATCH``, from their sign-off
runs, the bench run ``cfg_match`` and the respin's checks:

- The frozen and the changed top of releases 1.0 and 1.1 keep the ``CFG_MATCH``
  fault: their RTL is release 1.0's tree, which stays as it was, and they were not
  rebuilt with the mend. The ``cfg_match`` run was not made on them.
- ``CFG_MATCH`` rose within 10 ``pclk`` cycles of the last write in every try (bench
  figure ``bench_cfg_match_pclk_cycles``). The figure is measured over 10 ``pclk``
  phases at the bench's clock ratio, not derived, so a phase outside the sweep could
  give one cycle more.
- With the mend, 4 or 5 tries of each case read ``CFG_MATCH`` = 1 at the first read.
  In those the intermediate value very likely never left the APB side, so they test
  less than the others. The bench does not look inside the design to tell.
- ``CFG_MATCH`` after ``presetn`` or ``rst_n`` is not tested by ``cfg_match``. The status
  copy from before a core reset keeps ``CFG_MATCH`` at 1 while the core is held in
  reset and up to 16 ``pclk`` cycles after the release, as the interface allows for
  its copies, while sections and vectors wait for the first configuration.
- The weight checks of ``cfg_match`` take antennas with zero samples as adding 0,
  which holds in the two-state simulator of the bench; the run was not made in the
  four-state simulator.
- The surviving control mutant of both mended tops is the reset of ``status_ack`` in
  ``cfg_sync`` (stuck at 1): with it the first copy after ``presetn`` may be an old
  one, which the interface allows. The settled count that ``CFG_MATCH`` now needs is
  cleared by ``presetn`` and does not depend on that reset.
- The top with per-layer scaling has +3.2 ps of setup at SS (against +11.0 ps in
  release 1.2), on a path from ``malformed_count`` into a scan lockup latch, and flat
  timing reads 0.0 ps at that latch, which borrows.
- The derivative top's ``lyr_*`` port registers meet the 30 ps rule through one SLVT
  leaf buffer that its hold ECO stage chose after routing (``clkbuf_leaf_59_clk``).
- Respin placement repeats the blockages' inward reach (0.3 um) instead of reading
  it from ``flow/lp/top_edge.tcl``, so a new reach in ``make lp-edge-reference``
  needs a change there as well.
- The partition gate fails on any router marker and does not read
  ``signoff/pending``, so a marker cannot be listed there and let through.
- The respin's abstract is the layout tool's default one with a finer one's shapes
  within 0.1 um of each corridor of the top's wires and no obstruction within 0.1 um
  of the 10 pins beside them (``flow/lp/abstract_settings.tcl``). Near those pins it
  shows less metal than the respin has, so a top that routes new wires there must be
  checked against the respin's own layout. The halo and the distance were chosen by
  running the top's sign-off routing check on five abstracts (record *CFG_MATCH mend
  on the delivered tops*), not derived from the rules.
- The respin's port registers meet the 10 ps clock rule with little to spare:
  ``write_weight[22]`` is 9.2 ps early at SS and ``write_group[0]`` 8.2 ps late at FF
  (sign-off's outputs of 56390b8). They share a leaf that the tree builder spread
  over 34 um, and the released tree clocked ``write_group[0]`` 6 ps before
  ``write_group[1]`` beside it. The buffer above that leaf and the leaves of 23 port
  registers are SLVT cells chosen after routing.
- Logic power of the respin is 27.97 mW against its bound of 28.26 mW (-10.9% of the
  baseline): 0.29 mW to spare, and this layout's tree costs 0.23 mW more clock
  power than that of the respin of 19a4f94.
