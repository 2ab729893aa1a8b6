.. ===========================================================================
.. a1_eco.rst  A1 changes on the A0 layouts
.. ===========================================================================

==================================
Runs E1 and E2: the A1 changes
==================================

Both changes ran as scripted stages (``make eco-slice eco-top``) on the A0
databases of commit 1afa970, built in a build folder of their own with the
same inputs as the clean sign-off of that commit. Each reads the A0 database
after fill, rewires spare cells, destroys the wires of the touched nets,
routes them again incrementally and hands the result to the flow's own
report and GDS steps. No cell was added, moved, resized or removed.

Run E1, change 1 on the slice
=============================

Four spare OR2 gates put the shared bit of each tag way into its ASID
match. The detailed router ended with no violation after three iterations.

==========  ================  =================  ==============  ===========================================
Way         Instance          Cell               Location (um)   Function
==========  ================  =================  ==============  ===========================================
0           spare_20_or2x2    OR2x2_ASAP7_75t_R  70.58, 19.04    way_asid_match[0] or tag bit 30, 5.1 um
1           spare_36_or2x2    OR2x2_ASAP7_75t_R  83.32, 23.89    way_asid_match[1] or tag bit 62, 10.3 um
2           spare_35_or2x2    OR2x2_ASAP7_75t_R  70.58, 30.91    way_asid_match[2] or tag bit 30, 10.4 um
3           spare_21_or2x2    OR2x2_ASAP7_75t_R  84.29, 18.77    way_asid_match[3] or tag bit 62, 14.7 um
==========  ================  =================  ==============  ===========================================

The distance is that from the gate to the AND of the hit term that it
feeds. The nets rerouted are the four ``way_asid_match`` nets, the four tag
SRAM outputs (``_04016_``, ``_04048_``, ``_04208_``, ``_04240_``), the four
new nets ``eco_shared_match_0`` to ``_3`` and the tie nets of the four spare
groups. The change uses 4 gates in the slice, 16 on the die.

Run E2, change 2 on the top
===========================

The script finds every net it taps from the registers that the RTL names
and checks each gate between them. It takes both flops from ungated ``clk``
leaves and adds spare buffers on the poison input until its hold at the
fast corner clears 15 ps, which took three (+27.6 ps).

================  ====================  ==============  =====================================================
Instance          Cell                  Location (um)   Function
================  ====================  ==============  =====================================================
spare_3_sdfhx1    SDFHx1_ASAP7_75t_R    69.47, 10.12    fill_poison register, D from l2_fill_poison
spare_47_nand2x1  NAND2x1_ASAP7_75t_R   47.84, 63.59    fill_bad, NAND of the two QN outputs
spare_47_nor2x1   NOR2x1_ASAP7_75t_R    47.84, 62.51    ev_poison, NOR of not fill_accept and not poison
spare_135_sdfhx1  SDFHx1_ASAP7_75t_R    14.50, 168.34   POISON register
spare_120_or2x2   OR2x2_ASAP7_75t_R     11.39, 151.34   not access or not STATUS address
spare_135_or2x2   OR2x2_ASAP7_75t_R     11.88, 168.34   not write or not wdata[0]
spare_135_nor2x1  NOR2x1_ASAP7_75t_R    10.64, 168.34   poison_clear
spare_136_nor2x1  NOR2x1_ASAP7_75t_R    29.59, 168.34   POISON kept unless cleared
spare_136_or2x2   OR2x2_ASAP7_75t_R     29.92, 168.34   kept or ev_poison
spare_135_and2x2  AND2x2_ASAP7_75t_R    11.56, 168.34   POISON input, cleared by reset
spare_120_nor2x1  NOR2x1_ASAP7_75t_R    10.96, 151.34   STATUS address and POISON
spare_105_or2x2   OR2x2_ASAP7_75t_R     10.85, 148.91   read word bit 0 or STATUS POISON
spare_3_bufx2     BUFx2_ASAP7_75t_R     68.66, 10.12    hold delay on l2_fill_poison
spare_4_bufx2     BUFx2_ASAP7_75t_R     82.38, 13.63    hold delay on l2_fill_poison
spare_18_bufx2    BUFx2_ASAP7_75t_R     68.93, 27.41    hold delay on l2_fill_poison
================  ====================  ==============  =====================================================

That is 15 cells: 10 gates, 2 flops and 3 buffers. The nets rerouted are
``l2_fill_poison``, the QN nets of ``fill_error_q``, ``request_hold[0]``,
``request_hold[14]`` and the two spare flops, the nets that the script taps
(``net1789``, ``net3409``, ``net4176``, ``_28511_``, ``_28515_``,
``_28517_``), 14 new nets named ``eco_*`` and the tie nets of eight spare
groups. The detailed router ended with no violation.

Timing before and after
=======================

The table gives the flow's final reports (extracted, SS and FF) and, for the
slice, the sign-off command's slack check on the A1 layout.

=========================  ==============  ==============  ==============  ==============
Figure                     Slice A0        Slice A1        Top A0          Top A1
=========================  ==============  ==============  ==============  ==============
Setup WNS SS, final        +50.3 ps        +50.3 ps        +69.6 ps        +69.6 ps
Hold WNS FF, final         +8.9 ps         +8.9 ps         +3.9 ps         +3.9 ps
Hit-vector slack, final    +463.2 ps       +390.7 ps       -               -
Setup WNS SS, sign-off     +52.7 ps        +52.7 ps        +81.8 ps        +82.2 ps
Hold WNS FF, sign-off      +7.8 ps         +7.8 ps         +1.1 ps         +1.1 ps
=========================  ==============  ==============  ==============  ==============

Change 1 costs the hit-vector registers 72.5 ps of the 150 ps kept for it.
Both A1 layouts were proved equal to their patched RTL by the equivalence
check. The top's proof runs with both clocks and the pulse guard off, and
takes the A0 synthesis stages as hints beside the A1 ones, because the routed
netlist is the A0 synthesis with the change. An earlier job with resets, the
crossing guard and the A1 stages alone ran out of its budget at 1,511 s with
no answer, and this one ends EQUIVALENT in about four minutes.

Whole sign-off runs of both A1 levels on these databases gave the figures
that runs/signoff.csv records. The slice gave SIGNOFF PASS. The top passed
29 checks and failed crossings alone, because its entry for the POISON
crossing named ``u_regs.poison``, which the routed netlist calls
``spare_135_sdfhx1``:

.. code-block:: text

   SIGNOFF PASS ptw_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL korat_ptw_a1 (not signed off): 29 passed; failed: crossings; not applicable: antenna, rebuilt, faults, record
   fail qualified/u_regs.request_hold#2: u_regs.poison: matches no crossing that an earlier entry has not taken

With the entry naming the spare flop, crossings passed 9 of 9 in a run of
its own. The own checks passed on both A1 layouts, with flat hold at FF of
+8.9 ps in the slice and +3.9 ps across the top, as in A0. The GDS
comparison below M1 passes at both levels:

.. code-block:: text

   PASS  gds xor: 16 layers below M1 identical (2 not in layer map (31/0 235/0), 6 placements of 1 cells without GDS, 23 s)
   PASS  gds xor: 16 layers below M1 identical (2 not in layer map (31/0 235/0), 27 placements of 2 cells without GDS, 96 s)

The cells without GDS are the SRAM macros, for which the platform ships no
layout, so the comparison does not reach inside them. It failed, as it should,
against a copy of the A0 slice with one inverter moved by one site
(differences on 14 layers below M1).
