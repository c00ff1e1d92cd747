r35: release 1.3 laid out again with the RTL and flow repairs
==============================================================

r35 lays out release 1.3 again after three RTL mends and two flow repairs (``doc/design_review.rst`` rows C12 to C14,
F14 and F15). The mends are release 1.3's alone: the transmit slip queue of ``tx_m12`` holds 5 bits per DS3,
``rx_demapper`` decides a J1 move from the flywheel's position and raises LOM on the 1,566th byte without a marker,
and REI-P values of 9 to 15 count nothing. Global route puts a diode beside each of the 27 output pad inputs, and ECO
round 4 keeps only delay cells that pass its setup guard. The run was stopped in ECO round 4, before its GDS, and no
sign-off check has run on its layout.

What ran
--------

.. code-block:: text

   make lp-cts THREADS=8                     # beside it, in a tree of commit 77d0ef8:
   make -C build/release_1_0/src gds views THREADS=8 BACKEND_THREADS=8
   make lp-gds lp-views THREADS=8
   cd build/release_1_0/src && signoff run signoff/lodicule_m13.toml --only power -j 6 \
       --out build/signoff/lodicule_m13_power

These are the first steps of ``make signoff``, run by hand in a checkout with an empty build folder, so that release
1.3's flow could start while the checks and make rules were written. Every stage ran on the RTL of commit 2ccfc53
and the flow of commit 262814e; the later commits change no input of a flow stage. Both flows ran at 8 threads side
by side from 01:27 UTC, with CI's own run of commit 189ea81 (at the lowest priority) and short bench and check runs
beside them.

Results
-------

Release 1.0's tree rebuilt r25's final database with the same sha256 (5d6591c5...) by 05:16, and the power check on
it read 117.29 mW, r29's figure.

Release 1.3's flow reached ECO round 4 at 06:18 and was stopped in it at 06:48. Its figures by stage, at the slow corner in func mode and at the
fast corner for hold, from the stage logs:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - synthesis
     -
     -
     - 44,951 cells (41,205 without buffers and ties); r34: 45,006
   * - floorplan and placement
     -
     -
     - 51.34% at the floorplan, 53.16% placed; every floorplan and scan item passes on the placed database
   * - global route, after repair
     - -0.216
     - -0.011
     - 4,326 macro diodes and 27 pad diodes placed, 0 placement failures
   * - routed, before the ECO
     - -0.147 (TNS -3.797)
     - -0.022
     - 0 router violations; r34: -0.027 ns
   * - after ECO round 1
     - -0.050
     - +0.032
     - 34 cells new, moved or resized, 1,138 nets rerouted
   * - after ECO round 2
     - +0.010
     - +0.011
     -
   * - after ECO round 3
     - -0.091 (TNS -0.109)
     - +0.032
     - one hold buffer; the reroute took the setup margin back
   * - ECO round 4
     -
     -
     - two clock nets split (9 and 16 loads, three sg13g2_buf_16) and two sg13g2_dlygate4sd1_1 ahead of
       ``u_spi_slave.req_wdata[21]`` and ``[17]`` (hold +0.028 to +0.101 ns, setup kept); stopped, see below

The layout after round 3 misses setup by 0.091 ns at the slow corner, where r34's met it by 0.118 ns. Round 4 does
not repair setup, so r35's final layout is expected to miss it too. It needs a setup repair on the routed database,
as a scripted stage, before its sign-off.

Round 4 did not converge, and the run was stopped at 06:48. After its reroute, the fanout split that follows it
(``flow/groute_edits.tcl``) found the same two nets of ``rx_m12`` (``net3422`` and ``net3598``) at 9 loads in each of
three passes, moved 2 gates of each to a new sg13g2_buf_4 every time, and rerouted again, about ten minutes a pass.
No antenna repair ran between the passes, so the count that stays at 9 does not come from new diodes. The cause was
not found, and the split needs a bound on its passes and a check that a pass lowers the count.

What was not done
-----------------

- r35's flow did not finish: no final timing, GDS or views, and no sign-off check ran on its layout.
- ``make signoff`` did not run as one piece, and no record or release run was made; ``runs/signoff.csv`` holds
  r33's figures of r34's layout.
- No hand-off was collected, and the integration notes keep the figures of r25 and r34.
- CI ran on commit 189ea81 in a clone with an empty HOME and passed 14 of 14 steps in 31 minutes at the lowest
  priority beside both flows; its lock check read not applicable there, as the clone had no lock beside it.
