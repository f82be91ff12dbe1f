Top routing, run 8
==================

This run repeated run ``top_route_7`` from its placement with two answers to
its misses, at commit a8c0b24, the commit of the clean ``make signoff`` run.

* The scan inputs' hold is repaired 10 ps beyond their budget in the flow's
  constraints, since ``tst_si[50]`` missed hold by 2.5 ps at FF in shift mode.
* The spine's port registers are balanced 25 ps ahead of the stripes' in the
  placement estimate. Routing had moved them 34 ps later against the stripes'
  in run ``top_route_7``, to 40.1 ps behind them at SS::

     1 balance buffers ahead of clkbuf_stripe_root: spine port registers (164) -10.1 ps from their place, were 10.5 ps

The flow's final report gave setup +17.9 ps at SS and hold +1.8 ps at FF.

Clock tree
----------

From ``make clock-report CLOCK_LEVELS=top`` on the routed database, func
mode. Arrivals count from the ``clk`` pin and include the stripes' trees.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion delay, every register of both levels, min / mean / max (ps)
     - 638 / 700 / 775
     - 381 / 421 / 468
   * - spine's port registers exchanging with the stripes, mean and spread (ps)
     - 683.1, 44.6
     - 397.4, 14.4
   * - stripes' port registers, mean and spread (ps)
     - 682.7, 46.0
     - 412.3, 32.6
   * - stripes' port registers less the spine's (ps)
     - -0.5
     - +14.9
   * - sign-off port register skew of the top (ps, at most 50)
     - 29.4
     - 14.4
   * - worst clock slew of the top's own pins (ps)
     - 32.8
     - 22.4

The worst slew of every clock pin of both levels is 51.0 ps at SS, at a
register inside a stripe, as in the stripe's own run.

The stall path
--------------

``fs_stall`` has 350 ps to its register, and four hold buffers of about
27 ps each lie on it after repair against its own budget of 0 ps and the
flow's margin of 10 ps. From sign-off's timing of this database:

.. list-table::
   :header-rows: 1

   * - fs_stall to stall_q
     - setup
     - hold
   * - SS
     - +26.2 ps
     - +79.6 ps
   * - FF
     - +168.7 ps
     - +24.1 ps

It is the top's worst setup path at SS. The register that it feeds drives
the four stripes' stall inputs, whose paths have 640 ps of slack at FF.

Figures
-------

``signoff run`` without DRC, LVS and the bench checks (``build/signoff/top_route_8``)
passed 18 checks, with SIGNOFF PARTIAL since the rest were left out.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_5``
     - ``top_route_7``
     - ``top_route_8``
   * - setup WNS, sign-off (ps)
     - -3.4
     - +10.5
     - +26.2
   * - hold WNS, sign-off (ps)
     - +10.9
     - -2.5
     - +1.8
   * - port register skew, SS (ps)
     - 110.3
     - 27.1
     - 29.4
   * - stripe port registers less spine port registers, SS (ps)
     - -47.4
     - -40.1
     - -0.5
   * - static drop, VDD and VSS (%)
     - 1.29, 1.16
     - 1.30, 1.16
     - 1.30, 1.16
   * - power at TT (mW)
     - 288.6
     - 288.8
     - 288.8

``make flat-timing`` on this database failed in func and bist at SS by
4.4 ps on the same stall path, and passed the other four sessions. Flat
timing counts the port budgets from the mean clock arrival of every register
of both levels, 700 ps at SS, where the top's sign-off counts them from the
top's own registers, 628 ps, so an input path has 72 ps less there. The path
stands in ``signoff/pending``.

A trial from the same placement (not kept) gave the stall register a tap of
its own on the south chain, delayed to 40 ps ahead of the spine's port
registers at SS. At FF the six BUFx2 of that tap left it 32 ps behind the
reference instead, and hold repair left the path at -16.4 ps at FF::

   stall register clocked at 679.6 ps by 6 buffers, was 561.6 ps; spine port registers at 717.8 ps
   repaired fast: setup WNS 204.5 TNS 0.0, hold WNS -16.4 TNS -16.4

The clean ``make signoff`` run rebuilds this database from the same flow
and signs it off whole.
