.. ===========================================================================
.. release_15.rst  Release 1.5, C0 and C1 with the walk mends
.. ===========================================================================

=========================================================
Runs Y1 to Y5 and R7: C0 and C1 with the walk mends
=========================================================

Two faults of the RTL broke rules of the interface specification, and both
stand in every layout of releases 1.0 to 1.4. The memory queue took a fill
for a read that the L2 had not yet accepted, because an entry waits for its
fill from the issue pick, two register stages before the handshake. A stray
fill while ``l2_req_ready`` was low became the walk's entry, and one with
``l2_fill_error`` or ``l2_fill_poison`` set ended the walk with fault 2 and
set STATUS. And a level-2 pointer taken from the LLB with narrower
permissions than the L2 gave a page fault, because the check lanes reread a
buffered entry only when it faults itself, and a leaf fault is retried only
after a level that the slice marks as cached.

The mends are in the top alone. ``ptw_memq`` drops a fill whose ID is in the
send register or on ``l2_req_``, so a read is outstanding from the cycle
after its handshake. ``ptw_llb`` keeps a flag for each of the 16 walkers that
a check lane has given a buffered level-2 pointer, and marks the walker's
next read as cached, so a fault at the leaf is retried from the root without
the caches. The slice is unchanged, and its final DEF keeps the checksum of
release 1.4.

Release 1.5 carries the mends in C0 and C1, the design handed to chip
integration. Releases 1.0 to 1.4 keep their RTL and layouts, and ``make
signoff-released`` rebuilds them from their commit 4676dc3.

1. Bench cases
==============

The top testbench gains two cases, ``test_stray_fill`` and
``test_llb_widen``, which run at the end of ``+test=registers`` and
``+test=update``, because the sign-off command allows at most 12 bench runs
a configuration. In the simulator from a zero start
(``tools/bench_case.sh``) both runs fail on the RTL of commit 9d71ae2 and
pass on the mended RTL, for each design below.

=====================  ==========================  ==========================
Design                 Before the mends            After the mends
=====================  ==========================  ==========================
Release 1.0 (A0)       20 and 12 ERROR lines       pass
1.0 GHz grade          20 and 12 ERROR lines       pass
B0                     20 and 12 ERROR lines       pass
C0                     20 and 12 ERROR lines       pass
A1 copy                20 and 12 ERROR lines       pass
C1 copy                20 and 12 ERROR lines       pass
=====================  ==========================  ==========================

The first ERROR lines of release 1.0 before the mends read:

.. code-block:: text

   ERROR cycle 2095: core 1 id 41 vpn 0b800a264 asid 051 access 100 got fault 1 ppn 0000000000 size 0 perm 000, expected fault 0 ppn 8d7a0af41d ...
   ERROR cycle 49981: L2 request reuses id 0, which is outstanding

The grade ran the release 1.0 RTL with ``+period_ns=1.0``. The twelve
existing runs of release 1.0, B0 and C0 pass on the mended RTL.

2. Layouts
==========

Only the top is laid out again. The runs are listed below. Y1 to Y3 give the
flow's figures (setup at SS, hold at FF), and the cells' power is the
project's sum from the sign-off's per-instance power on the workload.

====  ========  ==================================================================
Run   Commit    What changed and what it gave
====  ========  ==================================================================
Y1    548e104   The mends. Setup +139.7 ps, hold +6.6 ps, 2,773 hold buffers,
                7,716.3 um2, 56.6%, no router marker. Tree of 897 buffers,
                cells' power 11.112 mW (B0 11.107 mW).
Y2    527ed99   The 16 walker flags behind a clock gate. Setup +87.9 ps, hold
                +8.8 ps, 2,211 hold buffers, 7,636.5 um2, 56.2%. Tree of 1,060
                buffers, cells' power 11.414 mW.
Y3    527ed99   Y2 with the leaves' slew aim at 50 ps in place of 37.5 ps, a
                trial setting that was not committed. Tree of 971 buffers, hold
                +2.2 ps, 2,877 hold buffers, cells' power 11.414 mW.
Y4    c40b176   Y1's netlist again (commit 3e8df7e returns the flags to the
                free-running clock): the same final DEF as Y1. Whole sign-off of
                the four configurations with ``--record``.
====  ========  ==================================================================

The cells' power of the three layouts differs mostly in the clock tree,
3.516 mW in Y1 against 3.844 mW in Y2 and 3.840 mW in Y3. The gate itself
saves the flags' 16.5 uW, but the tree builder made 163 more buffers for a
netlist that differs by one gate and 16 flops. Raising the leaves' slew aim
cut the buffers by 89 and not their power, and it took hold at FF down to
+2.2 ps. C0 keeps Y1's netlist, the closest of the three to B0's cells'
power, and misses its goal of no more than B0's by 0.005 mW (0.05%). The
miss is listed in signoff/pending.

3. Run Y4: sign-off of C0 and C1
================================

Y4 is ``make signoff-c0 SIGNOFF_ARGS=--record`` in a working tree of
commit 3e8df7e, on the build of Y1, whose final DEF files it kept
(``56a665f6...`` at the top and release 1.4's ``924d102d...`` in the
slice). The C1 top configuration took the POISON flop's new name in the
same tree before its run, which commit c40b176 holds. The run ended with
SIGNOFF PASS for the four configurations at release 1.4's limits, and its
record runs wrote their rows of runs/signoff.csv. Every step of its
summary passed.

.. code-block:: text

   SIGNOFF PASS ptw_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS korat_ptw_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ptw_slice_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS korat_ptw_c1: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's figures are compared below with release 1.4's (runs Z10, Z14
and Z15). Setup is at SS, hold the worst of SS and FF.

======================  =============================  =============================
Figure                  Y4                             Release 1.4
======================  =============================  =============================
C0 top setup, hold      +154.6 / +1.4 ps               +131.2 / +5.4 ps
C1 top setup, hold      +155.1 / +0.8 ps               +131.2 / +5.7 ps
C0 top power            78.63 mW                       78.54 mW
Top cell area           7,716.3 um2                    7,622.8 um2
Top wire length         472,884 um                     461,138 um
Flat setup, hold        +80.0 / +6.5 ps                +80.0 / +6.4 ps
Top spares, after C1    3.027%, 3.002%                 3.064%, 3.040%
C1 change 2             16 cells                       15 cells
ECO margin, top         582.4 ps fault, 251.2 ps LLB   528.2 ps, 230.1 ps
Mutants, top            28 of 30, 20 of 20             28 of 30, 20 of 20
======================  =============================  =============================

Change 2 took one spare buffer more than on release 1.4's top, three in all,
to hold ``fill_poison``'s input (17.6 ps of hold with them), and its POISON
flop is ``spare_145_sdfhx1``. Both C1 netlists were proved equivalent to
their patched RTL, and each C1 level's GDS is identical to C0's on the 16
layers below M1. ``make GRADE=c0 eco-margin`` gave the margins above on the
flow's extraction, and the slice's hit vector keeps 424.9 ps. The top's hold
at FF, +1.4 ps, is the lowest of C0's layouts so far and passes.

The top's coverage is 99.70% of lines and 99.42% of branches. The top's
cells draw 11.112 mW on the workload and 6.697 mW on the random
run (Y5), against B0's 11.107 and 6.830 mW.

4. Run R7: release 1.5 from a clean checkout
============================================

Release 1.5 is made of commit 8f45e74, tagged release-1.5. Run R7 is
``make signoff-c0`` of that commit on a clean clone with an empty build
folder and ``THREADS=8 SIGNOFF_JOBS=7``, from 06:04:43 to 07:44:53 UTC
on 2026-12-26 (100 minutes). It rebuilt C0 of both levels from RTL to GDS, made both
C1 changes with their equivalence checks, and ran the sign-off command with
``--release`` on the four configurations beside the own checks, the GDS
comparisons, the hand-off views and the pictures. Each record check
compared its figures with the rows that Y4 wrote and passed.

.. code-block:: text

   SIGNOFF PASS ptw_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_c1: 31 passed; not applicable: antenna, rebuilt, faults

Every step of the summary (build/release/summary_c0.txt) passed. The four
final DEF files have the checksums of Y4, and the slice's are release
1.4's:

.. code-block:: text

   924d102d12c53c841bae9a79f062311c71aacd6456d1b6afe2bd478373d8b36e  flow_c0/ptw_slice/final/ptw_slice.def
   56a665f667e588b9c37025efe2ff99428ba6767638504f0885849430d515f681  flow_c0/korat_ptw/final/korat_ptw.def
   f6179bc5c009a03afaa4dd7a452c7e26a183beb14c0c851ca3a2316a0c2dd12b  flow_c0/ptw_slice/a1/final/ptw_slice.def
   9c4ae033f852769a093038a83b3ce75758b1ab2da08d5d7e88680c5918c4083f  flow_c0/korat_ptw/a1/final/korat_ptw.def

5. Not run
==========

``make signoff-released`` in its new form, which checks out 4676dc3 beside
the tree and runs that commit's ``make signoff``, was tried up to the
checkout, its build link, the lock comparison and ``make lint``. Its whole
run was not made in this release, and run R6 stands for that commit's
twelve configurations of releases 1.0 to 1.3 and R5 for release 1.4's C0
and C1. The mended RTL of release 1.0, the grade and B0 passes the benches
and CI's placement, but none of them was laid out to the end or signed off
with the mends.
