.. ===========================================================================
.. slice_route.rst  First slice run to GDS
.. ===========================================================================

==============================
Run S3: slice to GDS and views
==============================

The slice with 24 ULC entries (commit a68ee4b) was taken from placement
through the clock tree, routing, GDS and its three timing views (commit
b331022). The 24-entry RTL grew the cells from 2,102 to 2,497 um2, so the
first placement read 60.2% and the floorplan check stopped it. The outline
was derived again at the planned height, 189.97 x 47.52 um.

The first global route overflowed on 3,654 tracks, mostly below
``u_pde_tag1``, and reached zero after the router's extra iterations.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 3654 tracks on 1931 gcell edges
   [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.

Two faults were found and fixed. The buffer that hangs each SRAM on the
register tree copied the leaf's BUFx4 and gave 89 ps of delay and 105 ps of
slew into the 25 fF clock pin, so it became a BUFx12. Sign-off's
``electrical:port_buffers`` failed on ``scan_out[3]``, which the stitch had
wired straight from a flop that also drives logic.

=========================  =========  ==========  ===========  ==========  ========
Stage                      Setup SS   Hold FF     Overflow     DRC         Util.
=========================  =========  ==========  ===========  ==========  ========
placement                  +83.1 ps   n/a         n/a          n/a         54.7%
clock tree, repaired       +29.5 ps   +9.9 ps     n/a          n/a         56.9%
global route, repaired     +25.5 ps   +11.9 ps    0            n/a         57.5%
final, extracted           +48.6 ps   +8.0 ps     0            0           57.5%
sign-off slack             +53.8 ps   +8.6 ps     n/a          n/a         58.0%
=========================  =========  ==========  ===========  ==========  ========

The final layout holds 16,707 cells, 1,962 of them hold buffers, and 2,733
um2 of cells. Only ``slack`` and ``electrical`` of the sign-off ran here.
The final utilization of 58.0% misses the specification's 56%, and the
outline is widened in the next run.
