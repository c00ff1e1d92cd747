Power breakdown
===============

Sign-off power of ``build/release_1_0/src/build/flow/final/lodicule_m13.v`` is 117.286 mW, read from ``build/release_1_0/src/build/signoff/lodicule_m13_power/power/instances.tsv`` with the activity of ``build/release_1_0/src/build/signoff/lodicule_m13_power/activity/activity.tcl``.

By cell class
-------------

=============================  =========  ==========  =============  ==============  ============  ==========  =====
class                          instances  area (um2)  internal (mW)  switching (mW)  leakage (mW)  total (mW)  share
=============================  =========  ==========  =============  ==============  ============  ==========  =====
registers fed by a gate        4305       273396      4.423          0.026           0.0031        4.451       3.8%
registers fed by no gate       7076       449723      35.653         0.692           0.0049        36.349      31.0%
registers without a clock      324        17048       0.000          0.000           0.0002        0.000       0.0%
clock gates                    189        5830        0.418          0.015           0.0001        0.433       0.4%
clock tree buffers             916        26628       5.790          8.549           0.0008        14.339      12.2%
dummy loads                    1339       13555       2.690          0.000           0.0003        2.690       2.3%
balancing chains               243        3567        1.208          0.850           0.0001        2.058       1.8%
sink buffers                   2182       62528       12.324         7.605           0.0020        19.931      17.0%
macro clock buffers            29         512         0.192          0.096           0.0000        0.288       0.2%
ECO clock delay cells          2          22          0.005          0.006           0.0000        0.011       0.0%
hold cells                     1202       19641       0.150          0.044           0.0005        0.194       0.2%
other logic                    56647      530794      3.171          7.256           0.0083        10.434      8.9%
macros                         10         878143      17.106         0.051           0.0014        17.158      14.6%
pads                           288        1971820     1.074          7.866           0.0000        8.941       7.6%
fill, decap and antenna cells  149816     1262850     -0.000         0.000           0.0078        0.008       0.0%
total                          224568     5516055     84.203         33.054          0.0294        117.286     100%
=============================  =========  ==========  =============  ==============  ============  ==========  =====

Rules that set the classes, with the instances each matched:

=========================================================  =============================  =========
rule                                                       class                          instances
=========================================================  =============================  =========
clock pin traces back to a gate output                     registers fed by a gate        4305
clock pin on the clock network                             registers fed by no gate       7076
of which latches                                           registers fed by no gate       2
no clock root reaches the clock pin                        registers without a clock      324
of which named spare_*                                     registers without a clock      324
clock gating cell on the clock network                     clock gates                    189
any other tree cell                                        clock tree buffers             916
of which mux cells                                         clock tree buffers             2
of which not named clkbuf_*                                clock tree buffers             7
of which reaching gates only                               clock tree buffers             46
of which split buffers                                     clock tree buffers             12
tree cell whose output drives nothing                      dummy loads                    1339
tree cell reaching gate clock pins, named gate_delay_*     balancing chains               243
of which also ahead of macro clock taps                    balancing chains               14
tree cell driving register, gate or macro clock pins only  sink buffers                   2182
of which not named clkbuf_leaf_* or as a split buffer      sink buffers                   872
of which split buffers                                     sink buffers                   90
tree cell reaching macro clock pins only                   macro clock buffers            29
tree cell named eco_clock_*                                ECO clock delay cells          2
of which ahead of macro clock pins                         ECO clock delay cells          1
of which ahead of register clock pins                      ECO clock delay cells          1
off the clock network, named hold*                         hold cells                     1202
of which not a delay cell                                  hold cells                     7
anything else                                              other logic                    56647
of which delay cells                                       other logic                    4
of which named spare_*                                     other logic                    3888
LEF class BLOCK                                            macros                         10
LEF class COVER                                            pads                           79
LEF class PAD                                              pads                           209
LEF class CORE ANTENNACELL                                 fill, decap and antenna cells  4471
not in the netlist, LEF class CORE SPACER                  fill, decap and antenna cells  145345
=========================================================  =============================  =========

By unit
-------

=============  =========  =========  ==============  ==========  ===========  ==========  ==========
unit           instances  registers  registers (mW)  clock (mW)  macros (mW)  other (mW)  total (mW)
=============  =========  =========  ==============  ==========  ===========  ==========  ==========
clock tree     4426       0          0.000           36.799      0.000        0.000       36.799
core           20126      2727       12.289          0.424       0.000        2.288       15.000
tx_m12         11397      2734       6.516           1.068       0.000        2.902       10.486
rx_m12         13337      3013       6.010           1.360       0.000        1.606       8.976
pad ring       288        0          0.000           0.000       0.000        8.941       8.941
rx_hunt2       431        42         0.250           0.000       5.788        0.006       6.044
rx_drop        4388       592        2.813           0.050       0.000        2.003       4.867
tx_ctx         419        42         0.249           0.013       4.136        0.000       4.397
counters       4829       647        3.729           0.004       0.000        0.354       4.087
rx_ds3_framer  2537       538        3.492           0.000       0.000        0.567       4.059
rx_hunt3       272        34         0.206           0.000       3.459        0.002       3.667
tx_writer      4058       442        1.968           0.000       0.000        0.424       2.392
tx_m23         1075       279        1.618           0.000       0.000        0.237       1.855
tx_store1      397        42         0.241           0.016       0.645        0.000       0.903
tx_store2      397        42         0.243           0.000       0.645        0.000       0.889
tx_store0      391        42         0.242           0.000       0.645        0.000       0.887
rx_store1      402        42         0.238           0.016       0.482        0.000       0.737
rx_store2      406        42         0.241           0.000       0.486        0.000       0.727
rx_store0      389        42         0.238           0.000       0.457        0.000       0.695
cnt_ram        371        37         0.212           0.000       0.414        0.000       0.626
top            154232     326        0.006           0.000       0.000        0.246       0.251
=============  =========  =========  ==============  ==========  ===========  ==========  ==========

By clock
--------

========  ==========  ==============  ===========  ============
clock     tree cells  register sinks  macro sinks  network (mW)
========  ==========  ==============  ===========  ============
clk_core  4600        10731           38           39.179
clk_tb    253         530             0            0.540
clk_spi   47          120             0            0.031
========  ==========  ==============  ===========  ============

Clock gates
-----------

Duty is the probability that a gate's enable is high. Clock ratio is the gated clock's toggle rate over the input clock's.

============================================  =====  =========  =========  ========  ========  ===========  ==========  ==============
gate group                                    gates  registers  duty mean  duty min  duty max  clock ratio  gates (mW)  registers (mW)
============================================  =====  =========  =========  ========  ========  ===========  ==========  ==============
``u_core/u_rx_m12/g_ctx[*].u_gate``           21     609        0.040      0.040     0.041     0.040        0.054       0.719
``u_core/u_rx_m12/g_ds2[*].g_ds1[*].u_gate``  84     1512       0.008      0.007     0.008     0.008        0.178       0.592
``u_core/u_tx_m12/g_ds2[*].g_ds1[*].u_gate``  84     2184       0.025      0.024     0.025     0.025        0.200       3.141
============================================  =====  =========  =========  ========  ========  ===========  ==========  ==============
