Design review
=============

Before design work, reviewers who had no part in the plan were given only the
requirements and the plan, and worked concrete cases through it step by step
to break it. Every fault below came with a failing case that they could show,
and the plan was then fixed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The core is held in reset while APB writes ``COMP``. The toggle of that
       write is never acknowledged. After release the core compares equal
       toggles and captures nothing, so it parses at the default width while
       APB reads back the new one. The outcome depends on the parity of
       earlier writes, and an APB reset alone splits the same way.
     - serious
     - The configuration handshake runs all the time and resends every
       register after each acknowledge. ``apb_pready`` never waits on
       ``clk``. The core applies settings only at a section or symbol start,
       and the specification states what each reset alone does.
     - top testbench, runs reset_core and reset_apb
   * - R2
     - The section buffer keeps no boundary. A 20-beat section leaves 4 beats
       in a half-filled 8-beat row until the next section arrives. With
       padded rows instead, a truncated section, a misplaced ``bfw_tlast`` or
       the tail of a packet cut by a core reset is read as header and weight
       bits, and every later section is out of frame.
     - serious
     - ``bfw_tlast`` flushes a partial row, so each section starts on a row.
       A table of section ends is kept beside the buffer. The parser checks
       the header length against it, skips to the stored end and counts a
       malformed section on a mismatch. After a core reset the writer drops
       beats up to the first ``bfw_tlast``.
     - top testbench, runs malformed and reset_core
   * - R3
     - At 4 lanes a vector takes 32 cycles. Vectors arriving every 16 cycles
       make the third one refill buffer A from cycle 32 while the first still
       reads it for layers 4 to 7.
     - serious at 4 lanes
     - Vectors must start at least ``V`` cycles apart. ``smp_framer`` drops
       an early vector and counts it in a sticky status bit.
     - top testbench, run spacing
   * - R4
     - Alignment of block floating point to 12 bits is undefined. Width 9,
       exponent 4 and mantissa +255 give 4080, which wraps to -16 in 12 bits,
       and a 16-bit mantissa never fits.
     - serious
     - The weight is bits 15 to 4, rounded, of the 16-bit value. A value that
       does not fit 16 bits saturates and marks the section malformed. The
       model follows the same rule.
     - top testbench, run widths
   * - R5
     - Every top chain passes from ``pclk`` flops into ``clk`` flops. With the
       clocks asynchronous in ``shift`` that junction is cut, its hold is
       never checked, and the skew between the two trees can exceed its 50 ps.
     - serious
     - In ``shift`` one tester clock drives both, the constraints time them as
       a related pair, and a lockup latch sits at the junction.
     - sign-off timing, shift mode, and the scan shift simulation
   * - R6
     - The weight set is rewritten in place while vectors flow. A full load
       takes 0.40 ms at 9-bit mantissas and 0.53 ms at 12 bits. Halfway
       through, vectors mix new and old weights, and a word written in one
       cycle reaches the four partitions' parts of a vector 3 cycles apart.
     - serious
     - The claim of a load per slot is dropped. The specification states
       word atomicity, that outputs are consistent only between loads, and
       the load rate by mantissa width. ``STATUS.LOAD_BUSY`` shows a load in
       progress.
     - top testbench, run load_flow, against a model that applies each
       write in its own cycle
   * - R7
     - The memory's Liberty charges 1.345 pJ on every clock edge whether or
       not it is enabled, 4.0 mW ungated. Sixteen banks then give 1.9 W/mm2
       over a partition, and the eight section-buffer SRAMs side by side
       reach 3.8 W/mm2 locally, which takes most of the top's 2.0% drop
       before any logic draws current.
     - serious
     - Every SRAM clock is gated to its access cycles. Each SRAM is still
       counted at no less than 3 mW, and the section-buffer SRAMs stand in two
       groups of four.
     - IR drop at both levels, with the power of top testbench, run workload
   * - R8
     - The layer stream carries no symbol boundary. After a core reset alone
       at subcarrier 1,000, the downstream framer counts the next symbol's
       vectors as the rest of the old one and never catches up.
     - minor
     - ``lyr_first`` marks the first layer sample of each symbol, from
       ``fft_symbol`` delayed by the fixed latency.
     - top testbench, run reset_core
   * - R9
     - With a saturating chain the result depends on the order of the partial
       sums. Own sums of +1,073,741,824 in the first three partitions and
       -1,073,709,056 in the last saturate at the second stage and end at
       +1,073,774,591. One saturating add of the true sum gives
       +2,147,483,647, and the wrapping frozen design gives -2,147,450,880.
     - minor
     - The specification and model of the late change define saturation at
       every stage.
     - top testbench, runs sat_pos, sat_neg, sat_wrap and sat_limits on the
       changed design (they fail on the frozen one) and run datapath on the
       frozen design, and the partition testbench, run limits with
       ``+psum=saturate``
   * - R10
     - Gating the forwarded bus would put some port registers one clock gate
       deeper than their free-running neighbours. Gated branches have been
       seen 84 ps apart on ASAP7, against a 30 ps window at the ports.
     - minor
     - Port registers are never gated.
     - sign-off clock check
   * - R11
     - Channels and margins of 10 to 12 um give rows under 14 um, which get
       no tap cells, and tie insertion puts ``u_part0``'s partial-sum ties
       there.
     - minor
     - Margins are 15 um, channels and margins are blocked for cells, and
       the ties are placed in the strip.
     - project floorplan check

Second reading
--------------

A second reading of the fixed plan found five further cases, R12 to R16.
Each held for the plan as first written, and each fix is now in the plan and
the *Interface of the uplink combiner*.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A section longer than the 16,384-byte buffer fills all 256 rows before
       its ``bfw_tlast``. No end can be stored, the parser waits for one,
       ``bfw_tready`` stays low, and the weight port hangs.
     - serious
     - A section holds at most 16,384 bytes. A longer one is discarded
       through its ``bfw_tlast`` with ``bfw_tready`` high and counted as
       malformed.
     - top testbench, run malformed
   * - R13
     - A core reset while the weight port is idle cuts no section, yet the
       writer still drops beats up to the first ``bfw_tlast``. The first
       complete section after the reset is accepted and thrown away, and its
       weights are never written.
     - serious
     - The source sends a one-beat packet with ``bfw_tlast`` after each core
       reset, ahead of its first section. ``STATUS.SYNC_WAIT`` is high while
       the writer drops.
     - top testbench, run reset_core
   * - R14
     - After a core reset alone at subcarrier 1,000 (PRB 83, group 16 at 5
       PRBs a group), the core combines the next vectors with the default
       settings until a configuration transfer arrives, and its subcarrier
       count restarts at 0 in mid-symbol, so they use the weights of group 0.
     - serious
     - After a core reset the core waits for the first configuration
       transfer (``STATUS.CFG_WAIT``) and then drops vectors until one comes
       with ``fft_symbol``.
     - top testbench, run reset_core
   * - R15
     - Two sections wait in the buffer when software changes ``COMP.WIDTH``
       from 9 to 12. The core applies the new width at the next section
       start, so both older sections are parsed at 12 bits and their weights
       are wrong.
     - serious
     - The compression setting is captured at a section's first beat and
       kept with the section.
     - top testbench, run comp_change
   * - R16
     - Rounding turns a full-scale positive weight into the most negative
       one. Width 14, exponent 2 and mantissa +8191 give 32,764, whose bits
       15 to 4 round up to 0x800, which is -2048 in 12 bits.
     - serious
     - Block floating point weights are saturated to -2048..2047 after
       rounding as well as before.
     - top testbench, run widths

Section buffer against the interface
------------------------------------

The section buffer changed after the plan was fixed. The plan had
``sect_buf`` write and read whole 512-bit rows. It now writes each accepted
beat straight into memory k of its row and reads one 64-bit word at a time
for the parser, so the writer and the parser share eight single-port
memories. We read ``sect_buf`` once against the *Interface of the uplink
combiner*, statement by statement, wherever the interface speaks of the
section buffer or the ``bfw_`` port.

A stored beat is written one cycle after the writer takes it from the
three-entry FIFO at the port, and that write is never delayed. The parser's
next word is read as soon as it has taken the previous one. When the write
goes to the memory that the read needs, ``sect_buf`` holds the read off
while the write has the memory and issues it in the first cycle after, so
the write goes first. The two never
address the same row, because the parser reads only complete sections from
the oldest row and the writer stops short of it. A read waits more than one
cycle only while one-beat sections are written back to back into memory 0,
and at most three cycles, because the table of four section ends is then
full. Most meetings are the header read of a section in memory 0 against the
first beat of a later section. Run backpressure also meets payload reads in
memory 5 while a long section streams in, and its one-beat packets behind a
long section make a read wait the full three cycles.

The top testbench may not reach inside the design, so a section buffer probe
wraps it unchanged and runs on RTL only. The probe counts the cycles in
which a read is due while the write goes to its memory, checks that the beat
is written in that cycle and that no read waits more than three cycles, and
compares every word handed to the parser with the beats accepted at the
port. It prints ``FIGURE sect_buf_meetings`` and fails a run with fewer
meetings than ``+meetings_min``. The run that shows the meeting is top run
backpressure under the probe with ``+meetings_min=1``.

.. list-table:: Meetings seen by the probe on the RTL at freeze
   :header-rows: 1

   * - Top run
     - Meetings
     - Longest wait (cycles)
     - Words checked
   * - backpressure
     - 63
     - 3
     - 342
   * - malformed
     - 49
     - 1
     - 281
   * - widths
     - 23
     - 1
     - 425
   * - workload
     - 6
     - 1
     - 456
   * - each of the other eight
     - 5 to 7
     - 1
     - 132 to 363
   * - each of sat_pos, sat_neg, sat_wrap and sat_limits
     - 5
     - 1
     - 208

To see the checks fail, two altered copies of ``sect_buf`` were built outside
the repository. One lets the read through in the cycle of the write, so the
parser gets the old word of the row being written. The other lets the read
win, so the beat is lost. The probe failed on both in runs workload and
backpressure, and each of the twelve top runs failed at ``lyr_data`` on
both.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The first beat of a section goes into memory 0 in the cycle when the
       parser asks memory 0 for the header word of the section ahead of it,
       five or more times in every top run. The plan still described
       whole-row access, and the interface gave no
       outcome for the two requests on one memory. With the read first the
       beat is lost, and with both at once the parser gets the wrong word.
     - minor
     - The write goes first and the read waits, at most three cycles. The
       interface states this and that sections reach the parser whole and
       in order, and the plan describes the word-wide buffer.
     - section buffer probe, top run backpressure (63 meetings, longest
       wait 3 cycles), and all twelve top runs at ``lyr_data``
   * - B2
     - The interface said that ``bfw_tready`` falls when the buffer or its
       table of section ends is full, and gave neither size. With a 65-beat
       section being parsed and three one-beat packets stored, the fourth
       packet and one more beat are taken, and ``bfw_tready`` then stays low
       for about 4,100 cycles while 244 of the 256 rows are free. A testbench
       written from the interface cannot predict this.
     - minor
     - The interface gives 256 rows of 64 bytes, ``ceil(length / 64)`` rows
       for a section, and at most four sections kept, the one being parsed
       included.
     - top run backpressure, which now sends this case and requires at
       least 3,500 stall cycles (4,122 seen); no run checks the exact beat
       at which ``bfw_tready`` falls
   * - B3
     - The interface said that a section longer than 16,384 bytes is
       discarded while ``bfw_tready`` stays high. Its first 2,048 beats are
       stored like any section's and need all 256 rows, so with a 97-beat
       section ahead of it ``bfw_tready`` falls until that section has been
       parsed (4,227 cycles in top run malformed).
     - minor
     - The interface says that ``bfw_tready`` stays high from the 2,049th
       beat to the ``bfw_tlast``.
     - top run malformed, with the buffer empty and, now, with the 97-beat
       section ahead, where it checks that ``bfw_tready`` stays high from
       the 2,049th beat
   * - B4
     - The interface said that a section is parsed with ``COMP`` as the
       register stood when its first beat was accepted. The parser takes the
       core's copy, which follows an APB write by up to about 16 ``pclk``
       cycles, so a section whose first beat is accepted 3 ``pclk`` cycles
       after a write of ``COMP`` is parsed with the old width.
     - minor
     - The interface names the core's copy, which ``APPLIED`` and
       ``STATUS.CFG_MATCH`` show, and says that a section accepted before
       the copy follows keeps the old setting.
     - top run comp_change, which waits for ``STATUS.CFG_MATCH``; the race
       itself is not run

We read ``sect_buf`` in full, the section and word handshake of
``bfw_parser`` and their connections in ``ulcomb_top``. Of the interface we
read the ``bfw_`` ports, the section Beamforming-weight sections, the core
reset in section Resets, and ``STATUS.SYNC_WAIT``, ``STATUS.LOAD_BUSY`` and
``APPLIED`` where they concern the buffer. The following were not read or not
checked: ``bfw_decomp``, ``wr_dist`` and the partitions' write port, so the
end of ``STATUS.LOAD_BUSY`` at the last weight's acceptance; the parser's
field walk, so the parse rate of one payload bit a cycle; and the netlists,
which the probe does not run on.
The bound of two beats on the fall of ``bfw_tready`` was checked by reading
alone.

Review of the derivative for one 50 MHz carrier
-----------------------------------------------

The derivative for one 50 MHz carrier changes the architecture, so its
section of the plan had the same kind of review. One reviewer, given the
requirements and the whole plan, worked cases through it. The schedules,
bank slots, sample buffers, adder tree width, throughput (46.08 M against
44.69 M vectors/s), outline arithmetic and locked limits held when
recomputed, and three cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At 4 lanes the partition's latency is 23 + 16 / 4 = 27 cycles, so
       layer 0 reaches ``lyr_data`` 41 cycles after its first beat, which is
       40 in the top testbench's own count. That count is fixed at its
       8-lane value of 38. The testbench reports layer 0 missing and then an
       unexpected sample, because 2 cycles is not a multiple of the 4-cycle
       layer step, and every top run fails at its first vector without
       printing a throughput figure.
     - serious
     - The top testbench takes its latency from the lane count that it reads
       from ``ID`` (36 + 16 / lanes in its count), or learns it from the
       first vector as the partition testbench does.
     - the derivative top's sign-off, bench check with every run of its
       design, and release 1.0's top testbench giving the same results as
       before
   * - D2
     - Every top case is written for 8 lanes and expects the ``ID`` word of
       8 lanes, so at 4 lanes ``ID`` reads 0x554C0104 against 0x554C0108
       expected. The case folder is fixed, so cases generated again for
       4 lanes would break release 1.0's testbench. The frozen case of run
       datapath expects a wrapping sum, which the derivative does not make.
     - serious
     - Each design reads its own case folder, named by a plusarg. The
       derivative's cases are generated for 4 lanes with the saturating
       rule, and the saturation runs follow run datapath in the same run, as
       in the late change.
     - the derivative top's sign-off, bench check with all its runs, and
       release 1.0's benches giving the same results as before
   * - D3
     - A partition about 207 um wide with 11 um channels repeats every
       218 um, which is not a whole number of 5.4 um M7 strap pitches. No
       strap offset then clears all eight partition edges, and the grid
       falls back to 10.8 um, where release 1.0 dropped 2.2% on VSS against
       the top's 2.0% share. A partition of 207.036 um also fails on its own
       two edges, because its width modulo 5.4 um is 1.836 um, over the
       1.832 um window.
     - moderate, serious above about 83 mW a partition
     - A partition pitch of 216 um (40 strap pitches), with a partition of
       206.982 um (3,833 sites) and channels of 9.018 um, and a channel
       search at the top that may go below 10 um. The 10.8 um pitch is not
       used.
     - the derivative top's grid, with M7 straps every 5.4 um from a channel
       search that may go below 10 um and the 10.8 um pitch not used, and
       its static IR drop within 2.0% with the partitions counted, in the
       derivative top's sign-off

Review of per-layer output scaling
----------------------------------

Per-layer output scaling adds registers, a pairing rule and wider bundles,
so its section of the plan had a review of its own. One reviewer, given the
requirements, the whole plan and the interface, worked register sequences,
resets and the formatter's timing through the change. A symbol boundary
between the paired writes and a core reset between them each applied a whole
set. The budgets (timing, hold, the 95% rule, scan balance, crossings, room
in the strip) could not be judged before the new paths existed, and are
judged on the layout instead. Seven cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Write ``SCALE`` = 0x0C, then ``LSHIFT0`` and ``LSHIFT1`` = 0x08080808.
       The core holds eight shifts of 8 and none of 12, yet ``SCALE`` still
       reads 0x0C, and ``CFG_MATCH``, which compares against what ``SCALE``
       shows, stays low, so a driver that polls it hangs.
     - serious
     - ``SCALE`` is a write alias whose read returns layer 0's committed
       shift. ``CFG_MATCH`` covers ``COMP``, ``GROUP`` and the committed
       shifts only.
     - run lshift_pairing
   * - S2
     - A driver that waits for ``CFG_MATCH`` after writing ``LSHIFT0`` waits
       forever, and ``presetn`` alone between the two writes could commit
       half a set.
     - minor
     - ``LSHIFT0`` reads the held word, ``STATUS.LSHIFT_HELD`` shows a
       waiting word, ``LSHIFT1`` alone commits the present ``LSHIFT0``, and
       ``presetn`` discards a held word.
     - runs lshift_reset_apb and lshift_reset_core
   * - S3
     - ``LSHIFT0`` = 0x0C0C0C0C (held), ``SCALE`` = 0x08, ``LSHIFT1`` =
       0x0E0E0E0E brought layers 0 to 3 back to 12.
     - minor
     - A ``SCALE`` write also loads the held word, so the last write wins for
       every layer.
     - run lshift_pairing
   * - S4
     - A release 1.0 driver sees a new ``ID`` revision and no ``apb_pslverr``
       at 0x020 to 0x02C, which the first claim of compatibility left out.
     - minor
     - The claim covers the layer stream and the registers at 0x004 to
       0x01C, and the interface lists the differences.
     - every earlier top run, with its case generated again, where only the
       ``ID`` read changes
   * - S5
     - The plan said that 0x020 to 0x02C never give ``apb_pslverr``, while
       the interface rejects a write to a read-only register.
     - minor
     - Writes to 0x028 and 0x02C give ``apb_pslverr``.
     - run lshift_regs
   * - S6
     - A new set is applied between the reads of 0x028 and 0x02C, and
       software sees a set that no vector used.
     - minor
     - A read of 0x028 captures the 0x02C word of the same status copy for
       the next read of 0x02C.
     - run lshift_split
   * - S7
     - A mutant that keeps the held word through ``presetn`` passed every
       planned run.
     - minor
     - Runs with each reset alone between the writes, under traffic, with a
       write of ``LSHIFT1`` and reads of 0x020 to 0x02C in the first cycle
       after each reset ends.
     - runs lshift_reset_apb and lshift_reset_core, and the mutant check

Corrections without a failure
-----------------------------

Two figures of the first plan were wrong without breaking it. The crossing of
a 10 um channel at the slow corner takes about 210 ps rather than 150 ps, and
each side still keeps margin inside the 208 ps that its 450 ps budget leaves.
A 16-antenna sum can reach exactly 2^31, so the partition drops one bit of
its own sum before adding it to the chain.

The first plan of per-layer output scaling said that a layer 20 dB below the
strongest loses up to three bits; it loses about 3.3. Its first estimate gave
about 280 new flops and no repeaters, though the new shift nets run along the
strip and need them. The design as built has 567 new flops, derived in the
*Plan of the uplink combiner*, section Per-layer output scaling.

Coverage status
---------------

Every testbench run named for R1 to R16 and B1 to B4 passes on the
RTL at freeze (commit c9f6115), in the sign-off runs of both levels. The
partition passes its whole sign-off, which covers R10 (port register skew
9.6 ps). At the top, R5 is covered by the shift-mode timing and the scan
shift simulation, and R7 by the IR drop check, which the top meets with the
partitions counted (VSS 1.62%, the top's sign-off record).

The four top runs sat_pos, sat_neg, sat_wrap and sat_limits and the partition
runs with ``+psum=saturate`` expect the changed design. Each fails on the
frozen RTL at its first layer sample or partial sum that passes a limit, and
each passes with the partial-sum patch of the late change applied to a copy
of the RTL. On that copy the top run datapath fails, as it should, because
its expected values wrap. The section buffer probe runs outside the sign-off
command, on RTL only.

D1 to D3 are covered by runs on the design files of commit a3442fa. The
derivative top's whole sign-off (SIGNOFF PASS, the *Sign-off of the derivative
top* record in runs/) passed its bench check with all twelve runs of its
design, the workload at 32 cycles a vector and 4 lanes, and the saturation
runs chained after run datapath (D1, D2); its grid has M7 straps every 5.4 um
at offset 0.54 um beside 9.018 um channels, with no 10.8 um pitch, and its
static drop with the partitions counted is 1.26% on VDD and 1.52% on VSS
(D3). Release 1.0's benches after the change run in CI on every commit (the
bench, coverage and mutant checks of release 1.0's two levels), and the whole
sign-off runs of release 1.0 and the late change with the changed benches, in
the clean-clone ``make signoff`` of commit 68826fb, repeated their recorded
verdicts and every recorded figure, coverage and mutants included (the
*Clean-clone sign-off at 68826fb* record in runs/).

S1 to S7 are covered by runs on the design files of commit 5a98dbf. The whole
sign-off of the top with per-layer scaling (SIGNOFF PASS, the *Sign-off of the top
with per-layer scaling* record in runs/) passed its bench check with all twelve runs
of its design, the seven new ones among them, and its mutant check (27 of 30, 19 of
20 of control). Each new run fails on the late change's RTL beyond the ``ID`` read
(``make scale-bench-frozen``). The thirty mutants that sign-off drew did not include
the one of S7, which keeps the held word through ``presetn``, so ``make
scale-bench-held-mutant`` builds it on purpose: run lshift_reset_apb fails on it at
the first read of ``LSHIFT0`` after ``presetn`` (0x17161514 against 0x0A0A0A0A).

Review of the power recovery respin
-----------------------------------

The respin's section of the plan had a review of its own. One reviewer, given
the requirements and the plan, worked the measures, the spare cells and the
drop-in rules through the partition and its place under the top. Copy-to-copy
skew, IR drop, the SLVT share, utilization, mutants, coverage and equivalence
with clock gates showed no fault. Four cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan gated a lane's sample operand as if it held for many cycles.
       The schedule turns each lane between its two antennas in every
       compute cycle, so the operand takes a new sample each cycle, and the
       measure gates nothing.
     - major
     - The statement is removed. The split of power by unit and register
       group is measured on the released layout first, and the measures
       follow from it.
     - the baseline power run and the respin's power run (*Power recovery
       respin* record in runs/)
   * - P2
     - 28 spare flops with their clocks tied low and on no chain fail the
       floorplan check's scan rules and sign-off's check of unclocked
       registers, and a later fix would add a flop that no chain tests.
     - major
     - Spare flops are scan flops with D tied low, clocked from the nearest
       leaf and stitched into the chains.
     - ``make lp-check-floorplan`` and the scan shift of the respun
       partition's netlist
   * - P3
     - The budgets count from the mean arrival of all registers (245.2 ps
       at SS), the port registers arrive at 226.7 to 241.4 ps. With the port
       registers kept and the others 7 ps later, the mean moves +6.4 ps and
       the worst path (+5.5 ps, a west input) ends at -0.9 ps.
     - major
     - The mean stays within 3 ps of the released one at SS and FF, each port
       register within 10 ps of its released arrival, each within 30 ps of
       the mean.
     - ``make lp-clock-rules``, the respun partition's sign-off and flat
       timing
   * - P4
     - The ``[frozen]`` pin checks compare signal pins only. An M6 supply
       strap moved by the respin passes them, and the reused top's vias then
       land on nothing.
     - minor
     - A project check compares the respun partition's abstract with the
       released one (pins, supply pins, obstructions) and fails on any
       difference.
     - ``make lp-lef-compare`` with its bad case, and the grid check of
       ``ulcomb_top_lp``
