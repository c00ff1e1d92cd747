r33: release 1.3's record run
=============================

r33 is the sign-off command with ``--record`` on r32's final layout (``runs/r32_release_1_3_second_layout.rst``),
in a run of its own, so that release runs of lodicule_m13-lp have figures to compare with. It wrote the 14 rows of
lodicule_m13-lp in ``runs/signoff.csv``.

What ran
--------

.. code-block:: text

   signoff run signoff/lodicule_m13_lp.toml -D flow=build/flow -D lp=<r32's build folder>/lp -j 5 --record

in a checkout of commit a065eeb, whose flow and sign-off files equal those of be81538, from which r32 built the
layout (the commits between them change documents, run records and the clock tree report script only). ``flow``
held release 1.0's final database of r25 (sha256 5d6591c5...), from which ``[frozen]`` starts. The run took 1 hour
51 minutes at 5 jobs, beside the flows of the release run r34 at 8 threads each. Without ``--release`` it also ran
the kit's extra DRC rules.

Results
-------

.. code-block:: text

   SIGNOFF PASS lodicule_m13-lp: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed, among them frozen (pins, pin order and outline of release 1.0), equiv and rtl (compared with
scan_en and test_mode at 0, the two ``[[inserted]]`` entries), clocks (18 of 18, port skew included), slack (57 of
57), electrical (28 of 28), DRC with the extra rules, LVS (25 of 25), antenna, IR and power with the goal.

.. list-table::
   :header-rows: 1

   * - figure
     - r33 (release 1.3)
     - release 1.0 (r29)
   * - power on the workload, typical corner, func (mW)
     - 85.63
     - 117.29
   * - clock, sequential, combinational, macro, pad power (mW)
     - 20.27, 29.17, 10.12, 17.15, 8.93
     - 39.75, 40.80, 10.64, 17.16, 8.94
   * - setup at slow, func / shift / capture (ns)
     - +0.118 / +10.675 / +10.675
     - +0.008 / +9.782 / +9.782
   * - hold at fast, every mode (ns)
     - +0.033
     - +0.033
   * - clock pin slew at typical (ps); port skew (ns)
     - 117.8; 0.626
     - 124.6; 0.981
   * - cells at synthesis; cell area (um2); utilization, as the sign-off counts them
     - 45,006; 1,293,134; 57.97%
     - 51,877; 1,427,579; 61.56%
   * - IR drop
     - 0.77% (9.2 mV)
     - 1.06% (12.7 mV)
   * - DRC, LVS, router markers
     - 0, 25 of 25, 0
     - 0, 25 of 25, 0
   * - mutants, all / control
     - 86.7%, 75.0%
     - 86.7%, 75.0%

Release 1.0's figures are those of r29's sign-off run of release 1.0 (``runs/r29_release_1_2.rst``), on the database
that r25 built (same sha256), taken from the run's report in the same form as r33's. Power is 0.40 mW below r31's 86.03 mW, since r32 keeps the DS1 drop interface on
hold muxes and drives the gates' buffers from buf_8 cells.

What was not done
-----------------

The own checks of release 1.3 ran in the release run r34, on the same layout rebuilt from a clean checkout, and not
here.
