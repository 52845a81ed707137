CFG_MATCH mend on the delivered tops
====================================

Fault
-----

``STATUS.CFG_MATCH`` compared the APB registers with the core's configuration as
the last status copy showed it. Nothing tied that copy to a configuration transfer
that left the APB side after the last write. When software wrote an intermediate
value B and then the value A that the core already held, the handshake could load B
into its hold register and send it, while the status copy still showed A. The
comparison then held, ``CFG_MATCH`` read 1, and B reached the core afterwards, so
sections or symbols that software started on the strength of ``CFG_MATCH`` used B.
The same applied to every field of the transfer (``COMP``, ``GROUP``, ``SCALE`` and
the committed shifts) and to any copy older than a transfer in flight.

The new bench run ``cfg_match`` shows it on the RTL without the mend (``make
scale-bench-cfg-match-unmended``, ``make lanes4-top-bench-cfg-match-unmended``).
Each case writes the intermediate value, then the held one 0 to 3 idle ``pclk``
cycles later, at 10 ``pclk`` phases, polls ``STATUS`` until ``CFG_MATCH`` reads 1
and then sends the section or vector:

.. list-table::
   :header-rows: 1

   * - Case (40 tries each)
     - Top with per-layer scaling, wrong results
     - Derivative, wrong results
   * - ``COMP`` 0x00A then 0x009, one 9-bit section that also parses at 10 bits
     - 15
     - 20
   * - ``GROUP`` 2 then 1, a symbol and 12 more vectors
     - 13
     - 13
   * - ``SCALE`` = 0, then ``LSHIFT0`` and ``LSHIFT1`` with the shifts in force
     - 12
     - no per-layer shifts
   * - With the mend
     - 0
     - 0

Mend
----

``cfg_sync`` now counts the status copies captured since its hold register last
loaded a value different from the one it held, up to two. A copy captured at the edge
of the change does not count. The first copy after a change may have been loaded on
the ``clk`` side before it, while the second was loaded after the first copy's
acknowledgment reached the ``clk`` side, so it shows the core after every transfer
with the old value. ``CFG_MATCH`` now also needs the count at two and the hold
register equal to the APB registers, so every transfer that can still reach the core
carries the values that APB shows. ``presetn`` clears the count. The mend is a patch
on each delivered top's copy of the tree: ``eco/cfg_match_rtl.patch`` on the top with
per-layer scaling (and so on the respin's top) and ``lanes4/cfg_match_rtl.patch`` on
the derivative. Release 1.0's tree, and with it the frozen and the changed top of
releases 1.0 and 1.1, stay as they were.

``CFG_MATCH`` rose at most 10 ``pclk`` cycles after the last write completed on each
top (bench figure ``bench_cfg_match_pclk_cycles``, the sign-off runs below), against 9
before the mend.

Layouts
-------

The top with per-layer scaling was built again by its ECO stage on the changed top's
routed database, with both patches: 1,886 cells added, 65 removed and 2,203 nets
changed by the netlist update, 99.02% of the start's cells unmoved (at least 95%).
Routed setup on the open extractor was -1,343 ps before repair and +3.2 ps at SS
after it (hold +13.6 ps at FF), against +11.0 ps in release 1.2. The frozen check's
except list was written again (``make scale-frozen-except``). Final DEF
``fb519510bfe0``, GDS ``50df74f43394``.

The derivative's top was rebuilt whole from synthesis (6,635 cells against 6,596, by sign-off's count),
on the derivative partition as it was. Final DEF ``76db4e1dc72c``, GDS
``ef3b3d03a36c``.

Sign-off
--------

Both runs on the design files of 8507472, after the sign-off of the partitions that
they hold (``ulcomb_part_eco`` SIGNOFF PASS, 30 checks, and ``ulcomb_part_lanes4``
SIGNOFF PASS, 29 checks, in the same build, with their recorded figures)::

    SIGNOFF PASS ulcomb_top_scale: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  slack    setup/func/SS: 0.003189 ns (at least 0), u_bfw_parser.malformed_count[13]$_DFFE_PP_/QN to scan_lockup_14/D
    PASS  ir       drop/VDD: 1.3687 % (at most 2); drop/VSS: 1.62 % (at most 2)
    PASS  power    total: 403.4 mW on the run test=workload, mode func, corner TT
    PASS  drc      deck: ran 258 rules (2,321 s)

    SIGNOFF PASS ulcomb_top_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack    setup/func/SS: 0.035223 ns (at least 0), bfw_tkeep[1] to u_sect_buf.entry_keep[2][1]$_DFFE_PP_/D
    PASS  ir       drop/VDD: 1.5213 % (at most 2); drop/VSS: 1.548 % (at most 2)
    figures: ... power_mw=340.09 ... hold_slack_ns=0.013201 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Top with per-layer scaling, release 1.2
     - Mended
     - Derivative top, release 1.1
     - Mended
   * - Setup / hold
     - +11.0 / +14.6 ps
     - +3.2 / +13.6 ps
     - +13.5 / +10.7 ps
     - +35.2 / +13.2 ps
   * - Static IR drop, VDD / VSS
     - 1.37% / 1.62%
     - 1.37% / 1.62%
     - 1.26% / 1.52%
     - 1.52% / 1.55%
   * - Power on the workload
     - 403.43 mW
     - 403.42 mW
     - 340.14 mW
     - 340.09 mW
   * - Mutants caught, all and control
     - 27/30, 19/20
     - 28/30, 19/20
     - 27/30, 19/20
     - 28/30, 19/20

The surviving control mutant of both tops is the reset of ``status_ack`` in
``cfg_sync`` (stuck at 1), as before the mend.

The derivative top's own port-clock check then failed on its sign-off outputs: the
``lyr_*`` port registers, on one leaf (``clkbuf_leaf_59_clk``), came 30.6 ps after the
mean arrival of the ``clk`` registers at SS, against the plan's 30 ps (released
derivative 11.5 ps). Its hold ECO stage now resizes the leaf buffer of every port
register beyond 25 ps from the mean, to the size and flavour that brings its port
registers nearest with the sinks' slew within 60 ps (``TOP_PORT_CLOCK_LIMIT``, which
only the derivative sets). The leaf went from LVT to SLVT ``BUFx12f`` (26.7 ps by the
stage's estimate), and the routed top kept func setup +35.2 ps at SS and hold +13.2 ps
at FF on the open extractor. Final DEF ``9cf2d26b5d03``. Signed off again on the
design files of db729ef, with the same verdict and figures to 0.1 ps, its port
registers came within 26.6 ps of the mean at SS (``make lanes4-checks``, every check
passing: flat timing +17.5 / +10.1 ps, chip SLVT 11.0%, scan shift through every
chain, four-state runs, floorplan).

The respin under the mended top
-------------------------------

The respin partition keeps clear of the top's wires inside its edge band by routing
blockages written from the top's DEF (``make lp-edge-reference``), and its port budgets
count half of the top's slack through each pin (``make lp-port-reference``). Written
from the mended top, the references changed (177 blockage rectangles against 166, and
the top's slack through ``psum_out_layer[0]`` from 28.3 to 19.9 ps), and the respin laid
out on them missed its own rules: one router marker where a blockage grown beside the
top's M5 wire came within 0.052 um of the pin ``scan_out[15]``, and 12 port registers
more than 10 ps from their released clock arrival (worst +13.1 ps on the router's
extraction, against -9.0 ps). The respin therefore keeps the references of release
1.2's top, and its wiring is measured against the mended top's wires instead:

::

    PASS edge_spacing: 809 places within 0.2 um of the top's wires in 4 instances, each at or above its layer's spacing

The nearest lie at the rule (0.032 um on M6, 0.024 um on M5, from the technology
LEF), and none is closer. The top's sign-off with the respin judges the rest.

The respin's routing gate
~~~~~~~~~~~~~~~~~~~~~~~~~

Since b753512 the recovery stage wrote the router's check with the blockages of the
top's edge wires in place to a report that it only counted, and the partition's gate
read the check written after the blockages were taken out. That hid 4 M5 shorts
against the blockages on the released layout (DEF 897d47fb7082), all under M6 pins on
the east edge (partition coordinates, um):

.. list-table::
   :header-rows: 1

   * - Pin
     - Marker on M5
   * - ``psum_out_data[6]``
     - (215.280, 58.165) to (215.304, 58.259)
   * - ``psum_out_data[24]``
     - (215.280, 61.621) to (215.304, 61.705)
   * - ``psum_out_data[44]``
     - (215.280, 65.077) to (215.304, 65.171)
   * - ``smp_out_data[122]``
     - (215.280, 81.269) to (215.304, 81.353)

The router could not reach these pins along M6: at ``[6]`` and ``[24]`` a blockage lay
on the pin's own track, and at ``[44]`` and ``[122]`` a VSS stripe ending at x 215.178
um kept its wide-metal spacing of 0.072 um. It came up from M5 instead, into the M5
blockage, which reached 0.3 um past the top's wire. The gate now judges the check with
the blockages in place (``recover.drc.rpt``) and the check of the saved layout
(``recover.saved.drc.rpt``), and it fails on the released layout (``gate FAIL func
router_drc: 4 router violations``). Placement opens the M5 blockage under every M6
signal pin on the east and west edges by that inward reach, which ends where the grown
top wire may begin, and the recovery stage checks that every blockage it takes out lies
inside a shape of the top's edge wires.

Measured in the final top against the top's M5 wires, the four places keep 0.264 um
(``u_part3``) and 0.88 to 2.79 um (the other partitions) on the released layout and on
the new one, against the rule of 0.024 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (DEF 897d47fb7082)
     - Now (DEF fbabe7993ed7)
   * - Router markers, blockages in place / as saved
     - 4 / 0
     - 0 / 0
   * - Routed setup at func SS / hold at func FF, open extractor
     - +4.1 / +2.4 ps
     - +3.1 / +3.4 ps
   * - Recovery stage, router's extraction, setup / hold
     - +2.2 / +4.9 ps
     - +2.3 / +5.0 ps
   * - Worst port register against its released arrival
     - -8.9 ps
     - -9.0 ps

The pictures ``ulcomb_top_scale-strip.png`` (the mended ECO's new cells marked),
``ulcomb_top_lanes4-route.png`` and ``ulcomb_part_lp-route.png`` beside this record
now show the layouts of release 1.4 (DEFs fb519510bfe0, 9cf2d26b5d03 and
fbabe7993ed7); those of earlier releases are in the history of the repository.

Releases rebuilt without change
-------------------------------

The build folder of this work was empty at its start. The layouts that release 1.4
takes unchanged came out with their recorded checksums: the frozen partition's GDS
(af3af117996f), the frozen top's DEF and GDS (52ac5fbbb855, 11cec2d43a21), the
changed partition's and changed top's GDS (99727dba45c5, 18dcddbbdc3d), and the
derivative partition's DEF and GDS (9e27a8a996e6, fe8c6155a0f4). The sign-off runs of
``ulcomb_part_eco`` and ``ulcomb_part_lanes4`` in this build gave SIGNOFF PASS with
their recorded figures (setup +5.5 ps and +0.4 ps), and the changed top's frozen check
(``--only frozen``) stopped as before on its tool item.

Sign-off of the respin and its top
----------------------------------

On the design files of 19a4f94, the respin first, then the top with its GDS and views::

    SIGNOFF PASS ulcomb_part_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=89.158 ... setup_slack_ns=0.003065 hold_slack_ns=0.003416 ... logic_power_mw=27.65

    SIGNOFF FAIL ulcomb_top_lp (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  routing  rules/Short/M5: 2 in .../routing/violations.txt: _0932_ and inst:u_part3 at 907.884 127.316 um, _0932_ and inst:u_part3 at 907.884 127.364 um
    PASS  ir       drop/VDD: 1.3673 % (at most 2); drop/VSS: 1.5544 % (at most 2)
    figures: ... power_mw=388.38 ... setup_slack_ns=0.003189 hold_slack_ns=0.013551 ...

The top net ``_0932_`` is a wire that the mended ECO routed on M5 down into
``u_part3``'s north edge band, 0.072 um beside the pin ``scan_out[15]``. Release
1.2's top had no wire there, so the respin, laid out against release 1.2's wires,
has its abstract blocked there, and the routing check, which reads the partition as
its abstract, sees a short. The respin's own shapes keep 0.072 um from the wire
(edge spacing, rule 0.024 um); the top's DRC on sampled windows passed. The own
checks of the respin and its top all pass: clock rules (worst port register -8.1 ps
at SS, -7.6 ps at FF), flat timing +0.0 / +7.9 ps, port clocks 29.1 ps at the top,
chip SLVT 6.1%, scan shift (top chains 1,644 to 1,652 flops), four-state runs, spare
reach, floorplan, the abstract's pins and supply pins, and the top's DEF equal to
the top with per-layer scaling.

The respin against the mended top's wires
-----------------------------------------

The respin was then laid out again against the mended top's edge wires, on the design
files of 56390b8 (merged as 6b356d3):

- ``flow/lp/top_edge.tcl`` is written from the mended top's DEF (fb519510bfe0, 181
  rectangles), with the reach to the edge at the wires' own width near the pins and
  the M5 blockage kept within 0.3 um of each piece's ends where placement opens it
  under an M6 pin (52 openings).
- The port budgets stay those written from release 1.2's top. At each of the 476
  partition pins the allowance that they give (half the top's slack less 4 ps) stays
  at least 7.7 ps below the mended top's slack as ``make lp-port-reference`` wrote it
  at 405f89e (least at ``psum_out_layer[0]``: 12.2 ps against 19.9 ps), so a respin
  that meets them leaves the mended top that much at each pin. Budgets written from
  the mended top are tighter at 198 pins and left the route stage 24 ps short.
- The port-clock step of the recovery stage repeats on the routed layout while a
  port register lies more than 8 ps from its released arrival. On the first layout
  with these references a single round left ``write_group[0]`` 12.0 ps late at FF by
  the stage's reading (11.5 ps on the open extractor): its leaf had not been beyond
  the threshold before the round, and routing the resized leaves moved it. Its leaf
  (``clkbuf_leaf_61_clk``) spreads over 34 um, and ``write_group[0]`` sits 6 ps later
  against its released arrival than ``write_group[1]`` beside it, since the released
  tree clocked them apart; no LVT or RVT size of the leaf buffer helped by a
  picosecond. A leaf buffer may now take an SLVT cell where no LVT or RVT size brings
  its port registers within the threshold, and where no size of the leaf does, the
  buffer above it takes the size that brings the port registers of all its leaves
  nearest: ``clkbuf_6_6__f_clk`` went from BUFx16f LVT to BUFx12f SLVT, and
  ``write_group[0]`` from +10.8 to +8.6 ps. Moving the register to another leaf
  within 30 um (best +8.3 ps) and a buffer of its own fed from above the leaf (best
  +11.2 ps) were tried and not taken.
- ``make lp-part-abstract`` passed the partition's constraints to every stage that
  it found out of date, so a run that reached the layout through it laid the respin
  out without its budgets. The views' constraints are now a variable of their own.

The respin (DEF 29023fcfbf0a, GDS 6eef30409c4f) routed with no router marker with the
blockages in place and none as saved, setup +2.4 ps and hold +2.0 ps on the router's
extraction. Its sign-off, run in a second checkout of 56390b8 and copied into this
build, whose DEF and GDS are byte-equal::

    SIGNOFF PASS ulcomb_part_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=89.478 ... setup_slack_ns=0.001975 hold_slack_ns=0.002056 ... logic_power_mw=27.97

The run was repeated in this build with ``--record`` on 00d0353 (the respin's design
files and layout unchanged) and gave the same verdict and figures, which stand in
``runs/signoff.csv``. Logic power is 27.97 mW against the bound of 28.26 mW (-10.9% of 31.40 mW); the tree
of this layout costs 0.23 mW more clock power than the last one's. Clock rules on
sign-off's outputs: worst port register -9.2 ps at SS (``write_weight[22]``, on the
leaf whose upper buffer was resized) and +8.2 ps at FF (``write_group[0]``), means
+1.0 and +2.4 ps. Edge spacing: 781 places within 0.2 um of the mended top's wires,
each at or above its layer's spacing.

The abstract
~~~~~~~~~~~~

The top's sign-off with that respin still failed its routing check, now on 2 M5
shorts with ``_0932_`` at ``u_part3`` and an M3 short and an M3 spacing marker with
two top wires at ``u_part0``'s north-west corner. None of them is between real
shapes: the abstract's shapes near the edges grow by the layout tool's default factor
to merge, and close a corridor that the respin left for a top wire wherever respin
wires run on both sides of it. The top's sign-off routing check was run alone
(``--only routing``) on abstracts written with smaller factors:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Markers that the check counts
   * - default factor (10)
     - 2 M5 shorts, 1 M3 short, 1 M3 spacing
   * - factor 4
     - 1 M3 short, 34 end-of-line keepouts at pins
   * - factor 2
     - 1,195 end-of-line keepouts, all on pins
   * - factor 0
     - 2,265 end-of-line keepouts at pins

With a smaller factor the shapes reach the pins, and a top wire that ends on a pin
breaks the end-of-line keepout against the respin's own wiring of that pin, which
the abstract cannot tell from other metal. The abstract is therefore now combined
(``flow/lp/abstract_corridors.py``, settings in ``flow/lp/abstract_settings.tcl``):
the default one, with the factor-2 one's shapes within 0.1 um of each corridor,
and no obstruction within 0.1 um of a pin that such a halo reaches (10 pins). With
the halo alone, the factor-2 shapes at the pins gave 32 keepout markers; keeping the
default shapes within 0.1 um of the pins left a sliver over ``_0932_``, which runs
0.07 um beside ``scan_out[15]``; and clearing only the halo cut a default shape
0.004 um short of an M4 pin on the west edge (4 spacing markers, one in each partition).

With that abstract, on the design files of 7727e60 (the top's DEF fb519510bfe0 as
before, its merged GDS 88507528c127)::

    SIGNOFF PASS ulcomb_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  routing  6 of 6 items passed
    PASS  ir       drop/VDD: 1.3674 % (at most 2); drop/VSS: 1.56 % (at most 2)
    figures: ... power_mw=389.65 ... setup_slack_ns=0.003189 hold_slack_ns=0.013551 ...

The run was made with ``--record``, so its figures stand in ``runs/signoff.csv``. The
own checks on its outputs pass: flat timing setup 0.0 ps at SS (at a scan lockup
latch, which borrows) and hold +9.6 ps at FF, port registers of the top within 29.1 ps
of the mean at SS (``clk``), chip SLVT 5.9% (partition 5.5%), scan shift through
every chain (partition chains 375 to 376 flops, top chains 1,644 to 1,648), four-state
runs, floorplan, spare reach (farthest 27.5 um), the abstract's outline, pins and
supply pins, and the top's DEF equal to the top with per-layer scaling. The open item
``ulcomb_top_lp:routing`` is closed.

