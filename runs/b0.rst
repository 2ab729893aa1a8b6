.. ===========================================================================
.. b0.rst  Layouts and sign-off runs of B0
.. ===========================================================================

==================================
Runs Q1 to Q12: B0 and B1
==================================

B0 is built with ``make GRADE=b0`` in ``build/flow_b0`` at eight threads,
with the grade's clock tree, scan re-stitch and SRAM clocking at 1.176 ns
and the outlines of the specification's section B0 cost-down revision. The
slice of run Q3 is B0's slice, and the top of run Q8 (1.28:1) B0's top.
Run Q9 is both levels built from one commit, with the change-2 fix of
B1, and its sign-offs are runs Q10 to Q12.

1. Runs
=======

The runs are listed below. Flow figures come from the flow's own reports,
sign-off figures from the sign-off command.

====  ========  =====  ===================================================================
Run   Commit    Level  What changed and what it gave
====  ========  =====  ===================================================================
Q1    ccc5293   slice  Release RTL, new outline. Placed at 55.1%, WNS +1.9 ps (ideal clocks).
Q2    3274470   top    First top placement: 51,900 cells (7,934 um2), 55.8%, 393 long
                       wires, timing-driven placement added 928 um2 of buffers.
Q3    1dea701   slice  B0 RTL (40 gates). Routed: setup +62.6 ps at SS, hold +11.1 ps at FF,
                       164 hold buffers, 15,469 cells, 55.9%, no router marker.
Q3    1dea701   top    CTS on Q2's kind of placement: 2,625 hold buffers, 57.8%; detailed
                       route left 269 markers (pins walled in, x 40 to 100 um, y 140 to
                       160 um).
Q4    1dea701   slice  Whole sign-off: every check passes but ``record``; setup +60.0 ps,
                       hold +11.2 ps, 25.032 mW.
Q5    1dea701   slice  Whole sign-off with ``--record``.
Q6    5d8fb09   top    Rows end at the column: 43,631 cells (7,121 um2), 51.8%, WNS +65.5
                       ps. After the tree: setup +114.4 ps, hold +10.0 ps at FF, 2,560
                       hold buffers, 47,230 cells, 53.2%.
Q7    5d8fb09   top    Routed, no router marker: setup +120.1 ps at SS, hold +9.1 ps at
                       FF, 2,567 hold buffers, 48,182 cells (7,569 um2), 53.6%, clock
                       mean 323.3 ps (SS) and 201.6 ps (FF), slices 7.7 to 12.5 ps early
                       at SS.
Q8    19e2715   top    1.28:1, routed, no router marker: setup +126.9 ps at SS, hold
                       +6.8 ps at FF, 2,295 hold buffers, 48,232 cells (7,601 um2), 56.2%,
                       clock mean 319.3 ps (SS) and 196.5 ps (FF).
Q9    aa6adec   both   Both levels from one build folder and both B1 changes; the slice equals
                       Q3 (DEF b4c6411e...), the top equals Q8 (DEF ee154e97...).
Q10   aa6adec   top    Whole sign-off with ``--record``: SIGNOFF PASS, setup +136.5 ps,
                       hold +6.3 ps, 126.02 mW (limit 129.41), 56,912 um2.
Q11   aa6adec   slice  B1 whole sign-off with ``--record``: SIGNOFF PASS, setup +58.6 ps,
                       hold +11.2 ps, 25.032 mW.
Q12   aa6adec   top    B1 whole sign-off with ``--record`` (see section 6).
====  ========  =====  ===================================================================

2. The top's placement
======================

Q2 placed the top with 6,580 rebuffers against release 1.0's 2,342, and with
393 long wires at the resizer against 5. Three placements told the cause
apart. With B0's outline and release 1.0's placed slice (49.68 um tall, so
2.16 um channels) the placer's timing-driven repair added 285 um2, as in
release 1.0 (274 um2). With B0's slice abstract and release 1.0's slice
timing views it added 942 um2. The timing views were not the cause, the
4.05 um channels were. Each keeps seven rows beyond the slices' halos, and
the placer spread the column's logic into them, up to 189 um from its
neighbours. Soft placement blockages over the channels changed nothing.
With the top's rows cut at the column's east edge (commit 0b8d253) the top
placed with 3,114 rebuffers and 7,121 um2 of cells. Placement without the
timing-driven mode ended at -479 ps, so that mode stays on.

The same cut keeps taps, rails and cells out of the channels, under the
channel routing blockages of the top's global-route hook (review row R1),
and out of the margin above the last slice (R2).

3. Utilization
==============

The slice ends at 55.9%. At 1.30:1 the top ended at 53.6% (Q7), because
its content shrank with its hold chains, from about 11,420 um2 in release
1.0 to 11,034 um2. At 1.28:1 (Q8) the same content fills 56.2% of the
19,708 um2 beside the slices, and the die shrinks to 56,912 um2.

4. The slice's power
====================

The slice's sign-off (Q5) gives 25.032 mW on ``test=hits`` against the
limit of 25.52 mW. Its cells draw 1.525 mW against release 1.0's 2.017 mW
on the same run (``scripts/cells_power.py`` with release 1.0's record as the
baseline), 24.4% less. The breakdown is given below in mW.

=============  ===========  ======  ======
Kind           Release 1.0  B0      Change
=============  ===========  ======  ======
Flops          1.072        0.725   -32.4%
Clock tree     0.789        0.637   -19.3%
Clock gates    0.012        0.012   +4.0%
Hold buffers   0.006        0.001   -89.9%
Other cells    0.138        0.150   +8.9%
Total          2.017        1.525   -24.4%
=============  ===========  ======  ======

The flops gain most from the PDE pseudo-LRU gate, which is closed in most
cycles of the run, and the tree from the gated subtrees and the shorter
SLVT tree.
Leakage rises from 6.0 to 16.8 uW with the SLVT tree, which is small beside
the saving.

5. Power, checks and margins
============================

The cells' power of B0 against release 1.0's on the same runs
(``scripts/cells_power.py`` with release 1.0's records as the baseline) is
given below in mW. W3 is the slice's random run through
``signoff/study/ptw_slice_b0_random.toml`` on Q9's slice.

=====  ==================  ===========  ======  ======
Level  Run                 Release 1.0  B0      Change
=====  ==================  ===========  ======  ======
Slice  ``test=hits`` (Q5)  2.017        1.525   -24.4%
Slice  random (W3)         2.589        2.089   -19.3%
Top    workload (Q10)      12.532       11.107  -11.4%
=====  ==================  ===========  ======  ======

At the top the flops fall by 1.144 mW (-17.5%), the tree by 0.199 mW and
the hold buffers by 0.089 mW, while the other buffers rise by 0.090 mW. The
top's random run of B0 was not run.

The own checks of B0 (``make GRADE=b0 own-checks-slice own-checks-top`` on
Q9) all pass: floorplan, scan shift through 4 and 25 chains, flat timing in
both modes (top setup +80.2 ps at SS, hold +9.9 ps at FF), SLVT at most
2.6% and 4.2%, the four-state reset benches on B0's modules, and 40 and 121
clock gates with their test enables on ``scan_en``.

The ECO margin at SS (``scripts/endpoint_slack.tcl`` on the flow's
extraction) is given below.

======================  =========  =========  ============
Endpoint                B0         B1         Goal
======================  =========  =========  ============
Hit-vector registers    492.5 ps   421.6 ps   150 ps in B0
Fault response          538.2 ps   537.5 ps   150 ps in B0
LLB write enables       305.8 ps   305.3 ps   150 ps in B0
POISON register         -          641.0 ps
fill_poison register    -          443.7 ps
======================  =========  =========  ============

Of the 100 worst setup paths at SS none carries a hold buffer in the slice.
At the top 55 carry 126, on ``core_rsp_ready`` into the core ports'
response registers and on ``l2_fill_id`` (+128 to +153 ps), so that goal
is not met. The block holds 2,951 hold buffers (164 a slice, 2,295 at the
top) against the goal of 4,700.

6. B1
=====

Change 1 took four spare OR2 gates a slice and is proved equal to B1's
patched RTL. Change 2's script first tapped the wrong input of the read
word's AO32 on B0's top, where synthesis put the access select on A1 and
the data term on A2 and A3. The equivalence check then failed, and the
sign-off's gate-level STATUS reads gave 0 for POISON in ``test=registers``
and ``test=reset_apb``. The script now takes the AND input that only the
gate reads (commit aa6adec), the check pairs the spare flops with their
registers from the change's cell report, and B1's top is proved equal.
Change 2 takes 15 spare cells with POISON in ``spare_144_sdfhx1``. Release
1.0's A0 and A1 and the grade's A1 DEF files were rebuilt with the new
scripts and are unchanged.

7. Not run
==========

The top's random power run of B0, the GDS comparison of B1 below M1 and
release 1.2's clean run are not run in these records.
