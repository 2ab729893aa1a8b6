.. ===========================================================================
.. plan.rst  Korat-PTW block specification
.. ===========================================================================

#############################
Korat-PTW Block Specification
#############################

.. sectnum::
   :suffix: .

======
Design
======

Korat-PTW is the page table walker of one four-core cluster of a server CPU.
It translates 48-bit virtual addresses of 12-bit address spaces (ASIDs) into
52-bit physical addresses through four-level radix tables with 4 KB, 2 MB and
1 GB pages. The 96-core die carries 24 instances, one per cluster.

The block has two levels. The slice ``ptw_slice`` is a hardened partition that
is placed four times (``u_slice0`` to ``u_slice3``). The top level
``korat_ptw`` contains the four slices and the shared units. Each slice owns
one bank of the paging-structure caches and is selected by VA[22:21], the
lowest bits above the 2 MB region index. Consecutive 2 MB regions are spread
over the four slices, so each slice caches a disjoint set of PDEs.

The specification requires the following figures. They are the limits of the
project.

=====================================  ==========================================
Figure                                 Requirement
=====================================  ==========================================
Core clock ``clk``                     850 MHz (1.176 ns)
APB clock ``pclk``                     100 MHz, asynchronous to ``clk``
Setup corner                           SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty
Hold corners                           SS and FF, 8 ps uncertainty
Input and output delay, core links     588 ps
Input and output delay, L2 link        470 ps
Input and output delay, invalidation   530 ps
Input and output delay, APB            4.0 ns
SLVT cells                             at most 28% of cells
Static IR drop                         within 3% per rail
SRAM power for IR analysis             1.5 mW per 128x64, 3 mW per 64x256
Utilization                            56% in slices and top, spares included
Spare cells                            at least 3% of cell area per level
Spare cell reach                       within 25 um of any cell
PDE hit latency                        at most 5 cycles without contention
Walk rate                              up to two walks per cycle
Outline                                about 1.3:1, channels at most 10 um
Routing layers                         M1 to M6 in slices, up to M7 at the top
A1 change size                         at most 30 gates each, no change below M1
=====================================  ==========================================

The project measures the walk rate as ``walks_per_100_cycles`` with a goal of
at least 190, and the hit latency as ``pde_hit_cycles``. Both are defined in
the Korat-PTW interface specification, section Performance figures.

=========
Walk flow
=========

A request enters on one of the four core request links and is registered at
the port. In the next cycle the miss-status table (MST) either merges it into a
live entry for the same page and access type or allocates a free entry.
Allocated entries are dispatched to the slice that VA[22:21] selects.

The slice looks up its upper-level cache (ULC) and its PDE cache in parallel.
A PDE hit gives the level-1 table pointer, and the slice sends the level-1 PTE
read to the top. On a PDE miss one of the four walk state machines (walkers)
continues from the deepest ULC hit, or from the root pointer carried with the
request, with one memory read per level. Non-leaf entries are written into the
ULC (levels 4 and 3) or the PDE cache (level 2) by the walker.

Every PTE read leaves the slice on its ``pte_req_`` channel. Reads of levels 2
and 1 are looked up in the leaf-line buffer (LLB) and allocate a sector on a
miss. Reads of levels 4 and 3 go straight to the memory queue. A leaf (level 1,
or PS set at level 2 or 3) is checked and completes the walk at the top. A
leaf whose accessed bit, or dirty bit for a write, is clear is first updated
by a compare-and-update through the memory queue, and its sector is
invalidated. The results of level-4, level-3 and level-2 reads always return
to their walker, flagged when the top has completed the walk, so a walker is
never left waiting. A level-1 read releases its walker when it is issued.

The outcome of every case in which two requests meet on one entry, sector or
table is given in the Korat-PTW interface specification, section Ordering and
collisions.

=====
Units
=====

Top level
---------

The top level contains the following units.

=====================  =========  ===============================================
Unit                   Instance   Function
=====================  =========  ===============================================
``ptw_core_port``      u_port0-3  request skid buffer, response queue of depth 2
``ptw_mst``            u_mst      24-entry miss-status table, merge, dispatch
``ptw_llb``            u_llb      leaf-line buffer, 128 sectors of 256 bits
``ptw_memq``           u_memq     L2 requests, 16 outstanding, atomic updates
``ptw_inv_seq``        u_inv_seq  shootdown sequencing against in-flight walks
``ptw_regs``           u_regs     APB slave and register file
=====================  =========  ===============================================

The MST takes two new requests a cycle from a round-robin pick of the four
ports and compares each against all 24 entries on VPN and ASID (48 bits, 1,152
compare bits per request) and against the other new request. It dispatches up
to one entry per slice per cycle. An entry is freed when its response has been
written into the response queue of every requester. The merge decision and the
completion are both registered, which gives a walk that hits the caches an
entry lifetime of about 11 cycles. At two walks a cycle the 24 entries allow
12.

The LLB indexes its sectors by PA[11:5]. The data SRAM is selected by PA[11]
and the row by PA[10:5]. Each data SRAM keeps its last sector on its output
with the sector address, and a lookup that matches it needs neither the tag
SRAM nor a data read. A new sector needs the single-port tag SRAM, which
serves one lookup a cycle. Two walks a cycle are therefore returned when at
most one of them needs a new sector, which holds for two sequential streams in
different slices and different data SRAMs.

Slice
-----

The slice contains its port registers, the ULC, the PDE cache, four walkers and
its PTE read channel. The ULC has ``ULC_ENTRIES`` entries in flops, which is
the parameter that moves the slice's size most. It is set to 24, the top of the
accepted range of 12 to 24, because the slice came out well below its estimate
(section Floorplan). It holds present non-leaf entries of levels 4 and 3, keyed
by ASID and the VPN bits above the level's index, with the next-table PPN and
the permissions accumulated down to that entry. The deepest hit wins.

The PDE cache has 4 ways and 128 sets with a tree pseudo-LRU per set in flops.
The set index is VA[29:23] and the tag VA[47:30]. Because the 128x64 macro has
no write mask and each tag SRAM holds two ways, a fill is a read-modify-write
of its tag row in a fill slot of the pipeline. A fill whose tag is already
present is dropped, except for a walk marked nocache, which overwrites the
matching way.

The tag SRAMs hold random data after power-up and keep stale tags through a
reset. After every reset the slice writes all 128 rows invalid in a
128-cycle sweep and holds ``req_ready`` low until the sweep ends.

=========================
Pipeline and hit latency
=========================

The PDE hit path is fixed at the cycles below, counted from the cycle in which
``req_valid`` and ``req_ready`` are both high at the slice port.

=====  ================================================================
Cycle  Slice PDE hit path
=====  ================================================================
0      request captured by the port register
1      set index VA[29:23] to the six SRAMs, ULC compare in flops
2      SRAM read data, four-way tag compare, hit vector and pointers registered
3      way select, next-table pointer registered
4      level-1 PTE read issued on ``pte_req_``
=====  ================================================================

The slice testbench measures a latency of 4 cycles against the limit of 5. If
timing forces the compare and the way select into separate stages, the latency
becomes 5 and stays fixed. One lookup per cycle is sustained. Each walk level
waits for the one before it, so a miss costs one L2 round trip per level read.

========
Memories
========

The block contains 27 single-port SRAMs, listed below. Only the wrappers
``ptw_sram_128x64`` and ``ptw_sram_64x256`` instantiate them.

=========================  ===============  =====  ==================================
Instance                   Macro            Count  Contents
=========================  ===============  =====  ==================================
slice u_pde_tag0, 1        fakeram7_128x64  2x4    two ways per row, 32 bits a way
slice u_pde_ptr0 to 3      fakeram7_128x64  4x4    one way, level-1 table PPN, perm
top u_llb_data0, 1         fakeram7_64x256  2      sectors with PA[11] = 0 and 1
top u_llb_tag              fakeram7_128x64  1      PA[51:12] of each sector
=========================  ===============  =====  ==================================

A tag way is {valid, shared, ASID, VA[47:30]} with valid in bit 31. A pointer
word is the level-1 table PPN (40 bits) and the permissions accumulated down
to and including the PDE. The read data of both macros is registered inside
the macro and held until the next read. A write does not change it.

The kit has a single typical Liberty view of each macro and no simulation
model, so the project writes its own models. Paths to and from the macros
carry a 10% derate on the typical view, the macro outputs are registered before
any deep logic, and each macro input leaves room for two hold buffers. All
timing and power figures of the SRAMs are estimates for this reason.

=========================
Clocks, resets and modes
=========================

Clocks and modes
----------------

The block has two clocks and two modes.

=========  ======  ===================================================
Name       Kind    Definition
=========  ======  ===================================================
``clk``    clock   1.176 ns, all logic except the APB slave
``pclk``   clock   10 ns, asynchronous to ``clk``, APB slave only
func       mode    ``scan_en`` = 0
shift      mode    ``scan_en`` = 1, ``clk`` and ``pclk`` at 10 ns
=========  ======  ===================================================

Resets
------

Every flop uses a synchronous, active-low reset, because the kit's scan flops
have no asynchronous reset. Each reset pin is asserted asynchronously and
released through a two-flop synchronizer (``ptw_reset_sync``) in its own
domain. Each core port and the shootdown sequencer have a further synchronizer
of their own on ``rst_n``, which gates the ready output directly. This keeps
``core_req_ready`` and ``inv_req_ready`` at one flop and one gate, and they
fall as soon as ``rst_n`` is asserted. The seven synchronizers (14 flops) are
the only asynchronous flops and stay out of the scan chains. The slices receive
the synchronized ``rst_n`` of the top and register it once at their boundary,
because it reaches about 3,400 flops in each slice. Each domain sees the other
domain's reset through ``ptw_sync2`` and clears its own half of the APB
handshake.

Each reset can be asserted alone. Its minimum length must cover the clock,
pipeline and handshake that it clears, as listed below. The governing path of
each is the other side's half of the APB handshake (``ptw_regs``), which sees
the reset through a ``ptw_sync2`` and clears its flop from the synchronizer's
output.

* ``rst_n``: its synchronizer drops ``rst_n_sync`` at once. The ``pclk``
  side samples it at its first edge, holds it at its second, and clears
  ``request`` at its third (``apb_run`` low), so ``request`` is low less than
  three ``pclk`` periods, 30 ns, after the assertion. After the release the
  ``clk`` side needs two edges in its reset synchronizer and two in
  ``u_sync_pclk_ready`` before ``reg_run`` rises, and samples ``request``
  first at its fifth edge, more than (N + 4) periods after an assertion of
  N cycles. The rule is (N + 4) T >= 3 x 10 ns: 22 cycles at 1.176 ns and 26
  cycles at 1.000 ns (the 1.0 GHz grade).
* ``presetn``: by the same path with the sides exchanged, ``acknowledge`` is
  low three ``clk`` edges after the assertion, less than 3.53 ns at
  1.176 ns, and the ``pclk`` side samples it first at its fifth edge after
  the release. The rule is (N + 4) x 10 ns >= 3 T, which holds for any N at
  both clocks and for N of at least 1 when both clocks run at 10 ns in the
  shift mode.

The limits below keep the released figures, which stay above these rules:
32 ``clk`` cycles is 10 cycles above the rule at 850 MHz and 6 above it at
1.0 GHz. An earlier form of this rule counted four ``pclk`` periods for the
``pclk`` side (one to the first sampling edge, then the two synchronizer
stages and the flop); the first sampling edge is the synchronizer's first
stage, so the path has three edges (Korat-PTW design review, row V5).

===========  ======  ===================  ============================================
Reset        Domain  Minimum length       Governing path
===========  ======  ===================  ============================================
``rst_n``    clk     32 clk cycles        pclk side drops its request before the clk
                                          side samples it again (3 pclk edges)
``presetn``  pclk    2 pclk cycles        clk side clears its acknowledge before the
                                          pclk side restarts (3 clk edges)
===========  ======  ===================  ============================================

Two effects follow a release of ``rst_n``. The slices run their 128-row tag
sweep, and the memory queue issues no L2 request for 256 cycles, because the
L2 may still return a fill for a request made before the reset. What each reset
does at the ports is given in the Korat-PTW interface specification, section
Resets.

=========
Floorplan
=========

Sizes
-----

The specification estimated 22,000 cells per slice and 17,000 at the top.
Synthesis of the full RTL gave the sizes below. No function is padded or cut
to meet an estimate, so the plan takes the measured sizes. The slice came out
small, and ``ULC_ENTRIES`` was raised to 24 for that reason. The top is more
than twice its estimate, mainly because of the 24-entry MST with its two
allocation lanes and the memory queue. The whole block stays near the
specification's 105,000 placed cells (4 x 16,700 + about 44,000), split
differently between the levels.

The planned and measured sizes of one slice and of the top's own logic
compare as follows.

================================  ==================  ==================
Figure                            Slice               Top
================================  ==================  ==================
Cells, specification estimate     22,000              17,000
Cells after synthesis             12,543              37,860
Cells after synthesis, 16 ULC     10,678              n/a
Cells after layout                about 16,700        about 44,000
Hold buffers after layout         about 1,960         not yet routed
Registers, plan                   3,200               4,650
Registers after synthesis         3,984               9,944
================================  ==================  ==================

The top's figure after layout is taken at placement.

Synthesis aims at 94.5% of the ``clk`` period (1.111 ns). Left at the full
period it trades all spare time for area and ends within a few picoseconds of
1.176 ns, which leaves nothing for placement and the clock tree.

Outline
-------

Each level is sized for 56% utilization with its SRAMs counted as placed area.
The core area of a level is the sum of its standard-cell area after layout
(spares, clock tree, hold and repair buffers included), its tap cells and its
SRAMs (fakeram7_128x64 16.72 x 21.6 um, fakeram7_64x256 33.25 x 46.8 um),
divided by 0.56. The cell areas are taken from the last routed run of each
level.

The four slices are stacked north to south, east of a column that holds the
top's own logic and SRAMs. The outline height is four slice heights, three
channels and the core margins, and its width is the column width plus the slice
width. Three figures fix the outline together: 56% at both levels, a top of
1.3:1, and the die-area goals of 9,450 um2 for the slice and 59,500 um2 for the
top. They leave about 1% of room, so the sizes are derived on the grids that
the layout keeps rather than by trial. Macro edges lie on multiples of 2.16 um
(eight rows), which puts every M4 pin on a track and on a row boundary, and
widths are whole sites of 0.054 um. Every die is inset by 1.08 um to its core.

The derivation runs as follows.

1. The slice's routed layout holds 4,939 um2 of cells, taps and SRAMs
   (2,727 um2 of cells with spares, tree and repair buffers, 45 um2 of taps,
   2,167 um2 of SRAMs), so its core needs 8,820 um2 at 56%.
2. The top's own content is 11,373 um2 (7,819 um2 of cells, 81 um2 of taps,
   3,473 um2 of LLB SRAMs), so the core outside the slices needs 20,310 um2.
3. Four slice dies of about 9,360 um2 and the column make a top core of about
   57,750 um2. A die 1.3 times as wide as it is tall then needs a core about
   210.6 um tall.
4. Channels of 2.16 um carry supply and clock only. With three of them, a
   slice die 49.68 um tall stacks to 205.2 um and leaves 5.4 um for the
   margins. The next heights on the grid would leave 14 um of empty margin
   (47.52 um) or stack to 213.84 um with no margin (51.84 um), which is
   taller than 1.3:1 allows at 56%.
5. The slice core is then 47.52 um tall (176 rows) and 186.246 um wide
   (3,449 sites), 8,850 um2 at 55.8%.
6. The top core is 210.6 um tall (780 rows), with a margin of 1.08 um below
   the slices and 4.32 um above them, and 274.428 um wide (5,082 sites). The
   column is the core width less the slice die width.

The resulting sizes are given in the following table.

=====================  ==========================  ============================================
Region                 Size (um)                   Derivation
=====================  ==========================  ============================================
Slice core             186.246 x 47.52             4,939 um2 of cells, taps and SRAMs at 55.8%
Slice die              188.406 x 49.68             9,360 um2, goal 9,450 um2
Channel                2.16                        three channels, supply and clock only
Top margins            1.08 south, 4.32 north      rest of the 210.6 um core height
Top column width       86.022                      core width less the slice die width
Top core               274.428 x 210.6             20,355 um2 outside the slices, 11,373 um2
                                                   of the top's own content at 55.9%
Top die                276.588 x 212.76            58,847 um2 at 1.300:1, goal 59,500 um2
=====================  ==========================  ============================================

The slices are placed at x = 87.102 um, at y = 2.16, 54.0, 105.84 and
157.68 um (``u_slice3`` to ``u_slice0``), all unrotated. The channels are
well under the 10 um allowed. The floorplan check in CI holds the top's
ratio to 1.27 to 1.33, every channel to 10 um and each die to its goal.

Placement
---------

Each slice's port edge is its west edge, which abuts the column, so no slice
signal crosses another slice. The column holds, from north to south, the core
port registers and the MST under the core pins, the invalidation sequencer and
the registers at the west edge, the three LLB SRAMs, and the memory queue above
the L2 pins. The LLB SRAMs stand against the west edge with their pins facing
east (mirrored), and the strip between them and the slices carries the slice
interfaces. The macros' pins are on their west edge in the kit's orientation.

Inside a slice the six SRAMs stand in one row along the north edge, starting
near the west edge. They are mirrored in pairs so that the pin edges of each
pair face a shared channel. The port registers, walkers and ULC lie near the
west edge, and the tag compare and way select lie below the SRAM row, between
the tag and pointer macros.

Pins
----

The pin sides follow the data flow. The counts below include every bit of the
packed vectors.

============  ==============  =====  ========================================
Edge          Length          Pins   Contents
============  ==============  =====  ========================================
North         outline width   616    four core request and response links
South         outline width   447    L2 request link and fill return
West          outline height  189    invalidation, APB, scan, clocks, resets
Slice west    51.84 um        306    slice ports (per slice)
============  ==============  =====  ========================================

The densest edge is the slice's west edge, with one pin per 0.17 um against
an M4 pitch of 0.048 um.

Routing and power
-----------------

The slice routes M1 to M6, and its power pins are M6 straps, which run east to
west. The top routes up to M7. Its M7 straps run north to south across the
slices and connect to their M6 pins, and the die feeds the block at the top's
M7 straps. The SRAMs have their power pins on M4, so the grid reaches down to
M4 over every macro.

Static IR drop adds from level to level, so the 3% per rail is shared out:
1% inside the slice (M1 to M6) and 2% at the top (M7 and the column's grid).
The top takes the larger share because its straps carry the current of all
four slices as well as its own. The SRAM power used in the analysis is 9 mW
per slice and 7.5 mW for the top's macros. The logic power comes from the
activity of the throughput workload.

========
Clocking
========

``clk`` enters on the west edge. The top's tree runs a spine north to south in
the column and feeds the column's leaves and the four slice ``clk`` pins, each
at the middle of its slice's west edge. The slice tree is built inside the
partition, and the top tree balances the slice pins with the slice's insertion
delay as their pin latency. Every link between the top and a slice is
registered at both ends, so this balance sets the skew at the boundary.

The SRAM clock pins are leaves of the same tree as the registers that drive
their inputs and take their outputs. The macros do not get a separate branch,
because the skew between a macro and its own registers sets the hold margin at
the macro inputs.

Clock gates are the kit's ICG cell behind ``ptw_clock_gate``, one per enable
group of a wide register (ULC entries, MST entries, held sectors, queue
slots). The test enable is tied to ``scan_en``, so every gated clock runs in
shift mode. A gate's enable must arrive before the gate's clock edge, which is
earlier than the flops' edge by the insertion delay below the gate. Enables
are therefore taken from flops or short logic. Flops that take a reset sit on
ungated clocks, because a closed gate would hold off a synchronous reset.

``pclk`` enters on the west edge and drives a small tree for the APB slave and
its synchronizers. The only crossing between ``pclk`` and ``clk`` is the
four-phase handshake of ``ptw_regs``, with one ``ptw_sync2`` each way. The
request fields and the response word are held stable by their source from the
request edge until the acknowledge returns, so they need no synchronizer. The
two clocks are asynchronous groups, and the held buses are bounded by a
data-path maximum delay of one ``clk`` period so that they settle before the
synchronized request is seen.

====
Scan
====

The block has 25 scan chains, shown below. Each slice has four and the top has
nine, eight of ``clk`` flops and one of ``pclk`` flops, so no chain mixes the
two clocks.

=================  =====================  =====  ==========================
Chains             Port bits              Clock  Flops per chain
=================  =====================  =====  ==========================
Slice s, chain k   scan_in[4s+k]          clk    about 1,010
Top clk chains     scan_in[23:16]         clk    about 1,230, longest 1,256
Top pclk chain     scan_in[24]            pclk   about 60
=================  =====================  =====  ==========================

The plan set a limit of about 1,000 flops per chain. The top has 9,944 flops
against the 4,650 planned, so its longest chain holds 1,256 flops, which takes
12.6 us to load at the 100 MHz shift clock. This excess is open. Chains are
stitched by location after placement. The second stage of every ``ptw_sync2``
follows its first stage directly in the chain, so a first stage drives only its
second stage and a chain never ends on a first stage. Spare flops are stitched
into the chain of their region.

===========
Spare cells
===========

Spare cells are placed as groups on a grid in each slice and in the top. A
group contains the cells below at drive 1 or 2, with one TIELOx1 that holds
their inputs low.

=======================  =====  =============
Cell                     Count  Area (um2)
=======================  =====  =============
NAND2x1, NOR2x1          2      0.175
AND2x2, OR2x2            2      0.175
AOI22x1, OAI22x1         2      0.292
XOR2x1                   1      0.175
INVx1, BUFx2             2      0.117
SDFHx1                   1      0.365
Group                    10     1.298
=======================  =====  =============

The group count is the spare share of the placed cell area divided by the
group area, tie cell included. The slice is given 3.0% and the top 3.3%,
because repair after the spares are placed adds about 3% to the cell area. On
the A0 layouts of commit 1afa970 this gave 61 groups in the slice (79.2 um2,
3.29% of 2,405.7 um2 of cells) and 180 groups at the top (233.6 um2, 3.36% of
6,945.2 um2). On a grid the worst Manhattan distance to a group is at most
the grid pitch, so the 25 um reach needs a pitch of at most 25 um. The slice
grid is 15 x 4 over its 186 x 48 um core and the top grid 15 x 12 over the
rows outside the slices, both well inside the reach. Each slice has one extra
group within a few microns of its PDE hit logic. Every spare flop has its clock
pin on an ungated clock leaf of its region and sits in a scan chain. The share
that counts is the one on the final layout, which section Spare cells on the
final layouts gives for every release.

OR2 and AND2 are included because change 1 below needs an OR per way. Built
from NOR2 and INV it takes 32 cells on the die, above the limit of 30.

==========================
Metal-only respin (A1)
==========================

A0 tapes out first. A1 makes two changes with spare cells and metal only. No
cell moves, and no layer below M1 differs from A0. Change 1 is made once in
the slice database, which the four slice instances share, and change 2 in the
top database. Either change can be made without the other. The behaviour of
A1 at the ports is given in the Korat-PTW interface specification, section
Metal-only respin (A1).

Each change is first written as a patch of the RTL. The patches are kept in
``eco/`` and are applied to a copy of the frozen RTL, so ``rtl/`` stays the A0
source and is not edited for A1. An ECO script then edits the A0 routed
database of the level. The edited netlist must pass the equivalence check
against synthesis of the patched copy and sign-off at the A0 limits, and an
XOR of the A0 and A1 GDS must show no difference below M1. The runs record the
spare cells that each change uses.

The two changes need the cells below, against the limit of 30 gates each.

======  ================================  ============================  ===============
Change  RTL patch                         Netlist edit                  Cells
======  ================================  ============================  ===============
1       ``ptw_pde_cache``, hit term       one OR2 per way               4 per slice,
                                                                        16 on the die
2       ``ptw_memq``, ``ptw_regs``, one   two spare flops, ten gates,   12 to 15
        new signal through the top        up to three buffers
======  ================================  ============================  ===============

Change 1, shared PDE entries
----------------------------

The ASID compare of each PDE way also accepts the stored shared bit. Bit 30 of
a tag way is the SH bit (PTE bit 9) of the level-2 entry that filled it.

::

   way_hit[w] = way_valid[w] & (way_asid_match[w] | way_tag[w][30]) & way_key_match[w]

The ULC keeps its exact ASID compare. A fill in S2 uses the same hit vector
with the ASID of the filling walk, so a fill also finds a shared entry filled
under another ASID. An ordinary fill is then dropped, and a nocache fill
rewrites the lowest matching way.

With the change, a lookup can hit two ways of one set, for example an entry of
its own ASID with SH clear and a shared entry filled under another ASID. A0
already resolves any hit vector by priority, so the change adds no select
logic. The hit vector is registered in S2 (``hit_vec``), and in S3
``first_hit = hit_vec & (~hit_vec + 1)`` keeps only its lowest set bit. The
pointer and permissions are an AND-OR of the four pointer words under this
one-hot vector, so two pointers are never combined. The encoded way
``first_hit_way`` is both the way whose pseudo-LRU bits a lookup updates
(``touch_way``) and the victim of a fill that hits (``victim``). A nocache
fill therefore writes one way only, which is one pointer SRAM (``ptr_we``) and
one half of its tag row, and the other half is written back with the tag word
that the fill read in S2. An ordinary fill that hits is dropped and changes
neither the SRAMs nor the pseudo-LRU, and a nocache lookup does not update the
pseudo-LRU.

The outcomes for two hits are listed below. Pseudo-LRU bit 0 selects the half
that holds the next victim, bit 1 the way in ways 0 and 1, and bit 2 the way
in ways 2 and 3. Bit 2 keeps its value in every case shown, so the next
victim lies in ways 2 and 3. A nocache fill sets the same bits as a lookup of
the way that it rewrites.

=========  ===========  ====================  ==================================
Ways hit   Lookup uses  Pseudo-LRU after      Nocache fill rewrites
=========  ===========  ====================  ==================================
0 and 1    way 0        bit 0 = 1, bit 1 = 1  way 0 (``u_pde_tag0`` bits 31:0,
                                              ``u_pde_ptr0``), way 1 unchanged
1 and 2    way 1        bit 0 = 1, bit 1 = 0  way 1 (``u_pde_tag0`` bits 63:32,
                                              ``u_pde_ptr1``), way 2 unchanged
0 and 3    way 0        bit 0 = 1, bit 1 = 1  way 0 (``u_pde_tag0`` bits 31:0,
                                              ``u_pde_ptr0``), way 3 unchanged
=========  ===========  ====================  ==================================

A0 keeps ``way_asid_match[w]`` as a separate net with one load, the gate that
forms ``way_hit[w]``. The ECO inserts an OR2 into that connection. Its second
input is the tag SRAM output that already feeds the fill word register, bits
30 and 62 of ``u_pde_tag0`` for ways 0 and 1 and the same bits of
``u_pde_tag1`` for ways 2 and 3. Five spare OR2 cells lie within 15 um of the
compare. An OR2 placed 25 um from its loads costs about 100 ps at SS, and the
A0 slice keeps +463.2 ps at the hit-vector registers in its final extracted
timing. The ECO script (``flow/scripts/eco_shared_pde.tcl``) takes the free
spare OR2 nearest each load. On the layouts of commit 1afa970 it used four
OR2 cells 5 to 15 um from their loads, and the hit-vector slack fell to
+390.7 ps. The change waits on the operating-system vendor's approval.

Change 2, poisoned fills
------------------------

The fill check treats a poisoned fill as a bus error, and a sticky status bit
records it. The patched RTL differs from A0 as follows.

* ``ptw_memq`` registers ``l2_fill_poison`` with the fill (``fill_poison``)
  and forms ``fill_bad = fill_error_q | fill_poison``. ``fill_bad`` already
  gates the LLB write (``fill_write``) and becomes ``result_error``, so the
  leaf check gives fault 2 at any level, updates nothing and asks for no
  retry. ``fill_write`` is the only way in which fill data reaches another
  read. The fill register ``fill_line`` feeds the LLB data SRAMs and the word
  select of the read that owns the fill, and the LLB has no bypass from a fill
  to a lookup, so no other signal needs the gate.
* ``ptw_memq`` sends ``ev_poison = fill_accept & fill_poison`` to the
  registers without a register stage. ``fill_accept`` requires ``fill_hit``,
  which is set only for a fill whose ID is outstanding, so a fill that
  arrives before its read's handshake, or that has no read, sets nothing. ``ev_l2_error`` still takes
  ``fill_error_q`` alone, so STATUS bit 1 keeps its A0 meaning.
* ``ptw_regs`` holds POISON in a ``clk`` flop that ``rst_n_sync`` clears.
  ``ev_poison`` sets it, and a STATUS write with ``hold_wdata[0]`` set clears
  it in its access cycle (``access & hold_write & (hold_addr == 0x008) &
  hold_wdata[0]``). A set in the cycle of a clear wins, as for L2_ERROR. The
  STATUS read word becomes {30'b0, l2_error, poison}.
* ``ptw_backend`` and ``korat_ptw`` carry ``ev_poison`` from the memory queue
  to the registers.

Three choices follow from the existing structure. The fault code is 2, because
``result_error`` is the only input of the leaf check for a bad fill, and a
separate code would need poison carried through the check stage in a further
flop. Poison ends the walk at every level, because the PS bit that marks a
leaf lies in the poisoned word. ``ev_poison`` is taken from ``fill_accept``,
so a fill that the busy check stage discards and reads again sets nothing,
like its fault. L2_ERROR behaves differently, because A0 forms
``ev_l2_error`` from ``fill_hit``, and a discarded fill with ``l2_fill_error``
set still sets it.

A discarded fill is handled by A0 state that the change leaves as it is.
``fill_write`` does not depend on ``fill_accept``, so a discarded fill is
written into the LLB when its read allocated a sector and ``fill_bad`` is
clear. The discard clears the fill flag of the entry (``entry_fill``), as the
reissue of an update does, so the fill of a repeated read is never written.
With the change, a poisoned fill that is discarded is not written because of
``fill_bad``, and its repeated read writes nothing, whatever its fill holds.

POISON uses the existing crossings of STATUS. A read captures the bit in
``response_hold`` in the access cycle, and the word is held until the
acknowledge returns, so no synchronizer is added. A write reaches the ``clk``
domain as the held request field ``hold_wdata[0]``, which is stable from the
request edge on.

The A0 netlist holds no ``fill_poison`` flop. Synthesis removed it because it
has no load, and the ``l2_fill_poison`` pin on the south edge (x = 87.85 um)
drives no cell. Change 2 therefore takes two spare flops. The cells are listed
below with the RTL names of the nets that they use.

=======  ============  ==============================================================
Cells    Type          Use
=======  ============  ==============================================================
1        SDFHx1        ``fill_poison``, D from the ``l2_fill_poison`` pin
1        NAND2         ``fill_bad`` from the QN of ``fill_error_q`` and of
                       ``fill_poison``, to the ``fill_write`` term and the
                       ``result_error`` input
1        NOR2          ``ev_poison`` from the inverted ``fill_accept`` and the QN of
                       ``fill_poison``
3        OR2, OR2,     clear from the inverted STATUS decode, the inverted
         NOR2          ``access`` and the QN of ``request_hold`` bits 14 and 0
3        NOR2          next state of POISON from hold, set and reset
1        SDFHx1        POISON
2        NOR2, OR2     POISON into ``read_data[0]``, ahead of the enable of
                       ``response_hold[0]``
0 to 3   BUFx2         ``ev_poison`` over about 170 um, hold on the poison input
=======  ============  ==============================================================

Both flops must be spare SDFHx1 cells whose CLK is on a leaf of the ungated
``clk`` tree and which sit in a ``clk`` scan chain. A flop below a clock gate
would miss fills and hold off the reset of POISON, and one on a ``pclk`` leaf
would sample in the other clock domain. The spare flops are connected to
``clk`` ahead of the clock tree, so the tree builder puts them on leaves of
the ungated tree. In the routed A0 top of commit 1afa970 all 180 spare flops
have their CLK on a ``clknet_leaf_*_clk`` net, driven by a
``clkbuf_leaf_*_clk`` buffer of the ungated tree, and all sit in the chains
of ``scan_in[23:16]``. The ECO script picks the two flops by this
rule first and by location second, and checks the rule in the netlist before
it edits. Because both flops then capture logic rather than a tied 0, the scan
patterns of A1 are generated again.

The ``fill_poison`` flop is taken from the spare group beside the fill-write
logic, so that the wire from the pin lies on the input path, which has 706 ps
after its input delay of 470 ps. The NAND2 takes the place of an inverter on
the path from ``fill_error_q`` to the write enable of the LLB SRAMs, whose
slack at SS has to be checked after the edit. The POISON flop is taken from a
spare group beside ``u_regs``. ``ev_poison`` starts at flops, so it has the
whole cycle for the 170 um from the memory queue.

==========
RTL freeze
==========

The RTL of both levels was frozen at commit 148caf6, once both testbenches
passed, coverage was measured (99.7% of lines and 99.6% of branches at the
top, 100% of both in the slice) and the slice had passed logic, timing,
layout and decks. Any later change to ``rtl/`` must name in its commit the
report, review finding or failing test that calls for it. The A1 changes
are made as ECO scripts on the A0 databases and leave the frozen RTL as it
is.

===========
A0 database
===========

A0 is the database that ``make signoff`` builds from a clean checkout of
commit 1afa970. Its RTL is that of commit 0269ec8, and its layouts follow
the outline of section Outline. A1 starts from that database, and later
commits change nothing that it is built from.

===================
1.0 GHz speed grade
===================

Release 1.1 adds a speed grade of the block with ``clk`` at 1.0 GHz
(1.000 ns). The grade has the function, RTL and testbenches of release 1.0
and its own layouts, sign-off, spare cells and A1 respin. Every other limit
of release 1.0 applies unchanged, including the link budgets in
picoseconds, and the die-area goals become ceilings. The SRAM power for IR
analysis scales with the clock to 1.77 mW per 128x64 and 3.53 mW per 64x256
(10.6 mW per slice, 8.8 mW for the top's macros).

The configurations ``ptw_slice_1ghz`` and ``korat_ptw_1ghz`` (A0) and
``ptw_slice_1ghz_a1`` and ``korat_ptw_1ghz_a1`` (A1) are built with
``make GRADE=1ghz``, the layouts in ``build/flow_1ghz``. The flow settings
of each level (``flow/*_1ghz/config.mk``) include those of release 1.0 and
override the constraints (``constraints/*_1ghz.*.sdc``), the outline and the
clock tree.
Release 1.0's configurations and build are not changed. The grade's design
files list the RTL of release 1.0. An RTL change for the grade alone must be
selected by a define or a package file that only the grade's design files
list, because the sign-off command instantiates the hardened slice without
parameter overrides and the testbenches override none. The layouts are runs
N1 (commit 8ecb2d0, release 1.0's methods) to N12, whose database (commit
5f44ba8) is the grade's A0. Figures named as the flow's come from its own
reports, the others from the sign-off runs N13 and N14, and those at the
SRAM pins are estimates.

Outline
-------

Without most of its hold chains the grade fills release 1.0's outlines to
54.0% in the slice and 54.8% in the top's own area, so the outlines are
derived again as in section Floorplan.

1. The slice holds about 4,780 um2 of cells, taps and SRAMs, which needs
   8,534 um2 of core at 56%. The top's own content of about 11,150 um2
   needs about 19,900 um2 beside the slices.
2. Four slice dies, three 2.16 um channels and margins of 1.08 um (south)
   and 4.32 um (north) set the top core's height, and 1.3:1 sets the die
   width. Only a slice core of 173 rows puts both levels within one point
   of 56%. At 172 rows the top would be at 57.8%, and at 174 rows at 54.4%.

The resulting sizes are given in the following table.

=====================  ==========================  ============================================
Region                 Size (um)                   Derivation
=====================  ==========================  ============================================
Slice core             182.682 x 46.71             3,383 sites by 173 rows, 56.0%
Slice die              184.842 x 48.87             9,033 um2, ceiling 9,450 um2
Top column width       85.374                      core width less the slice die width
Top core               270.216 x 207.36            5,004 sites by 768 rows, 19,899 um2 beside
                                                   the slices at 56.0%
Top die                272.376 x 209.52            57,068 um2 at 1.300:1, ceiling 59,500 um2
=====================  ==========================  ============================================

Run N12 reaches 56.1% in the slice and 55.6% at the top (flow). The floorplan check
holds placement to 54.7 to 55.7% in the slice and 53.5 to 54.5% at the top,
because the tree, hold and repair buffers come later. The flow sizes and
places the spare groups from each level's own cells and rows.

Budgets
-------

The link budgets stay in picoseconds, because the wires and logic beyond the
ports do not scale with this block's clock. Of each 1,000 ps period the
block keeps 412 ps on the core links, 530 ps on the L2 link and 470 ps on
the invalidation link.

The slice pins share the period 600 ps to the top and 400 ps to the slice. In
the top of run N3 the latest data reaches a slice pin 536 ps after the
slice's reference arrival (``inv_vpn``, at SS) and the other groups 399 to
492 ps (``scripts/slice_pin_arrivals.tcl``). Each input group also has a
minimum input delay that the top guarantees once its tree is built, taken at
FF from the earliest arrival at the group's pins less the slice's clock pin
arrival and reference latency (about 119 ps, early), with a margin. The
slice's constraints and sign-off ports carry the input delays below.

=====================  ============  ============
Slice input group      Maximum (ps)  Minimum (ps)
=====================  ============  ============
``req_*``              600           35
``pte_*`` inputs       600           40
``inv_*``, ``rst_n``   600           60
``scan_in``            600           20
=====================  ============  ============

Runs N7 and N12 clock the slices about 19 ps later at FF than the layout
that gave these values, which leaves about 3 ps of margin on ``req_*`` and
``scan_in`` by that estimate. Flat timing of N12 meets hold at FF across the
hierarchy with +3.0 ps in both modes. The slice's ``scan_in`` also gets a
functional maximum of 750 ps, because the top's own scan budget (530 ps at
its ports) delivers them up to 725 ps after the slice's reference.

Clock tree
----------

Both levels build their trees from SLVT buffers (BUFx4, BUFx6f, BUFx8 and
BUFx12, root BUFx12_SL) with a skew limit of 25 ps, and the shorter tree
carries less OCV on every check between two branches. The top's mean arrival
fell from 447.6 ps (N1, RVT) to 339.8 ps at SS (N2). The targets and the
sign-off clocks check of N13 and N14 are compared below in ps. The FF targets are the SS ones divided by 1.61,
the SS to FF ratio of the grade's trees.

=========================================  =========  =========  =========  =========
Clock arrival                              Target SS  Reached    Target FF  Reached
=========================================  =========  =========  =========  =========
Top registers, mean                        about 330  339.6      about 205  213.5
Slice registers, slice alone, mean         about 220  204.5      about 137  125.9
Slice registers in the top, to top mean    level      7 to 13    level      1 to 6
                                                      early                 early
Top port registers, to the mean            within 50  11.4       within 50  9.7
Slice port registers, to the mean          within 50  12.7       within 50  10.6
=========================================  =========  =========  =========  =========

The skew over all registers is 25.3 ps at the top and 30.7 ps in the slice,
and the clock slew at typical at most 43.5 ps (limit 60). The slices' rows
come from the flow's report of N12.

In the top the slice clock pins are reached at about 127 ps (SS) and 84 ps
(FF), and the slice's tree adds 189.4 and 122.9 ps. The tree builder alone
put the slices' registers 16.4 ps ahead of the top's at FF, which took hold
margin from every top input. A BUFx12_SL placed ahead of each slice's clock
pin levels them. A BUFx4 (RVT) there made them 13 ps late and cost the top
-16.6 ps of setup on ``scan_out[13]`` (N6).

Each SRAM clock pin hangs on a BUFx12_SL of its own, one tree level above its
nearest leaf. The SRAMs' 50 ps hold time wants an early clock, and setup into
their inputs at SS limits how early. Clocking the PDE SRAMs level with their
write registers (32 to 40 ps earlier at FF) would fail that setup.

Hold
----

Run N1 holds 16,396 hold buffers (2,218 per slice, 7,524 at the top) against
a goal of at most 4,700 in the block. Five means act on the causes found in
release 1.0, each only as far as setup at 1.0 GHz allows. Their state after
run N7 is given below.

===============================  ==============================================  =====================
Mean                             As built                                        Status
===============================  ==============================================  =====================
Link capture registers early     Reference pin found 1 ps from the mean.         registers not moved,
                                 Slices levelled with the top, no extra 12 ps    open
                                 on the top inputs.
Scan chains stitched by leaf     From the latest leaf to the earliest            built (N2)
                                 (``flow/scripts/scan_restitch.tcl``).
SRAM clocks earlier              One tree level above the nearest leaf.          built (N3)
Slice pin minimum delays         Per pin group, section Budgets above.           built (N4), flat
                                                                                 hold met (N12)
Repair margin kept               ``HOLD_SLACK_MARGIN`` at 10 ps, against a       loss 2.6 ps in the
                                 loss of 9 to 10 ps in release 1.0.              slice, none at the
                                                                                 top (N12 to N14)
===============================  ==============================================  =====================

Run N12 holds 207 hold buffers per slice and 1,886 at the top (2,714 in the
block). Sign-off gives +33.0 ps of setup at SS and +9.1 ps of hold at FF in
the slice (N13), and +42.0 ps and +5.1 ps at the top (N14). The groups are
given below (``make GRADE=1ghz hold-buffers``).

==================================  ======  =====
Group                               Slice   Top
==================================  ======  =====
Link inputs (core, L2, shootdown)   -       1,850
Into the SRAMs                      94      -
Slice inputs (``req_*``)            56      -
Scan ports                          5       23
Scan stitches                       52      13
==================================  ======  =====

Of the 100 worst setup paths at SS, six at the top carry hold buffers
(12, on ``l2_req_ready`` and ``l2_fill_id`` paths with +38.1 to +56.7 ps
at SS in the flow's extraction), and two in the slice (4, from ``scan_in``).
That goal is not met.

The budgets count from the register that ``at_mean_arrival`` picks, the one
nearest the mean at every corner. In release 1.0's top at FF it sits 1 ps
from the mean (249.5 against 248.5 ps, ``scripts/clock_arrivals.tcl`` in a
one-corner session). The release's input hold reports put it 23 ps below the
mean (231.7 against 254.4 ps). That is the 5% early derate of its own clock
path plus the late derate of the capture register's, which the input delay
carries without reconvergence credit. The term is about 10% of the insertion
delay and shrinks only with it, to about 20 ps at the grade's 200 ps at FF.
It is not an offset in the tree and cannot be removed by moving a register.

The shootdown command registers drive the slices' ``inv_*`` pins, and the
core ports' main registers feed the MST lanes, with no logic between. They
stay on normal leaves unless the hold downstream of them is closed with them.

Threshold voltages
------------------

SLVT is used on the clock tree, the SRAM and slice clock buffers included,
and wherever the repair steps pick it. Flops, taps, ties and spare cells stay
RVT. The share must stay within 28% of each level's cells by the project's
own count (``scripts/check_vt_share.py``). In N12 it is at most 6.0% at the
top and 4.8% in the slice.

ECO margin
----------

Both A1 changes keep 150 ps of setup slack at SS in the grade's A0, change 1
at the hit-vector registers and change 2 at its endpoints (the fault response
of the fill path, the LLB write gate and the POISON flop). Change 2's spare
cells can lie far apart, and in release 1.0 its NOR2 sat about 140 um from
the POISON flop. The grade's A0 and A1 keep these margins at SS (flow
extraction, ``scripts/endpoint_slack.tcl``, run N15):

======================  =========  =========
Endpoint                A0         A1
======================  =========  =========
Hit-vector registers    341.5 ps   267.3 ps
Fault response          422.2 ps   419.3 ps
LLB write enables       194.2 ps   194.1 ps
POISON register         -          420.1 ps
======================  =========  =========

Open items
----------

The following items are open.

* No link capture register is on an early branch, and the top's inputs are
  now its largest group of hold buffers.
* The planned 1,000 flops a chain is not met. The chains keep release 1.0's
  lengths (up to 1,012 flops in a slice and 1,257 at the top), and 26,293
  flops in the 25 chains that the testbenches fix cannot all stay below
  1,000: the 24 clk chains need at least 1,094 a chain.
* Of the items V1 to V5 that the review of this section found (Korat-PTW
  design review, section 1.0 GHz speed grade), V1, V3 and V4 are fixed. The
  reset length rule (V5) is restated from its governing path in section
  Resets: 26 cycles at 1.000 ns against the 32 that the limit keeps; a bench
  case at the rule's minimum is not written, since the locked bench fixes
  the length. The grade's slices stay off the 2.16 um grid (V2), since its
  layout is released; B0 puts its slices on the grid.
* Release 1.1 is made (run R2, commit bcb38ed): one clean ``make signoff``
  gave SIGNOFF PASS for all eight configurations.

==========================
B0 cost-down revision
==========================

B0 is the next tape-out of the 850 MHz block. It keeps release 1.0's
function, clocks, modes, budgets and testbenches, and removes the hold
buffers at their causes, shrinks both outlines and lowers the power of the
cells. B0 keeps its spare cells, and B1 makes the two A1 changes on B0's
routed databases with metal only, as A1 does on A0. Releases 1.0 and 1.1 are
not changed. B0 and B1 are withdrawn from release 1.6 on, because C0 and C1
replace them at 850 MHz, and release 1.2 keeps their last layouts.

The configurations ``ptw_slice_b0`` and ``korat_ptw_b0`` (B0) and
``ptw_slice_b1`` and ``korat_ptw_b1`` (B1) are built with ``make GRADE=b0``,
the layouts in ``build/flow_b0``. The flow settings of each level
(``flow/*_b0/config.mk``) include release 1.0's and override the
constraints (``constraints/*_b0.*.sdc``), the outline and the clock tree,
which follow the 1.0 GHz grade. Modules that B0 changes are copies under
``rtl/b0`` with their release names, which only B0's design files and
source lists (``rtl/b0/sources.mk``) name. The benches, the equivalence
checks and the top's simulation read the same selection as synthesis.

Goals
-----

B0 keeps every limit of release 1.0 and adds the goals below. The die-area
goals and the power ceilings are in the locked limits, the others are
checked by the project's own scripts.

=====================================  ==================  =========================  =========================================
Goal                                   Release 1.0         B0 and B1                  Reason
=====================================  ==================  =========================  =========================================
Slice die area                         9,360 um2           at most 9,080 um2          die cost fixes the cluster's area
Top die area                           58,847 um2          at most 57,900 um2         slices on the 2.16 um grid at about
                                                                                      1.3:1 (section Outline)
Sign-off power, slice and top          25.52, 129.41 mW    no higher                  mostly the SRAMs' own model, a ceiling
Hold buffers in the block              14,066              at most 4,700, none on     11.8% of the cells, and each costs setup
                                                           the 100 worst setup paths  on the path that it sits on
Cells' power, each level               measured            at least 10% lower on      the part of the power that the design
                                                           the same runs              can change
=====================================  ==================  =========================  =========================================

Power basis
-----------

The sign-off command gives the power of the final netlist on one bench run
at the typical corner, with extracted parasitics. The slice's figure comes
from its first run (``test=hits``, the whole run), in which the slice is idle
in most cycles. The top's figure comes from its workload run and counts each
slice at the slice's own figure. Both figures are mostly SRAM. The kit's
SRAM model charges 1.345 pJ on every clock edge whatever its enable, and the
limits add the specification's 1.5 mW per 128x64 and 3 mW per 64x256. In
release 1.0 the SRAMs hold 23.51 of the slice's 25.52 mW, and the 27 SRAMs
of the block about 108.8 of the top's 129.41 mW (the slices' cells count
among the top's 116.87 mW of macros).

The cells' power is the sum over every instance but the SRAMs, and at the
top but the slices, of the per-instance report of the same sign-off run
(``scripts/cells_power.py``). It is taken again on the random run of each
bench through the study configurations in ``signoff/study``. The measured
baseline is given below in mW (runs R2, W1 and W2, Korat-PTW run records,
power baseline).

======  =================  ==========  =========  ==========  =======  ===========
Level   Run                Flops       Tree       Other       Total    B0 at most
======  =================  ==========  =========  ==========  =======  ===========
Slice   ``test=hits``      1.072       0.789      0.156       2.017    1.815
Top     workload           6.537       3.764      2.231       12.532   11.279
Slice   random, seed 1     -           -          -           2.589    2.330
Top     random, seed 1     -           -          -           8.673    7.806
======  =================  ==========  =========  ==========  =======  ===========

Flops and the clock tree are 92% of the slice's cells and 82% of the top's,
and about a fifth of each level's cells' power sits in flops that hold an
enable but no clock gate. SRAM clocks are not gated for power, because a
compiled SRAM gates its own clock on its enable and the saving would be the
model's alone.

Outline
-------

Slice origins stay on the 2.16 um grid that puts every M4 pin on a track
and a row boundary, so a slice pitch is 49.68 or 51.84 um. The top's height
is three pitches, one slice die and 7.56 um of margins. With a 51.84 um
pitch the top stays within 57,900 um2 only with slices at most 47.79 um
(177 rows) tall. The slice outline is therefore derived first, from B0's own
cells at 56%, and the top follows.

1. The slice holds about 4,780 um2 of cells, taps and SRAMs without most of
   its hold chains, which needs 8,535 um2 of core at 56%. A core of 169 rows
   (45.63 um) is then 187.056 um wide (3,464 sites).
2. Three 51.84 um pitches, a 47.79 um slice and margins of 2.16 um (south)
   and 5.40 um (north) give a die 210.87 um tall.
3. The top's own content without its hold chains is about 11,030 um2. At
   1.30:1 (274.104 um wide) it fills 53.6% of the area beside the slices
   (run Q7), below 56% within one point. At 1.28:1, still about 1.3:1 and
   inside the floorplan check's 1.27 to 1.33, the die is 269.892 um wide and
   the same content fills 56.2% (run Q8). B0 takes 1.28:1, which also gives
   the smaller die.
4. The slices stand flush with the core's east edge, at x = 79.596 um and
   y = 2.16, 54.0, 105.84 and 157.68 um, so the column is 78.516 um wide
   and each channel 4.05 um.

=====================  ==========================  ============================================
Region                 Size (um)                   Derivation
=====================  ==========================  ============================================
Slice core             187.056 x 45.63             3,464 sites by 169 rows, 56% with its cells
Slice die              189.216 x 47.79             9,043 um2, goal 9,080 um2
Channel                4.05                        three channels, 51.84 um pitch on the grid
Top column width       78.516                      core width less the slice die width
Top core               267.732 x 208.71            4,958 sites by 773 rows, 19,708 um2 beside
                                                   the slices
Top die                269.892 x 210.87            56,912 um2 at 1.280:1, goal 57,900 um2
=====================  ==========================  ============================================

The channels are wider than the slices' halos, so the top's rows are cut
at the column's east edge. No cell, tap or rail stands in a channel or in
the margin above the last slice, and the spare grid, which follows the
rows, covers the column. The M7 straps are offset from the slice's center
line as in the 1.0 GHz grade. The floorplan check holds every slice origin
to the 2.16 um grid.

Clock tree
----------

Both levels build their trees from SLVT buffers with a skew limit of 25 ps,
as the 1.0 GHz grade does, which shortens the insertion delay and with it
the OCV that every check between two branches carries. A BUFx12_SL ahead of
each slice clock pin levels the slices' registers with the top's, and each
SRAM clock pin hangs on a BUFx12_SL of its own one level above its nearest
leaf. The targets are the grade's measured trees. The clocks check allows
port registers 58.8 ps from the mean at 850 MHz.

=========================================  ===========  ===========
Clock arrival                              SS           FF
=========================================  ===========  ===========
Top registers, mean                        about 340    about 215
Slice registers, slice alone, mean         about 205    about 127
Slice registers in the top, to top mean    level        level
Port registers, to the mean                within 58.8  within 58.8
=========================================  ===========  ===========

Hold
----

B0 takes the grade's means at 1.176 ns: scan chains stitched again after
the tree by leaf arrival with each synchronizer's stages together, the
SRAM clocks one level up, a minimum input delay per slice pin group that
the top guarantees (``req_*`` 35 ps, ``pte_*`` 40 ps, ``inv_*`` and
``rst_n`` 60 ps, ``scan_in`` 20 ps, both modes), the slices levelled with
the top, and the repair margin kept at 10 ps. The goal is at most 4,700 hold
buffers in the block and none on the 100 worst setup paths at SS of either
level.

Clock gating
------------

B0 adds 36 clock gates, each a ``ptw_clock_gate`` whose test enable is
``scan_en``, so that every register gets its clock in scan shift. No gate is
inferred by synthesis, and ``scripts/check_gate_enables.py`` fails on any
gate whose test enable is not driven from ``scan_en``. Each group and its
enable share on the power runs is given in the run record of the clock
gating of B0.

=============================  =====  =====  ==================================
Group                          Flops  Gates  Enable
=============================  =====  =====  ==================================
PDE pseudo-LRU array (slice)   384    1      LRU touch or reset
MST request IDs                576    24     a write into the entry
Walker responses               268    4      an entry above level 1 for the
                                             slice in a check stage
Core port response outputs     212    4      a response in the port's queue
LLB check stage                346    2      ``t_move``
LLB sector valid bits          128    1      reset, flush, fill or invalidate
=============================  =====  =====  ==================================

Two gated groups take a synchronous reset, and their gates open on the
reset, so that B0 keeps release 1.0's reset behavior. This replaces, for B0,
the rule of section Clocking that flops with a reset sit on ungated clocks.
Three groups (nine gates) open on a wider condition than their load, and the
registers keep their own select below the gate, because the exact load
condition arrives too late for a gate. Two of these enables come from flops.
The LLB sector-valid enable includes ``inval_valid``, which comes through
the LLB tag compare, so its enable slack is read at sign-off.

Threshold voltages
------------------

SLVT is used on the clock tree, the SRAM and slice clock buffers included,
and wherever the repair steps pick it. Flops, taps, ties and spare cells stay
RVT. The share must stay within 28% of each level's cells by the project's
own count.

ECO margin
----------

Both B1 changes keep at least 150 ps of setup slack at SS in B0, change 1 at
the hit-vector registers of each slice and change 2 at its endpoints (the
fault response of the fill path, the LLB write gate and the POISON status
flop). B0 leaves the lines that the A1 patches rewrite as they are: the
compare, the hit term and ``hit_vec`` in the PDE cache, and ``fill_error_q``,
``fill_bad`` and ``fill_line`` in the memory queue. Because B0 changes the PDE
cache, B1 takes change 1 from a patch of its own (``eco/b1``) with the same
lines against B0's copy.

Open items
----------

Release 1.2 is made (run R3, commit 1ac1d45): one clean ``make signoff``
gave SIGNOFF PASS for all twelve configurations. The following items of B0
are open.

* Hold buffers on the 100 worst setup paths. The slice has none. At the top
  55 of them carry 126 hold buffers, on ``core_rsp_ready`` into the core
  ports' response and output registers and on ``l2_fill_id``, with 128 to
  163 ps of setup at SS. The inputs' minimum delay is 0 from the reference
  register, and the core port's ``rsp_taken`` and ``core_rsp_valid``
  registers, one or two gates behind ``core_rsp_ready``, miss hold at FF by
  about 9 ps without buffers. The repair pads them on the port's net, ahead
  of the input buffer, so that every path from the port carries the
  buffers. Keeping the repair off the port nets left 71 buffers on 36 of the
  paths; clocking the link capture registers one level above their leaf
  raised the hold buffers to 3,358, and to 3,128 when only registers with
  40 ps of output hold moved (Korat-PTW run records, runs Q15 to Q17). A
  repair that pads the branch of the register that misses is the means
  left; it is not written.
* The spare check on the final DEF (Korat-PTW design review, row R2) is
  added in release 1.3 (section Spare cells on the final layouts below).

================================
Spare cells on the final layouts
================================

The spare target holds on the database that tapes out, after timing repair,
the clock tree and hold repair have added their cells. It is measured on the
final DEF and netlist of each level by ``scripts/check_spares.py``, which
the own checks of A0 and B0 run in ``make signoff``. The terms are the
following.

* The spare area is the groups' logic cells and flop (1.298 um2 a group).
  A tie cell can never become an ECO gate, so it is not counted.
* The cell area is every standard cell of the level except physical-only
  cells (fillers, decaps, taps), and at the top neither the slices nor the
  SRAMs.
* The distance from a cell to a group is the Manhattan distance between
  cell centres to the group's farthest cell, so that every cell type of the
  group is within it, however the legalizer spread the group.
* A spare flop is on an existing clock leaf when only buffers and
  inverters of the ``clk`` tree lie between its clock pin and the port, with
  no clock gate and no ``pclk``, and it is in a chain whose flops are all
  clocked from ``clk``.

A level passes at a share of 3.0% or more, with every cell within 25 um of
a group and every spare flop on a leaf and in a chain. Groups with no cell
of the level within 25 um are reported. After the A1 changes the check
reports the spares left and judges nothing.

The final layouts of the three releases give the shares below (Korat-PTW
run records, run G1).

============  ===========  ===========  =========================
Release       Slice        Top          Result
============  ===========  ===========  =========================
1.0           2.900%       2.937%       both levels miss
1.1 (grade)   3.020%       3.080%       pass
1.2 (B0)      3.237%       3.005%       pass
1.6 (A0)      2.900%       2.876%       both levels miss
1.6 (grade)   3.020%       3.066%       pass
============  ===========  ===========  =========================

Release 1.6 lays out the tops of A0 and the grade again with the walk mends
(runs V4 and V5) and keeps their slices. A0's top keeps release 1.0's 180
groups, which make 2.876% of its larger cell area. A0's two levels are
listed misses: each stands in the pending list as ``spares/ptw_slice`` and
``spares/korat_ptw`` with its measured share and run, the check prints MISS
for them and fails if the share changes, and the release summary shows the
own checks of A0 as open with the misses. The grade meets the target. Where a later
design misses, its group count is set again in its own settings, from the
cell area that the spare script sizes from times that design's growth from
the same basis to its final DEF, aiming at 3.1%.

The hand-off lists every spare cell of each level with its group and
location, and each flop's clock leaf and chain position. For A1 and B1 it
marks the cells that each change took. Release 1.3 is made (run R4, commit
7887acc): one clean ``make signoff`` gave SIGNOFF PASS for all twelve
configurations with every final DEF file unchanged.

==============================
C0 register-file derivative
==============================

C0 is B0 with its 25 arrays of 128 words by 64 bits moved from the SRAM
macro ``fakeram7_128x64`` to the kit's register-file macro
``fakeregfile_128x64``. These are the six arrays of each slice
(``u_pde_tag0``, ``u_pde_tag1`` and ``u_pde_ptr0`` to ``u_pde_ptr3``) and
the LLB tag ``u_llb_tag`` at the top. The two 64x256 data SRAMs of the LLB
stay. C0 keeps B0's function, clocks (``clk`` at 1.176 ns, ``pclk`` and scan
shift at 100 MHz), modes, budgets, testbenches, targets and spare cells. C1
makes the two A1 changes on C0's routed databases with metal only, as B1
does on B0's. Releases 1.0 to 1.3 are not changed and keep building to
their recorded layouts.

The configurations ``ptw_slice_c0`` and ``korat_ptw_c0`` (C0) and
``ptw_slice_c1`` and ``korat_ptw_c1`` (C1) are built with ``make GRADE=c0``,
the layouts in ``build/flow_c0``. The flow settings of each level
(``flow/*_c0/config.mk``) include B0's and override the constraints, the
macro views, the outline, the spare share and the clocking of the arrays.

Macro
-----

The register file holds the same 128 words in less area. Its figures are
compared below with the SRAM's, both read from the kit's LEF and Liberty
views.

=================  ===========================  ===============================
Figure             ``fakeram7_128x64``          ``fakeregfile_128x64``
=================  ===========================  ===============================
Size               16.72 x 21.6 um              8.36 x 33.6 um
Area (LEF)         361.2 um2                    280.9 um2
Ports              one, read or write           one read, one write with mask
Clock pins         ``clk``                      ``rclk`` and ``wclk``
Clock to output    218 ps                       218 ps
Setup and hold     50 ps                        50 ps
Signal pins        138, M4, west edge           210, M4, west edge
Pin pitch          0.144 um                     0.144 um
Supply pins        M4 rails across the width    M4 rails across the width
Clock-pin energy   1.345 pJ a rise or fall      1.345 pJ a rise or fall, each pin
Leakage            128.9 uW                     128.9 uW
=================  ===========================  ===============================

The 25 arrays take 2,006 um2 less than B0's 12,141 um2 of macros, 482 um2
in each slice (6 x 80.3 um2) and 80.3 um2 at the top. At 56% this is about
3,580 um2 of die. The Liberty view gives the register file an area of
275.2 um2. The outline uses the LEF size.

C0 and C1 keep every limit of release 1.0 and have the goals below. The
die-area goals and the power ceilings are in the locked limits, and the
others are checked by the project's scripts. B0's figures are those of
its sign-off and spare runs, which release 1.2 reproduced (Korat-PTW run
records, runs R3, Q5, Q10, Q14 and G1).

================================  =================  =========  ==========================
Goal                              B0                 Run        C0 and C1
================================  =================  =========  ==========================
Slice die area                    9,043 um2          Q5         at most 8,350 um2
Top die area                      56,912 um2         Q10        at most 54,300 um2
Sign-off power, slice             25.032 mW          Q5         at most 25.52 mW
Sign-off power, top               126.02 mW          Q10        at most 129.41 mW
Cells' power, slice and top       1.525, 11.107 mW   Q5, Q10    no higher than B0's on
                                                                the same runs
Hold buffers in the block         2,951              Q14        at most 4,700
Spares on the final layout        3.237%, 3.005%     G1         at least 3.0% at each
                                                                level, all cells within
                                                                25 um, no group out of
                                                                reach
================================  =================  =========  ==========================

The power ceilings are release 1.0's figures, as in B0.

Array wrapper
-------------

C0's ``ptw_sram_128x64`` keeps B0's single-port interface and adds
``scan_en``. Both macro ports take the one address. A cycle with ``ce`` high
is a read when ``we`` is low and a write when it is high. The two ports
therefore never act in the same cycle. Each ``wmask_in`` bit is tied high by
a TIEHI beside its pin, one per pin as the flow's tie repair places them,
and a write replaces the whole row as in B0. Each clock pin has a
``ptw_clock_gate``, an ICGx1 whose test enable is ``scan_en``. The gate of
``rclk`` opens on the read and the gate of ``wclk`` on the write. Into a
clock pin of 25 fF the ICGx1 takes about 190 ps at SS (run Z1), so the
layout sizes each array gate to ICGx4_ASAP7_75t_SL after the tree is built.
The swap keeps the function, the test enable and the instance name.

The wrapper's ports and the macro pins that they drive are listed below.

==============  =========  ==========================================================
Port            Direction  Macro pins
==============  =========  ==========================================================
``clk``         input      ``rclk`` through the read gate, ``wclk`` through the
                           write gate
``scan_en``     input      test enable of both gates
``ce``, ``we``  input      ``ren_in`` (``ce`` and not ``we``) and ``wen_in``
                           (``ce`` and ``we``), which also enable the two gates
``addr``        input      ``raddr_in`` and ``waddr_in`` (7 bits)
``wdata``       input      ``wdata_in`` (64 bits)
``rdata``       output     from ``rdata_out`` (64 bits)
tie cells       -          ``wmask_in`` (64 bits), one TIEHI per pin
==============  =========  ==========================================================

With the parameter GATE_READ at 0, ``rclk`` is taken from ``clk`` without a
gate. Only the top's LLB tag array may use this, through the LLB's
parameter ``LLB_TAG_GATE_READ``, and only if its read enable, which comes
through the lane arbitration (``tag_grant``), leaves no room for the gate.
The path report of run Z4 gives the LLB tag's read gate 232.2 ps of setup
slack at SS on its enable, so the gate is kept and the parameter stays at 1. An ungated ``rclk`` draws what B0's SRAM clock pin draws, about 2.3 mW,
and the top has 3.39 mW of room below its ceiling (run Q10).

Assumptions about the macro
---------------------------

The macro's views leave two behaviours open, and C0 assumes both. The
project's model of the register file (in ``tb/models``) makes the same
assumptions, so the benches check the design against them but not the macro.

=====================  ====================================================
Behaviour              Assumption
=====================  ====================================================
``rdata_out``          the last word read is held through idle cycles and
                       writes, and changes only on a read
``wmask_in``           a mask bit of 1 writes its data bit, and a bit of 0
                       keeps the stored bit
=====================  ====================================================

The model updates ``rdata_out`` only on a read, as the project's SRAM model
does. C0 ties every mask bit high, so a reversed polarity would turn every
write into no write at all.

Read data between reads
-----------------------

The LLB relies on the held word. A new-sector lookup that has read its tag
and cannot enter the check stage (``t_stuck``) leaves that tag word on
``rdata_out``, because the check stage loads it into ``sector_tag_q`` only
in the cycle that the lane moves (``t_move``). Until then ``tag_blocked``
keeps any other tag read from starting, but a fill can still write the
tag array in those cycles. The word must therefore survive both idle cycles
and writes.

A read and a write in one cycle give unknown read data in the model, and an
assertion in the model fails on them. The wrapper never issues both. The
equivalence check treats the macro as a black box and does not see this
assumption. Only the benches on the model check it.

Power basis
-----------

The sign-off power is taken as for B0 (section B0 cost-down revision, Power
basis). The kit's model of the register file charges 1.345 pJ on every rise
and fall of each clock pin, whatever its enable. The limits add the
specification's 1.5 mW for each 128x64 macro, and the leakage equals the
SRAM's.

An ungated ``wclk`` would add 2.69 pJ a cycle, about 2.3 mW a macro, which
B0's single clock pin does not draw. With only ``wclk`` gated, on the write,
the slice's 128-row sweep after reset would still add two tag arrays of 128
writes at 2.69 pJ, about 1.0 mW on the slice's 581-cycle power run
(``test=hits``). The room between B0's 25.032 mW (run Q5) and the 25.52 mW
ceiling is 0.49 mW. Both pins are therefore gated, each on the access of
its port.

Gating removes mostly the model's charge for idle cycles from the sign-off
figure. A compiled array gates its clock internally on its enable. That part
belongs to the model and is not claimed as a saving, as B0 did not claim it
for its SRAMs. The saving over B0 is judged on the cells' power only, which
the project's script sums from the sign-off's per-instance power on the
same runs as B0's. The arrays' clock gates, their clock buffers and the tie
cells count among the cells.

B0's measured figures on these runs are given below in mW (Korat-PTW run
records, runs Q5, Q10, W3 and W4).

======  ==================  ===========  =============
Level   Run                 Cells        Sign-off total
======  ==================  ===========  =============
Slice   ``test=hits`` (Q5)  1.525        25.032
Slice   random (W3)         2.089        25.606
Top     workload (Q10)      11.107       126.02
Top     random (W4)         6.830        124.01
======  ==================  ===========  =============

C0's figures are recorded with its sign-off runs in the run records.

Outline
-------

The outline is derived from C0's content at 56%, on the grids that B0
keeps.

1. B0's routed slice fills 55.9% of its 187.056 x 45.63 um core (run Q3),
   4,771 um2. Less 482 um2 of macros, plus about 17 um2 of tie cells for the
   384 write-mask pins and about 3 um2 for the twelve clock gates, C0's
   slice holds about 4,310 um2, which needs about 7,700 um2 of core at 56%.
2. The slice keeps B0's 169 rows (core 45.63 um, die 47.79 um), so that the
   top keeps three pitches of 49.68 um (23 x 2.16 um) on the grid. The core
   is then 168.696 um wide (3,124 sites of 0.054 um).
3. The top's height is three pitches, one slice die and 7.56 um of
   margins, 204.39 um (core 749 rows). The slices stand flush with the core's east
   edge at x = 88.83 um and y = 2.16, 51.84, 101.52 and 151.2 um, with
   channels of 1.89 um (limit 10 um).
4. B0's top fills 56.2% of the 19,708 um2 beside its slices (run Q8), about
   11,076 um2 of the top's content. The LLB tag array takes 80 um2 less and
   its ties and gates add about 3 um2, so about 11,000 um2 needs 19,640 um2
   beside the slices at 56%. The core is then 258.606 um wide (4,789
   sites), and the column 87.75 um.
5. The die is 260.766 x 204.39 um at 1.276:1, inside the floorplan check's
   1.27 to 1.33. A shorter slice on a 47.52 um pitch would need a top of
   about 1.39:1 for the same content.

The resulting sizes are given in the following table.

=====================  ==========================  ============================================
Region                 Size (um)                   Derivation
=====================  ==========================  ============================================
Slice core             168.696 x 45.63             3,124 sites by 169 rows, 4,310 um2 at 56%
Slice die              170.856 x 47.79             8,165 um2, goal 8,350 um2
Channel                1.89                        three channels, 49.68 um pitch on the grid
Top column width       87.75                       core width less the slice die width
Top core               258.606 x 202.23            4,789 sites by 749 rows, 19,640 um2 beside
                                                   the slices
Top die                260.766 x 204.39            53,298 um2 at 1.276:1, goal 54,300 um2
=====================  ==========================  ============================================

The top's rows end at the column, as in B0. The first placement's
utilization is checked against 54.7 to 55.7% in the slice and 53.6 to 54.6%
at the top, as for B0, because the tree, hold and repair buffers come later.
C0's placements read 55.6% and 54.0%, and its routed layouts 55.8% and
56.1% (runs Z3 and Z4). The top of release 1.5, laid out again with the
walk mends, reads 56.6% (run Y1).

Placement of the arrays
-----------------------

In the slice the six arrays stand upright as three mirrored pairs along the
north edge, west to east the two tag arrays and the four pointer arrays,
from 9.72 um inside the core's west edge. The pin edges of each pair face a
shared channel of at least 6.48 um, and the backs of neighbouring pairs are
at least 1.08 um apart. The channels carry soft placement blockages for global placement,
so that the hold buffers and tie cells of the array inputs find room there
later. The row's south edge lies on the 2.16 um grid at y = 12.96 um, which
puts every M4 pin on a track and leaves 11.88 um (44 rows) of cells below
the arrays. The port registers, walkers and ULC lie to the west and below,
and the tag compare and way select below the pairs, as in B0. No array is
turned by 90 degrees, because that would put its M4 pins across the M4
track direction.

The register file's M4 obstruction stops 0.1 um inside its pin edge. Where
an M5 track crosses the 0.024 um pin strip, the router reaches the pins
from inside the outline, beside the ends of the supply rails, and the first
routed slice (run Z2) left 388 spacing markers at ``u_pde_ptr0``. Each
array therefore moves east by sites until no M5 track crosses its pin
strip, and the pins are reached along M4. The arrays then stand as below
(run Z3).

=============  ==========  ===========  ===========================
Array          x (um)      Orientation  Gap to the west (um)
=============  ==========  ===========  ===========================
u_pde_tag0     10.800      mirrored     9.72 from the core edge
u_pde_tag1     25.650      upright      6.490, pin channel
u_pde_ptr0     35.262      mirrored     1.252, backs
u_pde_ptr1     50.274      upright      6.652, pin channel
u_pde_ptr2     59.886      mirrored     1.252, backs
u_pde_ptr3     74.898      upright      6.652, pin channel
=============  ==========  ===========  ===========================

At the top the LLB tag array stands upright at the west edge of the column,
mirrored so that its pins face east, south of the two data SRAMs. South to
north they are the tag array, the data SRAM for PA[11] = 1 and the data
SRAM for PA[11] = 0. Each south edge is the first 2.16 um grid line at
least 2.16 um above the macro below it, and the tag array's the first at
least 23.76 um above the core's south edge, which keeps the memory queue's
band free. The three south edges are at y = 25.92, 62.64 and 112.32 um.

Power grid
----------

The arrays' supply pins are M4 rails across their width. The slice's M5
straps (0.12 um wide, 5.4 um pitch for each net) and its M6 straps cross
each 8.36 um array at least once per net, and a macro grid joins the M5
straps to the array's rails by M4-M5 vias. The sign-off's macros check then
finds each array's supply pins on the grid. The top's grid is B0's,
with M7 straps at a 10.8 um pitch over the slices' M6 pins and the same
macro grid on the LLB arrays.

Clock tree
----------

Both levels keep B0's trees, built from SLVT buffers with a skew limit of
25 ps, with a BUFx12_SL ahead of each slice clock pin. B0's measured trees
are the targets. The sign-off clocks check of runs Q5 and Q10 gave the mean
arrival at the port registers and their spread below, in ps.

=====  ======  ============  ======
Level  Corner  Mean arrival  Spread
=====  ======  ============  ======
Slice  SS      207.6         12.3
Slice  FF      128.8         12.7
Top    SS      318.6         10.5
Top    FF      196.7         8.8
=====  ======  ============  ======

In the top of run Q8 the slice's tree adds 193.3 ps (SS) and 123.4 ps (FF)
behind its clock pin.

The two clock gates of each array stand beside its clock pins. Their clock
pins are taken off the clock net before the tree is built and connected
after it to one BUFx12_SL for each array, two levels above the nearest
leaf, and the gates are sized to ICGx4_ASAP7_75t_SL. B0's SRAM clock pins
hang one level above, and the further level makes up for the gate's delay
ahead of the macro's pins. The level is set from setup and hold at the
arrays' inputs at SS and FF. As for B0's SRAMs, the constraints derate the
typical-only view's cell arcs (the 218 ps clock-to-output) by 10% each way,
and its 50 ps setup and hold checks are taken as given. In run Z3, 39 of
the slice's 174 hold buffers are on paths into the arrays, against 38 of
B0's 164 (run Q14). Each gate's enable must arrive before the gate's clock edge,
which comes two tree levels ahead of the leaves.

Hold
----

B0's means apply unchanged (section B0 cost-down revision, Hold), and hold
buffers are removed at their causes. The goal is at most 4,700 in the
block, against B0's 2,951 (run Q14). In B0, 38 of the slice's 164 hold
buffers sit on the SRAM inputs, and the register file's inputs have the
same 50 ps hold time.

Threshold voltages
------------------

SLVT is used on the clock tree, the array and slice clock buffers and the
arrays' clock gates included,
and wherever the repair steps pick it. Flops, taps, ties and spare cells
stay RVT. The share must stay within 28% of each level's cells,
against B0's 2.6% and 4.2% (run Q9).

Spare cells
-----------

The spare grid covers only the rows that hold the level's own cells. The
share is judged on the final layout (section Spare cells on the final
layouts). From the spare script's basis to the final DEF, B0's cell area
grew 7.3% in the slice and 10.5% at the top (run G1). The script sizes a
group with its tie cell (1.342 um2), while the share counts it without
(1.298 um2), so about 3.1% on the final layout needs 3.44% of the basis in
the slice and 3.54% at the top. The slice takes 3.44%, and its grid keeps
65 groups, 3.23% on the final layout (run Z3). At the top 3.54% gave 189
groups and 3.19% (run Z5), but the tree and repair that followed put the
top's cells' power 0.8% over B0's. The top therefore keeps 3.43% of its
basis, 180 groups on a 9 by 20 grid, which ended at 3.06% with its cells'
power 0.7% below B0's (run Z4). Release 1.5's top, laid out again with the
walk mends, ends at 3.03% with its cells' power 0.05% above B0's (run Y1).

ECO margin
----------

Both C1 changes keep at least 150 ps of setup slack at SS on C0's routed
databases, change 1 at the hit-vector registers and change 2 at its
endpoints, as in B0. B0 keeps 492.5 ps at the hit-vector registers,
538.2 ps at the fault response and 305.8 ps at the LLB write enables (run
Q9, flow extraction).

C1 takes C0's spare cells, at most 30 gates a change, and adds, moves,
resizes or removes no cell. Each edited netlist is proved equal to its
patched RTL, and C1's GDS is identical to C0's below M1. The POISON flop is
named from change 2's cell report on C0. Change 1 comes from a patch of its
own (``eco/c1``) against C0's copy of the PDE cache, with the same lines as
B1's, and change 2 from the patch that B1 uses.

Source files
------------

C0's modules are copies under ``rtl/c0`` with their release names, the
wrapper ``ptw_sram_128x64``, ``ptw_pde_cache`` and ``ptw_llb``. Only C0's
design files and source list name them, on top of B0's selection. The
copies of ``ptw_pde_cache`` and ``ptw_llb`` change only the arrays'
connections, which gain the scan enable, and add the LLB's
``LLB_TAG_GATE_READ`` parameter.
The compare, the hit term and ``hit_vec`` are as in B0.

Release
-------

Release 1.4 is recorded from two clean runs of one commit, each in a session
of its own. One signs off C0 and C1 (``make signoff-c0``). The other signs
off the twelve configurations of releases 1.0 to 1.3 with every final DEF
file at its recorded checksum.

Release 1.5 is C0 and C1 with the two walk mends in ``ptw_memq`` and
``ptw_llb`` (Korat-PTW interface specification, sections L2 link and
Retries). The slice is unchanged and the top is laid out again. Releases
1.0 to 1.4 keep the RTL that they were laid out with, so ``make
signoff-released`` builds them from their commit 4676dc3, checked out
beside the tree, and ``make signoff`` runs that and ``make signoff-c0``.

Release 1.6 lays out the tops of A0 and the 1.0 GHz grade again with the
same mends, each with its release's settings and limits, and keeps their
slices. A1 makes its two changes on each with its scripts. Each design is
recorded from a clean run of its own target (``make signoff-a0``, ``make
signoff-1ghz``), and ``make signoff`` runs them after ``make
signoff-released``. B0 and B1 are withdrawn.
