# Picrite-ULC uplink combiner

The uplink combiner of a 64T64R split-7.2x radio unit. For every subcarrier it
takes the 64 antenna samples from the FFT block, multiplies the vector by an
8 x 64 complex weight matrix, and sends 8 layer samples to the fronthaul
framer, one vector every 16 cycles of a 1474.56 MHz clock (92.16 M
vectors/s, enough for one 100 MHz carrier at 30 kHz spacing). Weights arrive
as compressed beamforming-weight sections on AXI4-Stream, and software
configures the block over APB. It is built in ASAP7 as four identical
hardened partitions (`ulcomb_part`, 16 antennas and 16 weight banks each) in
one row under a top level (`ulcomb_top`) with 8 section-buffer SRAMs, 72
SRAM macros in all.

![Placed partition: sixteen banks in facing pairs along the north and south edges, lanes and the west-to-east bundle in the middle band](runs/ulcomb_part-place.png)

The design is **not signed off**. The status below says what is closed and
what is open.

## Targets and results

FIGURES

## Status

STATUS

## Building

The flow runs from `make`; `make help` lists the targets. The test command,
which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench and mutant checks of both levels, both
levels' flows at full size as far as they go (synthesis, equivalence,
floorplan, placement, clock tree, routing), the early sign-off of each level,
and the project's own checks (floorplan and scan targets, scan shift through
every chain, four-state reset check). `make signoff` rebuilds both levels
from a clean build folder to GDS and runs the whole sign-off of each.

The build folder `build/` should be a link to a folder outside the checkout
(for example under /var/cache). Results are never committed; run records in
`runs/` keep the figures and short report excerpts.

Needed on the machine: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` wrappers, `part/` the partition, `top/` the top level |
| `tb/` | testbenches of both levels, four-state and scan shift benches, simulation models of the memory and clock gate |
| `model/` | reference model of the datapath and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts by level (setup, floorplan, grid, placement, clock, routing) and shared settings |
| `tools/` | the tool layer: make include, synthesis script, hooks, tool versions |
| `checks/` | the project's own checks: floorplan and scan targets, flat timing, port register clocks |
| `signoff/` | sign-off configuration of each level, locked limits, open items (`signoff/pending`) |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table and records |
