Larch-LSF interface
===================

Larch-LSF computes the backlight field of a 3840 x 2160 mini-LED panel from the
levels of its 64 x 36 zones. The top level ``larch_lsf`` holds the spine
``lsf_spine`` and four copies of the hardened stripe ``lsf_stripe``. This
document specifies what is seen at the ports of both levels and in the
configuration registers, fully enough to verify the design from it. The
function itself is specified in the specification (section Function), and the
reference model ``model/lsf_model.py`` implements it bit for bit.

All times are in cycles of ``clk`` (``core_clk``, 1.0 ns). Every port is
sampled and driven on the rising edge of ``clk``. A cycle is the interval
between two rising edges, and a signal "in cycle t" is its value sampled at the
edge that ends cycle t.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk`` (see Reset)
   * - ``lk_valid``
     - in
     - 1
     - level link word valid
   * - ``lk_ready``
     - out
     - 1
     - level link ready
   * - ``lk_data``
     - in
     - 64
     - level link word (see Packets)
   * - ``lk_rsp_valid``
     - out
     - 1
     - read response valid, one cycle for each response
   * - ``lk_rsp_data``
     - out
     - 32
     - read response data
   * - ``tst_mode``
     - in
     - 1
     - test mode, selects ``scan_clk`` for every register; 0 in function
   * - ``tst_scan_en``
     - in
     - 1
     - scan shift enable; 0 in function
   * - ``tst_si``
     - in
     - 52
     - scan chain inputs (bits 12s to 12s+11 for stripe s, 48 to 51 for the spine)
   * - ``tst_so``
     - out
     - 52
     - scan chain outputs, numbered as ``tst_si``
   * - ``st_frame``
     - in
     - 1
     - frame strobe
   * - ``st_line``
     - in
     - 1
     - line strobe
   * - ``st_pixel``
     - in
     - 1
     - pixel strobe
   * - ``st_ready``
     - out
     - 1
     - stripe timing ready
   * - ``fs_valid``
     - out
     - 4
     - field word valid, bit S for stream S
   * - ``fs_data0`` .. ``fs_data3``
     - out
     - 14
     - field word of stream S, which is the field of stripe S
   * - ``fs_stall``
     - in
     - 1
     - field stream stall, common to the four streams

Stripe ``S`` computes the pixel columns 960S to 960S+959 of the panel. At the
top, instance ``u_stripeS`` serves stripe S.

Level link
----------

A word transfers in a cycle where ``lk_valid`` and ``lk_ready`` are both high.
``lk_ready`` does not depend on ``lk_valid`` in the same cycle. Only
transferred words are taken, so the host may withdraw or change a word before
it transfers. Words enter an 8-entry input FIFO and are decoded in order, one a
cycle at most, from its head. A word that transfers in cycle c is decoded in
cycle c+2 if no earlier word is still in the FIFO, and otherwise in the cycle
after the word before it, unless it is held. The decoder holds a word at the
head, and so fills the FIFO and lowers ``lk_ready``, in the cases listed under
Ordering. When no word ahead of it is held, a word is decoded at most 12 cycles
after it transfers.

Each word is one packet. Bits 63 to 60 give the opcode.

.. list-table:: Packets
   :header-rows: 1
   :widths: 10 10 80

   * - opcode
     - name
     - fields
   * - 1
     - LEVEL
     - [59:54] zone row y (0 to 35), [53:50] column group g (0 to 15), [47:0]
       four 12-bit levels, the level of zone column 4g+k in bits 12k+11 to 12k
   * - 2
     - KERNEL
     - [59:55] kernel k (0 to 23), [54:49] sub-pixel position p (0 to 63),
       [48:47] quarter q, [31:0] taps 4q to 4q+3, tap 4q+i in bits 8i+7 to 8i
   * - 3
     - TABLE
     - [59:58] table t, [57:52] index i, [13:0] entry. t = 0: column entry of
       zone column i (0 to 63), tile column in [2:0] and weight in [12:8].
       t = 1: row entry of zone row i (0 to 35), tile row in [1:0]. t = 2:
       normalization shift in [3:0], index ignored. t = 3 (release 1.2):
       ceiling of field stream i (0 to 3) in [13:0]
   * - 4
     - WRITE
     - [59:52] register address, [31:0] data
   * - 5
     - READ
     - [59:52] register address; answered on ``lk_rsp_*``
   * - 6
     - COMMIT
     - no fields; ends a level set and its tables (see Level sets)

Words with any other opcode, LEVEL words with y over 35, row entries with i
over 35 and ceiling entries with i over 3 are discarded without effect. Bits
not named above are ignored.

A kernel word is written into the kernel store when its quarter 3 arrives. It
then holds the quarters 0 to 2 most recently received by any KERNEL packet,
whatever their k and p, so the host sends the four quarters of a word in order
and without another KERNEL packet between them. Quarters 0 to 2 are kept
whatever their k, and a quarter 3 with k over 23 writes nothing.

Each READ packet gives exactly one response, a one-cycle pulse of
``lk_rsp_valid`` with ``lk_rsp_data``, at most 8 cycles after it is decoded.
Responses come in the order of the READ packets. The host cannot stall them.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ID
     - R
     - [31:16] 0x4C53, [15:8] 2 (version, release 1.2), [7:0] the number of
       tap lanes
   * - 0x01
     - STATUS
     - R
     - [0] BIST busy, [1] BIST done since reset, [2] commit pending, [3] level
       set swap in progress (see Level sets and BIST)
   * - 0x02
     - ERROR
     - R, W1C
     - [4S+b] error bit b of stripe S (table below), sticky until written 1
   * - 0x03
     - BIST_FAIL
     - R
     - [8S+m] fail flag of macro m of stripe S, from the last BIST run, or
       the fails found so far during a run
   * - 0x04
     - BIST_CYCLES
     - R
     - [15:0] cycles from the decode of the BIST start to BIST done, of the
       last run, or the cycles since the start during a run, held at 65,535
       once reached, [31:16] 0
   * - 0x08
     - BIST_CTRL
     - W
     - writing 1 to [0] starts a BIST run; other bits ignored

A READ of BIST_CTRL or of any other address returns 0. A WRITE to any other
address, or to a read-only register, has no effect. A WRITE takes effect in the
cycle in which it is decoded, so a READ sent after it sees its effect. Macros
m = 0 to 5 of a stripe are its kernel macros, m = 6 its level buffer 0 and
m = 7 its level buffer 1.

A write of 1 to an ERROR bit does not clear it if its condition also holds
in the cycle that the write takes effect. Bits 0 and 1 follow the active
tables, and they show the tables that a frame strobe makes active no later
than the cycle in which ``st_ready`` rises after that frame strobe. They
therefore read 1 again after a clear for as long as an illegal table is
active. Bits 2 and 3 are set again by the next pixel that needs them.

.. list-table:: Stripe error bits
   :header-rows: 1
   :widths: 10 90

   * - bit
     - set when
   * - 0
     - the active column table breaks the run-length, step or range rule in the
       columns that the stripe uses
   * - 1
     - the active row table breaks the run-length or step rule
   * - 2
     - a pixel needed more than one kernel read round (an illegal table)
   * - 3
     - a kernel write met a kernel read of the same macro in one cycle

Level sets
----------

Each stripe holds two level buffers. Pixels read the front buffer, and LEVEL
packets write the back buffer. The tile tables, the normalization shift and
the field ceiling are also held twice: TABLE packets write the shadow copy,
and pixels use the active copy.

A COMMIT packet marks the levels and tables written so far as complete. A
frame strobe that transfers in cycle t takes a COMMIT decoded in cycle t or
earlier: it swaps the level buffers and copies the shadow tables, shift and
ceilings into the active ones, in all four stripes at the same frame mark. A
COMMIT decoded in cycle t+1 or later stays pending for the next frame strobe. With
no earlier word in the link FIFO, a frame strobe therefore takes a COMMIT that
transferred two or more cycles before it, and not one that transferred in the
cycle before it, in the same cycle or later. A READ response that follows a
COMMIT shows that it was decoded, and the host that needs a given frame to
take the commit waits for that response before it raises ``st_frame``.

A frame strobe with no commit pending swaps nothing: the frame reuses the
front buffer and the active tables. The two buffers are not copied into each
other, so a zone that was not written since the last swap keeps the level
that its buffer held before, which is the level of the set committed two swaps
earlier (undefined if there was none).

LEVEL packets write only the back buffer, so they never change a level that
pixels are reading. LEVEL and TABLE packets sent after a COMMIT are held
until the frame strobe that takes the COMMIT has swapped the buffers in every
stripe (STATUS[3] low again). They then belong to the next set: they land in
the new back buffer and the shadow tables, and the frame that took the commit
does not see them. A second COMMIT sent while one is pending is held the same
way and is then taken by the following frame strobe, so two COMMITs in a row
swap the buffers at two frames.

STATUS[2] is high from the cycle after a COMMIT is decoded through the cycle
after the frame strobe that takes it transfers. STATUS[3] is high from the
second cycle after that frame strobe transfers until every stripe has loaded
the first window of the frame, and it falls in the cycle in which ``st_ready``
rises, unless a BIST run keeps ``st_ready`` low. A READ that transfers in the
same cycle as the frame strobe, with no earlier word in the link FIFO,
therefore reads STATUS[3:2] as 10.

Reset clears every shadow and active table entry and the shift to 0, sets the
shadow and active ceilings of every stream to 16383, and makes level buffer 0
the front buffer. It leaves the contents of the macros as they were, so video
after a reset without a new commit uses the levels held in buffer 0 and the
kernels held before, with the cleared tables. Level and kernel contents are
undefined after power-up and after a BIST run, and field words computed from
them are undefined.

With the cleared tables and a shift of 0 most words saturate at 16383, which
the ceiling of 16383 leaves as they are. Field words from a reset until the
first frame strobe that takes a COMMIT are not meaningful, and the receiver
masks them. A block that is never given a ceiling behaves exactly as in
release 1.1.

Ordering
--------

The decoder holds the word at its head:

- a LEVEL, TABLE or COMMIT word while a commit is pending or a swap is in
  progress (STATUS[2] or STATUS[3]);
- a LEVEL, KERNEL or TABLE word while BIST is busy (STATUS[0]).

WRITE and READ words are never held themselves, and a COMMIT is not held by
BIST. Every word is decoded in order, so a word of any kind behind a held
word waits with it, and its READ response comes only after the held word has
been decoded. Every held word is decoded once its condition ends.

Kernel writes are not held behind pixels and take effect at once. A kernel
write and a pixel's read of the same macro in one cycle are served write
first, and the read follows in a later cycle. A pixel whose field word was
first presented before the KERNEL packet that completes a word transferred
used the old word. A pixel strobe that transfers 16 or more cycles after that
packet transferred, when no word ahead of the packet was held, or 14 or more
cycles after the packet was decoded, uses the new word. Any other pixel uses
either the old or the new word, and which one is not specified, so the host
rewrites kernels in use only between frames, or with unchanged contents. A
kernel write to any macro that meets a pixel's read delays that pixel by up to
4 cycles, and the delays of successive writes add. KERNEL packets of quarter 3
decoded in every cycle therefore hold every pixel read, and ``st_ready``, for
as long as they last (see Latency).

Stripe timing
-------------

``st_frame``, ``st_line`` and ``st_pixel`` are three strobes that share
``st_ready``. The source holds each strobe high until it transfers. In a cycle
where ``st_ready`` is high, exactly one strobe transfers, the first of
``st_frame``, ``st_line`` and ``st_pixel`` that is high. A strobe transfers in
no other cycle, and the strobes of lower rank stay pending.

A frame strobe starts line 0 of a frame at column 0. A line strobe starts the
next line at column 0. A pixel strobe requests the field of the current column
of the current line in all four stripes, then advances the column. The column
stays at 959 and the line at 2159 once they reach them. A pixel strobe before
the first frame strobe after reset uses line 0, starting at column 0.

``fs_stall`` acts on the field streams only. The strobes keep transferring
under a stall until a stripe runs out of credits, because the pipeline after
the kernel read registers holds and the request FIFOs fill. A frame or line
strobe that transfers beside a stall, before, during or after it, takes
effect in order with the pixel strobes around it.

``st_ready`` is low:

- in reset and for at most 16 cycles after the reset ends;
- while a stripe has no credit (below);
- from the cycle after a frame or line strobe transfers until every stripe
  has returned all its credits, that is, has loaded the first window of the
  frame or line;
- from the second cycle after a BIST start is decoded until the run ends.

The spine holds a credit count for each stripe, and a stripe returns a credit
as each strobe leaves its request FIFO. The counts are set so that a pixel
strobe that transfers is started in time to meet the latency limit.

Field streams
-------------

Stream S presents the field words of stripe S in the order of the pixel
strobes. A field word transfers in a cycle where ``fs_valid[S]`` is high and
``fs_stall`` was low in the previous cycle. Each word transfers exactly once.
While ``fs_valid[S]`` is low, ``fs_dataS`` shows the last word presented on
stream S, or 0 if none was presented since reset.

From release 1.2 the word of a pixel is min(C_S, F), where F is the word of
the specification (section Normalization) and C_S the ceiling of stream S in
the same active set as the tables and shift that F was computed with. Pixels
strobed before a frame strobe that takes a COMMIT use the old set and those
after it the new one, ceiling included, so a word that is still in the
pipeline or held by ``fs_stall`` when the sets swap keeps the ceiling of its
own set.

``fs_stall`` is registered at the pins. A word presented in cycle t is still
presented in cycle t+1 if ``fs_stall`` was high in cycle t-1. So the four
streams hold from the second cycle after ``fs_stall`` rises, and move again in
the second cycle after it falls.

Latency
-------

Without a bank conflict, the field word of a pixel is first presented on its
stream at most 20 cycles after the cycle in which the pixel strobe
transferred, when ``fs_stall`` was low from 8 cycles before the strobe of the
oldest pixel still in flight ahead of it on its stream (its own strobe, if
none) until its word is first presented. A pixel strobed within 8 cycles after
a stall, with no stall after it, takes up to 24 cycles at 8 lanes, 25 at 9
lanes and 23 at 10 lanes. A bank conflict (an
illegal table, or a kernel write to any macro that meets the read) delays its
pixel and every pixel in flight behind it by up to 4 cycles each, and the
delays of several conflicts add.

Peak throughput is LANES/16 pixel strobes a cycle. With the normalization and
any legal table, a frame in which every window straddles tiles sustains the
same rate.

BIST
----

Writing 1 to BIST_CTRL[0] starts a run. A write while a run is busy is
ignored, and the run in progress goes on. From the second cycle after the
start is decoded the spine admits no strobe. It then waits until every
admitted strobe has left the request FIFOs (a frame or line mark once its
window is loaded and its credit returned) and the field word of every
admitted pixel has transferred on its stream, runs March C- on all 32 macros
in parallel and admits strobes again. A stall therefore delays the march for
as long as it holds such a word, whether inside a stripe or at the outputs,
and every admitted pixel's word is computed from the kernels and levels of
before the run.

The march is {any w(D); up r(D) w(~D); up r(~D) w(D); down r(D) w(~D); down
r(~D) w(D); any r(D)}, 10 operations an address, over 256 addresses, for
each of eight data backgrounds D0 to D7. For a 128-bit word, D0 is all zeros,
D1 to D6 repeat the patterns 01, 0011, 0000_1111, 8 zeros and 8 ones, 16 and
16, 32 and 32 from bit 0, and D7 holds 64 zeros in bits 63 to 0 and 64 ones
above them. A 64-bit macro takes the low 64 bits. A run takes 20,480 march
cycles plus the drain, the enable pipeline and the settling of the fail
flags, 20,523 cycles in all from the decode of the start when no strobe is in
flight, and under 21,000 cycles with the drain of a stream that is not
stalled (20,529 in the bench's run ``test=bist``).

BIST_FAIL holds, for each macro, whether any read of the last run differed from
the expected word. It is cleared in the cycle after the start is decoded, so a
READ right behind the start reads 0, and during the run it shows the fails
found so far. STATUS[0] is high from the cycle after the start is decoded
for exactly as many cycles as BIST_CYCLES reads after the run, while that is
below 65,535, and ``st_ready`` rises in the cycle after STATUS[0] falls.
STATUS[1] is high from the first run's end until reset.
Field words that were not yet admitted when the run started are computed only
after it. Every macro is overwritten, so the host loads kernels and a
committed level set again before video resumes. A run leaves the tile tables,
the shift and the ceilings, shadow and active, as they were.

While a run is busy, LEVEL, KERNEL and TABLE packets are held at the decoder
(see Ordering), so the reload can be sent during the run and is written after
it. READ and WRITE packets are decoded during the run, and so is a COMMIT,
which the first frame strobe after the run then takes. Strobes offered
during the run transfer after it.

Reset
-----

``rst_n`` is synchronized in the spine by a two-stage synchronizer and then
reaches every register as a synchronous reset, through one pipeline stage in
the spine and one at each stripe's input. The design has one reset domain, that
of ``clk``. ``scan_clk`` has no reset and no function outside shift mode.

``rst_n`` must stay low for at least 8 cycles of ``clk`` while ``clk`` runs and
``tst_mode`` is 0. That covers the synchronizer (2), the distribution stages (2
at most), one cycle of reset at every register and margin. Reset clears the
link FIFO, the credits, the request FIFOs, every pipeline stage, the field
return, a pending commit, the BIST controller and its fail flags, the tables
and the error bits, and sets the ceilings to 16383 (see Level sets). The
kernel quarters held for a partly sent kernel word are undefined after reset,
so the host sends every kernel word whole again.

``lk_ready``, ``st_ready``, ``lk_rsp_valid`` and ``fs_valid`` are low from the
third cycle after ``rst_n`` falls until reset has ended at every register.
``lk_ready`` and ``st_ready`` rise at most 16 cycles after ``rst_n`` rises, and
a transfer in their first high cycle is taken. Counting as cycle 0 the cycle
whose closing edge of ``clk`` first samples ``rst_n`` high, ``st_ready`` is
first high in cycle 14, once every stripe has loaded the window of line 0,
and ``lk_ready`` in cycle 15.

A pending COMMIT is lost in a reset, so the first frame strobe after it
swaps nothing and buffer 0 stays the front buffer. A reset during a BIST run
stops the run. STATUS, BIST_FAIL and BIST_CYCLES then read 0, and the
contents of every macro are undefined, as after a whole run.

Test access
-----------

With ``tst_mode`` at 1 every register and macro runs on ``scan_clk``. With
``tst_scan_en`` at 1 the 52 scan chains shift from ``tst_si`` to ``tst_so``,
12 in each stripe and 4 in the spine. ``tst_mode`` and ``tst_scan_en`` are
static in each mode and are 0 in function and BIST.

Stripe ports
------------

These are the ports of ``lsf_stripe``. Each is driven from a register and
sampled into a register on both sides, except ``clk``, ``scan_en`` and the scan
chain ports.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock from the spine's clock mux
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine, active low
   * - ``stripe_id``
     - in
     - 2
     - stripe number S, tied at the top
   * - ``lv_valid``
     - in
     - 1
     - a decoded LEVEL, KERNEL, TABLE or WRITE packet for the stripes
   * - ``lv_data``
     - in
     - 64
     - the packet, as on the link
   * - ``px_valid``
     - in
     - 1
     - a strobe for the request FIFO
   * - ``px_frame``
     - in
     - 1
     - the strobe is a frame strobe
   * - ``px_line``
     - in
     - 1
     - the strobe is a line strobe (with ``px_frame`` low)
   * - ``px_swap``
     - in
     - 1
     - with ``px_frame``: swap the level buffers and apply the shadow tables
   * - ``px_ready``
     - out
     - 1
     - a credit: one cycle high as a strobe leaves the request FIFO
   * - ``fo_valid``
     - out
     - 1
     - a field word, one cycle high for each word
   * - ``fo_data``
     - out
     - 14
     - the field word, kept until the next one (0 after reset)
   * - ``fo_hold``
     - in
     - 1
     - stop the pipeline after the kernel read registers
   * - ``bist_en``
     - in
     - 1
     - BIST owns the macros
   * - ``bist_cmd_valid``
     - in
     - 1
     - a march operation on every macro
   * - ``bist_cmd_write``
     - in
     - 1
     - the operation is a write, else a read and compare
   * - ``bist_cmd_addr``
     - in
     - 8
     - word address
   * - ``bist_cmd_bg``
     - in
     - 3
     - data background D0 to D7
   * - ``bist_cmd_inv``
     - in
     - 1
     - the data, written or expected, is the background inverted
   * - ``bist_cmd_clear``
     - in
     - 1
     - clear the fail flags
   * - ``bist_fail``
     - out
     - 8
     - sticky fail flag of each macro
   * - ``stat_err``
     - out
     - 4
     - error bits; bits 0 and 1 are levels, bits 2 and 3 one-cycle pulses
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs

The spine sends each LEVEL, KERNEL and TABLE packet, and each WRITE packet, to
all four stripes on ``lv_*``. A stripe keeps the LEVEL words of column groups
4S-1 to 4S+4, the column entries of zone columns 16S-2 to 16S+17 and the
ceiling entry with index S, and takes every KERNEL word, every row entry and
the shift.

The spine sends one strobe a cycle at most on ``px_*`` and at most as many as
the stripe has returned credits, so the request FIFO never overflows. After
``fo_hold`` rises at the stripe pins, the stripe presents at most two more
words, and none from the second cycle on. The spine's field return takes them.

During BIST the command fields are valid one cycle with ``bist_cmd_valid``.
``bist_en`` changes only while no command is sent, and commands start no
earlier than 4 cycles after it changes, the depth of its registers in the
stripe.

Requests that meet
------------------

The table lists every case in which two requests can meet on one register,
macro, buffer or port, with the section that states its outcome and the run
of the top-level testbench that exercises it. Each run checks every field
word that the reference model can predict, and every READ response, against
their expected values, so a case is checked through the words and responses
that follow it. A run is named by its ``test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - requests
     - outcome
     - run
   * - frame, line and pixel strobes high in one cycle
     - The first of frame, line and pixel transfers, and the others stay
       pending (Stripe timing).
     - ``test=boundaries``
   * - a kernel write and a pixel's read of the same macro
     - The write goes first. The pixel takes the old or the new word only
       inside the window given under Ordering.
     - ``test=config``, with a kernel in use rewritten with new contents
       while 100 pixels stream, each of their words accepted as either, and
       every later word checked against the new kernel, and with unchanged
       rewrites of kernels in use
   * - quarters of two kernel words interleaved, and quarters of a kernel
       over 23
     - A word takes the most recent quarters 0 to 2 of any KERNEL packet
       (Level link).
     - ``test=config``, and the model's unit tests
   * - LEVEL packets and the pixels that read the levels
     - LEVEL packets write only the back buffer (Level sets).
     - ``test=boundaries`` and ``test=config``, with levels written during
       video
   * - LEVEL and TABLE packets behind a pending COMMIT
     - They are held until the swap and belong to the next set (Level
       sets).
     - ``test=config``, with 96 LEVEL words and a shift sent behind a
       COMMIT, checked in the frame that takes it and in the next one
   * - a COMMIT and a frame strobe within two cycles
     - The frame takes the COMMIT only if it was decoded in the cycle of the
       frame strobe or earlier (Level sets).
     - ``test=config``, with the COMMIT transferred from 2 cycles after to
       3 cycles before the frame strobe, each offset checked by the frame's
       words and by STATUS
   * - a second COMMIT while one is pending
     - It is held, then taken by the following frame (Level sets).
     - ``test=config``
   * - a READ of STATUS and a frame strobe that takes a commit
     - STATUS[3:2] reads 10 (Level sets).
     - ``test=config``
   * - TABLE packets during video
     - They write the shadow copy, which is active from the frame that takes
       a COMMIT (Level sets).
     - ``test=config``, in which every shadow weight differs from the
       active one
   * - a frame strobe that takes a COMMIT while pixels wait in the request
       FIFO behind a stall
     - The pixels before the mark use the old set, those after it the new
       one (Level sets).
     - ``test=stall``
   * - a frame strobe that takes a COMMIT with new ceilings, right behind a
       pixel, while the words of earlier pixels are in the pipeline
     - Each word keeps the ceiling of the set it was computed with (Field
       streams).
     - ``test=boundaries``, five swaps that lower and raise each stream's
       ceiling about the words in flight, each frame strobe checked to
       transfer with at least three words in flight on every stream
   * - the same with ``fs_stall`` held across the swap
     - Each held word keeps the ceiling of its own set (Field streams).
     - ``test=stall``, the same five swaps under each of four stall pulses,
       which start on one of the last three pixels before the frame strobe
       and last 12 to 40 cycles
   * - two frame strobes that each take a COMMIT, the second within 30
       cycles of the first
     - The words of the three sets keep their own ceilings (Field streams).
       The second set's words wait behind the first COMMIT (Level sets).
     - ``test=boundaries``, and ``test=stall`` with a stall that keeps words
       from before the first frame strobe in flight at the second
   * - a ceiling entry decoded in the cycle before its COMMIT, with a frame
       strobe in the COMMIT's decode cycle or the cycle before it
     - The frame strobe takes the ceiling with the COMMIT only if it takes
       the COMMIT (Level sets).
     - ``test=config``
   * - ceiling entries behind a pending COMMIT
     - They are held until the swap and belong to the next set (Level sets).
     - ``test=config``, and ``test=boundaries`` for the second of two
       frame strobes
   * - ceiling entries during a BIST run
     - They are held until the run ends, and a READ behind them is answered
       after it (Ordering, BIST).
     - ``test=bist``, with STATUS read behind the entries, and with the
       entries in the reload sent during the second run
   * - two ceiling entries for one stream in one set
     - The later entry is the set's ceiling (Level sets).
     - ``test=config``
   * - ceiling, table and shift entries in one set
     - They become active together at the frame strobe that takes the
       set's COMMIT (Level sets).
     - ``test=bist``, with the whole reload held during the second run
   * - ceiling entries with an index over 3
     - They are discarded, and no stream's ceiling changes (Level link).
     - ``test=config``, with indices 4 to 63 and a ceiling of 1
   * - a reset with ceilings in the shadow or active copy
     - Both copies read 16383 after the reset, and the words of the first
       frame that takes a COMMIT use the ceilings of that set (Level sets,
       Reset).
     - ``test=reset``, three seeds, with the words after the reset and
       those of the first committed frame checked
   * - a WRITE of 1 to an ERROR bit whose condition still holds
     - The bit stays set (Configuration registers).
     - ``test=config``, with illegal tables cleared and read back
   * - several kernels of one window in one macro (an illegal table)
     - The arbiter reads in rounds and the words are those of the function
       (specification, section Kernel storage).
     - ``test=config``
   * - ``fs_stall`` beside a pixel strobe, in every cycle of a pixel and of
       a kernel read
     - Each word transfers exactly once, by the rule under Field streams.
     - ``test=stall``
   * - ``fs_stall`` beside a line or a frame strobe, with and without a
       swap
     - The marks take effect in order with the pixels (Stripe timing).
     - ``test=stall``, with a pulse starting at each of the 14 cycles after
       a line strobe and after a frame strobe, and pulses that start on the
       pixel just before either
   * - a BIST start while admitted pixels are in flight
     - Every admitted pixel's word transfers first (BIST).
     - ``test=bist`` and ``test=bist_fault``
   * - a BIST start while ``fs_stall`` holds the streams
     - The march waits until the stall ends and the words have transferred
       (BIST).
     - ``test=bist``, with a 150-cycle stall across the start and
       BIST_CYCLES checked to lie between 20,608 and 20,735
   * - a BIST start while ``fs_stall`` holds admitted pixels' words inside
       the stripes
     - The march waits until those words have transferred, and they are
       the words of the kernels and levels loaded before the run (BIST).
     - ``test=bist_stall``, with four pixel strobes in cycles 0 to 3 and
       the start's WRITE in cycle 9, under a 200-cycle stall from cycle 7,
       then from cycle 4, then under a stall from before the strobes until
       past the start
   * - strobes offered during a BIST run
     - They transfer after the run (BIST).
     - ``test=bist`` and ``test=bist_fault``
   * - LEVEL, KERNEL and TABLE packets during a BIST run
     - They are held until the run ends (Ordering, BIST).
     - ``test=bist``, with the whole reload sent during the run and video
       checked after it
   * - READ, WRITE and COMMIT packets during a BIST run
     - They are decoded at once. A second start is ignored, and the COMMIT
       is taken by the first frame after the run (BIST).
     - ``test=bist``, with STATUS, BIST_FAIL and BIST_CYCLES read during the
       run, the last after a second start written 1,100 cycles into it
   * - a BIST start and BIST_FAIL left set by the previous run
     - The flags are cleared in the cycle after the start is decoded (BIST).
     - ``test=bist_fault``
   * - reset during link, strobe and stream traffic, and a transfer in the
       first cycle that the ready outputs are high
     - Words, strobes and responses in flight are dropped, and the first
       transfer is taken (Reset).
     - ``test=reset``, three seeds
   * - reset with a COMMIT pending
     - The commit is lost (Reset).
     - ``test=reset``
   * - reset during a BIST run
     - The run stops and its registers read 0 (Reset).
     - ``test=reset``, at a random cycle of the march in each seed
   * - reset while a swap is in progress
     - Buffer 0 is the front buffer and the tables are cleared, as after any
       reset (Reset).
     - not aimed at, and reached only if a random reset of ``test=reset``
       falls there

Two outcomes are not checked cycle by cycle. Which pixel's read meets a
kernel write, and so sets ERROR bit 3, depends on the arbiter's schedule,
which the interface leaves free, so the bench does not compare that bit. The
decode cycle of a word is not visible at the ports, so the rules that depend
on it are checked through the transfer cycles of the link word and the
strobe, with no earlier word in the link FIFO.
