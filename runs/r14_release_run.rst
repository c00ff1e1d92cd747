Run r14: clock pin slew read at the typical corner, and a hold round after the clock edits
==========================================================================================

r14 is ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--record`` in the release clone. Every stage up to
the routed checkpoint was r12's, as in r13; the run redid the ECO and everything after it. Two changes to the ECO
(``flow/eco.tcl``, ``flow/eco_clock.tcl``), from trial t15 (``runs/r13_release_run.rst``):

* Round 2 reads the typical corner in func mode on the nominal extraction, and gives the register clock pins of one
  net over 140 ps there (10 ps under the specification's 150 ps) a ``sg13g2_buf_2`` beside them. r13 aimed at
  0.20 ns at the slow corner and left pins at 148.41 ps.
* Round 3 repairs hold on the extraction of round 2's result, since round 2's guard reads its new nets without
  parasitics (in t15 it read a gain of 0.015 ns of hold where the extraction gave a loss of 0.066 ns).

Stage by stage
--------------

Timing is the flow's at the slow corner in func mode on each round's own extraction; hold is the worst scene.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - notes
   * - ECO round 1
     - -0.106
     - -0.606
     - +0.029
     - as r12 and r13
   * - ECO round 2
     - +0.024
     - 0
     - -0.034
     - r13's nine delay cells ahead of 15 clock pins, and three sink buffers: ``slips_waiting[3]`` (231 ps typical)
       and three ``read_q`` registers on each of two gated leaves of ``u_tx_m12`` (141 to 148 ps); 12 cells new,
       0 router violations. Hold missed on two scan inputs behind the first ``read_q`` buffer, as in t15
   * - ECO round 3 (final)
     - +0.024
     - 0
     - +0.031
     - 4 hold buffers; 4 cells new, 2,114 nets rerouted (the spares' tie nets among them), no antenna round,
       0 router violations

Sign-off
--------

Figures are from the whole run of r14, which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - r13 (whole run)
     - r14 (whole run)
   * - setup WNS, func slow
     - +0.024 ns
     - +0.024 ns (typical +2.842 ns, fast +3.171 ns; shift slow +8.686 ns)
   * - hold, worst scene
     - +0.029 ns (func slow)
     - +0.031 ns (shift fast 0.0306; func slow 0.0307, func fast 0.0311)
   * - clocks
     - 148.41 ps at the typical corner, 0 of 11,353 pins over 150 ps
     - 124.05 ps at the typical corner (``u_tx_m12`` ``store_word[80]``), 0 of 11,353 pins over 150 ps
   * - routing
     - top_layer only (a 'tool:' row), signoff 1.6d
     - top_layer only (a 'tool:' row), signoff 1.6d; 0 router violations
   * - drc, lvs
     - 0 violations (3,923 s); 25 of 25
     - 0 violations (4,238 s); 25 of 25
   * - electrical, gatesim, antenna, parasitics
     - 19 of 19, 12 of 12, 0 nets, 3 of 3 corners
     - the same
   * - power, ir
     - 115.6 mW, 1.06% (12.7 mV)
     - 115.6 mW, 1.06% (12.7 mV), limit 1.6%
   * - bench, coverage, mutants
     - 134.217 Mb/s, lines 97.5%, branches 95.3%, mutants 86.7% and 80.0%
     - the same figures
   * - lock, design, size, equiv, rtl, structure, crossings, placement, grid, macros, corners, sdc, constrained,
       exceptions, goals
     - pass
     - pass

.. code-block:: text

   SIGNOFF OPEN lodicule_m13 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels,
   faults, record

The project's own checks in the same ``make signoff`` passed: utilization 61.55% of the final layout (52.64% at the
floorplan), decap 321.5 pF in 10,064 cells, spare cells 2.69% (2,106 of 78,260 instances) with a reach of 193.5 um,
eight scan chains of 1,418 and 1,419 flops shifted, the MBIST run on the final netlist with both faulted ports
found, no unknown control output in the four-state run, and the clock table (skew of ``clk_core`` 1.508 ns at the
slow corner over all 10,741 sinks, the macros 0.138 ns ahead of the registers' mean).

What is left
------------

* routing top_layer stays a 'tool:' row: the 65 signal ports lie in the TopMetal2 bond pads of their pad cells, and
  the check counts them as nets above Metal5. Retried in this whole run with signoff 1.6d, with the same result.
* Thin timing margins, both passing: setup +0.024 ns at func slow and hold +0.031 ns. Clock pin slew now leaves
  26 ps (124.05 ps against 150 ps).
* Tree buffer inputs reach 0.742 ns at the slow corner (``clkbuf_leaf_999``'s input), as in r13; no limit holds
  them (no clock-path slew limit in the SDC; the sign-off check reads register clock pins), and they are within
  Liberty's limits.
* Round 2's guard still reads new nets without parasitics; round 3 mends the hold that this misjudges, and the
  sign-off run is what assures the result. Round 3 repairs hold only: a setup loss from round 2's edits would stand
  until the next run.
