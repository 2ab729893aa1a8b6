.. ===========================================================================
.. signoff_top.rst  Whole sign-off of the top level
.. ===========================================================================

=================================
Run T5: whole sign-off of the top
=================================

The top of run T4 (commit a06ba6f's configuration), with the slice of run S5
as a hardened block, was judged by the whole sign-off in one run with
``--record``. It gives SIGNOFF PASS. The run took 43 minutes on eight
threads, most of it the exceptions audit in the functional mode at SS.

The first whole run on this layout had failed on seven checks. Five came
from the configuration: the unread APB and poison inputs were not listed,
the crossings had no entries, the scan insertion was not declared (so
``equiv`` and ``rtl`` compared scan outputs and the scan-muxed registers),
the mutants row of the pending list had nothing left under it, and the
figures were not yet recorded. ``levels`` failed because no whole slice run
had passed on that GDS. ``gatesim`` failed all 24 runs on a slice assertion
that checked random start state before any reset, where the slices run as
RTL; the assertions now start at the first reset (commit 0269ec8), and the
synthesized slice is unchanged.

The report's verdict lines, with their run times taken out:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  macros       15 of 15 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 25 pin shapes on M7; VSS over its 25 pin shapes on M7
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS korat_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ===========  ==============
Figure                   Limit        Result
=======================  ===========  ==============
Setup slack, SS          >= 0         +139.7 ps
Hold slack, FF           >= 0         +5.9 ps
Throughput               >= 190       200 walks per 100 cycles
IR drop                  <= 2.0%      1.73% (estimate)
Mutants, all modules     >= 26 of 30  29 of 30
Mutants, control         >= 14 of 20  20 of 20
Coverage, lines          >= 90%       99.7%
Synthesized cells        <= 51,000    37,878
=======================  ===========  ==============

Power (129.4 mW with the four slices' own runs) and IR drop rest on the
SRAMs' typical-only Liberty view and the specified macro power, so they are
estimates. The top is timed by the slices' Liberty views here; flat timing of
both levels is the own check of run C1.
