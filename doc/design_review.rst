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

===================
1.0 GHz speed grade
===================

Rows G1 to G8 come from the review of the plan for the 1.0 GHz speed grade,
with each fix given as built in run N7 (commit 39524c9) and the grade's
figures taken from the flow's own reports. Rows V1 to V5 come from the
review of the grade's section of the specification and its scripts, hunting
what would fail sign-off, break a mode or break the A1 respin.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - G1
     - Hold repair aims at a margin below its loss to sign-off (about 9 ps in
       release 1.0, flat timing included), so repaired paths and scan
       stitches land below zero at FF.
     - serious
     - ``HOLD_SLACK_MARGIN`` stays at 10 ps, at or above the loss. Stitch
       buffers are removed by the stitch order (G6), not by the margin. The
       flow's final hold at FF is +10.8 ps in the slice and +7.0 ps at the
       top.
     - Grade sign-off hold at FF in both modes. A record of the flow's repair
       slack against sign-off and flat hold on the same paths
     - met: sign-off hold at FF +9.1 ps in the slice (flow +11.7) and +5.1 ps at the top (flow +3.0), flat +3.0 ps in both modes (N12 to N14)
   * - G2
     - Clocking the PDE SRAMs level with their write registers moves them 32
       to 40 ps at FF (61 to 76 ps at SS) and fails setup into the SRAM
       inputs at 1.0 GHz.
     - serious
     - Each SRAM clock pin hangs on a BUFx12_SL of its own, one tree level
       above its nearest leaf, not level with its write registers. No slice
       path is below +52.7 ps at SS in the flow (an estimate at the SRAM
       pins).
     - Grade slice sign-off, setup at SS into the PDE SRAM pins and hold at
       FF on their write data
     - met in the slice's sign-off (setup +33.0 ps, hold +9.1 ps, N13)
   * - G3
     - Advancing the links' capture registers to the reference pin costs 50 to
       78 ps at SS, fails setup on the core and L2 inputs and puts most of
       the registers outside the clocks check's 50 ps band.
     - serious
     - The reference pin was found 1 ps from the mean. Its 23 ps in the
       release's reports is derate without reconvergence credit, about 20 ps
       at the grade's insertion. The capture registers stay on normal leaves
       (open). The slices are levelled with the top, and the top's inputs
       are repaired without the extra 12 ps. The top keeps +18.9 ps of setup
       at SS.
     - Grade top sign-off, setup at SS on the core and L2 inputs, the clocks
       check's port-register band and hold at FF on the inputs
     - met in the top's sign-off (setup +42.0 ps, hold +5.1 ps, port registers within 11.4 ps of the mean, N14)
   * - G4
     - The shootdown command registers drive the slices' ``inv_*`` pins and
       the core ports' main registers feed the MST lanes, with no logic
       between. Clocked early, they break hold at those pins and lanes.
     - serious
     - Both stay on normal leaves. The slice's minimum input delay is set per
       pin group from the grade's top after its tree (``req_*`` 35 ps,
       ``pte_*`` 40 ps, ``inv_*`` and ``rst_n`` 60 ps, ``scan_in`` 20 ps).
       In N7 about 3 ps of margin is left on ``req_*`` and ``scan_in``.
     - Flat hold at FF across the slice pins. Grade top hold at FF on the
       main-to-lane paths
     - flat hold at FF +3.0 ps in both modes (N12); top hold met in sign-off (N14)
   * - G5
     - A parameter cannot select grade RTL, because sign-off instantiates the
       hardened slice with no override and the testbenches override none.
       Synthesis would differ from the RTL that the benches and the
       equivalence check read.
     - serious
     - The grade has no RTL change, and its design files list release 1.0's
       RTL. A later grade change is selected by a define or a package file
       that only the grade's design files list.
     - Grade equivalence and levels checks. Release 1.0 rebuilt with
       unchanged final DEF files
     - equivalence of both levels and the top's levels check pass (N13, N14); release 1.0's final DEF files rebuilt unchanged in the clean release run R2
   * - G6
     - The hold-buffer record of run H1 proposed entering each leaf from one
       clocked no later, which is the direction that fails hold.
     - minor
     - Chains are stitched again after the tree, from the latest leaf to the
       earliest (``flow/scripts/scan_restitch.tcl``), so a stitch that
       crosses leaves goes from a leaf clocked no earlier to one clocked no
       later. Membership and length are unchanged. With the SLVT tree, hold
       buffers fell from 2,218 to 589 per slice and from 7,524 to 3,558 at
       the top (N2).
     - Grade sign-off hold at FF on the scan stitches
     - met in both sign-offs (N13, N14)
   * - G7
     - Only change 1 kept an ECO margin. The spare cells of change 2 can lie
       far apart (its spare NOR2 sat about 140 um from the POISON flop), and
       its endpoints had none.
     - minor
     - The endpoints of change 2 must keep 150 ps at SS, as the hit-vector
       registers must. The hit-vector registers keep 350.8 ps. The endpoints
       of change 2 have not been measured, and neither A1 change has been
       made on the grade.
     - Grade A1 top sign-off at 1.0 GHz
     - met: A1 made (N15) with 341.5 ps at the hit-vector registers and 194.1 ps or more at change 2's endpoints; the A1 top signs off (N17)
   * - G8
     - Removing hold buffers lowers utilization, so release 1.0's outlines
       leave the band of 56% within one point.
     - minor
     - Outlines derived again from the grade's layout at 56% (slice 184.842 x
       48.87 um, top 272.376 x 209.52 um). The flow sizes and places the
       spare groups from each level's own cells and rows. The slice reaches
       56.1% and the top 56.0%.
     - Utilization and spare-cell checks of the grade by the project's own
       scripts
     - placement band and spare checks of both levels pass (N10 and the slice's own checks)
   * - V1
     - The top's M7 straps keep release 1.0's offset (6.417 um), which was set
       for a slice centre line at x = 181.305 um. The grade's slices centre
       at 178.875 um, so the nearest VDD strap is 2.09 um off (0.34 um in
       release 1.0), and the grade's slice draws 17% more power. An offset of
       4.05 um gave 2.3 to 2.4% in release 1.0, above the top's 2%.
     - serious
     - Derive the strap offset from the slice position (4.659 um puts the
       pair 0.336 um either side of the centre line).
     - Grade top sign-off, ir
     - fixed (commit 9c117bd): offset 4.659 um; drop 2.07% on VDD in N9, 1.04% in N14
   * - V2
     - The grade's slice is 48.87 um tall, off the 2.16 um grid, and the top
       stacks the slices without snapping. The channels come out at 2.202,
       2.154 and 2.154 um, and three slice edges lie 0.042 um off the row
       grid.
     - minor
     - Channels of 2.97 um (a 51.84 um pitch), or a slice height on the
       grid, with the outline derived again.
     - A check of macro origins against the grid in the floorplan check
     - open
   * - V3
     - Stitching by leaf arrival keeps no synchronizer's first stage next to
       its second, although section Scan asks for it. At the top,
       ``u_regs.u_sync_acknowledge.stage1`` drives the SI of
       ``apb_prdata[0]``.
     - minor
     - Stitch each first stage and its second stage as one unit.
     - The re-stitch log (four pairs in order in N12); the top's crossings
       check (N14)
     - fixed (commits 9c117bd, 5f44ba8)
   * - V4
     - ``scan_in`` reaches the slice pins up to 725 ps after the slice's
       reference in the functional mode, against the 600 ps that the slice
       signs off with, and the top's placement report still counts from
       706 ps and 1,176 ps.
     - minor
     - A functional maximum input delay for ``scan_in`` that the top gives,
       and the period and share passed to the report script.
     - Flat setup at SS (+38.7 ps, N12); the slice's sign-off (N13)
     - scan_in budget fixed (commit 9c117bd); the top's placement report
       takes its period and 60% share from the clock of its own constraints
       (commit 69f4f1b), fixed
   * - V5
     - The reset length rule of section Resets, (N + 4) T > 40 ns, needs 37
       cycles at 1.000 ns, and the grade keeps 32 (36 ns).
     - minor
     - Restate the rule from its governing path (three pclk edges, 26
       cycles), or raise the minimum to 37 cycles.
     - ``reset_apb`` and ``reset_clk`` at ``+period_ns=1.0`` end in BENCH
       PASS (two bench cases of the review); a case at exactly the minimum
       at the worst pclk phase is not written, since the locked bench fixes
       ``RESET_CYCLES`` at 32
     - restated from its governing path in section Resets (three edges of
       the other side: 22 cycles at 1.176 ns, 26 at 1.000 ns, limit kept at
       32); fixed in the text, the case at the rule's minimum stays open

=====================
B0 cost-down revision
=====================

Rows D1 to D8 come from the review of the plan for B0 and were taken into
the specification's section B0 cost-down revision. Rows R1 to R10 come from
the review of that section, its scripts and its RTL by a reviewer who had no
part in them, hunting what would fail sign-off, break a mode, break B1 or
miss a budget. Runs are named as in the run records (runs Q1 onward in
the record of B0's layouts).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - D1
     - The kit's SRAM model charges every clock edge (about 2.3 mW a macro),
       so 10% less sign-off power cannot come from the cells, and gating
       the SRAM clocks would save only the model's power.
     - serious
     - The sign-off power is a ceiling. The goal is on the cells' power,
       summed from the per-instance report by ``scripts/cells_power.py``.
       SRAM clocks are not gated.
     - Power baseline (runs R2, W1, W2) and B0's sign-off power at or below
       release 1.0's
     - met: 25.03 mW in the slice (Q5, limit 25.52) and 126.02 mW at the
       top (Q10, limit 129.41); cells' power -24.4% and -11.4%
   * - D2
     - The slice's power run is ``test=hits``, in which it is idle most
       cycles, and measures judged on the top's workload barely move it.
     - serious
     - Each level's power run is stated, and the breakdown and each gate's
       closed share are taken on it and on the random runs through study
       configurations.
     - Power records of both runs of each bench, release 1.0 and B0
     - met: release 1.0 (R2, W1, W2) and B0 (Q5, Q10, W3, W4) recorded
   * - D3
     - A gate inferred in synthesis has no RTL net for its test enable, so
       its registers get no clock in shift and the chain drops bits.
     - serious
     - Every gate is a ``ptw_clock_gate`` with ``scan_en`` as its test
       enable, none is inferred, and ``scripts/check_gate_enables.py``
       fails on a gate whose test enable is elsewhere or on a missing gate.
     - Own gate check on B0's final netlists (40 gates in the slice), bad
       netlists in ``tests/cases/gate_enables``, own scan-shift check
     - met: 40 gates in the slice and 121 at the top, all on ``scan_en``
       (own checks on Q9)
   * - D4
     - A post-route downsizing bounded by setup alone speeds up sibling
       sinks and eats hold and the ECO margins.
     - serious
     - Sizing for power stays inside the flow's repair. No post-route
       downsizing stage is used in B0.
     - B0 sign-off hold at FF in both modes, flat hold, endpoint slack
     - met: no downsizing stage; hold +11.2 ps and +6.3 ps at FF (Q5,
       Q10), ECO margins 305.8 ps and more
   * - D5
     - A B0 change inside the lines that the A1 patches rewrite breaks the
       patches or B1's equivalence.
     - serious
     - Changed modules are copies in ``rtl/b0``. The compare, hit term,
       ``hit_vec``, ``fill_error_q``, ``fill_bad`` and ``fill_line`` are
       untouched, and change 1 of B1 has a patch of its own for B0's PDE
       cache. CI makes the A1 copies of all three releases.
     - ``make eco-copies`` for release 1.0, the grade and B0 in CI; B1
       equivalence of both levels
     - met: copies made in CI; both B1 levels proved equal to their
       patched RTL (Q9)
   * - D6
     - Operand isolation on wide fields that change only with a transfer
       saves nothing and adds logic on the merge path.
     - minor
     - Isolation only where the breakdown shows wide nets switching while
       their valid is low.
     - The power breakdown's largest switching nets
     - no isolation added
   * - D7
     - With slice origins on the 2.16 um grid a 48.87 um slice needs a
       51.84 um pitch and gives 58,383 um2, so 3% less top area is out of
       reach.
     - minor
     - Top goal 57,900 um2. Slices at most 47.79 um tall on a 51.84 um
       pitch, giving 57,800 um2.
     - B0 die area in sign-off; floorplan check of slice origins on the grid
     - met: 9,043 and 56,912 um2 (Q5, Q10; the top at 1.28:1), origins on
       the grid
   * - D8
     - A mutant of power-only logic that the sign-off cannot prove equal in
       time survives and counts against the mutant bars.
     - minor
     - B0's mutants run in CI from its first landing, and a survivor is
       proved or listed.
     - ``make ci`` (``bench`` for B0)
     - 29 of 30 and 20 of 20 at both levels; each survivor is a release one
   * - R1
     - Channels of 4.05 um keep seven rows each after the slices' halos,
       with taps, rails and cells, under the channel routing blockages of
       the top's global-route hook.
     - serious
     - The top's rows end at the column, so the channels and the margin
       above the last slice hold no rows, taps, rails or cells.
     - B0 top routing check in sign-off
     - fixed (commit 0b8d253)
   * - R2
     - The margin above the last slice has rows east of the column and no
       spare group within reach.
     - serious
     - As R1, no rows there. The spare check on the final DEF is added in
       release 1.3.
     - Floorplan check of the placed top; own spare check on B0's final
       DEF (G1)
     - fixed: no group out of reach on B0's final top (G1)
   * - R3
     - The top is likely to end above 57% utilization.
     - serious
     - With R1 fixed the top places at 51.8%, and the die-area goals leave
       it below 56% at the end instead. See the open items of section B0.
     - Utilization of the routed B0 top
     - fixed: at 1.28:1 the routed top fills 56.2% (Q8, commit 19e2715)
   * - R4
     - B1's top configuration names the POISON flop of another layout.
     - serious
     - The name is taken from B0's change-2 cell report once change 2 is
       made.
     - B1 top crossings check
     - fixed: ``spare_144_sdfhx1`` from the cell report (commit e9af699);
       SIGNOFF PASS of ``korat_ptw_b1`` (Q12)
   * - R5
     - Hold buffers on the 100 worst setup paths are likely again, on the
       L2 inputs and the slice's ``scan_in``.
     - serious
     - Measured on B0's final layouts; no new mean.
     - ``scripts/hold_on_setup_paths.tcl`` on B0
     - measured: none in the slice; 55 of the top's paths carry 126, on
       ``core_rsp_ready`` and ``l2_fill_id``; open
   * - R6
     - The four-state reset benches read release 1.0's modules only.
     - minor
     - B0's lists put ``rtl/b0`` first, and B1's copies keep that order.
     - Own four-state check of B0 (both benches pass on B0's modules)
     - fixed
   * - R7
     - The LLB sector-valid gate's enable includes ``inval_valid``, which
       comes through the tag compare, not from flops.
     - minor
     - Its enable slack at SS is read from B0's top sign-off.
     - B0 top sign-off at SS (Q10, +136.5 ps worst); the enable of
       ``u_backend.u_llb.u_valid_gate`` timed alone at SS on Q9 with the
       flow's extraction (``scripts/sta_corner.tcl``)
     - measured: +318.6 ps at SS, fixed
   * - R8
     - B0 has no study configurations for the random runs, and the top's
       estimate (1.09 mW) is short of its 1.25 mW bar.
     - minor
     - Study configurations of B0 in ``signoff/study``.
     - B0's power on all four runs against release 1.0's
     - fixed: cells' power -24.4%, -19.3%, -11.4% and -21.3% (Q5, W3,
       Q10, W4)
   * - R9
     - The gate check passes whatever the number of gates.
     - minor
     - The check takes each level's expected count and fails on another.
     - Bad case in ``make gate-enable-cases``
     - fixed
   * - R10
     - The section mixes the macros' and the SRAMs' share of the top's
       power, and miscounts the gates with wide enables.
     - minor
     - Corrected in the section.
     - This review
     - fixed

========================================
Spare cells on the final layouts
========================================

Rows K1 to K8 come from the review of the plan for measuring the spare
target on the final layouts (release 1.3). Runs are named as in the run
records (run G1 in the record of the spare cells).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - K1
     - Release 1.0 keeps its database at an estimated 2.90% and 2.94%, so a
       spare check in A0's own checks fails every release run at
       ``own_checks_a0``.
     - serious
     - A level that misses and keeps its database is a row
       ``spares/CONFIG`` of the pending list with its measured share and
       run. The check prints MISS for it, fails if the share differs, and
       the release summary shows the step as OPEN with the miss.
     - ``make spare-cases`` (a listed miss at a changed figure fails);
       release 1.3's clean run
     - fixed: measured 2.900% and 2.937% (G1), listed; release 1.3's
       clean run shows the step open with both misses (R4)
   * - K2
     - A re-laid grade or B0 top renumbers its groups, so the A1
       configurations name a POISON flop that change 2 no longer takes,
       and runs/signoff.csv no longer holds.
     - serious
     - The POISON name comes from change 2's cell report on the new
       database, and runs/signoff.csv is recorded again before the release
       run.
     - A1 top sign-off of a re-laid design; the release run's record checks
     - fixed: with the walk mends (release 1.6) the grade's and A0's tops
       keep ``spare_135_sdfhx1`` (V4, V5), B0's takes ``spare_153_sdfhx1``,
       which the B1 configuration names (V7); A0's rows are recorded again
       (V4), and the grade's lie within 2% of release 1.1's (R9)
   * - K3
     - Counting tie cells turns a share under 3% into a pass, although a
       tie cell can never become an ECO gate.
     - serious
     - The spare area is the groups' logic cells and flop, without ties.
     - Bad case ``share_ties`` of ``make spare-cases``
     - fixed; release 1.0's top (2.937%, 3.036% with ties) is a miss (G1)
   * - K4
     - A leaf that also clocks functional flops is stricter than the
       specification's existing clock leaf, and would fail the grade's
       margin groups whatever the count.
     - serious
     - A spare flop passes when only buffers and inverters lie between its
       clock pin and ``clk``, and it is in a chain of ``clk`` flops. Groups
       with no cell within 25 um are reported.
     - Own spare check of every level (G1); bad cases ``gated_flop``,
       ``pclk_flop`` and ``unchained_flop``
     - fixed: every spare flop of every level passes (G1); the grade's top
       has three groups out of reach in the margin, reported
   * - K5
     - A growth taken from the placed DEF but applied to the spare script's
       basis aims at about 2.99%, not 3.1%.
     - minor
     - The growth is taken from the script's own basis to the final DEF.
     - Final share of a re-laid design
     - recorded: growth of every level from that basis (G1, section 3); no
       design is laid out again
   * - K6
     - A new share in the base settings would change release 1.0's final
       DEF files.
     - minor
     - A new share goes in the ``_1ghz`` or ``_b0`` settings only.
     - Release 1.0's DEF sums in the release run
     - not needed: no setting changes
   * - K7
     - Groups stacked by the legalizer make the distance to a grid point
       meaningless.
     - minor
     - The distance to a group is the distance to its farthest cell.
     - Own spare check
     - fixed
   * - K8
     - Measuring, any re-spin and the 259-minute release run do not fit one
       session.
     - minor
     - The release run runs on its own, started early, once the records
       are in.
     - Release 1.3's run record
     - fixed: the release run started once the records were in, 267
       minutes (R4)


===========================
C0 register-file derivative
===========================

Rows RF1 to RF5 come from the review of the plan for C0, in a first form
that gated only the register file's write clock, and were taken into the
specification's section C0 register-file derivative. Rows RV1 to RV12 come
from the review of that section, its RTL, settings, scripts and first
layouts by a reviewer who had no part in them, hunting what would fail
sign-off, break a mode, break C1 or miss a budget. Runs are named as in the
run records (runs Z1 onward in the record of C0's layouts).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - RF1
     - The model charges 1.345 pJ on each edge of each clock pin. With
       ``wclk`` gated on the write alone, the reset sweep's 256 writes add
       about 1.0 mW to the slice's power run against 0.49 mW of room, and
       the top, which counts each slice at its own figure, goes over its
       ceiling.
     - serious
     - Each clock pin has its own clock gate on its own port's access, test
       enable on ``scan_en``. The LLB tag's read gate stays only where its
       enable has room. The figure's fall is reported as the model's, and
       the saving is judged on the cells' power.
     - C0 sign-off power of both levels; the cells' power beside B0's;
       setup on the gate enables at SS
     - passing: 13.493 and 78.54 mW (Z6, Z10); cells 1.486 and 11.025 mW against 1.525 and 11.107 mW; LLB read gate enable +232.2 ps (Z4). With the walk mends the top draws 78.63 mW and its cells 11.112 mW, 0.05% over B0's, listed in signoff/pending (Y4)
   * - RF2
     - The gate's test enable needs ``scan_en``, which the wrapper lacks.
       Tied off, the gate check fails, and wired, the PDE cache and LLB
       change outside the wrapper.
     - serious
     - The wrapper gains ``scan_en``. C0 has its own copies of
       ``ptw_pde_cache`` and ``ptw_llb`` that change only the arrays'
       connections, listed only by C0's design files.
     - Own gate check on C0; C0 equivalence of both levels; the locked
       benches on C0's RTL
     - passing: 52 and 123 gates on ``scan_en`` (Z15); equivalence and the locked benches in Z6 and Z10
   * - RF3
     - The A1 build for ``c0`` would miss B0's copies and apply release
       1.0's change-1 patch to a file that C0 does not list, so C1 would
       not be equal to its patched RTL.
     - serious
     - C0's selection is B0's with C0's copies on top. C1 has its own
       change-1 patch on C0's PDE cache and takes B1's change-2 patch. The
       A1 copies of every release are built in CI.
     - C1 equivalence of both levels; the A1 copies in CI; releases 1.0 to
       1.3's A1 DEF sums in the release run
     - passing: C1 proved equal at both levels (Z11, Z12); A1 copies in ``make ci-c0``; the release run's sums are open until release 1.4
   * - RF4
     - The LLB reads the tag array's held output through a stalled lane
       while a fill may write. The register file's views say nothing of
       held data, and an equivalence check with the macro as a black box
       never sees the assumption.
     - minor
     - The model updates ``rdata_out`` only on a read and holds it through
       idle cycles and writes. The specification lists this as an
       assumption and names the stalled lane as what relies on it.
     - Top bench on C0 with the model; the model's read-and-write assertion
       (``make regfile-model-cases``)
     - passing: top bench on C0 (Z10); model cases
   * - RF5
     - The macro has 210 signal pins, not 212.
     - minor
     - Corrected.
     - None needed
     - fixed
   * - RV1
     - Change 1 reads the shared bit from the tag SRAM's ``rd_out`` pins.
       The register file's outputs are ``rdata_out``, so the change stops
       before any edit, and none of C1 can be built.
     - serious
     - The change takes ``rdata_out`` where ``rd_out`` is missing. A1's and
       B1's path is unchanged.
     - C1 slice change and its equivalence check; B1's slice DEF sum in the
       release run
     - fixed: change 1 made on C0 (Z11); A1's and B1's slices rebuilt with the changed script at their release DEF checksums
   * - RV2
     - C1's top configuration names B0's POISON flop, which change 2 on C0
       does not take, so the crossings check would read the wrong flop.
     - serious
     - The name comes from change 2's cell report on C0's routed top.
     - C1 top sign-off (crossings)
     - fixed: ``spare_144_sdfhx1`` from change 2's report on C0's kept top (Z12); the crossings check of C1's top passes (Z14). On the top laid out with the walk mends the flop is ``spare_145_sdfhx1`` (Y4)
   * - RV3
     - With C0 among the grades, ``make signoff`` takes sixteen
       configurations, no target signs off releases 1.0 to 1.3 alone, and
       runs/signoff.csv has no row for C0 or C1.
     - serious
     - ``make signoff-released`` signs off the twelve, ``make signoff-c0``
       C0 and C1, and ``make record-c0`` writes their rows from whole runs.
     - Release 1.4's two clean runs
     - fixed: both targets; rows of runs/signoff.csv from Z6, Z10, Z13 and Z14; the two release runs are open
   * - RV4
     - The top's LLB tag array has an M5 track over its pin strip, the
       condition of the slice's 388 markers in run Z2.
     - serious
     - Move the tag array by a site, as in the slice.
     - Detailed route of C0's top
     - not needed: runs Z4 and Z5 routed the top with no marker
   * - RV5
     - The spare script sizes groups with their tie cell and the share
       counts them without it, so 3.43% at the basis ends near 3.0% at
       B0's growth, not 3.1%.
     - minor
     - The shares are 3.44% (slice) and 3.54% (top) of the basis.
     - Own spare check on C0's final layouts
     - fixed in the slice (3.231%, Z3); at the top 3.54% ended at 3.194% but raised the cells' power 0.8% over B0's (Z5), so 3.43% stays (3.064%, Z4; 3.027% with the walk mends, Y4)
   * - RV6
     - ``fill_write``, which change 2 gates, also enables the register
       file's write gate, and the ECO margin groups were typed by hand.
     - minor
     - The tag array's write enable and write gate join the LLB write
       enables, in a make target that holds the groups.
     - ``make GRADE=c0 eco-margin``
     - fixed: 230.1 ps on C0 and 230.4 ps on C1 (Z15)
   * - RV7
     - The ungated-read fallback is not wired, and the gate count of 123
       would fail at 122.
     - minor
     - The count follows the kept gate, and the choice is recorded with
       its path report.
     - Own gate check on the top; read gate enable slack at SS
     - passing: the read gate is kept (Z4), 123 of 123 gates on ``scan_en`` (Z15)
   * - RV8
     - The section did not match the layout: the gates are sized up after
       the tree, and the pin-strip rule moves four arrays.
     - minor
     - The section states the gate cell, its Vt, the pin-strip rule and
       the resulting gaps.
     - Section against the final DEF
     - fixed
   * - RV9
     - No study configuration lets C0's cells' power be compared with
       B0's random runs.
     - minor
     - Study configurations for C0's random runs.
     - ``--only power`` of C0's random runs
     - passing: cells 2.041 and 6.674 mW against B0's 2.089 and 6.830 mW (Z16, Z17)
   * - RV10
     - ``-cell_delay`` derates only the register file's output arc, not its
       50 ps setup and hold checks.
     - minor
     - The section states that only the cell arcs are derated, as for B0's
       SRAMs.
     - None needed
     - fixed
   * - RV11
     - The register files' clock hook is in no stage's input list, so an
       edit to it would not rebuild the tree.
     - minor
     - It is an input of the tree stage of both levels.
     - Stage stamps
     - fixed
   * - RV12
     - The mutant proof reads only the SRAM's view, so a C0 survivor can't
       be proved.
     - minor
     - The proof reads the arrays' macro from ``ARRAY_MACRO``.
     - A C0 mutant proof
     - fixed; no C0 proof has been run
