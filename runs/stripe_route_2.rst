Stripe routing, run 2
=====================

Sign-off of run ``stripe_route_1`` failed on the static drop of both rails
and on the slew of one net at the fast and typical corners. This run answers
both and was built again from the floorplan with ``make stripe-gds``.

The drop peaked at short row segments in the pin channels, under clock and
hold buffers, where the thin M1 and M2 rails ran up to 2.7 um from the
nearest M5 strap::

   fail drop/VDD: 0.46043 % (at most 0.4), 3.22 mV at clkbuf_leaf_329_clk_regs (116.1, 82.89)
   fail drop/VSS: 0.51357 % (at most 0.4), 3.6 mV at clkbuf_leaf_329_clk_regs (116.1, 83.16)

The stripe grid's M5 straps now stand 2.7 um apart instead of 5.4 um
(``flow/lsf_stripe/pdn.tcl``). The M5 and M6 straps over the macros and the
M6 supply pins are unchanged. The grid change made the flow rerun placement,
which came out close to the first one: the same scan chains of 436 flops,
and after the clock tree +54.1 ps of setup at the slow corner and +15.0 ps
of hold at the fast corner, with 4,228 hold cells.

The slew misses were 48 loads of one net, a BUFx24 driving 106 gates, whose
extracted slew (349 ps at the fast corner) was about 10% above the global
route estimate that repair had judged against the limit of 320 ps. Repair
at global routing now keeps a slew margin of 20% (``SLEW_MARGIN``), and found
20 slew violations to mend where it had found 2. The largest net after it has 94 pins.

Global routing used 21.2% of the resources without overflow. The extra M5
straps took 3% of the capacity, and detailed routing took 32 minutes instead
of 28, in eight iterations::

   Total          2541809        539383           21.22%             0 /  0 /  0
   optimization 11385, 1680, 1049, 31, 6, 5, 5; guides 0
   Total wire length = 312302 um.

With extracted parasitics::

   final slow: setup WNS 25.7 TNS 0.0, hold WNS 24.1 TNS 0.0
   final fast: setup WNS 258.4 TNS 0.0, hold WNS 10.7 TNS 0.0

The worst setup path is now inside level ingest, where a BUFx10 drives a
94-pin window select net and the last gate before the register takes 236 ps.
It is not a macro path. The single-corner view sessions read setup +25.7 ps
at the slow corner and hold +10.8 ps at the fast corner, on a kernel macro's
write data pin.

.. list-table::
   :header-rows: 1

   * - figure
     - ``stripe_route_1``
     - ``stripe_route_2``
   * - setup WNS, slow (ps)
     - +51.6
     - +25.7
   * - hold WNS, fast (ps)
     - +7.5
     - +10.7
   * - slew misses, fast corner (sign-off)
     - 48
     - 0
   * - drop VDD / VSS (sign-off)
     - 0.460% / 0.514%
     - 0.201% (1.41 mV)
   * - routing violations
     - 0
     - 0
   * - wire length (um)
     - 312,807
     - 312,302
   * - standard cells
     - 41,110
     - 41,050
   * - standard-cell area (um2)
     - 5,613
     - 5,612
   * - run time, floorplan to GDS
     - (from the clock tree) 36.6 min
     - 46.8 min

What failed or went unchecked
-----------------------------

``signoff run`` on this database passed 26 checks and failed two::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  clocks       12 of 15 items passed
           fail slew/func/TT: 61.485 ps (at most 60), u_level_store.g_buffer[1].u_wrapper.func_wd_q[31]$_DFF_P_/CLK; 1 of 5223 pins over
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lsf_stripe: run once with --record, and commit it

Sign-off reads setup +25.7 ps (slow), hold +10.7 ps (fast), +15.5 ps
(typical) and +24.1 ps (slow) in every mode, a clock latency of 261 ps with
60 ps of skew and 19.7 ps of port register skew, and 72.9 mW.

One register clock pin misses the clock slew limit at the typical corner by
1.5 ps (73.5 ps at the slow corner). It is clocked from the write clock gate
of level buffer 1, whose subtree has no leaf buffers: a BUFx8 drives sinks up
to 34 um away. The first routing run met the limit with the same tree
settings, so the miss follows the new placement. It is not repaired here. The
tree needs a clock slew target at the slow corner of about 70 ps, or its
leaf buffers a shorter reach, in the next run.

The DRC deck ran on 60 of the die's 300 windows. The memory paths keep at
least 111 ps of setup slack at the slow corner in the flow's timing, so the
40 ps that the requirements ask for is met with the fakeram's typical view,
which makes this an estimate.
