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
changed the design as stated. Rows R1 to R12 come from the plan review and S1
to S5 from the second review.

Runs are named by testbench and plusarg (``korat_ptw_tb`` for the top,
``ptw_slice_tb`` for the slice). A cover marked planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A load and a store to one page merge, so the store's dirty update is
       skipped, or a reader gets a write fault.
     - serious
     - Merge only between requests of the same access type.
     - ``korat_ptw_tb test=merge_access`` (planned)
   * - R2
     - One core sends two IDs for one page. The second merges, overwrites
       the first ID, and one request is never answered.
     - serious
     - Merge only where the core has no request in the entry.
     - ``korat_ptw_tb test=merge_ids`` (planned)
   * - R3
     - A walker reads a level-2 leaf, the top completes the walk and the
       walker is never released. Four such walks hang the slice.
     - serious
     - Every level-4, 3 and 2 result returns to its walker with a done flag.
       Level-1 reads release the walker at issue.
     - ``ptw_slice_tb test=large_pages``, ``korat_ptw_tb test=large_pages``
       (planned)
   * - R4
     - Two walkers fill ways of one tag row from stale copies, pairing a tag
       with the wrong pointer. A wrong PPN is returned without a fault.
     - serious
     - Each fill is a read-modify-write of its row in a fill slot. A fill of
       a tag already present is dropped.
     - ``ptw_slice_tb test=fill_race`` (planned)
   * - R5
     - Two streams differing only in VA[20] share a slice half of the time
       and reach 133 walks per 100 cycles.
     - serious
     - The workload uses the low half of one 2 MB region and the high half
       of the next.
     - ``korat_ptw_tb test=workload``, ``walks_per_100_cycles`` at least 190
       (planned)
   * - R6
     - A request merges into a walk that a pending shootdown must not
       answer, and receives the removed translation.
     - serious
     - An epoch bit per entry. No merge into an entry allocated before the
       last accepted shootdown.
     - Protocol model of walks and shootdowns, ``korat_ptw_tb
       test=shootdown_merge`` (planned)
   * - R7
     - A non-present entry is buffered in the LLB. Software makes it present
       without a shootdown, and every retry faults from the buffer.
     - serious
     - No fault from buffered data. The sector is invalidated and the entry
       reread. Sectors are also invalidated after an update.
     - ``korat_ptw_tb test=llb_stale`` (planned)
   * - R8
     - PDE tags are unknown after power-up and survive a reset, so the first
       hit vector is unknown and stale entries hit.
     - serious
     - A 128-row invalidating sweep after every reset, with ``req_ready``
       low.
     - Four-state reset simulation of ``ptw_slice``, ``korat_ptw_tb
       test=reset_rst_n`` (planned)
   * - R9
     - Spare groups without OR2 make change 1 cost 32 cells against 30, and
       about 100 ps against 60 ps of slack.
     - serious
     - OR2 and AND2 in every group, a group beside each slice's hit logic,
       150 ps kept at the hit-vector registers.
     - A1 ECO run on the slice: gate count, equivalence, sign-off (planned)
   * - R10
     - The top's flops alone fill most of the planned 50 um column, which
       would be at 66% utilization.
     - serious
     - Each level estimated from its flop count. Column about 58 um, outline
       about 254 x 196 um.
     - First synthesis of each level, utilization check after placement
       (planned)
   * - R11
     - A 200 x 45 um slice is at 58.7% with spares and hold buffers.
     - minor
     - Slice about 196 x 47.5 um with two hold buffers per SRAM input.
     - Slice utilization check after placement (planned)
   * - R12
     - Five top clk chains hold about 930 flops each, above the planned
       length.
     - minor
     - Eight clk chains and one pclk chain at the top, 25 in all.
     - Scan shift simulation of every chain, chain-length check in CI
       (planned)
   * - S1
     - ``inv_done`` is pulsed while a translation from before the shootdown
       still waits in a core's response queue.
     - serious
     - ``inv_done`` only after the cores have accepted every response of the
       walks dispatched before the shootdown.
     - ``korat_ptw_tb test=shootdown_drain`` with ``core_rsp_ready`` held low
       (planned)
   * - S2
     - The unconditional accessed and dirty OR writes into a PTE that
       software has already replaced.
     - serious
     - Compare-and-update carrying the entry as read. On a mismatch the entry
       is reread from the L2.
     - ``korat_ptw_tb test=ad_race`` (planned)
   * - S3
     - Stale permissions in the PDE cache or ULC give a fault that repeats on
       every retry.
     - serious
     - A fault after a walk that used a cached level is walked once more from
       the root with nocache, and its fills overwrite matching entries.
     - ``korat_ptw_tb test=stale_upper``, ``ptw_slice_tb test=nocache``
       (planned)
   * - S4
     - A reset of one domain alone loses an APB write, or accepts an L2 fill
       of a request made before the reset.
     - serious
     - Each reset specified alone with its minimum length. Both handshake
       sides reinitialized, APB stalled while clk is in reset. Fills of IDs
       not outstanding dropped, fills within 256 cycles, no L2 request for
       256 cycles after reset.
     - ``korat_ptw_tb test=reset_rst_n``, ``test=reset_presetn``,
       ``test=reset_both``, ``test=l2_late_fill`` (planned)
   * - S5
     - A request merges into a walk whose PTE read was made before the
       request, and receives a fault that no longer holds.
     - serious
     - A page fault on an entry that took a merge after dispatch is walked
       once more with nocache, and the entry is closed to merges.
     - ``korat_ptw_tb test=merge_fault`` (planned)
