r12: timing edits at global route, slew repair in the ECO, release run
======================================================================

r12 is ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--record`` in the release clone, on the frozen RTL
and r07's floorplan. Synthesis, floorplan, power grid, placement, clock tree, repair and decap were r09's (their
inputs had not changed, so ``make`` kept their checkpoints); the run redid every stage from global route. It
changes two stages:

* Global route (``flow/groute.tcl``, ``flow/groute_edits.tcl``). After the first setup repair the stage makes the
  edits that the r10 trial made as an ECO (``runs/r11_release_run.rst``), routes their nets incrementally, and
  repairs setup and hold again, so that both repairs time the new nets on their global routes:

  * delay buffers (``sg13g2_buf_4``) ahead of the clock buffer of each macro whose write ports miss setup, as long
    as its read paths keep 0.3 ns and its tightest write pins keep 0.06 ns of hold: 15 buffers on five macros in a
    first pass at an a-priori step of 0.15 ns, and 3 more on ``u_rx_store1`` in a second pass on the routed first
    buffers. ``u_tx_store0`` took none (its read paths had 0.384 ns).
  * 73 clock buffers one or more sizes up and 29 buffers beside late sinks, where clock pins saw more than 0.165 ns
    at the slow corner (0.82 of that is the specification's 150 ps at the typical corner, the ratio that r09 showed);
    two nets stayed over that aim (the ``clk_core`` port net, 0.398 ns, and one leaf of ``u_rx_m12``).
  * 64 ``sg13g2_buf_8`` after gates on late paths whose own delay was over 0.45 ns at an output slew over 0.40 ns.

* ECO (``flow/eco.tcl``). After sizing and hold repair on the extraction, the driver of each pin over its slew limit
  takes larger sizes of its own function until the pin is below 0.9 of the limit. In r12 one pin, the same as in
  r09: ``u_rx_store1`` A_ADDR[4], 0.724 ns against 0.595 ns, driver ``sg13g2_inv_1`` to ``sg13g2_inv_4``, 0.393 ns.

Stage by stage
--------------

Timing is the flow's at the slow corner in func mode; hold is the worst scene. Before the ECO it uses the
estimates, from the routed layout on the extraction. Figures are from the stage reports of r12, and r09's from its
record.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - notes
   * - global route, before repair
     - -4.841
     - -1,720.7
     - -0.323
     - as r09
   * - after the first setup repair
     - -1.026
     - -238.4
     - -0.323
     - as r09 (591 long-wire buffers, 189 setup buffers, 447 cells resized)
   * - after the edits, routed
     - -0.891
     - -86.8
     - -0.635
     - 184 edits
   * - after the second setup repair and hold repair
     - -0.357
     - -28.7 (at the repair's end)
     - +0.011
     - 100 setup buffers, 180 cells resized, 8 hold buffers
   * - global route, stage end
     - -0.677
     - -33.7
     - -0.467 (fast)
     - the incremental route after repair overflowed, so every net was routed again; then antenna repair
       (r09: -1.077 ns, hold -0.046 ns)
   * - detailed route
     - 
     - 
     - 
     - 20,891, 3,807, 3,016, 20, 4, 4, then 0 violations
   * - routed, extracted
     - -0.528
     - -37.6
     - -0.155 (slow)
     - r09: -1.207 ns, TNS -150.1 ns, hold -0.060 ns
   * - ECO, extracted
     - **-0.106**
     - -0.606
     - +0.029
     - 111 cells resized, 53 hold buffers, one slew fix; 161 cells new, moved or resized, 2,547 nets rerouted, two
       antenna rounds, 0 router violations (r09: -1.069 ns, TNS -58.9 ns)

The full routing again at the end of the global-route stage lost 0.32 ns of setup and 0.48 ns of hold against the
repair's own figures. Detailed routing and extraction gave back part of the setup (-0.528 ns), and the ECO's hold
repair mended the hold. The stage does not repair again after routing every net anew; that is the next change to
judge at global route.

Sign-off
--------

Figures are from the whole run of r12, which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - r09 (whole run)
     - r12 (whole run)
   * - setup WNS, func slow
     - -1.069 ns, 252 endpoints, TNS -58.9 ns
     - **-0.106 ns**, 13 of 24,387 endpoints, TNS -0.606 ns
   * - electrical
     - 17 of 19: ``u_rx_store1`` A_ADDR[4] at 0.639 ns against 0.595 ns
     - every pin within its limits (19 of 20 items passed; the failing item is r09's pending row, which had
       nothing left to cover: see below)
   * - clocks
     - 315 ps at the typical corner, 72 pins (limit 150 ps)
     - **230.5 ps at the typical corner, 1 of 11,353 pins**
   * - routing
     - top_layer only (a 'tool:' row)
     - top_layer only (a 'tool:' row), signoff 1.6d
   * - drc, lvs
     - 0 violations (4,876 s); 25 of 25
     - 0 violations (4,295 s); 25 of 25
   * - gatesim, antenna, hold, parasitics
     - pass: 12 of 12, 0 nets, +0.029 ns
     - pass: 12 of 12, 0 nets, +0.029 ns, 3 of 3 corners
   * - power, ir
     - 114.7 mW, 1.05% (12.6 mV)
     - 115.5 mW, 1.06% (12.7 mV), limit 1.6%
   * - bench, coverage, mutants
     - 134.217 Mb/s, lines 97.5%, branches 95.3%, mutants 86.7% and 80.0%
     - the same figures
   * - lock, design, size, equiv, rtl, structure, crossings, placement, grid, macros, corners, sdc, constrained,
       exceptions, goals
     - pass
     - pass

.. code-block:: text

   SIGNOFF FAIL lodicule_m13 (not signed off): 25 passed; failed: electrical; open: routing, slack, clocks;
   not applicable: frozen, rebuilt, levels, faults, record

The one failure is r09's pending row for the macro pin's slew, which the ECO's slew repair left with nothing to cover
("nothing fails under the pending row ... remove the row"). With the row removed, ``signoff run --only
lock,electrical`` on the same layout passed (19 of 19 items).

The project's own checks in the same ``make signoff`` passed: utilization 61.54% of the final layout (52.64% at the
floorplan), decap 321.5 pF in 10,064 cells, spare cells 2.69% with a reach of 193.5 um, eight scan chains of 1,418
and 1,419 flops shifted, the MBIST run on the final netlist with both faulted ports found, no unknown control output
in the four-state run, and the clock table (skew of ``clk_core`` 1.508 ns at the slow corner over all 10,741 sinks,
the macros 0.159 ns ahead of the registers' mean).

What is left
------------

* Setup: 13 endpoints, worst ``u_rx_drop``'s tributary scan register (``scan_trib[0]``) to its read pointer
  (``rd_ptr[86]``), -0.106 ns, whose capture clock arrives 0.65 ns before the launch clock (2.86 against 3.51 ns at
  the slow corner). Its 36 stages take 6.5 ns; the slow ones are an ``a221oi_1`` (0.61 ns) and a ``nand3_1``
  (0.52 ns), the rest buffers of size 8 and 16 and small gates of 0.08 to 0.35 ns. The flow now sets the macros'
  clocks by their paths' slack, but not the registers' clocks: that, or a later capture clock for these registers,
  is the next change.
* Clock pin slew: one pin of 11,353 at 230.5 ps at the typical corner (``u_tx_m12`` ``slips_waiting[3]``), against
  72 in r09. Its net, ``clknet_split_59``, is a ``sg13g2_buf_8`` that the tree stage put beyond a macro, with
  six clock buffers and this one register as loads. The global-route edits did not name it, so it read under their
  0.165 ns aim there; the extraction gives the register's clock pin 0.323 ns at the slow corner, after the stage had
  routed every net again.
* routing top_layer stays a 'tool:' row (the 65 signal ports in their bond pads); retried before this run on r09's
  layout with ``signoff run --only lock,routing`` and again in this whole run, with the same result.

Trial t13: repair again after routing every net anew
----------------------------------------------------

After r12, its global-route stage was run once more from r09's decap checkpoint (the same scripts and 8 threads,
so it repeated r12 step for step up to the point of change), with one addition: after routing every net anew, a
further setup and hold repair and an incremental route. On the new routes, before antenna repair, timing read
-0.497 ns of setup and -0.467 ns of hold; the further repair took it to -0.342 ns (TNS -5.2 ns) and +0.035 ns of
hold. Its incremental route then left one gcell over its horizontal capacity by one track (at 1,591 by 1,094 um, nets
``u_rx_m12/_03735_`` and ``net11``), and the stage stopped on its overflow check, as written. The change is not in
the flow. What to try next at this point: give that incremental route more congestion iterations, or route anew
once more, before judging its overflow.

A defect of the Makefile, found on the way
------------------------------------------

Before this run, ``make -n signoff`` in the release clone started a real sign-off run on r09's layout: GNU make
executes a recipe line that holds ``$(MAKE)`` even under ``-n``, and the sign-off command and the own checks shared
one line. It was stopped after about 30 minutes, before it wrote any record (r09's results had been copied out
first). The ``signoff`` target now keeps the command's exit status in a file and calls the own checks on a line of
their own, so that ``make -n signoff`` only prints the commands.
