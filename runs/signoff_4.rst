Clean sign-off, run 4
=====================

This run is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 89157ff with an empty build folder, made beside the
project's working folder so that ``lock`` is judged. It is the run of record
of release 1.2, and it took two invocations of ``make signoff`` in one build.

The first, from 13:28 to 14:47 UTC, rebuilt release 1.1 from the committed
netlists, made the field ceiling's ECO on the stripe beside the rebuild of
the release's top, and wrote the stripe's views. It stopped at the top's
patch: the rule's shell command that reads the stripe stub's outputs was
written with two dollars inside a rule made by ``eval``, so make took it for
a variable and the shell got the rest (``Syntax error: "(" unexpected``).
Commit 3f7a277 escapes it, and nothing else changed. The first invocation was
stopped while its stripe sign-off ran. The second, from 14:48 UTC in the same
build at 3f7a277, found release 1.1 and the stripe's ECO up to date, wrote
the stripe's views again, made the top's ECO, and ran sign-off and the own
checks at both levels. The run is therefore not the single clean run that
release 1.2 asks for.

The second invocation ended with::

   SIGNOFF FAIL lsf_stripe (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL larch_lsf (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   MAKE SIGNOFF FAIL: signoff:lsf_stripe signoff:larch_lsf

``lock`` passed at both levels. The stripe's ``electrical`` check found 42
pins over the 320 ps transition limit at SS in every mode::

   fail slew/func/SS: 42 pins over; worst eco_42310_/B 0.3253 ns (at most 0.32), eco_42282_/B 0.3253 ns (at most 0.32)

The pins are loads of ``u_adder_tree.group_shift[3]``, a start register whose
output the ECO's limit shifter loads with 27 pins. The ECO's repair stage ran
``repair_design`` without the 20% slew margin that the full flow gives it, so
it left a transition that its own estimate put at the limit. Commit aa9a250
repairs with the flow's margins; it was not run. The top fails ``levels``
because the stripe's report says FAIL. Every own check passed.

Release 1.1 rebuild
-------------------

``make release-1.1-check`` found every one of the 47 files equal to run
``signoff_3`` (the stripe's database equal to that of ``signoff_2``, the
second checksum of its line)::

   RELEASE 1.1 CHECK PASS: 47 of 47 files equal

ECO
---

The stripe's patch holds 624 logic cells and 170 registers; 14 released nets
take new functions, 151 are read, 46 of them through an inverter. The top's
holds 36 logic cells; 3 released nets take new functions and 50 are read.
The timing stage swapped no cell at the stripe (worst setup +38.3 ps) and 11
cells at the top, on the spine's reset tree and the ``fs_stall`` input path,
after which the top's setup was +23.8 ps in the flow's report.

::

   lsf_stripe eco_patch.tcl 165 s, eco_1_insert 16 s, eco_2_repair 104 s, eco_3_route 1255 s, eco_4_timing 33 s, final 135 s
   lsf_stripe ECO stages after synthesis and the start 1708 s; full flow from the floorplan on 2054 s in 16 steps
   larch_lsf  eco_patch.tcl 35 s, eco_1_insert 9 s, eco_2_repair 23 s, eco_3_route 576 s, eco_4_timing 15 s, final 143 s
   larch_lsf  ECO stages after synthesis and the start 802 s; full flow from the floorplan on 985 s in 16 steps

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - step
     - result
     - verdict
   * - stripe sign-off
     - setup +38.3 ps (SS), hold +8.9 ps (FF), port register skew 43.2 ps,
       drop 0.20%, DRC and LVS clean, coverage 100% and 100%, mutants 29 of
       30 and 19 of 20; ``frozen``: 1,148 cells added, 0 removed, 2 resized,
       0 moved, 2,136 nets routed again; ``equiv`` 6 of 6
     - SIGNOFF FAIL, 28 checks passed, ``electrical`` failed
   * - top sign-off
     - setup +23.8 ps (SS), hold +1.6 ps (FF), port register skew 29.1 ps,
       drop 1.31%, power 289.7 mW, DRC and LVS clean, coverage 99.8% and
       99.5%, mutants 30 of 30 and 19 of 20; ``frozen``: 50 cells added, 0
       removed, 11 resized, 0 moved, 181 nets routed again; ``equiv`` 6 of 6
     - SIGNOFF FAIL, 29 checks passed, ``levels`` failed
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
     - setup +22.4 ps (SS) and +155.5 ps (FF) in func and bist, +940.4 ps
       (SS) in shift; hold +20.7 ps (SS) and +1.6 ps (FF)
     - pass, 6 of 6 sessions
   * - memory paths
     - 32 of 32 macros, worst 78.1 ps out of a level macro and 145.8 ps into
       a kernel macro
     - pass
   * - clock report
     - both levels, 9 sessions each; worst slew 58.3 ps at the stripe's root
       buffer (SS); spine and stripe port registers 1.0 ps apart (SS)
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

The top's sign-off wrote its figures to the clone's ``runs/signoff.csv``;
they were not taken into the project's file, which keeps those of release
1.1, since release 1.2 is not signed off.

Not run or not checked
----------------------

``signoff run --release`` was not run at either level. The views check's
damaged cases ran on copies of the databases of run ``signoff_3`` only; the
damaged cases of the three new checks ran in this build after the run and
failed as they must (the Own checks record). The ECO with the repair of
commit aa9a250 has not been run. The stage times were measured with other
builds on the machine.
