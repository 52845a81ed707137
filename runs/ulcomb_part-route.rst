Partition clock tree and routing
================================

The partition taken on from the placement record through the clock tree,
routing and GDS, on the RTL of commit fd0b2ac (the Booth-coded lanes of
2036b00 and three small changes to the write port and read strobes), with
``make part-clock
part-route part-gate-route part-final part-abstract``. From an empty build
folder the whole flow, synthesis to GDS and views, takes about three minutes
of wall time on four threads. The sign-off configuration in ``signoff/`` lacks
port budgets and the scan entry, so the sign-off figures below come from a
copy of it with the entries proposed at the end of this record; the memory has
a typical view only, so every figure that touches it is an estimate.

Clock tree
----------

The clock enters at mid-width on the north edge. The tree is built in LVT
buffers (BUFx4 to BUFx12f) with skew bounded at 20 ps and a slew aim of 45 ps,
and the constraints are read again once it stands, so that the port budgets
count from the tree's mean arrival. Setup and hold are then repaired at the
slow and fast corners together, hold with a margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - RVT tree, scan enable from the clock source
     - LVT tree, scan enable from the mean arrival
   * - Insertion delay at SS
     - 328 to 339 ps
     - 249 to 259 ps
   * - Skew of the tree
     - 11.4 ps
     - 9.8 ps
   * - Hold buffers added with the tree
     - 3,090
     - 2,747
   * - Setup WNS / hold WNS after repair
     - +0.3 / -21.0 ps
     - +6.6 / +10.0 ps

The first tree took its hold buffers mostly on the scan enable: the flow timed
``scan_en`` as a free input with a delay from the clock source, so after the
tree every SE pin missed hold by up to 265 ps. Timed from the mean arrival, as
the shift constraints time it, those misses are gone. The routed design holds
3,466 hold buffers in chains. About 720 chains end at the inverters that drive
the memories' write data, because the memory model asks for 50 ps of hold at
every corner and its typical view serves the fast corner too; about 500 end at
scan inputs between flops of different clock branches, and about 270 at
functional data pins.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations
     - 0
   * - Wire length
     - 267,151 um on M2 to M6
   * - Standard cells (no taps or fill)
     - 39,178, of which 8,140 SLVT (20.8%)
   * - Utilization (sign-off's figure)
     - 67.8%
   * - Setup WNS, ``func``, SS and FF, flow's extraction
     - +7.9 ps
   * - Hold WNS, SS and FF, flow's extraction
     - +10.7 ps

After the detailed route, a hook of the tool layer repairs setup and hold on
extracted parasitics and reroutes what it changed. The routed partition passes
the CI gate in both modes (``make part-gate-route``), and equivalence checking
proves the routed netlist equal to the RTL with ``scan_en`` at 0 and the scan
outputs taken off both sides (``make part-equiv-route``). The gate's two new
items were each run once on a bad input and failed: a copy of the router's
report with one short (``FAIL func router_drc: 1 router violations``), and a
copy of the database with the wires of one net removed (``FAIL func routed: 1
nets without wires``).

``make part-ci`` from an empty build folder ran synthesis to the views in
about 5 minutes of wall time. Its last step, the early sign-off, fails on the
configuration as it stands (see below).

Cause and fix
-------------

* Sign-off's first routed run failed power, IR drop and parasitics on the
  sixteen bank tie nets, whose names carried the bank's escaped instance name
  and later equalled their cell's name, which no Verilog reader takes. They are
  now ``bankN_tie`` and ``bankN_tie_lo``.
* The reset's budget of 500 ps left its port register 158 ps and a hold window
  that repair could not meet (-21 ps at SS). It is now 450 ps, like the bundle.
* Scan chains now start and end on ungated flops, so the scan ports' windows
  are those of ungated port registers.
* Sign-off then found the input windows of the west port registers 0.5 ps
  short at the slow corner (``smp_in_data[85]`` to ``smp_west_data[85]``):
  the placer had left some of them up to 70 um from their pins, drawn by their
  readers in the middle band. Placement now pulls every bundle register beside
  its pin, and the routed setup slack in the flow's extraction rose from
  +2.7 ps to +7.9 ps.

Sign-off
--------

Sign-off ran on the routed database twice, each time on the timing, layout,
decks and logic groups with the copied configuration (11 to 13 minutes on four
cores).

The first run, on RTL 2036b00 before the last two fixes above, passed 18
groups and failed three: ``equiv`` and ``rtl`` on the scan outputs and the
next states of the 5,937 scan flops, because the copy had no
``[[inserted]]`` entry yet, and ``slack``, setup at SS by 0.47 ps on
``smp_in_data[85]``.

The second run, on RTL fd0b2ac with the port registers at their pins and the
copy holding the scan entry, gave SIGNOFF PARTIAL with 21 groups passed and
none failed: lock and the function group were left out.

.. list-table:: Sign-off figures, second run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (worst of modes and corners)
     - +11.7 ps
   * - Hold slack (worst of modes and corners)
     - +10.3 ps
   * - Clock latency / skew / port-register skew
     - 221 ps / 13.8 ps / 7.1 ps
   * - Clock slew at the typical corner
     - 29.8 ps (limit 60 ps)
   * - Power
     - 43.2 mW, 13.5 mW of it in the memories
   * - Static IR drop
     - 0.96% (limit 1.0%), 6.7 mV
   * - Utilization
     - 67.7%
   * - Router and DRC violations
     - 0 and 0, besides 20,045 markers of rules that stock blocks break too
   * - Equivalence and rtl
     - proved with ``scan_en`` at 0; 3 of 19,232 rtl points rest on 20,000
       random cycles

The IR drop is within 0.04 points of its limit, with the memories counted at
what their Liberty states. The grid was not sized to the measured power yet.

Grid and repair settings
------------------------

Two changes followed the second sign-off run.

* The IR drop of 0.96% peaked at the port registers and input buffers along
  the west edge, fed through the M1 and M2 rails between M5 straps 5.4 um
  apart. The M5 pitch is now 2.7 um. A build with the same flow and RTL then
  dropped 0.30% (IR and slack groups alone), with setup +6.9 ps and hold
  +9.8 ps at sign-off.
* A sign-off run on a routed database older than the RTL (commit c9f6115
  adds the reset to ``write_started``'s load) failed ``equiv`` and ``rtl`` on
  that one register, as it should. To keep every next state paired with
  synthesis, the tool layer's settings now hold the synthesized logic and its
  reset gates through repair.

``signoff/ulcomb_part.toml`` now holds the port budgets and the scan entry
(commit 5fbaa93), and ``make part-ci`` passes from synthesis to the early
sign-off (SIGNOFF PARTIAL, 5 groups) in about 4.5 minutes.

.. list-table:: Sign-off of the current routed partition, RTL c9f6115
   :header-rows: 1

   * - Figure
     - Before the grid change (RTL fd0b2ac)
     - Current
   * - Groups passed (timing, layout, decks, logic)
     - 21 of 21
     - 21 of 21
   * - Setup / hold slack
     - +11.7 / +10.3 ps
     - +7.1 / +9.5 ps
   * - Static IR drop
     - 0.96%
     - 0.31%
   * - Power
     - 43.2 mW
     - 43.7 mW
   * - Clock latency / skew / port-register skew
     - 221 / 13.8 / 7.1 ps
     - 248 / 18.1 / 9.6 ps
   * - Utilization
     - 67.7%
     - 68.0%
   * - SLVT share of the standard cells
     - 20.8%
     - 22.1%
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0

The current run is ``signoff run signoff/ulcomb_part.toml --only
timing,layout,decks,logic`` on the database built by ``make part-ci
part-final`` (13.6 minutes on four cores). The SLVT share has risen with each
round of repair and is 2.9 points inside the specification's limit.

Not checked
-----------

The function group (bench, gate simulation, coverage, mutants) and lock were
not run here. The scan chains were not shifted in simulation. The memories' power and
timing rest on their typical view. Utilization is 5.7 points over the 62% at
which the outline was fixed (see the placement record); the floorplan check
judges the placed DEF, which is at 66.1%.

Open
----

The hold buffers on the memories' write data (1,981 of the 3,466) are the
largest single cost of the clock stage. A trial that hangs each memory's clock
gate two levels higher in the tree cut the fast-corner hold misses on write
data before repair from 745 to 36, for 44 ps less setup slack on the address
pins, but it loaded the upper tree and moved other registers' arrivals, so an
output port path missed by 18.8 ps before repair. It is not in the flow.

Configuration entries used
--------------------------

The sign-off runs above used ``signoff/ulcomb_part.toml`` with these entries
added; the file itself is not changed here.

.. code-block:: toml

   [[timing.port]]
   name = "smp_in_*"
   input_ns = [0.0, 0.45]
   driver = "BUFx4_ASAP7_75t_R"

   [[timing.port]]
   name = "psum_in_*"
   input_ns = [0.0, 0.45]
   driver = "BUFx4_ASAP7_75t_R"

   [[timing.port]]
   name = "smp_out_*"
   output_ns = [0.0, 0.45]
   load_ff = 5.0

   [[timing.port]]
   name = "psum_out_*"
   output_ns = [0.0, 0.45]
   load_ff = 5.0

   [[timing.port]]
   name = "wr_*"
   input_ns = [0.0, 0.40]
   output_ns = [0.0, 0.40]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 5.0

   [[timing.port]]
   name = "rst_n"
   input_ns = [0.0, 0.45]
   driver = "BUFx4_ASAP7_75t_R"

   [[timing.port]]
   name = "clk"
   driver = "BUFx4_ASAP7_75t_R"

   [[timing.port]]
   name = "scan_*"
   modes = ["func"]
   input_ns = [0.0, 0.45]
   output_ns = [0.0, 0.45]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 5.0

   [[timing.port]]
   name = "scan_en"
   modes = ["shift"]
   input_ns = [0.0, 5.0]
   driver = "BUFx4_ASAP7_75t_R"

   [[timing.port]]
   name = "scan_*"
   modes = ["shift"]
   input_ns = [0.0, 4.0]
   output_ns = [0.0, 4.0]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 5.0

   [[inserted]]
   hold = { scan_en = 0 }
   ports = ["scan_in*", "scan_out*"]
   stage = "layout"
   reason = "scan flops replace the synthesized flops after the floorplan and are stitched into sixteen chains after the first global placement"
