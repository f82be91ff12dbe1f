Stripe routing, run 3
=====================

Sign-off of run ``stripe_route_2`` failed only its clocks check, on one
register clock pin at the typical corner::

   fail slew/func/TT: 61.5 ps (at most 60), u_level_store.g_buffer[1].u_wrapper.func_wd_q[31]/CLK

The pin lies under the gated write clock of level buffer 1, whose 48 sinks
the tree builder clustered 24 to a sub-region of 33 x 33 um. This run built
the tree again from the placed database of run 2 with sink clusters of at
most 16 within 25 um (``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER``),
and then routed, extracted and wrote the views with ``make stripe-views``.

Timing improved, and detailed routing ended without violations in 25
minutes::

   final slow: setup WNS 62.4 TNS 0.0, hold WNS 18.9 TNS 0.0
   final fast: setup WNS 242.6 TNS 0.0, hold WNS 6.5 TNS 0.0

The whole sign-off run (``--record``) passed 26 checks, with IR drop at
0.24% and no DRC marker in the windows the deck ran on, but the clocks check
failed again, on more pins than before::

   fail slew/func/TT: 65.636 ps (at most 60), u_kernel_store.g_macro[1].u_wrapper.bist_wd_q[127]$_DFF_P_/CLK; 5 of 5223 pins over
   SIGNOFF FAIL lsf_stripe (not signed off): 26 passed; failed: clocks

Smaller clusters did not cure the slew, because the misses sit at the end of
the gated sub-trees of the macro wrappers, whose leaf buffers the builder
sizes for the slow corner's load and not for the typical corner's limit of
60 ps. The item stands in the pending list. The next run sizes the leaf
buffers of the gated trees after the tree, with the clock slew measured at
the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - ``stripe_route_2``
     - ``stripe_route_3``
   * - setup WNS, slow (ps)
     - +25.7
     - +62.4
   * - hold WNS, fast (ps)
     - +10.7
     - +6.5
   * - clock slew, typical (ps)
     - 61.5, 1 pin over
     - 65.6, 5 pins over
   * - IR drop (sign-off)
     - 0.20%
     - 0.24%
   * - routing violations
     - 0
     - 0
   * - wire length (um)
     - 312,302
     - 311,064
   * - power (mW, sign-off workload)
     - 72.9
     - 70.8

What failed or went unchecked
-----------------------------

The clocks check fails as above. The DRC deck ran on 60 of the die's 300
windows, as sign-off draws them. The fakeram timing and power are estimates
from their typical views. Flat timing with the top, and the memory-path
slack in flat timing, were not run.
