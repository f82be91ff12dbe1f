Sign-off after the top's ECO, run 10
====================================

This run is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
in the clone and build of run ``signoff_9``, moved on to commit 3ee94a3,
which adds the top's ECO stage. Make rebuilt the top from its routed
database: density fill, the ECO, the final report, the GDS and the top's
views. The stripe's layout and both levels' routing are those of
``signoff_9``. ``make top-views`` rebuilt the top from 06:12 to 06:32, and
``make signoff`` ran from 06:32. This record was written after the top's
sign-off had ended, while the power target and hand-off were still running.

Flat timing of ``signoff_9`` missed setup at SS by 1.5 ps from ``fs_stall``
into the field return's stall register, behind a hold buffer of 103 ps at
SS that left the path 44.3 ps of hold at FF. The ECO swaps each cell between
the port and the register from the R to the L flavor at the same size. The
flavors share one layout, so no wire moves::

   stall input path: input13 hold4326 _10930_
   hold4326 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L
   _10930_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L
   cells swapped: 2

Sign-off ended with::

   SIGNOFF PASS lsf_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL larch_lsf (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Results
-------

The stripe's sign-off repeats ``signoff_9``. Flat timing passed in all six
mode and corner runs, with setup +36.1 ps at SS and hold +6.7 ps at FF, and
the clock report and memory paths passed. The top's sign-off failed on one
item::

   fail hold/shift/FF: -0.001246 ns (at least 0), fs_stall to u_spine.u_field_return.stall_q$_SDFF_PN0_/D; 1 of 2952 endpoints miss, by 0.001246 ns in all

In shift the path is timed from ``scan_clk``, and the swap took 9.9 ps from
the path's hold at FF in flat timing of the function mode, from 44.3 to
34.4 ps. The estimate before the run read only the function mode, so the
shift mode's margin of about 9 ps on this path was not seen. Sign-off's setup at SS rose from
+34.7 to +45.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_9``
     - ``signoff_10``
   * - flat setup at SS, func (ps)
     - -1.5
     - +36.1
   * - top sign-off setup at SS (ps)
     - +34.7
     - +45.0
   * - top sign-off hold at FF (ps)
     - +6.7
     - -1.2 (shift)
   * - top sign-off
     - PASS
     - FAIL

What failed or went unchecked
-----------------------------

The top's sign-off failed, so the ECO stage left the flow again and the
layout of record stays that of ``signoff_9``. Its script stays in
``flow/larch_lsf/eco.tcl`` and runs at commit 3ee94a3. Swapping only the
AND gate, or the hold buffer to a smaller size, would lie between the two
runs, and neither was run. The power target and the hand-off of this run
were not read.
