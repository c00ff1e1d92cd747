Run r15: the release run from a clean checkout
==============================================

r15 is ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 7afd13b with
an empty build folder, so every stage from synthesis to the sign-off command and the project's own checks ran
anew. It started at 13:25, wrote the hand-off views at 15:19 and ended at 16:27, 3 hours and 2 minutes in all,
with exit status 0. Since r14 the design, constraints and flow are unchanged but for the hand-off views:

* ``flow/views.tcl`` writes the SDC of each mode in an OpenROAD session of its own. r14's views held the shift SDC
  under both names (``lodicule_m13_func.sdc`` and ``lodicule_m13_shift.sdc`` were the same file, with
  ``create_clock -name clk_shift`` and scan_en and test_mode held at 1): with both modes read into one session,
  ``write_sdc`` wrote the last one read. r14's timing, Liberty and SPEF views were right, since each corner's
  already had a session of its own.
* ``scripts/checks/views.py`` now ends the views stage. It checks each mode's SDC against the clocks and case
  analysis of ``constraints/MODE.sdc``, that the two modes' files differ, each corner's Liberty for its name,
  supply and a delay that grows from fast to typical to slow, and that the abstract, netlist and each corner's
  SPEF are there. On r14's views it failed with six faults (the three func clocks, both case settings, and the
  two SDC files being the same); on views written from r14's final database by the fixed script it passed, and in
  r15 it passed.

Stage by stage
--------------

Minutes are from the dates of the checkpoints and logs, on 8 threads. Timing is the flow's at the slow corner in
func mode; hold is the worst scene. Before the ECO it uses the estimates, from the routed layout on the
extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - notes
   * - synthesis, floorplan, power grid
     - 1
     -
     -
     -
     - 51,861 cells (the sign-off command's count)
   * - placement
     - 2
     - -0.001
     - -0.001
     - -0.566
     - ideal clocks
   * - clock tree
     - 2
     - -1.405
     - -193.0
     - -2.060 (shift slow)
     -
   * - repair after the tree, decap and spares
     - 11
     - -0.429
     - -29.0
     - -0.053 (shift slow)
     - 767 hold cells; 10,064 decap cells, 2,106 spare cells in 81 clusters
   * - global route
     - 34
     - -0.677
     - -33.7
     - -0.467 (fast)
     - -4.841 before repair; the incremental route after repair overflowed and the stage routed every net again,
       0 overflow
   * - detailed route and finish
     - 18
     -
     -
     -
     - 0 router violations
   * - ECO round 1
     - 24
     - -0.106
     - -0.606
     - +0.029
     - 161 cells changed, 2,547 nets rerouted, two antenna rounds, 0 violations
   * - ECO round 2
     - 10
     - +0.024
     - 0
     - -0.034
     - 12 cells new (delay cells and sink buffers), 0 violations
   * - ECO round 3 and final timing
     - 9
     - +0.024
     - 0
     - +0.031
     - 4 hold buffers, 0 violations
   * - GDS and views
     - 4
     -
     -
     -
     - views checked by ``scripts/checks/views.py``
   * - sign-off command
     - 64
     -
     -
     -
     - drc 3,851 s of it
   * - own checks
     - 4
     -
     -
     -
     -

The run repeated r14 exactly. The checkpoints from the floorplan to decap are byte for byte those that r09 wrote
and r14 kept, and the global-route checkpoint differs in bytes only. The stage reports of global route, detailed
route, finish, the three ECO rounds, final timing, final electrical and GDS density equal r14's, as do the
project's own results (clocks, decap, spares, utilization, scan) and ``runs/signoff.csv``. Of the sign-off
command's figures only the bench's simulation time differs (37.42 s against 36.21 s). The layout picture is
therefore r14's.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN lodicule_m13 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels,
   faults, record

Setup +0.024 ns (func slow), hold +0.0306 ns (shift fast), clock pin slew 124.05 ps at the typical corner, DRC 0
(3,851 s), LVS 25 of 25, antenna 0, IR drop 1.06% (12.7 mV), power 115.6 mW, gate-level runs 12 of 12, bench
134.217 Mb/s, coverage 97.5% of lines and 95.3% of branches, mutants 86.7% and 80.0%. The one open item is the
routing check's top layer, a 'tool:' row in ``signoff/pending``: the 65 signal ports lie in the TopMetal2 bond
pads of their pad cells. It was tried again on r14's layout before this run (``signoff run --only
lock,routing``) and in this run, with signoff 1.6d, with the same result.

The own checks passed as in r14: utilization 61.55%, decap 321.5 pF, spare cells 2.69% with a reach of 193.5 um,
eight chains of 1,418 and 1,419 flops shifted, MBIST on the final netlist with both faulted ports found, the
four-state run, and the clock table.

r15b: the bench after r15
-------------------------

r15's mutant check left mutant 32 (AIS of DS3 1 never clearing: ``ais_last`` stuck at 1 at each M-frame end) and
seven others. No run of the sign-off set saw AIS clear, so the model now generates an ``ais_clear`` case
(``model/gen_cases.py``): DS3 1 sends AIS in M-frames 3 to 6 and is read as set in SPE 6 and as clear from SPE 9
on, and DS3 0 sends one AIS M-frame, which must not set AIS. It joins the ds2_fbit run of the sign-off set
(``design.json``). On the mutant bench that r15's check built, the case passes without a mutant and fails with
mutant 32 (DS3_STATUS of DS3 1 reads 0x2 where 0 is expected, three times).

A first version started AIS on DS3 1 in M-frame 2. The model then expected one CP-bit error on DS3 1 and the RTL
counted none. The receive framer checks parity only once it has seen a full M-frame after finding frame
(``frames == 2`` in ``rx_ds3_framer``), and DS3 1 finds frame in M-frame 1 of this stream; the likely cause is
that the chip finds frame later than the model there, as the short cases allow for by starting their errors at
frame 2.5. That was not traced signal by signal. The case starts AIS in M-frame 3, where both agree.

Run on this bench after r15 (``signoff run --only lock,design,bench,coverage,mutants -j 8``, and ``signoff run
--only lock,gatesim`` on r15's netlists):

.. list-table::
   :header-rows: 1

   * - check
     - r15 (whole run)
     - r15b
   * - bench
     - 6 of 6 runs, 36.2 s (r14's figure; 37.4 s in r15)
     - 6 of 6 runs, 38.6 s
   * - coverage
     - 97.5% of lines, 95.3% of branches
     - the same
   * - mutants
     - 86.7% (26 of 30), 80.0% (16 of 20)
     - 90.0% (27 of 30), 80.0% (16 of 20)
   * - gatesim
     - 12 of 12
     - 12 of 12 on r15's netlists

The seven mutants still surviving, and why, are listed in ``tb/README.rst``. The feac case catches two of them
(97 and 102) but takes 97 s of Verilator, over the 40 s that the sign-off set may take. One (104) survives the feac
case too.

r15c: checks on r15's layout in a later session
-----------------------------------------------

The routing check was tried once more on r15's layout (``signoff run --only lock,routing -D
flow=FOLDER``, signoff 1.6d, 226 s) and failed as before, 65 ports above Metal5, each in the TopMetal2 bond pad of
its pad cell:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 226 s
           fail top_layer: 65 nets above Metal5: clk_core on TopMetal2 at 105.000 1590.000 um, clk_tb on TopMetal2
           at 105.000 1721.000 um, ds1_add_data[0] on TopMetal2 at 580.000 105.000 um, ...

The sign-off command's antenna check runs ``check_antennas`` by the technology LEF's rules, which see of a macro
only what its LEF states, and the macro abstracts have no antenna data. The flow puts a diode beside each macro
input and each gate that a macro drives. The kit's antenna deck, which reads the GDS, gives a net one diode flag from
the whole metal stack, so it passes a gate whose diode only a higher metal joins. ``scripts/checks/antenna.py``
runs a copy of the kit's deck, made at run time, that counts a diode at each metal step only when the layers up to
that step join it, and judges every step at the limit without a diode (200). It fails on any marker, on a rule that
did not run, or on a deck that no longer matches the edits. On its three small cases (``make
check-antenna-cases``, in CI), a gate with 300 um of Metal1 and one whose diode only Metal2 joins both fail with
seven markers, and a gate with 10 um passes. The kit's own deck passes the second of them.

.. code-block:: text

   antenna 0 markers in .../final/lodicule_m13.gds (31 rules, strict diode reading)

It took 24 minutes on r15's GDS and is now one of the own checks of ``make signoff``.

r15d: the bench after r15c
--------------------------

Three bench changes came after r15b, none of them in the RTL:

* The resets run used to read the transmit discard counters (60 to 62) 60 to 190 us after its shortest
  ``tb_rst_n`` and expect all three nonzero. After ``tb_rst_n`` the add side drops every byte ahead of a mapper's
  next SPE start, so a mapper is held, and counts, only from that start, up to one SPE after the reset, until the J1
  slot that takes it. From random starts (Verilator random initial state, every reset given an edge) 5 of 40 seeds
  read counter 60 as 0, and the counter was right. The pulse now ends at least 10 us ahead of the first add J1 slot
  of every STS-1 in an add frame, and the counters are read 131 us after the reset. The 40 seeds then pass.
* The echoes run ends with a test-mode check: it pauses the drop bus on a byte whose bit 0 is 1, shifts zeros
  through the chains with ``scan_en`` at 1 at 25 MHz for 1,900 cycles, and requires 0x00 on ``ds1_drop_data``, which
  holds on the RTL (scan outputs tied low) and on the netlists (chain ends after the flush). A test output
  multiplexer stuck on the functional side shows the held byte.
* The reference model's DS3 hunt now follows the specification (pick on the sixth consistent F bit, M bits collected
  from the pick). It had found DS3 1 one M-frame earlier than the chip in the vector streams, so some read masks of
  the regenerated cases moved; no expected value changed.

Run on this bench (``signoff run --only lock,design,bench,coverage,mutants -j 4`` at a load average of about 6,
and ``signoff run --only lock,gatesim -j 4`` on r15's netlists):

.. list-table::
   :header-rows: 1

   * - check
     - r15b
     - r15d
   * - bench
     - 6 of 6 runs, 38.6 s
     - 6 of 6 runs, 35.8 s
   * - coverage
     - 97.5% of lines, 95.3% of branches
     - 97.5% of lines, 95.4% of branches
   * - mutants
     - 90.0% (27 of 30), 80.0% (16 of 20)
     - 90.0% (27 of 30), 75.0% (15 of 20)
   * - gatesim
     - 12 of 12
     - 12 of 12 (1,585 s)

The test-mode check catches mutant 30. Mutants 20 and 107, both in the slot counter, were caught in r15b only by
the old discard read, whose result depended on the phase of the reset pulse, and now survive. ``tb/README.rst``
gives the reason for each of the eight survivors.

What is left
------------

* routing top_layer stays a 'tool:' row (tried again in r15c).
* Thin timing margins, both passing: setup +0.024 ns at func slow and hold +0.031 ns. r16, with 91 more cells in
  the DS3 framer, missed setup by 0.25 ns on ``tx_m12`` (``runs/r16_framer_trial.rst``).
* The DS3 framer fault that the ds3_hunt case shows stays in the RTL until a run with its fix closes.
* Tree buffer inputs reach 0.742 ns at the slow corner; no limit holds them.
* Round 2 of the ECO still reads its new nets without parasitics; round 3 mends hold only.
* Eight surviving mutants (``tb/README.rst``); the bench set took 35.8 s of its 40 s in r15d, and over 40 s at a
  higher load.
