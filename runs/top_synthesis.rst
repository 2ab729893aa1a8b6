.. ===========================================================================
.. top_synthesis.rst  Top-level size and timing at synthesis
.. ===========================================================================

===================================
Run T1: top-level size at synthesis
===================================

The first synthesis of ``korat_ptw`` with the slices as hard blocks (commit
c51cac1) gave 48,788 top cells, 10,499 of them registers, against 17,000
cells planned, and met 1,176 ps only by the synthesis estimate with 2 ps to
spare.

.. code-block:: text

   Note: [FLOW-040] 48788 cells, 10499 of them registers, area 27291.0;
   the clock of 1176 ps is met with 2 ps to spare

The plan counted the shared units from their flop estimate alone. The
miss-status table's 24 entries with two write lanes, the memory queue's
stored entry words and the four-deep response queues dominated. Two RTL
rounds kept every function and changed the implementation: the memory queue
checks a fill from its fill register and keeps compare words only for
atomics, the table shares one entry read among the slices, registers its
merge decision and its completions and banks its entries by lane, and the
response queues are two deep.

Synthesis also trades all spare time for area, so every build ended within a
few picoseconds of the period. It now aims at 94.5% of the period.

========================  ==========  ==========  ==========  ==========
Figure                    c51cac1     871dd76     96d7cfd     + aim
========================  ==========  ==========  ==========  ==========
Top cells                 48,788      40,943      37,803      37,860
Registers                 10,499      9,501       9,944       9,944
Estimated slack           +2 ps       +3 ps       +2 ps       +66 ps
========================  ==========  ==========  ==========  ==========

The top remains over twice its planned size, and the specification's
estimate is corrected in the plan. The sign-off size bar (1.5 times the
34,000-cell ceiling) is met.
