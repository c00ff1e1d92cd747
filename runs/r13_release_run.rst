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
