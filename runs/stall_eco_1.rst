ECO of the stall input's path, run 1
====================================

This run continued the build of runs ``signoff_9`` and ``signoff_10`` at
commit 0173ec5, in a clone whose files were dated before the build so that
make reran only the top's ECO stage and what follows it. It ran ``make
top-gds NUM_CORES=8`` from 15:11 UTC, ``make top-views``, ``make
flat-timing``, ``make clock-report`` and ``signoff run signoff/larch_lsf.toml
-j 4`` into an output folder of its own. The stripe and the top's routing are
those of ``signoff_9``, whose figures an OpenSTA session on this build
repeated before the ECO (flat setup -1.5 ps at SS, the top's setup +34.7 ps).
It is a check of the ECO ahead of the clean run ``signoff_11``, not a run of
record.

Cause and fix
-------------

The stall input's path to the field return's stall register is bounded from
both sides. In shift mode at FF the scan clock reaches the register 47 ps
after the mean arrival of the top's registers, against which the input delay
counts at the top, so the path needs about 60 ps for hold. In flat timing at
SS the core clock reaches it 130 ps before the mean arrival of all
registers, most of them in the stripes, so the path may take about 170 ps.
The top's hold repair, which sees the top's mean only, put an RVT hold buffer
of 103 ps at SS on the path, and with the input buffer and an RVT AND gate
the path took 171.8 ps. Swapping both cells to LVT (``signoff_10``) took 37.6
ps off at SS but 9.8 ps off at FF, which broke the first bound.

Sessions of OpenSTA on the build read each flavor choice of the three cells
in both the flat design and the top alone, in every mode at SS and FF. The
RVT hold buffer with an LVT AND gate gave the most even margins of the
choices that need no new wire:

.. list-table::
   :header-rows: 1

   * - input buffer, hold buffer, AND gate
     - flat setup at SS
     - top hold in shift at FF
     - top hold in func at FF
   * - L, R, R (``signoff_9``)
     - -1.5 ps
     - +8.6 ps
     - +12.3 ps
   * - L, L, L (``signoff_10``)
     - +36.1 ps
     - -1.2 ps
     - +2.5 ps
   * - L, R, L
     - +7.7 ps
     - +6.0 ps
     - +9.8 ps
   * - L, L, R
     - +27.3 ps
     - +1.3 ps
     - +5.0 ps
   * - R, L, R
     - +19.7 ps
     - +3.3 ps
     - +7.0 ps
   * - L, R, SL
     - +12.8 ps
     - +4.6 ps
     - +8.3 ps

The ECO stage (``flow/larch_lsf/eco.tcl``) keeps the hold buffer and makes
each RVT cell after it LVT at the same size::

   stall input path: input13 hold4326 _10930_
   _10930_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L
   cells swapped: 1

Every other input path behind a hold buffer of the top was read too, with
``make input-hold-paths`` on this build. The top has 182 hold buffers, and 73
input ports lie behind them (74 in shift, where ``tst_scan_en`` counts). In
flat timing at SS the next lowest setup after ``fs_stall`` is ``st_line``
with +43.9 ps and ``lk_data[57]`` with +45.1 ps, so no other path needed a
change.

Results
-------

Flat timing passed in all six runs::

   slack: setup WNS 7.7 ps TNS 0.0 ps, hold WNS 17.6 ps TNS 0.0 ps
   FLAT TIMING PASS top func slow
   slack: setup WNS 147.4 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
   FLAT TIMING PASS top func fast
   FLAT TIMING: 6 passed, 0 failed

The clock report passed at both levels with the figures of ``signoff_9``.
The top's sign-off passed, the DRC and the comparison with the recorded
figures of ``signoff_9`` among its 30 checks. Its worst hold is that of the
stall path in shift at FF, +6.0 ps, and its worst setup that of the same
path at SS, +43.9 ps::

   figures: ... setup_slack_ns=0.043854 hold_slack_ns=0.006047 timed_endpoints=9295 ...
   SIGNOFF PASS larch_lsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_9``
     - ``signoff_10``
     - this run
   * - flat setup at SS, func and bist
     - -1.5 ps
     - +36.1 ps
     - +7.7 ps
   * - top setup at SS
     - +34.7 ps
     - +45.0 ps
     - +43.9 ps
   * - top hold at FF
     - +6.7 ps
     - -1.2 ps (shift)
     - +6.0 ps (shift)
   * - top sign-off
     - PASS
     - FAIL
     - PASS

What failed or went unchecked
-----------------------------

The run read neither the stripe's sign-off, which repeats ``signoff_9``, nor
the power target, hand-off, scan, four-state, BIST demonstration or gate
activity checks. The flavor table comes from OpenSTA sessions with the
extraction of ``signoff_10``, whose wires are those of this run, not from
sign-off runs, except its first three rows. No choice with a new cell, such as
a smaller hold buffer, was tried, since each needs routing again.
