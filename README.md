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
modes: the engine on run 14 and the top on run 15, each built from synthesis
in an empty build folder and routed to GDS with no DRC violation. Every own
script passes on these runs: flat timing across the hierarchy, insertion
delay, the skew at exchanging registers and of `clk_ch` against the divided
clocks, hold-buffer area, SLVT share, summed IR drop, the outline, scan shift
through every chain, the four-state reset simulation and the divider phase
report. `signoff/pending` lists nothing. The two runs were made in the
working checkout, whose stages were restarted from the clock tree after
fixes, and not in one uninterrupted `make signoff` from a fresh clone. The
run records are in `runs/runs.rst`.

The RTL is frozen at commit e774592. A later RTL change needs a reason from a
report, a review or a failing test. One change has been made since, on the
reason of the engine's sign-off report of run 8: each survivor copies the
reader B targets on its own clock (DR-32, commit 4dabecf).

## Targets and results

The table below gives each target against the latest measured figure, with the
run that made it. Runs 14 and 15 are the final databases of the engine and
the top, each built from an empty build folder with the scripts of commit
c218016. The register-file macro has a
typical view only, so the top's figures around the banks are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, LLR pairs per `clk_d2` cycle | at least 14.23 | 15.845 | bench `test=workload`, sign-off run of run 10 |
| Testbench, both levels | 12 runs, BENCH PASS | 12 of 12, and gate simulation 24 of 24 at both levels | bench at dbea62e |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | coverage at f01e141 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 27 and 16, top 27 and 18 | mutants at f01e141 |
| Engine setup, func SS | 0 ps | +5.6 ps | run 14, sign-off |
| Engine hold, worst mode and corner | 0 ps | +5.8 ps (func FF) | run 14, sign-off |
| Top setup, func SS | 0 ps | +88.8 ps | run 15, sign-off |
| Top hold, worst mode and corner | 0 ps | +8.0 ps (func and shift FF) | run 15, sign-off |
| Flat timing across the hierarchy, between registers | 0 ps | setup +5.6 ps; hold +7.2 ps at SS, +3.5 ps at FF (shift) | `make measure-flat-timing` on runs 14 and 15 |
| DRC violations | 0 | 0 at both levels | runs 14 and 15, sign-off |
| Engine cells | 52,000 (size ratio on synthesized cells) | 48,938 synthesized, 52,233 final | run 14 |
| Engine outline | square at 58% start | 101.25 um die, 99.09 um core | run 14, `make measure-outline` |
| Top outline | about 1.6 to 1, channels at most 12 um, at most 128,700 um2 | 453.8 um by 283.5 um (1.60), 128,642 um2, engine channels 11.07 um, bank channels 12.0 um | run 15, `make measure-outline` and sign-off goals |
| Top cells | 30,000 | 19,111 synthesized, 24,804 final | run 15 |
| Insertion at engine flops from the top pin | 595 ps `clk_ch`, 714 ps divided | 560.8 ps `clk_ch`, 568.8 ps `clk_d2`, 543.9 ps `clk_d4` | `make measure-insertion` on runs 14 and 15 |
| Insertion, engine pin to `clk_ch` flops | 295 ps | 289.3 ps worst | `make measure-insertion` on run 14 |
| Skew at exchanging registers | 80 ps in an engine, 100 ps across | -21.5 ps in the engine branches, +15.3 ps from the engine free root; across +42.5 ps `clk_ch`, +37.5 ps `clk_d2`, +63.1 ps `clk_d4` | `make measure-skew` on runs 14 and 15 |
| `clk_ch` against divided clocks | 60 ps in an engine, 100 ps across | +32.8 ps in the branches, +21.9 ps from the free root, -55.4 ps to +16.8 ps at `run` and `running` across | `make measure-divided-skew` on runs 14 and 15 |
| Hold-buffer area | under 10% of cell area | engine 0.56%, top 4.33% | `make measure-hold-buffers` on runs 14 and 15 |
| SLVT share | at most 28% of cells | engine 25.35%, top 0% | `make measure-slvt` on runs 14 and 15 |
| IR drop | 1% engine, 2% top, 3% summed | engine 0.26%; top VDD 1.14%, VSS 1.54%; summed VDD 1.359%, VSS 1.316% | runs 14 and 15, sign-off and `make measure-ir-drop` |
| Scan shift | every chain flushes | engine 8 of 8, top 37 of 37 | `make scan-sim` on run 14, `make scan-sim-top` on run 15 |
| Four-state reset simulation | no unknown control output | RESET PASS | `make reset-sim`, working checkout at c218016 |
| Divider phase report | nine dividers and both phase outputs | PHASE PASS in all four phases | `make phase-report`, working checkout at c218016 |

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
| `make handoff` | hand-off views of both levels from the final databases, with notes and a manifest |
| `make clock-images` | pictures of both final clock trees, from the final databases |

`make handoff` reads the final databases of both levels and starts no flow
stage. It writes into `build/handoff/` the GDS, LEF abstract, netlists with
and without physical cells, SPEF of each corner and a timing model of each
mode and corner for the engine and the top, the top's constraints of both
modes as signed off and as written out with every reference register named,
and a clock insertion report of the flat design for each corner.
Each model is written in a session of its own. The top's models carry the
insertion from `clk_ch`, `clk_wr` and `pclk` to the top's flip-flops as clock
tree paths, and every one of them rests on the register file's typical view.
`build/handoff/notes.txt` describes the views, and `MANIFEST.txt` lists each
file with its size and SHA-256.

The edge pin order of each level is kept in `flow/pins/`, one row for each
pin with its edge, layer, offset and pitch. Both floorplans place their pins
from these files, which go to chip integration as they stand, and the CI
floorplan check holds the placed engine's pins to its file. The integration
notes (`doc/integration.rst`) describe the block as an integrator sees it.

`build/` holds every generated file and can be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes and design review |
| `model/` | bit-exact reference model and case generators |
| `rtl/` | engine, top, wrappers and the macro's own model |
| `tb/` | self-checking top testbench |
| `tests/cases/` | generated test cases and inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the project's own Tcl stages, the hand-off and the edge pin order of each level (`flow/pins/`) |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
