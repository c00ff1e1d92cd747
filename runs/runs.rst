Runs of lodicule_m13
====================

Each row is one run of the flow. Timing is setup and hold at the slow corner in func mode (hold at the worst
scene), at the stage reached. Area is the design area of cells and macros. Records of the runs that decided
something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - first synthesis
     - VISIT_BITS 4
     - synthesis
     -
     -
     -
     -
     -
     - 1.008 cells
     - r01
   * - trial placement, first
     - VISIT_BITS 4
     - placement
     - -17.54
     - -11,914
     -
     -
     -
     -
     - r02
   * - trial placement, repaired
     - VISIT_BITS 4
     - placement
     - -0.038
     - -0.112
     - -0.54 (ideal clocks)
     -
     -
     -
     - r02
   * - trial back end
     - VISIT_BITS 4
     - global route
     - -1.719
     - -1,826
     - -0.123
     - 0
     -
     - 2.291
     - r03
   * - VISIT_BITS 2 trial
     - VISIT_BITS 2
     - repair
     - -0.817
     - -22.3
     - +0.050
     -
     -
     - 2.121
     - r01
   * - release, front
     - frozen
     - global route
     - -0.734
     - -563.7
     - +0.049
     - 0
     -
     - 2.184
     - r04
   * - release, routed
     - frozen
     - GDS, sign-off groups
     - -2.653
     -
     - +0.014
     - 0
     - 0 router; density rules only
     - 2.184
     - r05
   * - r06
     - S3 staging, BIST kept
     - clock tree (stopped)
     -
     -
     -
     -
     -
     -
     - r07
   * - second routed
     - S3 staging, BIST kept
     - GDS, sign-off groups
     - -2.234
     - -1,041
     - -0.098
     - 0
     - 0 router; not run
     - 2.215
     - r07
   * - release run
     - S3 staging, BIST kept
     - GDS, whole sign-off run
     - -1.866
     - -52.2
     - +0.034
     - 0
     - 0 router; drc and lvs pass
     - 2.244
     - r08
   * - release run, fitted estimates
     - S3 staging, BIST kept
     - GDS, whole sign-off run
     - -1.069
     - -58.9
     - +0.029
     - 0
     - see r09
     - 2.285
     - r09
   * - trial ECO with scripted edits and macro clock chains
     - S3 staging, BIST kept
     - ECO, final timing (sign-off stopped)
     - -0.519
     - -3.8
     - **-0.356**
     -
     - 1 router marker; not run
     - 2.290
     - r10, in r11
   * - ECO attempts without macro chains
     - S3 staging, BIST kept
     - ECO (stopped four times), final timing once
     - -4.011
     - -139.3
     - -0.284
     -
     - not run
     - 2.290
     - r11
   * - release run, timing edits at global route, slew repair in the ECO
     - S3 staging, BIST kept
     - GDS, whole sign-off run
     - -0.106
     - -0.6
     - +0.029
     - 0
     - see r12
     - 2.291
     - r12
   * - trial: repair again after global routing anew
     - S3 staging, BIST kept
     - global route (stopped on one gcell of overflow)
     - -0.342
     - -5.2
     - +0.035
     - 1 gcell
     - not run
     -
     - t13, in r12
   * - trial: clock edits as a second ECO round on r12's final layout
     - S3 staging, BIST kept
     - ECO round 2, final timing, sign-off slack and clocks
     - +0.024
     - 0.0
     - +0.029
     - 0
     - not run
     - 2.291
     - t14, in r13
   * - release run, clock edits as a second ECO round
     - S3 staging, BIST kept
     - GDS, whole sign-off run (SIGNOFF OPEN: routing top_layer, a 'tool:' row)
     - +0.024
     - 0.0
     - +0.029
     - 0
     - 0
     - 2.291
     - r13
   * - trial: sink-slew aim read at the typical corner, on r12's final layout
     - S3 staging, BIST kept
     - ECO round 2, final timing, sign-off slack and clocks
     - +0.024
     - 0.0
     - -0.034
     - 0
     - not run
     - 2.291
     - t15, in r13
   * - release run, clock pin slew read at the typical corner, hold round after the clock edits
     - S3 staging, BIST kept
     - GDS, whole sign-off run (SIGNOFF OPEN: routing top_layer, a 'tool:' row)
     - +0.024
     - 0.0
     - +0.031
     - 0
     - 0
     - 2.291
     - r14
   * - release run from a clean checkout, hand-off SDC views per mode
     - S3 staging, BIST kept
     - GDS, whole sign-off run (SIGNOFF OPEN: routing top_layer, a 'tool:' row); the same figures as r14
     - +0.024
     - 0.0
     - +0.031
     - 0
     - 0
     - 2.291
     - r15
   * - bench with the ais_clear case, on r15's netlists
     - S3 staging, BIST kept
     - bench, coverage, mutants, gatesim (mutants 90.0% and 80.0%)
     -
     -
     -
     -
     -
     -
     - r15b, in r15
   * - checks on r15's layout: routing tried again, antenna ratios with diodes counted per metal step
     - S3 staging, BIST kept
     - routing still open on the top layer ('tool:' row); antenna 0 markers in the GDS
     -
     -
     -
     -
     -
     -
     - r15c, in r15
   * - bench with the resets read moved, the test-mode check and the model's DS3 hunt, on r15's netlists
     - S3 staging, BIST kept
     - bench, coverage, mutants, gatesim (mutants 90.0% and 75.0%)
     -
     -
     -
     -
     -
     -
     - r15d, in r15
   * - trial: the DS3 framer fix for the ds3_hunt case, through the whole flow
     - S3 staging, BIST kept, framer fix
     - GDS, whole sign-off run (SIGNOFF FAIL: slack on tx_m12 s2_ds3 to s3_bits, clock pin slew, mutants), so the
       fix stays out of the RTL
     - -0.250
     - -2.05
     - +0.031
     - 0
     - 0
     - 2.287
     - r16
   * - the framer fix, the store word zeroed ahead of its capture, the drop candidate; slew target and fanout
       target 6
     - framer fix, zeroed store captures, drop candidate
     - global route (first route overflows, the stage stops)
     - -0.502 after the tree
     - -15.0
     - +0.042
     - 207
     -
     - 2.236
     - r17, in r18
   * - the same without the fanout target, from a clean checkout
     - framer fix, zeroed store captures, drop candidate
     - GDS, whole sign-off run (SIGNOFF FAIL: slack, clocks, electrical)
     - -0.307
     - -1.10
     - +0.029
     - 0
     - 0
     - 2.306
     - r18
   * - r18 with a second slew repair at the end of global route
     - framer fix, zeroed store captures, drop candidate
     - global route (stopped in detailed routing)
     - -1.744
     - -113.5
     -
     - 0
     -
     - 2.304
     - r19, in r18
   * - the store words captured at the pins and zeroed after them, from a clean checkout
     - framer fix, store select after the capture, drop candidate
     - routed; ECO round 1 stopped in its antenna loop (DRT-0352, congested guides)
     - -2.213 routed
     - -52.1
     - -0.164
     - 0
     -
     - 2.302
     - r20, in r18
   * - trial: routability-driven global placement on r20's RTL
     - framer fix, store select after the capture, drop candidate
     - repair after the tree (placement unchanged from r20, stopped)
     - -1.005 tree
     - -125.4
     -
     -
     -
     -
     - r21, in r18
   * - trial: one site of placement padding on r20's RTL
     - framer fix, store select after the capture, drop candidate
     - routed (-0.229 at global route); ECO round 1 stopped in its antenna loop (DRT-0352, congested guides)
     - -0.550
     - -5.9
     - -0.247
     - 0
     -
     - 2.303
     - r21, in r18
   * - ECO on r21's routed database, congested guides released (7b7ab24)
     - framer fix, store select after the capture, drop candidate
     - final; sign-off stopped after its timing checks (setup -0.032, 1 endpoint)
     - -0.032
     - -0.032
     - +0.033
     - 0
     - 1 router marker
     - 2.306
     - r21, in r22
   * - trial: setup sizing in ECO round 3, on r21's final database
     - framer fix, store select after the capture, drop candidate
     - final (not kept)
     - -0.128
     - -1.423
     - +0.033
     - 0
     - 0
     - 2.306
     - r21b, in r22
   * - trial: hold lent to round 2's skew cells, on r21's final database
     - framer fix, store select after the capture, drop candidate
     - final
     - +0.008
     - 0
     - +0.033
     - 0
     - 0
     - 2.306
     - r21c, in r22
   * - trial: skew for endpoints within the aim, on r21c's result
     - framer fix, store select after the capture, drop candidate
     - final (not kept)
     - +0.010
     - 0
     - +0.033
     - 0
     - 0
     - 2.306
     - r21d, in r22
   * - the ECO fixes from a clean checkout (7b7ab24, ECO at 187fb9d, then 509de90)
     - framer fix, store select after the capture, drop candidate
     - sign-off: 29 passed, record failed (run without --record)
     - +0.008
     - 0
     - +0.033
     - 0
     - 0
     - 2.306
     - r22, in r22
   * - clean checkout of 187fb9d
     - framer fix, store select after the capture, drop candidate
     - stopped at placement (the ECO fault of r22)
     -
     -
     -
     -
     -
     -
     - r23, in r22
   * - clean checkout of 509de90, with --record
     - framer fix, store select after the capture, drop candidate
     - SIGNOFF PASS, 29 passed; own checks and hand-off pass
     - +0.008
     - 0
     - +0.033
     - 0
     - 0
     - 2.306
     - r24, in r22
   * - release 1.0: clean checkout of 6f71b35, with --release
     - framer fix, store select after the capture, drop candidate
     - SIGNOFF PASS, 30 passed, record among them; own checks and hand-off pass
     - +0.008
     - 0
     - +0.033
     - 0
     - 0
     - 2.306
     - r25
   * - release 1.0's layout in capture mode, and the record of lodicule_m13-capture (r25's build)
     - framer fix, store select after the capture, drop candidate
     - capture met at every corner, no ECO; lodicule_m13-capture SIGNOFF PASS, 29 passed, with --record
     - +0.008
     - 0
     - +0.033
     - 0
     - 0
     - 2.306
     - r26
   * - release 1.1: clean checkout of fe4c6a8, with --release for both configurations
     - framer fix, store select after the capture, drop candidate
     - SIGNOFF PASS for lodicule_m13 and lodicule_m13-capture, 30 passed each, record among them; own checks and both hand-offs pass
     - +0.008
     - 0
     - +0.033
     - 0
     - 0
     - 2.306
     - r27
   * - release 1.2 ECO on r25's layout, and the record of lodicule_m13-plm
     - release 1.0 with the patches of eco/plm (PLM takes C2 0x01, ID 0x4D130102)
     - SIGNOFF PASS for lodicule_m13-plm with --record; 2 spare mux2 cells used, 9 nets rerouted, no cell added or moved
     - +0.008
     - 0
     - +0.033
     - 0
     - 0
     - 2.306
     - r28
   * - release 1.2: clean checkout of e1db6b3, with --release for the three configurations
     - release 1.0 with the patches of eco/plm
     - SIGNOFF PASS for lodicule_m13, lodicule_m13-capture and lodicule_m13-plm, record among them; own checks of both layouts and the three hand-offs pass
     - +0.008
     - 0
     - +0.033
     - 0
     - 0
     - 2.306
     - r29
   * - release 1.3 analysis: release 1.0's power by class, unit and clock tree, enable groups and duty
     - release 1.2's function
     - analysis of r29's release 1.0 layout
     -
     -
     -
     -
     -
     -
     - r30
   * - release 1.3 first layout: clock gates in synthesis, tree for power, ECO round 4
     - release 1.2's function, 622 clock gates
     - final layout; sign-off fails port skew of the shift and capture clocks; 86.0 mW
     - +0.141
     - 0
     - +0.020
     - 0
     - 0
     - 2.173
     - r31
   * - release 1.3 second layout: test clock muxes on balancing taps, DS1 drop interface on hold muxes
     - release 1.2's function, 621 clock gates
     - final layout; sign-off clocks, slack and electrical pass, the rest not run
     - +0.118
     - 0
     - +0.033
     - 0
     - 0
     -
     - r32
   * - release 1.3 record run: sign-off with --record on r32's final layout
     - release 1.2's function, 621 clock gates
     - SIGNOFF PASS lodicule_m13-lp, 30 checks; 85.63 mW
     - +0.118
     - 0
     - +0.033
     - 0
     - 0
     - 2.171
     - r33
   * - release 1.3 release run: clean checkout, RELEASES=1.3, sign-off with --release, own checks, hand-off
     - release 1.2's function, 621 clock gates
     - SIGNOFF PASS lodicule_m13-lp with --release, 30 checks; 85.63 mW; release 1.0 with r25's sha256
     - +0.118
     - 0
     - +0.033
     - 0
     - 0
     - 2.171
     - r34
   * - release 1.3 third layout: RTL mends C12 to C14, pad input diodes, ECO round 4 setup guard
     - release 1.2's function with the mends
     - ECO round 4, stopped: its fanout split repeated on two nets; no sign-off
     - -0.091
     - -0.109
     - +0.032
     - 0
     - 0
     -
     - r35
   * - release 1.3 layout with the mends: fanout split by pin name, ECO rounds as make stages, round 4 setup
       sizing; record and release run
     - release 1.2's function with the mends
     - SIGNOFF PASS lodicule_m13-lp with --release, 31 checks; 86.48 mW
     - +0.022
     - 0
     - +0.032
     - 0
     - 0
     - 2.171
     - r36
