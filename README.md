# Lodicule-M13

Lodicule-M13 is a triple DS3 M13 multiplexer-demultiplexer with STS-1 mappers for SONET add-drop and DS3 access
shelves. It carries 84 DS1s over three C-bit parity DS3s, each mapped into one STS-1 of a byte-wide STS-3 telecom
bus, in both directions. The chip is one flat level, `lodicule_m13`, on IHP SG13G2: a 79-pad ring around a square
core with ten SRAM macros and about 51,800 standard cells, clocked at 134.208 MHz. Six time-sliced engines move two
bits of one channel per cycle in a fixed rotation.

![Routed chip](runs/layout.png)

The routed chip of the release run r15 (the same layout as r14): the pad ring with its bond pads, the two stacks of
four macros at the south corners, u_cnt_ram at the north-west and u_rx_hunt3 beside the empty keep-out at the
north-east corner.

**Status: not signed off.** RTL freeze is declared: from run r07 on, an RTL change needs a reason from a report, a
review or a failing test. `make signoff` from a clean checkout with an empty build folder (run r15, 3 hours on 8
threads) reaches the GDS and a whole sign-off run in both modes, which ends SIGNOFF OPEN: every check passes but
one, the routing check's top layer, which stood in `signoff/pending` as a fault of the sign-off command (see
below). Setup (+0.024 ns), hold (+0.031 ns), clock pin slew (124.05 ps against 150 ps), DRC, LVS, gate-level
simulation, antennas, parasitics, electrical limits and IR drop pass, with thin margins on setup and hold. r13 and
r14 added ECO rounds of clock edits and hold repair on the ECO's own extraction (`runs/r13_release_run.rst`,
`runs/r14_release_run.rst`). r15 repeated r14's figures exactly from a clean checkout, with the hand-off SDC views
fixed; after it the bench gained a case that sees DS3 AIS clear (r15b), a test-mode check and a resets run whose
discard read no longer depends on the reset's phase (r15d, all in `runs/r15_release_run.rst`). The runs are in
`runs/`.

One known fault of the frozen RTL is open. The DS3 framer picks a new candidate only in a visit that starts in the
hunt, where the specification's hunt picks on the next bit, so in one case it finds the frame an M-frame late. The
vector case ds3_hunt shows it and fails on the RTL, outside the sign-off set (`tb/README.rst`). A fix passes it in
simulation, but the run that took it through the flow, r16, missed setup by 0.25 ns on an unrelated transmit path
(`runs/r16_framer_trial.rst`), so it is not in the RTL. With an all-ones payload, as DS1 AIS sends, the fault
matters more. The specified hunt is slow there (up to 473 us after a loss with the DS2s in step, in
`model/reframe_times.py ones`), and the fault can add a whole further hunt (1.78 ms in a unit-bench probe, once no
frame within 10.6 ms).

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| DS3 throughput on the sustained workload (`bench_ds3_mbps`) | at least 134.0 Mb/s | 134.217 Mb/s | r15, r15d |
| Bench on the RTL | every run passes | 6 of 6 runs of the sign-off set (35.8 s together); the ds3_hunt case outside it fails | r15d |
| Gate-level simulation | synthesized and final netlists, random starts | 12 of 12 | r15, r15d |
| Mutants | 85% of 30, 70% of 20 in control | 90.0%, 75.0% (r15b: 90.0%, 80.0%); the survivors are listed in `tb/README.rst` | r15d |
| Coverage | 90% of lines and branches | 97.5% lines, 95.4% branches | r15d |
| Standard cells | about 31,000 planned | 51,796 at synthesis (47,055 without buffers and ties) at VISIT_BITS = 2 | r01, r07 |
| Utilization | 52% fixes the core | 52.64% at the floorplan, core 1,935.36 um, die 2,661.12 um; 61.55% final | r07, r15 |
| Setup, slow corner with OCV, 0.22 ns uncertainty | WNS >= 0 | +0.024 ns (r16, the framer trial: -0.250 ns; r12: -0.106 ns, 13 endpoints; r09: -1.069 ns, 252 endpoints) | r15 |
| Hold, every mode and corner | WNS >= 0 | +0.031 ns | r15 |
| Port budgets, exceptions, unconstrained endpoints | as the limits | sdc, constrained and exceptions pass | r15 |
| Crossings, equivalence, RTL against netlist, structure | pass | pass | r15 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | slew, capacitance and fanout pass (r09: one macro address pin at 0.639 ns against its 0.595 ns) | r15 |
| Clock pin slew at the typical corner | at most 150 ps | 124.05 ps, 0 of 11,353 pins over (r13: 148.41 ps; r12: 230.5 ps, 1 pin; r09: 315 ps, 72 pins) | r15 |
| Static IR drop at the peak workload's power | at most 1.6% (2% at 1.25 times) | 1.06% (12.7 mV, 115.6 mW) | r15 |
| Decap between the core rails | at least 300 pF, spread | 321.5 pF (10,064 cells) | r15 |
| Spare cells | at least 1.5%, every point within 200 um | 2.69%, 193.5 um, a tie cell each | r15 |
| Scan | eight chains, shift at 25 MHz | 1,418 and 1,419 flops, 256 bits shifted through each on the netlist | r15 |
| MBIST on the netlist | every port | clean run passes, both faulted ports found | r15 |
| Signal routing layers | Metal1 to Metal5 | 0 nets off them, 1,208,227 shapes on Metal2 to Metal5 and Via1 to Via4 (`make check-routing-layers`) | r15 |
| Antenna | clean | 0 nets | r15 |
| DRC | clean, fill legal | 0 violations | r15 |
| LVS | clean | 25 of 25 items pass | r15 |

Every figure in the table meets its target in r15 and r15d, but the ds3_hunt case fails. r09 fitted the flow's wire estimates to the extraction,
balanced the clock gates against the ungated registers and gave each spare cell its own tie cell
(`runs/r09_release_run.rst`). r12 added, at global route, delay ahead of the macros' clocks where their write ports
missed setup, larger clock buffers where clock pins were slow and buffers after overloaded gates, and in the ECO a
slew repair (`runs/r12_release_run.rst`). r13 added a second ECO round on the ECO's own extraction: delay cells
ahead of the clock pins of the registers and the macro that still missed setup, where their hold and the paths from
them allow it, and a buffer beside a register clock pin over 0.20 ns at the slow corner (`flow/eco_clock.tcl`,
`runs/r13_release_run.rst`). r14 read that clock pin slew at the typical corner, with an aim of 140 ps, and added a
third ECO round that repairs hold on the second round's own extraction (`runs/r14_release_run.rst`).

The sign-off command's routing check counts the 65 signal ports as nets above Metal5, because each port lies in the
TopMetal2 bond pad of its own pad cell. It was tried again with signoff 1.6d in r09, on r09's layout after the r11
trials and again before r12, in the whole runs r12, r13 and r14, on r14's layout once more, in r15 and on r15's
layout again (r15c), and still failed, so the locked limits leave the routing top layer out. The own check
`make check-routing-layers` holds the signal layers instead. It reads the final routed database and holds the wires,
vias and any special wiring of every signal and clock net to Metal1 to Metal5, with the ports left out. On r15's
layout it found 1,208,227 shapes of 70,645 routed nets, all on Metal2 to Metal5 and Via1 to Via4, in 16 s.

## Running it

The test command, which `.ci/run` calls on every landing:

    bash .ci/run

It runs the model's self-test and checks that the committed vectors equal a fresh generation, builds the documents,
runs `signoff run signoff/lodicule_m13.toml --only lock,design,bench,coverage,mutants`, takes the flow through global
placement with its constraint and macro checks (`make ci-place`), runs `signoff run --early` on the placed database
and holds it to the floorplan and scan targets (`make check-floorplan`). Last, it runs the routing-layer check on
copies of the placed database (`make check-routing-layers-cases`), where the copy with a TopVia1 and a TopMetal1 wire
must fail.

`make signoff` rebuilds every stage from a clean checkout to the GDS and runs the sign-off command and the project's
own checks (`make own-checks`). On 8 threads the flow takes about 1 hour 55 minutes to the views and the sign-off
run about 65 minutes, most of it DRC (r15). The own checks then take about 4 minutes (r15), to which the
routing-layer check adds 16 s. It runs outside CI. `SIGNOFF_ARGS=--record` makes the run write
`runs/signoff.csv`.

| make target | what it does |
|---|---|
| `synth`, `floorplan`, `pdn`, `place` | front of the flow, one Tcl script and one checkpoint per stage in build/flow |
| `cts`, `repair`, `decap`, `groute`, `droute`, `finish` | back of the flow to the routed checkpoint in build/flow/routed |
| `eco` | ECO on the routed layout, round 1: setup sizing, hold, slew sizing, antennas, fill; round 2, on round 1's extraction: clock delay cells and sink buffers (`flow/eco_clock.tcl`); round 3, on round 2's extraction: hold repair; writes build/flow/final |
| `gds` | the final GDS with density fill and the seal ring |
| `views` | hand-off views: LEF and netlist, the SDC of each mode and the Liberty and SPEF of each corner, each mode and corner in an OpenROAD session of its own; `scripts/checks/views.py` then checks them against `constraints/` and the corners |
| `own-checks` | scan shift through every chain, four-state run, MBIST on the netlist, utilization, decap, spares, clocks, routing layers of the signal wiring |
| `check-routing-layers-cases` | the routing-layer check on copies of the placed database: unchanged, with legal wiring, with wiring above Metal5 and cut short, the last two of which must fail (in CI) |
| `model`, `model-test` | regenerate tests/cases from the reference model, and the model's self-test |
| `bench` | the sign-off bench on the RTL |

A stage is redone when the content of its inputs changes, not their dates. `THREADS` pins the thread count
(default 4).

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, ngspice, Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT`. None of the kit's files are copied into the repository.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench, driving the pads only |
| model/ | the bit-exact Python reference model and the generator of tests/cases |
| tests/ | generated vectors (cases), unit benches of the engines (unit), netlist and four-state benches (gate, rtl) |
| constraints/ | SDC by mode: func and shift |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock tree, routing, finishing, GDS, ECO and view scripts |
| scripts/ | the floorplan check and the project's own sign-off checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface and design review |
| runs/ | run table, run records and the layout picture |
