Clean-clone sign-off at 68826fb (release 1.1)
=============================================

What was run
------------

A fresh clone of commit 68826fb, with ``build/`` a link to an empty folder, ran::

    make signoff SIGNOFF_JOBS=8

under the project's sign-off lock, so no other sign-off run shared the machine (CI ran
beside it for part of the time, which changes wall time only, since every layout step
pins its thread count). It took 3 h 25 min 9 s of wall time and exited 0. The target:

1. built release 1.0's frozen partition, its views and GDS, the frozen top, its GDS and
   bump feed points, the late change (ECO stage, views, GDS) and the changed top, then
   the derivative's copy of the RTL, its partition, views and GDS, and its top through
   the hold ECO, GDS and bump feed points;
2. ran the whole sign-off of ``ulcomb_part``, ``ulcomb_top``, ``ulcomb_part_eco``,
   ``ulcomb_top_eco``, ``ulcomb_part_lanes4`` and ``ulcomb_top_lanes4``, in that order;
3. ran the project's own checks of release 1.0 and of the changed design, the stand-in
   for the changed top's frozen check (``make top-eco-unchanged``), and the derivative's
   own checks (``make -k lanes4-checks``);
4. wrote the hand-off views of the three designs and their manifest
   (``runs/handoff-manifest.csv``, copied from the clone).

Verdicts
--------

::

    SIGNOFF PASS ulcomb_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulcomb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ulcomb_top_eco (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_part_lanes4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulcomb_top_lanes4: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, whose parent folder holds no locked
limits; ``signoff lock`` in the working checkout, on the same configuration and limit
files, gave LOCK PASS (0 of 2 locked files missing or changed). The record check passed in each of the six runs, so the main figures of
each lie within 2% of ``runs/signoff.csv``. The changed top's frozen check stopped as
before ("frozen.start is the final layout itself") and stays open on its 'tool:' row in
``signoff/pending``; this is its third try with the command at 1.6d.

Comparison with the recorded runs
---------------------------------

Against ``runs/signoff.csv`` (the rows of release 1.0's runs and of the derivative's
runs recorded at 68826fb), every recorded figure of all six runs is equal to the
clean-clone run's, to the csv's rounding. Against the derivative's own sign-off runs of
the same design files (the build of 2026-12-23, *Sign-off of the derivative partition*
and *Sign-off of the derivative top*), every figure of ``report.json`` is equal except
the RTL simulation's wall time (``rtl_simulation_s``), which is not a design figure
(83 figures of the partition and 96 of the top).

=====================  ============  ============  ===============  ===============  ==================  ==================
Figure                 ulcomb_part   ulcomb_top    ulcomb_part_eco  ulcomb_top_eco   ulcomb_part_lanes4  ulcomb_top_lanes4
=====================  ============  ============  ===============  ===============  ==================  ==================
Verdict                PASS          PASS          PASS             OPEN (tool)      PASS                PASS
Setup slack            +5.4 ps       +33.7 ps      +5.5 ps          +33.7 ps         +0.4 ps             +13.5 ps
Hold slack             +9.9 ps       +5.3 ps       +9.9 ps          +5.3 ps          +10.1 ps            +10.7 ps
Static IR drop         0.33%         1.62%         0.33%            1.62%            0.41%               1.52%
Power                  92.9 mW       402.3 mW      92.9 mW          402.4 mW         77.4 mW             340.1 mW
Die                    27,376 um2    171,552 um2   27,376 um2       171,552 um2      24,254 um2          155,347 um2
Placed cells           38,115        11,403        38,161           11,403           23,428              11,356
DRC markers            0             0             0                0                0                   0
=====================  ============  ============  ===============  ===============  ==================  ==================

Coverage was 100% of lines and branches in all six runs, and the mutants caught were
those recorded: 28 of 30 and 20 of 20 (``ulcomb_part``), 27 of 30 and 19 of 20
(``ulcomb_top``, ``ulcomb_top_eco``, ``ulcomb_top_lanes4``), 29 of 30 and 20 of 20
(``ulcomb_part_eco``), 30 of 30 and 20 of 20 (``ulcomb_part_lanes4``).

The layouts are the recorded ones, by checksum (sha256, first 12 digits); the
derivative's equal those of its own sign-off build:

==============================  ==============
Layout                          sha256
==============================  ==============
Frozen partition GDS            af3af117996f
Frozen top DEF                  52ac5fbbb855
Frozen top GDS                  11cec2d43a21
Changed partition GDS           99727dba45c5
Changed top GDS                 18dcddbbdc3d
Derivative partition DEF        9e27a8a996e6
Derivative partition GDS        fe8c6155a0f4
Derivative top DEF (after ECO)  ee46394874e0
Derivative top GDS              ce5117aa0a83
==============================  ==============

Own checks
----------

Every own check passed (103 PASS lines and 14 scan and four-state PASS lines after the last
sign-off run, none failing), with the figures of the records:

* release 1.0: scan shift through every chain (partition 5,937 flops in 16 chains,
  628 shift cycles; top with its partitions, 1,873 cycles), the four-state reset runs,
  flat timing at SS and FF in both modes (func SS setup +22.9 ps, FF hold +9.9 ps),
  port register clocks, cell share (chip SLVT 20.4%) and the floorplan checks; flat
  timing of the changed design (func SS setup +22.9 ps, FF hold +9.9 ps);
* the stand-in for the changed top's frozen check::

      PASS top unchanged: 52ac5fbbb855, the frozen top's DEF

* the derivative: the lines of *Own checks of the derivative*, equal one for one
  (flat func SS setup +17.5 ps, FF hold +10.1 ps; scan shift 550 and 1,557 cycles;
  chip SLVT 11.2%).

The hand-off wrote 66 views. Against the manifest of the clean-clone run at 72b63f6,
every view of the frozen and the changed design has the same size and checksum except
the SPEF files, whose date line differs (a limit that the *Hand-off views* note
gives); the 22 views of the derivative are new.

Later commits
-------------

The commits after 68826fb change ``README.md``, ``doc/``, ``runs/``, the reason text
of ``signoff/pending`` and, in c257ab8, the way ``flow/common/design.mk`` writes a
content stamp (to a file of the writing shell's own, then moved into place), which
changes no stamp's content. No design file (RTL, patches, constraints, layout scripts
and settings, sign-off configurations) changed. In the clone's build, updated to
a212313, the build targets of all three designs (``make part-final part-abstract
top-final top-bumps part-eco top-eco-final`` and the same for the derivative) redid
nothing: no stamp changed and no stage ran (8.5 s).
