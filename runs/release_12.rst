.. ===========================================================================
.. release_12.rst  Release 1.2 from one clean make signoff
.. ===========================================================================

=============================================
Run R3: release 1.2 from a clean checkout
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran on a clean clone of commit
1ac1d45 with an empty build folder, from 15:03 to 19:23 UTC on 2026-12-24
(259 minutes). It built release 1.0, then the 1.0 GHz grade, then B0,
each level from RTL to GDS, made both A1 metal-only changes on each A0
database (B1 on B0's) with their equivalence checks, and ran the sign-off
command with ``--release`` on all twelve configurations, each slice ahead of
its top, beside the own checks of A0 and A1, the GDS comparisons, the
hand-off views and the pictures of each.

The final DEF files are those of the earlier runs. Release 1.0's A0 has the
checksums of run P1 and its A1 those of release 1.0's A1 runs, the grade's
are those of runs N12 and N15 (release 1.1, run R2), and B0's and B1's are
those of run Q9:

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
   SIGNOFF PASS ptw_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_b1: 31 passed; not applicable: antenna, rebuilt, faults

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
   PASS  signoff_ptw_slice_b0
   PASS  signoff_korat_ptw_b0
   PASS  signoff_ptw_slice_a1_b0
   PASS  signoff_korat_ptw_a1_b0
   PASS  a1_stages_b0
   PASS  own_checks_a0_b0
   PASS  own_checks_a1_b0
   PASS  gds_xor_b0
   PASS  handoff_b0
   PASS  pictures_b0

B0 figures
==========

B0's sign-off figures equal those of runs Q5 and Q10, and B1's those of Q11
and Q12 (runs/b0.rst), since the databases and the record check are the
same. The own checks of B0:

.. code-block:: text

   PASS  floorplan: 9 checks
   PASS  scan shift: 4 chains, 4050 flops, 128 bits each, scan_en 10000 ps from clk, rule 9408 ps (47 s)
   PASS  flat timing func SS: setup WNS 62.7 ps TNS 0.0 ps, hold WNS 33.4 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 11.1 ps TNS 0.0 ps
   PASS  flat timing shift SS: setup WNS 5592.7 ps TNS 0.0 ps, hold WNS 33.4 ps TNS 0.0 ps
   PASS  flat timing shift FF: hold WNS 11.1 ps TNS 0.0 ps
   PASS  SLVT share: at most 2.6% of cells, limit 28%
   PASS  four-state reset: ptw_slice_xcheck_tb (tools/xcheck_slice_b0.f)
   PASS  gate test enables: 40 of 40 gates on scan_en
   PASS  floorplan: 9 checks
   PASS  scan shift: 25 chains, 26305 flops, 128 bits each, scan_en 10000 ps from clk, rule 9408 ps (213 s)
   PASS  flat timing func SS: setup WNS 80.2 ps TNS 0.0 ps, hold WNS 33.4 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 9.9 ps TNS 0.0 ps
   PASS  flat timing shift SS: setup WNS 5419.1 ps TNS 0.0 ps, hold WNS 33.4 ps TNS 0.0 ps
   PASS  flat timing shift FF: hold WNS 9.9 ps TNS 0.0 ps
   PASS  SLVT share: at most 4.2% of cells, limit 28%
   PASS  four-state reset: korat_ptw_xcheck_tb (tools/xcheck_top_b0.f)
   PASS  gate test enables: 121 of 121 gates on scan_en

The GDS comparison of B1 with B0 below M1:

.. code-block:: text

   PASS  gds xor: 16 layers below M1 identical (2 not in layer map (31/0 235/0), 6 placements of 1 cells without GDS, 20 s)
   PASS  gds xor: 16 layers below M1 identical (2 not in layer map (31/0 235/0), 27 placements of 2 cells without GDS, 80 s)

The own checks of B1 pass with B0's figures but for the slice's flat setup
in the functional mode (+62.9 ps against +62.7 ps), the shift mode's setup
(+5,592.9 and +5,419.2 ps against +5,592.7 and +5,419.1 ps) and the scan
shift's run times.
Release 1.0's and the grade's own checks, GDS comparisons, hand-off views
and pictures pass as in run R2.
