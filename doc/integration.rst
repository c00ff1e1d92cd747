Lodicule-M13 integration notes
==============================

Lodicule-M13 is a triple DS3 M13 multiplexer-demultiplexer with STS-1 mappers, built as one flat chip on IHP SG13G2.
On the board it sits between a SONET framer on the byte-wide STS-3 telecom bus and the DS1 line devices on two
byte-wide tributary buses, and a host configures it over SPI. The die is 2,661.12 um square and carries 79 pads: 65
signal pads, all 3.3 V I/O cells, four core supply pairs and three pad-ring supply pairs. The board supplies three
clocks, and the tester reaches eight scan chains and a memory BIST controller. These notes give what the board and the
test program must provide and what the chip was timed against. The ports and registers are specified in the interface
document, and the design in the specification.

Pads and supplies
-----------------

The pads are numbered clockwise as seen from above, starting at the west end of the north edge. Each pad carries a
70 x 70 um bond pad (``bondpad_70x70``) on its outer side, and the pad list gives the centre of each bond pad.

.. list-table:: Pads by edge, in clockwise order
   :header-rows: 1
   :widths: 8 10 70 12

   * - Edge
     - Pads
     - Order
     - Pitch
   * - north
     - 1 to 24
     - ``sts_add_data[0]`` to ``sts_add_data[7]``, ``sts_add_par``, ``sts_add_spe``, ``sts_add_c1j1``, VDD, VSS,
       ``sts_drop_c1j1``, ``sts_drop_spe``, ``sts_drop_par``, ``sts_drop_data[0]`` to ``sts_drop_data[7]``
     - 84 um
   * - east
     - 25 to 44
     - ``ds1_drop_trib[6]`` to ``ds1_drop_trib[0]``, ``ds1_drop_valid``, VSS, VDD, ``ds1_drop_data[7]`` to
       ``ds1_drop_data[0]``, IOVDD, IOVSS
     - 100 um
   * - south
     - 45 to 64
     - ``ds1_add_trib[6]`` to ``ds1_add_trib[0]``, ``ds1_add_valid``, VSS, VDD, ``ds1_add_data[7]`` to
       ``ds1_add_data[0]``, IOVDD, IOVSS
     - 100 um
   * - west
     - 65 to 79
     - IOVSS, IOVDD, ``test_mode``, ``scan_en``, ``irq_n``, ``tb_rst_n``, ``rst_n``, VDD, VSS, ``clk_core``,
       ``clk_tb``, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``
     - 131 um

The inputs are ``sg13g2_IOPadIn`` cells and the outputs ``sg13g2_IOPadOut16mA`` cells. The output cell has no
enable, so no output can be tristated or share a wired-OR line. This holds for ``irq_n`` as well.

.. list-table:: Supplies
   :header-rows: 1
   :widths: 18 8 30 26 18

   * - Supply
     - Pairs
     - Pad cells
     - Place
     - Voltage
   * - Core, VDD and VSS
     - 4
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - one pair near the middle of each edge
     - 1.2 V, timed from 1.08 to 1.32 V
   * - Pad ring, IOVDD and IOVSS
     - 3
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - south ends of the east and west edges, west end of the south edge
     - 3.3 V, timed from 3.0 to 3.6 V

The core pads feed a ring on TopMetal1 and TopMetal2 around the core and a mesh over it. The pad-ring supplies run
through the abutted pad cells and do not touch the core grid. The north edge has no pad-ring pair, so its nine
outputs draw on the ring fed from the other three edges. All four core pairs must be bonded and supplied, because
the grid was designed and analysed with current entering at all four.

We size the supply for the specification's peak workload, in which every tributary is loaded both ways with PRBS
payload while every receive framer hunts. The testbench's sustained workload is that case, and its power and the
static IR drop that it causes on the core rails are given in `Measured figures`_. The specification allows 2% per
rail at 1.25 times that power, and since static drop scales with current, the analysis holds it to 1.6% at the
workload's power. It feeds VDD and VSS as ideal sources at the four core supply pads and leaves out the current of
the pads themselves, so the drop of the board's supply network comes on top of it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 30 30

   * - SDC clock
     - Pad
     - Rate
     - Source
     - Clocks
   * - ``clk_core``
     - ``clk_core``
     - 134.208 MHz (7.4511 ns)
     - board oscillator, three times the DS3 rate
     - the core, and with it the transmit DS3 timing
   * - ``clk_tb``
     - ``clk_tb``
     - 19.44 MHz (51.4403 ns)
     - SONET reference of the telecom bus, asynchronous to ``clk_core``
     - the telecom bus and both DS1 buses
   * - ``clk_spi``
     - ``spi_sclk``
     - up to 20 MHz (50 ns)
     - SPI host, mode 0, idle low, may stop between frames
     - the SPI slave
   * - ``clk_shift``
     - ``clk_core``
     - 25 MHz (40 ns)
     - tester, in test mode only
     - every flop, through the test clock multiplexers

The constraints assume the following of the sources:

* Each clock has 0.22 ns of setup uncertainty and 0.05 ns of hold uncertainty. There is no separate jitter term, so
  the source's cycle-to-cycle jitter must fit in that uncertainty together with the other margins.
* Each clock is an ideal square wave with a 50% duty cycle, and the port budgets count from the clock's edge at the
  chip's pad. There is no source latency.
* Each input, the clocks included, is driven as if by an ``sg13g2_buf_4`` at the pad. The edge that this gives at
  the clock pads is in `Measured figures`_. A board clock with slower edges has not been analysed.
* Cells and wires carry 5% on-chip variation, early and late, and the clock trees are propagated.

The three functional clocks need no phase or frequency relation for timing. Each crossing between them passes a
two-flop synchronizer or a Gray-coded FIFO, and the constraints bound those paths at 7.0 ns. The function does
depend on one relation. The mapper follows an add bus from 536 ppm fast to 1,073 ppm slow against the DS3 rate that
``clk_core`` sets, so the oscillator and the SONET reference must stay within that range of each other. A bus outside
that range is not followed, and on a slow bus the mapper discards DS3 bits and counts them (counters 60 to 62).

The SPI inputs are launched on the falling SCLK edge and sampled on the next rising one, so their budget lies in the
low phase of SCLK. At 20 MHz and 50% duty that phase is 25 ns, and any shortening of it comes straight off the SPI
input setup slack. ``clk_core`` is far less sensitive to its duty cycle, because its narrowest pulse at a register
still has the pulse-width margin given in `Measured figures`_.

Board timing
------------

The telecom bus and both DS1 buses are system-synchronous to ``clk_tb``. Each budget counts from the clock edge at
the chip's pad, so the skew of the board's clock tree between the chip and the other bus device, that device's
clock-to-output time or setup time, and the flight time must all fit inside it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 36

   * - Interface
     - Pads
     - Edge
     - Budget (func mode)
   * - Bus inputs
     - ``sts_add_spe``, ``sts_add_c1j1``, ``sts_drop_*``, ``ds1_add_*``
     - ``clk_tb`` rising
     - valid at most 22 ns after the edge, held at least 2 ns after it
   * - Bus outputs
     - ``sts_add_data[7:0]``, ``sts_add_par``, ``ds1_drop_*``
     - ``clk_tb`` rising
     - valid 20 ns before the next rising edge into 10 pF, held until that edge
   * - SPI inputs
     - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` falling
     - valid at most 20 ns after the falling edge, with hold checked at 0 ns after the rising edge
   * - MISO
     - ``spi_miso``
     - ``spi_sclk`` rising
     - valid 24 ns before the next rising edge into 10 pF, held until that edge
   * - Interrupt
     - ``irq_n``
     - none
     - a level, at most 20 ns from its register to the pad, into 10 pF
   * - Resets and test
     - ``rst_n``, ``tb_rst_n``, ``test_mode``, ``scan_en``
     - none
     - asynchronous or static

The slack of each interface at the three corners, and the window that it leaves at the pads, are in
`Measured figures`_. Paths from ``ds1_add_data`` into the scan inputs of the chain heads are left out there, because
func mode bounds them at 40 ns and they carry nothing while ``scan_en`` is low.

The outputs were timed into 10 pF, the specification's board load. That is more than the 2.1 pF max_capacitance of
the output pad's Liberty, which is a bound of its characterization, while its delay tables reach 15 pF (specification,
Output pads). A board load above 10 pF has not been analysed.

In mode 0 the first bit of a frame has no falling edge ahead of it. The host must therefore assert ``spi_cs_n`` and
drive the first MOSI bit at least 5 ns before the first rising SCLK edge at 20 MHz, which is what the 20 ns budget
leaves of the half period. The falling edge of ``spi_cs_n`` releases the slave's bit counter, so it is timed as a
recovery check against the rising edge with the same budget. ``spi_cs_n`` stays high for at least one SCLK period
between frames, and SCLK above 20 MHz is not supported.

Reset and start-up
------------------

Both reset pads are asynchronous and active low. A reset asserts at once and is released through a two-flop
synchronizer in each clock domain that it reaches, so its minimum length is three periods of the slowest clock behind
it. The soft resets are bits of SOFT_RESET (0x0001). What each output drives during each reset is listed in the
interface document (Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 18 26 44

   * - Reset
     - Minimum asserted
     - Condition
     - First access after release
   * - ``rst_n``
     - 154.3 ns (3 ``clk_tb`` periods)
     - ``clk_core`` and ``clk_tb`` running, and ``spi_cs_n`` high when it rises
     - SPI frames at once. Counter reads return 0 until the zero sweep ends, 1.93 us after the rise. The DS1 add bus
       takes all bytes from 2.2 us after the rise, and the telecom bus from its first C1 pulse.
   * - ``tb_rst_n``
     - 154.3 ns
     - ``clk_tb`` running
     - The buses accept transfers 8 ``clk_tb`` cycles (411.5 ns) after the rise. SPI and ``irq_n`` are not affected.
   * - TX_RESET (bit 0)
     - always met, since the bit stays set for at least one SPI write frame (2.4 us)
     - none
     - The DS1 add bus takes all bytes from 2.2 us after the write of 0 reaches the core, which is at most 30 ns
       after SCLK edge 48.
   * - RX_RESET (bit 1)
     - always met, as for TX_RESET
     - none
     - The receive datapath runs 258 core cycles (1.92 us) after the write of 0 reaches the core, or up to 512
       cycles when another release restarts the sweep.

A board brings the chip up as follows:

#. Apply both supplies with ``test_mode`` and ``scan_en`` at 0, ``spi_cs_n`` high and ``rst_n`` low, and start
   ``clk_core`` and ``clk_tb``.
#. Hold ``rst_n`` low for its minimum length with both clocks running, then release it. ``tb_rst_n`` may stay high,
   because ``rst_n`` resets the telecom bus domain too.
#. Read ID (0x0000), which returns 0x4D130100 or 0x4D130102 (see `Revisions`_).
#. Write the transmit controls (TX_DS3_CTRL, TX_J1) and set TB_CONFIG.STS_ADD_EN, which leaves reset with all three
   STS-1s off the add bus.
#. Start the DS1 add bus once it accepts bytes (table above) and send C1 pulses on the telecom bus.
#. Clear INT_STATUS0 and INT_STATUS1, which hold the LOF bits set at reset, and unmask the interrupts that software
   uses. All interrupts are masked after reset.

The receive side needs time to frame. In the top-level testbench the traffic was up 0.7 to 1.2 ms after any reset,
DS3 framing and DS1 lock included, so a test program should wait at least that long before it judges traffic.

Revisions
~~~~~~~~~

Software tells the designs apart by the ID register (0x0000). PART (bits 31:16) reads 0x4D13 on every revision,
and the revision is MAJOR (bits 15:8) and MINOR (bits 7:0). Software should check PART first and then compare the
whole revision, not single bits of it. Releases 1.2 and 1.3 share one ID, because their function and registers are
the same, and only the package marking tells their silicon apart.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Release
     - ID
     - Difference
   * - 1.0, 1.1
     - 0x4D130100
     - Release 1.1 is the same silicon, signed off for scan capture as well.
   * - 1.2
     - 0x4D130102
     - C2 0x01 (equipped, non-specific) counts as a match for PLM, so such a path raises no PLM.
   * - 1.3
     - 0x4D130102
     - Release 1.2's function in a layout of lower power, with release 1.0's die, pads and pin order.

On release 1.0 silicon a path whose C2 is 0x01 raises PLM after 5 SPEs, and with it RDI-P towards the far end.
Software that has to carry such paths on that silicon can mask the PLM interrupt of the STS-1 (INT_MASK0 bit
8d+5), but the RDI-P that the chip sends can't be suppressed.

Release 1.2 is release 1.0's layout with two spare mux2 cells wired into the logic and nine nets routed again. The
die, pads, pin shapes, cells and their places, the clock tree and every layer above Metal5 are release 1.0's, so the
abstract and the board timing stand. The masks that change are Metal1 to Metal5 and Via1 to Via4, all within a
680 by 400 um area around the receive demapper and the register file (``eco/mask_list.txt`` of the hand-off). The
worst setup and hold slack of every mode and corner are release 1.0's. The paths through the change keep 1.7 ns of
setup at the slow corner.

Release 1.3 is a new layout of release 1.2's function on release 1.0's die, with the same pads in the same order, so
a board sees the same pins, port budgets and supplies and a lower supply current. Its signed-off layout (run r36,
with the RTL mends of ``doc/design_review.rst`` rows C12 to C14 and antenna diodes at the output pad inputs) draws
86.5 mW on the workload against release 1.0's 117.3 mW; without the pads' 8.9 mW, the core supply carries about
65 mA at 1.2 V in place of 90 mA. The port registers' clock arrivals spread by at most 0.84 ns (release 1.0:
0.98 ns; the specification allows 1.2 ns), so the output timing at the pins stays within release 1.0's budgets,
which the sign-off holds in func, shift and capture.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 28 32

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - Functional
     - 0
     - 0
     - ``clk_core``, ``clk_tb``, ``spi_sclk``
     - operation and MBIST
   * - Scan shift
     - 1
     - 1
     - ``clk_core`` at 25 MHz
     - loading and unloading the scan chains
   * - Scan capture
     - 1
     - 0
     - ``clk_core`` at 25 MHz
     - capture pulses between a load and its unload (release 1.1)

On a system board both test pins are tied to 0. In test mode a clock multiplexer at each root replaces ``clk_tb``
and ``spi_sclk`` with ``clk_core``, the clock gates are held open, and ``rst_n`` drives every asynchronous reset
through a bypass multiplexer. During shift the tester holds ``rst_n`` high and the other inputs static. The shift
simulation of the final netlist holds ``clk_tb`` and ``spi_sclk`` at 0 and ``spi_cs_n``, ``rst_n`` and ``tb_rst_n``
at 1.

Chain k (k = 0 to 7) enters at ``ds1_add_data[k]`` and leaves at ``ds1_drop_data[k]`` through its test output
multiplexer. The chain lengths are in `Measured figures`_. Shift mode times the scan pads against the rising edge of
``clk_core``. Scan-in data may change up to 20 ns after the edge and must be held 2 ns, and scan-out data must be
valid 20 ns before the next edge. A bit that enters a chain at one rising edge reaches the scan output as many edges
later as the chain has flops, so a load takes as many shift cycles as the longest chain has flops. The two lockup
latches of chain 7 add no cycle.

In capture mode every flop takes its functional input, and the core, telecom bus and SPI clock trees all hang below
the ``clk_core`` pad, so the paths between them, which functional mode bounds as crossings with no hold check, are
paths of one clock. Release 1.1 times this mode (``constraints/capture.sdc``, clock ``clk_capture`` of 40 ns) at the
slow, typical and fast corners, with the tester budgets of shift on the bus and SPI pins: scan-out data on
``ds1_drop_data`` and the other outputs valid 20 ns before the next edge, inputs changing up to 20 ns after the edge
and held 2 ns. Both resets are bounded at 20 ns and must stay inactive from the load of a pattern through its
capture and unload, as in shift; no path between registers, macros or clocked pins is excepted from the hold check.
The capture figures are in `Measured figures`_. Capture has been timed, not simulated, and no ATPG patterns exist.

MBIST runs March C- with a solid background on all ten macros, port A of each and then port B of the nine two-port
macros. It runs in functional mode at the full ``clk_core`` rate, and the test program drives it over SPI:

#. Write 0x00000003 to SOFT_RESET (0x0001), which holds both datapaths in reset. START is ignored otherwise.
#. Write 0x00000001 to MBIST_CTRL (0x0008). BUSY (bit 8) reads 1 from the second core cycle after the write lands.
#. Wait 5,135 core cycles (38.3 us), or poll MBIST_CTRL until DONE (bit 9) is 1 and BUSY is 0.
#. Read MBIST_FAIL (0x0009). Bits 18:0 are one sticky fail bit per macro port, in the order given in the interface
   document (Global registers), and a good part reads 0.
#. Write 0 to SOFT_RESET. The state macros are swept again and the datapaths leave reset as after a soft reset.

A run overwrites all ten macros and ends with all words at zero, so the counters read 0 afterwards. The fail bits are
cleared by an accepted START and by ``rst_n``. The other registers work normally during a run, and a counter read
returns 0. The solid background finds stuck-at, transition and most coupling faults between words, but not a short
between adjacent bit lines of one word.

Process monitor keep-out
------------------------

A keep-out at the core's northeast corner holds the fab's process monitor. The specification asks for 150 by 150 um,
and the floorplan rounds it out to whole sites and rows, so it is 150.24 by 151.20 um. It runs from
(2,148.00, 2,147.04) to (2,298.24, 2,298.24) um in die coordinates, with the origin at the die's south-west corner.
That puts it 362.88 um from the die's north and east edges, inside the core and clear of the pad ring. It carries a
hard placement blockage and obstructions on Metal1 to TopMetal2, so no cell, signal wire, grid strap or density fill
enters it. The nearest design objects are ``u_rx_hunt3``, one 10 um halo to the west, and the rows of cells below
it.

Measured figures
----------------

Every figure in this section comes from the release run r25 (commit 6f71b35, ``runs/r25_release_1_0.rst``) on its
final layout with the extracted parasitics of each corner, except the capture figures, which come from release 1.1's
run r27 (commit fe4c6a8, ``runs/r27_release_1_1.rst``) on the same final database: its sign-off of
lodicule_m13-capture and its capture stage's reports by clock tree. The port figures are the worst of each interface in func
mode, taken from the endpoint lists of the sign-off timing run. They were checked in an OpenSTA session on the
netlist, Liberty, parasitics and ``constraints/func.sdc`` of run r24, whose final database and netlist r25 reproduced
with the same sha256 and whose endpoint lists hold the same lines as r25's. The shift figures come from the sign-off
timing run alone. Times are in ns at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) corners.

.. list-table:: Power, IR drop and layout
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Measured
   * - Power on the sustained workload (typical corner, func mode)
     - 117.3 mW
   * - Core cells and macros, fed from VDD
     - 108.3 mW, about 90 mA at 1.2 V
   * - Pad cells
     - 8.9 mW
   * - Power by group
     - registers 40.8 mW, clock tree 39.8 mW, macros 17.2 mW, logic 10.6 mW, pads 8.9 mW, leakage 0.03 mW
   * - Static IR drop, VDD
     - 1.06% (12.7 mV) at (1,166.85, 1,969.55) um
   * - Static IR drop, VSS
     - 0.94% (11.3 mV) at (1,573.20, 1,134.00) um
   * - Decap between the core rails
     - 331.6 pF in 10,555 cells
   * - Keep-out in the final GDS
     - no shape on any layer inside it except the die boundary markers and the top supply rail of the row below,
       whose Metal1, contacts, Activ and pSD reach 0.22 um over its south edge

.. list-table:: Clocks at the pads and port registers
   :header-rows: 1
   :widths: 49 17 17 17

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Transition at the clock pads (``sg13g2_buf_4`` driver)
     - 0.308
     - 0.187
     - 0.128
   * - ``clk_tb`` mean arrival at the bus port registers
     - 2.862
     - 1.785
     - 1.178
   * - ``clk_tb`` skew across the bus port registers
     - 0.469
     - 0.338
     - 0.252
   * - ``clk_spi`` mean arrival at the SPI port registers
     - 1.419
     - 0.898
     - 0.584
   * - ``clk_spi`` skew across the SPI port registers
     - 0.008
     - 0.007
     - 0.007
   * - Narrowest pulse-width slack at a register (``clk_core``)
     - 2.647
     - 3.007
     - 3.230

.. list-table:: Port slack in func mode
   :header-rows: 1
   :widths: 14 14 12 12 12 36

   * - Interface
     - Check
     - Slow
     - Typical
     - Fast
     - Worst pad
   * - Bus inputs
     - setup
     - 28.071
     - 28.524
     - 28.774
     - ``ds1_add_trib[4]`` (slow), ``sts_drop_data[3]``
   * - Bus inputs
     - hold
     - 0.911
     - 1.268
     - 1.483
     - ``ds1_add_trib[1]``
   * - Bus outputs
     - setup
     - 21.832
     - 25.462
     - 27.329
     - ``ds1_drop_data[0]``
   * - Bus outputs
     - hold
     - 6.781
     - 3.966
     - 2.602
     - ``ds1_drop_valid``
   * - SPI inputs
     - setup
     - 2.458
     - 3.354
     - 3.849
     - ``spi_mosi``
   * - SPI inputs
     - recovery
     - 3.161
     - 3.817
     - 4.195
     - ``spi_cs_n``
   * - SPI inputs
     - hold
     - 0.739
     - 0.420
     - 0.270
     - ``spi_mosi``
   * - SPI inputs
     - removal
     - 0.345
     - 0.165
     - 0.068
     - ``spi_cs_n``
   * - MISO
     - setup
     - 18.920
     - 21.566
     - 22.893
     - ``spi_miso``
   * - MISO
     - hold
     - 5.889
     - 3.411
     - 2.224
     - ``spi_miso``
   * - Interrupt
     - 20 ns bound
     - 14.433
     - 16.606
     - 17.651
     - ``irq_n``
   * - Output pad into 10 pF
     - delay, transition
     - 4.596, 3.749
     - 2.811, 2.446
     - 1.989, 1.730
     - ``ds1_drop_valid`` (slow), ``sts_add_data[6]`` (rising, 10% to 90%)

.. list-table:: Windows at the pads, worst corner
   :header-rows: 1
   :widths: 16 84

   * - Interface
     - Window
   * - Bus inputs
     - The chip takes data that changes up to 50.07 ns after the rising ``clk_tb`` edge and needs it held 1.09 ns
       after the edge (both slow).
   * - Bus outputs
     - Valid at most 9.39 ns after the rising ``clk_tb`` edge (slow), unchanged until 2.65 ns after it (fast).
   * - SPI inputs
     - MOSI and CS_N may change up to 22.46 ns after the falling SCLK edge (slow). The chip needs no hold after the
       rising edge.
   * - MISO
     - Valid at most 6.86 ns after the rising SCLK edge (slow), unchanged until 2.27 ns after it (fast).

.. list-table:: Scan and MBIST
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Measured
   * - Chains 0 to 6
     - 1,423 flops each
   * - Chain 7
     - 1,418 flops and 2 lockup latches (core to ``clk_tb``, ``clk_tb`` to SPI)
   * - Scan flops in chains
     - 11,379 of 11,379
   * - Shift simulation of the final netlist at 25 MHz
     - 256 bits through every chain, pass
   * - Scan-in slack, setup and hold (slow, typical, fast)
     - 18.674 and 0.237, 19.069 and 0.883, 19.326 and 1.230
   * - Scan-out slack, setup and hold (slow, typical, fast)
     - 9.782 and 7.795, 13.661 and 4.587, 15.645 and 3.004
   * - Capture setup and hold slack (slow, typical, fast), release 1.1
     - 9.782 and 0.045, 13.661 and 0.044, 15.645 and 0.033
   * - Worst capture hold between two clock trees (slow, typical, fast), release 1.1
     - 0.228 (core to telecom bus), 0.133 (core to telecom bus, SPI to core), 0.041 (SPI to core); no endpoint
       fails
   * - MBIST simulation of the final netlist over the SPI pads
     - clean run reads MBIST_FAIL 0x00000000, and faults in ``u_cnt_ram`` and in port B of ``u_rx_hunt3`` read
       0x00040000 and 0x00020000

What is still open
------------------

Release 1.0 is signed off by run r25, ``make signoff`` with ``--release`` from a clean checkout of commit 6f71b35.
Release 1.1, the same layout with the scan capture mode signed off too, is signed off by run r27, ``make signoff``
with ``--release`` from a clean checkout of commit fe4c6a8, whose sign-off runs of lodicule_m13 and
lodicule_m13-capture both ended SIGNOFF PASS with none open, and the project's own checks and ``make handoff`` of
each release passed. Release 1.2, the PLM fix and ID 0x4D130102 as a metal-only ECO, is signed off by run r29 from a
clean checkout of commit e1db6b3, with lodicule_m13-plm and the other two configurations at SIGNOFF PASS. What
remains open lies outside the sign-off checks:

* Scan capture is timed (release 1.1) but not simulated, and the hand-off holds no ATPG patterns, so the stuck-at
  coverage of the chains is unknown.
* The specification gives no frequency tolerance or jitter figure for ``clk_core`` and ``clk_tb`` beyond the clock
  uncertainty and the mapper's range, and no order for bringing up the core and pad-ring supplies.
* The pad-ring supplies were not analysed for IR drop or current, the current of the pad cells is left out of the
  core analysis, and simultaneous switching of the outputs has not been looked at. The power figure leaves out
  glitch power, because its activity comes from a simulation without cell delays.
* The sign-off's antenna check cannot see the inputs of ``sg13g2_IOPadOut16mA`` or the bond pads, whose LEF gives
  no gate area. In release 1.3 (r36) an antenna diode stands on the core edge beside each of the 27 ``c2p`` inputs,
  as at the macro inputs, and an own check of the GDS with a stricter copy of the kit's deck, which reads the pad
  cells' own layout, finds no marker in the pads: the pad's ``c2p`` net joins 3.66 um2 of gate and 4.50 um2 of
  diffusion, which the deck counts as a diode. The same check finds one net in the core at a ratio of 200.52
  against the kit's 200 (the input of ``u_core/u_tx_m12/fanout4340``), which the sign-off's check passes. The
  layouts of releases 1.0 to 1.2 have no diodes at the pad inputs, and the GDS check has not run on them. DRC and
  LVS treat the kit's macros and pad cells as black boxes, and DRC left out 888 markers where a bond pad meets its
  I/O cell.
* The release runs' DRC ran the kit's main rules alone (591 rules), since the sign-off command leaves out the kit's
  extra rules in a release of over 10,000 cells. The main and extra rules together (863 rules) ran in r24 on a GDS
  whose records equal r25's except the 614 date stamps of the library and its cells, and in r36 on release 1.3's
  GDS (``signoff run --only drc`` without ``--release``), and found no violation either time.
* The crossing check did not search shift mode (it searched func and, for release 1.1, capture), and equivalence
  was proven with ``scan_en`` and ``test_mode`` at 0.
* Setup meets by 0.008 ns at the slow corner in release 1.0 and by 0.022 ns in release 1.3 (r36), so beyond that
  the 0.22 ns of clock uncertainty is the only margin that the jitter of the ``clk_core`` source and the other
  margins share at that corner (`Clocks`_).
