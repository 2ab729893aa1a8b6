.. ===========================================================================
.. slice_outline.rst  Slice outline for 56% and a 1.3:1 top
.. ===========================================================================

=====================================
Runs S4 and S5: slice outline changes
=====================================

Run S3 ended at 58.0% utilization against the specification's 56%, because
clock tree, hold repair and routing add 2.2 to 3.2 points after placement.
Run S4 (commit 50dc9f3) widened the core to 197.32 um at the same 45.36 um
height, sized from the routed run's own area, and ended at 55.65%. The
floorplan check's placement band moved to 52.3 to 53.3% with the measured
growth. The global route of S4 stopped with a few edges over the router's
track reserve that still had free tracks:

.. code-block:: text

   [INFO GRT-9010] ... all have free tracks

The gate was changed to let such a remainder through and to fail on any
other overflow, and detailed routing ended with no marker.

A 199.5 um slice made the top about 291 x 201 um, 1.45:1, against the
specification's 1.3:1. Run S5 (commit 7a15bb4) stands the slice 51.84 um
tall (184 rows) and 181.22 um wide for the same area. The SRAM row, pins,
grid, spares and chains follow the outline by query and needed no change.

========================  ============  ============  ============
Figure                    S3            S4            S5
========================  ============  ============  ============
Die (um)                  189.97x47.52  199.48x47.52  181.22x51.84
Setup WNS SS, sign-off    +53.8 ps      +47.0 ps      +59.7 ps
Hold WNS FF, sign-off     +8.6 ps       +9.0 ps       +6.7 ps
Final utilization         58.0%         55.65%        55.53%
Hold buffers              1,962         2,315         2,040
DRC markers               0             0             0
========================  ============  ============  ============

S5 ends at 55.5%, half a point under 56%, because it needed fewer hold
buffers than S4. A core 1.5 um narrower would reach 56.0% but moves the
placement band again, so it was left.
