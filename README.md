# Korat-PTW

Korat-PTW is the page table walker of one four-core cluster of a server CPU.
It resolves 48-bit virtual addresses of 12-bit address spaces into 52-bit
physical frames through four-level radix tables with 4 KB, 2 MB and 1 GB
pages, for four cores at once, in ASAP7 at 850 MHz. The block has two levels:
the slice `ptw_slice`, a hardened partition placed four times, and the top
`korat_ptw` with the miss-status table, the leaf-line buffer, the memory queue,
the shootdown sequencer and the APB registers. It holds 27 SRAM macros.

![Top level after placement](runs/layout_top.png)

The design is **not signed off**. The figures below come from the runs named
in the last column, on commit `FIGURES_COMMIT`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 850 MHz, setup at SS with 5% OCV and 35 ps | RESULTS | |

## Status

Closed and open work is listed in [runs/README.rst](runs/README.rst), and every
miss stands in `signoff/pending` with its figure and cause.

## Using the repository

The project needs the installed sign-off command `signoff`, the tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and Python 3. `build/` holds every
result and is never committed.

Test command: `make ci`

| Target | Result |
|---|---|
| `make ci` | lint, both testbenches under sign-off, slice through placement with its equivalence check, top through placement, constraint checks of both levels |
| `make model` | protocol model (outside CI) |

## Documents

- [doc/plan.rst](doc/plan.rst): the block specification
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
