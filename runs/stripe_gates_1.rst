Stripe with clock gates, run 1
==============================

This run was the first full flow of the release 1.3 stripe, from the RTL with
the 31 new clock gates (41 in all) to the clock tree, on 6 threads in a
development build folder. Synthesis gave 36,924 cells with 13.1% SLVT, and
the fixed core of the release gave the floorplan of release 1.2 byte for
byte, at 54.2% utilization.

The clock tree builder now sees 41 clock gates and a register tree of 967
sinks, where release 1.1 had 10 gates and 3,188 sinks on its register tree.
Its latency balance delays every branch to the latest gated branch, and it
inserted 31 delay buffers, six of them in a chain ahead of the register
tree's root (release 1.1: 2 in all)::

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 31 delay buffers

The port registers' mean arrival at SS in the placement estimate after the
tree was 419.7 ps, against 302.9 ps in the same estimate of release 1.1,
whose routed figure was 276.2 ps. A stripe with that tree would reach the
SoC's facing registers about 117 ps later than release 1.2 does, against
the 10 ps that the release allows. The repair after the tree met setup at
+16.2 ps and hold at +11.6 ps at FF with 978 hold buffers.

The run was stopped after the clock tree. Run ``stripe_gates_2`` takes the
delay buffers ahead of the register tree out again after the tree, down to
the port registers' arrival of release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rebuild in run ``signoff_5``)
     - ``stripe_gates_1``
   * - clock gates
     - 10
     - 41
   * - register tree sinks
     - 3,188
     - 967
   * - delay buffers of the latency balance
     - 2
     - 31, six ahead of the register tree
   * - port registers' mean arrival, SS, estimate after the tree (ps)
     - 302.9
     - 419.7
   * - setup WNS at SS after repair (ps, flow)
     - +57.0
     - +16.2
   * - hold WNS at FF after repair (ps, flow)
     - +9.5
     - +11.6

What failed or went unchecked
-----------------------------

The port register arrival would have missed by about 117 ps, so the run went
no further than the clock tree, and nothing after it was measured.
