# Korat-PTW

Korat-PTW is the page table walker of one four-core cluster of a server CPU. It resolves 48-bit virtual addresses of 12-bit address spaces into 52-bit physical frames through four-level radix tables with 4 KB, 2 MB and 1 GB pages, for four cores at once, in ASAP7 at 850 MHz. The block has two levels: the slice `ptw_slice`, a hardened partition placed four times with its PDE cache, upper-level cache and four walkers, and the top `korat_ptw` with the miss-status table, the leaf-line buffer, the memory queue, the shootdown sequencer and the APB registers. It holds 27 SRAM macros.

![Routed top level of A0 with the walk mends: west column with its cells and the three LLB SRAMs, four slices stacked east of it](runs/layout_top_16.png)

## Targets and results

The specification's targets are compared below with the designs on offer, which all carry the walk mends: A0 and the 1.0 GHz grade of release 1.6, and C0 of release 1.5. B0, which C0 replaces, is withdrawn, and its figures of release 1.2 are in the release notes. Each cell gives the figure with the mends first and, after "was", the figure of the design's earlier release, which lacks them. Each figure names its run in parentheses, and [runs/README.rst](runs/README.rst) gives each run's commit. Slice figures come first, then the top's. The slices were not laid out again, so their figures are those of their releases.

| Target | Specification | A0 (850 MHz, 1.6) | 1.0 GHz grade (1.6) | C0 (850 MHz, 1.5) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 35 ps | slack >= 0 | +52.7 ps slice (R1), +87.3 ps top (V4, R8); was +81.8 ps (R1) | +33.0 ps slice (N13, R9), +29.0 ps top at 1.0 GHz (R9); was +42.0 ps (N14) | +76.0 ps slice (Z6), +154.6 ps top (Y4) |
| Hold, SS and FF, 8 ps | slack >= 0 | +7.8 ps slice (R1), +1.6 ps top (V4, R8); was +1.1 ps (R1) | +9.1 ps slice (N13, R9), +7.5 ps top (R9); was +5.1 ps (N14) | +12.2 ps slice (Z6), +1.4 ps top (Y4) |
| Flat timing across the hierarchy | slack >= 0 | setup +60.9 ps, hold +3.6 ps (R8); was +60.9 and +3.9 ps (R1) | setup +21.4 ps, hold +6.9 ps (V5); was +38.7 and +3.0 ps (N12) | setup +80.0 ps, hold +6.5 ps (Y4) |
| SLVT share | at most 28% of cells | 0.7% slice, 2.6% top (R8); was 3.0% (R1) | 4.8% slice, 6.4% top (V5); was at most 6.0% (N12) | 2.3% slice, 4.0% top (Y4) |
| Static IR drop | 3% per rail (1% slice, 2% top) | 0.44% slice (R1), 1.27% top (V4), estimate; was 1.27% (R1) | 1.04% top (R9), estimate; was 1.04% (N14) | 0.47% slice (Z6), 0.47% top (Y4), estimate |
| Utilization | 56% within one point, spares included | 55.3% slice (S6), 57.0% top (V1, 56.97%); was 56.1% (T9) | 56.1% slice, 55.7% top (V2); was 55.6% (N12) | 55.8% slice (Z3), 56.6% top (Y1) |
| Die area | slice at most 9,450 um2, top at most 59,500 um2 | 9,360 and 58,847 um2, as release 1.0 (V4) | 9,033 and 57,068 um2, as release 1.1 (R9) | 8,165 (Z6) and 53,298 um2 (Y4), own goal 8,350 and 54,300 um2 |
| Top outline, aspect | about 1.3:1, channels at most 10 um | 276.588 x 212.76 um, 1.300:1, 2.16 um channels, as release 1.0 | 272.376 x 209.52 um, 1.300:1, as release 1.1 | 260.766 x 204.39 um, 1.276:1, 1.89 um channels (Z4, Y1) |
| PDE hit latency | at most 5 cycles | 4 cycles (V4) | 4 cycles (R9) | 4 cycles (Z6) |
| Throughput | at least 190 walks per 100 cycles | 200 (V4) | 200 (R9) | 200 (Y4) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 at both levels (V4) | 29 of 30, 20 of 20 at both levels (R9) | 29 of 30 and 19 of 20 slice (Z6), 28 of 30 and 20 of 20 top (Y4) |
| Metal-only respin | at most 30 gates a change, no cell added, moved, resized or removed | A1: 4 OR2 a slice (R1), 16 cells at the top (11 gates, 2 flops, 3 buffers) (V4); was 15 (R1) | A1: 4 OR2 (N15), 13 cells (9 gates, 2 flops, 2 buffers) (V5); was 16 (N15) | C1: 4 OR2 a slice (Z11), 16 cells (11 gates, 2 flops, 3 buffers) (Y4) |
| GDS below M1 | respin equal to its base | identical on 16 layers (R8) | identical on 16 layers (V5) | identical on 16 layers (Y4) |
| Spare cells on the final layout | at least 3% of cell area, every cell within 25 um of a group | 2.900% slice (G1), 2.876% top (V4), both missed and listed; was 2.937% (G1) | 3.020% slice (G1), 3.066% top (V5); was 3.080% (G1) | 3.231% slice, 3.027% top (Y4) |
| Hold buffers | at most 4,700 in the block (grade, B0, C0), none on the 100 worst setup paths (grade, B0) | 15,715 (V1); was 14,066 (H1) | 3,174 (V2), 31 on 11 of the top's worst paths, missed (V8); was 2,714, 12 and 4 on the worst paths (N12) | 3,469 (Z3, Y1) |
| Sign-off power | B0 and C0: at most release 1.0's | 25.52 mW slice (R2), 129.54 mW top (V4), estimate; was 129.41 mW (R2) | 29.95 mW slice (N13), 151.67 mW top at 1.0 GHz (R9), estimate; was 151.95 mW (N14) | 13.493 mW slice (Z6), 78.63 mW top (Y4), estimate |
| Cells' power, sign-off runs | B0: 10% below release 1.0, C0: no higher than B0 | 2.017 mW slice (R2), 12.665 mW top (V4); was 12.532 mW (R2) | not reported | 1.486 mW (Z6), 11.112 mW (Y4), top 0.05% over B0's 11.107 mW, missed and listed |
| Cells' power, random runs | reported | 2.589 mW slice (W1), 8.723 mW top (V11); was 8.673 mW (W2) | not reported | 2.041 mW (Z16), 6.697 mW (Y5) |

Release 1.6's A0 figures come from development run V4, the sign-off with `--record`, and from run R8, the clean `make signoff-a0` of commit ba06ca0, which rebuilt the same final DEF files. The grade's come from run R9, the clean `make signoff-1ghz` of commit 5887344, whose record checks compared with release 1.1's rows of runs/signoff.csv and passed. Commit 5887344 differs from ba06ca0 only in the list of designs that `make signoff` runs and in the targets table, and the commits after it change documents and records only; the tag release-1.6 is on the last of them. Power, IR drop and the timing and hold of paths at the SRAM and register-file macros rest on the macros' typical-only Liberty views, so they are estimates. The full tables of each release are in [doc/release_notes.rst](doc/release_notes.rst).

## Status

The latest release of each design is listed below. `make signoff` rebuilds releases 1.0 to 1.4 from their commit 4676dc3 (`make signoff-released`), then A0, the grade and C0 with the walk mends from this tree (`make signoff-a0`, `signoff-1ghz` and `signoff-c0`).

| Design | Latest release | Commit and run | State |
|---|---|---|---|
| A0 and A1, 850 MHz | 1.6, with the walk mends | ba06ca0 (R8), tag release-1.6, development runs V1 and V4 | released; spare share 2.900% slice and 2.876% top, listed misses |
| 1.0 GHz grade and its A1 | 1.6, with the walk mends | 5887344 (R9), tag release-1.6, development runs V2, V3, V5, V8 and V10 | released; hold buffers on the top's worst paths against its own goal |
| B0 and B1, 850 MHz cost-down | 1.2, without the walk mends | 1ac1d45 (R3), 7887acc (R4), 4676dc3 (R6) | withdrawn: C0 and C1 replace them at 850 MHz; the mended layout (runs V6, V7, V9) is not signed off |
| C0 and C1, 850 MHz register-file derivative | 1.5, with the walk mends | 8f45e74 (R7), tag release-1.5, development runs Y1 to Y5 | released; top cells' power 0.05% over B0's, listed miss |

Every design of this tree now carries the two mends of the top's RTL against the interface specification: a fill is used only when its read is outstanding, from the cycle after its handshake (section L2 link), and a fault is never given from a level-2 pointer buffered in the LLB (sections L2 link and Retries). Two top bench cases (in `+test=registers` and `+test=update`) fail without them and pass with them on every design, and run in each design's sign-off. Releases 1.0 to 1.4 as built at their commits keep both faults. Release 1.6 replaces them for A0 and the grade and release 1.5 for C0, and B0 is withdrawn. Their records stand, and `make signoff-released` rebuilds them. The A1 scripts of every design ran on the new layouts, so no ECO or metal-change script fell out of use.

The following items are open. Each is described in [doc/release_notes.rst](doc/release_notes.rst), section Open items.

- A0's spare share on its final layouts, 2.900% in the slice, which is release 1.0's, and 2.876% at the relaid top (run V4), listed in signoff/pending.
- Hold buffers on the grade's top's 100 worst setup paths, against its own goal of none: 31 on 11 paths (run V8).
- No bench case at the reset rule's minimum length, because the locked bench fixes 32 cycles.
- C0's top cells' power on the workload, 11.112 mW against B0's 11.107 mW of release 1.2 (run Y4), listed in signoff/pending.
- `make signoff-released` in its form that checks out 4676dc3 was tried up to its lock comparison, not in a whole run; runs R5 and R6 of that commit stand for it.
- Two mutants of C0's array wrapper that survive the locked benches and are caught by the wrapper's own bench.

C0 of release 1.5 is the design handed to chip integration (its views come from `make GRADE=c0 handoff`). It meets every target of the specification and misses only its own goal on the top's cells' power, by 0.05%. A0 misses the spare target on its final layouts (listed in signoff/pending), and the grade has hold buffers on its worst paths against its own goal.

## Using the repository

The project needs the installed sign-off command `signoff`, the tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, KLayout's Python module for the layout picture, and Python 3. `build/` holds every result and is never committed.

Test command: `make ci`

CI runs `make ci` in five lanes side by side, each a serial make in build folders of its own, with the flow at eight threads. The RTL lane runs the sign-off command's benches, mutants and coverage of every design one run at a time, because a coverage bench built beside a mutant bench once stopped it with "Text file busy", and it sets the time. The other four lanes take one design each through placement and its early checks. Clean clones with empty build folders took 19 minutes 15 seconds (1,155 s, commit d57d2be) and 23 minutes 51 seconds (1,431 s, commit 4e8199b, the same CI files) on this machine, against 31 minutes for the serial order of commit 6bd7c18. With the coverage of B0 and C0 added to the RTL lane, clean clones passed in 36 minutes 40 seconds (2,200 s, commit c40b176) and 28 minutes 51 seconds (1,731 s, commit 5887344), each while a whole sign-off ran beside it on the same cores; the four added coverage runs took 282 s of the first. With nothing else running, a clean clone of commit 51ae5ee passed in 26 minutes 32 seconds (1,592 s).

The main targets are listed below. The full table is in [doc/make_targets.rst](doc/make_targets.rst).

| Target | Result |
|---|---|
| `make ci` | lint, benches and mutants, both levels through placement, mutant proofs, constraint checks of every design, in five lanes |
| `make signoff` | `make signoff-released`, then `make signoff-a0`, `signoff-1ghz` and `signoff-c0` |
| `make signoff-released` | releases 1.0 to 1.4, all sixteen configurations, from commit 4676dc3 checked out beside the tree |
| `make signoff-a0` | A0 and A1 with the walk mends from RTL to sign-off, release 1.6 |
| `make signoff-c0` | C0 and C1 with the walk mends from RTL to sign-off, release 1.5 |
| `make record` | whole sign-off runs that write their figures to runs/signoff.csv |
| `make handoff` | hand-off views and spare inventory in build/handoff |
| `make -f tools/tools.mk final-top` | both levels from RTL to GDS |

## Documents

- [doc/plan.rst](doc/plan.rst): the block specification
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/release_notes.rst](doc/release_notes.rst): each release with its targets, figures and open items
- [doc/make_targets.rst](doc/make_targets.rst): every make target and its result
- [runs/README.rst](runs/README.rst): the runs table and the run records
- [model/README.rst](model/README.rst): the protocol model
