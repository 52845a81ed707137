Clean-clone sign-off at 5c3cde5 (release 1.2)
=============================================

What was run
------------

A fresh clone of commit 5c3cde5, with ``build/`` a link to an empty folder, ran::

    make signoff SIGNOFF_JOBS=12

with no other sign-off run on the machine (CI ran beside it for its first 19 minutes,
which changes wall time only, since every layout step pins its thread count). It took
1 h 28 min 19 s of wall time and exited 0. The target:

1. built release 1.0's frozen partition, its views and GDS, the frozen top, its GDS and
   bump feed points, the late change (ECO stage, views, GDS) and the changed top, the
   patched top's synthesis and the ECO of per-layer output scaling on the changed top's
   routed layout, with its GDS and bump feed points, then the derivative's partition and
   top through the hold ECO, GDS and bump feed points;
2. ran the whole sign-off of ``ulcomb_part``, ``ulcomb_top``, ``ulcomb_part_eco``,
   ``ulcomb_top_eco``, ``ulcomb_top_scale``, ``ulcomb_part_lanes4`` and
   ``ulcomb_top_lanes4``, in that order;
3. ran the project's own checks of release 1.0, of the changed design, of the
   derivative and of the top with per-layer scaling, and the stand-in for the changed
   top's frozen check (``make top-eco-unchanged``);
4. wrote the hand-off views of the four designs and their manifest.

Verdicts
--------

::

    SIGNOFF PASS ulcomb_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulcomb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ulcomb_top_eco (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_top_scale: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_part_lanes4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulcomb_top_lanes4: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, whose parent folder holds no locked
limits; ``signoff lock`` in the working checkout gives LOCK PASS. The record check passed
in each of the seven runs, so the main figures of each lie within 2% of
``runs/signoff.csv``. The changed top's frozen check stopped as before ("frozen.start
is the final layout itself") and stays open on its 'tool:' row in ``signoff/pending``.
The frozen check of the top with per-layer scaling ran against the changed top's final
layout and passed.

Comparison with the recorded runs
---------------------------------

Every figure of ``runs/signoff.csv`` for the seven levels (13 a partition, 17 a top) is
equal to the clean-clone run's, to the csv's rounding, and the layouts are the recorded
ones by checksum (sha256, first 12 digits):

==============================  ==============
Layout                          sha256
==============================  ==============
Frozen partition GDS            af3af117996f
Frozen top DEF                  52ac5fbbb855
Frozen top GDS                  11cec2d43a21
Changed partition GDS           99727dba45c5
Changed top GDS                 18dcddbbdc3d
Scaling top DEF                 c55d11dbb58a
Scaling top GDS                 471686e76a3e
Derivative partition DEF        9e27a8a996e6
Derivative partition GDS        fe8c6155a0f4
Derivative top DEF (after ECO)  ee46394874e0
Derivative top GDS              ce5117aa0a83
==============================  ==============

=====================  ============  ============  ===============  ===============  =================  ==================  ==================
Figure                 ulcomb_part   ulcomb_top    ulcomb_part_eco  ulcomb_top_eco   ulcomb_top_scale   ulcomb_part_lanes4  ulcomb_top_lanes4
=====================  ============  ============  ===============  ===============  =================  ==================  ==================
Verdict                PASS          PASS          PASS             OPEN (tool)      PASS               PASS                PASS         
Setup slack            +5.4 ps       +33.7 ps      +5.5 ps          +33.7 ps         +11.0 ps           +0.4 ps             +13.5 ps
Hold slack             +9.9 ps       +5.3 ps       +9.9 ps          +5.3 ps          +14.6 ps           +10.1 ps            +10.7 ps
Static IR drop         0.33%         1.62%         0.33%            1.62%            1.62%              0.41%               1.52%
Power                  92.9 mW       402.3 mW      92.9 mW          402.4 mW         403.4 mW           77.4 mW             340.1 mW
DRC markers            0             0             0                0                0                  0                   0
=====================  ============  ============  ===============  ===============  =================  ==================  ==================

Coverage was 100% of lines and branches in all seven runs, and the mutants caught were
those recorded.

Own checks and hand-off
-----------------------

Every own check passed (161 PASS lines after the last sign-off run). The one FAIL
line is the floorplan check's bad case of the scaling top, a copy with one wire on M8,
which must fail. Among them::

    SCAN PASS: ulcomb_top, 16 chains, 1873 shift cycles
    PASS flat_timing_setup_func_ss: flat func ss setup WNS 22.9 ps, TNS 0.0 ps
    PASS top unchanged: 52ac5fbbb855, the frozen top's DEF
    PASS flat_timing_setup_func_ss: flat func ss setup WNS 17.5 ps, TNS 0.0 ps
    SCAN PASS: ulcomb_top, 16 chains, 1887 shift cycles
    PASS flat_timing_setup_func_ss: flat func ss setup WNS 10.9 ps, TNS 0.0 ps
    PASS flat_timing_hold_func_ff: flat func ff hold WNS 9.9 ps, TNS 0.0 ps
    PASS chip slvt: 34048 of 166868 cells, 20.4%, at most 25%

The lines are, in order, release 1.0's top scan shift and flat timing (the changed
design's flat timing gives the same +22.9 ps), the stand-in for the changed top's
frozen check, the derivative's flat timing, and the scaling top's scan shift, flat
timing and chip SLVT share. The figures equal those of the records of each design.

The hand-off wrote 88 views with their manifest, ``runs/handoff-manifest.csv``, copied
from the clone. Against the manifest of the run at 68826fb, the views of the frozen,
changed and derivative designs have the same sizes and checksums except the SPEF files,
whose date line differs (a limit that the *Hand-off views* note gives); the 22 views
of ``scale`` are new.

Later commits
-------------

Release 1.2 names the design files of 5c3cde5. The commits after it change only
``README.md`` and ``runs/`` (this record and the manifest), which ``make signoff``
reads no stage from but the record check's ``runs/signoff.csv``, unchanged since.
