.. ===========================================================================
.. make_targets.rst  Make targets of the Korat-PTW repository
.. ===========================================================================

######################
Korat-PTW Make Targets
######################

.. sectnum::
   :suffix: .

=======
Targets
=======

Every result is written under ``build/``, which is never committed. The
make targets of the repository and what each one gives are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make ci``
     - lint, both testbenches and their mutants under sign-off, slice through
       placement with its equivalence check, top through placement, the
       mutant proofs, constraint checks of both levels, for release 1.0, the
       grade, B0 and C0, in the five lanes below side by side
   * - ``make ci-rtl``
     - the RTL lane of ``make ci``: lint, benches, mutants and coverage of
       release 1.0, B0 and C0, and the check cases of tests/cases, one
       sign-off run at a time
   * - ``make ci-layout``, ``make ci-layout-1ghz``, ``ci-layout-b0``,
       ``ci-layout-c0``
     - the layout lane of one design in ``make ci``: the A1 copies, slice
       through placement with its equivalence check, top through placement
       and the early constraint checks of both levels (release 1.0's lane
       also runs the mutant proofs)
   * - ``make -f tools/tools.mk final-top``
     - both levels from RTL to GDS
   * - ``make signoff``
     - every release: ``make signoff-released``, then ``make signoff-a0``,
       ``make signoff-1ghz`` and ``make signoff-c0`` for the designs of this
       tree. A failure stops no later design, and fails the target at the
       end.
   * - ``make signoff-released``
     - releases 1.0 to 1.4 from their commit 4676dc3, checked out in a
       worktree beside this one (``RELEASED_TREE``) and built in
       build/release_1.4: that commit's ``make signoff`` of all sixteen
       configurations, with its summary in
       build/release_1.4/release/summary.txt and summary_c0.txt. This tree's
       RTL carries the walk mends, which those releases lack.
   * - ``make signoff-a0``
     - A0 of both levels to GDS, A1 with its equivalence checks, sign-off of
       the four configurations at the release bars, own checks on A0 and
       A1, GDS comparison, hand-off views, pictures, with the summary in
       build/release/summary.txt
   * - ``make signoff-1ghz``, ``make signoff-c0``
     - the same steps for the 1.0 GHz grade and C0, in their own build
       folders, with the summary in build/release/summary_1ghz.txt and
       summary_c0.txt
   * - ``make signoff-b0``
     - the same steps for B0, which is withdrawn: ``make signoff`` leaves it
       out, and no release comes from it. Its record rows are release 1.2's,
       and the top laid out with the walk mends misses their wire length by
       2.8% (run V9), so its record checks fail.
   * - ``make record``
     - whole sign-off runs of A0's four configurations that write their
       figures to runs/signoff.csv
   * - ``make record-1ghz``
     - whole sign-off runs of the grade's four configurations that write
       their figures to runs/signoff.csv (also ``make record GRADE=1ghz``)
   * - ``make ci-1ghz``
     - the grade's part of ``make ci``: slice through placement with its
       equivalence check, top through placement, constraint checks of both
       levels
   * - ``make record-b0``, ``make ci-b0``
     - the same for B0 and B1 (``ci-b0`` also lints B0's RTL, runs its
       benches, mutants and coverage and makes the A1 copies). ``make
       GRADE=b0`` with a target builds B0 in folders that end in ``_b0``.
   * - ``make record-c0``, ``make ci-c0``
     - the same for C0 and C1 (``ci-c0`` also lints C0's RTL, runs its
       benches, mutants and coverage and makes the A1 copies). ``make
       GRADE=c0`` with a target builds C0 in folders that end in ``_c0``.
   * - ``make GRADE=c0 eco-margin``
     - worst setup slack at SS at the endpoints of both metal changes
       (``ECO_MARGIN_DESIGN=a1`` for C1), in build/records_c0
   * - ``make regfile-model-cases``, ``make regfile-wrapper-cases``
     - the register file's model and C0's array wrapper on their good and bad
       cases in tests/cases (also in ``make ci``)
   * - ``make GRADE=1ghz`` and a target
     - that build, check, hand-off or record target on the 1.0 GHz grade,
       with its own settings and constraints, in build folders that end in
       ``_1ghz`` (build/flow_1ghz, build/eco_1ghz, build/own_checks_1ghz,
       build/handoff_1ghz, build/records_1ghz)
   * - ``make a1-stages``
     - both A1 changes and their equivalence checks, on the A0 databases of
       the build folder
   * - ``make handoff``
     - hand-off views and spare inventory of A0 and A1 in build/handoff
   * - ``make own-checks-slice own-checks-top``
     - the project's own sign-off scripts
   * - ``make mutant-proofs``
     - each listed slice mutant proved equal to the RTL with ``scan_en`` low
       (also in ``make ci``)
   * - ``make path-runs worst-paths``
     - sign-off slack and flat timing of the A0 layouts, and digests of their
       worst paths in build/records
   * - ``make -j3 hold-buffers``
     - the worst paths through every hold buffer of both levels, grouped, in
       build/records
   * - ``make bench-case-top bench-case-slice``
     - one run of each bench in the simulator from a zero start.
       ``make bench-case-shootdown-early``, ``bench-case-survivor7-top`` and
       ``bench-case-survivor7-slice`` run the bad inputs of tests/cases and
       fail.
   * - ``make spare-cases``
     - the spare check on the good and bad layouts of tests/cases/spares
       (also in ``make ci``)
   * - ``make model``
     - protocol model (outside CI, needs the rumur package)
