Integration notes
=================

The uplink combiner is delivered as one hard block, ``ulcomb_top``, of
926.208 x 185.220 um in ASAP7. It contains four copies of the hardened partition
``ulcomb_part`` in a row along its south side and a strip of top logic and
SRAMs along its north side. The FFT block connects on the west edge, the
fronthaul framer on the east edge, and the weight stream, APB, clocks, resets
and scan on the north edge. Its ports, registers and data formats are defined
in the *Interface of the uplink combiner*, and the sizes and budgets are
derived in the *Plan of the uplink combiner*. These notes list what the chip
has to provide and what it gets back.

Clocks
------

===========  ==============  ============================================
Clock        Frequency       Notes
===========  ==============  ============================================
``clk``      1474.56 MHz     Core clock, 48 times the 30.72 MHz sample
                             clock. Enters at mid-width of the north edge.
``pclk``     100 MHz         APB clock, asynchronous to ``clk``. Only the
                             APB registers use it.
===========  ==============  ============================================

In scan shift both pins must be driven from one tester clock at 100 MHz with
the same phase, because the scan chains pass from ``pclk`` flops to ``clk``
flops and that junction is timed as a related pair. In functional operation
the two clocks can come from unrelated sources.

Resets and start-up
-------------------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous, active low, and
synchronized inside the block. Either can be asserted or released at any time
and in any order, and either can be pulsed alone in mid-traffic. Assertion
takes effect within 3 cycles of the domain's clock, and release is seen 3
cycles after the pin rises. What each reset alone does is given in the
*Interface of the uplink combiner*, section Resets.

A normal start-up runs as follows.

1. Release ``presetn`` and write ``COMP``, ``GROUP`` and ``SCALE``. This can
   happen before or after the core reset is released.
2. Release ``rst_n``. The core waits for the first configuration transfer
   from the APB side, with ``STATUS.CFG_WAIT`` high and ``bfw_tready`` low.
3. The weight source sends a one-beat packet with ``bfw_tlast``, and then
   its sections. The block discards every beat up to and including the first
   ``bfw_tlast`` after each core reset (``STATUS.SYNC_WAIT``), so without the
   one-beat packet the first real section would be lost.
4. The FFT block sends vectors. The core drops them until one arrives with
   ``fft_symbol`` high, and combines from there.

Weight memory is not reset. Layer samples are meaningful only after a full
weight set has been loaded, and weights already loaded survive a core reset.
``STATUS.CFG_MATCH`` tells software that the core holds the values that APB
shows.

Data interfaces
---------------

The FFT bus has no backpressure. A vector is 16 beats on consecutive cycles,
and the next vector must start at least ``V`` cycles after the previous one
(16 cycles at 8 lanes, 32 at 4). A vector that starts earlier is dropped
whole and counted in ``EARLY``. ``fft_symbol`` must be high on the first
vector of each OFDM symbol. At 8 lanes the block carries one 100 MHz carrier
at 30 kHz spacing, with 0.5% of margin, so the FFT block can send back to
back with no gaps.

The layer stream has no backpressure either. The framer must take a sample
on every cycle that ``lyr_valid`` is high. ``lyr_first`` marks layer 0 of the
first vector of each symbol. The latency from ``fft_data`` to ``lyr_data``
is fixed at ``L_TOP`` = 39 cycles (see the *Interface of the uplink
combiner*, section Timing).

The weight stream is AXI4-Stream, one section a packet, at most 16,384 bytes
a section. A longer section is discarded and counted as malformed, and a
malformed section never affects the ones after it. A full weight set of
``m``-bit mantissas loads in 0.40 ms at 9 bits and 0.53 ms at 12 bits (the
bound is in the *Interface of the uplink combiner*, section Beamforming-weight
sections).

APB
---

The block decodes a 12-bit byte address (``apb_paddr[11:0]``), so the chip's
APB interconnect gives it a 4 KB window. Its registers are listed in the
*Interface of the uplink combiner*, section APB registers, and the top with
per-layer scaling adds those of section Per-layer output scaling. Transfers
complete without wait states, and an access outside the map completes with
``apb_pslverr`` high. ``ID`` tells the delivered designs apart, and its low
byte gives the lane count. Its value for each design is given in the same
document, in section APB registers (release 1.0) and in the sections of the
derivative and of per-layer output scaling.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty of each corner, final netlist,
SPEF of each corner and SDC of each mode of both levels into
``build/handoff``, for the frozen design and for the design with the late
change, with a manifest of checksums in ``runs/handoff-manifest.csv``. The
*Hand-off views* note says what each file is, how it was made and what its
limits are.

Port budgets are set in the SDC of each mode and derived in the *Plan of the
uplink combiner*, section Port budgets. Every top input and output is
registered next to its pin. The budgets count from the mean clock arrival at
the port registers, with minimum delays of 0. The SDC files of the repository
source a procedure of the sign-off installation to find that arrival; the
hand-off copies have it resolved and read without it.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``, always on.
The top carries power on M8 and M9, and M9 is its supply pin layer. The chip
must place 16 um bumps over the block in rows 50 um apart, with the rails
alternating every 25 um along a row, because the top's drop analysis takes
the M9 strap points under each pad as its sources.

The static IR-drop limit is 3% per rail, counted from the bumps, and the
block shares it as 1.0% inside a partition and 2.0% at the top. Drop in the
bumps and the package comes on top of it and belongs to the chip's own
budget. Each SRAM is counted at 3 mW at the core clock,
which gives about 192 mW for the 64 banks and 24 mW for the 8 section-buffer
SRAMs. These rest on the memory's typical-only model and are estimates. The
partition's sign-off run measured 92.9 mW a copy with 3 mW added for each
bank. The drop figures of both levels' sign-off runs are in the README.

Partition placement
-------------------

These rules hold inside the top and matter only if the partition is placed
again in another floorplan.

* The four copies sit in one row, all in R0, so their west and east pins
  line up.
* Each east edge faces the next copy's west edge across a channel of at most
  12 um (11.07 um). The top's west and east margins are 15 um.
* Channels and margins are hard placement blockages that carry only wires,
  because rows narrower than 14 um get no tap cells. The tie cells for
  ``u_part0``'s partial-sum input stand in the strip.
* The partition routes on M2 to M6, and its supply pins are M6 straps. The
  top routes M7 over it and joins the M6 pins with M7 straps.
* The four clock pins are fed with equal delay from an H-tree in the strip.

Test
----

The block has full scan with clock gating. It has 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``. Chain ``k`` runs through chain ``k``
of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in that order and then
through the top's own segment. A partition chain holds 371 or 372 flops, and a
top chain 1,590 to 1,617 (see the scan shift record in runs/). Chain 0 passes
from ``clk`` to ``pclk`` flops and back through two lockup latches, so every
``scan_out`` pin is driven from a ``clk`` flop.

==================  ===========  ================================================
Pin                 Functional   Scan shift
==================  ===========  ================================================
``scan_en``         0            1, which selects the scan inputs and opens every
                                 clock gate through its test enable
``test_mode``       0            1, which bypasses the reset synchronizers so
                                 that the tester drives the resets directly
``clk``, ``pclk``   as above     one 100 MHz tester clock on both pins
==================  ===========  ================================================

Only the functional and the shift modes are timed. A capture cycle, with
``scan_en`` low and ``test_mode`` high, is not a timed mode of its own.
