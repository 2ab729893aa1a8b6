.. ===========================================================================
.. outline_13.rst  Both outlines for a 1.3:1 top
.. ===========================================================================

==========================================
Runs S6, T6 to T8: the top at 1.30:1
==========================================

The A0 top of run T5 was 270.27 x 218.16 um, 1.24:1, against the
specification's 1.3:1. Its height was set by four slices 51.84 um tall. The
outline was derived again on the 2.16 um grid (see the specification,
section Outline): the slice stands 49.68 um tall and 188.406 um wide, and
the top becomes 276.588 x 212.76 um, 1.300:1, with the column 86.022 um
wide. Run S6 (commit d5045ad) built the slice and runs T6 to T8 the top on
it. The floorplan check in CI now holds the top to 1.27 to 1.33, each
channel to 10 um and each die to its area goal. On the T5 placement it
fails as it should:

.. code-block:: text

   FAIL  aspect ratio       1.239:1, band 1.27-1.33

The first placement of T6 failed the spare check, since the grid of spare
groups left out the rows of the new 4.32 um margin above the last slice:

.. code-block:: text

   FAIL  spares             180 groups, 3.35% of cell area, farthest cell 87.7 um

Grid points under a macro may now move above it, and never out of the
core. The farthest cell is then 14.3 um from a group. The slice placement
is unchanged by this.

T6 met timing in the top alone but failed flat timing across the hierarchy
on one path, from ``scan_in[19]`` to the spare flop that starts its chain:

.. code-block:: text

   FAIL  flat timing func SS: setup WNS 60.9 ps TNS 0.0 ps, hold WNS -4.7 ps TNS -4.7 ps
   FAIL  flat timing func FF: hold WNS -4.2 ps TNS -4.2 ps

The port budgets refer to the register nearest the mean clock arrival. With
the slices' own registers counted, that register is clocked earlier than in
the top alone, so every clk input reads its hold up to 11 ps worse flat. T7 raised the hold margin of the whole top from 10 to
20 ps. It took 10,681 hold buffers and ended global routing at 57.7%, so it
was stopped there. T8 (commit 414c68b) keeps the margin at 10 ps and lets
the layout branch of the functional constraints repair every clk input
against data 12 ps earlier. That passes flat timing.

The table compares the runs. Sign-off figures are from ``signoff run
--only timing`` (T6) and ``--only slack`` (S6, T8) on these layouts.

=========================  ==============  ==============  ==============
Figure                     S6 (slice)      T6 (top)        T8 (top)
=========================  ==============  ==============  ==============
Die (um)                   188.41x49.68    276.59x212.76   276.59x212.76
Setup WNS SS, placement    -14.9 ps        +24.2 ps        +24.2 ps
Setup WNS SS, global rte   +24.9 ps        +88.9 ps        +33.8 ps
Setup WNS SS, final        +50.3 ps        +123.7 ps       +49.9 ps
Hold WNS FF, final         +8.9 ps         +0.0 ps         +2.0 ps
Setup WNS SS, sign-off     +52.7 ps        pass            +69.9 ps
Hold WNS FF, sign-off      +7.8 ps         +1.2 ps         +4.3 ps
Flat hold WNS, FF          +8.9 ps         -4.2 ps         +5.2 ps
Final utilization          55.3%           56.0%           56.4%
Hold buffers               2,010           6,195           7,188
Overflow, DRC markers      0, 0            0, 0            0, 0
=========================  ==============  ==============  ==============

The slice's placement WNS is a ``scan_en`` input path that the layout branch
times as a plain input, and the tree repair clears it. The PDE hit-vector
registers keep +463.2 ps in the final slice, which leaves the 150 ps kept
for A1. In T8 the hold buffers on the clk inputs cost setup on the L2 fill
inputs, whose worst path now carries five buffers and has +49.9 ps. The
final figures of the A0 database come from the clean ``make signoff`` run
recorded in signoff_a0.rst.

=====================================================
Run T9: IR drop at the slices' centers
=====================================================

The first clean ``make signoff`` of T8 (commit 414c68b) passed the slice
and failed the top on ir alone:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 603 s
           fail drop/VDD: 2.3169 % (at most 2), 16.2 mV at u_slice0 (181.305, 182.094)
           fail drop/VSS: 2.3986 % (at most 2), 16.8 mV at u_slice0 (181.305, 181.71)

The worst node was the same in all four slices, at the slice's center
line. The current map shows why: the analysis feeds each slice's 36 mA into
its nine M6 supply pins at x = 181.305 um, 2.5 mA a pin, and the current
runs 4.05 um along M6 to the nearest M7 strap at 177.25 um. In T5 the
nearest strap was 1.3 um from the slice's center, which gave 1.73%. Run T9
(commit 1afa970) moves the M7 offset from 2.7 to 6.417 um, so that a VDD and
a VSS strap stand 0.33 um either side of the center line. The new grid left
one M7 edge one track over its adjusted capacity with free tracks, which the
top's route gate now lets through as its comment always said.

=========================  ==============  ==============
Figure                     T8              T9
=========================  ==============  ==============
IR drop, worst rail        2.40%           0.69%
Setup WNS SS, final        +49.9 ps        +69.6 ps
Hold WNS FF, final         +2.0 ps         +3.9 ps
Flat setup / hold          +60.9 / +5.2    +60.9 / +3.9 ps
Final utilization          56.4%           56.1%
Hold buffers               7,188           6,026
=========================  ==============  ==============
