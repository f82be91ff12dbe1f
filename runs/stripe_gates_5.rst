Stripe with clock gates, run 5
==============================

Run ``stripe_gates_4`` left the stripe with port register skew over its
limit at four BIST write background bits and with hold misses at a scan
input. Both came from the flow's port register list, which left out the
scan ports, and from input budgets that still counted from the register
that lay at the mean before the clock cells were swapped. Commit 9f1b66f
changed the flow in five ways.

- The database walk for sign-off's port registers starts at the scan
  inputs and outputs too, and it found 129 registers, the count that
  sign-off reads in func mode.
- The flow's constraints are read again after the swaps toward the
  registers' mean, so that the hold repair sees the budgets that sign-off
  will set.
- A port register moves only to a leaf net whose pins then span at most
  50 um, and a leaf buffer that the moves leave without loads is taken out.
- The routed ECO swaps the leaf buffer of a port register one flavour toward
  the mean of all registers, where it used the port registers' own mean.
- The router is blocked outside the obstructions of release 1.2's LEF, which
  the stripe hands off as its own.

The run took the placed database of ``stripe_gates_1`` through the clock
tree, routing, ECO, GDS and views on 8 threads, in ``build/flow14``. Sign-off's
timing group alone (``signoff run --only timing``) then read the routed
database.

::

   port registers moved: 90: 129 port registers, mean arrival 307.8 ps, farthest 47.2 ps from it
   clock cells off the port and macro paths made SLVT: 550 of 721; registers' mean arrival 317.9 ps
   [INFO DRT-0199]   Number of violations = 0.
   routing margins taken out: 30 obstructions
   registers 5387, mean arrival 318.1 ps
   before: 129 port registers, mean arrival 284.3 ps, farthest 38.5 ps from it
   leaf buffers swapped: 16
   fail port_skew/func/SS/core_clk: 0.055296 ns (at most 0.05), u_field_output.fo_data[8]$_SDFFE_PN0P_/CLK at 0.2432, mean 0.2985; 4 of 129 port registers over
   fail port_skew/bist/SS/core_clk: 0.07217 ns (at most 0.05), test_en$_SDFF_PN0_/CLK at 0.2263, mean 0.2985; 5 of 130 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - ``stripe_gates_4``
     - ``stripe_gates_5``
   * - port register skew, SS (ps)
     - 66.6, 4 of 129 over
     - 55.3 in func, 72.2 in bist (5 of 130 over)
   * - hold at FF (ps)
     - -8.3, ``scan_in[0]``
     - +7.9
   * - hold at SS (ps)
     - -12.8, ``scan_in[0]``
     - passed
   * - setup at SS (ps)
     - +40.0
     - +22.9
   * - electrical
     - passed
     - passed
   * - detailed route violations
     - 0
     - 0

Hold and the port buffers closed. In the estimate after the swaps, the
registers' mean lay 10 ps above the port registers' mean, and after routing
it lay 34 ps above it, since routing brought the port registers 14 ps
earlier than the rest. The routed ECO cannot move a register whose leaf
buffer is already RVT, such as ``hold`` and ``fo_valid`` on
``clkbuf_leaf_68_clk_regs``. In bist mode sign-off counts one more port
register, ``test_en``, which ``bist_en`` reaches and which the walk left out,
so its leaf buffer was made SLVT and it arrived 72 ps before the mean.

What failed or went unchecked
-----------------------------

Port register skew still fails. The next run takes ``bist_en`` into the walk
and stops the walk at clock gates, and continues the swaps until the
registers' mean lies 10 ps below the port registers' mean in the estimate.
Only sign-off's timing group ran on this database, and neither the top nor
the own checks were built on it.
