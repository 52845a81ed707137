Partition placement at the slow corner
======================================

The first full-size pass of the partition from synthesis to legal placement,
on the RTL of commit 2036b00 (Booth-coded lanes), in the outline fixed by the
first synthesis (207.09 x 121.77 um). It ran from an empty build folder as
``make part-synth part-equiv part-place part-gate part-abstract
part-picture`` in 1 min 22 s of wall time. Clocks are ideal, parasitics are
estimated from placement, and the memory has a typical view only, so every
slack here is an estimate.

.. image:: ulcomb_part-place.png
   :alt: placed partition, banks in facing pairs along the north and south edges

The picture is the output of ``make part-picture``, scaled to 900 pixels
wide with 32 colours. The supply grid is left out of it; the horizontal bars
are the M6 supply pins.

Layout
------

The sixteen banks stand in facing pairs along the north and south edges.
Bank 2i is in the north row and bank 2i+1 in the south row, both in column i
above and below lane i. The south row is flipped (R180 and MX) so that every
bank's read data pins, which occupy the lower 18 um of its pin edge, face the
middle band. The plan names MY and R0 for the pairs, which the north row
keeps. Each bank has its own tie cell beside its pins for the 16 unused write
data bits.

The 204 bundle pins alternate between M4 and M6 across the middle band, each
west pin at the height of its east partner, with the partial sums in the
middle of the band and the sample slices above and below. The write port and
the clock sit at mid-width on the north edge on M5, and each chain's scan pins
sit above the run of flops that the chain takes. The 263 cells of
``u_psum_add`` and 113 spare gates (64 AO22, 16 NAND2, 16 NOR2, 8 XNOR2,
8 INV, inputs tied low, ``dont_touch``) share an exclusive fence of
13.1 x 6.5 um at the centre, sized for half density.

After the first global placement the 5,937 scan flops were stitched into 16
chains of 371 to 372 flops, and the 768 read registers were moved to their
banks' data pins. Their mean distance to the pin fell from 10.0 um to 2.0 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (no taps)
     - 35,066, of which 4,008 SLVT (11.4%)
   * - Tap and end cells
     - 3,354
   * - Utilization of the die (cells, taps, banks)
     - 66.1%
   * - Setup WNS / TNS, ``func``, SS
     - +26.2 ps / 0 ps
   * - Hold WNS, ``func``, SS
     - +16.1 ps
   * - Setup WNS, ``shift``, SS
     - +4,430 ps
   * - Congestion (trial route)
     - routable; 0% of the die over 100%, tightest 126% at
       (117.4, 118.6) to (119.7, 120.8) um

.. list-table:: Cells by unit after placement
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``g_lane[*].u_lane``
     - 23,647
     - 2,440
   * - ``ulcomb_part`` itself, with port buffers, spares and repair buffers
     - 5,063
     - 652
   * - ``g_bank[*].u_bank``, with their tie cells
     - 3,293
     - 1,584
   * - ``u_tree``
     - 1,604
     - 190
   * - ``u_capture``
     - 1,092
     - 1,024
   * - ``u_psum_add``
     - 255
     - 0
   * - ``u_sched``
     - 112
     - 47
   * - total
     - 35,066
     - 5,937

The utilization is 4 points over the 62% at which the outline was fixed,
because the Booth-coded lanes added 629 flops and 2,155 cells after the first
synthesis, and scan, port buffers and repair added the rest. The floorplan
check (``make check-floorplan-part``) allows 57% to 67%, so the clock tree
and hold repair have about one point left.

The worst setup endpoints are all inside the lanes and the adder tree:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
   * - +26.2 ps
     - ``g_lane[7].u_lane.low_qq[13]``
     - ``g_lane[7].u_lane.sum_i[23]``
   * - +27.6 ps
     - ``g_lane[5].u_lane.sample_i[9]``
     - ``g_lane[5].u_lane.low_ii[21]``
   * - +28.5 ps
     - ``g_lane[6].u_lane.sum_q[8]``
     - ``u_tree.g_group[1].sum_q[18]``
   * - +29.4 ps
     - ``g_lane[4].u_lane.high_ii[6]`` (chain end)
     - ``scan_out[11]``
   * - +31.8 ps
     - ``rst_n``
     - ``reset_n``

The first path joins the two 22-bit halves of a real product and forms the
complex sum: a chain of four full adders and nine gates, 591.5 ps of arrival
against 617.7 ps required. The bank reads, the port paths and the partial-sum
add all have more slack.

Cause and fix
-------------

* A partial placement blockage at 50% over the partial-sum fence made
  legalization fail on the cells of ``u_psum_add``, since the
  legalizer takes such a blockage as hard. The fence is now sized at twice the
  area of the add and its spares, and the blockage is gone.
* The sixteen banks' constant write bits first hung on one tie cell, and
  repair put 255 buffers behind it across the partition. With a tie cell
  beside each bank and those nets held from repair, no buffer is added.
* The CI gate's first run failed on 226 cells whose supply pins were on no
  net: the spares, their tie and the repair buffers, added after the grid's
  global connection. Placement now connects supplies again before it saves.
* Synthesis first gave 31.3% SLVT; the price on the leakiest flavour brought
  it to 16.7% (see the synthesis record).

Checks of the flow's own scripts
--------------------------------

Each of these was run once on a bad input and failed as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - CI gate, supplies
     - the first placement, supply pins of 226 cells open
     - ``FAIL func supplies: 226 faults, such as spare_tie/VDD``
   * - CI gate, constraints
     - ``psum_in_*`` misspelt in a copy of the functional SDC
     - ``FAIL func constrained``: 64 inputs without delay, 64 unconstrained
       endpoints; the timer's "not found" warning stops the make rule too
   * - CI gate, constraints
     - the ``scan_in*`` budgets removed
     - ``FAIL func constrained``: 16 inputs without delay
   * - CI gate, banks
     - ``g_bank[0]`` unfixed and moved over ``g_bank[2]``
     - ``FAIL func macros: 3 faults``
   * - CI gate, slack
     - the clock at 600 ps
     - ``FAIL func slack: setup -52.0 ps ... not listed in signoff/pending``
   * - Equivalence
     - one AND2 of ``u_psum_add`` changed to an OR2 in a netlist copy
     - not equivalent, with the changed cell named as the suspect

Early sign-off
--------------

``make part-early`` (``signoff run --early`` on the placed DEF) gives SIGNOFF
FAIL on one group: lock, placement (taps), exceptions and constrained pass,
and sdc fails because ``signoff/ulcomb_part.toml`` has no ``[[timing.port]]``
entries, so no budget, driver or load of the partition's ports is accepted.
A copy of that configuration with entries for the plan's budgets (450 ps on
the sample and partial-sum ports, 400 ps on the write port, 500 ps on
``rst_n``, the scan ports at 450 ps in ``func`` and 4 to 5 ns in ``shift``,
``BUFx4_ASAP7_75t_R`` drivers and 5 fF loads) gave SIGNOFF PARTIAL with 20 of
20 sdc items passed. The configuration is not changed here.

Not checked
-----------

No clock tree was built, so skew, insertion delay, clock-gate timing with a
real tree and hold at the fast corner are not judged. The placed netlist with
its scan chains was not proved against the RTL. Neither IR drop nor routing
was run, and the congestion figure comes from a trial route of a copy.
