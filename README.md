# Lodicule-M13

Lodicule-M13 is a triple DS3 M13 multiplexer-demultiplexer with STS-1 mappers for SONET add-drop and DS3 access
shelves. It carries 84 DS1s over three C-bit parity DS3s, each mapped into one STS-1 of a byte-wide STS-3 telecom
bus, in both directions. The chip is one flat level, `lodicule_m13`, on IHP SG13G2: a 79-pad ring around a square
core with ten SRAM macros and about 45,000 standard cells, clocked at 134.208 MHz. Six time-sliced engines move two
bits of one channel per cycle in a fixed rotation.

![Routed chip](runs/r36_layout.png)

The routed chip of release 1.3 from run r36: the pad ring with its bond pads, the two stacks of four macros at the
south corners, u_cnt_ram at the north-west and u_rx_hunt3 beside the empty keep-out at the north-east corner.

**Status: release 1.3 is the delivered release, and this tree builds it alone. Run r36 laid it out with the RTL
mends of rows C12 to C14 and the flow repairs of rows F14 to F17, and signed it off: SIGNOFF PASS with `--release`,
31 checks passed and none open, and every own check passed, the antenna check of the GDS in a run of its own
(`runs/r36_release_1_3.rst`). Releases 1.0, 1.1 and 1.2 keep the layouts of runs r25 to r29, which `make signoff`
built and signed off at commit 77d0ef8 (section Releases 1.0 to 1.2).** RTL freeze is declared: from run r07 on, an RTL change needs a reason from a report, a review or a
failing test, and `doc/design_review.rst` gives it for each. Rows C12 to C14 are the latest: transmit slips of
several DS1s at once are all counted, missing J1 markers count no J1 move and raise LOM only after 1,566 bytes
without one, and REI-P values of 9 to 15 count nothing. Only release 1.3 takes them.

## Targets and results

Every row is release 1.3's, with the mends, from r36's release run (`make signoff SIGNOFF_ARGS=--release` at commit
b8ea0b0), except the unit benches of the mends, which only CI runs, and where a row names another run of r36.

| target | required | measured | run |
|---|---|---|---|
| DS3 throughput on the sustained workload (`bench_ds3_mbps`) | at least 134.0 Mb/s | 134.217 Mb/s | r36 |
| Bench on the RTL | every run passes | 12 of 12 items of the sign-off's bench, c2_equipped and ds3_hunt among the runs | r36 |
| Unit benches of the latest mends | fail on the earlier RTL, pass now | 3 of 3: slips 28 per DS3 after reset (12 before), no J1 move for missing markers with LOM on the 1,566th byte (4 moves before), REI-P 8 of 17 SPEs (15 before) | CI at b8ea0b0 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 75.0%; the survivors are listed in `tb/README.rst` | r36 |
| Coverage | 90% of lines and branches | 97.5% lines, 95.4% branches | r36 |
| Gate-level simulation | synthesized and final netlists, random starts | 14 of 14 items | r36 |
| Standard cells | about 31,000 planned | 45,016 at synthesis by the sign-off's count (41,205 without buffers and ties) at VISIT_BITS = 2 | r36 |
| Utilization | 52% fixes the core | 51.34% at the floorplan on release 1.0's core of 1,935.36 um and die of 2,661.12 um (die area 7,081,560 um2, the goal's limit); 57.97% final | r36 |
| Power on the workload, typical corner, func mode | at most 100 mW (release 1.3's goal) | 86.5 mW (release 1.0: 117.3 mW) | r36 |
| Setup, slow corner with OCV, 0.22 ns uncertainty | WNS >= 0 | +0.022 ns in func, +10.560 ns in shift and capture | r36 |
| Hold, every mode and corner | WNS >= 0 | +0.032 ns | r36 |
| Port budgets, exceptions, unconstrained endpoints | as the limits | sdc, constrained and exceptions pass | r36 |
| Crossings, equivalence, RTL against netlist, structure | pass | pass; the RTL check proves 11,394 of 11,394 registers with `s2_take` of `rx_m12` alone in `[[retimed]]` (row F16) | r36 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass | r36 |
| Clock pin slew at the typical corner; port skew | at most 150 ps; 1.2 ns | 126.5 ps; 0.842 ns | r36 |
| Static IR drop at the peak workload's power | at most 1.6% (2% at 1.25 times) | 0.82% (9.8 mV) | r36 |
| Decap, spare cells | at least 300 pF, spread; at least 1.5%, every point within 200 um | pass (own checks) | r36 |
| Floorplan and scan targets | keep-out empty, pads on their sides, macros' orientation and stacks, chains balanced | every item passes on the placed and the final database, chains of 1,421 to 1,423 flops (`make lp-check-floorplan`, own checks) | r36 |
| Scan shift and MBIST on the netlist | every chain and every port | pass (own checks and hand-off) | r36 |
| Signal routing layers | Metal1 to Metal5 | the sign-off's routing check and `make check-routing-layers` pass | r36 |
| Antenna | clean | 0 nets over the rules by the sign-off's check, which judges every gate that a LEF gives an area, the SRAM inputs among them. It does not see the 27 output pad inputs (`c2p`), whose LEF gives none: each has a diode beside it. The own check of the GDS (`make own-lp-antenna-gds`), a stricter copy of the kit's deck that reads the pad cells' gates and diffusion, finds no marker in the 79 pad cells and one net at a ratio of 200.52 against the kit's 200, inside the limit of 220 that the sign-off command's notes on that deck let stand (the input of `u_core/u_tx_m12/fanout4340`), which the sign-off's check passes | r36 |
| DRC | clean, fill legal | 0 violations: the kit's 591 main rules in the release run, and its 863 main and extra rules in a run of the DRC check alone on the same GDS | r36 |
| LVS | clean | 25 of 25 items | r36 |

The shared flow came to release 1.0's figures in steps, and release 1.3 starts from it. r09 fitted the flow's wire estimates to the extraction,
balanced the clock gates against the ungated registers and gave each spare cell its own tie cell
(`runs/r09_release_run.rst`). r12 added, at global route, delay ahead of the macros' clocks where their write ports
missed setup, larger clock buffers where clock pins were slow and buffers after overloaded gates, and in the ECO a
slew repair (`runs/r12_release_run.rst`). r13 added a second ECO round on the ECO's own extraction: delay cells
ahead of the clock pins of the registers and the macro that still missed setup, where their hold and the paths from
them allow it, and a buffer beside a register clock pin over 0.20 ns at the slow corner (`flow/eco_clock.tcl`,
`runs/r13_release_run.rst`). r14 read that clock pin slew at the typical corner, with an aim of 140 ps, and added a
third ECO round that repairs hold on the second round's own extraction (`runs/r14_release_run.rst`). r18 added a
flow-only slew target of 0.6 ns for `repair_design`, buffers beside overloaded gates in ECO round 1 on the
extracted wires, and a buffer that takes the farthest gates of a net that antenna diodes put over the fanout limit
(`runs/r18_closure_runs.rst`). r21 to r24 added the placement padding, the ECO's handling of congested guides and
router markers, and the hold that round 2's skew cells may take for round 3 to repair
(`runs/r22_closure_runs.rst`).

The sign-off command's routing check counts the 65 signal ports as nets above Metal5, because each port lies in the
TopMetal2 bond pad of its own pad cell, so the locked limits leave the routing top layer out. Before that, the item
stood open in every release run from r09 to r15. The own check
`make check-routing-layers` holds the signal layers instead. It reads the final routed database and holds the wires,
vias and any special wiring of every signal and clock net to Metal1 to Metal5, with the ports left out. On r15's
layout it found 1,208,227 shapes of 70,645 routed nets, all on Metal2 to Metal5 and Via1 to Via4, in 16 s.

## Running it

The test command, which `.ci/run` calls on every landing:

    bash .ci/run

It runs the model's self-test and checks that the committed vectors equal a fresh generation, builds the documents,
and runs the unit benches of the latest RTL mends (`make unit-fixes`). It runs
`signoff run signoff/lodicule_m13_lp.toml --only lock,design,bench,coverage,mutants` on release 1.3's copy of the
RTL (`make ci-function`). It takes release 1.3's flow through global placement with its constraint and macro checks
in the func, shift and capture modes (`make lp-ci-place`), runs `signoff run --early` on the placed database
(`make lp-early`), and holds that database to the floorplan and scan targets (`make lp-check-floorplan`) with every
item judged: the keep-out, utilization, the square die and core, the pads' sides and order, macro orientation and
stacks, chain balance and the scan enable, and the routing layers. The same check runs on 12 changed copies of the
database, each of which must pass or fail on its own items (`make lp-check-floorplan-cases`). It proves the four
register merges of `rx_m12` and holds the synthesized netlist to them (`make own-lp-merges`). Last, it runs the
routing-layer check on copies of the placed database (`make check-routing-layers-cases`), where the copy with a
TopVia1 and a TopMetal1 wire must fail, the pad list check on the committed list and on nine changed copies of the
list or the pinout (`make check-pad-list-cases`), each of which must fail, the GDS antenna check on four small
layouts built from the kit's GDS, of which the plate on a cell input must fail (`make check-antenna-gds-cases`), the new vector case of release 1.2 on the
RTL without release 1.2's patches, which must fail on its PLM reads alone (`make check-plm-mustfail`), and the
patched model's tests with its vectors against the patched ones (`make check-plm-cases`).

`make signoff` builds release 1.3 from a clean checkout to the GDS and views, with release 1.0's flow beside it in a
tree of its own taken from commit 77d0ef8 (build/release_1_0), since release 1.3's `[frozen]` table starts from
release 1.0's final database and its own power and clock tree comparison reads release 1.0's layout and power. It
then runs the sign-off command's power check alone on release 1.0, the sign-off command on lodicule_m13-lp with
`LP_SIGNOFF_JOBS` jobs (default 10; r36 used 14) and last release 1.3's own checks (`make own-checks-lp`). It fails if the
sign-off run, the power run or any own check fails. `SIGNOFF_ARGS=--release` holds the run to the release bars and
compares its figures with `runs/signoff.csv`, and `SIGNOFF_ARGS=--record` writes that file instead. A run without
`--release` also runs the kit's extra DRC rules, which adds most of an hour. Times on 8 threads are given in the
Release 1.3 section.

| make target | what it does |
|---|---|
| `plm-src` | release 1.3's copy of the RTL in build/plm/src: rtl/, tb/, model/ and tests/cases/ with the patches of `eco/plm/` (release 1.2's function, ID 0x4D130102), and a design file that names the copy |
| `lp-synth`, `lp-place`, `lp-cts`, `lp-route`, `lp-eco`, `lp-gds`, `lp-views` | release 1.3's flow (`lp/lp.mk`) on the copy, in build/lp at 8 threads: the shared stages below with `lp/synth.tcl` and `lp/cts.tcl` and ECO round 4 |
| `lp-ci-place`, `lp-early`, `lp-check-floorplan`, `lp-check-floorplan-cases` | release 1.3's flow through placement with the constraint and macro checks, `--early`, and the floorplan and scan check on the placed database and on its changed copies (in CI) |
| `ci-function` | the sign-off command's lock, design, bench, coverage and mutants on the copy (in CI) |
| `unit-fixes` | the unit benches of the slip queue and the demapper's J1 and REI-P handling (`tests/unit/fixes`, in CI) |
| `own-lp-merges` | the proof of the four register merges of `rx_m12` on the RTL, the synthesized netlist against `scripts/checks/merges.toml`, and a wrong pair that must be refuted (in CI) |
| `release-1.0` | release 1.0's layout in build/release_1_0, from a tree of commit 77d0ef8 at 8 threads, for `[frozen]` and the comparison |
| `signoff` | the above, the sign-off of lodicule_m13-lp and release 1.3's own checks |
| `own-checks-lp` | release 1.3's own checks on its final layout: scan shift through every chain, the four-state run, MBIST on the netlist, utilization, the floorplan and scan targets, decap, spares, clocks, routing layers of the signal wiring, the register merges, the pad list against release 1.0's, the power and clock tree reports of releases 1.0 and 1.3 side by side, and the antenna check of the GDS (`make own-lp-antenna-gds`, about 40 minutes) |
| `handoff` | release 1.3's hand-off in build/handoff_1_3, described below |
| `lp-enables` | the enable groups of release 1.3's function and their duty on the workload (`lp/enables.py`) |
| `synth`, `floorplan`, `pdn`, `place`, `cts`, `repair`, `decap`, `groute`, `droute`, `finish` | the shared stages, one Tcl script and one checkpoint per stage; alone they build the current RTL with release 1.0's scripts in build/flow |
| `eco` | ECO on the routed layout, each round a stage of its own with its database in its own folder, so that a change restarts from the round it touches. Round 1: setup sizing, buffers beside overloaded gates, hold, slew sizing, antennas, a buffer where diodes put a net over fanout 8, fill; round 2, on round 1's extraction: clock delay cells and sink buffers (`flow/eco_clock.tcl`); round 3, on round 2's extraction: hold repair; round 4 (release 1.3): clock nets over the fanout limit, setup sizing of the paths under the setup margin, slow clock pins and delay cells at the hold endpoints left (`flow/eco_hold.tcl`). After each reroute the fanout split moves the farthest loads of a net over 8 to a new buffer, and stops the flow if a net keeps its count |
| `gds`, `views` | the final GDS with density fill and the seal ring, and the hand-off views: LEF and netlist, the SDC of each mode and the Liberty and SPEF of each corner, each mode and corner in an OpenROAD session of its own, checked against `constraints/` and the corners |
| `check-routing-layers-cases` | the routing-layer check on copies of a placed database: unchanged, with legal wiring, with wiring above Metal5 and cut short, the last two of which must fail (in CI on release 1.3's) |
| `own-lp-antenna-gds`, `check-antenna-gds-cases` | the final GDS checked with a stricter copy of the kit's antenna deck, made at run time, which reads the gates and diffusion of the pad cells that the sign-off's check cannot see; and four small layouts built from the kit's GDS, each of which must pass or fail as its case says (`scripts/checks/antenna_gds.py`, in CI) |
| `pad-list`, `check-pad-list-cases` | `doc/pad_list.rst` from a final database, held to the pinout of `doc/interface.rst`, `doc/specification.rst` and the pad plan in `flow/settings.tcl`; the check on the committed list and on changed copies, which must fail (in CI) |
| `check-plm-mustfail`, `check-plm-cases` | the vector case of release 1.2 on the RTL without its patches, which must fail on its PLM reads alone, and the patched model's tests and vectors (in CI) |
| `plm-cases-patch` | regenerates `eco/plm/cases.patch` from the patched model |
| `model`, `model-test` | regenerate tests/cases from the reference model, and the model's self-test |

A stage is redone when the content of its inputs changes, not their dates. `THREADS` pins the thread count
(default 4).

## Hand-off

`make handoff` collects release 1.3's hand-off in build/handoff_1_3 from the final layout and views in build/lp, the
sign-off output in build/signoff/lodicule_m13-lp and the own checks in build/own_lp, and runs no flow stage
(`SIGNOFF_OUT`, `HANDOFF_CHECKS_FROM` and `HANDOFF_DIR` point it elsewhere). views/ holds the GDS with fill and seal
ring, the abstract LEF, the netlist that the sign-off judged, Liberty and SPEF for each corner and the SDC of the func,
shift and capture modes. timing/ holds for each mode and corner the sign-off's items, a summary, the 20 worst setup
and hold paths and the port budgets, from an OpenSTA session on that netlist with the kit's Liberty. ir/ holds the
drop of each rail with its map, and power/, drc/ and lvs/ the sign-off's results. checks/ holds the own checks'
results, the floorplan and scan targets among them, and pad_list.rst is the pad list of the final database. The
MBIST and scan shift simulations run again on the hand-off netlist, and their results record its sha256.
MANIFEST.tsv lists every file with its size and sha256 and is written last. The target stops on a missing input, on
a database or GDS that the sign-off did not judge, and on a simulation whose netlist differs from the manifest's. It
takes about six minutes. `HANDOFF_RELEASE=1.0`, `1.1` and `1.2` collect the earlier releases from a build of commit
77d0ef8.

## Release 1.3

Release 1.3 is release 1.2's function (the copy that `make plm-src` writes, ID 0x4D130102) with the RTL mends of
rows C12 to C14, in a layout of lower power on release 1.0's die, pad ring, pins and pin order, so that it drops into
release 1.0's package and board. Run r36 (`runs/r36_release_1_3.rst`) laid it out at 8 threads from the RTL of
commit 2ccfc53 and the flow of commit be32b7f, recorded its figures with `--record` and signed it off with
`--release` at commit b8ea0b0: SIGNOFF PASS, 31 checks passed, none open, and every own check passed. Its figures
against release 1.0's:

| figure | release 1.0 (r25; sign-off figures of r29) | release 1.3 (r36) |
|---|---|---|
| power on the workload, typical corner, func mode | 117.3 mW | 86.5 mW (goal at most 100 mW) |
| clock, sequential, combinational, macro, pad power | 39.8, 40.8, 10.6, 17.2, 8.9 mW | 20.8, 29.1, 10.4, 17.2, 8.9 mW |
| clk_core network power (gates, tree, sinks), own report | 39.2 mW | 20.4 mW |
| clk_core insertion delay at slow, min / mean / max | 2.970 / 3.317 / 4.260 ns | 2.239 / 2.656 / 3.451 ns |
| cells at synthesis (sign-off count); clock gates in the layout | 51,877; 189 | 45,016; 622 (621 from synthesis, one copy from repair) |
| hold cells | 1,202 | 1,468 |
| routed database before the ECO, setup at slow (TNS) | -0.550 ns (-5.942 ns) | -0.122 ns (-2.492 ns) |
| setup at slow after the ECO, func / shift / capture | +0.008 / +9.782 / +9.782 ns | +0.022 / +10.560 / +10.560 ns |
| hold at fast, every mode | +0.033 ns | +0.032 ns |
| ECO clock cells | 2 | 22 (14 skew cells ahead of `tx_writer`'s write pointer, 8 sink buffers) |
| clock pin slew at typical; port skew | 124.6 ps; 0.981 ns | 126.5 ps; 0.842 ns |
| utilization (sign-off), IR drop | 61.56%, 1.06% | 57.97%, 0.82% |
| DRC, LVS, antenna | 0, 25 of 25, 0 | 0, 25 of 25, 0 |

Where release 1.0's 117.3 mW go, and why these measures, is in `runs/r30_power_plan.rst`: 80 mW are clocking, 36.4
of them in 7,076 registers that no gate feeds, 19.9 in buf_8 leaf drivers and 19.5 in the tree above them, its
dummy loads and its balancing chains. What release 1.3 changes, in its own scripts and build folder (`lp/`,
build/lp, 8 threads):

- `lp/synth.tcl` is release 1.0's synthesis with yosys `clockgate` ahead of flop mapping: every group of four or
  more registers that loads through one enable goes behind an sg13g2_slgcp_1 whose test enable is `test_mode`, as
  the RTL's own gates have it (`lp/gate_test_enable.py`). The enables are high on 2.9% of the workload's cycles
  (`make lp-enables`). The DS1 drop interface keeps its hold muxes, since its enables are high on 52% of the cycles.
- `lp/cts.tcl` builds the trees with sg13g2_buf_2 leaves, buffers every 300 um and no dummy loads, leaves the
  gates' nets to its own small trees, balances late gated registers by moving their gates to earlier taps instead of
  chains of buffers ahead of early ones, and takes the test clock muxes' core clock from the tap that balances their
  registers with the free ones.
- ECO round 4 (`flow/eco_hold.tcl`, which only release 1.3 runs) splits clock nets over the fanout limit, buffers
  slow register and latch clock pins and puts delay cells ahead of the hold endpoints that round 3 leaves, each the
  shortest that meets the hold margin while keeping the setup margin, or none.
- Global route puts an antenna diode on the core edge beside each of the 27 inputs (`c2p`) of the output pads,
  whose abstract carries no antenna data, as it does beside the macro pins (`flow/groute.tcl`).
- `signoff/lodicule_m13_lp.toml` (lodicule_m13-lp) includes the locked `signoff/lodicule_m13_lp.limits.toml`, which
  holds the workload's power to at most 100 mW, and has the modes func, shift and capture and a `[frozen]` table
  that keeps release 1.0's pins, pin order and outline. `make own-checks-lp` runs release 1.0's own checks on
  release 1.3's layout, the floorplan and scan targets with every item judged, the merge proof, the pad list against
  release 1.0's, the power and clock tree reports of both releases side by side (`lp/power_breakdown.py`,
  `lp/clock_report.py`) and the antenna check of the GDS.

r36's routed database before the ECO read -0.122 ns of setup at the slow corner (TNS -2.492 ns). ECO rounds 1 and 2
brought it to +0.009 ns and round 3's hold repair kept it there. Round 4 split two clock nets over the fanout limit
(9 and 16 loads, three sg13g2_buf_16), sized the paths under its setup margin and put two delay cells ahead of hold
endpoints, for +0.022 ns of setup and +0.032 ns of hold at sign-off. The figures by stage are in its record.

From a clean checkout of this tree with an empty build folder (or a link to one),

    make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release
    make handoff PAD_LIST_RUN=r36

builds r36's layout and release 1.0's beside it, signs off release 1.3 with `--release` against `runs/signoff.csv`
and runs its own checks, then collects the hand-off (`runs/r36_handoff_1_3/`: 97 files, 434.0 MB, verdict PASS).
r36 itself reused r35's databases up to decap, whose inputs had not changed, and ran its flow, record run and
release run as its record says; `make signoff` took 1 hour 12 minutes with the flow up to date, and the flow from
global route to the views 2 hours 35 minutes, on 8 threads. The antenna check of the GDS joined the own checks after
r36's `make signoff` and adds about 45 minutes to it (47 minutes alone at 6 threads).

Limits and open points of release 1.3:

- Release 1.3 reads release 1.2's ID, because its registers are release 1.2's and the bench is locked. Software
  tells the designs apart by the ID, and only the package marking tells the silicon of releases 1.2 and 1.3 apart.
- Setup has 0.022 ns to spare at the slow corner, on a path of `tx_writer` (`write_region[1]` to `wr_ptr[404]`)
  whose clock pins ECO round 2 delayed. A small change to the design or the flow can move the result by a tenth of
  a nanosecond.
- `[[retimed]]` names the whole 2-bit `s2_take` of `rx_m12`, since its merged bit 1 alone matches no register of
  the netlist, so what its bit 0 feeds rests on the random runs, not on the proof (row F16). The own merge proof
  (`make own-lp-merges`) proves the merge itself.
- The sign-off's antenna check does not see the 27 output pad inputs, whose LEF gives no gate area; each has a
  diode beside it. The own GDS check stands in for them: it finds no marker in the pad cells, where the kit's
  deck counts the c2p net's own 4.50 um2 of diffusion as a diode. It finds one net over the kit's ratio of 200
  (200.52, at the input of `u_core/u_tx_m12/fanout4340`), which it lets stand up to 220 as the sign-off command's
  notes on that deck do; the sign-off's check passes the net. r36's `make signoff` ran before this check was in
  the own checks, which it ran alone afterwards (47 minutes at 6 threads). Its cases see the metal ratio item
  fail; its pad cell item has not been seen to fail, since no case puts a marker inside a pad.
- The flow's own timing gives no parasitics to two nets whose names hold a slash (`clone_1_u_core/_18217_`,
  `clonenet_1_u_core/_08891_`; OpenSTA's STA-1650), so the ECO's slack can differ from the sign-off's on their
  paths; the sign-off annotates every loaded net.
- Five clock tree nets drive nothing (three of `clk_core`, two of `clk_tb`); the SPI clock's tree is deeper than
  release 1.0's (13 levels against 5); the own clock report reads 0.500 ns of slew at the input of one leaf buffer
  at the typical corner, which no check holds (row F13); power recovery by downsizing after route was not tried.
- The sign-off command leaves the kit's extra DRC rules out of a release of over 10,000 cells, so r36's release run
  checked its 591 main rules. `signoff run --only drc` without `--release` on the same GDS ran all 863 and found no
  violation (2 hours at 8 jobs).

## Releases 1.0 to 1.2

Releases 1.0, 1.1 and 1.2 were built and signed off with `--release` by `make signoff` at commit 77d0ef8 and the
commits that each section names (runs r25, r27 and r29). They keep the RTL from before rows C12 to C14, so this tree
no longer builds them, apart from release 1.0's layout, which `make signoff` takes from commit 77d0ef8 for release
1.3. Their ECO stages, the capture stage of release 1.1 (`eco/capture.mk` and `eco/capture_*`) and the PLM ECO of
release 1.2 (`eco/plm.mk`, `eco/plm_checks.mk`, `eco/plm_*.py` and `eco/plm_*.tcl`), their configurations
(lodicule_m13, lodicule_m13-capture and lodicule_m13-plm) and their own checks stay in the tree, outside
`make signoff` and CI, and run in a checkout of that commit:

    git checkout 77d0ef8
    make signoff RELEASES="1.0 1.1 1.2" THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

The patches in `eco/plm/` still make release 1.3's copy of the RTL. The three configurations here name only
`s2_take` of `rx_m12` in `[[retimed]]`, as release 1.3's does; at 77d0ef8 they list the whole buses `s2_take`,
`s2_lane_slot`, `s1_addr` and `s2_addr`, so the sign-off runs of releases 1.0 to 1.2 left those buses' cones to the
random runs (`doc/design_review.rst` row F16). In r36's session, on release 1.0's netlist in the tree of 77d0ef8
(which releases 1.0 and 1.1 share), `make check-merges` found the same four merges as in release 1.3, and the rtl
check alone, with that tree's configuration given `s2_take` as its only `[[retimed]]` register, proved 11,391 of
11,391 registers equal to the RTL. Release 1.2's configuration has not been run with the entry. The sections below
describe these releases as that commit builds them.

### Release 1.0

Release 1.0 is the layout of run r25, made from commit 6f71b35, and every figure in this README's targets table,
in `doc/integration.rst` and in `doc/pad_list.rst` comes from that run (`runs/r25_release_1_0.rst`). The commits
after 6f71b35 that record it change only README, `doc/` and `runs/`.

The hand-off holds the views (GDS with fill and seal ring, LEF, the final netlist that the sign-off judged, Liberty
and SPEF for the slow, typical and fast corners, SDC for func and shift), the timing reports of each mode and
corner, the IR drop of each rail with its map, the power report, the DRC and LVS summaries, the sign-off's report,
the pad list, the MBIST and scan shift logs on the hand-off netlist and the results of the own checks: 77 files,
476.7 MB. Its manifest, IR maps and report excerpts are committed in `runs/r25_handoff/`, the views are not.

To rebuild it as r25 did, clone the repository at commit 6f71b35, make build/ an empty folder (or a link to one),
and run:

    make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS=--release
    make handoff PAD_LIST_RUN=r25

At fe4c6a8 and later, `make signoff` rebuilds release 1.0 the same way and signs off release 1.1 beside it, and
`make handoff` still collects release 1.0 (r27 did both).

At 8 threads the flow repeats exactly: r25 and r27 gave the final database and netlist of r24, each made in another
clone, with the same sha256 (5d6591c5... and 5c5a5497...). The GDS and SPEF files differ from run to run only in their date
stamps. Runs repeat exactly only at a fixed thread count; at another count the layout may differ, and the record
check may fail.

Closed in r25: every check of the sign-off command (SIGNOFF PASS, 30 passed, none open), every own check, the
hand-off with MBIST and scan shift on its netlist, and the pad list against the pinout. Open, and listed with their
reasons in `doc/integration.rst` (What is still open) and `runs/r25_release_1_0.rst`:

- setup has 0.008 ns to spare at the slow corner, and the routed database before the ECO reads -0.550 ns against
  the aim of -0.15 ns;
- only scan shift is timed and simulated: no capture mode, and no ATPG patterns (release 1.1 times capture; it is
  still not simulated, and no ATPG patterns exist);
- the pad-ring supplies, the pads' current and simultaneous switching of the outputs were not analysed;
- the release run's DRC left out the kit's extra rules, as the sign-off command does for a release of over 10,000
  cells; they ran in r24 on the same GDS, date stamps aside, and found no violation;
- clock tree nets with antenna diodes are over fanout 8 by OpenSTA's count, which the sign-off command does not
  use.

### Release 1.1

Release 1.1 adds the scan capture mode to release 1.0 and changes nothing in its layout. In capture (`test_mode` 1,
`scan_en` 0) every flop runs on the `clk_core` pad through the test clock multiplexers, so the paths between the
core, telecom bus and SPI clock trees, which functional mode bounds as crossings with no hold check, are paths of one
clock. Release 1.0 timed and simulated only shift.

What changed:

- `constraints/capture.sdc`: `test_mode` 1 and `scan_en` 0 by case analysis, one clock `clk_capture` of 40 ns on the
  `clk_core` pad, the tester budgets of shift on the bus and SPI pins, and the resets as in shift. Every path between
  the trees is timed for setup and hold; the only hold exceptions are the two resets and `irq_n`, as in shift, which
  the sign-off command's form for asynchronous inputs and unclocked outputs asks for. `make ci-place` reads it in CI.
- `signoff/lodicule_m13_capture.toml` (lodicule_m13-capture): the same locked limits, with modes func, shift and
  capture and the capture port budgets. The locked limits now hold `clk_capture` at 40 ns in mode capture, as an
  optional entry, so release 1.0's configuration is unchanged.
- `eco/`: `make capture-eco` times release 1.0's final layout in every mode at the slow, typical and fast corners,
  each corner in a session of its own on its extraction, with the failing endpoints counted by source and
  destination tree (`eco/capture_report.tcl`). `eco/capture_gate.py` then decides. Release 1.0 meets capture at
  every corner (run r26, `runs/r26_capture_timing.rst`): capture hold is +0.033 ns, the worst path between two trees
  +0.041 ns (SPI to core, fast corner), and no endpoint fails. The timer times both the D and the scan input of each
  scan flop whatever `scan_en` holds, so shift mode had already timed and repaired the same paths. The ECO therefore
  adds no cell and reroutes no net, and a layout that missed would stop the stage, since no repair stage is written.
  The stage writes the capture SDC beside copies of release 1.0's views in build/capture/views.
- lodicule_m13-capture names release 1.0's own database and GDS, so it has no `[frozen]` table: the sign-off command
  stops a `[frozen]` check whose start equals the final layout ("frozen.start is the final layout itself", r26).
- `make signoff` signs off both configurations, and `make handoff HANDOFF_RELEASE=1.1` collects release 1.1.

Release 1.1 is signed off by run r27 (`runs/r27_release_1_1.rst`): `make signoff` with `--release` from a clean
checkout of commit fe4c6a8 with an empty build folder. Both sign-off runs ended SIGNOFF PASS, lodicule_m13 with
30 checks passed and lodicule_m13-capture with 30, each with its record among them and nothing open,
and every own check passed. r27 rebuilt release 1.0's final database with r25's sha256 (5d6591c5...). The figures
of release 1.1 in the targets table come from r27, made from commit fe4c6a8; the commits after it that record r27
change only README, `doc/` and `runs/`. Its capture figures are:

| figure (release 1.1, r27) | slow | typical | fast |
|---|---|---|---|
| capture setup slack, worst (output to `ds1_drop_data[0]`) | +9.782 ns | +13.661 ns | +15.645 ns |
| capture hold slack, worst | +0.045 ns | +0.044 ns | +0.033 ns |
| worst capture hold between two clock trees | +0.228 ns | +0.133 ns | +0.041 ns |
| failing capture endpoints, setup and hold | 0 | 0 | 0 |
| func setup and hold slack | +0.008, +0.045 ns | +2.699, +0.044 ns | +3.084, +0.033 ns |
| shift setup and hold slack | +9.782, +0.045 ns | +13.661, +0.044 ns | +15.645, +0.033 ns |

Cells added 0, nets rerouted 0; DRC 0, LVS 25 of 25, antenna 0, IR 1.06% at 117.3 mW, decap 331.6 pF, spares
2.66% and the routing layers as in release 1.0, on the same files. The hand-off of release 1.1
(`make handoff HANDOFF_RELEASE=1.1`) adds the capture SDC to the views and the capture timing of each corner, and
reruns MBIST and scan shift on its netlist: 96 files, 478.6 MB, verdict PASS (`runs/r27_handoff_1_1/`).

To rebuild release 1.1, clone the repository at commit fe4c6a8 or later, make build/ an empty folder (or a link to
one), and run:

    make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release
    make handoff HANDOFF_RELEASE=1.1 PAD_LIST_RUN=r27

The same `make signoff` rebuilds and signs off release 1.0, whose hand-off `make handoff PAD_LIST_RUN=r27` collects.
Still open for release 1.1: capture is timed, not simulated, and no ATPG patterns exist; the other open items of
release 1.0 above stand.

### Release 1.2

Release 1.2 changes two things, both as a metal-only ECO on release 1.0's final layout. C2 of 0x01 (equipped,
non-specific) now counts as a match in the demapper's payload label check, as ITU-T G.806 asks of a path
termination, so a DS3 from a mapper that sends 0x01 no longer raises PLM and, through RDI-P, a false remote defect
upstream (row C11 of `doc/design_review.rst`). The ID register reads 0x4D130102, so software can tell the silicon
apart (`doc/integration.rst`, Revisions). Releases 1.0 and 1.1 stay as they are: their RTL, testbench, model, flow
and configurations are unchanged, and `make` still rebuilds release 1.0's database with r25's sha256.

How it is made:

- `eco/plm/` holds the RTL, model, vector and testbench patches, which `make plm-src` applies to a copy in
  build/plm/src. The new vector case `c2_equipped` sends C2 0x01 for 10 SPEs (no PLM), 0x00 (PLM after 5), 0x04
  (cleared after 5) and 0x01 again (stays clear). It passes on the copy and on the ECO's netlist, and fails on
  release 1.0's RTL on its PLM reads alone. The copy is synthesized by the frozen script for the equivalence check.
- `eco/plm_find.py` finds the logic to change in release 1.0's final netlist and proves the rewiring by
  simulation. `eco/plm_eco.tcl` connects the nearest free spare mux2 cells: one turns the 0x04 compare into a
  compare of 0x04 and 0x01 (C2[2] xor C2[0] on two pins of its NAND3), the other masks bit 1 of the read value with
  the address 0 decode. `eco/plm_route.py` routes the nine touched nets in a scratch session where every other net
  is held as special wiring, and copies only their wires back. No cell is added, removed, moved or resized.
- `signoff/lodicule_m13_plm.toml` (lodicule_m13-plm) has the locked limits, the modes func, shift and capture, a
  `[frozen]` table that starts at release 1.0's final database (base layers, placement, pins, pin order, outline,
  clock tree and TopVia1 to TopMetal2 kept, no `except`), and goals of 0 cells added, removed, moved and resized
  and 9 nets rerouted. `make own-checks-plm` adds the spare use, the mask list against release 1.0's GDS, and the
  connections and rerouted nets against the ECO's change list.

Release 1.2 is signed off by run r29 (`runs/r29_release_1_2.rst`), made from commit e1db6b3; its ECO gave a DEF
byte for byte equal to that of r28 (`runs/r28_plm_eco.rst`), the record run on r25's layout, and the figures below
come from both. The commits after e1db6b3 change README, `doc/`, `runs/` and the hand-off rules.

| figure | release 1.0 | release 1.2 |
|---|---|---|
| setup slack at slow, func / shift / capture | +0.008 / +9.782 / +9.782 ns | +0.008 / +9.782 / +9.782 ns |
| hold slack at fast, every mode | +0.033 ns | +0.033 ns |
| worst slack of the changed cone (11 endpoints), setup at slow | +2.435 ns | +1.709 ns |
| largest move of any other endpoint | | 0.032 ns, from the new wires' coupling to held nets |
| cells added, removed, moved, resized; nets rerouted | | 0, 0, 0, 0; 9 |
| spare cells used; free spares and their reach | | 2 mux2; 2.66%, 195.2 um for each kind |
| layers that differ from release 1.0's GDS | | Metal1 to Metal5 and Via1 to Via4 |
| DRC, LVS, antenna, IR drop | 0, 25 of 25, 0, 1.06% | 0, 25 of 25, 0, 1.06% |

The release run's `make signoff` took 3 hours 26 minutes on 8 threads: the flow 1:37, the two ECO stages 13
minutes, the three sign-off runs side by side at 4 jobs each 1:21 (memory peaked at 37.6 GB) and the own checks of
both layouts 15 minutes. The hand-off of release 1.2 (`make handoff HANDOFF_RELEASE=1.2`) holds release 1.2's views
with the SDC of the three modes, timing and IR reports, the change list, the mask list and the slack comparison,
and MBIST and scan shift rerun on its netlist: 100 files, 478.6 MB, verdict PASS (`runs/r29_handoff_1_2/`).
`runs/r29_eco.png` shows the new wiring and the two spares.

To rebuild the three releases, clone the repository at commit 32e73d8 or later, make build/ an empty folder (or a
link to one), and run:

    make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release
    make handoff PAD_LIST_RUN=r29
    make handoff HANDOFF_RELEASE=1.1 PAD_LIST_RUN=r29
    make handoff HANDOFF_RELEASE=1.2 PAD_LIST_RUN=r29

Still open for release 1.2: the new wires' coupling moved 382 endpoint checks outside the changed cone by more than
the aim of 0.005 ns (at most 0.032 ns, each keeping over 2.3 ns of setup or 0.2 ns of hold); the bench's seven runs
take about 44 s together, over the 40 s that the sign-off command suggests, which it notes; and the open items of
releases 1.0 and 1.1 stand.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, ngspice, Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT`. None of the kit's files are copied into the repository. The versions that made release 1.0 are listed in
`runs/r25_release_1_0.rst`; releases 1.1 (r27), 1.2 (r29) and 1.3 (r34, r36) were made with the same versions, and
r34 and r36's hand-off session read the same checksums of the kit and the flow platform.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench, driving the pads only |
| model/ | the bit-exact Python reference model and the generator of tests/cases |
| tests/ | generated vectors and the cases of the project's checks (cases), unit benches of the engines and of the latest mends (unit), netlist and four-state benches (gate, rtl) |
| constraints/ | SDC by mode: func, shift and capture (release 1.1, 1.2) |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock tree, routing, finishing, GDS, ECO and view scripts |
| scripts/ | the floorplan and scan check, the project's own sign-off checks, the proof of the register merges, the pad list and the hand-off collection |
| eco/ | the patches in eco/plm/ that make release 1.3's copy of the RTL; the capture stage of release 1.1 and the PLM ECO of release 1.2 with their own checks and make rules, which run at commit 77d0ef8 |
| lp/ | release 1.3's line: synthesis with clock gates, the clock tree, its settings, the enable-duty analysis, the power and clock tree reports, its own checks and their make rules |
| signoff/ | the sign-off configurations of release 1.0 (lodicule_m13), release 1.1 (lodicule_m13-capture), release 1.2 (lodicule_m13-plm) and release 1.3 (lodicule_m13-lp), and the locked limits |
| doc/ | specification, interface, integration notes, pad list and design review |
| runs/ | run table, run records, the sign-off record, the layout picture and the hand-off's manifest and excerpts |
