Top clock tree, routing and GDS
===============================

The top taken on from the placement record through the clock tree, routing
and GDS, with ``make top-clock top-route top-gate-route top-final top-bumps``,
against the partition's views written from its routed database (LEF, SS, TT
and FF Liberty, GDS of ``build/ulcomb_part/final``). The memory has a typical
view only and the partition is timed by its abstract, so every slack here is an
estimate, and the top's own sign-off does not time flat across the two levels.
From a placed database the three layout steps take about seven minutes on four
threads.

Clock tree
----------

The four partition clock pins stand 217 um apart on the partitions' north
edges, symmetric about mid-width. They leave the clock net while the register
trees of ``clk`` and ``pclk`` are built, and a placed H-tree of nine LVT
buffers then feeds them: a root at mid-width, a repeater halfway to each half,
one buffer between each pair of pins and a leaf above each pin, all on the
first strip rows, with the trunk nets at twice the width and spacing. Each
memory's clock gate stands in the pin channel beside the memory's clock pin.

The partition's own insertion delay is about 220 ps at SS, so the top's
registers must come some time after the partition pins. The window is set by
three port groups: the partitions' input hold wants at least 30 ps, the write
ports, fed from ``wr_dist`` at mid-width to all four partitions, want no more
than about 250 ps once routed, and the scan outputs, which come straight from
``u_part3`` with half a cycle of budget, want at least 150 ps. Delay buffers
beside the clock pin go ahead of whichever tree is early until the offset
meets its aim. In shift mode the ``pclk`` tree waits behind its own delay
buffers until its registers are level with the core's, because one tester
clock drives both.

The attempts, each timed at the end of the clock step on estimated wires at
SS (offset: mean register arrival minus mean partition pin arrival):

.. list-table::
   :header-rows: 1

   * - Tree
     - Partition pins (ps)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - What failed
   * - one trunk buffer per half, trees on named nets
     - 233
     - -507 / -24,192
     - -256
     - 242 ps trunk slew, memory pin slew 621 ps, scan input bound
   * - repeaters, memory gates, reset delays on the bare clock
     - 232
     - -250 / -27,869
     - -74
     - framer's gated branch 230 ps late
   * - no tree waits for hold, 19 um memory pin channel
     - 240
     - -165 / -13,223
     - -87
     - gated branches not levelled
   * - whole trees built, H-tree levelled to the full insertion
     - 233
     - -81 / -4,281
     - +10
     - write ports of ``u_part0`` and ``u_part3``
   * - partitions off the net, offset 128 ps
     - 340
     - -14 / -45
     - +10
     - scan outputs
   * - offset 154 ps
     - 314
     - +5 / 0
     - +10
     - (routed: scan outputs, offset 64 ps once extracted)

Estimated wires make the register trees about 90 ps longer against the H-tree
than extraction finds them, so the aim on estimated wires is now 250 ps, which
gave 200 ps between the port registers and the partition pins once routed.

Routing and GDS
---------------

Routing uses M2 to M7, and the routed repair runs three rounds on extracted
parasitics. The GDS is streamed with the kit's layer map, and the routed
partition's own cells are then copied in by name (173 cells shared with the
kit's, 24 added, none renamed).

The router leaves about 480 markers, of which 450 are shorts between the top's
wires and the partition's obstruction on M5 and M6 at the partition pins. The
partition's abstract covers each used layer over the whole outline, pins
included, 23 nm past its edge, so no wire can reach a pin without overlapping
it. Routed against an abstract of the same routed partition that keeps the real
shapes within 1 um of its edge (a trial outside the sign-off configuration,
``build/ulcomb_top/trial_edge``), the top routed with no marker at all, with
setup +25.7 ps and hold +10.1 ps in the flow's extraction. Until the
partition's view changes, routing, DRC and LVS of the top fail on these
crossings.

Two faults of the top's own grid were found and fixed on the way. M7 straps
that straddled a partition edge got two via arrays, one to the top's M6 rail
ending there and one to the partition's M6 pin starting there, and broke the V6
cut spacing 112 times; the M7 offset is now the first that keeps every pair
1 um off each partition edge. The 16 um memory pin channels had lost their
rows to the tap step, which left the memories' clock gates and read registers
36 um from their pins.

Power and IR drop
-----------------

The bumps are 16 um pads, each rail's 50 um apart along a row, in rows 50 um
apart, with the rails alternating along a row and from row to row. Their feed
points are the M9 strap points under each pad, 4 um apart, which
``flow/ulcomb_top/bumps.tcl`` writes from the routed DEF into ``[power]`` of the
sign-off configuration. Each memory is counted at its own figure plus 3 mW.

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - VDD drop
     - VSS drop
     - Run
   * - three rows, M8 and M9 every 25 um
     - 3.51%
     - 4.01%
     - ``build/signoff-top-full``
   * - four rows
     - 2.01%
     - 3.29%
     - ``build/signoff-top-ir``
   * - four rows, order flipped from row to row
     - 1.88%
     - 3.25%
     - ``build/signoff-top-ir``
   * - four rows, flipped, M8 and M9 every 12.5 um
     - 1.67%
     - 1.59%
     - ``build/signoff-top-after``

The four rows above were judged at 30.9 mW: 25.2 mW in the eight memories and
the top's own logic. The partitions counted nothing then, because their power
comes from their own whole sign-off run, which did not exist yet. With that
run in place the top counts 397.7 mW, and the drop is at the partitions' pins
(see Sign-off).

Sign-off
--------

The whole run ``build/signoff-top-full`` (35 minutes on four cores) judged the
layout at the end of the clock table above, with three rows of bumps. It gave
SIGNOFF FAIL on equiv, rtl, structure, crossings, routing, ir, drc, lvs,
slack, electrical, constrained, levels and record:

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 171 s
           fail setup/func/SS: -0.002837 ns (at least 0), bfw_tdata[44] to u_sect_buf.entry_data[0][44]$_DFFE_PP_/D
           fail hold/shift/SS: -0.11516 ns (at least 0), u_cfg_sync.config_toggle$_DFFE_PP_/QN to u_cfg_sync.u_config_sync.meta$_DFF_P_/D
   FAIL  electrical   12 of 13 items passed, 158 s
           fail port_buffers: 36 ports meet logic with no buffer or pad between: apb_paddr[0], ...
   FAIL  crossings    1 of 3 items passed, 172 s
           fail reset/rst_n: presetn to u_rst_sync.u_apb_sync.meta: stage 1 of 2 ... feeds scan_lockup_0, u_rst_sync.u_apb_sync.sync
   FAIL  constrained  18 of 19 items passed, 245 s
           fail crossings/func: clk to pclk: no bound on the paths to u_cfg_sync.apb_status[22]$_DFFE_PP_/SI
   FAIL  ir           0 of 2 items passed, 583 s
           fail drop/VSS: 4.005 % (at most 2), 28 mV at clkbuf_leaf_10_clk (372.6, 172.26)
   FAIL  drc          3 of 5 items passed, 2365 s
           fail rule/V5.S.1-2-3: 7 of 'Min. spacing between V5 : 33nm' at (549.20, 122.90) ...
   FAIL  lvs          6 of 7 items passed, 354 s
           fail shorts: 23 shorts: net5477 to scan_out[0], ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail ulcomb_part: no run of its own has judged this GDS

The fixes that followed: a buffer on every port, placed once the chains are
stitched; the reset synchronizer's first stage kept off the end of the APB
chain segment; a one-period ``pclk`` bound, with no hold check, on the
functional scan input into the APB flops in place of a false path; the
``pclk`` tree set ahead of the core's for shift mode; the handshake crossings
listed in the configuration; the grid and bumps above; and setup repair
allowed to rebuild logic. Partial runs of the timing, logic-structure,
crossing and layout checks then judged each rebuilt layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - ``signoff-top-after``
     - ``signoff-top-after3``
   * - setup slack, func, SS / TT / FF (ps)
     - -2.8 / +120.8 / +167.2
     - -15.5 / +127.1 / +170.3
     - +15.2 / +127.9 / +179.0
   * - hold slack, func, SS / TT / FF (ps)
     - +23.5 / +18.3 / +10.5
     - +12.8 / +9.7 / +5.3
     - +21.2 / +14.1 / +8.2
   * - hold slack, shift, SS / FF (ps)
     - -115.2 / -95.0
     - -13.1 / -16.1
     - +21.2 / +5.0
   * - setup slack, shift, SS (ps)
     - +4,394
     - +4,358
     - +4,398
   * - clock latency, skew (ps)
     - 334, 27.7
     - 438, 63.3
     - 390, 54.6
   * - port register skew (ps)
     - 15.7
     - 8.5
     - 9.1
   * - clock slew at TT (ps)
     - 27.7
     - 30.5
     - 31.3
   * - electrical, crossings, constrained
     - fail
     - pass
     - pass
   * - power (mW)
     - 30.9
     - 30.9
     - 397.7
   * - IR drop
     - 4.01%
     - 1.67%
     - 3.49%
   * - router markers
     - 478
     - 490
     - 489

In ``signoff-top-after`` the setup miss was inside the parser
(``u_bfw_parser.product[0]`` to ``state[2]``, 15 gates), and the shift-mode
hold miss was the status toggle into its ``pclk`` synchronizer, with ``pclk``
42 ps behind ``clk`` once routed. With logic rebuilt by setup repair and
``pclk`` aimed 50 ps ahead on estimated wires, ``signoff-top-after3`` passed
all 36 slack items.

Between those two runs the partition's own whole run passed, and its 91.7 mW
for each copy entered the top's power. The drop then moved to the partitions'
pins (``drop/VSS: 3.4924 % (at most 2), 24.4 mV at u_part3 (769.558,
61.633)``), where each partition's current comes down the M7 straps. A trial
with M7 straps of 1.088 um in place of 0.544 um (``build/signoff-top-after4``)
took the drop only to 2.58% on VDD and 3.37% on VSS, and its new routing
missed hold by up to 9.4 ps (shift, SS, the status toggle again) and 2.7 ps
(func, FF, ``scan_in[15]`` into ``u_out_fmt.lyr_data[8]``), so the straps stay
at 0.544 um and the committed flow is that of ``signoff-top-after3``. The IR
drop at the partitions is open: the share of it that lies in the top's stack
above the partitions' M6 pins, against the M9 straps and the bumps, has not
been measured.

Not checked or still open
-------------------------

* The partition abstract covers its own pins (above); routing, DRC and LVS of
  the top fail on it.
* ``equiv`` and ``rtl`` fail on the partitions' scan inputs, which the
  stitched chains rewire on purpose; the configuration's ``[[inserted]]`` entry
  names ports only.
* ``structure`` fails on 26 bits of ``apb_pwdata`` that no register reads.
* ``levels`` was judged only in the whole run, before the partition's own
  whole run existed (it has passed since).
* Static IR drop is 3.49% against the top's share of 2.0% since the
  partitions' power is counted.
* ``drc``, ``lvs``, ``equiv``, ``rtl`` and the function checks were not run
  again after the first whole run.
* ``record`` wants a row in ``runs/signoff.csv`` from a run with ``--record``.
* Flat timing across both levels was not run; the top's slack rests on the
  partition's Liberty.
* DRC was run only in the whole run, on 339 of the die's 1,691 windows.

Partition LEF with open edges
-----------------------------

The partition's LEF blocked every layer it uses over the whole partition and
a little past its edges, pins included, so each top wire that reached a
partition pin shorted the blockage: about 450 of the 483 router markers, the
8 DRC markers and the 23 LVS shorts of the first whole run. The LEF is now
written with its edges open (a hook of the tool layer) and every top stage
after the floorplan is redone when the LEF changes, which it was not before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Blocked LEF (first whole run)
     - Open edges (``build/signoff/ulcomb_top``)
   * - Router markers / DRC
     - 483 / 8
     - 0 / 0
   * - LVS
     - 23 shorts
     - clean
   * - Setup, func, SS
     - -2.8 ps
     - +4.9 ps
   * - Hold, worst
     - -115.2 ps (shift, SS)
     - -2.6 ps (shift, FF)
   * - IR drop
     - 4.0%
     - 1.96%, the top's own 31.1 mW only

Lines from that run::

    FAIL  slack   fail hold/shift/FF: -0.00264 ns (at least 0), u_cfg_sync.config_toggle$_DFFE_PP_/QN
                  to u_cfg_sync.u_config_sync.meta$_DFF_P_/D; 1 of 5019 endpoints miss
    PASS  ir      drop/VSS 1.9584 % (at most 2), 13.7 mV at clkbuf_0_clk (373.572, 163.62)
    FAIL  levels  ulcomb_part: no run of its own has judged this GDS
    SIGNOFF FAIL ulcomb_top (not signed off): 25 passed; failed: equiv, rtl, slack, levels

The run's ``equiv`` and ``rtl`` ended in an error on a trial ``[[inserted]]``
entry that named the partitions' scan inputs, which the configuration takes
for ports only; the entry is gone and the failing items stand in
``signoff/pending``. The partitions' power did not enter the drop because the
``levels`` check failed: the partition's GDS had been streamed again when the
top was rerouted, after the partition's passing run. With that power counted,
an earlier layout read 3.49%, which stays open. Flat timing on this layout
(``make flat-timing``) meets hold in both modes and misses setup by 7.4 ps at
SS on one of the top's own paths in the project's extraction, where sign-off's
extraction meets it.
