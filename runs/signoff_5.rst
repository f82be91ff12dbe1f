Clean sign-off, run 5
=====================

This run is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 93d2069 with an empty build folder, made beside the
project's working folder so that ``lock`` is judged. It is the run of record
of release 1.2. It ran from 18:01 to 20:26 UTC in one invocation, and
``signoff run --release`` followed at each level in the same build.

Run ``signoff_4`` had failed the stripe's ``electrical`` check on 42
transitions of 325.3 ps against 320 ps at SS, behind a start register that
the ECO's limit shifter loads with 27 pins, because the ECO's repair ran
``repair_design`` without the flow's slew margin. Commit aa9a250 repairs with
``repair_design_helper``, and ``eco_stripe_5`` (ECO development runs) showed
the stripe passing the check with it. A first clean run at commit b6141b8 was
stopped in the stripe's ECO routing, since its pending list still held the
rows of both misses, and a row under which nothing fails fails the run.
Commit 93d2069 removes them, and nothing else changed.

The run ended with::

   SIGNOFF PASS lsf_stripe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larch_lsf: 30 passed; not applicable: antenna, rebuilt, faults, record
   MAKE SIGNOFF PASS

``lock`` passed at both levels, and ``record`` wrote 18 figures of the stripe
and 19 of the top into ``runs/signoff.csv``. The releases that followed in
the same build, ``signoff run -j 3 --release``, compared them::

   SIGNOFF PASS lsf_stripe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS larch_lsf: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1 rebuild and ECO
---------------------------

``make release-1.1-check`` found every one of the 47 files equal to run
``signoff_3``::

   RELEASE 1.1 CHECK PASS: 47 of 47 files equal

The patches are those of ``signoff_4``: at the stripe 624 logic cells and
170 registers, 14 released nets taking new functions and 151 read; at the
top 36 logic cells, 3 nets taking new functions and 50 read. With the flow's
margin the stripe's repair found 11 transition misses and one capacitance
miss and buffered 8 nets with 25 buffers, where ``signoff_4`` had buffered 3
nets with 12. The stripe's timing stage swapped no cell, and the top's swapped
11 to SLVT on the spine's reset tree and the ``fs_stall`` input path.

::

   lsf_stripe eco_patch.tcl 188 s, eco_1_insert 16 s, eco_2_repair 102 s, eco_3_route 1188 s, eco_4_timing 33 s, final 132 s
   lsf_stripe ECO stages after synthesis and the start 1658 s; full flow from the floorplan on 1961 s in 16 steps
   larch_lsf  eco_patch.tcl 30 s, eco_1_insert 7 s, eco_2_repair 18 s, eco_3_route 495 s, eco_4_timing 13 s, final 111 s
   larch_lsf  ECO stages after synthesis and the start 673 s; full flow from the floorplan on 981 s in 16 steps

The stripe's ECO ran beside the rebuild of the release's top, and the full
flow's steps of the stripe ran beside the changed RTL's synthesis.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - step
     - result
     - verdict
   * - stripe sign-off
     - setup +41.0 ps (SS), hold +8.9 ps (FF), worst transition 285.7 ps
       (SS), port register skew 43.1 ps, drop 0.20%, DRC and LVS clean,
       coverage 100% and 100%, mutants 29 of 30 and 19 of 20; ``frozen``:
       1,166 cells added, 0 removed, 2 resized, 0 moved, 2,170 nets routed
       again; ``equiv`` 6 of 6
     - SIGNOFF PASS, 29 checks
   * - top sign-off
     - setup +25.6 ps (SS), hold +1.6 ps (FF), port register skew 29.1 ps,
       drop 1.31%, power 289.7 mW, DRC and LVS clean, coverage 99.8% and
       99.5%, mutants 30 of 30 and 19 of 20; ``frozen``: 51 cells added, 0
       removed, 11 resized, 0 moved, 182 nets routed again; ``equiv`` 6 of 6
     - SIGNOFF PASS, 30 checks
   * - release 1.1 rebuild
     - 47 of 47 files equal to run ``signoff_3``
     - pass
   * - views check
     - 25 items at the stripe, 37 at the top, with the top's clock tree path
       arcs from the flat design
     - pass
   * - stripe LEF kept
     - equal to release 1.1 byte for byte
     - pass
   * - flat timing
     - setup +22.5 ps (SS) and +156.0 ps (FF) in func and bist, +940.4 ps
       (SS) in shift; hold +20.7 ps (SS) and +1.6 ps (FF)
     - pass, 6 of 6 sessions
   * - memory paths
     - 32 of 32 macros, worst 78.2 ps out of a level macro and 145.8 ps into
       a kernel macro
     - pass
   * - clock report
     - both levels, 9 sessions each; worst slew 58.2 ps at the stripe's root
       buffer and 51.0 ps at a register (SS); spine and stripe port
       registers 0.9 ps apart (SS)
     - pass
   * - clock tree kept
     - 546 of 546 cells at the stripe, 343 of 343 at the top, none added
     - pass
   * - scan check
     - 12 of 12 and 52 of 52 chains traced as reported, 0 wrong bits
     - pass
   * - four-state
     - 0 unknown control outputs
     - pass
   * - SLVT share
     - 8.1% stripe, 8.0% top
     - pass
   * - BIST demonstration
     - 20,523 cycles on the RTL and on the final netlists, each stuck bit read
       back at its own macro alone
     - pass

Against ``signoff_4``, the stripe gained 18 cells and 34 rerouted nets from
the repair's buffers, its setup slack rose from +38.3 ps to +41.0 ps and its
worst transition fell from 325.3 ps to 285.7 ps. The top gained one cell and
one rerouted net, and its setup slack rose from +23.8 ps to +25.6 ps.

After the run, in the same build, ``make release-1.1-check-damaged``, ``make
clock-tree-kept-damaged``, ``make stripe-lef-kept-damaged`` and ``make
views-check-damaged`` failed on their damaged inputs as they must (the Own
checks record). ``make pictures`` drew the routed levels.

Not run or not checked
----------------------

The stage times were measured with other builds on the machine. The
gate-level BIST runs are two-state, and the scan check sees the first and
last flop of each chain and its length, not the order within it.
