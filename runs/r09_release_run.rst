r09: estimates fitted to the extraction, balanced clock gates, release run
==========================================================================

r09 is ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--record`` in the release clone, on the frozen RTL
and the floorplan of r07. It changes the back end only, from the clock tree on, after reading r08's paths and
extraction:

* Wire estimates. r08's extraction gave Metal5 0.16 fF/um where the platform's estimate gives 0.086, and the long
  nets run on Metal4 and Metal5. Every stage after the tree now estimates with layer capacitances fitted to r08's
  extraction (least squares over 3,441 nets longer than 300 um, from the routed DEF's length on each layer against
  the SPEF's total capacitance), scaled per corner as the extraction is. repair_design also buffers every net
  longer than 700 um.
* Clock gates. The tree builder left the 168 gated groups of the M12 units 0.65 ns early. Buffer chains ahead of
  the gates now bring them to the ungated registers' mean.
* Clock leaves across a macro get a second driver on the macro's far side (71 nets in r09).
* The macros' clocks lead by 0.3 ns in place of 0.5.
* Each spare cell has its own tie cell.
* The ECO was to estimate the nets it changes from placement with the fitted capacitances, keep the extraction on
  the rest, and buffer again (on r08's routed layout that estimate went from -2.559 to -1.957 ns). In this run
  repair_timing with buffering stopped with GRT-0703 (a pin that no routed segment reaches) on the routed layout,
  so the ECO was set back to r08's sizing and pin swaps and ``make signoff`` started again at 18:20, from the ECO.
  The same stop had come at 17:53 on a copy of the global-route state that was taken through detailed routing
  ahead of the release run to try both versions of the ECO.

The build folder was emptied at 15:30 for the first of these commits. That run was stopped at global route to add
the last two items, and ``make signoff`` was started again at 15:58: synthesis, floorplan, power grid and placement,
whose inputs had not changed, were kept. The global-route stage then stopped twice on its overflow check (one gcell
at the corner of ``u_rx_hunt2`` after the incremental route that follows repair), and was redone each time with a
fix to ``flow/groute.tcl``: the stage now routes every net again when the incremental route overflows and takes
the router's own verdict on that route.

Stage by stage
--------------

Timing is the flow's at the slow corner in func mode; hold is the worst scene. Before the ECO it uses the
estimates, from the routed layout on the extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - notes
   * - clock tree
     - 2
     - -1.405
     - -193.0
     - -1.089
     - 217 buffers ahead of clock gates, 71 leaf nets split at a macro, 4,498 clock buffers
   * - repair after the tree
     - 11
     - -0.429
     - -29.0
     - +0.016 (shift fast)
     - 767 hold cells
   * - global route, before repair
     -
     - -4.841
     - -1,720.7
     - -0.323
     - r08 read -2.279 here with the platform's estimate
   * - global route, after repair
     - 32
     - -1.077
     - -290.1
     - -0.046 (fast)
     - 591 buffers on 507 long nets, 189 setup buffers, 447 cells resized, 188 hold buffers; no overflow after
       routing again
   * - detailed route
     - 19
     -
     -
     -
     - 20,743, 3,804, 3,293, 65, 6, 6, then 0 violations
   * - routed, extracted
     - 1
     - -1.207
     - -150.1
     - -0.060 (shift slow)
     - the global-route estimate (-1.077) is now within 0.13 ns of the extraction; r08: -1.196 against -2.559
   * - ECO, extracted
     - 35 (the ECO that stopped took 10 more)
     - -1.069
     - -58.9
     - +0.029 (fast)
     - 378 cells new or resized, 3,177 nets rerouted, two antenna rounds; the router's last check leaves one Metal2
       min-width marker on ``u_core/net7229``
