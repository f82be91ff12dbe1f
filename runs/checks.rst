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
   * - Vt share (``scripts/vt_share.py``, ``make vt-share``)
     - synthesized stripe and spine; final netlists of ``stripe_eco_1`` and
       ``top_route_5``
     - 14.2% and 14.5% SLVT synthesized; 8.1% and 7.4% final
     - the top's final netlist with every cell renamed to SLVT (``make
       vt-share-damaged``): 100.0%, ``vt_share: FAIL, SLVT share over the
       limit``
   * - flat timing (``make flat-timing``)
     - routed top of run ``top_route_5`` with the stripes of run
       ``stripe_eco_1``; earlier, ``top_route_1``; the stripe alone
       (``FLAT_LEVEL=stripe``)
     - ``top_route_5`` passes all six sessions (setup +29.2 ps at SS, hold
       +8.2 ps); ``top_route_1`` failed (setup -154.8 ps, hold -27.0 ps);
       the stripe alone passes (setup +74.6 ps, hold +8.1 ps)
     - every capacitance of the stripe's SPEF four times larger, stripe
       alone: setup -801.7 ps, fails; the SPEF cut after half of its nets:
       20,343 drivers without parasitics, fails
   * - memory-path slack (``make memory-paths``)
     - routed top of run ``top_route_5``; earlier, ``top_route_1``; the
       stripe alone (``MEMORY_LEVEL=stripe``)
     - ``top_route_5``: 32 of 32 macros, worst 145.8 ps into a macro and
       78.1 ps out of one, passes; the stripe alone gives the same
     - one fakeram_256x64 deleted from the netlist: 7 of 8 macros, fails
   * - clock tree report (``make clock-report``)
     - the stripe of ``stripe_eco_1`` and the routed top of ``top_route_5``
       in 9 sessions each; earlier, ``top_route_1``
     - the stripe passes at every corner, worst 57.9 ps (SS); ``top_route_5``
       passes, worst 51.0 ps inside a stripe and 46.6 ps on the top's own
       tree, port registers 47.4 ps apart; ``top_route_1`` failed (113.9 ps
       at a stripe's clock input)
     - the stripe's root buffer replaced by HB1xp67: 114.1 ps at TT, 3 pins
       over, fails
   * - scan shift of the top (``make top-scan-check``)
     - final netlist of ``top_route_5`` with the stripe's of ``stripe_eco_1``,
       52 chains of 314 to 436 flops, 500 random bits a chain in Icarus
     - 0 wrong bits, 3 min 40 s
     - the last scan output of ``u_stripe2`` left open (``make
       top-scan-check-damaged``): 65 wrong bits, all on chain 35, fails
   * - scan chain trace (``scripts/scan_shift.py``, in ``make scan-check``)
     - final netlists of run ``signoff_3``, 12 stripe chains and 52 top
       chains
     - 12 of 12 and 52 of 52 chains as reported
     - both scan groups of ``u_stripe1`` and ``u_stripe2`` exchanged (``make
       top-scan-check-swapped``): the shift passes with 0 wrong bits, the
       trace fails with 28 of 52 chains as reported
   * - BIST run time (``make bist-demo``)
     - RTL, and the final netlists of ``top_route_5`` and ``stripe_eco_1`` in
       Verilator, one read bit stuck in kernel macro 3 of stripe 2 and then
       in level macro 7 of stripe 0
     - 20,523 cycles, the faulted macro's flag alone, passes
     - the flag expected in stripe 1, and a limit of 20,000 cycles (``make
       bist-demo-damaged``): both fail
   * - hand-off views (``make views-check``)
     - views of ``top_route_5`` and of ``stripe_eco_1``, rewritten from one
       corner a session
     - 22 items a level pass, Liberty arcs within 0.0003 ps of the layout
     - a moved pin, a removed register, another GDS, a cut SPEF, a fast
       view with the slow arcs, a view with a driving cell on the clock, a
       changed port budget (``make views-check-damaged``): each fails; from
       run ``signoff_3`` also a slow shift model written with the func
       constraints, which fails on its clock pin and 791 arcs

The four-state check runs on the gate-level netlists, not on the RTL. On the
RTL a removed reset of the credit counters still passed, because an if
statement whose condition is unknown takes its else branch in simulation,
which hides the unknown.

Flat timing
-----------

``make flat-timing`` times both levels flat in OpenSTA, in one session for
each mode (func, bist, shift) at the slow and at the fast corner, three
sessions at a time. A session loads the SS or the FF libraries of the three
Vt flavours and the fakeram views, which are typical only. It reads the top's
final netlist, the stripe's hand-off netlist once for all four instances, the
top's SPEF, and then the stripe's SPEF once for each instance with
``read_spef -path``. The mode's top SDC brings the 5% derates on cells and
nets and the 10% on the fakeram macros, and the clocks are propagated. A
session fails on negative setup or hold slack, on an unconstrained endpoint,
on a missing input, an instance without a Liberty cell, a driver with loads
and without parasitics or with only part of them, a missing report, or a
crash. The worst five paths of each group and the endpoints without
constraints are in ``build/checks/flat_timing``. ``FLAT_LEVEL=stripe`` runs
the same sessions on the stripe alone with its own SDCs.

The top's SPEF must be read before the stripes'. A stripe's SPEF read with
``-path`` joins a port net to the top's net only where the top's net already
has parasitics. In the other order 310 drivers across the stripes' edges were
only partly annotated, and an output buffer of ``u_stripe0`` saw a slew of
8.9 ps instead of 120.4 ps, because the top's wire was missing. The check
therefore fails on any partly annotated driver.

In shift mode the test enable is held at 1, and OpenSTA then passes no
rising clock edge through an ICG, so 2,563 of the stripe's endpoints were
left without constraints. The sessions therefore move the constant from the
enable port to the SE pins of the scan flops, and leave the ten ICG enable
pins of a stripe (forty at the top) free. Those pins are the only endpoints
that the unconstrained count leaves out. The D pin of the reset
synchronizer's first stage has the SDC's set_max_delay bound and no hold
check, as an asynchronous input should, and OpenSTA lists it as
unconstrained too. An endpoint counts as unconstrained only when it has no
setup slack of any kind, and the endpoints that a set_max_delay bound alone
holds are printed.

Before the top was routed the check failed as it should::

   == top_func_slow: FAIL
      FAIL: no SPEF of the top at /work/main/build/flow/larch_lsf/results/6_final.spef: the top is not yet routed and extracted (--no-top-spef times it without parasitics, for development only)
      FLAT TIMING FAIL top func slow (1 failed)
   FLAT TIMING: 0 passed, 6 failed

``FLAT_OPTIONS=--no-top-spef`` runs the rest of the check without the top's
parasitics, for development only, and its verdict reads ``DEVELOPMENT
ONLY``. On the top's placed database, before its clock tree, it linked
167,334 instances, and its slack (setup -949.0 ps at SS in func mode) showed
only the missing tree. ``make top-development-inputs`` gives a fuller test
before routing: it copies the top's database after global routing, writes its
netlist and has OpenROAD estimate a SPEF from the placement, so that every
rule of the check applies.

The check then ran on the routed top of run ``top_route_1``, with its own
netlist and SPEF (copied to ``build/checks/top_route_1``) and the stripes of
run ``stripe_route_3``, against whose views that top was built. The top's
SPEF and the four stripe SPEFs left 599 drivers unannotated, all of them
without loads (the tree builder's dummy loads), and no driver partly
annotated. The top fails on setup at SS in func and bist mode and on hold
everywhere.

.. list-table:: Routed top of run ``top_route_1`` with the stripes of run ``stripe_route_3``, worst slack (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - -154.8
     - -18.6
     - +39.9
     - -15.0
   * - bist
     - -154.8
     - -18.6
     - +39.9
     - -15.0
   * - shift
     - +943.6
     - -27.0
     - +971.5
     - -19.0

The worst setup paths run from the test access inputs (``tst_si[36]``, 500
ps of input delay in func mode) straight into a stripe's scan input and its
first scan flop, where a hold buffer inside the stripe (``u_stripe3/hold7629``,
HB4xp67) takes 434 ps. The worst hold path in every mode runs from the
``lk_valid`` port, with its input delay of 0, to ``word_valid`` of the link
interface.

The same routed top with the current stripe's netlist and SPEF under its
instances, an early look since the top was built against the earlier views,
gave setup -218.6 ps at SS in func and bist mode (``tst_si[40]`` into the
first scan flop of ``u_stripe3``), hold +11.1 ps at SS, setup +17.4 ps and
hold +0.8 ps at FF, and in shift mode hold -2.9 ps (SS) and -5.4 ps (FF).

The stripe alone passes in every mode and corner. The stripe views now in
the build, from the run after ``stripe_route_4``, are called the current
stripe below.

.. list-table:: Stripe alone, worst slack (ps)
   :header-rows: 1

   * - stripe
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``stripe_route_3``, func
     - +62.4
     - +19.8
     - +416.5
     - +6.5
   * - current, func and bist
     - +74.6
     - +26.7
     - +408.1
     - +8.1
   * - current, shift
     - +5670.3
     - +26.7
     - +5823.3
     - +8.1

Every capacitance of the current stripe's SPEF made four times larger, timed
on the stripe alone, fails on slack while every net is still annotated::

   == stripe_func_slow: FAIL
      slack: setup WNS -801.7 ps TNS -916962.1 ps, hold WNS -8.6 ps TNS -23.8 ps
      FAIL: setup slack -801.7 ps
      FAIL: hold slack -8.6 ps
      FLAT TIMING FAIL stripe func slow (2 failed)

The same SPEF cut after half of its nets fails on the annotation rule. Its
slack moves too, but on the stripe of run ``stripe_route_4`` the half SPEF
still gave positive slack (setup +57.0 ps, hold +9.0 ps), so the annotation rule
alone is what catches it::

   == stripe_func_slow: FAIL
      annotation: 20479 unannotated drivers (20343 with loads, 136 without), 0 partly annotated
      FAIL: 20343 drivers with loads have no parasitics, first: {bist_cmd_addr[0]} {bist_cmd_addr[1]} {bist_cmd_addr[2]} {bist_cmd_addr[3]} {bist_cmd_addr[4]}
      FAIL: hold slack -25.7 ps
      FLAT TIMING FAIL stripe func slow (2 failed)

Memory-path slack
-----------------

``make memory-paths`` loads the flat top in func mode at the slow corner, in
which the BIST multiplexers stand in every macro path with their select held
at 0. It finds the macros by their masters, fakeram_256x128 and
fakeram_256x64, and reads the worst setup slack at each macro's inputs (the
clock aside) and through its read data. It fails below the specification's
memory-path margin of 40 ps, on a macro pin without a timed path, and when
it finds fewer than 32 macros (8 with ``MEMORY_LEVEL=stripe``). The figures
rest on the fakeram's typical-only views and are estimates.

.. list-table:: Stripe alone, slow corner, func mode, worst slack (ps) and its pin
   :header-rows: 1

   * - macro
     - in, ``stripe_route_3``
     - out, ``stripe_route_3``
     - in, current
     - out, current
   * - ``u_kernel_store.g_macro[0]``
     - 151.2 (``wd_in[1]``)
     - 281.2
     - 145.8 (``wd_in[27]``)
     - 298.5
   * - ``u_kernel_store.g_macro[1]``
     - 263.2
     - 344.6
     - 287.4
     - 345.9
   * - ``u_kernel_store.g_macro[2]``
     - 231.2
     - 298.5
     - 227.2
     - 338.0
   * - ``u_kernel_store.g_macro[3]``
     - 235.5
     - 302.8
     - 249.1
     - 293.0
   * - ``u_kernel_store.g_macro[4]``
     - 168.0
     - 293.3
     - 163.7
     - 319.7
   * - ``u_kernel_store.g_macro[5]``
     - 181.5
     - 289.2
     - 292.5
     - 295.7
   * - ``u_level_store.g_buffer[0]``
     - 235.2
     - 108.4 (``rd_out[47]``)
     - 231.5
     - 78.1 (``rd_out[46]``)
   * - ``u_level_store.g_buffer[1]``
     - 312.8
     - 193.9
     - 320.1
     - 208.4

On the routed top of run ``top_route_1`` the check found all 32 macros and
passed. Every copy's worst slack equalled that of the stripe alone, 151.2 ps
into ``g_macro[0]`` and 108.4 ps out of level macro 0. With the current
stripe under the same top it also passed, with 145.8 ps in and 78.1 ps out,
again equal to the stripe alone.

The current stripe's netlist with one level macro deleted fails::

   == stripe_func_slow: FAIL
      memory paths: 7 macros found, 8 expected
      FAIL: 7 macros found, 8 expected
      MEMORY PATHS FAIL stripe func slow (1 failed)

Clock tree report
-----------------

``make clock-report`` loads each level at the SS, TT and FF corners in each
mode, the stripe from its hand-off netlist and SPEF and the top flat. It
reads the slew at every pin of the clock networks (buffers and inverters,
ICGs, the clock mux, and the clock pins of registers and macros) and fails
where one exceeds 60 ps. It gives the late arrival of the rising edge at the
register and macro clock pins, with its minimum, mean, maximum and spread. At
the top it also compares the mean arrival at the spine's registers that
exchange data with the stripes against the mean at the stripes' own port
registers, found through the fan-in and fan-out of each stripe pin (clock,
scan enable and scan ports aside), and fails above 50 ps at the slow corner.

The stripe of run ``stripe_route_3`` fails at every corner, at the clock
pins of level macro 0 and at the registers under the gated write clocks of
the macro wrappers. The current stripe passes at every corner, with its
worst pin at the input of the root buffer ``clkbuf_0_clk``, but the spread
of its arrivals has grown from 84.6 to 129.4 ps at SS. The three modes give
the same figures, because they share one tree.

.. list-table:: Stripe clock tree
   :header-rows: 1

   * - stripe, corner
     - worst slew (ps)
     - pins over 60 ps
     - worst register pin (ps)
     - arrival min / mean / max (ps)
     - spread (ps)
   * - ``stripe_route_3``, SS
     - 94.2, level macro clock
     - 158
     - 83.9
     - 220.1 / 263.3 / 304.7
     - 84.6
   * - ``stripe_route_3``, TT
     - 83.5, level macro clock
     - 11
     - 65.6
     - 167.3 / 194.5 / 229.4
     - 62.1
   * - ``stripe_route_3``, FF
     - 78.6, level macro clock
     - 5
     - 63.8
     - 137.5 / 155.1 / 186.9
     - 49.4
   * - current, SS
     - 57.9, root buffer input
     - 0
     - 51.0
     - 239.6 / 296.5 / 369.0
     - 129.4
   * - current, TT
     - 45.8, root buffer input
     - 0
     - 45.3
     - 177.9 / 219.3 / 272.4
     - 94.5
   * - current, FF
     - 40.4, root buffer input
     - 0
     - 44.0
     - 142.2 / 175.3 / 220.3
     - 78.1

The root buffer ``clkbuf_0_clk`` replaced by HB1xp67 in a copy of the
current stripe's netlist raises the slew at the next level of the tree and
the spread of the arrivals::

   == stripe_func_typical: FAIL
      buffer     1300 pins, worst 114.1 ps at clkbuf_1_0__f_clk/A
      FAIL: 3 clock pins over 60 ps of slew, worst 114.1 ps at clkbuf_1_0__f_clk/A
      registers and macros           5231 pins, min  176.7 mean  242.2 max  330.6 ps, skew 153.9 ps
      CLOCK REPORT FAIL stripe func typical (1 failed)

At the top the check ran on the routed top of run ``top_route_1`` with the
stripes of run ``stripe_route_3``. It found the spine's registers that
exchange data with the stripes (198 in func mode, 199 in bist and shift) and
the stripes' port registers (114 in each stripe, 115 in bist and shift).
Their mean arrivals lie within 16 ps of each other at every corner, inside
the limit of 50 ps. Clock slew fails at the misses of the stripe of run ``stripe_route_3``
above and at the top's tree, worst at the stripes' clock inputs (the root
buffer ``clkbuf_0_clk`` of each stripe) and, in shift mode, at the scan
clock's input to the clock mux (``u_spine.u_clock_mux.u_clock_gate/B1``,
381.1 ps at SS).
With the current stripe under the same top, 55 pins stay over the limit at
SS in func mode: the inputs of the first two buffers in each stripe, on the
net from the top (114.8 ps at ``u_stripe0/clkbuf_0_clk/A``, against 57.9 ps
in the stripe alone with its SDC's driving cell), the inputs of 46 leaf
buffers of the top's tree (up to 100.0 ps) and the buffer at the top's clock
input (113.6 ps). The stripes' port registers are then clocked 8.6 ps after
the spine's at SS (13.2 ps at TT, 15.7 ps at FF).

.. list-table:: Routed top of run ``top_route_1``, func mode
   :header-rows: 1

   * - corner
     - worst slew (ps)
     - pins over 60 ps
     - arrival min / mean / max (ps)
     - spine port registers, mean (ps)
     - stripe port registers, mean (ps)
   * - SS
     - 113.9, ``u_stripe0/clkbuf_0_clk/A``
     - 687
     - 471.1 / 517.8 / 592.0
     - 521.9
     - 506.5
   * - TT
     - 110.3, same pin
     - 96
     - 370.2 / 400.1 / 459.5
     - 398.0
     - 393.3
   * - FF
     - 109.5, same pin
     - 72
     - 310.0 / 332.4 / 384.7
     - 327.0
     - 328.1

Damaged inputs
--------------

``make flat-timing-damaged``, ``make memory-paths-damaged`` and ``make
clock-report-damaged`` build the three damaged inputs above from the current
views in ``build/checks/damaged`` and pass when the check fails on them.

What was not run
----------------

The top checks have run on the routed top of run ``top_route_1``, which was
built against the views of run ``stripe_route_3``, and not yet on a top built
against the current stripe. ``make signoff`` has not been run from a clean checkout.

Release 1.2 checks
------------------

Release 1.2 adds three own checks. They ran in the build of run
``signoff_4`` and again in that of ``signoff_5``, and their damaged cases ran
in each build after the run. The lines below are from ``signoff_5``.

``make release-1.1-check`` compares 47 files of the rebuilt release 1.1 with
the checksums of run ``signoff_3``::

   RELEASE 1.1 CHECK PASS: 47 of 47 files equal

``make release-1.1-check-damaged`` flips one byte of the top's final database
in a folder of links to the build, and the check fails on that file::

   differs  larch_lsf/results/6_final.odb
   RELEASE 1.1 CHECK FAIL: 1 of 47 files differ or are missing

``make clock-tree-kept`` compares every cell that drives a clock net in each
level's ECO layout with the same cell of release 1.1::

   CLOCK TREE KEPT PASS: lsf_stripe 546 of 546 clock tree cells of the start at their place and size, 0 added
   CLOCK TREE KEPT PASS: larch_lsf 343 of 343 clock tree cells of the start at their place and size, 0 added

``make clock-tree-kept-damaged`` moves the stripe's first leaf buffer by two
sites in a copy of the ECO database::

   changed clkbuf_leaf_156_clk_regs: ('BUFx8_ASAP7_75t_L', 94284, 121500, 'R0') -> ('BUFx8_ASAP7_75t_L', 94392, 121500, 'R0')
   CLOCK TREE KEPT FAIL: lsf_stripe 545 of 546 clock tree cells of the start at their place and size, 0 added

``make stripe-lef-kept`` compares the ECO stripe's LEF with that of release
1.1, and ``make stripe-lef-kept-damaged`` moves the first pin rectangle of a
copy by 1 nm::

   STRIPE LEF KEPT: the ECO stripe's LEF equals that of release 1.1
   .../release_1.1/lsf_stripe/views/lsf_stripe.lef .../lsf_stripe_moved_pin.lef differ: byte 272, line 17

The views check's two new damaged views, the top's model written with the
stripes as black boxes and one with its maximum clock tree path 2% longer,
ran first on copies of the databases of run ``signoff_3``, and ``make
views-check-damaged`` ran with all ten damaged views in the build of
``signoff_5`` after the run. The rising edge's maximum clock tree path of the
slow model, against 736.3 ps in the layout::

   clock tree max 404.0 against 736.3 (black-box model)
   clock tree max 751.1 against 736.3 (arc 2% longer)
   VIEWS CHECK DAMAGED: every damaged view failed
