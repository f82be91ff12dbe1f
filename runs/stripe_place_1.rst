Stripe placement, run 1
=======================

The first placement of ``lsf_stripe`` used the RTL of commit 2ba1fe2, with
scan flops swapped in before the floorplan and 12 chains stitched after
global placement. Synthesis gave 38,062 cells, 4,345 of them flops, with 13.7%
SLVT.

After placement repair the worst setup slack was -13.5 ps and the total -24.9
ps (``3_4_place_resized.json``)::

   "placeopt__timing__setup__ws": -13.4971,
   "placeopt__timing__setup__tns": -24.9146,
   [INFO GPL-0042] Number of overflowed tiles: 5807 (6.70%)

The worst path ran from the kernel read stage's select register to the blend
register of a lane. About 250 ps went to fanning that one register out to
every lane (an INVx13 driving 38 loads, then a BUFx10 driving 28), and about
450 ps to the blend's carry chain, which Yosys had built as a ripple adder.

Fix
---

The RTL was changed before the next run. The select register is copied for
each lane, the blend, the multiplies and the adder tree are written as
carry-save trees with one final adder, the rounding moves behind the shift in
the output stage, and the BIST compare is split over two cycles. This is
commit 566edd7.

What failed or went unchecked
-----------------------------

Detailed placement did not finish, so the run stops at the resized global
placement. The cause was found in run 2. Clock tree, routing and DRC were not
run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells after synthesis
     - 38,062
     - 36,609
   * - WNS after repair (ps)
     - -13.5
     - +86.6
   * - TNS (ps)
     - -24.9
     - 0
