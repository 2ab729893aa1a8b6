.. ===========================================================================
.. hold_buffers.rst  Where the hold buffers sit and what makes them necessary
.. ===========================================================================

================================================
Run H1: the hold buffers of the release layouts
================================================

1 Counts and method
===================

The A0 layouts of run P1 (the release's, runs/worst_paths.rst) hold 6,026
hold buffers at the top and 2,010 in each slice, 14,066 on the die (the
instances named ``hold<N>`` in the final DEF files). The flow adds them in
its repair after the clock tree and after global routing, at SS and FF,
until every hold path clears its 10 ps margin (``HOLD_SLACK_MARGIN``).

``make -j3 hold-buffers`` (scripts/records.mk, commit ed0511c) times each
level as its flow timed it: the slice alone with its port budgets, the top
with the slices' timing views, each with the flow's constraints
(``FLOW_SCAN_FREE``, so the top's clk inputs carry the flow's extra 12 ps of
early input delay) and the flow's extraction. For every buffer,
scripts/hold_buffers.tcl writes the worst path through it for hold at FF and
at SS and for setup at SS, and scripts/path_digest.py groups the buffers. The
corner with the smaller hold slack binds, and its path names the group by
where it starts and ends. It was FF for every buffer. The run took
16 minutes on 2026-12-23 (22:46 to 23:03 UTC), with HOLD_CHUNKS=4.

The tables give, for each group, the median *skew* (clock arrival at the
capturing pin less that at the launching pin, or, for an input, less the
arrival at the reference pin from which its budget counts), the median *chain* (the delay
of the hold buffers on the worst hold path through the buffer, at FF), the
median hold slack left on that path, and how many buffers' paths would still
meet hold without their chain, at zero and at the flow's 10 ps (the slack
less the chain, an estimate that ignores the change of load). The last
column is the worst setup slack at SS of a path through any buffer of the
group, with the delay of the hold buffers on that path.

2 Top level
===========

The top's buffers fall into seven groups:

==============================  =======  =====  ======  ======  ==========  ===========  ===========================
Group                           Buffers  Skew   Chain   Hold    Without,    Without,     Worst setup through them
                                         (ps)   (ps)    (ps)    >= 0 ps     >= 10 ps     (SS)
==============================  =======  =====  ======  ======  ==========  ===========  ===========================
Core link inputs (core_*)       2,362    27.5   66.0    30.4    5           1            +126.6 ps, 99.7 ps of buffers
Scan, Q to SI, two clock        1,921    35.2   17.7    22.6    1,258       58           +840.7 ps, the stitch itself
leaves
L2 link inputs (l2_*)           1,098    36.0   60.1    20.1    1           1            +76.7 ps, 152.9 ps
Shootdown link inputs (inv_*)   223      27.0   64.0    27.6    1           0            +291.7 ps, 57.9 ps
Into the LLB SRAMs              221      34.8   38.2    39.7    139         28           +267.7 ps, 105.0 ps
Register to register            161      38.6   17.0    27.1    160         75           +144.4 ps, 254.6 ps
Scan inputs (scan_*)            40       29.7   68.9    23.8    2           0            +292.7 ps, 68.2 ps
==============================  =======  =====  ======  ======  ==========  ===========  ===========================

No top buffer is on a path into or out of a slice pin. The worst hold path
into a slice pin has +52.3 ps at FF and the worst out of one +30.1 ps, since
the slices' views carry their internal clock insertion and the tree clocks
each slice pin early by that much.

**Core, L2 and shootdown links, scan inputs (3,723).** Every input bit of
the three links has a chain: all 396 core inputs, 263 of the 264 L2 inputs
(``l2_fill_poison`` is unread in A0) and all 51 shootdown inputs. The limits
allow no minimum input delay above 0, counted from the budget's reference
pin, and the flow lowers it by 12 ps more. The registers that capture the
links (the core ports' skid and main registers, the memory queue's fill
registers, the sequencer's command registers) are clocked 27 to 36 ps after
that reference pin at FF. Part of this is the reference itself: at FF it
arrives at 231.7 ps, while the clocks check gives the registers' mean as
254.4 ps and places every port register within 15 ps of that mean (run P1).
With 8 ps of uncertainty and the flop's hold time,
each port-to-register path needs about 55 ps at FF to meet hold and 65 ps to
keep the 10 ps margin, where the port buffer, the wire and the register's
input gate give about 30. Almost none would meet hold without its chain.
The cause-level change is to clock the links' capture registers from an
early branch of the tree, at or before the reference pin's arrival. The
clocks check allows port registers 58.8 ps from the mean, and the links'
setup can give the time back (the worst core path through these buffers has
+126.6 ps at SS). Dropping the flow's extra 12 ps, once flat and top timing
read the inputs' hold alike, removes another buffer from most chains.

**Scan connections (1,921).** No hold buffer at either level sits on a
stitch within one clock leaf. Each of these is a Q-to-SI stitch between two
clock leaves of gated groups, most of them among the miss-status entries and
lanes, whose capturing leaf is 31 to 40 ps later than the launching one.
One BUFx2 (18 ps at FF) is the usual chain. 1,258 of these paths would still meet hold
without it, but only 58 would keep the 10 ps margin, so the margin asked for
most of them. They cost no functional setup. The change is to stitch each
chain leaf by leaf, ordering its flops by clock leaf and entering each leaf
from one clocked no later, so that only one stitch per leaf (871 leaves at
the top) crosses, and in the safe direction.

**LLB SRAMs (221).** The three SRAMs need 50 ps of hold (their typical-only
view), and each clock pin hangs on its own BUFx12 beside a leaf, 30 to 36 ps
after the memory queue's registers that write them, which sit behind a clock
gate on an earlier branch. The change is to clock each SRAM one level up the
tree, level with those registers, which removes the skew term (139 of the
paths would meet hold at 0 without their chain already).

**Register to register (161).** The core ports' main registers feed the
miss-status lanes' registers with no logic between, and the lanes' gated
leaves are 35 to 39 ps later. 160 of the paths would meet hold at 0 without
the chain and 75 at 10 ps. Balancing the lanes' gated leaves against the
ports' removes them.

3 Slice
=======

Each of the four slices holds 2,010 buffers, in these groups:

==============================  =======  =====  ======  ======  ==========  ===========  ===========================
Group                           Buffers  Skew   Chain   Hold    Without,    Without,     Worst setup through them
                                         (ps)   (ps)    (ps)    >= 0 ps     >= 10 ps     (SS)
==============================  =======  =====  ======  ======  ==========  ===========  ===========================
Scan, Q to SI, two clock        1,472    22.2   16.0    22.8    1,382       199          +912.0 ps, the stitch itself
leaves
Into the PDE SRAMs              255      39.6   67.3    34.5    90          43           +165.2 ps, 57.6 ps
Slice pins, walk requests       163      17.3   35.9    23.9    51          2            +152.7 ps, 40.8 ps
(req_*)
Slice pins, invalidation        91       17.9   33.2    20.8    1           0            +79.5 ps, 34.4 ps
(inv_*)
Slice pins, scan inputs         18       27.2   62.3    24.0    0           0            +207.2 ps, 174.4 ps
Slice pins, PTE link (pte_*)    6        20.3   13.7    23.0    6           2            +235.6 ps, 28.4 ps
Register to register            4        24.4   12.4    21.6    4           1            +311.9 ps, 35.6 ps
Slice pins, rst_n               1        24.2   17.0    18.0    1           0            +160.5 ps, 73.0 ps
==============================  =======  =====  ======  ======  ==========  ===========  ===========================

**Scan connections (1,472).** The cause is the top's. Most of these stitches
run between the gated leaves of the 24 ULC entries, 19 to 26 ps apart. 1,382
of the paths would meet hold at zero without their buffer, 199 at 10 ps:
the margin asked for them, and the slice's worst hold at sign-off (+7.8 ps)
is such a stitch without a buffer. Stitching leaf by leaf (334 leaves)
removes most of them.

**PDE SRAMs (255).** The cause is the top's. The SRAMs need 50 ps of hold,
and each clock pin on its own buffer comes 32 to 40 ps after the PDE cache's
write registers, so the chains are 67 ps long. Clocking the SRAMs level with
those registers is the change.

**Slice pins (279).** The slice's budget gives its inputs no minimum delay
from its reference pin, and the port's registers behind their clock gate are
clocked 16 to 19 ps after it at FF (the reference arrives at 129.1 ps, the
registers' mean at 142.0 ps). These budgets are the project's own,
not locked limits. A minimum input delay in the slice's budget, set to what
the top's side guarantees and checked at the top as a minimum output delay
on the slice pins, would remove most of the 279 (1,116 on the die). The
room exists today: the worst hold path into a slice pin at the top has
+52.3 ps at FF with these chains inside the views.

4 What they cost
================

The three worst setup paths of the top (run P1) start at ``l2_fill_id[2]``
and carry 155.0 ps of hold buffers at SS: three on the port's stem ahead of
its port buffer, which every load shares, and one after it. The stem's
three serve the port's late-clocked loads, such as ``fill_onehot_q[6]``,
clocked 36 ps after the reference pin at FF, whose hold path keeps +19.0 ps with them
and would miss by about 26 ps without. ``fill_waiting_q``, clocked 64 ps
before the reference pin at SS, takes the same delay on its setup path. Without the
chain the worst path would have about +237 ps. No hold buffer is on the
three worst setup paths of the slice or of the flat timing.

The 14,066 buffers are 11.8% of the block's 119,092 standard cells (fill,
decap and tap cells aside). By cause they split as follows: scan stitching
across clock leaves with the 10 ps margin, 7,809 on the die; the links' and
slice pins' capture clocks and minimum input delays, 4,839; the SRAMs'
clocks and hold times, 1,241; register-to-register skew, 177.

5 Not covered
=============

The analysis reads the flow's extraction, not the sign-off command's; the
two differ by a few ps (flat hold +3.9 ps against +1.1 ps at sign-off). The
slack without a chain is estimated from the slack with it. The SRAMs' hold
times and clock arrivals come from their typical-only view. No layout was
rebuilt with any of the changes, and A0 and A1 are unchanged.
