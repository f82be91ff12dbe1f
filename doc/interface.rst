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
``lk_ready`` does not depend on ``lk_valid`` in the same cycle. Words enter an
8-entry input FIFO and are decoded in order, one a cycle, from its head. The
decoder holds a word at the head, and so fills the FIFO and lowers
``lk_ready``, in the cases listed under Ordering.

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
     - [59:58] table t, [57:52] index i, [12:0] entry. t = 0: column entry of
       zone column i (0 to 63), tile column in [2:0] and weight in [12:8].
       t = 1: row entry of zone row i (0 to 35), tile row in [1:0]. t = 2:
       normalization shift in [3:0], index ignored
   * - 4
     - WRITE
     - [59:52] register address, [31:0] data
   * - 5
     - READ
     - [59:52] register address; answered on ``lk_rsp_*``
   * - 6
     - COMMIT
     - no fields; ends a level set and its tables (see Level sets)

Words with any other opcode, LEVEL words with y over 35, TABLE words with t = 3
and row entries with i over 35 are discarded without effect. Bits not named
above are ignored.

A kernel word is written into the kernel store when its quarter 3 arrives. It
then holds the quarters 0 to 2 most recently received by any KERNEL packet,
whatever their k and p, so the host sends the four quarters of a word in order
and without another KERNEL packet between them.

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
     - [31:16] 0x4C53, [15:8] 1 (version), [7:0] the number of tap lanes
   * - 0x01
     - STATUS
     - R
     - [0] BIST busy, [1] BIST done since reset, [2] commit pending, [3] level
       set swap in progress
   * - 0x02
     - ERROR
     - R, W1C
     - [4S+b] error bit b of stripe S (table below), sticky until written 1
   * - 0x03
     - BIST_FAIL
     - R
     - [8S+m] fail flag of macro m of stripe S, from the last BIST run
   * - 0x04
     - BIST_CYCLES
     - R
     - cycles from the decode of the BIST start to BIST done, of the last run
   * - 0x08
     - BIST_CTRL
     - W
     - writing 1 to [0] starts a BIST run; other bits ignored

A READ of any other address returns 0. A WRITE to any other address, or to a
read-only register, has no effect. Macros m = 0 to 5 of a stripe are its kernel
macros, m = 6 its level buffer 0 and m = 7 its level buffer 1.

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
packets write the back buffer. The tile tables and the normalization shift
are also held twice: TABLE packets write the shadow copy, and pixels use the
active copy.

A COMMIT packet marks the levels and tables written so far as complete. The
first frame strobe that transfers after the COMMIT has been decoded swaps the
level buffers and copies the shadow tables and shift into the active ones, in
all four stripes at the same frame mark. A frame strobe with no commit pending
swaps nothing: the frame reuses the front buffer and the active tables. The
two buffers are not copied into each other, so a zone that was not written
since the last swap keeps the level that its buffer held before, which is the
level of the set committed two swaps earlier (undefined if there was none). A COMMIT is decoded within 12 cycles of its transfer if no earlier word is
held, and a READ response that follows a COMMIT shows that it was decoded.

Reset clears every shadow and active table entry and the shift to 0, and makes
level buffer 0 the front buffer. It leaves the contents of the macros as they
were, so video after a reset without a new commit uses the levels held in
buffer 0 and the kernels held before, with the cleared tables. Level and
kernel contents are undefined after power-up and after a BIST run, and field
words computed from them are undefined.

Ordering
--------

The decoder holds the word at its head:

- a LEVEL, TABLE or COMMIT word while a commit is pending or a swap is in
  progress (a swap is in progress from the frame strobe that takes a commit
  until every stripe has passed that frame mark and loaded its first window);
- a LEVEL, KERNEL or TABLE word while BIST is busy.

WRITE and READ words are never held. Every held word is decoded, in order,
once its condition ends.

Kernel writes take effect at once. A pixel whose kernel read meets a write of
the same macro is read after the write, so a pixel that uses a kernel word
which is being written receives either the old or the new word, and which one
is not specified. The host rewrites kernels in use only between frames, or
with unchanged contents.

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
the first frame strobe after reset uses line 0.

``st_ready`` is low:

- in reset and for at most 16 cycles after the reset ends;
- while a stripe has no credit (below);
- from the cycle after a frame or line strobe transfers until every stripe
  has returned all its credits, that is, has loaded the first window of the
  frame or line;
- while BIST is busy, and while the pipeline drains before it.

The spine holds a credit count for each stripe, and a stripe returns a credit
as each strobe leaves its request FIFO. The counts are set so that a pixel
strobe that transfers is started in time to meet the latency limit.

Field streams
-------------

Stream S presents the field words of stripe S in the order of the pixel
strobes. A field word transfers in a cycle where ``fs_valid[S]`` is high and
``fs_stall`` was low in the previous cycle. Each word transfers exactly once.

``fs_stall`` is registered at the pins. A word presented in cycle t is still
presented in cycle t+1 if ``fs_stall`` was high in cycle t-1. So the four
streams hold from the second cycle after ``fs_stall`` rises, and move again in
the second cycle after it falls.

Latency
-------

Without a stall and without a bank conflict, the field word of a pixel is first
presented on its stream at most 20 cycles after the cycle in which the pixel
strobe transferred. A bank conflict (an illegal table or a kernel write that
meets the read) adds up to 4 cycles for each pixel it delays.

Peak throughput is LANES/16 pixel strobes a cycle. With the normalization and
any legal table, a frame in which every window straddles tiles sustains the
same rate.

BIST
----

Writing 1 to BIST_CTRL[0] starts a run, unless one is busy. The spine stops
admitting strobes, waits until every admitted pixel has reached the field
return, runs March C- on all 32 macros in parallel and then admits strobes
again. The march is {any w(D); up r(D) w(~D); up r(~D) w(D); down r(D) w(~D);
down r(~D) w(D); any r(D)}, 10 operations an address, over 256 addresses, for
each of eight data backgrounds D0 to D7. For a 128-bit word, D0 is all zeros,
D1 to D6 repeat the patterns 01, 0011, 0000_1111, 8 zeros and 8 ones, 16 and
16, 32 and 32 from bit 0, and D7 holds 64 zeros in bits 63 to 0 and 64 ones
above them. A 64-bit macro takes the low 64 bits. A run takes 20,480 march
cycles plus the drain and the enable pipeline, under 21,000 cycles in all.

BIST_FAIL holds, for each macro, whether any read of the last run differed from
the expected word. It is cleared at the start of each run. STATUS[0] is high
from the decode of the start until the run ends, and STATUS[1] from the first
run's end until reset. Field words that were not yet admitted when the run
started are computed only after it. Every macro is overwritten, so the host
loads kernels and a committed level set again before video resumes.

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
and the error bits. The kernel quarters held for a partly sent kernel word are
undefined after reset, so the host sends every kernel word whole again.
``lk_ready``, ``st_ready``, ``lk_rsp_valid`` and ``fs_valid`` are low from the
third cycle after ``rst_n`` falls until reset has ended at every register.
``lk_ready`` and ``st_ready`` rise at most 16 cycles after ``rst_n`` rises, and
a transfer in their first high cycle is taken.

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
     - the field word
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
4S-1 to 4S+4 and the column entries of zone columns 16S-2 to 16S+17, and takes
every KERNEL word, every row entry and the shift.

The spine sends one strobe a cycle at most on ``px_*`` and at most as many as
the stripe has returned credits, so the request FIFO never overflows. After
``fo_hold`` rises at the stripe pins, the stripe presents at most two more
words, and none from the second cycle on. The spine's field return takes them.

During BIST the command fields are valid one cycle with ``bist_cmd_valid``.
``bist_en`` changes only while no command is sent, and commands start no
earlier than 4 cycles after it changes, the depth of its registers in the
stripe.
