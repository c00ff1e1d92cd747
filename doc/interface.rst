Lodicule-M13 interface
======================

Lodicule-M13 connects an STS-3 telecom bus on its north edge to 84 DS1 tributaries on its south (add) and east
(drop) edges, and is configured through an SPI slave on its west edge. The telecom bus and both DS1 buses are
byte-wide and system-synchronous to ``clk_tb`` (19.44 MHz). The SPI runs on its own clock of up to 20 MHz. Everything
between them runs on ``clk_core`` (134.208 MHz), which no port is timed against. Tributary numbers, frame formats and
the internal rules behind the alarms and counters are given in the specification.

Pins
----

The ring holds 65 signal pads, all 3.3 V IHP I/O cells. Input budgets give the latest and earliest time at which the
external device changes the signal after the named clock edge at the pad. Output budgets give the setup time that the
receiving device needs before its next sampling edge, so the chip must have the output valid that long before the
edge. Every output is an ``sg13g2_IOPadOut16mA`` and drives 10 pF, about 4.6 ns from the core to the pad at the slow
corner (the specification, Output pads, explains why the load may exceed the pad's Liberty max_capacitance).

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 14 44

   * - Pad
     - Dir
     - Edge
     - Count
     - Clock
     - Budget (func mode)
   * - ``sts_add_data[7:0]``
     - out
     - north
     - 8
     - ``clk_tb`` rise
     - 20 ns before the next rising edge, 10 pF
   * - ``sts_add_par``
     - out
     - north
     - 1
     - ``clk_tb`` rise
     - 20 ns before the next rising edge, 10 pF
   * - ``sts_add_spe``
     - in
     - north
     - 1
     - ``clk_tb`` rise
     - 22 ns latest, 2 ns earliest (hold)
   * - ``sts_add_c1j1``
     - in
     - north
     - 1
     - ``clk_tb`` rise
     - 22 ns latest, 2 ns earliest
   * - ``sts_drop_data[7:0]``
     - in
     - north
     - 8
     - ``clk_tb`` rise
     - 22 ns latest, 2 ns earliest
   * - ``sts_drop_par``
     - in
     - north
     - 1
     - ``clk_tb`` rise
     - 22 ns latest, 2 ns earliest
   * - ``sts_drop_spe``
     - in
     - north
     - 1
     - ``clk_tb`` rise
     - 22 ns latest, 2 ns earliest
   * - ``sts_drop_c1j1``
     - in
     - north
     - 1
     - ``clk_tb`` rise
     - 22 ns latest, 2 ns earliest
   * - ``ds1_add_data[7:0]``
     - in
     - south
     - 8
     - ``clk_tb`` rise
     - 22 ns latest, 2 ns earliest. Scan inputs 0 to 7 in test mode.
   * - ``ds1_add_trib[6:0]``
     - in
     - south
     - 7
     - ``clk_tb`` rise
     - 22 ns latest, 2 ns earliest
   * - ``ds1_add_valid``
     - in
     - south
     - 1
     - ``clk_tb`` rise
     - 22 ns latest, 2 ns earliest
   * - ``ds1_drop_data[7:0]``
     - out
     - east
     - 8
     - ``clk_tb`` rise
     - 20 ns before the next rising edge, 10 pF. Scan outputs 0 to 7 in test mode.
   * - ``ds1_drop_trib[6:0]``
     - out
     - east
     - 7
     - ``clk_tb`` rise
     - 20 ns before the next rising edge, 10 pF
   * - ``ds1_drop_valid``
     - out
     - east
     - 1
     - ``clk_tb`` rise
     - 20 ns before the next rising edge, 10 pF
   * - ``clk_core``
     - in
     - west
     - 1
     - clock
     - 134.208 MHz (7.451 ns), board oscillator. 25 MHz shift clock in test mode.
   * - ``clk_tb``
     - in
     - west
     - 1
     - clock
     - 19.44 MHz (51.440 ns), asynchronous to ``clk_core``. ``clk_tb`` may stop. Once it runs again, the bus master
       holds ``tb_rst_n`` for its minimum length before the buses carry traffic.
   * - ``spi_sclk``
     - in
     - west
     - 1
     - clock
     - Up to 20 MHz (50 ns period at least), idle low, may stop between frames
   * - ``spi_cs_n``
     - in
     - west
     - 1
     - ``spi_sclk`` fall
     - 20 ns latest after the falling edge
   * - ``spi_mosi``
     - in
     - west
     - 1
     - ``spi_sclk`` fall
     - 20 ns latest after the falling edge
   * - ``spi_miso``
     - out
     - west
     - 1
     - ``spi_sclk`` rise
     - 24 ns before the next rising edge, 10 pF
   * - ``irq_n``
     - out
     - west
     - 1
     - none
     - Asynchronous level, active low, 10 pF
   * - ``rst_n``
     - in
     - west
     - 1
     - none
     - Asynchronous, active low. Minimum length in `Resets`_.
   * - ``tb_rst_n``
     - in
     - west
     - 1
     - none
     - Asynchronous, active low. Minimum length in `Resets`_.
   * - ``test_mode``
     - in
     - west
     - 1
     - none
     - Static, 0 in functional operation
   * - ``scan_en``
     - in
     - west
     - 1
     - ``clk_core`` rise
     - Static 0 in func mode, 1 during shift

The counts add up to 22 pads on the north edge, 16 on the south, 16 on the east and 11 on the west. Bus outputs are
launched by the rising edge of ``clk_tb`` and, with the 20 ns budget, are valid at most 31.4 ns after it (51.440 ns
less 20 ns). The chip holds them at least until the next rising edge has passed at the pad, which covers a receiving
device with a hold requirement of 0 ns.

In test mode (``test_mode`` = 1) ``clk_tb`` and ``spi_sclk`` are replaced inside the chip by ``clk_core``, every
reset synchronizer is bypassed so that ``rst_n`` drives every asynchronous reset, and the eight scan chains enter on
``ds1_add_data[7:0]`` and leave on ``ds1_drop_data[7:0]``. Shift runs with ``scan_en`` = 1 at 25 MHz on
``clk_core``.

Telecom bus
-----------

The telecom bus carries an STS-3 in byte-interleaved order, so the byte slots rotate through STS-1 #1, #2 and #3. A
bus cycle is one ``clk_tb`` period: the device that drives a signal changes it after a rising edge and the receiving
device samples it at the next rising edge. Every byte is sent with bit 7 first in time, and the parity bit of every
byte is odd over the eight data bits (``par`` = ~^\ ``data``), so the byte 0x00 goes with ``par`` = 1.

The ``c1j1`` input of each direction is a composite frame indicator. A pulse with ``spe`` = 0 marks the C1 byte of
STS-1 #1 and sets the slot phase: that slot belongs to STS-1 #1, the next to #2, the next to #3, and so on. A pulse
with ``spe`` = 1 marks the J1 byte of the STS-1 that owns the slot. Until the first C1 pulse after a reset the slot
phase is unknown, the drop side discards every byte, and the add side drives 0x00 with ``par`` = 1 in every slot. A C1
pulse that moves the slot phase takes effect in its own slot.

Drop bus
~~~~~~~~

``sts_drop_data``, ``sts_drop_par``, ``sts_drop_spe`` and ``sts_drop_c1j1`` all belong to the same bus cycle. The
bytes of slots with ``sts_drop_spe`` = 1 enter the demapper of the STS-1 that owns the slot, and a ``c1j1`` pulse
inside the SPE marks the J1 byte. The chip checks the parity of every SPE byte and counts each error against its
STS-1 (counters 21 to 23). Transport overhead bytes are not checked. A drop byte that finds the chip's drop FIFO
full is lost without an event, and the demapper then counts a J1 move and a B3 error. Nothing is taken before the
first C1 pulse after a reset.

Add bus
~~~~~~~

The chip follows ``sts_add_spe`` and ``sts_add_c1j1`` from the bus master and fills each slot. The rule is that the
markers of a slot are sampled in cycle n, and the byte and parity of that slot are on ``sts_add_data`` and
``sts_add_par`` in cycle n + 2. The latency is exactly two ``clk_tb`` cycles, in every slot and after every reset.
Slots with ``spe`` = 0 carry 0x00 with ``par`` = 1. Each SPE slot carries the next byte of its STS-1, and the slot of
a J1 marker carries the J1 byte (TX_J1 of that STS-1) at the start of a new SPE. While STS_ADD_EN of an STS-1 is 0,
its SPE slots carry 0x00 with ``par`` = 1. While ADD_PAR_ERR is 1, ``sts_add_par`` is inverted in every cycle outside
reset, the slots that carry 0x00 included.

.. list-table:: Example, STS-1 #1 J1 marker in cycle 10
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Master drives
     - Chip drives
   * - 10
     - ``spe`` = 1, ``c1j1`` = 1 (slot of STS-1 #1)
     - byte of the slot marked in cycle 8
   * - 11
     - ``spe`` = 1, ``c1j1`` = 0 (STS-1 #2)
     - byte of the slot marked in cycle 9
   * - 12
     - ``spe`` = 1, ``c1j1`` = 0 (STS-1 #3)
     - J1 of STS-1 #1 with its parity
   * - 13
     - ``spe`` = 1, ``c1j1`` = 0 (STS-1 #1)
     - next byte of STS-1 #2
   * - 14
     - ``spe`` = 1 (STS-1 #2)
     - next byte of STS-1 #3
   * - 15
     - ``spe`` = 1 (STS-1 #3)
     - B3 of STS-1 #1, the byte after J1

An STS-1 sends 783 SPE bytes from one J1 to the next. Only slots with ``sts_add_spe`` = 1 take bytes, so a pointer
justification (an SPE byte in H3, or an empty slot after it) needs nothing more from the chip. Each STS-1 is either
running or realigning, and ``tb_rst_n`` leaves it realigning:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Rule
   * - Running
     - Every SPE slot sends the STS-1's next byte. A J1 slot whose next byte does not start an SPE, or an SPE slot
       without J1 whose next byte does, sends 0x00, takes nothing and starts realigning. An SPE slot that finds no
       byte ready sends 0x00 and stays running, and the next J1 then realigns.
   * - Realigning
     - The chip discards the STS-1's bytes up to the start of the next SPE that the mapper has built and holds that
       byte until a J1 slot of the STS-1, where it sends it and runs again. SPE slots carry 0x00 meanwhile.

A realignment can cost up to one frame of 0x00 in the STS-1's SPE, and the first SPE after it is complete and
correct. The far end sees a DS3 slip. The bytes dropped ahead of the SPE start are not counted. Once the mapper has
built the SPE start, the start waits in the add FIFO for its J1 slot (and, after a reset, for the first C1 pulse),
and when the FIFO stays full the mapper discards DS3 bits and counts them (counters 60 to 62).

DS1 buses
---------

Each DS1 is carried as a stream of bytes, bit 7 first in time, with no framing of its own. In every ``clk_tb`` cycle
with ``ds1_add_valid`` = 1, ``ds1_add_data`` is the next byte of tributary ``ds1_add_trib``. Tributary numbers 84 to
127 are ignored. The drop bus has the same format and is driven by the chip, with ``ds1_drop_trib`` and
``ds1_drop_data`` held at their last values while ``ds1_drop_valid`` is 0 and at 0 while the telecom bus domain is
in reset.

The add bus must deliver each tributary's bytes at that tributary's own average rate (193,000 bytes per second for a
DS1 at 1.544 Mb/s), in order, with any interleaving between tributaries and at most one byte per cycle. The 84 DS1s
need 16.2 million bytes per second against the bus's 19.44 million cycles. Each tributary's transmit elastic store
holds 32 bytes and is kept near 16, so a tributary can run up to 11 bytes ahead of or behind the timing to which its
store has settled before the store slips (specification, Elastic stores). The stuffing follows slower wander: it
refills a low store by up to about one bit per DS2 M-frame and, at the nominal rate, drains a high one by about one
bit in 13 M-frames. A byte that arrives for a tributary while the transmit datapath or the telecom bus domain is in
reset is dropped without a count. A tributary that receives no bytes sends its store's stale 16 bytes over and over
and counts a transmit underflow slip every 128 bits (about 12,000 per second), so counters 33 to 35 run while any
tributary of the DS3 is idle.

On the drop side the chip sends a tributary's byte when that tributary's receive store holds at least 16 bytes, so
every DS1 leaves at its own average rate, about 83 us behind the DS3 that carried it. The chip never sends a
tributary number above 83. Drop bytes are not aligned to the add bytes of the far end, so a tributary's drop bytes
can start at any bit of its add bytes. While a DS2 is out of frame its four tributaries get no bits, and their drop
bytes stop with 15 bytes held in the chip.

SPI
---

The SPI slave works in mode 0 (SCLK idle low, data sampled on the rising edge) with the most significant bit first.
A frame starts with the falling edge of ``spi_cs_n`` and carries a 16-bit header: bit 15 is 1 for a read and 0 for a
write, and bits 14:0 are the word address. A write then carries 32 data bits on ``spi_mosi`` (48 rising edges in
all). A read carries 8 dummy bits and then returns 32 data bits on ``spi_miso`` (56 rising edges in all).
``spi_cs_n`` stays high for at least one SCLK period (50 ns at 20 MHz) between frames.

.. list-table:: Rising SCLK edges of a frame
   :header-rows: 1
   :widths: 16 42 42

   * - Edges
     - Write
     - Read
   * - 1 to 16
     - header bits 15 to 0 sampled from MOSI
     - header bits 15 to 0 sampled from MOSI
   * - 17 to 24
     - data bits 31 to 24
     - dummy bits, MOSI ignored
   * - 25 to 48
     - data bits 23 to 0. The write is sent to the core at edge 48.
     - data bits 31 to 8 sampled by the host from MISO
   * - 49 to 56
     -
     - data bits 7 to 0. The read is complete at edge 56.

A mode 0 host launches ``spi_mosi`` and ``spi_cs_n`` on the falling SCLK edge, so their 20 ns input budget counts
from the falling edge. At 20 MHz the chip then has 5 ns (25 ns half period less 20 ns) before the rising edge that
samples them. ``spi_miso`` changes after the rising edge on which the host samples the previous bit, so the host has a
full period, and the 24 ns MISO budget leaves 26 ns inside the chip. MISO is 0 outside the data bits of a read.

A write takes effect in the core at most 4 core cycles (30 ns) after edge 48, 2 to 3 for the synchronizer and 1 for
the register. A read takes the register's value in the core between edge 16 and edge 22. The core answers a plain read
1 core cycle after the request leaves its synchronizer and a CNT_LOW read within 10, against the 300 ns (40 core
cycles) from edge 16 to the synchronizer's deadline before edge 24 at 20 MHz, and the slave loads the answer at edge
24. An answer that has not passed the slave's acknowledge synchronizer by edge 24 is replaced by 0 and the read counts
as not sent, which can only happen above 20 MHz. A frame cut short by ``spi_cs_n`` rising before its last edge has no
effect: a write writes nothing, a read clears nothing. Edges after the last one of a frame are ignored.

Registers
---------

The SPI reaches 32-bit registers at 15-bit word addresses. Every register lives in the core clock domain and is reset
by ``rst_n`` alone, so the soft resets and ``tb_rst_n`` never change a register. Unused addresses read 0 and ignore
writes, reserved bits read 0 and ignore writes, and writes to read-only fields are ignored.

.. list-table:: Access types
   :header-rows: 1
   :widths: 10 90

   * - Type
     - Behaviour
   * - RO
     - Read only.
   * - RW
     - Read and write.
   * - W1C
     - Writing 1 clears the bit, writing 0 leaves it.
   * - RC
     - A completed read clears the value read (counters only, see `Counters`_).
   * - WO
     - Writing 1 acts once. The bit reads 0.

.. list-table:: Address ranges
   :header-rows: 1
   :widths: 22 78

   * - Addresses
     - Group
   * - 0x0000 to 0x0009
     - Identification, soft resets, telecom bus configuration, MBIST
   * - 0x0010 to 0x001A
     - Transmit controls per DS3 and per STS-1
   * - 0x0020 to 0x0030
     - Receive status
   * - 0x0040 to 0x0049
     - Interrupt status and masks
   * - 0x0100 to 0x0140
     - Counters

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 13 7 10 40

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - 31:16
     - PART
     - RO
     - 0x4D13
     - Part number.
   * -
     -
     - 15:8
     - MAJOR
     - RO
     - 0x01
     - Design revision, major.
   * -
     -
     - 7:0
     - MINOR
     - RO
     - 0x00, 0x02
     - Design revision, minor. 0x00 in release 1.0 (and 1.1, the same silicon), 0x02 in release 1.2.
   * - 0x0001
     - SOFT_RESET
     - 0
     - TX_RESET
     - RW
     - 0
     - 1 holds the transmit datapath in reset. Not self-clearing.
   * -
     -
     - 1
     - RX_RESET
     - RW
     - 0
     - 1 holds the receive datapath in reset. Not self-clearing.
   * - 0x0002
     - TB_CONFIG
     - 2:0
     - STS_ADD_EN
     - RW
     - 000
     - Bit d enables the add bus output of STS-1 #(d+1).
   * -
     -
     - 3
     - ADD_PAR_ERR
     - RW
     - 0
     - 1 inverts ``sts_add_par`` (see `Add bus`_).
   * - 0x0003
     - RESET_STATUS
     - 0
     - TB_RESET
     - RO
     - 1
     - 1 while the telecom bus domain is in reset, as the core sees it.
   * - 0x0008
     - MBIST_CTRL
     - 0
     - START
     - WO
     - 0
     - Writing 1 starts a run. Ignored unless TX_RESET and RX_RESET are 1 and BUSY is 0.
   * -
     -
     - 8
     - BUSY
     - RO
     - 0
     - 1 from an accepted start until the run ends.
   * -
     -
     - 9
     - DONE
     - RO
     - 0
     - Set when a run ends, cleared by the next accepted start.
   * - 0x0009
     - MBIST_FAIL
     - 18:0
     - FAIL
     - RO
     - 0
     - One bit per macro port (table below). Cleared by an accepted start, set by any miscompare on that port.

Writing 1 to TX_RESET pulls the transmit datapath reset low (``tx_writer``, ``tx_m12``, ``tx_m23``, ``tx_mapper``, the
transmit bit FIFOs and the core halves of the DS1 add FIFO and the three STS add FIFOs). When TX_RESET is written 0, the
zero sweep of ``u_tx_ctx`` runs for 256 core cycles and the datapath leaves reset 258 core cycles after the write
lands. RX_RESET does the same for the receive datapath (the core half of the STS drop FIFO, ``rx_demapper``,
``rx_ds3_framer``, ``rx_m12``, ``rx_drop`` and the core half of the DS1 drop FIFO) with the sweep of ``u_rx_hunt2``
and ``u_rx_hunt3``. Each datapath leaves reset on its own, whether or not the other bit is still set. Clearing one bit
while the other datapath's sweep runs restarts that sweep, which then ends up to 256 cycles later.

RESET_STATUS.TB_RESET rises 2 to 3 core cycles after ``tb_rst_n`` falls, and falls within 3 ``clk_tb`` cycles plus 3
core cycles after it rises.

The four TB_CONFIG bits are the quasi-static bits ``cfg_tb[3:0]`` (STS_ADD_EN is ``cfg_tb[2:0]``, ADD_PAR_ERR is
``cfg_tb[3]``). They reach ``clk_tb`` through two-flop synchronizers and take effect at most 3 ``clk_tb`` cycles after
the write lands in the core. No order between the four bits is guaranteed within those cycles. While STS_ADD_EN[d] is
0, the SPE slots of STS-1 #(d+1) carry 0x00 with ``sts_add_par`` = 1, and that STS-1's add FIFO is still emptied at the
bus rate with its bytes discarded, so the mapper keeps its timing. The reset value keeps every STS-1 off the add bus
until software has configured the chip.

.. list-table:: MBIST_FAIL bit order
   :header-rows: 1
   :widths: 10 40 10 40

   * - Bit
     - Port
     - Bit
     - Port
   * - 0
     - ``u_tx_store0`` A
     - 10
     - ``u_rx_store2`` A
   * - 1
     - ``u_tx_store0`` B
     - 11
     - ``u_rx_store2`` B
   * - 2
     - ``u_tx_store1`` A
     - 12
     - ``u_tx_ctx`` A
   * - 3
     - ``u_tx_store1`` B
     - 13
     - ``u_tx_ctx`` B
   * - 4
     - ``u_tx_store2`` A
     - 14
     - ``u_rx_hunt2`` A
   * - 5
     - ``u_tx_store2`` B
     - 15
     - ``u_rx_hunt2`` B
   * - 6
     - ``u_rx_store0`` A
     - 16
     - ``u_rx_hunt3`` A
   * - 7
     - ``u_rx_store0`` B
     - 17
     - ``u_rx_hunt3`` B
   * - 8
     - ``u_rx_store1`` A
     - 18
     - ``u_cnt_ram`` (single port)
   * - 9
     - ``u_rx_store1`` B
     -
     -

BUSY reads 1 from the second core cycle after an accepted START, and a run takes 5,135 core cycles (38.3 us) until
DONE. A run overwrites every macro. It ends with every word at zero because March C- ends by reading zeros, so every
counter reads 0 after a run, and ``u_tx_ctx``, ``u_rx_hunt2`` and ``u_rx_hunt3`` are swept again when the soft resets
are released. Software starts a run only with both datapaths held in soft reset, which is why START is ignored
otherwise.

Transmit controls
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 13 7 10 40

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x0010 + d
     - TX_DS3_CTRL[d]
     - 5:0
     - FEAC_CODE
     - RW
     - 0
     - FEAC code bits d5 to d0 for DS3 d.
   * -
     -
     - 8
     - FEAC_SEND
     - RW
     - 0
     - 1 sends the FEAC codeword repeatedly, 0 sends all ones.
   * -
     -
     - 9
     - AIS_FORCE
     - RW
     - 0
     - 1 replaces DS3 d with DS3 AIS.
   * - 0x0018 + d
     - TX_J1[d]
     - 7:0
     - J1
     - RW
     - 0x00
     - J1 byte of every SPE of STS-1 #(d+1).

Here and below d is 0, 1 or 2, so TX_DS3_CTRL occupies 0x0010 to 0x0012 and TX_J1 0x0018 to 0x001A. A change of
FEAC_CODE or FEAC_SEND takes effect at the next codeword boundary, and a change of J1 at the next SPE.

Receive status
~~~~~~~~~~~~~~

Status bits are read-only levels that show the present state. While the receive datapath is in reset (``rst_n``,
RX_RESET and the sweep after either), every status bit reads its reset value. The STS-1 alarms change only on a visit
of their STS-1, every third core cycle.

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 13 7 10 40

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x0020 + d
     - DS3_STATUS[d]
     - 0
     - LOF
     - RO
     - 1
     - Receive DS3 d is out of frame.
   * -
     -
     - 1
     - AIS
     - RO
     - 0
     - Receive DS3 d carries AIS.
   * -
     -
     - 2
     - RDI
     - RO
     - 0
     - Receive DS3 d carries X bits at 0 (remote defect).
   * -
     -
     - 3
     - FEAC_VALID
     - RO
     - 0
     - A FEAC code is valid on receive DS3 d.
   * -
     -
     - 13:8
     - FEAC_CODE
     - RO
     - 0
     - The valid code, d5 to d0. Holds the last valid code after FEAC_VALID falls.
   * - 0x0028 + d
     - STS_STATUS[d]
     - 0
     - RDI_P
     - RO
     - 0
     - RDI-P received on STS-1 #(d+1).
   * -
     -
     - 1
     - PLM
     - RO
     - 0
     - Payload label mismatch on STS-1 #(d+1). Release 1.2 takes C2 0x01 as a match and release 1.0 does not
       (specification, STS-1).
   * -
     -
     - 2
     - LOM
     - RO
     - 0
     - No J1 marker on STS-1 #(d+1) for 1,566 SPE bytes.
   * - 0x0030
     - DS2_STATUS
     - 20:0
     - LOF
     - RO
     - all 1
     - Bit n is 1 while DS2 n (n = 7d + j) is out of frame, which includes every time its DS3 d is out of frame.

Interrupts
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 14 37 7 13 20

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Description
   * - 0x0040
     - INT_STATUS0
     - 8d+0 LOF, 8d+1 AIS, 8d+2 RDI, 8d+3 FEAC_VALID, 8d+4 RDI_P, 8d+5 PLM, 8d+6 LOM (bits 6:0 for d = 0, 14:8 for
       d = 1, 22:16 for d = 2)
     - W1C
     - 0
     - Sticky alarm bits.
   * - 0x0041
     - INT_STATUS1
     - 20:0, bit n is the LOF of DS2 n
     - W1C
     - 0
     - Sticky alarm bits.
   * - 0x0048
     - INT_MASK0
     - Layout of INT_STATUS0
     - RW
     - 0x007F7F7F
     - 1 masks the bit.
   * - 0x0049
     - INT_MASK1
     - Layout of INT_STATUS1
     - RW
     - 0x001FFFFF
     - 1 masks the bit.

A sticky bit is set in the core cycle after its status bit rises from 0 to 1. The edge detectors start from 0 at
``rst_n``, so a status bit that reads 1 when the register file leaves reset (the DS3 and DS2 LOF bits) sets its sticky
bit at once, so INT_STATUS0 reads 0x00010101 and INT_STATUS1 0x001FFFFF right after ``rst_n``. A DS3 that loses frame
also sets the sticky LOF bit of each of its DS2s that was in frame, because their status follows it. A write of 1
clears the bit, but when a rising edge arrives in the same cycle as the clearing write, the bit stays set. ``irq_n``
is driven low while any sticky bit is set whose mask bit is 0, and high otherwise. It comes from a flop on
``clk_core``, follows a change of a sticky or mask bit within 2 core cycles and is high during ``rst_n``. With the
reset masks ``irq_n`` stays high until software unmasks a bit.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 7 7 8 50

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Description
   * - 0x0100 + k
     - CNT_LOW[k]
     - 31:0
     - RC
     - 0
     - Bits 31:0 of counter k (k = 0 to 63).
   * - 0x0140
     - CNT_HIGH
     - 31:0
     - RO
     - 0
     - Bits 63:32 of the counter most recently read through CNT_LOW.

Each counter holds 64 bits in ``u_cnt_ram`` and adds 1 for every event pulse, modulo 2\ :sup:`64`. Only ``rst_n``
(through the sweep) and an MBIST run set the counters to zero. A read of CNT_LOW[k] takes the counter's 64-bit value V
and returns V[31:0]. When the frame's last data bit has gone out, that is, at the 56th rising SCLK edge with
``spi_cs_n`` still low, the core loads CNT_HIGH with V[63:32] and subtracts V from counter k, so events counted after V
was taken stay in the counter. A 64-bit value is read as CNT_LOW[k] followed by CNT_HIGH.

* A frame cut short (``spi_cs_n`` high before the 56th rising edge) clears nothing and leaves CNT_HIGH unchanged.
* An event in the same cycle as the read is counted exactly once, either in V or in what remains in the counter.
* While the counters are in reset or sweeping after ``rst_n``, and while MBIST is busy, a read of CNT_LOW returns 0,
  clears nothing and leaves CNT_HIGH unchanged. Every counter is 0 at the end of either, and the datapaths are in reset
  meanwhile, so no event is lost.
* Writes to CNT_LOW and CNT_HIGH are ignored.

.. list-table:: Counter numbers (d is the DS3 or STS-1 index, n = 7d + j the flat DS2 index)
   :header-rows: 1
   :widths: 14 86

   * - k
     - Event
   * - 0 + d
     - DS3 F-bit error
   * - 3 + d
     - DS3 M-bit error
   * - 6 + d
     - DS3 P-bit parity error, one per M-frame
   * - 9 + d
     - DS3 CP-bit parity error, one per M-frame
   * - 12 + d
     - FEBE received, one per M-frame whose FEBE bits are not 111
   * - 15 + d
     - DS3 out-of-frame event
   * - 18 + d
     - STS-1 B3 block error, one per SPE
   * - 21 + d
     - STS drop bus parity error, one per SPE byte of STS-1 #(d+1)
   * - 24 + d
     - REI-P received, one per SPE whose G1 REI-P field holds 1 to 8
   * - 27 + d
     - J1 move: a J1 marker where the demapper's 783-byte count does not expect J1 (missing markers alone count
       nothing)
   * - 30 + d
     - Transmit store overflow slip
   * - 33 + d
     - Transmit store underflow slip, one per DS1 that slips, also when several slip at once. Counts without end
       for an idle tributary.
   * - 36 + d
     - Receive store slip, 0 in operation (specification, Elastic stores)
   * - 39 + n
     - DS2 F-bit error
   * - 60 + d
     - Transmit DS3 discard: one per mapper visit of DS3 d that discards DS3 bits because its STS add FIFO stayed
       full (add bus stopped, before its first C1 pulse, during ``tb_rst_n`` or while STS-1 #(d+1) realigns). 0 in
       steady state.
   * - 63
     - Unused, always 0

Resets
------

``rst_n`` resets the whole chip. ``tb_rst_n`` resets the telecom bus domain alone, which the bus master uses when it
restarts the bus. The soft resets TX_RESET and RX_RESET in the SOFT_RESET register reset the transmit and the receive
datapath. No port accepts a transfer while the logic behind it is in reset: a DS1 byte offered then is dropped, a
drop bus byte is discarded, and the outputs hold the values in the table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Reset
     - What it resets
     - Minimum length
     - Ports
   * - ``rst_n``
     - Everything, including the registers, the counters (with the sweep of ``u_cnt_ram``) and the SPI request and
       acknowledge flops. Sweeps of all four state macros.
     - 154.3 ns (3 ``clk_tb`` periods) with ``clk_core`` and ``clk_tb`` running. It must rise while ``spi_cs_n`` is
       high.
     - During reset: ``sts_add_data`` 0x00, ``sts_add_par`` 1, ``ds1_drop_valid``, ``ds1_drop_data`` and
       ``ds1_drop_trib`` 0, ``spi_miso`` 0, ``irq_n`` 1.
       SPI frames may start as soon as ``rst_n`` has risen. The DS1 add bus accepts every byte from 2.2 us after
       ``rst_n`` rises.
   * - ``tb_rst_n``
     - The four bus interfaces, the ``clk_tb`` halves of the crossing FIFOs and the ``cfg_tb`` synchronizers. The
       core halves of the FIFOs are cleared through a core-clock synchronizer. The engines keep running.
     - 154.3 ns (3 ``clk_tb`` periods) with ``clk_tb`` running
     - During reset: as for ``rst_n`` on the bus pads. SPI and ``irq_n`` are not affected. The buses accept
       transfers again within 8 ``clk_tb`` cycles (411.5 ns) after ``tb_rst_n`` rises.
   * - TX_RESET
     - ``tx_writer``, ``tx_m12``, ``tx_m23``, ``tx_mapper``, the transmit bit FIFOs and the core halves of the DS1
       add FIFO and the STS add FIFOs. Sweep of ``u_tx_ctx`` after release.
     - 154.3 ns. Always met, because the bit stays set from one SPI write to the next, at least 2.4 us.
     - DS1 add bytes are dropped, SPE slots carry 0x00 with ``sts_add_par`` = 1. The DS1 add bus accepts every byte
       from 2.2 us after the write of 0 reaches the core.
   * - RX_RESET
     - ``rx_demapper``, ``rx_ds3_framer``, ``rx_m12``, ``rx_drop``, the receive bit FIFOs and the core halves of
       the STS drop FIFO and the DS1 drop FIFO. Sweep of ``u_rx_hunt2`` and ``u_rx_hunt3`` after release.
     - 154.3 ns, always met as for TX_RESET
     - Drop bus bytes are discarded, ``ds1_drop_valid`` is 0, receive status bits read their reset values.

The register file and the counters are reset by ``rst_n`` alone, so SPI accesses continue normally during ``tb_rst_n``
and the soft resets, and the counters keep their values. RESET_STATUS.TB_RESET shows the telecom bus domain's reset as
the core sees it. The two soft resets share one sweep counter, but each datapath leaves reset at the end of the full
256-cycle sweep that follows the clearing of its own bit, even while the other bit stays set. A bit cleared during a
sweep restarts it, so a datapath can wait up to 512 cycles. While MBIST is busy both datapaths stay in reset even if a
soft reset bit is cleared, and the sweep starts when the run ends. The specification derives these
lengths and times from the synchronizer depths.

After ``tb_rst_n`` the transmit stores of tributaries whose bytes were dropped slip, and the add bus restarts each
STS-1 with a complete SPE at its first J1 marker after a C1 pulse that finds the mapper's next SPE start ready. The
mappers are in mid-SPE, so that start is built up to one SPE (125 us) after the reset. A mapper discards DS3 bits
(counters 60 to 62) only while its start waits longer than the add FIFO takes to fill (16 bytes, about 3 us), so a
start that meets its J1 marker sooner costs no discards. The receive path loses and then regains its SPEs and
frames. The framing state in the core is not reset, so the receive DS3s reframe as soon as the demappers find J1
again. A DS2 is out of frame while its DS3 is, and hunts afresh once the DS3 is back in frame.

Requests that meet
------------------

Where two requests can reach one address or resource at once, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - SPI read of counter k in the cycle that counter k increments
     - The event is counted exactly once, either in the value read or in what remains in the counter after the clear.
   * - Read of a counter cut short (``spi_cs_n`` high before edge 56)
     - Nothing is cleared, CNT_HIGH is unchanged, and the counter keeps counting.
   * - Two SPI writes to one register
     - Frames are serial, so the frame that ends later wins.
   * - W1C write of 1 in the cycle a rising alarm sets the same interrupt bit
     - The bit stays set.
   * - SPI access during MBIST
     - Every register works normally, except that a CNT_LOW read returns 0, clears nothing and leaves CNT_HIGH
       unchanged. START is ignored while BUSY is 1.
   * - MBIST START written while a datapath is not in soft reset
     - Ignored.
   * - Soft reset written, or ``tb_rst_n`` asserted, during an SPI access
     - The access completes normally, because the register file is reset only by ``rst_n``.
   * - ``rst_n`` asserted during an SPI frame
     - The frame has no effect. The host must raise ``spi_cs_n`` before ``rst_n`` rises.
   * - Counter read during the ``u_cnt_ram`` sweep after ``rst_n``
     - Returns 0, clears nothing. All counters are 0 when the sweep ends.
   * - DS1 add byte for a tributary during ``rst_n``, ``tb_rst_n`` or TX_RESET (sweep included)
     - Dropped.
   * - DS1 add byte for a tributary in the cycle its store slips
     - The byte is kept. A writer slip moves the write pointer on by 16 bytes before the byte is written, so the byte
       lands at the new position and 16 unread bytes are lost. A reader slip moves only the read pointer,
       so the byte is read after the 16 repeated bytes. The store never reads and writes one word in one cycle.
   * - Two DS1 add bytes for one tributary in consecutive cycles
     - Both are accepted, in order.
   * - Several DS1s of one DS3 slip in the same cycle
     - Each slip is counted once. The events leave one per visit of the DS3, so the counter may catch up a few cycles
       later.
   * - TX_RESET cleared while RX_RESET stays set, or the reverse
     - The cleared datapath leaves reset after its sweep. The other stays in reset until its own bit is cleared and
       a sweep after that has ended.
   * - A soft reset bit cleared while the other datapath's sweep runs
     - The sweep restarts from address 0, and both datapaths leave reset at its end.
   * - J1 marker at a slot where the STS-1's next byte does not start an SPE, or an SPE start that meets no J1
       marker
     - The STS-1 is realigned (SPE slots 0x00 meanwhile), and the first SPE after it is correct.
   * - Drop bus byte with a parity error
     - The byte is used as received and the error is counted.
   * - Writes to TB_CONFIG
     - Each bit takes effect within 3 ``clk_tb`` cycles. The order between bits is free.
   * - ``tb_rst_n`` during traffic
     - Bytes in the crossing FIFOs are lost, the bus pads behave as in `Resets`_, and the core state outside the
       FIFOs is unharmed.
