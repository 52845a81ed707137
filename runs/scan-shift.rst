Scan shift through every chain
==============================

Both levels were shifted with ``make scan scan-selftest`` on the routed
netlists of commit d8cbf48: the partition's
(``build/ulcomb_part/route/ulcomb_part.v``, sha256 ``a4176b34b4aa``) and the
top's (``build/ulcomb_top/route/ulcomb_top.v``, sha256 ``6180e8f23881``),
with the routed partition netlist in all four instances. Each target copies
its netlists into its own folder under ``build/scan`` first, so a flow that
rewrites them during the run cannot split the trace from the simulation.

How the check works
-------------------

A script (``tb/scan_chains.py``) follows each chain back from
``scan_out[k]`` to ``scan_in[k]`` through buffers, inverters, the lockup
latch, the scan flops (QN to SI) and, at the top, chain ``k`` of every
partition. It counts the flops and the inversions. Every scan flop has only
QN, so each one inverts. The script fails when a net on a chain has a driver
that is no scan path cell, when a chain passes another chain of a partition
or the partitions out of row order, and when any scan flop lies on no chain.

The benches then hold ``scan_en`` (and ``test_mode`` at the top) at 1 and
drive ``clk`` and ``pclk`` from one 100 MHz tester clock. They shift a
different pseudo-random sequence into each of the 16 chains for the longest
chain plus 256 cycles. For each chain the bench finds the smallest delay and
polarity at which ``scan_out[k]`` repeats its input over the rest of the run,
with no unknown bit, and requires both to equal the traced length and parity.

The cells are the kit's own models, copied into ``build/scan/cells`` once for
each threshold flavour, since the kit has RVT models only. In the copies the
flop and latch outputs get a 10 ps delay, so that no flop can see its
neighbour's new value through a zero-delay clock tree, whatever order the
simulator takes the events in. A one-off run of both benches on copies
without that delay passed as well.

Results
-------

=====  ==========  ============  ==========  =============  ============
Chain  Partition   Partition     Top: own    Top: total     Top parity
       length      parity        flops       length
=====  ==========  ============  ==========  =============  ============
0      371         inverting     133         1,617          inverting
1      371         inverting     107         1,591          inverting
2      371         inverting     107         1,591          inverting
3      371         inverting     107         1,591          inverting
4      371         inverting     107         1,591          inverting
5      371         inverting     107         1,591          inverting
6      371         inverting     107         1,591          inverting
7      371         inverting     107         1,591          inverting
8      371         inverting     107         1,591          inverting
9      371         inverting     107         1,591          inverting
10     371         inverting     107         1,591          inverting
11     371         inverting     107         1,591          inverting
12     371         inverting     107         1,591          inverting
13     371         inverting     106         1,590          non-inverting
14     371         inverting     106         1,590          non-inverting
15     372         non-inverting 106         1,594          non-inverting
=====  ==========  ============  ==========  =============  ============

The partition has 5,937 scan flops and the top 1,735 of its own, all on a
chain. Each partition chain has an even number of inverters on it (4 to 64),
so its parity follows its flop count. At the top the four partition chains
cancel, and the top's own segments have no inverters, so the parity follows
the top's own flop count. Every top chain runs through chain ``k`` of
``u_part0`` to ``u_part3`` first and then through the top's own segment.
Chain 0's segment holds one ``clk`` flop, the lockup latch ``scan_lockup_0``
on ``clk``, the 131 ``pclk`` flops of the APB side, the lockup latch
``scan_lockup_0_pclk`` on ``pclk`` and one last ``clk`` flop, which drives
``scan_out[0]``. The benches report::

    SCAN PASS: ulcomb_part, 16 chains, 628 shift cycles
    SCAN PASS: ulcomb_top, 16 chains, 1873 shift cycles

The run times of the targets were not measured on this run.

Bad inputs
----------

``scan-selftest`` writes three netlists with one fault each and requires every
case to fail with its own message:

==============  ==========================================  =============================================
Case            Fault                                       Result
==============  ==========================================  =============================================
skip-trace      SI of a flop halfway along partition chain  ``SCAN TRACE FAIL: 1 scan flops lie on no
                5 moved to its predecessor's SI net         chain``
skip-shift      the same netlist against the good trace     ``chain 5: FAIL traced length 371 inverting,
                                                            observed 370 non-inverting``
enable-shift    SE of a flop halfway along partition chain  ``chain 9: FAIL ... observed no match, 124
                9 tied low                                  wrong and 0 unknown bits``
cross-trace     ``scan_in[3]`` and ``scan_in[4]`` of        ``SCAN TRACE FAIL: chain 3 passes chain 4 of
                ``u_part2`` swapped at the top              u_part1``
cross-shift     the same netlist against the good trace     ``chain 3: FAIL ... observed no match``
no-lengths      bench started without the traced lengths    ``SCAN FAIL: no traced length or parity``
no-netlist      netlist path that does not exist            ``SCAN FAIL: no stitched netlist``
==============  ==========================================  =============================================

The enable fault leaves the chains intact, and the trace still passes on it,
so only the shift sees that one.

Not checked
-----------

The simulation has no cell or wire delays, so it says nothing about shift
timing. Setup and hold in ``shift``, including the junctions between ``clk``
and ``pclk`` that the two lockup latches protect, are left to static timing in that
mode. A missing lockup latch or one of the wrong phase would pass this
simulation. Capture cycles (``scan_en`` low with ``test_mode`` high) and the
memories' contents are not exercised. The top is checked on its placed
netlist only, and must be shifted again once it is routed. The benches run in
the four-state simulator only, because the kit's cell models use
user-defined primitives.
