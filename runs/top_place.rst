.. ===========================================================================
.. top_place.rst  First top placement on the real RTL
.. ===========================================================================

=================================
Run T2: first top-level placement
=================================

The top (37,803 cells after synthesis) was placed with the slices as hard
blocks, using the routed slice's slow view. The west column was sized from
the top's own area at 56% of its core less the four slice footprints.

The first run read -349 ps. The path ran from the ``scan_en`` port through a
chain of buffers into some 10,000 scan-enable pins. The layout flow leaves
``scan_en`` free, so that shift paths get hold repair, and it was timed as if
it switched every cycle. The layout-only branch of the functional SDC now gives
it an eight-cycle setup window, because the tester spaces shift and capture
by its 10 ns cycle. Sign-off holds ``scan_en`` at 0 by case analysis and never
sees that exception.

=========================  ============  ============
Figure                     First run     Final run
=========================  ============  ============
WNS at placement (SS)      -349 ps       +115.9 ps
TNS                        n/a           0
Worst path                 scan_en tree  LLB slot count to push ready
Utilization (own core)     n/a           55.3%
Die                        n/a           281.45 x 200.88 um
=========================  ============  ============

Every port met its budget. The slices' budget on the top's side (706 ps) was
missed by 66.9 ps behind ``u_slice3/req_ready``, while the whole path kept
+134.6 ps because the slice uses about 250 ps of its 470 ps. The outline is
1.40:1, above the specification's 1.3:1, because the slice widened to 189.97
um. Clock tree and routing were not run.
