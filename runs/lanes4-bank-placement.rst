Bank placement of the derivative partition
==========================================

At four lanes each lane reads four banks instead of two, so the arrangement that
release 1.0 chose on routed timing (``facing_rows``, see the bank-placement record
of release 1.0) had to be judged again. Two arrangements were compared on the
derivative's outline of 206.982 x 117.18 um, from the same synthesized netlist,
through ``make lanes4-part-route lanes4-part-route-timing`` and the trial target
``make lanes4-bank-trial``, with the thread count that the partition flow pins (8):

.. list-table::
   :header-rows: 1

   * - Setting
     - Banks of lane i (antennas 4i to 4i + 3)
   * - ``facing_rows``
     - the four banks of pair i, two in the north row and two in the south row,
       facing across one pin channel; lane i in the band between them
   * - ``lane_pairs`` (kept)
     - four neighbouring banks in one row, two pairs wide: lanes 0 and 1 in the
       north row, lanes 2 and 3 in the south row

As in release 1.0, a single placement draw moves slack by several picoseconds, so
each arrangement was also routed with ``-random_seed 2`` and ``-random_seed 3`` added
to the ``global_placement`` line of a scratch copy of the flow, on 4 threads. Slack
is setup at SS in ``func`` from the routed-timing session that the CI gate reads
(the open extractor's parasitics, which gave release 1.0's sign-off figure of
+5.4 ps exactly). "Port" paths start or end at a port of the partition; the worst of
them, in every run, runs from a west input (``smp_in_data``, ``psum_in_data``) into
its port register.

.. list-table:: Routed results
   :header-rows: 1

   * - Draw
     - Arrangement
     - Worst setup (ps)
     - Worst internal setup (ps)
     - Hold at FF (ps)
     - Routed wirelength (um)
   * - committed flow, 8 threads
     - ``facing_rows``
     - +0.7
     - +26.7
     - +9.4
     - 211,951
   * - committed flow, 8 threads
     - ``lane_pairs``
     - +5.1
     - +17.6
     - +10.5
     - 218,221
   * - seed 2, 4 threads
     - ``facing_rows``
     - +10.8
     - +19.9
     - +8.1
     - 213,020
   * - seed 2, 4 threads
     - ``lane_pairs``
     - -9.7
     - +14.4
     - +10.2
     - 218,513
   * - seed 3, 4 threads
     - ``facing_rows``
     - -8.2
     - +15.6
     - +10.9
     - 213,580
   * - seed 3, 4 threads
     - ``lane_pairs``
     - +5.5
     - +20.4
     - +10.0
     - 218,909
   * - final flow (no Vt swaps on global routes), 8 threads
     - ``facing_rows``
     - +1.2
     - +19.2
     - +9.1
     - 212,291
   * - final flow (no Vt swaps on global routes), 8 threads
     - ``lane_pairs``
     - +0.4
     - +17.5
     - +10.1
     - 219,187

The worst path of every run is a west input path, whose slack is set by where the
clock tree puts the port registers against the mean arrival that the port budgets
count from, not by the banks. On it ``lane_pairs`` was ahead in two draws of three,
and the spread of one arrangement over the draws (about 16 ps) is larger than the
difference between them. Inside the partition ``facing_rows`` was ahead in two draws
of three, and it had 2.5% to 3% shorter wires in every draw, so wirelength ranked
the arrangements the other way round from the worst routed slack.

The first six runs used the flow before the SLVT fix of the derivative (its setup
repair on global routes may swap flavours there, which left the routed partition at
26.9% SLVT). With the fix, the last two rows, ``facing_rows`` read 0.8 ps more on the
worst path and 1.7 ps more inside, and ``lane_pairs``' next port path is 4.4 ps ahead
of ``facing_rows``'. Over all eight runs neither arrangement is ahead by more than the
spread of one draw.

We kept ``lane_pairs``. It was chosen on the committed flow's draw before the fix,
where it had 4.4 ps more margin, and both levels had been signed off on it by then;
with the fix the two are within 1 ps of each other, and that alone did not justify
laying out and signing off both levels again. The port paths stay the partition's thin
margin with either arrangement.

Not checked: a third arrangement (``north_block``, which lost clearly in release
1.0), draws beyond three, and the same seeds on 8 threads.
