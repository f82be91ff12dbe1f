Stripe placement, run 2
=======================

This run placed ``lsf_stripe`` from the pipelined RTL of commit 566edd7.
Synthesis gave 36,609 cells, with 14.2% SLVT, 16.0% LVT and 69.8% RVT
(``scripts/vt_share.py``). The floorplan script sized the core to 140.24 x
196.56 um from 14,865 um2 of cells and macros at 54%.

Detailed placement first ran for over ten minutes without finishing, in two
attempts. With the three partial placement blockages over the pin channels
removed, the same database legalized in one second::

   Total cells:                   35340
   Diamond Move Success:          35340 (100.00%)
   max displacement            8.4 u
   dpl took 1 s

The blockages serve global placement only, so ``flow/lsf_stripe/detail_place.tcl``
now removes them before detailed placement, and the floorplan check measures
the channel fill of the placed database instead (27%, 29% and 11% against a
limit of 65%).

The placed stripe meets setup with ideal clocks::

   worst slack max 82.38
   core_clk period_min = 917.62 fmax = 1089.78

The worst path runs from the arbiter's read-valid register through the
capture enables of the first A and B register set. Global routing of the
placed database, with a layer adjustment of 0.25 on M2 to M6, gave no
overflow, with 19.7% of the resources used (M3 the fullest at 34.7%)::

   Total          2616783        516285           19.73%             0 /  0 /  0

The estimated congestion map shows the band between the two macro rows as the
busiest region, where the read data of the two eastern kernel columns passes
west.

.. list-table::
   :header-rows: 1

   * - figure
     - before the blockage fix
     - after
   * - detailed placement time
     - over 10 minutes, stopped
     - 1 s
   * - WNS (ps)
     - not reached
     - +82.4
   * - global route overflow
     - not reached
     - 0

What failed or went unchecked
-----------------------------

Hold is -8.1 ps with ideal clocks, on scan inputs, and is left to the repair
after the clock tree. The clock tree, routing, DRC and sign-off timing with
extracted parasitics were not run.
