Release 1.0: run r25 from a clean checkout
==========================================

r25 is the release run of Lodicule-M13. It ran in a fresh clone of commit 6f71b35 with an empty build folder, on
8 threads, with nothing else running on the machine:

.. code-block:: text

   make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--release
   make handoff PAD_LIST_RUN=r25

``--release`` holds the run to the release bars: nothing may be open, and the record check compares the run's main
figures with ``runs/signoff.csv`` within 2%. That record was written by r24 (``runs/r22_closure_runs.rst``) in a run
of its own, because the sign-off command refuses ``--release`` together with ``--record`` (``CI and releases compare
figures with the record; write it in a run of your own``). Commit 6f71b35 differs from r24's commit 509de90 only in
README, ``doc/`` and ``runs/``, ``runs/signoff.csv`` among them (``git diff --stat 509de90 6f71b35``); no RTL,
constraint, flow or check script or sign-off configuration changed.

Run times
---------

The flow's times are the end times of the stage logs. Every stage ran, since the build folder began empty.

.. list-table:: r25 on 8 threads, 2026-12-26 (UTC)
   :header-rows: 1
   :widths: 40 15 15 30

   * - step
     - ended
     - took
     - note
   * - synthesis and scan insertion
     - 08:46:21
     - 0:51
     - started 08:45:30
   * - floorplan, power grid, placement
     - 08:47:40
     - 1:19
     -
   * - clock tree
     - 08:49:15
     - 1:35
     -
   * - repair and decap
     - 08:59:03
     - 9:48
     -
   * - global route with its repairs
     - 09:20:20
     - 21:17
     -
   * - detailed route and finishing check
     - 09:35:49
     - 15:29
     - 0 violations
   * - ECO round 1 with its extraction
     - 09:55:49
     - 20:00
     -
   * - ECO round 2 with its extraction
     - 10:03:44
     - 7:55
     -
   * - ECO round 3 with its extraction
     - 10:11:08
     - 7:24
     -
   * - final timing, GDS with fill and seal ring, views
     - 10:16:06
     - 4:58
     - flow total 1:30:36
   * - sign-off command, ``--release``
     - 10:49:37
     - 33:31
     - DRC 1,234 s and LVS 1,148 s, side by side
   * - own checks
     - 10:53:57
     - 4:20
     -
   * - ``make handoff``
     - 11:01:03
     - 3:53
     - started 10:57:10

The same layout as r24
----------------------

Each checkpoint of r25 has the sha256 of r24's, from another clone and another build folder: the synthesized
netlist (256e7b25...), the placed database (a575bc53...), the clock tree (c1c69d4c...), the routed database
(bf55051d...) and the final database (5d6591c5...). The flow is deterministic at a fixed thread count, so the sign-off
figures below equal r24's where they depend on the layout alone.

The GDS of the two runs has the same 14,048,827 records, and they differ only in the date stamps of the library
header and of 613 cells (a record-by-record comparison run for this record). The SPEF files of each corner differ
only in their ``*DATE`` line. The sign-off's endpoint lists of every mode and corner hold the same lines as r24's
once the path of the clone is taken out of them (compared sorted, since two constraint lines come in another order), and the hand-off's timing reports, IR maps and power, IR and verdict
summaries are byte for byte r24's.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  bench        11 of 11 items passed, 58 s
   PASS  crossings    11 of 11 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  placement    3 of 3 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 125 s
   PASS  electrical   19 of 19 items passed, 126 s
   PASS  corners      12 of 12 items passed, 128 s
   PASS  slack        39 of 39 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  clocks       13 of 13 items passed, 255 s
   PASS  constrained  19 of 19 items passed, 258 s
   PASS  sdc          22 of 22 items passed, 260 s
   PASS  exceptions   3 of 3 items passed, 261 s
   PASS  grid         11 of 11 items passed, 325 s
   PASS  lvs          25 of 25 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  routing      5 of 5 items passed, 1365 s
   PASS  power        5 of 5 items passed, 1408 s
   PASS  ir           2 of 2 items passed, 1597 s
   PASS  macros       15 of 15 items passed, 1620 s
   PASS  rtl          6 of 6 items passed, 1664 s
   PASS  gatesim      12 of 12 items passed, 1754 s
   PASS  mutants      2 of 2 items passed, 2003 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lodicule_m13: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report lists no check as not run, and signoff/pending is empty. The record check found each of its 14 figures
equal to r24's record as it prints them, within a band of 2%. Of the report's 88 figures only ``rtl_simulation_s`` differs from r24's:
the bench's runs took 42.5 s together, against 45.1 s in r24 beside a CI run, and the command noted that over 40 s
makes gatesim and mutants slow.

The DRC of the release ran 591 rules of the kit's deck and noted ``the kit's extra rules were not run: this is a
release of over 10,000 cells``, which the sign-off command does by its rule for releases. r24's run, without
``--release``, ran 863 rules, the extra ones among them, on a GDS that equals r25's but for its date stamps, and
found no violation. Both runs left out 888 markers inside the kit's black boxes, where a bond pad meets its I/O cell.

.. list-table:: Release figures (func mode unless named; slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C)
   :header-rows: 1
   :widths: 45 55

   * - figure
     - r25
   * - setup WNS, slow / typical / fast
     - +0.008 / +2.699 / +3.084 ns, 0 endpoints at or below zero
   * - hold WNS, slow / typical / fast
     - +0.045 / +0.044 / +0.033 ns
   * - shift mode setup and hold, worst corner
     - +9.782 ns (slow), +0.033 ns (fast)
   * - timed endpoints, exceptions, excepted endpoints
     - 68,919; 21; 32,375
   * - clock pin slew, typical corner
     - 124.6 ps (limit 150 ps)
   * - electrical
     - 0 pins over a Liberty or SDC limit; the 27 output pad pins that face the 10 pF board load are held to their
       delay tables' range
   * - power on the sustained workload, typical corner
     - 117.29 mW: clock tree 39.75, registers 40.80, logic 10.64, macros 17.16, pads 8.94, leakage 0.03
   * - static IR drop
     - VDD 1.06% (12.7 mV), VSS 0.94%
   * - DRC, antenna, router markers
     - 0, 0 nets, 0
   * - LVS
     - 25 of 25 items
   * - wire length, vias
     - 5,162,401 um on Metal2 to Metal5, 568,638 vias
   * - cells
     - 51,877 at synthesis by the sign-off's count, 78,925 placed; 11,379 registers
   * - die, core, utilization
     - 2,661.12 um square, core 1,935.36 um square, 61.56% of the core by the sign-off's count (61.93% by the
       own check)
   * - bench, coverage, mutants
     - 134.217 Mb/s on the sustained workload; 97.5% lines, 95.4% branches; 86.7% of all and 75.0% of control
       mutants killed
   * - gate-level simulation
     - 12 of 12 runs on the synthesized and final netlists

Own checks and hand-off
-----------------------

``make own-checks`` passed on r25's final layout: scan shift through all eight chains, the four-state run, MBIST on
the netlist with its two fault runs, utilization, decap (331.6 pF in 10,555 cells), spares (2.66%, 195.2 um), the
clocks and the routing layers of the signal wiring (1,232,318 shapes, all on Metal2 to Metal5 and Via1 to Via4).
Each result file equals r24's byte for byte.

``make handoff PAD_LIST_RUN=r25`` collected 77 files, 476.7 MB, in 3 minutes 53 seconds, and reran MBIST and scan
shift on the hand-off netlist (sha256 5c5a5497...): the clean MBIST run reads MBIST_FAIL 0x00000000 and the faults
in ``u_cnt_ram`` and port B of ``u_rx_hunt3`` read 0x00040000 and 0x00020000; 256 bits passed through each of the
eight chains at 25 MHz. Its verdict file reads ``verdict PASS``, ``not run: none``, ``failing items: 0``. The
manifest, IR maps and excerpts of the summaries are in ``runs/r25_handoff/``; the pad list that it wrote equals
``doc/pad_list.rst``, which ``make pad-list`` wrote from r25's final database.

Versions
--------

.. list-table:: Tools and kit of r25, as each printed its version on the machine of the run
   :header-rows: 1
   :widths: 30 70

   * - tool
     - version
   * - signoff
     - 1.6d
   * - Yosys
     - 0.69+post (git sha1 v0.69, Release), with read_slang built in
   * - OpenROAD
     - 26Q2
   * - OpenSTA
     - 3.1.0
   * - KLayout
     - 0.30.8
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0 (stable)
   * - ngspice
     - 45
   * - Python
     - 3.11.7
   * - IHP SG13G2 PDK
     - ``$PDK_ROOT/ihp-sg13g2``, listed by the machine as 0.3.0; its CHANGELOG's head is ``[Unreleased] -
       2024-10-14``. The sha256 of the sorted ``sha256sum`` list of its 1,090 files is e9910002...
   * - flow platform of the kit
     - ``$FLOW_HOME/platforms/ihp-sg13g2`` (cell and pad LEF, Liberty, GDS and the extraction rules), 154 files,
       list sha256 1b2a8b0c...

The two list checksums come from ``find ihp-sg13g2 -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum`` in
``$PDK_ROOT`` and in ``$FLOW_HOME/platforms``.

What was not run
----------------

* The kit's extra DRC rules, left out of the release by the sign-off command (see Sign-off); they ran on r24.
* ``--record``: the release compares with r24's record and writes none, since the command takes only one of the two.
* No check, fault or mutant of the sign-off was skipped: frozen, rebuilt, levels and faults have nothing to judge in
  this configuration.
* No capture-mode timing or ATPG, no IR or current analysis of the pad-ring supplies, no simultaneous switching
  analysis of the outputs, and no timing of a board load over 10 pF (``doc/integration.rst``, What is still open).

Open after the release
----------------------

* Setup has 0.008 ns to spare at the slow corner, and the routed database before the ECO reads -0.550 ns against
  the aim of -0.15 ns. A small change to the design or the flow can move the ECO's result by a tenth of a
  nanosecond.
* Clock tree nets with antenna diodes are over fanout 8 by OpenSTA's count, which the sign-off command does not use,
  since it counts the diodes as capacitance.
