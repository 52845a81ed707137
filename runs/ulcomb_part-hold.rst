Partition hold buffers on the write data
========================================

The routed partition of the routing record held 3,880 hold buffers
(343.3 um2), and 2,110 of them stood on the banks' write data. This record
covers the cause and the change to the clock stage that removed them, made in
commit 3a995c3 on the RTL of c9f6115, in the first outline
(207.09 x 121.77 um). The runs were ``make part-route part-gate-route`` on
four threads. The trials below ran a copy of the clock script with the setting
of the first column, followed by the committed routing script. In the trials
with delay cells the list of unused cells was narrowed for both steps, so
repair could take the delay cells in all three threshold flavours; the flow
takes the RVT ones only. The memory has a
typical view only, so every hold figure on its pins is an estimate.

We count a hold buffer by following its chain forward to the first pin that is
not another hold buffer, so a chain that ends at the inverter in front of a
``wd_in`` pin counts as write data.

.. list-table:: Hold buffers of the routed partition before the change
   :header-rows: 1

   * - Chain ends at
     - Buffers
     - Area (um2)
   * - ``wd_in`` of a bank (through its inverter)
     - 2,110
     - 195.5
   * - scan input of a flop (SI)
     - 946
     - 75.7
   * - data input of a flop (D)
     - 725
     - 63.0
   * - ``ce_in``, ``we_in``, ``addr_in`` of a bank
     - 35
     - 2.7
   * - other gates and scan enables
     - 64
     - 6.5
   * - total
     - 3,880
     - 343.3

All of them were BUFx2 (1,807) and BUFx4 (2,073) in RVT.

Cause
-----

A write-data bit leaves its merge register (``g_bank[i].u_bank.merged[k]``)
from QN and reaches the bank through one inverter. The memory model asks
50 ps of hold on ``wd_in`` at every corner, because its typical view serves
the fast corner too, and with the 8 ps of hold uncertainty and the 10 ps
repair margin the bit must arrive 68 ps after the memory's clock edge. Clock
to QN and the inverter give about 55 ps at the fast corner. The tree made it
worse: the memory's clock gate hung one level deeper than the merge gate, with
a buffer of its own in front of the single clock pin, so the memory's clock
arrived after the register's. From the hold report of the routed partition at
the fast corner:

.. code-block:: text

   131.3 ^ g_bank[3].u_bank.merged[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   169.6 ^ g_bank[3].u_bank.merged[5]$_DFF_P_/QN
   188.7 ^ hold5566/Y (BUFx4_ASAP7_75t_R)
   204.4 ^ hold5567/Y (BUFx4_ASAP7_75t_R)
   216.1 ^ hold7383/Y (BUFx2_ASAP7_75t_R)
   230.8 v g_bank[3].u_bank.u_bank.u_mem/wd_in[5] (fakeram_256x64)
   ...
   156.7 ^ g_bank[3].u_bank.u_bank.u_mem/clk (fakeram_256x64)
   -13.0   clock reconvergence pessimism
    50.0   library hold time
   201.7   data required time
    29.1   slack (MET)

Before repair the write data missed hold by up to 22.7 ps, and 761 of the
768 ``wd_in`` pins in use lay under the 10 ps margin. Repair then had only
buffers of 12 to 19 ps each at the fast corner, because the platform's list of
unused cells (``*xp*_ASAP7*``) also bars the HB delay cells, so each bit took
a chain of about three.

Fix
---

Two changes, both in the partition's clock and routing scripts:

* The clock of the 768 write-data registers is built 80 ps late at the slow
  corner, about 45 ps at the fast corner. The clock script finds the registers
  by tracing back from each bank's ``wd_in`` pins, sets that latency on their
  clock pins, and the tree builds it as skew and then drops the latency. The
  only paths that lose by it are those from the registers to ``wd_in``, which
  keep over 200 ps of setup slack.
* Hold repair, and only hold repair, may use the RVT delay cells
  ``HB1xp67`` to ``HB4xp67``. One HB4xp67 gives about 40 ps at the fast
  corner.

We also tried moving the memory's clock ahead rather than the registers'
clock back. That removed the write-data buffers as well, but the tree reached
it by delaying every other register, and the mean clock arrival at the slow
corner rose from 251 ps to 291 ps. That latency adds to the partition's clock
insertion delay at the top and to every derated clock path, so we kept the
registers' lag, which moves the mean by about 12 ps.

.. list-table:: Trials, routed partition in the first outline
   :header-rows: 1

   * - Clock setting
     - Hold cells
     - Area (um2)
     - On ``wd_in``
     - Routed setup / hold (ps)
   * - none (before)
     - 3,880
     - 343.3
     - 2,110
     - +11.4 / +7.0
   * - delay cells only
     - 2,824
     - 195.9
     - 1,369
     - +8.0 / +7.9
   * - memory clock 70 ps ahead
     - 1,986
     - 160.9
     - 173
     - +3.2 / +9.1
   * - memory clock 70 ps ahead, delay cells
     - 1,493
     - 96.3
     - 172
     - +9.9 / +7.7
   * - write-data registers 60 ps late
     - 2,220
     - 182.1
     - 333
     - +10.3 / +8.4
   * - write-data registers 80 ps late, delay cells (commit 3a995c3)
     - 1,696
     - 109.1
     - 20
     - +2.6 / +8.3

Slack in this table is the route stage's own report over both corners. The CI
gate read +3.7 ps of setup and +10.0 ps of hold on the committed run.

After
-----

.. list-table:: Hold cells of the routed partition
   :header-rows: 1

   * - Chain ends at
     - Before
     - After, first outline (3a995c3)
     - After, new outline (b80cdc3)
   * - ``wd_in`` of a bank
     - 2,110
     - 20
     - 68
   * - scan input of a flop (SI)
     - 946
     - 1,223
     - 943
   * - data input of a flop (D)
     - 725
     - 376
     - 531
   * - other pins
     - 99
     - 77
     - 51
   * - total
     - 3,880
     - 1,696
     - 1,593
   * - area (um2)
     - 343.3
     - 109.1
     - 107.5

Before repair, the worst hold slack on ``wd_in`` at the fast corner went from
-22.7 ps to +22.8 ps in the first outline, and from -30.9 ps to +18.0 ps in
the new one (215.73 x 126.90 um), with no pin left under the 10 ps margin.
The clock stage alone inserted 2,743 hold cells (238.1 um2) in the new
outline without the change and 668 (50.1 um2) with it. Every margin, the
8 ps of hold uncertainty and the 5% derates are as they were.

Open and not checked
--------------------

* The scan inputs now take the largest share. The chains run by location and
  enter the late write-data registers from their neighbours: in the first
  outline the scan-input cells rose from 946 to 1,223 with the change, and in
  the new outline they are 943. About half of them are added at routing, on
  scan inputs whose slack falls under the margin once the wires are
  global-routed. The stitching order was not changed here.
* The delay cells are of the small sizes that the platform's list bars for pin
  access. The router reports no violation on any run, but no DRC deck was run
  on these layouts.
* The change costs setup on the input ports, whose hold padding at the fast
  corner slows them at the slow corner. Sign-off measured +1.0 ps of setup on
  the routed partition in the new outline (see the outline record).
