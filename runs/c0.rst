.. ===========================================================================
.. c0.rst  Layouts and sign-off runs of C0 and C1
.. ===========================================================================

==================================
Runs Z1 to Z17: C0 and C1
==================================

C0 is built with ``make GRADE=c0`` in ``build/flow_c0`` at eight threads,
with B0's flow settings, the outlines of the specification's section C0
register-file derivative and the register files' clock gates hung on the
tree after it is built. The slice of run Z3 is C0's slice and the top of
run Z4 (rebuilt in Z9 with the same DEF checksum) C0's top. C1 is made on
those databases with C0's own spares.

1. Runs
=======

The runs are listed below. Flow figures come from the flow's own reports
(setup at SS, hold at FF), sign-off figures from the sign-off command, and
the rest from the project's scripts. Z1 and Z2 ran on working states of
the settings after commit b148bb0, whose fixes commit c6e4e84 holds.

====  ========  =====  ===================================================================
Run   Commit    Level  What changed and what it gave
====  ========  =====  ===================================================================
Z1    b148bb0   slice  First tree with the RTL's ICGx1 array gates: each gate takes 189 ps
                       at SS into its 25 fF clock pin, hold -52.7 ps at SS after the tree,
                       809 hold buffers at global route.
Z2    b148bb0   slice  Array gates sized to ICGx4_ASAP7_75t_SL after the tree: 297 hold
                       buffers at global route, setup +53.0 ps; detailed route left 388
                       markers at ``u_pde_ptr0``'s pin edge.
Z3    c6e4e84   slice  Pin strips clear of M5 tracks. Routed, no router marker: setup
                       +70.6 ps, hold +12.3 ps, 174 hold buffers, 15,638 cells (2,610.6
                       um2), 55.8%, spares 3.231%.
Z4    c6e4e84   top    On Z3's slice, 180 spare groups. Routed, no router marker: setup
                       +118.6 ps, hold +5.0 ps, 2,201 hold buffers, 48,664 cells (7,622.8
                       um2), 56.1%, SLVT 4.0%, spares 3.064%.
Z5    2ae3462   top    189 spare groups (3.54% of the basis). Routed, no router marker:
                       setup +115.4 ps, hold +6.8 ps, 2,730 hold buffers, 7,679.4 um2,
                       spares 3.194%, cells' power 11.200 mW on the workload (B0 11.107).
Z6    2ae3462   slice  Whole sign-off of Z3 with ``--record``: SIGNOFF PASS, setup +76.0
                       ps, hold +12.2 ps, 13.493 mW, 8,165.2 um2.
Z7    2ae3462   top    Sign-off of Z4 from a copy of its build, stopped after ``gatesim``
                       when Z5 was laid out: every check that ran passed, cells' power
                       11.025 mW.
Z8    2ae3462   top    Sign-off of Z5 with ``--record``, stopped when Z4 was kept.
Z9    5d3e884   top    Z4's settings again: final DEF 20130122..., equal to Z4's.
Z10   5d3e884   top    Whole sign-off of Z9 with ``--record``: SIGNOFF PASS, setup +131.2
                       ps, hold +5.4 ps, 78.54 mW, 53,298 um2.
Z11   2ae3462   slice  C1 change 1 on Z3: 4 OR2 spares, equivalent to the patched RTL.
Z12   5d3e884   top    C1 change 2 on Z9: 15 spare cells, POISON in ``spare_144_sdfhx1``,
                       equivalent to the patched RTL.
Z13   5d3e884   slice  C1 whole sign-off with ``--record``: SIGNOFF PASS, setup +76.7 ps,
                       hold +12.2 ps, 13.494 mW.
Z14   5d3e884   top    C1 whole sign-off with ``--record``: SIGNOFF PASS, setup +131.2
                       ps, hold +5.7 ps, 78.54 mW.
Z15   5d3e884   both   Own checks of C0 and C1, GDS comparison below M1, ECO margins.
Z16   5d3e884   slice  Power on the random bench through the study configuration: 14.682
                       mW, cells 2.041 mW.
Z17   5d3e884   top    Power on the random bench through the study configuration, each
                       slice at Z16's figure: 78.065 mW, cells 6.674 mW.
====  ========  =====  ===================================================================

2. Array clocks
===============

Each register file's ``rclk`` and ``wclk`` come through the RTL's own clock
gate, an ICGx1. Before the tree is built, the hook takes the gates' clock
pins off the clock net, as it takes B0's SRAM clock pins, and after the
tree it hangs both gates of an array on one BUFx12_SL two levels above the
nearest leaf and places them beside the array's clock pins. In run Z1 the
ICGx1 took 189 ps at SS into the macro's 25 fF clock pin, so the arrays
were clocked far behind their address and data registers, and 347
endpoints missed hold by up to 52.7 ps after the tree:

.. code-block:: text

    39.5  116.5 ^ clkbuf_sram_u_pde_ptr31958/Y (BUFx12_ASAP7_75t_SL)
   189.4  305.9 ^ u_pde.u_pde_ptr3.g_read_gate.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
           -52.7   slack (VIOLATED)

The hook now swaps each array gate to ICGx4_ASAP7_75t_SL, which keeps its
function, test enable and name. Hold buffers at global route fell from 809
to 297 (run Z2), and in the routed slice of Z3, 39 of its 174 hold buffers
are on paths into the arrays, against 38 of B0's 164 (run Q14). The top's LLB tag read gate has
232.2 ps of setup slack at SS on its enable (Z4, flow extraction), so it is
kept, and the top has 123 clock gates with their test enables on
``scan_en``, the slice 52.

3. Pin access of the register file
==================================

Z2's detailed route left 388 markers, all at ``u_pde_ptr0``'s pin edge
(x = 43.41 um), between the pins' access wires and the ends of the
macro's M4 supply rails and its obstruction:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_04052_ inst:u_pde.u_pde_ptr0.u_macro
     bbox = (43.3600, 13.2960) - (43.4290, 13.3200) on Layer M4

The register file's M4 obstruction stops 0.1 um inside its pin edge. Of the
six arrays, ``u_pde_ptr0`` alone had an M5 track 8 nm from its outer pin
edge (two others had one 18 and 20 nm in, and three none), and there the
router reached each pin from inside the outline. With
``ARRAY_PIN_CLEARANCE`` set, the macro script moves each array east by
sites until no M5 track crosses its 0.024 um pin strip. The four pointer
arrays moved east by 0.162 to 0.648 um, two pin channels grew to 6.652 um
and two back gaps to 1.252 um, and Z3 routed with no marker. The top's tag array has a track
over its strip and routed with no marker in Z4 and Z5, so the top keeps its
place against the west edge.

4. Spare cells
==============

The spare script sizes groups with their tie cell (1.342 um2) and the share
counts them without it (1.298 um2). The slice's grid keeps 65 groups at
3.33% and at 3.44% of the basis, so its count is set by the grid's reach,
and it ends at 3.231%. At the top, 3.54% of the basis, the count for about
3.1% at B0's growth, gave 189 groups and 3.194% (Z5), but the tree and
repair that followed changed with them, and the top's cells' power rose to
0.8% over B0's (11.200 against 11.107 mW on the workload). With 180 groups
(3.43%) the top ends at 3.064% with its cells' power 0.7% below B0's
(11.025 mW, Z7), so C0 keeps Z4's top. The spare figures of both levels are
given below.

==========================  ============  ============  ============  ============
Figure                      C0 slice      C0 top        B0 slice      B0 top
==========================  ============  ============  ============  ============
Share on the final layout   3.231%        3.064%        3.237%        3.005%
Worst distance              14.3 um       13.8 um       15.6 um       16.1 um
Groups out of reach         none          none          none          none
Spare flops off a leaf      none          none          none          none
Share left after A1         3.217%        3.040%        3.223%        2.981%
Spares taken by the change  4 OR2         15 cells      4 OR2         15 cells
==========================  ============  ============  ============  ============

5. Power
========

The cells' power is summed by ``scripts/cells_power.py`` from the sign-off's
per-instance report, with B0's runs of release 1.3 (run R4) as the
baseline on the same bench runs. The sign-off figure falls mostly because
the register file's model is charged only on the cycles that its gates
open, where B0's SRAM model is charged on every edge. That part is the
model's and is not claimed as a saving. The figures are given below in mW.

==============================  ==========  ==========  ==========  ==========
Figure                          C0 slice    B0 slice    C0 top      B0 top
==============================  ==========  ==========  ==========  ==========
Sign-off power                  13.493      25.032      78.540      126.016
Slices, at the slice's figure   -           -           53.973      100.128
Arrays and SRAMs (model)        3.008       14.507      6.042       7.282
Specification's macro power     9.000       9.000       7.500       7.500
Cells                           1.486       1.525       11.025      11.107
Cells, random run               2.041       2.089       6.674       6.830
==============================  ==========  ==========  ==========  ==========

The slice's cells draw 2.5% less than B0's on ``test=hits`` and 2.3% less
on the random run. The clock gates rise from 0.012 to 0.031 mW with the
twelve array gates, and the tree falls from 0.637 to 0.586 mW. At the top
the cells draw 0.7% less on the workload and 2.3% less on the random run. The top's other buffers draw
1.182 mW against B0's 1.125 mW in both C0 layouts, and its tree moved by
0.14 mW between Z4 and Z5, which is what decided the spare count.

6. Timing, hold and margins
===========================

The own checks of C0 and C1 give the flat timing of both levels in both
modes, and ``make GRADE=c0 eco-margin`` the ECO margins at SS on the flow's
extraction, given below.

======================  =========  =========  ============
Endpoint                C0         C1         Goal
======================  =========  =========  ============
Hit-vector registers    424.9 ps   355.3 ps   150 ps in C0
Fault response          528.2 ps   527.3 ps   150 ps in C0
LLB write enables       230.1 ps   230.4 ps   150 ps in C0
POISON register         -          654.8 ps
fill_poison register    -          474.2 ps
======================  =========  =========  ============

The LLB write enables include the register file's ``wen_in`` and its write
gate's enable. The tag array's address pins carry 182.5 ps at SS (Z4) on
paths from the lookup arbitration, and every path from ``fill_error_q``,
which change 2 rewires, has at least 472.2 ps (Z9).

The block holds 2,897 hold buffers (174 in each slice and 2,201 at the
top), against B0's 2,951 and the goal of 4,700. ``make -j3 GRADE=c0
hold-buffers HOLD_CHUNKS=2`` groups them by the worst path through each
buffer, given below in ps, with the columns of the hold-buffer record of
release 1.0: the corner of the worst hold path (FF for every buffer), the
medians of the skew, of the hold buffers' delay on that path (chain) and
of the hold slack left, and the worst SS setup slack through the group's
buffers with the chain on that path. The top's buffers sit mostly on
the link inputs, as in B0, and the slice's on scan hops, the walk request
inputs and the arrays' inputs.

.. code-block:: text

   174 hold buffers of ptw_slice
   group                                        buffers    FF   skew  chain  hold  setup SS chain
   scan Q to SI, two clock leaves                    61    61   17.8   16.9  27.8  930.1     39.7
   input walk requests (req_*)                       54    54   21.0   13.9  33.8  298.4     32.7
   into the SRAMs                                    39    39    2.9   28.3  43.1  770.3     69.5
   input scan ports                                  12    12   25.3   45.7  28.8   99.5    112.9
   input PTE link (pte_*)                             8     8   18.5   12.0  37.0  310.5     25.7

   2201 hold buffers of korat_ptw
   group                                        buffers    FF   skew  chain  hold  setup SS chain
   input core link (core_*)                        1445  1445   26.5   35.4  20.0  226.9     83.2
   input L2 link (l2_*)                             551   551   25.4   28.6  14.7  132.6     63.7
   input shootdown link (inv_*)                     114   114   25.1   35.2  13.5  393.7     86.0
   into the SRAMs                                    55    55   17.8   35.5  40.4  699.3     84.1
   input scan ports                                  24    24   30.6   54.7  17.8  397.6    133.9
   scan Q to SI, two clock leaves                    10    10   28.2   15.8  24.3  945.1     36.9
   register to register                               1     1   31.4   11.8  18.5  968.9     27.7
   scan Q to SI, one clock leaf                       1     1   27.8   15.7  36.5  984.1     36.4

The record's groups call every macro an SRAM, so "into the SRAMs" counts
the register files' inputs and, at the top, the data SRAMs' too.

7. Clocks and worst paths
=========================

The sign-off command's clocks check gives the mean clock arrival at the
port registers and their spread from it, listed below in ps with B0's runs
of release 1.3 beside them.

=====  ======  =============  =============
Level  Corner  C0 (Z6, Z10)   B0 (R4)
=====  ======  =============  =============
Slice  SS      196.9, 13.5    207.6, 12.3
Slice  FF      116.1, 7.8     128.8, 12.7
Top    SS      309.9, 16.1    318.6, 10.5
Top    FF      195.9, 12.0    196.7, 8.8
=====  ======  =============  =============

The worst paths (``make GRADE=c0 worst-paths`` on the sign-off reports of
Z6 and Z10 and on the own checks' flat timing) are the ones below. The
slice's worst setup path starts at ``pte_done_ready`` with its 706 ps
budget, as in B0. The top's worst flat setup path ends at a ULC entry's
clock-gate enable in each slice, and its worst flat hold path is an L2
fill data input with one hold buffer.

.. code-block:: text

   == slice_setup_SS
   1. slack +76.0 ps, max, group clk
      start    pte_done_ready (input)
      end      g_walker[1].u_walker.state[1]$_SDFFE_PP0P_/D
   == top_setup_SS
   1. slack +131.2 ps, max, group clk
      start    core_rsp_ready[3] (input)
      end      u_port3.rsp_space[1]$_SDFF_PP0_/D
   == top_flat_setup_SS
   1. slack +80.0 ps, max, group clk
      start    u_slice0/rsp_walker[1]$_DFF_P_
      end      u_slice0/u_ulc.g_entry[18].u_entry.u_gate.u_icg/ENA
   == top_flat_hold_FF
   1. slack +6.4 ps, min, group clk
      start    l2_fill_data[168] (input)
      end      u_backend.u_memq.fill_line[168]$_DFF_P_/D

8. Releases 1.0 to 1.3
======================

The shared scripts that C0 changed were checked by rebuilding all twelve
final layouts of releases 1.0 to 1.3, in build folders of their own at
eight threads, from the working trees between commits c6e4e84 and 2bbcbbc.
Each final DEF file has its recorded checksum:

.. code-block:: text

   release 1.0  ptw_slice 06dcf113  korat_ptw 7ca6264f  A1 9880dbcc  1b9bd29d
   grade        ptw_slice 540a2899  korat_ptw da7365a5  A1 0bc08f5c  f363392c
   B0           ptw_slice b4c6411e  korat_ptw ee154e97  B1 3bd750e3  65b8975c

These builds ran no sign-off. Release 1.4's clean run of the twelve
configurations is the full check.

The A1 own checks name the patched copy's four-state file lists, but a
setting of the own checks put the revision's A0 lists in their place
wherever a list of that name exists. In run R4 the four-state benches of
release 1.0's A1 and of B1 therefore ran on the A0 sources (their lines
name ``tools/xcheck_slice.f`` and ``tools/xcheck_slice_b0.f``), and only
the grade's ran on its A1 copy. The own checks now keep the lists that
they are given, and the four-state benches pass on the patched copies of
release 1.0, B1 and C1 at both levels.

9. Mutants
==========

The sign-off's mutation checks pass at both levels of C0, with 29 of 30
and 19 of 20 mutants caught in the slice and 28 of 30 and 20 of 20 at the
top. Two survivors are new with C0, both in the array wrapper's read term:

.. code-block:: text

   109,control,survived,,"rtl/c0/ptw_sram_128x64.sv:22: u_pde.u_pde_tag1.ce stuck at 1 in 'ce & ~we' ..."
   4,all,survived,,"rtl/c0/ptw_sram_128x64.sv:22: u_slice3.u_pde.u_pde_tag1.we stuck at 1 in '~we' ..."

Slice mutant 109 reads a tag array on idle cycles, and the slice bench
passed with it. Read from the RTL: the PDE cache loads ``hit_vec`` and
``word`` from the arrays' read data on every edge, and its outputs are used
only with ``s3_lookup`` or ``s3_fill``, two cycles after the read. A read on
an idle cycle changes ``rdata`` at the edge that ends that cycle, the same
edge at which the S2 registers take the earlier word, so its data reach S3
only in cycles whose results are not used, whatever the address. The
mutant then changes only the read clock's pulses and the arrays' power.
That every S3 lookup and fill follows a read two cycles earlier was read
from ``ptw_slice`` and not proved. Top mutant 4 never reads one tag array of slice 3, whose read data
then keep their initial value, and the top bench, which checks the
translations, passed. The top's other survivor, 7, is release 1.0's
survivor 7 (B0's 6). The benches are locked, so the wrapper got a bench of
its own (tests/cases/regfile_wrapper, ``make regfile-wrapper-cases`` in
``make ci``), written from the wrapper's rule, which fails on each mutant
applied to a copy of the wrapper:

.. code-block:: text

   PASS  mutant_109/gate_read_1   FAIL bench ERROR at 1000: idle cycle 0, we low: rclk rose 1 times, expected 0, exit 1
   PASS  mutant_4/gate_read_1     FAIL bench ERROR at 137000: read of row 0: rclk rose 0 times, expected 1, exit 1

10. Not run or not checked
==========================

No C0 mutant proof was run, since no C0 mutant survives that needs one
(the sign-off's mutant checks of Z6 and Z10 pass). Z7 and Z8 were stopped
before their last checks, and their figures are used only where Z4 and Z5
are compared. The top's cells' power of Z5 and Z4 shows that one spare-count change
moves it by 0.17 mW, more than the 0.08 mW by which Z4 is below B0's.
