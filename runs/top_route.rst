.. ===========================================================================
.. top_route.rst  Top clock tree, routing and outline
.. ===========================================================================

===================================
Runs T3 and T4: top-level to GDS
===================================

Run T3 (commit 83d8a6f) took the top through the clock tree and routing on
the 189.97 um slice. The slices stay on the clock tree, so their insertion
delay (274 ps at SS in their views) is balanced against the top's registers,
and the LLB SRAMs are hung on the register tree after it is built.

Hold repair after global routing first added 3,327 buffers for 218 missed
ends, because it padded ends that already met the margin. Repairing only
missed ends brought the hold buffers from 8,738 to 5,555. The final layout
still ended at 58.3% of the top's own core, the excess being about 480 um2
of hold buffers, and hold at FF was thin.

Run T4 (commit a06ba6f) re-derived the outline for the 181.22 x 51.84 um
slice and for 56% at the end: the core is 216 um tall for four slices and
three 2.16 um channels, and the west column is 86.89 um wide. The die is
270.27 x 218.16 um, 1.24:1.

=========================  ==============  ==============
Figure                     T3              T4
=========================  ==============  ==============
Die (um)                   281.45x200.88   270.27x218.16
Setup WNS SS, placement    +91.2 ps        +68.4 ps
Setup WNS SS, final        +36.8 ps        +135.7 ps
Hold WNS FF, final         +2.2 ps         +6.4 ps
Setup WNS SS, sign-off     +43.5 ps        +139.7 ps
Hold WNS FF, sign-off      +4.8 ps         +5.9 ps
Final utilization          58.3%           55.9%
Hold buffers               5,555           4,847
Overflow, DRC markers      0, 0            0, 0
=========================  ==============  ==============

In T4 the slices' flops see the clock 2.9 to 7.5 ps before the top's mean
at SS and 10.0 to 14.4 ps after it at FF. The ratio of 1.24:1 is the
nearest that 56% allows with the slices stacked, since the height is set by
the slices and the width by the column's area.
