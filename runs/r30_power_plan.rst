r30: where release 1.0's power goes, and the measures of release 1.3
======================================================================

Release 1.0 draws 117.3 mW on the sustained workload (``+test=workload``, func mode, typical corner). r30 breaks that
figure down from the sign-off's ``power/instances.tsv`` of release 1.0's final layout, as run r29 rebuilt it with r25's
sha256, and picks the measures of release 1.3 from the table. Nothing in the layout changed in this run.

What ran
--------

#. ``python3 lp/power_breakdown.py`` on r29's final netlist, ``instances.tsv`` and workload activity. Each instance is
   classed by the structure of the clock network traced from the three clock roots, and by name only where the
   structure can't tell (hold cells, ECO clock cells). The classes add up to the table's total exactly.
#. ``python3 lp/clock_report.py`` on r29's final database with its slow and fast extraction, one session a corner.
#. ``make lp-enables``: release 1.2's function synthesized up to flop mapping, yosys ``clockgate`` on every enable,
   and the bench's workload run on that netlist with a probe in each gate. The gated netlist's bench passes
   (134.225 Mb/s transmit, 134.251 Mb/s receive), and the RTL's own 189 gates pass the same clock edges in the RTL
   run and in the netlist run. 4 minutes.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
     - share
   * - registers that no clock gate feeds
     - 7,076
     - 36.35
     - 31.0%
   * - registers behind a clock gate
     - 4,305
     - 4.45
     - 3.8%
   * - sink buffers (sg13g2_buf_8, one for each 50 um group of up to 8 sinks)
     - 2,182
     - 19.93
     - 17.0%
   * - tree buffers above the sinks
     - 916
     - 14.34
     - 12.2%
   * - dummy loads of the tree builder
     - 1,339
     - 2.69
     - 2.3%
   * - balancing chains ahead of the gates
     - 243
     - 2.06
     - 1.8%
   * - clock gates
     - 189
     - 0.43
     - 0.4%
   * - macro clock buffers and ECO clock delay cells
     - 31
     - 0.30
     - 0.3%
   * - hold cells
     - 1,202
     - 0.19
     - 0.2%
   * - other logic
     - 56,647
     - 10.43
     - 8.9%
   * - macros
     - 10
     - 17.16
     - 14.6%
   * - pads
     - 288
     - 8.94
     - 7.6%
   * - total (fill, decap and antenna cells 0.01 mW)
     -
     - 117.29
     -

The clock network (gates, buffers, loads and chains) takes 39.75 mW and the registers 40.80 mW. A register that no
gate feeds draws 5.14 uW, almost all of it on its clock pin, against 1.03 uW behind a gate. By unit, the top-level
clock tree takes 36.8 mW, the core's own registers 15.0 mW, tx_m12 10.5, rx_m12 9.0, the pad ring 8.9 and the
macros 17.2 mW.

The tree of ``clk_core`` has 17 levels (15.3 on average) from the pad to a register, 4,600 cells and 114.7 pF of wire
at the slow corner. Its insertion delay is 2.97 to 4.26 ns at the slow corner (mean 3.32) and 1.23 to 1.85 ns at the
fast one, and the registers' arrivals spread over 1.29 ns (slow). ``clk_tb`` has 253 tree cells and 17 levels, and
``clk_spi`` 47 cells and 5 levels.

Of the registers, 3,371 load through an enable (a hold mux), in 577 groups. Over the workload their enables are high
on 3.0% of the core clock's edges, weighted by register. Groups of four registers or more are 433 with 3,202
registers at 2.9%. The RTL's own 189 gates feed 4,305 registers at 2.1%.

.. list-table::
   :header-rows: 1

   * - enable groups by width
     - groups
     - registers
     - mean duty
   * - 1
     - 129
     - 129
     - 0.054
   * - 2 to 3
     - 15
     - 40
     - 0.037
   * - 4 to 7
     - 302
     - 1,560
     - 0.014
   * - 8 to 15
     - 118
     - 1,264
     - 0.056
   * - 16 and more
     - 13
     - 378
     - 0.002

The widest groups are the counter sequencer's pending index and read value (70 registers, duty 0.000), its RAM write
word (64, 0.003), the register file's SPI read word (34, 0.001) and its count and interrupt mask words. By unit the new
gates go to rx_m12 (648 registers), the STS add FIFOs (486), rx_drop (451) and tx_writer (420). The full table is
``build/lp_enables/enables.rst``.

The other 7,990 registers have no enable. They are the DS3 context rings and the pipelines that step on every cycle,
and only an RTL change could stop their clocks.

Measures
--------

The estimates below were made from the table before any layout of release 1.3, one after the other, so that no
saving is counted twice.

.. list-table::
   :header-rows: 1

   * - measure
     - basis
     - estimated saving (mW)
   * - Clock gates in synthesis for the 433 enable groups of four registers or more, test enable on ``test_mode``
     - 3,202 registers from 5.14 to about 1.1 uW each, less 433 gates at 2.3 uW
     - 12
   * - Leaf drivers of sg13g2_buf_2 in place of buf_8, as many as the ungated registers and gates need
     - buf_2's internal energy is 0.26 of buf_8's (Liberty, typical); about 800 leaves instead of 2,182
     - 14
   * - No dummy loads, trunk buffers every 300 um in place of 150, own small trees below the gates, late gates
       moved to earlier taps instead of chains ahead of early ones
     - 2.69 mW of loads, most of 2.06 mW of chains, and about half of the 14.34 mW of tree buffers
     - 10
   * - total
     -
     - 36, to about 81 mW

A gate pays for itself from about two registers at these duties, and from four at any duty up to one half, since it
costs about as much as one register's clock pin. The width is therefore 4, and 40 registers in narrower groups keep
their hold muxes. Floorplan, macro places and power grid stay release 1.0's, since nothing in the table points at
them.

Weaknesses
----------

- The estimates ignore the buffers that repair and the ECO add, and the gated registers' hold paths, which the
  lower tree changes.
- The duties come from the bench's workload on a generic netlist without delays. Its runs need Verilator's
  ``--x-initial-edge``: without it, 94 registers that reset to one and sit behind a new gate see no clock edge while
  the reset is low, keep zero, and the bench fails. The sign-off's own power run on the final netlist gives the
  figure that counts.
