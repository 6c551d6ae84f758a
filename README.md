# CEANOTHUS-DET

CEANOTHUS-DET is the eight-engine two-track iterative detector of a TDMR read
channel, in ASAP7 at 900 MHz. Each engine runs a four-state joint trellis over
two tracks, in which every survivor tracks its own fractional offset and gain
for the adjacent reader, and gives a 6-bit LLR for each bit of each track. The
top level buffers the incoming sample pairs in sixteen register-file macros,
schedules them onto the engines, collects the LLRs, holds the APB registers and
passes the formatter's write bus from north to south. The engine (`det_engine`)
is hardened once and placed eight times in the top (`ceanothus_det`).

![Top level, final layout](runs/images/ceanothus_det_final.png)

Both levels give SIGNOFF PASS in the latest whole runs of `signoff`, in both
modes: the engine on run 11 and the top on run 13, each built from a clone
with an empty build folder and routed to GDS with no DRC violation. The
design is still not signed off, since two of the project's own measurements
miss their targets: the skew at exchanging registers and the skew of
`clk_ch` against the divided clocks, both at the engine's free-root
registers and across the boundary. The top trunk's spread at the engine pins
(22.3 ps against 20 ps) misses too. Each is listed with its figure in
`signoff/pending` and in the table below. The run records are in
`runs/runs.rst`.

The RTL is frozen at commit e774592. A later RTL change needs a reason from a
report, a review or a failing test. One change has been made since, on the
reason of the engine's sign-off report of run 8: each survivor copies the
reader B targets on its own clock (DR-32, commit 4dabecf).

## Targets and results

The table below gives each target against the latest measured figure, with the
run that made it. Runs 11 and 13 are the final databases of the engine and
the top, each rebuilt from an empty build folder, at commits 5b3d27a (engine)
and 3c9eb0b (top). The register-file macro has a
typical view only, so the top's figures around the banks are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, LLR pairs per `clk_d2` cycle | at least 14.23 | 15.845 | bench `test=workload`, sign-off run of run 10 |
| Testbench, both levels | 12 runs, BENCH PASS | 12 of 12, and gate simulation 24 of 24 at both levels | bench at dbea62e |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | coverage at f01e141 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 27 and 16, top 27 and 18 | mutants at f01e141 |
| Engine setup, func SS | 0 ps | +4.5 ps | run 11, sign-off |
| Engine hold, worst mode and corner | 0 ps | +6.2 ps (func and shift FF) | run 11, sign-off |
| Top setup, func SS | 0 ps | +34.1 ps | run 13, sign-off |
| Top hold, worst mode and corner | 0 ps | +8.0 ps (func and shift FF) | run 13, sign-off |
| Flat timing across the hierarchy, between registers | 0 ps | setup +4.5 ps; hold +21.3 ps at SS, +6.2 ps at FF | `make measure-flat-timing` on runs 11 and 13 |
| DRC violations | 0 | 0 at both levels | runs 11 and 13, sign-off |
| Engine cells | 52,000 (size ratio on synthesized cells) | 48,938 synthesized, 52,317 final | run 11 |
| Engine outline | square at 58% start | 101.25 um die, 99.09 um core | run 11, sign-off figures |
| Top outline | about 1.6 to 1, channels at most 12 um | 453.8 um by 283.5 um (1.60), engine channels 11.07 um, bank channels 12.0 um | run 13, `make measure-outline` |
| Top cells | 30,000 | 19,111 synthesized, 25,688 final | run 13 |
| Insertion at engine flops from the top pin | 595 ps `clk_ch`, 714 ps divided | 562.0 ps `clk_ch`, 570.9 ps `clk_d2`, 558.8 ps `clk_d4` | `make measure-insertion` on runs 11 and 13 |
| Insertion, engine pin to `clk_ch` flops | 295 ps | 285.9 ps worst | `make measure-insertion` on run 11 |
| Skew at exchanging registers | 80 ps in an engine, 100 ps across | -22.6 ps in the engine branches; -229.1 ps at the engine free root; across +310.9 ps `clk_ch`, +133.7 ps `clk_d2`, +116.6 ps `clk_d4` | `make measure-skew` on runs 11 and 13 |
| `clk_ch` against divided clocks | 60 ps in an engine, 100 ps across | 31.6 ps in the branches, -239.8 ps at the free root, -373.3 ps to +322.6 ps at `run` and `running` | `make measure-divided-skew` on runs 11 and 13 |
| Hold-buffer area | under 10% of cell area | engine 0.67%, top 6.18% | `make measure-hold-buffers` on runs 11 and 13 |
| SLVT share | at most 28% of cells | engine 25.5%, top 0% | `make measure-slvt` on runs 11 and 13 |
| IR drop | 1% engine, 2% top, 3% summed | engine 0.26%; top VDD 1.22%, VSS 1.47%; summed VDD 1.358%, VSS 1.315% | runs 11 and 13, sign-off and `make measure-ir-drop` |
| Scan shift | every chain flushes | engine 8 of 8, top 37 of 37 | `make scan-sim` on run 11, `make scan-sim-top` on run 13 |
| Four-state reset simulation | no unknown control output | RESET PASS | `make reset-sim` in the clean clone at 17db18e |
| Divider phase report | nine dividers and both phase outputs | PHASE PASS in all four phases | `make phase-report` in the clean clone at 17db18e |

## Building and testing

The project needs these tools on the machine: the `signoff` command, which is
the project's sign-off; OpenROAD and OpenSTA; Yosys with `read_slang`;
Verilator 5; Icarus Verilog 13; KLayout; OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform; GNU Make; Python 3 with NumPy.

The test command is

    make test-ci

which runs two groups side by side. The first runs the reference model's
self-test, `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the four-state reset simulation, the divider phase report and the bad
inputs of the project's own checks. The second runs the engine's flow through
placement, the floorplan and scan check of the placed engine and its bad input,
the scan shift simulation of the placed engine and its broken netlist, the
engine's views, the top's synthesis and `signoff run --early` at both levels.
It prints one line per check and a closing `N passed, N failed`. `.ci/run`
installs what it needs and calls it.

`make signoff` builds both levels from a clean checkout to GDS, runs `signoff`
on the engine and then on the top, and then the project's own scripts. From
the stage times in the run records it takes about four hours on 15 cores.
`make -k signoff` carries on past a failing level. Only SIGNOFF PASS at both
levels, with every own script passing, signs the design off.

The `signoff` command reads one Liberty view per corner for a hardened block,
so the top's sign-off in the shift mode times the engine boundary with the
functional engine views. The check that covers that boundary in the shift mode
is the project's flat timing (`make measure-flat-timing`), which reads both
levels' netlists and SPEF and times both modes at SS and FF. The top's
constraints take an engine output's earliest clock-to-output as 0.82 of the
view's latest, and the engine's view stage checks that share against every
view that it writes.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the coefficient package and the test cases from the model |
| `make bench` | sign-off bench runs at both levels |
| `make det_engine_place` | engine synthesis, floorplan, scan, power grid and placement |
| `make det_engine_final` | engine clock tree, global and detailed routing, routed repair, fill and GDS |
| `make det_engine_views` | engine abstract and one timing model per mode and corner |
| `make ceanothus_det_place` | top synthesis, floorplan, scan, power grid and placement |
| `make ceanothus_det_final` | top clock trees, hold repair, routing, fill and the merged GDS |
| `make scan-sim`, `make scan-sim-top` | scan shift simulation through every chain of a level |
| `make measure` | the project's own measurements on the final databases |
| `make reset-sim` | four-state reset simulation of the whole design in Icarus |
| `make phase-report` | divider phase report for all nine dividers |
| `make final-images` | pictures of both final layouts |

`build/` holds every generated file and can be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface and design review |
| `model/` | bit-exact reference model and case generators |
| `rtl/` | engine, top, wrappers and the macro's own model |
| `tb/` | self-checking top testbench |
| `tests/cases/` | generated test cases and inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
