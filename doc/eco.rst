Larch-LSF functional ECO
========================

Release 1.2 adds the field ceiling to Larch-LSF as a functional ECO on the
routed, signed-off databases of release 1.1. The RTL carries the change, and
the layouts of both levels receive it as new cells around the cells of release
1.1, which stay where they are. This note describes how the patch is derived,
the flow stages that place and route it, and the checks that hold the result
to the RTL and to the start.

Inputs
------

Each level's ECO reads three inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - source
   * - released netlist
     - the synthesized netlist of release 1.1 in ``release/1.1``, a generated
       file of the flow's synthesis at commit 20e9f99
   * - changed netlist
     - the changed RTL synthesized again by the same flow
       (``make stripe-synth``, ``make top-synth``)
   * - start database
     - the final database of release 1.1, rebuilt from the released netlists
       by ``make release-1.1`` and held by ``make release-1.1-check`` to the
       databases of run ``signoff_3``

The stripe's ECO comes first, beside the rebuild of the release's top. The
top's ECO reads the new stripe views, which keep the stripe's LEF, pins and
outline.

Patch derivation
----------------

``scripts/eco_patch.py`` compares the two netlists by simulation. Every
register, port and macro output gets the same random values in both
netlists, 16,384 vectors a round, and every net of each netlist gets the
values of its logic. Registers are matched by name. Synthesis leaves a few
registers unnamed, and these are paired by the values of their inputs.

A register input, macro input or output port whose values differ between the
netlists is a changed sink. The script then looks for a net of the released
netlist whose function, once replaced by that of a net of the changed
netlist, mends changed sinks without changing any other sink. Such a net keeps
its loads and wires and is driven from the patch, and its former driver moves
to a net of its own. A changed sink that no replacement mends is reconnected
to the patch instead. New registers are added with the names that synthesis
gives them.

The patch holds the cells of the changed netlist behind every replaced net,
reconnected sink and new register input, back to the first nets whose values
equal those of a released net. Those nets are taken from the released layout,
or through an inverter where the values are the complement. A net is not
taken when fewer than one vector in 256 sets it or clears it, since so few
vectors cannot tell it from a rarer condition. Nor is it taken when its logic
reads a register, port or macro output that the changed net's logic does not
read: random register values hold some functions at one value nearly always,
such as the checks that a table is valid, and a net gated by such a check
would otherwise pass for the net without it.

Rare conditions, such as one opcode with one table select and an index
below four, show in few vectors. Every decision is therefore checked again
over further rounds of new values, 16 rounds at the top and 8 at the stripe,
and the patch is derived again until no round changes it. The equivalence
check of the sign-off proves the result.

Flow stages
-----------

The stages run as ``make stripe-ceiling`` and ``make top-ceiling`` on 8
threads, each from the database of the stage before.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - action
   * - patch
     - ``scripts/eco_patch.py`` writes ``eco_patch.tcl``
   * - insert
     - ``flow/eco_insert.tcl`` reads the start, holds every start cell FIRM,
       adds the patch cells, places each at the mean of the cells it connects
       to and legalizes the new cells around the start. New registers become
       scan flops, take their clock from the leaf net of the nearest register
       of the same clock, and join the scan chain of the nearest start flop
       on the same clock leaf, no chain taking more than its share. The next
       flop's scan input moves to the new register's output, and any buffer
       between the two flops stays, since it may also feed the function. Filler cells are removed and
       placed again. Every start net whose pins changed loses its wires.
   * - repair
     - ``flow/eco_repair.tcl`` repairs slew and capacitance with the flow's
       margins (20% at the stripe and 30% at the top), then setup and hold
       with the flow's margins, on placement parasitics, hold at the stripe
       only, since the top gains no register. A start cell may change size
       only within its width. The repair's buffers and delay cells are new
       cells.
   * - route
     - ``flow/eco_route.tcl`` routes globally the nets without wires,
       repairs setup again on global route parasitics and routes the nets
       without wires in detail. The nets of the start that kept their wires
       are not routed again.
   * - timing
     - ``flow/eco_extract.tcl`` extracts the routed ECO database, and
       ``flow/eco_timing.tcl`` swaps each cell of a path that still misses
       setup at the slow corner once to the SLVT flavour of the same size.
       The flavours share one layout, so no cell moves and no wire changes.
   * - final
     - the flow's final report writes the final database, netlist, DEF and
       SPEF, and the GDS is merged as in the full flow.

Checks
------

Each level's sign-off configuration holds the ECO to its start with
``[frozen]``: pins, pin order, outline and placement, so that no start cell
moves or goes. ``equiv`` compares the final netlist with the changed RTL,
synthesized again. The clock trees gain the new registers as sinks, so
``clock_tree`` is not kept there. ``make clock-tree-kept`` holds instead that
every cell driving a clock net has the start's name, size and place and that
none was added, and ``make clock-tree-kept-damaged`` shows it fails on a
moved clock buffer. The scan check traces the chains with the new registers,
and the flat timing, memory paths, clock report and BIST demonstration read
the netlists of both ECOs.
