.. ===========================================================================
.. design_review.rst  Faults found in review and their cover
.. ===========================================================================

#######################
Korat-PTW Design Review
#######################

.. sectnum::
   :suffix: .

=======
Results
=======

The plan was reviewed before design work by reviewers who had no part in it,
and the changes to the shootdown, accessed and dirty, retry and reset rules
were reviewed again. Each fault below was shown with a failing case and
changed the design as stated. Rows R1 to R12 come from the plan review, S1 to
S5 from the second review, and M1 and M2 are counterexamples found by the
protocol model of walks and shootdowns. F1 to F6 come from a review of the
landed A0 work, and A1-1 to A1-7 from the review of the A1 specification,
which was given with the requirements to a reviewer who had no part in it.

Runs are named by testbench and plusarg (``korat_ptw_tb`` for the top,
``ptw_slice_tb`` for the slice). The status column says which covers pass
now. A cover that is not marked as passing has not been run to a pass.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - A load and a store to one page merge, so the store's dirty update is
       skipped, or a reader gets a write fault.
     - serious
     - Merge only between requests of the same access type.
     - ``korat_ptw_tb test=merge``
     - passing
   * - R2
     - One core sends two IDs for one page. The second merges, overwrites the
       first ID, and one request is never answered.
     - serious
     - Merge only where the core has no request in the entry.
     - ``korat_ptw_tb test=merge``
     - passing
   * - R3
     - A walker reads a level-2 leaf, the top completes the walk and the walker
       is never released. Four such walks hang the slice.
     - serious
     - Every level-4, 3 and 2 result returns to its walker with a done flag.
       Level-1 reads release the walker at issue.
     - ``ptw_slice_tb test=large``, ``korat_ptw_tb test=large``
     - passing
   * - R4
     - Two walkers fill ways of one tag row from stale copies, pairing a tag
       with the wrong pointer. A wrong PPN is returned without a fault.
     - serious
     - Each fill is a read-modify-write of its row in a fill slot. A fill of a
       tag already present is dropped.
     - ``ptw_slice_tb test=fill``, ``korat_ptw_tb test=large``
     - passing
   * - R5
     - Two streams differing only in VA[20] share a slice half of the time and
       reach 133 walks per 100 cycles.
     - serious
     - The workload uses the low half of one 2 MB region and the high half of
       the next.
     - ``korat_ptw_tb test=workload``, 200 walks per 100 cycles against at
       least 190
     - passing
   * - R6
     - A request merges into a walk that a pending shootdown must not answer,
       and receives the removed translation.
     - serious
     - A current bit per MST entry, cleared by every accepted shootdown. No
       merge into an entry that is not current.
     - Protocol model (no error), ``korat_ptw_tb test=merge``
     - passing
   * - R7
     - A non-present entry is buffered in the LLB. Software makes it present
       without a shootdown, and every retry faults from the buffer.
     - serious
     - No fault from buffered data. The sector is invalidated and the entry
       reread. Sectors are also invalidated after an update.
     - ``korat_ptw_tb test=update``
     - passing
   * - R8
     - PDE tags are unknown after power-up and survive a reset, so the first
       hit vector is unknown and stale entries hit.
     - serious
     - A 128-row invalidating sweep after every reset, with ``req_ready`` low.
     - ``ptw_slice_tb test=reset``, ``korat_ptw_tb test=reset_clk``, the
       four-state reset simulation of each level
     - passing
   * - R9
     - Spare groups without OR2 make change 1 cost 32 cells against 30, and
       about 100 ps against 60 ps of slack.
     - serious
     - OR2 and AND2 in every group, a group beside each slice's hit logic, 150
       ps kept at the hit-vector registers.
     - Slice layout run, hit-vector slack +484.6 ps at the final extracted
       timing. A1 ECO run on the slice
     - margin met, ECO not run
   * - R10
     - The top's flops alone fill most of the planned 50 um column, which would
       be at 66% utilization.
     - serious
     - Each level sized from its measured area. Column about 90 um wide.
     - Synthesized sizes of each level, utilization from the floorplan check
     - measured, top's own core 55.9% at the end
   * - R11
     - A 200 x 45 um slice is at 58.7% with spares and hold buffers.
     - minor
     - Slice sized from its routed area at 56%, with two hold buffers per SRAM
       input.
     - Synthesized size of the slice, utilization from the floorplan check
     - measured, slice 55.5% at the end
   * - R12
     - Five top clk chains hold about 930 flops each, above the planned length.
     - minor
     - Eight clk chains and one pclk chain at the top, 25 in all.
     - Chain count check (9 top chains, 4 per slice). Scan shift simulation of
       every chain of the final layouts (25 chains pass)
     - count met and chains pass, longest top chain 1,256 flops against 1,000
       (open)
   * - S1
     - ``inv_done`` is pulsed while a translation from before the shootdown
       still waits in a core's response queue.
     - serious
     - ``inv_done`` only after the cores have accepted every response of the
       walks dispatched before the shootdown.
     - ``korat_ptw_tb test=shootdown``
     - passing
   * - S2
     - The unconditional accessed and dirty OR writes into a PTE that software
       has already replaced.
     - serious
     - Compare-and-update carrying the entry as read. On a mismatch the entry
       is reread from the L2.
     - ``korat_ptw_tb test=update``
     - passing
   * - S3
     - Stale permissions in the PDE cache or ULC give a fault that repeats on
       every retry.
     - serious
     - A fault after a walk that used a cached level is walked once more from
       the root with nocache, and its fills overwrite matching entries.
     - ``korat_ptw_tb test=update``
     - passing
   * - S4
     - A reset of one domain alone loses an APB write, or accepts an L2 fill of
       a request made before the reset.
     - serious
     - Each reset specified alone with its minimum length. Both handshake sides
       reinitialized, APB stalled while clk is in reset. Fills of IDs not
       outstanding dropped, fills within 256 cycles, no L2 request for 256
       cycles after reset.
     - ``korat_ptw_tb test=reset_clk``, ``test=reset_apb``
     - passing
   * - S5
     - A request merges into a walk whose PTE read was made before the request,
       and receives a fault that no longer holds.
     - serious
     - A page fault on an entry that took a merge after dispatch is walked once
       more with nocache, and the entry is closed to merges.
     - ``korat_ptw_tb test=merge``
     - passing
   * - M1
     - An entry waits undispatched through one shootdown and is dispatched. A
       second shootdown flips a one-bit epoch back, finds the entry current,
       and invalidates the caches while its walk runs.
     - serious
     - A current bit per entry, cleared by every accepted shootdown. The drain
       waits for every dispatched entry.
     - ``korat_ptw_tb test=shootdown`` (two back-to-back shootdowns with
       undispatched requests)
     - passing
   * - M2
     - A walk that took a merge after dispatch faults and is held for its
       retry. A shootdown stops all dispatch and waits for that entry, which
       deadlocks.
     - serious
     - A retry is part of the walk it repeats and is dispatched during the
       drain.
     - ``korat_ptw_tb test=shootdown`` (a shootdown offered 0 to 11 cycles
       after a fault completion that triggers a retry)
     - passing

   * - F1
     - The RTL is frozen, but CI measures no coverage, so a change to the
       benches could drop coverage unseen until a whole sign-off.
     - minor
     - CI's bench runs of both levels include coverage.
     - CI, ``make bench``
     - passing
   * - F2
     - The layout branch of the top's functional SDC gives ``scan_en`` an
       eight-cycle multicycle with a reason but no check, so a tester that
       clocks within eight ``clk`` periods of a ``scan_en`` edge is not
       caught.
     - serious
     - The scan shift simulation applies a capture and fails any ``clk`` edge
       within 9,408 ps of a ``scan_en`` edge. The rule for the tester is in
       the integration notes, section Scan.
     - scan shift simulation, run C2 (fails at 2,352 and 9,407 ps)
     - passing
   * - F3
     - The protocol model dispatches older entries during a drain, while the
       RTL holds every undispatched entry until ``inv_done``, so the RTL's
       rule is not model-checked. A copy without the hold also passed the
       model's order check.
     - serious
     - The model follows the RTL's rule and checks that a request made during
       a shootdown gets tables from after it.
     - ``make model`` (13,363,570 states, no error)
     - passing
   * - F4
     - ``apb_penable`` is not read, so a setup phase held for five ``pclk``
       cycles would receive ``apb_pready`` outside an access phase.
     - minor
     - The rule is stated in the interface specification, section APB slave.
       The bench checks ``apb_pready`` against ``apb_psel`` and
       ``apb_penable`` in every run.
     - ``korat_ptw_tb`` every run, ``test=registers`` (back-to-back
       transfers)
     - passing
   * - F5
     - The make rules of the four-state reset check ignore the script's exit
       status and share one log folder, and have never been seen to fail.
     - serious
     - Exit status, time-out and a missing simulator fail the check. Each
       level runs its own bench and logs.
     - run C2 (unreset state, error before the verdict, hung bench, no
       simulator)
     - passing
   * - F6
     - The layout picture draws the top's column as one fill, so its cells
       and macros cannot be read.
     - minor
     - Cells are drawn by kind at cell resolution, SRAMs and slices are
       outlined and named, and the slice has a picture of its own.
     - ``make pictures``
     - passing
   * - A1-1
     - ASID 7 maps a region privately that ASID 5 maps with SH set. After the
       shootdown, ASID 5's walk fills the shared entry and ASID 7 is
       translated through ASID 5's table.
     - serious
     - SH makes a region global on the cluster. Mapping it otherwise needs SH
       cleared everywhere and a shootdown first. Mixed use is outside the
       contract, with its outcome stated.
     - A1 top bench ``test=corner`` (mixed private and shared mappings),
       slice bench ``test=random +seed=3 +shared``
     - passing
   * - A1-2
     - Two ways hit after change 1. If the way select, LRU update or nocache
       rewrite were not priority selects, a wrong pointer would be returned.
     - serious
     - A0 selects, updates and rewrites the lowest hitting way. The outcomes
       for hits in ways (0,1), (1,2) and (0,3) are given.
     - A1 slice bench ``test=shared`` (hits in ways 0 and 1, 1 and 2, 0 and
       3, for lookups and nocache fills)
     - passing
   * - A1-3
     - A spare flop on a gated leaf or a ``pclk`` leaf would miss the poison
       bit or cross domains unsynchronized.
     - serious
     - Both flops of change 2 must sit on ungated ``clk`` leaves in ``clk``
       chains, and the ECO checks this before it edits.
     - ECO of change 2 (``eco_poison.tcl`` takes spare flops only on ungated
       ``clk`` leaves), run E2
     - passing
   * - A1-4
     - A lookup in the cycle of a poisoned fill of its sector could be served
       from the fill.
     - minor
     - A0 has no fill bypass. The change gates ``fill_write``, and lookups in
       cycles F to F+2 see the buffer as before the fill.
     - A1 top bench ``test=update``, ``test=registers`` and ``test=reset_apb``
     - passing
   * - A1-5
     - A poisoned fill for an ID that is not outstanding has no stated effect
       on STATUS.
     - minor
     - Such a fill is dropped and sets nothing.
     - A1 top bench ``test=update``, ``test=registers`` and ``test=reset_apb``
     - passing
   * - A1-6
     - The STATUS table gives two results for a read after a clear.
     - minor
     - Each read row carries the exceptions for a clear and for ``rst_n``.
     - A1 top bench ``test=update``, ``test=registers`` and ``test=reset_apb``
     - passing
   * - A1-7
     - The row for a discarded poisoned fill relies on an unstated A0 rule.
     - minor
     - The A0 rule that a repeated read never writes the LLB is stated.
     - A1 top bench ``test=update``, ``test=registers`` and ``test=reset_apb``
     - passing

The top testbench's random run also passes with seeds 1 and 2, and with seed
4 with the LLB off, and its corner run with seed 5. The slice testbench passes ``hits``
(``pde_hit_cycles`` 4), ``replace``, ``inval``, ``inval_busy`` and
``random`` with seeds 1 and 2.
