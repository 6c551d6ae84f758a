CEANOTHUS-DET specification
===========================

1 Design
--------

CEANOTHUS-DET is the two-track iterative detector of a TDMR read channel. Two
readers see a pair of adjacent tracks. Reader A is centred on the detected
track, and reader B is the adjacent reader, whose timing and gain drift
against the data. Eight identical engines run a four-state joint trellis over
both tracks and give a 6-bit LLR for each bit of each track to the LDPC
decoder. Every survivor of the trellis keeps its own fractional offset and
gain for reader B, interpolates that reader's samples with them before the
branch metrics are formed, and updates both from its own decisions.

The top level (``ceanothus_det``) takes sample pairs from the west, buffers
them in sixteen register-file macros, schedules them onto the engines in
segment sets, collects the LLRs and sends them east. It also holds the APB
registers, the reset sequence and the clock dividers, and it passes the
formatter's 256-bit write bus from north to south through exactly two
register stages. The engine (``det_engine``) is hardened once in ASAP7 and
placed eight times.

The design is timed at SS, 0.63 V, 100 C with 5% OCV, and at FF for hold.
The channel clock ``clk_ch`` runs at 900 MHz.

2 Levels and sizes
------------------

The two levels are listed below. Cell counts are planned figures, and the
measured counts are in the run records. The engine was first planned at 26,000
cells. Its synthesis gives about 49,000, because the soft output and the ACS
alone take about 27,000, so the plan is corrected to 50,000. ``TAPS`` stays 4,
since 3 taps save only about 1.4% of the engine and lose the offset loop's
tracking in the reference model's test.

=========  =================  ====================================  ==============  ================
Level      Module             Instances                             Planned cells   Routing layers
=========  =================  ====================================  ==============  ================
engine     ``det_engine``     ``u_engine_0`` to ``u_engine_7``      50,000          M1 to M6
top        ``ceanothus_det``  1                                     15,000          M1 to M7
=========  =================  ====================================  ==============  ================

The engine has two parameters. ``TAPS`` (default 4, accepted 3 to 5) is the
interpolator length and the sizing parameter. ``DEPTH`` (default 16) is the
register-exchange depth of the soft-output unit. Both are default values of
the engine and are never overridden at an instance.

3 Data formats
--------------

3.1 Sample pair
^^^^^^^^^^^^^^^

A sample pair is 20 bits wide. Samples are two's complement, and a prior is a
two's complement LLR from the decoder in which a positive value favours a 1.
The fields of a pair are listed below.

=========  =============  =====================================
Bits       Field          Range
=========  =============  =====================================
5:0        ``sample_a``   -32 to 31
11:6       ``sample_b``   -32 to 31
15:12      ``prior_a``    -8 to 7
19:16      ``prior_b``    -8 to 7
=========  =============  =====================================

In every wider word the older pair takes the lower bits. An ingest beat holds
16 pairs in 8 lanes of 40 bits, and lane ``e`` (bits ``40e+39`` to ``40e``)
belongs to engine ``e``. A buffer word holds three pairs in bits 59 to 0, and
bits 63 to 60 are zero.

3.2 LLR pair
^^^^^^^^^^^^

An LLR pair is 12 bits wide, ``llr_a`` in bits 5 to 0 and ``llr_b`` in bits 11
to 6, each a two's complement value from -31 to 31. A positive LLR stands for
a 1. An engine's LLR beat holds four pairs in 48 bits, and the east beat holds
eight lanes of 48 bits, lane ``e`` in bits ``48e+47`` to ``48e``.

4 Detection
-----------

This section defines the detector exactly. The reference model and the RTL
compute the same integers, and the testbench compares the LLRs bit for bit.
``floor`` is rounding toward minus infinity, which is an arithmetic right shift
in the RTL. ``clamp(v, lo, hi)`` saturates. ``x(bit)`` is ``2*bit-1``.

4.1 Trellis
^^^^^^^^^^^

The state after step ``k`` is ``s = 2*a_k + b_k``, where ``a_k`` is the bit of
track A and ``b_k`` the bit of track B at step ``k``. Every state can follow
every state, so there are 16 branches and each state has four candidates. A
branch from state ``q`` to state ``s`` carries the bits ``(a_{k-1}, b_{k-1})``
of ``q`` and ``(a_k, b_k)`` of ``s``.

The channel targets come from the configuration as eight signed 6-bit values.
The noiseless samples of the branch are::

    ya(q,s) = ha0*x(a_k) + ha1*x(a_{k-1}) + ga0*x(b_k) + ga1*x(b_{k-1})
    yb(q,s) = hb0*x(b_k) + hb1*x(b_{k-1}) + gb0*x(a_k) + gb1*x(a_{k-1})

4.2 Interpolation of reader B
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each survivor holds an offset ``tau`` (unsigned, 8 bits, in 1/256 of a
sample) and a gain ``gain`` (unsigned, 8 bits, in 1/64). The phase
``ph = floor(tau/16)`` selects one row of a coefficient table. The taps sit at
sample offsets ``o_j = j - floor((TAPS-1)/2)`` for ``j = 0 .. TAPS-1``, so four
taps use the samples ``k-1`` to ``k+2``. Each coefficient is the Lagrange
weight of its tap at ``mu = ph/16``, scaled by 64 and rounded half away from
zero::

    C[ph][j] = round(64 * prod_{m != j} (mu - o_m) / (o_j - o_m))

The interpolated and scaled sample of a survivor at step ``k`` is::

    i = clamp(floor(sum_j C[ph][j] * yB[k + o_j] / 64), -128, 127)
    z = clamp(floor(gain * i / 64), -64, 63)

``yB[n]`` is the reader B sample of pair ``n`` of the part, and zero for
``n < 0`` and for ``n`` beyond the part's last pair. The table is generated for
3, 4 and 5 taps by the reference model's generator and committed as an RTL
package, which says so in its banner.

4.3 Branch metrics
^^^^^^^^^^^^^^^^^^

The metric of branch ``q`` to ``s`` at step ``k`` is the sum of three terms::

    bma(q,s) = floor((yA[k] - ya(q,s))^2 / 16) + floor(yb(q,s)^2 / 16) + prior cost
    bmb(q,s) = floor(z_q^2 / 16)
             - x(b_k)*floor(z_q*hb0/8) - x(b_{k-1})*floor(z_q*hb1/8)
             - x(a_k)*floor(z_q*gb0/8) - x(a_{k-1})*floor(z_q*gb1/8)

``z_q`` is the interpolated sample of the survivor in ``q``. The prior cost is
``4*(ca + cb)``, where ``ca`` is ``max(0, -prior_a)`` for ``a_k = 1`` and
``max(0, prior_a)`` for ``a_k = 0``, and ``cb`` alike for track B. The second
form of ``bmb``, together with the ``yb`` square in ``bma``, is the expansion of
``(z - yb)^2/16`` with each product floored on its own. The ACS cycle therefore
forms it from the survivor's carried square and products by additions alone
(section 5.3).

4.4 Add-compare-select
^^^^^^^^^^^^^^^^^^^^^^

Path metrics are 16-bit unsigned values taken modulo 2^16. A candidate is
``c(q,s) = m_q + bma(q,s) + bmb(q,s)`` modulo 2^16. Candidate ``u`` is smaller
than ``v`` when ``(u - v) mod 2^16`` is 2^15 or more. The winner ``w(s)`` is
the smallest candidate, and among equal candidates the lowest ``q``. The new
metric of ``s`` is ``c(w,s)``. No other normalization is needed, because the
spread of the four metrics stays far below 2^15.

4.5 Offset and gain update
^^^^^^^^^^^^^^^^^^^^^^^^^^

The selected branch ``w`` to ``s`` gives the error ``e = z_w - yb(w,s)`` and
the updates::

    dtau  = -step_offset * sign(e) * (b_k - b_{k-1})
    dgain = -step_gain   * sign(e) * sign(yb(w,s))
    tau   = clamp(tau + dtau, 0, 255)
    gain  = clamp(gain + dgain, 0, 255)

``sign`` is -1, 0 or 1. The update of step ``k`` becomes part of the survivor
that ``s`` holds after step ``k``. The values used to form ``z`` at step ``k``
contain exactly the updates of the survivor's own path at steps ``k-5`` and
earlier, applied in order. Steps 0 to 4 of a part use the initial values.
Section 5.4 gives the proof that the pipeline meets this bound.

4.6 Soft output
^^^^^^^^^^^^^^^

Each state holds, for each track, a history of ``DEPTH`` hard bits and
``DEPTH`` reliabilities of 5 bits. Position 0 is the newest. At step ``k``, for
state ``s`` with winner ``w``, each other candidate ``q`` has the difference
``d_q = min(31, floor(((c(q,s) - c(w,s)) mod 2^16) / 4))``. The new history of
``s`` for track A is::

    bit[0] = a_k, rel[0] = 31
    bit[j] = bitA_w[j-1]
    rel[j] = min(relA_w[j-1], min over q != w with bitA_q[j-1] != bitA_w[j-1] of d_q)

for ``j = 1 .. DEPTH-1``, and alike for track B. After step ``k+DEPTH-1`` the
state with the smallest metric (ties to the lowest index) holds step ``k`` at
position ``DEPTH-1``. Its bits and reliabilities give
``llr = rel`` for a 1 and ``llr = -rel`` for a 0.

4.7 Parts, warm-up and tail
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A sector is split into eight parts, one for each engine, and each part is
processed as one trellis of ``N`` pairs. At step 0 every state has metric 0,
bits 0, reliabilities 31, and the configured initial offset and gain. The first
``W = 12*warmup`` pairs of the part give no LLR. After the part's last pair the
engine runs ``DEPTH-1`` tail steps in which every branch metric is zero, so
that the last pairs reach position ``DEPTH-1``. In a tail step the reader B
samples are zero, and the interpolation and the offset and gain update go on
as in any other step. Padding pairs (section 8) are ordinary pairs. A part therefore gives
``N - W`` LLR pairs, in step order. ``N`` and ``W`` are multiples of 12, so the
LLR pairs fill whole beats. A part that is not longer than its warm-up gives no
LLR pair.

5 Engine
--------

5.1 Pipeline
^^^^^^^^^^^^

A step is one clock of the gated ``clk_ch`` in which the pipeline advances.
The pipeline advances when a pair is issued from the sample input, and during
the tail. In a cycle without a pair every stage holds, so a gap in the sample
stream changes no result. After a part's last pair the sample input issues
tail steps until the part's last LLR beat has left. Every ACS step after the
last pair has zero branch metrics, and only the first ``DEPTH-1`` of them
affect an LLR. The engine's pipeline is listed below, in data order, with
latencies in steps.

=======================  ============  ========  ==========================================================
Unit                     Clock         Latency   Function
=======================  ============  ========  ==========================================================
``engine_clocks``        ``clk_ch``    n/a       dividers, test muxes, clock gates, reset and enable registers
``sample_input``         both          n/a       registers a two-pair beat and issues one pair per ``clk_ch``
sample window            ``clk_ch``    5         reader B window and reader A delay, from issue to ACS
``branch_metric``        ``clk_ch``    5         reader A delay and ``bma`` for the 16 branches, with the window
``interpolator`` (4)     ``clk_ch``    3         taps and sum (1), gain (1), square and products (1)
``acs``                  ``clk_ch``    1         select, ``bmb`` by additions, compare, new metrics
``survivor_update``      ``clk_ch``    1         offset and gain of each survivor from its selected branch
``sova``                 ``clk_ch``    DEPTH     register exchange one step behind ACS
``llr_output``           ``clk_ch``    2         best state, LLR pair, four pairs to a ``clk_d4`` beat
``engine_control``       ``clk_d4``    n/a       part start and end, warm-up, tail, configuration and status
=======================  ============  ========  ==========================================================

The register exchange runs one step behind ACS, and the output stage reads
the history of the step before it. From the issue of pair ``k`` to its LLR pair
in the output packer the latency is ``DEPTH + 8`` steps, counting the issue
step, and the sample input issues ``DEPTH + 7`` tail steps, so the last pair
reaches the packer at the last tail step. A complete beat reaches ``llr_data``
3 to 6 ``clk_ch`` cycles later. The initial history affects no LLR, so it is not
reset.

5.2 Survivor registers
^^^^^^^^^^^^^^^^^^^^^^

Every register of the interpolate-update loop is held once for each state and
travels with its survivor. At the end of each ACS step, state ``s`` loads the
next stage of the survivor that it selected. In the steps before a part's first
ACS step every state selects state 0, so each survivor register holds the
part's initial values whatever the metrics hold after a reset. The reader B
squares ``floor(yb(q,s)^2/16)`` are registered with the configuration. Stage values that do not depend on
the survivor, such as the reader B window and ``bma``, are held once.

5.3 ACS cycle
^^^^^^^^^^^^^

The one-cycle recursion holds, for each state, the metric and the carried
square and products of its survivor. In one ``clk_ch`` cycle it forms the
reader B part of the 16 branch metrics from these by additions and sign
changes, adds the registered reader A part, compares four candidates per state,
selects, and loads the selected survivor's values into the state's registers.
The square of ``z`` and its four products with the reader B targets are formed
one step earlier, in the survivor's own stage, so no multiplier lies in the
loop. Each survivor's stage takes its own copy of the targets on its
``clk_ch`` edges, so that the products start from a register of the same
clock branch. The engine's configuration ports hold from the second ``clk_d4``
edge before the engine takes a part's first beat until the part ends
(interface description, section 4), so the copy always holds the running
part's targets.

5.4 Loop latency
^^^^^^^^^^^^^^^^

The decision of step ``k`` is registered at the end of ACS step ``k``. In step
``k+1`` the survivor update adds it to ``tau`` and ``gain``. In step ``k+2`` the
interpolator forms ``i`` for step ``k+5`` from these values and the window, and
carries ``gain`` with it. In step ``k+3`` it forms ``z``, and in step ``k+4``
the square and products. ACS step ``k+5`` uses them. Each register on this
path moves with its survivor, so the values used at step ``k+5`` belong to a
path that contains the decision of step ``k``. The offset and gain used at step
``k`` therefore reflect every decision of step ``k-5`` and earlier, and no later
one, which is the bound of section 4.5.

6 Clocking
----------

6.1 Clocks
^^^^^^^^^^

The clocks are listed below. SDC names equal these names at both levels.

==========  ===================  ========  ============  ==========================================
Clock       Source               Period    Uncertainty   Relation
==========  ===================  ========  ============  ==========================================
``clk_ch``  port, south edge     1111 ps   34 ps         master
``clk_d2``  divider              2222 ps   67 ps         generated from ``clk_ch``, rising edges aligned
``clk_d4``  divider              4444 ps   134 ps        generated from ``clk_ch``, rising edges aligned
``clk_wr``  port, north edge     1666 ps   50 ps         asynchronous, write bus only
``pclk``    port, north edge     10000 ps  300 ps        asynchronous, APB
==========  ===================  ========  ============  ==========================================

The setup uncertainty in the table is 3% of the period, rounded, and the
constraints use the exact figure. Hold uncertainty is 8 ps on every clock.
Paths among ``clk_ch``, ``clk_d2`` and ``clk_d4`` are timed as
single-cycle paths at the faster clock. No multicycle path is used.

6.2 Dividers
^^^^^^^^^^^^

Each divider has two flip-flops on ``clk_ch``. ``div2`` toggles on every edge,
and ``div4`` toggles on the edges at which ``div2`` is 0, so both divided clocks
rise on the same ``clk_ch`` edge. ``divider_hold`` forces both to 0. The top
and each engine hold one divider. While ``test_mode`` is 1, in the shift and
capture modes, a clock mux selects ``clk_ch`` in place of each divided clock.

6.3 Clock gates
^^^^^^^^^^^^^^^

Each engine gates its ``clk_ch``, ``clk_d2`` and ``clk_d4`` branches with one
clock gate each. The enable register sits on the free ``clk_ch`` and changes
only at the ``clk_ch`` edge that starts phase 3, the edge before a common rising
edge of ``clk_d2`` and ``clk_d4``. A change made there reaches all three gated
branches at that common edge, so the branches stop before the same edge and
restart on a common edge in the same phase relation. The gated ``clk_ch`` branch
keeps its own copy of the divider phase, which pauses with the gates. The gates
are forced open, on an edge that raises no divided clock, within two
``clk_ch`` cycles after the registered ``ch_reset`` rises, and stay open until
the divided-branch resets have been released. The branches may then restart
on different edges, but they restart with their resets held, and the gated
branch reloads its phase copy in every cycle of its reset. Their test enable
is ``test_mode``.

No register on ``clk_ch`` that feeds a ``clk_d2`` or ``clk_d4`` register changes
on an edge that raises the capturing clock. A divided clock rises after the
``clk_ch`` registers in a simulation without delays, so this rule makes such a
simulation agree with the silicon. The enable and every other ``clk_ch`` to
divided-clock transfer in both levels follow it.

6.4 Clock tree budget
^^^^^^^^^^^^^^^^^^^^^

The insertion delay is counted from the top's ``clk_ch`` port. The split is
listed below. Targets hold at SS with OCV.

==========================================================  =====================
Segment                                                     Budget
==========================================================  =====================
``clk_ch`` port to each engine's ``clk_ch`` pin             280 ps, within 40 ps
engine pin to engine ``clk_ch`` flops                       295 ps (575 ps total)
engine pin to engine ``clk_d2`` and ``clk_d4`` flops        414 ps (694 ps total)
``clk_ch`` against divided flops that exchange data          60 ps in an engine
skew within one clock in an engine                          80 ps
skew within one clock across the hierarchy                  100 ps
macro clock pins against the top flops that drive them      60 ps to 100 ps early
==========================================================  =====================

Skew is measured over register pairs that exchange data. The divider
flip-flops, the clock gates and the test muxes with their inverters make the
branch clocks, so they count as part of the tree and stand ahead of the
leaves. Every other register is a sink and is held to the skew targets. Across
the engine boundary the skew window is one-sided, in the direction that eases
hold. The totals leave 20 ps of the 595 ps and 714 ps targets for the top's own
variation. The 60 ps of the ``clk_ch`` to divided-clock skew in an engine leave
40 ps of the 100 ps target for the top.

In each engine the port net drives the free root: the two divider flops, the
test inputs of both muxes, the delay buffers ahead of the ``clk_ch`` gate and
one chain of delay buffers for the free-root registers. The gated branches
start at the gates. The divided clocks pass a divider flop, its inverter and
the mux before their gates, about 140 ps at SS, so the ``clk_ch`` gate is
clocked behind delay buffers that make up the same delay, and all three gates
are clocked about 140 ps after the pin. In the shift and capture modes each
mux passes its test input, which skips the divider flop, so each test input is
delayed behind buffers until it arrives with the divider path. The divided
leaves then have the same latency in every mode, at both levels. The port,
reset, run and enable registers (``ch_reset_q``, ``divider_hold_q``, ``run_q``,
``reset_divided``, ``reset_common`` and the gate enable that drives
``running``) must run while the gates are closed, so they stay on the free
``clk_ch``. They hang from the end of the delay chain, which brings them to the
mean arrival of the gated leaves. The chain is built of the tree's SLVT
buffers, so that it follows the branches over the corners. At SS the free root
reaches the chain about 45 ps after the pin and the leaves arrive at about
290 ps, so the chain holds about 240 ps, 15 BUFx2 cells of about 16 ps each.
The routed engine of run 23 has the registers at the chain's end at 276.2 ps
at SS, against a mean of 255.4 ps for the gated ``clk_ch`` leaves, and at
161.5 ps against 157.5 ps at FF (flow clock report), within the 30 ps allowed
at the port registers.

The registers of the free root then exchange data with the leaves and with the
top at the leaves' latency. Only the divider flops lead, by about 235 ps, and
the paths from them to registers at the leaves' latency need hold delay of
that size. These are the edge kind that the two reset registers and the
enable sample and the phase counter's load, five endpoints in all, and in the
shift mode the free chain's step out of a divider flop. The enable
reaches the three gates, which are clocked about 145 ps ahead of it, so it has
about 960 ps of the ``clk_ch`` period before their gating check at SS.

The top's trunk brings ``clk_ch`` to the eight engine pins. The top's
registers that exchange data with an engine, on every clock, aim at the
engine pin's mean arrival plus the engine's register latency behind its pin
for that clock, as the routed engine's clock report gives it. The banks
take their own tree from the ``clk_d2`` mux and lead the top's ``clk_d2``
registers.

The spread of the engine pins follows from the two targets that it feeds.
An engine flop is reached through its pin, so the latest pin may stand 20 ps
past the trunk's 280 ps before the 295 ps behind the pin spend the 595 ps
target. A pair across the boundary differs by the top register's offset from
its tree's mean (30 ps at most for the top's leaves after their balance), the
engine register's offset from its branch's mean (about 12 ps), the error of
aiming the top's trees on placement parasitics (about 20 ps) and the pin's
offset from the trunk's mean. With the pins within 20 ps of the mean, the sum
is 82 ps, inside the 100 ps target. The pins are therefore held within 40 ps
of each other, 20 ps either side of the mean.

The insertion targets are judged at the latest flop, with the late derate.
The divided leaves are balanced to the ``clk_ch`` leaves, so the 414 ps row
is a bound that the built tree stays well inside, and the 60 ps row holds.
Transfers cross the engine boundary in both directions on every clock, so
every pair across the boundary is held within 100 ps either way at SS, which
meets the one-sided window whichever way a transfer runs. At FF the top's
registers can stand behind the engine's, so the top's hold repair at FF covers
every engine output, and the top's sign-off and the flat timing check hold at
FF in the functional and shift modes.

6.5 Engine port budgets
^^^^^^^^^^^^^^^^^^^^^^^

The engine is hardened with its own port budgets, which count from the mean
clock arrival at its registers, as the top's do. Every transfer across the
engine edge has a window of one period of the faster of its two clocks. The
top's path from its register to the engine pin crosses the spine and a
channel, while the engine registers every port beside its pin, so the top
takes 60% of the window as the engine's input or output delay and the engine
keeps 40%, which also holds its setup uncertainty. Minimum delays are 0 ps,
so each side keeps its own hold margin. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. The budgets are listed
below.

==============================  ==========  =======  =============  ============
Ports                           Clock       Window   Outside delay  Engine share
==============================  ==========  =======  =============  ============
``ch_reset``, ``divider_hold``  ``clk_ch``  1111 ps  667 ps         444 ps
``run``                         ``clk_d4``  1111 ps  667 ps         444 ps
``running``                     ``clk_ch``  1111 ps  667 ps         444 ps
``sample_*``                    ``clk_d2``  2222 ps  1333 ps        889 ps
``cfg_*``                       ``clk_d4``  4444 ps  2666 ps        1778 ps
``llr_*``, ``status_*``         ``clk_d4``  4444 ps  2666 ps        1778 ps
``scan_in``, ``scan_out``       ``clk_ch``  1111 ps  667 ps         444 ps
``scan_en``, ``test_mode``      ``clk_ch``  1111 ps  0 ps           1111 ps
==============================  ==========  =======  =============  ============

``run`` leaves a ``clk_d4`` register in the top and is taken on the free
``clk_ch`` at the next ``clk_ch`` edge, so its window is one ``clk_ch``
period. ``running`` is taken by the top's ``clk_d2`` and ``clk_d4`` registers
one ``clk_ch`` period after it is launched. The scan port budget applies in the
functional mode, where the chains are timed on ``clk_ch``. ``test_mode``
changes only between tests, and ``scan_en`` only in a test cycle without a
clock pulse (section 7.4), so their trees may take a whole ``clk_ch`` cycle.
In the shift and capture modes every port has 3000 ps of input and output
delay against the 100 MHz test clock.

7 Reset
-------

7.1 Channel reset
^^^^^^^^^^^^^^^^^

``rst_n`` is asynchronous and resets the ``clk_ch``, ``clk_d2`` and ``clk_d4``
domains through a two-flop synchronizer on ``clk_ch``. Every reset inside the
design is synchronous. Once the synchronized reset is seen, the top runs the
sequence below to its end, even if ``rst_n`` rises earlier.

=========  =====================  ==============  ===========================================
Phase      ``clk_ch`` cycles      Dividers        Action
=========  =====================  ==============  ===========================================
clear      8                      running         ``ch_reset`` asserted, ports cleared
hold       at least 4             held at 0       ``divider_hold`` asserted while reset is low
start      10                     running         ``ch_reset`` still asserted
release    n/a                    running         ``ch_reset`` released on a common edge
=========  =====================  ==============  ===========================================

In the clear phase the divided clocks still run, so ``ingest_ready`` and
``llr_valid`` fall before the dividers stop. ``divider_hold`` and ``ch_reset``
reach the top's divider and each engine through pipelines of equal depth, so
all nine dividers start on the same ``clk_ch`` edge. The start phase gives every
divided register two ``clk_d4`` edges in reset, and its last two cycles make
``ch_reset`` fall at the engine pins on a common ``clk_d2`` and ``clk_d4`` edge. The minimum length of ``rst_n``
is 4 ``clk_ch`` cycles. Counting the first ``clk_ch`` rising edge after ``rst_n`` falls as edge 1,
``ingest_ready`` is 0 at every edge from edge 8 and ``llr_valid`` from edge 10
until the sequence ends. A second ``rst_n`` during the sequence restarts it at the clear
phase. Before the first hold nothing resets the dividers, so in a four-state
simulation they and the gates are unknown until the hold sets them. The phase outputs are 0 while the dividers are held.

The registers of the ``divider_hold`` and ``ch_reset`` pipelines are listed
below. All of them are clocked by ``clk_ch``.

==============  ====================  ===============================  ======================================
Pipeline        Shared stage          Second stage                     Third stage
==============  ====================  ===============================  ======================================
top             ``hold_stage1``,      ``hold_stage2``,                 ``hold_stage3``, ``reset_stage3``
                ``reset_stage1``      ``reset_stage2``
engine ``e``    ``hold_stage1``,      ``engine_divider_hold[e]``,      the engine's ``divider_hold_q`` and
                ``reset_stage1``      ``engine_ch_reset[e]``           ``ch_reset_q``
==============  ====================  ===============================  ======================================

The second stage of an engine's pipeline is that engine's engine-stage copy,
which drives only its own engine's ``divider_hold`` or ``ch_reset`` pin.
Each copy is a register of its own with the keep attribute, because
synthesis merges equal bits of one register. Synthesis merges copy 0 of each
signal with the top's second stage, so that register also feeds the top's
third stage. Every stage is timed as a single-cycle path on ``clk_ch``, so
the depth, and with it the edge on which each divider starts, does not
depend on where a copy is placed.

A channel reset alone clears ingest, the buffer banks, the scheduler, the
engines, the LLR collection and the ``clk_d4`` half of the configuration
handshake, and discards every pair and LLR in flight. The APB registers keep
their values, and the configuration is sent to the ``clk_d4`` side again.
``ingest_ready`` stays low until that transfer is complete.

7.2 APB reset
^^^^^^^^^^^^^

``presetn`` is asynchronous and resets the ``pclk`` domain through its own
two-flop synchronizer. Its minimum length is 4 ``pclk`` cycles. An APB reset
alone returns the registers to their reset values and the handshake to idle,
and then sends the reset values to the ``clk_d4`` side. A sector in progress
keeps the configuration it started with. ``ingest_ready`` stays low from the
APB reset until the reset values have arrived on the ``clk_d4`` side. ``pready``
is low while the ``pclk`` domain is in reset, so no access completes, and an
access pending when it rises completes normally. Both resets together give the
outcome of each. A write during a channel reset completes, and the transfer
after the reset carries it.

7.3 Shift and return
^^^^^^^^^^^^^^^^^^^^

After any scan shift or capture the dividers and every register hold scan
data, and the register-file macros hold unknown words, so a channel reset and
an APB reset are needed before functional operation.

7.4 Scan capture
^^^^^^^^^^^^^^^^

A scan pattern is loaded in the shift mode, captured in the capture mode and
unloaded in the shift mode while the next pattern is loaded. Both test modes
hold ``test_mode`` at 1 and run ``clk_ch``, ``clk_wr`` and ``pclk`` at
100 MHz from one tester timing set. ``test_mode`` is 1 from before the first
shift cycle until after the last unload cycle, and ``rst_n`` and ``presetn``
are held at 1 throughout shift and capture. The test cycles of one pattern are
listed below.

===============  ==============  ===============================================
Test cycle       ``scan_en``     Clock pulses
===============  ==============  ===============================================
load             1               ``clk_ch``, ``clk_wr`` and ``pclk`` together
enable fall      falls to 0      none
capture          0               one pulse of exactly one test clock
enable rise      rises to 1      none
unload           1               ``clk_ch``, ``clk_wr`` and ``pclk`` together
===============  ==============  ===============================================

The ``scan_en`` tree is timed within one period of each clock that it
reaches, so ``scan_en`` settles within the test cycle in which it changes.

A port's test clock is ``clk_ch`` for the ``ingest_*``, ``llr_*`` and phase
ports and for bits 0 to 34 of ``scan_in`` and ``scan_out``, ``clk_wr`` for
the write bus and bit 35, and ``pclk`` for the APB ports and bit 36. The
3000 ps input and output delay of both test modes (interface description,
section 2) counts from the arrival of that clock at a reference register
near the mean arrival of its registers, as every port budget does, and not
from the edge at the clock pin. The reference arrivals are listed below in
ps from the clock pin (run 24, the flow's timing reports of the shift mode,
whose clock network the capture mode shares). The SS column holds the
latest arrivals and bounds the time after which an input may change, and
the FF column bounds the time by which it must be stable.

==========  ======  ======
Clock       SS      FF
==========  ======  ======
``clk_ch``  550.1   348.2
``clk_wr``  254.5   164.2
``pclk``    180.3   109.8
==========  ======  ======

An input may therefore change only after the latest reference arrival and
must be stable by the earliest reference arrival plus 3000 ps. An output is
valid from the latest reference arrival plus 7000 ps, less the 300 ps setup
uncertainty (7250.1 ps for ``llr_data`` at SS), until the reference arrival
of the next edge. The tester's windows below follow from these bounds. They
apply to every shift and capture cycle and are measured from the test clock
edge at the port's own clock pin.

=======  =========  =====================
Ports    Action     Window
=======  =========  =====================
inputs   change     600 ps to 3100 ps
outputs  strobe     7500 ps to 10000 ps
=======  =========  =====================

The windows hold as long as every reference arrival stays at or below
600 ps at SS and at or above 100 ps at FF.

A tester that forced the inputs at the pin edge would fail hold on the write
bus at FF, where ``write_bus_in[249]`` has 19.1 ps of hold slack (run 24,
sign-off) against the reference arrival of 164.2 ps.

With ``test_mode`` at 1 every test mux, in the top and in each engine, passes
``clk_ch`` to its divided branches. The divider flops then reach no clock pin
whatever their state, and they capture like any other scan flop.
``divider_hold`` and ``ch_reset`` leave the top's ``clk_ch`` registers
``engine_divider_hold`` and ``engine_ch_reset`` and are captured as data by
the engine's port registers, so they move no clock. ``test_mode`` also opens
every engine clock gate, so every engine captures whatever its enable.

In a capture cycle exactly one test clock gives one pulse, and the other two
stay low. A pattern set therefore has the three kinds of capture cycle listed
below. Patterns that need two test clocks in one capture are not supported.

==========  ==================================================  ==========================================
Capture     Registers that can change                           Exceptions that follow
==========  ==================================================  ==========================================
``clk_ch``  every register of the eight engines and every top   paths from ``pclk`` timed for setup only,
            register on ``clk_ch``, ``clk_d2`` and ``clk_d4``,  ``rst_n`` bounded by 1111 ps without a
            since the divided branches carry ``clk_ch``. This   hold check
            includes the ``rst_n`` synchronizer and the
            ``clk_d4`` half of both handshakes. A
            register-file macro can take a write.
``clk_wr``  the two write bus stages                            none
``pclk``    the APB registers, the ``pclk`` half of both        paths from ``clk_ch`` timed for setup
            handshakes and the ``presetn`` synchronizer         only, ``presetn`` bounded by 10000 ps
                                                                without a hold check
==========  ==================================================  ==========================================

The test clocks are timed as synchronous 10 ns clocks. As in section 6.1, the
setup uncertainty is 3% of the period (300 ps) and the hold uncertainty 8 ps.
Within one test clock the capture pulse both launches and captures, so every
path is timed in full, with no false path, multicycle path or disabled check
apart from the reset bounds below. A path between two test clocks starts at a register that last changed at the
final load pulse, at least one test period before the capture pulse, and that
changes again only at the first unload pulse, where every flop takes its scan
input. Its setup check at 10 ns therefore stays. Its hold check compares a
launch and a capture on the same edge, which only a capture that pulses both
clocks would run. The procedure never runs one, so that check is dropped. It
could not be kept in any case, because the ``pclk`` and ``clk_ch`` trees are
built apart. In the test modes the ``clk_d4`` registers, whose branch then
carries ``clk_ch``, arrive on average 334.3 ps at SS and 211.9 ps at FF after
the ``pclk`` registers (run 24, flow clock report). In a capture that
pulsed both clocks, a ``clk_ch`` register that takes data from a ``pclk``
register would fail hold, because the ``pclk`` register's new value arrives
before the late ``clk_ch`` edge. A ``pclk`` register that takes ``clk_ch``
data samples before that data is launched, so it takes the value held
before the pulse.

The paths between test clocks are listed below. No functional path joins
``clk_wr`` to another clock, and no chain crosses between clocks.

============  ============  ======================================================================
From          To            Paths
============  ============  ======================================================================
``pclk``      ``clk_ch``    configuration request and held word, status request, and the APB
                            reset into its synchronizer on the ``clk_d4`` side
``clk_ch``    ``pclk``      configuration and status echoes and ``config_valid`` into their
                            synchronizers, and the status snapshot
``clk_wr``    other         none
other         ``clk_wr``    none
============  ============  ======================================================================

Every one of them keeps its setup check at 10 ns and has no hold check. The
functional bound of one ``clk_d4`` period between ``pclk`` and ``clk_d4`` has
no counterpart, since the capture mode defines no divided clock. ``rst_n``
and ``presetn`` keep their functional bounds of one ``clk_ch`` and one
``pclk`` period. The engine's capture mode has the one test clock ``clk_ch``
and no exception.

OpenSTA times the setup and hold checks of a scan flop's functional input
and of its scan input whatever ``scan_en`` holds. The capture and shift
constraints differ only in the value of ``scan_en``, so the two modes time
the same paths and give the same slack at every corner (integration notes,
section 7.1). The shift-mode sign-off of release 1.0 therefore already timed
every capture path. The capture mode adds the procedure of this section,
its own constraints and its hand-off views.

A ``clk_ch`` capture also clocks the register-file macros, whose two ports
are on ``clk_d2``. The macros are not scanned, and in shift their enables
follow the chain data, so their contents are unknown to pattern generation.
Each bank wrapper (``buffer_ram``) therefore bypasses its macro in the test
modes. With ``test_mode`` at 1 its read data are its own write
data pins, and with ``test_mode`` at 0 they are the macro's read data, as in
functional operation. The registers that load a bank's read data
(``sample_data`` and ``carry_q`` of each input buffer) thus capture a known
value whenever they load. The word that the reader takes is bits 59 to 0 of
the write data presented to its bank at the capture edge, and bits 63 to 60
are not used. Both banks of an input buffer share their write data, so the
bank select register ``bank_q`` has no effect in a capture.

Through the bypass, the write data logic of ``ingest``, which in functional
operation reaches only the macros, is observed. The macros' enables and
addresses, which reach nothing but the macros, and the macros themselves are
still not observed, and no memory test is defined. A macro can still take a
write in any ``clk_ch`` cycle of both test modes, so its contents remain
unknown after a test (section 7.3).

A test ends with the steps that section 7.3 requires before functional
operation. After the last unload cycle ``clk_ch``, ``clk_wr`` and ``pclk``
are stopped low, and then ``test_mode`` falls. ``rst_n`` and ``presetn`` are
then asserted for at least their minimum lengths (sections 7.1 and 7.2),
with ``clk_ch`` and ``pclk`` running, and no transfer starts before both
resets have ended. ``test_mode`` changes only while all three test clocks
are low.

The test mux is an AND-OR gate, so ``test_mode`` falling while ``clk_ch`` is
high and ``div2`` is low would cut a high pulse of ``clk_d2`` short. The last
unload leaves scan data in every divider. It can leave the top's ``div2`` at
1 and an engine's ``div2`` at 0 with ``sequence_active`` at 0, and once
``test_mode`` has fallen the top's and that engine's ``clk_d2`` then rise on
alternate ``clk_ch`` edges. A divider left at 1 also gives its branch one
rising edge when ``test_mode`` falls with the clocks low, which moves only
scan data. Only the channel reset realigns all nine dividers, because its
sequence (section 7.1) holds them at 0 and starts them on one ``clk_ch``
edge, and the resets clear whatever that edge loaded.

A test at speed, with launch and capture at the functional frequencies, is not
defined.

8 Sectors, sets and throughput
------------------------------

A sector arrives at the west port as a sequence of beats between
``ingest_start`` and ``ingest_end``. Each beat gives two pairs to each engine.
The sector is sent in sets, and each set gives every engine the same number of
pairs, ``SET_LENGTH`` (a multiple of 12 from 12 to 384). A sector's last set
may be shorter. If a sector's pairs per engine are not a multiple of 12, ingest
pads each part with zero pairs to the next multiple of 12 and sets the
``length_error`` status bit. The padding pairs are detected, and their LLRs are
sent east like any others. An engine carries its trellis and survivors from one
set of its part to the next. The pairs in a disabled engine's lane are
discarded. A beat that moves outside a sector is discarded, and so is a sector
while no engine is enabled. Such a sector is not padded and sets no ``STATUS``
bit, neither busy nor the length error. A sector whose parts are not longer
than the warm-up gives no LLR beat.

A sector uses the configuration held on the ``clk_d4`` side at the ``clk_d2``
edge at which its ``ingest_start`` beat moves, and the configuration travels
with the sector. A sector whose ``ingest_start`` beat moves after ``STATUS``
bit 1 reads 0, following a write or an APB reset, therefore uses the new
values. The engines, readers and LLR collection
use it when the sector reaches them. A sector starts in the engines only after
the previous sector's last LLR beat has left every engine.

The bar is four passes per sector at 1.6 Gb/s per track, 6.4 G pairs per
second, which is 14.222 LLR pairs per ``clk_d2`` cycle at the east port,
rounded up to 14.23. The bar applies with all eight engines enabled and
``llr_ready`` held at 1, over sectors of at least 16 sets of 384 pairs per
engine. The figure is the number of LLR pairs divided by the ``clk_d2``
cycles from the edge at which the first beat moves to the edge at which the
last one moves, plus two, so that the last beat's own ``clk_d4`` period counts.
In steady state the array takes 16 pairs per ``clk_d2``
cycle. The workload run of the testbench measures the figure from the first to
the last LLR beat.

9 Floorplan
-----------

9.1 Engine
^^^^^^^^^^

The engine is square. Its side follows from the synthesized cell area at 58%
starting utilization. For the first plan of 26,000 cells at about 0.13 um2 each
the side was about 77 um. The synthesized area of about 5,700 um2 gives a core
of about 99 um and a die of about 100 um. All pins lie on the edge that faces the spine, with
``clk_ch`` at its middle. Signals route on M1 to M6, and the supply reaches the
engine's M6 straps, which are its power pins.

9.2 Top
^^^^^^^

The engines stand in two rows of four around a spine that runs east to west.
North engines are placed in R0 and south engines mirrored, so that every pin
edge faces the spine. Channels between engines in a row are at most 12 um
wide. In each engine column the spine holds that column's four macros side by
side, in R0 and MY so that each macro's pin edge faces a logic channel, and the
top logic for those two engines. ``ingest`` sits at the spine's west end and
``llr_collect`` at its east end. The top's floorplan derives the outline from
the engine's LEF. Four engines of 100 um with three channels of at most 12 um
need about 436 um, so the die is about 470 um wide with its end margins. At 1.6
to 1 it is then about 295 um tall, which leaves a spine of about 70 um between
the two rows for the 33.6 um macros and the top's logic rows. For the first
plan's 77 um engine the same derivation gave 360 um by 225 um and a 55 um
spine. The write bus runs on M7
over both engine rows, with its first stage along the north side of the spine
and its second along the south side, each in a fenced region.

9.3 Power
^^^^^^^^^

The top's grid runs on M7 to M9 over the engines and joins their M6 straps. It
is fed at bump sites on M9, 50 um apart for each rail. Static IR drop is shared
as 2% for the top and 1% for the engine, 3% per rail in all. Each SRAM macro
counts 3 mW. In the top's IR-drop run each engine's supply pins draw that
engine's power, measured at SS under the sustained workload, and the run fails
if an engine has no load. SLVT cells are at most 28% of cells at each level. Hold buffers
are held under 10% of cell area at each level.

9.4 Pin order
^^^^^^^^^^^^^

Each level keeps its edge pin order in a file of the flow, one row for each
pin with its edge, layer, offset along the edge from the die's south-west
corner and pitch from the pin before it. The floorplans place the pins from
these files, and the files are handed to chip integration as they stand. The
engine's file also names its spine edge and the orientation of each engine
row, which the top's floorplan reads. The pitches used are given below.

=====================================  =====  ===========================
Pins                                   Layer  Pitch
=====================================  =====  ===========================
engine, all 200 signal pins            M5     0.336 um to 0.672 um
top, ingest and LLR ports              M4     0.192 um
top, APB, clocks, reset, test, chains  M5     0.096 um and 0.192 um
top, write bus in and out              M7     1.664 um or 1.728 um
=====================================  =====  ===========================

10 Views
--------

The engine is handed to the top as an abstract LEF and Liberty views of the
functional and shift modes, each written in a session of its own from
constraints without a driving cell on the clock port. The top's flow and its
sign-off read one view for each corner, the functional one, in every mode,
because the sign-off command takes one Liberty view per corner for a hardened
block. The top's sign-off in the shift and capture modes therefore times the
engine boundary with the functional engine views. Both test modes time the
boundary's functional paths against a test clock, because the timer checks
a scan flop's functional input whatever ``scan_en`` holds (section 7.4).
The check that covers the boundary in both test modes is the flat timing
across the hierarchy, which reads both levels' netlists and SPEF and
times the three modes at SS and FF. The top's constraints take the earliest
clock-to-output of an engine output as 0.82 of the view's latest, and the
engine's view stage checks that share against every view it writes.

11 Release 1.2
--------------

Release 1.2 lays out both levels again from the RTL. Its changes from
release 1.1 are listed below.

=======================  ======  ===============================================  ==================
Change                   Level   Reason                                           Sections
=======================  ======  ===============================================  ==================
part result taken at     engine  TRACK kept the previous part's values after a    interface
the part's close                 part without LLR and changed with every LLR      description, 4
                                 beat of a part                                   and 6
busy while a sector      top     STATUS.busy read 0 for one ``clk_d4`` cycle      interface
waits in its bank                when a sector waited in a bank between two       description, 6
                                 sectors
bank test bypass         top     A four-state simulation of a scan capture on     7.4
                                 the release 1.1 gate netlists unloads unknown
                                 bits from ``sample_data`` and ``carry_q`` of
                                 every input buffer (run records, section 4.19)
engine-stage copies      top     Design review, finding DR-46                     7.1
=======================  ======  ===============================================  ==================

None of them alters the detection. With ``test_mode`` at 0 the bypass
passes the macro's read data, and each engine-stage copy holds the value of
the register that it replaces, so the channel reset of section 7.1 is
unchanged and every divider still starts on one ``clk_ch`` edge.
