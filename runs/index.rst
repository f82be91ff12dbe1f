Runs
====

Each row is one flow run. Slacks are in ps at the SS corner with 5% OCV,
10% on the fakeram macros and 30 ps of setup uncertainty, read from the
flow's own reports with ideal clocks and placement parasitics. Overflow is
that of global routing, or the placer's estimate where no global route was
run. Area is the standard-cell area of the level without its macros or
stripes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 10 10 10 8 12

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
   * - stripe_place_1
     - 2ba1fe2
     - global placement
     - -13.5
     - -24.9
     - -9.7
     - 6.7% of tiles (estimate)
     - not run
     - 4,992
   * - stripe_place_2
     - 566edd7
     - detailed placement
     - +82.4
     - 0
     - -8.1
     - 0 (global route)
     - not run
     - 5,106
   * - top_place_1
     - 674c58e
     - detailed placement
     - -391.8
     - -830.7
     - not read
     - not run
     - not run
     - 1,057
   * - stripe_cts_1
     - f1a2b28
     - clock tree
     - +45.2
     - 0
     - +14.1
     - not run
     - not run
     - 5,587
   * - stripe_route_1
     - f1a2b28
     - GDS
     - +51.6
     - 0
     - +7.5
     - 0 (global route)
     - 0 (router)
     - 5,613
   * - stripe_route_2
     - f1a2b28
     - GDS, sign-off
     - +25.7
     - 0
     - +10.7
     - 0 (global route)
     - 0
     - 5,612
   * - top_place_2
     - f1a2b28
     - detailed placement
     - -131.9
     - -27,343
     - not read
     - not run
     - not run
     - 1,076
   * - stripe_route_3
     - 6575715
     - GDS, sign-off
     - +62.4
     - 0
     - +6.5
     - 0 (global route)
     - 0
     - 5,499
   * - stripe_route_4
     - 28700db
     - GDS, sign-off
     - +51.4
     - 0
     - +8.8
     - 0 (global route)
     - 0
     - 5,483
   * - stripe_route_5
     - 4070854
     - GDS, sign-off
     - +74.6
     - 0
     - +8.1
     - 0 (global route)
     - 0
     - 5,474
   * - stripe_route_6
     - trial, not committed
     - GDS
     - +53.1
     - 0
     - +5.3
     - 0 (global route)
     - not run
     - not read
   * - stripe_eco_1
     - this commit
     - GDS, sign-off
     - +74.6
     - 0
     - +8.1
     - 0 (global route)
     - 0
     - 5,474
   * - top_place_3
     - trial after 4070854
     - detailed placement
     - -142.4
     - -1,995
     - not read
     - not run
     - not run
     - not read
   * - top_cts_1
     - trial after 4070854
     - clock tree
     - -126.5
     - -1,984
     - +2.0
     - not run
     - not run
     - not read
   * - top_route_1
     - trial after 4070854
     - GDS, sign-off without DRC
     - -82.5
     - -953.5
     - -8.1
     - 0 (global route)
     - 0 (router)
     - not read
   * - top_route_2
     - trial after 4070854
     - GDS, sign-off without DRC
     - -61.4
     - -500.4
     - +11.6
     - 0 (global route)
     - 0 (router)
     - 1,079
   * - top_route_3
     - trial after 4070854
     - GDS, sign-off without DRC
     - -64.4
     - -630.6
     - +5.7
     - 0 (global route)
     - 0 (router)
     - 1,087
   * - top_route_4
     - trial after 2a74d7d
     - GDS
     - +19.4
     - not read
     - -59.7
     - 0 (global route)
     - 0 (router)
     - 1,125
   * - top_route_5
     - 9acc827
     - GDS, sign-off
     - -3.4
     - -6.2
     - +10.9
     - 0 (global route)
     - 0
     - 1,120
   * - top_route_6
     - 07a2a86
     - GDS, sign-off without DRC
     - +27.7
     - 0
     - -1.4
     - 0 (global route)
     - 0 (router)
     - 1,057
   * - top_route_7
     - a8c0b24, see record
     - GDS, sign-off without DRC
     - +10.5
     - 0
     - -2.5
     - 0 (global route)
     - 0 (router)
     - 1,083
   * - top_route_8
     - a8c0b24
     - GDS, sign-off without DRC
     - +26.2
     - 0
     - +1.8
     - 0 (global route)
     - 0 (router)
     - 1,082
   * - top_route_9
     - c936ca8
     - GDS, timing sign-off
     - +27.6
     - 0
     - +1.6
     - 0 (global route)
     - 0 (router)
     - 1,082
   * - signoff_1 (stripe)
     - e2c5fe8
     - GDS, sign-off PASS
     - +74.6
     - 0
     - +8.1
     - 0 (global route)
     - 0
     - 5,474
   * - signoff_1 (top)
     - e2c5fe8
     - GDS, sign-off PASS
     - +26.2
     - 0
     - +1.8
     - 0 (global route)
     - 0
     - 1,082
   * - signoff_2 (stripe)
     - d7ca629
     - GDS, sign-off PASS
     - +74.6
     - 0
     - +8.1
     - 0 (global route)
     - 0
     - 5,474
   * - signoff_2 (top)
     - d7ca629
     - GDS, sign-off PASS
     - +27.6
     - 0
     - +1.6
     - 0 (global route)
     - 0
     - 1,082
   * - eco_stripe_1
     - uncommitted
     - ECO placed
     - -221.1
     - not read
     - not read
     - not run
     - not run
     - not read
   * - eco_stripe_2
     - uncommitted
     - ECO routed
     - -10.3
     - -10.3
     - -20.2
     - 0 (global route)
     - 0
     - not read
   * - eco_stripe_3
     - d89e888
     - ECO routed
     - +24.7
     - 0
     - +6.8
     - 0 (global route)
     - 0
     - not read
   * - eco_stripe_4
     - 89157ff
     - ECO routed, frozen and equiv PASS
     - +38.3
     - 0
     - +8.9
     - 0 (global route)
     - 0
     - not read
   * - eco_top_1
     - uncommitted
     - ECO routed
     - -18.0
     - -195.0
     - +1.6
     - 0 (global route)
     - 0
     - not read
   * - eco_top_2
     - uncommitted
     - ECO routed
     - -16.7
     - -174.0
     - +9.1
     - 0 (global route)
     - 0
     - not read
   * - eco_top_3
     - uncommitted
     - ECO placed, stopped
     - -9.7
     - not read
     - not read
     - not run
     - not run
     - not read
   * - eco_top_4
     - uncommitted
     - ECO routed
     - -0.9
     - -2.8
     - +9.2
     - 0 (global route)
     - 0
     - not read
   * - signoff_3 (stripe)
     - 20e9f99
     - GDS, sign-off PASS
     - +74.6
     - 0
     - +8.1
     - 0 (global route)
     - 0
     - 5,474
   * - signoff_3 (top)
     - 20e9f99
     - GDS, sign-off PASS
     - +27.6
     - 0
     - +1.6
     - 0 (global route)
     - 0
     - 1,082
   * - signoff_4 (stripe)
     - 89157ff
     - GDS, sign-off FAIL (electrical)
     - +38.3
     - 0
     - +8.9
     - 0 (global route)
     - 0
     - not read
   * - signoff_4 (top)
     - 3f7a277
     - GDS, sign-off FAIL (levels)
     - +23.8
     - 0
     - +1.6
     - 0 (global route)
     - 0
     - 1,087
   * - eco_stripe_5
     - b6141b8
     - ECO routed, frozen PASS, no transition miss
     - +41.0
     - 0
     - +8.9
     - 0 (global route)
     - 0
     - not read
   * - signoff_5 (stripe)
     - 93d2069
     - GDS, sign-off PASS
     - +41.0
     - 0
     - +8.9
     - 0 (global route)
     - 0
     - 5,621
   * - signoff_5 (top)
     - 93d2069
     - GDS, sign-off PASS
     - +25.6
     - 0
     - +1.6
     - 0 (global route)
     - 0
     - 1,087
   * - stripe_gates_1
     - e3b1b92
     - clock tree (trial)
     - +16.2
     - 0
     - +11.6
     - not run
     - not run
     - not read
   * - stripe_gates_2
     - e3b1b92
     - final report
     - +38.0
     - 0
     - +8.5
     - 0 (global route)
     - 0 (router)
     - not read
   * - stripe_gates_3
     - 6bb79ae
     - views, power only
     - +40.4
     - 0
     - +5.8
     - 0 (global route)
     - 0 (router)
     - not read
   * - signoff_6 (stripe)
     - 6bb79ae
     - GDS, sign-off FAIL
     - +40.4
     - 0
     - -2.5
     - 0 (global route)
     - 0
     - 5,651
   * - signoff_6 (top)
     - 6bb79ae
     - GDS, sign-off FAIL
     - +14.7
     - 0
     - -1.4
     - 0 (global route)
     - 0
     - 1,088
   * - stripe_gates_4
     - 22a7967
     - views, timing sign-off FAIL
     - +40.0
     - 0
     - -12.8 (SS)
     - 0 (global route)
     - 0 (router)
     - not read
   * - stripe_gates_5
     - 9f1b66f
     - views, timing sign-off FAIL
     - +22.9
     - 0
     - +7.9 (FF)
     - 0 (global route)
     - 0 (router)
     - not read
   * - stripe_gates_6
     - 89848ed
     - views, timing sign-off passed
     - +20.6
     - 0
     - +1.75 (SS)
     - 0 (global route)
     - 0 (router)
     - not read
   * - top_balance
     - c99a481
     - routed, timing sign-off passed
     - +30.2
     - 0
     - +6.6 (FF, shift)
     - not read
     - not read
     - not read
   * - signoff_7
     - fbe72ed
     - sign-off, FAIL at both levels
     - +24.9 stripe, +24.5 top
     - 0
     - +5.0 stripe, -1.1 top (FF, shift)
     - 0 (global route)
     - 0 (router), 0 (DRC)
     - not read
   * - stripe_gates_7
     - ac661ff
     - routed, timing and equivalence passed
     - +48.5
     - 0
     - +5.4 (FF)
     - 0 (global route)
     - 0 (router)
     - not read
   * - signoff_8
     - 1c3172e
     - sign-off PASS at both levels, make signoff FAIL (clock report,
       power target)
     - +39.5 stripe, +54.3 top
     - 0
     - +9.6 stripe, +3.4 top (FF)
     - 0 (global route)
     - 0 (router), 0 (DRC)
     - 5,669 stripe, 1,084 top
   * - signoff_9
     - 86f96ad
     - sign-off PASS at both levels, make signoff FAIL (flat timing,
       power target)
     - +39.5 stripe, +34.7 top
     - 0
     - +9.6 stripe, +6.7 top (FF)
     - 0 (global route)
     - 0 (router), 0 (DRC)
     - 5,669 stripe, 1,127 top
   * - signoff_10
     - 3ee94a3
     - top sign-off FAIL (hold in shift at
       FF), after the top's ECO stage
     - +39.5 stripe, +45.0 top
     - 0
     - +9.6 stripe, -1.2 top (FF, shift)
     - 0 (global route)
     - 0 (router), 0 (DRC)
     - 5,669 stripe, 1,127 top
   * - stall_eco_1
     - 0173ec5
     - top sign-off PASS after the top's ECO stage, in the build of
       ``signoff_9``
     - +43.9 top
     - 0
     - +6.0 top (FF, shift)
     - 0 (global route)
     - 0 (router), 0 (DRC)
     - 1,127 top
   * - signoff_11
     - 0173ec5
     - sign-off PASS at both levels, make signoff FAIL (power target)
     - +39.5 stripe, +43.9 top
     - 0
     - +9.6 stripe, +6.0 top (FF, shift)
     - 0 (global route)
     - 0 (router), 0 (DRC)
     - 5,669 stripe, 1,127 top

Hold is shown before the clock tree and before hold repair, so its negative
figures are expected at this stage. From the clock tree on, the runs load the
slow and fast corners with propagated clocks, and hold is that of the fast
corner. ``stripe_route_1`` reads extracted parasitics, and its DRC count is
the router's. From ``stripe_route_2`` on, a stripe run with sign-off gives
sign-off's slack and the deck's DRC. The top's runs give the flow's final
report, with the stripes as their timing views, except ``top_route_5`` to
``top_route_9`` and the ``signoff`` runs, which give sign-off's. The
``signoff`` runs are clean ``make signoff`` runs of both levels, except
``signoff_10``, which continued the build of ``signoff_9`` from the top's
routed database through an ECO stage that made two cells LVT. ``signoff_3``
is the run of record of release 1.1, ``signoff_5`` that of release 1.2, and
``signoff_6`` to ``signoff_9`` and ``signoff_11`` those of release 1.3.
``signoff_10`` failed the top's hold in shift. ``stall_eco_1`` continued the
same build through the ECO stage of ``signoff_11``, which makes one cell
LVT, and gave the top's sign-off, flat timing and clock report only.
``signoff_4`` failed the stripe's transition limit. The ``eco`` runs built
the release 1.2 ECO on copies of the databases of ``signoff_3`` or, for
``eco_stripe_5``, of ``signoff_4``, with the
flow's final report on extracted parasitics, and share the record titled ECO
development runs. Runs marked as trials were
made with flow settings that changed again before they were committed, and
their records give the settings.

Each run in the table has a record in this folder under its own name, and
the record of the project's own checks is titled Own checks.
Pictures: ``stripe_placed.png`` (cells of the placed stripe, pin edge on the
west), ``stripe_placed_congestion.png`` (estimated routing congestion of the
same database), ``stripe_routed.png`` and ``top_routed.png`` (the routed
levels of ``signoff_11``, release 1.3), and ``stripe_routed_clock_gates.png``
(the stripe's 41 clock gates, in green), drawn by ``make pictures``. The
``stripe_gates`` runs built the release 1.3 stripe in development build
folders on 6 threads beside other runs; their records give their flow
settings. The rebuild of releases 1.1 and 1.2 has a record of its own, and the bench
runs on the reset latency have the record titled Latency after reset, and
those on the BIST start behind a stall the record titled BIST drain behind a
stall, bench runs.
