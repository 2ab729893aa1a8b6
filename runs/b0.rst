.. ===========================================================================
.. b0.rst  Layouts and sign-off runs of B0
.. ===========================================================================

==================================
Runs Q1 to Q17: B0 and B1
==================================

B0 is built with ``make GRADE=b0`` in ``build/flow_b0`` at eight threads,
with the grade's clock tree, scan re-stitch and SRAM clocking at 1.176 ns
and the outlines of the specification's section B0 cost-down revision. The
slice of run Q3 is B0's slice, and the top of run Q8 (1.28:1) B0's top.
Run Q9 is both levels built from one commit, with the change-2 fix of
B1, and its sign-offs are runs Q10 to Q12. Q13 compares B1's GDS with
B0's below M1, and W3 and W4 are the random power runs on Q9's layouts.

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
Q12   aa6adec   top    B1 whole sign-off with ``--record``: SIGNOFF PASS, setup +136.5 ps,
                       hold +6.7 ps, 126.02 mW, 56,912 um2.
Q13   aa6adec   both   B1 GDS against B0's below M1 (``make GRADE=b0 gds-xor``): 16 layers
                       identical at both levels.
Q14   aa6adec   both   Worst paths, flat timing, hold-buffer groups and clocks of Q9
                       (runs/b0_paths.rst).
Q15   f7f6a56   top    Trial: hold repair kept off the link input port nets. 36 of the 100
                       worst setup paths carry 71 hold buffers (Q9: 55 and 126).
Q16   f7f6a56   top    Trial: 1,108 link capture registers one level above their leaf.
                       3,358 hold buffers, setup +118.7 ps, hold +0.6 ps.
Q17   f7f6a56   top    Trial: as Q16 for the 228 whose outputs keep 40 ps of hold. 3,128
                       hold buffers, setup +84.2 ps, hold -8.0 ps.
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
``signoff/study/ptw_slice_b0_random.toml`` on Q9's slice (25.606 mW in
all) and W4 the top's through ``signoff/study/korat_ptw_b0_random.toml`` on
Q9's top (124.01 mW in all, each slice counted with W3's 25.606 mW), both
``--only power -j 4`` in folders of their own.

=====  ==================  ===========  ======  ======
Level  Run                 Release 1.0  B0      Change
=====  ==================  ===========  ======  ======
Slice  ``test=hits`` (Q5)  2.017        1.525   -24.4%
Slice  random (W3)         2.589        2.089   -19.3%
Top    workload (Q10)      12.532       11.107  -11.4%
Top    random (W4)         8.673        6.830   -21.3%
=====  ==================  ===========  ======  ======

At the top the flops fall by 1.144 mW (-17.5%), the tree by 0.199 mW and
the hold buffers by 0.089 mW, while the other buffers rise by 0.090 mW. On
the random run (W4) the flops fall by 1.360 mW (-29.4%), the tree by
0.444 mW (-14.3%) and the hold buffers by 0.044 mW, and leakage rises from
0.035 to 0.058 mW with the SLVT tree.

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

The pictures ``runs/layout_slice_b0.png`` and ``runs/layout_top_b0.png``
were written by ``make GRADE=b0 pictures`` (scripts/layout_picture.py) from
Q9's final DEF files.

B1's top signed off in Q12 with the figures of B0's top but for the
change's cells: setup +136.5 ps at SS, hold +6.7 ps at FF, 126.02 mW, 71
more synthesis cells than B0's netlist and 348 excepted endpoints against
344. In Q13 ``scripts/gds_xor.py`` found the 16 layers below M1 of B1's
GDS identical to B0's at both levels, with the same SRAM placements (6 in
the slice, 27 at the top) and the same outlines.

7. Hold buffers on the top's worst setup paths
==============================================

The goal of no hold buffer on the 100 worst setup paths at SS is met in the
slice and missed at the top, where 55 of the 100 carry 126 (Q9,
``scripts/hold_on_setup_paths.tcl``). Timed by hand on Q9, the cause is
where the repair puts them. The core port's ``rsp_taken`` and
``core_rsp_valid`` registers take ``core_rsp_ready`` through one or two
gates and would miss hold at FF by about 9 ps without buffers. The repair
pads them at the first net of their path, the port's net before its input
buffer, so that every path from ``core_rsp_ready`` carries the two or three
buffers, also the ``out_data`` paths near the top's worst setup slack, whose
own hold slack at FF is +98 ps with them. ``l2_fill_id`` into the memory
queue's ``fill_dirty_q`` carries one for the same reason.

Three trials each changed the flow after the clock tree and rebuilt both
levels to the final DEF at eight threads. The patched script also serves
the slice, which ended with Q3's figures each time and, in Q17, with Q3's
DEF file. Each trial is a patch in ``runs/b0_trials`` against commit
f7f6a56, not in the release:

* Q15 (``q15_port_nets.patch``) keeps the hold repair off the nets from the
  link input ports to their input buffers (``set_dont_touch`` around both
  hold repairs). The buffers move one net down, behind the input buffer,
  where they still serve every fan-out: 36 of the 100 worst paths carry 71
  buffers, 2,313 hold buffers in all, setup +130.0 ps and hold +7.6 ps in
  the flow's final report. Fewer, not none.
* Q16 (``q16_link_registers.patch``) clocks each link capture register that
  misses hold from an input at the tree's end (1,108 of them, mostly the
  core ports' skid and main data and the fill line) from the net above its
  leaf, as B0 does for the SRAMs. Hold buffers rise to 3,358, setup falls to
  +118.7 ps and hold to +0.6 ps. Moved earlier, these registers launch
  earlier into their neighbours on the same leaves, so the miss moves to
  their outputs (by reasoning; the new buffers' paths were not grouped).
* Q17 (``q17_link_registers_guarded.patch``) moves only the 228 of them
  whose outputs keep at least 40 ps of hold at that point. Hold buffers rise
  to 3,128, setup falls to +84.2 ps, and hold ends at -8.0 ps at FF in the
  flow's report. Why the guarded move costs more than it saves was not
  found.

None reaches the goal, so it stays open with Q9's figure, 55 paths and 126
buffers. What would reach it, by this diagnosis, is a hold repair that pads
the branch of the register that misses rather than the shared port net.
The repair offers no such choice, and a stage of the project's own that
moves those buffers to their branches was not written.

8. Not run
==========

The hold-buffer paths of Q16 and Q17 were not grouped, and Q15 to Q17 were
not signed off. Release 1.2's clean run is recorded in its own record.
