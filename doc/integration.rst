CEANOTHUS-DET integration notes
===============================

1 Design
--------

CEANOTHUS-DET (``ceanothus_det``) is handed to chip integration as one
hardened macro in ASAP7. It contains eight instances of the detector engine
(``det_engine``), which is hardened once, and sixteen register-file macros
(``fakeregfile_128x64``) that buffer the incoming sample pairs. Sample pairs
enter at the west edge and LLR pairs leave at the east edge, the APB port is
on the north edge, and the formatter's write bus passes from the north edge to
the south edge. The block takes three clocks, ``clk_ch`` at 900 MHz,
``clk_wr`` at 600 MHz and ``pclk`` at 100 MHz, and divides ``clk_ch`` by two
and four itself. Its function, clocking and registers are given in the
specification and the interface description.

The figures below describe release 1.2, whose two levels are laid out from
the RTL (specification, section 11). The engine is run 23 and the top is run
24, built on the views of run 23. Both levels give SIGNOFF PASS in the
functional, shift and capture modes. Timing is at SS (0.63 V, 100 C) with 5%
OCV unless another corner is named.

2 Outline and pins
------------------

2.1 Outline
^^^^^^^^^^^

The outlines of both levels are listed below (runs 23 and 24, final
databases).

=======  =======================  ==========  ==================  ==================================
Level    Die                      Signals     Supply              Supply pins
=======  =======================  ==========  ==================  ==================================
top      451.656 um by 282.15 um  M2 to M7    M1, M2, M5 to M9    bump pins on M9 (section 5.2)
engine   100.44 um by 100.44 um   M2 to M6    M1, M2, M5, M6      M6 straps, 19 for each rail
=======  =======================  ==========  ==================  ==================================

The top's outline is 1.60 to 1. Its engines stand in two rows of four. The
north row is placed in R0 at y = 174.42 um and the south row mirrored about
the x axis (MX) at y = 7.29 um, in columns at x = 7.776, 119.664, 231.552 and
343.44 um, so that the pin edge of every engine faces the spine between the
rows (y = 107.73 um to 174.42 um). Engine ``2c`` is the north engine and
engine ``2c+1`` the south engine of column ``c``. The channels between
engines are 11.448 um wide. The sixteen register-file macros stand in the
spine, four in each column.

The block offers no routing channel to the chip. Its signals use M2 to M7
over the whole die, with the write bus on M7 across both engine rows, and M7
to M9 carry the supply grid over the whole die.

2.2 Top pins
^^^^^^^^^^^^

The top has 1,388 signal pins, 325 on the west edge, 389 on the east edge,
340 on the north edge and 334 on the south edge. The top's pin order file
lists every pin of each edge in order with its layer, pitch and offset. The
groups are summarized below, with positions of pin centres measured from the
die's south-west corner (run 24, final database). Every pin is 0.5 um deep,
0.024 um wide on M4 and M5 and 0.032 um wide on M7.

=====  =====  ==========  =======================  ==============================================================
Edge   Layer  Pitch       Span                     Pins in order
=====  =====  ==========  =======================  ==============================================================
west   M4     0.192 um    y = 109.980 to 172.188   ``ingest_valid``, ``ingest_ready``, ``ingest_data[319]`` to
                                                   ``[0]``, ``ingest_start``, ``ingest_end``, ``phase_west``,
                                                   south to north
east   M4     0.192 um    y = 103.836 to 178.332   ``llr_valid``, ``llr_ready``, ``llr_data[383]`` to ``[0]``,
                                                   ``llr_start``, ``llr_end``, ``phase_east``, south to north
north  M7     1.664 to    x = 8.656 to 445.136     ``write_bus_in[0]`` to ``[255]``, west to east
              1.728 um
north  M5     0.096 um    x = 221.820 to 229.788   ``paddr[11:0]``, ``pwdata[31:16]``, ``psel``, ``penable``,
                                                   ``presetn``, ``pclk``, ``clk_wr``, ``pwrite``,
                                                   ``pwdata[15:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``,
                                                   west to east
south  M7     1.664 to    x = 8.656 to 445.136     ``write_bus_out[0]`` to ``[255]``, each bit directly below
              1.728 um                             the same bit of ``write_bus_in``
south  M5     0.096 um    x = 225.180 to 226.428   ``scan_in[36:32]``, ``scan_en``, ``rst_n``, ``clk_ch``,
                                                   ``test_mode``, ``scan_out[32:36]``, west to east
south  M5     0.192 um    four groups, under       ``scan_in[8c]`` to ``[8c+7]``, then ``scan_out[8c]`` to
                          engine columns 0 to 3    ``[8c+7]``, west to east, for column ``c``
=====  =====  ==========  =======================  ==============================================================

The west and east groups are centred on y = 141.084 um, 0.009 um north of
the spine's centre line (y = 141.075 um). The APB and south control groups
are centred on x = 225.804 um, 0.024 um west of the middle channel's centre
(x = 225.828 um), and the chain groups of columns 0 to 3 on x = 57.996,
169.884, 281.772 and 393.660 um, each at the ``clk_ch`` pin of its column's
engines. The write bus pins sit on M7 tracks, so their pitch varies by one
track around its mean of 1.712 um.

2.3 Engine pins
^^^^^^^^^^^^^^^

Every signal pin of the engine lies on its south edge in R0, which faces the
spine at both rows. The pins are on M5, 0.024 um by 0.192 um. ``clk_ch`` sits
at x = 50.220 um, the middle of the edge. The engine's pin order file lists
them all, and the groups are listed below from west to east (run 23,
abstract).

========  ==========  ===========  ==============================================================
Half      Pitch       Span         Pins in order
========  ==========  ===========  ==============================================================
west      0.336 to    x = 2.652    ``sample_data[0:39]``, ``sample_valid``, ``sample_start``,
          0.384 um    to 49.836    ``sample_end``, ``cfg_*``, ``scan_in[0:3]``, ``scan_en``,
                                   ``test_mode``, ``run``, ``divider_hold``, ``ch_reset``
middle                x = 50.220   ``clk_ch``
east      0.624 to    x = 50.892   ``running``, ``scan_out[0:3]``, ``status_*``, ``llr_valid``,
          0.672 um    to 97.740    ``llr_start``, ``llr_end``, ``llr_data[0:47]``
========  ==========  ===========  ==============================================================

3 Clocks
--------

3.1 Clock pins
^^^^^^^^^^^^^^

The three clock pins of the top are listed below (run 24, final database).
``clk_d2`` and ``clk_d4`` are made inside the block and leave it only as the
phase outputs (section 3.4).

==========  ======  =====  =============  ========  ===========================================
Clock       Edge    Layer  Position       Period    Reaches
==========  ======  =====  =============  ========  ===========================================
``clk_ch``  south   M5     x = 225.852    1111 ps   top divider, top registers, eight engines
``clk_wr``  north   M5     x = 224.892    1666 ps   the two write bus stages only
``pclk``    north   M5     x = 224.796    10000 ps  APB registers and synchronizers
==========  ======  =====  =============  ========  ===========================================

The ``clk_ch`` tree climbs the middle channel from the south pin to the
spine's centre and runs as a balanced trunk to the eight engine pins. The
engine pins are reached at 264.7 to 286.1 ps (mean 274.9 ps) at SS and at
169.0 to 184.0 ps (mean 176.0 ps) at FF (run 24, flow clock report on the
extracted layout). The budget of this segment is given in the
specification, section 6.4.

3.2 Insertion delay
^^^^^^^^^^^^^^^^^^^

The insertion delay from each clock pin of the top to the registers is
listed below for the functional mode, as minimum, mean and maximum over the
registers in ps. It is the late arrival of the active edge with the
constraints' 5% late derate. Divider flops and clock gates belong to the
tree and the register-file macros have their own target, so none of them is
counted. For the top's registers both columns equal the flow's clock report
of run 24. For the engine flops they come from the project's flat timing
session on both levels' netlists and SPEF (runs 23 and 24), the session that
``make measure-insertion`` judges at SS, run here at SS and at FF. TT was not
measured on runs 23 and 24.
The top's Liberty models in the hand-off carry clock tree path arcs
measured without OCV derate from an ideal edge at the port, for the chip's
timing to use under its own derates, while the table gives the late arrival
with the 5% late derate, against which the specification's targets are
judged.

=============  ==========  =========  =====================  =====================
Registers      Clock       Count      SS                     FF
=============  ==========  =========  =====================  =====================
top            ``clk_ch``  48         535.0 / 553.8 / 604.1  293.2 / 308.1 / 343.8
top            ``clk_d2``  1,571      482.9 / 521.2 / 566.7  286.3 / 319.1 / 363.9
top            ``clk_d4``  1,556      488.7 / 508.9 / 538.7  305.0 / 322.9 / 344.4
top            ``clk_wr``  512        243.0 / 267.4 / 290.1  153.1 / 177.0 / 199.2
top            ``pclk``    373        173.2 / 186.0 / 201.1  101.2 / 115.1 / 131.0
engine flops   ``clk_ch``  14,224     493.2 / 514.9 / 546.7  310.6 / 326.6 / 344.3
engine flops   ``clk_d2``  352        502.6 / 513.4 / 525.4  310.8 / 318.4 / 327.4
engine flops   ``clk_d4``  2,912      502.4 / 521.2 / 540.5  313.9 / 329.2 / 345.0
=============  ==========  =========  =====================  =====================

The top's ``clk_ch`` registers include the fourteen engine-stage copies of
``ch_reset`` and ``divider_hold`` (specification, section 7.1).

The targets of 595 ps on ``clk_ch`` and 714 ps on the divided clocks hold at
SS at the latest engine flop. In the shift and capture modes the test muxes
pass ``clk_ch`` to the divided branches behind delay buffers that match the
divider path, so the divided registers keep about the same insertion in every
mode (specification, section 6.4).

3.3 Clock arrival at the ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. The sign-off constraints pick, for each
clock, the register whose arrival is nearest that mean as the reference of
the port delays. The reference arrivals are listed below in ps from the
clock's pin (run 24, sign-off timing). The arrival is the mean of the early
and the late arrival.

================  ==========  ======  ======  ======
Mode              Clock       SS      TT      FF
================  ==========  ======  ======  ======
func              ``clk_ch``  500.3   360.8   280.0
func              ``clk_d2``  481.9   362.9   296.5
func              ``clk_d4``  471.5   361.9   300.5
shift, capture    ``clk_ch``  489.0   370.4   303.1
all               ``clk_wr``  249.7   194.3   165.5
all               ``pclk``    172.2   129.1   107.1
================  ==========  ======  ======  ======

The capture mode has the clock network of the shift mode, since the two
differ only in ``scan_en``, which reaches no clock pin, and the sign-off
gives it the same reference arrivals at every corner.

The chip's tree must therefore clock each neighbour's port registers at
the same time as the block's reference register, which is the arrival at the
block's clock pin plus the reference arrival above. The port budgets of the interface description (section 2)
assume no skew there. A neighbour's clock that arrives late takes setup
slack from the block's input paths and hold slack from its output paths, and
one that arrives early does the opposite. The worst slack of each
interface, which is the most skew that the chip can add there before a path
of the block fails, was not measured on runs 23 and 24. Every port path
keeps at least the block's worst slack over SS, TT and FF in the functional
mode, +75.3 ps of setup at SS and +8.0 ps of hold at FF (run 24, sign-off).
The chip's tree should therefore hold each neighbour within 8.0 ps of the
block's reference until the interfaces are measured.

3.4 Phase outputs
^^^^^^^^^^^^^^^^^

Neither divided clock leaves the block. A neighbour on the west or the east
port divides its own ``clk_ch`` and aligns its dividers to ``phase_west`` or
``phase_east``. Each pin sits at the north end of its edge's group and is
driven by a ``clk_ch`` register of its own. It is 1 for exactly one ``clk_ch``
cycle in four, the cycle that ends with a common rising edge of ``clk_d2``
and ``clk_d4``, and 0 while the dividers are held. In the shift and capture
modes its register is a scan flop like any other, so the pin shows scan data.
The neighbour's ``clk_d4`` must rise on the ``clk_ch`` edge that ends that
cycle, and its ``clk_d2`` on that edge and on the second edge after it
(interface, section 3.3). The output budget is in the interface description,
section 2.

4 Reset
-------

Every reset inside the block is synchronous, so each clock must run while
its reset is asserted. The resets and their minimum lengths are listed
below.

===========  ================  ===================  ==================================================
Reset        Clock that runs   Minimum length       Clears
===========  ================  ===================  ==================================================
``rst_n``    ``clk_ch``        4 ``clk_ch`` cycles  ``clk_ch``, ``clk_d2`` and ``clk_d4`` domains, all
                               (4.44 ns)            eight engines, the input buffers and the LLR collection
``presetn``  ``pclk``          4 ``pclk`` cycles    APB registers and both halves of the configuration
                               (40 ns)              handshake
none         ``clk_wr``        n/a                  the two write bus stages hold no state beyond
                                                    their data and have no reset
===========  ================  ===================  ==================================================

``rst_n`` and ``presetn`` are asynchronous and each enters a two-flop
synchronizer on its own clock. Once the synchronized ``rst_n`` is seen, the
top runs its reset sequence to the end, even if ``rst_n`` rises earlier. The
sequence first clears the ports while the divided clocks still run, then
holds all nine dividers at zero, starts them on one ``clk_ch`` edge, and
releases the channel resets on a common rising edge of ``clk_d2`` and
``clk_d4`` (specification, section 7.1). Counting the first ``clk_ch`` edge
after ``rst_n`` falls as edge 1, ``ingest_ready`` is 0 at every edge from edge
8 and ``llr_valid`` at every edge from edge 10. ``ingest_ready`` stays 0 until
the sequence and the configuration transfer that follows it are complete.
``pready`` is 0 while the APB domain is in reset.

The resets may be asserted alone or together, and the outcome of each is
given in the specification, sections 7.1 and 7.2. After power-up,
``llr_valid`` is undefined until the first reset sequence has ended, so the
decoder at the east port must ignore it until then. After any scan shift or
capture the dividers and every register hold scan data, and both resets must
be applied before functional operation.

5 Supplies
----------

5.1 Grid
^^^^^^^^

The block has one supply, VDD (0.63 V at the SS corner), and one ground,
VSS. The top's grid is listed below. Each row gives one strap of each rail
per pitch (run 24, final database).

======  ==========  ========  ========  ====================================================
Layer   Direction   Width     Pitch     Role
======  ==========  ========  ========  ====================================================
M1, M2  horizontal  0.018 um  row       rails of the top's own rows
M5      vertical    0.12 um   5.4 um    the top's rows, stopping at the engines
M6      horizontal  0.288 um  5.4 um    the top's rows, stopping at the engines
M7      vertical    0.544 um  10.8 um   whole die, joined to the engines' M6 straps
M8      horizontal  1.6 um    4.5 um    whole die, carries the macros' current to M9
M9      vertical    1.6 um    50 um     whole die, the two rails 25 um apart, bump pins
======  ==========  ========  ========  ====================================================

Each engine's own grid has rails on M1 and M2, M5 straps and M6 straps every
5.4 um, and its M6 straps are its supply pins. Each register-file macro has
a denser grid of its own on M5 to M7 that climbs to the top's M8.

5.2 Bumps
^^^^^^^^^

The block is fed only at bump pins on its M9 straps. Each rail has 45 pins,
1.6 um by 16 um, in nine columns and five rows (run 24, final database). The
VDD columns stand at x = 50, 100, and so on to 400 um and at x = 449.888 um,
where the strap and its pins are 1.376 um wide. The VSS columns stand at
x = 25, 75, and so on to 425 um. The rows stand at y = 41.075, 91.075,
141.075, 191.075 and 241.075 um, the middle row on the spine's centre line, where the register-file macros
draw most of the top's own current. The bump pitch is 50 um for each rail.
The sign-off IR-drop run takes every bump pin as an ideal source.

5.3 Current
^^^^^^^^^^^

The current per rail at SS under the sustained workload of the testbench
(``test=workload``) is listed below (run 24, sign-off power, with each
engine's power from run 23, sign-off power). VDD and VSS carry the same
current.

=======================  ======  ============  ========  =============
Load                     Count   Power each    Power     Current
=======================  ======  ============  ========  =============
engines                  8       13.39 mW      107.1 mW  170.0 mA
register-file macros     16      5.55 mW       88.8 mW   141.0 mA
top standard cells                             7.7 mW    12.1 mA
total                                          203.6 mW  323.1 mA
=======================  ======  ============  ========  =============

A macro counts the 2.55 mW of its typical-only model and the 3 mW for each
SRAM macro that the specification adds, so the macro rows are estimates. The
mean current is 7.2 mA per bump pin. The highest current in any one segment
of the solved grid is 2.79 mA on VDD and 2.25 mA on VSS (run 24, sign-off
IR-drop run). The sign-off command does not judge current density.

5.4 IR drop
^^^^^^^^^^^

The static IR drop is split as 1% for the engine and 2% for the top, 3% per
rail in all, and is listed below.

===================  =======  ========================  ========================  ======================================
Level                Share    VDD                       VSS                       Run
===================  =======  ========================  ========================  ======================================
engine               1%       0.29%                     0.27%                     run 23, sign-off
top                  2%       1.40%                     1.00%                     run 24, sign-off
summed at engines    3%       1.332% (``u_engine_5``)   1.244% (``u_engine_3``)   ``make measure-ir-drop``, runs 23, 24
===================  =======  ========================  ========================  ======================================

The 3% is counted from the bump pins, which the sign-off run holds at
exactly 0.63 V and 0 V. The drop in the package and in the chip's grid ahead
of the bumps is the chip's share and is not part of it. Inside the block the
worst drop is 1.40% (8.8 mV on VDD, in the spine), so 1.60% of the block's 3%
is not used.

6 Scan
------

6.1 Shift mode
^^^^^^^^^^^^^^

Every flip-flop of both levels is a scan flip-flop. In the shift mode
``test_mode`` and ``scan_en`` are held at 1 and one 100 MHz test clock drives
``clk_ch``, ``clk_wr`` and ``pclk``. ``test_mode`` makes the clock muxes
pass ``clk_ch`` to the divided branches, so the dividers reach no clock pin,
and it opens every engine clock gate, so shifting does not depend on which
engines are enabled.

The tester changes every input from 600 ps to 3100 ps after the test clock
edge at the port's own clock pin, and strobes every output from 7500 ps to
10000 ps after it, in every shift and capture cycle. These windows follow
from the port budget of the interface description (section 2), which counts
from the clock's arrival at the registers and not from the pin
(specification, section 7.4). A bit forced in cycle ``t`` leaves a chain of
``n`` flops in the strobe window of cycle ``t + n``. The scan shift
simulation (section 6.2) runs the netlists without delays. It changes
``scan_in`` a quarter period after the rising edge and samples ``scan_out``
at the falling edge, so it checks the order of the bits but does not model
the tester's times.

A scan pattern is loaded in the shift mode, captured in the capture mode
(section 6.3) and unloaded in the shift mode while the next pattern is
loaded. No test at speed is defined.

6.2 Chains
^^^^^^^^^^

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The 37 chains of
the block are listed below, with engine ``e`` taking bits ``4e`` to
``4e+3`` (runs 23 and 24, flow scan reports).

==================  =========================================================  ======
Bit                 Chain                                                      Flops
==================  =========================================================  ======
``4e``              engine ``e``, free ``clk_ch`` (dividers, port, reset and   8
                    enable registers)
``4e+1``            engine ``e``, gated ``clk_ch``                             1,772
``4e+2``            engine ``e``, ``clk_d2``                                   44
``4e+3``            engine ``e``, ``clk_d4``                                   364
32                  top, ``clk_ch``, with the top's divider and the            50
                    engine-stage copies
33                  top, ``clk_d2``                                            1,571
34                  top, ``clk_d4``                                            1,556
35                  top, ``clk_wr``                                            512
36                  top, ``pclk``                                              373
==================  =========================================================  ======

The block holds 21,566 scan flops, 2,188 in each engine and 4,062 in the
top. The longest chain has 1,772 flops, so one load takes 1,772 shift cycles,
17.72 us at 100 MHz. The order of the flops inside a chain follows placement
and is given only by the netlist. The scan shift simulation flushes all 8
chains of the routed engine (``make scan-sim``, run 23) and all 37 chains of
the routed top with engine 5 disabled and the others idle
(``make scan-sim-top``, run 24).

6.3 Capture mode
^^^^^^^^^^^^^^^^

A capture follows the procedure of the specification, section 7.4.
``test_mode`` stays 1 from before the first shift cycle until after the last
unload cycle, and ``rst_n`` and ``presetn`` are held at 1 throughout shift
and capture. After the last unload cycle the three test clocks are stopped
low before ``test_mode`` falls, and both resets are then applied for their
minimum lengths before any transfer. ``scan_en`` falls to 0 in a test cycle
in which no test clock pulses, one cycle ahead of the capture pulse, and
rises again in a cycle without a pulse after it. The flow times its tree
within one period of each clock that it reaches, so it settles within that
cycle. In the capture cycle exactly one of ``clk_ch``, ``clk_wr`` and
``pclk`` gives one pulse, and the other two stay low. The ports keep the
budget and the tester windows of the shift mode (section 6.1), each against
its own test clock.

The three kinds of capture cycle are listed below with the chains whose flops
they can change (section 6.2).

==========  ==========  ======  ==========================================================
Pulse       Chains      Flops   Registers
==========  ==========  ======  ==========================================================
``clk_ch``  0 to 34     20,681  every engine register and the top's ``clk_ch``, ``clk_d2``
                                and ``clk_d4`` registers. A register-file macro can take
                                a write.
``clk_wr``  35          512     the two write bus stages
``pclk``    36          373     the APB registers, the ``pclk`` half of both handshakes
                                and the ``presetn`` synchronizer
==========  ==========  ======  ==========================================================

Within one test clock every path is timed in full. Between two test clocks
the setup check stays at 10 ns and the hold check is dropped (section 7.2,
row 9), because no capture pulses two clocks. The only such paths run
between ``pclk`` and ``clk_ch``: the configuration and status handshakes and
the APB reset's synchronizer on the ``clk_d4`` side. No functional path joins
``clk_wr`` to another clock. Patterns that need two test clocks in one
capture are not supported.

The capture mode's slack at both levels, in ps with extracted parasitics and
5% OCV, is listed below (runs 23 and 24, sign-off). It equals the shift
mode's at every corner, because the two modes time the same paths (section
7.1).

==========  ========  ========  ========  =======  =======  =======
Level       Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
==========  ========  ========  ========  =======  =======  =======
engine      +6409.1   +6508.6   +6545.4   +17.6    +10.7    +6.0
top         +481.1    +643.4    +735.2    +8.3     +8.3     +7.3
==========  ========  ========  ========  =======  =======  =======

Between registers, the flat timing across both levels in the capture mode
gives setup +8417.9 ps and hold +21.5 ps at SS and hold +6.0 ps at FF
(``make measure``, runs 23 and 24).

The register-file macros are clocked by every ``clk_ch`` pulse in both test
modes and are not scanned. In shift their enables follow the chain data, so
their contents are unknown to pattern generation. Each bank passes its own
write data to its read data while ``test_mode`` is 1
(specification, section 7.4). In a ``clk_ch`` capture the input buffers'
``sample_data`` and ``carry_q`` registers, when they load, therefore load
the write data at their bank's pins, which the loaded pattern sets through
``ingest``. The bank select ``bank_q`` has no effect, since both banks of an
input buffer see the same write data. These registers need no mask.

The macros can still take writes in both test modes, their contents stay
unknown, and they are not tested. Their enables and addresses reach only the
macros and are not observed. After a test both resets are needed before
functional operation (section 4).

7 Constraints
-------------

7.1 Modes
^^^^^^^^^

The three modes are listed below, each with its own constraints file at the
top. The functional file reads the file that it shares with the flow. The clock uncertainties are those of
the specification, section 6.1, and the port budgets those of the interface,
section 2.

=======  ==============================  =====================================================  ===========================
Mode     File                            Clocks                                                 Case analysis
=======  ==============================  =====================================================  ===========================
func     ``ceanothus_det_func.sdc``      ``clk_ch`` 1111 ps, ``clk_d2`` 2222 ps, ``clk_d4``     ``test_mode`` 0,
                                         4444 ps, ``clk_wr`` 1666 ps, ``pclk`` 10000 ps         ``scan_en`` 0
shift    ``ceanothus_det_shift.sdc``     ``clk_ch``, ``clk_wr`` and ``pclk`` at 10000 ps, all   ``test_mode`` 1,
                                         timed as one test clock                                ``scan_en`` 1
capture  ``ceanothus_det_capture.sdc``   ``clk_ch``, ``clk_wr`` and ``pclk`` at 10000 ps,       ``test_mode`` 1,
                                         timed as synchronous clocks, one pulsed in a capture   ``scan_en`` 0
=======  ==============================  =====================================================  ===========================

The bank bypass and the engine-stage copies add no constraint or exception.
The functional file holds ``test_mode`` at 0, so the bypass adds only one
gate to each macro read path there, and the paths from the write data
through the bypass are timed in the shift and capture modes at 10 ns.

The engine has a file for each mode as well. Its capture file
(``det_engine_capture.sdc``) has the one test clock ``clk_ch`` at 10000 ps,
the same case analysis as the top's and no exception.

OpenSTA times the setup and hold checks of a scan flop's D and SI inputs
whatever ``scan_en`` holds. The capture
and shift files differ only in the value of ``scan_en``, so the two modes
time the same paths and give the same slack at every corner, as the
sign-off of runs 23 and 24 shows at both levels (section 6.3). The
shift-mode sign-off therefore times every capture path as well. The capture
mode adds the procedure of the specification (section
7.4), its own constraints files and its hand-off views.

The flow uses a further file, which leaves ``test_mode`` and ``scan_en`` free
so that the shift paths get their hold repair together with the functional
paths. It is not a mode and is not meant for the chip.

7.2 Exceptions
^^^^^^^^^^^^^^

The exceptions of the top's constraints are listed below with their
reasons. Nothing else is excepted, and no path is declared multicycle.

====  ==============  ===============================================  ==================================================================
No.   Mode            Exception                                        Reason
====  ==============  ===============================================  ==================================================================
1     func            ``clk_d2`` and ``clk_d4`` generated on the       A generated clock on a flop's own output stops the clock tree
                      test mux outputs, not on the divider flops       builder. The rising edges align with ``clk_ch``, so every path
                                                                       among the three clocks stays a single-cycle path.
2     all             derates of 0.90 and 1.10 on the register-file    The macro has a typical view only, so its own delays take 10%
                      macros                                           each way in place of 5%.
3     all             early cell derate of 0.82 on the engine          The engine's view has one clock-to-output table, the latest path
                      instances while they are read as views           with the engine's own late derate. 0.82 of it stands for the
                                                                       earliest arrival. The engine's view stage checks every output
                                                                       against it. The five views of run 23 give at least 0.855, and
                                                                       the constraints file's comment quotes 0.853 from the five views
                                                                       of run 8.
4     all             ``set_max_delay 1111 -ignore_clock_latency``     ``rst_n`` is asynchronous and reaches only the first stage of its
                      and no hold check from ``rst_n``                 synchronizer. The path is bounded by one ``clk_ch`` period, and
                                                                       hold is not checked because the synchronizer samples at any time.
                                                                       The tester holds ``rst_n`` at 1 through shift and capture.
5     all             ``set_max_delay 10000 -ignore_clock_latency``    As for ``rst_n``, with one ``pclk`` period.
                      and no hold check from ``presetn``
6     func            ``set_max_delay 4444 -ignore_clock_latency``     The configuration and status transfers are four-phase handshakes
                      between ``pclk`` and ``clk_d4``, both ways       through synchronizers, and a held word is captured two or more
                                                                       ``clk_d4`` cycles after its request. One ``clk_d4`` period keeps
                                                                       the skew between the held bits below the handshake's own delay.
7     func            no hold check between ``pclk`` and ``clk_d4``,   The first synchronizer stages sample an unrelated clock, and a
                      both ways                                        held word changes only while its request is low. A hold check
                                                                       would buffer every held bit for a race that the handshake never
                                                                       runs. The bounds of row 6 stay.
8     shift           no hold check between ``pclk`` and ``clk_ch``,   In shift every flop takes its scan input and no chain crosses
                      both ways                                        between the two clocks, so these paths are the functional
                                                                       handshake alone, whose hold the handshake keeps as in row 7.
                                                                       The two trees are built apart. In the shift mode the
                                                                       ``clk_d4`` registers, whose branch then carries ``clk_ch``,
                                                                       arrive on average 334.3 ps at SS and 211.9 ps at FF after the
                                                                       ``pclk`` registers (run 24, flow clock report). The constraints
                                                                       file's comment gives about 400 ps. Setup stays timed.
9     capture         no hold check between ``pclk`` and ``clk_ch``,   A capture pulses exactly one test clock, so a path between the
                      both ways                                        two starts at a register that last changed at the final load
                                                                       pulse. Its hold check stands for a capture that pulses both
                                                                       clocks, which the procedure never runs (specification, section
                                                                       7.4). With the trees of row 8 such a capture would fail hold
                                                                       where a ``clk_ch`` register takes data from a ``pclk`` register.
                                                                       Setup stays timed at 10 ns.
====  ==============  ===============================================  ==================================================================

The engine's own constraints add the exceptions below, which are built into
its views.

====  ==============  ===============================================  ==================================================================
No.   Mode            Exception                                        Reason
====  ==============  ===============================================  ==================================================================
10    func            ``clk_d2`` and ``clk_d4`` generated on the       As for row 1.
                      engine's test mux outputs
11    func            0 ps input delay on ``scan_en`` and              ``test_mode`` changes only between tests, and ``scan_en`` only in
                      ``test_mode``                                    a test cycle without a clock pulse, so their trees may take a
                                                                       whole ``clk_ch`` cycle.
12    shift, capture  ``test_mode`` left free while the views are      OpenSTA passes no clock edge through a clock gate whose test
                      written                                          enable is held at 1, so the gated registers would lose their
                                                                       clock. The engine's sign-off holds ``test_mode`` at 1. The
                                                                       capture file carries the same provision, although no capture
                                                                       view is written.
13    func, shift     no driving cell on ``clk_ch`` while the views    The timing model writer adds that driver's delay to every arc.
                      are written
14    all             the two divider flops listed as clock offsets    They make the divided clocks and are part of the tree, 223 ps
                      in the engine's sign-off configuration           ahead of the other free-root registers at SS (run 23, flow
                                                                       clock report). Those registers are clocked near the leaves'
                                                                       mean. The divider flops keep their place in the test modes,
                                                                       where they capture as data.
====  ==============  ===============================================  ==================================================================

The top's sign-off times every mode with the functional engine views,
because the sign-off command takes one Liberty view per corner for a
hardened block, and every mode takes the derate of row 3 from one shared
file. The engine boundary is also judged by the flat timing across both
levels. Between registers in the functional mode it gives setup +3.5 ps and
hold +21.5 ps at SS and hold +5.5 ps at FF (the flat session of section 3.2,
runs 23 and 24). In the shift mode it gives setup +8417.9 ps and hold
+21.5 ps at SS and hold +6.0 ps at FF (``make measure-flat-timing``, runs
23 and 24). Both test modes time the boundary's functional paths (section
7.1), and the capture figures are given in section 6.3.

7.3 Crossings
^^^^^^^^^^^^^

The asynchronous crossings that the sign-off crossing check accepts at the
top are listed below. The engine has none.

=======================================  =============  ===================================================
From                                     Kind           Reason
=======================================  =============  ===================================================
handshake requests and acknowledges      synchronizer   each goes through a two-stage ``sync_cell`` between
                                                        ``pclk`` and ``clk_d4``
``rst_n``                                reset          into its synchronizer on ``clk_ch``
``presetn``                              reset          into its synchronizer on ``pclk``
synchronized APB reset                   reset          reaches the ``clk_d4`` side only through a
                                                        synchronizer of its own
``status_snapshot_q``                    qualified      taken on ``pclk`` only after the synchronized
                                                        status acknowledge
``config_hold_q``                        qualified      taken on ``clk_d4`` only after the synchronized
                                                        configuration request
``config_valid``, inverted               synchronizer   through ``u_sync_config_resend`` into ``pclk``, so
                                                        that the configuration is sent again after a
                                                        reset of the ``clk_d4`` side
=======================================  =============  ===================================================

8 Views
-------

The views handed over are listed below with what each rests on. The file
sizes are given in the release record.

==================  ======  ======================  ==========================================================
View                Level   Modes and corners       Rests on
==================  ======  ======================  ==========================================================
GDS, merged         top     n/a                     the top's final layout with the engine's GDS merged in.
                                                    The kit has no layout for the register-file macro, so
                                                    its 16 instances are empty cells.
netlist             top     with and without        the top's final netlist, with engines and macros as
                            physical cells          instances. The macro's behaviour is the project's own
                                                    two-port model, because the kit's model does not match
                                                    its LEF.
SPEF                top     SS, TT, FF              extraction of the top's wires. ASAP7 has one set of
                                                    extraction rules, so the three files carry the same
                                                    parasitics.
LEF abstract        top     n/a                     the top's final layout, with the bump pins of section 5.2
Liberty             top     func, shift and         the top's final netlist and SPEF with the engine's views,
                            capture at SS, TT       carrying the insertion from ``clk_ch``, ``clk_wr`` and
                            and FF                  ``pclk``. An estimate at SS and FF, as explained below.
SDC                 top     func, shift, capture    the constraints of section 7, written out by the session
                                                    that reads them against the hand-off netlist, with each
                                                    port budget's reference register named. The project's
                                                    own files are in ``constraints/source/`` beside them and
                                                    need the sign-off installation's clock arrival
                                                    procedures.
LEF abstract        engine  n/a                     the engine's final layout
Liberty             engine  func, shift and         the engine's final netlist and SPEF, written without a
                            capture at SS, TT       driving cell on ``clk_ch``
                            and FF
GDS, netlist        engine  n/a                     the engine's final layout
SPEF                engine  SS, TT, FF              extraction of the engine's wires
SDC                 engine  func, shift, capture    the engine's constraints, written out in the same way
                                                    against the engine's netlist, with the project's own
                                                    files in ``constraints/source/``
==================  ======  ======================  ==========================================================

The register-file macro has a typical view only, and no port path of the
top passes through it. The top's port arcs and insertion therefore do not
rest on it. They are valid only while the top's own paths are met, though,
and at SS and FF the paths into and out of the macros are timed with its
typical delays derated by 10%. The top's Liberty views at SS and FF, the
top's power and current per rail (section 5.3), its IR drop (section 5.4)
and the time by which the macros' clock pins run ahead of the ``clk_d2``
registers (63.4 ps at SS, run 24, flow clock report) are therefore
estimates. The engine
contains no macro, and none of its views is an estimate.

9 Open at release
-----------------

Runs 23 and 24 give SIGNOFF PASS at both levels, in the release runs of the
sign-off command (``signoff run --release``) as well. The items below lie
outside the sign-off and are open at release.

* The register-file macro has no layout in the kit and a typical timing view
  only. Its 16 instances in the merged GDS are empty, and their LEF
  obstructions stood in for them in the sign-off checks of run 24. The chip
  must supply the macro's layout, and the estimates of section 8 stand until
  the macro has a view at each corner.
* The constraints handed over name each port budget's reference register,
  the one nearest its clock's mean arrival at SS in the session that writes
  them from the final layout, and it serves every corner. That register is fixed in
  the written file. After any change to the clock trees it may no longer
  sit at the mean, and the port budgets then count from a different time
  until the file is written again from the changed layout.
* A test at speed is not defined. The scan test runs every capture at the
  100 MHz test clock, the chain order is given only by the netlist, and no
  test protocol file is handed over.
* No memory test of the register-file macros is defined. The bank bypass
  makes the write data observable in a scan capture, but the macros
  themselves and their enables and addresses are not observed.
* The hold margins are small. The top keeps +8.0 ps at FF in the functional
  mode, and +7.3 ps at FF and +8.3 ps at SS in the shift and capture modes
  (run 24, sign-off). The engine keeps +4.5 ps at FF in the functional mode
  and +6.0 ps at FF in the shift and capture modes (run 23, sign-off). The
  flat timing across both levels keeps +5.5 ps at FF in the functional mode
  (section 7.2). The hold slack of section 3.3 limits how far the chip may
  skew the neighbours.

* Current density in the grid and at the bump pins is not checked.
