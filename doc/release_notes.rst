.. ===========================================================================
.. release_notes.rst  Korat-PTW releases and their measured figures
.. ===========================================================================

#######################
Korat-PTW Release Notes
#######################

.. sectnum::
   :suffix: .

Korat-PTW is built at two levels, the slice ``ptw_slice`` and the top
``korat_ptw``. Each release is made from one commit by one ``make signoff``
from a clean checkout with an empty build folder. Release 1.1 adds the
1.0 GHz grade beside release 1.0, and release 1.2 adds B0, the cost-down
revision of the 850 MHz block, with B1, its A1 changes. Releases 1.0 and 1.1
are unchanged by it. Release 1.3 measures the spare target on the final
layouts of all three and changes no layout. Release 1.4 adds C0, B0 with
its 128x64 arrays in the register-file macro, and C1. Release 1.5 lays out
C0's top again with two mends of the walk's RTL, and C1 on it. Release 1.6
does the same for A0 and the 1.0 GHz grade, with their A1, and withdraws
B0 and B1.

The releases are listed below with their commits and clean runs.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Release
     - Designs
     - Commit and tag
     - Clean run
   * - 1.0
     - A0 and A1, 850 MHz
     - d59bc4d
     - R1
   * - 1.1
     - 1.0 GHz grade and its A1
     - bcb38ed, release-1.1
     - R2
   * - 1.2
     - B0 and B1, 850 MHz cost-down revision
     - 1ac1d45, release-1.2
     - R3
   * - 1.3
     - spare target on the final layouts of releases 1.0 to 1.2
     - 7887acc, release-1.3
     - R4
   * - 1.4
     - C0 and C1, 850 MHz register-file derivative
     - 4676dc3, release-1.4
     - R5 (C0 and C1), R6 (releases 1.0 to 1.3)
   * - 1.5
     - C0 and C1 with the walk mends
     - 8f45e74, release-1.5
     - R7
   * - 1.6
     - A0 and A1, the 1.0 GHz grade and its A1, with the walk mends; B0
       and B1 withdrawn
     - ba06ca0 (R8), 5887344 (R9), release-1.6
     - R8 (A0 and A1), R9 (the grade)

Every run named in these notes is listed with its commit and record in the
runs table of the repository (Layout runs). Figures that rest on the
typical-only Liberty views of the SRAMs and the register file (power, IR
drop, the macros' path timing and their hold times) are estimates.

======================
Release 1.0: A0 and A1
======================

Release 1.0 was made from commit d59bc4d. One ``make signoff`` from a clean
checkout of that commit with an empty build folder (run R1) rebuilt A0 of
both levels from RTL to GDS, made both A1 metal-only changes on those
databases and proved each A1 layout equal to its patched RTL. The sign-off
command gave SIGNOFF PASS at the release bars for all four configurations
(``ptw_slice``, ``korat_ptw``, ``ptw_slice_a1`` and ``korat_ptw_a1``), and
the own checks of A0 and A1, the GDS comparison and the hand-off views
passed. A0 is the database of commit 1afa970, which the release rebuilds
exactly.

The release's design files are those of commit d59bc4d. The work after the
release, runs B1, M1, P1 and H1, changed benches, scripts and records only.

.. figure:: ../runs/layout_top.png

   Routed top level of A0. The west column holds the top's cells and the
   three LLB SRAMs, and the four slices are stacked east of it.

Targets
-------

The targets of the specification are compared below with A0 and A1. The
figures come from run R1 unless the last column names another run.

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 24 16

   * - Target
     - Specification
     - A0
     - A1
     - Run
   * - Setup, SS 0.63 V 100 C, 5% OCV, 35 ps
     - slack >= 0 at 850 MHz
     - slice +52.7 ps, top +81.8 ps
     - slice +52.7 ps, top +82.2 ps
     - R1 sign-off
   * - Hold, SS and FF, 8 ps
     - slack >= 0
     - slice +7.8 ps, top +1.1 ps (FF)
     - slice +7.8 ps, top +1.1 ps (FF)
     - R1 sign-off
   * - Flat timing across the hierarchy
     - slack >= 0
     - setup +60.9 ps (SS), hold +3.9 ps (FF), both modes
     - setup +61.0 ps (SS), hold +3.9 ps (FF), both modes
     - R1, own script
   * - SLVT share
     - at most 28% of cells
     - slice 0.7%, top and block 3.0%
     - slice 0.7%, top and block 3.0%
     - R1, own script
   * - Static IR drop
     - 3% per rail (1% slice, 2% top)
     - slice 0.44%, top 1.27% (estimates)
     - slice 0.44%, top 1.27% (estimates)
     - R1 sign-off
   * - Utilization
     - 56% within one point, spares included
     - slice 55.3%, top 56.1%
     - unchanged
     - S6, T9
   * - Die area goal
     - slice at most 9,450 um2, top at most 59,500 um2
     - 9,360 um2, 58,847 um2
     - unchanged
     - R1 sign-off
   * - Outline
     - about 1.3:1, channels at most 10 um
     - 276.588 x 212.76 um, 1.300:1, 2.16 um channels
     - unchanged
     - R1
   * - PDE hit latency
     - at most 5 cycles
     - 4 cycles (``pde_hit_cycles``)
     - 4 cycles
     - B1, slice bench
   * - Throughput
     - up to two walks a cycle
     - 200 walks per 100 cycles (goal 190)
     - 200
     - B1, top bench, workload
   * - Mutation checks
     - the sign-off bars, 85% of 30 drawn and 70% of 20 in control logic
     - 29 of 30 and 20 of 20 at both levels
     - 29 of 30 and 20 of 20 at both levels
     - B1
   * - Metal-only respin
     - at most 30 gates a change, no cell added, moved, resized or removed
     - ``-``
     - change 1: 4 OR2 a slice, change 2: 15 cells (10 gates, 2 flops,
       3 buffers), 0 cells added, removed, moved or resized
     - E1, E2, R1
   * - GDS below M1
     - A1 equal to A0
     - ``-``
     - identical on 16 layers at both levels
     - R1, own script
   * - Spare cells on the final layout
     - at least 3% of cell area, every cell within 25 um of a group
     - slice 2.900%, top 2.937% (3.036% only with tie cells), worst distance
       14.9 and 21.8 um, missed and listed
     - 2.888% and 2.914% left after the changes
     - G1, own script

The planned split of the size was 22,000 cells a slice and 17,000 at the
top. The A0 slice synthesizes to 12,565 cells with the largest upper-level
cache the specification allows (24 entries), and the A0 top to 38,044 cells
(run R1), because the 24-entry miss-status table with two lanes and the
memory queue are larger than planned. The plan is corrected in the
specification.

Release 1.0 misses the spare target on its final layouts (run G1). The
groups were sized at placement, and timing repair, the tree and 14,066 hold
buffers added cells after them. The slice has 2.900% and the top 2.937% of
their cell area in spare gates and flops. Every cell is within 25 um of a
group, and every spare flop is on a clk leaf and in a clk chain. A0 is the
first tape-out and keeps its database. Both levels therefore stand in
signoff/pending as listed misses, and the release summary shows the own
checks of A0 as open.

Closed and open items
---------------------

The following items were closed in release 1.0.

* The A0 closure: both outlines re-derived for a 1.30:1 top, the six
  findings F1 to F6 and the clean ``make signoff`` of A0 in run C3.
* The A1 specification with its review (rows A1-1 to A1-7 of the Korat-PTW
  Design Review).
* The A1 patches in eco/, whose benches pass at both levels beside the
  unpatched A0 benches.
* Both ECO scripts with every spare cell recorded (runs E1 and E2).
* The A1 slice and top proved equal to their patched RTL.
* The GDS comparison below M1.
* The hand-off views (``make handoff``).
* Release 1.0 (run R1).

The items below were closed after the release, with release 1.0 unchanged.
No RTL, constraint or layout input differs from commit d59bc4d.

* The benches that the next job takes are those of commit f684717. Run B1
  ran lock, design, bench, coverage and mutants on all four configurations.
  All pass, with 29 of 30 and 20 of 20 mutants each, coverage 100% in the
  slice and 99.7% of lines and 99.6% of branches at the top. The release's
  survivors 0, 11, 15 and 27 are caught.
* Survivor 29 (slice) is proved equivalent to the RTL in the functional
  mode, both ways with ``scan_en`` held low (run M1, ``make mutant-proofs``,
  part of ``make ci``).
* Survivor 7 (top) cannot be seen at the top's ports. The sequencer reads
  slice acknowledges only while a command runs, and all four slices answer
  the first command after reset in the same cycle. The record of runs B1
  and M1 gives the reasoning from the RTL. The slice bench catches it. The
  top bench gained a check that no shootdown completes before every slice
  can have answered, and a shootdown of each kind in the first cycle after
  reset. Both stay, and both fail on the same change made in all four
  slices.
* The worst paths of each level (run P1), and where the 14,066 hold buffers
  sit and why (run H1).

Release 1.0's spare share on its final layouts, 2.900% in the slice and
2.937% at the top (run G1), is open and listed in signoff/pending. Nothing
else is open.

POISON is STATUS bit 0, which the A0 register map reserves for it, because
bit 1 has been L2_ERROR since A0 (Korat-PTW Interface Specification,
section 8, Metal-only respin (A1)).

Noticed and left as they are
----------------------------

The following were noticed in release 1.0 and are left as they are.

* The top's hold at FF is thin (+1.1 ps at sign-off, +3.9 ps flat), on the
  LLB data SRAM's write data (run P1).
* The top's worst setup path carries four hold buffers, 155 ps at SS (run
  P1).
* The reference pin from which the port budgets count arrives below the
  registers' mean clock arrival (231.7 against 254.4 ps at FF at the top),
  which adds to the inputs' hold buffers. The cause was not looked into
  (runs P1 and H1).
* The longest top scan chain has 1,257 flops against the planned 1,000.
* The three SPEF files of a level hold one extraction under each corner's
  name, because the kit has one set of RC rules.
* The GDS comparison does not reach inside the SRAM macros, which have no
  layout in the platform.
* The top's equivalence check runs with the pulse guard off, so glitches
  and crossings there rest on the sign-off command's crossings check.
* Survivor 7 has no top test and no proof of the top, only the reasoning
  and the slice bench's test.
* The top bench has twelve runs, the most that the sign-off command takes.
* Run in four states from time 0 by the simulator, the top bench's reset
  check sees ``core_rsp_valid`` unknown at the second clock edge, because
  ``rst_n`` starts low without a falling edge. The sign-off command runs it
  in two states.

==============================
Release 1.1: the 1.0 GHz grade
==============================

Release 1.1 adds a speed grade of the same block with ``clk`` at 1.0 GHz
(Korat-PTW Block Specification, section 1.0 GHz speed grade). It keeps
release 1.0's RTL, testbenches, limits and budgets in picoseconds, and has
its own settings, constraints, outlines and build folders (``make
GRADE=1ghz``, build/flow_1ghz). Release 1.0's configurations and commands
are unchanged, and its A1 DEF files rebuild unchanged with the change-2
script that now also reads the grade's netlist.

Release 1.1 is made from commit bcb38ed (tag release-1.1). One ``make
signoff`` from a clean checkout of that commit with an empty build folder
(run R2) rebuilt release 1.0 with the final DEF files of run P1 and the
grade with those of runs N12 and N15. It gave SIGNOFF PASS at the release
bars for all eight configurations, with the own checks, GDS comparisons and
hand-off views of both releases passing. The grade's A0 is the database of
commit 5f44ba8 (run N12), its A1 that of commit 006aaef (run N15).

.. figure:: ../runs/layout_top_1ghz.png

   Routed top of the 1.0 GHz grade.

Targets
-------

The grade's targets are compared below with release 1.0. The figures come
from runs N12 and N15 unless the last column names another run.

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 30 16

   * - Target
     - Specification
     - Release 1.0 (850 MHz)
     - Grade A0 (1.0 GHz)
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - all four configurations
     - all four: ``ptw_slice_1ghz``, ``korat_ptw_1ghz``,
       ``ptw_slice_1ghz_a1``, ``korat_ptw_1ghz_a1``
     - N13, N14, N16, N17, R2
   * - Setup, SS, 5% OCV, 35 ps
     - slack >= 0
     - slice +52.7 ps, top +81.8 ps
     - slice +33.0 ps, top +42.0 ps
     - N13, N14
   * - Hold, SS and FF, 8 ps
     - slack >= 0
     - slice +7.8 ps, top +1.1 ps
     - slice +9.1 ps, top +5.1 ps
     - N13, N14
   * - Flat timing
     - slack >= 0
     - setup +60.9 ps, hold +3.9 ps
     - setup +38.7 ps, hold +3.0 ps, both modes
     - N12, own script
   * - Hold buffers
     - at most 4,700 in the block (grade goal)
     - 14,066
     - 2,714 (slice 207, top 1,886)
     - N12
   * - Hold buffers on the 100 worst setup paths
     - none (grade goal)
     - ``-``
     - top 12 on 6 paths, slice 4 on 2 paths
     - N12, own script
   * - Clock insertion, mean at SS
     - top about 330 ps, slice about 220 ps
     - top 468.0 ps, slice 271.7 ps
     - top 339.6 ps, slice 204.5 ps
     - N14, N13
   * - Port registers from the mean
     - at most 50 ps at 1.0 GHz
     - at most 15.0 ps
     - top 11.4 ps, slice 12.7 ps
     - N14, N13
   * - Static IR drop
     - 2% top, 1% slice
     - top 1.27%, slice 0.44%
     - top 1.04% (estimate)
     - N14
   * - Utilization
     - 56% within one point
     - slice 55.3%, top 56.1%
     - slice 56.1%, top 55.6%
     - N12
   * - Outline
     - about 1.3:1, channels at most 10 um
     - 276.588 x 212.76 um
     - 272.376 x 209.52 um, 1.300:1, slice 184.842 x 48.87 um
     - N12
   * - SLVT share
     - at most 28% of cells
     - 3.0%
     - at most 6.0%
     - N12, own script
   * - ECO margin at SS
     - 150 ps at change 1's and change 2's endpoints
     - ``-``
     - 341.5 ps (hit vector), 194.2 ps or more (change 2)
     - N15, own script
   * - A1 changes
     - at most 30 gates, metal only
     - 4 OR2, 15 cells
     - 4 OR2, 16 cells (11 gates, 2 flops, 3 buffers), both proved equal
     - N15
   * - GDS below M1
     - A1 equal to A0
     - identical
     - identical on 16 layers at both levels
     - N15, own script
   * - PDE hit latency, throughput
     - at most 5 cycles, at least 190
     - 4, 200
     - 4, 200
     - N13, N14
   * - Spare cells on the final layout
     - at least 3%, within 25 um
     - 2.900% and 2.937% (missed)
     - slice 3.020%, top 3.080%, worst distance 15.6 and 21.5 um, one
       slice group and three top groups with no cell within 25 um
     - G1, own script

Closed and open items
---------------------

The following items were closed for the grade.

* Its configurations and build targets.
* The clock tree in SLVT buffers.
* Scan chains stitched by clock-leaf arrival with each synchronizer's
  stages together.
* SRAM clocks one level earlier.
* A minimum input delay per slice pin group that the top guarantees.
* The slices levelled with the top's registers.
* Outlines at 56%.
* The M7 straps on the grade's slices.
* Both A1 changes with their equivalence proofs and GDS comparison.
* SIGNOFF PASS of all four configurations of the grade, each in a whole run
  of its own and again in release 1.1 (run R2). A1 gave setup +32.4 ps and
  +42.9 ps and hold +9.1 ps and +5.4 ps.
* The review of the grade's section (rows G1 to G8 and V1 to V5 of the
  Korat-PTW Design Review).

The following items are open for the grade.

* The link capture registers are on an early branch. The top's link inputs
  hold 1,850 of its 1,886 hold buffers, and six L2 input paths among the
  100 worst setup paths carry them.
* The planned 1,000 flops a chain cannot be reached by 25 chains for 26,293
  flops (the testbenches fix the scan ports at 25 bits).
* The slices are off the 2.16 um grid (review row V2), which the released
  layout keeps.

Two items were closed in release 1.2. The reset length rule is restated
from its governing path, 26 cycles at 1.000 ns against the 32 kept (review
row V5), and the top's placement report counts the slice budget from its
own grade's period (commit 69f4f1b).

===================================================================
Release 1.2: B0 and B1, the cost-down revision of the 850 MHz block
===================================================================

B0 keeps release 1.0's function, clocks, budgets and testbenches, removes
the hold buffers at their causes, shrinks both outlines for the die-area
goals of 9,080 and 57,900 um2, and gates 36 more register groups to lower
the cells' power (Korat-PTW Block Specification, section B0 cost-down
revision). B1 makes the two A1 changes on B0's routed databases with B0's
spare cells. Both are built on their own with ``make GRADE=b0`` in
build/flow_b0 and build/eco_b0. B0's changed modules are copies in rtl/b0
that only B0's design files list. Releases 1.0 and 1.1 are unchanged.

Release 1.2 is made from commit 1ac1d45 (tag release-1.2). One ``make
signoff`` from a clean checkout of that commit with an empty build folder
(run R3, 259 minutes) rebuilt release 1.0 with the final DEF files of run
P1, the grade with those of runs N12 and N15, and B0 and B1 with those of
run Q9. It gave SIGNOFF PASS at the release bars for all twelve
configurations, with the own checks, GDS comparisons, hand-off views and
pictures of all three releases passing. The commits after 1ac1d45 change
records and documents only. B0's slice is the database of commit 1dea701
(run Q3), its top that of commit 19e2715 (run Q8), rebuilt together from
commit aa6adec (run Q9) and again in R3.

.. figure:: ../runs/layout_top_b0.png

   Routed top of B0, drawn from the final DEF files of run Q9.

Targets
-------

B0's goals are compared below with release 1.0. The figures come from the
runs in the last column, and release 1.0's power from its baseline (runs
R2, W1 and W2).

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 30 16

   * - Target
     - Goal
     - Release 1.0
     - B0
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - all four configurations
     - all four: ``ptw_slice_b0``, ``korat_ptw_b0``, ``ptw_slice_b1``,
       ``korat_ptw_b1``
     - Q5, Q10, Q11, Q12, R3
   * - Setup, SS, 5% OCV, 35 ps
     - slack >= 0
     - slice +52.7 ps, top +81.8 ps
     - slice +60.0 ps, top +136.5 ps, B1 +58.6 ps and +136.5 ps
     - Q5, Q10, Q11, Q12
   * - Hold, SS and FF, 8 ps
     - slack >= 0
     - slice +7.8 ps, top +1.1 ps
     - slice +11.2 ps, top +6.3 ps, B1 +11.2 ps and +6.7 ps
     - Q5, Q10, Q11, Q12
   * - Flat timing
     - slack >= 0
     - setup +60.9 ps, hold +3.9 ps
     - setup +80.2 ps, hold +9.9 ps, both modes
     - Q9, own script
   * - Die area
     - slice at most 9,080 um2, top at most 57,900 um2
     - 9,360 and 58,847 um2
     - 9,043 and 56,912 um2
     - Q5, Q10
   * - Outline
     - about 1.3:1, slices on the 2.16 um grid
     - 276.588 x 212.76 um
     - 269.892 x 210.87 um (1.28:1), slice 189.216 x 47.79 um on a
       51.84 um pitch
     - Q8
   * - Sign-off power
     - at most release 1.0's, 25.52 and 129.41 mW
     - 25.52 and 129.41 mW
     - 25.03 and 126.02 mW
     - Q5, Q10
   * - Cells' power, sign-off runs
     - at least 10% below release 1.0
     - slice 2.017 mW, top 12.532 mW
     - slice 1.525 mW (-24.4%), top 11.107 mW (-11.4%)
     - Q5, Q10
   * - Cells' power, random runs
     - reported
     - slice 2.589 mW, top 8.673 mW
     - slice 2.089 mW (-19.3%), top 6.830 mW (-21.3%)
     - W3, W4
   * - Hold buffers
     - at most 4,700 in the block
     - 14,066
     - 2,951 (164 a slice, 2,295 at the top)
     - Q9, Q14
   * - Hold buffers on the 100 worst setup paths at SS
     - none at either level
     - top: 4 on the worst path
     - slice none, top 126 on 55 paths (missed, trials Q15 to Q17)
     - Q14
   * - Clock insertion, mean at the port registers
     - ``-``
     - top 468.0 ps at SS
     - top 318.6 ps (SS), 196.7 ps (FF), slice 207.6 ps, 128.8 ps, spread at
       most 12.7 ps (band 58.8 ps)
     - Q5, Q10
   * - Static IR drop
     - 2% top, 1% slice
     - top 1.27%, slice 0.44%
     - top 0.90%, slice 0.45% (estimates)
     - Q5, Q10
   * - Utilization
     - 56% within one point
     - slice 55.3%, top 56.1%
     - slice 55.9%, top 56.2%
     - Q3, Q8
   * - SLVT share
     - at most 28% of cells
     - 3.0%
     - slice 2.6%, top 4.2%
     - Q9, own script
   * - Clock gates
     - test enable on ``scan_en``
     - ``-``
     - 40 in the slice, 121 at the top, all on ``scan_en``
     - Q9, own script
   * - ECO margin at SS
     - 150 ps
     - ``-``
     - hit vector 492.5 ps, fault response 538.2 ps, LLB write 305.8 ps,
       B1's POISON flop 641.0 ps
     - Q9, own script
   * - A1 changes on B0
     - at most 30 gates, metal only, proved equal
     - 4 OR2, 15 cells
     - 4 OR2 a slice, 15 cells, both levels proved equal
     - Q9, R3
   * - GDS below M1
     - B1 equal to B0
     - identical
     - identical on 16 layers at both levels
     - Q13, R3
   * - Mutants on B0's RTL
     - 85% of 30, 70% of 20
     - 29 and 20
     - 29 of 30 and 20 of 20 at both levels
     - CI
   * - PDE hit latency, throughput
     - at most 5 cycles, at least 190
     - 4, 200
     - 4, 200
     - Q5, Q10
   * - Spare cells on the final layout
     - at least 3%, within 25 um
     - 2.900% and 2.937% (missed)
     - slice 3.237%, top 3.005%, worst distance 15.6 and 16.1 um, no group
       out of reach
     - G1, own script

Closed and open items
---------------------

The following items were closed for B0 and B1.

* The locked limits copied.
* The configurations, constraints and outlines with slices on the 2.16 um
  grid.
* The power baseline of release 1.0 with its breakdown and the scripts that
  make it.
* 36 more clock gates with the own check of their test enables and count.
* The section of the specification with review rows D1 to D8 and R1 to R10.
* SIGNOFF PASS of all four configurations, each in a whole run of its own
  and again in release 1.2.
* Both A1 changes on B0 with their equivalence proofs and GDS comparison.
* The random power runs of both levels.
* The worst paths, hold-buffer groups and clocks of both levels (Q14).
* The grade's two small items, the top's placement report that now counts
  the slice budget from its own grade's period (commit 69f4f1b) and the
  reset length rule restated from its governing path (review row V5).

The following items are open for B0.

* The top's 100 worst setup paths carry hold buffers, 126 on 55 paths on
  ``core_rsp_ready`` and ``l2_fill_id`` (+128 to +163 ps at SS). The repair
  pads the core port's ``rsp_taken`` and ``core_rsp_valid`` registers, which
  miss hold at FF by about 9 ps without buffers, on the port's net ahead of
  the input buffer, so every path from that port carries the buffers. Three
  trials (runs Q15 to Q17, in section 7 of their record) reached at best 71
  buffers on 36 paths. None is in the release.
* The top's outline is 1.28:1 against the plan's 1.30:1, which at B0's
  content fills only 53.6% (run Q7). The specification's "about 1.3:1"
  holds.
* A bench case at the reset rule's minimum length is not written, because
  the locked bench fixes it at 32 cycles.

The spare check on the final DEF (review row R2) is closed in release 1.3.

==================================================
Release 1.3: the spare target on the final layouts
==================================================

Every earlier release counted its spare cells on the placed DEF, where the
group count is set. Release 1.3 measures the target on the database that
tapes out (Korat-PTW Block Specification, section Spare cells on the final
layouts). The own check scripts/check_spares.py reads each level's final
DEF and netlist and gives the share of spare gates and flops without their
tie cells, the worst distance from a cell to a group's farthest cell, the
groups with no cell within 25 um, and the spare flops off a clk leaf or out
of a clk chain. It runs in the own checks of every A0 and B0 level in
``make signoff``, reports the spares left on A1 and B1, and fails in ``make
ci`` on each bad layout of tests/cases/spares. The hand-off lists every
spare cell of each level (LEVEL.spares.csv), with the cells that each A1
change took.

Run G1 measured the final layouts of run R3 with the check of commit
b68251a. Every final DEF had the checksum of its release record. The
figures of each level are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 28 22 22

   * - Level
     - Release 1.0
     - Grade (1.1)
     - B0 (1.2)
   * - Slice share
     - 2.900% (missed)
     - 3.020%
     - 3.237%
   * - Top share
     - 2.937% (missed, 3.036% with tie cells)
     - 3.080%
     - 3.005%
   * - Worst distance, slice and top
     - 14.9 and 21.8 um
     - 15.6 and 21.5 um
     - 15.6 and 16.1 um
   * - Groups with no cell within 25 um
     - none
     - 1 in the slice, 3 at the top
     - none
   * - Spare flops off a clk leaf or out of a clk chain
     - none
     - none
     - none
   * - Share left after the A1 changes
     - 2.888% and 2.914%
     - 3.006% and 3.055%
     - 3.223% and 2.981%

The grade and B0 meet the target, so neither is laid out again and every
configuration keeps the database of its release. Release 1.0's two levels
are listed misses.

Release 1.3 is made from commit 7887acc (tag release-1.3). One ``make
signoff`` from a clean checkout of that commit with an empty build folder
(run R4, 267 minutes) gave SIGNOFF PASS at the release bars for all twelve
configurations, with every final DEF file at its run-R3 checksum. Of the
summary's 30 steps, 29 pass, and release 1.0's own checks of A0 are open
with the two listed spare misses. The commits after 7887acc change records
and documents only. Figures other than the spares are those of run R3,
since no layout changed.

The following items were closed in release 1.3.

* The check with its bad inputs.
* The listed misses and the open state of the release summary.
* The measurement of all twelve final layouts (G1).
* The hand-off inventory.
* Review rows K1 to K8 and R2 of B0.
* The clean release run (R4).

Release 1.0's spare share (2.900% and 2.937%) stays open, kept as released.

============================================================
Release 1.4: C0 and C1, the 850 MHz register-file derivative
============================================================

C0 is B0 with its 25 arrays of 128x64 (six in each slice, the LLB tag at the
top) in the kit's register file ``fakeregfile_128x64`` in place of the SRAM,
and with outlines derived again from its content at 56% (Korat-PTW Block
Specification, section C0 register-file derivative). Each register file is
driven as a single-port array with its write mask tied high, and each of
its two clock pins comes through a clock gate on its own port's access with
``scan_en`` as test enable. C1 makes the two A1 changes on C0's routed
databases with C0's own spares. Both are built with ``make GRADE=c0`` in
build/flow_c0 and build/eco_c0. C0's copies of the wrapper,
``ptw_pde_cache`` and ``ptw_llb`` are in rtl/c0, on top of B0's selection.

Releases 1.0 to 1.3 are unchanged. All twelve final layouts of releases 1.0
to 1.3 were rebuilt with the common scripts of the working trees between
commits c6e4e84 and 2bbcbbc, each at its recorded DEF checksum (Runs Z1 to
Z17: C0 and C1, section 8, Releases 1.0 to 1.3).

C0 and C1 are signed off in the development runs Z6, Z10, Z13 and Z14, all
four with SIGNOFF PASS and ``--record``, which wrote their rows of
runs/signoff.csv. The release commit is 4676dc3, tagged release-1.4.
Run R5, a clean ``make signoff-c0`` of that commit, gave SIGNOFF PASS for
the four configurations, and every step of its summary passed. Its four
final DEF files have the checksums of the development build. Run R6, a
clean ``make signoff-released`` of the same commit in a session of its
own, gave SIGNOFF PASS for the twelve configurations of releases 1.0 to
1.3, every final DEF file at its run-R3 checksum, and release 1.0's own
checks open with their two listed spare misses, as in run R4 (Runs R5 and
R6: release 1.4 from clean checkouts).

.. figure:: ../runs/layout_top_c0.png

   Routed top of C0.

Targets
-------

C0's figures are compared below with B0's and with the goals. The figures
come from the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 18 26 20 20 16

   * - Figure
     - C0
     - B0 (release 1.2)
     - Goal
     - Run
   * - Die area, slice and top
     - 8,165 and 53,298 um2
     - 9,043 and 56,912 um2
     - at most 8,350 and 54,300
     - Z6, Z10
   * - Top outline
     - 260.766 x 204.39 um, 1.276:1, 1.89 um channels
     - 269.892 x 210.87 um, 1.280:1
     - about 1.3:1, channels at most 10 um
     - Z4
   * - Utilization, slice and top
     - 55.8%, 56.1%
     - 55.9%, 56.2%
     - 56% within one point
     - Z3, Z4
   * - Setup at SS, slice and top
     - +76.0, +131.2 ps
     - +60.0, +136.5 ps
     - slack >= 0
     - Z6, Z10
   * - Hold at SS and FF, slice and top
     - +12.2, +5.4 ps
     - +11.2, +6.3 ps
     - slack >= 0
     - Z6, Z10
   * - Flat timing across the hierarchy
     - setup +80.0 ps (SS), hold +6.4 ps (FF), both modes
     - setup +80.2, hold +9.9 ps (Q9)
     - slack >= 0
     - Z15, own script
   * - Sign-off power, slice and top
     - 13.493, 78.54 mW (model's arrays 3.008 and 6.042 mW)
     - 25.032, 126.02 mW
     - at most 25.52 and 129.41
     - Z6, Z10
   * - Cells' power, slice and top
     - 1.486, 11.025 mW
     - 1.525, 11.107 mW
     - no higher than B0's
     - Z6, Z10, own script
   * - Cells' power, random runs
     - 2.041, 6.674 mW
     - 2.089, 6.830 mW
     - no higher than B0's
     - Z16, Z17
   * - Hold buffers in the block
     - 2,897 (174 a slice, 2,201 top)
     - 2,951
     - at most 4,700
     - Z3, Z4
   * - SLVT share, slice and top
     - 2.3%, 4.0%
     - 2.6%, 4.2%
     - at most 28%
     - Z15, Z4
   * - Spares on the final layout
     - 3.231%, 3.064%
     - 3.237%, 3.005%
     - at least 3.0%, within 25 um
     - Z15
   * - Clock arrival at the port registers, SS
     - slice 196.9 ps, top 309.9 ps
     - 207.6, 318.6 ps
     - port skew at most 58.8 ps
     - Z6, Z10
   * - ECO margin at SS
     - hit vector 424.9 ps, LLB writes 230.1 ps, fault response 528.2 ps
     - 492.5, 305.8, 538.2 ps
     - at least 150 ps
     - Z15
   * - Mutation checks
     - slice 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20
     - 29 of 30 and 20 of 20 at both levels
     - 85% and 70%
     - Z6, Z10
   * - C1 changes
     - change 1: 4 OR2 a slice, change 2: 15 cells (11 gates, 2 flops,
       2 buffers)
     - 4 OR2, 15 cells
     - at most 30 gates, no cell added, moved, resized or removed
     - Z11, Z12
   * - C1 GDS below M1
     - identical on 16 layers at both levels
     - identical
     - equal to C0
     - Z15

Closed and open items
---------------------

The following items were closed in C0.

* The configurations, settings, constraints and design files of C0 and C1
  (``make GRADE=c0``, ``make signoff-c0``, ``make record-c0``, ``make
  ci-c0``).
* The register file's model with its cases.
* C0's RTL copies with the locked benches and mutant bars on them.
* The specification section and its two reviews (rows RF1 to RF5 and RV1
  to RV12).
* The layouts Z3 and Z4, their sign-off, own checks, ECO margins and C1.
* ``make signoff-released`` for the twelve configurations of releases 1.0
  to 1.3.
* The specification lists the held read data and the write-mask polarity
  (a mask bit of 1 writes its data bit) as assumptions about the register
  file, which its views leave open and the project's model makes.
* The layout pictures draw the register files in a colour of their own,
  named register-file macros in the legend. Levels without them draw as
  before.
* CI runs in five lanes side by side, with the sign-off runs of the benches
  in one lane in sequence.
* The two clean runs of the release commit 4676dc3, R5 (``make
  signoff-c0``) and R6 (``make signoff-released``), and the tag
  release-1.4.

The following items are open in release 1.4.

* The top's cells' power is below B0's by 0.7% on the workload, a margin
  smaller than the 1.6% by which one spare-count change moved it (runs Z4
  and Z5). With 3.1% of spares aimed at the top, as the specification asks,
  it was 0.8% over, so the top keeps the count that ends at 3.064%.
* Two mutants of C0's array wrapper survive the locked benches. Slice
  mutant 109 (``ce`` stuck at 1 in the read term) makes an array read on
  idle cycles, and top mutant 4 (``we`` stuck at 1 there) keeps one tag
  array from ever reading. Neither changes what the benches can see. The
  wrapper's own bench in tests/cases/regfile_wrapper catches both on the
  read clock's pulses and the macro's read enable (``make
  regfile-wrapper-cases``, in ``make ci``).

The following items were noticed in C0 and left as they are.

* The top's tag array has an M5 track over its pin strip and routed with no
  marker in Z4 and Z5, so it keeps its place against the west edge.
* The top's hold buffers vary by hundreds between runs, 2,201 in Z4 and
  2,730 in Z5 for one spare-count change.
* Slice mutant 109 reads a tag array on idle cycles. Read from the RTL, its
  data reach the PDE cache's S3 registers only in cycles whose results are
  not used, whatever the address, so it changes only the arrays' power
  (Runs Z1 to Z17: C0 and C1, section 9). This was read, not proved.
* In run R4 the A1 own checks of release 1.0 and of B1 ran their four-state
  benches on the A0 file lists. The own checks now keep the patched copies'
  lists (Runs Z1 to Z17: C0 and C1, section 8).
* The register-file wrapper's cases build in one fixed folder under
  ``$TMPDIR`` (tests/cases/regfile_wrapper), so two CI runs at once on one
  machine would share it. It was left as it is, since the commits after
  the release commit change records and documents only.

==============================================
Release 1.5: C0 and C1 with the walk mends
==============================================

Release 1.5 is C0 and C1 with two mends of the top's RTL, each of a rule of
the interface specification that every earlier layout breaks.

* A fill is used only when its read is outstanding, from the cycle after
  its handshake (section L2 link). ``ptw_memq`` marked an entry as waiting
  for its fill at the issue pick, two register stages before the handshake,
  and took a fill of that ID while ``l2_req_ready`` held the read off. It
  now drops a fill whose ID is in the send register or on ``l2_req_``.
* A fault is never given from buffered data. A level-2 pointer taken from
  the LLB with narrower permissions than the L2 ended the walk with a page
  fault at the leaf, because only a level from the ULC or the PDE cache
  made a leaf fault retried. ``ptw_llb`` now marks the next read of a walker
  that it has given a buffered level-2 pointer as cached, so the fault is
  retried from the root without the caches (section Retries).

The mends are in every copy of the modules involved, so the RTL of
release 1.0, the grade and B0 in this tree carries them too, and each
passes the benches with the two new cases. Only C0 and C1 are laid out
with them. The slice is unchanged, and its final DEF keeps release 1.4's
checksum. The top was laid out again, and C1 makes both changes on it with
C0's spares. Releases 1.0 to 1.4 keep their RTL, and ``make
signoff-released`` rebuilds them from their commit 4676dc3 (Runs Y1 to Y5
and R7: C0 and C1 with the walk mends).

C0 and C1 with the mends gave SIGNOFF PASS at release 1.4's limits in the
development run Y4 (``make signoff-c0`` with ``--record``), which wrote
their rows of runs/signoff.csv, and every step of its summary passed. The
release commit is 8f45e74, tagged release-1.5. Run R7, a clean ``make
signoff-c0`` of that commit, gave SIGNOFF PASS for the four configurations,
every step of its summary passed, and its four final DEF files have the
checksums of Y4.

.. figure:: ../runs/layout_top_c0.png

   Routed top of C0 with the walk mends.

Targets
-------

C0's figures of release 1.5 are compared below with release 1.4's and
with the goals. Slice figures are those of release 1.4, whose slice is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 26 20 20 16

   * - Figure
     - C0, release 1.5
     - C0, release 1.4
     - Goal
     - Run
   * - Setup at SS, top
     - +154.6 ps
     - +131.2 ps
     - slack >= 0
     - Y4, Z10
   * - Hold at SS and FF, top
     - +1.4 ps
     - +5.4 ps
     - slack >= 0
     - Y4, Z10
   * - Flat timing across the hierarchy
     - setup +80.0 ps (SS), hold +6.5 ps (FF)
     - setup +80.0, hold +6.4 ps
     - slack >= 0
     - Y4, Z15, own script
   * - Top cell area, utilization
     - 7,716.3 um2, 56.6%
     - 7,622.8 um2, 56.1%
     - 56% within one point
     - Y1, Z4
   * - Hold buffers in the block
     - 3,469 (174 a slice, 2,773 top)
     - 2,897
     - at most 4,700
     - Y1, Z4
   * - Sign-off power, top
     - 78.63 mW
     - 78.54 mW
     - at most 129.41
     - Y4, Z10
   * - Cells' power, top, workload
     - 11.112 mW
     - 11.025 mW
     - no higher than B0's 11.107 mW
     - Y4, Z10, own script
   * - Cells' power, top, random run
     - 6.697 mW
     - 6.674 mW
     - no higher than B0's 6.830 mW
     - Y5, Z17
   * - Static IR drop, top
     - 0.47%
     - 0.47%
     - 2%
     - Y4, Z10
   * - SLVT share, top
     - 4.0%
     - 4.0%
     - at most 28%
     - Y4, Z4
   * - Spares on the final layout, top
     - 3.027%, 3.002% left after C1
     - 3.064%, 3.040%
     - at least 3.0%, within 25 um
     - Y4, Z15
   * - ECO margin at SS
     - hit vector 424.9 ps, LLB writes 251.2 ps, fault response 582.4 ps
     - 424.9, 230.1, 528.2 ps
     - at least 150 ps
     - Y4, Z15
   * - Mutation checks, top
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
     - 85% and 70%
     - Y4, Z10
   * - C1 change 2
     - 16 cells (11 gates, 2 flops, 3 buffers), POISON in
       ``spare_145_sdfhx1``
     - 15 cells, POISON in ``spare_144_sdfhx1``
     - at most 30 gates, no cell added, moved, resized or removed
     - Y4, Z12
   * - C1 GDS below M1
     - identical on 16 layers at both levels
     - identical
     - equal to C0
     - Y4, Z15

Closed and open items
---------------------

The following items were closed in release 1.5.

* The stray fill before the handshake and the page fault from a buffered
  level-2 pointer, mended in every RTL copy, with the bench cases
  ``test_stray_fill`` and ``test_llb_widen`` in ``+test=registers`` and
  ``+test=update``. Both fail on the RTL before the mends for every design
  and pass after them.
* CI runs coverage of B0's and C0's two levels, in output folders of their
  own, as for release 1.0.
* Fourteen rules that the interface specification left open or stated
  twice, each stated once where a reader of the ports looks for it.
* ``make signoff-released`` builds releases 1.0 to 1.4 from their commit,
  and ``make signoff`` adds C0 and C1 of this tree.

The following items are open in release 1.5.

* The top's cells' power is 11.112 mW on the workload, 0.005 mW (0.05%)
  above B0's 11.107 mW, against C0's goal of no more than B0's (listed in
  signoff/pending). Laid out with the 16 walker flags behind a clock gate
  (run Y2), and again with a higher slew aim at the tree's leaves (run Y3),
  the top drew 11.414 mW, because the tree builder made a larger tree.
* Releases 1.0 to 1.4 do not carry the mends. Their layouts keep both
  faults, and a system that uses them relies on an L2 that never sends a
  fill before its read's handshake and on software that flushes a widened
  level-2 entry with a shootdown.
* ``make signoff-released`` in its new form was tried up to the checkout
  and the lock comparison, not in a whole run. Runs R5 and R6 of the same
  commit stand for its releases.

The following items were noticed and left as they are.

* The C1 top configuration names the POISON flop by instance, so each new
  layout of C0's top needs the name from change 2's cell report.
* The register-file wrapper's cases still build in one fixed folder under
  ``$TMPDIR``.

======================================================================
Release 1.6: A0, the 1.0 GHz grade and their A1 with the walk mends
======================================================================

Release 1.6 lays out the tops of A0 and of the 1.0 GHz grade again with the
two walk mends of release 1.5, makes each design's A1 changes on them with
its A1 scripts, and signs off all four configurations of each at its own
release's limits. No RTL changed: this tree's RTL of both designs has
carried the mends since release 1.5. The slices are unchanged, and each
slice's final DEF, at A0 and at A1, keeps the checksum of its release, so
the slice figures below are those of releases 1.0 and 1.1. The A1 scripts
of both designs ran on the new tops, so no ECO or metal-change script fell
out of use. (Runs V1 to V11, R8 and R9: A0, the 1.0 GHz grade and B0 with
the walk mends.)

B0 and B1 are withdrawn. C0 and C1, B0's derivative with the register-file
arrays, replace them at 850 MHz and carry the mends (release 1.5). B0's top
was laid out with the mends and passed the own checks (runs V6 and V7), and
the sign-off command's routing and slack checks passed on it (run V9), but
its wire length moved 2.8% from release 1.2's record, and it was not
signed off. ``make signoff`` leaves it out, and ``make signoff-released``
still rebuilds release 1.2 at its commit.

A0 and A1 gave SIGNOFF PASS at release 1.0's limits in the development run
V4 (``make record``), which wrote their rows of runs/signoff.csv, and again
in run R8, a clean ``make signoff-a0`` of commit ba06ca0, whose four final
DEF files have V4's checksums. R8's summary passed every step but the own
checks of A0, which are open with the two listed spare misses, as in
release 1.0. The grade and its A1 gave SIGNOFF PASS at release 1.1's limits
in run R9, a clean ``make signoff-1ghz`` of commit 5887344, whose record
checks compared with release 1.1's rows and passed, and every step of its
summary passed. Commit 5887344 differs from ba06ca0 only in the list of
designs that ``make signoff`` runs and in the targets table, and the commits
after it change documents and records only. The tag release-1.6 is on the
last of them.

.. figure:: ../runs/layout_top_16.png

   Routed top of A0 with the walk mends.

Targets
-------

The figures of A0 and the grade with the mends are compared below with
those of their releases 1.0 and 1.1. The slice figures are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 20 16 10

   * - Figure
     - A0, release 1.6
     - A0, release 1.0
     - Grade, release 1.6
     - Grade, release 1.1
     - Run
   * - Sign-off, four configurations
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - V4, R8, R9
   * - Setup at SS, top
     - +87.3 ps
     - +81.8 ps
     - +29.0 ps
     - +42.0 ps
     - V4, R9
   * - Hold at SS and FF, top
     - +1.6 ps
     - +1.1 ps
     - +7.5 ps
     - +5.1 ps
     - V4, R9
   * - A1 top setup, hold
     - +89.1 ps, +1.6 ps
     - +82.2 ps, +1.1 ps
     - +28.6 ps, +7.5 ps
     - +42.9 ps, +5.4 ps
     - V4, R9
   * - Flat timing across the hierarchy
     - setup +60.9 ps, hold +3.6 ps
     - +60.9 ps, +3.9 ps
     - setup +21.4 ps, hold +6.9 ps
     - +38.7 ps, +3.0 ps
     - R8, V5
   * - Top cell area, utilization
     - 8,121.7 um2, 57.0% (56.97%)
     - 7,953.5 um2, 56.1%
     - 7,618.2 um2, 55.7%
     - 7,583.4 um2, 55.6%
     - V1, V2
   * - Hold buffers in the block
     - 15,715 (top 7,675)
     - 14,066 (top 6,026)
     - 3,174 (top 2,346); at most 4,700
     - 2,714 (top 1,886)
     - V1, V2
   * - Hold buffers on the top's 100 worst setup paths
     - not a goal
     - not a goal
     - 31 on 11 paths, against none
     - 12 on 6 paths
     - V8
   * - Sign-off power, top
     - 129.54 mW
     - 129.41 mW
     - 151.67 mW
     - 151.95 mW
     - V4, R9
   * - Cells' power, top, workload
     - 12.665 mW
     - 12.532 mW
     - not reported
     - not reported
     - V4, own script
   * - Cells' power, top, random run
     - 8.723 mW
     - 8.673 mW
     - not reported
     - not reported
     - V11, W2
   * - Static IR drop, top
     - 1.27%
     - 1.27%
     - 1.04%
     - 1.04%
     - V4, R9
   * - SLVT share, top
     - 2.6%
     - 3.0%
     - 6.4%
     - at most 6.0%
     - R8, V5
   * - Spares on the final layout, top
     - 2.876%, listed miss
     - 2.937%, listed miss
     - 3.066%, 3.042% left after A1
     - 3.080%
     - V4, V5
   * - Mutation checks, top
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20
     - release 1.0's benches
     - V4, R9
   * - A1 change 2
     - 16 cells (11 gates, 2 flops, 3 buffers), POISON in
       ``spare_135_sdfhx1``
     - 15 cells, POISON in ``spare_135_sdfhx1``
     - 13 cells (9 gates, 2 flops, 2 buffers), POISON in
       ``spare_135_sdfhx1``
     - 16 cells
     - V4, V5
   * - A1 GDS below M1
     - identical on 16 layers at both levels
     - identical
     - identical on 16 layers at both levels
     - identical
     - R8, V5

The top's cell area grows with the mends by 168 um2 in A0 and by 35 um2 in
the grade. A0's top keeps release 1.0's 180 spare groups, which make
2.876% of its cells, and its utilization of 56.97% lies at the edge of the
band of 55 to 57%.

Closed and open items
---------------------

The following items were closed in release 1.6.

* A0, A1, the grade and its A1 carry both walk mends in layouts signed off
  at their releases' limits, and the two bench cases of the mends run in
  each configuration's sign-off.
* B0 and B1 are withdrawn, with C0 and C1 in their place.
* The full-table row of the interface specification's merge table states
  that both lanes stop while either lane holds a request whose half of the
  table has no free entry.

The following items are open in release 1.6.

* A0's spare share, 2.900% in the slice (release 1.0's layout) and 2.876%
  at the relaid top, both listed in signoff/pending. The plan sets a
  missing design's group count again for 3.1%; for A0's top that is a
  further layout, which this release does not make.
* The grade's top carries 31 hold buffers on 11 of its 100 worst setup
  paths, against its own goal of none (release 1.1: 12 on 6).

The following items were noticed and left as they are.

* The A1 top configurations of A0 and the grade name the POISON flop by
  instance, as C1's does; both layouts gave it the name of their releases,
  ``spare_135_sdfhx1``.
* A0's top utilization, 56.97%, is 0.03 points inside the band.
* The grade's record rows in runs/signoff.csv stay release 1.1's, since
  every figure of R9 lies within the record check's 2% of them; the
  widest gap is the top's wire length, 1.8% under its row.

==========
Open items
==========

The items below are open across the project.

* A0's spare share on its final layouts, 2.900% in the slice, which is
  release 1.0's, and 2.876% at the top relaid in release 1.6 (run V4),
  listed in signoff/pending.
* The grade's top carries hold buffers on its 100 worst setup paths, 31 on
  11 paths (run V8), against its own goal of none.
* No bench case at the reset rule's minimum, because the locked bench fixes
  32 cycles.
* From release 1.5, C0's top cells' power is 11.112 mW on the workload,
  0.05% above B0's 11.107 mW of release 1.2 (run Y4), listed in
  signoff/pending.
* ``make signoff-released``, in its form that checks out release 1.4's
  commit, has not made a whole run.
* From release 1.4, two mutants of C0's array wrapper (slice mutant 109
  and top mutant 4) survive the locked benches and are caught only by the
  wrapper's own bench.
