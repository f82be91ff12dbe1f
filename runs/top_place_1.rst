Top placement, run 1
====================

The top ``larch_lsf`` was synthesized with the stripe as a black box and
placed on a 299.81 x 433.62 um die, with the stripes placed from an early
abstract of the placed stripe. The spine synthesized to 6,111 cells (14.5%
SLVT) and placed with 10,099 standard cells after repair.

Placed timing with ideal clocks shows two faults of the spine's physical
design::

   tst_so[51] (output)        470.00  861.84 -391.84 (VIOLATED)
   fs_data2[4] (output)       320.00  422.62 -102.62 (VIOLATED)

The last flop of the fourth spine chain lies in the south head, while its
output ``tst_so[51]`` is on the north edge, so the chain's end drives about
430 um of wire (98 fF, 2.1 ns of slew). The chain order must return each
chain to the north edge. The field output registers are not pulled against
the south pins, which costs ``fs_data2`` 100 ps of its 350 ps. Both are
open for the next run, which also builds the clock trees.

The early sign-off run on this database first failed its sdc check, because
the SDC constrains the test ports in func and bist and the functional ports
in shift, where the specification's budgets name no mode. The configuration
now states those budgets, with a driver and load for every port, and the
early run passes lock, placement, constrained, exceptions and sdc.

What failed or went unchecked
-----------------------------

The stripes have no Liberty view yet, so paths into and out of them were not
timed, and hold was not read. Clock tree, routing and IR drop were not run.
