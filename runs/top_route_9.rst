Top routing, run 9
==================

This run rebuilt ``larch_lsf`` from its synthesis with one change against run
``top_route_8``: the flow repairs the hold of ``fs_stall`` against the port's
own budget of 0 ps, without the flow's margin of 10 ps
(``set_input_delay -min 10`` on the port in ``flow/larch_lsf/flow.sdc``).
It ran after the clean ``make signoff`` run had started, on 4 threads, and
answers the flat-timing miss of that run, which has the flow of
``top_route_8``.

In run ``top_route_8`` four hold buffers on ``fs_stall`` left setup at
+26.2 ps at SS in sign-off and -4.4 ps in flat timing, whose reference for
the port budgets includes the stripes' registers and lies 72 ps later at SS,
while hold at FF kept +24.1 ps. The register stands at its pin, so its wire
adds nothing that the placement estimate leaves out. Clock tree synthesis
still put one HB4xp67 on the port, but the repairs after global routing
added no more.

.. list-table::
   :header-rows: 1

   * - fs_stall to stall_q
     - ``top_route_8``
     - ``top_route_9``
   * - setup, sign-off, SS (ps)
     - +26.2
     - +55.9
   * - hold, sign-off, SS (ps)
     - +79.6
     - +54.8
   * - setup, sign-off, FF (ps)
     - +168.7
     - +181.6
   * - hold, sign-off, FF (ps)
     - +24.1
     - +12.0
   * - setup, flat timing, SS, func (ps)
     - -4.4
     - passes; worst path of the session +24.4

``signoff run --only slack,clocks,corners,parasitics`` on this database
(``build/signoff/stall_trial``) passed: setup +27.6 ps at SS, hold +1.6 ps at
FF, port register skew 28.8 ps at SS. Flat timing passed all six sessions
(setup +24.4 ps at SS, hold +1.6 ps at FF).

Not run on this database: DRC, LVS, the bench checks, the clock report and
the rest of the own checks. The clean ``make signoff`` of record was not run
again with this change.
