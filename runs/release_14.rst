.. ===========================================================================
.. release_14.rst  Release 1.4 from two clean runs of one commit
.. ===========================================================================

==================================================
Runs R5 and R6: release 1.4 from clean checkouts
==================================================

Release 1.4 is made of commit 4676dc3. That commit holds C0 and C1 as they
were signed off in the development runs Z6, Z10, Z13 and Z14, with the
short README, the release notes, the register-file pictures, the
register-file assumptions of the specification and the CI lanes. None of
these changes a design file, a constraint or a flow setting. A clean
``make signoff`` of all sixteen configurations would not fit in a session
with room to land, so the release is recorded from two clean runs of that
commit, each in a session of its own: ``make signoff-c0`` (run R5) and
``make signoff-released`` (run R6). The commits after 4676dc3 change records
and documents only.

Both runs use ``THREADS=8 SIGNOFF_JOBS=7`` on a clean clone of 4676dc3 with
an empty build folder.

================  ==========================  ============================  =========
Run               Target                      Session, UTC                  Time
================  ==========================  ============================  =========
R5                ``make signoff-c0``         2026-12-25 08:46 to 10:08     82 min
R6                ``make signoff-released``   2026-12-25 14:13 to 19:12     300 min
================  ==========================  ============================  =========

1. Run R5: C0 and C1
====================

The run started 40 minutes into its session, at 08:46:29 UTC, and ended at
10:08:49 UTC (82 minutes 19 seconds, 737% of one core on average). It built
C0 of both levels from RTL to GDS, made both C1 changes on C0's routed
databases with their equivalence checks, and ran the sign-off command with
``--release`` on the four configurations beside the own checks of C0 and
C1, the GDS comparisons, the hand-off views with their spare inventories
and the pictures.

Verdicts
--------

Each run's record check compared its figures with runs/signoff.csv and
passed. The verdicts are listed below.

.. code-block:: text

   SIGNOFF PASS ptw_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_c1: 31 passed; not applicable: antenna, rebuilt, faults

The summary of the target (build/release/summary_c0.txt) has ten steps,
and every one passes:

.. code-block:: text

   PASS  signoff_ptw_slice_c0
   PASS  signoff_korat_ptw_c0
   PASS  signoff_ptw_slice_a1_c0
   PASS  signoff_korat_ptw_a1_c0
   PASS  a1_stages_c0
   PASS  own_checks_a0_c0
   PASS  own_checks_a1_c0
   PASS  gds_xor_c0
   PASS  handoff_c0
   PASS  pictures_c0

Figures
-------

The sign-off figures of R5 are those of the development runs, listed below
beside them. Setup is at SS, hold the worst of SS and FF.

============  ===========================  ===========================  ===
Level         R5                           Development run              Run
============  ===========================  ===========================  ===
ptw_slice_c0  +76.0 / +12.2 ps, 13.493 mW  +76.0 / +12.2 ps, 13.493 mW  Z6
korat_ptw_c0  +131.2 / +5.4 ps, 78.54 mW   +131.2 / +5.4 ps, 78.54 mW   Z10
ptw_slice_c1  +76.7 / +12.2 ps, 13.494 mW  +76.7 / +12.2 ps             Z13
korat_ptw_c1  +131.2 / +5.7 ps, 78.541 mW  +131.2 / +5.7 ps             Z14
============  ===========================  ===========================  ===

The own checks gave flat timing of +79.0 ps setup and +12.3 ps hold in the
slice and +80.0 ps and +6.4 ps across the top, SLVT at most 2.3% and 4.0%,
52 and 123 clock gates with their test enables on ``scan_en``, and spares
of 3.231% and 3.064% with 3.217% and 3.040% left after C1 (4 cells taken
in each slice and 15 at the top). Both C1 netlists were proved equivalent
to their patched RTL, and the GDS of each C1 level is identical to C0's on
the 16 layers below M1. The hand-off holds the views and spare inventory of
each level of C0 and C1 (build/handoff_c0). The run's pictures are
runs/layout_slice_c0.png and runs/layout_top_c0.png.

Final DEF files
---------------

Each final DEF file of R5 has the checksum of the development build from
which Z6, Z10, Z13 and Z14 were signed off. A later release compares
against these:

.. code-block:: text

   924d102d12c53c841bae9a79f062311c71aacd6456d1b6afe2bd478373d8b36e  flow_c0/ptw_slice/final/ptw_slice.def
   20130122182322e0a92339b284380837e6ef142a6935e24d9d709111c6324cbb  flow_c0/korat_ptw/final/korat_ptw.def
   f6179bc5c009a03afaa4dd7a452c7e26a183beb14c0c851ca3a2316a0c2dd12b  flow_c0/ptw_slice/a1/final/ptw_slice.def
   56ccfef9faf4111613318e44a1426992f73e55caa1783a633383c280b9db6f96  flow_c0/korat_ptw/a1/final/korat_ptw.def

2. Run R6: releases 1.0 to 1.3
==============================

A first start of R6, at 11:03:39 UTC on 2026-12-25, 3 minutes into its
session, was stopped after about three hours when that session's machine
was shut down. By then 21 of the summary's steps had finished, every one
with status 0, and its log showed SIGNOFF PASS for at least seven
configurations (``ptw_slice``, ``korat_ptw``, both A1 levels, both levels
of the 1.0 GHz grade and ``ptw_slice_1ghz_a1``). Its build folder was lost
with the machine, so none of its results is used here, and R6 was made
again from the start.

The run recorded here started less than a minute into a session of its own,
at 14:13:09 UTC on 2026-12-25, on a new clean clone of 4676dc3 with an
empty build folder, and ended at 19:12:50 UTC (299 minutes 41 seconds, 732%
of one core on average, against 267 minutes for run R4). It built release
1.0, the 1.0 GHz grade and B0, each level from RTL to GDS, made both A1
changes on each A0 database (B1 on B0's) with their equivalence checks, and
ran the sign-off command with ``--release`` on all twelve configurations
beside the own checks of A0 and A1 with the spare check, the GDS
comparisons, the hand-off views with their spare inventories and the
pictures.

Verdicts
--------

Each run's record check compared its figures with runs/signoff.csv and
passed. The verdicts are listed below.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_a1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_1ghz_a1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_b1: 31 passed; not applicable: antenna, rebuilt, faults

The summary of the target (build/release/summary.txt) has 30 steps, of
which 29 pass and one is open: release 1.0's own checks of A0 with its two
listed spare misses, as in run R4.

.. code-block:: text

   OPEN  own_checks_a0: spares: korat_ptw listed at 2.937% (run G1), spares: ptw_slice listed at 2.900% (run G1)

Final DEF files
---------------

Every final DEF file of R6 has the checksum of run R3 (Run R3: release 1.2
from a clean checkout), so no layout of releases 1.0 to 1.3 changed in
release 1.4:

.. code-block:: text

   06dcf1134245716dbf210c5eb6542f9c8a456e4b96de1a9a73438ac793821bc4  flow/ptw_slice/final/ptw_slice.def
   7ca6264f460c587e14cb81038413e2add1834fae7f84b6585d7e8ebdf17df3e9  flow/korat_ptw/final/korat_ptw.def
   9880dbcc2b3571da5cb689728ee2c1164c04965f3a0c8331b2bed9ca509db363  flow/ptw_slice/a1/final/ptw_slice.def
   1b9bd29db8e4c789570c4044b8dd1163db93e6a303c447168bc097e771ac53c9  flow/korat_ptw/a1/final/korat_ptw.def
   540a28991c727af5350519fbcc4e7fc0e08c3548d296f0a118536fc8601db478  flow_1ghz/ptw_slice/final/ptw_slice.def
   da7365a53d64a1abcc79b646f1398cd3992fb382ce251ce7b7b82632cde8e47e  flow_1ghz/korat_ptw/final/korat_ptw.def
   0bc08f5c8beb3979fbfbf9f9ddc821fa02a008faec5b8f43e533ff41264f948e  flow_1ghz/ptw_slice/a1/final/ptw_slice.def
   f363392c2274f41dabf32252b27f6da57c7966c2d6721c3c1ccb13b3a32c08af  flow_1ghz/korat_ptw/a1/final/korat_ptw.def
   b4c6411eaa13f1473af38b9609840a2a429cb6ee7f651f1fd1d3ab0f91b139f8  flow_b0/ptw_slice/final/ptw_slice.def
   ee154e97324ba7115d97d02fb70b9f1477572e57212c2a8d4785f3a4fa8cb080  flow_b0/korat_ptw/final/korat_ptw.def
   3bd750e3c66b88749eba01cc0dd1239fb9eae42585e4078d61e88befa3a56bf7  flow_b0/ptw_slice/a1/final/ptw_slice.def
   65b8975c54562049f5728063ee9c00b89316535761cd91090bfda2ed4e6e1c3f  flow_b0/korat_ptw/a1/final/korat_ptw.def

Pictures
--------

R6 drew the pictures of every level from its own layouts. Those of A0 and
B0 are identical to runs/layout_slice.png, runs/layout_top.png,
runs/layout_slice_b0.png and runs/layout_top_b0.png. Those of the 1.0 GHz
grade differ from the earlier ones, which were drawn with the records of
runs N1 to N10 before the grade's final layouts, and replace them as
runs/layout_slice_1ghz.png and runs/layout_top_1ghz.png.
