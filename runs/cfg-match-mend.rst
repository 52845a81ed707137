CFG_MATCH mend on the delivered tops
====================================

Fault
-----

``STATUS.CFG_MATCH`` compared the APB registers with the core's configuration as
the last status copy showed it. Nothing tied that copy to a configuration transfer
that left the APB side after the last write. When software wrote an intermediate
value B and then the value A that the core already held, the handshake could load B
into its hold register and send it, while the status copy still showed A. The
comparison then held, ``CFG_MATCH`` read 1, and B reached the core afterwards, so
sections or symbols that software started on the strength of ``CFG_MATCH`` used B.
The same applied to every field of the transfer (``COMP``, ``GROUP``, ``SCALE`` and
the committed shifts) and to any copy older than a transfer in flight.

The new bench run ``cfg_match`` shows it on the RTL without the mend (``make
scale-bench-cfg-match-unmended``, ``make lanes4-top-bench-cfg-match-unmended``).
Each case writes the intermediate value, then the held one 0 to 3 idle ``pclk``
cycles later, at 10 ``pclk`` phases, polls ``STATUS`` until ``CFG_MATCH`` reads 1
and then sends the section or vector:

.. list-table::
   :header-rows: 1

   * - Case (40 tries each)
     - Top with per-layer scaling, wrong results
     - Derivative, wrong results
   * - ``COMP`` 0x00A then 0x009, one 9-bit section that also parses at 10 bits
     - 15
     - 20
   * - ``GROUP`` 2 then 1, a symbol and 12 more vectors
     - 13
     - 13
   * - ``SCALE`` = 0, then ``LSHIFT0`` and ``LSHIFT1`` with the shifts in force
     - 12
     - no per-layer shifts
   * - With the mend
     - 0
     - 0

Mend
----

``cfg_sync`` now counts the status copies captured since its hold register last
loaded a value different from the one it held, up to two. A copy captured at the edge
of the change does not count. The first copy after a change may have been loaded on
the ``clk`` side before it, while the second was loaded after the first copy's
acknowledgment reached the ``clk`` side, so it shows the core after every transfer
with the old value. ``CFG_MATCH`` now also needs the count at two and the hold
register equal to the APB registers, so every transfer that can still reach the core
carries the values that APB shows. ``presetn`` clears the count. The mend is a patch
on each delivered top's copy of the tree: ``eco/cfg_match_rtl.patch`` on the top with
per-layer scaling (and so on the respin's top) and ``lanes4/cfg_match_rtl.patch`` on
the derivative. Release 1.0's tree, and with it the frozen and the changed top of
releases 1.0 and 1.1, stay as they were.

``CFG_MATCH`` rose at most 10 ``pclk`` cycles after the last write completed on each
top (bench figure ``bench_cfg_match_pclk_cycles``, the sign-off runs below), against 9
before the mend.

Layouts
-------

The top with per-layer scaling was built again by its ECO stage on the changed top's
routed database, with both patches: 1,886 cells added, 65 removed and 2,203 nets
changed by the netlist update, 99.02% of the start's cells unmoved (at least 95%).
Routed setup on the open extractor was -1,343 ps before repair and +3.2 ps at SS
after it (hold +13.6 ps at FF), against +11.0 ps in release 1.2. The frozen check's
except list was written again (``make scale-frozen-except``). Final DEF
``fb519510bfe0``, GDS ``50df74f43394``.

The derivative's top was rebuilt whole from synthesis (6,635 cells against 6,596, by sign-off's count),
on the derivative partition as it was. Final DEF ``76db4e1dc72c``, GDS
``ef3b3d03a36c``.

Sign-off
--------

Both runs on the design files of 8507472, after the sign-off of the partitions that
they hold (``ulcomb_part_eco`` SIGNOFF PASS, 30 checks, and ``ulcomb_part_lanes4``
SIGNOFF PASS, 29 checks, in the same build, with their recorded figures)::

    SIGNOFF PASS ulcomb_top_scale: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  slack    setup/func/SS: 0.003189 ns (at least 0), u_bfw_parser.malformed_count[13]$_DFFE_PP_/QN to scan_lockup_14/D
    PASS  ir       drop/VDD: 1.3687 % (at most 2); drop/VSS: 1.62 % (at most 2)
    PASS  power    total: 403.4 mW on the run test=workload, mode func, corner TT
    PASS  drc      deck: ran 258 rules (2,321 s)

    SIGNOFF PASS ulcomb_top_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack    setup/func/SS: 0.035223 ns (at least 0), bfw_tkeep[1] to u_sect_buf.entry_keep[2][1]$_DFFE_PP_/D
    PASS  ir       drop/VDD: 1.5213 % (at most 2); drop/VSS: 1.548 % (at most 2)
    figures: ... power_mw=340.09 ... hold_slack_ns=0.013201 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Top with per-layer scaling, release 1.2
     - Mended
     - Derivative top, release 1.1
     - Mended
   * - Setup / hold
     - +11.0 / +14.6 ps
     - +3.2 / +13.6 ps
     - +13.5 / +10.7 ps
     - +35.2 / +13.2 ps
   * - Static IR drop, VDD / VSS
     - 1.37% / 1.62%
     - 1.37% / 1.62%
     - 1.26% / 1.52%
     - 1.52% / 1.55%
   * - Power on the workload
     - 403.43 mW
     - 403.42 mW
     - 340.14 mW
     - 340.09 mW
   * - Mutants caught, all and control
     - 27/30, 19/20
     - 28/30, 19/20
     - 27/30, 19/20
     - 28/30, 19/20

The surviving control mutant of both tops is the reset of ``status_ack`` in
``cfg_sync`` (stuck at 1), as before the mend.
