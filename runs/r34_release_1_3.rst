r34: release 1.3's release run from a clean checkout
====================================================

r34 is the release run of release 1.3: release 1.2's function (ID 0x4D130102) in its low-power layout, signed off
with ``--release`` against r33's record, on release 1.0's die, pad ring, pins and pin order. It ran in a fresh clone
with an empty build folder, at 8 threads, limited to release 1.3's line by ``RELEASES=1.3``. Releases 1.0 to 1.2 stand
on r29, which signed them off with ``--release``.

What ran
--------

.. code-block:: text

   make gds views THREADS=8 BACKEND_THREADS=8          # beside it:
   make lp-gds lp-views THREADS=8 BACKEND_THREADS=8
   git pull --ff-only                                  # 74f9972 -> 91e269f, r33's record rows
   make signoff RELEASES=1.3 THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release
   make handoff HANDOFF_RELEASE=1.3 PAD_LIST_RUN=r34

The clone was made at commit 74f9972 into an empty build folder. Its first two commands are the two flows with which
``make signoff`` begins (release 1.0's, whose final database ``[frozen]`` starts from, and release 1.3's beside
it). They ran while r33 wrote the record (``runs/r33_release_1_3_record.rst``), which ``--release`` compares with
and which had to come from a run of its own. The clone was then brought to commit 91e269f, which adds r33's rows to
``runs/signoff.csv`` and its record and changes no flow, constraint or sign-off file. ``make signoff`` found every
flow stage of both lines up to date by the content of its inputs, ran the sign-off command's power check on release
1.0's final layout (the own power and clock tree comparison reads it), the sign-off of lodicule_m13-lp with
``--release`` at 10 jobs, and release 1.3's own checks.

Run times
---------

.. list-table:: r34 on 8 threads, 2026-12-27 (UTC)
   :header-rows: 1
   :widths: 40 15 15 30

   * - step
     - ended
     - took
     - note
   * - release 1.3's flow, synthesis to views
     - 11:00:37
     - 2:10:21
     - started 08:50; beside release 1.0's flow and r33's sign-off run at 5 jobs
   * - release 1.0's flow, synthesis to views
     - 11:07:17
     - 2:17:01
     -
   * - power check of release 1.0
     - 11:15:04
     - 7:33
     -
   * - sign-off of lodicule_m13-lp, ``--release``, 10 jobs
     - 12:02:45
     - 47:41
     - DRC with the kit's main rules alone, as a release of over 10,000 cells
   * - own checks of release 1.3
     - 12:11:25
     - 8:40
     - ``make signoff`` 1:03:56 (11:07:29 to 12:11:25)
   * - hand-off of release 1.3
     - 12:17:54
     - 6:21
     -

From the empty build folder to the signed-off layout and its own checks took 3 hours 21 minutes, and 3 hours 28
minutes with the hand-off. Memory, as ``free`` gave it every 30 seconds, peaked at 27.7 GiB at 09:53 while the two
flows (both in detailed routing) and r33's sign-off run shared the machine, and at 19.4 GiB in the sign-off step.

Results
-------

Both flows repeated the earlier layouts exactly at 8 threads: release 1.0's final database has r25's sha256
(5d6591c5...), after the shared flow files gained the variables and ECO round 4 of release 1.3's line, and release
1.3's final database and netlist have those of r32 (cb0682ad... and c864205c...), which r33 signed off with
``--record``.

.. code-block:: text

   SIGNOFF PASS lodicule_m13-lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 308 s
   release 1.3 own checks passed

The figures equal r33's: power 85.632 mW against the locked goal of at most 100 mW, setup +0.118 ns at the slow
corner in func mode, hold +0.033 ns at the fast corner. ``lock`` reads not applicable in this clone, since the
specification's lock is not beside its folder: ``signoff run signoff/lodicule_m13_lp.toml --only lock`` on a
checkout of the same commit 91e269f beside it passed 3 of 3, as did r33's. The run's report lists no check as not
run, and ``signoff/pending`` is empty. The power check of release 1.0 (``--only power``, no sign-off) gave 117.29 mW,
r29's figure.

Own checks of release 1.3, all passing: decap, spares, signal routing layers, clocks in func, shift and capture at
every corner (``runs/r34_reports/own_clocks.txt``; slews reported, not held, since no SDC sets a clock-path limit),
utilization, the four-state run on the copy, scan shift through all eight chains, MBIST with ID 0x4D130102, the pad
list against release 1.0's and the power and clock tree reports of both releases.

Release 1.0 against release 1.3
-------------------------------

Release 1.0's figures are those of r25's layout, from r29's sign-off run of it (the same database), and release
1.3's are r34's. The power tables by class, unit and clock are ``runs/r34_reports/power_release_1_0.rst`` and
``power_release_1_3.rst`` (``lp/power_breakdown.py``), the clock trees side by side
``runs/r34_reports/clock_trees.rst`` (``lp/clock_report.py``).

.. list-table:: Power on the workload, typical corner, func mode (mW; instances in brackets)
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.3
   * - registers that no gate feeds
     - 36.35 (7,076)
     - 22.65 (3,888)
   * - registers behind a gate
     - 4.45 (4,305)
     - 6.51 (7,493)
   * - clock gates
     - 0.43 (189)
     - 1.28 (622)
   * - sink buffers
     - 19.93 (2,182)
     - 7.79 (2,134)
   * - tree buffers
     - 14.34 (916)
     - 10.50 (675)
   * - dummy loads and balancing chains
     - 4.75 (1,582)
     - 0.48 (63)
   * - macro clock buffers, ECO clock cells, hold cells
     - 0.49
     - 0.44
   * - other logic
     - 10.43
     - 9.90
   * - macros
     - 17.16
     - 17.15
   * - pads
     - 8.94
     - 8.93
   * - total
     - 117.29
     - 85.63

.. list-table:: Power by unit (mW), the largest
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.3
   * - clock tree (cells of no unit)
     - 36.80
     - 17.83
   * - core
     - 15.00
     - 11.27
   * - tx_m12
     - 10.49
     - 9.51
   * - rx_m12
     - 8.98
     - 5.68
   * - rx_drop
     - 4.87
     - 3.13
   * - counters
     - 4.09
     - 3.21
   * - rx_ds3_framer
     - 4.06
     - 3.42
   * - tx_writer
     - 2.39
     - 0.96
   * - each other unit (pad ring, macros' units, tx_m23 and the rest)
     - within 0.05 of release 1.3's
     - 

.. list-table:: Clock trees, clk_core (own report)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.3
   * - levels from the pad to a register, max / mean
     - 17 / 15.3
     - 10 / 8.8
   * - tree cells; clock gates
     - 4,600; 189
     - 3,255; 588
   * - insertion delay at slow, min / mean / max (ns)
     - 2.970 / 3.317 / 4.260
     - 2.138 / 2.633 / 3.127
   * - insertion delay at fast, min / mean / max (ns)
     - 1.229 / 1.365 / 1.847
     - 0.865 / 1.077 / 1.399
   * - spread over the registers, slow / fast (ns)
     - 1.289 / 0.618
     - 0.989 / 0.535
   * - clock network power, typical (mW)
     - 39.18
     - 19.86

clk_tb's network fell from 0.54 to 0.38 mW and clk_spi's from 0.031 to 0.023 mW. clk_spi's tree is deeper (13
levels against 5) behind its four new gates, and its registers spread over 0.94 ns at slow against 0.02 ns; the
sign-off's slack and clocks checks pass it. The own report's worst slew at the typical corner is 0.420 ns, at the
input of the leaf buffer ``clkbuf_leaf_610_core_clk_core_regs``; the sign-off's clock pin slew, which the
specification holds to 150 ps at the typical corner, is 117.8 ps at the register and macro clock pins.

.. list-table:: Timing, layout and checks
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.3
   * - setup at slow / typical / fast, func (ns)
     - +0.008 / +2.699 / +3.084
     - +0.118 / +2.600 / +2.899
   * - setup at slow / typical / fast, shift and capture (ns)
     - +9.782 / +13.661 / +15.645
     - +10.675 / +14.179 / +15.975
   * - hold at slow / typical / fast, every mode (ns)
     - +0.045 / +0.044 / +0.033
     - +0.117 / +0.071 / +0.033
   * - routed database before the ECO, setup at slow, WNS (TNS) (ns)
     - -0.550 (-5.942)
     - -0.027 (-0.030)
   * - routed database before the ECO, hold, worst corner (ns)
     - -0.247 (slow)
     - -0.007 (fast)
   * - ECO clock delay cells; sink buffers beside slow clock pins
     - 2; 0
     - 0; 6 (round 2)
   * - hold cells
     - 1,202
     - 1,399
   * - cells at synthesis (sign-off count); placed cells
     - 51,877; 78,925
     - 45,006; 68,055
   * - utilization (sign-off), cell area (um2)
     - 61.56%, 1,427,579
     - 57.97%, 1,293,134
   * - wire length (m), vias
     - 5.16, 568,638
     - 4.77, 501,002
   * - clock pin slew at typical (ps); port skew (ns)
     - 124.6; 0.981
     - 117.8; 0.626
   * - IR drop, static, at the workload's power
     - 1.06% (12.7 mV)
     - 0.77% (9.2 mV)
   * - DRC, LVS, antenna, router markers
     - 0, 25 of 25, 0, 0
     - 0, 25 of 25, 0, 0

The routed database before the ECO came within 0.03 ns of setup, against release 1.0's -0.550 ns, and its ECO needed
no clock delay cell: round 1 closed setup (+0.076 ns), round 2 added six sink buffers beside slow clock pins
(+0.118 ns), round 3 found nothing left, and round 4 split two clock nets over the fanout limit of 8 (a leaf net of ``clk_core`` with 9 loads and the
root of ``clk_spi``'s register tree with 16, three sg13g2_buf_16 in all) and put one sg13g2_dlygate4sd1_1 ahead of a
hold endpoint (``u_core/u_spi_slave.req_wdata[20]``, +0.030 to +0.104 ns before routing).

Hold cells rose from 1,202 to 1,399: the gated registers sit at other depths of the tree than the free ones they
exchange data with. They draw 0.21 mW.

The hand-off
------------

``make handoff HANDOFF_RELEASE=1.3 PAD_LIST_RUN=r34`` wrote 96 files, 432.7 MB, verdict PASS: the views with the SDC
of func, shift and capture, timing of each mode and corner on the hand-off netlist with the kit's Liberty (no
endpoint at or below zero slack), IR drop maps, power, DRC and LVS summaries, the pad list, and MBIST and scan shift
run again on its netlist (sha256 e9c2778d...). The manifest and excerpts are in ``runs/r34_handoff_1_3/``. The
layout picture is ``runs/r34_layout.png``.

What was not done
-----------------

- Releases 1.0 to 1.2 were not signed off again in this run: ``RELEASES=1.3`` leaves them on r29. ``make signoff``
  over all four releases has not been run as one run. From the measured steps it would take about 5 hours 3 minutes
  on 8 threads: r34's two flows (2:17), r29's ECO stages (0:13) and its three sign-off runs side by side (1:21),
  r34's sign-off (0:48), and the own checks of r29 (0:15) and r34 (0:09).
- The kit's extra DRC rules did not run in the release, as the sign-off command leaves them out of a release of over
  10,000 cells; they ran in r33 on the same layout and found no violation.
- Power recovery by downsizing after route was not tried. Nine tree buffers that drive nothing (0.018 mW together)
  stay in the layout.
