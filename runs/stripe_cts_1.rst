Stripe clock tree, run 1
========================

This run built the clock tree of ``lsf_stripe`` on the placed database of
run ``stripe_place_2``, with the slow and fast corners loaded, clock wires
estimated on M5 and the tree's own timing repair replaced by a repair after
the constraints are read again against the built tree. The stage was run
three times.

The macro clock pins are taken off the clock net before the tree is built
and joined to the nearest leaf net of the register tree afterwards, so that
a macro is clocked together with the registers in its pin channel. In the
first attempt the nearest leaf of kernel macro 2 was a leaf behind the write
clock gate of kernel macro 4::

   macro u_kernel_store.g_macro\[2\].u_wrapper.u_macro clocked from
     clknet_4_8__leaf_u_kernel_store.g_macro\[4\].u_wrapper.u_write_gate.gated_clk, 2.5 um away

That macro would have been clocked only while macro 4 was written. The run
was stopped during hold repair. The hook now takes only leaf nets that reach
the clock port through buffers alone, and macro 2 went to
``clknet_leaf_309_clk_regs``, 3.1 um from its clock pin.

The second attempt repaired setup to a margin of 10 ps. The tree as built
read::

   tree built slow: setup WNS -105.5 TNS -313.0, hold WNS -59.0 TNS -25557.1
   tree built fast: setup WNS 173.5 TNS 0.0, hold WNS -75.7 TNS -54127.6

and after repair the worst setup path was a kernel read, from the macro's
read data into the first A and B register set::

   u_kernel_read.g_set[0].set_a[101]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1210.05 1180.17   29.88 (MET)

The requirements keep 40 ps of setup slack on every path to or from a macro
pin, so the setup margin was raised to 45 ps for the third attempt, which
met it with 40 resized cells::

   repaired slow: setup WNS 45.2 TNS 0.0, hold WNS 28.2 TNS 0.0
   repaired fast: setup WNS 230.2 TNS 0.0, hold WNS 14.1 TNS 0.0

Hold repair inserted 4,155 cells (2.8% of the area), all of them the RVT
delay cell HB4xp67, which the repair may use in this stage only. Of these,
2,056 drive a scan input, 764 drive a macro pin and the rest lie inside
chains or drive functional data inputs. Detailed placement moved no cell
further than 10 um.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 2
     - attempt 3
   * - setup WNS, slow (ps)
     - +29.9
     - +45.2
   * - hold WNS, slow (ps)
     - +28.2
     - +28.2
   * - hold WNS, fast (ps)
     - +14.1
     - +14.1
   * - hold cells
     - 4,156
     - 4,155
   * - run time
     - 1 min 33 s
     - 1 min 34 s

What failed or went unchecked
-----------------------------

The slacks above use placement parasitics. The clock gates' enable checks see
about 220 ps of setup skew, because the gates sit early in the tree, and were
met by the repair. Clock slew and the spread of the port registers' clock
arrivals were not measured at this stage.
