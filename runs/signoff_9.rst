Clean sign-off, run 9
=====================

This run is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 86f96ad with an empty build folder, made beside
the project's working folder so that ``lock`` is judged. It is the first run
of record with the BIST drain of commit a80f65b, which counts each stream's
words in flight in the spine's field return. It built both levels from the
RTL by the flow, the top with its routed trial, and ran as one invocation
from 02:50 to 06:00 UTC.

The run ended with::

   SIGNOFF PASS lsf_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larch_lsf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   POWER TARGET FAIL: 0 of 4 targets passed; the before-and-after table is incomplete
   MAKE SIGNOFF FAIL: flat-timing power-target

Stripe
------

The stripe's RTL is unchanged, and its synthesis, layout and sign-off
repeat run ``signoff_8`` figure for figure: 37,068 cells synthesized, setup
+39.5 ps at SS, hold +9.6 ps at FF, port register skew 21.6 ps, clock slew
46.6 ps at TT, wire length 323,113 um and ``power_mw`` 67.66 mW. Coverage is
100% of lines and 98.3% of branches, and the bench catches 93% of 30
mutants and 95% of 20 in control logic. ``signoff run --release`` in the
same build passed 29 checks, the record among them.

Top
---

The BIST drain change, four 6-bit counters in the field return and their
strobe and drain logic, brings the top's synthesis from 6,099 to 6,268
cells. The top's balance held 9 of its 11 port register taps
at release 1.2's arrival with the routed trial's shifts, 5 of them stopping
at it. Sign-off passed 29 checks::

   SIGNOFF PASS larch_lsf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=6268 ... power_mw=274.83 period_ns=1 setup_slack_ns=0.034656 hold_slack_ns=0.006716 timed_endpoints=9295 ...

Coverage is 99.8% of lines and 98.7% of branches with the extra bench run
``test=bist_stall``, and 99.8% and 98.4% by the design's bench alone. The
bench catches all 30 mutants and 19 of 20 in control logic.

Own checks
----------

The clock report passed at both levels. The top's port registers arrive
1.8 ps before release 1.2's at SS, where ``signoff_8`` read 11.2 ps. Flat
timing failed at SS in the function and BIST modes on one path::

   slack: setup WNS -1.5 ps TNS -1.5 ps, hold WNS 17.6 ps TNS 0.0 ps
   FAIL: setup slack -1.5 ps
   FLAT TIMING FAIL top func slow (1 failed)

The path runs from ``fs_stall`` through its input buffer, a hold buffer
``HB4xp67_ASAP7_75t_R`` of 103 ps at SS and an ``AND2x2_ASAP7_75t_R`` into
the field return's stall register. The top's hold repair inserted that
buffer, and flat timing gives the path 44.3 ps of hold at FF in the function
mode. Run ``signoff_10`` swapped both cells to the L flavor on the routed
database, and sign-off then missed hold in shift at FF on the same path, so
this run's layout stays the one of record. The power target judged none of
its targets, since the workload run is 8 ns longer than release 1.2's, as in
``signoff_8``.

What failed or went unchecked
-----------------------------

Flat timing failed by 1.5 ps at SS, and the power target judged nothing.
``signoff run --release`` at the top, started in the same build once the
top's sign-off had passed its early checks, passed 30 checks, DRC, levels,
goals and the record among them::

   SIGNOFF PASS larch_lsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

That result is of this run's layout, the layout of record.
