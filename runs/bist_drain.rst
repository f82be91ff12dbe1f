BIST drain behind a stall, bench runs
=====================================

A BIST start while ``fs_stall`` held the words of admitted pixels inside the
stripes gave those pixels wrong field words. With four pixel strobes in
cycles 0 to 3, ``fs_stall`` high in cycles 7 to 206 and the start's WRITE in
cycle 9 at 8 lanes, no word reached the field return before the stall held
the streams. The BIST controller left its drain in cycle 31, 16 cycles after
the request FIFOs had emptied, with the field return empty, and the march
wrote every macro while the third and fourth pixels still had kernel reads
to make. Their words came out during the run on all four streams, computed
from march data, and BIST_CYCLES read 20,523, the figure of a start with
nothing in flight.

The drain saw only the request FIFOs, a fixed count of 16 cycles and the
registers of the field return. A pixel taken by a stripe whose reads or word
the stall holds inside the stripe shows in none of them. Commit a80f65b
counts, for each stream in the field return, the admitted pixel strobes
against the words that transfer, and the drain also waits for every count
to be zero. The counts are zero whenever nothing is in flight, so a start
with no strobe in flight still takes 20,523 cycles.

The new case ``test=bist_stall`` has three blocks, each with its own kernels
and levels: the stall from cycle 7, then from cycle 4, then from 2 cycles
after a line strobe, before the pixels, until past the start. At 8 lanes
the second and third blocks already passed before the change. Their field
return stayed empty until the stall ended, so the old drain can only have
waited on a request FIFO that still held a pixel. At 9 and 10 lanes every
block failed.

The runs are ``make bench`` and ``make bench-lanes`` on 4 threads, and
``make bench-one`` with ``BENCH_RTL`` naming a copy of the RTL of commit
e158256 for the runs before the change. Every run of the bench list other
than ``test=bist_stall`` passes before and after at every lane count with
the same figures.

::

   e158256  test=bist_stall,seed=1  FAIL
   ERROR at 8191 ns (cycle 8189): stream 0 pixel 2: expected 2239, got 1829
   FIGURE bist_cycles 20523
   a80f65b  test=bist_stall,seed=1  pass
   FIGURE bist_cycles 20716

.. list-table::
   :header-rows: 1

   * - figure
     - e158256
     - a80f65b
   * - runs passing at 8, 9 and 10 lanes
     - 12, 12 and 12 of 13
     - 13, 13 and 13 of 13
   * - words of ``test=bist_stall`` differing at 8, 9 and 10 lanes
     - 8, 12 and 12
     - 0, 0 and 0
   * - BIST_CYCLES of its first block at 8, 9 and 10 lanes
     - 20,523, 20,523 and 20,523
     - 20,716, 20,716 and 20,715
   * - ``bist_cycles`` of ``test=bist`` at 8 lanes
     - 20,529
     - 20,529

The cycles of the case and of the drain's end were read by a copy of the
bench outside the repository that prints each transfer, the stall and
``bist_en``. The RTL change adds four 6-bit counters to the spine's field
return. The stripe's RTL does not change, and its synthesis from commit
a80f65b gives the netlist of run ``signoff_8`` apart from the checkout path
in the source attributes.
