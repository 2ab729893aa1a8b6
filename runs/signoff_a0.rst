.. ===========================================================================
.. signoff_a0.rst  Clean make signoff of A0
.. ===========================================================================

============================================
Run C3: make signoff from a clean checkout
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=10`` ran on a clean clone of commit
1afa970 with an empty build folder. It built both levels from RTL to GDS,
ran the whole sign-off of the slice and then of the top with ``--record``,
the own checks of both levels and the layout pictures. A first clean run of
commit 414c68b had failed the top on ir alone (run T9 in outline_13.rst).

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS korat_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks passed at both levels:

.. code-block:: text

   PASS  floorplan: 9 checks
   PASS  scan shift: 25 chains, 26293 flops, 128 bits each, scan_en 10000 ps from clk, rule 9408 ps (216 s)
   PASS  flat timing func SS: setup WNS 60.9 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 3.9 ps TNS 0.0 ps
   PASS  flat timing shift SS: setup WNS 5385.9 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
   PASS  flat timing shift FF: hold WNS 3.9 ps TNS 0.0 ps
   PASS  SLVT share: at most 3.0% of cells, limit 28%
   PASS  four-state reset: korat_ptw_xcheck_tb (tools/xcheck_top.f)
   PASS  scan shift: 4 chains, 4046 flops, 128 bits each, scan_en 10000 ps from clk, rule 9408 ps (38 s)
   PASS  flat timing func FF: hold WNS 8.9 ps TNS 0.0 ps
   PASS  four-state reset: ptw_slice_xcheck_tb (tools/xcheck_slice.f)

==========================  ==================  ==================
Figure                      Slice               Top
==========================  ==================  ==================
Die                         188.406 x 49.68 um  276.588 x 212.76 um
Die area (goal)             9,360 (9,450) um2   58,847 (59,500) um2
Setup WNS SS, sign-off      +52.7 ps            +81.8 ps
Hold WNS FF, sign-off       +7.8 ps             +1.1 ps
IR drop (limit)             0.44% (1%)          1.27% (2%)
==========================  ==================  ==================

The top's hold at FF is thin, +1.1 ps at sign-off and +3.9 ps flat. IR drop
and power rest on the SRAMs' typical-only views and are estimates.
