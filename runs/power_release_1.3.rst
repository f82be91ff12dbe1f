Power of release 1.3
====================

This record gives the power of release 1.3, measured on the build of run
``signoff_6`` by ``make power-target`` in that run, against release 1.2's
figures of run ``signoff_5`` (``release/1.2/power.tsv``). Both releases are
measured the same way: sign-off's power check over the whole workload run
(``test=workload,seed=1``, 16,929.5 ns, func mode, TT corner, extracted
parasitics) and the same check with the pixel band's window, from 9,216 to
16,926 ns, each grouped by unit from its per-instance table. "Before" is
release 1.2 and "after" release 1.3. The standard cells are every instance
but the macros.

The stripe's standard cells draw 27.2% less over the pixel band and 33.6%
less over the whole run. The gated units fall most: the configuration tables
by 99%, the BIST registers by 83% and the level ingest by 70% over the band,
and the clock tree by 31%, since the leaf buffers below a closed gate stop
too. The tap lanes and the adder tree, already gated in release 1.2, stay as
they were. The macros' power does not change.


.. rubric:: Stripe, whole run, mW

===============================  ========  ========  =========  =========  =======  =======  ======  ======  ======
unit                             internal  internal  switching  switching  leakage  leakage  total   total   total
                                 before    after     before     after      before   after    before  after   change
===============================  ========  ========  =========  =========  =======  =======  ======  ======  ======
BIST                                1.900     0.426      0.193      0.201    0.006    0.007   2.099   0.633  -69.8%
level ingest                        0.726     0.193      0.068      0.061    0.003    0.005   0.797   0.259  -67.5%
level store                         0.037     0.037      0.004      0.005    0.001    0.001   0.042   0.043   +1.2%
kernel store and arbiter            1.056     0.940      0.123      0.109    0.006    0.006   1.186   1.056  -10.9%
kernel read                         0.384     0.362      0.216      0.228    0.008    0.005   0.608   0.595   -2.2%
tap lanes                           1.162     1.161      0.634      0.629    0.024    0.020   1.820   1.810   -0.5%
adder tree                          0.258     0.257      0.107      0.106    0.003    0.002   0.368   0.365   -0.7%
field output                        0.021     0.022      0.006      0.005    0.001    0.001   0.028   0.028   +1.4%
configuration tables                0.610     0.005      0.001      0.000    0.002    0.003   0.613   0.008  -98.6%
port registers and request FIFO     0.137     0.138      0.024      0.013    0.000    0.000   0.161   0.152   -5.7%
clock tree                          1.410     1.025      1.839      1.088    0.003    0.005   3.251   2.117  -34.9%
scan and repair buffers             0.104     0.099      0.504      0.518    0.003    0.006   0.611   0.623   +1.9%
macros                             21.525    21.525      1.251      1.254    1.031    1.031  23.807  23.810   +0.0%
fill, decap and tap cells           0.000     0.000      0.000      0.000    0.000    0.000   0.000   0.000       -
standard cells                      7.804     4.666      3.720      2.963    0.059    0.061  11.583   7.689  -33.6%
all                                29.329    26.191      4.971      4.217    1.091    1.092  35.390  31.499  -11.0%
sign-off power_mw                  29.329    26.191      4.971      4.217    1.091    1.092  71.390  67.499   -5.5%
===============================  ========  ========  =========  =========  =======  =======  ======  ======  ======

.. rubric:: Stripe, pixel band, mW

===============================  ========  ========  =========  =========  =======  =======  ======  ======  ======
unit                             internal  internal  switching  switching  leakage  leakage  total   total   total
                                 before    after     before     after      before   after    before  after   change
===============================  ========  ========  =========  =========  =======  =======  ======  ======  ======
BIST                                1.696     0.221      0.080      0.085    0.006    0.007   1.782   0.313  -82.5%
level ingest                        0.725     0.175      0.050      0.052    0.003    0.005   0.778   0.232  -70.2%
level store                         0.026     0.026      0.001      0.001    0.001    0.001   0.029   0.029   +0.0%
kernel store and arbiter            1.067     0.919      0.131      0.108    0.006    0.006   1.204   1.032  -14.2%
kernel read                         0.506     0.487      0.269      0.276    0.008    0.005   0.783   0.768   -1.9%
tap lanes                           2.503     2.500      1.392      1.380    0.021    0.018   3.916   3.897   -0.5%
adder tree                          0.568     0.566      0.236      0.233    0.002    0.002   0.806   0.801   -0.6%
field output                        0.025     0.027      0.013      0.011    0.001    0.001   0.038   0.039   +2.9%
configuration tables                0.629     0.003      0.000      0.000    0.002    0.003   0.632   0.006  -99.1%
port registers and request FIFO     0.133     0.134      0.011      0.012    0.000    0.000   0.144   0.146   +1.8%
clock tree                          1.558     1.193      2.069      1.312    0.003    0.005   3.630   2.509  -30.9%
scan and repair buffers             0.155     0.132      0.780      0.773    0.003    0.006   0.938   0.911   -2.8%
macros                             21.521    21.521      0.468      0.490    1.031    1.031  23.019  23.042   +0.1%
fill, decap and tap cells           0.000     0.000      0.000      0.000    0.000    0.000   0.000   0.000       -
standard cells                      9.592     6.383      5.030      4.242    0.056    0.057  14.678  10.683  -27.2%
all                                31.112    27.904      5.497      4.732    1.087    1.089  37.697  33.725  -10.5%
===============================  ========  ========  =========  =========  =======  =======  ======  ======  ======

.. rubric:: Top, whole run, mW

=============================  ========  ========  =========  =========  =======  =======  =======  =======  ======
unit                           internal  internal  switching  switching  leakage  leakage  total    total    total
                               before    after     before     after      before   after    before   after    change
=============================  ========  ========  =========  =========  =======  =======  =======  =======  ======
spine link interface              0.930     0.929      0.149      0.143    0.006    0.006    1.085    1.078   -0.7%
spine field return                0.473     0.473      0.019      0.022    0.001    0.001    0.493    0.497   +0.8%
spine BIST controller             0.159     0.160      0.005      0.004    0.001    0.002    0.166    0.166   +0.2%
spine sequencer and registers     0.092     0.091      0.025      0.020    0.001    0.001    0.118    0.112   -5.3%
spine reset and clock select      0.008     0.008      0.000      0.000    0.000    0.000    0.008    0.008   +0.0%
clock distribution                1.094     1.061      0.852      0.860    0.001    0.001    1.946    1.921   -1.3%
scan and repair buffers           0.058     0.073      0.232      0.233    0.004    0.004    0.293    0.309   +5.4%
stripes                           0.000     0.000      0.000      0.000    0.000    0.000    0.000    0.000       -
fill, decap and tap cells         0.000     0.000      0.000      0.000    0.000    0.000    0.000    0.000       -
unattributed                      0.000     0.000      0.000      0.000    0.000    0.000    0.000    0.000       -
standard cells                    2.813     2.794      1.282      1.282    0.014    0.014    4.109    4.090   -0.5%
all                               2.813     2.794      1.282      1.282    0.014    0.014    4.109    4.090   -0.5%
sign-off power_mw                 2.813     2.794      1.282      1.282    0.014    0.014  289.671  274.087   -5.4%
=============================  ========  ========  =========  =========  =======  =======  =======  =======  ======

.. rubric:: Top, pixel band, mW

=============================  ========  ========  =========  =========  =======  =======  ======  =====  ======
unit                           internal  internal  switching  switching  leakage  leakage  total   total  total
                               before    after     before     after      before   after    before  after  change
=============================  ========  ========  =========  =========  =======  =======  ======  =====  ======
spine link interface              0.863     0.863      0.000      0.000    0.007    0.007   0.870  0.870   -0.0%
spine field return                0.484     0.485      0.041      0.049    0.001    0.001   0.527  0.535   +1.6%
spine BIST controller             0.158     0.157      0.006      0.004    0.002    0.002   0.165  0.163   -0.9%
spine sequencer and registers     0.105     0.102      0.047      0.038    0.001    0.001   0.153  0.141   -8.0%
spine reset and clock select      0.008     0.008      0.000      0.000    0.000    0.000   0.008  0.008   +0.0%
clock distribution                1.094     1.061      0.852      0.860    0.001    0.001   1.946  1.921   -1.3%
scan and repair buffers           0.029     0.044      0.089      0.090    0.004    0.004   0.121  0.138  +13.6%
stripes                           0.000     0.000      0.000      0.000    0.000    0.000   0.000  0.000       -
fill, decap and tap cells         0.000     0.000      0.000      0.000    0.000    0.000   0.000  0.000       -
unattributed                      0.000     0.000      0.000      0.000    0.000    0.000   0.000  0.000       -
standard cells                    2.740     2.719      1.034      1.041    0.015    0.016   3.790  3.776   -0.4%
all                               2.740     2.719      1.034      1.041    0.015    0.016   3.790  3.776   -0.4%
=============================  ========  ========  =========  =========  =======  =======  ======  =====  ======

The judgement of the targets::

   PASS stripe standard cells over the band: 10.6831 mW over the band, 27.2% below release 1.2's 14.6775 mW (at least 15% below, at most 12.4759 mW)
   PASS sign-off power_mw of lsf_stripe: 67.4993 mW over the whole run, release 1.2 71.3904 mW (-5.5%, not above)
   PASS sign-off power_mw of larch_lsf: 274.0869 mW over the whole run, release 1.2 289.6706 mW (-5.4%, not above)
   PASS top's own standard cells: 4.0896 mW over the whole run, release 1.2 4.1089 mW (-0.5%, not above)
   POWER TARGET PASS: 4 of 4 targets passed

What failed or went unchecked
-----------------------------

Release 1.3 is not signed off (record ``signoff_6``), so these figures
describe its failed run of record. Glitch power is left out, as sign-off's
activity comes from a run without cell delays, and the macros' power is an
estimate. Leakage at SS and 100 C, read by ``make leakage-ss`` on the same databases,
is 0.396 mW for the stripe's standard cells (0.399 mW in release 1.2), 0.095
mW for the top's own cells (0.095 mW) and 1.031 mW for a stripe's macros,
whose view is typical only. ``make register-activity`` on the
RTL of commit 6bb79ae and the final netlists of the same run finds 4,439 of
the stripe's 5,385 named registers behind a clock gate, 82.4%, against 2,181
(40.5%) in release 1.2; the top has none in either release. Its table of the
share of the band's cycles in which each group takes a new value is in the
build folder of the measurement and was not copied here. ``make
gate-activity`` shows each new gate open only in the cycles its rule
allows.
