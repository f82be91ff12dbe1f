Larch-LSF verification
======================

The design is verified by one self-checking testbench of the top level,
``larch_lsf_tb``, which drives the level link and the stripe timing from
vectors that the reference model writes and checks every field word that
transfers against the model's word, in order, on each stream. The stripe is
tested where it stands, in its four copies. The bench was written from the
specification and the interface document, without the RTL's internals.

Reference model
---------------

``model/lsf_model.py`` computes the function of the specification bit for bit
and keeps the state that the ports can see: the two level buffers, the shadow
and active tables, shift and ceilings, the kernels, the line and column
counters and the error bits. Contents that the specification leaves undefined
are tracked, and a word computed from them is not checked. The model follows
the strobes in order, so each pixel's word is bounded by the ceiling of the
set that was active at its strobe. ``model/lsf_cases.py`` writes the stimulus
and expected words of each run to ``tests/cases/``, which are generated files,
and ``tests/test_model.py`` holds the model to hand-computed cases (16 tests,
two of them on the ceiling).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it does
   * - ``test=workload``
     - The densest legal tile map, so that every window straddles tiles, over
       a band of lines at a tile-row boundary, with the source strobing
       whenever ``st_ready`` allows. Prints the throughput figures, and
       asserts the 20-cycle latency on every word.
   * - ``test=boundaries``
     - A line strobe in the cycle after a line's last pixel, a pixel strobe in
       the cycle after each line and frame strobe, and isolated pixels with
       long gaps, with the latency asserted. Then five frame strobes right
       behind a pixel that take a COMMIT with new ceilings, which lower and
       raise each stream's ceiling about the words in flight, two frame
       strobes that take a COMMIT within 30 cycles, and a frame whose
       ceilings lie below every one of its 240 words.
   * - ``test=stall`` (two seeds)
     - ``fs_stall`` raised and released in every phase of a pixel and of a
       kernel read, each word checked to transfer exactly once, frame
       strobes that take a commit while pixels are held in the request FIFO,
       and stall pulses starting in each of the 14 cycles after a line
       strobe and after a frame strobe, and on the pixel just before either.
       Then the ceiling swaps of ``test=boundaries`` under four stall pulses
       held across the swap, and two pairs of frame strobes within 30 cycles
       under a stall that keeps words of three sets in flight.
   * - ``test=bist``
     - BIST entered in mid-traffic, all 32 fail flags read back as passing,
       then kernels and a level set loaded again and video checked. A second
       run is started under a 150-cycle stall, so that its drain must wait,
       with STATUS, BIST_FAIL and BIST_CYCLES read during the run, a second
       start ignored, a COMMIT decoded and the whole reload sent during it.
       Ceiling entries sent during the first run hold a READ of STATUS behind
       them until the run ends, and the reload of the second run carries
       ceilings with its tables.
   * - ``test=bist_fault`` (two seeds)
     - A read bit stuck in one macro, which alone must read as failing, then
       runs with a bit stuck in every macro, at every byte of the word over
       the two seeds. BIST_FAIL reads 0 right after a start that follows a
       failed run.
   * - ``test=config``
     - Kernel writes during video (unchanged contents, kernels that the
       active tables do not use, and a kernel in use, whose pixels may take
       either word inside the rewrite window and must take the new one
       after it), interleaved kernel quarters and a kernel over 23, table
       writes during video, level words and a shift behind a pending COMMIT,
       two COMMITs in a row, a COMMIT placed from 2 cycles before to 3 cycles
       after a frame strobe, a READ beside a swapping frame strobe, a frame
       with no commit, a partial level set, illegal tables with every kind
       of rule break at every entry and their error bits, and illegal
       entries in video. At the end, ceilings of 0 and 16383 in one set,
       entries with bits 51 to 14 set and entries written twice, the 60
       ceiling indices over 3, ceiling entries held behind a pending COMMIT,
       and a ceiling entry decoded in the cycle before its COMMIT with the
       frame strobe 1 and 2 cycles after the COMMIT.
   * - ``test=reset`` (three seeds)
     - Reset at its minimum length in mid-traffic from a random state, a
       link word and a strobe offered in the first cycle that the ready
       outputs rise, video after the reset without a new commit, reset with
       a COMMIT pending, which is lost, and reset at a random cycle of a BIST
       march, after which the registers read 0. Committed ceilings and new
       shadow ceilings stand before the first reset, so the words after it
       show that both copies read 16383, and the first frame that takes a
       COMMIT after the BIST reset carries new ceilings.
   * - ``test=edges``
     - Windows at the four panel edges and at the stripe boundaries, and a
       burst of pixels on every zone row under two row tables.
   * - ``test=bist_stall``
     - A BIST start while ``fs_stall`` holds the words of four admitted
       pixels inside the stripes. The pixels are strobed in cycles 0 to 3 and
       the start's WRITE transfers in cycle 9, under a 200-cycle stall from
       cycle 7, then from cycle 4, and then under a stall from 2 cycles after
       a line strobe, before the pixels, until past the start. Each block
       checks the four pixels' words, reads BIST_CYCLES and BIST_FAIL and
       loads kernels and levels again.

Until a case writes a ceiling, every stream's ceiling is 16383, so the release
1.1 parts of every run, and the whole of ``test=workload`` and
``test=edges``, show the reset value. The frame strobes of the ceiling cases
carry checks of their own, so that the bench fails a run whose case does not
reach the state it was written for. At each frame strobe that swaps the
ceilings behind a pixel, at least three words must be in flight on every
stream. The second of two frame strobes must transfer within 30 cycles of the
first, with a word in flight on every stream, and under a stall with a word
of a pixel strobed before the first one, so that words of three sets are in
the pipeline at once.

In every run the bench also checks that a stream whose ``fs_valid`` bit is low
shows its last word, or 0 after a reset, as the interface requires. The words
between a reset and the first frame strobe that takes a COMMIT are checked
against the model from the reset values of the tables and ceilings, although
the receiver masks them.

The bench asserts the 20-cycle latency on every word whose pixel was strobed
more than 100 cycles after the last cycle with ``fs_stall`` high. A stall
while the bench holds the block in reset does not count, and every reset
forgets the last stall, since the reset clears the stall registers and the
field return.

``make bench-lanes`` runs the same bench at 9 and 10 lanes. Sign-off's bench
of the design holds at most twelve runs, so ``test=bist_stall`` runs there as
an extra bench of the same files, which counts for coverage and mutants and
not at a release.

Results
-------

At commit 72eb6db every run passes at 8, 9 and 10 lanes. The figures at 8
lanes are edge_peak_pct 99, edge_px_per_kcycle 1,992, pixel_latency_max 19,
stall_hold_max 2 and bist_cycles 20,529. At 9 and 10 lanes the rate is 2,240
and 2,487 words per 1,000 cycles, and the latency 19 and 18. ``signoff run
--only coverage`` at the same commit gives 100% of lines and branches at the
stripe level, and 99.8% of lines and 99.5% of branches at the top level,
against bars of 90%.

The stripe's whole sign-off run of record ``stripe_eco_1``, on the RTL of
commit 28700db, gives 100% of lines (572) and of branches (233) at the stripe
level, and runs the bench on the stripe's gate-level netlist.

The clean ``make signoff`` run ``signoff_2`` (commit d7ca629), with the bench
of this document, gives 100% of lines and branches at the stripe level and
99.8% of lines (873 of 875) and 99.5% of branches (369 of 371) at the top
level, where the two lines left are the BIST controller's default case. It
catches 29 of 30 and 19 of 20 mutants at the stripe level, and 30 of 30 and
19 of 20 at the top level, and runs the bench on both levels' gate-level
netlists.

Release 1.2
~~~~~~~~~~~

The release 1.2 figures come from ``make bench`` and ``make bench-lanes``,
and from ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels, on the release 1.2 RTL with the bench and cases of this document.
Every run passes at 8, 9 and 10 lanes, and the figures at 8 lanes and the
rates at 9 and 10 lanes are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 8 lanes
     - 9 lanes
     - 10 lanes
   * - edge_peak_pct
     - 99
     - 99
     - 99
   * - edge_px_per_kcycle
     - 1,992
     - 2,240
     - 2,487
   * - pixel_latency_max
     - 19
     - 19
     - 18
   * - stall_hold_max
     - 2
     - 2
     - 2
   * - bist_cycles
     - 20,529
     - 20,528
     - 20,528

At the stripe level the sign-off run gives 100% of lines (590) and of
branches (241) and catches 29 of 30 and 19 of 20 control mutants. At the top
level it gives 99.8% of lines (891 of 893) and 99.5% of branches (377 of
379), where the two lines left are the BIST controller's default case as
before, and catches 30 of 30 and 19 of 20 control mutants. The twelve runs
take about 18 s of simulation at each level.

The release 1.1 vectors were also run unchanged on the release 1.2 RTL, but
for the ID register's version field. They were written by ``model/lsf_cases.py``
of commit f0d4e4f with the expected ID changed from version 1 to version 2,
and all twelve runs pass with the figures of release 1.1. The release 1.1
``test=config`` sends a TABLE word with t = 3 and index 0 among its discarded
words, which release 1.2 takes as a ceiling of 4,095 for stream 0 from the
next COMMIT on. No word of stream 0 after that COMMIT exceeds 4,095 in that
run, so its expected words are the same under both releases. The release 1.2
cases give that word index 4 instead.

Bad designs
~~~~~~~~~~~

The bench was run on copies of the release 1.2 RTL, each with one fault, to
show that the ceiling cases fail on a wrong design. Each copy was built and
run with ``make bench-one`` (``BENCH_RTL`` naming the copy), which runs all
twelve runs with the cases of this document.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - runs that fail
   * - the output stage compares with the active ceiling register instead
       of the carried one (design review item E1)
     - ``test=boundaries`` (118 words differ), ``test=stall`` (402 words
       in each seed) and ``test=config`` (17 words), and the others pass
   * - reset sets both ceiling copies to 0
     - every run that checks field words, ten of twelve; the
       ``test=bist_fault`` runs check none
   * - reset sets the active ceiling to 8,191
     - the three ``test=reset`` runs, through the saturated words after
       the reset (design review item E2)
   * - the ceiling is written into the active copy at once, without the
       shadow copy
     - ``test=boundaries``, ``test=stall``, ``test=config`` and two of the
       three ``test=reset`` seeds
   * - the spine passes ceiling entries with any index and each stripe
       compares only index bits 1 and 0
     - ``test=config``, through the entries with indices 4 to 63
   * - the spine does not hold ceiling entries during BIST
     - ``test=bist``, where the READ behind the entries is answered during
       the run
   * - the field output register clears bit 5 of its word in every cycle
       that it takes no word
     - all twelve runs, through the idle streams' data

Release 1.3
~~~~~~~~~~~

Release 1.3 changes no function, and its ready outputs rise later after a
reset, once every stripe has loaded its first window. The vectors are those
of release 1.2, and the ID register keeps version 2. The bench counts no
stall in reset, as the section Runs gives. With that bench every run passes at
8, 9 and 10 lanes at commit c84c6bb, with pixel_latency_max 19, 19 and 18,
where the three ``test=reset`` runs of the commit before it failed with 24,
24 and 23 cycles (run record Latency after reset). On the release 1.3 RTL
before that commit the figures at 8 lanes are those of release 1.2 in the bench
of sign-off's run ``signoff_6`` (edge_peak_pct 99, edge_px_per_kcycle 1,992,
pixel_latency_max 19, stall_hold_max 2 and bist_cycles 20,529), and all
twelve runs pass at both levels. At the stripe level sign-off gives 100% of
lines (597) and 98.3% of branches (237 of 241) and catches 19 of 20 control
mutants. The four branches left are the ``else if (apply)`` branches of the
configuration tables at lines 87, 106, 123 and 140 of
``rtl/lsf_stripe_config.sv``. At the top level sign-off's coverage check
passes, with six branches left: lines 86 and 120 of
``rtl/lsf_bist_controller.sv`` and the same four of the configuration tables.
The top reaches 99.8% of its lines and 98.4% of its branches in run
``signoff_6``.

The BIST drain waits for every admitted pixel's word from commit a80f65b, and
``test=bist_stall`` was added with it. On the RTL before that commit the run
fails at every lane count, and after it all thirteen runs pass at 8, 9 and 10
lanes. The other runs' figures do not change. In run ``signoff_9`` the top
reaches 99.8% of its lines and 98.7% of its branches with ``test=bist_stall``
as the extra bench, and 98.4% of its branches by the design's bench alone,
and the stripe's coverage and mutant figures are those of ``signoff_8``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``test=bist_stall``
     - before a80f65b
     - at a80f65b
   * - words differing from the model, 8 lanes
     - 8, in the first block
     - 0
   * - words differing, 9 and 10 lanes
     - 12 and 12, in every block
     - 0 and 0
   * - BIST_CYCLES by block, 8 lanes
     - 20,523, 20,720, 20,757
     - 20,716, 20,720, 20,757
   * - BIST_CYCLES by block, 9 lanes
     - 20,523, 20,523, 20,523
     - 20,716, 20,716, 20,753
   * - BIST_CYCLES by block, 10 lanes
     - 20,523, 20,523, 20,523
     - 20,715, 20,715, 20,752

Own checks
----------

The ``signoff`` command is the project's sign-off at each level. The
project's own checks cover what it does not measure, and ``make signoff``
runs them after the command at both levels, the power target after the
top's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - what it holds
   * - scan shift
     - every chain passes the flops and stripe chains that the flow's chain
       reports give, and a pattern shifted through the 12 chains of the
       stripe's final database, and through all 52 chains of the top's final
       netlist with the stripe's final netlist, arrives bit for bit after as
       many cycles as those reports give
   * - BIST run time
     - a BIST run on the RTL and on the final netlists of both levels, with one
       read bit stuck in one macro, ends within 40,000 cycles and reads back as
       a fail of that macro alone
   * - hand-off views
     - each level's LEF, netlist, GDS, SPEF, Liberty models of each mode and
       mode SDC agree with its final layout and its timing at each corner
   * - four-state
     - no control output of either level's netlist is unknown after reset
   * - flat timing
     - both levels flat with their extracted parasitics, in func, bist and
       shift at the slow and fast corners: no negative setup or hold slack
       and no unconstrained endpoint
   * - memory paths
     - every path into or out of each of the 32 macros keeps 40 ps of setup
       slack at the slow corner in flat timing
   * - clock report
     - every pin of both levels' clock trees within 60 ps of slew at every
       corner and mode, the spine's and the stripes' port registers clocked
       within 50 ps of each other at the slow corner, and in func mode at SS,
       TT and FF the mean clock arrival at each level's port registers, and
       at the spine's registers, within 10 ps of release 1.2's
   * - SLVT share
     - at most 25% of the cells of each netlist
   * - unloaded cells
     - no cell of either level's final netlist whose outputs reach no load
       and no port, but for the cells that have none by design
   * - stripe LEF kept
     - the stripe's abstract equals that of release 1.2 byte for byte
   * - top outline and pins kept
     - the top's die area, its pins and their order in the final DEF equal
       those of release 1.2
   * - power target
     - the stripe's standard cells at least 15% below release 1.2 over the
       workload's pixel band, and sign-off's ``power_mw`` of both levels and
       the top's own standard cells not above release 1.2 over the whole run

The rebuilds of the earlier releases have checks of their own, which ``make
signoff`` does not run. ``make release-1.1-check`` and ``make
release-1.2-check`` compare the databases, extractions, GDS and views of
releases 1.1 and 1.2, rebuilt from their commits, with runs ``signoff_3`` and
``signoff_5`` file by file. The README of each folder in ``release`` gives
the details.

Each check was seen to fail once on a damaged input. The record of the
project's own checks in the runs folder gives the commands, the figures and
the failing lines of the checks of releases 1.1 and 1.2. The checks added in
release 1.3 compare the new layout with reference files of release 1.2 in
``release/1.2``, which make targets generate from release 1.2's build, as
the README there lists. ``RELEASE_1_2_ROOT`` names release 1.2's build
folder for the targets that read it. It defaults to the rebuild that ``make
release-1.2`` makes, and the reference files were written from the build of
run ``signoff_5``. Each of these checks fails when it cannot run, for example
on a missing file, a cell or pin of unknown direction or a line that it
cannot read. The checks of the clock arrival, the unloaded cells, the
stripe's LEF and the top's pins were each run once, with their damaged
inputs, on the build of run ``signoff_5``, as their sections below give.

Scan shift
~~~~~~~~~~

``make scan-check`` runs ``scripts/scan_shift.py`` at both levels in Icarus,
with the kit's cell models in every Vt flavour and the fakeram models. The
stripe's netlist is written from its final database. The top is simulated
from its final netlist with the stripe's final netlist in its four instances,
in shift mode as the shift constraints define it: ``tst_mode`` and
``tst_scan_en`` at 1, ``clk`` at 0, ``scan_clk`` at 100 MHz and every other
input at 0. A random pattern of 500 bits enters each chain at ``tst_si`` and
must leave at ``tst_so`` after exactly as many cycles as the chain has flops,
inverted when that number is odd, because every flop passes its QN output on.
The lengths are read from the flow's chain reports, the spine's for bits 48 to
51 and the stripe's for bits 12s to 12s+11 of stripe s. A missing report, a
line that does not parse, a chain that the reports skip or give twice, and
scan ports of another width than the number of reported chains each fail the
check. ``make top-scan-check-damaged`` leaves the last scan output of
``u_stripe2`` open and passes only when the check reports wrong bits.

Before the shift, the script traces every chain in the netlist from its
``tst_si`` bit through buffers, the spine's scan flops (SI to QN) and the
stripes' ``scan_in`` and ``scan_out`` pins to its ``tst_so`` bit. Chain 12s+k
must pass chain k of ``u_stripe<s>`` and nothing else, and each spine chain,
like each chain of the stripe at its own level, must pass the reported number
of flops from the reported first flop to the reported last. A net that reaches
no scan input or more than one, an open output, a loop, a scan flop off the
reported chains and a netlist line that does not parse each fail the check.
The four stripes have chains of equal length, so the shift alone cannot tell
whether a stripe's chains are joined to another stripe's group of 12 bits,
and the trace does. ``make top-scan-check-swapped`` exchanges both scan
groups of ``u_stripe1`` and ``u_stripe2``, which the shift passes with no
wrong bit, and passes only when the trace fails. The reports name only the
first and last flop of a chain, so neither the trace nor the shift sees flops
reordered within a chain. The shift runs without
delays and so shows the connections and lengths of the chains, not their hold
timing in shift mode, which flat timing covers.

BIST run time
~~~~~~~~~~~~~

``make bist-demo`` builds the bench ``tests/bist_demo/bist_demo_tb.sv`` in
Verilator on the RTL and on the top's final netlist with the stripe's final
netlist in its four instances. Each build runs twice, with one read bit stuck
in one macro model: bit 77 of kernel macro 3 of stripe 2 at 1, and bit 5 of
level macro 7 of stripe 0 at 0. After reset the bench writes BIST_CTRL, polls
STATUS until done is set and busy is clear, and reads BIST_CYCLES and
BIST_FAIL. A run passes when BIST_CYCLES and the bench's own count, from the
transfer of the start to the first STATUS that shows done, are both at most
40,000, the register's count is not larger than the bench's, and BIST_FAIL has
exactly the faulted macro's bit set. ``make bist-demo-damaged`` runs the RTL
once expecting the flag in stripe 1 and once with a limit of 20,000 cycles, and
passes only when both runs fail.

The netlist builds use the kit's cell models with each flip-flop written as
a register with a nonblocking assignment (``scripts/kit_cells.py
--nonblocking``). Verilator applies the output of the kit's flip-flop
primitives at once and evaluates the flops that feed a clock gate's enable
ahead of the others, so with the kit's own models those flops reached the rest
at the same clock edge. On release 1.3's netlists the BIST wrappers then read
their byte flags one cycle early and all 32 flags read failing. A flop
primitive that the script cannot rewrite stops the build.

The gate-level runs are two-state. Icarus, which is four-state, did not reach
the start of the BIST run within 10 minutes on these netlists, and a 90-minute
run was stopped by its time-out, so no four-state gate-level BIST run has been
made.

Hand-off views
~~~~~~~~~~~~~~

``make views-check`` writes a fresh abstract, netlist and extraction of each
level's final database and compares them with the hand-off views, and times
the layout at each corner to compare every setup, hold, clock-to-output and
clock tree arc of the Liberty views within 0.5 ps. Each mode's hand-off SDC
must give every port's slack and the worst setup and hold at SS exactly as
the project's constraint files do. ``make views-check-damaged`` changes one
view at a time (a moved pin, a removed register, another GDS, a cut SPEF, a
fast view with the slow arcs, a view written with a driving cell on the
clock, a shift model written with the func constraints, a changed port
budget) and passes only when each fails. The top's scan shift models are
compared in the same way with the layout timed on ``scan_clk``, and every
model's clock pin must be the source of its session's clock. The check does
not compare the shift models' constraint file with the shift mode's sign-off
constraints. Liberty hold is compared on input constraints only, since the
timing-model writer keeps no minimum clock-to-output delay.

The top's models are written from the flat design, the top's netlist with
each stripe's netlist and extracted parasitics, so that their clock tree
path arcs end at the registers of both levels. The check compares the clock
pin's minimum and maximum arcs with the earliest and latest arrival at the
register and macro clock pins of the flat layout, timed as the models are,
with an ideal edge and no derate, within the same 0.5 ps. The clock report's
figures are the late arrivals under the sign-off constraints, which drive
``clk`` from a cell and derate late delays by 5%, so they are not the same
numbers. Two damaged views fail this part: a model written with the stripes
as black boxes, whose arc stops at the stripes' ``clk`` pins, and one whose
maximum arc is 2% longer.

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SoC clocks its registers that face the block to the clock arrival of
release 1.2, so in func mode at the slow, typical and fast corners the clock
report (``scripts/clock_report.tcl``) compares two means of each level with
release 1.2's. Both are taken midway between the early and the late arrival,
as the constraints take the arrival from which the port budgets count.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - registers of the level
     - port registers
   * - stripe
     - every register of the stripe (5,393 in release 1.2)
     - the registers that take data from, or drive, ``rst_n``,
       ``stripe_id``, ``lv_*``, ``px_*``, ``fo_*``, ``bist_cmd_*``,
       ``bist_fail`` and ``stat_err`` (116 in release 1.2)
   * - top
     - the spine's registers (1,257 in release 1.2), since sign-off times the
       stripes as models
     - the registers that take data from, or drive, the level link
       (``lk_*``), the stripe timing (``st_*``) and the field streams
       (``fs_*``) (164 in release 1.2)

The clock, the scan ports and ``scan_en`` carry no functional data, the
stripe's ``bist_en`` is held at 0 in func mode, and the top's ``rst_n`` meets
its synchronizer asynchronously, so their registers are not port registers.
The top's mean of the registers of the level is the figure from which the
port budgets count, and the port registers are the ones that face the SoC.

The report fails when a mean differs from release 1.2's by more than 10 ps,
and when ``LSF_PORT_ARRIVAL_REFERENCE`` is unset or its file cannot be read
or has no line for the level and corner. The stripe's mean of the registers
of the level is reported and not judged, since its gated registers now
arrive later than the ungated ones and the top reads the stripe through its
timing views. Make sets ``LSF_PORT_ARRIVAL_REFERENCE`` to
``release/1.2/port_arrival.txt``. ``make release-1.2-port-arrival`` writes
that file from the clock report on release 1.2's final netlists and SPEF, and
sets the variable to ``none`` for that run alone, so that the report measures
without comparing. ``make clock-report-arrival-damaged`` runs the report on
the top at the slow corner against a copy of the reference with every mean
11 ps later, and passes only when both means fail.

The reference holds these figures of the build of run ``signoff_5``.

.. list-table:: Mean clock arrival of release 1.2 (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - stripe, level
     - stripe, port registers
     - top, level
     - top, port registers
   * - SS
     - 279.5
     - 261.0
     - 629.2
     - 617.5
   * - TT
     - 206.9
     - 194.4
     - 467.1
     - 460.1
   * - FF
     - 165.5
     - 156.2
     - 373.0
     - 368.8

The top's means of the level are the clock arrivals of the integration
notes, which equal sign-off's clock arrival at each corner. The top's port
registers lie 11.7 ps earlier at SS. On that build the report passed in all
18 sessions, every mean of func mode 0.0 ps from the reference, and
``make clock-report-arrival-damaged`` passed, with both means of the top
failing by 11.0 ps at SS.

Unloaded cells
~~~~~~~~~~~~~~

``scripts/unloaded_cells.py`` reads a level's final netlist
(``results/6_final.v``), the pin directions of the kit's cells in their three
Vt flavours and of the macros from their Liberty files, and at the top the
stripe's ports from the stub that the top's synthesis writes. A cell is
unloaded when no output net reaches an input pin of another instance (a
cell, a macro or a stripe) or an output port of the level. A cell whose loads
are all unloaded cells is unloaded as well, so the search is repeated until
no cell is added. The check reports the cells without loads, the cells that
load only unloaded cells, and each cone of unloaded cells with its members,
and it fails on any unloaded cell.

Cells without loads by design are excepted by name. These are the kit's tap,
filler, decap and tie cells (``TAPCELL_ASAP7_75t_*``, ``FILLER_ASAP7_75t_*``,
``FILLERxp5_ASAP7_75t_*``, ``DECAPx*_ASAP7_75t_*``, ``TIEHIx1_ASAP7_75t_*``
and ``TIELOx1_ASAP7_75t_*``) and the dummy loads that the clock tree builder
places to balance its nets, buffers and inverters named ``clkload<n>`` whose
output is open. The flow writes the final netlist without the physical
cells, so only the ties of the top appear there.

``make unloaded-cells`` checks both levels of the current build. ``make
unloaded-cells-release-1.2`` runs the check on release 1.2's final netlists
and passes only when it fails there with 14 cells without loads at the stripe
and 3 at the top. On the build of run ``signoff_5`` the check finds these
cells and the cones behind them, and so ``make unloaded-cells`` failed there
with 23 cells at the stripe and 15 at the top, as it must, and ``make
unloaded-cells-release-1.2`` passed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - final netlist
     - without loads
     - loading only unloaded cells
     - cones
     - excepted
   * - stripe, release 1.2
     - 14
     - 9
     - 1 of 23 cells
     - 114 dummy loads
   * - top, release 1.2
     - 3
     - 12
     - 3, of 6, 5 and 4 cells
     - 61 dummy loads, 8 ties
   * - stripe and top, release 1.1
     - 0
     - 0
     - none
     - 114 and 61 dummy loads, 8 ties

The 17 cells without loads are cells of release 1.1 whose loads the release
1.2 ECO moved to its new logic, which left their outputs on the nets
``eco_net_1`` to ``eco_net_14`` at the stripe and ``eco_net_1`` to
``eco_net_3`` at the top.

Stripe LEF
~~~~~~~~~~

The stripe's LEF must stay byte for byte that of release 1.2, so that the
top's floorplan and the SoC's copy of the abstract hold. ``make
stripe-lef-kept`` compares the sha256 of the stripe's hand-off LEF
(``build/flow/lsf_stripe/views/lsf_stripe.lef``) with the checksum that
``release/1.2/signoff_5.sha256`` lists for ``lsf_stripe/views/lsf_stripe.lef``,
and fails when they differ, when the LEF is missing or when the list has no
such line. ``make stripe-lef-kept-damaged`` moves the first pin of the LEF
(``bist_cmd_addr[0]``) by one M4 track of 48 nm along the edge and passes
only when the check fails on that copy. On the build of run ``signoff_5``
both passed.

``write_abstract_lef`` bounds each layer's obstruction by the extent of the
routed wires, which changes with every route. The stripe of release 1.3
therefore hands off release 1.2's LEF (``release/1.2/lsf_stripe.lef``) as its
view, and its flow blocks every routing layer outside that LEF's obstruction
rectangle (0 0.481 141.318 198.113 um) from global routing until detailed
routing ends (``flow/lsf_stripe/route_margin.tcl``). ``make views-check``
then holds the layout within the LEF: its pins must equal the layout's, the
rest of the file must equal an abstract written afresh from the final
database outside the obstructions, and every obstruction of that abstract
must lie inside the LEF's on the same layer. ``make views-check-damaged``
shortens the LEF's obstructions by 1 um at the top and passes only when the
check fails with a layout obstruction outside the LEF's.

Top outline and pins
~~~~~~~~~~~~~~~~~~~~

``scripts/top_pins.py`` reads the top's final DEF
(``build/flow/larch_lsf/results/6_final.def``): the design's name, its
distance units, the die area and every pin in the order of the file, with
its net, direction, use, layers, rectangles and placement. The 273 signal
pins lie on M5, and ``VDD`` and ``VSS`` are pins of 30 M9 straps each.
``make top-pins-kept`` compares these with ``release/1.2/top_pins.txt`` and
fails on a different die area, a missing or added pin, any difference in a
pin's clauses or any change of order. ``make release-1.2-top-pins`` writes the
reference from release 1.2's final DEF of the top. ``make
top-pins-kept-damaged`` makes two copies of the DEF, one with ``clk`` moved by
one M5 track of 48 nm and one with ``clk`` and ``fs_data0[0]`` exchanged in
the PINS section, and passes only when the check fails on each, with the
moved placement and with the changed order. On the build of run ``signoff_5``
the check passed, with the die area (0, 0) to (299.808, 433.620) um and 275
pins in order, and the damaged target passed.

Power target
~~~~~~~~~~~~

``make power-target`` measures the build over the workload's pixel band by
sign-off's power check with the band configurations, groups the power tables
of the band and of sign-off's whole run by unit, and judges them with
``scripts/power_target.py`` against ``release/1.2/power.tsv``. It fails when
the stripe's standard cells over the band are not at least 15% below release
1.2's, when sign-off's ``power_mw`` of either level or the top's own standard
cells over the whole run are above release 1.2's, and when a run was measured
with another workload, mode, corner or band than release 1.2's, a table is
missing or unread, or the top's run counted the stripes by their Liberty
models rather than by the stripe's own run. ``make power-target-damaged``
runs the judgement on six damaged inputs (a lowered reference, a missing
table, an unreadable figure, the top's report of another database, the
stripes counted by their Liberty models and a band of another window) and
passes only when each fails with its own line. The run record Power baseline
of release 1.2 describes the band and the grouping. The target and its
damaged inputs have not run on the build of run ``signoff_6``, so the power
target of release 1.3 is not measured on its run of record.

Mutants
-------

``signoff run --only mutants`` catches 29 of 30 and 19 of 20 control mutants
at the stripe level, and 30 of 30 and 19 of 20 at the top level, in release
1.1 and again in release 1.2. The draw follows the text of the RTL, so release
1.2 drew some mutants anew. One of them cleared a bit of the field output
register in the cycles that it takes no word, which shows on ``fs_data``
while ``fs_valid`` is low, and it survived until the bench checked the data of
idle streams, which the interface now specifies. The same three survivors
remain in both releases, and no sequence at the ports can expose them:

- ``lsf_adder_tree``, ``mark_first`` entry 1 never written. At 8 lanes the
  register's value is all ones in every cycle, and the register has no reset.
  The mutant runs start every register at one, its correct value, so the
  mutant changes nothing. From a zero or random start the mutant gives wrong
  words.
- ``lsf_kernel_arbiter``, ``address_valid`` stuck at 1 in the capture
  condition. The read-match term is set only after a cycle in which the
  address register held, which needs ``address_valid`` high, and the register
  then keeps it high. The term is redundant in every reachable state.
- ``lsf_level_ingest``, the prefetched next column marked ready after its
  first word instead of its last. All four words arrive within 6 cycles of a
  window move, and the next move is at least 119 cycles later, since pixels
  are taken at most one every 2 cycles and a move needs 60 of them.

Release 1.3 adds the clock gates' enables to the RTL from which the mutants
are drawn. In run ``signoff_6`` the stripe level catches 28 of 30 and 19 of
20 control mutants. Two of its three survivors are those of the adder tree's
``mark_first`` and the kernel arbiter's ``address_valid`` above. The third is
new: the reset value of the active tile table rows (``active_row``, line 105
of ``rtl/lsf_stripe_config.sv``) stuck at 1. With every row entry at 1
after reset, no two neighbouring rows differ, so the row rule's ERROR bit
stays low, and the rows reach the field words only through the active
tables, whose words from a reset until the first frame strobe that takes a
COMMIT the interface declares not meaningful. The bench checks the words from
that strobe on, when the mutant's rows have been replaced. The bench is
locked at release 1.2's content, so the survivor gets no new test and stays
listed; it was reached by reasoning, not by a proof. The level ingest
survivor of the earlier releases was not among the stripe's survivors in
this run. The top level catches 30 of 30 and 19 of 20 control mutants, as
in release 1.2.

What is not checked
-------------------

- ERROR bit 3 (a kernel write met a read) is not compared, because whether a
  write meets a read depends on the arbiter's scheduling, which the
  specification leaves free.
- The limit of 8 cycles from a READ's decode to its response is checked only
  as 20 cycles from its transfer, because the decode is not visible at the
  ports.
- Whether ``lk_ready`` depends on ``lk_valid`` in the same cycle is not
  checked.
- A BIST fail flag is checked to lie in the faulted macro's stripe and kind of
  macro, not at its exact bit, because the bench knows a macro model only by
  its instance path.
- A reset during a table swap in progress is not aimed at, and only the
  random reset cycles may hit it.
- The decode cycle of a link word is checked only through its transfer cycle
  with an empty link FIFO.
- The bench takes about 19 s of the 40 s limit, most of it in the
  ``bist_fault`` runs, which make about 206,000 cycles each.
- The bench sees the function only, so a clock gate that stays open in more
  cycles than its enable allows passes it. A mutant of a gate's enable that
  survives for that reason changes power and not function.
