.. ===========================================================================
.. release_11.rst  Release 1.1 from one clean make signoff
.. ===========================================================================

=============================================
Run R2: release 1.1 from a clean checkout
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran on a clean clone of commit
bcb38ed with an empty build folder, from 02:55 to 05:47 UTC (172 minutes). It built
release 1.0 and then the 1.0 GHz grade, each level from RTL to GDS, made
both A1 metal-only changes on each A0 database with their equivalence
checks, and ran the sign-off command with ``--release`` on all eight
configurations, each slice ahead of its top, beside the own checks of A0
and A1, the GDS comparisons, the hand-off views and the pictures.

The final DEF files are those of the earlier runs. Release 1.0's A0 has the
checksums of run P1 and its A1 those of the release's A1 runs, and the
grade's are those of runs N12 and N15:

.. code-block:: text

   06dcf1134245716dbf210c5eb6542f9c8a456e4b96de1a9a73438ac793821bc4  flow/ptw_slice/final/ptw_slice.def
   7ca6264f460c587e14cb81038413e2add1834fae7f84b6585d7e8ebdf17df3e9  flow/korat_ptw/final/korat_ptw.def
   9880dbcc2b3571da5cb689728ee2c1164c04965f3a0c8331b2bed9ca509db363  flow/ptw_slice/a1/final/ptw_slice.def
   1b9bd29db8e4c789570c4044b8dd1163db93e6a303c447168bc097e771ac53c9  flow/korat_ptw/a1/final/korat_ptw.def
   540a28991c727af5350519fbcc4e7fc0e08c3548d296f0a118536fc8601db478  flow_1ghz/ptw_slice/final/ptw_slice.def
   da7365a53d64a1abcc79b646f1398cd3992fb382ce251ce7b7b82632cde8e47e  flow_1ghz/korat_ptw/final/korat_ptw.def

Verdicts
========

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_a1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_1ghz_a1: 31 passed; not applicable: antenna, rebuilt, faults

Each run's record check compared its figures with runs/signoff.csv. The
summary of the whole target:

.. code-block:: text

   PASS  signoff_ptw_slice
   PASS  signoff_korat_ptw
   PASS  signoff_ptw_slice_a1
   PASS  signoff_korat_ptw_a1
   PASS  a1_stages
   PASS  own_checks_a0
   PASS  own_checks_a1
   PASS  gds_xor
   PASS  handoff
   PASS  pictures
   PASS  signoff_ptw_slice_1ghz
   PASS  signoff_korat_ptw_1ghz
   PASS  signoff_ptw_slice_a1_1ghz
   PASS  signoff_korat_ptw_a1_1ghz
   PASS  a1_stages_1ghz
   PASS  own_checks_a0_1ghz
   PASS  own_checks_a1_1ghz
   PASS  gds_xor_1ghz
   PASS  handoff_1ghz
   PASS  pictures_1ghz

Grade figures
=============

The grade's sign-off slack is that of runs N13, N14, N16 and N17: setup
+33.0 ps and hold +9.1 ps in the slice, +42.0 ps and +5.1 ps at the top,
and in A1 +32.4 and +9.1 ps, +42.9 and +5.4 ps. The own checks of the
grade's top:

.. code-block:: text

   PASS  scan shift: 25 chains, 26293 flops, 128 bits each, scan_en 10000 ps from clk, rule 8000 ps (239 s)
   PASS  flat timing func SS: setup WNS 38.7 ps TNS 0.0 ps, hold WNS 30.9 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 3.0 ps TNS 0.0 ps
   PASS  gds xor: 16 layers below M1 identical (2 not in layer map (31/0 235/0), 27 placements of 2 cells without GDS, 76 s)
