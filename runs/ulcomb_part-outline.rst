Partition outline at 62%
========================

The first outline (207.09 x 121.77 um) was sized at 62% of the first
synthesis, and the routed partition ended at 68.0% in sign-off's figure. This
record sizes the outline again on the routed partition, after the hold change
of the hold record, on the RTL of c9f6115. The outline is commit ce0b7d4; the
runs below are on commit b80cdc3, which gives the same layout.

Sizing
------

Sign-off counts the banks, the standard cells and the tap cells against the
core, which is the whole die here, and leaves the fill out. In the first
outline, with the hold change, the routed partition had 5,614 um2 of standard
cells and 98 um2 of taps beside the 11,236 um2 of banks. The larger outline
has more rows, and taps grow with it to about 138 um2, so at 62% the core must
be about (11,236 + 5,614 + 138) / 0.62 = 27,400 um2. At 1.7:1 that is
215.8 x 126.9 um. On whole rows (0.27 um) and sites (0.054 um) we take 470
rows and 3,995 sites:

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - New outline
   * - Width x height
     - 207.09 x 121.77 um
     - 215.73 x 126.90 um
   * - Sites x rows
     - 3,835 x 451
     - 3,995 x 470
   * - Area
     - 25,217 um2
     - 27,376 um2
   * - Aspect
     - 1.70
     - 1.70
   * - Side margin beside the four bank pairs
     - 0.67 um
     - 4.99 um
   * - Middle band between the bank rows
     - 37.77 um
     - 42.90 um

A first try at 214.38 x 126.09 um (27,031 um2) routed at 62.5%, or 63.0%
with the taps, which left the routed partition a point above the target, so
we took the next size up. The die-area goal of 27,500 um2 leaves 124 um2 over
the new outline.

Results
-------

``make part-ci`` passes from synthesis to the early sign-off in 3.5 minutes of
wall time on four threads, with both routed gates at zero failures and the
routed netlist proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline, sign-off run
     - New outline
   * - Standard cells (no taps or fill)
     - 5,812 um2
     - 5,636 um2 (37,927 cells)
   * - Utilization, placed (cells, taps, banks)
     - 66.1%
     - 61.1%
   * - Utilization, routed (cells, taps, banks)
     - 68.0%
     - 62.1%
   * - Utilization, routed, without the taps
     - 67.6%
     - 61.6%
   * - Hold cells
     - 3,880 (343.3 um2), before the hold change
     - 1,593 (107.5 um2)
   * - CI gate, setup / hold, ``func``
     - n/a
     - +5.8 / +4.9 ps
   * - Sign-off, setup / hold
     - +7.1 / +9.5 ps
     - +1.0 / +6.0 ps
   * - Router violations
     - 0
     - 0

The sign-off figures of the new outline come from ``signoff run
signoff/ulcomb_part.toml --only slack,placement`` on the database of ``make
part-final``, which passed all 36 slack items and all 4 placement items and
gave ``utilisation_pct`` 62.14 and ``die_area_um2`` 27,376. Its worst setup
path is an input port into its west port register:

.. code-block:: text

   setup/func/SS   0.001033 ns (at least 0), smp_in_data[6] to smp_west_data[6]$_DFF_P_/D
   hold/func/FF    0.005964 ns (at least 0), scan_in[2] to g_lane[0].u_lane.low_iq[18]$_DFF_P_/SI

These input paths hold the hold cells that the fast corner needs behind a
minimum input delay of 0, and the change of the hold record made them the
worst paths of the partition (see the bank placement record).

The floorplan check now holds the partition to 62% within 2 points. ``make
check-floorplan-part`` passes at 61.1% on the placed DEF. The same DEF with its
die cut back to the first outline fails with ``FAIL utilization: 66.3% of the
die, target 62% within 2 points``, which the former band of 5 points passed.

The top follows the partition: its floorplan reads the partition's LEF, and
with the new outline its die is 922.968 x 185.220 um (888.408 x 180.090 um
before). ``make check-floorplan-cases`` placed the top on that die, passed it,
and failed each bad case for its own reason.

Not checked
-----------

The static IR drop, power, DRC, LVS and the rest of sign-off were not run on
the new outline; the grid keeps its pitches, so it spreads the same current
over 8.6% more area. The top was placed but not routed or signed off on the
new die. The setup slack at sign-off is 1.0 ps, thinner than the flow's own
+5.8 ps.
