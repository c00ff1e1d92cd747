Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it and
recomputing its budgets. Each row gives the failing case that was shown, its severity, the fix taken into the plan,
and the test or run that covers it. Rows A1 and A2 come from a second reading of the plan and the specification.
Rows B1 to B7 come from the RTL, its benches and the flow, where a finding changed the plan, and had the same review.

Tests are named as they run: ``tb/run.sh +test=NAME`` for the top-level testbench (the runs are listed in
``tb/README.rst``), the unit benches under ``tests/unit/`` (``ds2``, ``ds3``, ``sts`` and ``infra``), and the flow's
make targets. The RTL assertions are evaluated in the unit benches, which build with ``--assert``. The top-level
testbench build does not enable them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A DS2 visit of ``rx_m12`` had to read two words of ``u_rx_hunt2``: the DS2 context, then the hunt word whose
       address sits in it. The macro gives one read and one write per cycle and every cycle is taken. Per-DS1 words
       in ``u_tx_ctx`` could never be read either.
     - high
     - Receive DS2 contexts and all per-DS1 state moved to flops. ``u_rx_hunt2`` holds only hunt words (21 x 10),
       addressed from the residue pointer in the flop context, and ``u_tx_ctx`` one word per DS2. Every engine reads
       exactly one word per visit.
     - Assertions ``hunt_read_write_apart``, ``ctx_read_write_apart``, ``one_store_read``, ``hunt_port_check`` and
       the wrappers' ``no_word_collision``, in the ``ds2``, ``ds3`` and ``infra`` unit benches. ``+test=workload``
       with every hunt running.
   * - R2
     - The SPI reset was released through a synchronizer clocked by SCLK, which does not run during reset, so the
       first two bits of the first access after every ``rst_n`` were lost.
     - high
     - No reset synchronizer in the SPI domain. Bit counter and shift register held in reset while ``spi_cs_n`` is
       high, its falling edge timed as recovery against ``clk_spi``. Toggle flops reset by ``rst_n``, which rises
       only while ``spi_cs_n`` is high. Listed as a crossing of scheme other.
     - ``+test=spi``: the first read after ``rst_n`` at 1 MHz and 20 MHz SCLK. ``+test=resets``: the first read
       after every reset. ``infra`` bench ``tb_control``: a frame right after ``rst_n`` at 20 MHz and 250 kHz.
   * - R3
     - No macro was cleared at reset. The gate-level simulation fills macros with ones, so counters read nonzero
       after reset and stores started at arbitrary fill, and in four-state simulation the macros' X reached
       ``ds1_drop_valid``.
     - high
     - A sweep writes zero into every word of ``u_tx_ctx``, ``u_rx_hunt2``, ``u_rx_hunt3`` and ``u_cnt_ram`` after
       ``rst_n``, and after each soft reset into its own macros (256 cycles). The engines stay in reset until it
       ends, and it counts in each reset's length.
     - ``+test=spi``: every counter read right after ``rst_n``. Assertion ``sweep_alone``. The four-state Icarus
       run (``make own-checks``). The sign-off command's gate-level runs from random state and from all ones (12 of 12
       in run r08).
   * - R4
     - ``rx_m12`` can complete four DS1 bytes in one visit, because the four DS1s of a DS2 move almost in step, and
       up to 28 in one rotation of a DS3, against one write per cycle on the store's port A.
     - medium
     - A queue per store and one writer that writes one completed byte per cycle, oldest first. A byte has at least
       168 cycles to land.
     - ``+test=echoes``: the four DS1s of every DS2 at one rate and phase, every byte end to end. ``ds2`` bench run
       ``equal`` with assertions ``queue_room`` and ``byte_lands``.
   * - R5
     - With 8-bit DS2 FIFOs and VISIT_BITS = 8, ``tx_m12`` could only write into an empty FIFO, and the fixed-rate
       ``tx_m23`` underflowed before the next visit landed.
     - medium
     - DS2 FIFOs are 2 x VISIT_BITS deep, 4 bits at VISIT_BITS = 2. The specification derives the margin: at 2 the
       fill never falls below 1 after a refill cycle.
     - ``bit_fifo`` assertions on every DS2 FIFO in the ``ds2`` bench at VISIT_BITS = 4 and 2, and
       ``ds2_pop_check`` in the ``ds3`` bench.
   * - R6
     - Clear-on-read counters lost events when the SPI read and clear fell between the sequencer's read and write of
       the same word, and lost a whole count when a frame was cut short.
     - medium
     - SPI reads are sequencer operations with priority, no word has two operations in flight, and the clear
       subtracts the value sent only after the SPI side reports that the last bit went out.
     - ``+test=spi``: 150 reads at every offset from an increment and reads cut short at edges 20 to 55, summed
       against the events sent. ``infra`` bench ``tb_counters``: 4,000 reads, totals exact on all 64 counters.
   * - R7
     - Nothing on the pins said which STS-1 a byte slot belongs to, so a wrong guess rotated the three DS3s, and
       all 84 tributaries, in both directions.
     - medium
     - The bus indicators are C1J1 composites (``sts_add_c1j1``, ``sts_drop_c1j1``): a pulse on the C1 byte of
       STS-1 #1 sets the slot phase, and a pulse inside an SPE marks its J1.
     - ``+test=workload``: STS-1 #1 and #2 crossed in the loopback, J1 different per STS-1, the C1 phase moved on
       both buses.
   * - R8
     - ``tb_rst_n`` cleared the core halves of the crossing FIFOs asynchronously while the core engines kept
       sampling them. That is a metastability path that the sign-off crossing check does not see.
     - medium
     - ``tb_rst_n`` clears no core flop. Each FIFO half is reset by its own domain only and learns of the other's
       reset through a synchronized flag, for assertion and release, and closes its port from that flag.
     - ``+test=resets``: ``tb_rst_n`` at 24 phases of the core clock, registers and counters kept, traffic
       recovering, and the first SPE of each STS-1 after ``tb_rst_n`` checked for J1, C2, G1 and fixed stuff.
       ``infra`` bench ``tb_async_fifo`` at four clock ratios.
   * - R9
     - The 6.2 ns update budget assumed plain flops. With scan flops (0.44 ns clock to Q, 0.33 ns setup) it is
       about 6.0 ns, and 5.7 ns with an enable mux in front of each context flop.
     - medium
     - DS3 contexts circulate in a three-stage ring and per-channel groups load through clock gates, so there is
       no enable mux. The budget is 6.0 ns.
     - ``make place`` and ``make groute``: slow-corner timing with scan flops. On the frozen netlist (run r04)
       -0.404 ns after placement repair and -0.734 ns after the global route repair, with the worst paths in the
       ``tx_m12`` store read decode and staging refill, not in an update.
   * - R10
     - The macro ADDR, DIN, BM and control pins need 0.85 to 1.0 ns of hold at the slow corner, so every short path
       into them needed delay cells (up to 1,400 nets, 20,000 to 45,000 um\ :sup:`2`), with no budget or room.
     - medium
     - Macro clock pins about 0.5 ns ahead of the flops around them, every path into a macro input at least 1.1 ns
       at slow, and rows reserved in the pin channels for the remaining delay cells.
     - ``make cts`` and ``make repair``: hold at both corners in both modes, -0.803 ns after the tree and
       +0.046 ns after repair with 725 hold cells on the frozen netlist (run r04). Three stack-bottom stores still
       get no clock lead, and the reserved rows are not in the flow.
   * - R11
     - The pin channel between ``u_tx_store2`` and ``u_tx_ctx`` (84,000 um\ :sup:`2`) was drawn holding the per-DS1
       staging, which needs about 114,000 um\ :sup:`2` before pointers, select and hold cells.
     - medium
     - The staging has its own region in the west half of the middle column. Pin channels hold only capture, write
       and hold cells.
     - ``make lp-check-floorplan`` in CI and the placed density map. The staging region is not in the flow yet.
   * - A1
     - The clock offset between the STS add markers and ``sts_add_data`` was not defined, so the RTL and the bus
       model could agree on a wrong pairing and rotate the STS-1s.
     - medium
     - The add bus latency is fixed at exactly 2 ``clk_tb`` cycles: markers sampled in cycle n, the slot's byte and
       parity on ``sts_add_data`` in cycle n + 2.
     - ``+test=workload`` (J1 and STS-1 numbering). ``sts`` bench, which must fail with the latency set to 1 or 3.
   * - A2
     - The SPI inputs were budgeted over a full period, although a mode 0 host launches them on the falling edge,
       which leaves 5 ns at 20 MHz.
     - medium
     - The SDC applies the 20 ns input delay of ``spi_mosi`` and ``spi_cs_n`` from the falling edge of
       ``clk_spi``.
     - ``make place`` func timing and ``make early``.
   * - B1
     - An S bit set from the DS3 FIFO's fill could not work: in the 9 transport overhead slots of a row 20.7 DS3
       bits arrive and no byte leaves, and a mapper paced by the bus would swing about 43 bits in a 16-bit FIFO, so
       ``tx_m23`` would lose groups of bits.
     - high
     - The mapper takes DS3 bits as they arrive, the STS add FIFO is the elastic store and its full flag decides S.
       A guard keeps the DS3 FIFO at DEPTH - VISIT_BITS or less (14 of 16 bits at VISIT_BITS = 2) and counts every
       discarding visit (counters 60 to 62).
     - ``sts`` bench at 0, +-80 and +-400 ppm with add justifications, every DS3 error free and no discard in steady
       state, at VISIT_BITS 2, 4 and 8. Assertion ``ds3_room_check``. ``+test=workload`` (FIGURE ds3_mbps).
   * - B2
     - The candidate hunt of ``rx_m12`` framed a DS2 1.0 to 6.1 ms after its first bit when the four DS1s ran in
       step, and on the model's clean stream one DS2 was still out of frame 2.3 ms after its DS3 framed, against
       the 630 us the plan expected.
     - high
     - Parallel elimination over all 147 residues, with a frame only after 7 counted sweeps leave one survivor.
       Mean about 410 us, 800 us bound.
     - ``ds2`` bench, every run failing above 800 us (worst 466 to 653 us). ``+test=vectors +cases=ds2_fbit``. The
       model cross-check of every loss of frame.
   * - B3
     - The four DS1s of a DS2 slipped in one visit and the one-cycle event of their DS3 counted them once
       (counter 34 read 2 for 4 slips).
     - medium
     - Slips wait in a count per DS3 and leave one event per visit of that DS3.
     - ``+test=echoes`` (counter 34 against the bursts on the drop bus). ``ds2`` bench run ``extreme``.
   * - B4
     - The first synthesis gave 61,870 cells (56,746 without buffers and ties) against 31,000 planned, so the
       planned 1,900 um core could not hold the chip at 52%.
     - high
     - VISIT_BITS = 2, the accepted value nearest the planned 31,000: whole-chip synthesis gave 93,712 cells at 8,
       about 58,500 at 4 and 50,012 at 2. The core followed the netlist until RTL freeze and was fixed from the
       frozen netlist (51,796 cells) at 1,935.36 um, in a 2,661.12 um die.
     - Runs r01 and r04. ``make synth`` cell count against the 62,000 limit. ``make lp-check-floorplan``
       (utilization within 1 point).
   * - B5
     - The 64-bit counter sum mapped as ripple carry missed placement timing by 8.1 ns.
     - medium
     - Synthesis maps adders with Kogge-Stone rules.
     - ``make place`` func timing.
   * - B6
     - The output pads' Liberty limits the pad pin to 2.1 pF, against the 10 pF board load of every output.
     - medium
     - The delay tables reach 15 pF, so the board load is held to their range (4.2 ns at slow) and the pad pins
       are to be listed as macro pins in the sign-off configuration.
     - ``signoff`` timing, electrical check on the final layout. The configuration entry is not written yet.
   * - B7
     - The DS2s of a DS3 kept their frame while the DS3 was out of frame, because no bits arrived to break it.
       DS2_STATUS read in frame under a lost DS3, and after a reframe at another phase the DS2s first waited for
       F-bit errors before they hunted again.
     - medium
     - ``rx_m12`` takes the DS3's LOF. While it is 1 the seven DS2s show LOF, stay in the hunt with a cleared sweep
       count, count no F-bit error and assemble no DS1 bytes, so they hunt afresh when the DS3 returns.
     - ``ds2`` bench run ``hold``: LOF within two cycles, no F-bit error while held and no store write once the
       queue has drained, a fresh hunt after the release, the other DS2s untouched.
       ``+test=vectors +cases=ds3_lof``: DS3 1 loses frame after every DS2 has framed, and the DS2 status and F-bit
       counters of DS3 0 and 2 are read at the end.

Rows C1 to C10 come from the layouts of r15 to r26 and from the reference model, after RTL freeze, row C11 from
the payload label rule of ITU-T G.806 after release 1.1, and rows C12 to C14 from faults found in release 1.3's
function, which only release 1.3 takes. Each RTL change among them has the failing case in its row as its reason.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Vector case ds3_hunt. A decoy residue of DS3 0 misses on bit 2,634 and the true F residue qualifies on bit
       2,635, in the same two-bit visit. ``rx_ds3_framer`` picked only in a visit that started in the hunt, so it
       found the frame one M-frame late and counter 9 read 0 where 1 is due. With an all-ones DS1 payload the fault
       could add a whole further hunt (1.78 ms in a unit-bench probe, once no frame within 10.6 ms).
     - high
     - Stage 1 marks the residues of a visit that follow its overhead bit (all of them in the hunt), stage 2 masks
       the pick with that mark, and the pick applies whenever the next mode is the hunt.
     - ``+test=vectors +cases=j1,ds3_lof,ds3_hunt`` in the sign-off set. ``+test=vectors +cases=ds3_ones``, every
       DS1 all ones, two DS3s reframing within the specified 473 us.
   * - C2
     - r16 missed setup by 0.250 ns on 27 endpoints, all from ``s2_ds3`` to ``s3_bits`` in ``tx_m12``. The select
       of one of three store words spanned all 96 bits, and an a22oi_1, a nand3_1 and a nand2_2 drove 72 to 125 fF
       (2.7 ns of a 6.3 ns path).
     - high
     - Each store's word passes a select flop of its own, registered beside its capture flops, and the refill word
       is the OR of the three. The capture flops take the macro outputs directly. r18 zeroed the word ahead of
       them, and the flops left the macro pins (0.7 ns of wire buffers on the read path).
     - Runs r18 and r20 (setup at every stage). The bench set, whose DS1 PRBS checks read every refill byte.
   * - C3
     - r15's routed layout missed setup by 0.528 ns on 249 ``rd_ptr`` endpoints of ``rx_drop``. The 84-way
       pointer select, the fill compare and the enables of 420 pointer flops took one cycle.
     - high
     - The scanned tributary's pointer and fill are registered and judged a cycle later. The scan stops on a read
       and the candidate behind it is scanned again after the push, so no tributary is skipped. A byte now takes
       at least 5 cycles (26.8 million bytes per second against 16.2 million).
     - Runs r18 and r20. ``+test=workload`` and ``+test=echoes`` (PRBS lock and check of all 84 drop tributaries).
       The ``one_byte_in_flight`` assertion in the ``ds2`` bench.
   * - C4
     - Small gates drove long wires on the worst paths of r15 and r16 (a nor2_1 into 244 fF at 3.1 ns of slew
       between the add FIFO and ``tx_writer``), and the ECO could only size cells. Antenna diodes took 21 nets of
       r15's final layout over the fanout limit of 8, one buffer to 8 gates and 7 diodes.
     - high
     - ``repair_design`` works to a flow-only slew target of 0.6 ns after the tree and at global route. ECO round 1
       puts a buffer beside each overloaded gate on a path that still misses, on the extracted wires. After each
       antenna repair a buffer takes the farthest gates of a net over the fanout limit.
     - Runs r18 and r20: the stage timing reports, ``reports/eco_edits.txt``, ``nets_over_fanout_limit`` in
       ``reports/eco*.txt`` and the electrical check of the sign-off command.
   * - C5
     - The sign-off routing check counted the 65 signal ports as nets above Metal5, because each lies in the
       TopMetal2 bond pad of its pad cell, and stood open in every release run from r09 to r15.
     - medium
     - The locked limits leave the routing top layer out. ``make check-routing-layers`` holds every signal and
       clock wire and via of the final database to Metal1 to Metal5, with the ports left out.
     - ``make check-routing-layers`` in ``make signoff``. ``make check-routing-layers-cases`` in CI, which must fail
       on a copy with a TopMetal1 wire and a TopVia1.
   * - C6
     - The project kept its own copy of the kit's antenna deck and tests of it, beside the sign-off command's
       antenna check.
     - medium
     - The copy, its cases and its CI step are taken out. The diode beside each macro input and each gate that a
       macro drives stays, because the macro abstracts carry no antenna data.
     - The antenna check of the sign-off command.
   * - C7
     - r18 and r20 lost 1 to 1.5 ns between the last setup repair of global route and its end, on nets whose routes
       detour in the receive column around ``rx_m12`` and ``rx_drop`` (r20: a nand4_1 into 150 fF for two loads 45
       and 178 um away, -1.721 ns). r20's ECO then stopped on congested guides.
     - high
     - One site of placement padding beside every cell.
     - Trial r21: -0.229 ns (TNS -2.7) at global route against r20's -1.721 ns (TNS -42.3), -0.550 ns routed.
       r22 and r24 from clean checkouts: -0.550 ns routed.
   * - C8
     - ECO round 1 of r20 and r21 stopped with ``[ERROR DRT-0352] Input route guides are congested.`` after
       ``repair_antennas`` had marked every guide of its 30 nets, so no layout of the present RTL reached sign-off.
     - high
     - The ECO writes marked guides again unmarked and logs them, and routes again every net under a marker of the
       previous stage's router check.
     - r21's routed database: 811 guides on 30 nets released, 0 router violations after the antenna loop. r22, r24.
   * - C9
     - Sizing on the extraction read +0.044 ns in r21's round 1 session and -0.084 ns once rerouted, and a second
       sizing round (trial r21b) fell from -0.032 to -0.128 ns. The last miss, ``u_tx_store1`` B_MEN at -0.033 ns,
       could take no clock delay, since the BIST collar's paths into the macro had 0.049 ns of hold.
     - high
     - Round 2's skew cells may take up to 0.10 ns of hold below the guard for round 3 to repair, and rounds 2 and 3
       no longer route the spares' 2,106 tie nets again.
     - Trial r21c: +0.008 ns with hold met. r24: setup +0.008 ns and hold +0.033 ns in the sign-off run.
   * - C10
     - Release 1.0 timed and simulated only scan shift. In capture (``test_mode`` 1, ``scan_en`` 0) every flop runs
       on the ``clk_core`` pad through the test clock multiplexers, so the paths between the core, telecom bus and
       SPI trees, which functional mode bounds as crossings with no hold check, are paths of one clock, and no
       mode timed them as capture.
     - high
     - ``constraints/capture.sdc`` times the mode at every corner with every crossing kept for setup and hold, the
       placement landing check reads it, and ``signoff/lodicule_m13_capture.toml`` signs release 1.1 off in func,
       shift and capture. ``eco/`` times release 1.0 in capture and stops where it misses; no RTL change.
     - r26: release 1.0 meets capture at every corner (hold +0.033 ns, the worst path between trees +0.041 ns),
       since shift mode had already timed and repaired the same paths, so no cell was added. r27: SIGNOFF PASS
       with ``--release`` for both configurations from a clean checkout.

   * - C11
     - Release 1.0's demapper declares PLM after 5 SPEs of any C2 other than 0x04. A path terminating equipment
       must take 0x01 (equipped, non-specific) as a match for any expected label, so a DS3 from an older mapper
       that sends 0x01 raised PLM and, through the RDI-P request, a false remote defect upstream.
     - high
     - Release 1.2: ``plm_seen`` is false for 0x04 and 0x01, and ID reads 0x4D130102, as a patch in ``eco/plm/``
       and a metal-only ECO on release 1.0's layout from two spare mux2 cells (``eco/plm_eco.tcl``).
     - Vector case ``c2_equipped`` in the bench of release 1.2's copy (lodicule_m13-lp in CI), which fails on release 1.0's RTL on its
       PLM reads alone (``make check-plm-mustfail``, CI). r28: equivalence of the ECO's netlist with the patched
       RTL and gate simulation of the case in the sign-off run.
   * - C12
     - After a transmit reset with no add bytes all 28 DS1s of a DS3 slip in its first seven visits, four per visit,
       while one slip event leaves per visit. ``tx_m12`` queued the waiting slips in 4 bits per DS3, so 21 waiting
       slips wrapped and counters 33 to 35 read 12 instead of 28.
     - medium
     - The queue holds 5 bits per DS3.
     - ``tests/unit/fixes`` (``make unit-fixes``, CI): ``tb_tx_slips`` counts 28 slip events per DS3 after reset and
       one event per slip over three more rounds. It read 12 on the earlier RTL.
   * - C13
     - ``rx_demapper`` decided a J1 move by comparing its byte count since the last marker with 783, and that count
       runs on while markers are missing. A marker that returned where the flywheel expects J1 counted a move, and
       since the count started at 1 on the marked byte, one missing marker raised LOM for one byte.
     - medium
     - The count restarts at 0 on the marker, so LOM sets on the 1,566th byte without a marker, and a move is a
       marker away from the flywheel's J1 (row 0, column 0). The reference model and the ``j1`` vector case are
       mended the same way, and the case now also leaves one marker out on STS-1 #2.
     - ``tb_demapper_poh +case=markers`` in ``tests/unit/fixes`` (one, two and three markers missing, LOM judged on
       every byte, and one real move), the ``j1`` case in the bench, and the model's tests. The earlier RTL counted
       4 moves for 1.
   * - C14
     - ``rx_demapper`` counted an REI-P event for any nonzero G1 REI-P field. GR-253-CORE and G.707 read 9 to 15 as
       no error.
     - low
     - Only 1 to 8 count, in the RTL, the model and the specification's REI-P row.
     - ``tb_demapper_poh +case=rei`` (8 events from 17 SPEs with 0 to 15, 15 on the earlier RTL) and the model's
       tests.

Rows E1 to E5 come from the review of the release 1.2 plan, before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change taps bits 0 and 2 of ``head_byte``, whose nets also feed the DS3 bit stream, C3 and BIP paths,
       and a plain incremental route moves neighbours and clock trunks. With setup at +0.008 ns and no sizing
       allowed, a metal-only ECO can't buy slack back.
     - high
     - Every other net's wiring is held: the touched nets are routed in a scratch session in which the rest are
       special nets, and only their wires are copied back. Taps are the existing buffer outputs next to the gate,
       the spares the nearest free ones, and ``nets_rerouted`` is a goal of the configuration.
     - ``make plm-timing`` (``eco/plm_compare.py``): every endpoint's slack against release 1.0, by group, in each
       mode at each corner. r28 record run.
   * - E2
     - The bench reads vectors from the root's ``tests/cases``, so a case that exists only in the patched copy
       reads as missing there.
     - medium
     - The bench takes the vector folder from ``CASES_DIR``, which the copy's design file sets.
     - The sign-off bench of lodicule_m13-lp in CI (``make ci-function``), on the same copy of the RTL.
   * - E3
     - Release 1.0's spare check fails any used spare, and counting used spares as free would let any ECO pass.
     - high
     - ``scripts/checks/spares_eco.tcl`` tells free from used by their connections, holds the used ones to the
       change list, and checks the free share and the reach of each kind of free cell. The four-state run takes
       the copy's RTL.
     - ``make own-checks-plm``, with bad copies of the database in ``make check-eco-cases``.
   * - E4
     - On release 1.0 the new case would fail at the ID read of ``power_up`` whatever C2 does, and the watchdog of
       a one-case vector run is shorter than the case.
     - medium
     - The must-fail run expects release 1.0's ID (``RELEASE_1_0_ID``) and requires that its only errors are the
       case's PLM reads, and the case has its own watchdog.
     - ``make check-plm-mustfail`` in CI.
   * - E5
     - An ``except`` entry on the spares in ``[frozen]`` would hide a spare that was swapped or moved.
     - low
     - No ``except`` entry. The spares keep their masters and places, so ``base_layers`` and ``placement`` hold.
     - The ``frozen`` check of r28 and of the release run.

Two smaller points were taken into the plan without a row: the scan flop count is about 10,000 (eight chains of
about 1,250), and the sign-off command's utilisation_pct counts the keep-out, so it reads about 0.3 points below the
project's figure. The frozen netlist has 11,351 flops in chains of 1,418 and 1,419.

Rows F1 to F3 come from the review of the release 1.3 plan, rows F4 to F11 from release 1.3's own runs (r30 and
r31), rows F12 and F13 from its record and release runs (r33 and r34), and rows F14 to F17 from a later reading of
the flow and of the checks that release 1.3 relies on.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock slew check of the project holds only limits that a mode's SDC sets with ``set_max_transition
       -clock_path``, and none is set, so it holds nothing, and it reads func and shift only. A tree trimmed for
       power to 140 ps at the typical corner (about 180 ps slow) passes every check of the project.
     - medium
     - The sign-off's clocks check holds the specification's 150 ps at the typical corner. The project's report
       covers capture mode as well and states the slow-corner figures of releases 1.0 and 1.3 as reported, not held.
       No clock-path limit goes into the shared SDC, which would rebuild release 1.0.
     - ``make own-checks`` and ``make own-checks-lp`` in the release run (``scripts/checks/clocks.py``, modes func,
       shift and capture).
   * - F2
     - Four sign-off runs side by side need about 50 GB against the machine's 48 GB, and a DRC or LVS job that is
       killed fails a configuration hours into the release run.
     - high
     - ``make signoff`` runs lodicule_m13-lp after the other three, with ``LP_SIGNOFF_JOBS`` jobs, and the record of
       the release run gives the memory peak.
     - The release run's record.
   * - F3
     - The locked pending row ``*`` lets a row under any configuration pass the lock, so a change to a shared script
       that opens an item of release 1.0 could land with CI green.
     - medium
     - Rows go only under lodicule_m13_lp. Releases 1.0 to 1.2 keep nothing open and are signed off with
       ``--release`` in every release run, and ``make signoff`` still rebuilds release 1.0 with r25's sha256.
     - The release run.
   * - F4
     - The tree builder gave each gate's net a tree of its own, built from the root buffer: 2,448 sg13g2_buf_16
       under 622 gates, three or more even below a gate of four registers.
     - high
     - ``lp/cts.tcl`` passes the gates' nets to ``set_cts_config -skip_nets`` and builds their trees itself: halves of
       at most eight sinks under a buf_2 each, and one buf_8 beside a gate that would drive more than two buffers.
     - ``build/lp/reports/cts_tree.txt`` of r31 (6 clock roots, 188 buf_16).
   * - F5
     - ``-skip_nets`` takes its names as patterns, so the RTL gates' nets, whose names hold brackets, were not found
       (STA-0361) and still got trees.
     - medium
     - The names go in without the database's escapes.
     - ``build/lp/logs/cts.log`` of r31 has no STA-0361.
   * - F6
     - With their own trees the gated registers came up to 1.4 ns after the free ones at the slow corner, because a
       gate of drive 1 drove several buffers over a unit's width.
     - high
     - A strong buffer beside each such gate, and late gates moved to an earlier tap of their own tree within
       200 um, under the fanout limit.
     - ``build/lp/reports/cts_clock.txt`` of r31, which lists the gated registers by their distance from the free
       ones' mean arrival.
   * - F7
     - The workload on the gated generic netlist failed: Verilator starts every signal at zero, so a reset held low
       from time zero never falls, and the 94 registers that reset to one behind a new gate saw no clock edge during
       reset.
     - medium
     - The duty analysis builds its netlist bench with ``--x-initial-edge``, and checks that the RTL's gates pass the
       same edges in the RTL and netlist runs. The silicon's reset is a level, so only zero-delay two-state
       simulation is affected.
     - ``make lp-enables`` (fails on a bench error or a gate that counts differently), and the sign-off's gatesim of
       r31, which runs the bench on release 1.3's netlists.
   * - F8
     - In shift and capture modes the core clock reaches the telecom bus tree through its test clock mux, which the
       tree builder hangs at a leaf of the core tree (2.11 ns at the slow corner), and the DS1 drop interface's
       gate added 1.17 ns more. With the core tree 0.7 ns lower than release 1.0's, the telecom bus port registers
       came 1.84 ns after the shift clock's mean port register (limit 1.2 ns), 27 of 67 of them over.
     - high
     - ``lp/cts.tcl`` moves each test clock mux's core clock input to the tap of the core tree that balances the
       registers behind it with the free ones, and the DS1 drop interface keeps its hold muxes (its enables are high
       on 52% of the cycles, so its gate saved nothing).
     - The clocks check of the sign-off runs r33 (``--record``) and r34 (``--release``) on release 1.3's second
       layout: 18 of 18 items, port skew 0.626 ns.
   * - F9
     - Two clock nets of release 1.3's first layout drove more than 8 loads: the root of ``clk_spi``'s tree (16
       tree buffers, from the tree builder) and a core tree net that the macro clock buffers took to 9 after the
       late gates had moved onto it.
     - medium
     - ECO round 4 (``flow/eco_hold.tcl``) splits any clock net over the limit, and the macro taps of
       ``lp/cts.tcl`` keep under it.
     - The electrical check of r31's final layout.
   * - F10
     - A scan lockup latch of chain 7 read 197.79 ps on its clock pin at the typical corner (limit 150 ps), because
       round 2's sink buffers look at register clock pins only.
     - medium
     - ECO round 4 buffers every register and latch clock pin over 0.20 ns at the slow corner.
     - The clocks check of r31's final layout.
   * - F11
     - With one ``[[inserted]]`` entry at the synthesis stage, the equivalence of the final netlist with the
       synthesized one compared the scan chains with scan_en free, and 11,321 registers differed.
     - medium
     - Two entries: the clock gates' test_mode at synthesis, the scan chains' scan_en and test_mode at layout.
     - ``signoff run --only equiv`` on r31's first layout: 6 of 6 items pass.
   * - F12
     - The sign-off's lock check compares the project's copy of the locked files with the specification's lock
       beside the checkout's folder. r34's clone stood in a folder with no such lock beside it, so the check read
       not applicable there and the release run's verdict did not include it.
     - low
     - The lock check ran on a checkout of the same commit that has the lock beside it (3 of 3 items pass), as in
       r33 and in CI. A release clone is best made beside the project's checkout.
     - ``signoff run signoff/lodicule_m13_lp.toml --only lock`` at 91e269f (``runs/r34_release_1_3.rst``).
   * - F13
     - The project's clock report reads 0.420 ns at the typical corner at the input of one leaf buffer of the core
       tree (``clkbuf_leaf_610_core_clk_core_regs``), and 0.635 ns at the slow corner at the clock pad's output. No
       check holds slews inside the tree: the sign-off holds the clock pins of registers and macros (117.8 ps) and
       the Liberty limits (electrical passes).
     - low
     - None in release 1.3: the slews are reported, not held (row F1), and the figure is listed among its open
       points.
     - ``make own-checks-lp`` (``runs/r34_reports/own_clocks.txt``).
   * - F14
     - The flow put antenna diodes only at the pins of CLASS BLOCK masters. The kit's IO abstract carries no antenna
       data either, so neither the antenna repair nor the sign-off's antenna check saw a gate on the 27 nets into the
       ``c2p`` pins of sg13g2_IOPadOut16mA, which drive thin-oxide gates in the pads' level shifters.
     - medium
     - ``flow/groute.tcl`` puts a diode on the core edge nearest each pad input, as at the macro pins, and stops if
       it does not place 27. ``make own-lp-antenna-gds`` checks the final GDS with a stricter copy of the kit's
       antenna deck, which reads the pad cells' own gates and diffusion; in the pad, the ``c2p`` net joins
       3.66 um2 of gate and 4.50 um2 of diffusion, which the deck counts as a diode.
     - ``build/lp/logs/groute.log`` (``pad antenna diodes 27``), the final netlist, ``make own-lp-antenna-gds`` on
       r36's GDS and ``make check-antenna-gds-cases`` in CI.
   * - F15
     - ECO round 4 changed a delay cell to the next size before measuring it, and on a setup miss it left that size
       in place, or the first size when even that missed, while ``eco_hold.txt`` named the last size that passed.
     - medium
     - On a miss the round puts back the last size that kept the setup margin, or removes the cell when none did,
       and logs the cell in place.
     - ``build/lp/reports/eco_hold.txt`` of the release 1.3 layout.
   * - F16
     - The ``[[retimed]]`` entry named the whole buses ``s2_take``, ``s2_lane_slot``, ``s1_addr`` and ``s2_addr`` of
       ``rx_m12``, so the sign-off's rtl check proved none of their bits and left their cones to random runs, the
       write address of ``u_rx_hunt2`` among them. Its reason cited a proof that was not in the repository.
     - medium
     - ``scripts/checks/merges.toml`` lists the four bits that synthesis merges (``s2_take[1]``,
       ``s2_lane_slot[3]``, ``s1_addr[0]``, ``s2_addr[0]``), each with its partner and reason, and
       ``scripts/checks/merge_proof.tcl`` proves the pairs equal from reset. The rtl check pairs the last three
       itself, so ``[[retimed]]`` names only the 2-bit ``s2_take``: named as the single bit ``s2_take[1]``, which the
       netlist no longer has, the check proved bits 7 to 9 of the 27 contexts without the merge and failed on all 81
       (the rtl check runs in r36's record); with ``s2_take`` alone r36's sign-off proves 11,394 of 11,394
       registers. What ``s2_take[0]`` feeds therefore still rests on the random runs.
     - ``make own-lp-merges`` in CI and in ``make own-checks-lp``: the proof, the netlist against the list, and a wrong
       pair that must be refuted.
   * - F17
     - CI held only release 1.0's placed database to the floorplan and scan targets, and release 1.3's own checks
       judged only the utilization line of the same script. Its chain trace also stopped at hold cells and at the
       scan enable's buffers, so on a repaired database it could not judge chains at all.
     - medium
     - ``scripts/check_floorplan.py`` takes the database and stage, traces chains through buffers and delay cells,
       and fails on any item it cannot judge.
     - ``make lp-check-floorplan`` and ``make lp-check-floorplan-cases`` (12 changed databases) in CI, and
       ``make own-lp-floorplan`` on the final layout.
