Larch-LSF functional ECO
========================

Release 1.2 added the field ceiling to Larch-LSF as a functional ECO on the
routed, signed-off databases of release 1.1. The RTL carries the change, and
the layouts of both levels received it as new cells around the cells of
release 1.1, which stayed where they were. This note describes how the patch
was derived, the flow stages that placed and routed it, and the checks that
held the result to the RTL and to the start.

Release 1.3 is implemented again from the RTL, and the ECO's scripts are no
longer in the tree. ``make release-1.2`` rebuilds release 1.2 from its own
commit, 93d2069, which it exports into ``build/release_1.2`` and builds
there, as the README in ``release/1.2`` describes. The scripts and make rules
named below are those of that commit: ``scripts/eco_patch.py``,
``flow/eco_cells.tcl``, ``flow/eco_insert.tcl``, ``flow/eco_repair.tcl``,
``flow/eco_route.tcl``, ``flow/eco_extract.tcl``, ``flow/eco_timing.tcl``,
``mk/eco.mk``, the stage times of ``scripts/eco_times.py`` and the clock tree
check of ``scripts/clock_tree_cells.tcl`` and ``scripts/clock_tree_kept.py``.

Inputs
------

Each level's ECO read three inputs.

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

The stripe's ECO came first, beside the rebuild of the release's top. The
top's ECO read the new stripe views, which kept the stripe's LEF, pins and
outline.

Patch derivation
----------------

``scripts/eco_patch.py`` compared the two netlists by simulation. Every
register, port and macro output got the same random values in both
netlists, 16,384 vectors a round, and every net of each netlist got the
values of its logic. Registers were matched by name. Synthesis leaves a few
registers unnamed, and these were paired by the values of their inputs.

A register input, macro input or output port whose values differed between
the netlists was a changed sink. The script then looked for a net of the
released netlist whose function, once replaced by that of a net of the
changed netlist, mended changed sinks without changing any other sink. Such a
net kept its loads and wires and was driven from the patch, and its former
driver moved to a net of its own. A changed sink that no replacement mended
was reconnected to the patch instead. New registers were added with the names
that synthesis gave them.

The patch held the cells of the changed netlist behind every replaced net,
reconnected sink and new register input, back to the first nets whose values
equalled those of a released net. Those nets were taken from the released
layout, or through an inverter where the values were the complement. A net
was not taken when fewer than one vector in 256 set it or cleared it, since
so few vectors cannot tell it from a rarer condition. Nor was it taken when
its logic read a register, port or macro output that the changed net's logic
did not read, because random register values hold some functions at one value
nearly always, such as the checks that a table is valid, and a net gated by
such a check would otherwise pass for the net without it.

Rare conditions, such as one opcode with one table select and an index
below four, show in few vectors. Every decision was therefore checked again
over further rounds of new values, 16 rounds at the top and 8 at the stripe,
and the patch was derived again until no round changed it. The equivalence
check of the sign-off proved the result.

Flow stages
-----------

The stages ran as ``make stripe-ceiling`` and ``make top-ceiling`` on 8
threads, each from the database of the stage before. In the checkout of
commit 93d2069 they are the layouts from which ``make stripe-views`` and
``make top-views`` write the views, and ``make stripe-views`` rebuilds release
1.1 there as the ECO's start, beside the synthesis of the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - action
   * - patch
     - ``scripts/eco_patch.py`` wrote ``eco_patch.tcl``
   * - insert
     - ``flow/eco_insert.tcl`` read the start, held every start cell FIRM,
       added the patch cells, placed each at the mean of the cells it
       connects to and legalized the new cells around the start. New
       registers became scan flops, took their clock from the leaf net of the
       nearest register of the same clock, and joined the scan chain of the
       nearest start flop on the same clock leaf, no chain taking more than
       its share. The next flop's scan input moved to the new register's
       output, and any buffer between the two flops stayed, since it may also
       feed the function. Filler cells were removed and placed again. Every
       start net whose pins changed lost its wires.
   * - repair
     - ``flow/eco_repair.tcl`` repaired slew and capacitance with the flow's
       margins (20% at the stripe and 30% at the top), then setup and hold
       with the flow's margins, on placement parasitics, hold at the stripe
       only, since the top gained no register. A start cell could change
       size only within its width. The repair's buffers and delay cells were
       new cells.
   * - route
     - ``flow/eco_route.tcl`` routed globally the nets without wires,
       repaired setup again on global route parasitics and routed the nets
       without wires in detail. The nets of the start that kept their wires
       were not routed again.
   * - timing
     - ``flow/eco_extract.tcl`` extracted the routed ECO database, and
       ``flow/eco_timing.tcl`` swapped each cell of a path that still missed
       setup at the slow corner once to the SLVT flavour of the same size.
       The flavours share one layout, so no cell moved and no wire changed.
   * - final
     - the flow's final report wrote the final database, netlist, DEF and
       SPEF, and the GDS was merged as in the full flow.

Checks
------

Each level's sign-off configuration of release 1.2 held the ECO to its start
with ``[frozen]``: pins, pin order, outline and placement, so that no start
cell moved or went. ``equiv`` compared the final netlist with the changed
RTL, synthesized again. The clock trees gained the new registers as sinks, so
``clock_tree`` was not kept there. ``make clock-tree-kept`` held instead that
every cell driving a clock net had the start's name, size and place and that
none was added, and ``make clock-tree-kept-damaged`` showed it failing on a
moved clock buffer. The scan check traced the chains with the new registers,
and the flat timing, memory paths, clock report and BIST demonstration read
the netlists of both ECOs.

The ECO left the cells whose loads it moved to the patch in place without
loads, 14 at the stripe and 3 at the top. Release 1.3, built again from the
RTL, has none, which its unloaded cells check holds (verification notes,
section Unloaded cells).
