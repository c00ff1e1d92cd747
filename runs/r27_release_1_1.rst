Release 1.1: run r27 from a clean checkout
==========================================

r27 is the release run of release 1.1, which adds the scan capture mode to release 1.0. It ran in a fresh clone of
commit fe4c6a8 with an empty build folder, on 8 threads, with nothing else heavy on the machine (a hand-off trial on
another build ran for five minutes at the start, at low priority):

.. code-block:: text

   make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release
   make handoff PAD_LIST_RUN=r27
   make handoff HANDOFF_RELEASE=1.1 PAD_LIST_RUN=r27

``make signoff`` rebuilt release 1.0 from the RTL, ran the capture stage (``make capture-eco``), then the sign-off
command with ``--release`` on lodicule_m13 (release 1.0) and lodicule_m13-capture (release 1.1) side by side, 4 jobs
each, and then the own checks. ``--release`` compares each run's main figures with ``runs/signoff.csv``: release
1.0's rows were written by r24, and release 1.1's by r26 in a run of its own (``runs/r26_capture_timing.rst``),
since the command refuses ``--release`` together with ``--record``. The commits after fe4c6a8 that record r27
change only README, ``doc/`` and ``runs/``.

Run times
---------

.. list-table:: r27 on 8 threads, 2026-12-26 (UTC)
   :header-rows: 1
   :widths: 40 15 15 30

   * - step
     - ended
     - took
     - note
   * - synthesis and scan insertion
     - 17:25:13
     - 0:51
     - started 17:24:22
   * - floorplan, power grid, placement
     - 17:26:40
     - 1:27
     -
   * - clock tree
     - 17:28:13
     - 1:33
     -
   * - repair and decap
     - 17:38:24
     - 10:11
     -
   * - global route with its repairs
     - 17:58:23
     - 19:59
     -
   * - detailed route and finishing check
     - 18:13:14
     - 14:51
     - 0 violations
   * - ECO rounds 1 to 3 with their extractions
     - 18:48:21
     - 35:07
     -
   * - final timing, GDS with fill and seal ring, views
     - 18:53:17
     - 4:56
     - flow total 1:28:55
   * - capture stage (``make capture-eco``)
     - 18:54:54
     - 1:37
     - the gate passed: no repair
   * - sign-off command, ``--release``, both configurations side by side
     - 19:57:02
     - 1:02:08
     - release 1.0 ended at 19:55:55, release 1.1 at 19:57:02
   * - own checks
     - 20:00:55
     - 3:53
     -
   * - ``make handoff`` for release 1.0 and for release 1.1, side by side
     - 20:05:54
     - 4:16
     - started 20:01:38

The same layout as release 1.0
------------------------------

Each checkpoint of r27 has the sha256 of r25's, from another clone and another build folder: the synthesized
netlist (256e7b25...), the placed database (a575bc53...), the clock tree (c1c69d4c...), the routed database
(bf55051d...) and the final database (5d6591c5...). Release 1.0 as r27 rebuilt it is therefore release 1.0 as r25
made it, and release 1.1's layout, which the capture stage left unchanged, is that same database and GDS.

The capture stage's reports (build/capture/reports/release_1_0) give the figures of r26: no capture setup or hold
endpoint fails at any corner; capture hold +0.045, +0.044 and +0.033 ns at the slow, typical and fast corners; the
worst hold path between two clock trees +0.041 ns at the fast corner, from the SPI tree into the core tree.

Sign-off
--------

Release 1.1, lodicule_m13-capture:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  bench        11 of 11 items passed, 119 s
   PASS  grid         11 of 11 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  crossings    13 of 13 items passed, 896 s
   PASS  lvs          25 of 25 items passed, 1235 s
   PASS  parasitics   3 of 3 items passed, 1417 s
   PASS  electrical   28 of 28 items passed, 1417 s
   PASS  corners      15 of 15 items passed, 1418 s
   PASS  slack        57 of 57 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1578 s
   PASS  clocks       18 of 18 items passed, 1926 s
   PASS  constrained  26 of 26 items passed, 1926 s
   PASS  sdc          31 of 31 items passed, 1926 s
   PASS  exceptions   3 of 3 items passed, 1926 s
   PASS  routing      5 of 5 items passed, 2069 s
   PASS  power        5 of 5 items passed, 2104 s
   PASS  ir           2 of 2 items passed, 2484 s
   PASS  macros       15 of 15 items passed, 2730 s
   PASS  rtl          6 of 6 items passed, 3045 s
   PASS  gatesim      12 of 12 items passed, 3162 s
   PASS  mutants      2 of 2 items passed, 3726 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lodicule_m13-capture: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0, lodicule_m13, beside it: ``SIGNOFF PASS lodicule_m13: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with the record 16 of 16 against r24's rows. Both reports list no check as not run, and
signoff/pending is empty. Every check took longer than in r25, since the two runs shared the machine at 4 jobs each
(memory peaked at 24.7 GB).

Both DRC runs ran the kit's main rules alone and noted ``the kit's extra rules were not run: this is a release of
over 10,000 cells``; the main and extra rules together ran on the same database's GDS in r26's record run and found
no violation. lodicule_m13-capture's crossing check searched func and capture (13 items); shift only shifts and was
not searched.

.. list-table:: Figures of release 1.1 (sign-off of lodicule_m13-capture; slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C)
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - r26, release 1.0 before any change
     - r27, release 1.1
   * - capture setup, slow / typical / fast
     - +9.782 / +13.661 / +15.645 ns
     - +9.782 / +13.661 / +15.645 ns
   * - capture hold, slow / typical / fast
     - +0.045 / +0.044 / +0.033 ns
     - +0.045 / +0.044 / +0.033 ns
   * - failing capture endpoints (setup, hold), every corner
     - 0, 0
     - 0, 0
   * - func setup, slow / typical / fast
     - +0.008 / +2.699 / +3.084 ns
     - +0.008 / +2.699 / +3.084 ns
   * - func hold, slow / typical / fast
     - +0.045 / +0.044 / +0.033 ns
     - +0.045 / +0.044 / +0.033 ns
   * - shift setup and hold, worst corner
     - +9.782 ns (slow), +0.033 ns (fast)
     - +9.782 ns (slow), +0.033 ns (fast)
   * - cells added, cells resized, nets rerouted
     - -
     - 0, 0, 0 (the same final database)
   * - timed endpoints, exceptions, excepted endpoints
     - 103,379; 27; 52,375
     - 103,379; 27; 52,375
   * - clock pin slew, typical corner
     - 124.6 ps
     - 124.6 ps
   * - DRC, antenna, LVS
     - 0 (main and extra rules), 0 nets, 25 of 25
     - 0 (main rules), 0 nets, 25 of 25
   * - static IR drop at 117.29 mW
     - VDD 1.06%
     - VDD 1.06%
   * - routing layers, decap, spares
     - Metal1 to Metal5, 331.6 pF, 2.66%
     - Metal1 to Metal5, 331.6 pF, 2.66% (own checks of r27)

The exceptions and excepted endpoints over release 1.0's 21 and 32,375 are capture's copies of shift's: the bound on
``irq_n`` and its hold release, the bound on the two resets and their hold release, and the case analysis of
``test_mode`` and ``scan_en``. No path between registers, macros or clocked ports is excepted from the capture hold
check.

Own checks and hand-off
-----------------------

``make own-checks`` passed on the one final layout that both releases name: scan shift through all eight chains,
the four-state run, MBIST on the netlist with its two fault runs, utilization, decap (331.6 pF in 10,555 cells),
spares (2.66%, 195.2 um), the clocks and the routing layers of the signal wiring. Each result file equals r25's
byte for byte.

``make handoff PAD_LIST_RUN=r27`` collected release 1.0's hand-off, 77 files, 476.7 MB, verdict PASS; its timing
reports, views other than the GDS and SPEF, and IR and power summaries equal r25's byte for byte, and the GDS and
SPEF differ in their date stamps. ``make handoff HANDOFF_RELEASE=1.1 PAD_LIST_RUN=r27`` collected release 1.1's,
96 files, 478.6 MB, verdict PASS (``not run: none``, ``failing items: 0``): the views with
``lodicule_m13_capture.sdc``, the timing of the func, shift and capture modes at each corner from OpenSTA sessions
on the hand-off netlist, and MBIST and scan shift rerun on that netlist (sha256 5c5a5497..., release 1.0's): the
clean MBIST run reads MBIST_FAIL 0x00000000 and the faulted runs 0x00040000 and 0x00020000, and 256 bits passed
through each of the eight chains. In the hand-off's capture timing no setup or hold endpoint is at or below zero
slack at any corner. The manifest and excerpts are in ``runs/r27_handoff_1_1/``.

Versions
--------

The tools and kit were those of r25 (``runs/r25_release_1_0.rst``, Versions): signoff 1.6d, Yosys 0.69+post,
OpenROAD 26Q2, OpenSTA 3.1.0, KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, ngspice 45, Python 3.11.7, and
the IHP SG13G2 kit with the file-list checksums given there.

What was not run
----------------

* The kit's extra DRC rules, left out of both release runs by the sign-off command; they ran in r26 on this
  database's GDS.
* ``--record``: r27 compares with the records of r24 and r26.
* No capture simulation and no ATPG; the pad-ring supplies, pad current and simultaneous switching were not
  analysed (``doc/integration.rst``, What is still open).
