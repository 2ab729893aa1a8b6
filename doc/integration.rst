.. ===========================================================================
.. integration.rst  Korat-PTW notes for chip integration
.. ===========================================================================

###############################
Korat-PTW Integration Notes
###############################

.. sectnum::
   :suffix: .

=====
Block
=====

``korat_ptw`` is delivered as one hard macro per four-core cluster. It contains
four instances of the hardened slice ``ptw_slice`` and the top's own logic and
SRAMs, about 118,000 placed cells (4 x 16,706 in the slices and 50,971 at the
top) and 27 SRAMs in all. The outline is 270.27 x 218.16 um (1.24:1). The core links are on the north
edge, the L2 link on the south edge, and invalidation, APB, scan, clocks and
resets on the west edge. The east edge has no pins.

=================
Clocks and resets
=================

The block takes two clocks and two resets at its boundary, listed below. No
clock is divided or generated inside the block.

=========  =================  ==================================================
Pin        Frequency          Requirement
=========  =================  ==================================================
clk        850 MHz            cluster clock, shared with the cores and the L2
pclk       100 MHz            APB clock, no phase relation to ``clk`` needed
rst_n      async, active low  held for at least 32 ``clk`` cycles
presetn    async, active low  held for at least 2 ``pclk`` cycles
=========  =================  ==================================================

Both resets are synchronized inside the block, so they can be driven from any
source. Either can be asserted alone. While ``rst_n`` is low, every request,
walk and shootdown in flight is discarded without a response, so the cores and
the shootdown source must be reset with the block, or must not wait for those
responses. ``presetn`` alone resets only the APB slave. The behaviour of each
reset at the ports is given in the Korat-PTW interface specification, section
Resets.

In the shift mode both ``clk`` and ``pclk`` run at 100 MHz from the tester.

===========================
Interface budgets and rules
===========================

The block is closed against the input and output delays below, in the
functional mode. The driver and load are the values assumed at the pins.

=============================  ======  ======  ==========  =======
Interface                      Edge    Delay   Driver      Load
=============================  ======  ======  ==========  =======
``core_req_``, ``core_rsp_``   north   588 ps  BUFx4       10 fF
``l2_req_``, ``l2_fill_``      south   470 ps  BUFx4       3 fF
``inv_req_``, ``inv_done``     west    530 ps  BUFx4       5 fF
``apb_``                       west    4.0 ns  BUFx4       5 fF
=============================  ======  ======  ==========  =======

The delay is the part of the cycle used outside the block. Every link is
registered inside the block next to its pins.

The L2 must meet three rules that the block relies on.

* Every fill returns within 256 ``clk`` cycles of its request's handshake.
  The block issues no L2 request for 256 cycles after ``rst_n`` is released,
  and it drops a fill whose ID is not outstanding.
* ``l2_fill_valid`` has no ready. The block accepts a fill in any cycle, in any
  order of IDs.
* A request with ``l2_req_atomic`` set is a compare-and-update of one 64-bit
  word, performed atomically against every other agent, and its fill returns
  the sector as it stands after the operation.

``l2_fill_poison`` must be connected in A0, although A0 ignores it, because
the A1 respin cannot add a pin.

The cores must not make ``core_rsp_ready`` depend on ``inv_done``, because
``inv_done`` waits for the cores to accept the responses of older walks.

=====
Power
=====

The block's top power straps are on M7 and run north to south over the whole
outline, across the slices. The chip grid connects to them from M8. The slices
are fed through their own M6 straps, which the M7 straps cross.

The block uses the whole static IR-drop limit of 3% per rail, shared as 2% in
the top grid and 1% inside each slice. The chip's own drop down to the M7
straps must be budgeted outside this figure. The analysis assumes 1.5 mW per
128x64 SRAM and 3 mW per 64x256 SRAM, 43.5 mW of SRAM power for the block, and
the logic power of the throughput workload.

===============
Hand-off views
===============

The Makefile of the repository builds the views below for both A0 and A1 from
the signed-off routed database.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        full layout, both slices merged into the top
LEF        outline, pins, M7 power straps as pins, obstructions up to M7
Liberty    timing model of the block at the SS and FF corners
Netlist    Verilog, hierarchical, four instances of ``ptw_slice``
SPEF       parasitics of the top and of the slice
SDC        constraints of the ``func`` and ``shift`` modes
=========  ==================================================================

The pin order and pin positions are the same in A0 and A1. The timing figures
of the SRAMs rest on a single typical view of each macro, so the Liberty
model's paths through them are estimates.

====
Scan
====

The block has 25 scan chains behind ``scan_en``, ``scan_in[24:0]`` and
``scan_out[24:0]``. Bits [15:0] are the slice chains (slice s, chain k at bit
4s+k), bits [23:16] the top's ``clk`` chains and bit 24 the top's ``pclk``
chain. The longest chain is a top ``clk`` chain of 1,256 flops, which takes
12.6 us to load at 100 MHz. Every clock gate is opened by ``scan_en``. The 14
flops of the seven reset synchronizers are the only flops outside the chains,
so ``rst_n`` and ``presetn`` must be held high during scan tests.

``scan_en`` is timed as a multicycle input, which may take eight functional
``clk`` periods to settle at every flop. The tester must leave at least
9.408 ns from each ``scan_en`` edge to the next rising edge of ``clk`` or
``pclk``. It can switch ``scan_en`` at any time after the last rising edge
that must see the old value. At the 100 MHz shift clock, a ``scan_en`` edge
must therefore come within 592 ps after a rising edge, or the cycle that
follows it must be stretched.

=======================
Metal-only respin (A1)
=======================

A1 adds two changes to A0 using only spare cells and metal. The rules below
hold for both.

* No placement changes, and no layer below M1 differs from A0. An XOR of the
  A0 and A1 GDS shows no difference below M1.
* Each change uses at most 30 gates, taken from the spare groups that were
  placed in A0. Change 1 uses 4 cells in each slice (16 on the die) and change
  2 about 8 cells at the top.
* Each change is proved equivalent to its patched RTL and signed off at the A0
  limits. The runs record the spare cells used.

Change 1 lets PDE cache entries marked shared match any ASID. It waits on the
operating-system vendor's approval and can be left out of A1 on its own.
Change 2 ends a walk with fault 2 when a leaf line returns with
``l2_fill_poison`` set, and sets STATUS bit 0. The outline, pins and power
grid are the same in A0 and A1, so the chip floorplan does not change.
