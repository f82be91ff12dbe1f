Clean sign-off, run 2
=====================

This run is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit d7ca629 with an empty build folder. It built the stripe from
its RTL to GDS with its ECO stage and its views, signed the stripe off while
the top was built to GDS on those views, signed the top off, ran the
project's own checks and collected the hand-off folder. It took 1 hour and
42 minutes. Its figures stand in ``runs/signoff.csv``, the README and the
documents.

Against run ``signoff_1``, the flow repairs the hold of ``fs_stall`` against
the port's own budget (commit c936ca8), and the top's clock tree stage inserts
its delay buffers through one procedure (commit d7ca629), which writes the
same database as before. The run answers the one miss of ``signoff_1``, flat
timing on ``fs_stall``, whose cause and change are in the records of runs
``top_route_8`` and ``top_route_9``.

The stripe's final netlist is identical to that of runs ``stripe_eco_1`` and
``signoff_1``, and the top's to that of run ``top_route_9``, which ran its
flow on 4 threads. The run ended with::

   SIGNOFF PASS lsf_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larch_lsf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   MAKE SIGNOFF PASS

``lock`` is not applicable in a clone outside the project's working folder,
where the command finds no reference to compare; the lock check passes in the
project's own folder and in CI.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - step
     - result
     - verdict
   * - stripe sign-off
     - setup +74.6 ps (SS), hold +8.1 ps (FF), port register skew 41.9 ps,
       drop 0.20%, coverage 100% and 100%, mutants 29 of 30 and 19 of 20
     - SIGNOFF PASS, 27 checks
   * - top sign-off
     - setup +27.6 ps (SS), hold +1.6 ps (FF), port register skew 28.8 ps,
       drop 1.30% and 1.16%, power 288.8 mW, DRC and LVS clean, coverage
       99.8% and 99.5%, mutants 30 of 30 and 19 of 20
     - SIGNOFF PASS, 28 checks
   * - views check
     - 22 items at each level
     - pass
   * - flat timing
     - setup +24.4 ps (SS) and +156.7 ps (FF) in func and bist, +940.4 ps
       (SS) in shift; hold +20.9 ps (SS) and +1.6 ps (FF)
     - pass, 6 of 6 sessions
   * - memory paths
     - 32 of 32 macros, worst 78.1 ps out of a level macro and 145.8 ps into
       a kernel macro
     - pass
   * - clock report
     - both levels, 9 sessions each; worst slew 51.0 ps inside a stripe and
       32.9 ps on the top's own tree (SS); spine and stripe port registers
       0.4 ps apart (SS)
     - pass
   * - scan shift
     - 12 stripe chains, and all 52 chains of the top from ``tst_si`` to
       ``tst_so``, 0 wrong bits
     - pass
   * - four-state
     - 0 unknown control outputs
     - pass
   * - SLVT share
     - 8.1% stripe, 7.6% top
     - pass
   * - BIST demonstration
     - 20,523 cycles on the RTL and on the final netlists, each stuck bit read
       back at its own macro alone
     - pass
   * - hand-off folder
     - 12 views a level and their list
     - made

The stall path keeps the figures of run ``top_route_9``: setup +55.9 ps and
hold +54.8 ps at SS, setup +181.6 ps and hold +12.0 ps at FF in sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_1``
     - ``signoff_2``
   * - top setup slack, SS (ps)
     - +26.2
     - +27.6
   * - top hold slack, FF (ps)
     - +1.8
     - +1.6
   * - top port register skew, SS (ps)
     - 29.4
     - 28.8
   * - flat setup slack, SS, func and bist (ps)
     - -4.4
     - +24.4
   * - top's buffers, hold repair among them
     - 1,928 and 196
     - 1,927 and 195
   * - make signoff
     - FAIL: flat-timing
     - PASS

``signoff run --release`` at each level in the same build, after the run,
gave SIGNOFF PASS with 28 checks at the stripe and 29 at the top::

   SIGNOFF PASS lsf_stripe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS larch_lsf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Damaged inputs
--------------

After the run, each own check's ``-damaged`` target ran once in the same
build, on copies of this run's netlists, parasitics and views, and each
damaged input failed as it must:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - damaged input and result
   * - ``make vt-share-damaged``
     - every cell of the top's netlist renamed to SLVT: ``vt_share: FAIL,
       SLVT share over the limit``
   * - ``make top-scan-check-damaged``
     - the last scan output of ``u_stripe2`` left open: ``SCAN SHIFT FAIL:
       65 wrong bits``
   * - ``make flat-timing-damaged``
     - the stripe's capacitances four times larger: setup -809.5 ps, fails;
       the SPEF cut after half of its nets: 20,343 drivers without
       parasitics, fails
   * - ``make memory-paths-damaged``
     - one fakeram_256x64 deleted: ``7 macros found, 8 expected``, fails
   * - ``make clock-report-damaged``
     - the stripe's root buffer replaced by HB1xp67: 3 clock pins over 60 ps,
       worst 114.1 ps at TT, fails
   * - ``make bist-demo-damaged``
     - the fault's flag expected in stripe 1, and a limit of 20,000 cycles:
       both fail
   * - ``make views-check-damaged``
     - a moved pin, a removed register, another GDS, a cut SPEF, a fast view
       with the slow arcs, a view with a driving cell on the clock and a
       changed port budget: ``VIEWS CHECK DAMAGED: every damaged view failed``

The four-state check has no damaged target; its damaged input is in the Own
checks record. The pictures ``top_routed.png`` and ``stripe_routed.png`` were
drawn afterwards from this run's final databases with ``make pictures``.
