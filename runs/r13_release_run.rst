Run r13: clock edits as a second ECO round
==========================================

Trial t14: clock edits on r12's final layout
--------------------------------------------

r12's final layout missed setup on 13 endpoints at func slow, by up to 0.106 ns (TNS -0.606 ns), and left one
register clock pin at 230.5 ps at the typical corner (limit 150 ps). Its extracted paths, read at the slow, typical
and fast corners in both modes on the sign-off command's parasitics:

* Ten of the 13 endpoints are read pointer registers of ``u_rx_drop`` (``rd_ptr[65..69]`` and ``rd_ptr[85..89]``),
  two are write pointer registers of ``u_rx_m12`` (``wr_ptr[359]``, ``wr_ptr[364]``) and one is the read enable
  ``B_MEN`` of ``u_rx_store0``. Each is captured by a clock that reaches it early (``rd_ptr[86]``: 2.86 ns against
  the launch register's 3.51 ns). Paths from these registers had 1.44 to 2.09 ns of setup to spare at the slow
  corner, and paths into them 0.195 to 0.36 ns of hold at the fast corner (the scan inputs in both modes).
* The pin over the slew limit, ``u_tx_m12`` ``slips_waiting[3]``, is the far load of ``clknet_split_59``, 351 um
  of wire from a ``sg13g2_buf_8`` to this register and two tree buffers beside it; those three loads read 0.229 to
  0.231 ns at the typical corner and the driver's near loads 0.142 ns.
* Round 1 of the ECO had read +0.104 ns of setup in its own session after sizing; the rerouted, re-extracted
  layout gave -0.106 ns. Edits judged in that session would not see these misses.

The clock edits (``flow/eco_clock.tcl``) therefore run as a second ECO round on the final layout, on its own
extraction. A delay cell goes ahead of the clock pins of the missing endpoints on one clock net, tried from
``sg13g2_buf_1`` (0.08 ns at the slow corner) to ``sg13g2_dlygate4sd1_1`` (0.18 ns slow, 0.07 ns fast), and is kept
only while hold into the delayed registers stays at 0.03 ns or more and setup from them at 0.05 ns or more. A
register clock pin over 0.20 ns at the slow corner gets an ``sg13g2_buf_2`` of its own beside it, under the same
guard.

Trial t14 ran round 2 alone on r12's final database (8 threads): five delay cells and four ``buf_1`` ahead of 15
clock pins (the four clock pins of ``u_rx_store0`` move together), and two sink buffers (``slips_waiting[3]``, and
``store_word[80]`` at 0.216 ns slow, 126 ps typical). Routing: 11 cells changed, 0 router violations, no antenna
round. The flow's final timing read +0.024 ns of setup at func slow (TNS 0) and +0.029 ns of hold. The sign-off
command on t14's database (``signoff run --only lock,parasitics,slack,clocks,electrical``) passed every slack,
clock and electrical item; its only failures were the two pending rows with nothing left under them, which this
change removes.

The release run
---------------

r13 is ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--record`` in the release clone at the commit that
added the second ECO round. Every stage up to the routed checkpoint was r12's (their inputs had not changed, so
``make`` kept them); the run redid the ECO, both rounds, and everything after it. Round 1 repeated r12's ECO step
for step (111 cells resized, 53 hold buffers, the same slew fix, -0.106 ns on its re-extraction), and round 2
repeated trial t14's edits (``reports/eco_clock.txt``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - notes
   * - routed, extracted
     - -0.528
     - -37.6
     - -0.155 (slow)
     - as r12
   * - ECO round 1, extracted
     - -0.106
     - -0.606
     - +0.029
     - as r12: 161 cells new, moved or resized, 2,547 nets rerouted, two antenna rounds, 0 router violations
   * - ECO round 2, extracted (final)
     - +0.024
     - 0
     - +0.029
     - 5 ``dlygate4sd1_1`` and 4 ``buf_1`` ahead of 15 clock pins, 2 sink buffers; 11 cells new, 2,128 nets
       rerouted (the spares' tie nets among them), no antenna round, 0 router violations

The eleven clock edits, with the slacks that round 2 read before routing them:

.. list-table::
   :header-rows: 1

   * - net
     - cell
     - clock pins
     - setup at the ends (ns)
     - hold into the registers (ns)
   * - ``clknet_leaf_1180``
     - ``dlygate4sd1_1``
     - ``u_rx_drop`` ``rd_ptr[86]``
     - -0.106 to +0.082
     - 0.219 to 0.134
   * - ``clknet_leaf_1181``
     - ``dlygate4sd1_1``
     - ``rd_ptr[69]``, ``rd_ptr[89]``
     - -0.093 to +0.109
     - 0.224 to 0.139
   * - ``clknet_leaf_1174``
     - ``dlygate4sd1_1``
     - ``rd_ptr[68]``, ``rd_ptr[88]``
     - -0.081 to +0.119
     - 0.207 to 0.119
   * - ``clknet_leaf_1179``
     - ``dlygate4sd1_1``
     - ``rd_ptr[85]``
     - -0.064 to +0.123
     - 0.192 to 0.108
   * - ``clknet_leaf_1175``
     - ``dlygate4sd1_1``
     - ``rd_ptr[67]``, ``rd_ptr[87]``
     - -0.053 to +0.147
     - 0.217 to 0.123
   * - ``clknet_leaf_1178``
     - ``buf_1``
     - ``rd_ptr[65]``, ``rd_ptr[66]``
     - -0.040 to +0.058
     - 0.239 to 0.196
   * - ``clknet_8_156_0``
     - ``buf_1``
     - ``u_rx_m12`` ``wr_ptr[364]``
     - -0.039 to +0.052
     - 0.279 to 0.243
   * - ``macro_clkbuf_u_core_u_rx_store0_u_macro_net``
     - ``buf_1``
     - ``u_rx_store0`` A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK
     - -0.032 to +0.173
     - 0.248 to 0.159
   * - ``clknet_leaf_917``
     - ``buf_1``
     - ``u_rx_m12`` ``wr_ptr[359]``
     - -0.008 to +0.081
     - 0.234 to 0.198
   * - ``clknet_split_59``
     - ``buf_2`` (slew)
     - ``u_tx_m12`` ``slips_waiting[3]``
     - 
     - 0.087 to 0.131
   * - ``clknet_split_60``
     - ``buf_2`` (slew)
     - ``u_tx_m12`` ``store_word[80]``
     - 
     - 0.217 to 0.174

Setup from the delayed registers stayed at 1.27 ns or more.

Sign-off
--------

Figures are from the whole run of r13, which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - r12 (whole run)
     - r13 (whole run)
   * - setup WNS, func slow
     - -0.106 ns, 13 of 24,387 endpoints, TNS -0.606 ns
     - +0.024 ns (typical +2.837 ns, fast +3.171 ns; shift slow +8.686 ns)
   * - hold, worst scene
     - +0.029 ns
     - +0.029 ns (func slow; func fast +0.031 ns, shift fast +0.030 ns)
   * - clocks
     - 230.5 ps at the typical corner, 1 of 11,353 pins
     - 148.41 ps at the typical corner (``u_tx_m12`` ``g_ds2[19].g_ds1[2].read_q[3]``), 0 of 11,353 pins over 150 ps;
       port skew within its limits
   * - electrical
     - 19 of 19 items (after the pending row was removed)
     - 19 of 19 items
   * - routing
     - top_layer only (a 'tool:' row), signoff 1.6d
     - top_layer only (a 'tool:' row), signoff 1.6d; 0 router violations
   * - drc, lvs
     - 0 violations (4,295 s); 25 of 25
     - 0 violations (3,923 s); 25 of 25
   * - gatesim, antenna, parasitics
     - 12 of 12, 0 nets, 3 of 3 corners
     - 12 of 12, 0 nets, 3 of 3 corners
   * - power, ir
     - 115.5 mW, 1.06% (12.7 mV)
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

The project's own checks in the same ``make signoff`` passed: utilization 61.54% of the final layout (52.64% at the
floorplan), decap 321.5 pF in 10,064 cells, spare cells 2.69% (2,106 of 78,255 instances) with a reach of 193.5 um,
eight scan chains of 1,418 and 1,419 flops shifted, the MBIST run on the final netlist with both faulted ports
found, no unknown control output in the four-state run (6,913 samples), and the clock table (skew of ``clk_core``
1.508 ns at the slow corner over all 10,741 sinks, the macros 0.137 ns ahead of the registers' mean).

What is left
------------

* routing top_layer stays a 'tool:' row: the 65 signal ports lie in the TopMetal2 bond pads of their pad cells, and
  the check counts them as nets above Metal5. Retried in this whole run with signoff 1.6d, with the same result.
* Thin margins, all passing: setup +0.024 ns at func slow, hold +0.029 ns, and register clock pins up to 148.41 ps
  at the typical corner against 150 ps. The pins near the limit (``u_tx_m12`` ``read_q`` registers of two DS1
  slots, 147 to 148 ps) read 0.184 to 0.192 ns at the slow corner on r12's layout, whose clock nets r13 keeps,
  under round 2's 0.20 ns aim, so the ECO leaves them; a later reroute of their nets could take them over.
* The clock table of the own checks reports the slew at every tree pin, not only at register clock pins: tree buffer
  inputs reach 0.742 ns at the slow corner and 0.609 ns at the typical corner (``clkbuf_leaf_999``'s input). No
  limit holds them, since the SDC sets no clock-path slew limit and the sign-off check reads register clock pins;
  they are within Liberty's limits (electrical passes).
* Five of the clock edits are delay cells (``dlygate4sd1_1``) in clock paths; their delay varies more with the
  corner than a buffer's (0.18 ns slow, 0.07 ns fast), which the guard read at both corners in both modes.
* Round 2's guard reads each new net without extracted parasitics. r13's edits passed hold and setup at sign-off,
  but trial t15 (below) showed the guard reading a sink buffer's effect on hold as a gain of 0.015 ns where the
  extraction gave a loss of 0.066 ns; only the sign-off run, not the guard, assures the result.

Trial t15: the sink-slew aim read at the typical corner
-------------------------------------------------------

After r13, round 2 was run once more alone on r12's final database (the input that r13's round 2 had), with the
sink-slew test read where the specification sets the limit: the session also loaded the typical corner in func mode
on the nominal extraction, and every register clock pin over 140 ps there got a buffer beside it, under the same
guard. Seven pins were over: ``slips_waiting[3]`` and three ``read_q`` registers in each of two DS1 slots of
``u_tx_m12`` (141 to 148 ps, each three on one leaf of a gated clock), so three ``sg13g2_buf_2`` went in;
``store_word[80]`` (126 ps) took none. The delay cells were r13's.

The sign-off command on t15's database (``signoff run --only lock,parasitics,slack,clocks,electrical``) read the
worst clock pin at 124.05 ps (r13: 148.41 ps) and setup at +0.024 ns, but hold missed in both modes at every
corner: -0.034 ns at the slow corner and -0.022 ns at the fast, on the scan path from
``g_ds2[19].g_ds1[0].read_q[0]`` into ``g_ds2[15].g_ds1[0].read_q[0]``'s scan input, two endpoints. The guard had
read hold into those registers as 0.032 ns before and 0.047 ns after the buffer. The new buffer's own net has no
extracted parasitics in that session, and once routed and extracted the buffer added 0.11 ns to the clock at the fast
corner (45 fF on a ``buf_2``). So the guard misjudges a sink buffer's effect on hold by up to 0.07 ns where hold is
already thin. The change was not taken into r13. Before the aim moves to the typical corner, the guard must read the new nets
on a wire estimate, or the round must end with a hold repair on a further extraction; run r14 took the second way
(``runs/r14_release_run.rst``).
