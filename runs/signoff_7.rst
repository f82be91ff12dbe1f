Clean sign-off, run 7
=====================

This run is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit fbe72ed with an empty build folder, made beside the
project's working folder so that ``lock`` is judged. It is the second run of
record of release 1.3 and built both levels from the RTL by the flow, the top
with its routed trial. It started at 06:52 UTC and ran as one invocation
until 10:09 UTC. It failed at both levels, so release 1.3 is not signed off,
and ``signoff run --release`` was not run.

The run ended with::

   SIGNOFF FAIL lsf_stripe (not signed off): 26 passed; failed: equiv, rtl
   SIGNOFF FAIL larch_lsf (not signed off): 27 passed; failed: slack, levels
   POWER TARGET PASS: 4 of 4 targets passed
   MAKE SIGNOFF FAIL: signoff:lsf_stripe clock-report signoff:larch_lsf

Stripe
------

The flow took five of the tree builder's delay buffers out, moved 91 of the
130 port registers that sign-off counts to nearer leaf nets, and made 600
clock cells off the port and macro paths SLVT. Routing ended without
violations inside the obstructions of release 1.2's LEF, and the routed ECO
swapped 18 leaf buffers toward the mean of all registers. Sign-off read the
port register skew at 46.3 ps against 50, setup +24.9 ps at SS, hold +17.8 ps
at SS and +5.0 ps at FF, clock slew 48.2 ps at TT, power 67.69 mW against
71.39 mW and drop 0.20%. DRC, LVS, bench, coverage, mutants, gate-level
simulation, routing and the clock and electrical checks passed.

Equivalence failed::

   fail registers: 6 of 5387 registers' next states differ from the synthesised netlist: u_kernel_store.g_macro[5].u_wrapper.func_wd_q[119], u_level_store.g_buffer[0].u_wrapper.bist_wd_q[44], u_level_store.g_buffer[0].u_wrapper.bist_wd_q[49], u_level_store.g_buffer[0].u_wrapper.expect_select_q[2], u_level_store.g_buffer[0].u_wrapper.func_wd_q[3] and 1 more
   fail registers: 987 of 5150 registers' next states differ from the RTL: ...

The six registers are the first and last flops of scan chains, which
sign-off counts as port registers. Each sits behind a clock gate, and the
port register move hung it on an ungated leaf net, where it loads a new value
every cycle, so the final netlist is not the design. The development runs
``stripe_gates_5`` and ``stripe_gates_6`` had the same fault, since only
sign-off's timing group ran on them. The comparison with the RTL fails on
the same registers and on those whose next state they feed.

Top
---

The top's balance held 9 of its 12 port register taps at release 1.2's
arrival with the routed trial's shifts. Sign-off's setup slack at the top is
+24.5 ps at SS, the port register skew 23.9 ps, the drop 1.24%, the power
274.77 mW against 289.67 mW, and routing, DRC, LVS, coverage and mutants pass.
The M6 short of ``signoff_6`` is gone. Two checks failed::

   hold/shift/FF: -0.00113 ns (at least 0), st_pixel to u_spine.u_stripe_sequencer.pixel_q$_SDFF_PN0_/D; 1 of 2908 endpoints miss
   levels: the stripe's report says FAIL

The hold miss is on a stripe timing input in shift mode, where the scan
clock reaches the spine later than the core clock. The flow repairs the hold
of ``tst_si`` with a margin of 25 ps, and of the other inputs with the
flow's margin alone.

Own checks
----------

The views check (25 and 37 items, the stripe's LEF held within release
1.2's), the stripe's LEF kept, the top's outline and pins kept, the unloaded
cells check at both levels, flat timing in all six mode and corner runs
(setup +0.4 ps from ``fs_stall`` at SS, hold +5.4 ps), memory paths (worst
187.7 ps into a kernel macro, against 40), the scan shift and trace of all 52
chains, the four-state check, the SLVT share (8.6% at both levels), the gate
activity check, the BIST demonstration on the RTL and on the final netlists,
and the power targets passed.

.. list-table:: Power against release 1.2 (``make power-target``)
   :header-rows: 1

   * - target
     - release 1.2
     - ``signoff_7``
   * - stripe standard cells over the pixel band
     - 14.68 mW
     - 10.89 mW, 25.8% below
   * - sign-off ``power_mw``, stripe
     - 71.39 mW
     - 67.69 mW
   * - sign-off ``power_mw``, top
     - 289.67 mW
     - 274.77 mW
   * - top's own standard cells
     - 4.11 mW
     - 4.02 mW

The clock report failed on one item::

   port registers               release 1.2  261.0 ps on 116 pins, now  275.1 ps on 116, change +14.0 ps (limit 10 ps)

The stripe's port registers arrive 8.6 ps and 5.6 ps after release 1.2's at
TT and FF, and the top's 8.5, 7.3 and 6.3 ps before it at SS, TT and FF. The
worst clock slew at SS is 59.5 ps at a stripe register, against 60.

What failed or went unchecked
-----------------------------

Release 1.3 is not signed off. The stripe's final netlist differs from the
design at six gated chain-end registers. Commit ac661ff keeps a gated
register on its gate, gives every chain ungated ends and reads the
registers' mean after fresh parasitics, and development run
``stripe_gates_7`` tried it on the stripe alone. The top's hold in shift at
FF misses by 1.1 ps, and no change for it has run. The clock report's
stripe port registers lie 14.0 ps after release 1.2's at SS, because the
routed ECO's 18 swaps toward the mean of all registers delayed them.
``signoff run --release`` was not run.
