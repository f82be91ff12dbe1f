Top clock balance, development run
==================================

Run ``signoff_6`` read the top's port registers 14.0 ps later at SS than
release 1.2's (9.0 at TT, 6.5 at FF) against 10 ps, and sign-off's hold in
shift mode at FF -1.4 ps from ``tst_si[51]`` into the spine's north head.
The balance of the spine against the stripes put its one buffer ahead of the
stripe root in both releases, so the spine itself was not delayed by it. The
spine's arrival comes from the tap balance, which levels every tap in the
placement estimate. After routing the north taps came out about 640 to
653 ps at SS in ``signoff_6`` against about 624 ps in release 1.2, while the
south taps stayed near 605 ps.

Commit c99a481 has ``scripts/spine_lead.tcl`` also write, for each tap that
holds top port registers, the shift from the routed trial's tap estimate to
its routed arrival. A tap whose registers are at least a tenth port
registers stops taking delay buffers once its arrival, corrected by that
shift, is within 12 ps of release 1.2's 617.5 ps (``release/1.2/
port_arrival.txt``). The first balance buffer goes in only where the offset
exceeds half a buffer, and the flow repairs the scan inputs' hold 25 ps
beyond their budget, where it was 10.

The run started from ``signoff_6``'s top placement with ``signoff_6``'s stripe
views, in ``build/top_balance``, on 6 threads. A fresh routed trial with this
flow gave a lead of 9.3 ps and shifts within 4.5 ps of those measured on
``signoff_6``'s trial, and the clock tree rerun on them gave the same taps.

::

   top port registers: 164 on 11 taps, 8 of them held to release 1.2's 617.5 ps
   tap delay buffers: 147 in 16 rounds, 4 taps stopped at release 1.2's port register arrival
   clock balance: stripe port latency 254.3 ps, spine lead 9.5 ps
   port registers               release 1.2  368.8 ps on 164 pins, now  367.6 ps on 164, change  -1.2 ps (limit 10 ps)
   figures: period_ns=1 setup_slack_ns=0.030171 hold_slack_ns=0.006572

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_6``
     - ``top_balance``
   * - top port registers, SS (ps; release 1.2 617.5)
     - 631.5
     - 617.1
   * - top port registers, TT (ps; release 1.2 460.1)
     - 469.1
     - 458.9
   * - top port registers, FF (ps; release 1.2 368.8)
     - 375.4
     - 367.6
   * - sign-off hold in shift at FF (ps)
     - -1.4
     - +6.6
   * - sign-off setup at SS (ps)
     - +14.7
     - +30.2
   * - sign-off port register skew (ps)
     - 32.8
     - 23.3
   * - flat setup at SS in func (ps)
     - -51.3
     - -52.5

What failed or went unchecked
-----------------------------

Flat setup still fails from ``fs_stall`` to ``u_spine.u_field_return.stall_q``.
The flat design's budgets count from the register nearest the mean of all
22,805 registers, 21,548 of them in the stripes, and ``signoff_6``'s stripe
drew that reference 42 ps later than release 1.2's. The top's hold repair
also put an ``HB4xp67`` delay cell of 103.6 ps at SS on the ``fs_stall``
input, where release 1.2 had three buffers of about 85 ps in all. Either
change alone leaves a miss of about 12 to 18 ps. The clock report still
fails the stripe's own slew of 61.2 ps, which is ``signoff_6``'s stripe.
Only sign-off's timing group, the clock report and flat timing ran on this
top. Its routing checks, DRC, power and the rest were not run, and whether
the M6 short of ``signoff_6`` is gone was not checked.
