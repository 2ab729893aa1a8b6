.. ===========================================================================
.. spares.rst  Spare cells measured on the final layouts
.. ===========================================================================

===============================================================
Run G1: spare cells on the final layouts of releases 1.0 to 1.2
===============================================================

1 Method
========

Every release so far set its spare groups after global placement and
counted them there. Timing repair, the clock tree and hold repair add cells
after that, so the share on the database that tapes out is lower. Run G1
reads the final DEF and netlist of each level of each release with
scripts/check_spares.py of commit b68251a. The layouts are those of run R3
(release 1.2, a clean build of commit 1ac1d45), whose final DEF files have
the checksums of their release records:

.. code-block:: text

   06dcf113...  flow/ptw_slice/final/ptw_slice.def          release 1.0 A0
   7ca6264f...  flow/korat_ptw/final/korat_ptw.def          release 1.0 A0
   9880dbcc...  flow/ptw_slice/a1/final/ptw_slice.def       release 1.0 A1
   1b9bd29d...  flow/korat_ptw/a1/final/korat_ptw.def       release 1.0 A1
   540a2899...  flow_1ghz/ptw_slice/final/ptw_slice.def     release 1.1 A0
   da7365a5...  flow_1ghz/korat_ptw/final/korat_ptw.def     release 1.1 A0
   0bc08f5c...  flow_1ghz/ptw_slice/a1/final/ptw_slice.def  release 1.1 A1
   f363392c...  flow_1ghz/korat_ptw/a1/final/korat_ptw.def  release 1.1 A1
   b4c6411e...  flow_b0/ptw_slice/final/ptw_slice.def       release 1.2 B0
   ee154e97...  flow_b0/korat_ptw/final/korat_ptw.def       release 1.2 B0
   3bd750e3...  flow_b0/ptw_slice/a1/final/ptw_slice.def    release 1.2 B1
   65b8975c...  flow_b0/korat_ptw/a1/final/korat_ptw.def    release 1.2 B1

The terms are those of the specification's section on spare cells on the
final layouts:

- The spare area is the groups' ten logic cells and flop, 1.298 um2 a
  group, without the tie cell.
- The cell area is every standard cell of the level except the LEF classes
  CORE SPACER (fillers and decaps) and CORE WELLTAP (taps), and never a
  slice or an SRAM. It equals the sign-off command's cell area of every
  level to 0.1 um2.
- The distance from a cell to a group is the Manhattan distance between
  cell centres to the group's farthest cell. Manhattan distance is never
  shorter than the straight line, so a level within 25 um here is within
  it by either measure.
- A spare flop is on a clk leaf when only buffers and inverters lie between
  its clock pin and the `clk` port. It is in a clk chain when the trace
  from a `scan_out` bit back to its `scan_in` passes it and every flop of
  that chain is clocked from `clk`.

A0 and B0 are judged at 3.0%, 25 um, and every spare flop on a clk leaf and
in a clk chain. After the A1 changes the check reports the spares that are
left and judges nothing.

2 Results
=========

2.1 Release 1.0 (850 MHz)
-------------------------

Both levels of release 1.0 miss the share. The top passes only if its tie
cells are counted (3.036%). Release 1.0's A0 is the first tape-out and is
kept as released, so both levels are listed misses in the pending list.

========  ==========  ========  ======  ==========  ============  ========  =========  ========
Level     Spare um2   Cell um2  Share   Worst (um)  Out of reach  Off leaf  Off chain  Verdict
========  ==========  ========  ======  ==========  ============  ========  =========  ========
A0 slice  79.2        2,729.2   2.900%  14.9        0             0         0          miss
A0 top    233.6       7,953.4   2.937%  21.8        0             0         0          miss
A1 slice  78.8 left   2,729.2   2.888%  14.9        0             0         0          reported
A1 top    231.7 left  7,953.4   2.914%  21.8        0             0         0          reported
========  ==========  ========  ======  ==========  ============  ========  =========  ========

2.2 Release 1.1 (1.0 GHz grade)
-------------------------------

The grade meets the target at both levels, so its layout does not change.
One slice group and three top groups have no cell of their level within
25 um. The three at the top (groups 149, 164 and 179, 42.5 to 43.1 um from
the nearest cell) lie in the margin above the last slice, where the grid
covers rows that hold none of the top's logic. The slice's group 59 has
its nearest cell 25.7 um away. The specification counts such groups in the
share and only reports them. Left out, they would leave the grade's slice
at 2.970% and its top at 3.029%.

========  ==========  ========  ======  ==========  ============  ========  =========  ========
Level     Spare um2   Cell um2  Share   Worst (um)  Out of reach  Off leaf  Off chain  Verdict
========  ==========  ========  ======  ==========  ============  ========  =========  ========
A0 slice  79.2        2,621.2   3.020%  15.6        1             0         0          pass
A0 top    233.6       7,583.4   3.080%  21.5        3             0         0          pass
A1 slice  78.8 left   2,621.2   3.006%  15.6        1             0         0          reported
A1 top    231.7 left  7,583.4   3.055%  21.5        3             0         0          reported
========  ==========  ========  ======  ==========  ============  ========  =========  ========

2.3 Release 1.2 (B0 and B1)
---------------------------

B0 meets the target at both levels, the top by 0.005 points, so its layout
does not change. Its top grid covers only the column (8 x 22 groups), and
no group is out of reach.

========  ==========  ========  ======  ==========  ============  ========  =========  ========
Level     Spare um2   Cell um2  Share   Worst (um)  Out of reach  Off leaf  Off chain  Verdict
========  ==========  ========  ======  ==========  ============  ========  =========  ========
B0 slice  84.3        2,606.0   3.237%  15.6        0             0         0          pass
B0 top    228.4       7,600.5   3.005%  16.1        0             0         0          pass
B1 slice  84.0 left   2,606.0   3.223%  15.6        0             0         0          reported
B1 top    226.6 left  7,600.5   2.981%  16.1        0             0         0          reported
========  ==========  ========  ======  ==========  ============  ========  =========  ========

The lines of the check for the three A0 tops:

.. code-block:: text

   MISS  spares: korat_ptw listed at 2.937% (run G1); 2.937% (233.6 of 7953.4 um2, 180 groups; 3.036% with ties),
         worst distance 21.8 um (output820 to group 120), 0 groups with no cell within 25 um, 180 flops: 0 off a clk leaf, 0 out of a clk chain
   PASS  spares: 3.080% (233.6 of 7583.4 um2, 180 groups; 3.184% with ties), worst distance 21.5 um (output1211 to group 0),
         3 groups with no cell within 25 um, 180 flops: 0 off a clk leaf, 0 out of a clk chain
   PASS  spares: 3.005% (228.4 of 7600.5 um2, 176 groups; 3.106% with ties), worst distance 16.1 um (_48155_ to group 172),
         0 groups with no cell within 25 um, 176 flops: 0 off a clk leaf, 0 out of a clk chain

3 Growth after placement
========================

The group count is set from the cell area that the spare script reads after
global placement. The table compares that area with the final one.

============  ===============  =============  ==========  ================  ==============
Level         Placement um2    Share placed   Final um2   Growth            Share final
============  ===============  =============  ==========  ================  ==============
1.0 slice     2,405.7          3.29%          2,729.2     13.4%             2.900%
1.0 top       6,945.2          3.36%          7,953.4     14.5%             2.937%
1.1 slice     2,416.6          3.28%          2,621.2     8.5%              3.020%
1.1 top       6,948.2          3.36%          7,583.4     9.1%              3.080%
B0 slice      2,428.2          3.47%          2,606.0     7.3%              3.237%
B0 top        6,880.5          3.32%          7,600.5     10.5%             3.005%
============  ===============  =============  ==========  ================  ==============

Release 1.0 grew most. It carries 14,066 hold buffers, against 2,714 in
the grade and 2,951 in B0, whose groups were sized as release 1.0's were
and keep 3.0% at the end.

4 Spares taken by the A1 changes
================================

Change 1 takes four OR2 cells in each slice, change 2 takes 15 cells at the
top of release 1.0 and B0 and 16 at the grade's. The check finds exactly the
cells of each change's report connected, and no other spare:

============  ==============================================================
Release       Spares taken at the top (change 2)
============  ==============================================================
1.0           10 gates, 2 flops, 3 buffers (15)
1.1           11 gates, 2 flops, 3 buffers (16), POISON in `spare_135_sdfhx1`
1.2 (B1)      10 gates, 2 flops, 3 buffers (15), POISON in `spare_144_sdfhx1`
============  ==============================================================

The hand-off (`make handoff`) gives each level's inventory in
LEVEL.spares.csv, with these cells marked and named by their function.

5 Not checked
=============

The check reads only the final layouts. It does not judge whether a group
out of reach could still serve a change, and it does not measure how far
the legalizer moved a group's cells from their grid point, since the
distance is taken from the cells themselves.
