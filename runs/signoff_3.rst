Clean sign-off, run 3
=====================

This run is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 20e9f99 with an empty build folder, as run ``signoff_2`` was.
It took 1 hour and 55 minutes. Against ``signoff_2`` the flows are unchanged, and two of
the project's checks and the hand-off grew. The scan check now traces every
chain in the netlists before it shifts them, so that a stripe's chains joined
to another stripe's group of ports fail it. The top's hand-off now holds
timing models of scan shift, written with ``scan_clk`` as the clock and
``tst_mode`` at 1, and the views check holds them against the layout timed
on ``scan_clk``.

Both final netlists are identical to those of ``signoff_2``, so every figure
of the layouts repeats. The run ended with::

   SIGNOFF PASS lsf_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larch_lsf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   MAKE SIGNOFF PASS

``lock`` is not applicable in a clone outside the project's working folder;
the lock check passes in the project's own folder and in CI.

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
     - 22 items at the stripe, 31 at the top with its shift models, every
       Liberty arc within 0.004 ps of the layout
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
   * - scan check
     - every chain traced as reported (12 of 12 and 52 of 52); 12 stripe
       chains, and all 52 chains of the top from ``tst_si`` to ``tst_so``,
       shifted with 0 wrong bits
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
     - 12 views of the stripe, 15 of the top and their list
     - made

``signoff run --release`` at each level in the same build, after the run,
gave SIGNOFF PASS with 28 checks at the stripe and 29 at the top::

   SIGNOFF PASS lsf_stripe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS larch_lsf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Damaged inputs
--------------

After the run, the two damaged-input targets of the changed checks ran in the
same build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - damaged input and result
   * - ``make top-scan-check-swapped``
     - both scan groups of ``u_stripe1`` and ``u_stripe2`` exchanged in the
       top's netlist: ``SCAN SHIFT PASS: 0 wrong bits`` and ``SCAN TRACE
       FAIL: 28 of 52 chains as reported``, with lines such as ``chain 24:
       passes u_stripe1 chain 0 to tst_so[24], expected u_stripe2 chain 0``
   * - ``make views-check-damaged``
     - the seven damaged views of before and a slow shift model written with
       the func constraints, which fails with ``clock pins ['clk'] in the
       view, ['scan_clk'] in the layout's constraints`` and 791 arcs apart:
       ``VIEWS CHECK DAMAGED: every damaged view failed``

The other damaged-input targets ran in the build of ``signoff_2``, on the same
netlists and views, and are listed in its record.

Not checked: the shift models' constraint file is not compared with the shift
mode's sign-off constraints, and no SoC-level timing run has read the shift
models. The scan check compares the first and last flop of each chain and its
length, not the order of the flops within a chain.
