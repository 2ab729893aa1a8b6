.. ===========================================================================
.. worst_paths.rst  Worst paths of the release layouts
.. ===========================================================================

==========================================
Run P1: worst paths of the release layouts
==========================================

The A0 layouts of both levels were rebuilt on 2026-12-23 from a clean build
folder by ``make final-top abstract-slice views-slice THREADS=8`` on commit
4a11405 (3 minutes 39 seconds). Between release 1.0 (commit d59bc4d) and
4a11405 only the benches, a bench run in the slice's design file and
documents changed, so these are the release's layouts, and the sign-off
figures equal the release's (slice setup +52.7 ps, hold +7.8 ps; top setup
+81.8 ps, hold +1.1 ps; flat +60.9 ps and +3.9 ps). The final DEF files
have these SHA-256 sums:

.. code-block:: text

   06dcf1134245716dbf210c5eb6542f9c8a456e4b96de1a9a73438ac793821bc4  ptw_slice.def
   7ca6264f460c587e14cb81038413e2add1834fae7f84b6585d7e8ebdf17df3e9  korat_ptw.def

The sign-off runs and the flat timing ran on 2026-12-23 between 22:00 and
22:12 UTC.

The reports come from the sign-off command's slack check on each level, in
a folder of its own (``signoff run signoff/ptw_slice.toml --only slack -j 4
--out build/signoff/paths_slice``, the same for the top), and from the own
flat timing script on both levels. These runs were started by hand; ``make
path-runs`` (scripts/records.mk) now holds the same commands. The digests
below are the output of ``make worst-paths`` (scripts/path_digest.py,
commit a49c07f), copied unchanged. The paragraph after each block says what
limits the paths.

The digest script stops with exit status 1 on a path it cannot read. It was
seen to do so on the slice's setup report cut after its first path's data
(``FAIL  path digest: ...: no slack line``) and on an empty report
(``no path``).

How to read a digest: times are in ps. *launch* is the clock arrival at the
launching register's clock pin or, for an input port, at the reference pin
from which its budget counts; *capture* is the
clock arrival at the capturing pin, less the period for setup. *data* splits
the data delay by kind, with the count of cells: logic, hold buffers
(hold<N>), other buffers (port and repair buffers), wires (input pins; the
sign-off reports list output pins only, so their wires sit in the cells'
steps), and the port itself. *largest* names the three largest steps.

The sign-off command's clocks check (``--only clocks``, same layouts, in
folders of their own) gives the registers' mean clock arrival. The top's run
took 3,551 s.

=========  ==========  ==========  ==========  =======  ============================
Level      SS          TT          FF          Skew     Port registers from the mean
=========  ==========  ==========  ==========  =======  ============================
Slice      271.7 ps    188.3 ps    142.0 ps    34.9 ps  at most 17.7 ps (limit 58.8)
Top, clk   468.0 ps    332.3 ps    254.4 ps    45.8 ps  at most 15.0 ps (limit 58.8)
=========  ==========  ==========  ==========  =======  ============================

The launch time of an input path below is the arrival at the reference pin
from which the SDC counts its budget, as the report gives it. It is not the
check's mean: 292.2 ps at SS and 129.1 ps at FF in the slice, 501.2 ps at SS
and 231.7 ps at FF at the top (the last from run H1). The cause of the
difference was not looked into.

Slice, setup at SS, func (sign-off)
-----------------------------------

.. code-block:: text

   1. slack +52.7 ps, max, group clk
      start    pte_done_ready (input)
      end      g_walker[0].u_walker.state[1]$_SDFFE_PP0P_/D
      clock    launch 292.2 ps, capture 246.4 ps, external delay 706.0 ps
      data     321.0 ps: port 33.2, buffer 33.4 (1), logic 254.4 (7), wire 0.0
      largest  _20251_/Y AO32x1_ASAP7_75t_R 57.1, _12971_/Y AO32x2_ASAP7_75t_L 52.4, _20257_/Y AO32x1_ASAP7_75t_R 48.5
   2. slack +54.3 ps, max, group clk
      start    pte_done_ready (input)
      end      g_walker[0].u_walker.state[0]$_SDFFE_PP0P_/D
      clock    launch 292.2 ps, capture 246.7 ps, external delay 706.0 ps
      data     318.0 ps: port 30.1, buffer 36.2 (1), logic 251.6 (6), wire 0.0
      largest  _20253_/Y OA331x1_ASAP7_75t_R 61.7, _20251_/Y AO32x1_ASAP7_75t_R 60.3, _20254_/Y AO32x1_ASAP7_75t_R 49.1
   3. slack +56.3 ps, max, group clk
      start    pte_done_ready (input)
      end      g_walker[1].u_walker.state[1]$_SDFFE_PP0P_/D
      clock    launch 292.2 ps, capture 246.6 ps, external delay 706.0 ps
      data     316.6 ps: port 33.2, buffer 33.4 (1), logic 249.9 (7), wire 0.1
      largest  _20282_/Y AO33x2_ASAP7_75t_R 65.5, _12971_/Y AO32x2_ASAP7_75t_L 52.4, _13028_/Y AO21x1_ASAP7_75t_R 40.9

Limit: the partition budget. ``pte_done_ready`` arrives 706 ps after the
reference pin's arrival (292.2 ps), since the top's side
takes 60% of the cycle. The walkers' state registers are clocked 46 ps before
that arrival, so with 35 ps of uncertainty and 16 ps of setup the slice keeps
373 ps for the port buffer and seven cells of logic, and uses 321. No hold
buffer is on these paths.

Slice, hold at FF, func (sign-off)
----------------------------------

.. code-block:: text

   1. slack +7.8 ps, min, group clk
      start    u_ulc.g_entry[16].u_entry.key[0]$_DFF_P_
      end      u_ulc.g_entry[22].u_entry.key[0]$_DFF_P_/SI
      clock    launch 135.4 ps, capture 160.5 ps
      data     41.1 ps: logic 41.0 (1), wire 0.1
      largest  u_ulc.g_entry[16].u_entry.key[0]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 41.0, u_ulc.g_entry[22].u_entry.key[0]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.1
   2. slack +8.3 ps, min, group clk
      start    spare_29_sdfhx1
      end      u_ulc.g_entry[4].u_entry.ppn[26]$_DFF_P_/SI
      clock    launch 127.0 ps, capture 152.3 ps
      data     41.3 ps: logic 40.4 (1), wire 0.9
      largest  spare_29_sdfhx1/QN SDFHx1_ASAP7_75t_R 40.4, u_ulc.g_entry[4].u_entry.ppn[26]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.9
   3. slack +8.7 ps, min, group clk
      start    u_ulc.g_entry[16].u_entry.asid[10]$_DFF_P_
      end      u_ulc.g_entry[6].u_entry.asid[10]$_DFF_P_/SI
      clock    launch 137.3 ps, capture 162.4 ps
      data     41.7 ps: logic 41.5 (1), wire 0.2
      largest  u_ulc.g_entry[16].u_entry.asid[10]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 41.5, u_ulc.g_entry[6].u_entry.asid[10]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.2

Limit: skew between clock-gated leaves on a scan connection. Each path is a
scan stitch from one ULC entry's register to another's SI pin, straight from
QN with no hold buffer; the two entries have clock gates of their own, and
the capturing leaf is 25 ps later than the launching one, against 41 ps of
clock-to-output. Scan shift and the functional mode time the SI pin alike.

Top, setup at SS, func (sign-off)
---------------------------------

.. code-block:: text

   1. slack +81.8 ps, max, group clk
      start    l2_fill_id[2] (input)
      end      u_backend.u_memq.fill_waiting_q$_SDFF_PP0_/D
      clock    launch 501.2 ps, capture 436.9 ps, external delay 470.0 ps
      data     493.3 ps: port 2.7, hold buffer 155.0 (4), buffer 24.1 (1), logic 311.6 (9), wire 0.1
      largest  _48805_/Y AND3x2_ASAP7_75t_R 70.1, _65734_/Y AO32x1_ASAP7_75t_R 46.0, _65741_/Y OA331x1_ASAP7_75t_R 45.3
   2. slack +110.4 ps, max, group clk
      start    l2_fill_id[2] (input)
      end      u_backend.u_memq.fill_dirty_q$_DFF_P_/D
      clock    launch 501.2 ps, capture 436.9 ps, external delay 470.0 ps
      data     465.7 ps: port 2.7, hold buffer 155.0 (4), buffer 24.1 (1), logic 283.9 (8), wire 0.0
      largest  _48807_/Y AND3x2_ASAP7_75t_R 68.8, hold11966/Y BUFx2_ASAP7_75t_R 44.4, _66400_/Y OA332x1_ASAP7_75t_SL 42.5
   3. slack +124.1 ps, max, group clk
      start    l2_fill_id[2] (input)
      end      u_backend.u_memq.fill_select_q[1]$_DFF_P_/D
      clock    launch 501.2 ps, capture 436.9 ps, external delay 470.0 ps
      data     450.0 ps: port 2.7, hold buffer 155.0 (4), buffer 24.1 (1), logic 268.1 (7), wire 0.1
      largest  _48841_/Y OA332x1_ASAP7_75t_R 73.1, hold11966/Y BUFx2_ASAP7_75t_R 44.4, hold12013/Y BUFx4_ASAP7_75t_R 41.0

Limit: a chain of hold buffers ahead of the logic, and clock insertion. All
three paths start at ``l2_fill_id[2]``, whose stem carries four hold buffers
(hold12013, hold9188 and hold9189 before the port buffer input777, hold11966
after it): 155.0 ps of the 493 ps of data delay. The L2 link's budget gives
the input 470 ps after the reference pin's arrival (501.2 ps at SS), and the
memory queue's registers are clocked 64 ps before it. Without the chain the
worst path would have about 237 ps of slack.

Top, hold at FF, func (sign-off)
--------------------------------

.. code-block:: text

   1. slack +1.1 ps, min, group clk
      start    u_backend.u_memq.fill_line[134]$_DFF_P_
      end      u_backend.u_llb.u_llb_data1.u_macro/wd_in[134]
      clock    launch 239.7 ps, capture 276.1 ps
      data     82.3 ps: logic 76.2 (2), wire 6.1
      largest  u_backend.u_memq.fill_line[134]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 52.3, _40178_/Y INVx2_ASAP7_75t_SL 23.9, u_backend.u_llb.u_llb_data1.u_macro/wd_in[134] fakeram7_64x256 6.1
   2. slack +3.5 ps, min, group clk
      start    u_backend.u_memq.fill_line[51]$_DFF_P_
      end      u_backend.u_llb.u_llb_data1.u_macro/wd_in[51]
      clock    launch 239.5 ps, capture 276.1 ps
      data     84.9 ps: logic 80.4 (2), wire 4.5
      largest  u_backend.u_memq.fill_line[51]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 49.8, _40095_/Y INVx1_ASAP7_75t_SL 30.6, u_backend.u_llb.u_llb_data1.u_macro/wd_in[51] fakeram7_64x256 4.5
   3. slack +5.7 ps, min, group clk
      start    u_backend.u_memq.fill_line[62]$_DFF_P_
      end      u_backend.u_llb.u_llb_data1.u_macro/wd_in[62]
      clock    launch 239.5 ps, capture 276.1 ps
      data     87.1 ps: logic 83.7 (2), wire 3.4
      largest  u_backend.u_memq.fill_line[62]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 50.1, _40106_/Y INVx1_ASAP7_75t_SL 33.6, u_backend.u_llb.u_llb_data1.u_macro/wd_in[62] fakeram7_64x256 3.4

Limit: an SRAM's hold time and its late clock. All three paths write the
LLB data SRAM ``u_llb_data1`` from the memory queue's fill line, through one
inverter and no hold buffer. The SRAM needs 50 ps of hold (its typical-only
view), and its clock pin hangs on its own BUFx12 beside a leaf, so it is
clocked 36 ps after the fill registers, whose clock gate sits on an earlier
branch of the tree.

Block flat, setup at SS, func (own check)
-----------------------------------------

.. code-block:: text

   1. slack +60.9 ps, max, group clk
      start    u_slice2/rsp_walker[1]$_DFF_P_
      end      u_slice2/u_ulc.g_entry[19].u_entry.u_gate.u_icg/ENA
      clock    launch 479.8 ps, capture 273.9 ps
      data     844.9 ps: logic 828.1 (20), wire 16.7
      largest  u_slice2/_13396_/Y OA332x1_ASAP7_75t_R 72.8, u_slice2/rsp_walker[1]$_DFF_P_/QN SDFHx2_ASAP7_75t_SL 66.9, u_slice2/_15191_/Y AO32x2_ASAP7_75t_L 66.7
   2. slack +60.9 ps, max, group clk
      start    u_slice3/rsp_walker[1]$_DFF_P_
      end      u_slice3/u_ulc.g_entry[19].u_entry.u_gate.u_icg/ENA
      clock    launch 483.1 ps, capture 276.8 ps
      data     845.0 ps: logic 828.1 (20), wire 16.7
      largest  u_slice3/_13396_/Y OA332x1_ASAP7_75t_R 72.8, u_slice3/rsp_walker[1]$_DFF_P_/QN SDFHx2_ASAP7_75t_SL 66.9, u_slice3/_15191_/Y AO32x2_ASAP7_75t_L 66.7
   3. slack +60.9 ps, max, group clk
      start    u_slice1/rsp_walker[1]$_DFF_P_
      end      u_slice1/u_ulc.g_entry[19].u_entry.u_gate.u_icg/ENA
      clock    launch 473.7 ps, capture 268.6 ps
      data     845.0 ps: logic 828.1 (20), wire 16.7
      largest  u_slice1/_13396_/Y OA332x1_ASAP7_75t_R 72.8, u_slice1/rsp_walker[1]$_DFF_P_/QN SDFHx2_ASAP7_75t_SL 66.9, u_slice1/_15191_/Y AO32x2_ASAP7_75t_L 66.7

Limit: clock insertion at a clock gate. Inside each slice, the walker number
of the returning entry selects the ULC entry to fill, whose clock gate enable
closes the path. The gate's clock pin sits near the slice's clock root
(274 ps in the flat tree), 206 ps ahead of the launching register's leaf
(480 ps), so the gate's setup check loses that much of the cycle. The path
lies wholly inside one slice; the slices run the same layout, so all four
show it.

Block flat, hold at FF, func (own check)
----------------------------------------

.. code-block:: text

   1. slack +3.9 ps, min, group clk
      start    u_backend.u_memq.fill_line[134]$_DFF_P_
      end      u_backend.u_llb.u_llb_data1.u_macro/wd_in[134]
      clock    launch 233.9 ps, capture 269.1 ps
      data     84.3 ps: logic 74.1 (2), wire 10.2
      largest  u_backend.u_memq.fill_line[134]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 53.6, _40178_/Y INVx2_ASAP7_75t_SL 20.5, u_backend.u_llb.u_llb_data1.u_macro/wd_in[134] fakeram7_64x256 6.0
   2. slack +6.7 ps, min, group clk
      start    u_backend.u_memq.fill_line[51]$_DFF_P_
      end      u_backend.u_llb.u_llb_data1.u_macro/wd_in[51]
      clock    launch 233.7 ps, capture 269.1 ps
      data     87.3 ps: logic 80.4 (2), wire 7.0
      largest  u_backend.u_memq.fill_line[51]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 51.2, _40095_/Y INVx1_ASAP7_75t_SL 29.2, u_backend.u_llb.u_llb_data1.u_macro/wd_in[51] fakeram7_64x256 4.4
   3. slack +7.4 ps, min, group clk
      start    u_backend.u_memq.fill_line[38]$_DFF_P_
      end      u_backend.u_llb.u_llb_data1.u_macro/wd_in[38]
      clock    launch 233.5 ps, capture 269.1 ps
      data     88.2 ps: logic 81.3 (2), wire 7.0
      largest  u_backend.u_memq.fill_line[38]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 54.9, _40082_/Y INVx2_ASAP7_75t_R 26.4, u_backend.u_llb.u_llb_data1.u_macro/wd_in[38] fakeram7_64x256 4.9

Limit: as at the top alone, the LLB data SRAM's 50 ps hold time and its
clock, 35 ps after the fill registers'. Flat timing reads 2.8 ps more slack
than the sign-off run of the top: it times the flow's extraction, while the
sign-off command extracts afresh, and both clock arrivals come out 6 to 7 ps
lower.

Slice flat, setup at SS, func (own check)
-----------------------------------------

.. code-block:: text

   1. slack +55.7 ps, max, group clk
      start    pte_done_ready (input)
      end      g_walker[0].u_walker.state[1]$_SDFFE_PP0P_/D
      clock    launch 291.3 ps, capture 245.7 ps, external delay 706.0 ps
      data     319.1 ps: port 29.5, wire 1.1, buffer 31.9 (1), logic 256.4 (7)
      largest  _20251_/Y AO32x1_ASAP7_75t_R 57.8, _12971_/Y AO32x2_ASAP7_75t_L 52.5, _20257_/Y AO32x1_ASAP7_75t_R 48.8
   2. slack +58.2 ps, max, group clk
      start    pte_done_ready (input)
      end      g_walker[0].u_walker.state[0]$_SDFFE_PP0P_/D
      clock    launch 291.3 ps, capture 246.0 ps, external delay 706.0 ps
      data     315.3 ps: port 26.8, wire 1.2, buffer 34.4 (1), logic 252.8 (6)
      largest  _20253_/Y OA331x1_ASAP7_75t_R 61.7, _20251_/Y AO32x1_ASAP7_75t_R 60.7, _20254_/Y AO32x1_ASAP7_75t_R 49.2
   3. slack +58.8 ps, max, group clk
      start    pte_req_ready (input)
      end      u_read_out.u_spare_gate.u_icg/ENA
      clock    launch 291.3 ps, capture 158.6 ps, external delay 706.0 ps
      data     174.5 ps: port 11.0, wire 8.5, buffer 37.9 (1), logic 117.1 (3)
      largest  _15785_/Y OA21x2_ASAP7_75t_R 50.8, _15782_/Y OR2x2_ASAP7_75t_R 48.0, input130/Y BUFx6f_ASAP7_75t_R 37.9

Limit: the partition budget, as in the sign-off run (the flat run of the
slice alone times the same paths with its own extraction, 3 ps apart). The
third path ends at a clock gate enable, whose clock pin is 133 ps ahead of the
reference pin.

Slice flat, hold at FF, func (own check)
----------------------------------------

.. code-block:: text

   1. slack +8.9 ps, min, group clk
      start    u_ulc.g_entry[16].u_entry.key[0]$_DFF_P_
      end      u_ulc.g_entry[22].u_entry.key[0]$_DFF_P_/SI
      clock    launch 132.8 ps, capture 157.5 ps
      data     42.1 ps: logic 41.9 (1), wire 0.1
      largest  u_ulc.g_entry[16].u_entry.key[0]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 41.9, u_ulc.g_entry[22].u_entry.key[0]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.1
   2. slack +9.1 ps, min, group clk
      start    u_ulc.g_entry[3].u_entry.asid[4]$_DFF_P_
      end      u_ulc.g_entry[23].u_entry.asid[4]$_DFF_P_/SI
      clock    launch 136.5 ps, capture 160.6 ps
      data     41.8 ps: logic 41.7 (1), wire 0.1
      largest  u_ulc.g_entry[3].u_entry.asid[4]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 41.7, u_ulc.g_entry[23].u_entry.asid[4]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.1
   3. slack +9.2 ps, min, group clk
      start    u_read_out.spare_data[5]$_DFF_P_
      end      g_walker[3].u_walker.tag[0]$_DFF_P_/SI
      clock    launch 130.2 ps, capture 150.1 ps
      data     37.8 ps: logic 37.6 (1), wire 0.2
      largest  u_read_out.spare_data[5]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 37.6, g_walker[3].u_walker.tag[0]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.2

Limit: skew between clock-gated leaves on scan connections, as in the
sign-off run.

Summary
=======

============  ======================================  ===========================================
Level         Worst setup, SS                         Worst hold, FF
============  ======================================  ===========================================
Slice         +52.7 ps, ``pte_done_ready`` to the     +7.8 ps, scan Q to SI between two gated ULC
              walker state: the partition budget      entries: skew between gated leaves
Top           +81.8 ps, ``l2_fill_id[2]`` to          +1.1 ps, fill line to ``u_llb_data1``: the
              ``fill_waiting_q``: four hold buffers   SRAM's 50 ps hold time and its clock 36 ps
              (155 ps) and an early capture clock     after the launching registers
Block flat    +60.9 ps, inside each slice, to a ULC   +3.9 ps, the top's SRAM path above
              clock gate enable: clock insertion
============  ======================================  ===========================================
