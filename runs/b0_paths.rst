.. ===========================================================================
.. b0_paths.rst  Worst paths, hold buffers and clocks of B0
.. ===========================================================================

=====================================================
Run Q14: worst paths, hold buffers and clocks of B0
=====================================================

The reports read the layouts of run Q9 (commit aa6adec; slice DEF
b4c6411e..., top DEF ee154e97...), whose sign-offs are runs Q5 and Q10.
``make GRADE=b0 THREADS=4 path-runs worst-paths`` ran the sign-off
command's slack check on each level in a folder of its own and the own flat
timing on both levels (2026-12-24, 15:14 to 15:23 UTC), and ``make GRADE=b0
-j1 HOLD_CHUNKS=4 hold-buffers`` timed every hold buffer (15:23 to 15:36
UTC). The digests below are the output of scripts/path_digest.py, copied
unchanged, in the format of run P1 (release 1.0's worst paths): times in
ps, *launch* and *capture* the clock arrivals, *data* the path's delay by
kind with the count of cells.

1. Sign-off slack, slice
========================

Setup at SS:

.. code-block:: text

   1. slack +60.0 ps, max, group clk
      start    pte_req_ready (input)
      end      u_read_out.u_head_gate.u_icg/ENA
      clock    launch 223.1 ps, capture 115.9 ps, external delay 706.0 ps
      data     197.7 ps: port 22.0, buffer 36.6 (1), logic 136.0 (4), wire 3.0
      largest  _15447_/Y AND2x2_ASAP7_75t_R 52.2, _15445_/Y AND2x2_ASAP7_75t_R 49.4, input130/Y BUFx3_ASAP7_75t_R 36.6
   2. slack +64.8 ps, max, group clk
      start    req_valid (input)
      end      u_port.u_head_gate.u_icg/ENA
      clock    launch 223.1 ps, capture 97.6 ps, external delay 706.0 ps
      data     174.0 ps: port 3.5, buffer 27.6 (1), logic 142.3 (3), wire 0.7
      largest  _15424_/Y AND3x4_ASAP7_75t_R 53.8, _15426_/Y OR2x2_ASAP7_75t_R 46.4, _15427_/Y OA21x2_ASAP7_75t_R 42.1
   3. slack +67.4 ps, max, group clk
      start    pte_req_ready (input)
      end      u_read_out.u_spare_gate.u_icg/ENA
      clock    launch 223.1 ps, capture 116.1 ps, external delay 706.0 ps
      data     192.3 ps: port 20.2, buffer 38.6 (1), logic 131.0 (3), wire 2.4
      largest  _15448_/Y OA21x2_ASAP7_75t_R 65.8, _15445_/Y AND2x2_ASAP7_75t_R 55.1, input130/Y BUFx3_ASAP7_75t_R 38.6

Hold at FF:

.. code-block:: text

   1. slack +11.2 ps, min, group clk
      start    u_ulc.g_entry[3].u_entry.ppn[27]$_DFF_P_
      end      u_ulc.g_entry[19].u_entry.ppn[39]$_DFF_P_/SI
      clock    launch 115.2 ps, capture 134.8 ps
      data     39.6 ps: logic 39.2 (1), wire 0.3
      largest  u_ulc.g_entry[3].u_entry.ppn[27]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 39.2, u_ulc.g_entry[19].u_entry.ppn[39]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.3
   2. slack +11.4 ps, min, group clk
      start    u_ulc.g_entry[17].u_entry.ppn[15]$_DFF_P_
      end      u_ulc.g_entry[23].u_entry.perm[2]$_DFF_P_/SI
      clock    launch 116.9 ps, capture 135.6 ps
      data     39.0 ps: logic 38.9 (1), wire 0.1
      largest  u_ulc.g_entry[17].u_entry.ppn[15]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 38.9, u_ulc.g_entry[23].u_entry.perm[2]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.1
   3. slack +11.6 ps, min, group clk
      start    u_ulc.g_entry[3].u_entry.ppn[17]$_DFF_P_
      end      u_ulc.g_entry[19].u_entry.ppn[17]$_DFF_P_/SI
      clock    launch 115.4 ps, capture 134.3 ps
      data     39.2 ps: logic 39.0 (1), wire 0.2
      largest  u_ulc.g_entry[3].u_entry.ppn[17]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 39.0, u_ulc.g_entry[19].u_entry.ppn[17]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.2

The slice's worst setup paths run from its link inputs (``pte_req_ready``,
``req_valid``) at the 706 ps budget into clock-gate enables, which are
captured at the gate's clock, 115.9 ps against the reference's 223.1 ps at
SS. The worst hold paths are scan stitches, one cell each, captured
19.6 ps after their launch, 1.2 ps above the flow's 10 ps margin.

2. Sign-off slack, top
======================

Setup at SS:

.. code-block:: text

   1. slack +136.5 ps, max, group clk
      start    l2_fill_id[2] (input)
      end      u_backend.u_memq.fill_dirty_q$_DFF_P_/D
      clock    launch 341.2 ps, capture 293.2 ps, external delay 470.0 ps
      data     456.9 ps: port 1.4, buffer 42.5 (1), hold buffer 38.5 (1), logic 374.5 (8), wire 0.0
      largest  _64968_/Y OA332x1_ASAP7_75t_R 69.6, _47606_/Y AND3x1_ASAP7_75t_R 68.9, _64970_/Y OA211x2_ASAP7_75t_R 56.9
   2. slack +143.9 ps, max, group clk
      start    core_rsp_ready[3] (input)
      end      u_port3.rsp_space[1]$_SDFF_PP0_/D
      clock    launch 341.2 ps, capture 292.3 ps, external delay 588.0 ps
      data     327.4 ps: port 7.3, hold buffer 64.1 (3), buffer 65.9 (2), logic 190.1 (7), wire 0.0
      largest  _61894_/Y AO32x1_ASAP7_75t_R 52.6, rebuffer3260/Y BUFx2_ASAP7_75t_L 47.4, _61887_/Y AND2x2_ASAP7_75t_L 47.1
   3. slack +146.3 ps, max, group clk
      start    core_rsp_ready[0] (input)
      end      u_port0.out_data[50]$_DFFE_PP_/D
      clock    launch 341.2 ps, capture 295.2 ps, external delay 588.0 ps
      data     324.3 ps: port 4.2, buffer 206.8 (6), logic 113.2 (4), wire 0.0
      largest  _42171_/Y OA331x1_ASAP7_75t_R 61.1, rebuffer2023/Y BUFx3_ASAP7_75t_SL 41.5, load_slew8252/Y BUFx3_ASAP7_75t_SL 39.5

Hold at FF:

.. code-block:: text

   1. slack +6.3 ps, min, group clk
      start    scan_in[17] (input)
      end      spare_32_sdfhx1/SI
      clock    launch 183.5 ps, capture 215.7 ps
      data     54.9 ps: port 16.2, hold buffer 38.5 (2), wire 0.0
      largest  hold6584/Y BUFx4_ASAP7_75t_R 26.3, scan_in[17] in 16.2, hold8669/Y BUFx2_ASAP7_75t_R 12.2
   2. slack +8.8 ps, min, group clk
      start    u_backend.u_llb.g_lane[0].entry_q[45]$_DFF_P_
      end      u_mst.g_entry[15].vpn_q[6]$_DFF_P_/SI
      clock    launch 181.7 ps, capture 211.2 ps
      data     43.5 ps: logic 42.7 (1), wire 0.8
      largest  u_backend.u_llb.g_lane[0].entry_q[45]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 42.7, u_mst.g_entry[15].vpn_q[6]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.8
   3. slack +9.1 ps, min, group clk
      start    l2_fill_data[204] (input)
      end      u_backend.u_memq.fill_line[204]$_DFF_P_/D
      clock    launch 183.5 ps, capture 209.6 ps
      data     49.3 ps: port 5.4, buffer 15.1 (1), hold buffer 28.7 (2), wire 0.1
      largest  hold6762/Y BUFx4_ASAP7_75t_R 16.3, input634/Y BUFx2_ASAP7_75t_R 15.1, hold6761/Y BUFx2_ASAP7_75t_R 12.4

The top's worst setup paths are link inputs at their budgets (L2 470 ps,
core 588 ps) whose capture registers are clocked 46 to 49 ps before the
reference register at SS. Two of the three carry hold buffers (38.5 ps and
64.1 ps of their delay, section 5). The worst hold path is a scan input
into a spare flop through two hold buffers, 6.3 ps above zero.

3. Flat timing
==============

Setup at SS and hold at FF across the hierarchy (own flat timing script):

.. code-block:: text

   1. slack +62.7 ps, max, group clk
      start    req_valid (input)
      end      u_port.u_head_gate.u_icg/ENA
      clock    launch 221.5 ps, capture 94.6 ps, external delay 706.0 ps
      data     174.8 ps: port 3.4, wire 6.3, buffer 27.9 (1), logic 137.4 (3)
      largest  _15424_/Y AND3x4_ASAP7_75t_R 52.0, _15426_/Y OR2x2_ASAP7_75t_R 42.7, _15427_/Y OA21x2_ASAP7_75t_R 42.7
   2. slack +64.7 ps, max, group clk
      start    pte_req_ready (input)
      end      u_read_out.u_head_gate.u_icg/ENA
      clock    launch 221.5 ps, capture 113.5 ps, external delay 706.0 ps
      data     192.4 ps: port 20.3, wire 5.6, buffer 35.8 (1), logic 130.8 (4)
      largest  _15447_/Y AND2x2_ASAP7_75t_R 51.4, _15445_/Y AND2x2_ASAP7_75t_R 48.7, input130/Y BUFx3_ASAP7_75t_R 35.8
   3. slack +69.3 ps, max, group clk
      start    pte_req_ready (input)
      end      u_read_out.u_spare_gate.u_icg/ENA
      clock    launch 221.5 ps, capture 113.7 ps, external delay 706.0 ps
      data     188.8 ps: port 18.8, wire 5.3, buffer 37.7 (1), logic 127.1 (3)
      largest  _15448_/Y OA21x2_ASAP7_75t_R 62.8, _15445_/Y AND2x2_ASAP7_75t_R 54.0, input130/Y BUFx3_ASAP7_75t_R 37.7

.. code-block:: text

   1. slack +11.1 ps, min, group clk
      start    u_ulc.g_entry[3].u_entry.ppn[17]$_DFF_P_
      end      u_ulc.g_entry[19].u_entry.ppn[17]$_DFF_P_/SI
      clock    launch 111.8 ps, capture 131.2 ps
      data     39.5 ps: logic 39.3 (1), wire 0.2
      largest  u_ulc.g_entry[3].u_entry.ppn[17]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 39.3, u_ulc.g_entry[19].u_entry.ppn[17]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.2
   2. slack +11.4 ps, min, group clk
      start    u_ulc.g_entry[3].u_entry.ppn[27]$_DFF_P_
      end      u_ulc.g_entry[19].u_entry.ppn[39]$_DFF_P_/SI
      clock    launch 111.6 ps, capture 131.6 ps
      data     40.3 ps: logic 39.9 (1), wire 0.3
      largest  u_ulc.g_entry[3].u_entry.ppn[27]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 39.9, u_ulc.g_entry[19].u_entry.ppn[39]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.3
   3. slack +12.7 ps, min, group clk
      start    u_ulc.g_entry[17].u_entry.ppn[15]$_DFF_P_
      end      u_ulc.g_entry[23].u_entry.perm[2]$_DFF_P_/SI
      clock    launch 114.2 ps, capture 131.7 ps
      data     39.3 ps: logic 39.2 (1), wire 0.1
      largest  u_ulc.g_entry[17].u_entry.ppn[15]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 39.2, u_ulc.g_entry[23].u_entry.perm[2]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.1

.. code-block:: text

   1. slack +80.2 ps, max, group clk
      start    u_slice1/rsp_walker[1]$_DFF_P_
      end      u_slice1/u_ulc.g_entry[16].u_entry.u_gate.u_icg/ENA
      clock    launch 353.2 ps, capture 200.5 ps
      data     862.2 ps: logic 836.4 (19), wire 26.3
      largest  u_slice1/remap2120/Y OA22x2_ASAP7_75t_L 79.3, u_slice1/rsp_walker[1]$_DFF_P_/QN SDFHx1_ASAP7_75t_SL 73.8, u_slice1/_13359_/Y OA331x2_ASAP7_75t_L 69.8
   2. slack +80.2 ps, max, group clk
      start    u_slice2/rsp_walker[1]$_DFF_P_
      end      u_slice2/u_ulc.g_entry[16].u_entry.u_gate.u_icg/ENA
      clock    launch 358.6 ps, capture 205.2 ps
      data     862.2 ps: logic 836.4 (19), wire 26.3
      largest  u_slice2/remap2120/Y OA22x2_ASAP7_75t_L 79.3, u_slice2/rsp_walker[1]$_DFF_P_/QN SDFHx1_ASAP7_75t_SL 73.8, u_slice2/_13359_/Y OA331x2_ASAP7_75t_L 69.8
   3. slack +80.2 ps, max, group clk
      start    u_slice3/rsp_walker[1]$_DFF_P_
      end      u_slice3/u_ulc.g_entry[16].u_entry.u_gate.u_icg/ENA
      clock    launch 358.5 ps, capture 205.1 ps
      data     862.2 ps: logic 836.4 (19), wire 26.3
      largest  u_slice3/remap2120/Y OA22x2_ASAP7_75t_L 79.3, u_slice3/rsp_walker[1]$_DFF_P_/QN SDFHx1_ASAP7_75t_SL 73.8, u_slice3/_13359_/Y OA331x2_ASAP7_75t_L 69.8

.. code-block:: text

   1. slack +9.9 ps, min, group clk
      start    spare_155_sdfhx1
      end      u_mst.g_lane[1].place_root_q[1]$_DFF_P_/SI
      clock    launch 180.5 ps, capture 206.1 ps
      data     40.3 ps: logic 39.9 (1), wire 0.4
      largest  spare_155_sdfhx1/QN SDFHx1_ASAP7_75t_R 39.9, u_mst.g_lane[1].place_root_q[1]$_DFF_P_/SI SDFHx1_ASAP7_75t_R 0.4
   2. slack +10.0 ps, min, group clk
      start    u_port2.main_data[23]$_DFF_P_
      end      u_mst.g_lane[0].root_q[20]$_DFF_P_/D
      clock    launch 178.8 ps, capture 216.1 ps
      data     52.8 ps: logic 52.3 (2), wire 0.4
      largest  u_port2.main_data[23]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 43.6, _55177_/Y OAI21x1_ASAP7_75t_R 8.7, _55177_/A1 OAI21x1_ASAP7_75t_R 0.3
   3. slack +10.1 ps, min, group pclk
      start    apb_paddr[6] (input)
      end      u_regs.request_hold[8]$_DFFE_PP_/D
      clock    launch 30.6 ps, capture 35.3 ps
      data     24.2 ps: port 0.6, wire 0.0, buffer 11.6 (1), logic 12.0 (1)
      largest  _61864_/Y AO32x1_ASAP7_75t_R 12.0, input63/Y BUFx2_ASAP7_75t_R 11.6, apb_paddr[6] in 0.6

Flat, the top's worst setup paths run inside the slices, from the
response walker register through 19 cells into a ULC entry's clock-gate
enable (+80.2 ps in slices 1 to 3), where the gate's clock is 153 ps
earlier than the launching register's. No path across a slice boundary is
among the three worst.

4. Slice pins at the top
========================

The worst hold paths into and out of the slices' pins at the top, from the
hold-buffer run's timing with the slices' views:

.. code-block:: text

   1. slack +43.4 ps, min, group clk
      start    u_inv_seq.sinv_vpn[27]$_DFF_P_
      end      u_slice0/inv_vpn[27]
      clock    launch 178.3 ps, capture 81.9 ps
      data     66.3 ps: logic 58.6 (2), wire 7.6
      largest  u_inv_seq.sinv_vpn[27]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 44.4, _40113_/Y INVx4_ASAP7_75t_R 14.2, u_slice0/inv_vpn[27] ptw_slice 7.1
   2. slack +66.9 ps, min, group clk
      start    u_slice1
      end      u_inv_seq.acked[1]$_SDFFE_PP0P_/D
      clock    launch 72.1 ps, capture 215.5 ps
      data     220.8 ps: slice 187.0 (1), wire 2.1, logic 31.7 (2)
      largest  u_slice1/inv_ack ptw_slice 187.0, _61943_/Y OR2x2_ASAP7_75t_R 18.7, _63455_/Y AO32x1_ASAP7_75t_R 13.0

.. code-block:: text

   1. slack +121.9 ps, min, group clk
      start    u_inv_seq.sinv_kind[0]$_DFF_P_
      end      u_slice0/inv_kind[0]
      clock    launch 291.1 ps, capture 127.3 ps
      data     132.7 ps: logic 124.3 (2), wire 8.4
      largest  u_inv_seq.sinv_kind[0]$_DFF_P_/QN SDFHx1_ASAP7_75t_R 85.3, _40084_/Y INVx3_ASAP7_75t_R 39.0, u_slice0/inv_kind[0] ptw_slice 8.1
   2. slack +126.6 ps, min, group clk
      start    u_slice3
      end      u_backend.u_llb.g_slot[3].u_slot.tail[59]$_DFF_P_/D
      clock    launch 116.5 ps, capture 341.0 ps
      data     339.4 ps: slice 338.8 (1), wire 0.6
      largest  u_slice3/pte_req_walker[0] ptw_slice 338.8, u_backend.u_llb.g_slot[3].u_slot.tail[59]$_DFF_P_/D SDFHx1_ASAP7_75t_R 0.6

5. Hold buffers by group
========================

The groups and medians of scripts/path_digest.py over the worst path
through each buffer (the method of run H1, release 1.0's hold buffers):
*skew* is the capturing clock less the launching one (for an input, less
the reference), *chain* the delay of the hold buffers on the path, *hold*
the hold slack, *setup SS* the setup slack through the buffer at SS.

.. code-block:: text

   2295 hold buffers of korat_ptw; medians over each group's buffers, in ps
   group                                        buffers    FF   skew  chain  hold  setup SS chain
   input core link (core_*)                        1580  1580   21.6   36.4  20.5  138.1     87.4
   input L2 link (l2_*)                             561   561   25.6   33.0  15.9  128.2     80.5
   input shootdown link (inv_*)                     103   103   19.3   33.1  19.2  405.7     81.4
   register to register                              22    22   37.2   12.6  22.8  258.2     37.0
   input scan ports                                  21    21   26.2   42.4  16.1  377.3     87.3
   scan Q to SI, two clock leaves                     8     8   26.7   16.0  23.0  934.5     37.2

.. code-block:: text

   164 hold buffers of ptw_slice; medians over each group's buffers, in ps
   group                                        buffers    FF   skew  chain  hold  setup SS chain
   scan Q to SI, two clock leaves                    58    58   18.8   17.3  30.2  896.7     41.8
   input walk requests (req_*)                       42    42   20.8   18.6  35.2  281.9     41.6
   into the SRAMs                                    38    38    1.9   28.0  45.6  759.0     70.1
   input scan ports                                  24    24   27.4   62.6  41.7   66.1    154.5
   register to register                               2     2   22.3   12.7  30.5  934.8     30.1

The block holds 2,951 hold buffers (164 a slice, 2,295 at the top) against
release 1.0's 14,066 and the goal of 4,700. At the top 2,244 sit on the
link inputs: each input's minimum delay is 0 from the reference register,
and its capture registers are clocked 19 to 26 ps after it at FF. In the
slice the scan stitches between two leaves and the walk-request inputs
lead.

6. Clock insertion and skew
===========================

From the sign-off command's clocks check (runs Q5 and Q10): the mean clock
arrival at the port registers and their spread, against the 58.8 ps band.

=====  ======  ==================  ===========  ==============
Level  Corner  Mean arrival (ps)   Spread (ps)  Port registers
=====  ======  ==================  ===========  ==============
Slice  SS      207.6               12.3         381
Slice  FF      128.8               12.7         381
Top    SS      318.6               10.5         1,637
Top    FF      196.7               8.8          1,637
=====  ======  ==================  ===========  ==============

The flow's final report of the top (run Q8) gives the mean clock arrival of
the top's registers as 319.3 ps at SS and 196.5 ps at FF, the slices'
registers 1.8 to 6.9 ps before it at SS and 3.6 to 8.4 ps after it at FF,
and the slice's own insertion as 193.3 ps (SS) and 123.4 ps (FF) behind its
pin. Release 1.0's top mean was 468.0 ps at SS.
