Interface of the uplink combiner
================================

The combiner takes 64 antenna streams of frequency-domain samples from the
FFT block, multiplies each subcarrier vector by an 8 x 64 complex weight
matrix, and sends the 8 layer samples to the fronthaul framer. The weights
arrive as compressed beamforming-weight sections on an AXI4-Stream port, and
software configures the block over APB. This document gives what is seen at
the ports and in the registers of both levels, ``ulcomb_top`` and
``ulcomb_part``, fully enough to verify from.

Numbers are for ``LANES`` = 8 unless a formula in ``LANES`` is given. A
vector takes ``V`` = 128 / ``LANES`` cycles of the core clock (16 at 8 lanes,
32 at 4). Section The derivative for one 50 MHz carrier gives the figures at
4 lanes.

Number formats
--------------

The quantities in the table are two's complement. A complex value packs I in
the low half and Q in the high half of its field.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Packing
   * - antenna sample
     - 16-bit I, 16-bit Q
     - ``{Q[15:0], I[15:0]}`` in a 32-bit slice
   * - weight
     - 12-bit I, 12-bit Q
     - ``{Q[11:0], I[11:0]}`` in 24 bits
   * - partial sum
     - 32-bit I, 32-bit Q
     - ``{Q[31:0], I[31:0]}`` in 64 bits
   * - layer sample
     - 16-bit I, 16-bit Q
     - ``{Q[15:0], I[15:0]}`` in 32 bits

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1474.56 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs
   * - ``fft_data``
     - in
     - 128
     - Antenna samples, four 32-bit slices
   * - ``fft_valid``
     - in
     - 1
     - Qualifies ``fft_first``
   * - ``fft_first``
     - in
     - 1
     - First beat of a vector
   * - ``fft_symbol``
     - in
     - 1
     - With ``fft_first``: the vector is the first of an OFDM symbol
   * - ``lyr_data``
     - out
     - 32
     - Layer sample
   * - ``lyr_valid``
     - out
     - 1
     - ``lyr_data`` holds a layer sample
   * - ``lyr_layer``
     - out
     - 3
     - Layer index of the sample
   * - ``lyr_first``
     - out
     - 1
     - First layer sample of an OFDM symbol
   * - ``bfw_tdata``
     - in
     - 64
     - Section bytes, byte ``i`` in bits ``8i+7:8i``
   * - ``bfw_tkeep``
     - in
     - 8
     - Byte qualifiers
   * - ``bfw_tlast``
     - in
     - 1
     - Last beat of a section
   * - ``bfw_tvalid``
     - in
     - 1
     - Beat valid
   * - ``bfw_tready``
     - out
     - 1
     - Beat accepted when high with ``bfw_tvalid``
   * - ``apb_paddr``
     - in
     - 12
     - Byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - Transfer error

Antenna sample bus
------------------

A vector is 16 beats on consecutive cycles. Beat ``c`` (0 to 15) carries
antenna ``16s + c`` in slice ``s`` (``fft_data[32s+31:32s]``). A vector starts
in a cycle with ``fft_valid`` and ``fft_first`` high. The next 15 cycles are
its beats 1 to 15, whatever ``fft_valid`` and ``fft_first`` show in them.
``fft_symbol`` is read only with the first beat.

The FFT bus has no backpressure. A vector must start at least ``V`` cycles
after the start of the previous accepted vector. A vector that starts earlier
is dropped whole, counted in ``EARLY``, and sets ``STATUS.EARLY_SEEN``. This
includes a cycle with ``fft_valid`` and ``fft_first`` high during beats 1 to
15 of an accepted vector: its 16 cycles are ignored, and the accepted vector
keeps whatever the bus carries in its remaining beats. A dropped vector does
not advance the subcarrier count, and its ``fft_symbol`` is ignored. A start
``V`` or more cycles after the last accepted start is accepted, also inside
the cycles of a dropped vector, and each earlier start counts once in
``EARLY``.

The combiner counts subcarriers from the last vector marked with
``fft_symbol``. Subcarrier ``n`` lies in PRB ``n / 12`` and in PRB group
``min(PRB / GROUP.PRBS, 63)``. The group selects the weights.

After a core reset, and until the first configuration transfer has reached the
core, every vector is dropped without being counted. After that the combiner
drops vectors, without counting them, until one arrives with ``fft_symbol``
high, so the subcarrier count is never out of step with the symbol.

Layer stream
------------

For each accepted vector the combiner sends 8 layer samples in layer order,
one every ``V`` / 8 cycles, with ``lyr_valid`` high and ``lyr_layer`` giving
the layer. The stream has no backpressure. ``lyr_first`` is high with layer 0
of a vector that was marked with ``fft_symbol``. While ``lyr_valid`` is low,
``lyr_data``, ``lyr_layer`` and ``lyr_first`` are 0.

The layer sample of layer ``l`` is computed as follows, with ``s[a]`` the
sample of antenna ``a`` and ``w[a][l]`` its weight for the vector's group.

1. Each partition ``p`` forms its own sum over its antennas
   ``a = 16p .. 16p+15`` of the complex product ``s[a] * w[a][l]``, exactly,
   and drops one bit (``floor(sum / 2)``, separately for I and Q).
2. The partial sum starts at 0 at partition 0. Each partition adds its own sum
   to the partial sum in 32 bits, wrapping on overflow. In the changed design
   the add saturates instead, as given in section Saturating partial sums.
3. The formatter shifts the final partial sum right by ``SCALE.SHIFT`` bits
   with rounding half up (add ``2^(SHIFT-1)`` when ``SHIFT`` > 0, then shift
   arithmetically, in 33 bits), and saturates the result to -32768..32767.

The latency from the first beat of a vector at ``fft_data`` to its layer 0
sample at ``lyr_data`` is fixed; its value is given in the timing table below.

Beamforming-weight sections
---------------------------

A section is one AXI4-Stream packet. Byte ``i`` of a beat is
``bfw_tdata[8i+7:8i]``. Every beat but the last has ``bfw_tkeep`` = 0xFF, and
the last beat, marked with ``bfw_tlast``, has ``bfw_tkeep`` = ``2^n - 1`` for
``n`` = 1 to 8. Fields are read from the byte stream most significant bit
first. A section holds at most 16,384 bytes.

.. list-table:: Section header (8 bytes)
   :header-rows: 1

   * - Byte
     - Field
     - Meaning
   * - 0, 1
     - ``length``
     - Section length in bytes, header included, big-endian
   * - 2
     - ``layer``
     - Bits 2:0, the layer; bits 7:3 are 0
   * - 3
     - ``start_antenna``
     - First antenna, 0 to 63
   * - 4
     - ``antennas_m1``
     - Number of antennas minus 1
   * - 5
     - ``start_group``
     - First PRB group, 0 to 63
   * - 6
     - ``groups_m1``
     - Number of groups minus 1
   * - 7
     - reserved
     - Ignored

The payload follows the header. For each group in order it holds, for block
floating point, a 4-bit unsigned exponent (0 to 15) and then, for each
antenna in order, the I and the Q mantissa of ``m`` bits each (two's
complement). For modulation compression there is no exponent and each I and
Q is an ``m``-bit code (two's complement). The payload is padded with
zero bits to a whole byte, and ``length`` is 8 plus the payload bytes.

The method and width ``m`` are the ``COMP`` setting that the core holds in
the cycle when the section's first beat is accepted at the port (the cycle of
``bfw_tvalid`` and ``bfw_tready``), even if the section buffer stores the beat
later. The core's copy follows a write to ``COMP`` within 16 ``pclk``
cycles, and a section whose first beat is accepted before then is parsed
with the previous setting. ``STATUS.CFG_MATCH`` and ``APPLIED`` show the
setting in force, so software knows when a new setting takes effect for the
sections that follow. Block floating point takes ``m`` = 1 to 16 and
modulation compression ``m`` = 1 to 11.

Weights are formed as follows.

* Block floating point: the ``m``-bit mantissa ``x`` and exponent ``e`` give
  ``v = x * 2^e``. When ``v`` does not fit 16 bits (-32768..32767), ``v``
  saturates to that range and the section is counted as malformed, though its
  weights are still written. The weight is ``floor((v + 8) / 16)`` (bits 15 to
  4 of ``v``, rounded half up), saturated to -2048..2047.
* Modulation compression: the ``m``-bit code ``c`` gives the weight
  ``(2c + 1) * 2^(11 - m)``.

A section is also malformed, counted in ``MALFORMED``, and skipped without
writing a weight, when:

* its ``length`` differs from the number of bytes received up to ``bfw_tlast``;
* its ``length`` differs from the length that its header fields imply;
* ``start_antenna + antennas_m1`` or ``start_group + groups_m1`` exceeds 63;
* a reserved layer bit is set, or ``m`` is out of range for the method;
* a beat has a ``bfw_tkeep`` that the rules above do not allow;
* it is longer than 16,384 bytes. Its first 2,048 beats are stored like
  those of any section, and from its 2,049th beat the section is discarded
  through its ``bfw_tlast`` while ``bfw_tready`` stays high. It is counted
  when the parser reaches it, which can be before its ``bfw_tlast``.

A malformed section never affects the sections that follow it.

Sections are parsed in arrival order in at most one core clock cycle per
payload bit, exponents and padding included, plus 27 cycles per section. A
full weight set of 32,768 weights at ``m`` bits has a little over ``2m x
32,768`` payload bits, which take 0.40 ms at 9 bits and 0.53 ms at 12 bits.
This bound holds while each partition can take a weight at least every
``2m`` cycles. For widths of 1 and 2 bits the write port's rate (one weight
in flight per partition) bounds the load instead, at most 5.1 cycles per
weight.

The section buffer holds 256 rows of 64 bytes. Every section starts on a new
row, so a section of ``length`` bytes takes ``ceil(length / 64)`` rows, and
the rows of a section are freed when the parser has finished it. The buffer
keeps the ends of at most four sections, the one being parsed included.

``bfw_tready`` is low while the core is in reset, until the first
configuration transfer has reached the core after a reset, while the next
beat to be stored finds no free row, and while four sections are kept. It
falls up to two beats after the buffer or its table fills. Beats that are
being discarded are never held. A section of 16,384 bytes waits until every
earlier section has been parsed.

Each accepted beat is written into the buffer's single-port memories, and the
parser reads the buffer back one 8-byte word at a time. A beat write and a
parser read can need the same memory in one cycle, though never the same
row. The write then goes first and the read waits, for at most three cycles.
Beats are never held for the parser, and every section reaches the parser
whole and in the order of its beats. The parser holds the next word while it
works through the current one, so only the read of a section's header can
delay the parse, by those few cycles.

After each core reset the combiner discards every accepted beat up to and
including the first one with ``bfw_tlast``, because it cannot tell a new
section from the tail of one cut by the reset. ``STATUS.SYNC_WAIT`` is high
from the core reset until that beat has been accepted. The source must send
a one-beat packet with ``bfw_tlast`` after each core reset, ahead of its
first section.

Weight memory and updates
-------------------------

There is one weight set. Each antenna has a bank of 256 words of 64 bits. Word
``4g + k`` of a bank holds the weights of layers ``2k`` (bits 23:0) and
``2k+1`` (bits 47:24) for group ``g``. Bits 63:48 are written as 0. Weight
memory is not reset and holds unknown values until written.

A weight is written by reading its word, merging the new half and writing the
word back, so each vector sees a word either whole before or whole after a
write. Writes are applied in the order of the sections and of the weights
within a section. Two writes to one word, back to back, leave both weights in
the word. Vectors combined while a load is in progress can mix old and new
weights, and only those between loads are consistent with one weight set.
``STATUS.LOAD_BUSY`` is high from the first accepted beat of a section until
its last weight has been accepted by its partition, and that weight is
visible ``W_LATE`` cycles later. For a section that writes no weight, it is
high until the parser has finished the section.

APB registers
-------------

Transfers complete without wait states. ``apb_pready`` is low while
``presetn`` is asserted, so no transfer completes in reset. An access to an
address outside the map, or a write to a read-only register, completes with
``apb_pslverr`` high and changes nothing, and such a read returns 0. An
address whose bits 1:0 are not 0 is outside the map.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:16 0x554C, 15:8 revision 0x01, 7:0 ``LANES``
     - 0x554C0108
   * - 0x004
     - ``COMP``
     - RW
     - 8 ``METHOD`` (0 block floating point, 1 modulation), 4:0 ``WIDTH``
     - 0x009
   * - 0x008
     - ``GROUP``
     - RW
     - 3:0 ``PRBS``, PRBs per group (0 means 16)
     - 0x5
   * - 0x00C
     - ``SCALE``
     - RW
     - 4:0 ``SHIFT``, right shift of the final sums
     - 0x0A
   * - 0x010
     - ``STATUS``
     - RO
     - 0 ``LOAD_BUSY``, 1 ``SYNC_WAIT``, 2 ``CFG_WAIT``, 3 ``CFG_MATCH``,
       8 ``EARLY_SEEN``, 9 ``MALFORMED_SEEN``
     - 0x0
   * - 0x014
     - ``MALFORMED``
     - RO
     - 15:0 malformed sections, saturating
     - 0x0
   * - 0x018
     - ``EARLY``
     - RO
     - 15:0 vectors dropped for starting early, saturating
     - 0x0
   * - 0x01C
     - ``APPLIED``
     - RO
     - 28:24 ``SHIFT``, 19:16 ``PRBS``, 8 ``METHOD``, 4:0 ``WIDTH``, as
       held in the core
     - 0x0

Bits not listed read as 0 and are ignored on writes. The reset values hold
from ``presetn``; the core's status and ``APPLIED`` replace them within 16
``pclk`` cycles once the handshake runs. ``CFG_WAIT`` is high
after a core reset until the first configuration transfer has reached the core.
``CFG_MATCH`` is high when the core holds the values that ``COMP``,
``GROUP`` and ``SCALE`` show and no configuration transfer with other values
can still reach it. So once software reads ``CFG_MATCH`` = 1 after its last
write, every section whose first beat is accepted and every vector marked
with ``fft_symbol`` from then on uses those values, until the next write or
reset. In ``APPLIED``, ``WIDTH`` and ``METHOD`` show the ``COMP`` that the
core holds, which applies to sections whose first beat is accepted from then
on, and read 0 until the first configuration transfer after a core reset has
reached the core. ``PRBS`` and ``SHIFT`` show the values applied at the last
vector marked with ``fft_symbol`` and read 0 until the first such vector
after a core reset. Status, counts and ``APPLIED`` are copies that the core
returns by handshake, at most 16 ``pclk`` cycles old. The sticky bits and
counts are cleared only by a core reset. While the core is held in reset,
``STATUS``, the counts and ``APPLIED`` keep their last copy, and they are
refreshed within 16 ``pclk`` cycles of the release. ``CFG_MATCH`` is high
only with ``CFG_WAIT`` low.

Configuration is carried to the core by a handshake that runs all the time:
the APB side sends all three registers again each time the previous transfer
is acknowledged. The core applies ``COMP`` at the first beat of each new
section, and ``GROUP`` and ``SCALE`` at each vector marked with
``fft_symbol``. After a core reset the core ignores the transfer that is
pending when the release is seen and takes its first configuration from the
next one, so it starts from the values that APB holds when ``rst_n`` rises,
or later ones, within 16 ``pclk`` cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Core logic returns to its reset state. Buffered sections, vectors and
       sums in flight are lost; weights already in the banks stay.
       ``bfw_tready`` and ``lyr_valid`` are low. The APB side is not
       affected and keeps answering. Afterwards the core waits for a
       configuration transfer, then for a ``bfw_tlast`` and a vector with
       ``fft_symbol``, as described above.
   * - ``presetn`` alone
     - The APB registers return to their reset values and the configuration
       handshake restarts. The core keeps running, receives the reset values
       within one round trip, and applies them at the next section or symbol
       start. Status counts, which live in the core, are kept.
   * - both
     - Both of the above.

Both resets are asynchronous at the pins and synchronized into their domains.
Assertion takes effect within 3 cycles of the domain's clock, and release is
seen by the logic 3 cycles after the pin rises. The partitions see a core
reset and its release two cycles after the top's own logic. A low level of
``rst_n`` at a single rising edge of ``clk`` is a complete core reset, and a
low level of ``presetn`` at a single rising edge of ``pclk`` is a complete APB
reset. A pulse of either reset that no rising edge of its clock sees may have
no effect.

With ``test_mode`` high, ``rst_n`` and ``presetn`` bypass the synchronizers.
Assertion takes effect at the first rising edge of the domain's clock at which
the pin is low, and release at the first at which it is high. ``apb_pready``
is low from the first ``pclk`` edge with ``presetn`` low, and a transfer set
up after the first edge with ``presetn`` high completes without wait states.
``lyr_valid`` and ``bfw_tready`` are low from the first ``clk`` edge with
``rst_n`` low.

After ``presetn`` alone, the first status copy may be the one that the core
held when ``presetn`` was asserted, and a fresh copy follows within 16
``pclk`` cycles of the release. If ``rst_n`` pulses while ``presetn`` is
asserted, the first copy after the release of ``presetn`` may be one from
before that pulse, and a fresh copy follows within 16 ``pclk`` cycles. If
``presetn`` is asserted while the core is held in reset, ``STATUS``,
``MALFORMED``, ``EARLY``, ``APPLIED`` and, with per-layer scaling,
``LSHIFT_APPLIED0`` and ``LSHIFT_APPLIED1`` read their reset values from the
release of ``presetn`` until the core leaves reset.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - Scan
   * - ``smp_in_data``, ``smp_out_data``
     - in, out
     - 128 each
     - Sample bus, four slices
   * - ``smp_in_valid``, ``smp_out_valid``
     - in, out
     - 1 each
     - Beat valid
   * - ``smp_in_first``, ``smp_out_first``
     - in, out
     - 1 each
     - First beat of a vector
   * - ``smp_in_group``, ``smp_out_group``
     - in, out
     - 6 each
     - PRB group of the vector, read with the first beat
   * - ``psum_in_data``, ``psum_out_data``
     - in, out
     - 64 each
     - Partial sums
   * - ``psum_out_valid``
     - out
     - 1
     - ``psum_out_data`` carries a layer's partial sum
   * - ``psum_out_layer``
     - out
     - 3
     - Layer of that sum
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1 each
     - Weight write handshake; ``wr_ready`` is registered
   * - ``wr_antenna``, ``wr_layer``, ``wr_group``
     - in
     - 4, 3, 6
     - Local antenna, layer and group of the weight
   * - ``wr_weight``
     - in
     - 24
     - The weight

A partition serves the antennas in slice 0 of its sample bus. It forwards the
bus and the partial sums east in exactly 3 cycles, with the slices rotated by
one so that the next partition finds its antennas in slice 0:

* ``smp_out_valid(t)`` and ``smp_out_first(t)`` equal ``smp_in_valid`` and
  ``smp_in_first`` of cycle ``t-3``;
* when ``smp_out_valid(t)`` is high,
  ``smp_out_data(t) = {smp_in_data(t-3)[31:0], smp_in_data(t-3)[127:32]}``
  and ``smp_out_group(t) = smp_in_group(t-3)``; otherwise both keep their
  last values, because the middle stage is clock gated;
* when ``psum_out_valid(t)`` is high,
  ``psum_out_data(t) = psum_in_data(t-3) + own(t)``, in 32-bit halves that
  wrap (that saturate in the changed design, see section Saturating partial
  sums), where ``own(t)`` is the partition's own halved sum for layer
  ``psum_out_layer(t)``; otherwise ``psum_out_data`` keeps its last value
  and ``psum_out_layer`` is 0.

A vector on the partition's input starts with ``smp_in_valid`` and
``smp_in_first`` high, and its 15 further beats follow on consecutive cycles.
``smp_in_valid`` is high on all 16 beats of a vector and on no other beat,
and the top never starts vectors less than ``V`` cycles apart. For a vector whose
first beat is at ``smp_in`` in cycle ``T``, ``psum_out_valid`` is high with
layer ``l`` in cycle ``T + L_PART + (V/8) l``. Because every partition adds
the same 3 cycles to samples and sums, the partial sum of layer ``l`` from the
partition to the west arrives exactly when it is needed.

A weight transfers in a cycle with ``wr_valid`` and ``wr_ready`` high.
``wr_ready`` is low in reset and while a weight is in flight in the
partition. A weight accepted in cycle ``a`` is seen by every read of its word
from cycle ``a + W_LATE`` on and by none before cycle ``a + W_EARLY``. A
vector whose first beat is at ``smp_in`` in cycle ``T`` reads word ``4g + k``
of the bank of local antenna ``a`` in cycle
``T + 15 + (32 / LANES) k + (a mod (16 / LANES))``. A partition takes one
weight every 4 or 5 cycles, and a weight accepted before ``rst_n`` falls is
written whole or not at all.

``smp_out_valid``, ``smp_out_first``, ``psum_out_valid`` and ``wr_ready``
are 0 after the second rising edge of ``clk`` at which ``rst_n`` is low, and
vectors in progress are abandoned. After ``rst_n`` rises, a vector may start
and ``wr_valid`` is heeded from the second cycle on, and ``wr_ready`` rises
in the second cycle. A beat at ``smp_in`` in cycle ``t - 3`` appears at
``smp_out`` in cycle ``t`` only if ``rst_n`` was high in cycles ``t - 4`` to
``t - 2``, and is lost otherwise. A weight in flight when ``rst_n`` falls, or
transferred in the cycle after, is either written whole or lost, and no other
word changes. A reset does not change the data outputs, which keep their last
values until valid data passes again. Data outputs are unknown until the first
valid data has passed through after reset. The partition registers ``rst_n``
once before it fans out, so release is seen one cycle later than the pin.

Saturating partial sums
-----------------------

The late change turns the add into the partial sum in every partition into a
saturating add. I and Q are each clipped to the 32-bit range, from
-2,147,483,648 to 2,147,483,647, in place of wrapping. Ports, latency and the
formatter stay as they are, and the frozen design keeps wrapping. In the
changed design, step 2 of the layer sample reads as follows: the partial sum
starts at 0, and partitions 0 to 3 in turn, west to east, each set it to
``clamp(psum + own, -2^31, 2^31 - 1)``, separately for I and Q. At the
partition ports, ``psum_out_data(t)`` is ``clamp(psum_in_data(t-3) +
own(t))`` in each half.

A chain that stays in range gives the same result in both designs, and so
does a sum that lands exactly on a limit. Once a stage has clipped, the
result depends on the order of the partial sums, which is ``u_part0`` first
and then west to east. Take own sums of +1,073,741,824 in Q in ``u_part0`` to
``u_part2`` and -1,073,709,056 in ``u_part3`` (I is 0):

.. list-table::
   :header-rows: 1

   * - After
     - Changed design
     - Frozen design
   * - ``u_part0``
     - 1,073,741,824
     - 1,073,741,824
   * - ``u_part1``
     - 2,147,483,647
     - -2,147,483,648
   * - ``u_part2``
     - 2,147,483,647
     - -1,073,741,824
   * - ``u_part3``
     - 1,073,774,591
     - -2,147,450,880
   * - ``lyr_data`` Q at ``SHIFT`` 16
     - 16,384
     - -32,767

One clip of the true sum, 2,147,516,416, would give 2,147,483,647 instead.

An own sum lies between -1,073,725,440 and +1,073,725,440 in I, and between
-1,073,709,056 and +1,073,741,824 in Q. So ``u_part0`` never saturates, and
``u_part1`` saturates only upward in Q, by exactly one, when both own sums are
+1,073,741,824 (every sample and weight of both at the negative limit). Every
other overflow starts at ``u_part2`` or ``u_part3``.

The formatter still rounds and saturates to 16 bits. A final partial sum at
either limit shows at ``lyr_data`` as follows.

.. list-table::
   :header-rows: 1

   * - ``SHIFT``
     - From 2,147,483,647
     - From -2,147,483,648
   * - 0 to 16
     - 32,767
     - -32,768
   * - 17 to 31
     - 2^(31 - ``SHIFT``)
     - -2^(31 - ``SHIFT``)

With every sample and weight at the negative limit, for example, Q of the
chain is 2,147,483,647 in the changed design and shows as 32,767 at
``SHIFT`` 10, where the frozen design wraps to 0 and shows 0. A chain that
clipped before ``u_part3`` is then moved by the later own sums, as in the
table above, and need not end at a limit.

Timing
------

.. list-table::
   :header-rows: 1

   * - Name
     - Cycles
     - Meaning
   * - ``L_PART``
     - 23 + 16 / ``LANES`` (25)
     - Partition: first beat at ``smp_in`` to layer 0 at ``psum_out``
   * - ``W_EARLY``, ``W_LATE``
     - 4, 5
     - Partition: weight accepted to weight visible
   * - ``L_TOP``
     - ``L_PART`` + 14 (39)
     - Top: first beat at ``fft_data`` to layer 0 at ``lyr_data``

The derivative for one 50 MHz carrier
-------------------------------------

The derivative for one 50 MHz carrier has ``LANES`` = 4, so ``V`` = 32, and
adds into the partial sums with saturation from the start. Its ports,
registers, number formats, sections, weight writes and resets are those of
the sections above. The formulas in ``LANES`` give its figures, which the
table lists beside those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (``LANES`` = 8)
     - Derivative (``LANES`` = 4)
   * - ``ID`` read value
     - 0x554C0108
     - 0x554C0104
   * - Least spacing of accepted vector starts at ``fft_first``
     - 16 cycles
     - 32 cycles
   * - Layer samples of one vector at ``lyr_data``
     - one every 2 cycles
     - one every 4 cycles
   * - ``L_PART``
     - 25 cycles
     - 27 cycles
   * - ``L_TOP``
     - 39 cycles
     - 41 cycles
   * - Cycle of the read of word ``4g + k`` of local antenna ``a``
     - ``T + 15 + 4k + (a mod 2)``
     - ``T + 15 + 8k + (a mod 4)``
   * - Add into the partial sum
     - wrapping
     - saturating

A vector that starts 1 to 31 cycles after the start of the previous accepted
vector is dropped whole and counted in ``EARLY``, and it sets
``STATUS.EARLY_SEEN``, as section Antenna sample bus describes. For example,
vectors that start back to back at cycles 0, 16, 32 and 48 are accepted at 0
and 32 and dropped at 16 and 48, and ``EARLY`` counts 2. One 50 MHz carrier
at 30 kHz needs a vector every 33.0 cycles on average, so the FFT block must
pace its vectors at least 32 cycles apart rather than send them in bursts.

For a vector whose first beat is at ``fft_data`` in cycle ``T``, layer ``l``
appears at ``lyr_data`` in cycle ``T + 41 + 4l``. At a partition, layer
``l`` leaves ``psum_out`` in cycle ``T + 27 + 4l`` for a first beat at
``smp_in`` in cycle ``T``. The 3-cycle crossing, ``W_EARLY`` and ``W_LATE``
are unchanged.

The partial sums saturate at every partition as given in section Saturating
partial sums, which applies to the derivative as it stands. Its order of
clipping, its example and the values at ``lyr_data`` at either limit are
the same.

Per-layer output scaling
------------------------

The eight layers of a vector belong to different users, whose power at the
output can differ by 20 dB or more. With one ``SCALE.SHIFT`` the strongest
layer sets the shift, and a layer 20 dB weaker loses about 3.3 bits of its
16-bit sample (one more bit for each further 6 dB). The changed top with
per-layer scaling (release 1.2) gives each layer its own right shift. It is
the late change's design with this section applied: ports, number formats,
sections, weights, the layer stream's format, timing, latency and
throughput, and the partial-sum rule stay as they are.

In step 3 of the layer sample (section Layer stream), layer ``l`` is shifted
by its own applied shift in place of ``SCALE.SHIFT``, with the same rounding
and saturation. A vector keeps the eight shifts that were applied when it was
accepted.

Registers
~~~~~~~~~

Two registers hold the committed shifts, four fields of 5 bits each, and two
read-only words show the applied ones. Other bits of these words read 0 and
are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x020
     - ``LSHIFT0``
     - RW
     - 4:0 layer 0, 12:8 layer 1, 20:16 layer 2, 28:24 layer 3
     - 0x0A0A0A0A
   * - 0x024
     - ``LSHIFT1``
     - RW
     - 4:0 layer 4, 12:8 layer 5, 20:16 layer 6, 28:24 layer 7
     - 0x0A0A0A0A
   * - 0x028
     - ``LSHIFT_APPLIED0``
     - RO
     - applied shifts of layers 0 to 3, laid out as ``LSHIFT0``
     - 0x0
   * - 0x02C
     - ``LSHIFT_APPLIED1``
     - RO
     - applied shifts of layers 4 to 7, laid out as ``LSHIFT1``, as captured
       by the last read of 0x028
     - 0x0

The registers of the table in section APB registers change as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - In the changed top with per-layer scaling
   * - ``ID``
     - revision 0x02, so it reads 0x554C0208
   * - ``SCALE``
     - A write sets all eight committed shifts and the held word to
       ``SHIFT``. A read returns layer 0's committed shift in bits 4:0.
   * - ``STATUS``
     - bit 4 ``LSHIFT_HELD`` is high while a written ``LSHIFT0`` waits for its
       ``LSHIFT1``. ``CFG_MATCH`` covers the eight committed shifts in place
       of ``SCALE``. A held word does not count until it is committed.
   * - ``APPLIED``
     - ``SHIFT`` (28:24) is layer 0's applied shift.

The shifts are written in pairs, low word first, as a 64-bit register is. A
write to ``LSHIFT0`` goes to a held word, which ``LSHIFT0`` reads back, and
sets ``LSHIFT_HELD``. A write to ``LSHIFT1`` commits the held word and its
own word together and clears ``LSHIFT_HELD``, so no vector sees one half new
and the other old. When nothing waits, the held word equals the committed
layers 0 to 3, so a write to ``LSHIFT1`` alone changes only layers 4 to 7.
The committed set travels to the core in the one configuration transfer with
``COMP`` and ``GROUP``, and is applied at the next accepted vector marked with
``fft_symbol``, where ``SHIFT`` was applied before.

APB transfers are serial, so two writes never meet in one cycle. Where two
writes reach one shift in turn, the later one wins, as the table shows for
each order. The values are examples.

.. list-table::
   :header-rows: 1

   * - Writes, in order
     - Committed layers 0 to 3
     - Committed layers 4 to 7
     - ``LSHIFT_HELD`` after
   * - ``LSHIFT0`` = 0x0C0C0C0C, ``LSHIFT1`` = 0x0E0E0E0E
     - 12
     - 14
     - 0
   * - ``LSHIFT0`` = 0x0C0C0C0C only
     - unchanged
     - unchanged
     - 1
   * - ``LSHIFT1`` = 0x0E0E0E0E only
     - unchanged
     - 14
     - 0
   * - ``LSHIFT0`` = 0x0C0C0C0C, ``SCALE`` = 0x08, ``LSHIFT1`` = 0x0E0E0E0E
     - 8 (``SCALE`` discards the waiting word)
     - 14
     - 0
   * - ``SCALE`` = 0x0C, ``LSHIFT0`` = ``LSHIFT1`` = 0x08080808
     - 8, and ``SCALE`` reads 0x08
     - 8
     - 0
   * - ``LSHIFT0`` = 0x0C0C0C0C, ``LSHIFT0`` = 0x0D0D0D0D, ``LSHIFT1`` = 0x0E0E0E0E
     - 13
     - 14
     - 0

A configuration transfer that is in flight when ``LSHIFT1`` is written
carries the old set, and the next one the new set; a vector marked with
``fft_symbol`` between the two applies the old set. Software that needs the
new set at a known symbol writes both words and waits for ``CFG_MATCH``
before that symbol starts.

The applied shifts are read in two words from one status copy. A read of
0x028 returns layers 0 to 3 from the copy that the APB side holds in that
cycle and captures layers 4 to 7 of the same copy, and every later read of
0x02C returns that capture, until the next read of 0x028. So a read of 0x028
followed by one of 0x02C always shows one applied set, even when a new set is
applied between them. A read of 0x02C with no read of 0x028 since
``presetn`` returns 0.

Writes to 0x028 and 0x02C complete with ``apb_pslverr`` and change nothing,
as writes to the other read-only registers do. Every access at 0x030 and
above still completes with ``apb_pslverr``.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the shifts
   * - ``presetn`` alone
     - The held and committed words return to 0x0A0A0A0A, a waiting
       ``LSHIFT0`` is discarded, ``LSHIFT_HELD`` clears and the capture of
       0x02C returns to 0. The core receives the reset values within one
       round trip and applies them at the next vector marked with
       ``fft_symbol``.
   * - ``rst_n`` alone
     - The APB side keeps the held word, ``LSHIFT_HELD`` and the committed
       words, so a later ``LSHIFT1`` commits the waiting word as usual. The
       core's applied shifts read 0 until the first vector marked with
       ``fft_symbol`` after the reset, and the core takes the committed set
       from the next configuration transfer, as for ``COMP`` and ``GROUP``.

A write of ``LSHIFT1`` in the first transfer that completes after either reset
ends commits the held word that this table leaves, and reads of 0x020 to
0x02C in that transfer give the values that it gives.

Compatibility
~~~~~~~~~~~~~

A program of release 1.0 that writes only ``SCALE`` sees the same layer
stream, since ``SCALE`` sets every layer, and the same values at 0x004 to
0x01C, including ``SCALE`` and ``CFG_MATCH``. It sees these differences:

* ``ID`` reads revision 0x02.
* Reads of 0x020 to 0x02C and writes of 0x020 and 0x024 complete without
  ``apb_pslverr``. A register walk that writes 0x024 changes layers 4 to 7,
  and one that writes 0x020 leaves ``LSHIFT_HELD`` high until the next write
  of ``LSHIFT1`` or ``SCALE``.
