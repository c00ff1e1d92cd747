r31: release 1.3's first layout
===============================

r31 is the first layout of release 1.3: release 1.2's function (the copy of ``make plm-src``) synthesized with clock
gates and given a clock tree for power, on release 1.0's die, pad ring, floorplan, macro places and power grid. It
draws 86.0 mW on the workload, against release 1.0's 117.3 mW and the goal of 100 mW, with setup met at +0.141 ns.
It is not signed off: the sign-off of its final layout fails the clocks check on the port skew of the shift and
capture clocks, for the reason and with the fix given below.

What ran
--------

#. ``make lp-gds`` in build/lp at 8 threads (``lp/lp.mk``): synthesis by ``lp/synth.tcl``, release 1.0's floorplan,
   grid and placement scripts, the tree of ``lp/cts.tcl``, and release 1.0's repair, routing and ECO rounds.
   Synthesis, placement and tree as of commit 4764349 (1 hour 40 minutes from the tree to the GDS).
#. ``signoff run signoff/lodicule_m13_lp.toml`` on a copy of the final layout after ECO round 3 (the first run).
#. ECO round 4 (``flow/eco_hold.tcl``) for the misses that the first run found, then ``make lp-gds`` again from the
   routed database through all four ECO rounds, at commit 53b89c6. Rounds 1 to 3 gave the same figures as the first
   time.
#. ``signoff run signoff/lodicule_m13_lp.toml`` on that final layout (the second run).

The layout
----------

Synthesis gave 44,918 cells (41,201 without buffers and ties) and 622 clock gates, 189 of the RTL's and 433 new ones
over 3,202 registers, against release 1.0's 51,812 cells. The hold muxes that the gates replace took 6,900 cells and
5.6% of the cell area with them. The new gates' test enables are on ``test_mode``.

The tree builder built the three root trees only: 1,091 buffers (779 sg13g2_buf_2 leaves, 128 buf_8 and 188 buf_16),
with no dummy loads. ``lp/cts.tcl`` built the 609 gated trees itself, with 1,544 buffers, moved 91 late gates to
earlier taps and put 64 buffers ahead of early ones (release 1.0: 243). The registers' mean clock arrival is
2.79 ns at the slow corner (release 1.0: 3.22 ns).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, func slow (ns)
     - hold WNS (ns)
     - release 1.0 (r25), setup / hold (ns)
   * - repair
     - -0.170
     - -0.281 (shift)
     - -0.341 / -0.060
   * - global route, end (no overflow)
     - -0.204
     - +0.032
     - -0.229 / +0.010
   * - routed database before the ECO, extracted
     - -0.326 (TNS -0.326, one endpoint)
     - -0.152
     - -0.550 (TNS -5.942) / -0.247
   * - after ECO round 1
     - +0.154
     - -0.201
     -
   * - final, after round 3
     - +0.141
     - -0.201
     - +0.008 / +0.033

Detailed routing ended with no violation after five iterations. ECO round 2 added 9 buffers beside slow register
clock pins and no clock delay cell (release 1.0: 2 delay cells, ``eco_clock_*``).

The first sign-off run
----------------------

Power is 86.01 mW, and the locked goal of at most 100 mW passes. By class (``lp/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (mW)
     - release 1.3 (mW)
   * - registers that no gate feeds
     - 36.35 (7,076)
     - 22.65 (3,874)
   * - registers behind a gate
     - 4.45 (4,305)
     - 6.51 (7,507)
   * - clock gates
     - 0.43 (189)
     - 1.29 (622)
   * - sink buffers
     - 19.93 (2,182)
     - 7.63 (2,131)
   * - tree buffers
     - 14.34 (916)
     - 10.78 (577)
   * - dummy loads and balancing chains
     - 4.75 (1,582)
     - 0.54 (71)
   * - macro clock buffers, ECO clock cells, hold cells
     - 0.49
     - 0.58
   * - other logic
     - 10.43
     - 9.95
   * - macros
     - 17.16
     - 17.15
   * - pads
     - 8.94
     - 8.93
   * - total
     - 117.29
     - 86.01

The estimate of r30 was about 81 mW. The tree buffers fell less than estimated (10.8 mW against about 7), because
the tree builder still put sg13g2_buf_16 on the upper levels.

The run passed lock, design, bench, structure, placement, antenna, crossings, grid, parasitics, corners, frozen,
coverage, constrained, sdc, exceptions, power, LVS, routing, IR (drop below release 1.0's, at 86 mW) and macros,
and failed four checks:

- electrical: two clock nets over the fanout limit of 8, the root of ``clk_spi``'s tree with 16 tree buffers and
  ``clkbuf_5_23_0_core_clk_core`` with 9 loads (rows F9 of ``doc/design_review.rst``);
- slack: hold of ``u_core/u_rx_drop/out_data[9]`` at its scan input, -0.201 ns at the slow corner, a scan path
  from an early register into a late gated tree that round 3's ``repair_timing`` left (RSZ-0064);
- clocks: the lockup latch ``scan_lockup_7_2`` at 197.79 ps at the typical corner (row F10), and the port skew of
  the shift and capture clocks, 1.84 ns against 1.2 ns, 27 of 67 port registers over (row F8);
- equiv: 11,321 registers differed, because the single ``[[inserted]]`` entry at the synthesis stage left scan_en
  free against the synthesized netlist (row F11). With two entries, ``--only equiv`` passes 6 of 6.

Round 4 and the second sign-off run
-----------------------------------

Round 4 split the two nets (``eco_clksplit_*``), buffered the slow clock pins (``eco_sinkbuf_*``) and put one
sg13g2_dlygate4sd2_1 ahead of the scan input, which read +0.092 ns of hold before routing.
Rounds 1 to 3 of the second make run gave the first run's figures to the picosecond. After round 4 the final timing
reads setup +0.141 ns at the slow corner in func mode and hold +0.020 ns at the fast corner (+0.027 ns slow), in
func and shift, with no router violation.

The second sign-off run (``build/signoff/lodicule_m13-lp``, without ``--release``) passed slack (57 of 57, every
mode and corner, capture too), electrical (28 of 28), equiv (6 of 6, compared with scan_en and test_mode at 0),
frozen, crossings, grid, antenna, placement, parasitics, corners and the constraint checks. The clocks check passes
the clock pin slew and fails only the port skew of the shift and capture clocks: 1.84 ns against 1.2 ns, the
register ``u_core/u_ds1_drop_if.ds1_drop_trib[3]`` at 4.384 ns against a mean of 2.544 ns at the slow corner, 27 of
67 port registers over. In those modes the core clock reaches the telecom bus tree through the test clock mux
``u_core/u_clk_tb_mux``, which the tree builder hung at a leaf of the core tree (2.11 ns), then the bus tree
(0.94 ns) and, for the DS1 drop registers, their gate and its buffer (1.17 ns). Release 1.0's deeper core tree put
its mean port register 0.7 ns later, which kept the same structure inside the limit.

Power of the final layout is 86.03 mW (the first run's 86.01 mW, plus round 4's nine cells). The breakdowns of both
releases and the two clock trees side by side are in ``runs/r31_reports/`` (``make own-lp-power``, with release 1.0's
files from r29's build folder). For ``clk_core``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.3
   * - levels from the pad to a register, max / mean
     - 17 / 15.3
     - 10 / 8.8
   * - tree cells (gates, buffers, loads)
     - 4,600
     - 3,187
   * - wire capacitance, slow (pF)
     - 114.7
     - 119.9
   * - insertion delay at slow, min / mean / max (ns)
     - 2.970 / 3.317 / 4.260
     - 2.123 / 2.631 / 3.543
   * - insertion delay at fast, min / mean / max (ns)
     - 1.229 / 1.365 / 1.847
     - 0.865 / 1.074 / 1.445
   * - spread over the registers, slow (ns)
     - 1.289
     - 1.420
   * - clock network power, typical (mW)
     - 39.18
     - 20.05

The tree has more wire than release 1.0's, most of it in the gated trees, which toggle on 3% of the cycles. Seven
tree nets (six of ``clk_core``, one of ``clk_tb``) drive nothing: leaf buffers whose loads all moved to other taps.
They cost about 3 uW each and are left for the next layout. Hold repair put in 1,757 hold cells, more than release
1.0's 1,202, although they draw only 0.36 mW: the gated registers' spread of arrival makes more short paths.

The project's own checks on the final layout pass: decap, spares, routing layers, clocks (func, shift and capture,
slews reported and not held), utilization, the four-state run on the copy, scan shift through every chain, MBIST
with ID 0x4D130102, and the pad list, which equals release 1.0's. The pad list check fails, as it must, on a copy of
release 1.0's database with two north pads swapped.

The second layout
-----------------

Commit be81538 changes three settings for the next layout: the test clock muxes take the core clock from the tap of
the core tree whose arrival balances the registers behind them with the free ones, the DS1 drop interface keeps its
hold muxes (its enables are high on 52% of the cycles, so its gate saved nothing), and each gate that drives more
than one buffer gets an sg13g2_buf_8 beside it. Its flow had reached the ECO when this record was written. On its
routed database with the first ECO round's extraction, the project's clock report reads the shift clock's arrivals
at 1.920 to 3.307 ns at the slow corner (mean 2.644), against 2.123 to 4.632 ns in r31's final layout, so the port
skew should come under the limit. Run r32 (``runs/r32_release_1_3_second_layout.rst``) took it to the end: the
clocks, slack and electrical checks of its final layout pass.

What was not done
-----------------

- The record run with ``--record`` and the release run of the four releases from a clean checkout.
- Release 1.0 was not rebuilt after the shared flow files changed (variables in ``flow/flow.mk`` and
  ``flow/backend.mk``, ECO round 4 in ``flow/eco.tcl``, which release 1.0 does not run), so its sha256 regression is
  still to be shown.
- The hand-off of release 1.3, and power recovery by downsizing after route.
