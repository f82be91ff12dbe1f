Clean sign-off, run 6
=====================

This run is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 6bb79ae with an empty build folder, made beside the
project's working folder so that ``lock`` is judged. It is the run of record
of release 1.3 and built both levels from the RTL by the flow, the top with
its routed trial. It started at 00:14 UTC and ran as one invocation until
03:35 UTC. It failed at both levels, so release 1.3 is not signed off, and
``signoff run --release`` was not run.

The run ended with::

   SIGNOFF FAIL lsf_stripe (not signed off): 25 passed; failed: slack, clocks, electrical
   SIGNOFF FAIL larch_lsf (not signed off): 26 passed; failed: routing, slack, levels
   MAKE SIGNOFF FAIL: signoff:lsf_stripe stripe-lef-kept unloaded-cells flat-timing clock-report bist-demo signoff:larch_lsf

Stripe
------

Synthesis gave 36,924 cells with 13.1% SLVT and 41 clock gates, and the
floorplan equals that of release 1.2. After the tree the flow took five of
the tree builder's six delay buffers out ahead of the register tree and
moved 61 port registers to nearer leaf nets, as in run ``stripe_gates_3``,
whose figures this run repeats: the port registers arrive at 283.8 ps at SS
on the extracted layout, within 12.9 ps of their mean, and the clock report
reads them 0.0 ps from release 1.2 at SS, TT and FF. Sign-off's setup slack
is +40.4 ps at SS, its power 67.50 mW against 71.39 mW, its drop 0.20%, and
DRC, LVS, equivalence, bench, coverage and mutants pass.

Three checks failed::

   port_skew/func/SS/core_clk: 0.077043 ns (at most 0.05), u_kernel_store.g_macro[5].u_wrapper.fail$_SDFFE_PP0P_/CLK at 0.2359, mean 0.3129; 44 of 129 port registers over
   port_skew/func/TT/core_clk: 0.054808 ns (at most 0.05), ..., mean 0.2295; 10 of 129 port registers over
   hold/func/FF -0.002462 ns (at least 0), scan_in[1] to u_level_store.g_buffer[0].u_wrapper.func_wd_q[3]$_DFF_P_/SI
   port_buffers 1 ports meet logic with no buffer or pad between: scan_in[10]

Sign-off holds the registers on port paths within 50 ps of the mean clock
arrival of all registers, not of their own mean. The gated branches arrive
later than the register tree, and two thirds of the stripe's registers sit
behind clock gates, so that mean is 312.9 ps at SS, 33.4 ps later than in
release 1.2, while the port registers keep release 1.2's arrival. The flow's
own port register list also left out the eight BIST fail flags and other
registers that sign-off counts (89 against 129), and those arrive earliest.
The hold miss is on the path from a scan input to a gated flop, which now
arrives later than the register that the input budget counts from, and the
scan input without a buffer is one whose first flop needed no hold buffer.

Top
---

The stripe's port register latency read from its views was 254.3 ps (252.9
ps from release 1.2's views), and the trial gave a spine lead of 9.5 ps. The
top's balance put one buffer ahead of the stripes' root.

Sign-off's setup slack at the top is +14.7 ps at SS (+25.6 ps in release
1.2), the port register skew 32.8 ps, the drop 1.24% and the power
274.09 mW against 289.67 mW; DRC and LVS are clean, and coverage and mutants
pass. Three checks failed::

   hold/shift/FF -0.001394 ns (at least 0), tst_si[51] to u_spine.u_link_interface.u_fifo.entries[4][28]$_DFFE_PP_/SI
   rules/Short/M6 1 in routing/violations.txt: inst:u_stripe0 and net85 at 143.827 387.600 um
   levels lsf_stripe build/signoff/lsf_stripe/report.json says FAIL

The hold miss is a scan input path into the spine's north head, whose tap
arrives 73 ps after the register that the input budget counts from at FF.
The short is an M6 wire of the top against the obstruction of a stripe. The
stripe's new abstract obstructs a slightly larger area than release 1.2's
(below), and whether the wire lies in the difference was not checked.
``levels`` fails because the stripe's own run failed.

Own checks
----------

The views check (25 and 37 items), the top's outline and pins, memory
paths (worst 181.5 ps into a kernel macro, against 40), the scan shift and
trace of all 52 chains, the four-state check, the SLVT share (7.5% at the
stripe, 8.6% at the top), the gate activity check and the BIST demonstration
on the RTL (20,523 cycles) passed. These failed::

   STRIPE LEF KEPT FAIL: the stripe's LEF differs from release 1.2's
   UNLOADED CELLS FAIL lsf_stripe: 1 unloaded cells, 1 without loads and 0 loading only those
   FLAT TIMING FAIL top func slow: setup slack -51.3 ps (fs_stall to u_spine.u_field_return.stall_q)
   CLOCK REPORT FAIL stripe func slow: 2 clock pins over 60 ps of slew, worst 61.2 ps at stripe[0]$_SDFF_PN0_/CLK
   CLOCK REPORT FAIL top func slow: port registers: mean clock arrival 631.5 ps against 617.5 ps of release 1.2 at the slow corner, +14.0 ps
   BIST DEMO FAIL: 31 errors (final netlists, every macro read as failing)

The stripe's LEF differs in the extent of its 12 obstruction rectangles,
0.901 to 198.239 um against 0.481 to 198.113 um, since the abstract writer
bounds the routed wires of each layer; its size and pins are those of
release 1.2. The unloaded cell is a leaf buffer whose every register the
move of port registers took to another leaf, and the two registers with
61.2 ps of slew hang on a leaf net that the same move lengthened. Flat timing
counts ``fs_stall``'s budget from the mean of every register of both levels,
which the stripes' gated registers draw later. The stripe's port registers
keep release 1.2's arrival within 0.1 ps at SS, TT and FF, and the top's
arrive 14.0 ps later at SS, 9.0 ps at TT and 6.5 ps at FF, with the spine's
registers as a whole 8.0 ps later at SS: the top's balance now counts the
spine's registers that exchange data with the stripes, where release 1.2
counted those behind the top's ports. The BIST demonstration on the final
netlists is a two-state simulation without delays; on the RTL it passes, and
sign-off's gate-level simulation of the bench's BIST runs on the same
netlists passes, so the failure is taken as the simulation's, but its cause
was not found.

Power
-----

``make power-target`` ran last and passed all four targets::

   PASS stripe standard cells over the band: 10.6831 mW over the band, 27.2% below release 1.2's 14.6775 mW (at least 15% below, at most 12.4759 mW)
   PASS sign-off power_mw of lsf_stripe: 67.4993 mW over the whole run, release 1.2 71.3904 mW (-5.5%, not above)
   PASS sign-off power_mw of larch_lsf: 274.0869 mW over the whole run, release 1.2 289.6706 mW (-5.4%, not above)
   PASS top's own standard cells: 4.0896 mW over the whole run, release 1.2 4.1089 mW (-0.5%, not above)
   POWER TARGET PASS: 4 of 4 targets passed

The record Power of release 1.3 gives its tables by unit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_5`` (release 1.2)
     - ``signoff_6`` (release 1.3)
   * - stripe setup at SS, hold at FF (ps)
     - +41.0, +8.9
     - +40.4, -2.5
   * - top setup at SS, hold at FF (ps)
     - +25.6, +1.6
     - +14.7, -1.4 (shift)
   * - stripe port register skew (ps)
     - 43.1
     - 77.0
   * - top port register skew (ps)
     - 29.1
     - 32.8
   * - mean arrival of the stripe's registers, SS (ps, clock report)
     - 279.5
     - 312.9
   * - stripe port registers' mean arrival, SS (ps, clock report)
     - 261.0
     - 261.0
   * - top port registers' mean arrival, SS (ps, clock report)
     - 617.5
     - 631.5
   * - stripe placed cells, cell area (um2)
     - 41,011, 5,621
     - 40,986, 5,651
   * - stripe clock gates
     - 10
     - 41
   * - SLVT share, stripe and top
     - 8.1%, 8.0%
     - 7.5%, 8.6%
   * - stripe power_mw, standard cells over the band (mW)
     - 71.39, 14.68
     - 67.50, 10.68
   * - top power_mw (mW)
     - 289.67
     - 274.09

What failed or went unchecked
-----------------------------

Release 1.3 is not signed off. ``signoff run --release`` was not run, and
``runs/signoff.csv`` keeps the figures of run ``signoff_5``, since it serves
the releases' comparison. The flow changes for the stripe's misses ran in
development run ``stripe_gates_4``. The top's misses have no change yet.
