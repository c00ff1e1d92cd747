Release 1.2: run r29 from a clean checkout
==========================================

r29 is the release run of release 1.2, which adds the PLM fix and ID 0x4D130102 to release 1.0's layout as a
metal-only ECO. It ran in a fresh clone of commit e1db6b3 with an empty build folder, on 8 threads. During the
first 40 minutes of the flow the project's own checks and a hand-off trial ran on another build, so the flow took
longer than r27's.

.. code-block:: text

   make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release
   make handoff PAD_LIST_RUN=r29
   make handoff HANDOFF_RELEASE=1.1 PAD_LIST_RUN=r29
   make handoff HANDOFF_RELEASE=1.2 PAD_LIST_RUN=r29

``make signoff`` rebuilt release 1.0 from the RTL, ran the capture stage and the PLM ECO, then the sign-off command
with ``--release`` on the three configurations side by side, 4 jobs each, then the own checks on release 1.0's
layout and on release 1.2's. ``--release`` compares each run's figures with ``runs/signoff.csv``: release 1.2's rows
were written by r28 in a run of its own (``runs/r28_plm_eco.rst``). The hand-offs ran after the clone was brought
to commit 32e73d8, which changes only ``flow/handoff.mk`` (the mask list's place in the hand-off of release 1.2).

Run times
---------

.. list-table:: r29 on 8 threads, 2026-12-26 and 27 (UTC)
   :header-rows: 1
   :widths: 40 15 15 30

   * - step
     - ended
     - took
     - note
   * - synthesis to placement
     - 22:41:21
     - 2:20
     - started 22:39:01
   * - clock tree, repair, decap, global route
     - 23:12:23
     - 31:02
     -
   * - detailed route and finishing check
     - 23:29:13
     - 16:50
     -
   * - ECO rounds 1 to 3, final timing, GDS, views
     - 00:16:06
     - 46:53
     - flow total 1:37:05
   * - capture stage
     - 00:18:07
     - 2:01
     - the gate passed
   * - PLM ECO: find, edit, route, finish, timing, GDS, views, endpoint tables, synthesis of the copy
     - 00:28:52
     - 10:45
     - routing of the 9 nets 1:02
   * - sign-off command, ``--release``, three configurations side by side
     - 01:49:27
     - 1:20:34
     - lodicule_m13 at 01:42:08, lodicule_m13-capture at 01:43:14; memory peaked at 37.6 GB
   * - own checks of both layouts
     - 02:04:56
     - 15:29
     - make signoff total 3:25:51
   * - the three hand-offs, side by side
     - 02:10:50
     - 5:51
     -

Results
-------

Release 1.0's final database has r25's sha256 (5d6591c5...). The PLM ECO gave a DEF byte for byte equal to r28's,
the same change list (``runs/r29_handoff_1_2/change_list.txt``) and the same endpoint comparison as r28.

.. code-block:: text

   SIGNOFF PASS lodicule_m13: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lodicule_m13-capture: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 530 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lodicule_m13-plm: 31 passed; not applicable: rebuilt, levels, faults

Every record check passed 16 of 16 items, and no report lists a check as not run. signoff/pending is empty.
``make own-checks`` and ``make own-checks-plm`` passed, the latter with its 26 ECO check cases.

The three hand-offs gave verdict PASS: release 1.0 77 files (476.7 MB), release 1.1 96 files (478.6 MB) and release
1.2 100 files (478.6 MB). Release 1.2's adds the change list, the mask list and the slack comparison in eco/, and
reran MBIST (with the ID 0x4D130102) and scan shift on its netlist (sha256 c2f5ae4d...). In its OpenSTA timing no
setup or hold endpoint is at or below zero slack in any mode at any corner. The manifest and excerpts are in
``runs/r29_handoff_1_2/`` and the picture of the change is ``runs/r29_eco.png``: the new wiring in red, the two used
spares in blue, over the Metal1 of the cells.

What was not run
----------------

The release DRC ran the kit's main rules alone, as the command does for a release of over 10,000 cells. The main
and extra rules together ran on release 1.2's layout in r28 and found no violation. Capture is timed, not simulated.
The new wires' coupling moves 382 endpoint checks outside the changed cone by more than 0.005 ns (at most 0.032 ns),
which r28 records with its cause.
