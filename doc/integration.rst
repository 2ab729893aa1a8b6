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
top) and 27 SRAMs in all. The outline is 276.588 x 212.76 um (1.30:1). The core links are on the north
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

The views of both levels and both revisions are built by ``make handoff``
from the final folders of the routed layouts. They are not kept in the
repository. Each revision and level is written to a separate folder, such as
``build/handoff/a1/korat_ptw/``, and ``make handoff-a0``, ``handoff-a1``,
``handoff-a0-slice``, ``handoff-a1-top`` and the like build a part. An input
that is missing or empty fails the target. The target does not run sign-off,
so views are released only together with the sign-off record of the same
layouts. The views of ``korat_ptw`` are those for the chip, and the slice's
views serve the top and its sign-off.

The files of a level are listed below, with LEVEL for ``ptw_slice`` or
``korat_ptw``, CORNER for the corner and MODE for ``func`` or ``shift``.

==========================  ==========  =====================================================
File                        Corners     Contents and use
==========================  ==========  =====================================================
``LEVEL.gds``               none        layout, the top with the four slices merged
``LEVEL.lef``               none        abstract for floorplanning and routing
``LEVEL_CORNER.lib``        SS, TT, FF  timing model for static timing analysis
``LEVEL.v``                 none        gate netlist of the routed layout
``LEVEL_CORNER.spef``       SS, TT, FF  extracted parasitics
``LEVEL_CORNER.MODE.sdc``   SS, TT, FF  constraints of one mode at one corner
``LEVEL.pins.csv``          none        pin order, edge and position of each signal pin
``LEVEL.spares.csv``        none        spare cells for metal-only changes
==========================  ==========  =====================================================

The corners are those of the ASAP7 libraries. The files name them as follows.

=======  ======  ======  ===========
Name     Corner  Supply  Temperature
=======  ======  ======  ===========
slow     SS      0.63 V  100 C
typical  TT      0.70 V  25 C
fast     FF      0.77 V  0 C
=======  ======  ======  ===========

Layout and netlist
------------------

The kit has no layout of its SRAMs, so their cells are empty in both GDS
files. The top's netlist instantiates ``ptw_slice`` four times and takes the
slice's netlist for its contents. The abstract holds the outline, the signal
pins, the power straps as ``VDD`` and ``VSS`` pins (M6 in the slice and M7 at
the top) and an obstruction over the whole outline on each layer that the
block uses (M1 to M6 in the slice and M1 to M7 at the top).

Spare cells
-----------

``LEVEL.spares.csv`` lists every spare cell of the level with its cell type,
group, centre in um and state (``free`` or ``taken``). For each spare flop it
also gives the clock leaf net, the chain by its ``scan_out`` bit, and the
flop's position counted from ``scan_in``, the slices' flops included, with
the chain's length. In A1 the cells that a change took are marked ``taken``
and carry the function from that change's cell report. A gate is free while
its inputs stay on its group's tie net and its output is open, and a flop
while its D input does.

Timing model
------------

Each Liberty file is written in a session that loads one corner only, from the
functional constraints. The constraints are read without driving cells, so the
user's drivers count in full, and with ``scan_en`` timed as an input, so the
model keeps the arcs of ``scan_en`` as single-cycle checks. Each port is
registered inside the block, so the model holds setup and hold checks and
clock-to-output arcs and no combinational arc. The top's model is written with
the slice's model of the same corner. Inputs that the block does not read have
no arcs. These are ``apb_penable``, ``apb_pwdata[31:2]`` and
``l2_fill_poison`` at the top in A0, and ``inv_vpn[10:0]`` and 19 bits of
``pte_rsp_data`` in the slice. The router leaves out exceptions given with
``-to`` or ``-through`` when it writes a model, so the top's checks of
``scan_en`` against ``pclk`` are tighter than in the block.

Parasitics and constraints
--------------------------

The kit has one set of RC rules for all corners, so the three SPEF files of
a level hold the same extraction under each corner's name. The top's SPEF
covers the nets of the top level, and each slice instance takes the slice's
SPEF.

The constraints are the functional and shift constraints of the level, read
on the final layout as sign-off reads them. Each input is driven by a BUFx4
cell, and ``scan_en`` is held low in the functional mode and high in the
shift mode. The port budgets count from the register whose clock arrival is
nearest the mean at the corner, and this register differs between corners,
so each corner has its own file. The files name registers of the netlist and
apply to it only.

Pin order
---------

The pin order file has one row for each bit of each signal port, with the
columns below. Power pins are left out. It is written from the final DEF and
checked against the abstract, and each pin must sit on one edge only.

=====================  ==============================================================
Column                 Meaning
=====================  ==============================================================
pin                    port bit
direction              INPUT or OUTPUT
edge                   north, east, south or west
order                  place along the edge, from 1 at the west end of the north and
                       south edges and at the south end of the east and west edges
layer                  metal layer of the pin
x_um, y_um             centre of the pin from the lower-left corner of the outline
width_um, height_um    size of the pin
=====================  ==============================================================

The slice has 306 signal pins, all on its west edge. The top has 1,252, of
which 616 are on the north edge, 447 on the south edge and 189 on the west
edge.

Estimates and rules
-------------------

For the SRAMs (``fakeram7_128x64`` and ``fakeram7_64x256``) the kit has a
typical Liberty view only. All corners time them with that view and a 10%
derate each way, so the paths through the SRAMs in the SS and FF models
rest on an estimate. The power and IR-drop figures of section Power use
assumed SRAM power and are estimates for the same reason.

The reset rules of section Clocks and resets and the scan rules of section
Scan hold for the views unchanged. The settling time of ``scan_en`` is not in
the timing model and must be set in the user's constraints.

A1 views
--------

A1 differs from A0 only by the two functional changes of section Metal-only
respin (A1), which the Korat-PTW interface specification, section Metal-only
respin (A1), gives at the ports. Its ports, pin order and pin positions are
those of A0, and the target fails if the A1 pin order file differs from the
A0 one. The outline and power grid are also those of A0. In A1
``l2_fill_poison`` is read and has arcs in the model. The A1 top is timed with
the A1 slice, so the views of one revision must not be mixed with the other's.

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
  2 uses 15 cells at the top (10 gates, 2 flops and 3 hold buffers).
* Each change is proved equivalent to its patched RTL and signed off at the A0
  limits. The runs record the spare cells used.

Change 1 lets PDE cache entries marked shared match any ASID. It waits on the
operating-system vendor's approval and can be left out of A1 on its own.
Change 2 ends a walk with fault 2 when a leaf line returns with
``l2_fill_poison`` set, and sets STATUS bit 0. The outline, pins and power
grid are the same in A0 and A1, so the chip floorplan does not change.

===========================
C0 register-file derivative
===========================

C0 has B0's function, ports, register map, clocks, resets, interface budgets
and modes, so the block's interface rules above hold for it unchanged. Its
25 arrays of 128x64 are the kit's register file ``fakeregfile_128x64`` in
place of the SRAM, and its outline is smaller. C1 is C0 with the two A1
changes, with the outline, pins and grid of C0. The views are built by
``make GRADE=c0 handoff`` in build/handoff_c0, with the file names given
above.

The outline and its contents are listed below.

==========================  ==============================  ==============================
Item                        C0 and C1                       B0 and B1
==========================  ==============================  ==============================
Top outline                 260.766 x 204.39 um, 1.276:1    269.892 x 210.87 um, 1.280:1
Top die area                53,298 um2                      56,912 um2
Slice outline               170.856 x 47.79 um              189.216 x 47.79 um
Slice pitch and channels    49.68 um, 1.89 um channels      51.84 um, 4.05 um channels
Top power pins              M7 straps, north to south       M7 straps, north to south
128x64 arrays               25 register files, 8.36 x 33.6  25 SRAMs, 16.72 x 21.6 um
                            um, upright
64x256 arrays               2 SRAMs in the top's column     2 SRAMs in the top's column
==========================  ==============================  ==============================

The top's pins keep B0's edges: the core links on the north edge, the L2
link on the south edge, and invalidation, APB, scan, clocks and resets on
the west edge above the LLB arrays, 1,252 signal pins in all. The east edge
has no pins. The power analysis assumes the specification's 1.5 mW per
128x64 register file and 3 mW per 64x256 SRAM, 43.5 mW for the block as for
B0. The kit's register file has no layout, like its SRAMs, so its cells are
empty in the GDS. Each register file is clocked through two clock gates
beside its clock pins, which are part of the block's netlist and of its
timing views.
