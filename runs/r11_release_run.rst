r10 and r11: scripted ECO edits on the routed layout (trials, taken out)
========================================================================

Both runs change the ECO only. Every stage before it is r09's (the same committed inputs, so ``make`` kept their
checkpoints), and the RTL and floorplan are frozen. Neither became a release: the flow's ECO is r09's again, and r09
stays the release run. The scripts of these trials are in the history of ``flow/eco_timing.tcl`` and
``flow/eco.tcl``.

What r09 left
-------------

On r09's extracted final layout (the flow's own timing equals sign-off's, -1.069 ns), 252 endpoints missed setup at
the slow corner. Reading their paths gave three causes:

* Single weak gates driving long wires: 74 stages on failing paths took over 0.35 ns, the worst a ``nor3_2`` into
  181 fF (1.36 ns), a ``nand4_1`` into 118 fF (1.77 ns) and a ``nand4_1`` into 62 fF (1.03 ns). The kit has no
  larger nand3, nand4, nor4 or a22oi, so sizing cannot mend them, and the ECO of r09 only sized.
* The macros' clocks 0.2 to 1.5 ns ahead of the registers that launch their write ports (``u_rx_store0``: 2.13 ns
  against 3.60 ns), while their read paths had 0.4 to 1.5 ns to spare.
* Clock skew on register paths (in r10's layout, 0.43 ns of early capture on ``u_counters``' ``ram_wdata``).

Clock pin slew over 150 ps at the typical corner came from leaf buffers (``sg13g2_buf_8``) with eight or nine sinks
over long wires, and from a few nets with a long wire to one or two sinks (the worst a synchronizer of the add FIFO
in the clk_tb tree, 315 ps).

r10: trial ECO with macro clock chains
--------------------------------------

r10 is the release clone's ``make signoff`` with ``flow/eco_timing.tcl`` in its first form: before the ECO's sizing, a
chain of ``sg13g2_buf_4`` ahead of the clock buffer of each macro whose write ports missed setup (30 buffers on six
macros, counted by timing each added buffer), 86 clock edits (76 buffers one size up, 10 buffers beside late sinks),
58 buffers after overloaded gates and one buffer on the slew-violating macro pin, then sizing and hold repair. The
ECO itself ran cleanly (615 cells new or changed, 3,588 nets rerouted, one antenna round, one router marker left).
Its final layout, on its own extraction, gave (the flow's final timing, which equalled sign-off's in r09):

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ns)
     - hold WNS (ns)
   * - func slow
     - -0.519 (TNS -3.761)
     - **-0.356**
   * - func fast
     - +3.146
     - **-0.225** (hold TNS -8.239)

Setup went from -1.069 to -0.519 ns, but hold failed, mostly on the macros' inputs (74 endpoints at the slow corner,
142 at the fast corner): in the ECO session, hold repair timed the chains' new nets unrouted, at 0.10 ns a buffer,
while the extraction gave 0.195 ns (eight buffers moved ``u_tx_store1``'s clock by 1.56 ns at the slow corner). The
run was stopped in its sign-off step, and r10 is a trial, not a release.

Two earlier findings of the same work, on a copy of r09's routed layout: when the edits came after ``repair_timing``, a
single buffer ahead of a macro clock was timed 0.44 ns slow (0.10 ns before it, as the Liberty gives) and hold
repair put 2 ns of delay cells into ``u_rx_store0``'s write data (WNS -0.924 ns on that trial); the edits therefore
come first.

r11: release attempts
---------------------

Five attempts were started from the ECO, the first four in the release clone:

1. Two ECO rounds (round 2 to extract round 1's routing and repair hold on it), macro chains counted at 0.19 ns a
   buffer: round 1 stopped when the router refused the antenna round after its diodes (DRT-0352, congested
   guides), after a clean detailed route.
2. The same with antenna repair in round 2 only, and a refused antenna round taking its diodes out again: round 1
   finished, but its layout read back in round 2 with wires that the router rejects (DRT-1010, non-orthogonal),
   its extraction timed at -6.094 ns, and round 2 stopped.
3. One round as in r10 with the macro chains switched off (``eco_macro_max_delays 0``) and the antenna fallback
   kept: the router refused the antenna round again (DRT-0352), the fallback took the 82 diodes out, and the
   router's own check then stopped on the same congested guides. ``check_antennas`` found no violation after the
   diodes came out, where it had found 32 nets before, which most likely means that the round's global routing
   had already taken the wires of the nets that it treated; the fallback could leave them open, and it was
   dropped.
4. One round, with antennas repaired on the global routes of the rerouted nets before the one detailed route, as
   the global-route stage does: with most nets routed in detail, ``repair_antennas`` inserted 105 diodes and two
   jumpers, and the detailed router then stopped on a net with no wiring it can read (DRT-0310).
5. Two variants of attempt 3 side by side: post-route antenna rounds with the diodes' global routing free of layer
   adjustments (in the release clone), and no antenna repair in the ECO (in a copy). The second finished first,
   and its final layout extracted at **-4.011 ns** of setup (TNS -139.3 ns) and -0.284 ns of hold: nets that the
   ECO had rerouted came out long (``u_rx_drop/_5674_``, a ``nand3_1``, into 273 fF for 2.80 ns, with its load
   moved 49 um by legalization). The first variant repeats the same placement and routing before its antenna
   round, so it was stopped too. The cause of the long rerouted nets was not found in this session.

Outcome
-------

None of the ECO variants with the scripted edits gave a layout that is better than r09's in every class: r10 gained
0.55 ns of setup and lost hold, and the r11 attempts either stopped or extracted worse. The flow's ECO is therefore
r09's again (sizing and pin swaps, hold repair, antenna rounds after the detailed route), ``flow/eco_timing.tcl``
is out of the tree, and the release figures stay those of r09 (``runs/r09_release_run.rst``). What these runs
settled:

* Nets that an ECO session creates are timed unrouted there, and a hold repair in the same session then misjudges
  any path through them: a buffer of a macro clock chain was timed at 0.44 ns when its nets came after
  ``repair_timing`` and at 0.10 ns before it, where the extraction gave 0.195 ns. A useful-skew chain needs its
  buffers placed where the ECO can time their wires.
* A second ECO round that reads back the first round's layout met wires that the router rejects (DRT-1010) and
  timing at -6.094 ns; the ECO stays one round.
* Post-route antenna rounds are refused (DRT-0352) where the global router reports no room for the diodes' nets
  (GRT-0704), and that round has most likely taken the wires of the nets it treats already; taking its diodes
  out is then no safe fallback.

Not settled: why nets rerouted in attempt 5 came out long, and a fix for the early capture clocks of the counters.

The sign-off command's routing check, whose top_layer item is a 'tool:' row, was run again on r09's layout after
these trials (``signoff run --only lock,routing``, signoff 1.6d): 5 of 6 items pass and top_layer still counts the
65 signal ports in their bond pads.
