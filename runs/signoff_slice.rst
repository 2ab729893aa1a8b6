.. ===========================================================================
.. signoff_slice.rst  Whole sign-off of the slice partition
.. ===========================================================================

===================================
Run S5: whole sign-off of the slice
===================================

The slice on its 181.22 x 51.84 um outline (layout from commit 7a15bb4's
configuration, RTL at commit 0269ec8) was judged by the whole sign-off in
one run with ``--record``. It gives SIGNOFF PASS.

Two earlier whole runs on the same layout had failed. The first caught 18 of
30 mutants in the draw over all modules, because the slice bench did not
exercise ULC replacement, the PDE pseudo-LRU bits or XD through upper
levels; the benches gained a replacement run and corner cases, and the draw
now catches 26 of 30. The second failed only on the pending row of the
``record`` check, which had nothing left under it.

The report's verdict lines, with their run times taken out:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        12 of 12 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        3 of 3 items passed
           note: the power of fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 9 pin shapes on M6; VSS over its 9 pin shapes on M6
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 0 (all): rtl/ptw_ulc.sv:141: '|fill_match' stuck at 0, in the logic of u_ulc.allocate
           note: survivor 11 (all): rtl/ptw_slice.sv:438: s3_step[103] stuck at 1
           note: survivor 15 (all): rtl/ptw_ulc.sv:78: '|(request & lower)' stuck at 0, in the logic of u_ulc.victim
           note: survivor 29 (all): rtl/ptw_slice.sv:399: bit 1 of 'walker_level[rsp_walker]' stuck at 1, in the logic of u_ulc.fill_l3 (Yosys's $bmux, pin Y, bit 1 of 2)
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ===========  ==============
Figure                   Limit        Result
=======================  ===========  ==============
Setup slack, SS          >= 0         +59.7 ps
Hold slack, FF           >= 0         +6.7 ps
PDE hit latency          <= 5         4 cycles
IR drop                  <= 1.0%      0.44% (estimate)
Mutants, all modules     >= 26 of 30  26 of 30
Mutants, control         >= 14 of 20  20 of 20
Coverage, lines          >= 90%       100%
Synthesized cells        <= 66,000    12,565
=======================  ===========  ==============

Power (25.5 mW) and IR drop rest on the SRAMs' typical-only Liberty view and
the specified 1.5 mW per macro, so they are estimates. The DRC deck ran on
the die in windows and left the markers of rules that a stock block also
breaks unjudged, as the deck's own setting does.
