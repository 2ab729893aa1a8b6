.. ===========================================================================
.. interface.rst  Ports, registers and ordering rules of Korat-PTW
.. ===========================================================================

#################################
Korat-PTW Interface Specification
#################################

.. sectnum::
   :suffix: .

=====
Ports
=====

Every link of ``korat_ptw`` is a valid/ready link, except the fill return, the
completion pulse ``inv_done`` and APB. A transfer takes place in a cycle in
which valid and ready are both high, and the sender holds valid and every field
stable until then. Per-core vectors are packed with core c in bits
[c*W +: W], where W is the width of one core's field.

Top level
---------

The top level ``korat_ptw`` has the ports below. All are synchronous to
``clk`` except the APB ports, which are synchronous to ``pclk``.

===================  ===  =====  ==============================================
Port                 Dir  Width  Function
===================  ===  =====  ==============================================
clk                  in   1      core clock
rst_n                in   1      reset of the clk domain, active low
pclk                 in   1      APB clock
presetn              in   1      reset of the pclk domain, active low
core_req_valid       in   4      request valid, one bit per core
core_req_ready       out  4      request ready
core_req_id          in   4x6    request ID, echoed in the response
core_req_vpn         in   4x36   VA[47:12]
core_req_asid        in   4x12   address-space ID
core_req_root        in   4x40   PPN of the level-4 table
core_req_access      in   4x3    access type
core_rsp_valid       out  4      response valid
core_rsp_ready       in   4      response ready
core_rsp_id          out  4x6    ID of the request answered
core_rsp_ppn         out  4x40   4 KB frame of the requested VPN
core_rsp_size        out  4x2    page size
core_rsp_perm        out  4x3    effective permissions
core_rsp_fault       out  4x2    fault code
l2_req_valid         out  1      L2 request valid
l2_req_ready         in   1      L2 request ready
l2_req_id            out  4      request ID, up to 16 outstanding
l2_req_addr          out  49     PA[51:3] of the entry
l2_req_atomic        out  1      1 for a compare-and-update
l2_req_cmp           out  64     expected word of a compare-and-update, else 0
l2_req_data          out  64     bits to OR in for a compare-and-update, else 0
l2_fill_valid        in   1      fill valid, always accepted
l2_fill_id           in   4      ID of the request filled
l2_fill_data         in   256    sector PA[51:5], word w in bits [64w +: 64]
l2_fill_error        in   1      bus error on this fill
l2_fill_poison       in   1      poisoned data, ignored in A0, used in A1
inv_req_valid        in   1      shootdown valid
inv_req_ready        out  1      shootdown ready
inv_req_kind         in   2      shootdown kind
inv_req_asid         in   12     ASID of kinds 1 and 2
inv_req_vpn          in   36     VA[47:12] of kinds 2 and 3
inv_done             out  1      one-cycle pulse per completed shootdown
apb_psel             in   1      APB select
apb_penable          in   1      APB enable
apb_pwrite           in   1      APB write
apb_paddr            in   12     byte address
apb_pwdata           in   32     write data
apb_prdata           out  32     read data
apb_pready           out  1      transfer ready
apb_pslverr          out  1      transfer error
scan_en              in   1      scan shift enable
scan_in              in   25     chain inputs
scan_out             out  25     chain outputs
===================  ===  =====  ==============================================

Scan bits [15:0] are the slice chains (slice s, chain k at bit 4s+k), bits
[23:16] the top's clk chains and bit 24 the top's pclk chain.

Slice
-----

The slice ``ptw_slice`` has the ports below, all synchronous to ``clk``. Its
parameter ``ULC_ENTRIES`` is 24 (12 to 24 accepted). The slice receives the
top's synchronized reset on ``rst_n``.

===================  ===  =====  ==============================================
Port                 Dir  Width  Function
===================  ===  =====  ==============================================
clk                  in   1      core clock
rst_n                in   1      synchronous reset, active low
req_valid            in   1      dispatch valid
req_ready            out  1      dispatch ready
req_tag              in   5      MST entry
req_vpn              in   36     VA[47:12]
req_asid             in   12     address-space ID
req_root             in   40     PPN of the level-4 table
req_access           in   3      access type
req_nocache          in   1      walk from the root without cached levels
pte_req_valid        out  1      PTE read valid
pte_req_ready        in   1      PTE read ready
pte_req_tag          out  5      MST entry
pte_req_walker       out  2      walker waiting for the result
pte_req_level        out  2      level of the entry minus one
pte_req_addr         out  49     PA[51:3] of the entry
pte_req_access       out  3      access type of the walk
pte_req_perm         out  3      permissions accumulated above this entry
pte_req_cached       out  1      a level above came from the ULC or PDE cache
pte_req_nocache      out  1      copy of ``req_nocache``
pte_rsp_valid        in   1      result for a waiting walker, always accepted
pte_rsp_walker       in   2      walker addressed
pte_rsp_data         in   64     entry as read (levels 4, 3 and 2)
pte_rsp_done         in   1      the top completed the walk
pte_done_valid       out  1      walk ended in the slice with a page fault
pte_done_ready       in   1      ready for ``pte_done_``
pte_done_tag         out  5      MST entry
inv_valid            in   1      invalidation command valid
inv_ready            out  1      invalidation command ready
inv_kind             in   2      shootdown kind
inv_asid             in   12     ASID of kinds 1 and 2
inv_vpn              in   36     VA[47:12] of kinds 2 and 3
inv_ack              out  1      one-cycle pulse when the command has taken effect
scan_en              in   1      scan shift enable
scan_in              in   4      chain inputs
scan_out             out  4      chain outputs
===================  ===  =====  ==============================================

=========
Encodings
=========

Addresses and levels
--------------------

The VPN is VA[47:12] and the PPN is PA[51:12]. Level 4 is the root table.
The index of each level within the VPN is given below. On the wires a level is
carried as the level minus one (0 is level 1, 3 is level 4).

=====  ===============  ===================  =====================
Level  Index            Wire value           Leaf when
=====  ===============  ===================  =====================
4      VPN[35:27]       3                    never
3      VPN[26:18]       2                    PS = 1 (1 GB page)
2      VPN[17:9]        1                    PS = 1 (2 MB page)
1      VPN[8:0]         0                    always (4 KB page)
=====  ===============  ===================  =====================

The entry of level L is read at the byte address {table PPN, index, 3'b000}.
Its sector is PA[51:5] and its word within the sector is PA[4:3].

The slice is selected by VPN[10:9] (VA[22:21]). The PDE cache set is
VPN[17:11] and its tag is VPN[35:18] with the ASID.

Page table entry
----------------

Entries are 64 bits in the x86-64 layout. The block uses the bits below and
ignores all others.

=====  =====  ===========================================================
Bit    Name   Use
=====  =====  ===========================================================
0      P      present
1      W      writable
2      U      user accessible
5      A      accessed, set by the block on a leaf
6      D      dirty, set by the block on a leaf for a write
7      PS     leaf at level 3 or 2, ignored at levels 4 and 1
9      SH     shared, stored in the PDE cache tag, used in A1
51:12  ADDR   PPN of the next table or of the page
63     XD     execute disable
=====  =====  ===========================================================

For a large page the address bits below its alignment are ignored. The block
never sets A in a non-leaf entry.

Access, permissions, size and fault
-----------------------------------

The request's access type and the response's permissions are encoded as
follows.

==============  ====  ======================================================
Field           Bit   Meaning when 1
==============  ====  ======================================================
access[0]       0     write
access[1]       1     instruction fetch
access[2]       2     user mode
perm[0]         0     writable (AND of W over every level read)
perm[1]         1     user accessible (AND of U over every level read)
perm[2]         2     execute disabled (OR of XD over every level read)
==============  ====  ======================================================

Fetch and write are never both set. A leaf fails the permission check when
(write and not perm[0]) or (user and not perm[1]) or (fetch and perm[2]).
Supervisor accesses may use user pages.

The page size and the fault code are encoded as follows.

=====  ==========  ===============================================
Value  size        fault
=====  ==========  ===============================================
0      4 KB        none
1      2 MB        page fault (entry not present, or check failed)
2      1 GB        bus error (``l2_fill_error``)
3      unused      unused
=====  ==========  ===============================================

In A1 fault 2 also ends a walk that uses a poisoned fill, as section
Metal-only respin (A1) states.

Shootdown kinds
---------------

A shootdown invalidates the cached entries below. Every kind also clears the
whole LLB. Invalidating more than listed is allowed.

=====  ================  =================================================
Kind   Name              Entries invalidated
=====  ================  =================================================
0      all               every ULC and PDE cache entry
1      by ASID           entries of ``inv_req_asid``
2      by ASID and VA    entries of ``inv_req_asid`` that cover ``inv_req_vpn``
3      by VA             entries of any ASID that cover ``inv_req_vpn``
=====  ================  =================================================

In A1 a shared PDE-cache entry counts as an entry of every ASID for kinds 1 and
2 (section Metal-only respin (A1)).

=========
Operation
=========

Walks
-----

A core may have up to 64 requests outstanding, one per ID, and reuses an ID
only after it has accepted the response. Responses of one core can return in
any order. ``core_req_ready`` falls only in reset and while the port holds two
requests that the MST has not taken. Every request of one ASID carries the same
root. A new root is sent only after the ``inv_done`` of a kind-0 shootdown or a
kind-1 shootdown of that ASID.

A response with fault 0 carries the page size, the effective permissions and
the 4 KB frame of the requested VPN. For a 2 MB page the frame is
{leaf PPN[39:9], VPN[8:0]} and for a 1 GB page {leaf PPN[39:18], VPN[17:0]}.
A response with a fault carries 0 in ``core_rsp_ppn``, ``core_rsp_size`` and
``core_rsp_perm``.

A walk ends with a page fault at the first entry that is not present, or at a
leaf that fails the permission check. It ends with a bus error at the first
fill that the walk uses with ``l2_fill_error`` set, which also sets STATUS bit 1.
In A1 a fill with ``l2_fill_poison`` set ends the walk in the same way and
sets STATUS bit 0 (section Metal-only respin (A1)).
The outcome of an access is that of a walk of the tables as they stand in the
L2, except that upper levels and leaf sectors can come from the caches until
the next shootdown that covers them. A request that merges into a running walk
receives that walk's translation, even where its entries were read before the
request arrived. A fault in that case is retried, as section Ordering and
collisions states.

Accessed and dirty update
-------------------------

When a leaf passes the check and its A bit is clear, or D is clear for a
write, the block issues a compare-and-update of the leaf word before it
responds. ``l2_req_cmp`` is the entry as read, and ``l2_req_data`` has bit 5
set, and bit 6 too for a write. A faulting walk updates nothing.

The L2 writes (word | data) only if the word equals ``l2_req_cmp``, and returns
the sector as it then stands. The block treats the update as done when the
returned word equals (cmp | data). Otherwise it rereads the entry from the L2
and repeats the check and the update on the entry as it now stands, which may
now fault. The response is sent only after the update is done, so the L2 holds
A (and D for a write) set when the core receives the translation. The sector
of an updated entry is invalidated in the LLB.

L2 link
-------

A read returns the 32-byte sector that holds ``l2_req_addr``. A
compare-and-update returns the sector after the operation. Up to 16 requests
are outstanding, one per ID, and fills can return in any order. The memory
queue may discard a fill when its check stage is busy and issue the same read
again, so the L2 can see a read twice. A bus error on a discarded fill sets
L2_ERROR but ends no walk, and the repeated read decides the walk.

The L2 must return every fill within 256 clk cycles of its request's
handshake. A read is outstanding from the cycle after its handshake until the
first fill of its ID. A fill whose ID is not outstanding is dropped and sets
nothing. This covers a fill before or in the cycle of the handshake, a second
fill of one read, and a fill of a read that the memory queue has discarded and
not yet sent again. After ``rst_n`` is released the block issues no L2 request
for 256 cycles, so that a fill for a request made before the reset cannot meet
a new request with the same ID.

The LLB serves level-2 and level-1 reads while CTRL bit 0 is set. Reads of
levels 4 and 3 always go to the L2. A level-2 or level-1 entry taken from the
LLB that is not present or fails the check invalidates its sector and is read
again from the L2. A page fault at the top after a level-2 pointer taken from
the LLB is retried (section Retries), so a fault is never given from buffered
data.

Shootdowns
----------

A shootdown is accepted on ``inv_req_``. The handshake clears the current bit
of every MST entry and stops the dispatch of new walks. Walks dispatched before
the shootdown run to completion. A retry is part of the walk it repeats, so a
retry of such a walk is dispatched during the drain. Entries allocated but not
yet dispatched wait. When every walk dispatched before the shootdown has
completed and every core has accepted each response of those walks, the
sequencer sends the command to the four slices and clears the LLB. When every
slice has acknowledged, it pulses ``inv_done`` and resumes dispatch.
Shootdowns are completed one at a time. ``inv_req_ready`` is low from the
cycle after the acceptance until ``inv_done`` pulses, is high again in that
cycle, and is high at every other time once it has risen after ``rst_n``.

A request merges only into a current entry. An entry is current from its
allocation until the next shootdown is accepted. The bit is kept per entry
because a single epoch bit would alias across two shootdowns, making an entry
allocated before both look current again. The order rule below depends on
this check. A request accepted after the shootdown that merged into a walk
dispatched before it could receive tables older than the shootdown, as the
protocol model shows when the check is removed. The check also bounds the
time a shootdown waits, since requests that arrive after it never join the
walks it waits for.

The order rule holds per level. Every translation that a core accepts uses, at
each level, an entry that the L2 held at some time after the last completed
shootdown was requested. A walk is not atomic, so its levels can be read at
different times within that window. A request accepted on ``core_req_`` in the
same cycle as a shootdown's handshake may still receive the old translation,
and one accepted in a later cycle receives the new one. A core must not make
``core_rsp_ready`` depend on ``inv_done``, because the pulse waits for the
core to accept its responses.

Slice
-----

A request that hits the PDE cache issues its level-1 read on ``pte_req_``
with the pointer from the cache, ``pte_req_cached`` set, and the permissions
accumulated down to and including the PDE. A request that misses is given to
one of four walkers, which continues from the deepest ULC hit, or from
``req_root``. The first read of a walk from the root carries
``pte_req_perm`` = 3'b011, which restricts nothing. A walker issues one read at
a time and waits for ``pte_rsp_`` on reads of levels 4, 3 and 2. A level-1 read
releases its walker when it is issued, and ``pte_req_walker`` is then
meaningless.

On a result with ``pte_rsp_done`` clear, the walker ends the walk on
``pte_done_`` if the entry is not present. Otherwise it writes the entry into
the ULC (levels 4 and 3) or the PDE cache (level 2) and reads the next level.
On a result with ``pte_rsp_done`` set, the walker is released and fills
nothing. Leaves never return with done clear, because the top completes them.

A ULC fill is written into the entry that already holds its level, ASID and
VA bits, else into the lowest-numbered free entry, else into the entry at a
round-robin pointer. The pointer is 0 after ``rst_n``, advances by one on
every fill that takes a new entry, and an invalidation leaves it where it is.

A request with ``req_nocache`` set ignores ULC and PDE cache hits and walks
from the root. Its fills overwrite a matching entry, where an ordinary fill of
a tag already present is dropped.

An invalidation command can be offered on ``inv_`` at any time. From the cycle
after ``inv_valid`` rises, the slice accepts no new lookup (``req_ready`` is
low) and lets its pipeline, walkers and fills drain. The top must keep
answering ``pte_req_`` in that time. When the slice is idle it accepts the
command (``inv_ready``), clears the covered entries, pulses ``inv_ack`` and
opens ``req_ready`` again. Kinds 2 and 3 clear the matching ULC entries and
write PDE cache row VPN[17:11] invalid (all four ways). Kinds 0 and 1 clear
all ULC entries (kind 1, those of the ASID) and write all 128 PDE rows invalid
in 128 cycles. In the block the top offers a command only after every earlier
walk has completed.

``req_ready`` is low during the reset sweep and while an invalidation command
is pending or runs, and can be low while all four walkers are busy. An
accepted request is never dropped.

===================
Performance figures
===================

The two figures below are printed by the testbenches and held to their limits.

========================  ==========  =======================================
Figure                    Limit       Printed by
========================  ==========  =======================================
``walks_per_100_cycles``  at least    top testbench ``korat_ptw_tb``,
                          190         workload run
``pde_hit_cycles``        at most 5   slice testbench ``ptw_slice_tb``
========================  ==========  =======================================

``walks_per_100_cycles`` is the number of response transfers on all four
``core_rsp_`` links per 100 clk cycles, over at least 2,000 consecutive
cycles in steady state. The workload issues two sequential streams of 4 KB
reads. Core 0 issues one stream and core 1 the other. One loops over the low
half of one 2 MB region and the other over the high half of the next 2 MB
region, so the streams use different slices and different LLB data SRAMs, and
together they occupy all 128 sectors. Upper levels are cached, leaf sectors
are resident, every leaf has A set, requests are offered every cycle and
``core_rsp_ready`` is held high.

``pde_hit_cycles`` is the number of cycles from the cycle of the handshake on
``req_`` to the first cycle in which ``pte_req_valid`` is high for that
request's level-1 read, for a PDE hit with ``pte_req_ready`` high and no other
request in the slice.

=========
Registers
=========

The registers are 32 bits wide at byte addresses on APB. They live in the clk
domain and are reset by ``rst_n`` only.

=======  ==========  ======  ==========  ================================================
Address  Name        Access  Reset       Fields
=======  ==========  ======  ==========  ================================================
0x000    ID          RO      0x4B505701  block identifier
0x004    CTRL        RW      0x00000001  bit 0 LLB_ENABLE, bits 31:1 read 0
0x008    STATUS      W1C     0x00000000  bit 0 POISON (reads 0 in A0), bit 1 L2_ERROR
0x010    WALKS       RO      0x00000000  responses accepted by the cores
0x014    FAULTS      RO      0x00000000  responses with a fault accepted by the cores
0x018    LLB_HITS    RO      0x00000000  level-2 and level-1 reads served by the LLB
0x01C    SHOOTDOWNS  RO      0x00000000  ``inv_done`` pulses
=======  ==========  ======  ==========  ================================================

Only ``apb_pwdata[1:0]`` is used. Writes to read-only registers and fields
are ignored without an error. Any other address, including one that is not a
multiple of 4, completes with ``apb_pslverr`` set and reads 0. The counters
wrap at 2^32 and lag their events by at most four clk cycles. L2_ERROR is set
at the end of cycle F+3 by a fill with ``l2_fill_error`` set whose ID is
outstanding, used or discarded, where F is the cycle of the fill. It is
cleared by writing 1 to bit 1. An error in the same cycle as the clear leaves
the bit set.

While CTRL bit 0 is 0 every level-2 and level-1 read goes to the L2 and no
sector is filled. A walk whose read meets the write of CTRL can use either
setting.

APB slave
---------

The APB slave passes each transfer to the registers in the clk domain by a
four-phase handshake. It takes a transfer on the first rising ``pclk`` edge at
which ``apb_psel`` is high and the handshake is idle, and registers
``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata[1:0]`` on that edge. The request
crosses into the clk domain through a two-flop synchronizer, the register side
performs the access and raises an acknowledge, and the acknowledge returns
through a second two-flop synchronizer. ``apb_pready`` is then high for one
``pclk`` cycle, in which ``apb_prdata`` and ``apb_pslverr`` are valid. A read
returns the register as it stood in one clk cycle during the access.

``apb_penable`` is not read, so the slave relies on the master to keep to the
following rules of the APB protocol:

* ``apb_psel`` rises only at the start of a setup phase, and stays high with
  ``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata`` stable until the cycle in
  which ``apb_pready`` is high.
* The setup phase lasts one ``pclk`` cycle. A setup phase of five cycles or
  more can receive ``apb_pready``.
* ``apb_psel`` falls before ``apb_pready`` only when ``presetn`` is asserted.
* ``apb_psel`` is low while ``presetn`` is low.

The slave has no protocol check of its own, and a transfer that breaks these
rules has an undefined result. In return the slave guarantees the following:

* ``apb_pready`` is high only in an access phase, with ``apb_psel`` and
  ``apb_penable`` both high, and for one cycle in each transfer.
* Every transfer has at least three wait states.

The register side answers within three clk cycles of the request. While three
clk periods are shorter than one ``pclk`` period (3.5 ns against 10 ns at the
nominal clocks), the answer is complete before the next ``pclk`` edge. That
edge and the one after it pass the acknowledge through the synchronizer, the
third raises ``apb_pready`` and the master samples it on the fourth. The
release of the handshake takes the same path, and the next transfer can be
taken from the third edge after the one on which the previous transfer
completed. The wait states therefore depend only on the idle cycles between
the previous transfer and the setup phase, as the following table gives.

===================================  =============  ===========
Setup phase                          Taken on edge  Wait states
===================================  =============  ===========
In the cycle after the last access   setup + 2      5
After one idle cycle                 setup + 1      4
After two or more idle cycles        setup          3
===================================  =============  ===========

A slower clk adds the ``pclk`` cycles that the three clk cycles span in each
direction, as in the shift mode where both clocks run at 10 ns, and the table
then gives minimums. While a reset is asserted the rules of section Resets
apply.

========================
Ordering and collisions
========================

This section gives the outcome wherever requests meet on one entry, sector or
resource. Where it says the order is free, any of the listed outcomes is
correct.

Merges in the miss-status table
-------------------------------

A new request merges into a live MST entry when the VPN, the ASID and the
access type are equal, the entry has no request of the same core, the entry is
current (section Shootdowns), and the entry is not closed. An entry closes when
a completion for it reaches the MST, including one that leads to a retry.
Otherwise the request allocates an entry of its own. The requesters of an
entry all receive the same ``ppn``, ``size``, ``perm`` and ``fault``, each
with its own ID. The merge decision and the completion are both registered in
the MST.

+---------------------------------------+-----------------------------------------------------+
| Case                                  | Outcome                                             |
+=======================================+=====================================================+
| Two cores, same page and access type, | one entry, one walk, both answered                  |
| same cycle                            |                                                     |
+---------------------------------------+-----------------------------------------------------+
| Same page and access type, adjacent   | the later request merges into the entry allocated   |
| cycles                                | in the cycle before                                 |
+---------------------------------------+-----------------------------------------------------+
| One core, two IDs, same page          | two entries and two walks, each ID answered once    |
+---------------------------------------+-----------------------------------------------------+
| Same page, different access type      | separate walks, each with its own check and update  |
+---------------------------------------+-----------------------------------------------------+
| Same page, different ASID             | separate walks                                      |
+---------------------------------------+-----------------------------------------------------+
| Request meeting the walk's completion | merges if it reaches the MST before the completion, |
|                                       | otherwise allocates a new entry, order free         |
+---------------------------------------+-----------------------------------------------------+
| Entry allocated before a shootdown    | no merge, a new entry is allocated                  |
+---------------------------------------+-----------------------------------------------------+
| Entry closed by a retry               | no merge, a new entry is allocated                  |
+---------------------------------------+-----------------------------------------------------+
| A lane holds a request and its half   | both lanes stop, and every new request waits in its |
| of the table has no free entry (lane  | port, also one that would merge                     |
| 0 allocates in entries 0 to 11 and    |                                                     |
| lane 1 in 12 to 23. Which lane a      |                                                     |
| request takes is free, but a core     |                                                     |
| alone uses lane 0.)                   |                                                     |
+---------------------------------------+-----------------------------------------------------+

Shootdown against walks
-----------------------

A shootdown meets walks at every stage as shown below. In every case
``inv_done`` follows the last response of the walks dispatched before the
shootdown.

+----------------------------------------+---------------------------------------------------+
| Walk at the shootdown's handshake      | Outcome                                           |
+========================================+===================================================+
| Request accepted up to the handshake's | merges into a dispatched walk and is answered     |
| cycle, not yet merged or allocated     | before ``inv_done``, or is dispatched after       |
|                                        | ``inv_done``, order free                          |
+----------------------------------------+---------------------------------------------------+
| Request allocated in the MST, not      | dispatched after ``inv_done``, reads the tables   |
| dispatched                             | after the invalidation                            |
+----------------------------------------+---------------------------------------------------+
| Request merged into a dispatched walk  | receives that walk's translation, accepted before |
|                                        | ``inv_done``                                      |
+----------------------------------------+---------------------------------------------------+
| In a slice (lookup or walker)          | completes, response accepted before ``inv_done``, |
|                                        | its cache fills are cleared if covered            |
+----------------------------------------+---------------------------------------------------+
| Reads outstanding in the memory queue  | completes, response accepted before ``inv_done``  |
| or the L2                              |                                                   |
+----------------------------------------+---------------------------------------------------+
| Response in a core's response queue or | ``inv_done`` waits until the core accepts it      |
| held by ``core_rsp_ready`` low         |                                                   |
+----------------------------------------+---------------------------------------------------+
| Request accepted after the handshake's | merges only into an entry allocated after the     |
| cycle                                  | handshake, dispatched after ``inv_done``          |
+----------------------------------------+---------------------------------------------------+
| Retry of a walk dispatched before      | dispatched during the drain, response accepted    |
|                                        | before ``inv_done``                               |
+----------------------------------------+---------------------------------------------------+
| Fault completion that leads to a retry | the retry is dispatched and answered, then        |
| in the handshake's cycle               | ``inv_done`` follows                              |
+----------------------------------------+---------------------------------------------------+
| Second shootdown                       | waits with ``inv_req_ready`` low until the first  |
|                                        | pulses ``inv_done``                               |
+----------------------------------------+---------------------------------------------------+
| Entry not dispatched at the first of   | dispatched after the first ``inv_done``, or after |
| two back-to-back shootdowns            | the second if that is accepted first, order free. |
|                                        | Its response never carries a translation that     |
|                                        | either shootdown removed                          |
+----------------------------------------+---------------------------------------------------+

Dispatch of new walks stops for every ASID while a shootdown runs, whatever
its kind. While shootdowns are offered back to back, a waiting entry can wait
through any number of them.

Leaf-line buffer
----------------

The LLB holds one copy of each sector index, PA[11:5]. Two sectors that share
an index replace each other.

+------------------------------------------+--------------------------------------------------+
| Case                                     | Outcome                                          |
+==========================================+==================================================+
| Lookup in the cycle of its sector's fill | served from the fill or by a second L2 read,     |
| or while the fill is outstanding         | order free                                       |
+------------------------------------------+--------------------------------------------------+
| Two slices read entries of one sector    | each served, the sector is read from the L2 once |
| at once                                  | or twice, order free                             |
+------------------------------------------+--------------------------------------------------+
| Lookup of a sector whose entry has an    | served from the sector, or from the L2 after the |
| update in flight                         | sector is invalidated, order free                |
+------------------------------------------+--------------------------------------------------+
| Two walks update one leaf                | the second compare fails or finds the bits set,  |
|                                          | both respond after A (and D) are set in the L2   |
+------------------------------------------+--------------------------------------------------+
| Compare-and-update finds a changed word  | entry reread from the L2, checked and updated as |
|                                          | it now stands                                    |
+------------------------------------------+--------------------------------------------------+
| Fault or non-present entry from the LLB  | sector invalidated, entry reread from the L2     |
+------------------------------------------+--------------------------------------------------+

Between shootdowns a sector can differ from the L2 only in ways that software
may leave unflushed, such as A or D clear where the L2 has them set, an entry
not present, or narrower permissions. The first makes the compare-and-update
fail and the others are reread, so a stale sector never causes a fault. A
translation that passes the check can carry permissions narrower than the L2
holds, taken from a cached or buffered upper entry, until the next shootdown
that covers it.

Retries
-------

An MST entry is walked again from the root, once, with ``req_nocache`` set,
in the two cases below. The retried entry is closed to merges, and the
outcome of the second walk is sent to every requester of the entry. A nocache
walk bypasses the ULC, the PDE cache and the LLB, and its fills overwrite
matching entries in the ULC and PDE cache.

+-------------------------------------------------------+------------------------------+
| Case                                                  | Reason                       |
+=======================================================+==============================+
| Page fault found at the top (a level-1 entry not      | stale permissions in the     |
| present, or a leaf that fails the check) after a walk | ULC, the PDE cache or the    |
| that used a cached level (``pte_req_cached`` set) or  | LLB                          |
| a level-2 pointer from the LLB                        |                              |
+-------------------------------------------------------+------------------------------+
| Page fault on an entry that merged a request after    | the faulting entry may have  |
| it was dispatched                                     | been read before the request |
+-------------------------------------------------------+------------------------------+

An entry is retried at most once for either reason, so a fault of the second
walk is final. A bus error that the walk has used is never retried. A
non-present entry at level 4, 3 or 2 ends the walk in the slice on
``pte_done_`` and is retried only in the second case, because the caches hold
present entries only and a changed pointer in an upper level needs a shootdown.

Slice caches
------------

Two walkers that fill one PDE set at once fill it one after the other in the
fill slot, so every way keeps its own tag and pointer. A fill whose tag is
already present is dropped. A PDE fill takes the lowest-numbered free way of
its set, else the pseudo-LRU victim. A lookup in the same cycle as a fill of
its set sees the set before or after the fill, order free. In A1 a shared
entry is present for a fill of any ASID (section Shared PDE entries).

======
Resets
======

Each reset can be asserted alone or with the other, at any time. Both are
asserted asynchronously and released through a synchronizer of two clock
edges in their own domain. Each must be held for at least its minimum length.

===========  ======  ======================
Reset        Domain  Minimum length
===========  ======  ======================
``rst_n``    clk     32 clk cycles
``presetn``  pclk    2 pclk cycles
===========  ======  ======================

The ports behave as follows while a reset is asserted.

=========================  ===============================  ============================
Port                       While ``rst_n`` is low           While ``presetn`` is low
=========================  ===============================  ============================
``core_req_ready``         0                                unaffected
``core_rsp_valid``         0 from the first clk edge        unaffected
``l2_req_valid``           0 from the first clk edge        unaffected
``l2_fill_``               ignored                          unaffected
``inv_req_ready``          0                                unaffected
``inv_done``               0 from the first clk edge        unaffected
``apb_pready``             0 from the third pclk edge       0 from the first pclk edge
``apb_prdata``             held from the third pclk edge    0 from the first pclk edge
=========================  ===============================  ============================

``rst_n`` alone discards every request, walk, L2 request and shootdown in
flight, and none of them is answered. The cores and the shootdown source must
be reset with the block or must not expect those responses. It clears the
caches, the LLB and the registers (CTRL to 1, STATUS and the counters to 0).
While ``rst_n`` is low the APB side can still complete an access that the clk
side had answered before it saw the reset, up to three ``pclk`` edges after
``rst_n`` falls (the synchronizer delay). Any other access that is in progress
when ``rst_n`` is asserted, or starts while it is low, waits with
``apb_pready`` low and is performed once the clk domain is out of reset, on the
reset values.

After ``rst_n`` is released, ``core_req_ready`` and ``inv_req_ready`` are
high from the fourth rising ``clk`` edge after the release at the latest, and
a request offered then is accepted. Accepted requests are dispatched when the
slices' 128-cycle tag sweep ends, and no L2 request is issued for 256 cycles.
A shootdown accepted during the sweep pulses ``inv_done`` after it.

``presetn`` alone resets only the APB slave. Walks, shootdowns, the registers
and the counters are not affected. An access in progress when ``presetn`` is
asserted is either performed in the register file within three clk cycles of
the assertion, or not at all, and is never performed after that. After
``presetn`` is released an access waits with ``apb_pready`` low until both
sides of the handshake are running again.

In the slice, ``rst_n`` clears the walkers and the ULC and starts the 128-cycle
sweep that writes every PDE tag row invalid, with ``req_ready`` low until it
ends.

======================
Metal-only respin (A1)
======================

A1 is A0 with the two changes described here, and everything that this section
does not state is as in A0. Change 1 lets a shared PDE-cache entry match a
lookup of any ASID. Change 2 ends a walk that uses a poisoned fill with fault
2 and records the event in STATUS. Either change can be present without the
other. The implementation is given in the Korat-PTW block specification,
section Metal-only respin (A1).

Differences at the ports
------------------------

A1 adds, removes and moves no port of ``korat_ptw`` or ``ptw_slice``, and the
widths and pin order are those of A0. ``l2_fill_poison`` is a port of A0 that
must be connected there but is not read. The ports and registers differ as
listed below.

============================  ===========================  ===============================
Port or register              A0                           A1
============================  ===========================  ===============================
``l2_fill_poison``            ignored                      ends the walk that uses it
``core_rsp_fault`` value 2    bus error                    bus error or poisoned fill
STATUS bit 0                  reads 0, writes ignored      POISON, write 1 to clear
STATUS bit 1                  L2_ERROR                     L2_ERROR, not set by poison
ID                            0x4B505701                   0x4B505701
PDE hit for a level-1 read    entry of the request's ASID  also a shared entry of any ASID
============================  ===========================  ===============================

The ID register is the same in both, so software cannot tell A1 from A0 by a
register.

Shared PDE entries
------------------

A PDE-cache entry holds the ASID of the walk that filled it and the SH bit
(bit 9) of the level-2 entry that it caches. In A1 an entry with SH set
matches a lookup of any ASID, while an entry with SH clear matches its own
ASID only, as in A0. The ULC keeps the exact ASID compare of A0, so a walk
that misses the PDE cache reads levels 4 and 3 of the tables of its ASID or
uses ULC entries of that ASID.

A hit on a shared entry is used like any PDE hit. The level-1 read takes the
entry's table pointer and the permissions accumulated down to the PDE in the
tables of the ASID that filled it, with ``pte_req_cached`` set. An ASID whose
own tables do not map the region is translated through the shared entry as
well. A page fault of such a walk is retried once from the root of the
request's tables with ``req_nocache`` set (section Retries).

A fill compares its tag in the same way, with the ASID of the walk that fills.
Where a lookup or a fill matches two ways, the lowest-numbered way is used, and
a nocache fill rewrites that way only. How A0 makes these selections is given
in the Korat-PTW block specification, section Metal-only respin (A1).

SH makes a region global on the cluster. A 2 MB region R is shared while any
address space that runs on the cluster maps it with SH set in its level-2
entry. While R is shared, every address space on the cluster can be
translated through the shared entry, whether its own tables map R or not, so
software must keep to the following rules:

* Every address space that maps R maps it through the same level-1 table T,
  with the same W, U and XD at levels 4, 3 and 2. Its own level-2 entry of R
  may have SH set or clear.
* No address space maps R through another table or with other permissions,
  and none unmaps R. Before either change, software clears SH in the level-2
  entry of R in every address space and issues a shootdown that removes the
  shared entry (section Shootdowns against shared entries). The change is
  made after ``inv_done``.
* A change of T, or of W, U or XD above it, is made in every address space
  that maps R and is then covered by a shootdown, as in A0. Until
  ``inv_done`` a walk of R may use the old or the new entries.

The outcomes in a set of the PDE cache under these rules are as follows, for
an entry of ASID 7 with SH clear and a shared entry filled under ASID 5, both
of region R and both pointing to T.

+------------------------------------------+---------------------------------------------------+
| Case                                     | Outcome                                           |
+==========================================+===================================================+
| Lookup of ASID 7 that matches its own    | The lowest-numbered way is used (ways 0 to 3),    |
| entry and the shared entry               | and the pseudo-LRU is updated for it. Both        |
|                                          | entries hold T and the same permissions, so the   |
|                                          | level-1 read is the same whichever way is lower.  |
+------------------------------------------+---------------------------------------------------+
| Lookup of ASID 5, or of an ASID with no  | hit on the shared entry                           |
| entry of R held                          |                                                   |
+------------------------------------------+---------------------------------------------------+
| Ordinary fill of ASID 7 while the shared | dropped, the shared entry stays                   |
| entry is held                            |                                                   |
+------------------------------------------+---------------------------------------------------+
| Fill of a shared PDE under ASID 5 while  | no match, the fill takes a free way or the        |
| only the entry of ASID 7 is held         | pseudo-LRU victim, and both entries are then held |
|                                          | (first case)                                      |
+------------------------------------------+---------------------------------------------------+
| Fill of a shared PDE under ASID 5 while  | dropped, the entry held keeps its SH bit          |
| an entry of ASID 5 or a shared entry of  |                                                   |
| R is held                                |                                                   |
+------------------------------------------+---------------------------------------------------+
| Nocache fill of ASID 7 while one or more | The lowest matching way is rewritten with ASID 7  |
| ways match                               | and the SH bit, pointer and permissions that the  |
|                                          | walk read. Other matching ways stay, so two ways  |
|                                          | can hold ASID 7 with one tag, and the lower one   |
|                                          | is used.                                          |
+------------------------------------------+---------------------------------------------------+
| Second shared entry of R                 | Arises only from a nocache fill with SH set that  |
|                                          | rewrites a lower way than the shared entry, such  |
|                                          | as the entry of ASID 7 in way 0 while way 1 holds |
|                                          | the shared entry. Both then match every ASID, and |
|                                          | the lower one is used. An ordinary fill never     |
|                                          | adds one, because it matches the first.           |
+------------------------------------------+---------------------------------------------------+

Mixed private and shared mappings of one region are outside these rules, and
their results depend on the order of the walks and on the ways that the
entries take. The outcomes below follow from the A0 structure and are given
so that a test can check it. They are not part of the contract. ASID 5 maps R
with SH set through T, and ASID 7 maps R privately through another table T'.

+------------------------------------------+---------------------------------------------------+
| Case                                     | Outcome                                           |
+==========================================+===================================================+
| Lookup of ASID 7 while only the shared   | Hit on the shared entry. The level-1 read goes    |
| entry is held                            | through T with the permissions of the tables of   |
|                                          | ASID 5, so ASID 7 receives the translation of     |
|                                          | ASID 5. Only a page fault of that walk leads to   |
|                                          | the nocache retry, which reads T' and rewrites    |
|                                          | the shared way with ASID 7, SH clear and T'.      |
+------------------------------------------+---------------------------------------------------+
| Lookup of ASID 7 while its own entry of  | the lower of the two ways decides, T' or T        |
| T' and the shared entry are held         |                                                   |
+------------------------------------------+---------------------------------------------------+
| ASID 7 unmaps R at level 2 or above      | lookups of ASID 7 still hit the shared entry and  |
|                                          | translate through T                               |
+------------------------------------------+---------------------------------------------------+
| Shootdown of kind 2 for ASID 7 with the  | Removes the shared entry, and the walks after     |
| VA in R, after ASID 7 maps or unmaps R   | ``inv_done`` decide. Until a walk of ASID 5 fills |
|                                          | the shared entry again, ASID 7 walks its own      |
|                                          | tables. From then on ASID 7 uses T as before,     |
|                                          | unless its own entry of T' lies in a lower way    |
|                                          | (second case).                                    |
+------------------------------------------+---------------------------------------------------+

Shootdowns against shared entries
---------------------------------

For shootdowns, a shared entry counts as an entry of every ASID. Kind 1
therefore removes it whatever ASID it names, and kind 2 removes it whenever
``inv_req_vpn`` lies in its region. The slices remove more than that (section
Operation, Slice). Kinds 0 and 1 write all PDE rows invalid in all four
slices, and kinds 2 and 3 write row VPN[17:11] invalid in all four slices,
whatever ASID the command names or the entries hold. The outcomes for the
shared entry of region R, filled under ASID 5, are listed below for commands
that name ASID 9.

+------------------------------------------+---------------------------------------------------+
| Shootdown                                | Outcome after ``inv_done``                        |
+==========================================+===================================================+
| Kind 0                                   | removed, with every other PDE-cache and ULC entry |
+------------------------------------------+---------------------------------------------------+
| Kind 1, ASID 9                           | removed, with every other PDE-cache entry. ULC    |
|                                          | entries of ASID 9 are removed, those of ASID 5    |
|                                          | stay.                                             |
+------------------------------------------+---------------------------------------------------+
| Kind 2, ASID 9, VA in R                  | removed, with the other ways of its set in every  |
|                                          | slice. ULC entries of ASID 9 that cover the VA    |
|                                          | are removed, those of ASID 5 stay.                |
+------------------------------------------+---------------------------------------------------+
| Kind 2, ASID 9, VA outside R with the    | removed (more than required)                      |
| same VPN[17:11]                          |                                                   |
+------------------------------------------+---------------------------------------------------+
| Kind 3, VA in R or with the same         | removed, with ULC entries of every ASID that      |
| VPN[17:11]                               | cover the VA                                      |
+------------------------------------------+---------------------------------------------------+
| Kind 2 or 3 with a different VPN[17:11]  | stays                                             |
+------------------------------------------+---------------------------------------------------+

After a shootdown that removed it, the first lookup of R by any ASID misses
the PDE cache, so its walk reads the level-2 entry again, from the deepest ULC
entry of its ASID or from the root.

Poisoned fills
--------------

``l2_fill_poison`` is sampled with ``l2_fill_valid``, like ``l2_fill_error``,
and a fill with it set is poisoned. A poisoned fill that a walk uses ends that
walk with fault 2, whatever the level of the read, with the effects below.

* Every requester of the MST entry receives fault 2 with its own ID, and 0 in
  ``core_rsp_ppn``, ``core_rsp_size`` and ``core_rsp_perm``.
* The walk is not retried, also when a request merged into it after dispatch
  or when the read came from a cached level.
* The line is not written into the LLB, and no ULC or PDE-cache entry is
  filled from it.
* No compare-and-update is issued on the poisoned word.
* POISON is set. L2_ERROR is set only when ``l2_fill_error`` is set as well.
* WALKS and FAULTS count the responses as in A0.

A poisoned fill whose ID is not outstanding (section L2 link) is dropped like
any other. It ends no walk, is not written into the LLB and sets neither
POISON nor L2_ERROR. This holds also for a fill of a read issued before a
``rst_n`` reset.

A poisoned fill that the memory queue discards because its check stage is
busy (section L2 link) ends no walk, is not written into the LLB and does not
set POISON. The read is sent again, and the fill of the repeated read decides
the walk. If the discarded fill has ``l2_fill_error`` set as well, L2_ERROR is
set, as in A0.

The PS bit lies in the poisoned word, so the block does not decode it, and a
leaf and a non-leaf entry end the same way. The outcome at each read of a walk
is as follows.

+------------------------------------------+---------------------------------------------------+
| Poisoned read                            | Outcome                                           |
+==========================================+===================================================+
| Level 4, 3 or 2                          | Fault 2. The walker receives the result with      |
|                                          | ``pte_rsp_done`` set and reads no further level.  |
|                                          | A large-page leaf at level 3 or 2 ends the same   |
|                                          | way.                                              |
+------------------------------------------+---------------------------------------------------+
| Level 1, from a walker or after a PDE    | fault 2, not retried even with ``pte_req_cached`` |
| hit                                      | set                                               |
+------------------------------------------+---------------------------------------------------+
| Plain read of a leaf whose A, or D for a | fault 2, no compare-and-update is issued and the  |
| write, is clear                          | L2 is not written                                 |
+------------------------------------------+---------------------------------------------------+
| Compare-and-update                       | Fault 2 without a reread. The L2 may have set A   |
|                                          | (and D) or not. The sector was invalidated in the |
|                                          | LLB when the update was issued.                   |
+------------------------------------------+---------------------------------------------------+
| Reread after a compare-and-update that   | fault 2                                           |
| found a changed word                     |                                                   |
+------------------------------------------+---------------------------------------------------+
| Reread of an LLB entry that was not      | fault 2                                           |
| present or failed the check              |                                                   |
+------------------------------------------+---------------------------------------------------+
| Fill with ``l2_fill_error`` and          | Fault 2. POISON and L2_ERROR are both set,        |
| ``l2_fill_poison`` set                   | L2_ERROR two cycles after POISON (section POISON  |
|                                          | status bit).                                      |
+------------------------------------------+---------------------------------------------------+

A poisoned completion reaches the MST like any other, and the rules of section
Merges in the miss-status table decide which requests receive it.

+------------------------------------------+---------------------------------------------------+
| Case                                     | Outcome                                           |
+==========================================+===================================================+
| Entry that merged requests of several    | each core receives fault 2 with its ID, and the   |
| cores                                    | entry is freed when the last response has been    |
|                                          | written                                           |
+------------------------------------------+---------------------------------------------------+
| Request merged after the entry was       | fault 2, no retry                                 |
| dispatched                               |                                                   |
+------------------------------------------+---------------------------------------------------+
| Request meeting the poisoned completion  | merges and receives fault 2, or allocates a new   |
|                                          | entry whose walk reads the L2 again, order free   |
+------------------------------------------+---------------------------------------------------+
| Same page with another ASID or access    | separate walk, decided by the fills it reads      |
| type                                     |                                                   |
+------------------------------------------+---------------------------------------------------+

The LLB holds only lines of fills that had neither ``l2_fill_error`` nor
``l2_fill_poison`` set. A fill reaches other reads only through its write into
the LLB at the end of cycle F+1, where F is the cycle in which the fill is on
``l2_fill_valid``. The LLB forwards no fill to a lookup, and it shares no
outstanding fill between reads, because every lookup that misses sends a read
of its own. The cases are as follows.

+------------------------------------------+---------------------------------------------------+
| Case                                     | Outcome                                           |
+==========================================+===================================================+
| Poisoned fill of a level-2 or level-1    | tag, data and valid bit of the index unchanged,   |
| read that allocated a sector             | and a sector that the index held before stays     |
|                                          | valid                                             |
+------------------------------------------+---------------------------------------------------+
| Lookup of the same sector taken from its | Sees the LLB as it stood before the fill. It      |
| request slot in cycle F, F+1 or F+2      | misses and sends an L2 read of its own, or is     |
|                                          | served from a copy of the sector that an earlier  |
|                                          | clean fill wrote and that is still valid. A       |
|                                          | lookup in F+1 that needs the tag SRAM waits at    |
|                                          | least one cycle, because every fill holds the tag |
|                                          | port in F+1.                                      |
+------------------------------------------+---------------------------------------------------+
| Clean fill of the same sector, for       | Written at the end of F+1. A lookup from F+2 on,  |
| comparison (A0)                          | and one in F+1 that needs the tag SRAM, is served |
|                                          | from the LLB. One in F, or one in F+1 that needs  |
|                                          | no tag read, sees the LLB as it stood before the  |
|                                          | fill.                                             |
+------------------------------------------+---------------------------------------------------+
| Later lookup of the same sector          | misses and reads the L2 again, unless a fill of   |
|                                          | that sector without poison or error has been      |
|                                          | written since                                     |
+------------------------------------------+---------------------------------------------------+
| Read of the same sector from another     | Misses and sends a separate L2 read, whose fill   |
| slice while the poisoned fill is         | decides its walk. A clean fill is written and     |
| outstanding                              | serves later lookups. A poisoned one ends that    |
|                                          | walk with fault 2 as well.                        |
+------------------------------------------+---------------------------------------------------+
| Poisoned fill discarded by the busy      | Not written. The repeated read writes nothing     |
| check stage                              | into the LLB, whatever its fill holds, because    |
|                                          | the memory queue clears the fill flag of its      |
|                                          | entry when it discards a fill.                    |
+------------------------------------------+---------------------------------------------------+
| Clean fill discarded by the busy check   | Written at the end of F+1 if its read allocated a |
| stage, as in A0                          | sector. The repeated read writes nothing.         |
+------------------------------------------+---------------------------------------------------+

POISON status bit
-----------------

In A1 STATUS has the fields below. Its address, access and reset value are
those of A0.

=====  ========  ======  ====================================================
Bit    Name      Reset   Function
=====  ========  ======  ====================================================
0      POISON    0       a walk used a poisoned fill, write 1 to clear
1      L2_ERROR  0       a fill had ``l2_fill_error`` set, write 1 to clear
31:2   none      0       read 0, writes ignored
=====  ========  ======  ====================================================

POISON is a flop in the clk domain. It is 0 from the first clk edge at which
``rst_n`` is low, and ``presetn`` does not affect it. Let F be the clk
cycle in which a poisoned fill that a walk uses is on ``l2_fill_valid``.
POISON is set at the end of cycle F+1 and reads 1 from cycle F+2, which is
before the fault response of that walk appears on ``core_rsp_valid``.

An APB access is performed in one clk cycle A, which lies between the ``pclk``
edge at which ``apb_psel`` is first seen high and the ``pclk`` edge at which
``apb_pready`` rises. A read returns STATUS as it stood in cycle A. The word
crosses to ``pclk`` held in the response register of the handshake, so it
needs no synchronizer and POISON and L2_ERROR come from the same cycle. When
the fill also has ``l2_fill_error`` set, L2_ERROR is set through two further
register stages at the end of cycle F+3, so a read with A equal to F+2 or F+3
returns POISON set and L2_ERROR clear. A write with ``apb_pwdata[0]`` set
clears POISON at the end of cycle A. The outcomes are as follows.

+------------------------------------------+---------------------------------------------------+
| Case                                     | Outcome                                           |
+==========================================+===================================================+
| Read with A at or after F+2              | bit 0 reads 1, unless a clear performed after F+1 |
|                                          | and before A, or an assertion of ``rst_n`` after  |
|                                          | F+1, has cleared it                               |
+------------------------------------------+---------------------------------------------------+
| Read with A at or before F+1, POISON     | bit 0 reads 0                                     |
| clear until then                         |                                                   |
+------------------------------------------+---------------------------------------------------+
| Read whose ``apb_psel`` rises after the  | bit 0 reads 1, unless a clear was performed or    |
| core has accepted the fault response     | ``rst_n`` was asserted since                      |
+------------------------------------------+---------------------------------------------------+
| Read that overlaps the poisoned fill     | bit 0 reads 0 or 1, order free                    |
+------------------------------------------+---------------------------------------------------+
| Clear with A equal to F+1                | the set wins and POISON stays 1, as for L2_ERROR  |
+------------------------------------------+---------------------------------------------------+
| Clear with A after F+1                   | POISON is 0 from cycle A+1                        |
+------------------------------------------+---------------------------------------------------+
| Clear with A before F+1                  | POISON is 1 from cycle F+2                        |
+------------------------------------------+---------------------------------------------------+
| Clear whose ``apb_pready`` rises before  | POISON is 1 after the fill                        |
| cycle F                                  |                                                   |
+------------------------------------------+---------------------------------------------------+
| Clear whose ``apb_psel`` rises after     | POISON is 0 after the write, until a later        |
| cycle F+2                                | poisoned fill                                     |
+------------------------------------------+---------------------------------------------------+
| Write with only ``apb_pwdata[1]`` set    | POISON unchanged                                  |
+------------------------------------------+---------------------------------------------------+
| Write with ``apb_pwdata[1:0]`` = 3       | POISON and L2_ERROR cleared                       |
+------------------------------------------+---------------------------------------------------+
