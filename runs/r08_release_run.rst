r08: the release run, from a clean checkout to a whole sign-off run
===================================================================

r08 is ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone with an empty build
folder. It rebuilt every stage from synthesis to the GDS and the views, then ran ``signoff run`` whole, in both
modes at all three corners, and the project's own checks. The frozen RTL and the floorplan of r07 are unchanged.
New since r07 are the ECO stage on the extracted layout, the fill of ``flow/gds.py``, the clock tree settings and
the repair margins.

Two commits landed while the run was under way, each touching only files that no stage had read yet. The fill
(``flow/gds.py``) came in before the GDS stage. The ECO stage lost its setup buffering before it started (see
below). Because every stage is redone when the content of its inputs changes, the clone at its final commit holds
exactly what a fresh build of that commit gives.

The first pass (r08a) ended at 09:20 with one defect that only the project's own checks saw: ``remove_fillers`` in
the ECO stage had also taken the 10,295 decap cells, and check-decap failed with 0.0 pF against 300. The ECO now
removes only the plain fill, and ``make signoff`` was run again in the same clone. It redid the ECO, the GDS, the
views, the sign-off run and the own checks. Nothing before the ECO changed.

Stage by stage
--------------

Times are from the file dates of the checkpoints, on 8 threads. Timing is the flow's, at the slow corner in func
mode. Before the ECO it uses the estimates, and from the routed layout on it uses the extraction, which gives
sign-off's figures to the picosecond.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - notes
   * - synthesis to placement
     - 3
     - -0.001
     - -0.001
     - -0.566
     - ideal clocks, as r07
   * - clock tree
     - 1
     - -1.142
     - -82.3
     - -1.940 (shift)
     - no clock buffer drives more than 8 (r07: clk_spi's root 32)
   * - repair after the tree
     - 9
     - -0.436
     - -15.2
     - -0.042 (shift)
     - 984 hold cells, 16,097 um2
   * - global route, after repair
     - 11
     - -1.196
     - -81.8
     - +0.012
     - no overflow
   * - detailed route
     - 21
     -
     -
     -
     - 21,474, 3,639, 3,056, 22, 8, 8, then 0 violations
   * - routed, extracted
     - 1
     - -2.559
     - -407.4
     - -0.086 (shift)
     - before the ECO
   * - ECO, extracted (rerun)
     - 30
     - -1.866
     - -52.2
     - +0.034
     - 637 cells new or moved, 1,664 nets rerouted, one antenna round, 0 violations; r08a gave -1.822 ns
       without the decap cells
   * - GDS
     - 4
     -
     -
     -
     - Activ 38.9%, GatPoly 17.5%, Metal2 38.3% (sparsest window 27.2%)

Global routing's estimate read 1.4 ns better than the extraction in r07 and still does here (-1.196 against
-2.559 ns). The gap sits on a few hundred long nets. A single weak gate drives 1 to 2 mm of wire, mostly logic
that the placer put in the channels between the macros of the west stack. On the extracted layout, the
a21oi_2 ahead of ``push_bits[0]`` drives 341 fF where the placement estimate gave 192 fF. The ECO's setup repair
sizes such drivers on the extracted wires. A first version also let repair_design buffer them. On r07 those
buffers were timed by a wire load model until the next extraction, routed at up to 4 ns of slew, and cost
0.65 ns, so the ECO now sizes and swaps pins only.

Sign-off
--------

Figures are from the whole run of the rerun (r08), which ended SIGNOFF OPEN: 24 checks passed and every miss
stands in ``signoff/pending``. The run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - r07 (groups)
     - r08 (whole run)
   * - setup WNS, func slow
     - -2.234 ns, 1,528 endpoints, TNS -1,041 ns
     - **-1.866 ns**, 113 endpoints, TNS -52.2 ns
   * - hold WNS
     - -0.098 ns, 21 endpoints
     - +0.034 ns (shift fast)
   * - electrical
     - 1 of 19
     - **11 of 19**: 32 pins over 2.5 ns of slew, 10 buffers over 600 fF
   * - clocks
     - 307 ps, 414 pins
     - **398 ps at the typical corner, 102 pins** (limit 150 ps)
   * - parasitics
     - 3 spare tie nets
     - **the same 3 nets**, also after the ECO routed them again
   * - antenna
     - 28 nets
     - 0 nets
   * - routing
     - top_layer only
     - top_layer only (a 'tool:' row)
   * - drc, lvs
     - not run on r07 (r05: density rules only)
     - **drc 3 of 3, 0 violations**, lvs 25 of 25
   * - gatesim
     - not run
     - 12 of 12, synthesized and final netlists, from three random starts and all ones
   * - power, ir
     - 102.4 mW, 0.97%
     - 112.9 mW, 1.05% (12.6 mV), limit 1.6%
   * - bench, coverage, mutants
     - pass
     - pass: 134.217 Mb/s, lines 97.5%, branches 95.3%, mutants 86.7% and 80.0%
   * - lock, design, size, equiv, rtl, structure, crossings, placement, grid, macros, corners, sdc, constrained,
       exceptions, goals
     - pass
     - pass

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.8655 ns (at least 0), u_core/u_tx_m12/s2_ds3[0]$_DFF_PN0_/Q to
        u_core/u_tx_m12/push_bits[0]$_DFF_PN0_/D; 113 of 24388 endpoints miss, by 52.2 ns in all
   fail slew/func/typ_1p20V_25C: 397.96 ps (at most 150),
        u_core/g_sts_add_fifo[0].u_fifo.g_w_ptr_sync[4].u_sync.meta_q$_DFF_PN0_/CLK; 102 of 11353 pins over
   SIGNOFF OPEN lodicule_m13 (not signed off): 24 passed; open: routing, parasitics, slack, clocks, electrical

r08a ended SIGNOFF FAIL only because the hold and antenna rows of ``signoff/pending`` were still in place when it
read them. Both checks passed there too, and both rows are gone.

The project's own checks on r08 all pass: scan shift through all eight chains (1,418 and 1,419 flops, 256 bits
each at 25 MHz), the four-state run (no unknown control output), MBIST on the netlist, utilization (52.64% at the
floorplan, 60.28% final), decap (10,295 cells, 328.4 pF), spares (2,106 cells, 2.82%, reach 193.9 um) and the
clock report. On r08a check-decap had failed with 0.0 pF, which led to the ECO fix above.

Misses by class
---------------

Timing
  Setup misses by 1.87 ns on 113 endpoints. They are tx_m12's DS2 bit build and the read enables of the rx stores (from rx_drop's
  tributary scan) and tx_m12 paths with long single-gate nets. The next step is buffering in the ECO, with a
  second extraction after it, and keeping logic out of the macro channels.

Electrical
  Slew and capacitance misses are on the same long nets, which repair before routing saw shorter.

Clocks
  The typical-corner clock slew limit of 150 ps is missed on 102 pins, down from 414. The buf_8 leaves helped.
  The worst pins are synchronizers and FIFO flops of the clk_tb tree near the north edge.

Parasitics
  Three spare clusters each keep a group of pins, on two abutting spare cells, that the extraction finds
  unjoined to the tie cell. The router reports no open. This was not resolved in this session.

Not run or not settled
  The random-start RTL run ``+test=resets`` with seed 1 (see ``tb/README.rst``). Timing-driven global placement,
  tried once on r07's placement, changed nothing (placed WNS -4.163 ns either way) and was not followed up.
