Latency after reset, bench runs
===============================

The bench now ignores ``fs_stall`` while it holds the block in reset and
forgets the last stall at every reset. Before, it skipped the latency check for
every word strobed within 100 cycles of any stall cycle, reset included, so in
``test=reset`` the pixels strobed just after each reset went unchecked and
the run reported ``pixel_latency_max`` 19. With the change, ``test=reset``
failed on seeds 1 to 3 with 24 cycles at 8 and 9 lanes and 23 at 10 lanes.

The cause was in the south head. After reset each stripe's level ingest loads
the window of line 0 and takes no pixel before the window set swap, which
ends that load. The stripe sequencer left reset with every credit returned
and no mark in flight, and ``st_ready`` rose three cycles after the spine's
reset register released, in cycle 6 after ``rst_n`` rose. Four pixels
strobed in cycles 6 to 9 then waited in the request FIFOs for the load and
took 21 to 24 cycles.

Commit c84c6bb makes the sequencer leave reset as after a mark, with one
credit of each stripe held back. Each stripe returns that credit as the last
read of its first load issues, so ``st_ready`` rises once every stripe's
window has landed, in cycle 13 at 8, 9 and 10 lanes. The link opens on
the same condition a cycle later, in cycle 14, since a BIST start taken before
``st_ready`` first rose would have held it low beyond the 16 cycles after
reset. A first version that opened the link on the old three-cycle count
failed ``test=bist_fault`` on both seeds for that reason.

The runs are ``make bench`` and ``make bench-lanes`` on the RTL, each on 4
threads, with the bench as it now stands. Commit 8463f4e is the RTL before the
change.

::

   8463f4e  test=reset,seed=1  FAIL FIGURE pixel_latency_max 24 FIGURE stall_hold_max 2
   c84c6bb  test=reset,seed=1  pass FIGURE pixel_latency_max 19 FIGURE stall_hold_max 2

.. list-table::
   :header-rows: 1

   * - figure
     - 8463f4e
     - c84c6bb
   * - runs passing at 8, 9 and 10 lanes
     - 9, 9 and 9 of 12
     - 12, 12 and 12 of 12
   * - ``test=reset`` latency at 8, 9 and 10 lanes (cycles)
     - 24, 24 and 23
     - 19, 19 and 18
   * - latency of the other runs at 8, 9 and 10 lanes (cycles)
     - 19, 19 and 18
     - 19, 19 and 18
   * - first cycle of ``st_ready`` and ``lk_ready`` after ``rst_n`` rises
     - 6 and 6
     - 13 and 14
   * - ``bist_cycles`` of ``test=bist``
     - 20,529
     - 20,529

The same bench on the RTL of release 1.2 (commit 93d2069) at 8 lanes fails
``test=reset`` on seeds 1 to 3 with 24 cycles, and ``test=workload`` passes
with 19. The other runs were not run on it.

The first cycles of the ready outputs were read by a copy of the bench that
prints them, outside the repository. Coverage, mutants and the gate-level
runs of the new RTL are read in the run of record that follows.

The cycles in this record name the cycle whose closing edge sets the
register, counting the first cycle with ``rst_n`` high as cycle 0. The
interface document names the cycle in which an output is high, so each of
these figures is one cycle later there. On that count ``st_ready`` is first
high in cycle 14 and ``lk_ready`` in cycle 15 at commit c84c6bb, both in
cycle 7 at commit 8463f4e, and the four pixels of the case above were strobed
in cycles 7 to 10.
