Stripe with clock gates, run 7
==============================

Run ``signoff_7`` failed the stripe's equivalence at six registers, each the
first or last flop of a scan chain and each behind a clock gate, which the
port register move had hung on ungated leaf nets. A dump of every register's
clock arrival on that run's clock tree database, with parasitics estimated
afresh, also showed that the swap step had read the registers' mean 55 ps
low (284.4 ps in its log against 339.8 ps), since it read the mean without
estimating the parasitics again. Routing then moved every branch by about
the same amount, 25 to 28 ps earlier at SS.

Commit ac661ff makes three changes. The port register move leaves a register
behind a clock gate on its gate. With ``SCAN_ENDS_UNGATED``, which the
stripe's flow sets, the scan stitch gives each chain an ungated first and
last flop, and a band with fewer than two ungated flops trades gated flops
for the nearest ungated ones of another band (two flops were traded). The
swaps toward the registers' mean estimate the parasitics again before each
reading.

The run took the floorplan of ``stripe_gates_6``'s synthesis through
placement, the clock tree, routing, ECO and GDS on 7 threads, in
``build/flow18``. Sign-off's timing and equivalence groups then read the
routed database.

::

   scan stitch: 2 gated flops traded between bands for ungated chain ends
   port registers moved: 107: 130 port registers, mean arrival 309.6 ps, farthest 39.7 ps from it
   clock cells off the port and macro paths made SLVT: 733 of 733; registers' mean arrival 301.5 ps
   registers 5387, mean arrival 282.5 ps
   before: 130 port registers, mean arrival 285.8 ps, farthest 38.3 ps from it
   after: port registers farthest 28.2 ps from the registers' mean 282.5 ps
   PASS  equiv        6 of 6 items passed, 82 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_7``
     - ``stripe_gates_7``
   * - equivalence with the synthesised netlist
     - 6 registers differ
     - passed
   * - port register skew, SS (ps, sign-off)
     - 46.3
     - 27.4
   * - mean clock latency, SS (ps, sign-off)
     - 291.8
     - 264.8
   * - setup at SS (ps)
     - +24.9
     - +48.5
   * - hold at SS and FF (ps)
     - +17.8, +5.0
     - +20.4, +5.4
   * - worst clock pin slew, TT (ps)
     - 48.2
     - 50.8
   * - leaf buffers swapped by the routed ECO
     - 18
     - 3

Every item of sign-off's timing groups and its equivalence passed; the
slack, clocks and electrical groups failed only on pending rows that this
folder's older copy of the list still held. The registers' mean now lies
3.3 ps below the port registers' mean after routing, where it lay 26.2 ps
above it in ``signoff_7``.

What failed or went unchecked
-----------------------------

Only sign-off's timing and equivalence groups ran on this database. The
clock report, the comparison with the RTL, power, DRC, the views and the top
were not run on it, so whether the port registers stay within 10 ps of
release 1.2's arrival and what the stripe's power is with every clock cell
off the port paths in SLVT are not known. The scan shift and trace of the
new chains were not run.
