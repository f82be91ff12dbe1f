Stripe with clock gates, run 2
==============================

This run took the placed database of run ``stripe_gates_1`` through the
clock tree again with a new step after it, then routing, the port skew stage
and the final report, on 6 threads beside other builds. The step takes out
the latency balance's delay buffers ahead of the register tree, the one
nearest the root first, while the port registers' mean arrival in the
placement estimate lies more than half a buffer above 304.4 ps (release
1.2's routed 277.7 ps at SS and the 26.7 ps by which the estimate of release
1.1 lay above its routed figure)::

   tree built: 89 port registers, mean arrival 423.7 ps, farthest 53.0 ps from it
   delay buffer taken out: 89 port registers, mean arrival 400.3 ps, farthest 53.0 ps from it
   ...
   delay buffers taken out ahead of the register tree: 5, port registers' mean arrival 309.4 ps against 304.4

The gated branches then arrive later than the ungated registers, and the
repair after the tree inserted 4,252 hold buffers (978 in run
``stripe_gates_1``) and met setup at +45.6 ps at SS. Global routing had no
overflow, detailed routing ended with no violation after 48 minutes, and the
flow's final report read::

   final slow: setup WNS 38.0 TNS 0.0, hold WNS 30.5 TNS 0.0
   final fast: setup WNS 205.9 TNS 0.0, hold WNS 8.5 TNS 0.0

The port registers' mean arrival on the extracted layout was 288.2 ps at SS,
10.5 ps over release 1.2's 277.7 ps in the same measure, but they spread from
257.6 to 353.5 ps, 65.4 ps from their mean against 24.8 ps in release 1.2.
The late ones (``level_data[41]`` to ``[60]``, ``stripe``, ``level_valid``,
``test_bg`` and ``test_inv``) hang on leaf nets behind three of the post-tree
split buffers, the early ones behind one. With a third of the registers
behind clock gates, the register tree is sparser, its nets longer, and the
split of nets over 50 um adds levels unevenly. The port skew stage's Vt swaps
of eleven leaf buffers left them 57.9 ps from their mean, beyond sign-off's
50 ps.

The fix moves each port register more than 15 ps from the target to the
ungated leaf net within 60 um whose registers arrive nearest it, if that net
has fewer than 24 registers (``flow/lsf_stripe/port_skew.tcl``). On this
run's tree it moved 61 of the 89 port registers and left them within 15.9 ps
of their mean in the estimate, with no buffer added::

   start: 89 port registers, mean arrival 309.4 ps, farthest 55.2 ps from it
   port registers moved: 61: 89 port registers, mean arrival 308.2 ps, farthest 15.9 ps from it

.. list-table::
   :header-rows: 1

   * - figure
     - ``stripe_gates_1``
     - ``stripe_gates_2``
   * - delay buffers ahead of the register tree
     - 6
     - 1
   * - port registers' mean arrival, SS, estimate after the tree (ps)
     - 419.7
     - 309.4
   * - hold buffers of the repair after the tree
     - 978
     - 4,252
   * - setup WNS at SS (ps, flow)
     - +16.2 after the tree
     - +38.0 routed
   * - hold WNS at FF (ps, flow)
     - +11.6 after the tree
     - +8.5 routed
   * - port registers on the routed layout, SS (ps)
     - not routed
     - mean 290.1, 57.9 from it after the port skew stage

What failed or went unchecked
-----------------------------

The port register spread misses sign-off's 50 ps, so the run was not signed
off, and neither power nor the views were read. The move of port registers
was tried on this run's tree in a session of its own and goes into the flow
for the next run.
