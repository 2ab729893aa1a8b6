# Korat-PTW

Korat-PTW is the page table walker of one four-core cluster of a server CPU.
It resolves 48-bit virtual addresses of 12-bit address spaces into 52-bit
physical frames through four-level radix tables with 4 KB, 2 MB and 1 GB
pages, for four cores at once, in ASAP7 at 850 MHz. The block has two levels:
the slice `ptw_slice`, a hardened partition placed four times with its PDE
cache, upper-level cache and four walkers, and the top `korat_ptw` with the
miss-status table, the leaf-line buffer, the memory queue, the shootdown
sequencer and the APB registers. It holds 27 SRAM macros.

![Routed top level: west column with the three LLB SRAMs, four slices stacked east of it](runs/layout_top.png)

A0 has passed sign-off at both levels: the slice and the top each gave
SIGNOFF PASS in a whole run of the sign-off command on the current layouts,
and the project's own checks pass. Those runs were made stage by stage, not
yet by one `make signoff` from a clean checkout, and the A1 metal-only
changes and the hand-off views are not done, so the release is **not signed
off**. The figures below come from the layouts built from commit a06ba6f
with the RTL of commit 0269ec8, and from the runs named in the last column
(the runs table is in runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 35 ps | slack >= 0 at 850 MHz | slice +59.7 ps, top +139.7 ps | S5, T5 sign-off |
| Hold, SS and FF, 8 ps | slack >= 0 | slice +6.7 ps, top +5.9 ps (FF) | S5, T5 sign-off |
| Flat timing across the hierarchy | slack >= 0 | setup +51.1 ps (SS), hold +5.7 ps (FF), both modes | C1, own script |
| Port budgets | core 588 ps, L2 470 ps, invalidation 530 ps, APB 4.0 ns | met (sdc and slack checks) | T5 sign-off |
| SLVT share | at most 28% of cells | slice 1.3%, top 2.4%, block 1.3% | own script |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.44%, top 1.73% (estimates) | S5, T5 sign-off |
| Utilization | 56%, spares included | slice 55.5%, top 55.9% | S5, T4 |
| Spare cells | >= 3% of cell area, within 25 um | slice 3.27% and 10.0 um, top 3.20% and 9.2 um | floorplan check |
| PDE hit latency | at most 5 cycles | 4 cycles (`pde_hit_cycles`) | slice bench |
| Throughput | up to two walks a cycle | 200 walks per 100 cycles (goal 190) | top bench, workload |
| Outline | about 1.3:1, channels at most 10 um | 270.27 x 218.16 um, 1.24:1, 2.16 um channels | T4 |
| Routing layers | M1 to M6 in slices, M7 at the top | met (routing check) | S5, T5 sign-off |
| Size | about 105,000 cells, 27 SRAMs | 4 x 16,706 + 50,971 = 117,795 placed cells, 27 SRAMs | S5, T4 |
| Metal-only A1 respin | two ECOs, at most 30 gates each | not started | |

The planned split of the size was 22,000 cells a slice and 17,000 at the top.
The slice synthesizes to 12,565 cells with the largest upper-level cache the
specification allows (24 entries), and the top to 37,878 cells, because the
24-entry miss-status table with two lanes and the memory queue are larger
than planned. The plan is corrected in the specification.

## Status

Closed: the specification, interface and review table; the protocol model;
the reference model and both testbenches (20 runs, coverage 99.7% of lines at
the top and 100% in the slice, mutants 29 of 30 at the top and 26 of 30 in
the slice); the RTL, frozen at commit 148caf6 with one later change whose
reason is in its commit; constraints for both modes; both levels from
synthesis to GDS; the whole sign-off of the slice and of the top (SIGNOFF
PASS at each); the project's own checks (scan shift through all 25 chains,
flat timing, SLVT share, floorplan, four-state reset).

Open: one `make signoff` from a clean checkout; the top's longest scan chain
(1,256 flops against the planned 1,000); hold at FF is thin (+5.7 ps flat);
the poison input is unread in the A0 netlist, so the A1 change 2 must connect
the port itself. Not started: the A1 metal-only ECOs, the hand-off views
target of the Makefile, and the release run.

Figures that rest on the SRAMs' typical-only Liberty view (power, IR drop,
SRAM path timing) are estimates.

## Using the repository

The project needs the installed sign-off command `signoff`, the tools listed
in [tools/README.rst](tools/README.rst), Verilator, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, KLayout's Python
module for the layout picture, and Python 3. `build/` holds every result and
is never committed.

Test command: `make ci`

| Target | Result |
|---|---|
| `make ci` | lint, both testbenches and their mutants under sign-off, slice through placement with its equivalence check, top through placement, constraint checks of both levels |
| `make -f tools/tools.mk final-top` | both levels from RTL to GDS |
| `make own-checks-slice own-checks-top` | the project's own sign-off scripts |
| `make model` | protocol model (outside CI, needs the rumur package) |

## Documents

- [doc/plan.rst](doc/plan.rst): the block specification
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/README.rst](runs/README.rst): the runs table and the run records
- [model/README.rst](model/README.rst): the protocol model
