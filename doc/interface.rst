CEANOTHUS-DET interface
=======================

1 Design
--------

``ceanothus_det`` takes sample pairs at its west port, detects them in eight
engines (``det_engine``) and sends LLR pairs at its east port. Its APB port is
on the north edge, and the formatter's write bus passes through from north to
south. What is seen at the ports and registers of both levels is given here,
cycle by cycle. Data
formats and the detection itself are in the specification, sections 3 and 4.
Edge numbers count rising edges of ``clk_ch``. Because ``clk_d2`` and
``clk_d4`` are divided on-block with rising edges aligned, every ``clk_d4``
edge is also a ``clk_d2`` and a ``clk_ch`` edge.

2 Top ports
-----------

The top's ports are listed below by interface. Directions are seen from the
design. Budgets count from the mean clock arrival at the registers.

==================================  ===  =======  ========  ==============================================================
Port                                Dir  Width    Clock     Function
==================================  ===  =======  ========  ==============================================================
``clk_ch``                          in   1                  channel clock, 900 MHz, south edge
``rst_n``                           in   1        async     channel reset, active low, south edge
``ingest_valid``                    in   1        clk_d2    west, a beat is offered
``ingest_ready``                    out  1        clk_d2    west, the beat is taken at the edge where both are 1
``ingest_data``                     in   320      clk_d2    west, 16 pairs in 8 lanes
``ingest_start``                    in   1        clk_d2    west, first beat of a sector
``ingest_end``                      in   1        clk_d2    west, last beat of a sector
``llr_valid``                       out  1        clk_d4    east, a beat is offered
``llr_ready``                       in   1        clk_d4    east, the beat is taken at the edge where both are 1
``llr_data``                        out  384      clk_d4    east, 32 LLR pairs in 8 lanes
``llr_start``                       out  1        clk_d4    east, first beat of a sector
``llr_end``                         out  1        clk_d4    east, last beat of a sector
``phase_west``, ``phase_east``      out  1        clk_ch    high in the ``clk_ch`` cycle that ends with a common rising edge of ``clk_d2`` and ``clk_d4``
``clk_wr``                          in   1                  write bus clock, 600 MHz, north edge
``write_bus_in``                    in   256      clk_wr    north, write bus from the formatter
``write_bus_out``                   out  256      clk_wr    south, the same data two ``clk_wr`` edges later
``pclk``                            in   1                  APB clock, 100 MHz, north edge
``presetn``                         in   1        async     APB reset, active low
``psel``, ``penable``, ``pwrite``   in   1        pclk      APB3 control
``paddr``                           in   12       pclk      byte address
``pwdata``                          in   32       pclk      write data
``prdata``                          out  32       pclk      read data
``pready``                          out  1        pclk      low only while the APB domain is in reset
``pslverr``                         out  1        pclk      error response
``test_mode``                       in   1        static    1 in the shift and capture modes
``scan_en``                         in   1        static    scan enable, 1 in shift and 0 in capture
``scan_in``                         in   37                 chain inputs, south edge
``scan_out``                        out  37                 chain outputs, south edge
==================================  ===  =======  ========  ==============================================================

Bits 31 to 0 of ``scan_in`` and ``scan_out`` carry the engines' chains, four
for each engine in the order of the engine's own scan ports, engine 0 in bits
3 to 0. Bits 32 to 36 carry the top's own chains, one for each clock in the
order ``clk_ch``, ``clk_d2``, ``clk_d4``, ``clk_wr`` and ``pclk``.

While ``test_mode`` is 1, each register-file bank returns its own write data
as read data, so no scan capture loads a macro's
contents (specification, section 7.4).

The timing budgets of the ports are listed below. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

================================  ==================================================  =================
Ports                             Budget                                              Source
================================  ==================================================  =================
``ingest_*`` in                   valid 1000 ps after the launching ``clk_d2`` edge   requirement
``ingest_ready``                  due 1000 ps before the capturing ``clk_d2`` edge    requirement
``llr_*`` out                     due 1780 ps before the capturing ``clk_d4`` edge    requirement
``llr_ready``                     valid 1780 ps after the launching ``clk_d4`` edge   requirement
``write_bus_*``                   830 ps input and output delay on ``clk_wr``         requirement
APB                               4500 ps input and output delay on ``pclk``          requirement
``phase_west``, ``phase_east``    due 555 ps before the capturing ``clk_ch`` edge     half a period
every port in shift and capture   3000 ps input and output delay on its test clock    30% of the test clock
test and scan ports in func       333 ps input and output delay on ``clk_ch``         30% of a period
================================  ==================================================  =================

In the shift and capture modes the budget also counts from the test clock's
arrival at the registers, not from its pin. The tester's windows, which are
measured from the test clock edge at the port's own clock pin, follow from
it and are given in the specification, section 7.4.

3 Transfers
-----------

3.1 West port
^^^^^^^^^^^^^

A beat moves at a rising edge of ``clk_d2`` at which ``ingest_valid`` and
``ingest_ready`` are both 1. The source may hold ``ingest_valid`` high while
``ingest_ready`` is low, and must then hold the beat. ``ingest_start`` and
``ingest_end`` are read only with a moved beat. A beat with ``ingest_start``
that arrives inside a sector begins a new sector, and the previous sector ends
with its last moved beat, padded as in the specification, section 8.

``ingest_ready`` is 1 when no reset is in progress, the configuration
transfer that follows a reset has completed, a buffer bank is free for writing
and fewer than two sectors wait in the top. A sector waits from its
``ingest_start`` beat until it opens in the engines, so a second waiting sector
stops ingest after its first beat. Counting the first ``clk_ch``
edge after ``rst_n`` falls as edge 1, it is 0 at every edge from edge 8, and
stays 0 until the reset sequence and the configuration transfer that follows it are
complete. A beat that moves outside a sector is discarded.

3.2 East port
^^^^^^^^^^^^^

A beat moves at a rising edge of ``clk_d4`` at which ``llr_valid`` and
``llr_ready`` are both 1. ``llr_valid`` stays high and the beat stays unchanged
until it moves. The LLR pairs of a sector leave in step order, four pairs of
each engine in each beat. A disabled engine's lane is zero. ``llr_start`` marks
a sector's first beat and ``llr_end`` its last. Counting alike, ``llr_valid`` is
0 at every edge from edge 10 until the reset sequence ends. Before the first
reset sequence after power-up ``llr_valid`` is undefined, so a sink must ignore
the port until then. A channel reset ends a sector in progress at the east port without
``llr_end``, and the next beat sent carries ``llr_start``.

3.3 Phase outputs
^^^^^^^^^^^^^^^^^

``phase_west`` and ``phase_east`` are registered on ``clk_ch``. Each is 1 for
exactly one ``clk_ch`` cycle in four, the cycle that ends with a common rising
edge of ``clk_d2`` and ``clk_d4``. A neighbour's ``clk_d4`` rises on the
``clk_ch`` edge that ends such a cycle, and its ``clk_d2`` rises on that edge and
on the second ``clk_ch`` edge after it. Both outputs are 0 while the dividers
are held. In the shift and capture modes their registers are scan flops and
the outputs show scan data.

3.4 Write bus
^^^^^^^^^^^^^

``write_bus_out`` equals ``write_bus_in`` delayed by exactly two rising edges of
``clk_wr``. The two stages have no reset.

4 Engine ports
--------------

The engine's ports all lie on its spine edge and are listed below. Each is
registered inside the engine close to its pin.

================================  ===  =====  ============  ============================================================
Port                              Dir  Width  Clock         Function
================================  ===  =====  ============  ============================================================
``clk_ch``                        in   1                    channel clock from the top's trunk
``ch_reset``                      in   1      clk_ch        synchronous channel reset, active high
``divider_hold``                  in   1      clk_ch        holds the engine's divider at 0
``run``                           in   1      clk_d4 (top)  the engine may run; sampled on the free ``clk_ch``
``running``                       out  1      free clk_ch   the engine's gate enable, see section 5
``sample_valid``                  in   1      clk_d2        a two-pair beat is offered
``sample_data``                   in   40     clk_d2        two pairs, older in bits 19 to 0
``sample_start``                  in   1      clk_d2        first beat of a part
``sample_end``                    in   1      clk_d2        last beat of a part
``cfg_target_a``                  in   24     clk_d4        ``ha0``, ``ha1``, ``ga0``, ``ga1`` from bit 0, 6 bits each
``cfg_target_b``                  in   24     clk_d4        ``hb0``, ``hb1``, ``gb0``, ``gb1`` from bit 0, 6 bits each
``cfg_offset_init``               in   8      clk_d4        initial ``tau``
``cfg_gain_init``                 in   8      clk_d4        initial ``gain``
``cfg_step_offset``               in   3      clk_d4        ``step_offset``
``cfg_step_gain``                 in   3      clk_d4        ``step_gain``
``cfg_warmup``                    in   4      clk_d4        warm-up in units of 12 pairs
``llr_valid``                     out  1      clk_d4        a beat is present for one ``clk_d4`` cycle
``llr_data``                      out  48     clk_d4        four LLR pairs, oldest in bits 11 to 0
``llr_start``                     out  1      clk_d4        first beat of a part
``llr_end``                       out  1      clk_d4        last beat of a part
``status_busy``                   out  1      clk_d4        a part is in progress, see section 5.4
``status_offset``                 out  8      clk_d4        ``tau`` of the smallest-metric state as a part closes
``status_gain``                   out  8      clk_d4        ``gain`` of that state
``test_mode``                     in   1      static        selects ``clk_ch`` for the divided clocks, opens the gates
``scan_en``                       in   1      static        scan enable
``scan_in``                       in   4                    chain inputs: free ``clk_ch``, gated ``clk_ch``, ``clk_d2``, ``clk_d4``
``scan_out``                      out  4                    chain outputs in the same order
================================  ===  =====  ============  ============================================================

The ``cfg_*`` ports must carry the part's values at the second ``clk_d4`` edge
before the ``clk_d2`` edge at which the engine takes the part's first beat
(section 5.2), and hold them until ``status_busy`` has fallen at the part's
end.

5 Engine boundary cycles
------------------------

5.1 Gate enable
^^^^^^^^^^^^^^^

``running`` is the output of the gate enable register on the engine's free
``clk_ch``. It samples ``run`` through one register and changes only just after
the ``clk_ch`` edge that precedes a common rising edge of ``clk_d2`` and
``clk_d4``. It rises within three ``clk_ch`` cycles of ``ch_reset`` and stays 1
until the engine's divided-branch resets have been released. Each branch of the
engine ticks at one of its edges ``t`` exactly when ``running`` is 1 just before
``t``, so a ``clk_d2`` or ``clk_d4`` register of the top that samples
``running`` at ``t`` sees whether the engine ticks at ``t``. A change of ``run``
made by the top at a ``clk_d4`` edge ``t`` takes effect at ``t+4``.

5.2 Sample stream
^^^^^^^^^^^^^^^^^

The top's reader launches a sample beat at a ``clk_d2`` edge ``t``. The engine
takes it at edge ``t+2`` if its ``clk_d2`` branch ticks there, which the reader
sees as ``running`` equal to 1 at its own edge ``t+2``. The reader therefore
treats ``running`` as the engine's ready: it moves to the next beat at an edge
at which ``running`` is 1, and holds the beat otherwise. While an engine is
stopped the reader holds its beat, and the beat is taken at the first edge
after the restart. A beat with ``sample_valid`` low is a gap, which the engine
ignores.

5.3 LLR stream
^^^^^^^^^^^^^^

The engine launches an LLR beat at a ``clk_d4`` edge of its gated branch and
holds ``llr_valid`` for exactly that cycle. The top registers ``running`` at
each of its ``clk_d4`` edges. At the next edge it takes the engine's beat if
that register is 1 and ``llr_valid`` is 1. A stopped engine's outputs are
therefore taken exactly once. The engine has no ready input. The top holds the
array through ``run`` and keeps a skid buffer deep enough for the beats that
are in flight during the round trip.

At full rate, while the engine runs without a stop and takes a valid beat at
every ``clk_d2`` edge up to the part's last beat, the ``clk_d4`` edge that
launches the LLR beat holding a pair comes 28 to 32 ``clk_ch`` cycles after
the ``clk_d2`` edge at which the engine took the sample beat holding that
pair. A gap or a stop makes the latency longer.

5.4 Parts and status
^^^^^^^^^^^^^^^^^^^^

``status_busy`` rises at the first ``clk_d4`` edge after the engine takes a beat
with ``sample_start``, and falls at the ``clk_d4`` edge that launches the part's
last LLR beat (with ``llr_end``), or at the end of the tail for a part that
gives no LLR. The top sends the next part's first beat only after it has seen
``status_busy`` fall. The tail lasts many ``clk_d4`` periods, so ``status_busy``
is always seen high before it falls.

6 Registers
-----------

The APB registers are listed below. Addresses are byte addresses, and every
register is 32 bits wide. ``pready`` is 1 outside reset, so every access takes
its setup and one access cycle. Every address that the table does not list is
undefined, and so is a byte address inside a listed register (0x001, for
example). An access to an undefined address, or a write to a read-only
register, gives ``pslverr`` and changes nothing, and a read of an undefined
address returns 0.

=========  ================  ======  ==============  ===============================================================
Address    Name              Access  Reset           Fields
=========  ================  ======  ==============  ===============================================================
0x000      ``CONTROL``       RW      0x0000_00FF     7:0 engine enables
0x004      ``SET_LENGTH``    RW      0x0000_0180     8:0 pairs per engine in a set, a multiple of 12 from 12 to 384
0x008      ``WARMUP``        RW      0x0000_0002     3:0 warm-up in units of 12 pairs
0x00C      ``TARGET_A``      RW      0x0008_4210     23:0 ``ha0``, ``ha1``, ``ga0``, ``ga1`` from bit 0
0x010      ``TARGET_B``      RW      0x0008_4210     23:0 ``hb0``, ``hb1``, ``gb0``, ``gb1`` from bit 0
0x014      ``ADAPT``         RW      0x0011_4080     7:0 offset init, 15:8 gain init, 18:16 step offset, 22:20 step gain
0x020      ``STATUS``        RO      0x0000_0002     0 busy, 1 configuration pending, 2 length error, 15:8 running
0x024      ``SECTORS``       RO      0               15:0 sectors sent east, modulo 2^16
0x028      ``CLEAR``         WO      n/a             0 clears the length error
0x040      ``TRACK0``        RO      0               7:0 offset, 15:8 gain of engine 0
0x044      ``TRACK1``        RO      0               as ``TRACK0`` for engines 1 to 7, at 0x044 to 0x05C
=========  ================  ======  ==============  ===============================================================

A write to ``SET_LENGTH`` is judged on the whole 32-bit word. A word that is
not a multiple of 12 from 12 to 384 gives ``pslverr`` and keeps the old value,
so a valid length with any of bits 31 to 9 set is refused. Every other RW field
takes any value. Bits that are not listed read as 0, and in every register but
``SET_LENGTH`` writes to them are ignored. Writing 1 to bit 0 of ``CLEAR``
clears the length error, and reads of ``CLEAR`` return 0. Every write without
``pslverr`` sets ``STATUS`` bit 1, a ``CLEAR`` write included, and a write with
``pslverr`` does not. The bit stays 1 until the written values, or the values
sent after either reset, have reached the ``clk_d4`` side.

``STATUS.busy`` is 1 while any sector is in the top. Bits 15 to 8 show each
engine's ``running`` (section 5.1). The top runs an engine only while its
reader has beats for it or its part waits or is in progress, so a disabled or
idle engine reads 0 there outside a channel reset. ``SECTORS`` counts at the
edge at which a beat with ``llr_end`` moves, so a sector whose parts give no
LLR pair (N = W) is not counted, and it leaves the top when its last part
closes. A ``TRACK`` register shows the
engine's ``status_offset`` and ``status_gain``. The engine takes them once as
each part closes, a part without LLR included, at the ``clk_d4`` edge at which
``status_busy`` falls. They come from the survivor of the smallest-metric state
after the part's last ACS step (step N + DEPTH + 1), with every update up to
step N + DEPTH, and hold the last part's result until the next part closes.
The lanes of disabled engines are written into their banks and never read.

``STATUS`` bits 0, 2 and 15 to 8, ``SECTORS`` and the ``TRACK`` registers are
``pclk`` copies of values on the ``clk_d4`` side, which the status transfer
renews continually. A read returns values that the ``clk_d4`` side still held
at most 12 ``pclk`` cycles before the edge at which the read completes. The RW
registers are cleared by ``presetn`` only. A channel reset clears the values on
the ``clk_d4`` side. An APB reset alone clears only the ``pclk`` copies, so
they read 0 until the first status transfer after it, which shows the
``clk_d4`` side's values again. A read that completes 13 ``pclk`` cycles or
more after ``presetn`` rises returns those values. From the start of a channel
reset until 20 ``pclk`` cycles after its sequence ends, the copies are
undefined. They can show a snapshot taken before the dividers were held, with
busy still 1, or one taken while the engines' gates were forced open, with
bits 15 to 8 at 0xFF.

7 Requests that meet
--------------------

The outcomes where two requests meet on one resource are listed below.

=============================================  ==========================================================================
Case                                           Outcome
=============================================  ==========================================================================
bank write and bank read                       A bank is read only once full and written only after its last word was read, so they never meet.
``llr_ready`` low with a beat in flight         The beat stays in the skid buffer. ``run`` falls, and every beat already launched is sent in order.
configuration write during a sector            The sector keeps the configuration taken at its ``ingest_start``. The next sector uses the new one.
write and ``ingest_start`` on one edge           The sector takes the configuration held on the ``clk_d4`` side at that edge.
two writes before a transfer ends              The transfer in flight completes, and one more transfer carries the latest values.
``presetn`` during a sector                    The registers return to reset values, which the next sector uses.
``rst_n`` during a sector                      The sector is discarded. The registers keep their values and are sent again.
``rst_n`` together with ``presetn``            Each has its own outcome, and the reset values are sent after both end.
``CLEAR`` write and a new length error         The new error is kept.
``ingest_start`` while two sectors wait         ``ingest_ready`` is low, so they cannot meet.
APB read and status update on one edge         The read returns the status held before the update.
=============================================  ==========================================================================
