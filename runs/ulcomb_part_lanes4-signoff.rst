Sign-off of the derivative partition
====================================

The derivative partition (four lanes, saturating partial-sum add) was built with
``make lanes4-part-final lanes4-part-abstract`` on release 1.0's flow with the
derivative's settings (``flow/lanes4/part.tcl``: outline 206.982 x 117.18 um, banks
as ``lane_pairs``) and signed off with::

    signoff run signoff/ulcomb_part_lanes4.toml -j 8 --record

on the design files of commit a3442fa (the build of 2026-12-23, 18 min of wall time,
6.2 GB at most). It gave::

    SIGNOFF PASS ulcomb_part_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes the run's figures into ``runs/signoff.csv``
rather than comparing them. The routed DEF has sha256 ``9e27a8a996e6``; the pinned flow
(8 threads) gave the same DEF in an earlier build of the same files.

Cell share
----------

A first layout of this outline let the setup repair on global routes swap cells to a
faster flavour, which it did to about 3,100 cells: that partition signed off (SIGNOFF
PASS, setup +5.1 ps) but came out at 26.9% SLVT, over the specification's 25%, which
the sign-off command does not judge and the project's cell-share check failed. The
derivative's settings now keep each cell's flavour in that repair
(``route_setup_options``); the partition above is at 10.6% SLVT, and its worst setup
path at SS fell from +5.1 to +0.4 ps. Release 1.0's settings leave the option empty, and
its partition rebuilt with the new scripts gives its recorded routed DEF.

Outline
-------

The first routed pass at 429 rows (206.982 x 115.83 um), with release 1.0's bank
arrangement, came out at 62.8% routed utilization. At 434 rows (117.18 um) the routed partition is at 62.2% (sign-off's figure), which the
outline keeps. The ratio is 1.77:1, 0.07 above the specification's 1.7:1, because the
four bank pairs need 205.76 um of width and 206.982 um keeps the partition pitch at
the top a whole number of M7 strap pitches. At 1.7:1 the same area would be 203 um
wide, narrower than the banks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative partition
     - Release 1.0 partition
   * - Setup slack, worst over modes and corners
     - +0.4 ps (func SS, west input ``smp_in_data[112]`` into its port register)
     - +5.4 ps
   * - Hold slack
     - +10.1 ps (FF, a lane's scan input)
     - +9.9 ps
   * - Cells placed and routed
     - 23,428 (19,053 logic cells)
     - 38,115
   * - Cell area, utilization
     - 3,747 um2, 62.2%
     - 5,658 um2, 62.2%
   * - Die
     - 206.982 x 117.18 um, 24,254 um2
     - 215.73 x 126.90 um, 27,376 um2
   * - Static IR drop (limit 1.0%)
     - VDD 0.41%, VSS 0.38%
     - 0.25%, 0.33%
   * - Power, workload
     - 77.4 mW (56.9 mW of it the banks, at 3 mW each and more)
     - 92.9 mW
   * - Port register clocks, SS
     - 20.5 ps from the mean (limit 33.9 ps)
     - 18.4 ps
   * - Coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - Mutants, all and control
     - 30 of 30, 20 of 20 (96.7% of all by the design file's runs alone)
     - 28 of 30, 20 of 20
   * - Workload
     - 32 cycles a vector
     - 16 cycles a vector

Excerpt of the run's report::

    slack setup/func/SS 0.000372 ns (at least 0), smp_in_data[112] to smp_west_data[112]$_DFF_P_/D
    slack hold/func/FF 0.010108 ns (at least 0), g_lane[1].u_lane.high_ii[2]$_DFF_P_/QN to g_lane[1].u_lane.digits_q[15]$_DFF_P_/SI
    ir drop/VDD 0.40914 % (at most 1), 2.86 mV at input2663 (0.216, 60.21)
    ir drop/VSS 0.38171 % (at most 1), 2.67 mV at input2661 (0.378, 59.94)
    clocks port_skew/func/SS/clk 0.020521 ns (at most 0.033908); 0 of 470 port registers over
    drc the deck ran on 51 of the die's 252 windows; --seed draws others

Not checked
-----------

* DRC ran on 51 of the die's 252 windows, the sign-off command's draw at this size;
  other seeds were not drawn.
* The IR drop is static, with ideal supplies at the partition's M6 pins and each bank
  at no less than 3 mW on its typical-only model.
* The slack of paths through the banks rests on their typical-only view and is an
  estimate.
* The setup margin is thin, +0.4 ps on a west input, and the draws of the bank-placement
  record moved that path by about 16 ps from one placement draw to the next; the margin
  holds for this layout only.
* The mutant figure of all mutants counts the extra run ``reset_writes``; the design
  file's runs alone catch 29 of 30, which still meets the bar of 85%.
