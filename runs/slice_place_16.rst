.. ===========================================================================
.. slice_place_16.rst  First slice placement, 16 ULC entries
.. ===========================================================================

======================================
Run S1: first slice placement (16 ULC)
======================================

The first full slice (commit f3055ea, 16 upper-level cache entries) was
synthesized at SS and placed on a 174.69 x 47.52 um outline derived from its
own area at 56% utilization.

Timing met at placement, but the worst path started at the ``rst_n`` port.

.. code-block:: text

   Group            Worst endpoint                        Slack
   port inputs      rst_n -> u_pde.plru[375]              40.1 ps
   port outputs     inv_ready                             99.2 ps
   reg to reg       rsp_walker[0] -> g_entry[9].valid    178.5 ps
   hit vector       u_pde.hit_vec[0]                     507.8 ps

The reset port fanned out to about 3,400 flops within its 470 ps share of the
slice budget, and ``inv_ready`` was combinational from the walkers. Both were
fixed in the RTL (commit a68ee4b): the reset is registered once at the slice
entry, and ``inv_ready`` comes from a flop. The synthesized size (10,678 cells
against 22,000 planned) set ``ULC_ENTRIES`` to 24, the top of its range.

=====================  ==========  ==========
Figure                 S1          S2
=====================  ==========  ==========
ULC entries            16          24
Synthesized cells      10,678      12,543
WNS at placement       +40.1 ps    +83.1 ps
``rst_n`` path         +40.1 ps    +208.5 ps
Hit-vector slack       507.8 ps    481.4 ps
=====================  ==========  ==========

Clock tree and routing were not run in S1.
