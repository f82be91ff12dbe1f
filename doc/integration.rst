Larch-LSF integration notes
===========================

Larch-LSF is delivered as the hardened top ``larch_lsf`` with four copies of
the hardened stripe ``lsf_stripe`` inside it. These notes give what the SoC
around it needs to place, supply, clock, time and test it. The ports, packets
and registers are specified in the interface document, and the function,
floorplan and clocking in the specification.

Each figure names the run that made it. Most come from run ``signoff_2``, the
clean ``make signoff`` at commit d7ca629, whose stripe has the netlist of run
``stripe_eco_1`` and whose top has that of run ``top_route_9``. Release 1.2
keeps that layout's outline, pins, supply grid and clock tree buffers, and
the figures that its ECO changed (clock arrivals, the models' clock tree
paths, drop, power, scan chain lengths and memory-path slack) come from its
run of record, ``signoff_5`` at commit 93d2069.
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
floorplan script writes, and that of run ``signoff_2``.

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
0.130 mm2, the estimate below).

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
     - 0.20% (limit 0.4%)
     - sign-off of ``signoff_5``, estimate
   * - static drop, top
     - 1.31% on VDD and 1.16% on VSS of 0.70 V (limit 1.6%)
     - sign-off of ``signoff_5``, estimate
   * - power for the drop analysis
     - 289.7 mW in all, 71.4 mW a stripe
     - sign-off of ``signoff_5``, estimates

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
counted from the mean arrival of the clock at those registers, so the SoC
clocks its own registers that face the block that much later than the
block's ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - clock arrival after the ``clk`` pin (ps, func mode)
     - SS
     - TT
     - FF
     - source
   * - the top's port registers, mean
     - 629.2
     - 467.1
     - 373.0
     - sign-off of ``signoff_5``
   * - every register of both levels, mean
     - 703.0
     - 524.8
     - 422.1
     - ``make clock-report``, ``signoff_5``
   * - every register of both levels, earliest to latest
     - 639.6 to 779.3
     - 476.2 to 579.9
     - 381.7 to 469.2
     - ``make clock-report``, ``signoff_5``

The top's port registers lie within 29.1 ps of their mean at SS, against the
limit of 50 ps. The specification's section on clock trees describes the
distribution that gives these figures.

``rst_n`` may be asserted and released asynchronously. It reaches a
two-stage synchronizer in the spine and then every register as a synchronous
reset. It must stay low for at least 8 cycles of ``clk`` while ``clk`` runs and
``tst_mode`` is 0. The ready outputs are low from the third cycle after it
falls and rise within 16 cycles after its release. A reset is also needed
after scan shift, before function or BIST.

Port timing
-----------

The budgets below are what the block's constraints leave to the SoC, as
external input and output delays from the mean clock arrival at the port
registers. The hold budget is 0 on every port.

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
     - 441 to 451 flops
     - ``signoff_5``
   * - spine chains
     - 314 flops each
     - ``signoff_5``
   * - one load or unload at 100 MHz
     - 451 cycles, 4.51 us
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

A run takes 20,523 cycles from the decode of the start when the streams are
empty, 20.5 us at 1.0 GHz, against the limit of 40,000. The count is the same
on the RTL and on the final netlists of both levels in ``make bist-demo``,
which also shows one stuck read bit reported at its own macro alone. The
bench's mid-traffic run (``test=bist``) counts 20,529. A
receiver that holds ``fs_stall`` high delays the march for as long as a word
waits. The reload takes about 6,800 cycles more at one link word a cycle. A
reset during a run stops it and leaves every macro's contents undefined.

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
to the clock mux, about 26 ps at SS and 20 ps at FF. In them, ``tst_si``
needs -438 to -114 ps of setup and 174 to 477 ps of hold at SS, and
``tst_so`` follows ``scan_clk`` by 778 to 1,130 ps at SS and 461 to 686 ps at
FF without load (run ``signoff_3``).

The top's models are written from the flat design of both levels, the top's
netlist and SPEF with the stripe's netlist and SPEF under each of its four
instances, as the project's flat timing reads them. The clock pin of each
model therefore carries the clock's path through the spine's and the
stripes' trees to every register and macro of both levels. Its
``min_clock_tree_path`` arc is the earliest arrival of each edge of the clock
after the pin, and its ``max_clock_tree_path`` arc the latest. Like every
other arc of the models, both hold for an ideal edge at the pin and carry no
on-chip variation.

.. list-table:: Clock tree path of the top's models, rising and falling edge,
   written from the final databases of run ``signoff_5``
   :header-rows: 1
   :widths: 40 20 20 20

   * - arc (ps)
     - SS
     - TT
     - FF
   * - ``clk``, min
     - 584.9 / 644.8
     - 437.0 / 461.5
     - 351.3 / 361.4
   * - ``clk``, max
     - 736.3 / 807.6
     - 548.3 / 582.8
     - 444.0 / 459.6
   * - ``scan_clk`` (shift models), min
     - 608.4 / 672.6
     - 457.2 / 484.8
     - 369.3 / 382.2
   * - ``scan_clk`` (shift models), max
     - 761.6 / 837.2
     - 569.8 / 607.5
     - 463.0 / 481.6

``make views-check`` holds the rising edge's minimum and maximum at each
corner within 0.5 ps of the earliest and latest arrival at the 22,861
register and macro clock pins of both levels, found as the clock report
finds them and timed with the models' own constraints, and all four figures
within 0.5 ps of the clock latency that the timer reports for the same flat
design. The clock report's figures in the section on clocks and resets are
later (639.6 to 779.3 ps at SS), because the report gives the late arrival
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
  and in flat timing, and so the memory-path slack (78.2 ps out of a level
  macro and 145.8 ps into a kernel macro at SS, ``signoff_5``);
- the clock arrival at the macros' clock pins and the share of the insertion
  delay that their pin load adds;
- the power and the static drop figures above.

Figures of paths between registers alone, the clock slew, the port budgets,
the BIST cycle count and the scan figures do not depend on the fakeram views.
