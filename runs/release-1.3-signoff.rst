Clean-clone sign-off at 356dbfd (release 1.3)
=============================================

What was run
------------

A fresh clone of commit 356dbfd, with ``build/`` a link to an empty folder, ran::

    make signoff SIGNOFF_JOBS=12

with no other sign-off run on the machine (CI ran beside it for its first 13 minutes,
which changes wall time only, since every layout step pins its thread count). It took
2 h 11 min 14 s of wall time and exited 0. The target:

1. built release 1.0's frozen partition and top, the late change and the changed top,
   the top with per-layer scaling, the derivative's partition and top, and the power
   recovery respin's partition (through its recovery stage, views and GDS) and its top
   (release 1.2's top DEF with the respin's GDS merged);
2. ran the whole sign-off of ``ulcomb_part``, ``ulcomb_top``, ``ulcomb_part_eco``,
   ``ulcomb_top_eco``, ``ulcomb_top_scale``, ``ulcomb_part_lanes4``,
   ``ulcomb_top_lanes4``, ``ulcomb_part_lp`` and ``ulcomb_top_lp``, in that order;
3. ran the project's own checks of each design, the stand-in for the changed top's
   frozen check (``make top-eco-unchanged``) and the respin's own checks
   (``make lp-checks``);
4. wrote the hand-off views of the five designs and their manifest.

Verdicts
--------

::

    SIGNOFF PASS ulcomb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulcomb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN ulcomb_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_top_scale: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_part_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulcomb_top_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulcomb_part_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ulcomb_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The clone stood beside the locked limits this time, so the lock check ran and passed
in every run (one check more than at 5c3cde5). The record check passed in each of the
nine runs. The changed top's frozen check stopped as before ("frozen.start is the final
layout itself") and stays open on its 'tool:' row in ``signoff/pending``.

Comparison with the recorded runs
---------------------------------

Every figure of ``runs/signoff.csv`` for the nine levels (13 a partition, 14 for the
respin's partition, 17 a top) equals the clean-clone run's to the csv's six digits,
and the layouts are the recorded ones by checksum (sha256, first 12 digits):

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
Respin partition DEF            897d47fb7082
Respin partition GDS            32e5d21b68b5
Respin top DEF                  c55d11dbb58a
Respin top GDS                  3cc016905273
==============================  ==============

The respin's partition DEF and GDS and its top's GDS equal those of the working build
that was signed off with ``--record`` on the design files of b753512, and CI's flow
on 34fa08e gave the same partition DEF. The respin's top DEF is release 1.2's.

=====================  ==============  ===============
Figure                 ulcomb_part_lp  ulcomb_top_lp
=====================  ==============  ===============
Verdict                PASS            PASS
Setup slack            +4.1 ps         +6.6 ps
Hold slack             +2.4 ps         +14.6 ps
Static IR drop         0.41%           1.55% (VSS)
Power                  89.17 mW        388.45 mW
Logic power            27.66 mW        
=====================  ==============  ===============

Own checks and hand-off
-----------------------

Every own check passed (452 PASS lines in the log). The one FAIL line is the floorplan
check's bad case of the scaling top, a copy with one wire on M8, which must fail; the
one PENDING line is the respin's abstract comparison on obstructions, the open item
``lp_lef_obstructions``. The respin's lines among them::

    SCAN PASS: ulcomb_part, 16 chains, 633 shift cycles
    SCAN PASS: ulcomb_top, 16 chains, 1908 shift cycles
    PASS spare_reach: 38015 logic cells, 37 spare clusters, farthest cell input2532 at 28.0 um, 0 beyond 30 um
    PASS clock_rules ports ss: 446 port registers against their released arrival, worst -7.9 ps at write_weight[21]$_DFFE_PP_/CLK, 0 beyond 10 ps
    PASS clock_rules ports ff: 446 port registers against their released arrival, worst -7.5 ps at smp_out_data[40]$_DFF_P_/CLK, 0 beyond 10 ps
    PASS lp_top_unchanged: DEF c55d11dbb58a equals release 1.2's top
    PASS flat_timing_setup_func_ss: flat func ss setup WNS 5.1 ps, TNS 0.0 ps
    PASS flat_timing_hold_func_ff: flat func ff hold WNS 7.9 ps, TNS 0.0 ps
    PASS port_clocks_ulcomb_top: ulcomb_top ss clk port registers within 28.2 ps of the mean, limit 30 ps
    PASS chip slvt: 10356 of 168068 cells, 6.2%, at most 25%

The other designs' own checks gave the figures of their records (release 1.0's flat
timing +22.9 / +9.9 ps, the derivative's +17.5 / +10.1 ps, the scaling top's
+10.9 / +9.9 ps and chip SLVT 20.4%).

The hand-off wrote 110 views with their manifest, ``runs/handoff-manifest.csv``,
copied from the clone. Against the manifest of the run at 5c3cde5, the views of the
frozen, changed, derivative and scaling designs have the same sizes and checksums
except the SPEF files, whose date line differs (a limit that the *Hand-off views* note
gives); the 22 views of ``lp`` are new.

Later commits
-------------

Release 1.3 names the design files of 356dbfd. The commits after it change only
``README.md`` and ``runs/`` (records and the manifest), from which ``make signoff``
reads no stage but the record check's ``runs/signoff.csv``, unchanged since 34fa08e.
