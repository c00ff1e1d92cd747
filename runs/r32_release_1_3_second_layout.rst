r32: release 1.3's second layout
================================

r32 is ``make lp-gds`` from an empty build folder in a clean checkout of commit be81538, at 8 threads. It carries the
fixes that r31's sign-off asked for (``runs/r31_release_1_3_first_layout.rst``, rows F8 to F10 of
``doc/design_review.rst``): the test clock muxes take the core clock from the tap of the core tree that balances the
registers behind them with the free ones, the DS1 drop interface keeps its hold muxes, and every gate that drives
more than one buffer gets an sg13g2_buf_8 beside it. ECO round 4 is r31's.

What ran
--------

#. ``make lp-gds`` (2 hours 20 minutes, beside r31's ECO and sign-off runs).
#. ``signoff run signoff/lodicule_m13_lp.toml --only clocks,slack,electrical`` on its final layout.

Results
-------

Synthesis gave 44,941 cells and 621 clock gates. The tree builder hung ``u_core/u_clk_tb_mux``'s core clock input at
a leaf 2.37 ns down the core tree at the slow corner, and ``lp/cts.tcl`` moved it to the output of the tree's root
buffer (the target was 0.81 ns, since the telecom bus tree behind the mux takes 2.06 ns). The SPI mux moved from
2.54 ns to the root net, for a target of 1.26 ns. The registers' mean clock arrival is 2.81 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r32
   * - setup at slow, func (ns)
     - +0.141
     - +0.118
   * - hold, fast (ns)
     - +0.020
     - +0.033
   * - shift clock arrival at slow, min / mean / max (ns), own report on the routed database
     - 2.123 / 2.699 / 4.632 (final)
     - 1.920 / 2.644 / 3.307
   * - ECO round 4: clock nets split, hold cells
     - 2, 1 (sg13g2_dlygate4sd2_1)
     - 2, 1 (sg13g2_dlygate4sd1_1)
   * - sign-off clocks, slack, electrical
     - 16 of 18, 57 of 57, 28 of 28
     - 18 of 18, 57 of 57, 28 of 28

The port skew of the shift and capture clocks, which r31 missed by 0.64 ns, passes, as do the clock pin slew, setup
and hold in every mode at every corner, and slew, capacitance and fanout.

What was not done
-----------------

The other checks of the sign-off (power among them), the own checks and the record run have not been run on r32's
layout. Its final database is kept in the build folder of that checkout for the next run.
