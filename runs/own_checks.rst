.. ===========================================================================
.. own_checks.rst  The project's own checks on the final layouts
.. ===========================================================================

==========================================
Run C1: own checks on both final layouts
==========================================

``make own-checks-slice own-checks-top`` ran on the final slice of run S5
and the final top of run T4, in 6 minutes with four jobs. Every check
passed. The flat timing reads both levels' final netlists and SPEF (the
slices' under ``-path``) in one session a mode and corner. Its hold figure
at FF is the slice's own +5.7 ps, 1 ps worse than the slice alone at sign-off.

The summary lines of the top:

.. code-block:: text

   PASS  floorplan: 7 checks
   PASS  scan shift: 25 chains, 26284 flops, 128 bits each (149 s)
   PASS  flat timing func SS: setup WNS 51.1 ps TNS 0.0 ps, hold WNS 21.7 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 5.7 ps TNS 0.0 ps
   PASS  flat timing shift SS: setup WNS 5455.1 ps TNS 0.0 ps, hold WNS 21.7 ps TNS 0.0 ps
   PASS  flat timing shift FF: hold WNS 5.7 ps TNS 0.0 ps
   PASS  SLVT share: at most 2.4% of cells, limit 28%
   PASS  four-state reset: korat_ptw_xcheck_tb

The summary lines of the slice:

.. code-block:: text

   PASS  floorplan: 8 checks
   PASS  scan shift: 4 chains, 4046 flops, 128 bits each (35 s)
   PASS  flat timing func SS: setup WNS 51.1 ps TNS 0.0 ps, hold WNS 17.5 ps TNS 0.0 ps
   PASS  flat timing func FF: hold WNS 5.7 ps TNS 0.0 ps
   PASS  flat timing shift SS: setup WNS 5590.1 ps TNS 0.0 ps, hold WNS 17.5 ps TNS 0.0 ps
   PASS  flat timing shift FF: hold WNS 5.7 ps TNS 0.0 ps
   PASS  SLVT share: at most 1.3% of cells, limit 28%
   PASS  four-state reset: ptw_slice_xcheck_tb

Each script was seen to fail on a bad input before this run: a netlist copy
with one chain link cut, a flop whose clock was tied off, a SPEF of another
layout, a missing SPEF, a clock period shortened to 1,100 ps, a DEF with a
third of the cells on SLVT and a truncated DEF. The four-state reset benches
failed on stand-in designs with unreset state; the make wrapper around them
has not itself been run on a bad input.
