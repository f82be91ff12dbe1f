Larch-LSF specification
=======================

Larch-LSF is the light-spread backlight field reconstructor of a 4K mini-LED
TV SoC. It computes the backlight field of a 3840 x 2160 panel from the 12-bit
levels of its 64 x 36 zones, in ASAP7 at 1.0 GHz at the SS corner. Four copies
of one hardened partition, ``lsf_stripe``, each compute the field of one
960-column stripe. The top level, ``larch_lsf``, holds the four stripes and
the spine, ``lsf_spine``, which receives levels and configuration, sequences
the stripes, returns the four field streams and runs memory BIST. The ports,
packets and registers are specified in the interface document.

Function
--------

A zone is 60 x 60 pixels. Zone column x covers pixel columns 60x to 60x+59 and
zone row y covers lines 60y to 60y+59. Stripe S covers pixel columns 960S to
960S+959, which are zone columns 16S to 16S+15.

Window
~~~~~~

The field of pixel (px, py) is computed over a window of 4 x 4 zones, the four
zone columns and the four zone rows whose centres are nearest the pixel. With
floor division,

.. code-block:: text

   ix = floor((px - 30) / 60)      x0 = ix - 1      dx = px - 30 - 60 ix
   iy = floor((py - 30) / 60)      y0 = iy - 1      dy = py - 30 - 60 iy

The window holds zone columns x0 to x0+3 and zone rows y0 to y0+3. Window zone
j = 4 wy + wx (wx and wy from 0 to 3) is zone (x0+wx, y0+wy). The window moves
by one zone column when px passes 30 modulo 60. In stripe S, x0 runs from
16S-2 to 16S+14, so a stripe reads zone columns 16S-2 to 16S+17.

The sub-pixel position is p = 8 sy + sx with sx = floor(2 dx / 15) and sy =
floor(2 dy / 15), so that each of the 8 x 8 positions is 7.5 pixels wide.

Levels
~~~~~~

L(j) is the level of window zone j, or 0 where the zone lies outside the panel
(x below 0 or over 63, y below 0 or over 35).

Kernels and tile tables
~~~~~~~~~~~~~~~~~~~~~~~

There are 24 calibrated kernels on a grid of 6 tile columns by 4 tile rows,
kernel k = 6r + c. Each kernel has one 128-bit word for each sub-pixel
position p, and tap j of the word (bits 8j+7 to 8j) is the 8-bit unsigned
weight of window zone j at that position.

The column table gives each zone column x a tile column C(x) and a weight
W(x), and the row table gives each zone row y a tile row R(y). For window zone
j, the tables are read at the zone clamped into the panel:

.. code-block:: text

   xc = min(max(x, 0), 63)        yc = min(max(y, 0), 35)
   c  = min(C(xc), 4)             w  = min(W(xc), 16)          r = R(yc)
   a  = 6 r + c                   b  = a + 1
   A  = tap j of kernel a at p    B  = tap j of kernel b at p
   T(j) = (A (16 - w) + B w + 8) >> 4

T(j) is an 8-bit blended tap.

Normalization
~~~~~~~~~~~~~

.. code-block:: text

   sum = L(0) T(0) + ... + L(15) T(15)                       (24 bits)
   F   = min(16383, sum)                                     if sh = 0
   F   = min(16383, (sum + 2^(sh-1)) >> sh)                  if sh > 0

sh is the 4-bit normalization shift, and F is the 14-bit normalized word.

Field ceiling
~~~~~~~~~~~~~

From release 1.2 each field stream has a programmable ceiling C_S, a 14-bit
table entry of stripe S, and the field word of the stripe is

.. code-block:: text

   G = min(C_S, F)

C_S is the ceiling of the same table set as the tile tables and the shift
that F was computed with. A TABLE packet with t = 3 and index S carries it in
bits 13 to 0, and one with an index over 3 is discarded (interface document,
section Level link). It is written and made active as the other table entries
are (interface document, section Level sets), and reset sets it to 16383, so
a block that is never given a ceiling gives G = F, exactly as in release 1.1.
The ID register's version field reads 2 from release 1.2.

Table rules
~~~~~~~~~~~

A legal column table has C(x) from 0 to 4 and W(x) from 0 to 16, adjacent
entries whose C differs by 0 or 1, and x2 - x1 at least 4 for any two changes
of C at x1 < x2 (a change at x means C(x) differs from C(x-1)). A legal row
table has adjacent entries whose R differs by 0 or 1, and y2 - y1 at least 4
for any two changes of R at y1 < y2. With legal tables a window sees at most
two tile columns and two tile rows. A stripe checks its active tables over the
zone columns it uses, 16S-2 to 16S+17, counting only changes between two
columns of that range, and over every zone row. Both kernels a and b of every
window zone are read, whatever the weight. Illegal tables give the same
function as written above; they cost read cycles and set an error bit.

Kernel storage
~~~~~~~~~~~~~~

Kernel k = 6r + c is stored in kernel macro m = (c + 3r) mod 6 at address
64r + p. Macro m holds one kernel of each tile row. A legal window needs tile
columns c to c+2 at most, in tile rows r and r+1 at most, and these six kernels
fall on six different macros, so every pixel reads its kernels in one cycle.

An illegal table can put up to four kernels of one window in one macro, one
for each tile row. The arbiter then reads in rounds, as many as the busiest
macro needs (at most four). Round t reads, in each macro, the t-th of its
needed tile rows in ascending order.

Level storage
~~~~~~~~~~~~~

A level word holds the levels of four zone columns 4g to 4g+3 of one zone row
(column group g), level of column 4g+k in bits 12k+11 to 12k. Stripe S stores
the six column groups 4S-1 to 4S+4 of every zone row, at address 6y + (g - 4S
+ 1), 216 words in each level buffer. Groups -1 and 16 lie outside the panel,
are never written and read as level 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - level
     - contents
   * - link interface
     - spine, north head
     - 64-bit valid/ready input, 8-entry input FIFO, packet decoder with the
       holds of the interface document, response port
   * - configuration registers
     - spine, north head
     - ID, STATUS, ERROR, BIST_FAIL, BIST_CYCLES and BIST_CTRL
   * - stripe sequencer
     - spine, south head
     - strobe input registers, transfer by rank, credit counters, commit and
       swap decision, ``st_ready``
   * - field return
     - spine, south head
     - stall input register, one return register and skid FIFO for each
       stream, output registers, count of words in flight for each stream
   * - BIST controller
     - spine, north head
     - March C- engine over eight data backgrounds, drain and enable sequence,
       status and fail flags
   * - reset and clock
     - spine
     - reset synchronizer, reset pipeline, scan clock mux
   * - request FIFO
     - stripe
     - four entries of frame, line, swap and pixel marks, credit return
   * - level ingest
     - stripe
     - line and column counters, 4 x 4 window in flops, prefetched next
       column, a second window set for the first window of the next line,
       each set behind a clock gate
   * - zone-level store
     - stripe
     - two fakeram_256x64, one level set each, 216 words used
   * - kernel store
     - stripe
     - six fakeram_256x128 holding 24 kernels, write staging register of
       three quarters, each behind a clock gate
   * - kernel address and arbiter
     - stripe
     - tile lookup for the 16 window zones, read rounds, macro addresses, A
       and B field selects, kernel write priority
   * - kernel read
     - stripe
     - six-way field select into two A and B register sets
   * - tap lanes
     - stripe
     - LANES lanes, each a blend and a 12 x 8 multiply
   * - adder tree
     - stripe
     - sum of the lanes, split at the pixel boundary into two sums, round,
       shift and saturate to 14 bits
   * - field output
     - stripe
     - ceiling compare, output register and ``fo_hold`` input register
   * - stripe configuration
     - stripe
     - shadow and active tile tables, shift and ceiling, each copy behind a
       clock gate, table rule checks

LANES is set in the common package. The RTL is correct for 8, 9 and 10 lanes.
At 9 and 10 lanes a lane cycle holds taps of two pixels, so the two A and B
register sets serve alternate pixels and the adder tree closes two sums.

Pipeline and latency
--------------------

A pixel strobe passes the stages below. The count holds for 8 lanes, and 9
and 10 lanes add one cycle in the adder tree because a pixel then spans up to
three lane cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - stage
     - where
     - cycles
   * - strobe input register
     - spine, south head
     - 1
   * - distribution to the stripe input register
     - spine trunk
     - 1
   * - request FIFO
     - stripe
     - 1
   * - window select, sub-pixel position
     - stripe
     - 1
   * - tile lookup and arbiter
     - stripe
     - 1
   * - macro address register
     - stripe, pin channel
     - 1
   * - macro read, field select, A and B registers
     - stripe
     - 1
   * - blend
     - tap lane
     - 1
   * - level multiply
     - tap lane
     - 2
   * - adder tree and accumulation
     - stripe
     - 3
   * - round, shift, saturate, ceiling, output register
     - stripe
     - 1
   * - return register
     - spine, south head
     - 1
   * - output register
     - spine, south head
     - 1
   * - total
     -
     - 16

The limit is 20 cycles, so a pixel may wait at most four cycles in the request
FIFO. ``st_ready`` is therefore a credit count in the south head rather than
a FIFO level. A stripe returns a credit as each strobe leaves its request
FIFO, and the spine admits a strobe only while every stripe has a credit. With
the round trip of the credit (stripe output register, spine input register
and counter, ``st_ready`` register) and one pixel taken every 16/LANES cycles,
the count bounds the wait in the FIFO and still lets the source reach the
peak rate.

Stall
~~~~~

``fs_stall`` is registered at the south pins, because it has 350 ps less
uncertainty to its first flop. The output registers hold from the next edge.
The registered stall is registered once more and sent to the four stripes as
``fo_hold``, which each stripe registers again at its input. A stripe then
stops every stage after its kernel read registers, and its output register
presents each word for exactly one cycle. With these three register stages,
up to four words of a stream reach the field return after its output
registers hold, and a skid FIFO of four entries for each stream takes them,
so no word is lost.

A macro read cannot be frozen, since the macro drives its read data for one
cycle only. While a pixel cannot move into the kernel read registers, because
of a hold, a bank conflict or a busy register set, the macro address registers
keep their address and the macros read the same word again in every cycle. The
read registers take the data only in a cycle where it belongs to the address
held, so a read is never lost and no register set is needed for the stall.

Windows
~~~~~~~

The window moves by one zone column every 60 pixels. The next column is
prefetched from the front level buffer, one word a zone row, while the current
column is in use. The first window of the next line is loaded into the second
window set during the current line, and the two sets swap when the line mark
leaves the request FIFO. A line mark leaves only when that set is loaded, so
the load costs no cycle unless the line was shorter than it. At a frame mark
the level buffers swap if the spine decided so, the shadow tables become
active, and the first window of the frame is loaded before the mark returns its
credit. The spine admits no strobe after a frame strobe until every stripe has
returned that credit, so the first pixel of a frame meets the latency limit.
The same holds after a line strobe, which matters when a line carries fewer
pixels than the load of the next window takes, as in vertical blanking. That
wait is the cost of a line strobe. Between two full lines at the peak rate, the
last pixel strobe of a line and the first of the next are 9 cycles apart at 8
lanes, 8 at 9 lanes and 7 at 10 lanes, where two pixel strobes within a line
at 8 lanes are 2 cycles apart.

After reset every stripe first loads the window of line 0 into a window set
and makes it active. The south head leaves reset as after a mark, with one
credit of each stripe held back, and each stripe returns that credit as the
last read of the load issues. ``st_ready`` therefore rises once every
stripe's window has landed, and a pixel strobed in its first high cycle
reaches the request FIFO after the swap. The link opens on the same condition
a cycle after ``st_ready``, because a BIST start decoded before ``st_ready``
first rose would hold it low for the whole run.

Level sets and configuration during video
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine decides at each frame strobe whether the stripes swap their level
buffers, from whether a COMMIT has been decoded, and sends the decision with
the frame mark. All four stripes therefore swap at the same mark even when a
kernel write delays one of them by a few cycles. Level, table and commit
packets after the commit wait at the decoder until every stripe has swapped,
so no level word lands in the buffer that is about to become the front one.
Kernel writes are not buffered and take the macro ahead of a read.

A pixel takes the active shift and, from release 1.2, the active ceiling at
window select, and both travel with it through the kernel arbiter, the kernel
read register set and the adder tree to the output stage, where the ceiling is
compared in the cycle that rounds, shifts and saturates. The tables become
active when the frame mark reaches window select, while the pixels before the
mark are still in the pipeline or held by a stall, so a ceiling register read
at the output stage would bound those words with the next set's ceiling. The
ceiling is carried in the registers that carry the shift and adds no stage,
so the latency is unchanged. The rounded word exceeds C_S exactly when 2 sum
is at least (2 C_S + 1) << sh, so the adder tree registers that limit with
the sum, and the output stage selects C_S from that compare beside the shift
rather than after the rounding.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - clock
     - port
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 1.000 ns
     - function and BIST
   * - ``scan_clk``
     - ``scan_clk``
     - 10.0 ns
     - scan shift, asynchronous to ``core_clk``

A clock mux wrapper in the spine selects ``scan_clk`` when ``tst_mode`` is 1
and feeds every register and macro, the stripes through their ``clk`` port. In
each stripe the clock on ``clk`` is named ``core_clk`` in the function and
BIST modes and ``scan_clk`` in shift mode. Uncertainty is 30 ps for setup and 8
ps for hold in every mode, with 5% OCV on cells and nets and 10% on the
fakeram macros, whose only view is typical.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - mode
     - case analysis
     - clock
   * - ``func``
     - ``tst_mode`` 0, ``tst_scan_en`` 0, BIST enable 0
     - ``core_clk``
   * - ``bist``
     - ``tst_mode`` 0, ``tst_scan_en`` 0
     - ``core_clk``
   * - ``shift``
     - ``tst_mode`` 1, ``tst_scan_en`` 1
     - ``scan_clk``

The BIST enable is a spine register that drives each stripe's ``bist_en``
port. In ``func`` it is held at 0 by case analysis, on that port in the stripe
and on the register's output at the top. In ``bist`` it is free, so the BIST
multiplexers' select and both of their legs are timed at 1.0 GHz. The enable is
registered again at each stripe's input and in each macro wrapper, and the
controller waits 4 cycles after every change of the enable before its first
operation.

``rst_n`` is asynchronous at the top. It is synchronized in the spine and
reaches every register as a synchronous reset, through a register stage in
the spine and another at each stripe's input. Every flop is rising-edge, and
there is no latch. Control, valid and table registers have a synchronous
reset. Datapath registers that are always written before they are read (the
kernel read register sets, window sets, kernel staging, macro write data,
lane and tree data, and FIFO entries) have none, which the gate-level runs
from random start states test. The minimum reset length, 8 cycles,
is derived in the interface document (section Reset).

Clock gates
~~~~~~~~~~~

Register groups that hold their value in most cycles are clocked through a
clock gate, the wrapper ``lsf_clock_gate`` around the kit's ICG cell. Its test
enable is ``scan_en``, so in scan shift every gate is open and every flop of
the chains shifts. A gated register with a synchronous reset must still take
its reset, so the enable of its gate includes reset (``!rst_n``). The gates of
registers without a reset have no reset term. Release 1.2 has ten gates in a
stripe. Release 1.3 adds 31 for register groups that hold their value in most
cycles of the pixel band in the run record Power baseline of release 1.2. The
spine has no register clock gate.

.. list-table:: Clock gates of a stripe at 8 lanes
   :header-rows: 1
   :widths: 24 32 8 36

   * - gate
     - registers
     - gates
     - enable
   * - ``u_lane_gate``
     - every register of the tap lanes and the adder tree
     - 1
     - taps enter the lanes (``blend_valid``) or a stage of the adder tree
       is valid, while the registered ``fo_hold`` is low, or reset
   * - ``u_kernel_read.g_set[s].u_set_gate``
     - kernel read register set s: taps A and B, levels, weights and their
       complements, shift and ceiling
     - 1 (2 at 9 and 10 lanes)
     - the set captures kernel read data, or takes the levels, weights,
       shift and ceiling of a pixel
   * - ``u_write_gate`` of each macro wrapper
     - write data ``func_wd_q`` (128 bits at a kernel macro, 64 at a level
       macro)
     - 8
     - a functional write of the macro (``func_we``)
   * - ``u_bist_gate`` of each macro wrapper
     - BIST command registers ``bist_valid_q``, ``bist_write_q``,
       ``bist_addr_q``, ``compare_bg_q`` and ``compare_inv_q``, and the write
       background ``bist_wd_q`` (142 bits at a kernel macro, 78 at a level
       macro)
     - 8
     - ``bist_en``, or reset
   * - ``u_expect_gate`` of each macro wrapper
     - expected background ``expect_select_q`` and ``expect_inv_q`` (8 bits)
     - 8
     - a BIST read of the macro is compared in the next cycle
       (``bist_en_q`` and ``bist_valid_q`` high, ``bist_write_q`` low), or
       reset
   * - ``u_compare_gate`` of each macro wrapper
     - byte flags ``byte_fail`` (16 bits at a kernel macro, 8 at a level
       macro)
     - 8
     - ``compare_q``, or reset
   * - ``u_config.u_shadow_gate``
     - shadow tile tables, shift and ceiling (250 bits)
     - 1
     - a TABLE packet at the stripe's level input, or reset
   * - ``u_config.u_active_gate``
     - active tile tables, shift and ceiling (250 bits)
     - 1
     - the table swap at a frame mark (``apply``), or reset
   * - ``u_kernel_store.g_staging[q].u_staging_gate``
     - kernel staging quarter q (32 bits), for q = 0 to 2
     - 3
     - a KERNEL packet of quarter q
   * - ``u_level_ingest.g_set[s].u_set_gate``
     - window set s: its 16 levels and its prefetched next column (240 bits)
     - 2
     - a level word lands in set s, or set s is the active set and its
       window shifts

The last seven rows are new in release 1.3. In the final netlist of release
1.2 the lane gate clocks 815 registers, the set gate 502 and the eight write
gates 864 (run record Power baseline of release 1.2). In release 1.3 the 41
gates clock 4,439 of the stripe's 5,387 registers (clock tree log of run
``signoff_6``).

The gates of the configuration tables, the kernel staging and the window sets
open in every cycle in which one of their registers loads, and each register
keeps its own load condition, so the registers take exactly the values that
they take without the gate.

The registers behind the three new gates of a macro wrapper load in every
cycle in which their gate is open and hold while it is closed. They then hold
other values than without the gate only in cycles in which nothing reads them:

- The BIST command registers and the write background are read, through the
  BIST multiplexer and the compare, only while ``bist_en_q`` is high.
  ``bist_en_q`` follows ``bist_en`` by one cycle, so at the edge before each
  such cycle the gate was open and the registers took what they take without
  it.
- The expected background loads at every edge at which ``compare_q`` takes
  a 1, since its enable is the next value of ``compare_q``, and the byte flags
  read it only in a cycle in which ``compare_q`` is high.
- The byte flags load only while ``compare_q`` is high, and the fail flag
  reads them only in the next cycle, in which ``byte_check``, a copy of
  ``compare_q`` one cycle later, is high.

Clock trees
-----------

Stripe tree
~~~~~~~~~~~

Each stripe has one clock tree from its ``clk`` pin, built for the slow
corner with the clock wires' resistance taken from M5, where they are routed.
Sinks are clustered at most 16 to a leaf buffer within 25 um, and every clock
gate drives a sub-tree of its own. The macros are kept off the tree while it
is built. Each macro's clock pin loads 25 fF, as much as 40 register clock
pins, so it is then given a buffer of its own at the pin, a copy of the
nearest leaf buffer on the same parent net.

The tree builder leaves some branch nets up to 100 um long, and their slew is
then set by the wire and not by the driver. Every clock net whose pins span
more than 50 um is therefore cut in two halves across its longer side, each
driven by a new buffer at its centre.

The tree builder balances the tree of the ungated registers against the gated
sub-trees with a chain of delay buffers ahead of its root, until it matches
the latest gated branch. With the gates of release 1.3 that chain would clock
the port registers later than release 1.2 does, and the SoC has balanced its
own registers to the arrival of release 1.2 (integration notes, section
Clocks and resets). The clock tree stage therefore takes buffers of the chain
out again, the one nearest the root first, while the mean clock arrival of
the port registers at the slow corner in the placement estimate lies more
than half a buffer's delay above 304.4 ps (``LSF_PORT_ARRIVAL_ESTIMATE`` in
the stripe's flow settings). The figure is the routed mean of release 1.2 at
SS, 277.7 ps (run ``signoff_5``), plus the 26.7 ps by which the estimate of
release 1.1 at this stage lay above its routed figure (302.9 against
276.2 ps). The port registers here are those timed from an input or to an
output, the scan ports aside. In run ``signoff_6`` the stage took out 5
buffers and left the port registers' mean at 309.4 ps in the estimate.

Sign-off holds every register on a port path within 50 ps of the mean clock
arrival of all the registers, and the gated registers, four fifths of the
stripe's, then arrive later than the ungated ones. Three steps follow, each
on the port registers as sign-off counts them: every register reached from
an input or ahead of an output through logic alone, the clock and
``scan_en`` aside, 129 in func mode and 130 in bist mode. A port register more
than 15 ps from 304.4 ps moves to the ungated leaf net within 60 um whose
registers arrive nearest to it, if that net keeps fewer than 24 registers and
its pins then span at most 50 um, and a leaf buffer left without loads is
taken out. The clock buffers and gates that clock neither a port register nor
a macro are then made SLVT of the same size, leaf drivers first, until the
mean of all registers lies 10 ps below the port registers' mean in the
estimate, since routing brings the port registers earlier than the rest. A
leaf buffer of a port register still more than 40 ps from that mean moves one
flavour toward it. The constraints are read again, since the port budgets
count from the register that lay at the mean when they were first read, and
the timing repair answers for the paths between the branches.

Every clock buffer whose loads see more than 45 ps at the slow corner in the
placement estimate is then made larger. Every pin of the routed tree must
stay within 60 ps of slew at the slow corner, and so at every corner. The
extra buffers can move a port register's clock away from the mean arrival of
all the registers, which it must stay within 50 ps of, so an ECO stage on the
routed database swaps the leaf buffer of each port register that arrives more
than 20 ps from that mean one Vt flavour toward it, at the same footprint.

The stripe hands off release 1.2's LEF. Its obstructions end where release
1.2's routed wires ended (0 0.481 141.318 198.113 um), so the flow blocks
every routing layer outside that rectangle from global routing until detailed
routing ends, and the hand-off check holds the routed layout inside it
(verification plan, section Stripe LEF).

Top distribution
~~~~~~~~~~~~~~~~

The top's clock distribution is built from the floorplan by the flow's own
script. The ``clk`` and ``scan_clk`` pins stand in the middle of the north
edge, above the trunk, and reach the clock mux through BUFx12 repeaters at
most 40 um apart. The mux stands on the trunk between the two stripe rows and
drives two equal root buffers. The stripe root drives one branch north and one
south, each about 102 um long with BUFx12 at most 35 um apart, to a junction
between each pair of stripe clock pins, and each ``clk`` pin has a buffer of
its own just outside the stripe. The spine's registers lie along the whole
trunk as well as in the heads, so the spine root drives a chain of buffers
north and south along the trunk, at most 40 um apart. Each buffer of a chain
also drives a tap for the trunk's registers nearest to it, and the last one
in each head drives one tap for each quarter of the head. The tree builder
balances the registers below each tap.

The taps lie at different depths of the chains, so buffers ahead of each tap
delay it until the mean clock arrival of its registers at the slow corner is
within 12 ps of the latest tap's. The top's port registers, behind the
``lk_*``, ``st_*`` and ``fs_*`` ports, keep release 1.2's arrival, and routing
moves each tap by a different amount. A tap whose registers are at least a
tenth port registers therefore stops taking buffers once its estimate,
corrected by the shift that the routed trial measured for that tap, lies
within 12 ps of release 1.2's 617.5 ps at SS (``release/1.2/port_arrival.txt``). The top's clock tree stage then balances
the spine against the stripes. The spine's port registers are the spine's
registers that exchange data with the stripes, the same registers that the
clock report compares with the stripes' port registers against its limit of
50 ps. The stripes are hardened blocks at this stage, so the arrival at their
port registers is taken as the arrival at the stripe's ``clk`` pin plus the
stripe's port register latency. BUFx2 cells ahead of the earlier of the two
roots then bring the mean arrival of the spine's port registers at the slow
corner in the placement estimate within half a buffer of a lead ahead of the
stripes' port registers.

The stage reads the latency and the lead from two files, each a single
number in ps below a comment line that names the script and the database that
wrote it. A missing file or a file without exactly one number stops the
stage. The tap shifts are one line a tap, its name and its shift in ps, and
an unread line, a file without a tap or a port register tap without a shift
stops the stage. The routed trial is itself built without shifts. ``make top-cts`` depends on both, and a figure newer than the top's
clock tree database removes that database, so the stage and every stage after
it run again.

.. list-table::
   :header-rows: 1
   :widths: 22 36 22 20

   * - figure
     - file, and the setting that names it
     - written by
     - make target
   * - stripe port register latency
     - ``lsf_stripe_port_latency.txt`` in the stripe's views,
       ``LSF_STRIPE_PORT_LATENCY_FILE``
     - ``scripts/stripe_port_latency.tcl``
     - ``stripe-port-latency``
   * - spine lead
     - ``spine_clock_lead.txt`` in ``build/flow/larch_lsf_trial``,
       ``LSF_SPINE_CLOCK_LEAD_FILE``
     - ``scripts/spine_lead.tcl``
     - ``top-spine-lead``
   * - shift of each port register tap
     - ``port_tap_shift.txt`` in ``build/flow/larch_lsf_trial``,
       ``LSF_PORT_TAP_SHIFT_FILE``
     - ``scripts/spine_lead.tcl``
     - ``top-spine-lead``

Release 1.1 typed in both figures, a latency of 278 ps and a lead of 25 ps,
and balanced the registers behind the top's own ports instead. Against the
flat design the 278 ps was 22.2 ps long, which the lead nearly cancelled.
Those registers came out 14.8 ps earlier after routing than in the estimate,
and in the final database of release 1.2 they arrive 26.8 ps ahead of the
spine's registers that exchange data with the stripes, which left the latter
within a picosecond of the stripes' port registers.

Stripe port register latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency is the mean clock arrival at the stripe's port registers, measured
from the ``clk`` pin on the stripe's hand-off netlist, slow SPEF and func
constraints, with the kit's slow libraries and the fakeram views. The port
registers are found as the clock report finds them at the top: every register
behind an input and ahead of an output through any logic. The clock and scan
ports are left out, and so is ``stripe_id``, which the top ties to constants.
The reset's one register is counted, as in the clock report. The stripe's
constraints drive every input from a BUFx4, which adds about 26 ps at
``clk``. At the top the pin is driven by its own BUFx12 tap beside it, so the
script keeps the driving cell off ``clk`` and counts from an ideal edge at the
pin, as the stripe's timing views do.

.. list-table:: Stripe port register latency at SS
   :header-rows: 1

   * - views
     - port registers
     - latency (ps)
   * - release 1.3, run ``signoff_6``
     - 114
     - 254.3
   * - release 1.2, run ``signoff_5``
     - 114
     - 252.9
   * - release 1.1, rebuilt in the build of run ``signoff_5``
     - 114
     - 251.4

The 278 ps of release 1.1 was the mean of the stripe's sign-off at its port
registers in run ``stripe_eco_1`` (277.6 ps), which counts the BUFx4. With the
BUFx4 on ``clk`` the same registers give 278.9 ps on the views of release 1.2.
In the flat design of run ``signoff_5`` the stripes' port registers arrive
255.8 ps after the ``clk`` pin's arrival as the top's own timing gives it, so
the figure from the views is 2.9 ps short there.

Spine lead
~~~~~~~~~~

Routing and the clock repair that follows the balance move the spine's port
registers against the stripes' from the placement estimate. The lead is that
move, measured on a trial of the top:

1. ``make top-trial`` copies the top's floorplan into
   ``build/flow/larch_lsf_trial`` and runs the top's flow there from
   placement to detailed routing, with the top's settings and the lead
   ``TOP_TRIAL_LEAD`` (0 ps unless given). A new floorplan, stripe port
   latency or starting lead starts the trial again from placement.
2. ``scripts/spine_lead.tcl`` reads the trial's routed database with
   parasitics extracted by the kit's rules, the slow libraries and the
   constraints of the clock tree stage, and measures the spine's port
   registers against the stripes' clock pins plus the stripe port latency.
3. It reads the estimate from the trial's clock tree log, the line with the
   latency and lead that the balance read and the line with the balance's
   result, and writes the lead for the top:
   lead = trial lead + routed offset - estimated offset.

The script stops when the estimate counted other spine port registers than
the routed database holds, or when the trial was balanced on another stripe
port latency than the stripe's views now give. ``TOP_TRIAL_ODB``,
``TOP_TRIAL_SPEF`` and ``TOP_TRIAL_CTS_LOG`` point the measurement at another
routed top for development.

The constraints of the clock tree stage leave the clock mux's select free, so
every arrival in this measurement is about 27 ps later than in sign-off's
timing. The offsets between the two sides are the same in both. They also
leave the BIST enable register free, so they find 199 spine port registers
where the clock report in func mode finds 198.

A trial on the floorplan of release 1.1 from the build of run ``signoff_5``,
with the views of its stripe and 4 threads, gave a lead of 13.3 ps. Its
balance put one BUFx2 ahead of the stripe root, as the balance of release 1.1
had, and its routed clock arrivals equal those of the final database of
release 1.1. The final database of release 1.2 (run ``signoff_5``) measures
the same way with the spine's port registers at 711.0 ps and the stripes' at
708.9 ps, 2.1 ps apart. The clock report of that run puts the stripes' port
registers 0.9 ps after the spine's in the flat design. The 3.0 ps between the
two is the latency's shortfall against the flat design given above.

.. list-table:: Spine lead at SS
   :header-rows: 1

   * - figure
     - trial on the floorplan of release 1.1
     - release 1.3, trial of run ``signoff_6``
   * - stripe port register latency (ps)
     - 251.4
     - 254.3
   * - spine port registers from the stripes', estimate (ps)
     - -9.8, with a lead of 0
     - -13.1, with a lead of 0
   * - the same, routed and extracted (ps)
     - +3.5
     - -3.6
   * - spine lead (ps)
     - 13.3
     - 9.5

Limits and figures
~~~~~~~~~~~~~~~~~~

Every pin of both trees must stay within 60 ps of slew at every corner, the
port registers of each level within 50 ps of their mean, and the spine's and
the stripes' port registers within 50 ps of each other. The clock arrival at
the port registers of both levels stays within 10 ps of that of release 1.2
at SS, TT and FF. The project's clock report measures these on the final
layout at every corner and mode.

.. list-table:: Top clock tree, func mode, release 1.3, run ``signoff_6``
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion delay from ``clk``, every register of both levels (ps)
     - 642.4 to 828.7, mean 744.1
     - 382.8 to 491.0, mean 440.6
   * - spine's port registers exchanging with the stripes, mean (ps)
     - 682.9
     - 395.7
   * - stripes' port registers, mean (ps)
     - 691.2
     - 415.4
   * - top's port register skew about the mean (ps)
     - within 50, figure not reported
     - within 50, figure not reported
   * - worst clock slew of the top's own pins (ps)
     - 39.6
     - 25.9

Release 1.3 is not signed off, and these figures come from its failed run of
record, ``signoff_6``. In that run the clock report fails at SS on two
register clock pins of each stripe (61.2 ps of slew at ``stripe[0]``) and on
the top's port registers, whose mean is 14.0 ps later than release 1.2's. The
stripe's sign-off fails on its port register skew, 77.0 ps at SS and 54.8 ps
at TT, because the gated registers pull the mean of all registers late. The
top's sign-off passes its clock checks, so its port registers lie within
50 ps of their mean, but it had not written its report, which gives the
figure, when these figures were taken. The worst slew of the top's own pins
is that of the clock report's pins outside the stripes.

BIST
----

The BIST controller broadcasts operation, address and data background to the
four stripes. Each stripe registers the command at its input and again in
each macro wrapper, which holds a 2:1 multiplexer on every macro input and a
comparator on the read data. The comparator's XOR gates are the only extra
load on the read data pins, and they sit in the pin channel. Each macro has a
sticky fail flag. From release 1.3 the wrapper's command, background,
expected background and byte flag registers are clocked through gates that
stay closed outside BIST (section Clock gates).

March C- is 10 operations an address, 2,560 cycles for 256 addresses. The
eight data backgrounds of the interface document take 20,480 cycles, and the
drain, the enable pipeline and the compare latency add under 100, well inside
the limit of 40,000 cycles. The drain ends once the request FIFOs are empty,
16 cycles have passed and, on every stream, the field return has counted a
transferred word for each admitted pixel strobe. A word that the stall holds
inside a stripe shows in that count alone, so the march waits for it. A run with no strobe in flight takes 20,523 cycles on
the RTL and on the final netlists (``make bist-demo``), and 20,529 in
mid-traffic in the bench's run ``test=bist``.

Scan
----

Scan uses SDFH flops swapped in after synthesis, 12 chains in each stripe and
4 in the spine, stitched by location and balanced within 10% at each level.
All 52 chains reach the north pins. Clock gates are ICG wrappers with the test
enable on ``scan_en``, so every clock runs in shift mode. ASAP7's SDFH has
only an inverted output, so the chains invert at each flop, which the shift
simulation allows for.

From commit ac661ff each stripe chain begins and ends on a flop that no clock
gate clocks. Sign-off counts a chain's first and last flops as port
registers, and only an ungated flop can be brought to the port registers'
clock arrival. A band of flops with fewer than two ungated flops trades gated
flops for the nearest ungated flops of another band, which moved two flops in
run ``stripe_gates_7``. The spine's chains are stitched as before.

Size
----

LANES is 8, the smallest count the requirements accept, because the stripe
already exceeds its planned size at 8 lanes. The first synthesis of the stripe
with scan-ready flops gave 36,609 cells (ASAP7, SS libraries, run
``stripe_place_2``), against the 24,000 planned, and the spine 6,111 against
the 12,000 planned. About 5,200 of the stripe's cells are flops, of which the
two kernel read register sets with their levels and weights, the two window
sets, the tile tables and the macro wrappers' address and data registers take
most. The corrected estimate for the placed design is therefore about 37,000
cells for each stripe and 6,100 for the spine, or 154,000 in all, against the
108,000 of the requirements. The function is neither padded nor cut to meet
the figure. At 9 or 10 lanes each lane selects its taps from 16 positions in
two register sets, and a stripe grows to about 42,000 generic cells.

The built design is larger than the corrected estimate by the buffers that
placement, the clock tree and hold repair add. The counts below are the cell
instances of the final netlists, macros and stripes excluded.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - level
     - requirements
     - corrected estimate
     - built
     - built against the estimate
   * - stripe
     - 24,000
     - 37,000
     - 39,845
     - +7.7% (run ``stripe_eco_1``)
   * - spine
     - 12,000
     - 6,100
     - 7,536
     - +24% (run ``signoff_2``)
   * - in all
     - 108,000
     - 154,000
     - 166,916
     - +8.4%, and +55% against the requirements

The stripe's final netlist has 6,011 buffers against 2,855 after synthesis,
3,885 of them inserted by hold repair and 648 in the clock tree. Its 5,223
flops are those of synthesis, and its other cells grow only from 28,531 to
28,611. The top's own netlist has 1,927 buffers against 551 after
synthesis, 195 of them inserted by hold repair and 348 in the clock tree,
149 of which delay the spine's nearer clock taps (run ``signoff_2``).

Release 1.3 adds 31 clock gates to each stripe and is built again from the
RTL, so it has none of the cells that the release 1.2 ECO left without loads.
Its final netlists have 40,986 cells a stripe and 7,624 in the spine (run
``signoff_6``).

Floorplan
---------

Stripe
~~~~~~

The stripe outline follows from its own area at 54% starting utilization and
an aspect ratio of 1.4, with the long side on the spine edge. The scan
netlist's cells and the eight macros take 14,865 um2 (run ``stripe_place_2``),
so the core needs 27,528 um2, which on the 0.27 um row grid is 140.238 x
196.56 um. With a margin of 1.08 um on each side the stripe is 142.398 x
198.72 um. Placed R0, the pin edge is the west edge. From release 1.3 the
floorplan script is given this core (``STRIPE_CORE`` in the Makefile) and no
longer derives it from the netlist's area, so that the stripe's abstract
stays that of releases 1.1 and 1.2 whatever the cell area. Release 1.3's
utilization after placement is 54.7% (15,072 um2 of cells and macros in the
core of 27,565 um2) and 56.7% on the final layout (run ``signoff_6``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - object
     - place in the stripe (um, lower left corner, R0)
   * - kernel macros 0, 2 and 4
     - x = 71.118, 97.848 and 124.578, y = 1.104, R0
   * - kernel macros 1, 3 and 5
     - the same columns, y = 113.616, R0
   * - level buffer 0
     - x = 1.080, y = 155.616, MY
   * - level buffer 1
     - x = 1.080, y = 1.104, MY
   * - pin channels, held to 60% in global placement
     - x = 61.118 to 71.118, 87.848 to 97.848 and 114.578 to 124.578,
       over the core's height
   * - pins
     - 143 on M4 on the west edge, 0.672 um apart, y = 51.612 to 147.036

A fakeram_256x128 is 16.72 x 84.0 um and a fakeram_256x64 16.72 x 42.0 um.
The six kernel macros stand in three columns of two in the east of the core,
all R0, so that their pins face west into a 10 um pin channel that holds the
column's address registers, BIST multiplexers and comparators. The columns are
26.73 um apart, a macro and its channel, so the kernel block takes the
eastern 80.18 um of the core. The two macro rows leave a band of 28.51 um
between them, open to standard cells, through which the read data of the two
eastern columns reaches the kernel read registers, and over the macros on M5
and M6. The standard cells are placed by the tool in the western part of the
core, between the level macros, which stand at the north and south ends of the
pin edge, mirrored so that their pins face east into the core. The pins use
95.4 um in the middle of the west edge: level and configuration pins at the
north end, BIST and clock in the middle, request and field pins at the south
end, and the scan pins spread over the span.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - run
   * - core area
     - 27,565 um2
     -
   * - macros
     - 9,831 um2
     -
   * - utilization after placement (cells and macros)
     - 54.2%
     - ``stripe_place_2``
   * - standard-cell area, final
     - 5,474 um2
     - ``stripe_eco_1``
   * - utilization, final (cells and macros)
     - 55.5%
     - ``stripe_eco_1``
   * - standard-cell area over the core outside the macros, final
     - 30.9%
     - ``stripe_eco_1``

Top
~~~

The top places the four stripes either side of the spine trunk, and the
spine's heads along the north and south edges. The floorplan script derives
the outline from the stripe's with a 12.0 um trunk, 15.0 um heads, a 6.0 um
channel between the northern and southern stripes and 1.5 um edges, and snaps
every edge to the 0.054 um site and 0.27 um row grid.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - instance
     - orientation
     - place (um, lower left corner of its outline)
   * - ``u_stripe0``
     - MY
     - x = 1.458, y = 219.780 (north-west)
   * - ``u_stripe1``
     - MY
     - x = 1.458, y = 15.120 (south-west)
   * - ``u_stripe2``
     - R0
     - x = 155.898, y = 219.780 (north-east)
   * - ``u_stripe3``
     - R0
     - x = 155.898, y = 15.120 (south-east)

The die is 2 x 142.398 + 12.0 + 2 x 1.5 = 299.796 um wide, rounded up to
299.808 um, and 2 x 198.72 + 2 x 15.0 + 6.0 = 433.44 um high, rounded up to
433.620 um, a whole number of row pairs. Every stripe's pin edge faces the
trunk. The spine's cells stand in the trunk and in the two heads, and the gaps
between the northern and southern stripes outside the trunk are closed to
them. The core is inset 1.08 um from the die edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - limit or target
   * - die
     - 299.808 x 433.620 um, 130,003 um2
     -
   * - spine trunk, between the western and eastern stripes
     - 11.988 um, x = 143.856 to 155.844
     - 12 um at most
   * - channel between the northern and southern stripes
     - 5.94 um, y = 213.840 to 219.780
     - 12 um at most
   * - north and south heads, die edge to stripe
     - 15.12 um each
     - 15 um
   * - die edge to the western and eastern stripes
     - 1.458 and 1.512 um
     - 1.5 um
   * - stripes' share of the die
     - 87.1%
     -
   * - spine's area (heads and trunk inside the core)
     - 13,215 um2
     -
   * - spine's standard-cell area and utilization
     - 1,082 um2, 8.2%
     - run ``signoff_2``

The floorplan script rounds both of the trunk's edges down to the 0.054 um
site grid, so the trunk takes 222 sites. The rows of the channel between the
northern and southern stripes are cut back to the trunk, so that no cell
stands in the channel outside it.

Port budgets
------------

Every stripe port is registered on both sides, so each one is a
register-to-register path across the trunk. The spine's side takes 400 ps of
the 1000 ps cycle: its register's clock-to-output, up to 24 um of trunk and
channel, a buffer and the skew between the spine's and the stripe's clock
trees. The stripe's side therefore has 1000 - 30 - 400 = 570 ps, and its SDC
gives every input and output an external delay of 400 ps, with a minimum of 0.
In shift mode the same share, 4.0 ns of the 10 ns scan clock, is given to the
spine. Each port is driven by a BUFx4 and loaded with 6 fF, the trunk buffer
and wire that the spine places there.

The top's ports take the budgets of the requirements, which the integration
notes list by mode. After the 30 ps of setup uncertainty, each leaves the
inside of the block the rest of the cycle, between the pin and its port
register in the head.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - ports
     - external
     - inside the block
     - worst setup slack at SS, run ``signoff_2``
   * - ``lk_*`` in and out
     - 450 ps
     - 520 ps
     - +87.3 ps
   * - ``st_*`` in and out
     - 400 ps
     - 570 ps
     - +123.9 ps
   * - ``fs_valid``, ``fs_data*`` out
     - 650 ps
     - 320 ps
     - +160.8 ps
   * - ``fs_stall`` in
     - 650 ps
     - 320 ps
     - +56.0 ps
   * - ``tst_si``, ``tst_so`` in shift
     - 500 ps
     - 9,470 ps
     - +8,858 ps

The slacks are those of an OpenSTA session on the run's final netlist with
sign-off's SS parasitics and the func or shift constraints, whose worst path
equals sign-off's +27.6 ps. ``fs_stall`` is the top's tightest port. The flow
repairs its hold against the port's own budget of 0 ps, without the flow's
hold margin, because flat timing counts the port budgets from the mean clock
arrival of every register of both levels, 72 ps later at SS than the top's
own registers. With four hold buffers from that margin, flat timing read
-4.4 ps on the port (run ``signoff_1``). Its hold at FF is +12.0 ps in
sign-off.

Since release 1.3 the path is bounded from both sides. In shift mode the scan
clock reaches the stall register about 47 ps after the top's own registers'
mean at FF, so the path needs about 60 ps there, and in flat timing at SS the
core clock reaches it about 130 ps before the mean of all registers, which
leaves about 170 ps. The top's hold repair meets the first bound with an RVT
hold buffer, and the top's ECO stage then makes the cell after that buffer
LVT at the same size, so that the second holds as well. In run
``signoff_11`` the path kept +7.7 ps of flat setup at SS and +6.0 ps of
hold in shift at FF.

Power and routing
-----------------

Stripes route signals on M1 to M6. Their grid has M1 and M2 rails on every
row, M5 straps 2.7 um apart over the standard cells and 2.6 um apart over the
macros, where they cross the macros' M4 supply pins, and M6 straps 5.4 um
apart that are the stripe's supply pins. The M5 pitch comes from the drop: at
5.4 um the rails between the straps dropped 0.46% on VDD and 0.51% on VSS
under the clock buffers of the pin channels (run ``stripe_route_1``), over
the stripe's share of 0.4%, and at 2.7 um the drop is 0.20% (run
``stripe_route_2``). The top routes signals up to M7 and carries power on M7
to M9. M7 straps 0.544 um wide stand 5.148 um apart, placed so that a VSS and
a VDD strap lie either side of the middle of each stripe's M6 supply pins, M8
straps 1.6 um wide stand 5.4 um apart over the same pin pairs, and M9 straps
2.0 um wide 10 um apart carry the bumps. At 1.94% of drop with the M7 and M8
straps of the first top runs, the top was over its 1.6% share, and with this
grid it drops 1.30% on VDD and 1.16% on VSS (run ``signoff_2``). For IR
analysis a fakeram_256x128 draws 5 mW and a fakeram_256x64 3 mW. The 2% drop
is shared as 0.4% inside a stripe and 1.6% at the top, and the top is fed at
modelled bump positions on M9 no more than 40 um apart.
