Clean sign-off, run 1
=====================

This run is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit e2c5fe8 with an empty build folder. It built the stripe from
its RTL to GDS with its ECO stage and its views, signed the stripe off while
the top was built to GDS on those views, signed the top off, ran the
project's own checks and collected the hand-off folder. It took just under
two hours. Its figures stand in ``runs/signoff.csv``, the README and the
integration notes.

The stripe's final netlist is identical to that of run ``stripe_eco_1``, and
the top's to that of run ``top_route_8``, so both flows repeat exactly at 8
threads. The run ended with::

   SIGNOFF PASS lsf_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larch_lsf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   MAKE SIGNOFF FAIL: flat-timing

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
     - setup +26.2 ps (SS), hold +1.8 ps (FF), port register skew 29.4 ps,
       drop 1.30% and 1.16%, power 288.8 mW, DRC and LVS clean, coverage
       99.8% and 99.5%, mutants 30 of 30 and 19 of 20
     - SIGNOFF PASS, 28 checks
   * - views check
     - 22 items at each level
     - pass
   * - flat timing
     - setup -4.4 ps at SS in func and bist (``fs_stall`` to the stall
       register), +144.2 ps at FF; hold +21.3 ps (SS), +1.8 ps (FF); shift
       passes
     - fail, 4 of 6 sessions pass
   * - memory paths
     - 32 of 32 macros, worst 78.1 ps out of a level macro and 145.8 ps into
       a kernel macro
     - pass
   * - clock report
     - both levels, 9 sessions each; worst slew 51.0 ps inside a stripe and
       32.8 ps on the top's own tree (SS); spine and stripe port registers
       0.5 ps apart (SS)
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

``signoff run --release`` at each level in the same build, after the run,
gave SIGNOFF PASS with 28 checks at the stripe and 29 at the top.

The flat-timing miss and the change that answers it are in the records of runs
``top_route_8`` and ``top_route_9``, and in ``signoff/pending``.

Not run in this run: the damaged-input targets of the own checks, which ran
on the development databases (Own checks record), and ``make views-check``
with the views of commit c936ca8, whose flow change came after this run.
