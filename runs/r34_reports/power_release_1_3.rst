Power breakdown
===============

Sign-off power of ``build/lp/final/lodicule_m13.v`` is 85.632 mW, read from ``build/signoff/lodicule_m13-lp/power/instances.tsv`` with the activity of ``build/signoff/lodicule_m13-lp/activity/activity.tcl``.

By cell class
-------------

=============================  =========  ==========  =============  ==============  ============  ==========  =====
class                          instances  area (um2)  internal (mW)  switching (mW)  leakage (mW)  total (mW)  share
=============================  =========  ==========  =============  ==============  ============  ==========  =====
registers fed by a gate        7493       475966      6.463          0.046           0.0053        6.514       7.6%
registers fed by no gate       3888       247225      21.973         0.677           0.0027        22.653      26.5%
registers without a clock      162        8524        0.000          0.000           0.0001        0.000       0.0%
clock gates                    622        19185       1.257          0.019           0.0003        1.275       1.5%
clock tree buffers             675        19619       4.703          5.798           0.0006        10.501      12.3%
dummy loads                    9          82          0.018          0.000           0.0000        0.018       0.0%
balancing chains               54         784         0.220          0.241           0.0000        0.461       0.5%
sink buffers                   2134       29304       2.946          4.843           0.0008        7.790       9.1%
macro clock buffers            15         308         0.122          0.080           0.0000        0.202       0.2%
ECO clock delay cells          6          54          0.013          0.005           0.0000        0.019       0.0%
hold cells                     1399       22841       0.167          0.046           0.0006        0.214       0.2%
other logic                    47149      445023      3.055          6.835           0.0070        9.897       11.6%
macros                         10         878143      17.106         0.042           0.0014        17.150      20.0%
pads                           288        1971820     1.074          7.856           0.0000        8.931       10.4%
fill, decap and antenna cells  154027     1397175     -0.000         0.000           0.0072        0.007       0.0%
total                          217931     5516055     59.116         26.489          0.0260        85.632      100%
=============================  =========  ==========  =============  ==============  ============  ==========  =====

Rules that set the classes, with the instances each matched:

=========================================================  =============================  =========
rule                                                       class                          instances
=========================================================  =============================  =========
clock pin traces back to a gate output                     registers fed by a gate        7493
of which latches                                           registers fed by a gate        1
clock pin on the clock network                             registers fed by no gate       3888
of which latches                                           registers fed by no gate       1
no clock root reaches the clock pin                        registers without a clock      162
of which named spare_*                                     registers without a clock      162
clock gating cell on the clock network                     clock gates                    622
any other tree cell                                        clock tree buffers             675
of which mux cells                                         clock tree buffers             2
of which not named clkbuf_*                                clock tree buffers             325
of which reaching gates only                               clock tree buffers             74
of which split buffers                                     clock tree buffers             6
tree cell whose output drives nothing                      dummy loads                    9
of which not named clkload*                                dummy loads                    9
tree cell reaching gate clock pins, named gate_delay_*     balancing chains               54
tree cell driving register, gate or macro clock pins only  sink buffers                   2134
of which driving gates only                                sink buffers                   111
of which not named clkbuf_leaf_* or as a split buffer      sink buffers                   1386
of which split buffers                                     sink buffers                   59
tree cell reaching macro clock pins only                   macro clock buffers            15
tree cell named eco_clock_*                                ECO clock delay cells          6
of which ahead of register clock pins                      ECO clock delay cells          5
off the clock network, named hold*                         hold cells                     1399
of which not a delay cell                                  hold cells                     9
anything else                                              other logic                    47149
of which delay cells                                       other logic                    1
of which named spare_*                                     other logic                    1944
LEF class BLOCK                                            macros                         10
LEF class COVER                                            pads                           79
LEF class PAD                                              pads                           209
LEF class CORE ANTENNACELL                                 fill, decap and antenna cells  4449
not in the netlist, LEF class CORE SPACER                  fill, decap and antenna cells  149578
=========================================================  =============================  =========

By unit
-------

=============  =========  =========  ==============  ==========  ===========  ==========  ==========
unit           instances  registers  registers (mW)  clock (mW)  macros (mW)  other (mW)  total (mW)
=============  =========  =========  ==============  ==========  ===========  ==========  ==========
clock tree     2779       0          0.000           17.832      0.000        0.000       17.832
core           16972      2727       8.402           0.745       0.000        2.124       11.271
tx_m12         11450      2734       6.447           0.194       0.000        2.866       9.507
pad ring       288        0          0.000           0.000       0.000        8.931       8.931
rx_hunt2       431        42         0.245           0.016       5.786        0.007       6.054
rx_m12         11759      3013       3.470           0.674       0.000        1.532       5.676
tx_ctx         420        42         0.246           0.000       4.136        0.000       4.382
rx_hunt3       252        34         0.206           0.000       3.454        0.002       3.662
rx_ds3_framer  2335       538        2.849           0.030       0.000        0.542       3.420
counters       4659       647        2.865           0.016       0.000        0.331       3.211
rx_drop        3448       592        0.874           0.417       0.000        1.844       3.134
tx_m23         1078       279        1.592           0.000       0.000        0.218       1.810
tx_writer      2998       442        0.326           0.225       0.000        0.410       0.961
tx_store1      390        42         0.242           0.041       0.645        0.000       0.927
tx_store2      388        42         0.243           0.027       0.645        0.000       0.915
tx_store0      388        42         0.239           0.000       0.645        0.000       0.885
rx_store1      401        42         0.238           0.033       0.482        0.000       0.753
rx_store2      394        42         0.239           0.017       0.486        0.000       0.743
rx_store0      393        42         0.235           0.000       0.457        0.000       0.692
cnt_ram        371        37         0.209           0.000       0.414        0.000       0.623
top            156337     164        0.001           0.000       0.000        0.241       0.242
=============  =========  =========  ==============  ==========  ===========  ==========  ==========

By clock
--------

========  ==========  ==============  ===========  ============
clock     tree cells  register sinks  macro sinks  network (mW)
========  ==========  ==============  ===========  ============
clk_core  3255        10731           38           19.862
clk_tb    207         530             0            0.381
clk_spi   53          120             0            0.023
========  ==========  ==============  ===========  ============
