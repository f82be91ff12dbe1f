Top routing, run 7
==================

This run rebuilt ``larch_lsf`` from its floorplan on the stripe's rewritten
hand-off views (the clock-to-output arcs 11 to 19 ps shorter than those of
run ``top_route_6``), with the spine's clock distributed by taps along the
trunk and a hold margin of 10 ps. It decided the top's clock structure.

Spine taps
----------

In run ``top_route_6`` the tree builder's tree over the whole spine left
leaf-level nets up to 136 um long. The spine root now drives a chain of
BUFx12 north and south along the trunk, one every 34.8 um. Each chain buffer
also drives a tap for the trunk's registers nearest to it, and the last one
in each head drives a tap for each quarter of the head, through repeaters at
most 40 um apart. The tree builder balances each of the 20 taps on its own
(``-clk_nets``), and no clock net of the spine then spans more than 38 um
from its driver, against 136 um before. The taps lay from 300 to 506 ps down
the chains at the slow corner, and 149 BUFx2 ahead of the nearer taps brought
all 20 within 18 ps of each other::

   clkbuf_tap_trunk_0                 40 registers, mean arrival 721.5 ps
   clkbuf_tap_trunk_north_4           72 registers, mean arrival 704.0 ps
   tap delay buffers: 149 in 17 rounds
   1 balance buffers ahead of clkbuf_spine_root: spine port registers (164) 6.1 ps from the stripes' port registers, were -14.5 ps

A first version compared each tap with the latest tap of each round and with
a bar of 6 ps. A delayed tap then overtook the latest, and 377 buffers in 24
rounds pushed every tap to 940 ps. The bar is now 12 ps, about half a
buffer, against the latest tap before any delay.

Figures
-------

The flow's final report gave setup +10.5 ps at SS and hold +2.2 ps at FF.
``signoff run`` without DRC, LVS and the bench checks (``build/signoff/top_route_7``)
failed only hold in shift mode at FF, by 2.5 ps from ``tst_si[50]`` to the
first flop of a spine chain, which the scan clock reaches through the other
leg of the clock mux. ``make clock-report CLOCK_LEVELS=top`` passed in all
nine sessions, but the spine's port registers were clocked 40.1 ps after the
stripes' at SS, where the estimate had put them 6.1 ps after.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_6``
     - ``top_route_7``
   * - longest spine clock net, driver to load (um)
     - 136
     - 38
   * - clock slew, worst pin of both levels, SS (ps)
     - 71.3
     - 51.0 (a register inside a stripe)
   * - port register skew, sign-off, SS (ps)
     - 37.4
     - 27.1
   * - stripe port registers less spine port registers, SS (ps)
     - 12.0
     - -40.1
   * - clock arrival at every register, SS (ps)
     - 618 to 765
     - 621 to 758
   * - setup WNS, sign-off (ps)
     - +27.7
     - +10.5
   * - hold WNS, sign-off (ps)
     - -1.4 (func, FF)
     - -2.5 (shift, FF)

Run ``top_route_8`` repairs the scan inputs' hold 10 ps beyond their budget
and balances the spine's port registers 25 ps ahead of the stripes' in the
estimate. Not run on this database: DRC, LVS and the bench checks.
