Hand-off views
==============

The uplink combiner goes to chip integration as the hard block ``ulcomb_top``,
which holds four copies of the hard partition ``ulcomb_part``. ``make handoff``
writes the views of both levels into ``build/handoff``, once for the frozen
design, once for the design with the late change (the saturating
partial-sum add), once for the derivative for one 50 MHz carrier (four
lanes), once for the changed top with per-layer output scaling and once for
the power recovery respin of the partition under that top, from the committed files and the build and sign-off runs that they
make. It lists every file with its size, checksum, origin and the
commit in ``runs/handoff-manifest.csv``. The GDS streams carry no write time,
so one layout always gives the same checksum.

Views
-----

Each folder ``build/handoff/DESIGN/LEVEL`` (``DESIGN`` is ``frozen``,
``changed``, ``lanes4``, ``scale`` or ``lp``, ``LEVEL`` is ``ulcomb_part`` or ``ulcomb_top``)
holds these files.

==================  =================================  ================================================
View                File                               Made by
==================  =================================  ================================================
GDS                 ``LEVEL.gds``                      the flow's final stage: the routed DEF streamed
                                                       with the kit's cell layouts; the top's has the
                                                       partition's own GDS merged in
LEF                 ``LEVEL.lef``                      an abstract of the routed database, every used
                                                       layer blocked inside a 1 um border, pins exact
Liberty             ``LEVEL_SS.lib``, ``_TT``,         a timing model of the routed database with its
                    ``_FF``                            extracted wires and built clock tree, one corner
                                                       a session
Netlist             ``LEVEL.v``                        the sign-off run's final netlist, scan stitched,
                                                       no supply pins
SPEF                ``LEVEL_SS.spef``, ``_TT``,        the sign-off run's extraction of the final
                    ``_FF``                            layout, one corner each
SDC                 ``LEVEL_func.sdc``,                the mode's constraints, read on the routed
                    ``LEVEL_shift.sdc``                database at SS and written back
==================  =================================  ================================================

The top's netlist and SPEF cover the top's own cells and nets, with the
partitions as instances. Timing of the whole block reads the top's files and,
for each of ``u_part0`` to ``u_part3``, the partition's netlist and SPEF, as
the flat timing check of the project does.

The project's SDC counts port budgets from the mean clock arrival at the port
registers, which a procedure of the sign-off installation finds on the built
tree. The SDC in the hand-off has those budgets written against the register
clock pin that the procedure chose, so it reads without that procedure.

Clocks and port budgets
-----------------------

``clk`` runs at 1474.56 MHz (678.168 ps) and ``pclk`` at 100 MHz. In
``func`` they are unrelated, and every path between them is bounded by one
core period, because the configuration and status words cross by a toggle
handshake. In ``shift`` one 100 MHz tester clock drives both pins.

=============  ===========  ==============================
Ports          Direction    Budget in ``func``
=============  ===========  ==============================
``fft_*``      in           270 ps
``lyr_*``      out          340 ps
``bfw_*``      in and out   305 ps
``apb_*``      in and out   5 ns on ``pclk``
``scan_*``     in and out   339 ps (no data in ``func``)
=============  ===========  ==============================

Inputs have minimum delays of 0. ``rst_n`` and ``presetn`` are asynchronous
and reach only their synchronizers. The derivation is in the *Plan of the
uplink combiner*, section Port budgets, and the partition's own budgets (450
ps on the sample and partial-sum ports, 400 ps on the write port) hold inside
the block.

Scan and test mode
------------------

``scan_en`` and ``test_mode`` are 0 in ``func`` and 1 in ``shift``. In
``shift`` every clock gate is open through its test enable, and the reset
synchronizers are bypassed. There are 16 chains, ``scan_in[k]`` to
``scan_out[k]``. Chain ``k`` runs through chain ``k`` of ``u_part0``,
``u_part1``, ``u_part2`` and ``u_part3`` in that order, and then through the
top's own segment of ``clk`` flops. Chain 0 also passes a lockup latch on
``clk`` into the ``pclk`` flops of the APB side, and a lockup latch on
``pclk`` into one last ``clk`` flop, so that every ``scan_out`` pin is driven
from a ``clk`` flop. Only shift is timed; capture is not a timed mode.

Power and IR drop
-----------------

One always-on domain, ``VDD`` and ``VSS``. The top's supply pins are its M9
straps, and the chip places 16 um bumps in rows 50 um apart, rails
alternating every 25 um along a row, over the block. The static drop limit is
3% a rail from the bumps: 1.0% inside a partition and 2.0% at the top, with
the partitions' current counted. Each SRAM is counted at 3 mW on top of what
its Liberty gives. The sign-off figures are in the README.

The derivative
--------------

The derivative's views (``lanes4``) have the same ports, clocks, modes, budgets,
scan order and supplies as release 1.0's. What differs at its ports is listed in
the *Interface of the uplink combiner*, section The derivative for one 50 MHz
carrier: the ``ID`` word gives 4 lanes, a vector takes 32 cycles, and a vector
that starts less than 32 cycles after the previous one is dropped and counted.
Its partition is 206.982 x 117.18 um, and its top 885.168 x 175.50 um with
9.018 um channels. The bumps keep the same rows and pitch over the smaller
die, 70 a rail. Its top takes a hold ECO after routing: the router's hold repair, on the
open extractor's parasitics with margins of 10 ps, added 218 buffers, all of
them on the paths into the 16 scan inputs of ``u_part0``, and resized 151 cells. They are in its netlist, SPEF
and views like any other cell.

Per-layer output scaling
------------------------

The views under ``scale`` are those of the changed top with per-layer output
scaling. Its partition is the late change's, so ``scale/ulcomb_part`` holds
the same files as ``changed/ulcomb_part``. Ports, clocks, modes, budgets,
supplies and the bump plan are those of release 1.0. What software sees is in
the *Interface of the uplink combiner*, section Per-layer output scaling: the
registers at 0x020 to 0x02C, ``STATUS.LSHIFT_HELD``, ``SCALE`` as a write
alias and ``ID`` revision 0x02. ``CFG_MATCH`` is the mended one of release 1.4, as
are those of the derivative and the respin's top.

The top is an ECO on the late change's routed top, so an integrator who has
placed that block keeps its outline, pins, pin order and the places of the
partitions and memories. Of the 16,694 standard cells of that layout, 16,531
(99.02%) are where they were, 91 cells beside the new logic moved
by at most 5.9 um and 72 cells are gone; 2,913 cells are new, among them 569 scan flops
and 10 lockup latches. The top's own segment of each scan chain grows from 106
to 133 flops to 144, so chain ``k`` is 1,628 to 1,632 flops long in all,
and the order of the partitions in each chain is unchanged. The run record
*Per-layer output scaling on the routed top* (runs/) gives the stage.

The power recovery respin
-------------------------

The views under ``lp`` are those of release 1.4: the respun partition
(``lp/ulcomb_part``) and the top with per-layer scaling with it in its four
places (``lp/ulcomb_top``). The partition has the late change's function, ports,
pins and pin order, outline, supply pins, routing layers, clocks, modes and
budgets; its clock gates, clock tree, placement and cells are new, and it
carries 37 spare clusters (*Plan of the uplink combiner*, section Power
recovery respin of the partition). The top's DEF is that of ``scale`` byte for
byte and its GDS is that layout with the respun partition's GDS merged in; its
netlist and SPEF are those of ``scale``, and its Liberty models are written again
with the respun partition's views. An integrator who has placed release 1.2's
block keeps its outline, pins, grid and bump plan.

Three things differ at the partition's boundary. Its abstract's shapes in the
1 um edge band are the respin's own: the respin keeps clear of the mended top's
wires that reach into that band, its abstract keeps a corridor open around each
of those wires (with a finer abstract's shapes within 0.1 um of them and none
within 0.1 um of the 10 pins beside them), and its obstructions differ from the
released abstract's (an open item, ``signoff/pending``). A top that routes new
wires into the band must check them against the respin's own layout, since the
abstract near those pins shows less metal than the respin has. The mended top's
wires in that band were measured against the respin (*CFG_MATCH mend on the
delivered tops*, runs/). The scan chains are stitched anew, so their lengths
differ: 375 to 376 flops in each of the partition's chains, 1,644 to 1,648 in
each chain of the top (scan shift of the layout of 56390b8). And the views'
port timing is the respin's own, which the flow kept within half of release
1.2's top slack of the released partition's at each port. The port registers'
clocks stay within 10 ps of their released arrivals (worst -9.2 ps at SS,
+8.2 ps at FF, on the sign-off outputs of 56390b8).

Limits of the views
-------------------

* The SRAM has a typical-corner view only. Its timing at SS and FF is the
  typical figure with a 10% derate each way, so every figure that touches a
  memory, in the Liberty models too, is an estimate.
* Timing was signed off at SS and FF in both modes. The TT Liberty and SPEF
  are given for power and for the integrator's own analysis; TT was not
  signed off.
* One set of extraction rules serves every corner in sign-off, so a level's
  three SPEF files are the same file under three names (one checksum in the
  manifest). Each SPEF carries the date of the sign-off run in its ``*DATE``
  line, so its checksum changes with every run: the clean-clone run at
  72b63f6 gave SPEF files equal to the earlier ones but for that line (run
  record "Clean-clone sign-off at 72b63f6").
* The Liberty models leave out path exceptions given with ``-through`` or
  ``-to``, so they can be tighter than the block.
* The partition's models are written with no outside driver on its clock
  port. The top's constraints give ``clk`` and ``pclk`` an outside driver;
  the top's models written with the clocks undriven (a run at commit fadfde9
  with the driver taken off the clock ports) came out byte for byte equal to
  the hand-off ones at SS, TT and FF for both designs, so no driver delay is
  counted into their arcs.
* The power figures come from a run without cell delays and leave glitch
  power out.
