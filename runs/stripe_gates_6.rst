Stripe with clock gates, run 6
==============================

Run ``stripe_gates_5`` still failed the stripe's port register skew, at
55.3 ps in func and 72.2 ps in bist mode at SS. Two causes remained. The
flow's database walk left out ``bist_en``, so ``test_en``, which sign-off
counts as a port register in bist mode, lost its kept clock path and its
leaf buffer was made SLVT. And routing drew the port registers 14 ps earlier
than the other registers against the placement estimate, so the registers'
mean, which the swaps had left 10 ps above the port registers' mean in the
estimate, lay 34 ps above it after routing.

Commit 89848ed takes ``bist_en`` into the walk, which stops at clock gates,
and continues the swaps of clock cells off the port and macro paths until
the registers' mean lies 10 ps below the port registers' mean in the
estimate. The run took the placed database of ``stripe_gates_1`` through the
clock tree, routing, ECO, GDS and views on 8 threads, in ``build/flow15``,
and sign-off's timing group alone then read the routed database.

::

   port registers moved: 91: 130 port registers, mean arrival 307.6 ps, farthest 47.3 ps from it
   clock cells off the port and macro paths made SLVT: 600 of 721; registers' mean arrival 284.4 ps
   repaired fast: setup WNS 210.9 TNS 0.0, hold WNS 10.4 TNS 0.0
   registers 5387, mean arrival 311.2 ps
   before: 130 port registers, mean arrival 285.1 ps, farthest 38.4 ps from it
   after: port registers farthest 49.7 ps from the registers' mean 311.8 ps
   figures: period_ns=1 setup_slack_ns=0.020584 hold_slack_ns=0.00175

.. list-table::
   :header-rows: 1

   * - figure
     - ``stripe_gates_5``
     - ``stripe_gates_6``
   * - port register skew, SS (ps, sign-off)
     - 55.3 in func, 72.2 in bist
     - 46.5, passed
   * - mean clock latency, SS (ps, sign-off)
     - 298.5
     - 292.1
   * - worst clock pin slew, TT (ps)
     - not read
     - 49.3
   * - setup at SS (ps)
     - +22.9
     - +20.6
   * - hold at SS (ps)
     - passed
     - +1.75, ``scan_in[0]``
   * - hold at FF (ps)
     - +7.9
     - +2.5, ``scan_in[0]``
   * - hold buffers of the tree stage
     - not read
     - 4,440
   * - SLVT share of the final netlist
     - not read
     - 8.6%

Every item of sign-off's slack, clocks and electrical checks passed, and
the three failed only on the pending rows of the misses that had now
closed. The estimate after the swaps again understated the registers' mean
(284.4 ps against 311.2 ps routed, both at SS without derates), so the
margin of 10 ps below the port registers is an empirical setting of this
placement.

What failed or went unchecked
-----------------------------

Hold from ``scan_in[0]`` to its first flop kept only 1.75 ps at SS, against
the 15 ps that the flow repairs to. Commit fbe72ed has the flow repair the
scan inputs' hold 15 ps beyond their budget, and that change has not run in
a development run. Only sign-off's timing group ran on this database, and
the top and the own checks were not built on it.
