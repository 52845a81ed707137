Bank placement on routed timing
===============================

The sixteen banks take 41% of the partition, and where they stand decides how
far the bank reads, the write port and the 200-bit bundle must run. Wirelength
estimates track timing poorly, so we compared arrangements on routed timing
with the flow's own extraction, the one the CI gate uses. Every run used the
RTL of c9f6115, the flow of commit b80cdc3 and the outline of
215.73 x 126.90 um, and went from the same synthesized netlist through
``make part-route part-gate-route``.

Each arrangement is one value of ``bank_arrangement`` in
``flow/ulcomb_part/config.tcl``, which ``floorplan.tcl`` reads:

.. list-table::
   :header-rows: 1

   * - Setting
     - Banks
     - Lanes and bundle
   * - ``facing_rows`` (kept)
     - Two rows of four facing pairs along the north and south edges. Bank 2i
       is in the north row and bank 2i+1 in the south row, both in column i.
     - Middle band, lane i between its two banks
   * - ``lane_pairs``
     - The same two rows, with the two banks of lane i facing each other
       across one pin channel, lanes 0 to 3 in the north row and 4 to 7 in
       the south row
     - Middle band, lane i beside its channel
   * - ``north_block``
     - Both rows along the north edge, bank 2i above bank 2i+1 in column i,
       2 um apart
     - A band of 38 um along the south edge

All three keep the facing pairs, the read registers in the pin channels, the
bundle pins on the west and east edges, the write port and scan pins on the
north edge, and the partial-sum fence at mid-width. Turning the banks by 90
degrees, so that their pins face the band, was not tried: the banks' M4 supply
pins would then run parallel to the M5 straps and never meet them.

How they were judged
--------------------

All three were routable in the trial route after placement, with the same
order of crowding, so all three went on to detailed routing. The flow is fast
(about a minute from floorplan to routed gate), and a single placement draw
moves slack by several picoseconds, so each arrangement was routed three
times: with the flow as committed and with ``-random_seed 2`` and
``-random_seed 3`` added to its ``global_placement`` line. The routed figures
come from a session that reads the routed database and extracts it as the
gate does. Slack is setup at the slow corner in ``func`` unless marked.

.. list-table:: Routed results, committed flow (first draw)
   :header-rows: 1

   * - Figure
     - ``facing_rows``
     - ``lane_pairs``
     - ``north_block``
   * - Wirelength after placement (HPWL)
     - 243,882 um
     - 237,824 um
     - 235,275 um
   * - Wirelength after routing
     - 269,620 um
     - 263,708 um
     - 262,538 um
   * - Setup WNS / TNS
     - +5.8 / 0 ps
     - +4.6 / 0 ps
     - +2.9 / 0 ps
   * - Hold WNS at SS / FF
     - +14.8 / +4.9 ps
     - +26.6 / +6.5 ps
     - +16.2 / +5.0 ps
   * - Bank read (memory to its registers)
     - +295.8 ps
     - +316.7 ps
     - +308.4 ps
   * - Read register to lane
     - +98.7 ps
     - +155.7 ps
     - +133.4 ps
   * - Bundle, pin to west register
     - +5.8 ps
     - +7.2 ps
     - +11.2 ps
   * - Bundle, west register to the partial-sum add
     - +53.6 ps
     - +26.0 ps
     - +50.4 ps
   * - Bundle, east register to pin
     - +16.9 ps
     - +13.4 ps
     - +21.2 ps
   * - Congestion, trial route after placement
     - tightest 131%, 113 tracks over 115%
     - tightest 115%, 3 tracks over 115%
     - tightest 130%, 94 tracks over 115%
   * - Detailed route, violations after the first pass / at the end
     - 1,665 / 0
     - 1,746 / 0
     - 1,660 / 0
   * - Hold cells
     - 1,593 (107.5 um2)
     - 1,910 (123.9 um2)
     - 1,886 (127.8 um2)
   * - Utilization (cells, taps, banks)
     - 62.1%
     - 62.3%
     - 62.2%

.. list-table:: Three placement draws of each arrangement
   :header-rows: 1

   * - Figure
     - ``facing_rows``
     - ``lane_pairs``
     - ``north_block``
   * - Routed setup WNS, each draw
     - +5.8, +17.2, +7.9 ps
     - +4.6, +2.5, -8.2 ps
     - +2.9, +2.4, -4.1 ps
   * - Routed setup TNS, each draw
     - 0, 0, 0 ps
     - 0, 0, -35.4 ps
     - 0, 0, -68.6 ps
   * - Mean routed WNS
     - +10.3 ps
     - -0.4 ps
     - +0.4 ps
   * - Mean HPWL after placement
     - 242,050 um
     - 236,458 um
     - 236,217 um
   * - Mean wirelength after routing
     - 268,650 um
     - 262,258 um
     - 264,373 um
   * - Mean setup WNS after placement (estimated wires, ideal clock)
     - +18.7 ps
     - +22.7 ps
     - +23.6 ps
   * - Hold cells, each draw
     - 1,593, 1,796, 2,160
     - 1,910, 2,425, 1,944
     - 1,886, 2,133, 1,639

Routed timing favours ``facing_rows``: it was the only arrangement whose
routed setup slack was positive in every draw, with the best mean, and it
stays the default. Wirelength ranked them the other way. ``north_block`` and
``lane_pairs`` are 1.6% to 2.4% shorter after placement and after routing, and
the timing estimated at placement put them ahead as well.

Why the rankings differ
-----------------------

The wire that ``lane_pairs`` and ``north_block`` save is on paths that never
decide the clock. In ``lane_pairs`` both banks of a lane empty into one
channel, so the read-register-to-lane words are shorter (+138 to +170 ps of
slack against +94 to +102 ps in ``facing_rows``), and in ``north_block`` the
lanes, the adder tree and the bundle share one band. Those paths have 90 ps
or more of slack in every run. The bank reads themselves keep about 300 ps,
because the read register stands beside the memory's pins in each
arrangement.

The paths that decide WNS are the input ports in every run: the bundle into
its west port registers, the scan inputs and the write port. They are short in
wire but squeezed between the 450 ps budget (400 ps on the write port) and the
hold cells that the fast corner needs, because the inputs' minimum delay is 0
and the port registers sit near the mean clock arrival. Counting endpoints of
these inputs under 10 ps of slack over the three draws, ``facing_rows`` had 1
on scan and write-port inputs, ``lane_pairs`` 38 and ``north_block`` 38.

* In ``north_block`` the write port and the scan pins sit on the north edge
  above 86 um of banks, and their registers must stand in the south band, so
  those inputs carry a long wire on top of their hold cells. Its failing draw
  ended at ``wr_weight[10]`` (-4.1 ps), with 25 write-port and reset inputs
  under 10 ps.
* In ``lane_pairs`` the scan inputs were the worst class in two draws of
  three. Its failing draw ended at ``scan_in[9]`` into
  ``g_bank[7].u_bank.write_wait`` (-8.2 ps), and ``smp_in_data[114]`` missed
  by 5.8 ps behind 142 ps of hold cells. We did not trace why the scan inputs
  fare worse here than in ``facing_rows``, whose rows and pins are the same.

The wirelength estimate sees none of this. It counts the long, slack-rich
word buses, and it does not count the hold padding that the port paths need,
nor the clock arrival at the edge registers.

Not checked
-----------

The seed changes only the global placement. Three draws show the spread but
are a small sample: within ``facing_rows`` WNS moved by 11 ps between draws,
which is as large as the gap between the means. The runs were timed with the
flow's extraction only, not with sign-off's. Arrangements with wider pin
channels, or with the banks turned by 90 degrees, were not run.
