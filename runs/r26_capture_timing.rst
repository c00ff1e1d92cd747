r26: release 1.0 in scan capture mode, and the record of lodicule_m13-capture
==============================================================================

r26 times release 1.0's final layout in the scan capture mode of ``constraints/capture.sdc`` (``test_mode`` 1,
``scan_en`` 0, clock ``clk_capture`` of 40 ns on the ``clk_core`` pad), before any change. Its figures are the
before column of release 1.1. The layout is r25's final database (sha256 5d6591c5..., the release 1.0 run,
``runs/r25_release_1_0.rst``), copied with r25's flow folder into a build folder of its own. The constraints and
configurations are those of commit 288609b.

What ran
--------

#. ``signoff run signoff/lodicule_m13_capture.toml --only timing,crossings -D eco=build/flow`` on release 1.0's
   final database, 8 jobs: the sign-off command's timing and crossing checks in the func, shift and capture modes
   at the slow, typical and fast corners on its own extraction. SIGNOFF PARTIAL, 9 checks passed, none failed,
   in 4 minutes.
#. ``make capture-eco``: ``eco/capture_report.tcl`` at each corner in a session of its own on the flow's
   extraction of release 1.0 (``build/flow/final/*.spef``), then ``eco/capture_gate.py``. The gate passed. The
   stage then copied release 1.0's views into build/capture/views, wrote the capture SDC beside them
   (``eco/capture_sdc.tcl``) and checked the views of the three modes (``scripts/checks/views.py``).
#. ``signoff run signoff/lodicule_m13_capture.toml -j 7 --record``: the whole sign-off of release 1.1 with the
   record written (the record run, below). A first attempt at commit 288609b named a copy of release 1.0's layout
   in build/capture/final and held it with a ``[frozen]`` table that started at release 1.0's final database.
   The sign-off command stopped that check with "error run: frozen.start is the final layout itself", since the
   two files were equal, and the attempt was stopped during DRC; every other check that had ended by then had
   passed. The
   configuration now names release 1.0's files themselves and has no ``[frozen]`` table.
#. Beside it, ``signoff run signoff/lodicule_m13.toml -j 7`` on the same build with its own output folder:
   release 1.0's configuration, with the locked limits that now hold the optional ``clk_capture`` entry.

Capture timing of release 1.0 (the before column)
-------------------------------------------------

Worst slack in ns from the sign-off command (run 1). Every check of every mode passed.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - 0.008
     - 2.699
     - 3.084
     - 0.045
     - 0.044
     - 0.033
   * - shift
     - 9.782
     - 13.661
     - 15.645
     - 0.045
     - 0.044
     - 0.033
   * - capture
     - 9.782
     - 13.661
     - 15.645
     - 0.045
     - 0.044
     - 0.033

In capture mode the worst setup is the output path from ``u_rx_m12`` to ``ds1_drop_data[0]`` against the tester's
20 ns budget, and the worst hold ends at a scan input (SCD): ``bits_q[1]`` of ``g_ds2[3].g_ds1[0]`` into that of
``g_ds2[4]`` at the slow and typical corners (+0.045, +0.044 ns), and ``s2_ds2[1]`` into ``count_q[0]`` of
``g_ds2[17].g_ds1[2]`` at the fast corner (+0.033 ns).

Failing endpoints by source and destination tree, on the flow's extraction (run 2). The trees are found from the
clock muxes: 10,741 registers and macros on the core tree, 530 on the telecom bus tree and 120 on the SPI tree.
Each cell gives the worst capture path from the registers of one tree to those of another, setup and hold in ns;
no path failed at any corner, so every count of failing endpoints is 0.

.. list-table::
   :header-rows: 1

   * - from -> to
     - slow setup, hold
     - typical setup, hold
     - fast setup, hold
     - failing endpoints
   * - core -> core
     - 18.742, 0.045
     - 19.161, 0.044
     - 19.359, 0.033
     - 0
   * - core -> tb
     - 18.872, 0.228
     - 19.175, 0.133
     - 19.374, 0.081
     - 0
   * - core -> spi
     - 37.999, 0.673
     - 38.702, 0.403
     - 39.071, 0.262
     - 0
   * - tb -> core
     - 35.192, 0.835
     - 36.985, 0.489
     - 37.987, 0.289
     - 0
   * - tb -> tb
     - 20.011, 0.229
     - 19.974, 0.133
     - 19.906, 0.074
     - 0
   * - tb -> spi
     - 17.142, 21.880
     - 18.108, 21.189
     - 18.673, 20.763
     - 0
   * - spi -> core
     - 34.926, 0.261
     - 36.897, 0.133
     - 37.999, 0.041
     - 0
   * - spi -> spi
     - 36.409, 0.453
     - 37.733, 0.265
     - 38.477, 0.153
     - 0
   * - spi -> tb
     - no path
     - no path
     - no path
     - 0

The flow's extraction gives the same func figures as the sign-off's (+0.008 ns setup at the slow corner, +0.033 ns
hold at the fast one). Its capture setup reads 11.762 ns at the slow corner where the sign-off reads 9.782 ns: both
are output paths into the 10 pF board load, which the sign-off holds to the pads' delay tables
(``[[timing.macro_pin]]``) and the flow's session does not.

Worst cross-tree hold path at the fast corner: ``u_spi_slave.req_wdata[22]`` on the SPI tree into
``u_reg_file.int_mask0_q[22]`` on the core tree, through one o21ai_1, +0.041 ns. The SPI tree passes its clock
multiplexer and reaches the launching flop at 1.019 ns; the core register tree reaches the capturing flop at
1.304 ns, so the launch is 0.285 ns early and the path's 0.064 ns of logic and the flop's 0.175 ns clock-to-output
carry the hold. In functional mode this path is a qualified crossing, bounded at 7 ns with no hold check.

Why release 1.0 already meets capture
-------------------------------------

The scan flop's select lies inside the cell, and the timer times the D and SCD arcs of every scan flop whatever
``scan_en`` holds: the worst capture hold paths above end at SCD with ``scan_en`` at 0. Shift mode (``scan_en``
1) therefore times the same paths as capture, with the same clock through the same test clock multiplexers, and in
run 2 the worst capture hold endpoint of each pair of trees had the same slack in shift mode, to the picosecond. The flow has repaired hold in shift mode at the fast corner at every stage since the tree, so the paths
between the trees were repaired as shift paths. The modes differ only in the scan-enable constant, which moves no
worst slack of the sign-off by more than 0.3 ps.

Decision
--------

No capture setup or hold endpoint fails at any corner, and func and shift are unchanged. Release 1.1's layout is
therefore release 1.0's: the ECO adds no cell and reroutes no net, and ``eco/capture_gate.py`` records that
decision in build/capture/reports/eco.txt. A layout that missed would stop the stage, since no repair stage is
written. Release 1.1 is the capture constraints and the sign-off of lodicule_m13-capture on the unchanged layout,
whose configuration names release 1.0's files.

The record run
--------------

``signoff run signoff/lodicule_m13_capture.toml -j 7 --record`` (run 3) ran from 16:07 to 17:23 on this machine,
beside run 4 until 16:24 and a CI run until 16:38. SIGNOFF PASS lodicule_m13-capture: 29 checks passed, and frozen,
rebuilt, levels, faults and record did not apply; record wrote 14 figures to ``runs/signoff.csv`` under the
configuration's name, beside release 1.0's rows, which it kept. The figures equal release 1.0's record but for
timed_endpoints, 103,379 against 68,919, since the capture mode's endpoints count too:

    bench_ds3_mbps=134.22 synth_cells=51877 die_area_um2=7.0816e+06 core_area_um2=3.7456e+06
    cell_area_um2=1.4276e+06 wire_length_um=5.1624e+06 power_mw=117.29 period_ns=7.4511 setup_slack_ns=0.008493
    hold_slack_ns=0.033257 timed_endpoints=1.0338e+05 exceptions=27 excepted_endpoints=52375 max_delays_ns=77

Its crossing check searched func and capture (13 items, shift left out as a mode that only shifts), and the DRC ran
the kit's main and extra rules (3 items, 4,264 s). Run 4, release 1.0's configuration with the new limits file,
ended SIGNOFF PASS lodicule_m13 with 30 checks passed, the record among them (16 of 16), and frozen, rebuilt,
levels and faults not applicable; it notes that the optional ``clk_capture`` entry matches no clock there.

The two sign-off runs side by side, at 7 jobs each, used up to 42.5 GB of the machine's 47 GB (at 15:47, while
both ran DRC and LVS), so the release run gives each of them 4 jobs.
