Larch-LSF integration notes
===========================

Larch-LSF is delivered as the hardened top ``larch_lsf`` with four copies of
the hardened stripe ``lsf_stripe`` inside it. These notes give what the SoC
around it needs to place, supply, clock, time and test it. The ports, packets
and registers are specified in the interface document, and the function,
floorplan and clocking in the specification.

The signed-off release is 1.2, from its run of record ``signoff_5`` at
commit 93d2069. Release 1.3 is not signed off. Its figures in these notes
come from its run of record, ``signoff_6``, the clean ``make signoff`` at
commit 6bb79ae, which failed. Sign-off failed at the stripe on the port
register skew (77.0 ps at SS and 54.8 ps at TT against 50 ps, because the
gated registers pull the mean of all registers late), on a hold miss of
2.5 ps at FF from ``scan_in[1]`` and on ``scan_in[10]``, which meets logic
without a port buffer. At the top it failed on a hold miss of 1.4 ps in shift
mode at FF from ``tst_si[51]`` and on one M6 short between net85 and
``u_stripe0``. Of the project's own checks, flat timing missed setup by
51.3 ps at SS, the clock report found 61.2 ps of clock slew at SS at the
``stripe[0]`` registers of each stripe against 60 ps and the top's port
registers 14.0 ps later than release 1.2's at SS against 10 ps, the stripe's
abstract differs from release 1.2's in its obstructions, and the unloaded
cells check found one cell without a load in the stripe. The top's DRC was
clean, the scan shift of all 52 chains passed, and the power targets passed.

Release 1.3 is to replace release 1.2 without a change at its boundary. It
is implemented again from the RTL and keeps release 1.2's outline, pins, pin
order, supply grid, port timing and the clock arrival at its port registers.
Each figure names the run that made it. Outline, pins and supply grid come
from run ``signoff_2``, the clean ``make signoff`` at commit d7ca629, whose
layout releases 1.2 and 1.3 keep. The figures that the new layout of
release 1.3 sets (clock arrivals, the models' clock tree paths, drop, power,
scan chain lengths and memory-path slack) are those of run ``signoff_6``.
Figures that rest on the fakeram macros' typical-only views are estimates, as
the last section states.

Outline and pins
----------------

The block is a rectangle of 299.808 x 433.620 um, with the core inset by
1.080 um on every side. The stripes stand in its middle, the west pair
mirrored, and the spine's two heads take 15.12 um bands along the north and
south edges. The block uses the routing layers up to M7 for signals and M8
and M9 for power, and its M9 straps run over the whole outline.

Every signal pin is on M5, on the north or the south edge. There are 208
pins on the north edge, 1.296 um apart from x = 15.756 um to 284.028 um, and 65
on the south edge, 4.128 um apart from x = 17.772 um to 281.964 um. Positions
are measured from the south-west corner. The order below is the one that the
floorplan script writes, and that of run ``signoff_2``, which releases 1.2 and
1.3 keep (``make top-pins-kept``).

.. list-table::
   :header-rows: 1
   :widths: 20 34 8 38

   * - interface
     - ports
     - edge
     - position along the edge, west to east
   * - reset
     - ``rst_n``
     - north
     - west end, before the level link
   * - level link
     - ``lk_valid``, ``lk_ready``, ``lk_data[63:0]``, ``lk_rsp_valid``,
       ``lk_rsp_data[31:0]``
     - north
     - ``lk_valid``, ``lk_ready`` and ``lk_data[63:17]`` at the west end,
       ``lk_data[16:0]`` and the response at the east end
   * - clocks and test mode
     - ``clk``, ``scan_clk``, ``tst_mode``
     - north
     - middle, above the spine trunk, x = 147.948 to 150.540 um
   * - test access
     - ``tst_si[51:0]``, ``tst_so[51:0]``, ``tst_scan_en``
     - north
     - the 48 stripe chains either side of the clocks, stripes 0 and 1 to
       the west and 3 and 2 to the east, the four spine chains beside them,
       ``tst_scan_en`` at the east end
   * - stripe timing
     - ``st_frame``, ``st_line``, ``st_pixel``, ``st_ready``
     - south
     - middle, x = 141.612 to 153.996 um
   * - field streams
     - ``fs_valid[3:0]``, ``fs_data0[13:0]`` to ``fs_data3[13:0]``,
       ``fs_stall``
     - south
     - streams 0 and 1 to the west of the stripe timing, 2 and 3 to the
       east, ``fs_stall`` at x = 158.124 um beside ``st_ready``

Power
-----

The stripes carry their supply pins on M6. The top joins them with M7 straps
and carries its mesh on M8 and M9, and the SoC's supply reaches it on M9. The
static drop budget of the requirements, 2% of the supply, is shared as 0.4%
inside a stripe and 1.6% at the top. The top's share holds only with supply
bumps on M9 no more than 40 um apart in both directions over the whole
outline, for each rail, because the block draws about 2.2 W/mm2 (289.7 mW in
0.130 mm2 in release 1.2, an estimate). Release 1.3 draws 274.1 mW, about
2.1 W/mm2 (run ``signoff_6``, an estimate).

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - figure
     - value
     - source
   * - M7 straps, each rail
     - 0.544 um wide, 5.148 um apart, vertical, over the stripes' M6 pins
     - database of run ``signoff_2``
   * - M8 straps, each rail
     - 1.6 um wide, 5.4 um apart, horizontal, a VDD and a VSS strap over
       each pair of the stripes' M6 pins
     - database of run ``signoff_2``
   * - M9 straps, each rail
     - 2.0 um wide, 10 um apart, vertical, VSS 5 um from VDD
     - database of run ``signoff_2``
   * - modelled bumps
     - 88 on VDD and 70 on VSS, a 16 um pad over one M9 strap every 40 um in
       both directions on each rail, the VSS grid offset by half a pitch
     - ``signoff/larch_lsf.bumps.toml``, written from the top's database
   * - static drop, stripe
     - 0.20% on VDD and on VSS (limit 0.4%)
     - sign-off of ``signoff_6``, estimate
   * - static drop, top
     - 1.23% on VDD and 1.10% on VSS of 0.70 V (limit 1.6%)
     - sign-off of ``signoff_6``, estimate
   * - power for the drop analysis
     - 274.1 mW in all (the top's own cells 4.1 mW and four stripes),
       67.5 mW a stripe
     - sign-off of ``signoff_6``, estimates

For the drop analysis a fakeram_256x128 draws 5 mW and a fakeram_256x64
3 mW, the figures of the requirements.

Clocks and resets
-----------------

``clk`` carries ``core_clk`` at 1.0 GHz and ``scan_clk`` carries the 100 MHz
scan shift clock. The two are asynchronous, and a clock mux in the spine
selects ``scan_clk`` for every register and macro while ``tst_mode`` is 1.
The mux is a plain AND-OR gate, so ``tst_mode`` may change only while both
clocks are held low. ``tst_mode`` and ``tst_scan_en`` are static in each mode
and 0 in function and BIST.

Every port of the level link, the stripe timing and the field streams is
registered at its pin, in the north head for the level link and in the south
head for the stripe timing and the field streams. The port budgets are
counted from the mean clock arrival at the spine's registers, all of the
top's own registers and not only those at the ports, so the SoC clocks its
own registers that face the block that much later than the block's ``clk``
pin. The SoC has been balanced to the figures of release 1.2, and release 1.3
keeps both the spine's mean and the mean of the port registers within 10 ps
of them at SS, TT and FF, which ``make clock-report`` checks. The arrivals
are taken midway between early and late, as the constraints take them.

.. list-table:: Clock arrival after the ``clk`` pin, func mode (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - TT
     - FF
   * - the spine's registers, mean, from which the port budgets count,
       release 1.2
     - 629.2
     - 467.1
     - 373.0
   * - the same, release 1.3
     - 637.2
     - 471.4
     - 375.5
   * - the top's port registers, mean, release 1.2
     - 617.5
     - 460.1
     - 368.8
   * - the same, release 1.3
     - 631.5, 14.0 later than release 1.2 (limit 10)
     - 469.1
     - 375.4
   * - every register of both levels, mean, release 1.3
     - 744.1
     - 551.6
     - 440.6
   * - every register of both levels, earliest to latest, release 1.3
     - 642.4 to 828.7
     - 478.2 to 613.9
     - 382.8 to 491.0

The figures of release 1.2 are those of run ``signoff_5``. The spine's mean
equals sign-off's clock arrival, and the port registers' mean is the clock
report's on the build of that run. The port registers are the 164 registers
that take data from, or drive, the level link, the stripe timing and the
field streams. The spine's 1,257 registers include them. The notes of
release 1.2 gave 629.2, 467.1 and 373.0 ps as the mean of the port registers.
They are the spine's mean, and the port registers arrive 11.7 ps earlier at
SS. Inside the block the stripes' port registers are held within 10 ps of
release 1.2's as well (261.0, 194.4 and 156.2 ps after the stripe's ``clk``
pin at SS, TT and FF in run ``signoff_5``).

The figures of release 1.3 are the clock report's on the build of run
``signoff_6``. There the spine's mean is 8.0, 4.3 and 2.5 ps later than in
release 1.2 at SS, TT and FF, and the port registers' mean 14.0, 9.0 and
6.5 ps later. The port registers at SS miss the limit of 10 ps, and the clock
report fails on them. The stripes' port registers arrive 261.0, 194.4 and
156.3 ps after the stripe's ``clk`` pin in that run. The other registers of
release 1.3's stripe arrive later than release 1.2's (312.9 against 279.5 ps
at SS, as their mean), because its clock gates clock most of them.

In run ``signoff_6`` the top's port registers lie within 32.8 ps of the
mean of the top's registers at SS, against the limit of 50 ps, and the top's
sign-off passes its clock checks at every corner. The specification's
section on clock trees describes the distribution that gives these figures.

``rst_n`` may be asserted and released asynchronously. It reaches a
two-stage synchronizer in the spine and then every register as a synchronous
reset. It must stay low for at least 8 cycles of ``clk`` while ``clk`` runs and
``tst_mode`` is 0. The ready outputs are low from the third cycle after it
falls and rise within 16 cycles after its release. A reset is also needed
after scan shift, before function or BIST.

Port timing
-----------

The budgets below are what the block's constraints leave to the SoC, as
external input and output delays from the mean clock arrival at the spine's
registers (section Clocks and resets). The hold budget is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - ports
     - edge
     - func and bist
     - shift (against ``scan_clk``)
     - note
   * - ``lk_*``
     - north
     - 450 ps
     - 450 ps
     -
   * - ``st_*``
     - south
     - 400 ps
     - 400 ps
     -
   * - ``fs_valid``, ``fs_data0`` to ``fs_data3``
     - south
     - 650 ps out
     - 650 ps out
     -
   * - ``fs_stall``
     - south
     - 650 ps in
     - 650 ps in
     - 320 ps left to its first register
   * - ``tst_si``, ``tst_so``
     - north
     - 100 ps, held still
     - 500 ps
     - no pin register
   * - ``tst_mode``, ``tst_scan_en``
     - north
     - held at 0
     - held at 1
     - not timed
   * - ``rst_n``
     - north
     - at most 1000 ps inside, to the synchronizer
     - the same
     - asynchronous, no hold check

``scan_clk`` is held at 0 in function and BIST, and ``clk`` in shift.

Each input is assumed to be driven by a BUFx4 cell and each output to drive
6 fF. In function and BIST the tester holds the scan data ports still, so
``tst_si`` and ``tst_so`` keep only a nominal 100 ps there. ``fs_stall`` has
the 350 ps that remain of the cycle, less 30 ps of uncertainty, to its first
register.

Field streams
-------------

A field word transfers in a cycle where its ``fs_valid`` bit is high and
``fs_stall`` was low in the previous cycle. The receiver must take words by
this rule. A receiver that takes every valid word, or that looks at
``fs_stall`` in the same cycle, loses or repeats words around a stall.

Scan
----

The block has 52 scan chains of SDFH flops, 12 in each stripe and 4 in the
spine, which shift on ``scan_clk`` at 100 MHz with ``tst_mode`` and
``tst_scan_en`` at 1. Chain i of stripe S runs from ``tst_si[12S+i]`` to
``tst_so[12S+i]``, and the spine's four chains from ``tst_si[48]`` to
``tst_si[51]`` out to the same bits of ``tst_so``. The scan data ports meet the stripes' scan pins across the
trunk without a pin register. SDFH has an inverted output only, so a chain
inverts the data at every flop, and a chain of odd length delivers its pattern
inverted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - source
   * - stripe chains
     - 448 to 449 flops
     - scan chain report of ``signoff_6``
   * - spine chains
     - 314 flops each
     - scan chain report of ``signoff_6``
   * - one load or unload at 100 MHz
     - 449 cycles, the longest chain, 4.49 us
     -

``tst_scan_en`` is held constant in every mode of the constraints, and only
shift mode is constrained, so the capture cycles of a test pattern are not
timed. It reaches every scan flop and clock gate directly, without a
register. In a flat OpenSTA session on run ``top_route_5`` with the stripes of
run ``stripe_eco_1``, the shift constraints and ``tst_scan_en`` timed from
``scan_clk`` at its pin, a change of ``tst_scan_en`` met setup at the next
rising edge of ``scan_clk`` when it came up to 9.78 ns after an edge (SS), and
met hold when it came at least 0.63 ns after the edge (SS, 0.39 ns at FF). A
tester that changes ``tst_scan_en`` on the falling edge of ``scan_clk`` meets
both.

BIST
----

BIST runs on the core clock with ``tst_mode`` and ``tst_scan_en`` at 0, and is
started and read through the level link. The packets are 64-bit link words,
opcode in bits 63 to 60 and register address in bits 59 to 52.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - step
     - link word
     - meaning
   * - 1
     - ``0x4080_0000_0000_0001``
     - WRITE 1 to BIST_CTRL. The block stops admitting strobes, lets every
       admitted word out on its stream, and runs March C- over eight data
       backgrounds on all 32 macros in parallel.
   * - 2
     - ``0x5010_0000_0000_0000``
     - READ STATUS, repeated until bits 1 and 0 read 10 (done, not busy).
   * - 3
     - ``0x5030_0000_0000_0000``
     - READ BIST_FAIL. Bit 8S+m set means macro m of stripe S failed.
       Macros 0 to 5 are the kernel macros
       (``u_stripeS/u_kernel_store.g_macro[m]``), 6 and 7 the level buffers
       0 and 1 (``u_stripeS/u_level_store.g_buffer[m-6]``).
   * - 4
     - ``0x5040_0000_0000_0000``
     - READ BIST_CYCLES, the length of the run, if wanted.
   * - 5
     - 6,144 KERNEL, 101 TABLE and 576 LEVEL words, then a COMMIT
     - The reload. BIST overwrites every macro, so kernels and a committed
       level set are loaded again, and a frame strobe then takes the commit.
       The reload may be sent during the run, since the block holds it
       until the run ends.

A run takes 20,523 cycles from the decode of the start when no strobe is in
flight, 20.5 us at 1.0 GHz, against the limit of 40,000. The count is the same
on the RTL and on the final netlists of both levels in ``make bist-demo``,
which also shows one stuck read bit reported at its own macro alone. The
bench's mid-traffic run (``test=bist``) counts 20,529. A
receiver that holds ``fs_stall`` high delays the march for as long as it holds
the word of an admitted pixel, inside a stripe or at the outputs (interface
document, section BIST). The reload takes about 6,800 cycles more at one link
word a cycle. A reset during a run stops it and leaves every macro's contents undefined.

Views and corners
-----------------

``make handoff`` collects both levels' views in ``build/handoff``, one folder
a level, with a list of every file, its size and its SHA-256 sum. Both levels
have the views below, named after the level (``NAME`` below is
``lsf_stripe`` or ``larch_lsf``), and the top also has timing models of scan
shift.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - contents
   * - ``NAME.lef``
     - abstract: the stripe is 142.398 x 198.72 um with 143 signal pins on M4
       on its west edge and supply pins on M6; the top is 299.808 x
       433.620 um with its signal pins on M5 on the north and south edges
       and its supply on M9
   * - ``NAME_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the routed level at SS 0.63 V 100 C, TT 0.70 V 25 C
       and FF 0.77 V 0 C, each written in a session with that corner alone,
       from its extracted parasitics and a constraint file without a driving
       cell on the clock; they carry the clock on ``clk``, which at the top
       is the core clock
   * - ``larch_lsf_shift_slow.lib``, ``_shift_typical.lib``,
       ``_shift_fast.lib``
     - the top's timing models of scan shift, written in the same way with
       ``scan_clk`` as the clock, ``tst_mode`` held at 1 and ``clk`` at 0;
       ``tst_scan_en`` is free, so they hold the shift arcs of ``tst_si`` and
       ``tst_so`` and the capture arcs of the other ports
   * - ``NAME_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of each corner; the kit has one set of extraction rules,
       so the three files are equal but for their date
   * - ``NAME_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - the constraints of each mode, with the port budgets' reference pin
       written out as found on the final layout at SS
   * - ``NAME.v``, ``NAME.gds``
     - final netlist and layout

``make views-check`` holds each level's views against its final database:
the abstract and the netlist against fresh ones, the GDS by its checksum and
outline, the SPEF against a fresh extraction, every Liberty arc within 0.5 ps
of the layout's own timing at that corner, and each mode's SDC by the slack
of every port. The ASAP7 cells have views at the three corners, and the
fakeram macros at TT only. The timing runs therefore use the typical fakeram
view at every corner, with a derate of 10% on the macros instead of the 5% on
cells and wires.

The stripe has no mode pin, and the clock on its ``clk`` pin is named at the
top, so its models serve the core clock and the scan clock alike. The top's
shift models are its core-clock models moved by the scan clock's longer path
to the clock mux, about 26 ps at SS and 20 ps at FF in run ``signoff_3``. In
the models of release 1.3 (run ``signoff_6``), ``tst_si`` needs -489 to
-212 ps of setup and 272 to 526 ps of hold at SS, and ``tst_so`` follows
``scan_clk`` by 767 to 1,249 ps at SS and 456 to 752 ps at FF without load.

The top's models are written from the flat design of both levels, the top's
netlist and SPEF with the stripe's netlist and SPEF under each of its four
instances, as the project's flat timing reads them. The clock pin of each
model therefore carries the clock's path through the spine's and the
stripes' trees to every register and macro of both levels. Its
``min_clock_tree_path`` arc is the earliest arrival of each edge of the clock
after the pin, and its ``max_clock_tree_path`` arc the latest. Like every
other arc of the models, both hold for an ideal edge at the pin and carry no
on-chip variation.

.. list-table:: Clock tree path of the top's models, rising and falling edge
   (ps), release 1.2 from the final databases of run ``signoff_5`` and
   release 1.3 from those of run ``signoff_6``
   :header-rows: 1
   :widths: 28 16 20 18 18

   * - arc
     - release
     - SS
     - TT
     - FF
   * - ``clk``, min
     - 1.2
     - 584.9 / 644.8
     - 437.0 / 461.5
     - 351.3 / 361.4
   * - ``clk``, min
     - 1.3
     - 591.1 / 655.1
     - 441.0 / 466.9
     - 353.7 / 363.9
   * - ``clk``, max
     - 1.2
     - 736.3 / 807.6
     - 548.3 / 582.8
     - 444.0 / 459.6
   * - ``clk``, max
     - 1.3
     - 783.5 / 860.4
     - 580.8 / 613.5
     - 464.9 / 478.9
   * - ``scan_clk`` (shift models), min
     - 1.2
     - 608.4 / 672.6
     - 457.2 / 484.8
     - 369.3 / 382.2
   * - ``scan_clk`` (shift models), min
     - 1.3
     - 620.3 / 688.4
     - 466.5 / 495.3
     - 377.0 / 390.2
   * - ``scan_clk`` (shift models), max
     - 1.2
     - 761.6 / 837.2
     - 569.8 / 607.5
     - 463.0 / 481.6
   * - ``scan_clk`` (shift models), max
     - 1.3
     - 814.9 / 896.0
     - 608.0 / 643.9
     - 489.6 / 506.8

``make views-check`` holds the rising edge's minimum and maximum at each
corner within 0.5 ps of the earliest and latest arrival at the register and
macro clock pins of both levels (22,837 pins in run ``signoff_6``), found as
the clock
report finds them and timed with the models' own constraints, and all four
figures within 0.5 ps of the clock latency that the timer reports for the
same flat design. The clock report's earliest and latest arrivals in the
section on clocks and resets are later, because the report gives the late
arrival
at every register with the sign-off constraints, which drive ``clk`` from a
BUFx4 cell and add 5% to every delay of a late path. An SoC that balances
its clock against the models adds its own driver's delay at the pin and its
own derates.

Estimates
---------

The fakeram macros have a typical view only, and their power is given by the
requirements rather than by a view. These figures rest on them and are
estimates:

- every setup and hold slack of a path into or out of a macro, at both levels
  and in flat timing, and so the memory-path slack (216.9 ps out of a kernel
  macro, 224.4 ps out of a level macro and 181.5 ps into a kernel macro at
  SS, run ``signoff_6``);
- the clock arrival at the macros' clock pins and the share of the insertion
  delay that their pin load adds;
- the power and the static drop figures above.

Figures of paths between registers alone, the clock slew, the port budgets,
the BIST cycle count and the scan figures do not depend on the fakeram views.
