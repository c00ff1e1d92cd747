Run r16: the DS3 framer fix through the flow
============================================

The reference model, once its hunt followed the specification, showed one place where the frozen framer does not.
``rx_ds3_framer`` acts on a pick only in a visit that starts in the hunt. When the candidate misses its F bit, or
the frame is lost, on the first of a visit's two bits, a residue that qualifies on the second bit is taken only at
its next F bit, 170 bits later. The new vector case ds3_hunt shows it: a decoy residue of DS3 0 misses on bit 2,634
and the true F residue qualifies on bit 2,635. The model picks it there and counts the CP-bit error sent in M-frame
2. The framer picks a false residue at bit 2,651, finds the frame one M-frame later, and counter 9 reads 0 where 1
is expected.

The fix marks the residues of a visit that come after its overhead bit and applies the pick whenever the next mode
is the hunt. In RTL simulation ds3_hunt passes with it, as do the other vector cases, workload, echoes, spi and
resets. r16 is ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--record`` from an empty build folder in a
clone that holds the fix on top of the RTL of r15, started at 18:27. It reached the final database at 20:01 and
missed setup, so the fix is not in the RTL and r15 stays the release layout.

.. list-table:: Flow timing, func slow setup WNS and TNS and the worst hold, in ns
   :header-rows: 1

   * - stage
     - r15
     - r16
   * - synthesis
     - 51,796 cells, 11,351 flip-flops
     - 51,887 cells, 11,355 flip-flops
   * - clock tree
     - -1.405, -193.0
     - -1.002, -217.4
   * - repair after the tree
     - -0.429, -29.0, hold -0.053
     - -0.448, -26.2, hold -0.009
   * - global route
     - -0.677, -33.7
     - -0.730, -200.2
   * - routed
     - -0.528, -37.6
     - -0.680, -167.9
   * - ECO round 1
     - -0.106, -0.6
     - -0.442, -17.1
   * - ECO round 2
     - +0.024, 0
     - -0.249, -2.0
   * - final
     - +0.024, 0, hold +0.031
     - -0.250, -2.05, hold +0.031

Every endpoint that still misses starts at ``u_tx_m12/s2_ds3[1]`` and ends on ``s3_bits`` of ``tx_m12``, the path
that r15 closed only with round 2's clock delay cells:

.. code-block:: text

   -0.250 u_core/u_tx_m12/s2_ds3[1]$_DFF_PN0_ -> u_core/u_tx_m12/s3_bits[2]$_DFF_PN0_
   -0.154 u_core/u_tx_m12/s2_ds3[1]$_DFF_PN0_ -> u_core/u_tx_m12/s3_bits[39]$_DFF_PN0_
   -0.154 u_core/u_tx_m12/s2_ds3[1]$_DFF_PN0_ -> u_core/u_tx_m12/s3_bits[3]$_DFF_PN0_

No framer path is among them. The 91 extra cells moved the placement, and the transmit DS2 stage came out 0.25 ns
slower, which round 2's delay cells (64 edits, up to 0.2 ns each) could not recover. The final electrical report
also shows fanout over 8 on three ``rx_m12`` buffers, which r15 did not have. r15's +0.024 ns was therefore a
margin that a small change elsewhere in the netlist removes.

The sign-off command's path shows where the time goes. ``s2_ds3`` selects the transmit store word (``refill_word =
store_word[s2_ds3]``) that refills the lanes, and three small gates on the path drive long wires: an
``sg13g2_a22oi_1`` takes 0.97 ns into 120 fF, an ``sg13g2_nand3_1`` 0.92 ns into 72 fF and an ``sg13g2_nand2_2``
0.80 ns into 125 fF, 2.7 ns of the 6.3 ns from the clock pin to the data pin. The library has no larger a22oi or
nand3 and no nand2 above size 2, and the ECO repairs setup by sizing and pin swaps only (``flow/eco.tcl`` gives the
reason), so it could not speed these gates up. The next step is a buffer after each such driver on a long net,
placed in the ECO round on extracted wires as round 2 places its sink buffers, or the word multiplexer built near
the transmit stores in the RTL. The framer fix can then go in with it.

The sign-off command then ran on r16's layout and ended at 21:00 with ``SIGNOFF FAIL lodicule_m13 (not signed off):
25 passed; failed: mutants, slack, clocks; open: routing``. The failures and the open item:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 121 s
           fail setup/func/slow_1p08V_125C: -0.24961 ns (at least 0), u_core/u_tx_m12/s2_ds3[1]$_DFF_PN0_/Q to
           u_core/u_tx_m12/s3_bits[2]$_DFF_PN0_/D; 27 of 24395 endpoints miss, by 2.048 ns in all
   FAIL  clocks       11 of 13 items passed, 218 s
           fail slew/func/typ_1p20V_25C: 171.47 ps (at most 150), u_core/u_tx_m12/s3_bits[53]$_DFF_PN0_/CLK; 2 of
           11357 pins over
   OPEN  routing      5 of 6 items passed, 727 s

Hold, electrical, antenna, equivalence, crossings, RTL checks, DRC (3,445 s), LVS (25 of 25), IR drop, power and the
gate-level runs (12 of 12) passed. The clock pin over 150 ps sits behind one of round 2's delay cells on the same
``s3_bits`` flops, so both failures come from that one path.

The mutant check ran on r16's bench, which did not yet have the test-mode check of r15d, and on a draw that differs
from r15's because the change moved lines of ``rx_ds3_framer``. It failed at 83.3% (25 of 30, limit 85%). Besides
the survivors listed in ``tb/README.rst``, this draw holds mutant 30, the test-mode select of the first test output
multiplexer stuck at 0, which the test-mode check of r15d catches, and mutant 15, ``par_q`` of ``sts_drop_if`` not
reset. The second changes nothing that can be seen: the first clock edge after the reset overwrites ``par_q``, and
no drop byte is checked before the reset ``c1j1_q`` and ``phase_known_q`` see a C1 pulse.

The change that was tried, against the RTL of r15:

.. code-block:: diff

   diff --git a/rtl/rx_ds3_framer.sv b/rtl/rx_ds3_framer.sv
   --- a/rtl/rx_ds3_framer.sv
   +++ b/rtl/rx_ds3_framer.sv
   @@ -118,6 +118,7 @@ module rx_ds3_framer
        logic [DS2_PER_DS3-1:0][WORD_RESIDUES-1:0] push_select;
        logic [DS2_PER_DS3-1:0] push_any;
        logic [WORD_RESIDUES-1:0][2:0] pick_offset;
   +    logic [WORD_RESIDUES-1:0] pick_allowed;
        logic [2:0] taken;
        logic [7:0] next_residue;
        logic [2:0] next_subframe;
   @@ -336,6 +337,17 @@ module rx_ds3_framer
        end
    
        visit_next.overhead_hot = plan1.overhead & enable;
   +
   +    // Out of the hunt, only residues after the overhead bit may be picked, in case that bit ends the frame or the
   +    // candidate
   +    for (int i = 0; i < WORD_RESIDUES; i++) begin
   +      visit_next.pick_allowed[i] = (state1.mode == HUNT);
   +      for (int k = 0; k < WORD_RESIDUES; k++) begin
   +        if (int'(first) + k < i && visit_next.overhead_hot[k]) begin
   +          visit_next.pick_allowed[i] = 1'b1;
   +        end
   +      end
   +    end
        visit_next.info_mask = ~plan1.overhead & enable;
    
        // Bits ahead of a taken X1 close the old M-frame
   @@ -444,7 +456,8 @@ module rx_ds3_framer
          if (visit2.hunt_enable[i]) begin
            hunt_next_word[4 * i +: 4] = hunt_step(old_state, visit2.hunt_bits[i]);
          end
   -      pick_ok[i] = visit2.hunt_enable[i] && (old_state[3:2] == 2'd3) && (visit2.hunt_bits[i] == expect_bit);
   +      pick_ok[i] = visit2.hunt_enable[i] && visit2.pick_allowed[i] && (old_state[3:2] == 2'd3)
   +                   && (visit2.hunt_bits[i] == expect_bit);
        end
    
        // A residue becomes the candidate on its sixth F bit in a row, lowest residue first
   @@ -500,15 +513,7 @@ module rx_ds3_framer
    
        case (state2.mode)
          HUNT: begin
   -        if (picked) begin
   -          state_next.mode = VERIFY;
   -          state_next.f_count = 4'(F_AT_PICK);
   -          state_next.m_shift = 2'b11;
   -          state_next.subframe = 3'd0;
   -          state_next.block = {pick_phase, 1'b1};
   -          state_next.offset = 7'(pick_offset);
   -          state_next.offset_mod7 = pick_offset;
   -        end
   +        // Pick below the case
          end
    
          VERIFY, SEARCH: begin
   @@ -607,6 +612,17 @@ module rx_ds3_framer
            end
          end
        endcase
   +
   +    // A miss or a loss of frame returns to the hunt within the visit, so a residue after it can be picked at once
   +    if (state_next.mode == HUNT && picked) begin
   +      state_next.mode = VERIFY;
   +      state_next.f_count = 4'(F_AT_PICK);
   +      state_next.m_shift = 2'b11;
   +      state_next.subframe = 3'd0;
   +      state_next.block = {pick_phase, 1'b1};
   +      state_next.offset = 7'(pick_offset);
   +      state_next.offset_mod7 = pick_offset;
   +    end
      end
    
      // Hunt word write-back at the end of stage 2
