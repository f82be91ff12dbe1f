Clean sign-off, run 11
======================

This run is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 0173ec5 with an empty build folder, made beside
the project's working folder so that ``lock`` is judged. It is the first run
of record with the top's ECO stage on the stall input's path. It built both
levels from the RTL by the flow, the top with its routed trial, and ran as
one invocation from 15:11 to 18:08 UTC, beside run ``stall_eco_1`` and a CI
run for part of that time.

The run ended with::

   SIGNOFF PASS lsf_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larch_lsf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   POWER TARGET FAIL: 0 of 4 targets passed; the before-and-after table is incomplete
   MAKE SIGNOFF FAIL: power-target

Cause and fix
-------------

Flat timing of run ``signoff_9`` missed setup at SS by 1.5 ps on the path
from ``fs_stall`` into the field return's stall register. The path has to
meet two bounds that count from different clock arrivals. Hold in shift at
FF counts from the mean arrival of the top's own registers, 47 ps before the
stall register's scan clock, and flat setup at SS from the mean of all
registers, 130 ps after its core clock. The top's hold repair sees only the
first and met it with an RVT hold buffer of 103 ps at SS, which left the
path 1.5 ps too slow for the second. Making the hold buffer LVT as well
(``signoff_10``) lost the hold in shift by 1.2 ps.

The ECO stage on the top's routed database now keeps the RVT hold buffer and
makes the AND gate after it LVT at the same size, so no wire moves. Its
choice among the flavors of the path's three cells, and the reading of every
other input path behind one of the top's 182 hold buffers, are in the record
of ``stall_eco_1``. Every other such input path kept at least 43.9 ps of
flat setup at SS::

   stall input path: input13 hold4326 _10930_
   _10930_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L
   cells swapped: 1

The top's netlist and DEF of this run are byte for byte those of
``stall_eco_1``, and its extraction differs only in the date line.

Stripe
------

The stripe's RTL and flow are unchanged, and its synthesis, layout and
sign-off repeat run ``signoff_9``: 37,068 cells synthesized, setup +39.5 ps
at SS, hold +9.6 ps at FF, wire length 323,113 um and ``power_mw`` 67.66 mW.
Its sign-off passed 28 checks.

Top
---

The top's synthesis and layout up to routing repeat ``signoff_9``, with
6,268 cells synthesized. Sign-off passed 29 checks::

   figures: ... synth_cells=6268 ... power_mw=274.83 period_ns=1 setup_slack_ns=0.043854 hold_slack_ns=0.006047 timed_endpoints=9295 ...
   SIGNOFF PASS larch_lsf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup, +43.9 ps at SS, and the worst hold, +6.0 ps in shift at FF,
are both on the stall path. Coverage is 99.8% of lines and 98.7% of branches
with the extra bench run ``test=bist_stall``, and 98.4% of branches by the
design's bench alone, and the bench catches all 30 mutants and 19 of
20 in control logic.

Own checks
----------

Flat timing passed in all six runs::

   slack: setup WNS 7.7 ps TNS 0.0 ps, hold WNS 17.6 ps TNS 0.0 ps
   slack: setup WNS 147.4 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
   FLAT TIMING: 6 passed, 0 failed

The memory paths and the clock report passed, the top's port registers again
1.8 ps before release 1.2's at SS. The views, the stripe's LEF, the top's
pins, the unloaded cells, the scan shift and trace, the four-state check,
the Vt share (7.7% SLVT at the stripe, 7.1% at the top), the BIST
demonstration and the gate activity passed, and the hand-off holds 27 files.
The power target judged none of its targets, since the workload run is 8 ns
longer than release 1.2's, as in ``signoff_8`` and ``signoff_9``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_9``
     - ``signoff_11``
   * - flat setup at SS, func and bist
     - -1.5 ps
     - +7.7 ps
   * - flat hold at FF
     - +6.7 ps
     - +6.7 ps
   * - top sign-off setup at SS
     - +34.7 ps
     - +43.9 ps
   * - top sign-off hold at FF
     - +6.7 ps (func)
     - +6.0 ps (shift)
   * - make signoff
     - FAIL (flat timing, power target)
     - FAIL (power target)

What failed or went unchecked
-----------------------------

The power target judged nothing, and ``make signoff`` failed on it alone.
``signoff run --release`` ran at each level in the same build once the run's
sign-off had passed, from 17:53 to 18:55 UTC, and passed 29 checks at the
stripe and 30 at the top, DRC and the record among them::

   SIGNOFF PASS lsf_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS larch_lsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make input-hold-paths`` is not part of ``make signoff``. It ran in this
build after the run and listed the same 73 ports as in ``stall_eco_1``, with
the same figures. Its four lowest setups at SS in the function mode::

   port             setup (ps)    hold (ps)  hold buffers
   fs_stall                7.7         78.6  hold4326
   st_line                43.9        160.9  hold4360
   lk_data[57]            45.1        216.4  hold4304 hold4305
   lk_data[56]            45.6        216.1  hold4315 hold4316

``make input-hold-paths-damaged`` failed the listing on a copy of the top's
netlist and SPEF whose hold buffers were renamed::

   FAIL: no input port behind a hold buffer of the top
   INPUT HOLD PATHS FAIL top func slow (1 failed)
