Clean-clone sign-off at 72b63f6
===============================

What was run
------------

A fresh clone of commit 72b63f6, with ``build/`` a link to an empty folder, ran::

    make signoff SIGNOFF_JOBS=8

under the project's sign-off lock, so no other sign-off run shared the machine.
It took 124 min 42 s of wall time and exited 0. The target removed nothing that
existed (the build folder was empty), then:

1. built the frozen partition, its views and GDS, the frozen top, its GDS and
   bump feed points, the late change (ECO stage, views, GDS) and the changed top,
   with the thread counts that the makefiles pin (partition 8, late change 4,
   top 2);
2. ran the whole sign-off of ``ulcomb_part``, ``ulcomb_top``, ``ulcomb_part_eco``
   and ``ulcomb_top_eco``, in that order;
3. ran the project's own checks: scan shift through every chain of both levels,
   the four-state reset benches, flat timing, port register clocks, cell share
   and the floorplan checks, and flat timing of the changed design;
4. wrote the hand-off views and their manifest.

Verdicts
--------

::

    SIGNOFF PASS ulcomb_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulcomb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ulcomb_top_eco (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, whose parent folder holds
no locked limits; ``signoff lock`` in the working checkout, on the same
configuration and limit files, gave LOCK PASS. The record check passed in each
run, so its main figures lie within 2% of ``runs/signoff.csv``. The changed
top's frozen check stopped as before ("frozen.start is the final layout
itself") and is open on its 'tool:' row in ``signoff/pending``.

Comparison with the recorded runs
---------------------------------

Each run's ``report.json`` was compared figure by figure with the report of the
recorded run of the same configuration (partition at aba3ed8, top at 78b5ab9,
changed partition at 1cf2c3c, changed top at 1b8bd9c). Of 83, 96, 88 and 96
figures, every one is equal, except the RTL simulation's wall time
(``rtl_simulation_s``), which is not a design figure.

=====================  ===============  ===============  ===============  ===============
Figure                 ulcomb_part      ulcomb_top       ulcomb_part_eco  ulcomb_top_eco
=====================  ===============  ===============  ===============  ===============
Setup slack            +5.4 ps          +33.7 ps         +5.5 ps          +33.7 ps
Hold slack             +9.9 ps          +5.3 ps          +9.9 ps          +5.3 ps
Static IR drop         0.33%            1.62%            0.33%            1.62%
Power                  92.9 mW          402.3 mW         92.9 mW          402.4 mW
Die                    27,376 um2       171,552 um2      27,376 um2       171,552 um2
Placed cells           38,115           11,403           38,161           11,403
DRC markers            0                0                0                0
=====================  ===============  ===============  ===============  ===============

The layouts are the recorded ones, by checksum (sha256, first 12 digits):

==============================  ==============
Layout                          sha256
==============================  ==============
Frozen partition GDS            af3af117996f
Frozen top DEF                  52ac5fbbb855
Frozen top GDS                  11cec2d43a21
Changed partition GDS           99727dba45c5
Changed top GDS                 18dcddbbdc3d
==============================  ==============

The ECO stage printed the recorded counts: 325 cells removed, 371 added, 0
moved or resized, 99.24% of the frozen standard cells unmoved.

Own checks: of the 143 files that the checks wrote, 132 equal the working
build's byte for byte; the 8 flat timing logs differ only in the absolute paths
that they print, and the floorplan log of the partition and the two four-state
logs had no copy in the working build to compare with. Every one printed its
pass line: SCAN PASS for both levels (16 chains each, top chains of 1,590 to
1,617 flops), XPROP PASS for both levels, flat timing met (func SS setup
+22.9 ps and hold +28.0 ps, FF hold +9.9 ps; the changed design the same but
hold +27.9 ps at SS), port register clocks within 18.4 ps (partition) and
22.0 ps (top) of the mean at SS, SLVT 21.1% (partition), 11.5% (top), 20.4%
(chip), and every floorplan check of both levels.

Hand-off: the 44 views equal the ones of the earlier manifest by checksum,
except the 12 SPEF files, whose only difference is the ``*DATE`` line that
sign-off's extraction writes. ``runs/handoff-manifest.csv`` is now the one this
run wrote, at commit 72b63f6.

Release bars
------------

After the clean-clone run, the working checkout (same build, same
configurations) ran ``signoff run CONFIG --release`` on the changed design,
each run with its own output folder:

::

    SIGNOFF PASS ulcomb_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL ulcomb_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The changed partition passes the release bars, the lock included. The changed
top passes every check but frozen, which a release run counts as failed
although it is on the pending list: the same stop as above. Release 1.0 is
therefore not named.

What this run does not show
---------------------------

* The clone ran on this machine, with its installed tools; CI's own clean
  checkout builds less (it stops at the flows' routed stage and the early
  sign-off).
* The changed top's frozen check did not run; ``make top-eco-unchanged`` stands
  in for it, as ``signoff/pending`` says.
