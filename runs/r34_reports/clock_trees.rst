Clock trees of release 1.0 and release 1.3
==========================================

A dash marks a figure that one release does not have, such as a master that its tree does not use.

Sinks and levels
----------------

========  ==============  =======================  =======================
clock     figure          release 1.0 all corners  release 1.3 all corners
========  ==============  =======================  =======================
clk_core  register sinks  10731                    10731
clk_core  macro sinks     38                       38
clk_core  clock gates     189                      588
clk_core  tree cells      4600                     3255
clk_core  levels max      17                       10
clk_core  levels mean     15.264                   8.811
clk_tb    register sinks  530                      530
clk_tb    macro sinks     0                        0
clk_tb    clock gates     0                        30
clk_tb    tree cells      253                      207
clk_tb    levels max      17                       14
clk_tb    levels mean     15.958                   10.742
clk_spi   register sinks  120                      120
clk_spi   macro sinks     0                        0
clk_spi   clock gates     0                        4
clk_spi   tree cells      47                       53
clk_spi   levels max      5                        13
clk_spi   levels mean     5.000                    10.050
========  ==============  =======================  =======================

Tree cells by master
--------------------

========  ===============================  =======================  =======================
clock     figure                           release 1.0 all corners  release 1.3 all corners
========  ===============================  =======================  =======================
clk_core  sg13g2_buf_1 count               1                        -
clk_core  sg13g2_buf_1 area (um2)          7.258                    -
clk_core  sg13g2_buf_16 count              703                      233
clk_core  sg13g2_buf_16 area (um2)         31888.080                10568.880
clk_core  sg13g2_buf_2 count               2                        1252
clk_core  sg13g2_buf_2 area (um2)          18.144                   11358.144
clk_core  sg13g2_buf_4 count               260                      588
clk_core  sg13g2_buf_4 area (um2)          3773.952                 8534.938
clk_core  sg13g2_buf_8 count               2395                     594
clk_core  sg13g2_buf_8 area (um2)          56491.344                14010.797
clk_core  sg13g2_dlygate4sd1_1 count       1                        -
clk_core  sg13g2_dlygate4sd1_1 area (um2)  14.515                   -
clk_core  sg13g2_inv_1 count               581                      -
clk_core  sg13g2_inv_1 area (um2)          3162.499                 -
clk_core  sg13g2_inv_2 count               220                      -
clk_core  sg13g2_inv_2 area (um2)          1596.672                 -
clk_core  sg13g2_inv_4 count               206                      -
clk_core  sg13g2_inv_4 area (um2)          2242.598                 -
clk_core  sg13g2_inv_8 count               42                       -
clk_core  sg13g2_inv_8 area (um2)          762.048                  -
clk_core  sg13g2_slgcp_1 count             189                      588
clk_core  sg13g2_slgcp_1 area (um2)        5829.667                 18136.742
clk_tb    sg13g2_buf_16 count              4                        40
clk_tb    sg13g2_buf_16 area (um2)         181.440                  1814.400
clk_tb    sg13g2_buf_2 count               5                        28
clk_tb    sg13g2_buf_2 area (um2)          45.360                   254.016
clk_tb    sg13g2_buf_8 count               191                      65
clk_tb    sg13g2_buf_8 area (um2)          4505.155                 1533.168
clk_tb    sg13g2_inv_1 count               18                       -
clk_tb    sg13g2_inv_1 area (um2)          97.978                   -
clk_tb    sg13g2_inv_2 count               20                       -
clk_tb    sg13g2_inv_2 area (um2)          145.152                  -
clk_tb    sg13g2_inv_4 count               10                       -
clk_tb    sg13g2_inv_4 area (um2)          108.864                  -
clk_tb    sg13g2_inv_8 count               4                        -
clk_tb    sg13g2_inv_8 area (um2)          72.576                   -
clk_tb    sg13g2_mux2_2 count              1                        1
clk_tb    sg13g2_mux2_2 area (um2)         19.958                   19.958
clk_spi   sg13g2_buf_16 count              33                       23
clk_spi   sg13g2_buf_16 area (um2)         1496.880                 1043.280
clk_spi   sg13g2_buf_8 count               5                        5
clk_spi   sg13g2_buf_8 area (um2)          117.936                  117.936
clk_spi   sg13g2_inv_1 count               8                        -
clk_spi   sg13g2_inv_1 area (um2)          43.546                   -
clk_spi   sg13g2_mux2_2 count              1                        1
clk_spi   sg13g2_mux2_2 area (um2)         19.958                   19.958
clk_tb    sg13g2_buf_4 count               -                        43
clk_tb    sg13g2_buf_4 area (um2)          -                        624.154
clk_tb    sg13g2_slgcp_1 count             -                        30
clk_tb    sg13g2_slgcp_1 area (um2)        -                        925.344
clk_spi   sg13g2_buf_2 count               -                        7
clk_spi   sg13g2_buf_2 area (um2)          -                        63.504
clk_spi   sg13g2_buf_4 count               -                        13
clk_spi   sg13g2_buf_4 area (um2)          -                        188.698
clk_spi   sg13g2_slgcp_1 count             -                        4
clk_spi   sg13g2_slgcp_1 area (um2)        -                        123.379
========  ===============================  =======================  =======================

Wire capacitance
----------------

========  ============================  ================  ================  ================  ================
clock     figure                        release 1.0 slow  release 1.3 slow  release 1.0 fast  release 1.3 fast
========  ============================  ================  ================  ================  ================
clk_core  clock nets                    3337              3249              3337              3249
clk_core  tree nets that drive nothing  0                 7                 0                 7
clk_core  total (pF)                    114.689           120.256           90.113            94.487
clk_tb    clock nets                    187               206               187               206
clk_tb    tree nets that drive nothing  0                 2                 0                 2
clk_tb    total (pF)                    5.769             7.852             4.533             6.169
clk_spi   clock nets                    40                54                40                54
clk_spi   tree nets that drive nothing  0                 0                 0                 0
clk_spi   total (pF)                    0.742             0.741             0.583             0.582
========  ============================  ================  ================  ================  ================

Insertion delay
---------------

========  =========  ================  ================  ================  ================
clock     figure     release 1.0 slow  release 1.3 slow  release 1.0 fast  release 1.3 fast
========  =========  ================  ================  ================  ================
clk_core  min (ns)   2.970             2.138             1.229             0.865
clk_core  mean (ns)  3.317             2.633             1.365             1.077
clk_core  max (ns)   4.260             3.127             1.847             1.399
clk_tb    min (ns)   2.792             2.725             1.149             1.108
clk_tb    mean (ns)  3.032             3.004             1.247             1.214
clk_tb    max (ns)   3.526             3.472             1.511             1.412
clk_spi   min (ns)   1.502             1.678             0.610             0.694
clk_spi   mean (ns)  1.517             2.140             0.623             0.888
clk_spi   max (ns)   1.526             2.619             0.630             1.078
========  =========  ================  ================  ================  ================

Skew
----

========  ==========================  ================  ================  ================  ================
clock     figure                      release 1.0 slow  release 1.3 slow  release 1.0 fast  release 1.3 fast
========  ==========================  ================  ================  ================  ================
clk_core  spread over registers (ns)  1.289             0.989             0.618             0.535
clk_core  worst setup path (ns)       1.399             1.470             0.578             0.597
clk_core  worst hold path (ns)        -1.715            -1.308            -0.766            -0.613
clk_tb    spread over registers (ns)  0.734             0.747             0.362             0.303
clk_tb    worst setup path (ns)       0.699             0.903             0.314             0.447
clk_tb    worst hold path (ns)        -0.980            -1.219            -0.458            -0.491
clk_spi   spread over registers (ns)  0.024             0.941             0.019             0.383
clk_spi   worst setup path (ns)       0.057             0.964             0.033             0.391
clk_spi   worst hold path (ns)        -0.397            -1.280            -0.161            -0.514
========  ==========================  ================  ================  ================  ================

Clock power
-----------

========  ==========================  ===================  ===================
clock     figure                      release 1.0 typical  release 1.3 typical
========  ==========================  ===================  ===================
clk_core  clock gates (mW)            0.433                1.260
clk_core  clock tree buffers (mW)     14.035               10.282
clk_core  dummy loads (mW)            2.668                0.018
clk_core  balancing chains (mW)       2.058                0.459
clk_core  sink buffers (mW)           19.687               7.624
clk_core  macro clock buffers (mW)    0.288                0.202
clk_core  ECO clock delay cells (mW)  0.011                0.018
clk_core  network (mW)                39.179               19.862
clk_tb    clock gates (mW)            0.000                0.015
clk_tb    clock tree buffers (mW)     0.297                0.210
clk_tb    dummy loads (mW)            0.022                0.001
clk_tb    balancing chains (mW)       0.000                0.000
clk_tb    sink buffers (mW)           0.221                0.154
clk_tb    macro clock buffers (mW)    0.000                0.000
clk_tb    ECO clock delay cells (mW)  0.000                0.001
clk_tb    network (mW)                0.540                0.381
clk_spi   clock gates (mW)            0.000                0.000
clk_spi   clock tree buffers (mW)     0.008                0.009
clk_spi   dummy loads (mW)            0.000                0.000
clk_spi   balancing chains (mW)       0.000                0.002
clk_spi   sink buffers (mW)           0.023                0.012
clk_spi   macro clock buffers (mW)    0.000                0.000
clk_spi   ECO clock delay cells (mW)  0.000                0.000
clk_spi   network (mW)                0.031                0.023
========  ==========================  ===================  ===================
