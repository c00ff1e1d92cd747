Power breakdown
===============

Sign-off power of ``build/lp/final/lodicule_m13.v`` is 86.028 mW, read from ``build/signoff/lodicule_m13-lp/power/instances.tsv`` with the activity of ``build/signoff/lodicule_m13-lp/activity/activity.tcl``.

By cell class
-------------

=============================  =========  ==========  =============  ==============  ============  ==========  =====
class                          instances  area (um2)  internal (mW)  switching (mW)  leakage (mW)  total (mW)  share
=============================  =========  ==========  =============  ==============  ============  ==========  =====
registers fed by a gate        7507       476890      6.463          0.045           0.0053        6.513       7.6%
registers fed by no gate       3874       246272      21.981         0.665           0.0027        22.648      26.3%
registers without a clock      162        8524        0.000          0.000           0.0001        0.000       0.0%
clock gates                    622        19185       1.256          0.031           0.0003        1.287       1.5%
clock tree buffers             581        17545       4.869          5.927           0.0005        10.797      12.6%
dummy loads                    7          64          0.016          0.000           0.0000        0.016       0.0%
balancing chains               64         929         0.259          0.268           0.0000        0.527       0.6%
sink buffers                   2132       28976       2.878          4.745           0.0008        7.624       8.9%
macro clock buffers            16         323         0.128          0.079           0.0000        0.207       0.2%
ECO clock delay cells          9          82          0.010          0.004           0.0000        0.014       0.0%
hold cells                     1757       28742       0.275          0.080           0.0007        0.355       0.4%
other logic                    47052      442574      3.046          6.896           0.0069        9.949       11.6%
macros                         10         878143      17.106         0.045           0.0014        17.152      19.9%
pads                           288        1971820     1.074          7.858           0.0000        8.932       10.4%
fill, decap and antenna cells  153931     1395987     -0.000         0.000           0.0072        0.007       0.0%
total                          218012     5516055     59.359         26.643          0.0260        86.028      100%
=============================  =========  ==========  =============  ==============  ============  ==========  =====

Rules that set the classes, with the instances each matched:

=========================================================  =============================  =========
rule                                                       class                          instances
=========================================================  =============================  =========
clock pin traces back to a gate output                     registers fed by a gate        7507
clock pin on the clock network                             registers fed by no gate       3874
of which latches                                           registers fed by no gate       2
no clock root reaches the clock pin                        registers without a clock      162
of which named spare_*                                     registers without a clock      162
clock gating cell on the clock network                     clock gates                    622
any other tree cell                                        clock tree buffers             581
of which mux cells                                         clock tree buffers             2
of which not named clkbuf_*                                clock tree buffers             212
of which reaching gates only                               clock tree buffers             72
of which split buffers                                     clock tree buffers             8
tree cell whose output drives nothing                      dummy loads                    7
of which not named clkload*                                dummy loads                    7
tree cell reaching gate clock pins, named gate_delay_*     balancing chains               64
tree cell driving register, gate or macro clock pins only  sink buffers                   2132
of which driving gates only                                sink buffers                   109
of which not named clkbuf_leaf_* or as a split buffer      sink buffers                   1388
of which split buffers                                     sink buffers                   62
tree cell reaching macro clock pins only                   macro clock buffers            16
tree cell named eco_clock_*                                ECO clock delay cells          9
of which ahead of register clock pins                      ECO clock delay cells          9
off the clock network, named hold*                         hold cells                     1757
of which not a delay cell                                  hold cells                     9
anything else                                              other logic                    47052
of which delay cells                                       other logic                    1
of which named spare_*                                     other logic                    1944
LEF class BLOCK                                            macros                         10
LEF class COVER                                            pads                           79
LEF class PAD                                              pads                           209
LEF class CORE ANTENNACELL                                 fill, decap and antenna cells  4484
not in the netlist, LEF class CORE SPACER                  fill, decap and antenna cells  149447
=========================================================  =============================  =========

By unit
-------

=============  =========  =========  ==============  ==========  ===========  ==========  ==========
unit           instances  registers  registers (mW)  clock (mW)  macros (mW)  other (mW)  total (mW)
=============  =========  =========  ==============  ==========  ===========  ==========  ==========
clock tree     2673       0          0.000           17.849      0.000        0.000       17.849
core           17216      2727       8.387           0.888       0.000        2.108       11.384
tx_m12         11333      2734       6.449           0.201       0.000        2.841       9.491
pad ring       288        0          0.000           0.000       0.000        8.932       8.932
rx_hunt2       440        42         0.247           0.038       5.787        0.006       6.077
rx_m12         11781      3013       3.460           0.712       0.000        1.566       5.738
tx_ctx         418        42         0.246           0.000       4.136        0.000       4.383
rx_hunt3       259        34         0.208           0.000       3.455        0.002       3.665
rx_ds3_framer  2373       538        2.847           0.030       0.000        0.601       3.478
rx_drop        3505       592        0.868           0.467       0.000        1.990       3.325
counters       4710       647        2.870           0.016       0.000        0.338       3.223
tx_m23         1080       279        1.600           0.000       0.000        0.231       1.832
tx_writer      2980       442        0.327           0.210       0.000        0.396       0.933
tx_store1      388        42         0.242           0.029       0.645        0.000       0.916
tx_store2      388        42         0.243           0.017       0.645        0.000       0.905
tx_store0      389        42         0.240           0.000       0.645        0.000       0.885
rx_store2      398        42         0.239           0.017       0.486        0.002       0.744
rx_store1      391        42         0.238           0.000       0.482        0.000       0.720
rx_store0      393        42         0.234           0.000       0.457        0.000       0.691
cnt_ram        364        37         0.209           0.000       0.414        0.000       0.623
top            156245     164        0.007           0.000       0.000        0.229       0.236
=============  =========  =========  ==============  ==========  ===========  ==========  ==========

By clock
--------

========  ==========  ==============  ===========  ============
clock     tree cells  register sinks  macro sinks  network (mW)
========  ==========  ==============  ===========  ============
clk_core  3187        10731           38           20.045
clk_tb    190         530             0            0.404
clk_spi   54          120             0            0.023
========  ==========  ==============  ===========  ============

