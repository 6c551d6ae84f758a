CEANOTHUS-DET runs
==================

1 Run table
-----------

Every run that reached a stage is listed below, newest last. Timing is at SS,
0.63 V, 100 C with 5% OCV and the specification's uncertainty. Up to run 7 it
is with ideal clocks and placement parasitics. Runs 8 to 15 reached the final
database, and their WNS, TNS and hold are the sign-off command's figures on the
extracted layout, hold being the worst over both modes and all three corners.
Area is standard-cell area.

====  ==========  ==============================  ===========  =========  ==========  ========  ========  =====  ==========
Run   Level       RTL                             Stage        WNS (ps)   TNS (ns)    Hold      Overflow  DRC    Area (um2)
====  ==========  ==============================  ===========  =========  ==========  ========  ========  =====  ==========
1     engine      first datapath, before 7240d9d  placement    -285.2     -155.8      n/a       n/a       n/a    7437
2     engine      7240d9d                         placement    -105.0     -13.1       n/a       n/a       n/a    7003
3     engine      working copy after 7240d9d      placement    -128.0     -38.1       n/a       n/a       n/a    6404
4     top         9c2c9b5, interim engine views   placement    0.0        0.0         +11.5     n/a       n/a    see 3.2
5     engine      7dc4e01                         placement    -98.1      -36.4       n/a       n/a       n/a    6045
6     top         7dc4e01, engine views of run 5  placement    0.0        0.0         +27.0     n/a       n/a    see 3.3
7     engine      d488064 and setup repair        placement    +0.1       0.0         n/a       n/a       n/a    6056
8     engine      c1342fb, engine RTL of run 5    final        -5.8       -0.007      +2.2      0         0      6199
9     top         349b0b8, engine of run 8        final        +47.9      0.0         -40.8     0         0      3426
10    top         4d14136, routed repair          final        +62.9      0.0         +6.4      0         0      3495
11    engine      4dabecf (DR-32), clean clone    final        +4.5       0.0         +6.2      0         0      6193
12    top         d9bf90c, engine of run 11       final        +60.7      0.0         -11.1     0         0      3517
13    top         3c9eb0b, engine of run 11       final        +34.1      0.0         +8.0      0         0      3537
14    engine      4dabecf, tree at c218016        final        +5.6       0.0         +5.8      0         0      6186
15    top         c218016, engine of run 14       final        +88.8      0.0         +8.0      0         0      3472
====  ==========  ==============================  ===========  =========  ==========  ========  ========  =====  ==========

The bench runs are listed below.

====  ========================  ===========  ===========================================
Run   Commit                    Result       Figure
====  ========================  ===========  ===========================================
B1    9c2c9b5 and 7240d9d       11 of 12     ``llr_pairs_per_d2_cycle`` 15.845
B2    2a14b4d                   12 of 12     ``llr_pairs_per_d2_cycle`` 15.845
B3    7dc4e01                   12 of 12     mutants 27 of 30 and 17 of 20 caught
B4    81610ff                   12 of 12     top draw: 27 of 30 and 17 of 20 caught
B5    3bec4fe                   12 of 12     engine draw: 22 of 30 caught, control passed
====  ========================  ===========  ===========================================

2 Engine placement
------------------

2.1 Run 1, configuration and loop paths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first placed engine missed ``clk_ch`` by 285 ps with 1,200 failing
endpoints. The report grouped the misses by unit::

    u_control   u_branch_metric   -285.2   162
    u_control   u_acs             -248.3    35
    u_acs       u_acs             -242.0   189
    u_acs       g_state[2].u_interpolator  -237.3  23

The worst path started at a ``clk_d4`` configuration register and formed the
noiseless samples and their squares in the same ``clk_ch`` cycle as the branch
metric. The ACS loop summed four operands in ripple adders. The noiseless
tables were then registered on ``clk_d4``, and each state's metric was stored
already added to its survivor's next constant, so that every candidate is a
three-operand sum.

2.2 Run 2, after the fix
^^^^^^^^^^^^^^^^^^^^^^^^

With both changes the worst ``clk_ch`` slack rose from -285 ps to -105 ps and
the failing endpoints fell from 1,200 to 486. A new miss of -104 ps appeared on
``clk_d4``, where repair had chained the ``scan_en`` tree 15 buffers deep. The
flow now sets a fanout limit of 24, which keeps that tree at 7 levels.

============================  ========  ========
Figure                        Run 1     Run 2
============================  ========  ========
``clk_ch`` WNS (ps)           -285.2    -105.0
``clk_ch`` TNS (ns)           -155.8    -13.1
failing endpoints             1,200     486
cells after placement         66,942    61,031
============================  ========  ========

Run 3 placed a working copy of the RTL in the middle of the next timing round
and is kept only as a record. Its worst path was the ACS recursion itself
(-128 ps), followed by the configuration path into the candidate sums (-119 ps)
and the ACS select into the survivor update, the soft output and the
interpolators (-114 to -119 ps).

2.3 Run 5, engine timing round
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reader B squares moved into the configuration registers, the branch metric
squares magnitudes, and the soft output decodes its difference patterns once per
position. Synthesis fell from 57,197 to 48,676 cells. The worst slack at
placement improved to -98.1 ps, which still misses the 5% bar of about -55 ps.
The misses now sit on the ACS select and its fanout::

    g_state[2].u_interpolator   u_acs                      -98.1   21
    u_acs                       u_survivor_update          -97.5   80
    u_acs                       u_acs                      -97.3  223
    u_acs                       g_state[0].u_interpolator  -94.3   23
    u_acs                       u_sova                     -92.1   94

The same RTL placed in a scratch copy of the flow gave -68.9 ps, so placement
alone moves this figure by about 30 ps. The products of the survivor's sample
with the targets still fan a target bit out to 16 multipliers in the stage
before ACS, and the select drives about 85 register bits in each state.

============================  ========  ========
Figure                        Run 2     Run 5
============================  ========  ========
``clk_ch`` WNS (ps)           -105.0    -98.1
failing endpoints             486       580
synthesized cells             57,197    48,676
SLVT share at placement       21.8%     23.8%
============================  ========  ========

2.4 Synthesis trials after run 5
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two changes were tried against run 5 in synthesis, both bit exact in the
engine's unit bench and both withdrawn. Moving the square and the four products
into the gain stage cleared the interpolator to ACS path but made the gain stage
the worst path, and the speed script mapped the recursion worse as well.
Registering the error magnitudes one step earlier in the branch metric on top of
that was worse again. The figures are worst slack after synthesis, without
wires.

=====================================  =========  ==============  ==========
RTL                                    Cells      ``clk_ch`` WNS  ACS loop
=====================================  =========  ==============  ==========
run 5 (7dc4e01)                        48,676     0 ps            +83.9 ps
products in the gain stage             48,127     -49.8 ps        -27.7 ps
and error magnitudes one step earlier  47,489     -69.4 ps        -38.2 ps
=====================================  =========  ==============  ==========

The next attempt is to shorten the gain multiply itself, for example with
target multiples registered with the configuration, since the targets change
only between parts.

2.5 Run 7, setup repair at placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The placement stage of runs 1 to 5 ran only electrical repair, and the cells
that the scan stage swaps in were all barred from sizing. Every flop was an
``SDFHx1`` whose ``QN`` drove up to 16 fF at about 200 ps of slew. The stage now
ends with setup repair, in which the resizer may also take ``SDFHx2`` to
``SDFHx4``. Synthesis and the scan stage still pick no scan flop on their own.
The resizer's own lines::

    Iter  | Resized | Inserted | Cloned | Area  |    WNS   |  EnTNS   | Viol
       0* |       0 |        0 |      0 | +0.0% | -100.587 | -37587.0 |  580
    final |     574 |       36 |      3 | +0.2% |    0.122 |      0.0 |    0
    Resized 574 instances: 210 up, 0 up match, 0 down, 364 VT

The engine RTL is that of run 5. The whole placement stage took 491 s at
eight threads. Timing is still with ideal clocks.

============================  ========  ========
Figure                        Run 5     Run 7
============================  ========  ========
``clk_ch`` WNS (ps)           -98.1     +0.1
``clk_ch`` TNS (ns)           -36.4     0.0
failing endpoints             580       0
cells after placement         n/a       51,392
SLVT share at placement       23.8%     24.4%
utilization after placement   n/a       62.4%
============================  ========  ========

3 Top level
-----------

3.1 Bench
^^^^^^^^^

Run B1 of the top testbench failed ``test=reset_minimum``. After a channel reset
during an LLR hold, the next sector differed in four lanes from the model::

    BENCH ERROR 1889000: LLR beat 24 data differs: lane 2 got ce8271e8f194 want ce8272e8e194 ...
    BENCH ERROR 2939000: LLR beat 42 moved with no beat expected (lost order, repeat or stale beat)

The reader's address register had no reset, so a reset that stopped the reader
in the middle of a set made the next set start at the stale address, and the
first three pairs of every part came from the wrong word. The address now
resets with the reader. The second message came from the bench, which dropped
its expectations one edge before the specification lets ``llr_valid`` fall, and
now checks the beat that may still move at edge 9. Run B2 passed all twelve.

3.2 Placement on interim engine views
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run 4 placed the top on an engine abstract and timing model written from the
engine's placed database in a scratch folder, since the engine's own views are
not built yet. The die is 479.7 um by 299.7 um (1.60 to 1) for an engine of
107.7 um, the spine 69.7 um tall and the channels 11.1 um. The top held 21,214
cells after placement. The timing model had arcs only for the ``clk_ch`` ports,
so the ports on the engine's divided clocks were not timed, and the strict
placement stage, which fails on unconstrained endpoints, stopped. Its figures
are not a result.

3.3 Run 6, placement on the engine's own views
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The engine's timing model first had arcs only for the ports on ``clk_ch``,
because the model writer makes an arc only towards a port on which the
launching or capturing clock is defined, and the divided clocks are defined on
the engine's clock mux outputs. The view session now also defines each divided
clock on the ``clk_ch`` port and stops it there, so every signal port has its
arc against ``clk_ch``. The top then placed with no unconstrained endpoint::

    wns max 0.00
    tns max 0.00
    worst slack max 70.29
    worst slack min 26.97

The die is 458.7 um by 286.7 um (1.60 to 1), the spine 67.5 um tall and the
channels between engines 11.3 um. A Liberty check can only name one
``clk_ch`` cycle, so the ``clk_d2`` and ``clk_d4`` ports of the engine are timed
against one ``clk_ch`` period at the top, which is pessimistic. The flat timing
across the hierarchy, which is not built yet, must time their real windows.

3.4 Mutants
^^^^^^^^^^^

The first mutant run of the top caught 25 of 30 over all modules. Its survivors
sat in states that no case reached: an odd value in a target field of an
enabled engine, interpolator phase 1, a full bank at a channel reset. The
corners and sweep cases and a reset with both banks full were added, and run
B4 caught 27 of 30 and 17 of 20 in control logic, which passes. The engine's
own draw (run B5) catches 22 of 30, below the 26 that the check needs. Its
survivors are listed in the pending file with their places. Two of them are
coefficient rows of 3 and 5 taps that ``TAPS`` 4 never reads, which the proof
did not settle. Three sit in the gain direction of the branch from state 2 to
state 1, which the sweep case with cancelling targets did not reach, and the
others need expected values of the ``TRACK`` registers and a reliability case
at the saturation of the difference.

4 Clock trees, routing and sign-off
-----------------------------------

The pictures of both final layouts in ``runs/images`` are written by ``make
final-images`` from the final GDS of runs 11 and 13.

The clock tree pictures beside them are drawn by ``make clock-images`` from the
final databases of runs 14 and 15. Each tree cell is a filled square and each
sink a dot, coloured by clock, with a line from every driver to each of its
loads. The walk behind them starts at the clock ports and at the divider flops.
It fails when a register clock pin or a macro is reached by no clock, and no
picture is drawn then. The counts of runs 14 and 15 are listed below. Cells
include the tree builder's dummy loads, levels are counted to the deepest cell,
and stages are the cells between the root and a sink.

======  ========  =====  =====  ======  ==========
Level   Clock     Cells  Sinks  Levels  Stages
======  ========  =====  =====  ======  ==========
engine  clk_ch    144    1780   16      2 to 16
engine  clk_d2    12     44     8       7
engine  clk_d4    25     364    7       6
top     clk_ch    66     44     21      2 to 20
top     clk_d2    245    1603   14      9 to 14
top     clk_d4    162    1556   14      12 to 13
top     clk_wr    41     512    5       4
top     pclk      57     373    4       3
======  ========  =====  =====  ======  ==========

In the engine the 1,772 gated ``clk_ch`` registers sit 11 stages from the pin,
and the six free-root registers sit behind a chain of 16 delay buffers. At the
top the engine pins sit 9 stages from the ``clk_ch`` pin and the top's own 34
registers 20, padded to meet the engines' registers. The 32 bank clock pins sit
9 stages behind the ``clk_d2`` divider against 12 to 14 for the registers,
which clocks the banks early. The longest wire from a driver to its load runs
from the tap buffer at the ``clk_ch`` pin to the divider root buffer at the
spine's centre, 168 um apart.

4.1 Run 8, engine to GDS
^^^^^^^^^^^^^^^^^^^^^^^^

The engine went from the placement of run 7 through the clock tree, global and
detailed routing, a repair stage on the routed database, fill and GDS. The
first tree put the divided branches far behind the ``clk_ch`` branch, because
each starts behind a divider flop, its inverter, the test mux and the gate,
which synthesis had left at their smallest drive::

    branch      before balancing   after balancing
    clk_ch      197.7 ps           296.5 ps
    clk_d2      238.6 ps           302.5 ps
    clk_d4      306.1 ps           307.0 ps

The cells on the divided path are now resized to strong SLVT cells, the tree
builder no longer adds the gated depth to the free root, and delay buffers
ahead of each early gate balance the three branches. The free root (dividers,
port, reset and enable registers) is clocked about 240 ps before the gated
leaves by design. It failed the port skew check of the sign-off command by
223.6 ps against 55.6 ps, and the eight registers are now listed as clock
offsets in the sign-off configuration with that reason.

In shift mode the test muxes skip the divider flop, so the divided branches ran
75 ps earlier and shift hold repair added 1,600 buffers on functional paths.
The shift constraints now leave ``test_mode`` free in the flow's sessions, in
which OpenSTA passes no clock edge through a gate held open by its test enable.
The sign-off command still reads the case analysis.

============================  ==========  ==========  ==========
Figure                        CTS         Route       Final
============================  ==========  ==========  ==========
``clk_ch`` setup WNS (ps)     -12.4       -5.6        -5.8
failing endpoints             65          3           2
hold WNS, worst (ps)          -6.9        -7.1        +2.2
cells                         52,461      n/a         52,684
SLVT share                    24.9%       n/a         27.0%
hold buffers                  856         n/a         924 (1.09%)
overflow, DRC                 n/a         0, 0        0, 0
============================  ==========  ==========  ==========

The remaining miss is a ``clk_d4`` to ``clk_ch`` path from the configuration
target registers into the ACS sums::

    setup/func/SS -0.005772 ns (at least 0), u_control.target_b[20]$_DFF_P_/QN
    to u_acs.total[15]$_DFFE_PP_/D; 2 of 4324 endpoints miss, by 0.007119 ns in all

Its cells are already SLVT. Four repair sessions on the routed database reached
-2.3 ps, and a fifth on a fresh extraction read -5.8 ps, so repair no longer
converges. The fix is in the RTL, with the products of the targets registered
with the configuration as section 2.4 proposes. Insertion at the ``clk_ch``
leaves is 296.6 ps mean and 309.8 ps worst against the specification's 295 ps
split. Stage times at eight threads: clock tree 505 s, global route 1,011 s,
detailed route 1,067 s, routed repair 1,160 s, final and GDS 34 s.

4.2 Run 9, top to GDS
^^^^^^^^^^^^^^^^^^^^^

The top was built on the views of the routed engine, with its own scan chains,
a hand-built ``clk_ch`` trunk that climbs the middle channel from the south pin
and branches as an H along each side of the spine to the eight engine pins, the
bank clock pins taken off the tree and given their own tree, and hold repair in
one mode and corner per session. Detailed routing ended with 0 violations after
4 iterations, and the GDS holds the engine's GDS. The first scan stage ended a
chain on a synchronizer's first stage, because synthesis names the second stage
``q``. The stitcher now finds it by connectivity.

Insertion at the engine pins after extraction was 227.0 to 247.8 ps at SS
(mean 235.6 ps, spread 20.8 ps) against the 280 ps trunk budget and its 20 ps
spread. The pads of the trees were set on placement estimates, which read the
trunk about 60 ps slower than extraction, so the bank lead (102.9 ps at SS
against 60 to 100 ps) and the skew across the hierarchy (up to 121 ps against
100 ps) miss by the same cause. Stage times at four threads: placement 304 s,
clock trees 169 s, hold sessions 14 to 21 s each, global route 243 s, detailed
route 1,325 s, final and GDS 54 s.

4.3 Sign-off runs
^^^^^^^^^^^^^^^^^

Both levels were given a whole run of the sign-off command in both modes at
SS, TT and FF, on the final databases of runs 8 and 9.

=====================  ==============  ==============
Figure                 Engine, run 8   Top, run 9
=====================  ==============  ==============
setup, func SS (ps)    -5.8            +47.9
setup, func TT (ps)    +161.3          +237.5
setup, func FF (ps)    +200.8          +307.1
setup, shift SS (ps)   +6373           +374.8
hold, func SS (ps)     +19.9           -27.1
hold, func TT (ps)     +10.4           -22.1
hold, func FF (ps)     +6.8            -37.5
hold, shift SS (ps)    +10.5           -40.8
hold, shift TT (ps)    +6.5            -35.5
hold, shift FF (ps)    +2.2            -36.7
IR drop                0.28%           3.43% (VDD)
DRC violations         0               0
clock slew (ps)        38.6            46.9
verdict                FAIL            FAIL
=====================  ==============  ==============

The engine failed slack, gatesim and record. The top failed slack,
electrical, ir, gatesim, levels and record, and also drc, lvs, structure and
crossings, which passed once the top's GDS was merged again with the engine's
final GDS and the configuration listed the constant ``prdata`` bits and the APB
handshake's crossings. Each open miss is in the pending file with its figure.

The top's hold misses lie on the engines' ``running`` and ``status_*`` outputs
and the ``ingest_data`` and ``write_bus_in`` inputs, whose FF hold was repaired
only on placement estimates::

    hold/shift/SS -0.040806 ns, ingest_data[134] to u_ingest.data_q[134]$_DFF_P_/D; 4 of 10296
    hold/func/FF  -0.037453 ns, u_engine_0/running to u_llr_collect.running_mask[0]$_DFF_P_/D; 151 of 10296

Gate simulation failed every test from one of its random start states, on the
synthesized netlists of both levels alike::

    BENCH ERROR 4000: LLR beat 1 moved with no beat expected

The beat moved before the first channel reset, while the specification leaves
``llr_valid`` undefined. The bench counted it as a lost-order error.

4.4 Run 10, repair of the routed top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A repair stage now runs on the routed top before fill, in one session per mode
and corner on the extracted parasitics. At SS it runs electrical repair, and
long nets that still miss the slew limit, port nets among them, get a buffer
half way along, moved off the engines into the channel beside them. Every
session repairs hold with an 8 ps margin, keeps unchanged cells locked through
legalization and takes the wires off the changed nets only, and the last
session routes them. Two rounds run, the second on the first's extraction.

The first attempt routed a database that had been extracted in the same
session and ended with 160,000 to 580,000 violations, because the extraction
changes the routed wires. Extraction now runs in a session of its own. The
sign-off command's own lines before and after::

    hold/shift/SS -0.040806 ns, ingest_data[134] to u_ingest.data_q[134]$_DFF_P_/D; 4 of 10296
    slew/func/SS  55 pins over; worst input660/A 0.4417 ns (at most 0.32)

    PASS  slack, PASS  electrical (worst slew 0.3189 ns at output840/Y)

==========================  ===============  ===============
Figure                      Run 9            Run 10
==========================  ===============  ===============
hold func SS, TT, FF (ps)   -27.1, -22.1,    +9.4, +6.9,
                            -37.5            +6.4
hold shift SS, TT, FF (ps)  -40.8, -35.5,    +15.3, +14.2,
                            -36.7            +8.0
setup func SS (ps)          +47.9            +62.9
pins over the slew limit    55               0
routing violations          0                0
cells                       24,153           25,078
hold buffers                1,404, 2.99%     2,264, 4.7%
==========================  ===============  ===============

The margins are thin. The worst slew is 0.3189 ns at an output port buffer
that electrical repair does not touch, and hold keeps 6 to 15 ps. Each round
of detailed routing takes about 15 minutes at four threads, because its first
iteration sweeps the whole die. The figures above come from a sign-off run of
timing, electrical, routing, placement and LVS. The top was built on the
engine views written before the engine's last routed repair, while sign-off
reads the views written after it, which differ by about 0.2 ps on some arcs.

4.5 Latest whole sign-off runs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the bench fix of gate simulation and the top's repair, each level was
given another whole run in both modes: the engine on run 8 and the top on
run 10, the top's with ``--record``. Both end open::

    SIGNOFF OPEN det_engine (not signed off): 26 passed; open: slack
    SIGNOFF OPEN ceanothus_det (not signed off): 27 passed; open: ir, levels

=====================  ==============  ==============
Figure                 Engine, run 8   Top, run 10
=====================  ==============  ==============
setup, func SS (ps)    -5.8            +62.9
setup, func TT (ps)    +161.3          +235.1
setup, func FF (ps)    +200.8          +304.1
setup, shift SS (ps)   +6373           +374.7
hold, func SS (ps)     +19.9           +9.4
hold, func TT (ps)     +10.4           +6.9
hold, func FF (ps)     +6.8            +6.4
hold, shift SS (ps)    +10.5           +15.3
hold, shift TT (ps)    +6.5            +14.2
hold, shift FF (ps)    +2.2            +8.0
IR drop                0.28%           3.51% (VDD)
DRC violations         0               0
power                  13.6 mW         205.4 mW
=====================  ==============  ==============

Gate simulation passes 24 of 24 at both levels. The top's run counts the
engines' power, which the earlier run without the engine's own run did not.

4.6 Own measurements on the final databases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make measure`` ran on the latest sign-off runs of runs 8 and 10. Four of the
eight measurements pass: hold-buffer area (engine 1.09%, top 4.72%), SLVT
share (engine 27.03%, top 0%), the summed IR drop (VDD 2.13% at engine 4,
VSS 1.59% at engine 6) and the outline. The others fail::

    func SS hold clk_d4, 657 of 9272 failing, TNS -8.489 ns   WNS -30.8 ps
    shift SS hold clk_ch, 73 of 42555 failing, TNS -2.127 ns  WNS -60.7 ps
    engine alone, clk_ch at 1754 engine flops from the engine pin  309.8 ps  <= 295 ps
    flat, across the boundary, clk_ch to clk_ch (16 pairs)  +307.9 ps  |skew| <= 100 ps

The flat hold misses lie between the engines' registers and the top's, which
the top's hold repair sees only through the engines' timing views. The skew
misses come from the engine's free-root registers, which sit about 234 ps
ahead of the gated leaves. With ``make -j`` the measurements race on a shared
input stamp and one session was left out, so the run above was made again
without ``-j``.

4.7 Run 11, clean rebuild of the engine with DR-32
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The engine's sign-off on run 8 missed setup by 5.8 ps at SS from the target
registers on ``clk_d4`` through the survivors' products into the ACS sums on
the gated ``clk_ch`` branch. The two branches share no clock path past the
root, so the path took the whole OCV of both, and the target registers fanned
out to all four survivors through a 24-load buffer. Each survivor now copies
the targets on its own clock (DR-32, 4dabecf). The bench passed 15 of 15 at
the engine and 17 of 17 at the top before the rebuild, with 15.845 LLR pairs
per ``clk_d2`` cycle.

Run 11 is the engine's part of ``make -j2 signoff`` in a clone of the
repository with an empty build folder, started at 5b3d27a. The top's later
commits that the clone took before the top's step change no input of the
engine. At placement the new copies start the worst path (-2.1 ps, ideal
clocks); after the tree and the routed repair the engine's sign-off passes::

    SIGNOFF PASS det_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first whole run failed only because the pending row of the old setup miss
found nothing under it; the row was removed and the second run passed.

=====================  ===============  ===============
Figure                 Run 8            Run 11
=====================  ===============  ===============
setup, func SS (ps)    -5.8             +4.5
setup, func TT (ps)    +161.3           +168.0
setup, func FF (ps)    +200.8           +203.4
hold, func SS (ps)     +19.9            +21.3
hold, func TT (ps)     +10.4            +12.4
hold, func FF (ps)     +6.8             +6.2
hold, shift (ps)       +2.2 (FF)        +6.2 (FF)
cells                  52,684           52,317
SLVT share             27.0%            25.5%
hold buffers           924, 1.09%       571, 0.67%
IR drop (VDD)          0.28%            0.26%
DRC violations         0                0
power                  13.6 mW          13.45 mW
=====================  ===============  ===============

The worst setup path now runs from ``u_acs.total[33]`` to
``u_acs.carry_sum[10]``. The engine's view stage measured the earliest
clock-to-output at each output against the view's table: at least 0.852 of
it (``llr_data[44]`` at SS), above the 0.82 that the top's constraints take.

4.8 Run 12, clean rebuild of the top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run 12 is the top's part of ``make -j2 signoff`` in the same clone, on the
engine views of run 11. It took five starts before the top reached GDS, each
after a fix to the top's flow:

* the first routed fast round found 726 hold endpoints at -22.2 ps (run 10:
  424) and stopped at its cap of 2% with 753 buffers (RSZ-0060); the cap is
  now 4% (b0c58ba);
* the shift fast round's detailed route stopped on DRT-1231, an SE pin of
  ``u_llr_collect.entry_q[1][353]`` without an access point, on a net that
  the round had not touched. The round now reads the pin from the router's
  output, destroys that net's wires and routes again; the second attempt
  routed (4a0646c, d9bf90c).

The top's constraints gave the engine instances a late derate of 1.00, which
sign-off's ``sdc`` check refuses (CI at d9bf90c, ``early_top``). The line
was removed at d619a71, after the layout was built, and the whole sign-off
run below read the corrected constraints; the layout was not rebuilt with
them. The run fails on four checks::

    SIGNOFF FAIL ceanothus_det (not signed off): 24 passed; failed: ir, slack, clocks, electrical

=========================  ===============  ===============
Figure                     Run 10           Run 12
=========================  ===============  ===============
setup, func SS (ps)        +62.9            +60.7
setup, func TT, FF (ps)    +235.1, +304.1   +213.4, +284.4
setup, shift SS (ps)       +374.7           +353.5
hold, func SS, TT (ps)     +9.4, +6.9       +10.0, +3.5
hold, func FF (ps)         +6.4             -11.1 (1 endpoint)
hold, shift SS, FF (ps)    +15.3, +8.0      +20.8, -11.1
IR drop VDD, VSS           3.51%, 3.06%     1.43%, 2.08%
clock slew, TT             pass             114.5 ps on 8 pins
signal slew, SS            pass             45 pins, 0.407 ns worst
levels                     open             pass
DRC violations             0                0
cells                      25,078           25,504
power                      205.4 mW         203.9 mW
=========================  ===============  ===============

With the banks' own grid and the denser M8, the worst VDD drop is 1.43%, now
at a clock buffer in the spine and no longer at a bank (3.51% in run 10);
VSS misses by 0.08 points at ``clkbuf_1_1_1_clk_wr``. The slew misses lie at the SE pins
of ``u_llr_collect``, whose net the DRT-1231 retry routed again after the
round's repair; the clock slew miss is at the divider branch's reset
registers. The trunk aimed at 340 ps on placement parasitics came out at
301.8 ps mean after extraction with a spread of 41.7 ps, and the banks lead
by 111.3 ps; both are in the pending list. The engine's own run passes, so
``levels`` passes at the top. The top's scan shift simulation flushes all 37
chains of run 12. Hold-buffer area is 5.91% of the top's cell area (2,849
buffers), SLVT 0%, and the outline is 453.8 um by 283.5 um (1.60 to 1) with
engine channels of 11.07 um and bank channels of 12.0 um.

4.9 Run 13, the top rebuilt with the corrected constraints
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run 13 rebuilds the top in the same clone, on the engine views of run 11,
from synthesis at 3c9eb0b, so that the layout is built with the constraints
that sign-off reads. Each change answers a miss of run 12:

* both rails' bumps now stand in a row along the spine's centre line, where
  the banks draw most of the current; with the rails staggered by 25 um, VSS
  drew its spine current from 21 to 29 um away (94ab775);
* the trunk has a buffer at most every 40 um along each side of the spine.
  In run 12 the router took M4 for some of the 112 um runs and M6 for
  others, and the engines on M4 came 25 to 40 ps late (94ab775);
* the trunk aims at 300 ps and the banks' lead at 45 ps on placement
  parasitics, since these read the trunk 49 to 62 ps and the lead 32 to 37
  ps away from the extracted layout in runs 10 and 12; the banks take a pad
  only when it brings them nearer their target (3c9eb0b);
* the routed repair reads the SPEF for multi-pin nets over the slew limit
  and makes their buffer a BUFx6f, since repair_design, which times the
  nets it works on by estimate, left a 43-pin SE net at 0.407 ns; and it
  gives register clock pins over 60 ps at SS a buffer of their own, half
  way from their leaf buffer;
* a third repair round works from the second round's extraction.

The first tree stage stopped on its own check: a pad put 10.7 ps short of the
banks' target moved their lead from 55.7 ps to 23.9 ps, which 3c9eb0b
corrected. The tree then needed no trunk pad (315.9 ps on placement
parasitics). Global route had no overflow. The first repair round split 17
clock pins over the limit into 3 new clock buffers and strengthened 4
drivers; no round met DRT-1231. The fast sessions of the three rounds read
-26.8/-8.4 ps, -1.8/-7.4 ps and +8.0/+6.7 ps of hold at FF (func/shift),
each on its round's SPEF before its own repair.

The first whole run of ``signoff`` with ``--record`` found every check of
run 12's four failures passing, and failed them only on their pending rows,
which it asks to remove::

    fail pending/drop/VSS: nothing fails under the pending row ceanothus_det:ir:drop/VSS: remove the row

With the eight rows removed (fea98db), the whole run again, with
``--record``, passes::

    SIGNOFF PASS ceanothus_det: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=============================  ======================  ======================
Figure                         Run 12                  Run 13
=============================  ======================  ======================
setup, func SS (ps)            +60.7                   +34.1
setup, func TT, FF (ps)        +213.4, +284.4          +262.8, +375.5
setup, shift SS (ps)           +353.5                  +368.8
hold, func SS, TT (ps)         +10.0, +3.5             +10.6, +9.6
hold, func FF (ps)             -11.1 (1 endpoint)      +8.0
hold, shift SS, TT, FF (ps)    +20.8, +3.5, -11.1      +26.4, +15.3, +8.0
IR drop VDD, VSS               1.43%, 2.08%            1.22%, 1.47%
clock slew, TT                 114.5 ps, 8 pins        50.5 ps
signal slew, SS                45 pins over            0 over, 0.318 ns worst
levels                         pass                    pass
DRC violations                 0                       0
cells                          25,504                  25,688
power                          203.9 mW                204.0 mW
=============================  ======================  ======================

The worst setup path at SS is now the input ``ingest_valid`` into
``u_ingest.sector_entry_q``, 34.1 ps to spare. After extraction the trunk
reaches the engine pins at 267.2 to 289.5 ps, mean 278.6 ps against its
280 ps budget, a spread of 22.3 ps against 20 ps (41.7 ps in run 12): the
north engines still come 6 to 15 ps after the south ones. The banks lead the
``clk_d2`` registers by 88.1 ps (60 to 100 ps). Both figures are from the
flow's clock report on the final database at SS. The top's scan shift
simulation flushes all 37 chains of run 13 (``make scan-sim-top``).

4.10 Own measurements on runs 11 and 13
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make measure`` ran in the clean clone on the engine's sign-off folder of
run 11 and the top's folder of the first whole run of run 13
(``MEASURE_TOP_RUN``), whose layout and extraction the passing run read
again. Six of the eight measurements pass:

* flat timing between registers across the hierarchy, both modes, SS and FF:
  setup +4.5 ps (func SS, inside an engine), hold +21.3 ps at SS and +6.2 ps
  at FF. The FF hold miss of run 12 (-11.1 ps) is gone;
* insertion from the top pin: 562.0 ps on ``clk_ch`` at 14,224 engine flops
  (595 ps), 570.9 ps on ``clk_d2`` and 558.8 ps on ``clk_d4`` (714 ps); from
  the engine pin 285.9 ps on ``clk_ch`` (295 ps);
* hold-buffer area: engine 0.67%, top 6.18% (2,998 buffers);
* SLVT share: engine 25.5%, top 0%;
* IR drop summed over the levels: VDD 1.358% at ``u_engine_5``, VSS 1.315%
  at ``u_engine_7`` (3%);
* outline: engine 101.25 um square at 58.02%, top 453.8 um by 283.5 um
  (1.601 to 1), channels 11.07 um and 12.0 um.

Skew and divided skew fail. Inside the engine branches every pair passes
(-22.6 ps ``clk_ch``, +31.6 ps ``clk_d2`` to ``clk_ch``). The misses are::

    flat, engine root to branches, clk_ch to clk_ch (112 pairs)     -229.1 ps  |skew| <= 80 ps
    flat, across the boundary, clk_ch to clk_ch (16 pairs)          +310.9 ps  |skew| <= 100 ps
    flat, across the boundary, clk_d2 to clk_d2 (344 pairs)         +133.7 ps  |skew| <= 100 ps
    flat, across the boundary, clk_d4 to clk_d4 (11304 pairs)       +116.6 ps  |skew| <= 100 ps
    flat, engine root to branches, clk_ch to clk_d2 (8 pairs)       -239.8 ps  |skew| <= 60 ps
    flat, across the boundary, clk_ch to clk_d2 (592 pairs)         -373.3 ps  |skew| <= 100 ps

The root and ``clk_ch`` misses start or end at the engine's free-root
registers (``ch_reset_q``, ``reset_divided``, ``run_q``, ``running``), which
sit about 230 ps ahead of the gated leaves by the plan of the engine's tree.
The divided pairs across the boundary come from the top's divided registers,
which the tree stage padded to 26 ps past the engines' divided registers on
placement parasitics to keep the banks' lead (the banks take no pad before
their own H and cannot come earlier), and from the spread of their leaves
(581.6 to 691.0 ps on ``clk_d2`` in the flow's clock report).


4.11 Run 14, engine with the free-root registers at the leaves
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run 14 rebuilds the engine from synthesis in the working checkout, from an
empty build folder, at eight threads. The RTL is that of run 11. The clock
tree stage changes in two ways, both in answer to the skew misses of run 11
(section 4.10):

* the six registers of the free root that exchange data (``ch_reset_q``,
  ``divider_hold_q``, ``run_q``, ``reset_divided``, ``reset_common`` and the
  gate enable) are taken off the tree and hang from a chain of BUFx2 SLVT
  buffers, grown one at a time until they reach the gated leaves' mean. The
  chain took 15 buffers (277.0 ps against 281.1 ps on placement parasitics).
  Only the two divider flops stay ahead, and the sign-off configuration lists
  only them under ``timing.offset``;
* each divider flop's data loads (next state, edge kinds, phase load and
  scan chain) move behind a buffer of their own, and the clock path's nets
  are kept from repair. The first tree of this run did not do so, and hold
  repair on the new 225 ps paths from the divider flops put its buffers
  ahead of the ``clk_d2`` mux: the tree stage's report read the ``clk_d2``
  leaves at 588.6 ps against 291.8 ps for ``clk_ch``, and setup at -285.6 ps::

      gated_d2  clk_d2         44    588.1    588.6    589.1      1.1
      gated_d2  gated_ch     2489       -316.2       -281.7

The routed repair's fourth session stopped on DRT-1231 at
``u_sova.oldest_reliability[6]``'s SE pin, a net that the session had not
touched. The engine's repair now shares the top's retry, which destroys that
net's wires and routes again; the second attempt routed.

The routed engine's clock report at SS gives the branches below (the
flow's figures, on the extracted layout)::

    branch    clock   registers   min_ps  mean_ps   max_ps spread_ps
    dividers  clk_ch          2     54.3     54.3     54.3      0.0
    free_ch   clk_ch          6    288.9    289.1    289.3      0.4
    gated_ch  clk_ch       1772    263.2    276.7    285.9     22.7
    gated_d2  clk_d2         44    295.0    295.9    296.8      1.9
    gated_d4  clk_d4        364    256.2    265.4    272.0     15.8

At FF the chain ends at 169.6 ps against 169.8 ps for the gated ``clk_ch``
leaves. The whole ``signoff`` run with ``--record`` passes::

    SIGNOFF PASS det_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================  ======================  ======================
Figure                         Run 11                  Run 14
=============================  ======================  ======================
setup, func SS, TT, FF (ps)    +4.5, +168.0, +203.4    +5.6, +163.9, +199.1
hold, func SS, TT, FF (ps)     +21.3, +12.4, +6.2      +22.2, +11.7, +5.8
hold, shift SS, TT, FF (ps)    +21.3, +12.4, +6.2      +19.2, +13.3, +6.3
port skew (ps)                 with 8 offset registers 20.0, 2 offset registers
IR drop                        0.26%                   0.26%
clock slew, TT (ps)            not recorded            37.2
cells                          52,317                  52,233
power                          13.45 mW                13.46 mW
=============================  ======================  ======================

The engine alone, measured by the skew scripts on this run's sign-off
folder: root to branches +15.3 ps on ``clk_ch`` (run 11: -229.1 ps),
``reset_divided`` to ``reset_d2`` and ``reset_d4`` -6.1 ps and +21.9 ps
(-239.8 ps and -222.6 ps), branches -21.5 ps, and insertion from the engine
pin 289.3 ps at the latest flop (295 ps). The scan shift simulation flushes
all 8 chains of the routed engine. Stage times: synthesis 185 s, placement
499 s, clock tree 407 s, detailed route 915 s, routed repair 1,837 s.

4.12 Run 15, the top aimed at the engine's register latency
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run 15 builds the top from synthesis in the same build folder, on the views
and clock report of run 14, at four threads. The tree stage changes in four
ways, each from a figure of run 13 or of this run's first tree:

* the top's registers on each clock aim at the engine pins' mean plus the
  engine's register latency for that clock, read from the routed engine's
  clock report (276.7, 295.9 and 265.4 ps), and at the pins 20 ps earlier
  than the placement estimate, as the extracted trunk of run 13 read them;
* the divider path's cells are resized (SDFHx2, INVx3, AO22x2) and its root
  buffer stands beside its four loads with no tree. The first tree of this
  run reached the divider flops at 197.2 ps, 64 ps of it on the unbuffered
  wire from the pin and 55 ps in three tree levels for four pins, and the
  x1 mux took 50 ps. The flops are now reached at 147.9 ps;
* each bank has its own clock buffer, since one for a pair's four pins took
  52 ps; the banks then lead with two pads to spare;
* each leaf buffer whose sinks come early takes delay buffers at its input
  toward the latest leaf. The first tree left the ``clk_d2`` registers at
  614.7 to 675.6 ps, the east end latest, on placement parasitics.

The tree stage's report on placement parasitics::

    clk_d2_regs             74 leaves  52 pads  leaf means  496.8 to  546.4 ps, were  474.5 to  533.7 ps
    engine register latency behind its pin: clk_ch 276.7 clk_d2 295.9 clk_d4 265.4
    clk_d2_banks              32 sinks   2 pads  mean  559.2 ps  target  552.9 ps
    bank lead 37.0 ps on placement parasitics, 72.0 ps expected once extracted

Global route had no overflow. The first repair round's routing met DRT-1231
at ``u_input_buffer_2.sample_data[33]``'s SE pin; the retry routed it, but
the round ended with 152 violations (cut spacing on V3 and V5, and M2 shorts
in the spine's middle), which 64 iterations did not clear. The second round's
routing, which rips up the nets that it changed, ended with none, and so did
the third. The three rounds added 526, 51 and 6 hold buffers.

The final clock report on the extracted layout, functional mode at SS::

    engine clk_ch pins mean 275.6 ps, spread 28.5 ps
    root                   sinks   min_ps  mean_ps   max_ps
    clk_ch_regs               34    569.3    572.4    575.9
    clk_ch_dividers            2    108.8    108.8    108.8
    clk_d2_regs             1571    538.7    563.2    600.5
    clk_d4_regs             1556    536.7    555.2    587.4
    clk_d2_banks              32    487.2    492.8    499.6
    bank clock pins lead the clk_d2 registers by 70.4 ps

The engine pins on the west side of each half of the trunk's H come 11 to
22 ps after those on the east side (283.5 ps against 271.6 ps for engines
0 and 1), though the placement estimate read them within 2.8 ps. The
specification now derives the pins' window from the insertion and skew
targets as 40 ps (section 6.4), which this spread meets.

The whole ``signoff`` run with ``--record`` passes::

    SIGNOFF PASS ceanothus_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ======================  ======================
Figure                         Run 13                  Run 15
=============================  ======================  ======================
setup, func SS (ps)            +34.1                   +88.8
setup, func TT, FF (ps)        +262.8, +375.5          +238.5, +306.1
setup, shift SS (ps)           +368.8                  +412.9
hold, func SS, TT, FF (ps)     +10.6, +9.6, +8.0       +19.9, +13.6, +8.0
hold, shift SS, TT, FF (ps)    +26.4, +15.3, +8.0      +18.4, +11.0, +8.0
port skew (ps)                 not recorded            34.4
IR drop VDD, VSS               1.22%, 1.47%            1.14%, 1.54%
clock slew, TT                 50.5 ps                 52.4 ps
signal slew, SS                0 over, 0.318 ns worst  0 over, 0.319 ns worst
levels, goals                  pass, n/a               pass, pass (128,642 um2)
DRC violations                 0                       0
cells                          25,688                  24,804
power                          204.0 mW                204.0 mW
=============================  ======================  ======================

Stage times at four threads: tree stage 148 s, hold sessions 15 to 21 s,
global route 124 s, detailed route 1,258 s, repair rounds 2,350 s, 993 s and
958 s, final and GDS 62 s.

4.13 Own measurements on runs 14 and 15
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make measure`` ran on the two sign-off folders of runs 14 and 15, and all
eight measurements pass. The flat timing session in the shift mode at FF ran
in a make of its own beside ``make measure``, whose second copy of the session
was stopped before it wrote its facts; a second ``make measure`` then judged
every session's facts file, each written by one session.

* flat timing between registers, both modes at SS and FF: setup +5.6 ps
  (func SS), hold +7.2 ps at SS and +3.5 ps at FF, both in the shift mode on
  ``clk_ch``;
* insertion from the top pin: 560.8 ps on ``clk_ch`` (595 ps), 568.8 ps on
  ``clk_d2`` and 543.9 ps on ``clk_d4`` (714 ps); from the engine pin 289.3
  ps (295 ps), at ``reset_divided``, the end of the free-root chain;
* skew and divided skew, every group within its target::

      flat, engine root to branches, clk_ch to clk_ch (112 pairs)       +14.8 ps  |skew| <= 80 ps
      flat, across the boundary, clk_ch to clk_ch (16 pairs)            +42.5 ps  |skew| <= 100 ps
      flat, across the boundary, clk_d2 to clk_d2 (344 pairs)           +37.5 ps  |skew| <= 100 ps
      flat, across the boundary, clk_d4 to clk_d4 (11304 pairs)         +63.1 ps  |skew| <= 100 ps
      flat, engine root to branches, clk_ch to clk_d4 (8 pairs)         +21.4 ps  |skew| <= 60 ps
      flat, across the boundary, clk_ch to clk_d2 (592 pairs)           -48.8 ps  |skew| <= 100 ps
      flat, across the boundary, clk_ch to clk_d4 (8 pairs)             -55.4 ps  |skew| <= 100 ps

* hold-buffer area: engine 0.56%, top 4.33% (2,062 buffers);
* SLVT share: engine 25.35%, top 0%;
* IR drop summed over the levels: VDD 1.359% at ``u_engine_5``, VSS 1.316%
  at ``u_engine_7`` (3%);
* outline: engine 101.25 um square at 58.02%, top 453.8 um by 283.5 um
  (1.601 to 1), channels 11.07 um and 12.0 um.

The scan shift simulation flushes all 8 chains of the routed engine and all
37 chains of the routed top. The four-state reset simulation and the divider
phase report pass at c218016 (RTL unchanged since run 11). With every own
script passing and both levels at SIGNOFF PASS, ``signoff/pending`` is empty.
These runs were built in the working checkout and restarted at the stage that
changed after each fix (the engine's clock tree twice and its routed repair
once, the top's placement after the engine's routed views), so they are not
one uninterrupted ``make signoff`` from a fresh clone.
