Memory-path slack
=================

The requirements ask that every functional path to or from a pin of each of
the 32 macros keeps 40 ps of setup slack at SS with BIST in place. ``make
memory-paths`` times both levels flat in func mode at the slow corner, with
the top's and the four stripes' extracted parasitics, and reports the worst
path into and out of every macro. The figures below come from the clean
``make signoff`` run ``signoff_2`` (commit d7ca629), in
``build/checks/memory_paths/top``. The fakeram views are typical only and
carry a 10% derate, so these figures are estimates.

The four stripes are built from one database and placed with the same clock
arrival, so their figures agree to 0.1 ps, and the table gives one row for
each macro of a stripe.

.. list-table::
   :header-rows: 1

   * - macro (in every stripe)
     - into the macro (ps)
     - pin
     - out of the macro (ps)
     - pin
   * - kernel macro 0
     - 145.8
     - ``wd_in[27]``
     - 298.5
     - ``rd_out[89]``
   * - kernel macro 1
     - 287.4
     - ``wd_in[109]``
     - 345.9
     - ``rd_out[90]``
   * - kernel macro 2
     - 227.2
     - ``wd_in[0]``
     - 338.0
     - ``rd_out[57]``
   * - kernel macro 3
     - 249.2
     - ``wd_in[118]``
     - 293.0
     - ``rd_out[41]``
   * - kernel macro 4
     - 163.7
     - ``wd_in[11]``
     - 319.7
     - ``rd_out[114]``
   * - kernel macro 5
     - 292.6
     - ``wd_in[121]``
     - 295.7
     - ``rd_out[123]``
   * - level macro 0
     - 231.5
     - ``ce_in``
     - 78.1
     - ``rd_out[46]``
   * - level macro 1
     - 320.1
     - ``we_in``
     - 208.4
     - ``rd_out[46]``

The kernel read data, 128 bits selected among the six kernel macros, is
registered in the cycle it is read, and its worst path leaves kernel macro 3
with 293.0 ps to spare. The worst path of all leaves level macro 0 of each
stripe at ``rd_out[46]`` for the level ingest's next-column register through
three gates, with 78.1 ps, after a clock arrival of 752.5 ps at the macro and
a read of 239.8 ps. The worst path into a macro is the write data of kernel
macro 0, through the wrapper's BIST multiplexer, with 145.8 ps. Every one of the
32 macros keeps more than the 40 ps asked, and the check passed::

   memory paths: 32 macros found, 32 expected
   MEMORY PATHS PASS top func slow

Not run: the same paths in the bist mode, where the BIST controller drives the
macros, since the requirement names the functional paths.
