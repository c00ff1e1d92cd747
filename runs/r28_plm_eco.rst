r28: the PLM ECO of release 1.2, and the record of lodicule_m13-plm
===================================================================

r28 makes release 1.2 on release 1.0's final layout: C2 of 0x01 no longer counts as a payload label mismatch, and
the ID register reads 0x4D130102. The layout is r25's final database (sha256 5d6591c5..., ``runs/r25_release_1_0.rst``),
copied with r25's flow folder into a build folder of its own. The ECO scripts and configuration are those of commit
509f26c.

What ran
--------

#. ``make plm-src plm-synth``: the copy of rtl/, tb/, model/ and tests/cases/ with the patches of ``eco/plm/``, and
   its synthesis by the frozen script (48 s). The new vector case ``c2_equipped`` passes on the copy's RTL in
   ``make plm-bench`` and fails on release 1.0's RTL on its 23 PLM reads alone (``make check-plm-mustfail``).
#. ``eco/plm_find.py`` on release 1.0's final netlist, ``eco/plm_eco.tcl``, ``eco/plm_route.py`` and
   ``eco/plm_finish.tcl`` by hand, then ``flow/final_timing.tcl``, ``flow/gds.py``, the views and the endpoint
   tables as ``eco/plm.mk`` runs them. The same stages through make in another build folder at 4 threads gave a
   byte-identical DEF and the same change list (12 minutes to the compared timing).
#. ``signoff run signoff/lodicule_m13_plm.toml -j 10 --record``: the whole sign-off of release 1.2, which wrote its
   rows of ``runs/signoff.csv``. A first run without ``--record`` was stopped after its slack check had passed, to
   start this one.
#. ``make own-checks-plm`` on the ECO's files.

The change
----------

The finder reads release 1.0's final netlist and the kit's cell functions, and proves each rewiring by bit-parallel
simulation before the database is touched.

- PLM. The 0x04 compare of ``plm_seen`` ends in a NAND3 (``u_core/_16600_``) of ~C2[0], ~C2[1] and C2[2], with a
  NAND3 and a NOR3 for the other five bits. Its ~C2[0] and C2[2] pins both move to C2[2] xor C2[0], which a spare
  mux2 makes from nets that exist already (select C2[2], A0 C2[0], A1 ~C2[0]). The compare then matches 0x04 and
  0x01. The proof: over 16,384 patterns with C2 drawn from 0x00, 0x01, 0x04, 0x05, 0x84 and random bytes, the 10
  register inputs behind the gate equal release 1.0's with C2 of 0x01 read as 0x04, and release 1.0's otherwise.
- ID. The net that equals "address is 0" in the read multiplexer (``u_core/net9600``, a load-slew buffer) was found
  by simulation over register addresses and their one-bit neighbours. A spare mux2 with that net on its select and
  its A1 left on its own tie cell (0) masks pin A1 of ``u_core/_22583_``, the gate nearest ``spi_rdata[1]`` among 6
  pins that give bit 1 the ID's value at address 0 (bit 8's value, with bit 8's data copied to bit 1) and leave it
  unchanged elsewhere.

Both spares are mux2 cells because one cell then makes each function: the exclusive-or from a net and its
complement that the netlist already has, and the masking with the spare's own tie as the constant. Each is the free
mux2 nearest the gate it joins, by distance between centres. The clusters stand 220 um apart and the ID's gate lies
between them, so its spare stands 170 um away. The taps are the gates' own input nets, whose other loads keep over
2.2 ns of setup.

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - joins
     - distance (um)
     - pins
   * - spare_6_7_11 (sg13g2_mux2_2)
     - 1779.1, 1975.1
     - ``u_core/_16600_`` A and C
     - 79.4
     - S ``_11972_`` (C2[2]), A0 ``_11928_`` (C2[0]), A1 ``_11969_`` (~C2[0])
   * - spare_4_7_24 (sg13g2_mux2_2)
     - 1309.2, 1986.4
     - ``u_core/_22583_`` A1
     - 169.6
     - S ``net9600`` (address 0), A0 ``_06734_``, A1 its tie

Nine nets lost or gained a pin and were routed again: the two spare outputs, the five tapped nets and the two
spares' tie nets, of which ``spare_6_7_11_low`` now reaches no pin. In a scratch session read from the edited DEF,
the other 71,648 signal nets became special nets with their shapes as special wires. The router crashed on nets
made special in that session, so the held design is written to a DEF and read again. Global route then routed 8
nets (1,461 um) and the detailed router left 0 violations and 0 antenna violations. The new wires were copied shape
by shape into the edited database. A first copy lost the router's patches, because the decoder's rectangle call
takes reference arguments that the Python binding lacks, and the whole-layout DRC check showed 16 minimum-area
markers on the copied nets. The patches are now read from the wire's own entries, the copy is compared with the
routed wire, and the check gives 0 markers.

Timing, release 1.0 against release 1.2
---------------------------------------

Worst slack in ns from ``make plm-timing``: every endpoint's setup and hold in each mode at each corner, one session
each, on the flow's extraction. The cone is the 11 endpoints behind the two spares, the fan-out the 20 behind the
tapped nets, the rest the other 57,748.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.2
     - hold 1.0
     - hold 1.2
     - cone setup 1.0, 1.2
     - fan-out setup 1.0, 1.2
     - rest, most moved
   * - func, slow
     - 0.008
     - 0.008
     - 0.045
     - 0.045
     - 2.435, 1.709
     - 2.269, 2.269
     - 0.032
   * - func, typical
     - 2.699
     - 2.699
     - 0.044
     - 0.044
     - 4.263, 3.850
     - 4.175, 4.175
     - 0.017
   * - func, fast
     - 3.084
     - 3.084
     - 0.033
     - 0.033
     - 5.289, 5.038
     - 5.226, 5.225
     - 0.010
   * - shift, slow
     - 9.782
     - 9.782
     - 0.045
     - 0.045
     - 35.312, 34.587
     - 35.163, 35.163
     - 0.032
   * - capture, fast
     - 15.645
     - 15.645
     - 0.033
     - 0.033
     - 38.041, 37.872
     - 38.053, 38.056
     - 0.010

The cone lost 0.73 ns at the slow corner on the ID path, whose 170 um of new wire now sits between the SPI request
address and ``spi_rdata[1]``. It keeps 1.709 ns. The worst setup and hold of the chip did not move.

The rest moved by more than the aim of 0.005 ns on 382 endpoint checks (309 setup, 73 hold), by at most 0.032 ns
(setup at slow, ring bits 5 to 9 and ``st_rdi`` of the demapper). Each of those setup checks keeps at least
2.34 ns and each hold check 0.21 ns. No wire of those nets moved. The
extraction of the ECO's layout gives 417 held nets another capacitance, by up to 6.9 fF, because the new wires run
beside them: on the worst of them, ``ring[9]``, the output net of ``u_core/_16567_`` read 24 fF where it read 23 fF,
and its arrival came 0.032 ns later. Routing the new wires with wider spacing would lessen it. It was not tried,
because every moved endpoint keeps over 2 ns.

Sign-off of release 1.2
-----------------------

``signoff run signoff/lodicule_m13_plm.toml -j 10 --record`` took 65 minutes, most of them in DRC with the kit's
extra rules, and ended::

    PASS  frozen       10 of 10 items passed, 263 s
    PASS  drc          3 of 3 items passed, 3916 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lodicule_m13-plm: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r25)
     - release 1.2 (r28)
   * - setup slack, slow (func, shift, capture)
     - +0.008, +9.782, +9.782 ns
     - +0.008, +9.782, +9.782 ns
   * - hold slack, every mode, fast
     - +0.033 ns
     - +0.033 ns
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal 9 to 9)
     -
     - 9
   * - free spares, reach of each kind
     - 2.66% (2,106), 195.2 um
     - 2.66% (2,104), 195.2 um
   * - layers changed against release 1.0's GDS
     -
     - Metal1 to Metal5, Via1 to Via4, within (1214, 1760) to (1896, 2154) um
   * - DRC (main and extra rules), LVS, antenna
     - 0, 25 of 25, 0
     - 0, 25 of 25, 0
   * - IR drop, power
     - 1.06%, 117.3 mW
     - 1.06%, 117.3 mW

``[frozen]`` starts at release 1.0's final database and reported 0 changes for base_layers, placement, pins,
pin_order, outline, clock_tree and TopVia1 to TopMetal2. Equivalence proved 11,379 registers' next states, 27
outputs and 2,922 macro inputs of the ECO's netlist equal to the patched copy's synthesis, and gate simulation ran
``c2_equipped`` on the synthesized and final netlists from four starts each. The own checks (``make
own-checks-plm``) passed: spares 2 used, exactly the change list's; the mask list with no layer below Metal1;
connections and the 9 rerouted nets as the change list gives them; scan shift, MBIST with the ID of release 1.2,
four-state on the copy's RTL, decap, routing layers and clocks on the ECO's files; and the 26 ECO check cases.

Not done in r28: the release run of all three configurations, which follows from a clean checkout.
