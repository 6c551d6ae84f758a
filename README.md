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

Release 1.2, an ECO on the released top with a test bypass of the
register-file banks and one engine-stage register per engine, is in progress
(section "Release 1.2, in progress").

Release 1.1 is commit f36e81e. It adds the scan capture mode (`test_mode` 1,
`scan_en` 0) as the third mode of both levels, beside the functional and
shift modes of release 1.0. One uninterrupted `make signoff` from a fresh
clone of that commit, with an empty build folder, built both levels to GDS
(engine run 18, top run 19) and gave SIGNOFF PASS at both levels in all three
modes at SS, TT and FF, with every own script passing: flat timing across the
hierarchy in the three modes at SS and FF, insertion delay, the skew at
exchanging registers and of `clk_ch` against the divided clocks, hold-buffer
area, SLVT share, summed IR drop, the outline, scan shift through every chain
at both levels, the four-state reset simulation and the divider phase report.
`signoff/pending` lists nothing. The design is signed off on that run. The capture mode needed no repair, so no ECO
was made, and runs 18 and 19 wrote the same final layouts as release 1.0.
Section "Release 1.1" below gives what changed, the hand-off and the release
runs, and the run records are in `runs/runs.rst`.

The RTL is frozen at commit e774592. A later RTL change needs a reason from a
report, a review or a failing test. One change has been made since, on the
reason of the engine's sign-off report of run 8: each survivor copies the
reader B targets on its own clock (DR-32, commit 4dabecf).

## Targets and results

The table below gives each target against the latest measured figure, with the
run that made it. Runs 16 and 17 are the engine and the top of the release
build, one `make signoff` from a fresh clone of commit 0be6bef. The engine
of run 16 is equal to that of run 14 at every stage. Runs 18 and 19, the
release 1.1 build, wrote final layouts equal to runs 16 and 17, and their
sign-off figures in the functional and shift modes are the same. The register-file macro
has a typical view only, so the top's figures around the banks are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, LLR pairs per `clk_d2` cycle | at least 14.23 | 15.845 over one sector of 16 sets of 384 pairs per engine (3,072 beats, 48,960 LLR pairs) | bench `test=workload`, sign-off run of run 10 |
| Testbench, both levels | 12 runs, BENCH PASS | 12 of 12, and gate simulation 24 of 24 at both levels | bench at dbea62e |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | coverage at f01e141 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 27 and 16, top 27 and 18 | mutants at f01e141 |
| Engine setup, func SS | 0 ps | +5.6 ps | run 16, sign-off |
| Engine hold, worst mode and corner | 0 ps | +5.8 ps (func FF) | run 16, sign-off |
| Top setup, func SS | 0 ps | +99.0 ps | run 17, sign-off |
| Top hold, worst mode and corner | 0 ps | +7.6 ps (shift FF) | run 17, sign-off |
| Engine capture mode, setup and hold, SS to FF | 0 ps | setup +6406.5 ps; hold +19.2, +13.3, +6.3 ps | run 18, sign-off |
| Top capture mode, setup and hold, SS to FF | 0 ps | setup +413.6 ps; hold +14.3, +8.6, +7.6 ps | run 19, sign-off |
| Flat timing across the hierarchy, between registers | 0 ps | setup +5.6 ps; hold +15.5 ps at SS, +6.3 ps at FF, the same in the capture mode | `make measure-flat-timing` on runs 18 and 19 |
| DRC violations | 0 | 0 at both levels | runs 16 and 17, sign-off |
| Engine cells | 52,000 (size ratio on synthesized cells) | 48,938 synthesized, 52,233 final | run 16 |
| Engine outline | square at 58% start | 101.25 um die, 99.09 um core | run 16, `make measure-outline` |
| Top outline | about 1.6 to 1, channels at most 12 um, at most 128,700 um2 | 453.8 um by 283.5 um (1.60), 128,642 um2, engine channels 11.07 um, bank channels 12.0 um | run 17, `make measure-outline` and sign-off goals |
| Top cells | 30,000 | 19,111 synthesized, 24,846 final | run 17 |
| Insertion at engine flops from the top pin | 595 ps `clk_ch`, 714 ps divided | 559.2 ps `clk_ch`, 567.2 ps `clk_d2`, 542.3 ps `clk_d4` | `make measure-insertion` on runs 16 and 17 |
| Insertion, engine pin to `clk_ch` flops | 295 ps | 289.3 ps worst | `make measure-insertion` on run 16 |
| Skew at exchanging registers | 80 ps in an engine, 100 ps across | -21.5 ps in the engine branches, +15.3 ps from the engine free root; across +44.0 ps `clk_ch`, +35.5 ps `clk_d2`, -66.9 ps `clk_d4` | `make measure-skew` on runs 16 and 17 |
| `clk_ch` against divided clocks | 60 ps in an engine, 100 ps across | +32.8 ps in the branches, +21.9 ps from the free root, -56.9 ps to +18.5 ps at `run` and `running` across | `make measure-divided-skew` on runs 16 and 17 |
| Hold-buffer area | under 10% of cell area | engine 0.56%, top 4.38% | `make measure-hold-buffers` on runs 16 and 17 |
| SLVT share | at most 28% of cells | engine 25.35%, top 0% | `make measure-slvt` on runs 16 and 17 |
| IR drop | 1% engine, 2% top, 3% summed | engine 0.26%; top VDD 1.14%, VSS 1.55%; summed VDD 1.359%, VSS 1.316% | runs 16 and 17, sign-off and `make measure-ir-drop` |
| Scan shift | every chain flushes | engine 8 of 8, top 37 of 37 | `make scan-sim` on run 16, `make scan-sim-top` on run 17 |
| Four-state reset simulation | no unknown control output | RESET PASS | `make reset-sim` in the release build at 0be6bef |
| Divider phase report | nine dividers and both phase outputs | PHASE PASS in all four phases | `make phase-report` in the release build at 0be6bef |

## Release 1.2, in progress

Release 1.2 is an ECO on the routed top of release 1.1. It adds a test
bypass at each of the sixteen register-file banks, so that a scan capture
loads known values into the input buffers' `sample_data` and `carry_q`
registers, and gives each engine its own engine-stage register of `ch_reset`
and `divider_hold` (design review DR-46). The engine, its database and its
views are those of release 1.1. The RTL stays frozen: the two changes are
patches in `eco/rtl/`, and the bench's test-mode pass a patch in `eco/tb/`,
which `make eco-source` applies to a copy in `build/eco_source/`. `make`
rebuilds release 1.1 from the frozen RTL and scripts and then runs the ECO
stages of `flow/ceanothus_det_eco.mk` on its routed top (specification,
section 11).

| Part | Change |
|---|---|
| RTL patches | `01_bank_bypass.patch`: each bank wrapper passes its write data to its read data while `test_mode` is 1; `02_engine_stage.patch`: one kept register per engine for each stage signal |
| ECO stages | `flow/scripts/eco/`: patch by query on the release 1.1 database (960 AO22 bypass gates at the read pins, select pairs per 15 gates, 14 stage copies beside engines 1 to 7 on a BUFx2 branch from each engine's trunk, stitched into chain 32), route, repair per mode and corner, fill and GDS |
| Sign-off | `signoff/ceanothus_det_eco.toml` with the same locked limits, a `[frozen]` table against the release 1.1 top and the plan's counts as goals |
| Own scripts | four-state scan capture simulation of both levels in Icarus (`make capture-sim`, `make capture-sim-top`) |
| Bench | `sector_idle` gains a test-mode pass that reads sets through the bypass |
| Documents | specification 6.4, 7.1, 7.4, 9.5 and 11, integration notes 1, 3, 6 and 9, interface 2, design review section 7 (DR-47 to DR-53) |

Release 1.2 is not yet signed off. Run 20, the ECO on the databases of runs
18 and 19 at commit 2d77da2, is recorded in `runs/runs.rst` (record 4.20).
Its sign-off passes 29 checks, among them frozen, equivalence with the
patched RTL and the plan's goals (1,320 cells added against at most 1,355,
1 removed, none sized or moved, 5,308 nets rerouted against at most 5,600),
and fails on one pin's slew (`input415/A`, 0.3355 ns at SS against 0.32 ns),
which stands in `signoff/pending` with the flow's fix. The four-state
capture simulation fails on release 1.1 as it must (112 unknown bits
unloaded from `sample_data` and `carry_q`, record 4.19) and passes on a
trial database of the same patch, with 0 unknown of 524,808 unloaded bits
(record 4.20). Its run on run 20's own database, the measurements and the
hand-off from the ECO'd top are still to come. The clean `make
signoff`, `make handoff` and `signoff run --release` of release 1.2 have
not run yet. Releases 1.1 and 1.0 are rebuilt from their commits, f36e81e
and 0be6bef, by `make -j2 signoff` in a clone of that commit.

## Release 1.1

Release 1.1 adds the scan capture mode and changes nothing else. A capture
cycle pulses exactly one of `clk_ch`, `clk_wr` and `pclk` once, with
`test_mode` at 1 (test muxes on `clk_ch`, every engine clock gate open,
dividers off the clock pins) and `scan_en` at 0, between loads and unloads in
the shift mode (specification, section 7.4). The changes from release 1.0
are listed below.

| Part | Change |
|---|---|
| Constraints | `constraints/det_engine_capture.sdc` and `constraints/ceanothus_det_capture.sdc`, test clocks of 100 MHz with the shift mode's 3000 ps port budgets |
| Exceptions | top only: no hold check between `pclk` and `clk_ch` in either direction, since no capture pulses both clocks; setup stays timed at 10 ns |
| Sign-off | `[[mode]] capture` and its port budgets in both configurations; locked limits with the test clock entry for shift and capture; recorded endpoints and exceptions of the third mode |
| Own scripts | flat timing across the hierarchy in the capture mode at SS and FF |
| Hand-off | engine and top Liberty models in the capture mode at SS, TT and FF, and the top's capture SDC written out |
| Documents | specification 7.4 (procedure, tester windows, exit), integration notes 6.3 and 7, design review section 6 (DR-40 to DR-46) |

The two test modes differ only in the value of `scan_en`, and OpenSTA times
the setup and hold checks of both the D and the SI input of a scan flop
whatever `scan_en` holds. The capture mode therefore times the same paths as
the shift mode and gives the same slack at every corner at both levels, so
the shift sign-off of release 1.0 had already timed every capture path (run
record 4.17). The flow, the RTL and the layouts are those of release 1.0.
Release 1.0 is rebuilt from its commit, 0be6bef, by `make signoff` in a clone
that has no locked limits beside it, since the locked limits now name the
capture mode. Its lock check then reads not applicable, as in the release
1.0 build.

Release 1.1 was made in three steps, in fresh clones with one build folder.

1. `make -j2 signoff` at commit f36e81e (runs 18 and 19), exit 0 after
   4 h 46 min, SIGNOFF PASS at both levels and every own script passing.
2. `make handoff` at commit 7adbcdb, which adds hand-off scripts and
   documents to f36e81e and changes no input of a flow stage or of the
   sign-off configurations, reading the final databases of step 1. It ended
   with exit 0 after 1,770 s and wrote 55 files, among them the capture
   models and constraints of both levels.
3. `signoff run --release` at both levels at commit f36e81e, with the locked
   limits beside the clone so that the lock check compares them.

| Level | `make signoff` verdict | Release verdict |
|---|---|---|
| `det_engine` | SIGNOFF PASS, 28 passed (lock among them) | SIGNOFF PASS, 28 passed (lock among them), 1,322 s |
| `ceanothus_det` | SIGNOFF PASS, 30 passed (lock among them) | SIGNOFF PASS, 30 passed (lock among them), 3,588 s |

The slack of each mode and corner is given below, from the sign-off runs of
runs 18 and 19 with extracted parasitics and 5% OCV, in ps.

| Level | Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|---|
| `det_engine` | func | +5.6 | +163.9 | +199.1 | +22.2 | +11.7 | +5.8 |
| `det_engine` | shift | +6406.5 | +6510.6 | +6566.6 | +19.2 | +13.3 | +6.3 |
| `det_engine` | capture | +6406.5 | +6510.6 | +6566.6 | +19.2 | +13.3 | +6.3 |
| `ceanothus_det` | func | +99.0 | +234.9 | +303.5 | +18.5 | +11.4 | +8.0 |
| `ceanothus_det` | shift | +413.6 | +595.9 | +699.9 | +14.3 | +8.6 | +7.6 |
| `ceanothus_det` | capture | +413.6 | +595.9 | +699.9 | +14.3 | +8.6 | +7.6 |

Open at release 1.1, and not part of the sign-off: a test at speed is not
defined, and patterns that pulse two test clocks in one capture are not
supported; the register-file macro has no layout in the kit and a typical
view only, so the banks' figures are estimates and the chip must supply the
macro's layout; current density in the grid is not checked; hold at FF keeps
+7.6 ps at the top and +5.8 ps in the engine; the eight engine-stage copies
of `ch_reset` and `divider_hold` in `clock_reset.sv` were merged by synthesis
into one register that drives all eight engines (DR-46), which meets timing
and stays as in release 1.0 under the RTL freeze.

## Release 1.0

Release 1.0 was made in three steps, each in a fresh clone with one empty
build folder.

1. `make -j2 signoff` at commit 0be6bef (runs 16 and 17), exit 0 after
   4 h 25 min, SIGNOFF PASS at both levels and every own script passing.
2. `make handoff` at commit 352c53b, on the same build folder, exit 0 after
   18 min. That commit adds the hand-off scripts and documents to 0be6bef and
   changes no input of a flow stage or of the sign-off configurations.
3. `signoff run --release` at both levels at commit 352c53b, with the locked
   limits beside the clone so that the lock check compares them.

The release runs give the verdicts below. The top's first release run was
stopped by the machine's memory limit while the project's flat timing
sessions ran beside it, and was run again alone.

| Level | Release verdict |
|---|---|
| `det_engine` | SIGNOFF PASS, 28 passed (lock among them) |
| `ceanothus_det` | SIGNOFF PASS, 30 passed (lock among them) |

The views handed over are listed below, from `build/handoff/MANIFEST.txt` of
that run. Each corner's SPEF is the same extraction, since the kit has one
set of extraction rules. Every timing view of the top rests on the
register-file macro's typical-only model and says so in its header.

| View | Top | Engine |
|---|---|---|
| GDS | 193.5 MB, merged | 75.0 MB |
| LEF abstract | 227 kB | 33 kB |
| Netlist, without and with physical cells | 3.0 MB, 74.6 MB | 5.6 MB, 15.6 MB |
| SPEF, SS, TT and FF | 67.3 MB each | 88.6 MB each |
| Liberty, func and shift at SS, TT and FF | 1.17 MB each | 155 kB each |
| SDC, func and shift, reference registers named | 607 kB, 617 kB | in the Liberty views |
| Pin order | `flow/pins/ceanothus_det.pins` | `flow/pins/det_engine.pins` |

Closed at release: both levels at SIGNOFF PASS in one clean rebuild, every
own script passing, an empty `signoff/pending`, the hand-off views and the
integration notes. Open at release, and not part of the sign-off: the
register-file macro has no layout in the kit and a typical view only, so the
banks' figures are estimates and the chip must supply the macro's layout;
only the shift mode is defined for test; current density in the grid is not
checked; hold at FF keeps +7.6 ps at the top and +5.8 ps in the engine.

## Building and testing

The project needs these tools on the machine: the `signoff` command, which is
the project's sign-off; OpenROAD and OpenSTA; Yosys with `read_slang`;
Verilator 5; Icarus Verilog 13; KLayout; OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform; GNU Make; Python 3 with NumPy.

The test command is

    make test-ci

which runs two groups side by side. The first runs the reference model's
self-test, `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the four-state reset simulation, the divider phase report and the
bad inputs of the project's own checks. The second runs the engine's flow through
placement, the floorplan and scan check of the placed engine and its bad input,
the scan shift simulation of the placed engine and its broken netlist, the
engine's views, the top's synthesis and `signoff run --early` at both levels.
It prints one line per check and a closing `N passed, N failed`. `.ci/run`
installs what it needs and calls it.

`make signoff` builds both levels from a clean checkout to GDS, runs
`signoff` on each, and then the project's own scripts on both final
databases. `make -k signoff` carries on past a failing level. Only SIGNOFF
PASS at both levels, with every own script passing, signs the design off.

The `signoff` command reads one Liberty view per corner for a hardened block,
so the top's sign-off in the shift and capture modes times the engine
boundary with the functional engine views. The check that covers that
boundary in the test modes is the project's flat timing (`make
measure-flat-timing`), which reads both levels' netlists and SPEF and times
all three modes at SS and FF. The top's constraints take an engine output's
earliest clock-to-output as 0.82 of the view's latest, and the engine's view
stage checks that share against every view that it writes.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the coefficient package and the test cases from the model |
| `make bench` | sign-off bench runs at both levels |
| `make det_engine_place` | engine synthesis, floorplan, scan, power grid and placement |
| `make det_engine_final` | engine clock tree, global and detailed routing, routed repair, clock delay at registers still short of setup, fill and GDS |
| `make det_engine_views` | engine abstract and one timing model per mode and corner |
| `make ceanothus_det_place` | top synthesis, floorplan, scan, power grid and placement |
| `make ceanothus_det_final` | top clock trees, hold repair, routing, fill and the merged GDS |
| `make scan-sim`, `make scan-sim-top` | scan shift simulation through every chain of a level |
| `make capture-sim`, `make capture-sim-top` | four-state scan capture simulation of a level in Icarus, with the bypass check at the top |
| `make measure` | the project's own measurements on the final databases |
| `make reset-sim` | four-state reset simulation of the whole design in Icarus |
| `make phase-report` | divider phase report for all nine dividers |
| `make final-images` | pictures of both final layouts |
| `make handoff` | hand-off views of both levels from the final databases, with notes and a manifest |
| `make clock-images` | pictures of both final clock trees, from the final databases |

`make handoff` reads the final databases of both levels and starts no flow
stage. It writes into `build/handoff/` the GDS, LEF abstract, netlists with
and without physical cells, SPEF of each corner and a timing model of each
mode and corner for the engine and the top, the top's constraints of each
mode as signed off and as written out with every reference register named,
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
