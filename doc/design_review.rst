Larch-LSF design review
=======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix taken into the specification, and the bench run or flow run that covers
it. The bench runs are named by their plusargs. Rows R8 to R12 come from a
second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - At 8 lanes a stripe takes a pixel every 2 cycles, but ``st_ready`` fell
       only when the request FIFO was nearly full. Strobes every cycle queue,
       so the sixth word left after 21 cycles and one admitted near the full
       mark after about 40.
     - high
     - ``st_ready`` is a credit count in the south head, and the FIFO fills
       only behind a conflict or a stall.
     - ``test=workload``, with the source strobing whenever ``st_ready``
       allows and the 20-cycle limit asserted on every word
   * - R2
     - A line strobe reloaded the single window while about 14 pixels of the
       line were still queued, so they used the next line's levels, and the
       reload delayed the next pixel to about 25 cycles. The frame strobe did
       the same.
     - high
     - Line and frame strobes are marks in the request FIFO, and a second
       window set holds the first window of the next line.
     - ``test=boundaries``, a line strobe right after a line's last pixel
       and a pixel strobe right after each line and frame strobe
   * - R3
     - On ``fo_hold`` the stripe froze with a kernel read in flight, and the
       read registers loaded X on release.
     - medium
     - The macro address registers hold their address with the enable on,
       so the macro reads the same word again until the read registers take
       it. The field return's skid FIFO takes the words in flight.
     - ``test=stall``, the stall raised in every phase with the macro model
       driving X after a cycle without enable
   * - R4
     - At 10 lanes one lane cycle holds taps of two pixels, so one register
       set and one sum cannot serve both.
     - medium
     - Two A and B register sets for alternate pixels, two sums in the tree,
       and a latency row that grows with LANES.
     - the same bench at LANES 9 and 10, ``make bench-lanes``
   * - R5
     - Case analysis held the BIST enable in both ``func`` and ``bist``, so
       its net to the multiplexer selects was timed in no mode, and a far
       macro could miss the first write.
     - medium
     - The enable is free in ``bist``, registered at the stripe input and in
       each macro wrapper, and the controller waits 4 cycles after a change.
     - ``bist`` mode timing at both levels, and ``test=bist``, which enters
       BIST in mid-traffic and then reloads and uses the kernels
   * - R6
     - An illegal tile table put four kernels of one window in one macro
       while the arbiter held a pixel one cycle. Tables rewritten entry by
       entry pass through such states.
     - medium
     - Shadow tables take effect at a committed frame strobe, an illegal
       table sets an error bit, and the arbiter reads in up to four rounds.
     - ``test=config``, an illegal table and table writes during video
   * - R7
     - The macros draw 144 mW, about 1.7 W/mm2 over the die, and the top drop
       would exceed a 1.5% share over the kernel blocks.
     - medium
     - The 2% drop is split as 0.4% in the stripe and 1.6% at the top, with
       modelled bumps no more than 40 um apart.
     - an early top-level IR run, then the sign-off IR check at both levels
   * - R8
     - The level buffer swap was not ordered with the level link. Words of
       frame N+1 still in the link FIFO at the frame strobe landed in the
       other buffer, and words for N+2 sent during a stall overwrote N+1
       before it was shown.
     - high
     - A COMMIT packet ends each level set. The spine decides the swap at the
       frame strobe and sends it with the frame mark, and holds later level,
       table and commit packets until every stripe has swapped.
     - ``test=config``, a frame with no commit and level writes during video
   * - R9
     - A stall let the read in flight overwrite taps that the lanes had not
       used, when the stall met a change of sub-pixel position.
     - medium
     - Reads are repeated while the pixel waits (fix of R3), so the read
       registers are written only when their set is free.
     - ``test=stall``, the stall swept over every phase across position
       changes
   * - R10
     - No rule said which field words transfer around a stall, so a
       receiver could miss one word and take another twice.
     - medium
     - A field word transfers in a cycle where ``fs_valid`` is high and
       ``fs_stall`` was low in the previous cycle.
     - ``test=stall``, each word checked to transfer exactly once
   * - R11
     - Line and frame strobes had no transfer rule of their own, and it was
       open whether a frame strobe starts line 0.
     - medium
     - The three strobes share ``st_ready``, one transfers a cycle by rank,
       each is counted as a credit, and a frame strobe alone starts line 0.
     - ``test=boundaries``
   * - R12
     - The first pixel after a frame strobe waited for the first window and
       exceeded 20 cycles.
     - medium
     - After a frame strobe ``st_ready`` stays low until every stripe has
       loaded its first window.
     - ``test=boundaries``, a pixel strobe in the cycle after a frame strobe

Release 1.2
-----------

The field ceiling of release 1.2 was reviewed in the same way, against the
specification, the interface and the RTL of the link interface, the stripe's
tables and the field output as built. Rows E1 and E2 come from that review,
and the design answers both as given here.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - With one shadow and one active ceiling compared at the output stage,
       a ceiling of 2000 active, a ceiling of 16383 committed and a frame
       strobe one cycle after pixel P, the tables become active at window
       select about four cycles later, while P and the pixels before it are
       still in the kernel read registers, the lanes and the adder tree.
       They reach the output register after the swap and take the new
       ceiling, so each stream sends about five words above the ceiling of
       their own set, and every word held by ``fs_stall`` across the swap
       is affected.
     - high
     - The ceiling travels with the pixel beside the shift, from window
       select through the kernel read register set and the adder tree, and
       the output stage compares with the carried value.
     - ``test=boundaries``, ceilings lowered and raised at frame strobes
       right behind a pixel with words in flight, and ``test=stall``, the
       same with ``fs_stall`` held across the swap, both with two frame
       strobes that take a COMMIT within 30 cycles, every word checked
       against the model
   * - E2
     - After a reset in mid-frame the tables and the shift are 0, so F
       saturates at 16383 for ordinary levels, and a ceiling reset to 16383
       no longer bounds the words until the host loads and commits a set.
     - medium
     - The reset value stays 16383, so that a block never given a ceiling
       behaves as release 1.1. The interface states that field words from a
       reset until the first frame strobe that takes a COMMIT are not
       meaningful and are masked by the receiver, as they already were with
       the cleared tables.
     - ``test=reset``, three seeds, with committed and shadow ceilings
       before a reset at a random cycle of traffic, the words after it and
       those of the first committed frame checked against the model

The same review found consistent with the design the discard of a ceiling
entry with an index over 3 at the spine, the hold of ceiling entries behind a
pending COMMIT and during BIST, a ceiling entry decoded in the cycle before its
COMMIT, ceilings of 0 and 16383, and the latency with the compare in the
existing output stage (19 of 20 cycles).

Release 1.3
-----------

The power recovery plan of release 1.3 was reviewed once, by reading and
arithmetic against the plan and the design as built (constraints, flow
settings, integration notes and netlists of release 1.1), and no run was
made for the review. Rows P1 to P5 come from it, and the plan was changed
for each as given here.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The port budgets count from the mean clock arrival at the port
       registers, and the integration notes tell the SoC to clock its facing
       registers 629.2 ps after ``clk`` at SS. A tree that brings those
       registers 150 ps earlier still passes sign-off, but in an SoC built on
       release 1.2 ``fs_stall`` then arrives 150 ps late against its 350 ps,
       and the outputs, with a hold budget of 0, change before the SoC's
       capture edge.
     - high
     - The clock arrival at the port registers of both levels stays within
       10 ps of release 1.2's at each corner. The lever is fewer or smaller
       buffers at the same arrival, not a shorter tree.
     - ``make clock-report``, which compares the port registers' mean
       arrival with release 1.2's at SS, TT and FF and fails beyond 10 ps,
       and ``make clock-report-arrival-damaged``
   * - P2
     - A 30% cut of the stripe's leakage at SS was planned. The eight
       fakeram views leak about 1.03 mW that never moves and the standard
       cells 0.2 to 0.3 mW, most of them RVT, so the target exceeded all the
       cells' leakage. The figure "power less the macros' given figures"
       also left the macros' Liberty power in the cells' figure.
     - high
     - Leakage at SS is reported and not targeted. The power target counts
       the standard cells alone, from the per-instance table.
     - the baseline and final power records by unit with the macros apart
       (``make power-baseline``, ``make power-target``)
   * - P3
     - Moving every cell with setup slack to a slower flavour also takes the
       clock buffers, which have no setup slack of their own. The trees
       lengthen, the top's balance is lost, the stripe's root passes 60 ps,
       and the leaf buffers that set the stripe's port skew revert (run
       ``stripe_route_5`` had 51.0 ps without them).
     - high
     - Vt swaps and downsizing touch data cells only, the clock network is
       excluded by query, paths to and from a macro keep 45 ps, and the port
       skew stage and the clock report run after them.
     - ``make clock-report`` and ``make memory-paths`` on the final
       databases; release 1.3 uses no Vt or sizing stage, as the release
       record explains
   * - P4
     - The top balances its spine port registers against fixed figures of
       release 1.1 (stripe port latency 278 ps and spine lead 25 ps in the
       top's flow settings). A stripe tree one level shorter moves that
       latency by 30 to 40 ps, and the spine's port registers then end that
       far from the stripes' against the 50 ps limit, with trunk hold budgets
       of 0 and top hold at +1.6 ps at FF.
     - medium
     - The latency is read from the new stripe's views and the lead from a
       routed trial of the new top, by script, not typed in.
     - port register skew in sign-off and ``make clock-report`` at both
       levels, flat hold at FF (``make flat-timing``)
   * - P5
     - Sign-off's power covers the whole workload run of 16,928 cycles, of
       which about 6,800 load kernels, tables and levels, once at power-up
       in a TV. Gating savings read as a larger share over this mix than in
       video, so 15% could be met while video power falls less.
     - medium
     - Each release is also measured over the run's pixel band by the
       project's own power run at sign-off's settings, and the 15% target is
       set there. Sign-off's whole-run figure must not rise and still gives
       the IR drop's power.
     - the power comparison of both releases over the pixel band from
       9,216 to 16,926 ns (``make power-target``)
