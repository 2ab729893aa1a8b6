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

===============================================
Run C2: scan_en spacing and the reset wrapper
===============================================

The scan shift simulation now starts with a capture. ``scan_en`` falls, two
``clk`` pulses follow at the functional period of 1,176 ps and ``scan_en``
rises again before the chains are loaded, so both edges of ``scan_en`` are
applied. A monitor in the testbench times each ``scan_en`` edge to the next
``clk`` rising edge and fails the run when the gap is shorter than the
multicycle of ``scan_en``. The script reads the multicycle (8) and the clock
period from the top's functional constraints, which gives a limit of
9,408 ps. The stimulus leaves one shift period of 10 ns. The option
``--scan-en-spacing`` moves both edges, and 2,352 ps (two ``clk`` periods)
and 9,407 ps failed on the final slice netlist, while 9,408 ps passed.

.. code-block:: text

   FAIL  scan shift: 2 clk edges within 9408 ps of a scan_en edge, closest 2352 ps (47 s)
   FAIL  scan shift: 2 clk edges within 9408 ps of a scan_en edge, closest 9407 ps (51 s)
   PASS  scan shift: 4 chains, 4046 flops, 128 bits each, scan_en 9408 ps from clk, rule 9408 ps (49 s)

The normal runs on the final netlists pass. They took longer than in run C1
on a machine with a load average near 8.

.. code-block:: text

   PASS  scan shift: 4 chains, 4046 flops, 128 bits each, scan_en 10000 ps from clk, rule 9408 ps (47 s)
   PASS  scan shift: 25 chains, 26284 flops, 128 bits each, scan_en 10000 ps from clk, rule 9408 ps (285 s)

Each make rule of the four-state reset check ran both benches into one log
folder and ignored the exit status of the script. The rules now run only the
bench of their level with the logs under the own-check folder, and the script
fails a bench whose simulator exits with an error, runs past its time-out or
is missing. The file lists can be replaced through ``XCHECK_SLICE_LIST`` and
``XCHECK_TOP_LIST``. The table compares the two forms.

====================  ===================================  ===================================
Case                  Before                               After
====================  ===================================  ===================================
Error before verdict  PASS                                 FAIL on the exit status
Simulator missing     FAIL from the missing verdict        FAIL, simulator not on PATH
Hung bench            make waits                           FAIL after ``XCHECK_SECONDS`` (600)
Both rules at once    shared logs                          one log folder a level
====================  ===================================  ===================================

The make targets were run with ``OWN_BUILD`` under ``build/f2/own``. The
bad inputs in ``tests/cases/xcheck_unreset`` are copies of the slice
maintenance block with ``inv_ack`` left out of the reset and of the shootdown
sequencer with ``ready_q`` left out. ``tests/cases/xcheck_assert`` holds a
bench that reports an error and then ``BENCH PASS``, which the old script
passed, and ``tests/cases/xcheck_silent`` a bench that never ends, run with a
10 s time-out. The wrapper was also killed while it ran, which leaves no
result line.

.. code-block:: text

   FAIL  four-state reset: ptw_slice_xcheck_tb: BENCH FAIL (32 errors), exit status 0 (tests/cases/xcheck_unreset/xcheck_slice.f, see /work/main/build/f2/own/ptw_slice/xcheck/ptw_slice_xcheck_tb.log)
   FAIL  four-state reset: korat_ptw_xcheck_tb: BENCH FAIL (1 errors), exit status 0 (tests/cases/xcheck_unreset/xcheck_top.f, see /work/main/build/f2/own/korat_ptw/xcheck/korat_ptw_xcheck_tb.log)
   FAIL  four-state reset: ptw_slice_xcheck_tb: the simulator is not on PATH
   FAIL  four-state reset: korat_ptw_xcheck_tb: the simulator is not on PATH
   FAIL  four-state reset: ptw_slice_xcheck_tb: BENCH PASS, exit status 1 (tests/cases/xcheck_assert/xcheck_slice.f, see /work/main/build/f2/own/ptw_slice/xcheck/ptw_slice_xcheck_tb.log)
   FAIL  four-state reset: ptw_slice_xcheck_tb: no output, exit status 124 (tests/cases/xcheck_silent/xcheck_slice.f, see /work/main/build/f2/own/ptw_slice/xcheck/ptw_slice_xcheck_tb.log)
   FAIL  xcheck: exit status 137

With the file lists of ``tools/`` both levels pass, and the simulator
reports no error in either bench.

.. code-block:: text

   PASS  four-state reset: ptw_slice_xcheck_tb (tools/xcheck_slice.f)
   PASS  four-state reset: korat_ptw_xcheck_tb (tools/xcheck_top.f)

Several things remain unchecked. The monitor judges the applied stimulus
only, because the simulation has no delays and can't show what a late
``scan_en`` does to the flops, so the multicycle itself rests on the layout
timing. The slice's own constraints give ``scan_en`` one cycle, not eight.
The top bench passed with the unreset ``inv_ack`` in the slices, which only
the slice bench finds. The failure for fewer than two ``scan_en`` edges was
not exercised, and ``make own-checks-slice own-checks-top`` was not run in
full.
