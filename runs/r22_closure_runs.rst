Runs r21 to r24: the ECO on congested guides, and setup closed by clock skew
============================================================================

r20 and r21 stopped in ECO round 1, where detailed routing refused the guides of the antenna loop, so no layout of
the present RTL (commit 553e332) had reached the sign-off command. These runs fix the ECO and take r21's routed
database, and then two whole runs of the flow, through sign-off. r22 and r24 are ``make signoff
THREADS=8 BACKEND_THREADS=8`` from a fresh clone with an empty build folder, r24 with ``SIGNOFF_ARGS=--record``.
The trials r21b to r21d start from r21's final database in a folder of their own, on 4 threads.

The antenna loop on congested guides
------------------------------------

The global router marks a guide that runs through an overflowed gcell as congested, and ``detailed_route`` stops at
the first marked guide that it reads (DRT-0352). ``repair_antennas`` routes the nets of its diodes again inside the
ECO's incremental global route, and it left every guide of its 30 nets marked in r20 and r21. ECO round 1 now
writes the marked guides again unmarked, with the same boxes and layers, and logs them
(``reports/eco_congested_guides.txt``). The detailed router then works out the overflow at its own level.

On r21's routed database (commit 7b7ab24) round 1 released 811 guides on 30 nets after its 38 diodes, and the
detailed router went from 543 violations to 0 in four iterations. The three rounds ended at:

.. list-table:: r21's ECO at the slow corner in func mode, in ns
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold (worst scene)
   * - routed
     - -0.550
     - -5.942
     - -0.247
   * - round 1: sizing, stage buffers, hold, slew, antennas
     - -0.084
     - -0.117
     - +0.045
   * - round 2: clock edits
     - -0.032
     - -0.032
     - +0.045
   * - round 3: hold
     - -0.032
     - -0.032
     - +0.033 (fast)

Round 2 put a dlygate4sd1_1 ahead of ``u_counters/acc_q[155]`` (-0.084 to +0.104 ns read before routing) and kept
no cell for ``u_tx_store1``: its B_MEN pin missed by 0.033 ns, and the BIST collar's paths into the macro had 0.049
ns of hold, less than the 0.08 ns of a buf_1. No register clock pin was over the 140 ps aim at the typical corner,
so the slew edits had nothing to do.

The sign-off command ran on this layout until its slow checks were stopped, to free the cores for r24:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 351 s
   FAIL  slack        38 of 39 items passed, 354 s
           fail setup/func/slow_1p08V_125C: -0.031704 ns (at least 0), u_core/u_tx_m12/s0_visit[19]$_DFF_PN0_/Q to
           u_core/u_tx_store1.u_macro/B_MEN; 1 of 24444 endpoints miss, by 0.0317 ns in all
   PASS  clocks       13 of 13 items passed, 483 s
   PASS  routing      5 of 5 items passed, 533 s

So the two other classes of r18 were closed on this layout. Capacitance passed, with no pin over its limit when ECO
round 1 read it, and the clock pins of the transmit staging groups stayed under 150 ps with the padded placement.
DRC, LVS, IR, gate-level simulation and the mutants did not run on r21's layout.

The finishing check of r21's routed database found one marker that detailed routing had not reported, a Metal2
min-width shape on ``u_core/net7714``. The ECO now routes again every net under a marker of the previous stage's
check, with the nets that it edits.

Setup by sizing, or by clock skew
---------------------------------

Round 1 read +0.044 ns in its own session and -0.084 ns once its 138 changed cells and the spares' 2,106 tie nets
had been routed again. Two trials on r21's final database then tried the last 0.032 ns:

* r21b repaired setup once more by sizing in round 3 (4 cells resized, 9 pin swaps, +0.038 ns in the session). After
  the reroute of the spares' tie nets and the changed nets the layout read -0.128 ns (TNS -1.423). The path from
  ``u_rx_m12/head_mask[9]`` to ``wr_ptr[364]``, +0.008 ns before, lost 0.136 ns where the net of the inv_1
  ``_07561_`` grew from 16 to 33 fF. This change was not kept.
* r21c let a skew cell of round 2 take up to 0.10 ns of hold below the guard's floor, since round 3 repairs hold on
  the extraction. ``u_tx_store1`` took a buf_1 (B_MEN -0.032 to +0.176 ns read before routing, hold into the macro
  0.049 to -0.040 ns), round 3 added 13 hold buffers and routed 26 nets again, and the layout read +0.008 ns, with
  hold met (+0.033 ns, fast corner) and no router marker.
* r21d also took endpoints within the 0.05 ns aim into round 2 on r21c's result. Six more skew cells moved the worst
  setup from +0.008 to +0.010 ns, which is not worth six clock edits, so this was not kept either.

The flow now has r21c's change, and rounds 2 and 3 no longer route the spares' tie nets again (commit 187fb9d):
round 2 of r22 routed 4 nets, where r21's routed 2,108.

r22 and r23
-----------

r22 ran from a fresh clone of commit 7b7ab24. Its stages up to the routed database equal r21's (-0.550 ns, the same
repair counts). Before its ECO began, the clone was moved to commit 187fb9d, whose changes before the ECO are in
documents only. Its first detailed route in round 1 then ended with ``[ERROR DRT-0206] checkConnectivity error.``,
133 nets with a pin that no guide reached, among them the new hold buffers' nets. 187fb9d had read the router
markers with ``drt::check_drc`` at the start of the session, and the router's copy of the design that the check
builds was still in place when the edits had added cells. The markers now come from the check report of the
previous stage (commit 509de90). r23, a fresh run of 187fb9d, was stopped at placement for this reason.

With the clone moved to 509de90, ``make signoff`` took up r22 again at the ECO, since only the ECO's inputs had
changed:

.. list-table:: r22's ECO at the slow corner in func mode, in ns
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold (worst scene)
     - cells changed
     - nets routed again
   * - routed
     - -0.550
     - -5.942
     - -0.247
     -
     -
   * - round 1
     - -0.084
     - -0.128
     - +0.045
     - 138
     - 2,454 (30 after antenna repair)
   * - round 2
     - +0.008
     - 0
     - -0.009 (TNS -0.519)
     - 2
     - 4
   * - round 3
     - +0.008
     - 0
     - +0.033 (fast)
     - 15
     - 30

Round 2 kept the dlygate4sd1_1 ahead of ``acc_q[155]`` and a buf_1 ahead of ``u_tx_store1``'s four clock pins, and
round 3 repaired the hold that the buf_1 took. No stage left a router marker.

r24: the whole flow from a clean checkout
-----------------------------------------

r24 is ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 509de90 with an
empty build folder. It started at 04:48 and wrote the GDS and views at 06:25, 1 hour 37 minutes on 8 threads, with
the flow's stages taking what r22's took. Its routed database, ECO rounds and final database equal r22's: the final
database and netlist have the same sha256 in both runs. The two GDS files have the same size and differ in 24,469
bytes, the first of them in the date stamp of the library header. The rest were not traced.

r24's own make reached its sign-off step at 06:25 and was stopped there, a few seconds in, to run the step with
``--release --record`` instead. The command refuses that pair (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so that attempt ended at once and its own checks were stopped.
A third ``make signoff SIGNOFF_ARGS=--record`` in the same clone found every flow stage up to date and ran the
sign-off command from 06:28 to 07:40 (beside a CI run from 06:46 to 06:59) and the own checks until 07:42. The
release run must therefore follow, in a run of its own, the record that r24 wrote.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          25 of 25 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 4209 s
   SIGNOFF PASS lodicule_m13: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks passed

.. list-table:: Sign-off figures by class
   :header-rows: 1

   * - class
     - r18
     - r24
   * - setup, func slow
     - -0.307 ns, 6 of 24,444 endpoints
     - +0.008 ns (``u_rx_m12/head_mask[9]`` to ``wr_ptr[364]``)
   * - hold, worst scene
     - +0.029 ns
     - +0.033 ns (fast corner)
   * - clock pin slew, typical
     - 272.04 ps, 11 of 11,381 pins
     - 124.6 ps
   * - electrical
     - 3 pins over 300 fF (326.7 fF)
     - 0 pins over
   * - DRC
     - 0
     - 0
   * - LVS
     - 25 of 25
     - 25 of 25
   * - IR drop
     - 1.06%
     - 1.06% (VDD), 0.94% (VSS), at 117.3 mW

The bench runs took 45.1 s together in r24, beside the CI run, and the command noted it (over 40 s makes gatesim
and mutants slow). In r22 they took 37.9 s. ``make handoff`` then collected 77 files (476.7 MB) from r24's run in 4
minutes. The MBIST and scan shift simulations passed again on the hand-off netlist, and its manifest, IR maps and
report excerpts were committed in ``runs/r24_handoff/`` until the release run r25 replaced them with its own
(``runs/r25_handoff/``, ``runs/r25_release_1_0.rst``).

Last, ``signoff run signoff/lodicule_m13.toml -D flow=build/flow -j 8 --release`` ran on r24's build, with its own
output folder, from 07:50 to 08:32, against the record that r24 had written:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1542 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lodicule_m13: 30 passed; not applicable: frozen, rebuilt, levels, faults

This shows the release bars on r24's layout, not the release run itself, which starts from a clean checkout.

What is left open:

* The release run: ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff`` from a clean checkout, against the
  record of r24 in ``runs/signoff.csv`` (made afterwards as r25, ``runs/r25_release_1_0.rst``).
* Setup has 0.008 ns to spare, and the routed database before the ECO reads -0.550 ns against the aim of -0.15 ns.
  A small change to the design or the flow can move the ECO's result by a tenth of a nanosecond.
* Clock tree nets with antenna diodes are over fanout 8 by OpenSTA's count (for example ``clkbuf_8_42_0`` in r18),
  which the sign-off command does not use, since it counts the diodes as capacitance.
