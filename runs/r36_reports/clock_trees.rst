Clock trees of release 1.0 and release 1.3
==========================================

A dash marks a figure that one release does not have, such as a master that its tree does not use.

Sinks and levels
----------------

========  ==============  =======================  =======================
clock     figure          release 1.0 all corners  release 1.3 all corners
========  ==============  =======================  =======================
clk_core  register sinks  10731                    10734
clk_core  macro sinks     38                       38
clk_core  clock gates     189                      588
clk_core  tree cells      4600                     3277
clk_core  levels max      17                       10
clk_core  levels mean     15.264                   8.835
clk_tb    register sinks  530                      530
clk_tb    macro sinks     0                        0
clk_tb    clock gates     0                        30
clk_tb    tree cells      253                      208
clk_tb    levels max      17                       14
clk_tb    levels mean     15.958                   10.762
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
clk_core  sg13g2_buf_1 count               1                        9
clk_core  sg13g2_buf_1 area (um2)          7.258                    65.318
clk_core  sg13g2_buf_16 count              703                      204
clk_core  sg13g2_buf_16 area (um2)         31888.080                9253.440
clk_core  sg13g2_buf_2 count               2                        1270
clk_core  sg13g2_buf_2 area (um2)          18.144                   11521.440
clk_core  sg13g2_buf_4 count               260                      559
clk_core  sg13g2_buf_4 area (um2)          3773.952                 8113.997
clk_core  sg13g2_buf_8 count               2395                     642
clk_core  sg13g2_buf_8 area (um2)          56491.344                15142.982
clk_core  sg13g2_dlygate4sd1_1 count       1                        5
clk_core  sg13g2_dlygate4sd1_1 area (um2)  14.515                   72.576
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
clk_tb    sg13g2_buf_16 count              4                        37
clk_tb    sg13g2_buf_16 area (um2)         181.440                  1678.320
clk_tb    sg13g2_buf_2 count               5                        30
clk_tb    sg13g2_buf_2 area (um2)          45.360                   272.160
clk_tb    sg13g2_buf_8 count               191                      67
clk_tb    sg13g2_buf_8 area (um2)          4505.155                 1580.342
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
clk_spi   sg13g2_buf_2 count               -                        9
clk_spi   sg13g2_buf_2 area (um2)          -                        81.648
clk_spi   sg13g2_buf_4 count               -                        11
clk_spi   sg13g2_buf_4 area (um2)          -                        159.667
clk_spi   sg13g2_slgcp_1 count             -                        4
clk_spi   sg13g2_slgcp_1 area (um2)        -                        123.379
========  ===============================  =======================  =======================

Wire capacitance
----------------

========  ============================  ================  ================  ================  ================
clock     figure                        release 1.0 slow  release 1.3 slow  release 1.0 fast  release 1.3 fast
========  ============================  ================  ================  ================  ================
clk_core  clock nets                    3337              3275              3337              3275
clk_core  tree nets that drive nothing  0                 3                 0                 3
clk_core  total (pF)                    114.689           119.165           90.113            93.630
clk_tb    clock nets                    187               207               187               207
clk_tb    tree nets that drive nothing  0                 2                 0                 2
clk_tb    total (pF)                    5.769             8.764             4.533             6.886
clk_spi   clock nets                    40                54                40                54
clk_spi   tree nets that drive nothing  0                 0                 0                 0
clk_spi   total (pF)                    0.742             0.694             0.583             0.545
========  ============================  ================  ================  ================  ================

Insertion delay
---------------

========  =========  ================  ================  ================  ================
clock     figure     release 1.0 slow  release 1.3 slow  release 1.0 fast  release 1.3 fast
========  =========  ================  ================  ================  ================
clk_core  min (ns)   2.970             2.239             1.229             0.925
clk_core  mean (ns)  3.317             2.656             1.365             1.092
clk_core  max (ns)   4.260             3.451             1.847             1.489
clk_tb    min (ns)   2.792             2.814             1.149             1.140
clk_tb    mean (ns)  3.032             3.123             1.247             1.273
clk_tb    max (ns)   3.526             3.701             1.511             1.544
clk_spi   min (ns)   1.502             1.661             0.610             0.687
clk_spi   mean (ns)  1.517             2.121             0.623             0.879
clk_spi   max (ns)   1.526             2.605             0.630             1.076
========  =========  ================  ================  ================  ================

Skew
----

========  ==========================  ================  ================  ================  ================
clock     figure                      release 1.0 slow  release 1.3 slow  release 1.0 fast  release 1.3 fast
========  ==========================  ================  ================  ================  ================
clk_core  spread over registers (ns)  1.289             1.212             0.618             0.564
clk_core  worst setup path (ns)       1.399             1.234             0.578             0.566
clk_core  worst hold path (ns)        -1.715            -1.433            -0.766            -0.653
clk_tb    spread over registers (ns)  0.734             0.886             0.362             0.404
clk_tb    worst setup path (ns)       0.699             1.103             0.314             0.482
clk_tb    worst hold path (ns)        -0.980            -1.448            -0.458            -0.609
clk_spi   spread over registers (ns)  0.024             0.945             0.019             0.389
clk_spi   worst setup path (ns)       0.057             1.001             0.033             0.410
clk_spi   worst hold path (ns)        -0.397            -1.310            -0.161            -0.531
========  ==========================  ================  ================  ================  ================

Clock power
-----------

========  ==========================  ===================  ===================
clock     figure                      release 1.0 typical  release 1.3 typical
========  ==========================  ===================  ===================
clk_core  clock gates (mW)            0.433                1.259
clk_core  clock tree buffers (mW)     14.035               10.935
clk_core  dummy loads (mW)            2.668                0.008
clk_core  balancing chains (mW)       2.058                0.500
clk_core  sink buffers (mW)           19.687               7.477
clk_core  macro clock buffers (mW)    0.288                0.221
clk_core  ECO clock delay cells (mW)  0.011                0.007
clk_core  network (mW)                39.179               20.406
clk_tb    clock gates (mW)            0.000                0.015
clk_tb    clock tree buffers (mW)     0.297                0.229
clk_tb    dummy loads (mW)            0.022                0.001
clk_tb    balancing chains (mW)       0.000                0.000
clk_tb    sink buffers (mW)           0.221                0.149
clk_tb    macro clock buffers (mW)    0.000                0.000
clk_tb    ECO clock delay cells (mW)  0.000                0.004
clk_tb    network (mW)                0.540                0.398
clk_spi   clock gates (mW)            0.000                0.000
clk_spi   clock tree buffers (mW)     0.008                0.009
clk_spi   dummy loads (mW)            0.000                0.000
clk_spi   balancing chains (mW)       0.000                0.002
clk_spi   sink buffers (mW)           0.023                0.012
clk_spi   macro clock buffers (mW)    0.000                0.000
clk_spi   ECO clock delay cells (mW)  0.000                0.000
clk_spi   network (mW)                0.031                0.023
========  ==========================  ===================  ===================
