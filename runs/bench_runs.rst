.. ===========================================================================
.. bench_runs.rst  Bench runs after release 1.0 and the last two survivors
.. ===========================================================================

=============================================================
Runs B1 and M1: the benches handed on, and survivors 29 and 7
=============================================================

The benches that the next job starts from are those of commit f684717:
the slice bench of commit 0fd2c8c (run ``test=ulc``), the top bench of
commit a7ca7a3 (the held-shootdown phase of ``test=shootdown``) and, new in
f684717, the top bench's earliest-``inv_done`` check with its reset phase.
Release 1.0 (commit d59bc4d) is unchanged: no RTL, constraint or layout file
differs from it.

Run B1: lock, design, bench, coverage and mutants
=================================================

Each configuration ran once, on its own folder, with the benches of commit
f684717, on 2026-12-23 between 22:12 and 22:26 UTC:

.. code-block:: text

   signoff run signoff/ptw_slice.toml    --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench_ptw_slice
   signoff run signoff/ptw_slice_a1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench_ptw_slice_a1
   signoff run signoff/korat_ptw.toml    --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/bench_korat_ptw
   signoff run signoff/korat_ptw_a1.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/bench_korat_ptw_a1

The A1 configurations take the patched copies that ``make eco-copies``
wrote from these benches and the two change patches. Every run ended with
SIGNOFF PARTIAL (5 passed), the verdict of an ``--only`` run in which each
check that ran passed.

============  ======  =======  ==============  ====================  ====================  =========
Config.       Lock    Bench    Coverage        Mutants, all          Mutants, control      Survivor
============  ======  =======  ==============  ====================  ====================  =========
ptw_slice     pass    10 runs  100% / 100%     29 of 30 (bar 85%)    20 of 20 (bar 70%)    29
ptw_slice_a1  pass    12 runs  100% / 100%     29 of 30              20 of 20              29
korat_ptw     pass    12 runs  99.7% / 99.6%   29 of 30              20 of 20              7
korat_ptw_a1  pass    12 runs  99.7% / 99.6%   29 of 30              20 of 20              7
============  ======  =======  ==============  ====================  ====================  =========

Coverage gives lines and branches. The top's four uncovered lines are the
sequencer's and the APB state machine's ``default`` arms
(rtl/ptw_inv_seq.sv lines 120 and 121, rtl/ptw_regs.sv lines 123 and 124),
which no state code reaches. The figures of the runs: ``pde_hit_cycles`` 4,
``walks_per_100_cycles`` 200.

Against run R1 of the release, the slice's survivors 0, 11 and 15 are now
caught (by ``test=ulc``) and the A1 top's survivor 27 is caught by
``test=shootdown,seed=3``. Two survivors remain, in A0 and A1 alike:

.. code-block:: text

   survivor 29 (slice): rtl/ptw_slice.sv:399: bit 1 of 'walker_level[rsp_walker]' stuck at 1, in the logic of u_ulc.fill_l3
   survivor 7 (top):    rtl/ptw_slice_maint.sv:63: the value after 'MODE_ROW: begin' inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_maint.from_inv

Survivor 29: equivalent in the functional mode (run M1)
=======================================================

``tests/cases/mutant_proof/survivor29.patch`` writes the mutant as a change
of the source: the selected level's bit 1 is forced to 1 in the compare
that forms ``fill_l3`` and nowhere else. ``make mutant-proofs`` (commit
ae9a13d, ``tools/mutant_proof.sh``) synthesizes the mutant and the unchanged
RTL as the slice is synthesized and runs three equivalence jobs, each with
``scan_en`` held at 0, with registers free and every power-up of the
candidate to be matched by one of the golden:

.. code-block:: text

   $ make mutant-proofs THREADS=6          (23:19 to 23:21 UTC)
   synthesis: proved equal
   rtl: proved equal
   reverse: proved equal
   PASS  mutant survivor29: equal to the RTL with scan_en at 0

``synthesis`` proves the mutant's netlist equal to the mutant's RTL, ``rtl``
proves it equal to the unchanged RTL, and ``reverse`` proves the RTL's
netlist equal to the mutant's RTL. Survivor 29 is therefore equivalent to
the RTL in the functional mode: with ``scan_en`` low, no run of a bench can
tell them apart. It differs only while ``scan_en`` is high, when the clock
gates of the ULC entries are open and ``is_l3`` loads ``fill_l3`` in every
cycle. The proof matches the reasoning of the release record: a walker
raises ``ulc_fill_valid`` only on a response to itself at level 4 or 3,
whose bit 1 is 1, and ``fill_l3`` reaches no state but through a write that
``fill_valid`` enables. ``make mutant-proofs`` is part of ``make ci``.

The same target on ``tests/cases/mutant_proof/bit0_visible.patch``, which
forces bit 0 instead and so stores every level-3 fill as a level-4 entry,
fails as it should:

.. code-block:: text

   $ make mutant-proof-bit0_visible THREADS=6
   synthesis: proved equal
   rtl: not equal (exit status 1)
   reverse: not equal (exit status 1)
   FAIL  mutant bit0_visible: not proved equal to the RTL

The proofs cover the slice RTL with its SRAMs as boxes compared at their
pins; they say nothing about the scan mode.

Survivor 7: not visible at the top's ports
==========================================

The mutant inverts the next value of ``from_inv`` in slice 0 alone. From
reset ``from_inv`` then toggles through the reset sweep and is 1 at its last
row, so slice 0 pulses ``inv_ack`` one cycle after its reset sweep without a
command; every acknowledge of a real command comes in its usual cycle. The
slice bench catches this ("inv_ack without a command").

At the top the acknowledges reach only the shootdown sequencer
(rtl/ptw_inv_seq.sv). It reads ``sinv_ack`` only in its state SLICE, where
``acked <= acked | sinv_ack`` and ``finished`` needs every slice's bit and
no command still offered; entering SLICE clears ``acked``. The extra
acknowledge therefore changes an output only if the sequencer is in SLICE
when slice 0's reset sweep ends and slice 0's real acknowledge would come
after those of slices 1 to 3. From the RTL neither can lead to a difference:

* The sequencer is in SLICE at the end of the reset sweep only when a
  shootdown was accepted during the sweep. Its drain ends at once, since no
  walk can be dispatched while the slices hold ``req_ready`` low in the
  sweep.
* All four slices take ``rst_n`` from the same synchronizer and register it
  at the same edge, sweep the same 128 rows in the same cycles, and are
  idle at the end (``request_enable`` stays low while the command is
  offered). They raise ``inv_ready`` in the same cycle, take the command
  together, and acknowledge it in the same cycle: after a 128-row sweep for
  kinds 0 and 1, one cycle after for kinds 2 and 3.
* ``finished`` waits for slices 1 to 3, whose acknowledges come with slice
  0's real one, so ``inv_done`` pulses in the same cycle with and without
  the mutant, and the early bit is cleared before the next SLICE phase.

Nothing that the top's ports can drive makes slice 0 finish the first
command after reset later than the other three, because until that command
all four slices see the same inputs. No top test can catch survivor 7; the
slice bench catches it at the slice's own ports.

The check asked for first, that each slice's acknowledge answers a command
that the sequencer sent to that slice, needs the sequencer's inner signals:
the bench may not reach inside the design, and an assertion in the RTL would
change the released sources. It is not written. The top bench instead got
two additions (commit f684717), which stay:

* Every shootdown carries its earliest ``inv_done`` cycle: 128 cycles after
  the handshake for kinds 0 and 1, and after the 128-cycle reset sweep plus
  the command's own work when the handshake falls inside that sweep
  (Interface Specification, Reset and Slice). An earlier ``inv_done`` is an
  error. This checks in every run that the sequencer waits for every slice.
* ``test=reset_clk`` offers a shootdown of each kind in reset, with requests
  behind it, and checks that it is taken within four cycles of the release
  and completes once.

Neither catches survivor 7, as the mutants runs of B1 show. The check was
seen to fail on ``tests/cases/shootdown_early``, a copy of the slice
maintenance unit whose ``from_inv`` resets to 1, so that all four slices
acknowledge at the end of the reset sweep. The ``bench-case`` targets run
the benches in the simulator from a zero start, as the sign-off command's
two-state runs start:

.. code-block:: text

   $ make bench-case-shootdown-early
   ERROR cycle 7121: inv_done 130 cycles after the handshake at cycle 6991 and 133 after the reset, before every slice can have answered
   ERROR cycle 7853: inv_done 130 cycles after the handshake at cycle 7723 and 133 after the reset, before every slice can have answered
   ERROR cycle 8589: inv_done 130 cycles after the handshake at cycle 8459 and 133 after the reset, before every slice can have answered
   FAIL  bench case shootdown_early: BENCH FAIL (3 errors), 3 error lines, exit status 0 (tests/cases/shootdown_early/korat_ptw_tb.f +test=reset_clk)
   $ make bench-case-top
   PASS  bench case top: tools/bench_top.f +test=reset_clk

The three are the kind-0 shootdown of the older reset phase and the kinds 0
and 1 of the new one; kinds 2 and 3 complete one cycle after the sweep in
the RTL too.

``tests/cases/survivor7_every_slice`` holds survivor 7 written as a source
change of the maintenance unit, so that it acts in all four slices. Both
benches fail on it. ``make bench-case-survivor7-slice`` (``test=reset``)
ends with BENCH FAIL and five "inv_ack without a command" errors, the first
at cycle 162, and ``make bench-case-survivor7-top`` (``test=reset_clk``)
with the same three early ``inv_done`` errors as above, while
``make bench-case-slice`` passes on the RTL. In every slice the extra
acknowledge shows at the top; in slice 0 alone it does not.

In a four-state run from time 0 the top bench also reads ``core_rsp_valid``
unknown at the second clock edge in reset. The bench holds ``rst_n`` low from
time 0, so the asynchronous reset synchronizers see no falling edge and
clear only at the first clock edge, one edge later than a real assertion
would. The sign-off command runs the bench in two states, where this does
not arise, and the bench is left as it is.

What the next job inherits
==========================

* Survivor 29 (slice): proved equivalent with ``scan_en`` low (run M1). No
  functional test can catch it.
* Survivor 7 (top): not visible at the top's ports, by the reasoning above;
  caught by the slice bench. No proof of the top was run for it.
* The top bench has twelve runs, the most that the sign-off command takes;
  a new test joins an existing run.
