Sign-off of the derivative top
===============================

The derivative top holds four copies of the derivative partition (its sign-off
record is *Sign-off of the derivative partition*) and was built with
``make lanes4-top-final lanes4-top-bumps`` on release 1.0's top flow, through the hold
ECO stage, on the design files of commit a3442fa (the build of 2026-12-23). The bump
feed points that ``make lanes4-top-bumps`` wrote equal those in
``signoff/ulcomb_top_lanes4.toml`` (840 a rail, compared point by point). The whole
sign-off::

    signoff run signoff/ulcomb_top_lanes4.toml -j 12 --record

took 39 min 32 s (8.8 GB at most) and gave::

    SIGNOFF PASS ulcomb_top_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the levels check passing on the derivative partition's PASS of the same build
(``levels ulcomb_part build/signoff/ulcomb_part_lanes4/report.json says PASS``). With
``--record`` the record check writes the run's figures into ``runs/signoff.csv``
rather than comparing them. The routed top DEF after the ECO has sha256
``ee46394874e0``.

Floorplan and grid
------------------

The top's floorplan takes the narrowest channel of at least 9 um that keeps the
partition pitch a whole number of 5.4 um strap pitches (review finding D3):

::

    floorplan: die 885.168 x 175.500 um, partition 206.982 x 117.180 um, channels 9.018 um
    pdn: M7 straps every 5.4 um at offset 0.54 um

The partition pitch is 216 um, 40 strap pitches, and no 10.8 um pitch is used. The die
is 155,347 um2 against the limit of 175,000 um2. The bump plan keeps release 1.0's
16 um pads in rows 50 um apart, 70 a rail over the smaller die.

Hold at the scan inputs
-----------------------

Routed, the top misses hold at FF on the 16 scan inputs of ``u_part0``, whose wires
run from the west edge straight into the partition: the open extractor, which sign-off
also uses, read them at -2.9 to -19.1 ps (``scan_in[10]``). The flow's routed repair
works on the router's own extraction, which reads these wires slower, and so had left
them. A first hold ECO that put one BUFx2 ahead of each end under 14 ps left -9.9 ps,
and chains of such buffers broke setup by 15.9 ps. The stage ``make top-hold-eco``
(``flow/ulcomb_top/hold_eco.tcl``) now runs the router's hold repair on the open
extractor's parasitics of the routed database, with margins of 10 ps on hold and setup,
and leaves placement and routing of what it changed to the router. Its log, in the
tool layer's terms, gives 16 ends under 0 ps at the start (worst -19.1 ps) and none
under 10 ps at the end, and the stage's own summary line reads::

    eco: routed overflow 0.0 edges 0 violations 0

It added 218 buffers and resized 151 cells for those 16 inputs, the only ends under its
10 ps margin at the start (the next was at +11.5 ps). The router's check of the routed result found no
violation. The release 1.0 top does not run this stage (``TOP_LAST_STAGE`` is
``route`` there), so its layout is unchanged.

.. list-table::
   :header-rows: 1

   * - Routed top, open extractor
     - Before the ECO
     - After the ECO
     - Sign-off
   * - Setup, func SS
     - n/a (not read)
     - +13.5 ps
     - +13.5 ps (``scan_in[9]`` into ``u_part0/scan_in[9]``)
   * - Hold, func FF
     - -19.1 ps
     - +10.7 ps
     - +10.7 ps (``scan_in[8]`` into ``u_part0/scan_in[8]``)
   * - Hold, shift FF
     - n/a (not read)
     - +12.2 ps
     - +10.7 ps
   * - Router markers
     - 0
     - 0
     - 0 DRC outside the stock rules

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative top
     - Release 1.0 top
   * - Setup slack
     - +13.5 ps (``scan_in[9]`` into ``u_part0/scan_in[9]``, func SS)
     - +33.7 ps
   * - Hold slack
     - +10.7 ps (FF, both modes)
     - +5.3 ps
   * - Top's own cells, placed and routed
     - 6,595 logic, 11,356 placed; 82,807 cells over both levels
     - 6,616 logic, 11,403 placed
   * - Die
     - 885.168 x 175.50 um, 155,347 um2, channels 9.018 um
     - 926.208 x 185.22 um, 171,552 um2, channels 11.07 um
   * - Static IR drop with the partitions counted (limit 2.0%)
     - VDD 1.26% (at ``u_part1``), VSS 1.52% (at ``u_part0``)
     - VDD 1.37%, VSS 1.62%
   * - Power, workload
     - 340.1 mW
     - 402.3 mW
   * - Throughput
     - 32 cycles a vector, 4 lanes, 46.08 M vectors/s
     - 16 cycles, 8 lanes, 92.16 M vectors/s
   * - Coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Port register clocks, func SS
     - 11.5 ps from the mean (``clk``, limit 33.9 ps)
     - 22.0 ps

Excerpt of the run's report::

    slack setup/func/SS 0.013544 ns (at least 0), scan_in[9] to u_part0/scan_in[9]
    slack hold/func/FF 0.010667 ns (at least 0), scan_in[8] to u_part0/scan_in[8]
    ir drop/VDD 1.2647 % (at most 2), 8.85 mV at u_part1 (334.515, 59.519)
    ir drop/VSS 1.5239 % (at most 2), 10.7 mV at u_part0 (118.515, 59.482)
    levels ulcomb_part build/signoff/ulcomb_part_lanes4/report.json says PASS
    goals bench_vector_cycles 32 (at most 32)
    goals die_area_um2 1.5535e+05 (at most 1.75e+05)
    bench run/test=datapath,then=sat_pos,sat_neg,sat_wrap,sat_limits BENCH PASS
    bench run/test=malformed,then=keep_bits BENCH PASS
    drc the deck ran on 321 of the die's 1602 windows; --seed draws others

The surviving mutants are those of release 1.0's top (``cfg_sync.v`` lines 97 and 111,
``wr_dist.v`` line 29, ``adder_tree.v`` line 53), argued by hand as in the late
change's record; at 4 lanes a layer sums over four cycles, and the inverted bit 32 of
the accumulator still drops out of the 33-bit sum. A survivor new at 4 lanes
(``sect_buf.v`` line 94) is caught by the derivative's case ``keep_bits``.

Not checked
-----------

* DRC ran on 321 of the die's 1,602 windows, the command's draw at this size; other
  seeds were not drawn.
* The IR drop is static, with each memory at 3 mW on its typical-only model and the
  partitions' current taken at their supply pins.
* The hold ECO reads hold in one session with SS and FF loaded; its result was judged
  by the routed-timing sessions of one corner each and by sign-off, which agree with it
  above.
* The top is timed against the partition's Liberty views (sign-off's note: "timed by
  the project's Liberty views as given, not flat"); flat timing across both levels is
  the project's own check (*Flat timing* record and the README).
* The setup margin of +13.5 ps at the top is on the scan inputs that the hold ECO
  buffered: the repair kept its 10 ps setup margin, and nothing more was sought.
