Stripe with clock gates, run 3
==============================

This run took the placed database of run ``stripe_gates_1`` through the
clock tree again with the move of port registers after it
(``flow/lsf_stripe/port_skew.tcl``), then routing, the port skew stage, the
final report and the views, on 6 threads beside the run of record. It is the
flow of commit 6bb79ae. The tree was built as in run ``stripe_gates_2``,
five delay buffers came out, and 61 port registers moved::

   delay buffers taken out ahead of the register tree: 5, port registers' mean arrival 309.4 ps against 304.4
   port registers moved: 61: 89 port registers, mean arrival 308.3 ps, farthest 16.1 ps from it

The sizing for clock slew then made 20 buffers larger, against 6 without the
move, and the repair inserted 4,213 hold buffers. Detailed routing ended with
no violation after 40 minutes, and the port skew stage found nothing to
swap::

   before: 88 port registers, mean arrival 283.8 ps, farthest 12.9 ps from it
   leaf buffers swapped: 0
   final slow: setup WNS 40.4 TNS 0.0, hold WNS 12.6 TNS 0.0
   final fast: setup WNS 217.0 TNS 0.0, hold WNS 5.8 TNS 0.0

The port registers arrive 6.1 ps after release 1.2's 277.7 ps in the same
measure, within the release's 10 ps, and lie within 12.9 ps of their mean,
against 24.8 ps in release 1.2.

Sign-off's power check ran on this run's final database, once over the whole
workload and once over the pixel band, each in a folder of its own. The
stripe's standard cells (every instance but the 8 macros) drew:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``signoff_5``)
     - ``stripe_gates_3``
   * - standard cells, whole run (mW)
     - 11.583
     - 7.689
   * - standard cells, pixel band (mW)
     - 14.677
     - 10.683, 27.2% lower
   * - sign-off ``power_mw``, whole run (mW)
     - 71.390
     - 67.499
   * - port registers' mean arrival, SS, extracted (ps)
     - 277.7
     - 283.8
   * - port registers' farthest from their mean (ps)
     - 24.8
     - 12.9
   * - setup WNS at SS, hold WNS at FF (ps, flow)
     - +41.0, +8.9 (sign-off)
     - +40.4, +5.8

What failed or went unchecked
-----------------------------

Only sign-off's power check ran on this database, so sign-off's other checks,
the project's own checks and the top were left to the run of record, which
started from the same commit. The figures of this record are a development
measurement and stand for no release.
