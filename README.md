# Korat-PTW

Korat-PTW is the page table walker of one four-core cluster of a server CPU.
It resolves 48-bit virtual addresses of 12-bit address spaces into 52-bit
physical frames through four-level radix tables with 4 KB, 2 MB and 1 GB
pages, for four cores at once, in ASAP7 at 850 MHz. The block has two levels:
the slice `ptw_slice`, a hardened partition placed four times with its PDE
cache, upper-level cache and four walkers, and the top `korat_ptw` with the
miss-status table, the leaf-line buffer, the memory queue, the shootdown
sequencer and the APB registers. It holds 27 SRAM macros.

![Routed top level: west column with its cells and the three LLB SRAMs, four slices stacked east of it](runs/layout_top.png)

Release 1.1 (see below) adds the 1.0 GHz grade beside release 1.0, and
release 1.2 adds B0, the cost-down revision of the 850 MHz block, with B1,
its A1 changes; releases 1.0 and 1.1 are unchanged. Release 1.3 (commit
7887acc, tag release-1.3, run R4) measures the spare target on the final
layouts of all three and changes no layout. Release 1.4, in progress, adds
C0, B0 with its 128x64 arrays in the register-file macro, and C1; the
Status section says what is made and what is open. Release 1.0 was made from commit d59bc4d. One `make signoff` from a
clean checkout of that commit with an empty build folder (run R1,
runs/release_10.rst) rebuilt A0 of both levels from RTL to GDS, made both A1
metal-only changes on those databases and proved each A1 layout equal to its
patched RTL. The sign-off command gave SIGNOFF PASS at the release bars for
all four configurations (`ptw_slice`, `korat_ptw`, `ptw_slice_a1`,
`korat_ptw_a1`), and the own checks of A0 and A1, the GDS comparison and the
hand-off views passed. A0 is the database of commit 1afa970, which the
release rebuilds exactly. The figures below come from run R1 unless the last
column names another run (the runs table is in runs/README.rst). The work
after the release, runs B1, M1, P1 and H1, changed benches, scripts and
records only; the release's design files are those of commit d59bc4d.

| Target | Specification | A0 | A1 | Run |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 35 ps | slack >= 0 at 850 MHz | slice +52.7 ps, top +81.8 ps | slice +52.7 ps, top +82.2 ps | R1 sign-off |
| Hold, SS and FF, 8 ps | slack >= 0 | slice +7.8 ps, top +1.1 ps (FF) | slice +7.8 ps, top +1.1 ps (FF) | R1 sign-off |
| Flat timing across the hierarchy | slack >= 0 | setup +60.9 ps (SS), hold +3.9 ps (FF), both modes | setup +61.0 ps (SS), hold +3.9 ps (FF), both modes | R1, own script |
| SLVT share | at most 28% of cells | slice 0.7%, top and block 3.0% | slice 0.7%, top and block 3.0% | R1, own script |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.44%, top 1.27% (estimates) | slice 0.44%, top 1.27% (estimates) | R1 sign-off |
| Utilization | 56% within one point, spares included | slice 55.3%, top 56.1% | unchanged | S6, T9 |
| Die area goal | slice at most 9,450 um2, top at most 59,500 um2 | 9,360 um2, 58,847 um2 | unchanged | R1 sign-off |
| Outline | about 1.3:1, channels at most 10 um | 276.588 x 212.76 um, 1.300:1, 2.16 um channels | unchanged | R1 |
| PDE hit latency | at most 5 cycles | 4 cycles (`pde_hit_cycles`) | 4 cycles | B1, slice bench |
| Throughput | up to two walks a cycle | 200 walks per 100 cycles (goal 190) | 200 | B1, top bench, workload |
| Mutation checks | the sign-off bars, 85% of 30 drawn and 70% of 20 in control logic | 29 of 30 and 20 of 20 at both levels | 29 of 30 and 20 of 20 at both levels | B1 |
| Metal-only respin | at most 30 gates a change, no cell added, moved, resized or removed | - | change 1: 4 OR2 a slice; change 2: 15 cells (10 gates, 2 flops, 3 buffers); 0 cells added, removed, moved or resized | E1, E2, R1 |
| GDS below M1 | A1 equal to A0 | - | identical on 16 layers at both levels | R1, own script |
| Spare cells on the final layout | at least 3% of cell area, every cell within 25 um of a group | slice 2.900%, top 2.937% (3.036% only with tie cells), worst distance 14.9 and 21.8 um: missed, listed | 2.888% and 2.914% left after the changes | G1, own script |

The planned split of the size was 22,000 cells a slice and 17,000 at the top.
The A0 slice synthesizes to 12,565 cells with the largest upper-level cache
the specification allows (24 entries), and the A0 top to 38,044 cells (run
R1), because the 24-entry miss-status table with two lanes and the memory
queue are larger than planned. The plan is corrected in the specification.

Release 1.0 misses the spare target on its final layouts (run G1,
runs/spares.rst): the groups were sized at placement, and timing repair, the
tree and 14,066 hold buffers added cells after them. The slice has 2.900%
and the top 2.937% of their cell area in spare gates and flops. Every cell
is within 25 um of a group and every spare flop is on a clk leaf and in a
clk chain. A0 is the first tape-out and keeps its database, so both levels
stand in signoff/pending as listed misses, and the release summary shows
the own checks of A0 as open.

## Release 1.1: the 1.0 GHz grade

Release 1.1 adds a speed grade of the same block with `clk` at 1.0 GHz
(specification, section 1.0 GHz speed grade). It keeps release 1.0's RTL,
testbenches, limits and budgets in picoseconds, and has its own settings,
constraints, outlines and build folders (`make GRADE=1ghz`, build/flow_1ghz).
Release 1.0's configurations and commands are unchanged, and its A1 DEF
files rebuild unchanged with the change-2 script that now also reads the
grade's netlist. Release 1.1 is made from commit bcb38ed (tag release-1.1):
one `make signoff` from a clean checkout of that commit with an empty build
folder (run R2, runs/release_11.rst) rebuilt release 1.0 with the final DEF
files of run P1 and the grade with those of runs N12 and N15, and gave
SIGNOFF PASS at the release bars for all eight configurations, with the own
checks, GDS comparisons and hand-off views of both releases passing. The
grade's A0 is the database of commit 5f44ba8 (run N12, runs/grade_1ghz.rst),
its A1 that of commit 006aaef (run N15). The figures below come from those
runs unless the last column names another.

![Routed top of the 1.0 GHz grade](runs/layout_top_1ghz.png)

| Target | Specification | Release 1.0 (850 MHz) | Grade A0 (1.0 GHz) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | all four configurations | all four: `ptw_slice_1ghz`, `korat_ptw_1ghz`, `ptw_slice_1ghz_a1`, `korat_ptw_1ghz_a1` | N13, N14, N16, N17, R2 |
| Setup, SS, 5% OCV, 35 ps | slack >= 0 | slice +52.7 ps, top +81.8 ps | slice +33.0 ps, top +42.0 ps | N13, N14 |
| Hold, SS and FF, 8 ps | slack >= 0 | slice +7.8 ps, top +1.1 ps | slice +9.1 ps, top +5.1 ps | N13, N14 |
| Flat timing | slack >= 0 | setup +60.9 ps, hold +3.9 ps | setup +38.7 ps, hold +3.0 ps, both modes | N12, own script |
| Hold buffers | at most 4,700 in the block (grade goal) | 14,066 | 2,714 (slice 207, top 1,886) | N12 |
| Hold buffers on the 100 worst setup paths | none (grade goal) | - | top 12 on 6 paths, slice 4 on 2 paths | N12, own script |
| Clock insertion, mean at SS | top about 330 ps, slice about 220 ps | top 468.0 ps, slice 271.7 ps | top 339.6 ps, slice 204.5 ps | N14, N13 |
| Port registers from the mean | at most 50 ps at 1.0 GHz | at most 15.0 ps | top 11.4 ps, slice 12.7 ps | N14, N13 |
| Static IR drop | 2% top, 1% slice | top 1.27%, slice 0.44% | top 1.04% (estimate) | N14 |
| Utilization | 56% within one point | slice 55.3%, top 56.1% | slice 56.1%, top 55.6% | N12 |
| Outline | about 1.3:1, channels at most 10 um | 276.588 x 212.76 um | 272.376 x 209.52 um, 1.300:1, slice 184.842 x 48.87 um | N12 |
| SLVT share | at most 28% of cells | 3.0% | at most 6.0% | N12, own script |
| ECO margin at SS | 150 ps at change 1's and change 2's endpoints | - | 341.5 ps (hit vector), 194.2 ps or more (change 2) | N15, own script |
| A1 changes | at most 30 gates, metal only | 4 OR2; 15 cells | 4 OR2; 16 cells (11 gates, 2 flops, 3 buffers), both proved equal | N15 |
| GDS below M1 | A1 equal to A0 | identical | identical on 16 layers at both levels | N15, own script |
| PDE hit latency, throughput | at most 5 cycles, at least 190 | 4, 200 | 4, 200 | N13, N14 |
| Spare cells on the final layout | at least 3%, within 25 um | 2.900% and 2.937% (missed) | slice 3.020%, top 3.080%, worst distance 15.6 and 21.5 um; one slice group and three top groups with no cell within 25 um | G1, own script |

Closed for the grade: its configurations and build targets; the clock tree
in SLVT buffers; scan chains stitched by clock-leaf arrival with each
synchronizer's stages together; SRAM clocks one level earlier; a minimum
input delay per slice pin group that the top guarantees; the slices
levelled with the top's registers; outlines at 56%; the M7 straps on the
grade's slices; both A1 changes with their equivalence proofs and GDS
comparison; SIGNOFF PASS of all four configurations of the grade, each in
a whole run of its own and again in release 1.1 (run R2) (A1: setup +32.4 ps and +42.9 ps, hold +9.1 ps and
+5.4 ps); the review of the grade's section (rows G1 to G8 and V1 to V5
of the design review).

Open for the grade: the link capture
registers on an early branch (the top's link inputs hold 1,850 of its
1,886 hold buffers, and six L2 input paths among the 100 worst setup paths
carry them); the planned 1,000 flops a chain, which 25 chains for 26,293
flops cannot reach (the testbenches fix the scan ports at 25 bits); the
slices off the 2.16 um grid (review row V2), which the released layout
keeps. Closed in release 1.2: the reset length rule is restated from its
governing path, 26 cycles at 1.000 ns against the 32 kept (review row V5),
and the top's placement report counts the slice budget from its own
grade's period (commit 69f4f1b).

## Release 1.2: B0, the cost-down revision of the 850 MHz block, and B1

B0 keeps release 1.0's function, clocks, budgets and testbenches, removes
the hold buffers at their causes, shrinks both outlines for the die-area
goals of 9,080 and 57,900 um2, and gates 36 more register groups to lower
the cells' power (specification, section B0 cost-down revision). B1 makes
the two A1 changes on B0's routed databases with B0's spare cells. Both are
built on their own with `make GRADE=b0` in build/flow_b0 and build/eco_b0;
B0's changed modules are copies in rtl/b0 that only B0's design files list.
Releases 1.0 and 1.1 are unchanged.

Release 1.2 is made from commit 1ac1d45 (tag release-1.2): one `make
signoff` from a clean checkout of that commit with an empty build folder
(run R3, runs/release_12.rst, 259 minutes) rebuilt release 1.0 with the
final DEF files of run P1, the grade with those of runs N12 and N15, and B0
and B1 with those of run Q9, and gave SIGNOFF PASS at the release bars for
all twelve configurations, with the own checks, GDS comparisons, hand-off
views and pictures of all three releases passing. The commits after 1ac1d45
change records and documents only. B0's slice is the database of commit
1dea701 (run Q3), its top that of commit 19e2715 (run Q8), rebuilt together
from commit aa6adec (run Q9) and again in R3. The figures below come from
the runs in the last column (runs/b0.rst, runs/b0_paths.rst) and from the
release 1.0 baseline in runs/power_baseline.rst.

![Routed top of B0](runs/layout_top_b0.png)

| Target | Goal | Release 1.0 | B0 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | all four configurations | all four: `ptw_slice_b0`, `korat_ptw_b0`, `ptw_slice_b1`, `korat_ptw_b1` | Q5, Q10, Q11, Q12, R3 |
| Setup, SS, 5% OCV, 35 ps | slack >= 0 | slice +52.7 ps, top +81.8 ps | slice +60.0 ps, top +136.5 ps; B1 +58.6 ps and +136.5 ps | Q5, Q10, Q11, Q12 |
| Hold, SS and FF, 8 ps | slack >= 0 | slice +7.8 ps, top +1.1 ps | slice +11.2 ps, top +6.3 ps; B1 +11.2 ps and +6.7 ps | Q5, Q10, Q11, Q12 |
| Flat timing | slack >= 0 | setup +60.9 ps, hold +3.9 ps | setup +80.2 ps, hold +9.9 ps, both modes | Q9, own script |
| Die area | slice at most 9,080 um2, top at most 57,900 um2 | 9,360 and 58,847 um2 | 9,043 and 56,912 um2 | Q5, Q10 |
| Outline | about 1.3:1, slices on the 2.16 um grid | 276.588 x 212.76 um | 269.892 x 210.87 um (1.28:1), slice 189.216 x 47.79 um on a 51.84 um pitch | Q8 |
| Sign-off power | at most release 1.0's, 25.52 and 129.41 mW | 25.52 and 129.41 mW | 25.03 and 126.02 mW | Q5, Q10 |
| Cells' power, sign-off runs | at least 10% below release 1.0 | slice 2.017 mW, top 12.532 mW | slice 1.525 mW (-24.4%), top 11.107 mW (-11.4%) | Q5, Q10 |
| Cells' power, random runs | reported | slice 2.589 mW, top 8.673 mW | slice 2.089 mW (-19.3%), top 6.830 mW (-21.3%) | W3, W4 |
| Hold buffers | at most 4,700 in the block | 14,066 | 2,951 (164 a slice, 2,295 at the top) | Q9, Q14 |
| Hold buffers on the 100 worst setup paths at SS | none at either level | top: 4 on the worst path | slice none; top 126 on 55 paths (missed, trials Q15 to Q17) | Q14 |
| Clock insertion, mean at the port registers | - | top 468.0 ps at SS | top 318.6 ps (SS), 196.7 ps (FF); slice 207.6 ps, 128.8 ps; spread at most 12.7 ps (band 58.8 ps) | Q5, Q10 |
| Static IR drop | 2% top, 1% slice | top 1.27%, slice 0.44% | top 0.90%, slice 0.45% (estimates) | Q5, Q10 |
| Utilization | 56% within one point | slice 55.3%, top 56.1% | slice 55.9%, top 56.2% | Q3, Q8 |
| SLVT share | at most 28% of cells | 3.0% | slice 2.6%, top 4.2% | Q9, own script |
| Clock gates | test enable on `scan_en` | - | 40 in the slice, 121 at the top, all on `scan_en` | Q9, own script |
| ECO margin at SS | 150 ps | - | hit vector 492.5 ps, fault response 538.2 ps, LLB write 305.8 ps; B1's POISON flop 641.0 ps | Q9, own script |
| A1 changes on B0 | at most 30 gates, metal only, proved equal | 4 OR2; 15 cells | 4 OR2 a slice; 15 cells; both levels proved equal | Q9, R3 |
| GDS below M1 | B1 equal to B0 | identical | identical on 16 layers at both levels | Q13, R3 |
| Mutants on B0's RTL | 85% of 30, 70% of 20 | 29 and 20 | 29 of 30 and 20 of 20 at both levels | CI |
| PDE hit latency, throughput | at most 5 cycles, at least 190 | 4, 200 | 4, 200 | Q5, Q10 |
| Spare cells on the final layout | at least 3%, within 25 um | 2.900% and 2.937% (missed) | slice 3.237%, top 3.005%, worst distance 15.6 and 16.1 um, no group out of reach | G1, own script |

Closed for B0 and B1: the locked limits copied; the configurations,
constraints and outlines with slices on the 2.16 um grid; the power
baseline of release 1.0 with its breakdown and the scripts that make it;
36 more clock gates with the own check of their test enables and count;
the section of the specification with review rows D1 to D8 and R1 to R10;
SIGNOFF PASS of all four configurations, each in a whole run of its own
and again in release 1.2; both A1 changes on B0 with their equivalence
proofs and GDS comparison; the random power runs of both levels; the worst
paths, hold-buffer groups and clocks of both levels (Q14); the grade's two
small items, the top's placement report that now counts the slice budget
from its own grade's period (commit 69f4f1b) and the reset length rule
restated from its governing path (review row V5).

Open for B0: the top's 100 worst setup paths carry hold buffers, 126 on 55
paths on `core_rsp_ready` and `l2_fill_id` (+128 to +163 ps at SS). The
repair pads the core port's `rsp_taken` and `core_rsp_valid` registers,
which miss hold at FF by about 9 ps without buffers, on the port's net
ahead of the input buffer, so every path from that port carries the
buffers. Three trials (runs Q15 to Q17, runs/b0.rst section 7) reached at
best 71 buffers on 36 paths; none is in the release. The top's outline is
1.28:1 against the plan's 1.30:1, which at B0's content fills only 53.6%
(run Q7); the specification's "about 1.3:1" holds. A bench case at the
reset rule's minimum length is not written, since the locked bench fixes it
at 32 cycles. The spare check on the final DEF (review row R2) is closed in
release 1.3.

## Release 1.3: the spare target on the final layouts

Every earlier release counted its spare cells on the placed DEF, where the
group count is set. Release 1.3 measures the target on the database that
tapes out (specification, section Spare cells on the final layouts). The
own check `scripts/check_spares.py` reads each level's final DEF and
netlist and gives the share of spare gates and flops without their tie
cells, the worst distance from a cell to a group's farthest cell, the
groups with no cell within 25 um, and the spare flops off a clk leaf or out
of a clk chain. It runs in the own checks of every A0 and B0 level in `make
signoff`, reports the spares left on A1 and B1, and fails in `make ci` on
each bad layout of tests/cases/spares. The hand-off lists every spare cell
of each level (LEVEL.spares.csv), with the cells that each A1 change took.

Run G1 (runs/spares.rst) measured the final layouts of run R3 with the
check of commit b68251a. Every final DEF had the checksum of its release
record.

| Level | Release 1.0 | Grade (1.1) | B0 (1.2) |
|---|---|---|---|
| Slice share | 2.900% (missed) | 3.020% | 3.237% |
| Top share | 2.937% (missed, 3.036% with tie cells) | 3.080% | 3.005% |
| Worst distance, slice and top | 14.9 and 21.8 um | 15.6 and 21.5 um | 15.6 and 16.1 um |
| Groups with no cell within 25 um | none | 1 in the slice, 3 at the top | none |
| Spare flops off a clk leaf or out of a clk chain | none | none | none |
| Share left after the A1 changes | 2.888% and 2.914% | 3.006% and 3.055% | 3.223% and 2.981% |

The grade and B0 meet the target, so neither is laid out again and every
configuration keeps the database of its release. Release 1.0's two levels
are listed misses.

Release 1.3 is made from commit 7887acc (tag release-1.3): one `make
signoff` from a clean checkout of that commit with an empty build folder
(run R4, runs/release_13.rst, 267 minutes) gave SIGNOFF PASS at the release
bars for all twelve configurations, with every final DEF file at its run-R3
checksum. Of the summary's 30 steps, 29 pass and release 1.0's own checks of
A0 are open with the two listed spare misses. The commits after 7887acc
change records and documents only. Figures other than the spares are those
of run R3, since no layout changed.

Closed in release 1.3: the check with its bad inputs, the listed misses and
the open state of the release summary, the measurement of all twelve final
layouts (G1), the hand-off inventory, review rows K1 to K8 and R2 of B0, and
the clean release run (R4).

Open: release 1.0's spare share (2.900% and 2.937%), kept as released.

## Release 1.4: C0, the 850 MHz block with its arrays in the register-file macro, and C1

C0 is B0 with its 25 arrays of 128x64 (six in each slice, the LLB tag at the
top) in the kit's register file `fakeregfile_128x64` in place of the SRAM,
and with outlines derived again from its content at 56% (specification,
section C0 register-file derivative). Each register file is driven as a
single-port array, its write mask tied high, and each of its two clock pins
comes through a clock gate on its own port's access with `scan_en` as test
enable. C1 makes the two A1 changes on C0's routed databases with C0's own
spares. Both are built with `make GRADE=c0` in build/flow_c0 and
build/eco_c0; C0's own copies of the wrapper, `ptw_pde_cache` and `ptw_llb`
are in rtl/c0, on top of B0's selection. Releases 1.0 to 1.3 are unchanged:
all twelve final layouts of releases 1.0 to 1.3 were rebuilt with the
shared scripts of the working trees between commits c6e4e84 and 2bbcbbc,
each at its recorded DEF checksum (runs/c0.rst, section 8).

C0 and C1 are signed off in the development runs Z6, Z10, Z13 and Z14
(runs/c0.rst), all four with SIGNOFF PASS and `--record`, which wrote their
rows of runs/signoff.csv. Release 1.4 itself is not yet made: its two clean
runs of one commit, `make signoff-c0` and `make signoff-released`, each in a
session of its own, have not been run, and the tag release-1.4 is not set.
The figures below come from the runs named in the last column.

| Figure | C0 | B0 (release 1.2) | Goal | Run |
|---|---|---|---|---|
| Die area, slice and top | 8,165 and 53,298 um2 | 9,043 and 56,912 um2 | at most 8,350 and 54,300 | Z6, Z10 |
| Top outline | 260.766 x 204.39 um, 1.276:1, 1.89 um channels | 269.892 x 210.87 um, 1.280:1 | about 1.3:1, channels at most 10 um | Z4 |
| Utilization, slice and top | 55.8%, 56.1% | 55.9%, 56.2% | 56% within one point | Z3, Z4 |
| Setup at SS, slice and top | +76.0, +131.2 ps | +60.0, +136.5 ps | slack >= 0 | Z6, Z10 |
| Hold at SS and FF, slice and top | +12.2, +5.4 ps | +11.2, +6.3 ps | slack >= 0 | Z6, Z10 |
| Flat timing across the hierarchy | setup +80.0 ps (SS), hold +6.4 ps (FF), both modes | setup +80.2, hold +9.9 ps (Q9) | slack >= 0 | Z15, own script |
| Sign-off power, slice and top | 13.493, 78.54 mW (model's arrays 3.008 and 6.042 mW) | 25.032, 126.02 mW | at most 25.52 and 129.41 | Z6, Z10 |
| Cells' power, slice and top | 1.486, 11.025 mW | 1.525, 11.107 mW | no higher than B0's | Z6, Z10, own script |
| Cells' power, random runs | 2.041, 6.674 mW | 2.089, 6.830 mW | no higher than B0's | Z16, Z17 |
| Hold buffers in the block | 2,897 (174 a slice, 2,201 top) | 2,951 | at most 4,700 | Z3, Z4 |
| SLVT share, slice and top | 2.3%, 4.0% | 2.6%, 4.2% | at most 28% | Z15, Z4 |
| Spares on the final layout | 3.231%, 3.064% | 3.237%, 3.005% | at least 3.0%, within 25 um | Z15 |
| Clock arrival at the port registers, SS | slice 196.9 ps, top 309.9 ps | 207.6, 318.6 ps | port skew at most 58.8 ps | Z6, Z10 |
| ECO margin at SS | hit vector 424.9 ps, LLB writes 230.1 ps, fault response 528.2 ps | 492.5, 305.8, 538.2 ps | at least 150 ps | Z15 |
| Mutation checks | slice 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | 29 of 30 and 20 of 20 at both levels | 85% and 70% | Z6, Z10 |
| C1 changes | change 1: 4 OR2 a slice; change 2: 15 cells (11 gates, 2 flops, 2 buffers) | 4 OR2; 15 cells | at most 30 gates, no cell added, moved, resized or removed | Z11, Z12 |
| C1 GDS below M1 | identical on 16 layers at both levels | identical | equal to C0 | Z15 |

Closed in C0: the configurations, settings, constraints and design files of
C0 and C1 (`make GRADE=c0`, `make signoff-c0`, `make record-c0`, `make
ci-c0`), the register file's model with its cases, C0's RTL copies with the
locked benches and mutant bars on them, the specification section and its
two reviews (rows RF1 to RF5 and RV1 to RV12), the layouts Z3 and Z4, their
sign-off, own checks, ECO margins and C1, and `make signoff-released` for
the twelve configurations of releases 1.0 to 1.3.

Open:
- Release 1.4's two clean runs and its tag, each to start early in a
  session of its own.
- The top's cells' power is below B0's by 0.7% on the workload, a margin
  smaller than the 1.6% by which one spare-count change moved it (runs Z4
  and Z5); with 3.1% of spares aimed at the top, as the specification asks,
  it was 0.8% over, so the top keeps the count that ends at 3.064%.
- Two mutants of C0's array wrapper survive the locked benches: slice
  mutant 109 (`ce` stuck at 1 in the read term, so an array reads on idle
  cycles) and top mutant 4 (`we` stuck at 1 there, so one tag array never
  reads). Neither changes what the benches can see; the wrapper's own
  bench in tests/cases/regfile_wrapper catches both (`make
  regfile-wrapper-cases`, in `make ci`), on the read clock's pulses and the
  macro's read enable.

## Status

The latest release of each design is listed below. Every release rebuilds
from its commit with `make signoff`, and every final DEF file of releases
1.0 to 1.3 has the checksum recorded in run R3.

| Design | Latest release | Commit and run | State |
|---|---|---|---|
| A0 and A1, 850 MHz | 1.0, with the spare measurement of 1.3 | d59bc4d (R1), 7887acc (R4) | released; spare share 2.900% and 2.937%, listed misses |
| 1.0 GHz grade and its A1 | 1.1, with the spare measurement of 1.3 | bcb38ed (R2), 7887acc (R4) | released |
| B0 and B1, 850 MHz cost-down | 1.2, with the spare measurement of 1.3 | 1ac1d45 (R3), 7887acc (R4) | released |
| C0 and C1, 850 MHz register-file derivative | none yet (release 1.4 in progress) | development runs Z1 to Z17 | signed off in development runs; the two clean release runs are open |

Open across the project:
- Release 1.4's two clean runs of one commit (`make signoff-c0` and `make
  signoff-released`), each early in a session of its own, and the tag.
- Release 1.0's spare share on its final layouts, 2.900% in the slice and
  2.937% at the top (run G1), kept as released and listed in signoff/pending.
- From release 1.2: hold buffers on the top's 100 worst setup paths (126 on
  55 paths in B0), the top at 1.28:1 against the plan's 1.30:1, and no bench
  case at the reset rule's minimum, since the locked bench fixes 32 cycles.
- From release 1.4: C0's top cells' power is 0.7% below B0's, inside the
  spread of one spare-count change (runs Z4 and Z5).

### Release 1.0 in detail

Closed in release 1.0: the A0 closure (both outlines re-derived for a 1.30:1
top, the six findings F1 to F6, the clean `make signoff` of A0 in run C3);
the A1 specification with its review (rows A1-1 to A1-7); the A1 patches in
eco/, whose benches pass at both levels beside the unpatched A0 benches;
both ECO scripts with every spare cell recorded (runs/a1_eco.rst); the A1
slice and top proved equal to their patched RTL; the GDS comparison below
M1; the hand-off views (`make handoff`); release 1.0 (run R1).

Closed after the release, with release 1.0 unchanged (no RTL, constraint or
layout input differs from commit d59bc4d):

- The benches that the next job takes are those of commit f684717. Run B1
  (runs/bench_runs.rst) ran lock, design, bench, coverage and mutants on
  all four configurations: all pass, 29 of 30 and 20 of 20 mutants each,
  coverage 100% in the slice and 99.7% of lines and 99.6% of branches at
  the top. The release's survivors 0, 11, 15 and 27 are caught.
- Survivor 29 (slice) is proved equivalent to the RTL in the functional
  mode, both ways with `scan_en` held low (run M1, `make mutant-proofs`,
  part of `make ci`).
- Survivor 7 (top) cannot be seen at the top's ports: the sequencer reads
  slice acknowledges only while a command runs, and all four slices answer
  the first command after reset in the same cycle (runs/bench_runs.rst
  gives the reasoning from the RTL). The slice bench catches it. The top
  bench gained a check that no shootdown completes before every slice can
  have answered, and a shootdown of each kind in the first cycle after
  reset; both stay, and both fail on the same change made in all four
  slices.
- The worst paths of each level (run P1, runs/worst_paths.rst) and where
  the 14,066 hold buffers sit and why (run H1, runs/hold_buffers.rst).

Open: release 1.0's spare share on its final layouts, 2.900% in the slice and
2.937% at the top (run G1), listed in signoff/pending; nothing else. POISON is STATUS bit 0, which the
A0 register map reserves for it, because bit 1 has been L2_ERROR since A0
(Korat-PTW Interface Specification, section 8).

Noticed and left as they are: the top's hold at FF is thin (+1.1 ps at
sign-off, +3.9 ps flat), on the LLB data SRAM's write data (run P1); the top's
worst setup path carries four hold buffers, 155 ps at SS (run P1); the
reference pin from which the port budgets count arrives below the registers'
mean clock arrival (231.7 against 254.4 ps at FF at the top), which adds to
the inputs' hold buffers, and the cause was not looked into (runs P1, H1); the longest
top scan chain has 1,257 flops against the planned 1,000; the three SPEF
files of a level hold one extraction under each corner's name, because the
kit has one set of RC rules; the GDS comparison does not reach inside the
SRAM macros, which have no layout in the platform; the top's equivalence
check runs with the pulse guard off, so glitches and crossings there rest on
the sign-off command's crossings check; survivor 7 has no top test and no
proof of the top, only the reasoning and the slice bench's test; the top
bench has twelve runs, the most that the sign-off command takes; run in four
states from time 0 by the simulator, the top bench's reset check sees
`core_rsp_valid` unknown at the second clock edge, because `rst_n` starts low
without a falling edge (the sign-off command runs it in two states).

Figures that rest on the SRAMs' typical-only Liberty view (power, IR drop,
SRAM path timing, the SRAMs' hold times) are estimates.

## Using the repository

The project needs the installed sign-off command `signoff`, the tools listed
in [tools/README.rst](tools/README.rst), Verilator, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, KLayout's Python
module for the layout picture, and Python 3. `build/` holds every result and
is never committed.

Test command: `make ci`

| Target | Result |
|---|---|
| `make ci` | lint, both testbenches and their mutants under sign-off, slice through placement with its equivalence check, top through placement, the mutant proofs, constraint checks of both levels |
| `make -f tools/tools.mk final-top` | both levels from RTL to GDS |
| `make signoff` | release 1.0, then the 1.0 GHz grade, B0 and B1, and C0 and C1: A0 (B0, C0) of both levels to GDS, both A1 changes (B1, C1) with their equivalence checks, sign-off of the configurations at the release bars, own checks on A0 and A1, GDS comparison, hand-off views, pictures; the summary of all sixteen configurations is in build/release/summary.txt |
| `make record` | whole sign-off runs of all four configurations that write their figures to runs/signoff.csv |
| `make signoff-1ghz` | the 1.0 GHz grade alone, as `make signoff` does it for release 1.0, with its steps in build/release and their summary in build/release/summary_1ghz.txt; `make signoff` runs it after release 1.0, and build/release/summary.txt covers both |
| `make record-1ghz` | whole sign-off runs of the grade's four configurations that write their figures to runs/signoff.csv (also `make record GRADE=1ghz`) |
| `make ci-1ghz` | the grade's part of `make ci`: slice through placement with its equivalence check, top through placement, constraint checks of both levels |
| `make signoff-b0`, `make record-b0`, `make ci-b0` | the same for B0 and B1 (`ci-b0` also lints B0's RTL, runs its bench mutants and makes the A1 copies); `make GRADE=b0` with a target builds B0 in folders that end in `_b0` |
| `make signoff-c0`, `make record-c0`, `make ci-c0` | the same for C0 and C1 (`ci-c0` also lints C0's RTL, runs its bench mutants and makes the A1 copies); `make GRADE=c0` with a target builds C0 in folders that end in `_c0` |
| `make signoff-released` | `make signoff` without C0 and C1: the twelve configurations of releases 1.0 to 1.3 |
| `make GRADE=c0 eco-margin` | worst setup slack at SS at the endpoints of both metal changes (`ECO_MARGIN_DESIGN=a1` for C1), in build/records_c0 |
| `make regfile-model-cases`, `make regfile-wrapper-cases` | the register file's model and C0's array wrapper on their good and bad cases in tests/cases (also in `make ci`) |
| `make GRADE=1ghz` and a target | that build, check, hand-off or record target on the 1.0 GHz grade, with its own settings and constraints, in build folders that end in `_1ghz` (build/flow_1ghz, build/eco_1ghz, build/own_checks_1ghz, build/handoff_1ghz, build/records_1ghz) |
| `make a1-stages` | both A1 changes and their equivalence checks, on the A0 databases of the build folder |
| `make handoff` | hand-off views and spare inventory of A0 and A1 in build/handoff |
| `make own-checks-slice own-checks-top` | the project's own sign-off scripts |
| `make mutant-proofs` | each listed slice mutant proved equal to the RTL with `scan_en` low (also in `make ci`) |
| `make path-runs worst-paths` | sign-off slack and flat timing of the A0 layouts, and digests of their worst paths in build/records |
| `make -j3 hold-buffers` | the worst paths through every hold buffer of both levels, grouped, in build/records |
| `make bench-case-top bench-case-slice` | one run of each bench in the simulator from a zero start; `make bench-case-shootdown-early`, `bench-case-survivor7-top` and `bench-case-survivor7-slice` run the bad inputs of tests/cases and fail |
| `make spare-cases` | the spare check on the good and bad layouts of tests/cases/spares (also in `make ci`) |
| `make model` | protocol model (outside CI, needs the rumur package) |

## Documents

- [doc/plan.rst](doc/plan.rst): the block specification
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/README.rst](runs/README.rst): the runs table and the run records
- [model/README.rst](model/README.rst): the protocol model
