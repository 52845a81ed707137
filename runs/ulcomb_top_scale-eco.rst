Per-layer output scaling on the routed top
==========================================

The change is an ECO on the changed top's routed database (the late change's top,
whose own layout is the frozen top's, DEF sha256 52ac5fbbb855), with the changed
partition's views and GDS as they are. The stage (``make scale-eco``, flow/scale/)
runs on 4 threads, pinned, in six steps, and each saves its database. Figures are
from the build of commit 5a98dbf (final DEF sha256 c55d11dbb58a, the open
extractor's timing, ``make scale-unmoved``, ``scale-scan``, ``scale-equiv-route``,
``scale-check-floorplan``).

Steps
-----

1. Links: the start's scan links, what feeds each scan input and lockup latch past
   its buffers: 1,753 links through 1,737 flops and latches.
2. Target: the patched RTL's synthesis (8,357 cells) with the start's scan flop
   kinds, links and both lockups put back, and the 567 new flops as scan flops with
   their scan inputs open. A synthesis netlist without scan cannot be the target: the
   router's netlist update then made every scan flop a plain flop again and removed
   the hold and repair buffers of the scan paths.
3. Netlist update: the router's update adds 1,831 cells, removes 71 and renames 7
   registers whose synthesized kind changed, keeping their cells; 2,118 nets change.
   New loads of an input move behind the buffer that the start has on its port
   (34 loads).
4. Placement: new bits of existing registers go to the middle of that register's
   bits in the start (345 flops), new registers to their unit's flops (222), and
   other cells to the middle of their neighbours, spread to a density of 0.6 with
   every start cell locked, then legalized. New flops join the top's own segment of
   the chains by location, with a lockup latch where a run of new ``pclk`` flops
   joins a ``clk`` chain (10 new latches). Each new clock sink takes the nearest leaf
   of its own tree that has room (14 new leaf buffers where none had).
5. Incremental routing of the 2,142 nets without wires: no router violation and no
   overflow.
6. Setup and hold repair on the open extractor's parasitics, then on the router's
   own, with setup and hold margins of 25 and 10 ps.

Where the new cells went: 332 in ``u_apb_regs`` and 420 in ``u_cfg_sync``, at
mid-width between the memories, 495 in ``u_out_fmt`` at the east end, 175 in
``u_smp_framer`` at the west end, and 433 inverters, buffers, latches and leaf
buffers without a unit. The picture ``ulcomb_top_scale-strip.png`` beside this
record shows the strip with the new cells marked.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - After the ECO
   * - Standard cells of the start, taps included
     - 16,694
     - 16,537 unmoved (99.06%, at least 95%)
   * - Cells added, removed, resized, moved
     -
     - 2,899 added, 78 removed, 504 resized, 79 moved (at most 5.3 um)
   * - Top's own segment of the 16 chains
     - 106 to 133 flops
     - 143 to 144 flops (2,302 scan flops)
   * - Setup at SS, func (open extractor)
     - -985.6 ps after routing, before repair
     - +11.0 ps
   * - Hold at FF, func
     - -30.5 ps before repair
     - +14.6 ps
   * - Setup and hold in shift, SS and FF
     - hold -14.5 ps before repair
     - setup +4,066.8 ps, hold +14.6 ps
   * - Partitions, memories, pins, outline, grid
     - 
     - unchanged (sign-off frozen check)

The moved cells lie beside the new logic, shifted by the repair's legalization: 19
hold cells, 18 repair buffers, 14 slew, port, remapped and wire-length buffers, 27
gates and flops and one clock buffer. The sign-off configuration lists them,
with the removed cells, the renamed registers and the new clock sinks, under
``[frozen] except``, generated from the two DEFs by ``make scale-frozen-except``.

The synthesized logic has its latest paths on enables and selects with 40 to 130
loads: ``psum_out_layer`` of ``u_part3`` into the held shifts, the framer's
spacing count into its applied and vector shifts, and ``status_toggle`` into
``status_hold``. Repair closed them, and they hold the top's setup margin.

What failed on the way
----------------------

* New flops hung by the netlist update on arbitrary leaves gave one leaf 164 sinks,
  and 31 flops on a clock gate's leaf arrived 200 ps early. Each new sink now takes
  a leaf of its own tree.
* A first rule let every leaf take up to 32 sinks. A BUFx4 leaf that clocked 5 flops,
  one of them the layer-stream port register of ``lyr_data[29]``, then put that
  register 41 ps behind the port registers' mean (limit 33.9 ps), and sign-off's
  clock check failed. A leaf now takes sinks only up to the largest load that the
  start's tree gives a leaf buffer of its size (15 for BUFx4); the clock check then
  passed (16 of 16 items).
* Legalizing the new cells straight from their neighbours' middle left 9,346
  router violations around ``apb_regs``; spreading them first left none.
* Logic of 13 ``apb_paddr`` ports sat on the pins without the start's port
  buffers; the netlist step moves those loads behind the buffers. It first took
  only buffers of the flow's own name, and the start's hold repair had renamed the
  buffer of ``apb_pwdata[0]`` (``hold6452``), so the new write logic stayed on that
  pin and sign-off's electrical check failed on port buffers. Any buffer of the
  start now counts. Moving every load of such a port, the next build took the
  start's second clock buffer on ``clk`` behind the root buffer, and the frozen
  check failed on the clock tree; only new loads move now.

Checks
------

::

    PASS unmoved 99.06% of the frozen standard cells, at least 95.0%
    SCAN PASS: ulcomb_top, 16 chains, 1887 shift cycles
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    PASS scan_chains: 16 chains of 143 to 144 flops, 2302 flops
    PASS routing_layers: no signal pin or wire above M7
    XPROP PASS: 2993 clk cycles checked, 1181 layer samples, control outputs known

The stage repeated on 4 threads into a second folder gave the same final DEF
byte for byte (c55d11dbb58a). The
whole sign-off run and its figures are in *Sign-off of the top with per-layer
scaling*.
