.. ===========================================================================
.. release_10.rst  Release 1.0 from one clean make signoff
.. ===========================================================================

=============================================
Run R1: release 1.0 from a clean checkout
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran on a clean clone of commit
d59bc4d with an empty build folder, from 16:40 to 18:25 UTC. It built A0 of
both levels from RTL to GDS, then ran two lanes side by side. The first ran
the sign-off command with ``--release`` on the four configurations one after
another, each slice ahead of its top. The second made both A1 changes on the
A0 databases with their equivalence checks, and ran the own checks of A0 and
A1, the GDS comparison, the hand-off views and the layout pictures.

The A0 layouts of this run are identical to those of run C3 (the final DEF
files of both levels have the same checksums), so A0 is still the database of
commit 1afa970. The A1 layouts are identical to those of the whole A1 runs
in runs/a1_eco.rst, whose figures runs/signoff.csv records.

A first attempt of the same target on commit f4fa847 stopped at every
sign-off run with SIGNOFF ERROR, because the command refuses ``--record``
together with ``--release``: a release compares its figures with the record
and may not write it. The target now runs at the release bars alone, and the
A1 figures were added to the record from the whole A1 runs.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ptw_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS korat_ptw_a1: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed in each run (15 or 16 figures within 2% of the
record). The summary of the whole target:

.. code-block:: text

   PASS  signoff_ptw_slice
   PASS  signoff_korat_ptw
   PASS  signoff_ptw_slice_a1
   PASS  signoff_korat_ptw_a1
   PASS  a1_stages
   PASS  own_checks_a0
   PASS  own_checks_a1
   PASS  gds_xor
   PASS  handoff
   PASS  pictures

Own checks
==========

A0 and A1 give the same lines but for the flat setup slack and the file
lists of the four-state reset benches. A1 at the top:

.. code-block:: text

   PASS  floorplan: 9 checks
   PASS  scan shift: 25 chains, 26293 flops, 128 bits each, scan_en 10000 ps from clk, rule 9408 ps (297 s)
   PASS  flat timing func SS: setup WNS 61.0 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 3.9 ps TNS 0.0 ps
   PASS  flat timing shift SS: setup WNS 5385.3 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
   PASS  flat timing shift FF: hold WNS 3.9 ps TNS 0.0 ps
   PASS  SLVT share: at most 3.0% of cells, limit 28%
   PASS  four-state reset: korat_ptw_xcheck_tb (build/eco/a1/src/xcheck_top.f)

GDS comparison and hand-off views
=================================

.. code-block:: text

   PASS  gds xor: 16 layers below M1 identical (2 not in layer map (31/0 235/0), 6 placements of 1 cells without GDS, 26 s)
   PASS  gds xor: 16 layers below M1 identical (2 not in layer map (31/0 235/0), 27 placements of 2 cells without GDS, 113 s)
   PASS  ptw_slice: 306 signal pins, north 0, east 0, south 0, west 306, all as in the abstract
   PASS  ptw_slice: A1 pin order as in A0
   PASS  korat_ptw: 1252 signal pins, north 616, east 0, south 447, west 189, all as in the abstract
   PASS  korat_ptw: A1 pin order as in A0

Figures
=======

The table gives the sign-off command's figures of this run, with flat timing
from the own checks.

===========================  ============  ============  ============  ============
Figure                       Slice A0      Slice A1      Top A0        Top A1
===========================  ============  ============  ============  ============
Setup WNS SS, sign-off       +52.7 ps      +52.7 ps      +81.8 ps      +82.2 ps
Hold WNS FF, sign-off        +7.8 ps       +7.8 ps       +1.1 ps       +1.1 ps
Flat setup WNS SS            +55.7 ps      +55.0 ps      +60.9 ps      +61.0 ps
Flat hold WNS FF             +8.9 ps       +8.9 ps       +3.9 ps       +3.9 ps
IR drop (limit)              0.44% (1%)    0.44% (1%)    1.27% (2%)    1.27% (2%)
Die area (goal)              9,360 um2     9,360 um2     58,847 um2    58,847 um2
Synthesized cells            12,565        12,768        38,044        37,881
Power, estimate              25.5 mW       25.5 mW       129.4 mW      129.4 mW
===========================  ============  ============  ============  ============

Not covered
===========

Power and IR drop rest on the SRAMs' typical-only Liberty view and are
estimates. The GDS comparison does not reach inside the SRAM macros, for which
the platform ships no layout. The mutation checks passed their bars with survivors left, four in the slice
and one at the top in A0 and A1 alike, and one more in the draw of the A1
top. None of them had a better test at the time of this run.

.. code-block:: text

   survivor 0 (all): rtl/ptw_ulc.sv:141: '|fill_match' stuck at 0, in the logic of u_ulc.allocate
   survivor 11 (all): rtl/ptw_slice.sv:438: s3_step[103] stuck at 1
   survivor 15 (all): rtl/ptw_ulc.sv:78: '|(request & lower)' stuck at 0, in the logic of u_ulc.victim
   survivor 29 (all): rtl/ptw_slice.sv:399: bit 1 of 'walker_level[rsp_walker]' stuck at 1, in the logic of u_ulc.fill_l3 (Yosys's $bmux, pin Y, bit 1 of 2)
   survivor 7 (all): rtl/ptw_slice_maint.sv:63: the value after 'MODE_ROW: begin' inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_maint.from_inv
   survivor 27 (all, A1 top): rtl/ptw_mst.sv:872: the value after 'end else if (allocated) begin' stuck at 1 in 'if (!rst_n) begin', in the logic of u_mst.entry_sent

After the release, the slice bench run ``test=ulc`` (commit 0fd2c8c) catches
survivors 0, 11 and 15: a partial run of lock, design, bench and mutants on
the slice then left survivor 29 alone. Survivors 29 and 7 remain without a
better test:

* Survivor 29 forces bit 1 of the responding walker's level, but the ULC
  fills only on results of levels 4 and 3, whose bit 1 is already set. By
  reasoning, it differs only while ``scan_en`` is high, which no functional
  run drives. No proof was run.
* Survivor 7 makes slice 0 send an extra ``inv_ack`` at the end of its reset
  sweep. The slice bench catches it ("inv_ack without a command"), but at
  the top the sequencer takes acknowledges only in its slice phase, so no
  top run has shown it. The top bench already has twelve runs, the most
  that the sign-off command takes, so a new top test has to join an existing
  run.
* Survivor 27, drawn only in the patched A1 top bench, forces the sent flag
  of one miss-status entry to 1. A phase added after the release to the top
  run ``test=shootdown`` (commit a7ca7a3) offers 48 requests behind a held
  shootdown and checks that none is answered before ``inv_done`` and that
  each gets the new translation. A partial mutants run of the A1 top then
  caught survivor 27 with that run and left survivor 7 alone.
