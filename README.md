# Lodicule-M13

Lodicule-M13 is a triple DS3 M13 multiplexer-demultiplexer with STS-1 mappers for SONET add-drop and DS3 access
shelves. It carries 84 DS1s over three C-bit parity DS3s, each mapped into one STS-1 of a byte-wide STS-3 telecom
bus, in both directions. The chip is one flat level, `lodicule_m13`, on IHP SG13G2: a 79-pad ring around a square
core with ten SRAM macros and about 51,800 standard cells, clocked at 134.208 MHz. Six time-sliced engines move two
bits of one channel per cycle in a fixed rotation.

![Routed chip](runs/layout.png)

The routed chip of run r07: the pad ring with its bond pads, the two stacks of four macros at the south corners,
u_cnt_ram at the north-west and u_rx_hunt3 beside the empty keep-out at the north-east corner.

**Status: not signed off.** RTL freeze is declared: from run r07 on, an RTL change needs a reason from a report, a
review or a failing test. The chip is routed with no router violation and gives a GDS, but setup, hold, electrical,
clock slew, antenna and fill density still miss. Every miss stands in `signoff/pending`, and the runs are in `runs/`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| DS3 throughput on the sustained workload (`bench_ds3_mbps`) | at least 134.0 Mb/s | 134.22 Mb/s | sign-off bench |
| Bench on the RTL | every run passes | 6 of 6 runs, 36 s | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 3 of 3 items pass | sign-off coverage |
| Standard cells | about 31,000 planned | 51,796 at synthesis (47,055 without buffers and ties) at VISIT_BITS = 2 | r01, r07 |
| Utilization | 52% fixes the core | 52.64% at the floorplan, core 1,935.36 um, die 2,661.12 um | r07 |
| Placed setup, slow corner, ideal clocks | WNS no worse than -0.37 ns | -0.001 ns (r04: -0.404 ns) | r04, r07 |
| Setup, slow corner with OCV, 0.22 ns uncertainty | WNS >= 0 | **-2.234 ns**, 1,528 endpoints | r07 |
| Hold, slow and fast corners, 50 ps | WNS >= 0 | **-0.098 ns** at the fast corner, 21 endpoints | r07 |
| Port budgets, exceptions, unconstrained endpoints | as the limits | sdc, constrained and exceptions pass | r07 |
| Crossings, equivalence, RTL against netlist, structure | pass | pass | r07 |
| Static IR drop at the peak workload's power | at most 1.6% (2% at 1.25 times) | 0.97% (11.6 mV, 102.4 mW) | r07 |
| Decap between the core rails | at least 300 pF, spread | 305.7 pF, quarters 0.91 to 1.09 of the mean | r07 |
| Spare cells | at least 1.5%, every point within 200 um | 2.85%, 193.9 um | r07 |
| Scan | eight chains, shift at 25 MHz | 1,418 and 1,419 flops, 256 bits shifted through each on the netlist | r07 |
| MBIST on the netlist | every port | clean run passes, both faulted ports found | r07 |
| Antenna | clean | **28 nets** over the ratio | r07 |
| DRC | clean, fill legal | **density rules only** (Activ, GatPoly, Metal1 to Metal5 fill) | r05 |
| LVS | clean | 25 of 25 items pass | r05 |

Figures in bold miss. drc and lvs were run on r05 and not yet on r07, and gate-level simulation has not been run
on a routed netlist.

One pending row is the sign-off command's, not the design's: its routing check counts the 65 signal ports as nets
above Metal5, because each port lies in the TopMetal2 bond pad of its own pad cell. That row starts with 'tool:',
and the routing-layer check of `scripts/check_floorplan.py` stands in for it (signals on Metal2 to Metal5).

## Running it

The test command, which `.ci/run` calls on every landing:

    bash .ci/run

It runs the model's self-test and checks that the committed vectors equal a fresh generation, builds the documents,
runs `signoff run signoff/lodicule_m13.toml --only lock,design,bench,coverage,mutants`, takes the flow through global
placement with its constraint and macro checks (`make ci-place`), runs `signoff run --early` on the placed database
and holds it to the floorplan and scan targets (`make check-floorplan`).

`make signoff` rebuilds every stage from a clean checkout to the GDS and runs the sign-off command and the project's
own checks (`make own-checks`). It takes hours and runs outside CI.

| make target | what it does |
|---|---|
| `synth`, `floorplan`, `pdn`, `place` | front of the flow, one Tcl script and one checkpoint per stage in build/flow |
| `cts`, `repair`, `decap`, `groute`, `droute`, `finish` | back of the flow to the routed checkpoint in build/flow/routed |
| `eco` | ECO on the routed layout with sign-off's extraction: setup sizing, hold, antennas, fill; writes build/flow/final |
| `gds` | the final GDS with density fill and the seal ring |
| `views` | hand-off views: LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `own-checks` | scan shift through every chain, four-state run, MBIST on the netlist, utilization, decap, spares, clocks |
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
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | run table, run records and the layout picture |
