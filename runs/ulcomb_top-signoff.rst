Top sign-off closure
====================

The top's whole sign-off run at commit 34f031b, on the partition GDS that had
passed its own run, gave SIGNOFF FAIL on four checks. Levels, setup and hold in
every mode and corner, equiv, rtl, lvs and routing passed. This record follows
the four classes of failure to their causes and fixes, up to the whole runs of
both levels at commit d8cbf48 (top) and its parent layouts, each launched with
``signoff run signoff/NAME.toml --record``.

Failures by class
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 26 14

   * - Check
     - Before (34f031b)
     - Cause
     - Fix
     - After
   * - crossings
     - 1 crossing with no scheme: ``u_cfg_sync.apb_status[19]`` (``pclk``)
       into ``scan_out[0]`` (a ``clk`` port)
     - The new stitch order put the top's segment last in every chain, so
       chain 0 ended on its APB flops, and in ``func`` the last flop drives
       the port directly.
     - Chain 0 now passes a second lockup latch on ``pclk`` and ends on the
       ungated ``clk`` flop nearest its pin (commit fcaa9d0). The floorplan
       check fails a chain whose last element is not on ``clk``; the bad case
       ``chain_ends_on_pclk`` fails as it should.
     - 6 of 6 items pass
   * - exceptions
     - 2 of 18 exceptions matched no path: the ``scan_in`` to ``pclk`` bound
       and its hold cut in the top's func SDC
     - They served chain 0 when it began at the APB flops, which it no
       longer does.
     - Removed (fcaa9d0).
     - 16 exceptions, each matching a path
   * - ir
     - drop not computed: the configuration's feed points lay on no strap
     - The ``[power]`` sources still named the feed points of the grid before
       the M6 to M9 rework.
     - The output of ``make top-bumps`` on the routed top is copied into the
       configuration (commit cf42b6d).
     - VDD 1.37%, VSS 1.62% with the four partitions counted
   * - drc
     - 18 markers of M4.S.2 (M4 end-to-end spacing, 40 nm), first at
       (417.80, 87.22) and (871.40, 37.36)
     - Inside every partition copy, at local x 175.98 um: the memory's M4
       supply stripes end 24 nm short of its edge, and its signal pins sit in
       that last 24 nm on the same tracks. Where the partition's M5 strap at
       x 175.93 to 176.05 um crossed the east edge of banks 12 and 13, the
       grid dropped a via at each stripe end, whose M4 cover came 24 nm from
       the router's wire to the pin. The partition's own run had drawn no
       window there.
     - After the grid is built, every M4 to M5 supply via closer than 40 nm
       end to end to a memory signal pin on its track is removed (18 in the
       partition, none in the top), commit d8cbf48. The bank stripes keep the
       vias of the other straps that cross them. Routed timing did not move
       (func SS +5.4 ps).
     - no marker outside the stock rules, on 354 of 1,767 windows
   * - levels
     - pass
     - The partition GDS changed (the vias above, and a stream without a
       write time, commit 5801d1e), so the partition's whole run was made
       again on it before the top's.
     - none needed
     - pass

The top's run read::

    PASS  crossings    6 of 6 items passed, 340 s
    PASS  exceptions   3 of 3 items passed, 338 s
    PASS  ir           2 of 2 items passed, 791 s
    FAIL  drc          3 of 4 items passed, 2268 s
            fail pending/*: nothing fails under the pending row ulcomb_top:drc: remove the row
            note: the deck ran on 354 of the die's 1767 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s

Its only failure was the pending row of the fixed DRC class, so the row was
removed and the whole run made again (below).

Before the whole runs, a run of crossings, exceptions and ir alone
(``--only``, on the same top) gave the same three passes, and the flow's DRC
deck on a 12 um window of the partition GDS around the first marker showed
the M4.S.2 edges before the fix and the via gone after it. That ir run read
VDD 1.33% and VSS 1.34%: without the levels check it does not count the
partitions' own power at their pins, so only the whole run's figures below
stand.

Results
-------

Both whole runs were made on the layouts of commit d8cbf48, the partition's
first (recorded in commit aba3ed8), then the top's twice on the same partition
GDS (sha256 ``af3af117996f``): the first failed only on the drc pending row,
and the second, after the row was removed, gave::

    SIGNOFF PASS ulcomb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulcomb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulcomb_part``
     - ``ulcomb_top``
   * - setup slack, func, SS / TT / FF (ps)
     - +5.4 / +77.3 / +111.8
     - +33.7 / +135.9 / +177.3
   * - hold slack, func, SS / TT / FF (ps)
     - +27.9 / +16.6 / +9.9
     - +30.5 / +20.5 / +5.3
   * - setup slack, shift, SS (ps)
     - +4,381.5
     - +4,399.3
   * - hold slack, shift, SS / TT / FF (ps)
     - +27.9 / +16.6 / +9.9
     - +30.5 / +20.5 / +5.3
   * - port register skew, SS (ps, at most 33.9)
     - 18.4
     - 22.0 (``clk``), 2.5 (``pclk``)
   * - IR drop, VDD / VSS
     - 0.25% / 0.33% (at most 1.0%)
     - 1.37% / 1.62% (at most 2.0%)
   * - power at TT, workload
     - 92.9 mW
     - 402.3 mW, the partitions included
   * - cells
     - 33,032 logic cells, 38,115 placed
     - 6,616 logic cells, 11,403 placed
   * - die
     - 215.73 x 126.90 um, 27,376 um2
     - 926.208 x 185.220 um, 171,552 um2
   * - DRC, on the windows drawn
     - 0 outside the stock rules
     - 0 outside the stock rules, 354 of 1,767 windows
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 19 of 20

The worst top setup path at SS is ``bfw_tkeep[6]`` into
``u_sect_buf.entry_keep[1][6]``, and the worst top hold at FF is
``scan_in[15]`` into ``u_part0/scan_in[15]``. The worst VSS drop now sits at
``u_part3``'s pins (803.3, 64.5), where the drop with the partitions' current
accrues.

Not checked
-----------

* DRC of both levels runs on a draw of windows (354 of 1,767 at the top),
  as the sign-off command does on a die of this size. The memory-pin via
  class was found only because the top's draw fell on it. Other seeds were
  not drawn.
* The IR drop is static, with each memory at 3 mW on its typical-only model,
  and the partitions' current is taken at their supply pins.
