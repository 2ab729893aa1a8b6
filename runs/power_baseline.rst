.. ===========================================================================
.. power_baseline.rst  Cells' power of release 1.0 at both levels
.. ===========================================================================

==========================================================
Runs W1 and W2: the cells' power of release 1.0
==========================================================

B0 of the 850 MHz block must bring the power of its cells at least 10%
below release 1.0's at each level, on the same bench runs. The cells are
every instance of a level but the SRAM macros, and at the top also but the
four slice instances. This record gives release 1.0's figures on the
release's own power runs and on the random runs of both benches, and shows
where the power goes.

Every figure is at the typical corner (TT) in the functional mode, from the
activity of a whole bench run on the final netlist, with the run's
parasitics. ``scripts/cells_power.py`` breaks each run's per-instance power
report down, and ``scripts/gate_activity.py`` gives each clock gate's
closed share from the run's activity. ``make power-records`` (in
``scripts/power.mk``) makes all figures below, and the records of each run
are kept in ``runs/power_baseline/``.

1. Runs
=======

The release's figures come from run R2 of release 1.1, which rebuilt
release 1.0's final DEF files exactly. Its sign-off runs are kept in
``/var/cache/korat-release11/signoff``. W1 and W2 are power-only runs of the
same layouts in ``build/flow`` on the benches' random runs. The table lists
the run behind every figure.

====  =====  ====================  ===========  ==========================================
Run   Level  Bench run             Run length   Configuration
====  =====  ====================  ===========  ==========================================
R2    slice  test=hits             683.8 ns     ``signoff/ptw_slice.toml``
R2    top    test=workload         4,823.3 ns   ``signoff/korat_ptw.toml``
W1    slice  test=random,seed=1    39,525.9 ns  ``signoff/study/ptw_slice_random.toml``
W2    top    test=random,seed=1    36,153.3 ns  ``signoff/study/korat_ptw_random.toml``
====  =====  ====================  ===========  ==========================================

The sign-off command takes the power run from the design file's bench runs:
the one named workload, else the first. The study configurations keep the
release's design files and name the random run in ``[power] workload``
instead, so that nothing else changes. They include the release's limits
and common settings, and no release target names them. The commands:

.. code-block:: text

   signoff run signoff/study/ptw_slice_random.toml --only power -j 4 --out build/signoff/study_ptw_slice_random
   signoff run signoff/study/korat_ptw_random.toml --only power -j 4 --out build/signoff/study_korat_ptw_random

W1 took 100 s and W2 274 s, each ``SIGNOFF PARTIAL`` with the power check
passing at 100% of pins annotated. At the top each slice counts with its
own run's power. R2's top found the slice's release run by its GDS. A
power-only slice run lists no GDS among its inputs, so W2 gives each slice
W1's 26.105 mW in ``power.macro_mw``. That moves the top's total, never its
cells. The final DEF files in ``build/flow`` have R2's checksums, while the
GDS files differ from R2's (in 1,592 bytes for the slice). The power check
reads the DEF.

Note that the top's random run is lighter than its workload. The workload
issues on cores 0 and 1 at every cycle, while the random run draws issue
rates from 10 to 100% and L2 latencies of up to 200 cycles. At the top the
workload is therefore the busy run. In the slice the random run is the busy
one, with 5,000 walks against the hits run's 35.

2. Sign-off figures
===================

The sign-off command's figures for the four runs are given below in mW.
Clock, sequential and combinational power cover the cells alone, and the
macro power holds ``power.macro_mw`` for each SRAM and each slice.

====  =====  =======  =======  =====  ==========  =============  ========  =========  =======
Run   Level  Total    Macros   Clock  Sequential  Combinational  Internal  Switching  Leakage
====  =====  =======  =======  =====  ==========  =============  ========  =========  =======
R2    slice  25.524   23.507   0.801  1.135       0.081          15.189    0.555      0.779
W1    slice  26.105   23.516   0.851  1.353       0.385          15.499    0.827      0.779
R2    top    129.405  116.873  3.836  6.722       1.973          15.490    3.898      0.422
W2    top    127.849  119.176  3.156  4.807       0.710          13.084    2.424      0.421
====  =====  =======  =======  =====  ==========  =============  ========  =========  =======

3. Cells' power
===============

The cells' power of each run by class follows, in mW. Each total equals
the run's power less its macro power to within 0.1 uW, which the script
checks against ``report.json``. The last column is the bar for B0 on the
same run, 10% below release 1.0.

====  =====  ========  =========  =======  =======  ======
Run   Level  Internal  Switching  Leakage  Total    B0 bar
====  =====  ========  =========  =======  =======  ======
R2    slice  1.4583    0.5526     0.0060   2.0169   1.815
W1    slice  1.7656    0.8180     0.0057   2.5894   2.330
R2    top    8.6133    3.8835     0.0349   12.5318  11.279
W2    top    6.2163    2.4223     0.0347   8.6734   7.806
====  =====  ========  =========  =======  =======  ======

The cells' power is 7.9% of the slice's total on R2 and 9.7% of the top's.
Internal power of flops and clock buffers dominates, and leakage is below
0.5% at both levels.

3.1 By kind
-----------

Flops are SDF* and DFF* cells and clock gates ICG* cells. A buffer or
inverter is in the clock tree when the clock reaches its input from a clock
port (clk, pclk) through buffers, inverters and clock gates in the run's
final netlist. Hold buffers carry the repair step's names (hold<N>, the rule
that the hold-buffer paths script uses), and spare cells the ECO spares'
names (spare_<N>_*). The traced tree equals the cells named clkbuf_* at
both levels. The table gives the power of each kind in mW.

==============  ======  ======  ======  ======  ======  ======
Kind            Slice   R2      W1      Top     R2      W2
                count   slice   slice   count   top     top
==============  ======  ======  ======  ======  ======  ======
flops           3,985   1.0721  1.2901  9,943   6.5368  4.6219
clock gates     39      0.0119  0.0136  86      0.0724  0.0554
clock tree      410     0.7888  0.8375  1,027   3.7639  3.1008
hold buffers    2,010   0.0062  0.0200  6,026   0.1233  0.0676
other buffers   3,530   0.0370  0.1917  12,466  1.0348  0.3846
combinational   6,054   0.0379  0.1736  20,768  0.8149  0.2575
spare cells     671     0.0630  0.0630  1,980   0.1856  0.1856
fillers, taps   25,659  0       0       56,110  0       0
==============  ======  ======  ======  ======  ======  ======

The sign-off classes follow from the kinds. Clock power is the tree and the
gates (0.7888 + 0.0119 = 0.8007 mW in the slice), sequential power the
flops and the spare flops, and combinational power the rest. Of the top's
other buffers, 3,076 timing repair buffers (rebuffer*) draw 0.685 mW on R2.

3.2 By unit
-----------

A unit is the first two levels of an instance's hierarchical name, with
generate indices folded and the wrappers of clock gates and SRAMs counted
with their parent. The table below gives release 1.0's flops on R2, with
how many sit behind a clock gate and how many of the ungated ones have an
enable (synthesis names those $_DFFE_, $_SDFFE_ and so on). The top module
row holds the cells that carry no hierarchy: at the top it is the clock
tree, the repair buffers and unnamed logic, and in the slice also the
slice's own pipeline registers (s2_word, s3_word, rsp_ppn).

=======================  =====  =====  =======  ======  ========  ==========  ========
Unit                     Flops  Gated  Ungated  Enable  Flops mW  Enable mW   Other mW
=======================  =====  =====  =======  ======  ========  ==========  ========
slice top module         260    0      260      10      0.2630    0.0105      0.9328
u_pde                    677    116    561      384     0.5804    0.3945      0.0003
u_ulc                    122    0      122      5       0.1234    0.0049      0
u_ulc.g_entry[*]         1,800  1,776  24       24      0.0348    0.0237      0.0070
g_walker[*].u_walker     428    408    20       20      0.0279    0.0209      0.0025
u_maint                  54     39     15       10      0.0163    0.0107      0.0003
u_port                   196    194    2        0       0.0098    0           0.0007
u_read_out               134    132    2        0       0.0141    0           0.0008
u_replay                 314    312    2        0       0.0022    0           0.0003
top module               0      0      0        0       0         0           5.9225
u_mst                    941    0      941      836     0.9887    0.8794      0
u_mst.g_slice[*]         484    388    96       96      0.5019    0.1014      0.0060
u_mst.g_lane[*]          448    448    0        0       0.3966    0           0.0031
u_mst.g_head[*]          250    250    0        0       0.3699    0           0.0060
u_mst.g_entry[*]         2,184  2,184  0        0       0.1687    0           0.0107
u_backend.u_llb          1,259  622    637      497     1.1332    0.5865      0.0100
u_backend.u_memq         2,105  1,664  441      358     0.5337    0.3772      0.0067
u_backend.u_completion   493    212    281      269     0.5773    0.2760      0.0058
u_port0 to u_port3       1,036  776    260      220     1.0827    0.2788      0.0114
u_port*.g_slot[*]        424    424    0        0       0.5052    0           0.0108
u_regs                   226    0      226      86      0.1885    0.0431      0
u_inv_seq                71     50     21       12      0.0726    0.0124      0.0020
=======================  =====  =====  =======  ======  ========  ==========  ========

Synchronizers and reset stages (two flops each) are left out of the table.
The random runs' units are in ``runs/power_baseline/slice_random.json`` and
``top_random.json``.

3.3 By Vt flavour
-----------------

The Vt flavours of the cells, fillers excluded, are given below in mW.

======  ======  ======  ======  ======  =======  ======
Vt      Slice   R2      W1      Top     R2       W2
        count   slice   slice   count   top      top
======  ======  ======  ======  ======  =======  ======
RVT     16,120  1.9649  2.4733  49,126  12.2662  8.5364
LVT     458     0.0384  0.0905  1,587   0.1163   0.0689
SLVT    121     0.0136  0.0256  1,583   0.1492   0.0682
======  ======  ======  ======  ======  =======  ======

SLVT cells draw 0.025 mW of leakage at the top, 72% of the top cells'
leakage, which is itself only 0.3% of their power.

3.4 Largest switching nets
--------------------------

Every one of the ten largest switching loads at both levels is a clock net.
The ten on R2, with the power of each driver's output in uW:

.. code-block:: text

   slice (R2, test=hits)                           top (R2, test=workload)
   10.58  clknet_sram_u_pde_ptr31252  BUFx12       13.79  clknet_1_0__f_clk             BUFx12
   10.56  clknet_sram_u_pde_tag01253  BUFx12       11.56  clknet_0__10861_              BUFx12
   10.55  clknet_sram_u_pde_ptr21251  BUFx12       11.12  clknet_0__10862_              BUFx12
   10.55  clknet_sram_u_pde_ptr01249  BUFx12       10.75  clknet_sram_u_llb_data14834   BUFx12
   10.54  clknet_sram_u_pde_tag11254  BUFx12       10.74  clknet_leaf_24_clk            BUFx12
   10.46  clknet_sram_u_pde_ptr11250  BUFx12       10.73  clknet_leaf_11_clk            BUFx12
   10.20  clknet_leaf_2_clk           BUFx12       10.55  clknet_sram_u_llb_tag4835     BUFx12
    9.33  clknet_leaf_0_clk           BUFx12       10.54  clknet_sram_u_llb_data04833   BUFx12
    9.02  clknet_leaf_6_clk           BUFx12       10.16  clknet_0__10903_              BUFx12
    7.50  clknet_1_0__f_clk           BUFx12        9.93  clknet_0__10904_              BUFx12

Off the clock tree, the largest on the top's R2 are repair buffers on
compare selects of the LLB: ``net1270`` (5.63 uW) carries
``u_backend.u_llb.t_addr[0][0]`` to 57 AO32 inputs, and ``net1272``
(4.71 uW) does the same for lane 1. The slice's largest data net draws
0.59 uW. The script lists both sets of ten for each run.

4. Clock gates
==============

The closed share of a gate is one less the ratio of its GCLK pin's toggle
density to its CLK pin's, from the activity that the power run used. The
ratio of the two duty cycles gives the same share to 0.01% on every gate
of all four runs. The summary below weights the mean by the clock pins
behind each gate as well. Every gate's figures are in
``runs/power_baseline/gates.csv``.

====  =====  =====  ======  ========  ==================================================  ==========
Run   Level  Gates  Mean    Weighted  Least closed                                        Never open
                    closed  by pins
====  =====  =====  ======  ========  ==================================================  ==========
R2    slice  39     99.3%   99.4%     90.4% u_read_out.u_head_gate                        21
W1    slice  39     97.5%   96.1%     78.5% u_read_out.u_head_gate                        3
R2    top    86     59.0%   59.6%     0.0% (15 gates)                                     6
W2    top    86     72.3%   76.8%     0.0% (5 gates)                                      0
====  =====  =====  ======  ========  ==================================================  ==========

The slice's gates work. Its 2,596 flops behind gates closed at least 99% of
R2's cycles draw 6 nW each, against 1,024 nW for an ungated flop.

At the top, 15 gates never closed during the workload, and 19 were open in
more than 99% of its cycles, with 1,332 flops (1.629 mW) behind them. Ten
of the 15 serve units that carry no traffic in the workload, which issues
on cores 0 and 1 and walks in slices 0 and 1 only. Some of them, with a
busy port for comparison:

.. code-block:: text

   closed %  enable   pins  gate
        0.0   1.000     97  u_mst.g_slice[2].u_slice_gate.u_icg
        0.0   1.000     97  u_mst.g_slice[3].u_slice_gate.u_icg
        0.0   1.000     97  u_port2.u_main_gate.u_icg
        0.0   1.000     97  u_port2.u_skid_gate.u_icg
        0.0   1.000     53  u_port2.g_slot[0].u_slot_gate.u_icg
        0.0   1.000     53  u_port2.g_slot[1].u_slot_gate.u_icg
       17.7   0.823     97  u_port0.u_main_gate.u_icg
       35.8   0.642     53  u_port0.g_slot[0].u_slot_gate.u_icg

The enables of these gates are high throughout while their port or slice
is idle, and drop only when it is busy. The
slots of the idle ports 2 and 3 draw 0.150 mW each against 0.102 mW for the
busy ports 0 and 1. The other never-closed gates are the heads of the
completion queue 0, the MST's head 0 and the LLB's slots 2 and 3. W2 leaves
5 gates never closed and 13 open in more than 99% of cycles (815 flops,
0.867 mW).

5. Where the power goes
=======================

The items below are measured on R2, with their share of that level's cells'
power. The bar for B0 is 0.202 mW below release 1.0 in the slice and
1.253 mW at the top.

==============================================================  =========  =====  =========  =====
Item                                                            Slice mW   Share  Top mW     Share
==============================================================  =========  =====  =========  =====
Ungated flops with an enable                                    0.465      23%    2.555      20%
Flops behind gates open in more than 99% of cycles              0          0%     1.629      13%
Other ungated flops                                             0.567      28%    0.571      4.6%
Clock tree                                                      0.789      39%    3.764      30%
Spare cells, all flops clocked (61 and 180 flops)               0.063      3.1%   0.186      1.5%
Repair buffers and other non-tree buffers                       0.037      1.8%   1.035      8.3%
Hold buffers                                                    0.006      0.3%   0.123      1.0%
==============================================================  =========  =====  =========  =====

Note that the clock tree's power includes the wire to every clock pin, so
it falls too where flops move behind gates that close. The measures that
follow from these figures:

- Gate the flops that already have an enable. In the slice these are
  mostly in u_pde (384 flops, 0.394 mW), at the top in u_mst (836,
  0.879 mW), u_backend.u_llb (497, 0.587 mW), u_backend.u_memq (358,
  0.377 mW) and u_backend.u_completion (269, 0.276 mW). A flop behind a
  gate closed 99% of the time draws about 1% of an ungated one (6 nW in
  the slice, 11 nW at the top). These flops draw more than twice either
  level's bar, but the saving depends on how often their enables are high,
  which was not measured.
- Close the top's gates while their unit is empty. The ports', the MST
  slices' and heads', the LLB slots' and the completion queues' gates open
  on an empty unit, which holds 1,332 flops open on the workload.
- Take the spare flops' clock pins off the tree. They toggle on every
  cycle without use and draw 0.063 and 0.186 mW, with their share of leaf
  buffers on top.
- The slice's own pipeline registers (s2_word, s3_word, rsp_ppn, 260 flops,
  0.263 mW) load on every cycle with no enable. A gate qualified by their
  stage's valid bit would save the cycles in which the stage is empty,
  which were not counted.

Hold buffers and leakage are too small to reach either bar.

6. Checks of the scripts
========================

Each script fails, with a FAIL line and a non-zero exit status, on a
missing file, a missing or wrong header, a row with the wrong field count,
a figure that is not a finite number or is negative, a report without
rows, a level whose macros are not the expected ones (six fakeram7_128x64
in the slice, four ptw_slice, two fakeram7_64x256 and one fakeram7_128x64
at the top), a total that is not the sum of its parts, and a netlist that
lacks an instance of the report. The timer sums an instance's parts in
single precision, so a total may differ from the sum by 1.2e-7 of itself
on R2's reports. The check allows 1e-6. The gate script fails on a gate
without CLK, GCLK or ENA activity, a clock that stands still, a GCLK that
toggles faster than its CLK and a line it cannot read.
``make power-cases`` runs every bad case of ``tests/cases/cells_power``
and expects it rejected, and two good ones accepted:

.. code-block:: text

   PASS  rejected tests/cases/cells_power/slice_bad_total.tsv: cells' power: tests/cases/cells_power/slice_bad_total.tsv:8: total 1.5e-05 W is not internal + switching + leakage (1.40004e-05 W)
   PASS  rejected tests/cases/cells_power/top_three_slices.tsv: cells' power: tests/cases/cells_power/top_three_slices.tsv: macros of the top are 1 fakeram7_128x64, 2 fakeram7_64x256, 3 ptw_slice, expected 1 fakeram7_128x64, 2 fakeram7_64x256, 4 ptw_slice
   PASS  rejected tests/cases/cells_power/gates_stopped_clock.tcl: clock gates: tests/cases/cells_power/gates_stopped_clock.tcl: the clock of u_pde.u_fill_gate.u_icg stands still, so no share can be given
   PASS  power cases

With a good report given as a bad case, the target fails:

.. code-block:: text

   $ make power-cases POWER_BAD=tests/cases/cells_power/top_good.tsv
   FAIL  accepted tests/cases/cells_power/top_good.tsv
   FAIL  power cases

A comparison with ``--baseline`` and ``--target 10`` printed
``FAIL  cells' power 0.0% below the base`` for R2's slice against its own
record, and exited with status 1.

7. Not checked
==============

The activity comes from a simulation without cell delays, so glitch power
is left out, as in the sign-off figures. The enable of an ungated flop is
taken from its synthesis name. A separate look at the D inputs found 243 more flops
at the top that take their own output back, which are not counted. The
savings in section 5 are what the measured flops and gates draw now, not
the result of a changed layout. No window was set in any run, so each
figure covers the whole run, reset included.
