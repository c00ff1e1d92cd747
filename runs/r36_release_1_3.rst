r36: release 1.3 with the RTL and flow repairs, laid out and signed off
=======================================================================

r36 lays out release 1.3 with the RTL mends of rows C12 to C14 and the flow repairs of rows F14 to F17
(``doc/design_review.rst``), records its figures with ``--record`` and signs it off with ``--release``. It is the
signed-off layout of release 1.3 and replaces r34's, which predates the mends. It ran on 2026-12-28 (UTC) in one
checkout at 8 threads.

What ran
--------

.. code-block:: text

   make lp-gds lp-views THREADS=8                                 # 07:16 to 09:51, at commit be32b7f
   signoff run signoff/lodicule_m13_lp.toml -D flow=build/release_1_0/src/build/flow -D lp=build/lp --record \
       --only lock,design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals \
       --out build/signoff/r36_record -j 14                         # 10:16 to 10:35, at commit b8ea0b0
   make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=8 LP_SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release
                                                                  # 10:53 to 12:05, at b8ea0b0 with the record
   make handoff PAD_LIST_RUN=r36                                  # 15:26 to 15:32, in a new checkout of b8ea0b0

The flow ran from global route on. Synthesis, floorplan, power grid, placement, clock tree, repair and decap were
r35's databases (``runs/r35_release_1_3.rst``): their inputs' content was the same at commit be32b7f, so make
reused them. Commit be32b7f changed only the flow files of global route and the ECO (``flow/groute_edits.tcl``,
``flow/eco*.tcl``, ``flow/backend.mk``), and commit b8ea0b0 only the ``[[retimed]]`` entries of the sign-off
configurations and the design review. ``make signoff`` found release 1.3's flow and release 1.0's tree (commit
77d0ef8, built in r35 with r25's sha256) up to date, ran the power check of release 1.0, the sign-off of
lodicule_m13-lp with ``--release`` at 14 jobs, and release 1.3's own checks. The record run wrote the lp rows of
``runs/signoff.csv``, which the release run compared with. The hand-off ran in a later checkout of commit b8ea0b0
with the same build folder, after a stop of the machine's session.

Before the flow, the rtl check of the sign-off command was run alone (``--only rtl``) on r35's routed database and
synthesis with each form of the ``[[retimed]]`` entry, to find the one that release 1.3's netlist needs:

.. list-table:: rtl check on release 1.3's netlist by ``[[retimed]]`` entry
   :header-rows: 1

   * - entry
     - result
   * - none
     - fails: 81 registers, bits 7 to 9 of all 27 rx_m12 contexts (``ctx_q``), differ from the RTL
   * - the four merged bits ``s2_take[1]``, ``s2_lane_slot[3]``, ``s1_addr[0]``, ``s2_addr[0]``
     - fails on the same 81 registers: ``s2_take[1]`` matches no register of the netlist
   * - the four bits with whole ``s2_lane_slot``, or with their merge partners
     - fails on the same 81, or stops: a partner such as ``s2_ctx[22]`` matches no register of the RTL
   * - the whole buses ``s2_take``, ``s2_lane_slot``, ``s1_addr``, ``s2_addr`` (r34's entry)
     - passes
   * - ``s2_take`` alone (the 2-bit register)
     - passes in 290 s; the rtl check pairs the other three merged bits itself

Commit b8ea0b0 puts ``s2_take`` alone in all four configurations; only release 1.3's was run with it.

Run times
---------

.. list-table:: r36 on 8 threads, 2026-12-28 (UTC)
   :header-rows: 1
   :widths: 40 15 45

   * - step
     - ended
     - note
   * - global route with its repair
     - 07:53
     - 27 pad input diodes and the macro diodes placed; the fanout split left no net over 8 loads
   * - detailed route
     - 08:17
     - router violations 18,922 in the first pass, 0 at the end
   * - finish
     - 08:19
     -
   * - ECO rounds 1, 2, 3, 4
     - 08:51, 09:07, 09:26, 09:40
     - each a make stage of its own with its database in its folder
   * - final timing, GDS, views
     - 09:41, 09:49, 09:51
     - the views' check passed
   * - record run, 12 checks
     - 10:35
     - all pass
   * - power check of release 1.0
     - 11:02
     - 117.29 mW, r29's figure
   * - sign-off of lodicule_m13-lp, ``--release``, 14 jobs
     - 11:53
     - SIGNOFF PASS
   * - own checks of release 1.3
     - 12:05
     - all pass
   * - hand-off of release 1.3
     - 15:32
     - 97 files, 434.0 MB, verdict PASS

The flow from global route to the views took 2 hours 35 minutes, and ``make signoff`` 1 hour 12 minutes.

Results
-------

.. list-table:: Release 1.3's flow by stage, slow corner in func mode for setup, fast for hold, from the stage logs
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - synthesis (r35's)
     -
     -
     - 44,951 cells by the flow's count; the sign-off counts 45,016 (41,205 without buffers and ties)
   * - global route, after repair
     - -0.216
     - -0.011
     -
   * - routed, before the ECO
     - -0.122 (TNS -2.492)
     - -0.018
     - r35: -0.147 (TNS -3.797)
   * - after ECO round 1
     - -0.075 (TNS -0.457)
     - +0.022
     - 29 cells, 1,121 nets rerouted, one antenna round, 3 fanout buffers, 0 nets over fanout
   * - after ECO round 2
     - +0.009
     - -0.007
     - 22 clock edits, 40 nets
   * - after ECO round 3
     - +0.009
     - +0.025
     - 3 cells, 6 nets
   * - after ECO round 4 (final, the flow's extraction)
     - +0.022
     - +0.032
     - two clock nets split, setup sizing, two delay cells; 5 cells, 15 nets rerouted, 0 router violations

ECO round 4 split two clock nets over the fanout limit of 8 (``clknet_7_15__leaf_core_clk_core_regs`` with 9 loads
and the root of ``clk_spi``'s register tree with 16; three sg13g2_buf_16 in all), sized the setup paths under the
margin (31 endpoints, 3 pin swaps; +0.100 ns in its own session before the reroute), and put an sg13g2_dlygate4sd1_1
ahead of ``u_spi_slave.req_wdata[21]`` (hold +0.028 to +0.100 ns) and of ``u_add_fifo.storage[5][13]``'s scan
input (+0.025 to +0.106 ns), each within its setup guard. The fanout split after its reroute found no net over the
limit, where r35's repeated on two nets of ``rx_m12``: commit be32b7f resolves each load pin by its own name, and the
split stops the flow if a net keeps its count.

.. code-block:: text

   SIGNOFF PASS lodicule_m13-lp: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rtl          6 of 6 items passed, 2356 s
   PASS  antenna      1 of 1 items passed, 153 s
         note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut16mA, bondpad_70x70
   PASS  record       16 of 16 items passed, 0 s
   release 1.3 own checks passed

The report lists no check as not run. With the single ``[[retimed]]`` entry the rtl check proved 27 of 27 outputs,
11,394 of 11,394 registers' next states and 2,922 macro inputs equal to the RTL. The figures of the sign-off, with r34's beside them:

.. list-table:: Release 1.3, r36 against r34
   :header-rows: 1

   * - figure
     - r34 (before the mends)
     - r36
   * - power on the workload, typical corner, func mode
     - 85.63 mW
     - 86.48 mW (goal at most 100 mW)
   * - setup at slow / typical / fast, func (ns)
     - +0.118 / +2.600 / +2.899
     - +0.022 / +2.460 / +2.940
   * - setup at slow, shift and capture (ns)
     - +10.675
     - +10.560
   * - hold at slow / typical / fast, every mode (ns)
     - +0.117 / +0.071 / +0.033
     - +0.038 / +0.067 / +0.032
   * - cells at synthesis (sign-off count); placed cells
     - 45,006; 68,055
     - 45,016; 68,171
   * - utilization (sign-off); cell area (um2)
     - 57.97%; 1,293,134
     - 57.97%; 1,293,353
   * - hold cells; ECO clock cells (``eco_clock_*``)
     - 1,399; 6
     - 1,468; 22
   * - wire length (m), vias
     - 4.77, 501,002
     - 4.82, 502,937
   * - clock pin slew at typical (ps); port skew (ns)
     - 117.8; 0.626
     - 126.5; 0.842
   * - IR drop, static, at the workload's power
     - 0.77% (9.2 mV)
     - 0.82% (9.8 mV)
   * - mutants, all and control
     - 86.7%, 75.0%
     - 86.7%, 75.0%
   * - coverage, lines and branches
     -
     - 97.5%, 95.4%
   * - DRC, LVS, antenna, router markers
     - 0, 25 of 25, 0, 0
     - 0, 25 of 25, 0, 0

The power table by class, unit and clock is ``runs/r36_reports/power_release_1_3.rst``, with release 1.0's beside
it in ``power_release_1_0.rst``; the clock trees side by side are ``runs/r36_reports/clock_trees.rst``, the own clock
report ``own_clocks.txt`` and the floorplan and scan check of the final layout ``floorplan_final.txt`` (every item
passes: keep-out empty, utilization 51.34% at the floorplan and 58.33% final, macros, pads and chains of 1,421 to
1,423 flops). Power rose by 0.85 mW over r34's, by the own breakdown's classes: clock tree buffers +0.67 mW
(700 against 675, the three sg13g2_buf_16 of round 4 among them), hold cells +0.16 mW (1,468 against 1,399), other
logic +0.14 mW, sink buffers -0.15 mW, and every other class within 0.05 mW. ECO round 2's 22 clock cells are 14
skew cells ahead of clock pins of ``tx_writer``'s write pointer (five sg13g2_dlygate4sd1_1 and nine sg13g2_buf_1),
where the worst setup path of the layout still ends (``write_region[1]`` to ``wr_ptr[404]``, +0.022 ns), and eight
sg13g2_buf_2 beside slow clock pins.

The hand-off (``runs/r36_handoff_1_3/``) reran MBIST (ID 0x4D130102) and scan shift through the eight chains on its
netlist (sha256 2eda3b54...), and timing of each mode and corner on that netlist found no endpoint at or below zero
slack. The final database has sha256 c74376b5... and the final netlist dd90e4c0.... The layout picture is
``runs/r36_layout.png``.

After the release run
---------------------

Commit 945dded added an antenna check of the GDS to release 1.3's own checks, since the sign-off's check reads gate
areas from the LEF and the kit's I/O LEF gives none for ``c2p``. It runs a stricter copy of the kit's KLayout deck,
made at run time, in which a diode counts for a layer only when the layers up to it join it, and it reads the pad
cells' own gates and diffusion. Run alone on r36's GDS (``make own-lp-antenna-gds ANTENNA_GDS_THREADS=6``, 16:24 to
17:11), it passed (``runs/r36_reports/antenna_gds.txt``): no marker in the 79 pad cells, no marker of any rule but the
metal ratio, and one net, the input of ``u_core/u_tx_m12/fanout4340`` (two gate shapes), at a cumulative Metal4 ratio
of 200.52 against the kit's 200, inside the 220 that the sign-off command's notes on that deck let stand. The
sign-off's antenna check passes that net. Its cases, built from the kit's GDS, showed why the pads carry no marker:
the ``c2p`` net inside sg13g2_IOPadOut16mA joins 3.66 um2 of gate and 4.50 um2 of diffusion, which the deck counts as
a diode, so a 100 x 100 um plate on ``c2p`` passes, while the same plate on an sg13g2_buf_1 input fails at a ratio of
55,341 and passes with an sg13g2_antennanp beside it. CI ran commit 945dded in a clone with an empty HOME and build
folder at the lowest priority: 15 of 15 steps passed in 26 minutes.

The release run's DRC ran the kit's 591 main rules, since the sign-off command leaves the extra rules out of a release
of over 10,000 cells. ``signoff run signoff/lodicule_m13_lp.toml --only drc --out build/signoff/r36_drc_extra -j 8``
(no ``--release``) on the same GDS ran all 863 rules from 15:58 to 17:58 and found no violation. Like the release run,
it does not check inside the kit's macros and pad cells, and leaves out 888 markers where a bond pad meets its I/O
cell.

What was not done, and what is known
------------------------------------

- The sign-off's antenna check does not see the 27 inputs of the output pads (``c2p`` of sg13g2_IOPadOut16mA),
  whose LEF gives no gate area. Each has a diode beside it on the core edge, so their nets are protected but not
  measured by the sign-off; the own GDS check above stands in for them. The SRAM macros' LEFs give gate areas, and
  the sign-off's check judges their inputs. The own check's pad cell item has not been seen to fail, since no case
  puts a marker inside a pad.
- ``[[retimed]]`` names the whole 2-bit ``s2_take``, so the logic that its bit 0 feeds rests on the random runs, not
  on the proof. The configurations of releases 1.0 to 1.2 carry the same entry. Release 1.0's netlist (commit
  77d0ef8's tree, shared by release 1.1) has the same four merges (``make check-merges`` on it) and passes the rtl
  check alone with that tree's configuration given ``s2_take`` as its only ``[[retimed]]`` register (11,391 of
  11,391 registers in 231 s, ended 18:04); release 1.2's configuration was not run with it.
- The flow's own timing gives no parasitics to two nets whose names hold a slash (``clone_1_u_core/_18217_`` and
  ``clonenet_1_u_core/_08891_``, OpenSTA's STA-1650); the sign-off's parasitics check found every loaded net
  annotated.
- The flow counts 44,951 cells at synthesis, the sign-off 45,016, with the same netlist.
- Five clock tree nets drive nothing (three of ``clk_core``, two of ``clk_tb``).
