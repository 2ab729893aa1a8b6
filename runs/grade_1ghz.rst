.. ===========================================================================
.. grade_1ghz.rst  Layouts and sign-off of the 1.0 GHz grade
.. ===========================================================================

=================================================
Runs N1 to N19: the 1.0 GHz grade of both levels
=================================================

The grade is built by ``make GRADE=1ghz final-top abstract-slice
views-slice THREADS=8`` in ``build/flow_1ghz``, both levels from RTL to GDS
in about three minutes. Figures in the first two tables come from the
flow's own final reports (setup at SS, hold at FF, as the flow extracts
them). Runs N3 to N7 are working states of the changes that commit 39524c9
holds, built one after another. N7 is the layout of that commit.

N1: release 1.0's methods at 1.000 ns
=====================================

Commit 8ecb2d0 builds the grade with release 1.0's flow settings and
constraints at a 1,000 ps period (the slice's port budget at 600 ps). The
flow closes setup at both levels, so the starting point is better than the
release's slack less 176 ps: the repair steps work harder at the shorter
period. What the grade has to fix is the hold buffers and the clock tree.

.. code-block:: text

   slice  Setup WNS slow (ps)  32.4   Hold WNS fast (ps)  6.1   Hold buffers  2218
   top    Setup WNS slow (ps)  22.0   Hold WNS fast (ps) -1.7   Hold buffers  7524
   top    Top clk mean slow (ps)  447.6   fast (ps)  231.1

N2 to N7: hold buffers at their causes
======================================

Each step below was judged on a complete layout of both levels. The table
gives the hold buffers of one slice and of the top, the block's total (the
top and four slices) and the flow's setup slack at SS.

====  =====================================================  =====  =====  ======  ======  ======
Run   Change                                                 Slice  Top    Block   Setup   Setup
                                                                                   slice   top
====  =====================================================  =====  =====  ======  ======  ======
N1    release 1.0's methods                                  2,218  7,524  16,396  +32.4   +22.0
N2    SLVT clock tree, chains stitched by leaf arrival       589    3,558  5,914   +31.1   +24.6
N3    SRAM clocks one level above their leaf, SLVT buffer    449    2,971  4,767   +31.2   +12.4
N4    minimum input delay per slice pin group                155    3,212  3,832   +37.0   +21.2
N5    outlines at 56%                                        165    4,193  4,853   +52.7   +2.6
N6    BUFx4 (RVT) ahead of each slice clock pin, no 12 ps    165    2,751  3,411   +52.7   -16.6
N7    the same buffer in BUFx12 SLVT                         165    2,994  3,654   +52.7   +18.9
====  =====================================================  =====  =====  ======  ======  ======

N2 built the tree from SLVT buffers and stitched each chain again once the
tree was built, from the leaf clocked latest to the one clocked earliest
(``flow/scripts/scan_restitch.tcl``). Chains keep their flops and lengths.
The top's mean clock arrival fell from 447.6 to 339.8 ps at SS, and the
release's 1,472 stitch buffers a slice and 1,921 at the top went. The new
order costs wire: the slice's routed wire length grew from 128,736 um
(release 1.0) to 159,891 um.

N3 hangs each SRAM's clock on a BUFx12_SL one tree level above its nearest
leaf. In the slice that clocked the PDE SRAMs' write data at 142.4 ps against
registers at 111 ps (FF), with an RVT buffer of 27.9 ps. N4 gives each slice
input group the earliest arrival that the top guarantees, measured on the
N3 top with ``scripts/slice_pin_arrivals.tcl`` (earliest arrival less the
slice clock pin's, at FF, and the slice's reference latency of about 119 ps,
less a margin). The top rose by 241 buffers; where they went was not
analysed.

N5 derived both outlines again for 56%. The top's hold buffers rose by 981
and its setup fell to +2.6 ps. Its worst setup path ran from
``core_rsp_ready[2]`` to ``u_port2.out_data[34]`` through four hold buffers
(123 ps at SS). The tree builder clocked the slices' registers 16.4 ps (FF)
ahead of the top's, which pulls the mean of flat timing down. Release 1.0
had answered that with 12 ps of extra hold on every top input in the flow's
constraints. N6 put a buffer ahead of each slice's clock pin and dropped the
12 ps. A BUFx4 (RVT) overshot to 13 ps late at FF and failed setup from a
slice's scan output in the functional mode:

.. code-block:: text

   scan_out[13] (output)                 734.8  751.4  -16.6 (VIOLATED)

N7 uses a BUFx12_SL, which leaves the slices 5.5 ps early at SS and 7 ps late
at FF against the top's mean, and the top at +18.9 ps.

The budgets' reference pin
--------------------------

``scripts/clock_arrivals.tcl`` measured release 1.0's top in one-corner
sessions. The register that the budgets refer to sits 1 ps from the mean at
FF (249.5 against 248.5 ps). The 23 ps of run H1 is the reference pin's own
clock path at its 5% early derate against the capture register's at its 5%
late derate. An input delay carries no reconvergence credit for the tree
that the two share, as the hold report shows:

.. code-block:: text

   231.7 ^ u_backend.u_llb.g_slot[2].u_slot.head[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -12.0  219.7 v input external delay
   ...
   263.2 ^ u_port3.main_data[76]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  271.2   clock reconvergence pessimism

It is about a tenth of the insertion delay, so only the shallower tree
reduces it (about 20 ps at the grade's 200 ps at FF). No register move was
tried for the link inputs.

N8 to N10: sign-off and own checks of N7
========================================

N8 is the whole sign-off run of ``ptw_slice_1ghz`` with ``--record`` (7.4
minutes on 6 jobs). A first run on the same layout failed hold in the shift
mode, because the shift constraints still gave every input a minimum delay
of 0:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 67 s
           fail hold/shift/FF: -0.020804 ns (at least 0), inv_vpn[12] to u_maint.command_vpn[12]$_DFF_P_/D; 142 of 8424 endpoints miss, by 1.638 ns in all

The slice's inputs come from the top's registers in scan shift too, so the
shift constraints carry the same minimum per group (commit 08c6f71). The
second run:

.. code-block:: text

   SIGNOFF PASS ptw_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.065529 hold_slack_ns=0.010743 ...

N9 is the top's whole sign-off on N7. It passed every check up to the drop
analysis, among them slack (42 of 42), electrical, equivalence, crossings
and lvs, and failed the drop on VDD in the middle of the first slice:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 719 s
           fail drop/VDD: 2.0709 % (at most 2), 14.5 mV at u_slice0 (178.875, 179.694)

It was stopped there, since the layout was to change (N11).

N10 is the project's own checks of the grade's top (``make GRADE=1ghz
own-checks-top``):

.. code-block:: text

   PASS  floorplan: 9 checks
   PASS  scan shift: 25 chains, 26293 flops, 128 bits each, scan_en 10000 ps from clk, rule 8000 ps (244 s)
   PASS  flat timing func SS: setup WNS 13.6 ps TNS 0.0 ps, hold WNS 27.9 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 10.6 ps TNS 0.0 ps
   PASS  flat timing shift SS: setup WNS 5505.0 ps TNS 0.0 ps, hold WNS 27.9 ps TNS 0.0 ps
   PASS  flat timing shift FF: hold WNS 10.6 ps TNS 0.0 ps
   PASS  SLVT share: at most 10.2% of cells, limit 28%
   PASS  four-state reset: korat_ptw_xcheck_tb (tools/xcheck_top.f)

Flat hold at FF (+10.6 ps) covers the slice pins' minimum input delays after
N7 moved the slices' clocks later, where the estimate left about 3 ps on
``req_*`` and ``scan_in``.

N11 to N13: review fixes, the grade's A0
========================================

The review of the grade's section of the specification (rows V1 to V5 of
the design review) showed the cause of N9's drop. The top's M7 straps kept
release 1.0's offset of 6.417 um, set for a slice center line at
181.305 um, while the grade's slices center at 178.875 um, so the nearest
VDD strap lay 2.09 um from it. Commit 9c117bd derives the offset from the
placed slice (``flow/scripts/top_pdn_1ghz.tcl``, 4.659 um), gives the
slice's functional ``scan_in`` the arrival that the top gives it (750 ps,
the top delivers up to 725 ps) and keeps each synchronizer's second stage
right after its first in the re-stitched chains. That last change found no
pair in N11, because the second stage is named ``q``, and commit 5f44ba8
pairs ``stage1`` with ``q``. N11 was built in a folder of its own while N9
ran, and N12 is the grade's A0, the layout of commit 5f44ba8:

.. code-block:: text

   [INFO FLW-0952] M7 strap offset 4.659 um for the slice center line at 178.875 um
   [INFO FLW-0934] Scan chain 20 on clk: 1257 flops on 142 leaves, 222.9 to 209.4 ps, 2 synchronizers in order
   [INFO FLW-0934] Scan chain 24 on pclk: 56 flops on 8 leaves, 33.9 to 33.7 ps, 2 synchronizers in order

====  ==========================================  =====  =====  ======  ======  ======
Run   Change                                      Slice  Top    Block   Setup   Setup
                                                                        slice   top
====  ==========================================  =====  =====  ======  ======  ======
N7    as above                                    165    2,994  3,654   +52.7   +18.9
N11   straps, scan_in budget, pairs (none found)  207    1,904  2,732   +36.9   +13.6
N12   synchronizer pairs kept                     207    1,886  2,714   +36.9   +27.3
====  ==========================================  =====  =====  ======  ======  ======

The top's hold buffers fell by about 1,100 from N7 to N11. The change that
caused it was not isolated. N12's flow figures: hold +11.7 ps (slice) and
+3.0 ps (top) at FF, utilization 56.1% and 55.6%, top clk mean 335.3 ps
(SS) and 210.4 ps (FF), slices 1.4 to 6.1 ps early at FF and 6.7 to 13.1 ps
early at SS against the top's mean.

N13 is the slice's whole sign-off on N12:

.. code-block:: text

   SIGNOFF PASS ptw_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... wire_length_um=1.6583e+05 power_mw=29.946 period_ns=1 setup_slack_ns=0.033038 hold_slack_ns=0.009081 ...

N14 is the top's whole sign-off on N12 (26 minutes on 8 jobs), with the drop
on VDD at 1.04% where N9 had 2.07%:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 787 s
   PASS  slack        42 of 42 items passed, 174 s
   SIGNOFF PASS korat_ptw_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_walks_per_100_cycles=200 ... setup_slack_ns=0.042016 hold_slack_ns=0.005142 ...

Its clocks check holds the top's 1,637 port registers within 11.4 ps of the
mean (limit 50 ps), with the mean at 339.6 ps (SS), 258.1 ps (TT) and
213.5 ps (FF), 25.3 ps of skew and 43.5 ps of clock slew at TT. The slice's
(N13) are 12.7 ps, 204.5, 153.8 and 125.9 ps, 30.7 ps and 28.5 ps.

The own checks of N12 (``make GRADE=1ghz own-checks-top
own-checks-slice``) pass:

.. code-block:: text

   PASS  flat timing func SS: setup WNS 38.7 ps TNS 0.0 ps, hold WNS 30.9 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 3.0 ps TNS 0.0 ps
   PASS  flat timing shift FF: hold WNS 3.0 ps TNS 0.0 ps
   PASS  SLVT share: at most 6.0% of cells, limit 28%
   PASS  scan shift: 25 chains, 26293 flops, 128 bits each, scan_en 10000 ps from clk, rule 8000 ps (289 s)

Hold buffers of N12 by group (``make GRADE=1ghz hold-buffers``, medians in
ps at FF):

.. code-block:: text

   1886 hold buffers of korat_ptw
   group                                        buffers    FF   skew  chain  hold  setup SS chain
   input core link (core_*)                        1092  1092   27.7   40.3  17.0   81.5     97.9
   input L2 link (l2_*)                             608   608   27.5   28.9  15.6   38.1     62.9
   input shootdown link (inv_*)                     150   150   29.3   45.3  16.2  208.7    111.8
   input scan ports                                  23    23   31.9   51.5  17.7  207.1    124.5
   scan Q to SI, two clock leaves                    11    11   28.7   15.1  22.7  767.4     35.3
   scan Q to SI, one clock leaf                       2     2   34.3   16.0  30.6  811.5     37.2
   207 hold buffers of ptw_slice
   into the SRAMs                                    94    94   13.6   37.6  42.9  232.2     93.4
   input walk requests (req_*)                       56    56   19.8   30.1  46.2  193.6     66.0
   scan Q to SI, two clock leaves                    52    52   19.4   16.5  27.1  729.3     38.5
   input scan ports                                  5     5   26.0   28.9  23.6   44.0     64.2

The link inputs keep their chains: the capture registers sit 27 to 29 ps
after the budgets' reference pin at FF, with 8 ps of uncertainty and the
10 ps margin. ``scripts/hold_on_setup_paths.tcl`` finds hold buffers on
six of the top's 100 worst setup paths at SS (all L2 inputs, +38.1 to
+56.7 ps) and on two of the slice's (``scan_in``, +61.6 and +74.0 ps).

N15: both A1 changes on the grade
=================================

``make GRADE=1ghz a1-stages`` made both changes on the N12 databases.
Change 1 took the four spare OR2 gates that it takes in release 1.0:

.. code-block:: text

   0      spare_20_or2x2           OR2x2_ASAP7_75t_R    69.34, 18.77       way_asid_match[0] | tag bit 30, to _15559_/A, 7.6 um
   3      spare_60_or2x2           OR2x2_ASAP7_75t_R    83.70, 19.04       way_asid_match[3] | tag bit 62, to _15692_/E, 10.7 um

Change 2's script stopped on the grade's netlist, whose repair had put
``fill_error_q`` through buffers onto three pins of a rebuilt AO331 gate:

.. code-block:: text

   [ERROR FLW-0976] fill_error_q reaches 5 gates, of which not exactly one sets ev_l2_error

The script now follows those loads through buffers, and where synthesis
built ``response_hold[0]``'s multiplexer as an OAI21 rather than the AO32
of release 1.0, POISON joins at the register's D, gated by access (commit
006aaef). Release 1.0's A1 DEF files were rebuilt with it and are
unchanged. The grade's change 2 takes 16 spare cells (11 gates, 2 flops, 3
buffers) with POISON in ``spare_135_sdfhx1``, as in release 1.0, and the
equivalence check proves it equal to the patched RTL:

.. code-block:: text

   [INFO FLW-0984] hold at spare_1_sdfhx1/D: 43.369186 ps with 3 spare buffers
   Verdict: EQUIVALENT (exit 0)

The ECO margin, from ``scripts/endpoint_slack.tcl`` on the flow's
extraction at SS (the script fails on a group that matches no pin, as a run
with a wrong pattern showed):

======================  =========  =========  ============
Endpoint                A0         A1         Goal
======================  =========  =========  ============
Hit-vector registers    341.5 ps   267.3 ps   150 ps in A0
Fault response          422.2 ps   419.3 ps   150 ps in A0
LLB write enables       194.2 ps   194.1 ps   150 ps in A0
POISON register         -          420.1 ps
fill_poison register    -          216.1 ps
======================  =========  =========  ============

N16 and N17: sign-off of A1
===========================

N16 is the whole sign-off run of ``ptw_slice_1ghz_a1`` with ``--record``:

.. code-block:: text

   SIGNOFF PASS ptw_slice_1ghz_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.032418 hold_slack_ns=0.009073 ...

N17 is the same for ``korat_ptw_1ghz_a1``:

.. code-block:: text

   SIGNOFF PASS korat_ptw_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.04292 hold_slack_ns=0.005351 ...

The GDS comparison of A0 and A1 (``make GRADE=1ghz gds-xor``) and the own checks
of A1 pass:

.. code-block:: text

   PASS  gds xor: 16 layers below M1 identical (2 not in layer map (31/0 235/0), 6 placements of 1 cells without GDS, 15 s)
   PASS  gds xor: 16 layers below M1 identical (2 not in layer map (31/0 235/0), 27 placements of 2 cells without GDS, 67 s)
   PASS  flat timing func SS: setup WNS 38.6 ps TNS 0.0 ps, hold WNS 30.9 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 2.9 ps TNS 0.0 ps
   PASS  four-state reset: korat_ptw_xcheck_tb (build/eco_1ghz/a1/src/xcheck_top.f)

Worst paths of N12
==================

Digests by ``scripts/path_digest.py worst`` of the sign-off reports of N13
and N14 and of the own flat timing. The launch time of an input is the
budgets' reference pin, early at FF and late at SS.

.. code-block:: text

   slice setup SS  +33.0 ps  pte_done_ready (input) to g_walker[0].u_walker.state[1]/D
                   launch 221.8 ps, capture 194.7 ps, external delay 600.0 ps
                   data 286.7 ps: port 35.1, buffer 26.7 (1), logic 224.7 (6), wire 0.1
   slice hold FF   +9.1 ps   u_pde.write_word[17] to u_pde.u_pde_ptr0.u_macro/wd_in[17]
                   launch 108.5 ps, capture 117.8 ps, data 70.9 ps, no hold buffer
   top setup SS    +42.0 ps  l2_req_ready (input) to u_backend.u_memq.entry_state[2][0]/D
                   launch 364.2 ps, capture 315.1 ps, external delay 470.0 ps
                   data 374.6 ps: buffer 29.8 (1), logic 282.4 (8), hold buffer 60.8 (2)
   top hold FF     +5.1 ps   scan_in[19] (input) to spare_106_sdfhx1/SI
                   launch 199.9 ps, capture 236.2 ps, data 59.1 ps: hold buffer 43.3 (3)
   flat setup SS   +38.7 ps  u_slice3/u_port.spare_valid to u_mst.g_slice[0].vpn_q[32]/D
                   launch 361.6 ps, capture 314.0 ps, data 862.7 ps: logic 637.0 (16), buffer 194.7 (5)
   flat hold FF    +3.0 ps   scan_in[19] (input) to spare_106_sdfhx1/SI, as the top's

The slice's setup is its share of the partition budget. The top's setup and
hold both come from where the link capture registers sit against the
reference pin: an L2 input whose path carries two hold buffers (60.8 ps at
SS), and a scan input whose first flop is clocked 36 ps after the reference
at FF.

Not run
=======

The release 1.1 run, one clean ``make signoff`` of all eight
configurations, is not part of these runs.
