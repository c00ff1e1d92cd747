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

The global-route estimate now comes within 0.13 ns of the extraction (-1.077 against -1.207 ns), where r08's was
1.36 ns off. Against r08 the extracted routed layout improved from -2.559 to -1.207 ns and its TNS from -407 to
-150 ns, and the ECO, sizing only, from -1.866 to -1.069 ns. The setup TNS after the ECO is a little worse (-58.9
against -52.2 ns), spread over more endpoints (252 against 113).

Sign-off
--------

Figures are from the whole run of r09. The run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - r08 (whole run)
     - r09 (whole run)
   * - setup WNS, func slow
     - -1.866 ns, 113 endpoints, TNS -52.2 ns
     - **-1.069 ns**, 252 endpoints, TNS -58.9 ns
   * - electrical
     - 11 of 19: 32 pins over 2.5 ns of slew, 10 buffers over 600 fF
     - **17 of 19**: one macro address pin (``u_rx_store1`` A_ADDR[4]) at 0.639 ns against 0.595 ns, in both
       modes; no capacitance miss
   * - clocks
     - 398 ps at the typical corner, 102 pins
     - **315 ps at the typical corner, 72 pins** (limit 150 ps)
   * - parasitics
     - 3 spare tie nets
     - every net extracted whole (3 of 3 corners); the run reported FAIL only because r08's pending row for these
       nets was still in place, and ``signoff run --only lock,parasitics`` after the row came out passed
   * - routing
     - top_layer only (a 'tool:' row)
     - top_layer only (a 'tool:' row), signoff 1.6d
   * - drc, lvs
     - drc 3 of 3, 0 violations; lvs 25 of 25
     - drc 3 of 3, 0 violations (4,876 s); lvs 25 of 25
   * - gatesim, antenna, hold
     - pass
     - pass: 12 of 12, 0 nets, +0.029 ns
   * - power, ir
     - 112.9 mW, 1.05%
     - 114.7 mW, 1.05% (12.6 mV), limit 1.6%
   * - bench, coverage, mutants
     - pass
     - pass: 134.217 Mb/s, lines 97.5%, branches 95.3%, mutants 86.7% and 80.0%
   * - lock, design, size, equiv, rtl, structure, crossings, placement, grid, macros, corners, sdc, constrained,
       exceptions, goals
     - pass
     - pass

.. code-block:: text

   SIGNOFF FAIL lodicule_m13 (not signed off): 24 passed; failed: parasitics; open: routing, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The only failure is the pending row of r08's three spare tie nets, which no longer had anything to cover
("nothing fails under the pending row ... remove the row"). With the row removed, ``signoff run --only
lock,parasitics`` on the same layout passed (3 of 3 corners). The router's last check in the ECO left one Metal2
min-width marker on ``u_core/net7229``; the sign-off DRC of the GDS found no violation.

The project's own checks on r09 (run with ``make own-checks`` on the release run's final layout) all pass: scan
shift through all eight chains (1,418 and 1,419 flops), the four-state run, MBIST on the netlist (clean run and both
faulted ports), utilization (52.64% at the floorplan, 61.37% final), decap (10,064 cells, 321.5 pF), spares (2,106
cells, 2.70% of 77,886 instances, reach 193.5 um, no untied input) and the clock report (clk_core at the slow
corner: 2.909 to 4.250 ns, mean 3.243 ns; r08: 2.265 to 3.851 ns).

Misses by class
---------------

Timing
  Setup misses by 1.07 ns on 252 endpoints. The worst are the macros' write ports: the read enables ``B_MEN`` of
  the rx stores from rx_drop's tributary scan, and the transmit stores' enables and addresses from tx_m12's visit
  slot. The macros' clocks arrive about 1.2 ns before the launching registers' (0.3 ns of lead by design, the rest
  from where the taps fall and from OCV on 3.3 ns of insertion), and single weak gates still drive long nets on
  these paths. The ECO sizes only; buffering in the ECO stopped the router (GRT-0703) and is not in the flow.

Electrical
  One macro address pin is 44 ps over the macro's input slew limit. The capacitance misses of r08 are gone.

Clocks
  Clock pin slew at the typical corner is over 150 ps on 72 pins (r08: 102), worst 315 ps on a synchronizer of the
  add FIFO in the clk_tb tree. The split of leaves at the macros did not reach these pins. A split buffer fed from
  its own leaf net (``clkbuf_split_52``) sees 820 ps of slew on its input at the slow corner; that pin is no sink.

Not run or not settled
  The random-start RTL run ``+test=resets`` with seed 1 (see ``tb/README.rst``), and keeping logic out of the macro
  channels.
