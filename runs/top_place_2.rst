Top placement, run 2
====================

This run placed ``larch_lsf`` again with the two faults of run ``top_place_1``
corrected in the flow. The RTL, the floorplan and the stripe abstract are
those of that run.

The spine's chains were cut into bands across the die from north to south,
so the fourth chain ended in the south head and drove ``tst_so[51]`` over
about 430 um. ``flow/scan_stitch.tcl`` now takes the edge of the scan pins
from ``SCAN_PIN_EDGE``. For the top it is north, so the flops are cut into
four bands side by side, each chain runs south along the western half of its
band and back north along the eastern half, and both ends of every chain lie
in the north head::

   chain 51 length 314 first u_spine.u_link_interface.word_data\[32\]$_DFF_P_ last u_spine.u_link_interface.u_fifo.entries\[5\]\[19\]$_DFFE_PP_
   chain 48 length 314 first u_spine.u_link_interface.lk_ready$_SDFF_PN0_ last u_spine.u_link_interface.u_fifo.count\[3\]$_SDFFE_PN0P_

The stripe keeps its west edge and its chains are unchanged.

The field output registers were placed among the logic that feeds them, and
their outputs crossed the south head to the pins. ``flow/larch_lsf/port_registers.tcl``
now finds the register behind each port named in ``LSF_PINNED_PORTS``,
through buffers and inverters on an output and through at most one gate on
an input, places it against its pin and holds it there through global
placement. It is released before legalization. With ``fs_*`` named, 61
registers are held: 56 data and 4 valid registers and the stall input
register.

A first attempt held every port that has a single register behind it (163
registers, the link and ``st_ready`` included). ``st_ready`` then failed by
498 ps, because its register also feeds the credit logic near the trunk, and
its pin lies 120 um west of it::

   u_spine.u_stripe_sequencer.st_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  936.30 1434.01 -497.71 (VIOLATED)
   st_ready (output)                     570.00  748.94 -178.94 (VIOLATED)

Only the field stream ports are held since. The placed database then reads,
with ideal clocks at the slow corner::

   tst_so[48] (output)                   470.00  214.74  255.26 (MET)
   fs_valid[3] (output)                  320.00  204.19  115.81 (MET)
   st_ready (output)                     570.00  470.88   99.12 (MET)
   worst slack max -131.87

Of the 516 failing endpoints, 515 are scan enable pins of spine flops. The
flow leaves ``tst_scan_en`` free with the 500 ps of the test access budget
at the core clock, so that shift paths get hold repair, and its net crosses
about 400 um of the die to reach the south head. Sign-off holds it by case analysis
in ``func`` and ``bist`` and times it at the 10 ns scan clock in ``shift``,
so these endpoints are a property of the flow's constraints and not of the
design. The one functional miss is the ``st_ready`` credit loop, at -25.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_1
     - every port register held
     - field stream registers held
   * - WNS (ps)
     - -391.8
     - -497.7
     - -131.9
   * - TNS (ps)
     - -830.7
     - -23,633
     - -27,343
   * - ``tst_so`` worst slack (ps)
     - -391.8
     - +173.7
     - +255.3
   * - field stream worst slack (ps)
     - -102.6
     - +122.9
     - +115.8
   * - ``st_ready`` credit loop (ps)
     - not read
     - -497.7
     - -25.3
   * - endpoints failing at scan enable pins
     - not read
     - 402
     - 515

What failed or went unchecked
-----------------------------

The scan enable endpoints fail in the flow's own timing and were not repaired
here, since placement does not repair timing. The ``st_ready`` credit loop
misses by 25 ps before the clock tree and repair. The stripes have no Liberty
view in this run, so paths into and out of them were not timed. Hold, the
clock tree, routing and IR drop were not run.
