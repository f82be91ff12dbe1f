ECO development runs
====================

These runs built the release 1.2 ECO stage by stage on copies of the final
databases of run ``signoff_3``, before run ``signoff_4``, except
``eco_stripe_5``, which mended that run's stripe. Each used 4 threads beside
other jobs unless its text says otherwise, the flow's own final report for timing (slow
corner setup, slow and fast corner hold, extracted parasitics) and
``signoff run --only frozen`` for the ECO figures. They were made with
uncommitted scripts, and the settings that differ from the committed flow
are given with each run.

Stripe
------

``eco_stripe_1`` inserted the first patch, in which the field output compared
the ceiling with the finished field word. Placed, the compare after the
round, shift and saturate logic missed setup by 221.1 ps on
``result_shift`` to ``fo_data``. The RTL was changed so that the adder tree
registers the ceiling scaled by the shift with the sum, and the output stage
compares the sum with it beside the shift. The latency and the function
stayed as they were. The same run's detailed routing stopped with
``DRT-0222``: the former drivers of the reconnected register inputs kept
their wires to nowhere. Every start net whose pins change now loses its wires
and is routed again whole.

``eco_stripe_2`` carried the changed RTL through routing. The repair read the
flow's margins as 0.045 ps and 0.015 ps instead of 45 ps and 15 ps, since the
ASAP7 libraries count time in ps, and left setup at -10.3 ps on the compare
from ``result_limit`` to ``fo_data`` and hold at -27.0 ps on a scan path into
a new register. The router kept every start net it was not given:

::

    cells_added 880, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1598
    final slow: setup WNS -10.3 TNS -10.3, hold WNS -27.0 TNS -27.0
    final fast: setup WNS 228.3 TNS 0.0, hold WNS -20.2 TNS -23.2

A further stripe run with the margins in ps repaired hold in the route stage
as well, on global route parasitics, and its detailed routing reached 9,677
violations after the first iteration against 3,569 before. It was stopped.
The estimate there takes the start's routed nets without their wires, and
its hold misses on them were not real, so hold is now repaired in the repair
stage only. ``eco_stripe_3``, made by ``make stripe-ceiling`` at commit d89e888,
routed with no violation and closed timing before the timing stage existed:

::

    final slow: setup WNS 24.7 TNS 0.0, hold WNS 24.9 TNS 0.0
    final fast: setup WNS 231.2 TNS 0.0, hold WNS 6.8 TNS 0.0

Equivalence
-----------

``signoff run --only frozen,equiv,structure`` on the development stripe of
the committed flow (``eco_stripe_3``) passed ``frozen`` and ``structure`` and
failed ``equiv``:

::

    fail registers: 35 of 5393 registers' next states differ from the synthesised netlist:
      u_adder_tree.result_limit[14], u_adder_tree.result_limit[16], ... and 30 more
    fail macros: 3 of 984 macro inputs differ from the synthesised netlist:
      u_level_store.g_buffer[0].u_wrapper.g_level.u_macro/wd_in[1], ...

The macro inputs came from the scan chains. A new register joined a chain
behind a start flop whose output reached the next scan input through a
buffer that also fed the level buffer's write data, and the stage had moved
that buffer's input to the new register. It now moves the next flop's scan
input and leaves the buffer. The registers came from the patch: the
shadow ceilings' write, the limit and the field word read released nets that
equal the needed nets on random values but are also gated by the stripe's
table checks, which random tables fail nearly always. Their logic read 72
registers of the row table that the changed netlist's logic did not. The
derivation now takes a released net only where its logic reads no variable
that the changed net's does not, and the stripe's inserted database then
passed ``equiv`` (6 of 6 items). The top's development database
(``eco_top_4``) passed ``equiv`` with the first derivation.

The first stripe routed with the moved scan inputs stopped in detailed
routing with ``DRT-0222``: the delay buffers that had fed those scan inputs
were left driving nets with no load. A new register now goes only behind a
start flop whose output reaches the next scan input directly.
``eco_stripe_4`` is the stripe of the committed flow at commit 89157ff, made
stage by stage on 4 threads beside the clean run. It routed with no
violation, the timing stage found no path to mend, and it passed
``structure``, ``equiv`` and ``frozen``:

::

    cells_added 1148, cells_removed 0, cells_resized 2, cells_moved 0, nets_rerouted 2136
    timing stage: worst slack max 38.26, 0 cells swapped to SLVT
    final slow: setup WNS 38.3 TNS 0.0, hold WNS 23.5 TNS 0.0
    final fast: setup WNS 244.0 TNS 0.0, hold WNS 8.9 TNS 0.0

Transition repair
-----------------

``eco_stripe_5`` repeated the stripe's repair, routing, timing and final
stages of commit b6141b8, whose repair runs ``repair_design_helper`` with the
flow's 20% slew margin, from the inserted database of run ``signoff_4`` in a
copy of its build, on 6 threads beside the next clean run. The margin made the
first repair find 11 transition misses and one capacitance miss where it had
found 3 and 1, and buffer 8 nets with 25 buffers where it had buffered 3 with
12. The router finished with no violation. ``signoff run --only electrical``
then passed every transition and capacitance item in all three modes and
corners, worst 285.7 ps at SS against 320 ps, and failed only on the pending
row of the miss, under which nothing failed any more. The rows were removed
from the pending list, since a row under which nothing fails fails the run.

::

    cells_added 1166, cells_removed 0, cells_resized 2, cells_moved 0, nets_rerouted 2170
    pass slew/func/SS: 0 pins over; worst hold7138/Y 0.2857 ns (at most 0.32)
    final slow: setup WNS 41.0 TNS 0.0, hold WNS 21.7 TNS 0.0
    final fast: setup WNS 244.9 TNS 0.0, hold WNS 8.9 TNS 0.0

Top
---

``eco_top_1`` routed the spine's patch with the same small margins. The
patch drives the former broadcast net of the link interface, whose loads are
two large buffers of the start, from an ``OAI21x1``, and that path missed
setup. ``eco_top_2``, with the margins in ps and a second repair on global
route parasitics, gave the same miss, since the estimate saw the start's
buffer tree without its wires. ``eco_top_3`` raised the top's setup margin to
60 ps. The repair then chose wider start cells, which the stage takes back,
and the placed slack fell to -9.7 ps; it was stopped before routing.
``eco_top_4`` drives a replaced net with more than one load through a new
``BUFx4f`` at its former driver's place. Its misses were then on the start's
own paths: two delay cells that the hold repair added on the ``fs_stall``
input path, and the spine's reset tree, which the patch loads. The hold
repair at the top answered estimated misses only, as the top gains no
register, and was removed there. The timing stage was added for what is left:
on ``eco_top_4`` it swapped 16 cells to SLVT.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 14 16

   * - run
     - change
     - setup WNS
     - hold WNS (fast)
     - nets rerouted
   * - ``eco_top_1``
     - margins read as fractions of a ps
     - -18.0
     - +1.6
     - 184
   * - ``eco_top_2``
     - margins in ps, second repair on global routes
     - -16.7
     - +9.1
     - not read
   * - ``eco_top_3``
     - setup margin 60 ps
     - -9.7 (placed)
     - not routed
     - not routed
   * - ``eco_top_4``
     - buffer on a replaced net with several loads
     - -0.9
     - +9.2
     - not read
   * - ``eco_top_4``, timing stage
     - 16 cells swapped to SLVT
     - +26.5
     - not read
     - 0 more

::

    eco_top_4  final slow: setup WNS -0.9 TNS -2.8, hold WNS 30.2 TNS 0.0
    eco_top_4  u_spine.u_field_return.stall_q$_SDFF_PN0_/D  -0.91 (VIOLATED)
    eco_top_4  u_spine.u_link_interface.lv_data[21]$_SDFFE_PN0P_/D  -0.13 (VIOLATED)
    timing stage  worst slack max 26.49, 16 cells swapped to SLVT

Not checked
-----------

These runs were not signed off. The timing stage's run on ``eco_top_4``
loaded the slow corner only, and its hold at the fast corner was not read.
The run ``eco_top_4`` and the stripe runs read the stripe views of release
1.1, not those of the stripe's ECO. ``eco_stripe_5`` was checked by ``electrical`` and
``frozen`` alone, on 6 threads, and its database was not used further. The
clean run of record is ``signoff_5``.
