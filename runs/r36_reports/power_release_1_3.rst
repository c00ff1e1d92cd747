Power breakdown
===============

Sign-off power of ``build/lp/final/lodicule_m13.v`` is 86.478 mW, read from ``build/signoff/lodicule_m13-lp/power/instances.tsv`` with the activity of ``build/signoff/lodicule_m13-lp/activity/activity.tcl``.

By cell class
-------------

=============================  =========  ==========  =============  ==============  ============  ==========  =====
class                          instances  area (um2)  internal (mW)  switching (mW)  leakage (mW)  total (mW)  share
=============================  =========  ==========  =============  ==============  ============  ==========  =====
registers fed by a gate        7493       475959      6.474          0.043           0.0053        6.522       7.5%
registers fed by no gate       3891       247419      21.977         0.641           0.0027        22.620      26.2%
registers without a clock      162        8524        0.000          0.000           0.0001        0.000       0.0%
clock gates                    622        19185       1.257          0.017           0.0003        1.274       1.5%
clock tree buffers             700        20325       4.925          6.247           0.0006        11.173      12.9%
dummy loads                    5          45          0.008          0.000           0.0000        0.008       0.0%
balancing chains               57         827         0.235          0.267           0.0000        0.502       0.6%
sink buffers                   2114       28007       2.852          4.785           0.0007        7.638       8.8%
macro clock buffers            18         352         0.137          0.084           0.0000        0.221       0.3%
ECO clock delay cells          22         210         0.008          0.004           0.0000        0.011       0.0%
hold cells                     1468       23965       0.284          0.091           0.0006        0.376       0.4%
other logic                    47122      444056      3.032          7.002           0.0070        10.041      11.6%
macros                         10         878143      17.106         0.045           0.0014        17.152      19.8%
pads                           288        1971820     1.074          7.859           0.0000        8.933       10.3%
fill, decap and antenna cells  154153     1397217     -0.000         0.000           0.0072        0.007       0.0%
total                          218125     5516055     59.369         27.084          0.0260        86.478      100%
=============================  =========  ==========  =============  ==============  ============  ==========  =====

Rules that set the classes, with the instances each matched:

=========================================================  =============================  =========
rule                                                       class                          instances
=========================================================  =============================  =========
clock pin traces back to a gate output                     registers fed by a gate        7493
of which latches                                           registers fed by a gate        1
clock pin on the clock network                             registers fed by no gate       3891
of which latches                                           registers fed by no gate       1
no clock root reaches the clock pin                        registers without a clock      162
of which named spare_*                                     registers without a clock      162
clock gating cell on the clock network                     clock gates                    622
any other tree cell                                        clock tree buffers             700
of which mux cells                                         clock tree buffers             2
of which not named clkbuf_*                                clock tree buffers             339
of which reaching gates only                               clock tree buffers             79
of which split buffers                                     clock tree buffers             7
tree cell whose output drives nothing                      dummy loads                    5
of which not named clkload*                                dummy loads                    5
tree cell reaching gate clock pins, named gate_delay_*     balancing chains               57
tree cell driving register, gate or macro clock pins only  sink buffers                   2114
of which driving gates only                                sink buffers                   115
of which not named clkbuf_leaf_* or as a split buffer      sink buffers                   1370
of which split buffers                                     sink buffers                   59
tree cell reaching macro clock pins only                   macro clock buffers            18
tree cell named eco_clock_*                                ECO clock delay cells          22
of which ahead of register clock pins                      ECO clock delay cells          22
off the clock network, named hold*                         hold cells                     1468
of which not a delay cell                                  hold cells                     12
anything else                                              other logic                    47122
of which delay cells                                       other logic                    2
of which named spare_*                                     other logic                    1944
LEF class BLOCK                                            macros                         10
LEF class COVER                                            pads                           79
LEF class PAD                                              pads                           209
LEF class CORE ANTENNACELL                                 fill, decap and antenna cells  4497
not in the netlist, LEF class CORE SPACER                  fill, decap and antenna cells  149656
=========================================================  =============================  =========

By unit
-------

=============  =========  =========  ==============  ==========  ===========  ==========  ==========
unit           instances  registers  registers (mW)  clock (mW)  macros (mW)  other (mW)  total (mW)
=============  =========  =========  ==============  ==========  ===========  ==========  ==========
clock tree     2774       0          0.000           18.228      0.000        0.000       18.228
core           16958      2727       8.367           0.926       0.000        2.215       11.508
tx_m12         11383      2737       6.468           0.194       0.000        2.901       9.563
pad ring       288        0          0.000           0.000       0.000        8.933       8.933
rx_hunt2       443        42         0.249           0.026       5.786        0.008       6.071
rx_m12         11836      3013       3.455           0.707       0.000        1.578       5.741
tx_ctx         419        42         0.250           0.000       4.136        0.000       4.386
rx_hunt3       254        34         0.207           0.000       3.454        0.002       3.663
rx_ds3_framer  2396       538        2.848           0.030       0.000        0.603       3.480
counters       4650       647        2.872           0.016       0.000        0.330       3.217
rx_drop        3474       592        0.863           0.430       0.000        1.889       3.181
tx_m23         1068       279        1.589           0.000       0.000        0.230       1.819
tx_writer      3014       442        0.329           0.208       0.000        0.426       0.962
tx_store2      390        42         0.244           0.029       0.645        0.000       0.918
tx_store1      390        42         0.242           0.014       0.646        0.000       0.902
tx_store0      389        42         0.239           0.000       0.646        0.000       0.885
rx_store1      397        42         0.238           0.019       0.482        0.000       0.740
rx_store2      392        42         0.239           0.000       0.486        0.000       0.725
rx_store0      386        42         0.234           0.000       0.457        0.000       0.691
cnt_ram        363        37         0.209           0.000       0.414        0.000       0.624
top            156461     164        0.001           0.000       0.000        0.240       0.241
=============  =========  =========  ==============  ==========  ===========  ==========  ==========

By clock
--------

========  ==========  ==============  ===========  ============
clock     tree cells  register sinks  macro sinks  network (mW)
========  ==========  ==============  ===========  ============
clk_core  3277        10734           38           20.406
clk_tb    208         530             0            0.398
clk_spi   53          120             0            0.023
========  ==========  ==============  ===========  ============


(Excerpt of build/own_lp/power/release_1_3/breakdown.rst from make own-checks-lp in r36: the table of the 622 clock gates, one row each, is left out.)
