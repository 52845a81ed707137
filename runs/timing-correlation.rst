Routed timing against sign-off
==============================

The CI gates of the routed partition and top are there to tell us, before a
whole sign-off run, whether a layout will meet timing. On the layouts of the
top routing record, section Partition LEF with open edges, they did not. The
top's gate read -11.4 ps of setup at SS in ``func`` where sign-off read
+4.9 ps, the partition's gate read +11.4 ps where sign-off read +7.1 ps, and
the top's gate passed hold in ``shift`` at +1.9 ps where sign-off found
-2.6 ps. This record finds the causes and the fix. Every figure below is on
the same two layouts (partition DEF ``712c5942539e``, top DEF
``74535fd4eb40`` by SHA-256), which are the files that the sign-off runs in
``build/signoff/`` judged.

How we compared
---------------

For every setup endpoint at SS in ``func`` we took the worst path three ways.

* Sign-off: the sign-off run's own database and SPEF, timed with OpenROAD in
  the order its timing step uses. This gives every slack of the run's
  endpoint list to within 0.05 ps.
* Gate before: the routed gate of commit 160a409, both corners in one
  session, the SDC read before the router's own extraction.
* Now: the routed timing step of commit 95933ca.

The tables give, for the same start and end points, the slack of each and
the differences of the gate before against sign-off, in ps. Data is the delay
from the startpoint to the endpoint, Launch is the arrival at the startpoint
(launch clock and clock to output, or the input delay counted from its
reference register), Capture is the capture clock's arrival, and Other holds
the setup time and the pessimism removal. The slack moves by Capture + Other -
Data - Launch. Register names are given without their cell suffix
(``$_DFF_P_`` and the like).

Causes
------

Four differences add up, two in extraction and timing of every path and two
at the ports.

The router's own extraction is not OpenROAD's, although both read the
platform's rules. Against the sign-off SPEF it finds 4.7% more capacitance on
the top and 8.6% more on the partition, mostly on the low layers (M2 +20% and
+25%, M3 +12% and +9%, M4 and M5 +6 to +7%), and 2 to 3.5% less on M6 and M7.
Resistance is 1 to 2% lower. Read with the same timer and the same reference
registers, the top's register paths come out 4.3 ps worse on average and
anywhere from 24.8 ps worse to 24.5 ps better. The clock arrives a few ps
earlier on average, and 17.3 ps earlier at ``u_part3`` at the end of the
H-tree. We tried the extractor's options for rules version, coupling
reach, context depth and exact pricing, and none came within a few ps. The
closest mean (-0.2 ps) had a spread of -10 to +40 ps.

The router's timer takes the inputs of a gate that carry one signal as
switching together, where sign-off's timer takes each alone. With the sign-off
SPEF read into both timers, paths through such gates read up to 15.0 ps slower
in the router (``u_bfw_parser.field_bit[0]`` into ``u_bfw_parser.bits[4]``),
7.1 ps on ``u_bfw_parser.product[17]`` and 6.3 ps at the memory's ``ce_in``.
Once the router's timer takes each input alone, every register path of both
levels agrees to within 1 ps. The one exception is the ``pclk`` latch ahead of
the scan chains, 8.9 ps apart with 4.9 ns of slack.

At an output port whose budget counts from a reference register, sign-off's
timer takes that register's late clock arrival for the setup check (and the
early one for hold), while the router's timer takes the early one. The
reference of the top's ``clk`` outputs, ``u_rst_sync.u_core_sync.sync``, is
reached at 405.6 ps early and 463.8 ps late at SS, so every ``clk`` output of
the top read 58.2 ps stricter in the gate (52.7 ps on ``pclk`` outputs, and
about 35 ps on the partition's outputs). This is where the gate's -11.4 ps
came from, on ``scan_out[1]``, which sign-off passes with 31.9 ps.

The gate also read the SDC before any parasitics and with both corners loaded,
so the mean clock arrival that picks each budget's reference register was
taken on bare wires over two corners. It chose
``u_bfw_parser.malformed_count[0]`` where sign-off, which reads the
parasitics first and times one corner a session, chose
``u_rst_sync.u_core_sync.sync``.

The other suspects were checked and are not causes. Both timers apply the
SDC's 5% derates to cells and nets alike, as the 1 ps agreement on the same
SPEF shows. ASAP7 has one set of rules, so sign-off's SS, FF and TT files are
the same file and it does not matter which one is read. Both read the same
partition Liberty. Wires above M6 exist only on the top (M7) and differ by 2%.
Pessimism removal differs by at most 1.2 ps on the register paths of the
tables.

Fix
---

The routed levels are now timed the way sign-off times them. A routed timing
step (``make part-route-timing`` and ``make top-route-timing``) extracts the
routed DEF with OpenROAD's extractor, the platform's rules and the platform's
via resistances, which the technology LEF leaves at zero. It then times each
mode and corner in a session of its own, reading the parasitics before and
after the SDC, and writes the summary, the path reports and a table of every
endpoint's worst path. Both routed CI gates take their slack from that step.
Post-route repair stays with the router, and runs with the tool layer's timer
hook, which has the timer take each input of a gate alone. The router's own
final extraction and report in ``route.log`` remain as the view that its
repair acted on.

The router serves every step that it did before, and the open tools stand in
only for the two that it was seen to get wrong here, which are the extraction
and the timing of the finished layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Gate before, setup / hold
     - Routed timing now, SS
     - Routed timing now, FF
     - Sign-off, SS
     - Sign-off, FF
   * - ulcomb_top func
     - -11.4 (TNS -46.2) / 11.1
     - 4.9 / 24.7
     - 157.9 / 10.6
     - 4.9 / 24.7
     - 157.9 / 10.6
   * - ulcomb_top shift
     - 4,383.3 / 1.9
     - 4,399.8 / 10.4
     - 4,693.6 / -2.6
     - 4,399.8 / 10.4
     - 4,696.7 / -2.6
   * - ulcomb_part func
     - 11.4 / 7.0
     - 7.1 / 17.2
     - 110.2 / 9.5
     - 7.1 / 17.2
     - 110.2 / 9.5
   * - ulcomb_part shift
     - 4,442.7 / 7.0
     - 4,447.1 / 17.2
     - 4,687.3 / 9.5
     - 4,447.1 / 17.2
     - 4,687.3 / 9.5

Lines from the runs::

    gate func: wns -11.4 ps, tns -46.2 ps, hold 11.1 ps          (top gate, before)
    routed timing func_SS: wns_ps 4.9, tns_ps 0.0, hold_wns_ps 24.7, hold_tns_ps 0.0
    gate func: wns 4.9 ps, tns 0.0 ps, hold 10.6 ps              (top gate, now)
    gate PASS func slack: setup 7.1 ps, hold 9.5 ps               (partition gate, now)

Over all setup endpoints at SS in ``func`` (5,117 on the top, 13,105 on the
partition), the routed timing step is within 0.01 ps of sign-off at every one.
The gate before read the top's register paths 4.4 ps worse on average (5% to
95% of them between -14.2 and +5.4 ps), its inputs 3.2 ps worse and its
outputs 31.2 ps worse. On the partition it read register paths 3.6 ps worse
(-11.2 to +0.8 ps), inputs 3.8 ps better and outputs 35.6 ps worse.

Top, setup at SS in ``func``: the ten worst paths between registers, then the
five worst from inputs and the five worst to outputs at sign-off.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Sign-off
     - Gate before
     - Data
     - Launch
     - Capture
     - Other
     - Now

   * - ``u_sect_buf.write_bank[1]``
     - ``u_sect_buf.g_bank[2].u_sram.u_mem/ce_in``
     - 4.9
     - -1.7
     - +3.0
     - -3.7
     - -7.1
     - -0.2
     - 4.9
   * - ``u_sect_buf.write_bank[1]``
     - ``u_sect_buf.g_bank[0].u_gate.u_icg/ENA``
     - 7.6
     - 4.8
     - +1.3
     - -3.7
     - -6.4
     - +1.2
     - 7.6
   * - ``u_out_fmt.push_shift[4]``
     - ``u_out_fmt.vector_entry[1][4]/D``
     - 11.2
     - 25.0
     - -12.3
     - -5.8
     - -4.2
     - -0.1
     - 11.2
   * - ``u_out_fmt.push_shift[4]``
     - ``u_out_fmt.vector_entry[0][4]/D``
     - 11.6
     - 25.4
     - -12.3
     - -5.8
     - -4.2
     - -0.1
     - 11.6
   * - ``u_out_fmt.push_shift[4]``
     - ``u_out_fmt.vector_entry[3][4]/D``
     - 12.2
     - 26.0
     - -12.3
     - -5.8
     - -4.2
     - -0.1
     - 12.2
   * - ``u_out_fmt.push_shift[4]``
     - ``u_out_fmt.vector_entry[2][4]/D``
     - 12.2
     - 26.3
     - -12.4
     - -5.8
     - -4.2
     - 0.0
     - 12.2
   * - ``u_sect_buf.write_bank[1]``
     - ``u_sect_buf.g_bank[3].u_gate.u_icg/ENA``
     - 15.5
     - 5.7
     - +5.5
     - -3.7
     - -7.8
     - -0.2
     - 15.5
   * - ``u_bfw_parser.multiplier[6]``
     - ``u_bfw_parser.product[17]/D``
     - 19.3
     - 7.2
     - +10.9
     - -2.6
     - -3.8
     - +0.1
     - 19.3
   * - ``u_sect_buf.write_bank[1]``
     - ``u_sect_buf.g_bank[2].u_gate.u_icg/ENA``
     - 19.4
     - 13.1
     - +3.3
     - -3.7
     - -6.9
     - +0.2
     - 19.4
   * - ``u_bfw_parser.group_bits[1]``
     - ``u_bfw_parser.product[15]/D``
     - 34.2
     - 21.2
     - +9.5
     - -0.8
     - -4.2
     - -0.2
     - 34.2
   * - ``bfw_tdata[7]``
     - ``u_sect_buf.entry_data[0][7]/D``
     - 15.7
     - 12.6
     - -0.6
     - +0.8
     - -3.2
     - +0.3
     - 15.7
   * - ``bfw_tdata[7]``
     - ``u_sect_buf.entry_data[2][7]/D``
     - 16.6
     - 13.9
     - -0.7
     - +0.8
     - -3.1
     - +0.5
     - 16.6
   * - ``bfw_tdata[7]``
     - ``u_sect_buf.entry_data[1][7]/D``
     - 17.6
     - 14.9
     - -0.7
     - +0.8
     - -3.1
     - +0.5
     - 17.6
   * - ``bfw_tkeep[7]``
     - ``u_sect_buf.entry_keep[0][7]/D``
     - 20.4
     - 16.4
     - +0.1
     - +0.8
     - -3.5
     - +0.4
     - 20.4
   * - ``bfw_tdata[40]``
     - ``u_sect_buf.entry_data[2][40]/D``
     - 20.6
     - 16.4
     - +0.4
     - +1.0
     - -3.3
     - +0.6
     - 20.6
   * - ``u_part3/scan_out[1]``
     - ``scan_out[1]``
     - 31.9
     - -11.4
     - +1.0
     - -17.2
     - -59.6
     - 0.0
     - 31.9
   * - ``u_part3/scan_out[7]``
     - ``scan_out[7]``
     - 34.8
     - -7.7
     - 0.0
     - -17.1
     - -59.6
     - 0.0
     - 34.8
   * - ``u_part3/scan_out[10]``
     - ``scan_out[10]``
     - 37.5
     - -5.8
     - +0.7
     - -17.0
     - -59.6
     - 0.0
     - 37.5
   * - ``u_part3/scan_out[6]``
     - ``scan_out[6]``
     - 39.9
     - -2.7
     - +0.3
     - -17.2
     - -59.6
     - 0.0
     - 39.9
   * - ``u_part3/scan_out[0]``
     - ``scan_out[0]``
     - 40.6
     - -2.2
     - +0.5
     - -17.2
     - -59.6
     - 0.0
     - 40.6

The ``scan_out`` rows carry the gate's worst path. Of its 43.3 ps, 59.6 ps
come from the capture side (58.2 ps from the early reading of the reference
register, the rest from the other register), and 17.2 ps are given back on
the launch side because the router's extraction has the H-tree reach
``u_part3`` 17.2 ps sooner.

Partition, setup at SS in ``func``, chosen the same way.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Sign-off
     - Gate before
     - Data
     - Launch
     - Capture
     - Other
     - Now

   * - ``g_lane[6].u_lane.low_qq[14]``
     - ``g_lane[6].u_lane.sum_i[27]/D``
     - 23.0
     - 21.8
     - +3.9
     - +2.3
     - +4.0
     - +1.1
     - 23.0
   * - ``g_lane[7].u_lane.low_qq[13]``
     - ``g_lane[7].u_lane.sum_i[27]/D``
     - 23.1
     - 17.9
     - +3.9
     - +5.5
     - +3.5
     - +0.7
     - 23.1
   * - ``g_lane[6].u_lane.low_qq[14]``
     - ``g_lane[6].u_lane.sum_i[28]/D``
     - 25.3
     - 24.4
     - +3.7
     - +2.3
     - +4.0
     - +1.1
     - 25.3
   * - ``g_lane[0].u_lane.sample_q[9]``
     - ``g_lane[0].u_lane.low_qq[20]/D``
     - 26.4
     - 23.6
     - +3.5
     - +3.9
     - +3.9
     - +0.6
     - 26.4
   * - ``g_lane[3].u_lane.digits_i[0]``
     - ``g_lane[3].u_lane.low_ii[19]/D``
     - 27.5
     - 22.9
     - +4.5
     - +3.5
     - +2.7
     - +0.6
     - 27.5
   * - ``g_lane[5].u_lane.low_iq[10]``
     - ``g_lane[5].u_lane.sum_q[28]/D``
     - 27.9
     - 24.5
     - +3.9
     - +2.8
     - +2.4
     - +0.8
     - 27.9
   * - ``g_lane[6].u_lane.low_qq[14]``
     - ``g_lane[6].u_lane.sum_i[24]/D``
     - 28.5
     - 27.1
     - +4.1
     - +2.3
     - +4.0
     - +1.0
     - 28.5
   * - ``g_lane[3].u_lane.sample_i[5]``
     - ``g_lane[3].u_lane.high_iq[15]/D``
     - 28.6
     - 24.6
     - +3.9
     - +3.4
     - +2.7
     - +0.6
     - 28.6
   * - ``g_lane[7].u_lane.low_qq[13]``
     - ``g_lane[7].u_lane.sum_i[28]/D``
     - 29.2
     - 24.2
     - +3.7
     - +5.5
     - +3.5
     - +0.7
     - 29.2
   * - ``g_lane[2].u_lane.low_iq[10]``
     - ``g_lane[2].u_lane.sum_q[18]/D``
     - 29.8
     - 25.1
     - +4.1
     - +4.7
     - +3.3
     - +0.9
     - 29.8
   * - ``wr_antenna[3]``
     - ``write_antenna[3]/D``
     - 7.1
     - 11.4
     - -6.0
     - +5.3
     - +2.7
     - +0.8
     - 7.1
   * - ``scan_in[6]``
     - ``g_bank[0].u_bank.read_wait/SI``
     - 8.5
     - 13.0
     - -1.2
     - +0.2
     - +2.7
     - +0.8
     - 8.5
   * - ``wr_weight[6]``
     - ``write_weight[6]/D``
     - 8.9
     - 12.5
     - -5.6
     - +4.5
     - +2.1
     - +0.3
     - 8.9
   * - ``smp_in_data[86]``
     - ``smp_west_data[86]/D``
     - 9.4
     - 12.8
     - -1.2
     - +0.1
     - +2.1
     - +0.3
     - 9.4
   * - ``wr_weight[0]``
     - ``write_weight[0]/D``
     - 9.5
     - 11.5
     - -4.4
     - +4.5
     - +1.7
     - +0.4
     - 9.5
   * - ``g_lane[4].u_lane.high_qq[12]``
     - ``scan_out[11]``
     - 54.8
     - 20.1
     - -1.2
     - +4.6
     - -38.7
     - +7.4
     - 54.8
   * - ``g_lane[0].u_lane.sum_q[10]``
     - ``scan_out[2]``
     - 55.9
     - 42.7
     - +0.3
     - +4.2
     - -38.7
     - +30.0
     - 55.9
   * - ``g_lane[2].u_lane.low_iq[21]``
     - ``scan_out[4]``
     - 64.1
     - 29.5
     - +0.1
     - +3.4
     - -38.7
     - +7.4
     - 64.1
   * - ``g_lane[0].u_lane.low_iq[19]``
     - ``scan_out[1]``
     - 67.5
     - 55.4
     - +0.1
     - +3.3
     - -38.7
     - +30.0
     - 67.5
   * - ``g_lane[6].u_lane.sample_i[15]``
     - ``scan_out[13]``
     - 68.4
     - 32.4
     - +0.5
     - +4.3
     - -38.7
     - +7.4
     - 68.4

The partition's outputs show the same reading of the reference register, and
on them the router also credits pessimism removal between the launch clock and
the reference register's clock (Other, 7.4 and 30.0 ps), which sign-off does
not.

What is not checked
-------------------

- Post-route repair still judges on the router's own extraction, which reads
  single paths up to 25 ps away from sign-off and outputs about 58 ps
  stricter, so its 2 ps margin does not predict sign-off path by path. The
  timer hook takes away only the part that comes from the timer. Routing has
  not been run again with the hook, so its effect on the repair is not known.
- At FF in ``shift`` the top's worst setup reads 4,693.6 ps against sign-off's
  4,696.7 ps. Sign-off's timer reads the cells' Liberty with the clock arcs of
  the clock gates freed of their ``when`` conditions, which moves the mean
  clock arrival by 2.6 ps and with it the reference register of the
  ``scan_in`` budget (``u_wr_dist.wr_weight[20]`` here,
  ``u_sect_buf.entry_data[1][4]`` at sign-off). We read the kit's files as
  they are. In ``func`` it moves nothing on these layouts.
- The routed timing step does not judge annotation. The gate's check that
  every signal net has wires covers the nets that extraction would miss.
- The comparison covers setup at SS in ``func`` path by path. The other
  modes and corners were compared by their worst setup and hold only.
