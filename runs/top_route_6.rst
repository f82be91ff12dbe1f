Top routing, run 6
==================

This run rebuilt ``larch_lsf`` from its floorplan to the GDS on the views of
stripe run ``stripe_eco_1``, with a clock distribution of the flow's own,
placement settings that keep the spine's cells out of the stripes, and hold
repaired against the ports' own budgets. It ran at commit 07a2a86, with a hold
margin of 5 ps, and decided the placement and the clock roots of run
``top_route_7``.

Placement
---------

Run ``top_route_5`` left 142 cells more than 20 um inside the stripes after
global placement (157 by the earlier count, which included cells added by its
timing repair). Most of them were inverters and buffers between the link's
response registers in the north head and the stripes' status pins beside the
trunk, 30 to 40 um inside ``u_stripe2``. Placement blockages over the stripes
changed nothing, since the placer already treats the stripes as full. The log
showed the cause::

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.216718, HPWL increase: 25.1465%.
   [WARNING GPL-0999] Revert to iter:  613 overflow: 0.199 HPWL: 119353843

The timing-driven repair at an overflow of 0.29 made placement diverge, and
the placer went back to a state with 20% of the cell area still overlapping
the stripes. A region for the spine's cells was tried too and left 67 cells
that deep. Without the timing-driven mode, placement converged with none,
but its netlist then had no buffer trees, and repair turned the reset and
scan enable nets into chains of 30 buffers, 2 ns long, which global routing
could not route. The flow now keeps the timing-driven mode with its last
repair left out (``-timing_driven_net_reweight_overflow {79 64 49}``), without
the routability mode, and with a target overflow of 0.05. Seven cells remain
more than 20 um inside a stripe, and the legalizer, allowed 100 um, moves
them. The step that moved cells out of the stripes by script is removed.

The wires along the west die edge in ``runs/top_routed.png`` of run
``top_route_5`` were one chain of the spine's reset distribution, from
``u_spine.u_reset_sync.reset_n`` down the trunk to the field return's
registers at the west end of the south head. Repair had placed its buffers
``wire2962`` to ``wire2968`` in the 6 um gap between ``u_stripe0`` and
``u_stripe1``, and ``wire3980`` and ``wire3979`` at x = 2 um, the nearest
rows to Steiner points over ``u_stripe1``, and the router followed them. The
floorplan now cuts the rows of both gaps back to the trunk, so repair's
buffers land in the trunk or the heads. The routed picture of this run has no
wire in the gaps or along the die edges.

The trunk was 12.042 um wide, 223 sites, over the specification's 12 um for
the channels, because the floorplan rounded its east edge up. It is now 222
sites, 11.988 um, and the eastern stripes stand at x = 155.844 um.

Clock distribution
------------------

The clock pins moved to the middle of the north edge above the trunk, and the
clock mux to the trunk between the stripes' clock pins. The mux drives two
equal roots. The stripe root drives one branch north and one south, each
102 um with BUFx12 at most 35 um apart, to a junction beside each pair of
stripe clock pins. In this run the spine root drove one tap with all 1,257
spine registers, below which the tree builder built its tree, and four
buffers ahead of the spine root brought the spine's port registers to 3 ps
of the stripes' at SS in the placement estimate.

Sign-off's port register skew fell from 110.3 to 37.4 ps, and setup passed.
The project's clock report failed on five leaf buffer inputs, up to 71.3 ps
of slew at SS::

   FAIL: 5 clock pins over 60 ps of slew, worst 71.3 ps at clkbuf_leaf_56_clknet_spine/A

The spine's registers lie along the whole trunk as well as in the heads, and
the tree builder's H-tree over that outline stopped after three levels, so
its lowest nets joined up to 13 leaf buffers across 136 um. Deeper trees
(``-num_static_layers``, a fanout limit of 4 to 8) left nets as long. Run
``top_route_7`` gives the spine a chain of taps along the trunk instead.

One scan path inside the spine missed hold by 1.4 ps at FF with the flow's
hold margin of 5 ps, so the margin is 10 ps from run ``top_route_7`` on.

Figures
-------

``signoff run`` without DRC, LVS and the bench checks (``build/signoff/top_route_6``)
and ``make clock-report CLOCK_LEVELS=top``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_5``
     - ``top_route_6``
   * - cells more than 20 um inside a stripe after global placement
     - 142
     - 7
   * - setup WNS, sign-off (ps)
     - -3.4
     - +27.7
   * - hold WNS, sign-off (ps)
     - +10.9
     - -1.4 (one scan path, FF)
   * - port register skew, SS (ps)
     - 110.3
     - 37.4
   * - clock slew, worst top pin, SS (ps)
     - 46.6
     - 71.3 (leaf buffer inputs)
   * - spine and stripe port registers apart, SS (ps)
     - 47.4
     - 12.0
   * - static drop, VDD (%)
     - 1.29
     - 1.30

Not run on this database: DRC, LVS, the bench checks, flat timing and memory
paths.
