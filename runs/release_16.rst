.. ===========================================================================
.. release_16.rst  Release 1.6: A0 and the 1.0 GHz grade with the walk mends
.. ===========================================================================

===========================================================================
Runs V1 to V11, R8 and R9: A0, the 1.0 GHz grade and B0 with the walk mends
===========================================================================

Release 1.5 mended two faults of the top's RTL in every copy, but laid out
only C0 and C1 with them (Runs Y1 to Y5 and R7: C0 and C1 with the walk
mends). The layouts of release 1.0 (A0 and A1), release 1.1 (the 1.0 GHz
grade and its A1) and release 1.2 (B0 and B1) kept both faults. These runs
lay out the top of each of the three again from this tree's RTL and make the
A1 changes on it with the A1 scripts. A0 and the grade are signed off at
their releases' limits and make release 1.6. B0 is withdrawn, and its
relaid top was not signed off. No RTL changed.

The mends are in top modules only (``ptw_memq``, ``ptw_llb``,
``ptw_completion`` and ``ptw_backend``), so every slice is rebuilt with the
final DEF of its release, at both A0 and A1:

.. code-block:: text

   06dcf113...  flow/ptw_slice/final/ptw_slice.def          release 1.0
   9880dbcc...  flow/ptw_slice/a1/final/ptw_slice.def       release 1.0
   540a2899...  flow_1ghz/ptw_slice/final/ptw_slice.def     release 1.1
   0bc08f5c...  flow_1ghz/ptw_slice/a1/final/ptw_slice.def  release 1.1
   b4c6411e...  flow_b0/ptw_slice/final/ptw_slice.def       release 1.2
   3bd750e3...  flow_b0/ptw_slice/a1/final/ptw_slice.def    release 1.2

The slices' sign-off figures therefore stay those of their releases.

1. Layouts
==========

Each design was built with the flow's settings of its release, at
``THREADS=8``, in one working tree of commit 114fb89, whose RTL and flow
files equal those of the release commits below. V1, V2 and V6 give the
flow's own figures (setup at SS, hold at FF, slice/top).

====  ========  ==================================================================
Run   Commit    What it built and what it gave
====  ========  ==================================================================
V1    114fb89   A0 of both levels. Setup +50.3/+76.6 ps, hold +8.9/+3.6 ps.
                Top: 7,675 hold buffers, 8,121.7 um2 of cells, 57.0%
                (56.97%), 2.6% SLVT. Top DEF 404b25c6...
V2    114fb89   The grade of both levels. Setup +36.9/+11.2 ps, hold
                +11.7/+3.6 ps. Top: 2,346 hold buffers, 7,618.2 um2, 55.7%,
                6.4% SLVT. Top DEF 1c9b7803...
V3    114fb89   The grade's top through the sign-off command's parasitics,
                slack and clocks checks alone: setup +29.0 ps, hold +7.5 ps,
                all passed.
V6    114fb89   B0 of both levels. Setup +62.6/+122.3 ps, hold +11.1/+2.9 ps.
                Top: 2,406 hold buffers, 7,639.9 um2, 56.4%, 3.2% SLVT. Top
                DEF 5c8bdb2b...
====  ========  ==================================================================

The top's cell area grows with the mends by 168 um2 in A0 (2.1%), 35 um2
in the grade and 39 um2 in B0 against their releases. A0's top keeps the
180 spare groups of release 1.0, which now make 2.876% of its cells against
the target of 3%; section 5 gives the miss.

2. A0 and A1: run V4 and release run R8
=======================================

V4 is ``make record`` in the working tree of V1, on V1's build: the sign-off
command with ``--record`` on the four configurations in turn, after the A1
stages (the make targets of ``A1_STAGES``) had made both A1 changes on V1's
databases and proved each A1 netlist equal to its patched RTL. It ran from 09:01 to 10:26 UTC. Every
configuration gave SIGNOFF PASS, and the rows that it wrote are in
runs/signoff.csv (commit 5b92495).

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS korat_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ptw_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS korat_ptw_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

R8 is ``make signoff-a0`` of commit ba06ca0 on a clean clone with an empty
build folder and ``THREADS=8 SIGNOFF_JOBS=7``, from 10:27:04 to 12:02:36
UTC on 2026-12-26 (96 minutes). It rebuilt A0 of both levels from RTL to
GDS, made both A1 changes with their equivalence checks, and ran the
sign-off command with ``--release`` on the four configurations beside the
own checks, the GDS comparisons, the hand-off views and the pictures. From
11:15 to 11:44 UTC a CI run of commit 5887344 shared the machine. Each
record check compared its figures with V4's rows and passed.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_a1: 31 passed; not applicable: antenna, rebuilt, faults

Its summary (build/release/summary.txt) holds nine PASS lines and one OPEN
line, the two listed spare misses, as release 1.0's did:

.. code-block:: text

   OPEN  own_checks_a0: spares: korat_ptw listed at 2.876% (run V4), spares: ptw_slice listed at 2.900% (run G1)

The four final DEF files are V1's, and the slices' are release 1.0's:

.. code-block:: text

   06dcf1134245716dbf210c5eb6542f9c8a456e4b96de1a9a73438ac793821bc4  flow/ptw_slice/final/ptw_slice.def
   404b25c692da457c33e354a451d08e0a7881154dd0d6b5fd202941df96f614bc  flow/korat_ptw/final/korat_ptw.def
   9880dbcc2b3571da5cb689728ee2c1164c04965f3a0c8331b2bed9ca509db363  flow/ptw_slice/a1/final/ptw_slice.def
   a3bed8b6f667b9b9797fd47d0a650255285701427b2f254731fe76a7a4a7a934  flow/korat_ptw/a1/final/korat_ptw.def

Both A1 levels' GDS are identical to A0's on the 16 layers below M1. The
run's picture of the top is runs/layout_top_16.png; its slice picture is
identical to runs/layout_slice.png.

The top's figures are compared below with release 1.0's (runs R1, R2 and
G1). Setup is at SS, hold the worst of SS and FF.

======================  =============================  =============================
Figure                  Release 1.6 (V4, R8)           Release 1.0
======================  =============================  =============================
A0 top setup, hold      +87.3 / +1.6 ps                +81.8 / +1.1 ps
A1 top setup, hold      +89.1 / +1.6 ps                +82.2 / +1.1 ps
A0 top power            129.54 mW                      129.41 mW
Top cells' power        12.665 mW                      12.532 mW
Same, random run        8.723 mW (V11)                 8.673 mW (W2)
Top cell area           8,121.7 um2                    7,953.5 um2
Top wire length         469,065 um                     462,873 um
Top hold buffers        7,675 (15,715 in the block)    6,026 (14,066)
Flat setup, hold        +60.9 / +3.6 ps (R8)           +60.9 / +3.9 ps
Top SLVT share          2.6% (R8)                      3.0%
Top spares              2.876%, listed miss            2.937%, listed miss
A1 change 2             16 cells                       15 cells
Mutants, top            29 of 30, 20 of 20             29 of 30, 20 of 20
======================  =============================  =============================

Change 2 took 11 gates, 2 flops and 3 buffers, one gate more than on
release 1.0's top, and its POISON flop is again ``spare_135_sdfhx1``, as
the A1 top configuration names it. The top's coverage is 99.70% of lines
and 99.61% of branches.

3. The 1.0 GHz grade and its A1: runs V5, V8, V10 and R9
========================================================

V5 is ``make GRADE=1ghz release-lane`` on V2's build: both A1 changes with
their equivalence checks, the own checks of A0 and A1, the GDS comparison,
the hand-off views and the pictures. Every step exited 0. V8 counts the
hold buffers on the top's 100 worst setup paths at SS with
``scripts/hold_on_setup_paths.tcl`` on the final netlist and parasitics,
for the grade and for B0. V10 ran the sign-off command's routing and power
checks alone on the grade's top, to compare its figures with release 1.1's
rows of runs/signoff.csv before a release run: wire length 438,630 um
against 446,730 um (1.8% less), and 31.88 mW in the top's own cells and
SRAMs against release 1.1's 32.15 mW (the slices' power is added only in a
whole run). With V3's slack, every figure lay within the record check's 2%,
so the release run R9 compares with release 1.1's rows.

R9 is ``make signoff-1ghz`` of commit 5887344 on a clean clone with an
empty build folder and ``THREADS=8 SIGNOFF_JOBS=7``, from 12:03:50 to
13:30:42 UTC on 2026-12-26 (87 minutes), as R8 for A0, with nothing else
running. Each record check compared its figures with release 1.1's rows
and passed; the widest gap is the top's wire length, 1.8% under the row.

.. code-block:: text

   SIGNOFF PASS ptw_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_1ghz_a1: 31 passed; not applicable: antenna, rebuilt, faults

Every step of its summary (build/release/summary_1ghz.txt) passed. The four
final DEF files are V2's and V5's, and the slices' are release 1.1's:

.. code-block:: text

   540a28991c727af5350519fbcc4e7fc0e08c3548d296f0a118536fc8601db478  flow_1ghz/ptw_slice/final/ptw_slice.def
   1c9b7803819b6498b7d5b4091733cc85dab409de57155efd105556e7feb5af9a  flow_1ghz/korat_ptw/final/korat_ptw.def
   0bc08f5c8beb3979fbfbf9f9ddc821fa02a008faec5b8f43e533ff41264f948e  flow_1ghz/ptw_slice/a1/final/ptw_slice.def
   629cb321581860adbe25cebe2580793bae2b32df324823180729e1cf41989019  flow_1ghz/korat_ptw/a1/final/korat_ptw.def

The run's picture of the top is runs/layout_top_1ghz_16.png; its slice
picture is identical to runs/layout_slice_1ghz.png. The top's figures are
compared below with release 1.1's (runs N12 to N17).

======================  =============================  =============================
Figure                  Release 1.6                    Release 1.1
======================  =============================  =============================
Top setup, hold         +29.0 / +7.5 ps (R9)           +42.0 / +5.1 ps
A1 top setup, hold      +28.6 / +7.5 ps (R9)           +42.9 / +5.4 ps
Top power               151.67 mW (R9)                 151.95 mW
Top IR drop             1.04% (R9)                     1.04%
Mutants, top            29 of 30, 20 of 20 (R9)        release 1.0's benches
Top cell area           7,618.2 um2                    7,583.4 um2
Flat setup, hold        +21.4 / +6.9 ps (V5)           +38.7 / +3.0 ps
Hold buffers, block     3,174 (top 2,346)              2,714 (top 1,886)
On the 100 worst paths  31 on 11 top paths (V8)        12 on 6 top paths
Top SLVT share          6.4%                           at most 6.0%
Top spares, after A1    3.066%, 3.042% (V5)            3.080%
A1 change 2             13 cells                       16 cells
GDS below M1            identical on 16 layers (V5)    identical
======================  =============================  =============================

The grade's top setup falls by 13 ps. Its worst path at SS in V3 runs
from ``core_rsp_ready[1]`` into the core port's ``rsp_space`` register
through three hold buffers (67.6 ps of its 273.7 ps). The worst path from
``l2_fill_id``, into the memory queue's ``fill_waiting_q`` through the fill
mend's new terms, kept +96.2 ps at V2's placement, the worst of the L2
inputs there; release 1.1's worst top path had run from ``l2_req_ready``
into the memory queue (+42.0 ps). Change 2 took 9 gates, 2 flops and 2
buffers, and its POISON flop is ``spare_135_sdfhx1``, as the grade's A1 top
configuration names it. The 11 worst paths that carry hold
buffers all start at ``core_rsp_ready``, nine of them at
``core_rsp_ready[1]`` with three buffers each.

4. B0 and B1: runs V6, V7 and V9
================================

V7 is ``make GRADE=b0 release-lane`` on V6's build, as V5 for the grade.
Every step exited 0. Change 2 took ``spare_153_sdfhx1`` for the POISON flop
in place of release 1.2's ``spare_144_sdfhx1``, which the B1 top
configuration now names (commit aa0b70a). V9 ran the sign-off command's
routing, parasitics and slack checks alone on B0's top: all passed, with
setup +133.9 ps and hold +6.0 ps, and a wire length of 442,520 um, 2.8%
under release 1.2's record of 455,175 um. A release run would therefore
need B0's rows recorded again by a whole run with ``--record``, and B0 was
withdrawn in its place, since C0 and C1 replace it at 850 MHz. Its figures:

======================  =============================  =============================
Figure                  Relaid, not signed off         Release 1.2
======================  =============================  =============================
Top setup, hold         +133.9 / +6.0 ps (V9)          +136.5 / +6.3 ps
Top cell area           7,639.9 um2                    7,600.5 um2
Flat setup, hold        +80.2 / +5.1 ps (V7)           +80.2 / +9.9 ps
Hold buffers, block     3,062 (top 2,406)              2,951
On the 100 worst paths  34 on 17 top paths (V8)        126 on 55 top paths
Top SLVT share          3.2%                           4.2%
Top spares, after B1    3.057% (V7)                    3.005%
B1 change 2             17 cells                       15 cells
GDS below M1            identical on 16 layers (V7)    identical
======================  =============================  =============================

Change 2 took 11 gates, 2 flops and 4 buffers; the fourth buffer holds
``l2_fill_poison``'s input.

5. Open after these runs
========================

* A0's top keeps release 1.0's 180 spare groups, which make 2.876% of its
  cells on the relaid top, under the target of 3%. It is listed in
  signoff/pending with run V4, and the own checks print it as MISS. The
  plan's rule for a design that misses sets its group count again for
  3.1%; that would lay out the top again, and was not done in this
  release.
* The grade's top carries 31 hold buffers on 11 of its 100 worst setup
  paths, against its own goal of none (V8).

6. Not run
==========

The random-run power of the grade's and B0's relaid tops and ``make
eco-margin`` were not run. V11 gives A0's top on the random run
(``signoff/study/korat_ptw_random.toml``, power alone). B0's relaid top had no whole sign-off run. ``make signoff-released``,
which rebuilds releases 1.0 to 1.4 from commit 4676dc3, was not run whole
in this release either; runs R5 and R6 stand for it.
