Stripe routing, run 1
=====================

This run took ``lsf_stripe`` from the clock tree of run ``stripe_cts_1``
through global routing, detailed routing, fill, extraction and the GDS, with
``make stripe-gds``. The flow repairs at both corners to a setup margin of
45 ps and a hold margin of 15 ps, routes signals on M2 to M6, and reports the
extracted slack of each corner from ``flow/lsf_stripe/final_report.tcl``.

Global routing used 20.7% of the resources without overflow, as at
placement. Repair on its parasitics met the setup margin again at 159
endpoints, with 33 resized and 17 inserted cells, and added 325 hold buffers,
since the extracted wires of the scan and macro input paths are faster than
their placement estimate::

   Total          2616632        541009           20.68%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 325 hold buffers.

Detailed routing converged in seven iterations, from 10,523 violations after
the first pass to none, in 28 minutes on 8 threads with a peak of 17.8 GB::

   optimization 10523, 1306, 737, 17; guides 11, 11; stubborn 0
   Total wire length = 312807 um.

With the parasitics extracted from the routed layout, both corners meet
setup and hold::

   final slow: setup WNS 51.6 TNS 0.0, hold WNS 21.2 TNS 0.0
   final fast: setup WNS 216.3 TNS 0.0, hold WNS 7.5 TNS 0.0

The worst setup path runs from the arbiter's read-valid register into the
capture enable of the first A and B register set, whose clock gate takes
the clock early in the tree. The worst hold path is an input register of the
level bus at the fast corner. Each timing view, written in a session with one
corner loaded, reads nearly the same: setup +54.7 ps at the slow corner, hold
+8.9 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (``stripe_place_2``)
     - routed
   * - setup WNS, slow (ps)
     - +82.4 (ideal clocks)
     - +51.6
   * - hold WNS, slow / fast (ps)
     - -8.1 / not read
     - +21.2 / +7.5
   * - standard cells
     - 36,609 (synthesis)
     - 41,110
   * - standard-cell area (um2)
     - 5,106
     - 5,613
   * - utilization with macros
     - 54%
     - 57%
   * - routing violations
     - not run
     - 0
   * - wire length (um)
     - not run
     - 312,807

The stages took 93 s (clock tree), 218 s (global routing), 1,673 s
(detailed routing), 32 s (fill), 7 s (GDS) and 173 s (extraction and
report), 36.6 minutes in all.

What failed or went unchecked
-----------------------------

``signoff run`` on this database passed 25 checks, setup and hold among them
in all three modes at both corners, and failed three::

   fail slew/func/FF: 48 pins over; worst _40642_/A 0.3487 ns (at most 0.32), _40633_/A 0.3484 ns (at most 0.32)
   fail drop/VDD: 0.46043 % (at most 0.4), 3.22 mV at clkbuf_leaf_329_clk_regs (116.1, 82.89)
   fail drop/VSS: 0.51357 % (at most 0.4), 3.6 mV at clkbuf_leaf_329_clk_regs (116.1, 83.16)
   error run: runs/signoff.csv has no row for lsf_stripe: run once with --record, and commit it

The 48 slew misses, and the 15 at the typical corner, are all loads of one
net, a BUFx24 driving 106 gates, whose extracted slew is about 10% above the
global route estimate that repair used. The drop peaks at short row segments
in the pin channels, under clock and hold buffers, where the M1 and M2 rails
run up to 2.7 um from the nearest M5 strap. Run ``stripe_route_2`` answers
both. The flow's own static IR analysis, with its default activity, read 24.8
mV on VDD and is not used. Hold at the fast corner keeps 7.5 ps, less than the
15 ps margin that the repair aimed at before extraction.
