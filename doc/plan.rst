Plan of the uplink combiner
===========================

The uplink combiner sits in the uplink path of a 64T64R radio unit, between
the FFT block and the fronthaul framer. For every subcarrier it takes the
vector of 64 antenna samples, multiplies it by an 8 x 64 complex weight
matrix, and sends the resulting 8 layer samples on. The weights come from the
fronthaul parser as compressed beamforming-weight sections, and software sets
the compression, grouping and output scaling over APB.

We build it in ASAP7 at 1474.56 MHz as one top level, ``ulcomb_top``, and four
copies of one hardened partition, ``ulcomb_part``, placed west to east as
``u_part0`` to ``u_part3``. Each partition serves 16 antennas. Samples enter
at the west end and are forwarded from partition to partition, and the
partial sums of the 8 layers ride along the same path, so the last partition
hands the full 64-antenna sums to the output formatter at the east end. The
top holds the sample framer, the weight path (section buffer, parser and
decompressor), the output formatter and the APB registers, in a strip along
the north edge.

What is seen at the ports and in the registers is defined in the
*Interface of the uplink combiner*. This plan explains how the design meets
it and where the sizes and budgets come from.

Rates and schedule
------------------

The core clock ``clk`` runs at 1474.56 MHz (48 times the 30.72 MHz sample
clock), a period of 678.168 ps. A vector is 64 complex samples of 16-bit I
and Q, which is 2048 bits. The sample bus is 128 bits wide, so a vector takes
16 cycles, and the unit combines 1474.56 / 16 = 92.16 M vectors/s. A 100 MHz
carrier at 30 kHz spacing has 273 PRBs of 12 subcarriers and 28,000 symbols
a second, which is 91.73 M vectors/s. That leaves a margin of 0.5%, small
enough that the bus must run at full rate with no idle cycles between
vectors.

A vector needs 64 x 8 = 512 complex multiplies. In 16 cycles that is 32 a
cycle, or 8 multiply lanes (16-bit sample by 12-bit weight) in each of the
four partitions. The parameter ``LANES`` sets the lanes per partition. We
plan 8, and the specification accepts 4.

==================================  ============  ============
Figure                              ``LANES`` 8   ``LANES`` 4
==================================  ============  ============
Cycles per vector (``V``)           16            32
Vectors per second                  92.16 M       46.08 M
Carrier it serves (30 kHz)          100 MHz       50 MHz
Vectors per second it needs         91.73 M       44.69 M
Antennas per lane                   2             4
Cycles between reads of a bank      4             8
==================================  ============  ============

Each partition keeps two sample buffers of 16 x 32 bits and fills one with
the next vector while it computes on the other. In cycle ``t`` of the
compute window (0 to ``V`` - 1), lane ``i`` works on antenna ``2i + (t mod
2)`` and layer ``t / 2`` (at 4 lanes, antenna ``4i + (t mod 4)`` and layer
``t / 4``). At 8 lanes, lane 0 therefore does antenna 0 layer 0, antenna 1
layer 0, antenna 0 layer 1, antenna 1 layer 1, and so on. The adder tree sums
the 8 lane products of a cycle, and two successive cycles are added, so a
16-antenna sum for one layer is ready every second cycle (every ``V`` / 8
cycles in general).

A bank word holds the weights of two layers, so each bank is read once in
every four cycles at 8 lanes, four words a vector. The other three cycles of
four are free for weight writes, and the array never stalls for them.

Data flow
---------

Sample bus
~~~~~~~~~~

Beat ``c`` of a vector carries antenna ``16s + c`` in 32-bit slice ``s``. A
partition always takes slice 0 and forwards the bus rotated by one slice, so
the next partition finds its own antennas in slice 0. The four copies are
therefore identical and need no position strap. The sideband (``valid``,
``first`` and the 6-bit PRB group) travels with the samples. The exact rule
is in the *Interface of the uplink combiner*, section Partition ports.

The FFT bus has no backpressure. A partition cannot take a new vector while
both sample buffers are busy, which at 4 lanes happens when vectors arrive
back to back. The third vector would then overwrite the first while layers
4 to 7 still read it. ``smp_framer`` therefore drops a vector that starts
less than ``V`` cycles after the previous accepted one, counts it, and sets a
sticky status bit, so every partition sees the same stream.

Partial-sum chain
~~~~~~~~~~~~~~~~~

Forwarded samples and partial sums cross a partition in exactly 3 cycles,
within the specification's limit of 4. They pass the west port register, a
middle register where the partial-sum add takes place, and the east port
register. No combinational path runs from a
partition's inputs to its outputs. Samples and sums are delayed alike, so the
local sum for a layer meets the matching incoming sum at the same offset from
the sample window in every copy, and a chain of four costs 12 cycles.

The partial sum is 32-bit I and 32-bit Q. A 16-antenna sum can reach exactly
2^31. Take every sample at (-32768, -32768) and every weight at (-2048,
-2048). The Q part of each product is (-32768)(-2048) + (-32768)(-2048) =
2^27, and 16 antennas give 2^31 = 2,147,483,648, one more than the largest
32-bit value. The partition therefore drops one bit of its own sum
(``floor(sum / 2)``), which then lies between -1,073,725,440 and
+1,073,741,824 and cannot overflow. The chained sum of four partitions can
still exceed 32 bits, and in the frozen design it wraps.

``u_part0`` receives a partial sum of zero from tie cells in the top's strip.
The forwarded sample outputs of ``u_part3`` are left open.

Weights
-------

Each partition has one bank per antenna, a 256 x 64 SRAM behind the wrapper
``sram_256x64``. A word holds the weights of layers 2k and 2k+1 for one PRB
group (48 of its 64 bits used), so 256 words cover 8 layers by 64 groups.
The word layout is in the *Interface of the uplink combiner*, section Weight
memory and updates. The read register of each bank sits in the channel beside
the bank's pins, so the 218 ps access and a short wire are all that lies
between the memory and a register.

A weight arrives alone, so a write is a read-modify-write of its word. The
write scheduler of each bank holds one pending weight, reads the word in a
free cycle, merges the new half and writes the word back in a later free
cycle. ``wr_ready`` is registered, and the top holds a write while it is low.
A word is replaced whole, so a vector sees it either old or new.

There is one weight set, updated in place while vectors flow. Vectors
combined during a load can mix old and new weights, and only those between
loads are consistent with one set. ``STATUS.LOAD_BUSY`` shows a load in
progress. The parser takes one bit a cycle (1.47 Gbit/s), and a full set of
32,768 weights with ``m``-bit mantissas takes about 2m x 32,768 cycles. We
make no claim of a load per slot.

=====================  ============  ===========
Mantissa width ``m``   Cycles        Load time
=====================  ============  ===========
9                      589,824       0.40 ms
11                     720,896       0.49 ms
12                     786,432       0.53 ms
16                     1,048,576     0.71 ms
=====================  ============  ===========

Sections
~~~~~~~~

``sect_buf`` joins eight 256 x 64 SRAMs into one FIFO of 256 rows of 512
bits, 16,384 bytes. Beat k of a row is written straight into memory k when it
is accepted, and the parser reads the buffer one 64-bit word at a time. A
beat write and a read can therefore meet on one memory. The write goes
first and the read waits a cycle, so the port is never held for the parser.
Every section starts on a new row. ``bfw_tlast`` flushes a partial row, and a small
register FIFO of section ends keeps the row and the last valid byte. The
parser checks the header's length against the stored end. On a mismatch it
skips to the stored end and counts a malformed section, so a truncated
section or a misplaced ``bfw_tlast`` never shifts the sections that follow.

A second reading of the plan added the following rules, which the
*Interface of the uplink combiner*, section Beamforming-weight sections,
states in full.

* A section holds at most 16,384 bytes, the size of the buffer. A longer one
  is discarded through its ``bfw_tlast`` with ``bfw_tready`` high and counted
  as malformed. Without this rule the writer would wait for an end that the
  full buffer can never store, and the port would hang.
* After each core reset the writer drops beats up to and including the first
  ``bfw_tlast``, because it cannot tell a new section from the tail of one
  that the reset cut. ``STATUS.SYNC_WAIT`` is high meanwhile. The source sends
  a one-beat packet with ``bfw_tlast`` after each core reset, so that the
  first real section is not the one thrown away.
* The compression method and width are captured at a section's first beat
  and kept with the section in the buffer. A change of ``COMP`` then applies
  only to sections that arrive after it, never to sections still waiting.
* A block floating point weight is saturated after rounding as well as
  before. Without the second limit, ``m`` = 14, exponent 2 and mantissa
  +8191 give 32,764, whose bits 15 to 4 round up to 0x800, which is -2048 in
  12 bits. The full-scale positive weight would become the most negative
  one.

Top level units
---------------

===============  ===========================================================
Unit             Function
===============  ===========================================================
``apb_regs``     APB slave in the ``pclk`` domain with configuration,
                 status, and an ID register that reports ``LANES``
``cfg_sync``     Carries the configuration to ``clk`` and the status back
                 with free-running toggle handshakes
``sect_buf``     Eight ``sram_256x64`` as a FIFO of sections, with the table
                 of section ends
``bfw_parser``   Walks a section one bit a cycle and extracts its header and
                 weight fields
``bfw_decomp``   Turns block floating point or modulation-compressed fields
                 into 12-bit I and Q
``wr_dist``      Registered write buses from mid-width of the strip to the
                 four partitions' north ports
``smp_framer``   Registers the FFT bus, drops early vectors, counts
                 subcarriers and attaches the PRB group
``out_fmt``      Shifts, rounds and saturates the final sums to 16-bit I and
                 Q, and marks the first layer sample of each symbol
``rst_sync``     Reset synchronizers for ``clk`` and ``pclk``, bypassed by
                 ``test_mode``
===============  ===========================================================

The partition contains ``smp_capture`` (slice 0 into the sample buffers), 16
``bank_ctrl`` (read register and write scheduler, one per bank),
``LANES`` ``mac_lane``, ``adder_tree``, ``psum_add``, the port registers, and
``part_sched``, the cycle counter that drives reads and lanes from the sample
sideband. ``psum_add`` is kept as its own module because the late change
replaces exactly this adder.

Clocks, resets and modes
------------------------

===========  =============================  ===============================
Clock        Period                         Drives
===========  =============================  ===============================
``clk``      678.168 ps in ``func``,        all datapath logic and SRAMs at
             10 ns in ``shift``             both levels
``pclk``     10 ns in both modes            APB registers, top only,
                                            asynchronous to ``clk``
===========  =============================  ===============================

Setup and hold are closed at the slow corner (SS, 0.63 V, 100 C) and the
fast corner, with 20 ps of setup and 8 ps of hold uncertainty. The clock
enters the top at mid-width on the north edge, and an H-tree in the strip
gives the four partition clock pins the same delay.

``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift`` holds both
at 1. In ``shift`` one tester clock drives ``clk`` and ``pclk`` at 100 MHz, so
the constraints time the two as one related pair there. This matters because
every top chain crosses from ``pclk`` flops to ``clk`` flops somewhere, and
with the clocks taken as asynchronous that junction would go untimed. A
lockup latch sits at the junction to keep its hold safe against the skew
between the two trees.

``rst_n`` and ``presetn`` are asynchronous at the pins and synchronized into
their own domains by ``rst_sync``. Every other register has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. The partition's
``rst_n`` is the synchronized core reset, registered again at the top. SRAM
contents are not reset, and while a domain is in reset its ports accept
nothing.

Either domain can be reset alone. The configuration crosses by a handshake
that runs all the time. The ``pclk`` side sends all of it again each time the
previous transfer is acknowledged, and ``apb_pready`` never waits on ``clk``.
After either reset the core therefore holds what APB shows within one round
trip, whatever writes came before. The core applies a new ``COMP`` at a
section's first beat and ``GROUP`` and ``SCALE`` at a symbol start. After a
core reset it takes no section beat and combines no vector until the first
configuration transfer has arrived (``STATUS.CFG_WAIT``), and it then drops
vectors until one comes with ``fft_symbol``, so the subcarrier count starts
at a symbol boundary with the right group size. The effect of each reset
alone is listed in the *Interface of the uplink combiner*, section Resets.

Port budgets
------------

Every top input and output is registered next to its pin, and every port
register sits within 30 ps of the mean clock arrival. Budgets count from that
mean arrival, with minimum delays of 0. The top's budgets are the
specification's.

======================  =====  =============  ==========
Ports                   Level  Direction      Budget
======================  =====  =============  ==========
``fft_*``               top    in             270 ps
``lyr_*``               top    out            340 ps
``bfw_*``               top    in and out     305 ps
``apb_*``               top    in and out     5 ns (``pclk``)
``smp_in_*``            part   in             450 ps
``psum_in_*``           part   in             450 ps
``smp_out_*``           part   out            450 ps
``psum_out_*``          part   out            450 ps
``wr_*``                part   in and out     400 ps
======================  =====  =============  ==========

The partition budgets come from the crossing of the channel between two
copies. From the launching port register to the capturing one across an 11 um
channel we expect about 210 ps at the slow corner, with the 5% derate
included. Roughly 140 ps of it falls on the launching side (about 110 ps of
scan flop clock to output, then the output buffer) and 70 to 75 ps on the
capturing side (input buffer and setup). A budget of 450 ps leaves each side
678 - 450 - 20 = 208 ps after setup uncertainty, so the launching side keeps
about 68 ps and the capturing side about 133 ps. The two sides' allowances
together use 416 ps of the 658 ps that the cycle leaves after uncertainty, and
the rest covers the wire in the channel and the skew between copies.

The write port gets 400 ps, which leaves 258 ps inside the partition,
because its bus comes from ``wr_dist`` at mid-width of the strip and runs
much further than the channel wire before it reaches the north pins.

Floorplan
---------

Partition
~~~~~~~~~

The specification sizes the partition at 62% utilization, and we read that
as the finished partition: the banks, the routed standard cells and the tap
cells, which sign-off counts too, against the core, which is the whole die.
The specification's estimate of 74,000 cells at about 0.14 um2 each
(10,400 um2) with the 16 banks of 16.72 x 42 um (11,236 um2) would need about
34,800 um2 at 62%, or about 244 x 143 um at 1.7:1, but the design is far
smaller. The first outline was sized at 62% of the first synthesis (30,902
cells of 4,404 um2, see the partition synthesis record in runs/), which gave
207.09 x 121.77 um. Scan, port buffers, the Booth-coded lanes and about 3,900
hold buffers came after, and the routed partition ended at 68.0%.

The outline is now sized on the routed partition. After the hold change
below, the routed partition holds 5,614 um2 of standard cells beside the
11,236 um2 of banks, and about 138 um2 of taps at the larger size, so 62%
needs about 27,400 um2, or 215.8 x 126.9 um at 1.7:1. On whole rows and sites
the outline is 215.73 x 126.90 um (3,995 sites by 470 rows, 27,376 um2), and
the routed partition sits at 62.1% (61.6% without the taps), inside the band
of 2 points that the floorplan check holds it to. The run that gave it is the
partition outline record in runs/. It is routed on M1 to M6, with signal
wires on M2 and above.

The banks stand in two rows of eight along the north and south edges, with
their 42 um sides upright. Their pins are on one 42 um edge, so we group them
in pairs that face each other (one MY, one R0) across a pin channel 18 um
wide. The channel holds both banks' read registers and write schedulers. Four
pairs take 4 x (2 x 16.72 + 18) = 205.76 um of the 215.73 um width, and the
two rows take 84 um of the height, which leaves a middle band of 42.90 um.
Bank 2i stands in the north row and bank 2i+1 in the south row, and lane
``i`` sits in the band between them.

We kept this arrangement after routing it against two others at the new
outline, each three times: the two banks of a lane facing each other across
one channel, and both rows along the north edge with the lanes and the bundle
in a band below them (the bank placement record in runs/). This one was the
only arrangement with positive routed setup slack in every run, with a mean
of +10.3 ps against -0.4 and +0.4 ps. Wirelength ranked it last, 1.6% to
2.4% longer than the others after routing, because the wire the others save
is on the read registers' words to the lanes, which keep 90 ps of slack or
more, while every run's worst paths are the input ports.
``bank_arrangement`` in the partition's layout settings selects each of the
three.

The bundle of 192 data bits and 8 to 12 sideband bits runs straight along the
middle band from the west pins to the east pins on M4 and M6, with the port
registers at the two ends. About 204 pins on each side edge fit in the band
with room to spare. The bank reads compete with this bus for the middle of
the partition, which is why the read registers stand in the pin channels
rather than beside the lanes. ``psum_add`` and its spare cells sit at
mid-width, where placement density is held to 50% for the late change. The
write port pins are on the north edge.

The memory model asks 50 ps of hold on its inputs at every corner, and a
write-data bit reaches its bank from the merge register through one inverter.
On a balanced clock tree that took about three hold buffers a bit, 2,110 of
the 3,880 in the partition. The tree now builds the clock of the 768
write-data registers 80 ps late at the slow corner, which the 200 ps of setup
slack on the write data pays for, and hold repair may use the delay cells
that the platform's list of unused cells bars. The routed partition then
holds 1,593 hold cells (107.5 um2) against 3,880 (343.3 um2), 68 of them on
the write data (the partition hold record in runs/).

Top
~~~

The four partitions sit in one row in R0 along the south side, 11.07 um apart
(the specification allows up to 12 um), with 15 um margins at the west and
east ends. The channel is a whole number of M6 strap pitches, so the top's
straps fall in the same place over every copy. The width is
4 x 215.73 + 3 x 11.07 + 2 x 15 = 926.13 um, which is 926.208 um on whole
sites (the estimate-based outline would have given about 1,040 um).
Rows under 14 um wide get no tap cells, so the channels and margins are hard
placement blockages that carry only wires, and the tie cells for
``u_part0``'s partial-sum input are placed in the strip.

The strip along the north edge is about 56 um high, the 42 um height of its
SRAMs plus rows, and it holds the top's own cells (6,561 at the first
synthesis, against the specification's estimate of 25,000) and its 8 SRAMs. The parser, the decompressor and the two halves of ``sect_buf`` stand
around mid-width below the ``bfw_`` and ``apb_`` pins, ``smp_framer`` at the
west end beside the ``fft_`` pins, and ``out_fmt`` at the east end beside the
``lyr_`` pins. With the 126.90 um partition row and the strip the die is
926.208 x 185.220 um (171,552 um2, against the goal of at most 175,000 um2). The top routes on M2 to M7, with M7 over the partitions.

Power
-----

The static IR-drop limit of 3% per rail covers the path from the bumps to a
cell inside a partition, and the drops of the two levels add. We give 1.0%
to the partition and 2.0% to the top. The top's grid carries the current of
all four partitions and the strip from the bumps to the partition pins, so it
gets the larger share, while a partition only spreads its own current over
215.73 x 126.90 um.

Each SRAM is counted as 3 mW at the core clock, and the IR analysis never
counts one at less. The memory's Liberty charges about 2.7 pJ a cycle
whether it is accessed or not, which is 4.0 mW at 1474.56 MHz, so every SRAM
clock is gated to its access cycles. With gating, the 16 banks of a partition
draw about 48 mW, or 1.8 W/mm2 over its core. Ungated they would reach
2.3 W/mm2 before any logic draws current. The eight ``sect_buf`` SRAMs are
spread along the strip in two groups of four rather than one block. The
logic's power is not known before the first workload run, so the split is
checked at the first routed pass and the grid is sized to it.

The partition grid has M1 and M2 rails, M5 straps joined to the banks' M4
supply pins, and M6 straps that are the partition's supply pins. The top
joins those with M7 straps and carries power on M8 and M9. It is fed from
bumps at a 50 um pitch for each rail on 16 um pads, and the sources of the
drop analysis are the M9 strap points under each pad.

Design for test
---------------

The design has full scan with clock gating. Flops are swapped to scan flops
after the floorplan and stitched by location after the first global
placement. Each level has 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Top chain ``k`` runs through the top's own segment and
then through chain ``k`` of ``u_part0``, ``u_part1``, ``u_part2`` and
``u_part3`` in that order.

Clock gates use the ICG cell behind the wrapper ``clock_gate``, with its test
enable on ``scan_en``. They gate each SRAM clock, the sample buffers, the
middle stage and the read and merge registers. Port registers are never
gated, because a gated branch would sit one clock gate deeper than its free
neighbours and could not stay within 30 ps of the mean arrival.
``test_mode`` bypasses the reset synchronizers so that the tester controls
resets directly.

The late change
---------------

After sign-off the partial-sum add becomes a saturating add, still in one
cycle. It is made as an ECO on the partition database, the same in all four
copies, with outline, pins and latency unchanged and at least 95% of the
frozen standard cells left where they were. The frozen RTL and scripts stay
as they are, and the RTL and test changes are a patch applied to a copy.

Saturation happens at every stage of the chain, so the result depends on the
order of the partial sums. Take own sums of +1,073,741,824 in ``u_part0`` to
``u_part2`` and -1,073,709,056 in ``u_part3``. The chain saturates at
``u_part1`` to +2,147,483,647 and ends at +1,073,774,591. The true sum is
+2,147,516,416, which one saturating add would clip to +2,147,483,647, and
the frozen design wraps to -2,147,450,880. At ``SHIFT`` 16 the layer stream
shows 16,384 in the changed design and -32,767 in the frozen one. The
specification and the model of the change define saturation at every stage,
and the *Interface of the uplink combiner*, section Saturating partial sums,
gives the rule and what the layer stream shows at full scale.

At the top, not every partition can saturate. ``u_part0`` starts from 0 and
its halved own sum always fits, and ``u_part1`` can only pass the largest
value in Q, by exactly one, with every sample and weight of both partitions
at the negative limit. Overflows in I, and downward ones, begin at
``u_part2``. The top bench therefore drives each overflow where it can
occur, and the partition bench, which sets ``psum_in`` freely, drives the one
``psum_add`` onto and one past both limits in I and Q.

The reference model takes the partial-sum rule as a switch, wrapping by
default, and every file of expected values names the rule that made it. Four
top runs expect the changed rule and fail on the frozen design: ``sat_pos``
and ``sat_neg`` pass each limit at each partition where that is possible,
``sat_wrap`` shows sums that wrap in the frozen design at shifts from 0 to
31, and ``sat_limits`` lands exactly on each limit and then one step past
it. The run ``datapath`` expects wrapping, so the changed design's bench
reads its expected values written again for the saturating rule, and plays
the four saturation cases after it in the same run, which keeps that bench
at twelve runs. How the change is made and signed off is in *The late change:
a saturating partial-sum add*.

The derivative for one 50 MHz carrier
-------------------------------------

Beside release 1.0 we build a derivative for a radio unit that serves one
50 MHz carrier at 30 kHz. It has the same function, with the saturating
partial-sum add of the late change from the start, and ``LANES`` at 4, the
bottom of the range that the specification accepts. Every other requirement
stays: the units, the 16 banks of each partition and the 8 section-buffer
SRAMs, the ports and their budgets, the clocks, modes and scan, the crossing
latency of 3 cycles, and the targets (SLVT share, IR-drop shares of 1.0% and
2.0%, flat timing, 62% utilization, about 1.7:1, channels of at most 12 um).
Both levels are synthesized and laid out again, so this is not an ECO. Its RTL
is release 1.0's with two patches applied to a copy, the partial-sum patch of
the late change and one that sets ``LANES`` to 4, its testbenches and
cases get patches of their own, and release 1.0 stays buildable beside it. The levels keep their module names, clocks, modes and
port prefixes, and the derivative has its own design files and sign-off
configurations for the partition and the top.

Rates, schedule and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A vector takes 128 / 4 = 32 cycles, so the derivative combines
1474.56 / 32 = 46.08 M vectors/s. A 50 MHz carrier at 30 kHz has 133 PRBs,
which is 133 x 12 x 28,000 = 44.69 M vectors/s, so the margin is 3.1%. The
FFT bus still brings a vector in 16 beats, and the vectors of one carrier
come on average every 33 cycles. A vector that starts less than 32 cycles
after the previous accepted one is dropped and counted (section Sample bus,
and finding R3 of the *Design review*), so the source must keep its vectors
at least 32 cycles apart.

In cycle ``t`` of the compute window, lane ``i`` multiplies antenna
``4i + (t mod 4)`` for layer ``t / 4``. Lane 0 does antennas 0 to 3 for
layer 0 in cycles 0 to 3, then antennas 0 to 3 for layer 1, and so on. A lane
reads four banks, and each bank is read once every 8 cycles, four words a
vector, so its write scheduler has 7 free cycles in 8 against 3 in 4 at
8 lanes. The adder tree takes four products a cycle (one group of four
lanes) and adds four successive cycles, so a 16-antenna layer sum is ready
every fourth cycle and ``psum_add`` works one cycle in four.

The partition's latency from the first beat at ``smp_in`` to layer 0 at
``psum_out`` is 23 + 16 / ``LANES`` cycles, 27 at 4 lanes against 25. The two
extra cycles are the longer sum of a layer, four cycles of products instead
of two. At the top, a vector takes 2 cycles through ``smp_framer`` to
``u_part0``, the three partitions to the east add 3 cycles each, and
``out_fmt`` adds 3 more, so layer 0 reaches ``lyr_data``
2 + 27 + 9 + 3 = 41 cycles after the first beat at ``fft_data`` (39 at
8 lanes), and the other layers follow every 4 cycles. What changes at the
ports is listed in the *Interface of the uplink combiner*, section The
derivative for one 50 MHz carrier.

Partition outline
~~~~~~~~~~~~~~~~~

The first synthesis of the derivative partition at the slow corner
(``make lanes4-part-synth``) gives 19,086 cells, 16 of them banks and 4,675
registers, in 13,976.9 um2. That area counts each bank at the 688.0 um2 of
its Liberty view (11,007.5 um2 for the 16), so the standard cells take
2,969 um2, against 4,700 um2 for release 1.0's 33,065 cells counted the same
way (release 1.0's synthesis, ``make part-synth``). Release 1.0 grew from
4,404 um2 at its first synthesis to about 5,812 um2 after its first routing,
with the Booth-coded lanes, scan, port buffers and about 3,900 hold buffers
added after that synthesis. Its final flow takes 4,700 um2 of synthesized
cells to 5,614 um2 routed, a factor of 1.19. At that factor the derivative
routes to about 3,550 um2 of standard cells, and at the first pass's factor
of 1.32 to about 3,920 um2. The 16 banks still take 11,236 um2.

The width comes from the banks and the top's grid. The four bank pairs need
4 x (2 x 16.72 + 18) = 205.76 um, more than the 203 um that a 1.7:1
rectangle of this area would have, so the bank rows set the width. The top's
M7 straps run every 5.4 um in pairs 1.568 um wide, and every strap must stay
1 um off every partition edge. Both edges of a partition then fit between
two strap pairs only when the partition pitch at the top is a whole number
of 5.4 um and the width modulo 5.4 um is at most 5.4 - 1.568 - 2 = 1.832 um.
We take 206.982 um (3,833 sites of 0.054 um), whose width modulo 5.4 um is
1.782 um. The next site, 207.036 um, leaves 1.836 um and fails (the
*Design review*, finding D3). The channel is the narrowest of at least 9 um
that makes the pitch whole, 5.4 x ceil((206.982 + 9) / 5.4) - 206.982 =
9.018 um (167 sites), so the partition pitch is 216 um, 40 strap pitches,
and the channel stays within the specification's 12 um. The same rule gives
release 1.0's 11.07 um. Note that the strap offset then has only 50 nm of
room and the grid steps it one site (54 nm) at a time. With 15 um margins
and the four-row inset we expect the offset 0.540 um, which keeps every
strap at least 1.012 um off the partition edges.

The height sets the utilization, counted as for release 1.0:

  height = (11,236 + routed cells + taps) / (0.62 x 206.982 um),

rounded up to whole rows of 0.27 um. The synthesis estimate of about
3,550 um2 of cells and some 90 um2 of taps fits 429 rows (115.83 um). The
first routed pass of the derivative partition at 429 rows came out at 62.8%,
which is about 3,820 um2 of routed cells and taps, close to an earlier
estimate of 3,800 um2 from the lanes' share of release 1.0's cells. We
therefore take 434 rows, 117.18 um, where the routed partition sits at
62.2% (the derivative partition's sign-off record in runs/).

The outline is then 206.982 x 117.18 um (24,254 um2), 1.77:1, about 4%
longer than 1.7:1. The width cannot shrink below the bank rows, and a
1.7:1 outline of this width would be 121.75 um high and leave the routed
partition near 59.9%, just outside the floorplan check's band of 2 points
around 62%. Utilization is the specification's figure, so we keep it and
let the aspect ratio follow. The bank rows take 84 um of the height and
leave a middle band of 33.18 um, against 42.90 um in release 1.0, for four
lanes instead of eight, the adder tree and the bundle.

In release 1.0's arrangement (``facing_rows``) bank 2j stands in the north
row and bank 2j+1 in the south row, both in column j. At 4 lanes, lane ``i``
reads banks 4i to 4i+3, which are columns 2i and 2i+1, the two banks of pair
``i`` in each row, and it lies in the band between them. Release 1.0 chose
this arrangement on routed timing with two banks a lane, and a lane now
spans a whole pair, so we judged it again on routed, extracted timing against
``lane_pairs``, in which banks 0 to 7 stand in the north row and 8 to 15 in
the south row, and each lane reads two neighbouring pairs of one row. Over
three placement draws neither was clearly ahead: the worst path, a west input
into its port register, moves by about 16 ps from draw to draw, and
``lane_pairs`` was ahead on it in two draws of three, while ``facing_rows``
had 3% shorter wires. The derivative takes ``lane_pairs``, which was ahead
by 4.4 ps on the draw that make builds, and with the final flow the two are
within 1 ps (the derivative's bank-placement record in runs/).

With the banks at 48 mW, the smaller core gives them 2.0 W/mm2 against
1.8 W/mm2, an estimate like the others in section Estimates. The logic has
half the lanes, and its power comes from the derivative's own workload run,
as for release 1.0.

Die
~~~

The top keeps its arrangement: four partitions in one row in R0, channels
of 9.018 um, 15 um margins and the strip of about 56 um along the north
edge. As the top's floorplan computes it, the die is
2 x 15 + 4 x 206.982 + 3 x 9.018 = 884.982 um wide, 885.168 um on whole
multiples of four sites. The partition and the strip take
ceil((117.18 + 56) / 0.27) = 642 rows, 173.34 um, and the inset of four rows
at the south and north edges adds 2.16 um, so the die is
885.168 x 175.50 um (155,347 um2, against the limit of 175,000 um2). The
channel search starts at 9 um because a channel widened from 10 um to the
next whole pitch would be 14.418 um here, over the specification's 12 um,
and one left at 10 um would break the strap alignment (finding D3).

Per-layer output scaling
------------------------

The eight layers of a vector belong to different users, whose power at the
combiner's output can differ by 20 dB or more. With one ``SCALE.SHIFT`` the
strongest layer sets the shift, and a layer 20 dB weaker loses about 3.3 bits
of its 16-bit sample. The change gives each layer its own right shift, with
the registers, pairing rule and resets of the *Interface of the uplink
combiner*, section Per-layer output scaling. It is made as an ECO on the
changed top's routed database, whose layout is the frozen top's, with the
changed partition's GDS and views as they are. Release 1.0, the late change's
partition and the derivative do not change, and the change's RTL and test
edits are patches applied to a copy on top of the late change's.

Each unit keeps its registers and their bit positions where their function
stays, and grows beside them:

* ``apb_regs`` holds the committed shifts of layers 1 to 7 beside
  ``scale_shift``, which becomes layer 0's, the held low word with its flag,
  and the capture of the second applied word. The decode reaches 0x02C.
* ``cfg_sync`` carries 50 configuration bits in place of 15 (bits 14:0 as
  before, the shifts of layers 1 to 7 above), and 129 status bits in place of
  59. The 70 new status bits are the applied shifts of layers 1 to 7 and the
  core's copy of their committed shifts, which ``CFG_MATCH`` needs to compare
  all 50 bits. The toggle handshake and its register names stay, so the two
  qualified crossings of the top only grow wider.
* ``smp_framer`` applies all eight shifts at a vector marked with
  ``fft_symbol`` and hands them, 40 bits, to the formatter with each vector.
* ``out_fmt`` keeps eight shifts in each of its four FIFO entries. Its sum
  capture register now also loads the shift of the arriving sum, 5 bits,
  chosen by ``psum_layer``: from the FIFO's head entry for layer 0, and from
  the vector's held shifts of layers 1 to 7 otherwise. The barrel shifter so
  starts from a register, and the selection adds nothing to its cycle; the
  path that set the formatter's margin before (``sum_layer`` into the round
  register, +1 ps in synthesis) is gone.

.. list-table:: New flops by unit, from the synthesized netlists of the late
   change's top and of this change
   :header-rows: 1

   * - Unit
     - Registers and bits
     - Flops
     - Gates
   * - ``apb_regs``
     - committed layers 1 to 7 (35), held word (20), capture (20), flag (1)
     - 76
     - 256
   * - ``cfg_sync``
     - configuration hold and core copy (35 each), status hold and APB copy
       (70 each)
     - 210
     - 333
   * - ``smp_framer``
     - applied and vector shifts (35 each)
     - 70
     - 106
   * - ``out_fmt``
     - FIFO entries (4 x 35), push shifts (35), held shifts (30), sum shift (5),
       sum mark (1)
     - 211
     - 262
   * - flattened logic
     -
     -
     - 193
   * - total
     -
     - 567
     - 1,150

The plan's first estimate was about 280 flops. The FIFO carries eight shifts
an entry, not an index into two held sets, so a run of short symbols can
never overwrite a set that a vector in flight still uses (175 bits). The
status copy of the committed shifts (70), registers at both ends of the strip
(70) and the capture (20) make up the rest. Most new gates are the enable
multiplexers of the new bits. Synthesis gives 8,357 cells and 2,302
registers for the top's own logic, against 6,629 and 1,735 before.

The 35 new shift nets from the framer at the west end of the strip to the
formatter at the east end run beside the 5 of ``SCALE.SHIFT``, register to
register in one cycle, as those do today. The configuration's 35 new bits run
from ``cfg_sync`` at mid-width to the framer, register to register as well.
Both are applied only at vectors marked with ``fft_symbol``, but they are
timed as single-cycle paths, so no exception is needed.

The ECO keeps the top's outline, pins and pin order, the bump plan and the
power grid, the places of the partitions and SRAMs, and every partition's
port timing. At least 95% of the start's standard cells stay where they
were. New flops are scan flops in the top's own segment of the chains, which
stays within one flop of the same length in all 16 chains.

Power recovery respin of the partition
--------------------------------------

A second tape-out of the partition lowers its logic power, with its function,
latency, pipeline and port timing unchanged. The respun partition
(``ulcomb_part_lp``) is a drop-in under the top with per-layer scaling: the
released outline, pins, pin order, supply pins, routing layers and clock
arrivals stay, so that top's layout is taken as it is, its GDS merged with
the new partition's. Releases 1.0 to 1.2 keep their own flows and settings.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The baseline is the sign-off command's power check on the released changed
partition (the *Power recovery respin* record in runs/): 92.92 mW on the
partition bench's ``workload`` run, of which the banks take 61.52 mW (their
Liberty and the power plan's 3 mW each), so the logic takes 31.40 mW. The
per-instance table, summed by ``flow/lp/power_split.py``:

.. list-table:: Baseline logic power by cell kind (mW)
   :header-rows: 1

   * - Kind
     - Cells
     - Power
   * - Registers
     - 5,937
     - 10.17
   * - Gates
     - 20,380
     - 9.05
   * - Buffers and inverters (repair, ports, flop outputs)
     - 9,279
     - 6.42
   * - Clock tree buffers
     - 807
     - 5.48
   * - Hold delay cells
     - 1,676
     - 0.20
   * - Clock gates
     - 82
     - 0.08

The lanes take 16.7 mW, 6.7 mW of it in their 2,432 registers. Every lane
and layer-sum register is clocked in every cycle, and their data moves in a
third of them. In the weight-load cycles of the run (about a third) the
schedule holds its step, so the lanes' operands hold and the registers load
the value they already have. That is the one register group that loads
without use. The groups that hold their value (sample buffers, bank read and
merge registers, both middle stages) are gated already. Leakage at the
typical corner is 0.08 mW for all standard cells, and the internal power of
a cell differs by 2 to 8% between flavours, so flavour changes save little.
A leaf cluster of the released tree holds 4 to 9 registers in most places
(575 leaves, 12 levels), because a skew bound of 20 ps kept the tree builder
from merging them.

Measures
~~~~~~~~

.. list-table:: Measures, expected and measured saving of logic power
   :header-rows: 1
   :widths: 40 20 40

   * - Measure
     - Expected
     - Measured (see the record)
   * - Clock gates on the lanes and the layer sums, open while a step of
       the last seven cycles is in their pipeline (``lp/lane_gate.patch``)
     - 1.4 to 1.8 mW
     - 1.10 mW: registers 10.17 to 8.86 mW, the gates themselves 0.08 to
       0.29 mW (layout of b753512)
   * - A clock tree of fewer, fuller leaves: a skew bound of 30 ps in place
       of 20 ps, no BUFx4 leaves, one gate for each register group so that
       gated branches stay leaves
     - 1.0 to 1.5 mW
     - 1.87 mW: clock buffers 5.48 to 3.61 mW (807 to 296 buffers)
   * - Flavour and size recovery on the routed database, every path through a
       changed cell keeping 8 ps of setup at SS and 2 ps of hold at FF; the
       cells on the ports' paths are kept
     - 0.5 to 1.0 mW
     - 0.77 mW with the new placement and repair: gates 9.05 to 8.61 mW,
       buffers and inverters 6.42 to 6.02 mW, hold cells 0.20 to 0.27 mW

The gates' enable is the OR of the schedule's last seven step flags. A lane's
operand register loads the step of three cycles before, its partial products
and sum follow, and the layer sums load the step of seven cycles before, so
every register that feeds a layer sum loads in every cycle that the ungated
design would use. Outside those cycles the registers hold, where the ungated
design loaded products that the accumulator's clear throws away. With one
gate for all 300 registers of a lane, the gated branches needed deeper trees,
and the tree's mean arrival came 52 ps late with 918 buffers. One gate for
each group of 16 to 58 registers (nine a lane, six in the layer sums) keeps
each gated branch a leaf. The new gates are LVT, like the tree's buffers. With
the RVT gates of the wrapper, whose delay grows more from FF to SS, a fifth of
the registers moved the mean against the port registers, later at SS and
earlier at FF, and the west inputs missed setup by 7 ps once their hold was
mended.

The tree builder's insertion delay moved by 30 to 90 ps between placements
that differed only in a few spare flops or edge blockages, and no cell set or
option of the tree builder came out early on all of them. The clock stage
therefore builds a tree with each of eighteen choices (five cell sets, smaller
sink clusters, the tree builder without its timing view), takes each back,
and keeps the one of fewest buffers that leaves 5 ps below the released
mean for repair and keeps every port register within 24 ps of the mean (the
stage's estimate). A tree of 557 small buffers drew 4.21 mW, one of 273
drew 3.26 mW, so the count decides before the area.

Clock rules
~~~~~~~~~~~

The top's clock offset was set against the released partition's insertion,
and the partition's port budgets count from the mean arrival of its
registers. The respun partition therefore keeps, at SS and at FF:

* the mean arrival of all registers within 3 ps of the released 245.2 ps (SS)
  and 142.7 ps (FF);
* every port register within 10 ps of its released arrival;
* every port register within 30 ps of the mean.

The tree alone comes out earlier than the released one, so after repair the
clock stage brings the stage's mean estimate (late at SS, early at FF) to an
aim: it tries the tree's root in each of four sizes alone, and a chain of
buffers beside the root with the root's size, and keeps the one nearer the
aim.
The released partition's clock stage reads 291.4 ps and 146.7 ps, and its
sign-off 245.2 ps and 142.7 ps. The respin's port registers spread from
12.3 ps before to 6.5 ps after their released arrivals at SS, so the aim is
2.4 ps (SS) and 1.0 ps (FF) later than the released estimate, which centres
them under the 10 ps rule. The tree builder still left 36 port registers 10
to 16 ps early on the east and north edges of the first signed-off layout, so
the recovery stage, on the routed database, reads each port register's
arrival at SS and FF as the check does (midway between early and late, from
the router's extraction, which read within 1.3 ps of sign-off's at SS and 0.3
to 2.1 ps below it at FF) and gives each leaf buffer of a register more than
8 ps off the size and flavour (LVT or RVT) that bring its port registers
nearest, with its sinks' slew at SS within 55 ps (sign-off allows 60 ps at
TT); a register still early after that would get a buffer of its own. On the
layout of b753512 that resized 16 leaf buffers and added none, and the worst
port register read -7.9 ps at SS and -7.5 ps at FF. A register moved to
another leaf instead changed both leaves' loads, and the registers left on a
leaf that lost some came 8 ps earlier. ``make lp-clock-rules`` judges the three rules on
sign-off's parasitics against the released partition's arrivals, which
``make lp-clock-reference`` writes into ``tests/cases_lp``.

Spare cells
~~~~~~~~~~~

Spare clusters hold a NAND2, a NOR2, an AO22, two inverters, a BUFx2, two
scan flops and a tie cell. They are placed after the first global placement:
one in each bank channel, six along the middle of the band, and one more at
each cell still farther than 22 um from a cluster. The aim is closer than the
30 um rule because the tree's and repair's cells come later; at 26 um two
leaf buffers of the tree ended 31.2 um from the nearest cluster. The flops have D tied low,
SE on the scan enable and CLK on ``clk``, so the tree clocks them from the
nearest leaf and the chains take them like any other flop. The gates and ties
are kept from repair. Every logic cell must lie within 30 um of a cluster
(``make lp-spare-reach``).

Drop-in rules
~~~~~~~~~~~~~

The sign-off configuration of the respin keeps ports, pins, pin order and
outline against the released changed partition's final layout. Its abstract
must equal the released one in outline, signal pins, supply pins and
obstructions (``make lp-lef-compare``), and the top's DEF must equal release
1.2's byte for byte (``make lp-top-unchanged``).

Two things that the abstract does not hold bind the respin as well. The top's
router reached into each partition's 1 um edge band, where the released
abstract shows the partition's own shapes, to meet the pins: the top's
signal wiring on M3 to M6 inside the outline, apart from the pins, makes 166
rectangles once grown and merged, and 181 in the top with the mended ``CFG_MATCH``.
They stay where they are, so the respin's placement stage puts a
routing blockage on each, reaching out to the nearest edge and cut back from
the pins (``flow/lp/top_edge.tcl``, written by ``make lp-edge-reference``
from the top's DEF), and the recovery stage takes the blockages out
before it writes the layout. An M6 pin on the east or west edge is reached
along M6 or by a via from M5, and where M6 was closed beside the pin the M5
blockage below closed the via too. So placement opens each M5 blockage under
an M6 signal pin by its inward reach of 0.3 um, which stops where the grown top
wire may begin. The router's check with the blockages in place is the one
that the partition's gate judges, and the check of the saved layout follows;
both have no marker. ``make lp-edge-spacing`` measures every respin shape
within 0.2 um of a top wire in the four partitions of the final top against the
layer's spacing. The abstract's shapes near the edges grow to merge, and would
close a corridor that the respin leaves for a top wire where respin wires run on
both sides of it; so the respin's abstract takes a finer abstract's shapes
within 0.1 um of each corridor, and none within 0.1 um of a pin beside one,
where the finer shapes would meet the end of a top wire on the pin
(``flow/lp/abstract_settings.tcl``).
The reach to the edge is for the abstract, which
covers each layer from the inside out to the partition's outermost shape: a
respin wire between a top wire and the edge would cover the top wire there. The respin's own shapes in the
band therefore differ from the released ones, and its abstract's obstructions
with them. And the top was closed on the released partition's port timing,
which beat the budgets by 12 to 98 ps at SS, not on the budgets alone: a path
from ``psum_out_layer`` through the per-layer scaling ran 40 ps over on the
respin's first layout. The respin's flow constraints
(``constraints/ulcomb_part_lp_flow.sdc``) therefore set each signal port's
budget to the released partition's timing at that port plus half of the
top's slack through that pin less 4 ps (half, since a path between two
partitions passes two of them), never more than the partition's own budget,
from the released layout's slack on the router's extraction and release
1.2's top (``make lp-port-reference``); at every pin that allowance stays at least 7.7 ps
below the slack of the top with the mended ``CFG_MATCH``. Sign-off judges the respin on the partition's own
budgets, and the views are written on them, since a view's minimum period
counts the port paths against their budgets.

Estimates
---------

The memory has a typical view only (0.7 V, 25 C), so every figure that rests
on it is an estimate: the 218 ps access time, the bank read path and the
read register's placement that follows from it, the 2.7 pJ a cycle and the
4.0 mW ungated figure, the 48 mW and 1.8 W/mm2 of the banks, and the IR
split that is sized from them. Timing and drop figures that include the
memories must be marked as estimates wherever they are reported.

Status
------

The RTL is frozen at commit c9f6115. From here on an RTL change needs a
reason from a report, a review finding or a failing test, and the commit that
makes it gives that reason. The late change is made as an ECO on the frozen
database, not in this RTL.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``ulcomb_part``
     - 207.09
     - 121.77
     - 25,217
   * - ``ulcomb_top`` (die)
     - 888.408
     - 180.090
     - 159,993

Both outlines follow from 62% utilization of the first synthesis. The
partition reached 68.0% after routing (see the partition's sign-off run in
runs/). Its outline has since been sized again on the routed partition, to
215.73 x 126.90 um (27,376 um2), where it routes at 62.1% (section Floorplan
and the partition outline record in runs/), and the top's die follows it at
926.208 x 185.220 um (171,552 um2). The README gives the sign-off status of
both levels.
