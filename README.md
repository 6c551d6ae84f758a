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

Release 1.2 lays out both levels again from the RTL, with the part's result
taken as each part closes in the engine, STATUS.busy covering a sector that
waits in a bank, a status handshake that leaves its unknown power-up state
whenever the APB reset ends, a test bypass of the register-file banks and
one engine-stage register per engine. One `make signoff` at commit 5111eba
(engine run 23, top run 24) gave SIGNOFF PASS at both levels in all three
modes with every own script passing, and the design is signed off on that
run. The hand-off views were made from the same databases, and `signoff run
--release` gave SIGNOFF PASS at both levels (section "Release 1.2"). A fresh
clone of commit f3bd4c9, whose bench also lets two sectors wait with
different configurations, rebuilt the same layouts as runs 25 and 26 with
SIGNOFF PASS at both levels and every own script passing.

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
`signoff/pending` listed nothing, and release 1.1 was signed off on that run. The capture mode needed no repair, so no ECO
was made, and runs 18 and 19 wrote the same final layouts as release 1.0.
Section "Release 1.1" below gives what changed, the hand-off and the release
runs, and the run records are in `runs/runs.rst`.

The RTL is frozen at commit e774592. A later RTL change needs a reason from a
report, a review or a failing test. On the reason of the engine's sign-off
report of run 8, each survivor copies the reader B targets on its own clock
(DR-32, commit 4dabecf). The five changes of release 1.2 and their reasons
are listed in section "Release 1.2".

## Targets and results

The table below gives each target against the latest measured figure, with the
run that made it. Runs 23 and 24 are the engine and the top of release 1.2,
signed off by one `make signoff` at commit 5111eba (section "Release 1.2").
Runs 25 and 26 rebuilt them at commit f3bd4c9 with the same figures, and the
testbench rows are from their sign-off.
The register-file macro has a typical view only, so the top's figures around
the banks are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, LLR pairs per `clk_d2` cycle | at least 14.23 | 15.845 over one sector of 16 sets of 384 pairs per engine (3,072 beats, 48,960 LLR pairs) | bench `test=workload`, sign-off of run 24 |
| Testbench, both levels | 12 runs, BENCH PASS | 12 of 12 (15 and 17 bench items), and gate simulation 24 of 24 at both levels | sign-off of runs 25 and 26 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off of runs 25 and 26 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 27 and 16, top 28 and 19 | sign-off of runs 25 and 26 |
| Engine setup, func SS | 0 ps | +3.5 ps | run 23, sign-off |
| Engine hold, worst mode and corner | 0 ps | +4.5 ps (func, FF) | run 23, sign-off |
| Top setup, func SS | 0 ps | +75.3 ps (input `ingest_valid`), outputs +112.7 ps | run 24, sign-off |
| Top hold, worst mode and corner | 0 ps | +7.3 ps (shift and capture, FF) | run 24, sign-off |
| Engine capture mode, setup and hold, SS to FF | 0 ps | setup +6409.1 ps; hold +17.6, +10.7, +6.0 ps | run 23, sign-off |
| Top capture mode, setup and hold, SS to FF | 0 ps | setup +481.1 ps; hold +8.3, +8.3, +7.3 ps | run 24, sign-off |
| Flat timing across the hierarchy, between registers | 0 ps | setup +3.5 ps; hold +21.5 ps at SS, +5.5 ps at FF; shift and capture hold +21.5 ps at SS, +6.0 ps at FF | `make measure-flat-timing` on runs 23 and 24 |
| DRC violations | 0 | 0 at both levels | runs 23 and 24, sign-off |
| Engine cells | 52,000 (size ratio on synthesized cells) | 48,332 synthesized, 52,168 final | run 23 |
| Engine outline | square at 58% start | 100.44 um die, 98.28 um core, 58.09% start | run 23, `make measure-outline` |
| Top outline | about 1.6 to 1, channels at most 12 um, at most 128,700 um2 | 451.7 um by 282.1 um (1.601), 127,435 um2, engine channels 11.45 um, bank channels 12.0 um | run 24, `make measure-outline` and sign-off goals |
| Top cells | 30,000 | 20,257 synthesized, 25,936 final | run 24 |
| Insertion at engine flops from the top pin | 595 ps `clk_ch`, 714 ps divided | 546.7 ps `clk_ch`, 525.4 ps `clk_d2`, 540.5 ps `clk_d4` | `make measure-insertion` on runs 23 and 24 |
| Insertion, engine pin to `clk_ch` flops | 295 ps | 276.5 ps worst | `make measure-insertion` on run 23 |
| Skew at exchanging registers | 80 ps in an engine, 100 ps across | -20.1 ps in the engine branches, +14.3 ps from the engine root; across +64.1 ps `clk_ch`, -34.8 ps `clk_d2`, +47.8 ps `clk_d4`; inside the top -83.7 ps `clk_d2` | `make measure-skew` on runs 23 and 24 |
| `clk_ch` against divided clocks | 60 ps in an engine, 100 ps across | +22.3 ps and -15.7 ps in the branches, +22.9 ps from the root, -33.6 ps to +57.0 ps across | `make measure-divided-skew` on runs 23 and 24 |
| Hold-buffer area | under 10% of cell area | engine 0.55%, top 4.27% (2,107 buffers) | `make measure-hold-buffers` on runs 23 and 24 |
| SLVT share | at most 28% of cells | engine 25.68%, top 0% | `make measure-slvt` on runs 23 and 24 |
| IR drop | 1% engine, 2% top, 3% summed | engine 0.29%; top VDD 1.400%, VSS 1.002%; summed VDD 1.332%, VSS 1.244% | runs 23 and 24, sign-off and `make measure-ir-drop` |
| Scan shift | every chain flushes | engine 8 of 8, top 37 of 37 | `make scan-sim` and `make scan-sim-top` on runs 23 and 24 |
| Scan capture, four-state | no unknown bit unloaded, bypass loads the write data | 0 unknown of 524,808 unloaded bits, 0 wrong in the bypass check; engine 0 unknown | `make capture-sim` and `make capture-sim-top` on runs 23 and 24 |
| Four-state reset simulation | no unknown control output | RESET PASS, 76 of 76 reset timings | `make reset-sim` at 5111eba |
| Divider phase report | nine dividers and both phase outputs | PHASE PASS in all four phases | `make phase-report` at 5111eba |

## Release 1.2

Release 1.2 lays out both levels again from the RTL, with the changes below
(specification, section 11). Each RTL change has a reason from a failing
test, a report or the design review.

| Change | Level | Reason | Test |
|---|---|---|---|
| The part's offset and gain are taken once, as the part closes, a part without LLR included | engine | TRACK kept the previous part's values after a part without LLR, and changed with every LLR beat | bench `sets_lengths` (case `no_llr`) and `apb` (case `track_hold`) |
| STATUS.busy also covers a sector that ingest has accepted and the scheduler has not yet opened | top | busy read 0 for one `clk_d4` cycle at the hand-over to a sector waiting in a bank | bench `apb` (case `handover`, 24 trials) |
| The status request waits for `config_resend` to fall | top | the status handshake stayed unknown in a four-state simulation when the APB reset ended before the channel reset sequence | `make reset-sim`, 76 reset timings |
| Test bypass of each register-file bank: read data are the bank's write data while `test_mode` is 1 | top | the capture simulation of release 1.1 unloaded 112 unknown bits (run record 4.19) | `make capture-sim-top` |
| One kept engine-stage register of `ch_reset` and `divider_hold` for each engine | top | DR-46 | equivalence and the reset simulation |

The flow gained three stages. After the engine's routed repair, a register
that is still short of setup at SS takes one clock delay buffer, where its
hold and launch slack leave room (`flow/scripts/det_engine/skew.tcl`, run
record 4.21). After the top's repair rounds, the slew stage repairs the
pins over the slew limit in the last route's own parasitics
(`flow/scripts/top/slew.tcl`, run record 4.22), and the port stage hangs a
`clk_ch` port register that a repair round's clock buffer made late on its
leaf buffer again (`flow/scripts/top/port_skew.tcl`, run record 4.24). When
the incremental global route after a repair stops on a wrapped edge usage
(GRT-0229), the grt stages route every net again (run record 4.23). The
top's flow runs at eight threads.

The pin order files follow the engine's side of release 1.2 (100.44 um,
from its synthesized area): `clk_ch` sits at the middle of the engine's
edge, and the top's pin groups face the engine columns, the middle channel
and the spine as in the floorplan they were first drawn from (integration
notes, section 2). `flow/scripts/common/shift_pin_order.py` made the move
from the rows of release 1.1, and the engine's floorplan stops if `clk_ch`
is off the middle.

Release 1.2 was first made as an ECO of the release 1.1 top (run 20, run
record 4.20), and then laid out again as runs 21 and 22, which were signed
off at commit cf87215 with the pin order of release 1.1 (run records 4.21
and 4.22). The new layouts of runs 23 and 24 replace them. The ECO's make
file (`flow/ceanothus_det_eco.mk`), scripts (`flow/scripts/eco/`), patches
(`eco/`) and sign-off configuration (`signoff/ceanothus_det_eco.toml`,
`designs/ceanothus_det_eco.json`) stay in the tree for the record, outside
the build and CI. They run at commit 9ba1b97. Releases 1.1 and 1.0 are
rebuilt from their commits, f36e81e and 0be6bef, by `make -j2 signoff` in a
clone of that commit.

Release 1.2 was made in three steps, in one clone with the locked limits
beside it and one build folder.

1. `make -j2 signoff SIGNOFF_ARGS="-j 6 --record"` at commit 5111eba, exit 0
   after 6,238 s. Its build folder held the stages that the same clone had
   built at earlier commits from the same inputs: the engine (run 23) from
   its grt stage on at 97e4b07, and the top (run 24) through its slew stage
   at 97e4b07, so the make built the top's port stage, fill and GDS, then
   ran both sign-offs side by side and the project's own scripts (run
   records 4.23 and 4.24).
2. `make handoff` at commit 5111eba on the same build folder, exit 0 after
   1,529 s, 55 files in `build/handoff/MANIFEST.txt`.
3. `signoff run --release` at both levels, the engine at commit 97e4b07,
   whose engine inputs are those of 5111eba, and the top at 5111eba.

| Level | `make signoff` verdict | Release verdict |
|---|---|---|
| `det_engine` | SIGNOFF PASS, 27 passed, record written | SIGNOFF PASS, 28 passed (lock among them), 898 s |
| `ceanothus_det` | SIGNOFF PASS, 29 passed, record written | SIGNOFF PASS, 30 passed (lock among them), 2,283 s |

The make's record check reads not applicable because `--record` wrote the
new figures into `runs/signoff.csv`. The slack of each mode and corner is
given below in ps, from the make's sign-off runs with extracted parasitics
and 5% OCV.

| Level | Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|---|
| `det_engine` | func | +3.5 | +160.7 | +198.0 | +13.9 | +7.5 | +4.5 |
| `det_engine` | shift, capture | +6409.1 | +6508.6 | +6545.4 | +17.6 | +10.7 | +6.0 |
| `ceanothus_det` | func | +75.3 | +233.8 | +301.7 | +23.9 | +14.6 | +8.0 |
| `ceanothus_det` | shift, capture | +481.1 | +643.4 | +735.2 | +8.3 | +8.3 | +7.3 |

The project's own scripts ran in the same make and all pass: scan shift
through all 8 engine chains and all 37 top chains, the four-state capture
simulation at both levels (0 unknown of 56,736 and of 524,808 unloaded bits,
0 wrong bits in the bypass check), the four-state reset simulation at 76
reset timings, the divider phase report, and the eight measurements in the
targets table.

At commit f3bd4c9 the bench's `config_change` run also holds `llr_ready`
low behind a first sector, so that two more sectors wait with different
configurations across a further configuration write, and compares all three
with the model (run records, section 3.4). `make -j2 signoff SIGNOFF_ARGS="-j
6"` in a fresh clone of f3bd4c9, with the locked limits beside it and an
empty build folder, built both levels again as runs 25 and 26 (exit
0 after 17,956 s). They have the cell counts, wire lengths and slack of runs 23
and 24 in every mode and corner, and the record check passed at both levels.
The engine gave SIGNOFF PASS with 28 passed and the top SIGNOFF PASS with 30
passed, the lock among them, with the bench at 12 of 12 and gate simulation
at 24 of 24 at both levels, and every own script passed. The hand-off views
and the release runs were not made again.

Open at release 1.2:

* Thin margins: engine setup +3.5 ps at SS and hold +4.5 ps at FF (sign-off
  of run 23), flat hold +5.5 ps at FF, the top's worst hold +7.3 ps at FF in
  the test modes, and the top's worst slew 0.3177 ns at SS against 0.32 ns
  (`input604/A`, sign-off of run 24).
* The flat timing session lists input port paths without judging them. In
  the shift and capture modes at SS it reads -0.2 ps of hold on one of 622
  `clk_ch` input paths (runs 23 and 24; -13.9 ps on 25 paths on runs 21 and
  22), while the top's sign-off times the same ports against their port
  budgets with +8.3 ps. The difference between the two port models has not
  been examined.
* The integration notes leave out the insertion at TT and the worst slack
  of each interface, which no target measures, and say so.
* The port stage names the one register that it moves, with the reason, and
  stops if that register is no longer the only load of a repair round's
  clock buffer. A layout that makes another port register late needs the
  stage's list extended.
* As at release 1.1: a test at speed is not defined, and patterns that pulse
  two test clocks in one capture are not supported; the bypass does not
  observe the macros' enables and addresses, and no memory test is defined;
  the register-file macro has a typical view only, so the banks' figures are
  estimates and the chip must supply the macro's layout; current density in
  the grid is not checked.
* The four-state reset simulation passes in Icarus, which takes an unknown
  `if` condition as false. The configuration handshake's request would stay
  unknown in a simulator that passes an unknown select through, since its
  acknowledge is unknown until `clk_d4` runs.
* The bench check of the STATUS.busy hand-over caught the old gap in 2 of
  its 24 trials, since the gap depends on the phase, and the TRACK hold
  check leaves out a window of 19 reads around the status lag.
* The top's cell edits on the routed layout (the eco, slew and port stages)
  share `flow/scripts/top/eco_cells.tcl`. The engine's eco and skew stages
  and the retired ECO's `flow/scripts/eco/repair.tcl` keep their own copies
  of the legalize-and-reroute steps.
* The skid buffer's assertion in `rtl/top/llr_collect.sv` is enabled by
  `reset_d4` alone, which is undefined before the first channel reset. With
  random register values at power-up (Verilator `+verilator+rand+reset+2`),
  the bench stops on it at 4 ns for 4 of 40 seeds (11, 26, 27 and 38, run
  `phase` at commit f3bd4c9). The sign-off's RTL runs start from zeros and
  its gate simulations carry no assertions, so neither reaches it.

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
| `eco/` | patches of the release 1.2 ECO of the release 1.1 top, which run at commit 9ba1b97 only |
| `model/` | bit-exact reference model and case generators |
| `rtl/` | engine, top, wrappers and the macro's own model |
| `tb/` | self-checking top testbench |
| `tests/cases/` | generated test cases and inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the project's own Tcl stages, the hand-off and the edge pin order of each level (`flow/pins/`) |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
