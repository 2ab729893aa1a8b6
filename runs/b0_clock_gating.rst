.. ===========================================================================
.. b0_clock_gating.rst  Clock gates added for B0 and why
.. ===========================================================================

==================
Clock gating of B0
==================

1 Design
========

B0 gates the clocks of six register groups that release 1.0 clocks every
cycle, one in the slice and five at the top. Each group keeps its value
unless an enable holds, and each gate is a ``ptw_clock_gate`` with its test
enable on ``scan_en``, written as the existing gates are. A gated register
loads the same value in the same cycle as in release 1.0. Where the exact
load condition is too late for a gate, the gate opens on a wider condition
taken from flops, and the register's own select is kept below the gate.
Two of the groups take a synchronous reset (the PLRU bits and the LLB sector
valid bits), and their gates have the reset in the enable. Release 1.0 keeps
every reset flop on an ungated clock (block specification, Clocking), so
this is a change of rule for B0.

The changed modules are copies under ``rtl/b0`` with their release names,
listed in ``rtl/b0/sources.mk`` and in the B0 design files. The release
sources are unchanged.

2 Method
========

Each candidate group's enable was counted in every cycle of a whole bench
run, with a bound probe module compiled beside the locked bench in the
simulator (registers starting at zero). The power runs are ``test=hits`` for
the slice and ``test=workload`` for the top. The random runs of both benches
were counted as well.

The saving is estimated for the power run as flops x 0.95 uW x (1 - share),
where 0.95 uW is the clock-pin power of an ungated flop at 850 MHz. The
gates' own clock pins and the tree buffers that a closed gate stops are not
counted. These are estimates from activity alone, and no power analysis of
B0 has been run.

3 Slice
=======

The slice gains one gate, on the PDE cache's pseudo-LRU array (``u_pde``,
``u_plru_gate``). Its enable is the LRU touch or the slice reset, taken from
the S3 flops and ``hit_vec`` through a few gates. The hits run is 581
cycles, of which 33 are reset, so reset is a large part of its share.

The share of cycles with the enable high is given below for each run.

================  ======  =====  ==========================  ======  ==========  ==========  ==============
Group             Module  Flops  Enable                      hits    random 1    random 2    Saving (hits)
================  ======  =====  ==========================  ======  ==========  ==========  ==============
PLRU bits         pde     384    ``touch | ~rst_n``          11.7%   6.0%        6.0%        0.32 mW
================  ======  =====  ==========================  ======  ==========  ==========  ==============

One gate covers the whole array. The touches of the hits run all fall in one
eighth of the sets, so eight gates split by set would save about 0.02 mW more
there, for seven more gates on the slice's tree.

4 Top
=====

The top gains 35 gates in five groups. The table gives the share of cycles
with the enable high in the workload run and in the three random runs
(``random 4`` is ``+seed=4 +llb_off``), and the saving in the workload run.
The share of a group with several gates is the mean over its gates.

===========================  ==============  =====  =====  ========  ========  ========  ========  =======
Group                        Module          Flops  Gates  workload  random 1  random 2  random 4  Saving
===========================  ==============  =====  =====  ========  ========  ========  ========  =======
Request IDs, per entry       ptw_mst         576    24     6.3%      3.5%      3.6%      3.5%      0.51 mW
Walker responses, per slice  ptw_completion  268    4      0.5%      12.7%     12.1%     11.2%     0.25 mW
Response output, per port    ptw_core_port   212    4      35.8%     2.0%      2.5%      1.8%      0.13 mW
Sector valid bits            ptw_llb         128    1      14.3%     15.2%     20.1%     16.0%     0.10 mW
Check stage, per lane        ptw_llb         346    2      72.1%     6.3%      9.3%      6.4%      0.09 mW
===========================  ==============  =====  =====  ========  ========  ========  ========  =======

The estimate for the top is 1.09 mW, and for the slice 0.32 mW.

The enables are as follows.

=================  ==============================================================================
Group              Enable
=================  ==============================================================================
Request IDs        ``id_load``, a write into the entry from either lane (free entry or merge hit)
Walker responses   ``rsp_load``, an entry above level 1 for that slice in a check stage
Response output    ``queue_count != 0``
Sector valid bits  ``~rst_n | llb_flush | fill_busy | (|inval_valid)``
Check stage        ``t_move``
=================  ==============================================================================

The walker responses and the response output use wider enables than their
loads. The exact response select passes through the leaf check, and the
port's pop depends on ``core_rsp_ready``, an input with a 588 ps budget.
The sector valid bits open for a whole fill (``fill_busy``) rather than for
``fill_write``, which keeps ``fill_bad``, the line that A1 change 2 rewrites,
off the enable. In the workload run the ports 2 and 3 carry no traffic, so
their gates stay closed and ports 0 and 1 show 71.6%.

5 Enable timing
===============

A gate's clock pin arrives up to 200 ps ahead of its flops, so each enable was
kept to flops and short logic. The deepest is the sector valid enable, because
``inval_valid`` passes through the LLB tag compare (40 bits) and the leaf
check in the completion stage. It should be the first gate enable to check in
the B0 timing reports. The request ID enable contains ``free_first`` and
``free_second``, as the payload gate enable of the same entry already does.

6 Groups left ungated
=====================

The groups below were examined and left as they are.

===============================  =====  ======================================================================
Group                            Flops  Reason
===============================  =====  ======================================================================
PDE ``hit_vec`` and way words    176    Loaded every cycle, and ``hit_vec`` is held by A1 change 1
S2 and S3 words (ptw_slice.sv)   196    Loaded every cycle, with no hold condition
Response fields (ptw_slice.sv)   48     Loaded every cycle
Fault tag (ptw_slice.sv)         5      Too small to pay for a gate
ULC compare and hit registers    122    Loaded every cycle
LLB tag stage                    138    Loaded whenever the stage is free, 99% and 97% on the workload
MST lane, dispatch, head         1,086  Gated already, on enables high 82%, 96% and 100% on the workload
Event counters (ptw_regs)        128    Enables high 79% (walks) and 67% (LLB hits) on the workload, see below
Response hold (ptw_regs)         33     Loads on an APB access only, see below
Shootdown command (ptw_inv_seq)  50     Gated already, open while idle
===============================  =====  ======================================================================

The MST lane, dispatch and head registers and the shootdown command load
whenever their stage is free, valid or not. A narrower enable would change
what they hold while idle, so B0 leaves them as they are. ``ptw_regs`` is
rewritten by A1 change 2, and gating it would need a B1 copy of that patch as
well. Its counters would save little on the workload in any case. The
memory queue is mostly gated already and holds A1 change 2's lines, so it
was not changed.

Two wider enables were measured and rejected. The request IDs behind lane
valid and entry mergeable would be open 80.1% of the workload, and the walker
responses behind the check stages' valid bits alone 39.5%.

7 A1 changes
============

The PDE compare, the hit term and ``hit_vec`` in ``rtl/b0/ptw_pde_cache.sv``
are as in release 1.0. ``eco/b1/change1_shared_pde.patch`` is A1 change 1
with its ``ptw_pde_cache`` hunk made against the B0 copy and its design file
hunk naming ``designs/ptw_slice_b0.json``. The other hunks are unchanged.
It applies without fuzz to a copy of the project, and the patched B0 module
differs from the patched release module only by the PLRU gate. Change 2
applies to the B0 copy unchanged, since it touches no module that B0 changes.

With both patches applied, the B0 sources lint clean and every run of both
patched benches passes in the simulator (12 slice and 12 top runs).

8 Checks
========

The locked benches and mutants were run on the B0 RTL with the commands
below, one after the other.

.. code-block:: text

   signoff run signoff/ptw_slice_b0.toml --only lock,design,bench,mutants -j 4 --out build/signoff/b0_rtl_slice
   signoff run signoff/korat_ptw_b0.toml --only lock,design,bench,mutants -j 4 --out build/signoff/b0_rtl_top

Both ended with SIGNOFF PARTIAL, every check that ran having passed. The
results are as follows.

=========  =====  ==============  =====================  =====================  ==============================
Level      Lock   Bench           Mutants, all           Mutants, control       Figure
=========  =====  ==============  =====================  =====================  ==============================
Slice      pass   10 of 10 runs   29 of 30, 96.7%        20 of 20, 100%         bench_pde_hit_cycles 4
Top        pass   12 of 12 runs   29 of 30, 96.7%        20 of 20, 100%         bench_walks_per_100_cycles 200
=========  =====  ==============  =====================  =====================  ==============================

Each level has one survivor, the same mutant as release 1.0's survivor of
that level (runs/bench_runs.rst), in a module that B0 does not change.

.. code-block:: text

   slice, survivor 29: rtl/ptw_slice.sv:399: bit 1 of 'walker_level[rsp_walker]' stuck at 1, in the logic of u_ulc.fill_l3
   top, survivor 6:    rtl/ptw_slice_maint.sv:63: the value after 'MODE_ROW: begin' inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_maint.from_inv

Verilator lint (``-Wall`` with ``lint/waivers.vlt``, top ``korat_ptw``) is
clean on the B0 file set.

As a further check, the contents of every gated register were hashed each
cycle in release 1.0 and in B0, in the simulator, for the top runs
``test=workload`` and ``test=random +seed=1`` and the slice runs
``test=hits``, ``test=random +seed=1`` and ``test=inval_busy``. The hashes
are equal in every run.

9 Not run
=========

Synthesis, layout, gate-level simulation, equivalence and power analysis of
B0 were not run. Whether synthesis keeps all 36 gates and whether the
enables meet setup at the gates is therefore open, and the savings above
remain estimates.
