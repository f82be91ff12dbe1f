Stripe with clock gates, run 4
==============================

Run ``signoff_6`` failed the stripe's port register skew, its hold at FF on
a scan input and a port buffer on another (record ``signoff_6``). Sign-off
holds the registers on port paths within 50 ps of the mean arrival of all
the registers, and the gated branches drew that mean to 312.9 ps at SS while
the port registers kept release 1.2's arrival. This record covers two ways
tried against it, each on a development build beside the run of record.

Vt swaps on the routed stripe
-----------------------------

A copy of the routed stripe of ``signoff_6`` went through the port skew
stage with a new first step: every clock buffer and clock gate that clocks
neither a port register nor a macro became SLVT of the same size, and the
leaf buffer of a port register still more than 40 ps from the registers'
mean moved one flavour toward it. The port registers were found by a walk
of the database from every port but the clock, the scan ports and
``bist_en``, which gave 116 where the flow's timing-path list gave 89::

   registers 5395, mean arrival 334.4 ps; port registers 116, mean 278.3 ps
   clock cells off the port and macro paths made SLVT: 741; registers' mean arrival 285.1 ps
   leaf buffers moved toward the registers' mean: 0; port registers' mean 278.5 ps, farthest 33.4 ps from the registers' mean 285.1 ps

No wire moves with a swap, but the paths between the branches lost their
balance, and the flow's final report read::

   final slow: setup WNS -4.7 TNS -4.7, hold WNS 0.0 TNS 0.0
   final fast: setup WNS 223.1 TNS 0.0, hold WNS -8.0 TNS -85.7

A swap after routing leaves no repair to follow it, so this way was dropped.

Swaps after the tree
--------------------

Run ``stripe_gates_4`` then took the placed database of run
``stripe_gates_1`` through the flow of the working folder after commit
6bb79ae, on 6 threads. After the tree and the move of port registers, now
over the 116 that the database walk finds, the flow makes the clock cells
off the port and macro paths SLVT, leaf drivers first and then the cells
above them in groups of 25, until the registers' mean lies within 15 ps of
the port registers' (``flow/lsf_stripe/register_mean.tcl``). Each scan input
gets a buffer at its pin. The timing repair then runs as before::

   port registers moved: 84: 116 port registers, mean arrival 310.0 ps, farthest 23.9 ps from it
   clock cells off the port and macro paths made SLVT: 550 of 744; registers' mean arrival 260.3 ps

The figures in these two lines come from the placement estimate read before
the parasitics were estimated again after the swaps, so the second
understates the mean. Re-estimated after the repair, the registers' mean was
326.9 ps and the port registers' 307.5 ps, with the farthest port register
34.4 ps from the registers' mean. The repair inserted 4,418 hold buffers,
routing ended clean, and sign-off's timing checks, run alone on this
database, read:

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_6``
     - ``stripe_gates_4``
   * - mean arrival of all registers, SS (ps, sign-off)
     - 312.9
     - 287.6
   * - port register skew against that mean, SS (ps)
     - 77.0, 44 of 129 over
     - 66.6, 4 of 129 over
   * - port buffers
     - ``scan_in[10]`` without
     - all present
   * - hold at FF (ps)
     - -2.5, ``scan_in[1]``
     - -8.3, ``scan_in[0]``
   * - hold at SS (ps)
     - +12.6
     - -12.8, ``scan_in[0]``
   * - setup at SS (ps)
     - +40.4
     - +40.0
   * - worst clock pin slew, TT (ps)
     - 55.6
     - 54.7
   * - SLVT share of the final netlist
     - not read
     - 8.8%

The remaining port registers over the limit are BIST write background bits
of a level macro's wrapper, which sign-off counts as port registers and the
database walk did not. The hold misses run from a scan input through its new
buffer to the first flop of chain 0, a gated write data register, which the
swaps brought earlier than the register that the input budget counts from.

What failed or went unchecked
-----------------------------

The stripe still fails port register skew and hold, so neither way closes it.
Only sign-off's slack, clocks and electrical checks ran on this database, and
sign-off's power check over the pixel band, which gave 10.87 mW for the
standard cells (10.68 mW in run ``stripe_gates_3``, 14.68 mW in release 1.2).
The next steps that these figures point to are the port register list of
sign-off in the flow (the walk misses the write background bits), a hold
margin on the scan inputs in the flow's constraints, and a leaf buffer left
without loads by the move of port registers taken out, which the unloaded
cells check found in ``signoff_6``.
