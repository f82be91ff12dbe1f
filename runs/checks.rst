Own checks
==========

The project's own checks were each run on the current build and once on a
damaged input, to show that they fail.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - check
     - run on
     - result
     - damaged input and result
   * - scan shift (``make stripe-scan-check``)
     - placed stripe of run ``stripe_place_2``, 12 chains of 435 and 436
       flops, 500 random bits a chain in Icarus
     - 0 wrong bits, 45 s
     - the SI pin of one flop tied to 0: 39 wrong bits on chain 4, fails
   * - four-state simulation (``make four-state``)
     - synthesized netlists of both levels, 72 cycles after an 8-cycle reset
       with every input at 0, then a READ and a frame strobe
     - no unknown control output
     - the D input of the ``st_ready`` register tied to X: 100 unknown
       control outputs, fails
   * - floorplan check (``scripts/check_floorplan.py``)
     - placed stripe of run ``stripe_place_2``
     - passes, 0 failed
     - a macro turned and a pin moved off the west edge (``--break``): fails
   * - Vt share (``scripts/vt_share.py``)
     - synthesized stripe and spine
     - 14.2% and 14.5% SLVT
     - not yet run on a netlist over the limit

The four-state check runs on the gate-level netlists, not on the RTL. On the
RTL a removed reset of the credit counters still passed, because an if
statement whose condition is unknown takes its else branch in simulation,
which hides the unknown.
