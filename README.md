# Korat-PTW

Korat-PTW is the page table walker of one four-core cluster of a server CPU. It resolves 48-bit virtual addresses of 12-bit address spaces into 52-bit physical frames through four-level radix tables with 4 KB, 2 MB and 1 GB pages, for four cores at once, in ASAP7 at 850 MHz. The block has two levels: the slice `ptw_slice`, a hardened partition placed four times with its PDE cache, upper-level cache and four walkers, and the top `korat_ptw` with the miss-status table, the leaf-line buffer, the memory queue, the shootdown sequencer and the APB registers. It holds 27 SRAM macros.

![Routed top level: west column with its cells and the three LLB SRAMs, four slices stacked east of it](runs/layout_top.png)

## Targets and results

The specification's targets are compared below with each released design and with C0 of release 1.5, laid out with the walk mends. Each cell names its run in parentheses, and [runs/README.rst](runs/README.rst) gives each run's commit. Slice figures come first, then the top's.

| Target | Specification | A0 (850 MHz) | 1.0 GHz grade | B0 (850 MHz) | C0 (850 MHz, release 1.5) |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 35 ps | slack >= 0 | +52.7 ps slice, +81.8 ps top (R1) | +33.0 ps slice, +42.0 ps top at 1.0 GHz (N13, N14) | +60.0 ps slice, +136.5 ps top (Q5, Q10) | +76.0 ps slice (Z6), +154.6 ps top (Y4) |
| Hold, SS and FF, 8 ps | slack >= 0 | +7.8 ps slice, +1.1 ps top (R1) | +9.1 ps slice, +5.1 ps top (N13, N14) | +11.2 ps slice, +6.3 ps top (Q5, Q10) | +12.2 ps slice (Z6), +1.4 ps top (Y4) |
| Flat timing across the hierarchy | slack >= 0 | setup +60.9 ps, hold +3.9 ps (R1) | setup +38.7 ps, hold +3.0 ps (N12) | setup +80.2 ps, hold +9.9 ps (Q9) | setup +80.0 ps, hold +6.5 ps (Y4) |
| SLVT share | at most 28% of cells | 0.7% slice, 3.0% top (R1) | at most 6.0% (N12) | 2.6% slice, 4.2% top (Q9) | 2.3% slice, 4.0% top (Y4) |
| Static IR drop | 3% per rail (1% slice, 2% top) | 0.44% slice, 1.27% top (R1, estimate) | 1.04% top (N14, estimate) | 0.45% slice, 0.90% top (Q5, Q10, estimate) | 0.47% slice (Z6), 0.47% top (Y4), estimate |
| Utilization | 56% within one point, spares included | 55.3% slice (S6), 56.1% top (T9) | 56.1% slice, 55.6% top (N12) | 55.9% slice (Q3), 56.2% top (Q8) | 55.8% slice (Z3), 56.6% top (Y1) |
| Die area | slice at most 9,450 um2, top at most 59,500 um2 | 9,360 and 58,847 um2 (R1) | 9,033 and 57,068 um2 (N13, N14) | 9,043 and 56,912 um2, own goal 9,080 and 57,900 um2 (Q5, Q10) | 8,165 (Z6) and 53,298 um2 (Y4), own goal 8,350 and 54,300 um2 |
| Top outline, aspect | about 1.3:1, channels at most 10 um | 276.588 x 212.76 um, 1.300:1, 2.16 um channels (R1) | 272.376 x 209.52 um, 1.300:1 (N12) | 269.892 x 210.87 um, 1.28:1 (Q8) | 260.766 x 204.39 um, 1.276:1, 1.89 um channels (Z4, Y1) |
| PDE hit latency | at most 5 cycles | 4 cycles (B1) | 4 cycles (N13, N14) | 4 cycles (Q5, Q10) | 4 cycles (Z6) |
| Throughput | at least 190 walks per 100 cycles | 200 (B1) | 200 (N13, N14) | 200 (Q5, Q10) | 200 (Y4) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 at both levels (B1) | release 1.0's RTL and benches, passed at sign-off (N13, N14) | 29 of 30, 20 of 20 at both levels (CI) | 29 of 30 and 19 of 20 slice (Z6), 28 of 30 and 20 of 20 top (Y4) |
| Metal-only respin | at most 30 gates a change, no cell added, moved, resized or removed | A1: 4 OR2 a slice, 15 cells (10 gates, 2 flops, 3 buffers) (E1, E2, R1) | A1: 4 OR2, 16 cells (11 gates, 2 flops, 3 buffers) (N15) | B1: 4 OR2 a slice, 15 cells (Q9, R3) | C1: 4 OR2 a slice (Z11), 16 cells (11 gates, 2 flops, 3 buffers) (Y4) |
| GDS below M1 | respin equal to its base | identical on 16 layers (R1) | identical on 16 layers (N15) | identical on 16 layers (Q13, R3) | identical on 16 layers (Y4) |
| Spare cells on the final layout | at least 3% of cell area, every cell within 25 um of a group | 2.900% slice, 2.937% top, missed and listed (G1) | 3.020% slice, 3.080% top (G1) | 3.237% slice, 3.005% top (G1) | 3.231% slice, 3.027% top (Y4) |
| Hold buffers | at most 4,700 in the block (grade, B0, C0), none on the 100 worst setup paths (grade, B0) | 14,066 (H1) | 2,714, with 12 top and 4 slice buffers on the worst paths, missed (N12) | 2,951 (Q14), 126 on 55 of the top's worst paths, missed (Q14) | 3,469 (Z3, Y1) |
| Sign-off power | B0 and C0: at most release 1.0's | 25.52 mW slice, 129.41 mW top (R2, estimate) | 29.95 mW slice, 151.95 mW top at 1.0 GHz (N13, N14, estimate) | 25.03 mW slice (Q5), 126.02 mW top (Q10), estimate | 13.493 mW slice (Z6), 78.63 mW top (Y4), estimate |
| Cells' power, sign-off runs | B0: 10% below release 1.0, C0: no higher than B0 | 2.017 mW slice, 12.532 mW top (R2) | not reported | 1.525 mW (-24.4%), 11.107 mW (-11.4%) (Q5, Q10) | 1.486 mW (Z6), 11.112 mW (Y4), top 0.05% over B0, missed and listed |
| Cells' power, random runs | reported | 2.589 mW, 8.673 mW (W1, W2) | not reported | 2.089 mW, 6.830 mW (W3, W4) | 2.041 mW (Z16), 6.697 mW (Y5) |

The C0 figures are those of its top laid out again with the two walk mends, signed off with `--record` in development run Y4 and again in run R7, the clean run of the release commit 8f45e74, with the same final DEF files; its slice is release 1.4's, with the same final DEF. Power, IR drop and the timing and hold of paths at the SRAM and register-file macros rest on the macros' typical-only Liberty views, so they are estimates. The full tables of each release are in [doc/release_notes.rst](doc/release_notes.rst).

## Status

The latest release of each design is listed below. `make signoff` rebuilds releases 1.0 to 1.4 from their commit 4676dc3 (`make signoff-released`) and C0 and C1 with the walk mends from this tree (`make signoff-c0`).

| Design | Latest release | Commit and run | State |
|---|---|---|---|
| A0 and A1, 850 MHz | 1.0, with the spare measurement of 1.3 | d59bc4d (R1), 7887acc (R4), 4676dc3 (R6) | released; spare share 2.900% and 2.937%, listed misses; lacks the walk mends |
| 1.0 GHz grade and its A1 | 1.1, with the spare measurement of 1.3 | bcb38ed (R2), 7887acc (R4), 4676dc3 (R6) | released; lacks the walk mends |
| B0 and B1, 850 MHz cost-down | 1.2, with the spare measurement of 1.3 | 1ac1d45 (R3), 7887acc (R4), 4676dc3 (R6) | released; lacks the walk mends |
| C0 and C1, 850 MHz register-file derivative | 1.5, with the walk mends | 8f45e74 (R7), tag release-1.5, development runs Y1 to Y5 | released; top cells' power 0.05% over B0's, listed miss |

Release 1.5 mends two faults of the top's RTL against the interface specification: a fill taken for a read that the L2 had not yet accepted, and a page fault given from a level-2 pointer buffered in the LLB with narrower permissions than the L2 (sections L2 link and Retries). The mends are in every RTL copy, and two top bench cases (in `+test=registers` and `+test=update`) fail before them and pass after them on every design. Only C0 and C1 are laid out with them (runs/release_15.rst), and their four configurations gave SIGNOFF PASS at the same limits in run Y4 and in run R7, a clean `make signoff-c0` of the release commit 8f45e74 (tag release-1.5). C0 and C1 of release 1.4 (4676dc3, tag release-1.4) lack the mends and are superseded. CI now runs the coverage of B0 and C0 as well.

The following items are open. Each is described in [doc/release_notes.rst](doc/release_notes.rst), section Open items.

- Releases 1.0 to 1.4 lack the walk mends. Their layouts keep both faults, and this tree's RTL of release 1.0, the grade and B0 carries the mends without a layout.
- C0's top cells' power on the workload, 11.112 mW against B0's 11.107 mW (run Y4), listed in signoff/pending. Two layouts that aimed to lower it drew 11.414 mW (runs Y2 and Y3).
- CI's time with the coverage of B0 and C0, not yet measured on a quiet machine.
- `make signoff-released` in its form that checks out 4676dc3 was tried up to its lock comparison, not in a whole run; runs R5 and R6 of that commit stand for it.
- Release 1.0's spare share on its final layouts (2.900% and 2.937%, run G1), kept as released and listed in signoff/pending.
- B0's hold buffers on the top's 100 worst setup paths (126 on 55 paths), its top at 1.28:1 against the plan's 1.30:1, and no bench case at the reset rule's minimum length.
- Two mutants of C0's array wrapper that survive the locked benches and are caught by the wrapper's own bench.

C0 of release 1.5 is the design handed to chip integration (its views come from `make GRADE=c0 handoff`). It meets every target of the specification and misses only its own goal on the top's cells' power, by 0.05%. B0, the 850 MHz design before it, misses only its own goal of no hold buffers on the top's 100 worst setup paths. A0 misses the spare target on its final layouts (listed in signoff/pending), and the 1.0 GHz grade has hold buffers on its worst paths against its own goal.

## Using the repository

The project needs the installed sign-off command `signoff`, the tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, KLayout's Python module for the layout picture, and Python 3. `build/` holds every result and is never committed.

Test command: `make ci`

CI runs `make ci` in five lanes side by side, each a serial make in build folders of its own, with the flow at eight threads. The RTL lane runs the sign-off command's benches, mutants and coverage of every design one run at a time, because a coverage bench built beside a mutant bench once stopped it with "Text file busy", and it sets the time. The other four lanes take one design each through placement and its early checks. Clean clones with empty build folders took 19 minutes 15 seconds (1,155 s, commit d57d2be) and 23 minutes 51 seconds (1,431 s, commit 4e8199b, the same CI files) on this machine, against 31 minutes for the serial order of commit 6bd7c18. With the coverage of B0 and C0 added to the RTL lane, a clean clone of commit c40b176 passed in 36 minutes 40 seconds (2,200 s) while a whole sign-off ran beside it on the same cores; the four added coverage runs took 282 s of it. Its time on a quiet machine has not been measured.

The main targets are listed below. The full table is in [doc/make_targets.rst](doc/make_targets.rst).

| Target | Result |
|---|---|
| `make ci` | lint, benches and mutants, both levels through placement, mutant proofs, constraint checks of every design, in five lanes |
| `make signoff` | `make signoff-released`, then `make signoff-c0` |
| `make signoff-released` | releases 1.0 to 1.4, all sixteen configurations, from commit 4676dc3 checked out beside the tree |
| `make signoff-c0` | C0 and C1 with the walk mends from RTL to sign-off |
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
