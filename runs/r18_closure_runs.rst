Runs r17 to r21: the framer fix, the transmit store select and the drop candidate through the flow
==================================================================================================

r16 showed that r15's setup closure did not survive a small change, and its record named the path that broke. These
runs take three RTL changes and three flow changes through the whole flow, each from a fresh clone with an empty
build folder (``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--record``), except r19, which started from
r18's stages up to decap.

The RTL changes, each with the failing case that is its reason (``doc/design_review.rst``, rows C1 to C3):

* ``rx_ds3_framer`` picks a residue that qualifies in the same visit as a miss or a loss of frame (the ds3_hunt
  case, which now passes and is in the sign-off bench set).
* ``tx_m12`` no longer selects the refill word of one of the three stores by ``s2_ds3``. r17 and r18 zeroed each
  store's word ahead of its capture flops; r20 captures straight from the macro pins and zeroes after the flops,
  by a select flop beside each store.
* ``rx_drop`` registers the scanned tributary's pointer and fill and judges them a cycle later.

The flow changes (row C4): ``repair_design`` works to a flow-only slew target of 0.6 ns after the tree and at global
route, ECO round 1 puts a buffer beside each overloaded gate on a path that still misses after sizing, and after
each antenna repair a buffer takes the farthest gates of a net that the diodes put over the fanout limit of 8.

r17: the fanout target
----------------------

r17 (commit b0bbe27) also set a flow-only fanout target of 6, to leave room for antenna diodes under the limit of 8.
``repair_design`` after the tree then found 4,219 fanout and 1,284 slew violations and inserted 9,101 buffers (r15:
2,513), and the first global route overflowed by 207 in a band from 1,000 to 1,700 um across and 900 to 1,000 um up,
the central column between the two macro rows. The flow stopped there, as it did on any first-route overflow. The
fanout target went out (diodes over the limit are split off after antenna repair instead), and the first route's
overflow no longer stops the stage, since every net is routed again on the repaired placement and that route is
judged.

r18: the whole flow
-------------------

r18 (commit c806439) ran from 22:24 to the GDS and views at 00:20, and the sign-off run followed.

.. list-table:: Flow timing at the slow corner in func mode; hold is the worst scene, in ns
   :header-rows: 1

   * - stage
     - r15
     - r18
   * - synthesis
     - 51,796 cells, 11,351 flip-flops
     - 51,721 cells, 11,379 flip-flops
   * - clock tree
     - -1.405, TNS -193.0
     - -1.871, TNS -129.8
   * - repair after the tree
     - -0.429, TNS -29.0, hold -0.053, 767 hold cells
     - -0.714, TNS -7.0, hold +0.042, 1,027 hold cells, 3,799 repair buffers
   * - global route, before repair
     - -4.841, TNS -1,720.7
     - -2.802, TNS -992.1
   * - global route, first repair
     - -1.026
     - -0.473
   * - global route, after the edits
     - -0.891
     - -0.993 (94 clock edits, 1 stage buffer)
   * - global route, end
     - -0.677, TNS -33.7
     - -1.462, TNS -69.8, hold -0.115
   * - routed
     - -0.528, TNS -37.6, hold -0.155
     - -1.122, TNS -33.2, hold -0.159
   * - ECO round 1
     - -0.106, TNS -0.6
     - -0.279, TNS -2.0, hold +0.029
   * - ECO round 2
     - +0.024
     - -0.307, TNS -1.1, hold -0.199
   * - final
     - +0.024, hold +0.031
     - -0.307, TNS -1.10, hold +0.029

The slew target did what it was for: the worst stages of r15 (a nor2_1 into 244 fF, an a22oi_1 into 144 fF) are
gone, the first setup repair at global route reached -0.473 ns against r15's -1.026 ns, and only one overloaded
stage was left for the global-route edits. Two things undid it.

At the end of global route the worst path ran from ``tx_m12`` ``s2_slip`` into the counters through an
``sg13g2_nand2_1`` that drives 181 fF at 1.68 ns of slew. The setup repair before it had read -0.299 ns. The repairs time the nets
that they change from placement, so the most likely reading is that the route of the repaired placement was longer
than that estimate. ECO round 1
sized that path on the extracted wires and closed it.

The five endpoints that stay open are the transmit stores' address and enable pins, from the ``s0_visit``
registers of ``tx_m12``:

.. code-block:: text

   -0.307 u_core/u_tx_m12/s0_visit[10]$_DFF_PN0_ -> u_core/u_tx_store1.u_macro (B_MEN)
   -0.217 u_core/u_tx_m12/s0_visit[10]$_DFF_PN0_ -> u_core/u_tx_store0.u_macro
   -0.201 u_core/u_tx_m12/s0_visit[6]$_DFF_PN0_ -> u_core/u_tx_store1.u_macro
   -0.180 u_core/u_tx_m12/s0_visit[10]$_DFF_PN0_ -> u_core/u_tx_store2.u_macro
   -0.157 u_core/u_tx_m12/s0_visit[6]$_DFF_PN0_ -> u_core/u_tx_store1.u_macro

r15 closed this class by delaying the stores' clocks at global route (five buf_4 ahead of ``u_tx_store1``'s clock
buffer and three ahead of ``u_tx_store2``'s). In r18 the stores' read paths had no room for it: their read setup at global route was 0.50 ns against
r15's 1.36 ns, and ECO round 2 found no delay for any of the three stores ("setup from 0.323", hold into the macro
0.057 ns). The read path shows why. The zeroing gate sits between the macro output and the capture flop, so the
flop left the macro pin, and three ``sg13g2_buf_4`` wire buffers now carry ``B_DOUT`` to it:

.. code-block:: text

   5.581   8.785 ^ u_core/u_tx_store1.u_macro/B_DOUT[17]
   0.218   9.003 ^ wire13692/X (sg13g2_buf_4)
   0.240   9.244 ^ wire13691/X (sg13g2_buf_4)
   0.241   9.485 ^ wire13690/X (sg13g2_buf_4)
   0.153   9.638 v u_core/u_tx_m12/_10292_/Y (sg13g2_nand2_1)
   0.093   9.730 ^ u_core/u_tx_m12/_10293_/Y (sg13g2_inv_1)
           0.334   slack (MET) at u_core/u_tx_m12/store_word[49]

The fix is the other form of the select: capture straight from the pins and zero the word after the flops, with a
select flop beside each store (run r20).

r19: a second slew repair at global route
-----------------------------------------

r19 took r18's stages up to decap and added a second ``repair_design`` at the end of global route, on the routes
of the repaired placement, followed by setup repair by sizing only. That repair put 281 buffers on 267 nets, among
them a chain of long-wire buffers (one a buf_1) on the transmit store address, and the stage ended at -1.744 ns
(TNS -113.5) against r18's -1.462 ns. r19 was stopped in detailed routing and the change taken out again.

r18's sign-off run
------------------

The sign-off command ran on r18's layout as part of ``make signoff``. Its failures:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 122 s
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core/u_rx_m12/_13873_/X 326.7 fF (at most
           300), u_core/u_rx_m12/_13277_/X 325.5 fF (at most 300)
   FAIL  slack        38 of 39 items passed, 125 s
           fail setup/func/slow_1p08V_125C: -0.30723 ns (at least 0), u_core/u_tx_m12/s0_visit[10]$_DFF_PN0_/Q to
           u_core/u_tx_store1.u_macro/B_MEN; 6 of 24444 endpoints miss, by 1.099 ns in all
   FAIL  clocks       11 of 13 items passed, 225 s
           fail slew/func/typ_1p20V_25C: 272.04 ps (at most 150),
           u_core/u_tx_m12/g_ds2[14].g_ds1[0].bits_q[12]$_DFF_PN0_/CLK; 11 of 11381 pins over

Hold, routing (now without the top layer), antenna, equivalence, crossings, RTL checks, LVS (25 of 25), IR drop,
power, the gate-level runs (12 of 12), bench, coverage and mutants passed. DRC passed in 3,652 s, and the sign-off
run ended ``SIGNOFF FAIL lodicule_m13 (not signed off): 26 passed; failed: slack, clocks, electrical``. The
project's own checks passed on r18's layout, routing layers among them (1,240,678 shapes, 0 nets off Metal1 to
Metal5).

.. list-table:: Sign-off figures by class
   :header-rows: 1

   * - class
     - r15
     - r18
   * - setup, func slow
     - +0.024 ns
     - -0.307 ns, 6 of 24,444 endpoints
   * - hold, worst scene
     - +0.031 ns
     - +0.029 ns
   * - clock pin slew, typical
     - 124.05 ps
     - 272.04 ps, 11 of 11,381 pins
   * - electrical
     - pass
     - 3 pins over 300 fF (326.7 fF)
   * - DRC
     - 0
     - 0
   * - LVS
     - 25 of 25
     - 25 of 25
   * - IR drop
     - 1.06%
     - 1.06%

* Setup is the transmit store class above.
* The clock pins over 150 ps are registers of ``tx_m12``'s staging groups behind their clock gates. ECO round 2
  put a buf_2 beside the slow sinks of nine clock nets, and for ``g_ds2[0].g_ds1[2].load_clk`` (7 pins, 0.233 ns
  at the typical corner) it kept none (``reports/eco_clock.txt``).
* The three pins over 300 fF are buffer outputs in ``rx_m12``. The ECO's slew repair sizes drivers for slew and not
  for capacitance, and the command counts the antenna diodes as capacitance (and not as fanout).

The flow's own fanout report counts the diodes as fanout as well. With the split after antenna repair, no signal net
is over 8 in r18's final database. Two clock tree nets are, by that count: ``clkbuf_8_42_0`` drives 6 cells and 9
diodes, and ``clkbuf_6_42_0`` 7 cells and 3 diodes. The split leaves clock nets to the tree, and the sign-off command
does not count the diodes as fanout.

r20: the store words captured at the pins
-----------------------------------------

r20 (commit 553e332, the RTL of this state) captures each store's word straight from the macro pins and zeroes it
after the capture flops, by a select flop beside each store. It ran from a fresh clone from 00:15.

.. list-table:: Flow timing at the slow corner in func mode, in ns; hold is the worst scene
   :header-rows: 1

   * - stage
     - r18
     - r20
   * - synthesis
     - 51,721 cells
     - 51,812 cells
   * - clock tree
     - -1.871, TNS -129.8
     - -1.005, TNS -125.4
   * - repair after the tree
     - -0.714, TNS -7.0, 1,027 hold cells
     - -0.366, TNS -6.2, hold +0.026, 665 hold cells
   * - global route, first repair
     - -0.473
     - -0.240, TNS -12.1
   * - global route, after the edits
     - -0.993
     - -0.326, TNS -12.0 (85 clock edits, no stage buffer)
   * - global route, end
     - -1.462, TNS -69.8
     - -1.721, TNS -42.3, hold +0.014
   * - routed
     - -1.122, TNS -33.2, hold -0.159
     - -2.213, TNS -52.1, hold -0.164
   * - ECO round 1
     - -0.279
     - stopped: ``[ERROR DRT-0352] Input route guides are congested.``

The transmit store class was met after the global-route edits. The stores' read setup came back to 0.76 to 1.12 ns
before the clock edits (r18: 0.50 ns), and the macro clock delays took the setup into all three stores' input pins,
address and enable among them, to +0.110 to +0.119 ns in the second pass (``u_tx_store1``: -0.063 to +0.315 ns in
the first). Its state on the routed layout was not read before the run stopped.

The stage then lost 1.4 ns between the last setup repair, which read -0.197 ns, and its end. The worst path at the
end and on the routed layout runs from ``rx_m12`` ``head_mask`` to ``u_rx_store2``'s write data, through an
``sg13g2_nand4_1`` at (1641.6, 1311.7) um that drives 150 fF at 2.68 ns of slew. Its two loads stand 45 um and
178 um away, so the route of that net is about four times as long as its pins need. The net lies in the receive
column around ``rx_m12`` and ``rx_drop``, the same area where r17's first route overflowed, so we read it as a
detour of global routing through congestion. ECO round 1 buffered that gate (2.58 ns at 3.10 ns of slew) and 29
nets then broke the antenna rule. Its antenna loop stopped in detailed routing on congested guides, so r20 has no
final database and no sign-off run.

r21: placement padding
----------------------

r21 tried two placement changes on r20's RTL and flow, each from a fresh build folder and judged at global route.
``global_placement -routability_driven`` left the placement as it was (the placed paths were the same as r20's, and
the clock tree stage read -1.005 ns as in r20), so that run was stopped at the repair stage. One site of padding
beside every cell (``set_placement_padding -global -left 1 -right 1`` ahead of global placement) spread the cells a
little further down the central column, and global route then ended where its repairs had left it:

.. list-table:: Global route at the slow corner in func mode, in ns
   :header-rows: 1

   * - stage
     - r20
     - r21 (padding)
   * - clock tree
     - -1.005, TNS -125.4
     - -1.193, TNS -130.2
   * - repair after the tree
     - -0.366, TNS -6.2, 665 hold cells
     - -0.341, TNS -6.2, 683 hold cells
   * - global route, first repair
     - -0.240, TNS -12.1
     - -0.258, TNS -14.4
   * - global route, after the edits
     - -0.326, TNS -12.0
     - -0.329, TNS -10.7
   * - global route, end
     - -1.721, TNS -42.3
     - -0.229, TNS -2.7, hold -0.039

The worst paths at r21's global route are the counter RAM's write data (-0.229 ns) and ``rx_m12`` into
``u_rx_store2`` (-0.178 ns), with no detoured net among them. The padding is now in ``flow/place.tcl``.

r21 then went on with ``make signoff``. The routed layout read -0.550 ns (TNS -5.9, hold -0.247 ns) on the
extraction, against r18's -1.122 ns (TNS -33.2) and r20's -2.213 ns (TNS -52.1). ECO round 1 changed 138 cells and
rerouted 2,453 nets, 30 nets then broke the antenna rule, and its antenna loop stopped as r20's did:
``[ERROR DRT-0352] Input route guides are congested.`` So r21 has no final database either.

What is left open, and the next steps that follow from these runs:

* The ECO's antenna loop must survive congested guides, for example by routing the changed nets globally from the
  start when detailed routing refuses the guides. It stopped both r20 and r21, so no layout with the present RTL
  and flow has reached the sign-off command.
* The routed database before the ECO is still short of the aim of -0.15 ns (r21: -0.550 ns).
* ECO round 1 now repairs capacitance as well (three ``rx_m12`` buffers in r18), which has not yet run inside a
  whole flow.
* Clock pins of the transmit staging groups reached 272 ps in r18 against 150 ps, and ECO round 2 kept no buffer
  for one of their nets.
