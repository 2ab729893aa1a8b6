.. ===========================================================================
.. release_13.rst  Release 1.3 from one clean make signoff
.. ===========================================================================

=============================================
Run R4: release 1.3 from a clean checkout
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran on a clean clone of commit
7887acc with an empty build folder, from 22:03 UTC on 2026-12-24 to 02:30
UTC on 2026-12-25 (267 minutes). It built release 1.0, the 1.0 GHz grade
and B0, each level from RTL to GDS, made both A1 changes on each A0
database (B1 on B0's) with their equivalence checks, and ran the sign-off
command with ``--release`` on all twelve configurations beside the own
checks of A0 and A1, now with the spare check, the GDS comparisons, the
hand-off views with their spare inventories and the pictures.

No layout changed in release 1.3, and every final DEF file has the checksum
of run R3 (runs/release_12.rst): release 1.0 06dcf113, 7ca6264f, 9880dbcc
and 1b9bd29d, the grade 540a2899, da7365a5, 0bc08f5c and f363392c, B0
b4c6411e and ee154e97, and B1 3bd750e3 and 65b8975c.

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
summary of the target has 29 steps that pass and one that is open, release
1.0's own checks of A0 with its two listed spare misses:

.. code-block:: text

   OPEN  own_checks_a0: spares: korat_ptw listed at 2.937% (run G1), spares: ptw_slice listed at 2.900% (run G1)

Spare check
===========

The own checks give the figures of run G1 (runs/spares.rst) at every
level. The lines of the A0 and B0 levels:

.. code-block:: text

   MISS  spares: ptw_slice listed at 2.900% (run G1); 2.900% (79.2 of 2729.2 um2, 61 groups; 2.998% with ties), ...
   MISS  spares: korat_ptw listed at 2.937% (run G1); 2.937% (233.6 of 7953.4 um2, 180 groups; 3.036% with ties), ...
   PASS  spares: 3.020% (79.2 of 2621.2 um2, 61 groups; 3.122% with ties), worst distance 15.6 um ...
   PASS  spares: 3.080% (233.6 of 7583.4 um2, 180 groups; 3.184% with ties), worst distance 21.5 um ...
   PASS  spares: 3.237% (84.3 of 2606.0 um2, 65 groups; 3.346% with ties), worst distance 15.6 um ...
   PASS  spares: 3.005% (228.4 of 7600.5 um2, 176 groups; 3.106% with ties), worst distance 16.1 um ...

After the A1 changes the check reports 4 spares taken in each slice, 15 at
the tops of release 1.0 and B1 and 16 at the grade's, and the hand-off's
inventories of A1 mark the same cells. The other own checks, GDS
comparisons, hand-off views and pictures pass as in run R3.
