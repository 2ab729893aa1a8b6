.. ===========================================================================
.. b0.rst  Layouts and sign-off runs of B0
.. ===========================================================================

=================================
Runs Q1 to Q7: B0 of both levels
=================================

B0 is built with ``make GRADE=b0`` in ``build/flow_b0`` at eight threads,
with the grade's clock tree, scan re-stitch and SRAM clocking at 1.176 ns
and the outlines of the specification's section B0 cost-down revision. The
slice of run Q3 is B0's slice. Its sign-off (Q4, Q5) passes every check at
the release bars. The top of run Q7 routes clean, and its sign-off is open.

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

The slice ends at 55.9%. The top ends well below 56%. Its outline is fixed
by the die-area goal and the 1.3:1 ratio, and its content shrank with its
hold chains, from about 11,420 um2 in release 1.0 to 11,034 um2 in Q7
(53.6% of the 20,587 um2 beside the slices, flow's figure). A slice die up
to 189.972 um wide still meets its 9,080 um2 goal and would give the top
about 0.3 points. The rest would need more content, such as a larger spare
share, which adds clocked spare flops to the cells' power. Neither is done.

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

5. Not run
==========

The top's sign-off, the power runs of B0 beyond the slice's sign-off, the
own checks of B0, the hold buffers on the worst setup paths, and B1 are not
run in these records.

The block holds 3,223 hold buffers after Q3 and Q7 (164 in each slice and
2,567 at the top), against 14,066 in release 1.0 and the goal of 4,700.
