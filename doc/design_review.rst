CEANOTHUS-DET design review
===========================

1 Review
--------

CEANOTHUS-DET is the eight-engine two-track detector of a TDMR read channel,
built in ASAP7 for a 900 MHz channel clock. Its plan was reviewed before any
design work by reviewers who had no part in it and who were given only the
requirements and the plan. They worked concrete cases through the plan step by
step, recomputed its area, timing, clock and power budgets, and reported only
faults that they could show with a failing case. The plan was then fixed, and
the fixes are written into the specification and the interface description. A
second review of the plan, made in the same way, found five further faults.

A finding is serious when the design as planned would lose or corrupt data,
stop, miss a target of the requirements or fail sign-off. It is minor when the
plan was incomplete or unclear, or when the fault costs effort or margin
without breaking the function.

A covering run is named in one of three ways. A run of the top-level
testbench is named by its test plusarg (for example ``test=workload``). A
script of the project is named by what it measures, and a check of the
sign-off command by its name.

2 Findings of the first review
------------------------------

The findings of the first review are listed below with their fixes and the
runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The neighbours get no divided clock or phase, and the top's ``clk_d4``
       phase depends on the ``clk_ch`` edge at which the reset is released. A
       decoder whose ``clk_d4`` rises one ``clk_ch`` cycle after the top's
       captures ``llr_data`` 1111 ps after launch, which is 1553 ps before it
       is valid (4444 - 1780 - 1111 ps). An ingest source that launches one
       ``clk_ch`` cycle late leaves 44 ps of setup (2222 - 1111 - 1000 -
       67 ps).
     - serious
     - ``phase_west`` and ``phase_east`` are registered ``clk_ch`` pulses in
       the cycle that ends with a common rising edge of ``clk_d2`` and
       ``clk_d4``, with their own output budget (the interface, sections 2 and
       3.3).
     - Divider phase report, which includes both outputs. ``test=phase``
       checks each pulse against the top's divided clocks.
   * - DR-2
     - With ``run`` low during reset every engine's three clock gates are
       closed, so the engine's synchronous resets never see a clock edge.
       Control state, ``llr_valid`` and the status outputs keep their power-up
       values, which are unknown in a four-state simulation.
     - serious
     - The clock gates are open while ``ch_reset`` is asserted, and
       ``ch_reset`` lasts two ``clk_d4`` periods after the dividers start (the
       specification, sections 6.3 and 7.1).
     - Four-state reset simulation with every engine idle and one disabled.
       Sign-off ``gatesim`` from all ones.
   * - DR-3
     - A free-running divider never leaves the unknown state in a four-state
       simulation. A divider held in reset stops ``clk_d2`` and ``clk_d4``, so
       no divided register sees its reset and the nine dividers have no common
       phase.
     - serious
     - ``divider_hold`` holds all nine dividers at 0 through pipelines of
       equal depth, and ``ch_reset`` is released on a common edge two
       ``clk_d4`` periods after they start (the specification, sections 6.2
       and 7.1).
     - Divider phase report with ``rst_n`` released in each of the four
       ``clk_ch`` phases, and ``test=phase``.
   * - DR-4
     - The metric of a branch that leaves state q needs the interpolated
       sample of the survivor that the ACS selects into q at the same clock
       edge, so a metric registered before the ACS belongs to the wrong
       survivor. Forming every candidate ahead would take 64 squarers, one for
       each of the 16 branches and four possible survivors.
     - serious
     - Each survivor carries its sample, its square and its products with the
       targets. The ACS cycle forms the reader B part of the metrics by
       additions after the select (the specification, sections 4.3, 5.3 and
       5.4).
     - Bit-exact LLRs against the reference model in every testbench run.
       Sign-off ``slack`` of the engine at SS.
   * - DR-5
     - With whole-bank hand-over, four sets of 384 pairs on eight engines
       (12,288 pairs) take at least 995 ``clk_d2`` cycles. That is 12.35 pairs
       per cycle against the bar of 14.23.
     - serious
     - The workload run streams sectors of at least 16 sets of 384 pairs per
       engine and measures from the first to the last LLR beat (the
       specification, section 8).
     - ``test=workload``, whose figure ``llr_pairs_per_d2_cycle`` is held to
       14.23 by a sign-off goal.
   * - DR-6
     - A clock gate that closes after a part's last pair keeps the last 15 to
       20 cycles of results and ``llr_end`` inside the engine until the next
       sector. A decoder that waits for ``llr_end`` then deadlocks.
     - serious
     - An engine is stopped only once it has drained with no segment waiting,
       and the tail covers the engine's latency (the specification, section
       4.7, and the interface, section 5.4).
     - ``test=sector_idle``, a sector end followed by an idle gap with every LLR
       pair and ``llr_end`` checked.
   * - DR-7
     - The top drops ``run`` at ``clk_d4`` edge n, and the engine's gates
       close from edge n+2 with ``llr_valid`` still 1. The top then takes the
       same beat at every ``clk_d4`` edge of the stop. The sample stream
       repeats or loses beats in the same way on ``clk_d2``.
     - serious
     - The engine exports ``running``, and the reader and the collection move
       a beat only in cycles in which that engine's clocks run. The interface,
       section 5, gives the edge numbers.
     - ``test=backpressure`` with ``llr_ready`` low for 1 to 4 cycles from
       each ``clk_ch`` phase and for 10,000 cycles, with beat counts and order
       checked against the reference model.
   * - DR-8
     - A set of 382 pairs lasts 95.5 ``clk_d4`` periods of an engine, so the
       engine either takes two phantom pairs or strands two. The error carries
       into the rest of the part.
     - serious
     - Set and sector lengths are multiples of 12 pairs (two per beat, three
       per word, four per LLR beat). A write of another set length gives
       ``pslverr``, and a sector that ends off a multiple of 12 is padded and
       flagged (the specification, section 8, and the interface, section 6).
     - ``test=sets_lengths`` with sets of 12 and 384 pairs and a sector that ends
       on an odd beat. ``test=apb`` with a rejected write of 382.
   * - DR-9
     - In shift the dividers are held and the enable registers carry scan
       data, so about half of the shift pulses are blocked at every engine's
       clock gates.
     - serious
     - The test enable of every clock gate is ``test_mode``, and the
       constraints leave ``scan_en`` and ``test_mode`` free (the
       specification, section 6.3).
     - Scan shift simulation through every chain with the engines idle and
       one disabled.
   * - DR-10
     - A ``run`` register on the gated ``clk_d4`` cannot capture ``run``
       rising again once the gates have closed, so the array stays stopped.
     - serious
     - ``run``, ``ch_reset`` and ``divider_hold`` are registered on the free
       ``clk_ch`` and take effect on ``clk_d4`` boundaries (the specification,
       section 6.3, and the interface, section 5.1).
     - ``test=backpressure``, and ``test=disable_enable`` with one engine disabled
       and enabled again.
   * - DR-11
     - The 16 macros have about 1,216 switching inputs with 50 ps of hold to
       fix at every corner. At three to seven buffers each that is 266 um2 to
       620 um2, against about 195 um2 for 10% of the top's cell area.
     - serious
     - The macro clock pins take an earlier tap of the ``clk_d2`` tree, 60 ps
       to 100 ps ahead of the flops that drive them (the specification,
       section 6.4). The skew window across the engine boundary is one-sided
       in the direction that eases hold.
     - Hold-buffer area script at each level after the clock tree and after
       routing.
   * - DR-12
     - A ``ch_reset`` register at the engine's clock root drives leaves that
       are clocked 270 ps later on ``clk_ch`` and 390 ps later on the divided
       clocks, so every reset load needs hold delay.
     - serious
     - A reset or enable reaches each clock branch through a register on that
       branch. Skew is measured over register pairs that exchange data, with
       divider flops and clock gates counted as part of the tree.
     - Skew script over exchanging register pairs after the clock tree.
       Sign-off ``slack`` for hold at FF.
   * - DR-13
     - The kit's behavioural model of the register file has one clock and one
       address and ORs new data into the old word, which does not match its
       LEF. A bank written a second time would read back the OR of two sets.
     - minor
     - ``buffer_ram`` carries the project's own two-port model, and the write
       mask is not used.
     - Sign-off ``macros``, in which LEF, Liberty and model agree on pins.
       ``test=workload``, in which every bank is written at least eight times.
   * - DR-14
     - 6.4 G pairs per second over 450 MHz is 14.222 pairs per ``clk_d2``
       cycle, which has no exact decimal bar.
     - minor
     - None to the design. The bar is rounded up to 14.23, so a run that
       meets it meets the requirement (the specification, section 8).
     - ``test=workload`` and its sign-off goal.
   * - DR-15
     - An APB reset during a configuration handshake can look like a new
       request to the ``clk_d4`` half. A set length changed in the middle of a
       set can skip the end compare.
     - minor
     - Configuration takes effect only at a sector start, and both halves of
       the handshake see the APB reset. DR-23 and DR-24 refine this fix.
     - ``test=reset_alone`` with ``presetn`` alone in mid-sector. ``test=config_change``
       with a length write in mid-sector.
   * - DR-16
     - The plan did not say what a disabled engine's east lane carries, nor
       whether the bar holds with fewer engines. Seven engines take only 14
       pairs per ``clk_d2`` cycle, which is below 14.23.
     - minor
     - A disabled engine's lane carries zeros, and the throughput bar applies
       with all eight engines enabled (the interface, section 3.2).
     - ``test=disable_enable`` checks the zero lane. ``test=workload`` runs with all
       eight engines.
   * - DR-17
     - Exceptions written between ``pclk`` and ``clk_d4`` match nothing in
       shift, where those registers run on the test clock. The shift-mode
       crossings are then left without an exception, and the flow fails on a
       constraint that matches nothing.
     - minor
     - The exceptions are written on the synchronizer cells, so they hold in
       both modes. A shift-mode crossing that remains gets its own entry with
       a written reason.
     - Sign-off ``exceptions``, ``constrained`` and ``crossings`` in both
       modes.
   * - DR-18
     - After shift the dividers and every register hold scan data, so
       functional operation would start from an unknown divider phase.
     - minor
     - A channel reset and an APB reset are required before functional
       operation (the specification, section 7.3).
     - ``test=reset_minimum`` from a random start state. Sign-off ``gatesim``
       from three random starts and from all ones.
   * - DR-19
     - The insertion split filled the 595 ps and 714 ps targets with no
       margin for the top's own variation. The engine's timing model also
       counts the clock port's driving cell (about 25 ps in ASAP7) into every
       arc, so the top's run and a flat run disagree.
     - minor
     - The top's share is 280 ps, which leaves 20 ps of each target (575 ps
       and 694 ps planned). The engine's views are written from constraints
       without a driving cell on the clock port (the specification, section
       6.4).
     - Skew script over exchanging register pairs and flat timing script,
       with insertion delay counted from the top's ``clk_ch`` port. Sign-off
       ``corners`` on the engine's views.
   * - DR-20
     - Turning each macro by R90 to face its pins puts its M4 pins on a
       horizontal edge behind blocked M1 to M3. Two upright macros stacked
       need 67 um of a spine about 55 um tall.
     - minor
     - Each engine column holds its four macros side by side, upright in R0
       and MY, with each pin edge facing a logic channel (the specification,
       section 9.2).
     - Sign-off ``macros`` and ``routing``, and the floorplan check in CI,
       which holds macro orientation.

3 Findings of the second review
-------------------------------

The findings of the second review are listed below in the same form. Their
numbers continue those of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - Every reset is synchronous, and ``divider_hold`` stopped ``clk_d2``
       and ``clk_d4`` before the port registers were cleared. ``ingest_ready``
       and ``llr_valid`` then stay 1 through a hold of at least four
       ``clk_ch`` cycles while the neighbours' clocks run on. Each neighbour
       counts a transfer at every one of its edges in the hold (at least two
       ``clk_d2`` edges at the west port), and the beat offered at the first
       edge after the restart is lost.
     - serious
     - The reset sequence opens with a clear phase of 8 ``clk_ch`` cycles in
       which the divided clocks still run, so ``ingest_ready`` and
       ``llr_valid`` fall within one edge of their clocks. The dividers are
       held only after that (the specification, section 7.1, and the
       interface, sections 3.1 and 3.2).
     - ``test=reset_alone`` with ``rst_n`` in mid-traffic and the neighbours' beat
       counts checked. ``test=reset_minimum`` at the minimum length in each cycle
       of a transfer. Four-state reset simulation.
   * - DR-22
     - The top's IR-drop run has no load for the eight engines, which hold
       about 93% of the cells (208,000 of 223,000). The run would see only
       the 48 mW of the 16 macros and the top's own cells, so the top's 2%
       share would be judged at a small part of its real current.
     - serious
     - The top's IR-drop run loads each engine's supply pins with that
       engine's power, measured at SS under the sustained workload. The run
       fails if an engine has no load.
     - The IR-drop script summed over the levels, and the top's sign-off
       ``power`` and ``ir``.
   * - DR-23
     - Configuration took effect at a sector start from shadow registers.
       While sector n is still in the engines, the start of sector n+1 loads
       new values, so a set length changed from 384 to 192 pairs makes the
       readers end the sets of sector n at the wrong word, and new targets
       change its last LLRs.
     - serious
     - The configuration is taken when a sector's ``ingest_start`` beat is
       accepted and travels with the sector. The engines, readers and
       collection use it when the sector reaches them (the specification,
       section 8, and the interface, section 7).
     - ``test=config_change`` with configuration writes during a sector and between
       two waiting sectors, checked against the reference model.
   * - DR-24
     - After a channel reset alone the ``clk_d4`` side returns to reset
       values while the APB registers keep the written ones. After an APB
       reset alone the opposite holds. A read then returns a configuration
       that is not in use, and the next sector is detected with values that
       no register shows.
     - serious
     - After either reset alone the complete configuration is sent to the
       ``clk_d4`` side again, and ``ingest_ready`` stays low until it has
       arrived. The result of each reset is specified (the specification,
       sections 7.1 and 7.2, and the interface, sections 3.1 and 7).
     - ``test=reset_alone`` with each reset alone in mid-sector, followed by
       register reads and a sector checked against the reference model.
       ``test=reset_minimum`` with the resets alone and together.
   * - DR-25
     - One engine timing view per corner cannot serve both modes. In shift
       the test mux bypasses the divider, so the engine's divided flops are
       clocked earlier than in the functional view by the divider's
       clock-to-output delay, and the top times its boundary paths in shift
       with the wrong clock arrival.
     - serious
     - The engine gets one Liberty view for each mode and corner, and the top
       reads the view that matches the mode and corner that it times. The
       flat timing runs both modes at both corners.
     - The flat timing script in both modes at SS and FF, and the top's
       sign-off ``slack`` in shift.

4 Findings during the work
--------------------------

The faults found after the plan was fixed, by runs and by reading the
results, are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - The engine synthesizes to about 49,000 cells (48,938 in the flow's
       synthesis), against the 26,000 of the plan, because the soft output
       (about 14,500) and the ACS (about 13,000) alone exceed the plan. At
       58% its side is about 100 um, so four engines and three channels need
       about 440 um and the plan's die of 360 um by 225 um cannot hold them.
     - serious
     - The planned engine size is corrected to 50,000 cells, and the top's
       outline follows from the engine's LEF at 1.6 to 1, about 480 um by
       300 um. ``TAPS`` stays 4, because 3 taps save only about 700 cells
       (1.4%) and the offset loop then fails the model's tracking test (the
       offset runs to 0 instead of to the reader's timing).
     - Engine synthesis counts in the run records, the floorplan check, and
       the model's self-test.
   * - DR-27
     - In a simulation without delays a divided clock rises a few delta
       cycles after ``clk_ch``, so a ``clk_d2`` or ``clk_d4`` register takes the
       new value of a ``clk_ch`` register that changes on the same edge, where
       the silicon takes the old one. The gate enable as first planned
       changed right after a common edge and made the branches drift apart in
       simulation.
     - serious
     - No ``clk_ch`` register that feeds a divided-clock register changes on
       an edge that raises that clock, the gate enable included (the
       specification, section 6.3, and the interface, section 5.1).
     - Unit benches of the engine clocks, every run of the top testbench,
       and the gate-level runs of sign-off.
   * - DR-28
     - A channel reset during an LLR hold stopped the reader in the middle
       of a set. Its address register had no reset, so the next set began at
       the stale address and three pairs of every part came from the wrong
       word, which changed LLRs in four lanes.
     - serious
     - The reader's address resets with the reader.
     - ``test=reset_minimum``.
   * - DR-29
     - In the steps before a part's first ACS step the metrics are not yet
       reset. With three candidates ordered in a cycle no state was selected,
       and the survivors' in-flight values became 0. A four-state simulation
       showed it on the first part after reset.
     - serious
     - Every state selects state 0 in those steps, so every survivor holds
       the part's initial values whatever the metrics hold.
     - Four-state reset simulation and the engine's unit bench in Icarus.
   * - DR-30
     - ``llr_start`` and ``llr_end`` were read from skid-buffer entries without
       a reset, so they were unknown after reset until the first beat.
     - minor
     - Both flags are qualified by ``llr_valid``.
     - Four-state reset simulation.
   * - DR-31
     - Synthesis merged the ``phase_west`` and ``phase_east`` registers into
       one, which drove the east pin through a buffer from wherever the
       register was placed. The two pins sit on opposite edges of the die.
     - minor
     - Both registers carry the ``keep`` attribute, so each can be placed at
       its own pin.
     - Divider phase report for both outputs, top testbench ``test=phase``,
       and the top's synthesized netlist.
   * - DR-32
     - The reader B targets left the configuration registers on ``clk_d4``
       and fanned out to the products of all four survivors, which feed the
       ACS sums on the gated ``clk_ch`` branch. The path crossed from the
       divided branch to the gated branch, with no common clock path beyond
       the root, and missed setup by 5.8 ps at SS on the routed engine
       (run 8, the engine's sign-off).
     - serious
     - Each survivor takes a copy of the targets on its own clock. The
       ``cfg_*`` ports hold from two ``clk_d4`` edges before a part's first
       beat (interface, section 4), so the copy holds the running part's
       targets from the edge that takes the part's first scaled value.
     - The engine's sign-off bench through the top testbench, and the
       engine's sign-off timing.
   * - DR-39
     - The top's shift-mode constraints left out the early derate of the
       engines' timing views, so hold at the engine outputs in the shift
       mode was timed with 0.95 of the view's latest clock-to-output. On the
       final top of run 15 at FF the worst such path, from ``u_engine_7``'s
       ``status_gain[3]`` to an APB status register, read +29.4 ps in that
       mode and +1.6 ps with the derate. Flat timing in the shift mode at FF
       read +3.5 ps, so no path failed.
     - minor
     - Both modes source one constraint file that sets the derate, and the
       engine's view stage reads the factor from it.
     - The top's sign-off in the shift mode at FF, and flat timing in both
       modes at SS and FF.

5 Findings of the review of the clock tree change
-------------------------------------------------

The engine's port, reset, run and enable registers were moved from the free
``clk_ch`` root to the leaves' latency, behind a chain of delay buffers, and
the top's registers were aimed at the engine's register latency. Because this
changes the clock architecture, the requirements and the changed sections of
the specification were given to one further reviewer, who worked reset
release and divider start on all nine dividers, enable changes at the gates,
scan shift through the test muxes and hold at FF across the boundary. The
findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-33
     - In the shift mode each mux passes its test input, which skips the
       divider flop and its inverter, so every divided register would be
       clocked about 70 ps early, and a chain step from it to a ``clk_ch``
       register would miss hold by 51 ps at SS and 28 ps at FF.
     - serious
     - The tree stage at both levels already delays each test input until it
       arrives with the divider path (engine: 115.8 ps against 127.5 ps on
       ``clk_d4`` at SS in the clock tree of run 14), but the specification
       did not say so. Section 6.4 now states it.
     - Sign-off ``slack`` for hold in the shift mode at both levels, and the
       flat timing script in the shift mode at SS and FF.
   * - DR-34
     - The insertion table gave 414 ps to the divided flops and 295 ps to the
       ``clk_ch`` flops, which a tree built to it would hold 119 ps apart,
       against the 60 ps row. With the late derate, a leaf mean of 285 ps
       leaves little of the 595 ps target for the tree's spread.
     - minor
     - The divided leaves are balanced to the ``clk_ch`` leaves, so the 414 ps
       row is a bound only, and the targets are judged at the latest flop with
       the late derate. Section 6.4 says both.
     - Insertion script, which reads the latest engine flop with the
       constraints' derates.
   * - DR-35
     - Transfers cross the boundary in both directions on every clock. At FF
       the top's registers can stand about 25 ps behind the engine's, so hold
       out of the engine is nearly spent before the top's repair.
     - minor
     - The top repairs hold at FF on every engine output, and the skew script
       holds every pair across the boundary within 100 ps either way at SS.
       Section 6.4 says so.
     - The top's sign-off ``slack`` for hold at FF, and the flat timing
       script at FF in both modes.
   * - DR-36
     - The top's shift-mode sign-off reads the functional engine views, which
       miss the early clock of a divided chain end in the shift mode.
     - minor
     - The test inputs are delayed to the divider path (DR-33), so a divided
       chain end has the same latency in both modes. The README and section
       10 say which views the top reads, and name the flat timing as the
       check that covers the boundary in shift.
     - Flat timing script in the shift mode at SS and FF.
   * - DR-37
     - Section 6.4 placed the ``clk_ch`` gate both on the free root and behind
       the delay buffers that match the divider path.
     - minor
     - The gate is clocked behind those buffers, about 140 ps after the pin.
       Section 6.4 states it once.
     - Engine clock report of the tree stage.
   * - DR-38
     - The gates are forced open within two cycles of the registered
       ``ch_reset``, which cannot always fall on the edge that starts phase 3,
       so the branches may restart on different edges.
     - minor
     - No fault. The forced opening is taken only on an edge that raises no
       divided clock, so a simulation without delays agrees with the gates,
       and every branch restarts with its reset held while the gated branch
       reloads its phase copy in each cycle of its reset. Section 6.3 now
       says so. The RTL is unchanged.
     - Four-state reset simulation, divider phase report, and the top
       testbench's reset runs.

6 Findings of the review of the capture mode
--------------------------------------------

Release 1.1 adds the scan capture mode at both levels. The requirements, the
new capture section of the specification, the scan and constraints sections
of the integration notes and both capture constraint files were given to one
further reviewer, who also read the RTL. The reviewer worked a capture with
each test clock, the ``pclk`` to ``clk_ch`` synchronizers and handshakes, the
engine boundary and the gate enables at FF, the write bus, and resets during
capture. No high-severity fault was found. The findings are listed below in
the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-40
     - The procedure had no exit step. An unload can leave the top's ``div2``
       at 1 and an engine's at 0 with the reset sequence idle, so once
       ``test_mode`` falls the two ``clk_d2`` branches rise on alternate
       ``clk_ch`` edges until a channel reset. If ``test_mode`` falls while
       ``clk_ch`` is high and ``div2`` is low, the test mux also cuts a
       ``clk_d2`` pulse short.
     - minor
     - Specification 7.4 now stops the three test clocks low before
       ``test_mode`` falls, changes ``test_mode`` only while they are low,
       and asserts ``rst_n`` and ``presetn`` for their minimum lengths before
       any transfer, as section 7.3 already required.
     - Divider phase report, which starts all nine dividers from a random
       state and finds them aligned after the channel reset.
   * - DR-41
     - No force or strobe times were given. The port delays of both test
       modes count from the mean arrival at the registers, not from the pin
       edge, so a tester forcing ``write_bus_in`` at the ``clk_wr`` pin edge
       would miss hold by about 137 ps at FF (reference at 145.5 ps, 8.5 ps
       of slack), and a ``scan_out`` strobe at the falling edge lies before
       the 7267.7 ps from which ``llr_data`` is signed off valid at SS.
     - minor
     - Specification 7.4 gives both test modes' windows against the pin edge
       of each port's own test clock: inputs change from 600 ps to 3100 ps,
       outputs are strobed from 7500 ps to 10000 ps. The scan shift
       simulation has no delays, so its strobe time models no tester.
     - Sign-off ``slack`` of the shift and capture modes at both levels,
       whose port paths are timed against the 3000 ps budgets.
   * - DR-42
     - Section 7.4 put the ``clk_ch`` registers about 300 ps after the
       ``pclk`` registers, and the shift exception about 400 ps. Measured,
       the offset is 324 ps to 342 ps at SS and 167 ps to 201 ps at FF, and
       only a ``clk_ch`` register taking ``pclk`` data would race.
     - minor
     - The figures and the direction of the race are corrected in the
       specification and the integration notes. The shift constraints
       file of release 1.0 keeps its comment.
     - Flow timing reports of the capture mode on run 17 at SS and FF.
   * - DR-43
     - The capture figures were missing from the integration notes, and
       flat timing in the capture mode was not stated as run, although the
       capture mode is the first test mode whose own constraints time the
       functional paths across the engine edge.
     - minor
     - Flat timing runs in the capture mode at SS and FF in ``make
       signoff``, and its figures are given in the integration notes and
       the README from the release 1.1 run.
     - Flat timing script in the capture mode at SS and FF.
   * - DR-44
     - The crossings table of the integration notes left out
       ``config_valid`` into its synchronizer on the ``pclk`` side.
     - minor
     - The row is added.
     - Sign-off ``crossings``, whose synchronizer entry names
       ``u_apb_regs.config_valid``.
   * - DR-45
     - The integration notes gave the engine view's early share as at least
       0.855, the top's constraints as 0.853, each from another run.
     - minor
     - Both figures are given with their runs. The constraints stay as in
       release 1.0.
     - Early clock-to-output check of the engine's view stage, in every
       view that it writes.
   * - DR-46
     - ``clock_reset.sv`` registers ``engine_ch_reset`` and
       ``engine_divider_hold`` as eight copies under a keep attribute, one
       for each engine pin, but the routed top holds one register of each,
       merged with ``reset_stage2`` and ``hold_stage2``, that drives all
       eight engines through buffers. The attribute on the procedural block
       did not reach the registers.
     - minor
     - None in release 1.1, which changes nothing but the test mode, and
       the RTL is frozen. Both signals meet setup and hold at every corner
       with the merged register, and the engines still leave reset on one
       edge. A later RTL change would put the attribute on the registers
       themselves. Listed as open in the README.
     - Sign-off ``slack`` at both levels, the divider phase report and the
       four-state reset simulation.

7 Findings of the review of release 1.2
---------------------------------------

This review covers the ECO that first carried release 1.2's test bypass at
each register-file bank and a register of its own for each engine's stage of
``ch_reset`` and ``divider_hold``. Release 1.2 now lays out both levels again
from the RTL, so the ECO's findings stand as a record, and the sections of
the specification that they cite (11.2 to 11.4, 9.5) are those of commit
9ba1b97, where the ECO runs. The
requirements, the changed sections of the specification, the integration
notes and the interface, the two RTL patches and the ECO scripts were given to
one further reviewer. The reviewer worked a functional read and a ``clk_ch``
capture through the bypass, shift with the banks enabled by chain data, the
new fanout of ``test_mode`` in each mode, the reset release and the timing into
and out of the engine-stage copies at SS and FF, their scan treatment and the
ECO's own stages. The timing figures come from the patch stage of a trial ECO
on the top of run 19, timed with placement parasitics, and are estimates. The
findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-47
     - Copies 1 to 7 take their D input from the net that fed copy 0, so the
       INVx1 behind ``reset_stage1``, and the one behind ``hold_stage1``, now
       drives eight D pins across the spine and both engine rows. On the patch
       stage it carries 94.3 fF against the cell's limit of 46.08 fF, the slew
       at the far copies reaches 1583 ps against 320 ps at SS, and the setup
       into ``engine_ch_reset[6]`` keeps +7.4 ps. The ECO's repair cannot mend
       it. Copy 0 is a release 1.1 cell and is marked don't-touch, so
       ``repair_design`` stops with RSZ-3006, since it cannot put a buffer
       ahead of copy 0's D pin.
     - serious
     - Copies 1 to 7 of each signal take their D input from a new buffer
       beside copy 0 on the stage-1 net, so the release 1.1 inverter gains
       one load and copy 0 is not touched. The ECO's first repair session
       buffers the new net across the spine, since its driver is a cell of
       the ECO. Section 11.3 counts both. With the net buffered in a trial,
       the setup into every copy is at least +582 ps at SS.
     - The ECO's repair logs, which must end without an RSZ error, and the
       ECO top's sign-off ``electrical`` and ``slack`` at SS and FF.
   * - DR-48
     - The 32 select cells hang on the net of the ``test_mode`` port buffer
       (BUFx8), which grows from 6 to 38 loads and 121 fF over a box of
       325 um by 59 um. At SS its slew reaches 605 ps at the select pins of
       the top's clock muxes and 761 ps at the farthest select cells, and
       each select inverter (INVx3) gives 333 ps to 353 ps at its 60 AO22
       pins, against the limit of 320 ps. The top of run 19 has no
       violation on the same parasitics. ``test_mode`` is a constant in both
       constraint files that the ECO's repair reads, and a trial
       ``repair_design`` left every one of these pins as it was, even with
       the release 1.1 cells free. No sign-off mode times a path from
       ``test_mode``, so its functional input budget of 0.333 ns constrains
       nothing, as before.
     - serious
     - The select cells hang on a new buffer beside the port buffer, so the
       release 1.1 net gains one load. The ECO's first repair session runs
       with the flow constraints, which leave ``test_mode`` free as the
       release 1.1 flow did, so that ``repair_design`` sees the slew of the
       new branch and buffers it. Those constraints time the new paths to
       ``sample_data`` with +503 ps of setup at SS on the patch stage.
     - Sign-off ``electrical`` of the ECO top at SS, TT and FF.
   * - DR-49
     - Equivalence and the RTL check compare the ECO's netlist with
       ``test_mode`` held at 0, as the top's configuration holds it for the
       inserted scan, and every bench and gate-level run keeps it at 0. None
       of them sees the write data half of the bypass. A bypass gate wired to
       another write data bit, or to another input buffer, passes all of
       them, and a mutant that replaces ``write_data`` in the bypass survives
       the bench. ``make signoff`` calls ``capture-sim`` and
       ``capture-sim-top``, which no makefile defines at this commit.
     - minor
     - A capture simulation of the ECO's netlist loads known words, gives one
       ``clk_ch`` capture in each reader state (``FORM_FIRST``,
       ``FORM_SPLIT`` and ``FORM_LAST``) and compares ``sample_data`` and
       ``carry_q`` with the write data bits that section 7.4 names. An
       unknown bit fails it. It must be seen to fail on a copy of the netlist
       with two bypass inputs swapped.
     - That capture simulation in ``make signoff``, and its broken copy.
   * - DR-50
     - The ECO tells its own cells from those of release 1.1 by the prefix
       ``eco_``. The top of run 19 already holds 51 cells with that prefix
       from its routed repair (45 ``eco_slew_6_route_*``, 5 clock buffers
       ``eco_clock_6_route_*`` and one ``eco_slew_6_eco_4_*``), so
       ``repair.tcl`` leaves them free to be sized and moved, and
       ``final.tcl`` takes them as new. All four repair rounds also take the
       tag ``r1``, and the rename is not checked. The resizer numbers new
       cells from 1 in every session and takes the first free name, and
       ``hold1`` is free in the released top. When both FF rounds add a hold
       buffer, each names its first one ``hold1``, so the second rename
       fails, that buffer keeps its name, and ``final.tcl`` puts a release
       1.1 filler back over it.
     - minor
     - The ECO's cells take the prefix ``eco12_``, which release 1.1 never
       used, so its ``eco_`` cells are kept as they are. Each repair session
       puts its own stage name after the prefix of the cells that it adds,
       and a failed rename stops the stage.
     - Sign-off ``frozen`` of the ECO top against the top of run 19, and
       ``check_placement`` in the ECO's final stage.
   * - DR-51
     - The stitching puts each copy at the link of chain 32 where it adds the
       least wire, but at the first link it counts only the wire to the next
       flop and leaves out the wire from ``scan_in[32]``. The copy
       ``engine_divider_hold[1]`` beside engine 1 therefore became the first
       flop of the chain, 169 um west and 111 um north of the port pin, in
       place of copy 0, 9 um and 134 um from it. The port's hold buffer then
       drives 36.6 fF with 434 ps of slew at that scan input at SS, and the
       port path ends at a copy clocked through its delay branch. The
       integration notes (section 6.2) say that each copy sits at the link
       nearest to it.
     - minor
     - At the first link the cost adds the wire from the port to the copy and
       takes off the wire from the port to the old first flop, as at every
       other link.
     - The ECO's patch log, which lists the link of each copy, the scan shift
       simulation of the ECO top, and its sign-off ``electrical``.
   * - DR-52
     - Section 11.4 says that the copies launch close to copy 0 at every
       corner, because the branch and the engine's own tree are built from
       the same buffers. The branch is of BUFx2_ASAP7_75t_R, and the engine's
       delay chain of SLVT buffers (section 6.4). A branch stage takes 22 ps
       to 26 ps at SS with the derates, and the last, which drives both
       copies, 29 ps to 34 ps, so 12 stages take 317 ps and 13 take 344 ps.
       With the engine pin arrivals of run 19 the copies are clocked 14 ps to
       31 ps after copy 0 at SS, and 28 ps to 42 ps after it at FF. The branch
       slows by 2.0 times from FF to SS and the engine's chain by 1.7 times.
       The copies follow copy 0 because its own padding is a chain of 15 of
       the same RVT buffers.
     - minor
     - The section gives these arrivals and their reason. The layout needs
       no change, since every pair stays within the 100 ps target and the
       hold into the engine pins keeps at least +60 ps at FF.
     - The skew script over exchanging register pairs on the ECO top, with
       each copy paired with ``reset_stage1``, ``hold_stage1`` and its
       engine's port registers.
   * - DR-53
     - Section 11.3 allows at most 5 removed cells, and the patch removes one
       buffer (``place7420``). The new cells of the patch stage also cover
       9,684 sites that release 1.1 had filled, so ``final.tcl`` leaves out
       5,185 of its 1,095,090 fillers, and the repair's buffers displace
       more. The plan counts none of them.
     - minor
     - Section 11.3 gives the fillers that the new cells displace, and the
       ECO's frozen table names them with that reason.
     - Sign-off ``frozen`` of the ECO top, whose removed-cell figure is
       compared with section 11.3.

The other cases showed no fault. They are listed below with their figures
from the same trial.

=====================================  ================================================================
Case                                   Result
=====================================  ================================================================
Functional read through the bypass     The macro read paths lose 42 ps of setup at SS (AO22x1 35 ps),
                                       from 1638 ps to 1596 ps, and gain 31 ps of hold. The top's
                                       worst functional paths pass no bank and move by 1.5 ps at most.
Capture through the bypass             ``sample_data`` and ``carry_q`` load bits of the write data in
                                       every reader state, and these come from ``ingest`` registers.
                                       The macros drive nothing else, and bits 63 to 60 have no load.
Shift with the banks enabled           Every scan flop takes its scan input, so no macro output reaches
                                       a chain. The write data pins lose 10 ps of setup at SS and gain
                                       4 ps of hold at FF. The new paths through the bypass keep at
                                       least +80.6 ps of hold at FF in the test modes.
Reset release and divider start        Every stage is one ``clk_ch`` cycle. From the copies to the
                                       engine pins setup keeps at least +648 ps at SS and hold +60 ps
                                       at FF, so all nine dividers start on one edge once DR-47 is fixed.
Scan treatment and counts              Each copy takes ``scan_en`` from a nearby top flop, chain 32
                                       holds 50 flops, and the links between copies keep at least
                                       +17 ps of hold at FF. The patch adds 1,106 cells with 86 branch
                                       buffers, as section 11.3 plans.
Engine pin arrivals                    The first buffer of each branch moves the pins of engines 1 to 7
                                       by 1.4 ps to 1.6 ps.
=====================================  ================================================================

8 Status
--------

The top testbench passes all twelve runs, gate simulation passes at both
levels, the four-state reset simulation passes and the divider phase report
passes, each on the revisions named in the run records. The covering scripts
of the remaining findings have now run on the final databases of runs 14
(engine) and 15 (top), with the outcomes below.

=======  ===================================================================
Finding  Outcome
=======  ===================================================================
DR-9     The scan shift simulation flushes all 8 engine chains, with one
         engine idle and one disabled, and all 37 chains of the top with
         engine 5 disabled. With the gates' test enables tied low in a copy
         of the netlist the gated chains fail, so the simulation sees the
         fault.
DR-11    Hold-buffer area is 4.33% of the top's cell area. The bank clock
         pins lead the ``clk_d2`` registers by 70.4 ps at SS after
         extraction, within 60 ps to 100 ps (run 15).
DR-12    The engine's port, reset and enable registers now hang from a chain
         at the leaves' mean, so the pairs from the free root to the branches
         read +15.3 ps on ``clk_ch`` and -6.1 ps and +21.9 ps to the divided
         resets, and engine hold passes at FF (run 14).
DR-19    From the top's ``clk_ch`` pin the engine flops are reached in 560.8
         ps and the divided flops in 568.8 ps, within 595 ps and 714 ps. The
         engine's views are written without a driving cell on the clock port.
         Flat timing between registers passes in both modes at SS and FF
         (runs 14 and 15).
DR-20    The sign-off checks ``macros`` and ``routing`` pass at the top.
DR-22    The top's sign-off ``ir`` ran with each engine as one load node. The
         top's own drop is 1.14% on VDD and 1.54% on VSS, within its 2% share,
         and the drop summed over the levels is 1.359% and 1.316% (runs 14
         and 15).
DR-25    The engine has one view for each mode and corner, but the sign-off
         command reads one Liberty view per corner for a hardened block, so
         the top's flow and its sign-off in the shift mode time the engine
         boundary with the functional engine views. The check that covers the
         boundary in the shift mode is the flat timing script, which reads
         both levels' netlists and SPEF and times both modes at SS and FF.
         The top's constraints take the early clock-to-output as 0.82 of the
         view's latest, and the engine's view stage checks every output
         against that share in all five views it writes.
=======  ===================================================================
