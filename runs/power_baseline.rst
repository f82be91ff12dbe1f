Power baseline of release 1.2
=============================

Release 1.3 lowers the power of both levels at the same function, timing and
interface, and this record is the baseline that its changes are planned
from and compared with. It covers release 1.2 as signed off in run
``signoff_5`` at commit 93d2069. The whole-run figures are sign-off's own,
from the power check of that run at TT, mode ``func``, with the TT
parasitics and the activity of the ``workload`` run on the final netlist.
Everything else comes from the power run ``power_release_1.2``, made on the
build of run ``signoff_5`` by::

   make power-baseline POWER_BUILD=<build of run signoff_5> POWER_COMMIT=93d2069 POWER_NAME=release_1.2

Its results are in ``build/power/release_1.2``. The same targets serve
release 1.3 with ``POWER_BUILD=build`` and ``POWER_COMMIT=HEAD``.

Pixel band
----------

The workload run lasts 16,928 cycles. It loads kernels, tables and levels
until the COMMIT and its READ transfer at 6,840.5 and 6,841.5 ns, and the
frame strobe follows at 6,845.5 ns. Line strobes alone then move the stripe
timing to line 214, and the first pixel strobe transfers at 9,216.5 ns. Four
lines of 960 pixels follow, and the last field word transfers at
16,925.5 ns.

The pixel band is the bench's own throughput window. It opens at the clock
edge at which the first pixel strobe transfers and closes at the edge at
which the last field word transfers. The power runs count activity from
9,216 ns to 16,926 ns, which are the falling edges half a cycle before the
first edge and after the last, and so hold 7,710 whole cycles. The
configurations ``signoff/lsf_stripe_band.toml`` and
``signoff/larch_lsf_band.toml`` include the levels' configurations and add
only these two times as ``power.from_ns`` and ``power.to_ns``. The RTL run of
``make register-activity`` finds the same edges by the rule on every rerun.

Sign-off's figures
------------------

The band figures are those of ``signoff run --only power`` with the band
configurations, in ``build/power/release_1.2/lsf_stripe_band`` and
``larch_lsf_band``. Sign-off adds the given 5 mW and 3 mW to each macro's
Liberty power, so the stripe's macro part holds 36 mW of given figures.

.. list-table:: Power in mW at TT
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - stripe, whole run
     - stripe, band
     - top, whole run
     - top, band
   * - ``power_mw``
     - 71.390
     - 73.697
     - 289.671
     - 3.790
   * - internal
     - 29.329
     - 31.112
     - 2.813
     - 2.740
   * - switching
     - 4.971
     - 5.497
     - 1.282
     - 1.034
   * - leakage
     - 1.091
     - 1.087
     - 0.014
     - 0.015
   * - clock
     - 3.250
     - 3.627
     - 1.946
     - 1.946
   * - sequential
     - 5.014
     - 6.020
     - 1.623
     - 1.621
   * - combinational
     - 3.318
     - 5.030
     - 0.539
     - 0.223
   * - macro
     - 59.807
     - 59.019
     - 285.562
     - 0

At the top, the whole run counts each stripe with the 71.39 mW of its own
run. The band run of the top found no whole run of the stripe's GDS beside
it, so it counted the stripes by their Liberty, which states no power, and
its ``power_mw`` is the top's own cells alone. Over the band the top draws
3.790 + 4 x 73.697 = 298.58 mW, a sum made here and not by sign-off.

Power by unit
-------------

``scripts/power_units.py`` groups each per-instance table by unit. A named
instance takes its unit from its name, and the clock network is the set of
cells that sign-off's power check classes as clock. An unnamed cell takes the
unit of the first named registers or macros that its output reaches through
other unnamed cells and buffers, by majority, and else that of the registers
that drive it. The script fails unless the units add up to the table's
internal, switching, leakage and total power, and unless the table and the
netlist hold the same instances. ``make power-damaged`` showed it failing on
a stripe table against the top's netlist, on a table with an unreadable
figure and on one with an instance missing.

At the stripe, BIST is the macro wrappers' BIST pin, expected value, compare
and fail registers with the compare logic, and the stripe's BIST input
registers. The spine's BIST controller is a unit of the top. Of the stripe's
117,745 instances, 82,779 are grouped by name (76,726 of them fill, decap and
tap cells), 5,776 buffers by name, 29,160 by their output cone and 30 by
their input cone, and none is left over. At the top 48,797 are grouped by
name (47,128 of them fill, decap and tap cells), 1,562 buffers by name, 4,218 by output cone and 134 by input cone. The
eight tie cells that give the stripes their numbers are left unattributed,
at 0 mW.

.. list-table:: Stripe, standard cells by unit, mW at TT
   :header-rows: 1
   :widths: 24 8 8 8 8 8 8 8 8 8

   * - unit
     - whole internal
     - whole switching
     - whole leakage
     - whole total
     - band internal
     - band switching
     - band leakage
     - band total
     - band share
   * - tap lanes
     - 1.162
     - 0.634
     - 0.024
     - 1.820
     - 2.503
     - 1.392
     - 0.021
     - 3.916
     - 26.7%
   * - clock tree
     - 1.409
     - 1.839
     - 0.003
     - 3.251
     - 1.558
     - 2.069
     - 0.003
     - 3.630
     - 24.7%
   * - BIST
     - 1.900
     - 0.193
     - 0.006
     - 2.099
     - 1.696
     - 0.080
     - 0.006
     - 1.782
     - 12.1%
   * - kernel store and arbiter
     - 1.056
     - 0.123
     - 0.006
     - 1.185
     - 1.067
     - 0.131
     - 0.006
     - 1.204
     - 8.2%
   * - scan and repair buffers
     - 0.104
     - 0.504
     - 0.003
     - 0.611
     - 0.155
     - 0.780
     - 0.003
     - 0.938
     - 6.4%
   * - adder tree
     - 0.258
     - 0.107
     - 0.003
     - 0.368
     - 0.568
     - 0.236
     - 0.002
     - 0.806
     - 5.5%
   * - kernel read
     - 0.384
     - 0.216
     - 0.008
     - 0.608
     - 0.506
     - 0.269
     - 0.008
     - 0.783
     - 5.3%
   * - level ingest
     - 0.726
     - 0.068
     - 0.003
     - 0.797
     - 0.725
     - 0.050
     - 0.003
     - 0.778
     - 5.3%
   * - configuration tables
     - 0.610
     - 0.001
     - 0.002
     - 0.613
     - 0.629
     - 0.000
     - 0.002
     - 0.632
     - 4.3%
   * - port registers and request FIFO
     - 0.137
     - 0.024
     - 0.000
     - 0.161
     - 0.133
     - 0.011
     - 0.000
     - 0.144
     - 1.0%
   * - field output
     - 0.021
     - 0.006
     - 0.001
     - 0.028
     - 0.025
     - 0.013
     - 0.001
     - 0.038
     - 0.3%
   * - level store
     - 0.037
     - 0.004
     - 0.001
     - 0.042
     - 0.026
     - 0.001
     - 0.001
     - 0.029
     - 0.2%
   * - standard cells
     - 7.804
     - 3.720
     - 0.059
     - 11.583
     - 9.592
     - 5.030
     - 0.056
     - 14.678
     - 100%
   * - macros (Liberty)
     - 21.525
     - 1.251
     - 1.031
     - 23.807
     - 21.520
     - 0.468
     - 1.031
     - 23.019
     -

The same cells by sign-off's classes add up to sign-off's clock, sequential
and combinational figures.

.. list-table:: Stripe, standard cells by sign-off's class, mW at TT
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - unit
     - whole clock
     - whole sequential
     - whole combinational
     - band clock
     - band sequential
     - band combinational
   * - tap lanes
     - 0
     - 0.645
     - 1.174
     - 0
     - 1.357
     - 2.558
   * - clock tree
     - 3.250
     - 0
     - 0.001
     - 3.627
     - 0
     - 0.002
   * - BIST
     - 0
     - 1.561
     - 0.539
     - 0
     - 1.554
     - 0.227
   * - kernel store and arbiter
     - 0
     - 0.980
     - 0.206
     - 0
     - 0.914
     - 0.290
   * - scan and repair buffers
     - 0
     - 0
     - 0.611
     - 0
     - 0
     - 0.938
   * - adder tree
     - 0
     - 0.163
     - 0.205
     - 0
     - 0.358
     - 0.448
   * - kernel read
     - 0
     - 0.155
     - 0.453
     - 0
     - 0.326
     - 0.457
   * - level ingest
     - 0
     - 0.701
     - 0.096
     - 0
     - 0.704
     - 0.074
   * - configuration tables
     - 0
     - 0.611
     - 0.002
     - 0
     - 0.630
     - 0.001
   * - port registers and request FIFO
     - 0
     - 0.144
     - 0.017
     - 0
     - 0.130
     - 0.014
   * - field output
     - 0
     - 0.019
     - 0.009
     - 0
     - 0.020
     - 0.018
   * - level store
     - 0
     - 0.035
     - 0.007
     - 0
     - 0.026
     - 0.003
   * - standard cells
     - 3.250
     - 5.014
     - 3.318
     - 3.627
     - 6.020
     - 5.030

.. list-table:: Top, own cells by unit, mW at TT
   :header-rows: 1
   :widths: 24 8 8 8 8 8 8 8 8 8

   * - unit
     - whole internal
     - whole switching
     - whole leakage
     - whole total
     - band internal
     - band switching
     - band leakage
     - band total
     - band share
   * - clock distribution
     - 1.093
     - 0.852
     - 0.001
     - 1.946
     - 1.094
     - 0.852
     - 0.001
     - 1.946
     - 51.4%
   * - spine link interface
     - 0.930
     - 0.149
     - 0.006
     - 1.085
     - 0.863
     - 0.000
     - 0.007
     - 0.870
     - 23.0%
   * - spine field return
     - 0.473
     - 0.019
     - 0.001
     - 0.493
     - 0.484
     - 0.041
     - 0.001
     - 0.527
     - 13.9%
   * - spine BIST controller
     - 0.159
     - 0.005
     - 0.001
     - 0.166
     - 0.158
     - 0.006
     - 0.002
     - 0.165
     - 4.3%
   * - spine sequencer and registers
     - 0.092
     - 0.025
     - 0.001
     - 0.118
     - 0.105
     - 0.047
     - 0.001
     - 0.153
     - 4.0%
   * - scan and repair buffers
     - 0.058
     - 0.232
     - 0.004
     - 0.293
     - 0.029
     - 0.089
     - 0.004
     - 0.121
     - 3.2%
   * - spine reset and clock select
     - 0.007
     - 0.000
     - 0.000
     - 0.007
     - 0.007
     - 0.000
     - 0.000
     - 0.007
     - 0.2%
   * - own cells
     - 2.813
     - 1.282
     - 0.014
     - 4.109
     - 2.740
     - 1.034
     - 0.015
     - 3.790
     - 100%

Register groups
---------------

``make register-activity`` runs the locked bench's ``workload`` run on the
RTL of the commit in Verilator, with a module of ``tests/power`` bound into
the bench that dumps the design. A group is one RTL variable, with the copies
of a generate loop or of the macro wrappers taken together, and it takes a
new value in a cycle when any of its registers changes at that cycle's edge.
The share of each copy is the mean over the copies. The registers and their
clock gates are read from the final netlist, where a register is gated when
its clock pin traces back through buffers to an ICG cell. Stripe figures are
those of ``u_stripe0``, whose activity sign-off's power check uses.

In release 1.2, 2,181 of the stripe's 5,385 named registers are gated. The
lane gate clocks the tap lanes and the adder tree (815 registers), the
kernel read's set gate its set registers (502), and each macro wrapper's
write gate its write data (864). No register of the top is gated. Of the
stripe's ungated registers, 2,466 are in groups that take a new value in
less than 1% of the band's cycles, and 1,127 of the top's 1,254.

The table lists the groups of at least 8 registers. The full table, with
the 137 smaller groups, is ``build/power/release_1.2/registers_band.tsv``.
The eight registers of the stripe and three of the top that synthesis left
without a name are not followed.

======  =============================================  ==========  ===========  ======  ======
level   group                                          registers   clock gate   any     each
======  =============================================  ==========  ===========  ======  ======
stripe  g_lane[*].u_lane.blend_level                   96          lane         99.66%  96.57%
stripe  g_lane[*].u_lane.blended                       64          lane         99.70%  99.33%
stripe  g_lane[*].u_lane.carry_vector                  120         lane         99.70%  94.08%
stripe  g_lane[*].u_lane.product                       160         lane         99.70%  96.59%
stripe  g_lane[*].u_lane.sum_vector                    152         lane         99.70%  96.59%
stripe  u_adder_tree.accumulator                       24          lane         99.61%  99.61%
stripe  u_adder_tree.first_carry                       20          lane         99.70%  99.70%
stripe  u_adder_tree.first_sum                         23          lane         99.70%  99.70%
stripe  u_adder_tree.group_ceiling                     14          lane         0.01%   0.01%
stripe  u_adder_tree.mark_ceiling                      42          lane         0.04%   0.04%
stripe  u_adder_tree.mark_shift                        12          lane         0.04%   0.04%
stripe  u_adder_tree.result_ceiling                    14          lane         0.00%   0.00%
stripe  u_adder_tree.result_limit                      30          lane         0.01%   0.01%
stripe  u_adder_tree.result_sum                        24          lane         6.64%   6.64%
stripe  u_kernel_read.ceiling                          14          set          0.01%   0.01%
stripe  u_kernel_read.g_set[*].set_a                   128         set          6.64%   6.64%
stripe  u_kernel_read.g_set[*].set_b                   128         set          6.64%   6.64%
stripe  u_kernel_read.g_set[*].set_inverse             20          set          0.88%   0.88%
stripe  u_kernel_read.g_set[*].set_level               192         set          0.88%   0.88%
stripe  u_kernel_read.g_set[*].set_weight              16          set          0.88%   0.88%
stripe  kernel wrappers (6) func_wd_q                  768         write        0.00%   0.00%
stripe  level wrappers (2) func_wd_q                   96          write        0.00%   0.00%
stripe  kernel wrappers (6) func_addr_q                48          none         6.80%   6.70%
stripe  kernel wrappers (6) bist_wd_q                  768         none         0.00%   0.00%
stripe  kernel wrappers (6) bist_addr_q                48          none         0.00%   0.00%
stripe  kernel wrappers (6) byte_fail                  96          none         11.91%  2.58%
stripe  kernel wrappers (6) compare_bg_q               18          none         0.00%   0.00%
stripe  kernel wrappers (6) expect_select_q            42          none         0.00%   0.00%
stripe  level wrappers (2) func_addr_q                 16          none         4.55%   4.55%
stripe  level wrappers (2) bist_wd_q                   128         none         0.00%   0.00%
stripe  level wrappers (2) bist_addr_q                 16          none         0.00%   0.00%
stripe  level wrappers (2) byte_fail                   16          none         13.02%  6.72%
stripe  level wrappers (2) expect_select_q             12          none         0.00%   0.00%
stripe  u_config.shadow_weight                         100         none         0.00%   0.00%
stripe  u_config.shadow_row                            72          none         0.00%   0.00%
stripe  u_config.shadow_column                         60          none         0.00%   0.00%
stripe  u_config.shadow_ceiling                        14          none         0.00%   0.00%
stripe  u_config.active_weight                         100         none         0.00%   0.00%
stripe  u_config.active_row                            72          none         0.00%   0.00%
stripe  u_config.active_column                         60          none         0.00%   0.00%
stripe  u_config.ceiling                               14          none         0.00%   0.00%
stripe  u_kernel_arbiter.info                          230         none         0.88%   0.88%
stripe  u_kernel_arbiter.lookup_info                   230         none         0.88%   0.88%
stripe  u_kernel_arbiter.lookup_remaining              18          none         0.00%   0.00%
stripe  u_kernel_arbiter.address_column                12          none         0.77%   0.77%
stripe  u_kernel_arbiter.address_row                   12          none         0.57%   0.57%
stripe  u_kernel_arbiter.address_tile_row              8           none         0.01%   0.01%
stripe  u_kernel_arbiter.lookup_column                 12          none         0.77%   0.77%
stripe  u_kernel_arbiter.lookup_row                    8           none         0.01%   0.01%
stripe  u_kernel_arbiter.read_column                   12          none         0.00%   0.00%
stripe  u_kernel_arbiter.read_row                      12          none         0.01%   0.01%
stripe  u_kernel_arbiter.read_tile_row                 8           none         0.01%   0.01%
stripe  u_kernel_store.staging                         96          none         0.00%   0.00%
stripe  u_level_ingest.levels                          384         none         1.14%   1.14%
stripe  u_level_ingest.next_column                     96          none         3.48%   3.48%
stripe  u_level_ingest.column                          10          none         49.79%  49.79%
stripe  u_level_ingest.spare_line                      12          none         0.04%   0.04%
stripe  u_field_output.fo_data                         14          none         6.64%   6.64%
stripe  u_request_fifo.entry                           12          none         0.13%   0.13%
stripe  level_data                                     64          none         0.00%   0.00%
stripe  test_addr                                      8           none         0.00%   0.00%
top     u_spine.u_link_interface.u_fifo.entries        512         none         0.00%   0.00%
top     u_spine.u_link_interface.lv_data               64          none         0.00%   0.00%
top     u_spine.u_link_interface.word_data             64          none         0.00%   0.00%
top     u_spine.u_link_interface.lk_rsp_data           32          none         0.00%   0.00%
top     u_spine.u_field_return.skid                    224         none         0.00%   0.00%
top     u_spine.u_field_return.skid_count              12          none         0.00%   0.00%
top     u_spine.u_field_return.fs_data                 56          none         6.64%   6.64%
top     u_spine.u_field_return.return_data             56          none         6.64%   6.64%
top     u_spine.u_field_return.read_pointer            8           none         0.00%   0.00%
top     u_spine.u_field_return.write_pointer           8           none         0.00%   0.00%
top     u_spine.u_bist_controller.bist_fail_q          32          none         0.00%   0.00%
top     u_spine.u_bist_controller.fail_flags           32          none         0.00%   0.00%
top     u_spine.u_bist_controller.cycles               16          none         0.00%   0.00%
top     u_spine.u_bist_controller.address              8           none         0.00%   0.00%
top     u_spine.u_bist_controller.bist_cmd_addr        8           none         0.00%   0.00%
top     u_spine.u_registers.error_flags                16          none         0.00%   0.00%
top     u_spine.u_registers.stat_err_q                 16          none         0.00%   0.00%
top     u_spine.u_stripe_sequencer.credit              16          none         0.42%   0.42%
======  =============================================  ==========  ===========  ======  ======

The kernel wrappers are ``u_kernel_store.g_macro[*].u_wrapper`` and the level
wrappers ``u_level_store.g_buffer[*].u_wrapper``. The lane gate is
``u_lane_gate``, the set gate ``u_kernel_read.g_set[*].u_set_gate`` and the
write gates are the wrappers' ``u_write_gate``.

Leakage at SS
-------------

``make leakage-ss`` reads each level's final database in OpenSTA with the
kit's SS views of every flavour, which are characterized at 0.63 V and
100 C, so the corner asked for is the views' own. The fakeram macros have a
single view, at 0.7 V and 25 C, and no view at SS or 100 C exists. Their
leakage is therefore that view's figure at every corner.

.. list-table:: Leakage in mW
   :header-rows: 1
   :widths: 40 20 20

   * - cells
     - SS, 100 C
     - TT, 25 C (whole run)
   * - stripe, standard cells
     - 0.399
     - 0.059
   * - stripe, 8 macros (25 C view)
     - 1.031
     - 1.031
   * - top, own cells
     - 0.095
     - 0.014
   * - top with four stripes
     - 5.815
     - 4.376

The stripe's largest leakage at SS is in the tap lanes (0.131 mW), the
kernel store and arbiter (0.055 mW), the kernel read (0.054 mW) and BIST
(0.047 mW). ``build/power/release_1.2/units/lsf_stripe_leakage_ss.txt``
gives every unit.

Largest parts
-------------

Over the band the stripe's standard cells draw 14.68 mW, and the target of
release 1.3 is at most 12.48 mW. The tap lanes are the largest unit at
3.92 mW, but they are already gated and take a new value in 99.7% of the
band's cycles, so a clock gate saves nothing there. Their power is the
arithmetic itself, 2.56 mW of it combinational. The stripe's clock tree
follows at 3.63 mW, and the part of it behind a clock gate stops while the
gate is closed.

BIST is third at 1.78 mW, of which 1.55 mW is sequential, nearly all in
the 1,222 BIST registers of the eight macro wrappers. None of them is gated,
and all but the compare flags (``byte_fail``) hold still in the band. The
compare flags load in 12 to 13% of the band's cycles from functional reads,
and their compare logic draws 0.23 mW. The kernel store and arbiter
(1.20 mW, 0.91 mW of it sequential), the level ingest (0.78 mW, 0.70 mW
sequential) and the configuration tables (0.63 mW, all sequential) follow.
Each holds large ungated groups that change in less than 1.2% of the band's
cycles (``info`` and ``lookup_info``, ``staging``, ``levels`` and every
shadow and active table), or in 3.5% (``next_column``). The scan and repair
buffers (0.94 mW) carry the activity of the data nets they sit on.

At the top the clock distribution is half of the own cells' power at
1.95 mW, the same over the band and the whole run. The spine's link
interface follows at 0.87 mW in the band, nearly all of it the clock power
of its 512-register FIFO and word registers, which stay still while pixels
stream.

Not checked
-----------

The band was measured on the build of run ``signoff_5`` and not on a
release 1.2 rebuilt by ``make release-1.2``. Glitch power is left out, since
sign-off's activity comes from a run without cell delays. The macros' power
is their Liberty figure and the given figures, so it is an estimate. The
attribution of unnamed cells by connectivity is an estimate of the units'
shares and not a measurement. The grouping's sum check cannot be failed by
a damaged input, since every row lands in exactly one unit, so the damaged
inputs of ``make power-damaged`` cover the table's reading and its match
with the netlist instead. The same target also showed the activity count
failing on a register that the design does not hold, and the leakage run
failing without the sequential cells' views.
