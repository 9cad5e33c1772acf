.. ----------------------------------------------------------------------------
.. interface.rst  Ports, streams, register ring and registers
.. ----------------------------------------------------------------------------

======================
Lastovo-RSD Interface
======================

1 Ports
=======

The top module is ``rsdec``. It receives soft-decision symbols from the
deinterleaver on its north edge and sends decoded bytes to the transport-stream
demultiplexer on its south edge. Registers are reached through a byte-wide
ring that enters on the west edge and leaves on the east edge. Every port is
given in the following table. Port names and widths are fixed.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 8 50

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - north
     - A symbol is offered
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - north
     - The block accepts the offered symbol
   * - ``in_hard``
     - in
     - 8
     - core_clk
     - north
     - Hard-decision symbol
   * - ``in_second``
     - in
     - 8
     - core_clk
     - north
     - Second-choice symbol
   * - ``in_rel``
     - in
     - 6
     - core_clk
     - north
     - Reliability of the hard decision, 0 is the least reliable
   * - ``in_chan``
     - in
     - 4
     - core_clk
     - north
     - Channel of the codeword, read only with ``in_start``
   * - ``in_start``
     - in
     - 1
     - core_clk
     - north
     - First symbol of a codeword
   * - ``in_end``
     - in
     - 1
     - core_clk
     - north
     - Last symbol of a codeword
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - south
     - A byte is offered
   * - ``out_ready``
     - in
     - 1
     - core_clk
     - south
     - The receiver accepts the offered byte
   * - ``out_byte``
     - out
     - 8
     - core_clk
     - south
     - Decoded symbol, with the transport error indicator of section 3.1
   * - ``out_chan``
     - out
     - 4
     - core_clk
     - south
     - Channel of the codeword, on every byte
   * - ``out_start``
     - out
     - 1
     - core_clk
     - south
     - First byte of a codeword
   * - ``out_end``
     - out
     - 1
     - core_clk
     - south
     - Last byte of a codeword
   * - ``out_fail``
     - out
     - 1
     - core_clk
     - south
     - The codeword could not be corrected, on every byte of it
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - west
     - A ring byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - west
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - east
     - A ring byte is present
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - east
     - Ring byte
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - Core clock, 137 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - Ring clock, 25 MHz, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - Ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - west
     - Scan shift enable and clock gate test enable, low in operation
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - Bypasses the reset synchronizers, low in operation
   * - ``scan_in``
     - in
     - 8
     - see text
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - see text
     - east
     - Scan chain outputs

Scan chains 0 to 6 are clocked by core_clk and chain 7 by ring_clk, so bit 7 of
``scan_in`` and ``scan_out`` belongs to ring_clk and the other bits to
core_clk. Each chain ends on a flop with a functional reset, so every
``scan_out`` bit holds a known value after the reset of its domain in
functional mode.

1.1 Port timing
---------------

The external delays of the specification are given in the following table.
They count from the mean clock arrival at the block's registers, and every
minimum delay is zero.

===================================== ========== ================= ==================
Ports                                 Clock      Input delay ns    Output delay ns
===================================== ========== ================= ==================
``in_*`` except ``in_ready``          core_clk   2.9
``in_ready``                          core_clk                     2.9
``out_ready``                         core_clk   3.3
``out_*`` except ``out_ready``        core_clk                     3.3
``ring_in_*``                         ring_clk   18.0
``ring_out_*``                        ring_clk                     18.0
===================================== ========== ================= ==================

Data inputs are driven by sg13g2_buf_2, the clock inputs by sg13g2_buf_8, and
every output drives 20 fF. Inside the block every data and reset port meets
one buffer and nothing else, and each clock port drives its root buffer, with
core_clk also driving the buffer of the memory clock net.

Both modes of rsdec hold ``scan_en`` and ``test_mode`` by case analysis, so
no path from either is timed. The shift mode of the compact derivative still
holds ``test_mode`` high, but times ``scan_en`` as a test input of each clock
domain, with a late input delay of 20 ns (40% of the 50 ns shift period) and
an early one of zero on both core_clk and ring_clk. The derivative's shift
views carry its setup and hold arcs against both clocks, which the chip's
test logic must meet (Lastovo-RSD Integration Notes, section 12.6).

2 Input stream
==============

2.1 Transfers
-------------

The input stream is a valid/ready stream of 28 payload bits. A symbol is
transferred in a cycle in which ``in_valid`` and ``in_ready`` are both high.
The block samples the payload only in such a cycle. Once ``in_valid`` is high
it stays high, with the payload stable, until the transfer. ``in_ready`` does
not depend on ``in_valid`` in the same cycle. Gaps between the symbols of a
codeword are allowed.

A codeword is n symbols of one channel sent one after another, the first with
``in_start`` and the n-th with ``in_end``. The first symbol is position n-1 of
the codeword and the last is position 0. The channel, its length n and its
enable are read at the accepted symbol with ``in_start``, and they stay with
the codeword through the decoder. ``in_chan`` is ignored on other symbols.

``in_ready`` comes from a register. It is low while the core is in reset. It
falls when the input stage holds two symbols that it cannot yet pass on,
which happens while the symbol buffer that the next symbol needs still holds
unread symbols of an earlier codeword, and while the previous codeword's
results cannot yet be handed to the next stage. ``in_ready`` falls only in
the cycle after a transfer. With ``out_ready`` high and
codewords of 204 symbols, ``in_ready`` stays high.

2.2 Framing
-----------

The input stage follows the rules given in the following table, in this order.
A symbol is "in a codeword" from an accepted ``in_start`` until the codeword is
complete or dropped.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Accepted symbol
     - Outcome
   * - carries ``in_start``
     - begins a new codeword. A codeword that was not complete is dropped.
   * - is the n-th symbol of the codeword and carries ``in_end``
     - the codeword is complete and is decoded
   * - carries ``in_end`` before the n-th symbol
     - the codeword is dropped
   * - is the n-th symbol and lacks ``in_end``
     - the codeword is dropped
   * - is not in a codeword and lacks ``in_start``
     - is discarded

A symbol with ``in_start`` is the first symbol of its new codeword, and the
other rules then apply to it as well, so an ``in_start`` with ``in_end`` gives
a dropped codeword. After a reset, after a complete codeword and after a
dropped codeword, symbols are discarded until the next ``in_start``. An
``in_start`` on the symbol that broke a frame begins a new codeword with that
symbol. A dropped codeword gives no output, is not counted, and no register
records it. A codeword that was interrupted by a core reset is therefore never
completed by the rest of its symbols after the reset, which are discarded.
The top-level bench, run test=framing, sends such tails, among them a
204-symbol tail that ends in ``in_end``, and checks that each is discarded.

3 Output stream
===============

The output stream is a valid/ready stream of 15 payload bits. A byte is
transferred in a cycle in which ``out_valid`` and ``out_ready`` are both high.
Once ``out_valid`` is high it stays high, with the payload stable, until the
transfer. ``out_ready`` may be low for any time, and nothing is lost. The
pipeline then fills, and ``in_ready`` falls.

Codewords leave in the order in which their ``in_start`` was accepted, complete
codewords only. The bytes of a codeword leave in arrival order, the first with
``out_start`` and the last with ``out_end``, each with the codeword's channel on
``out_chan``. ``out_valid`` may fall between the bytes of a codeword.

The output of each codeword is given in the following table.

================================ =============================================== ==========================
Codeword                         ``out_byte``                                    ``out_fail``
================================ =============================================== ==========================
Enabled, decoded                 corrected symbol                                low on every byte
Enabled, no valid candidate      hard symbol, bit 7 of the second byte set       high on every byte
Channel disabled at ``in_start`` hard symbol                                     low on every byte
================================ =============================================== ==========================

The decoding and the choice of the corrected symbols are defined in the
Lastovo-RSD Decoder Specification, section 2. Bit 7 of the second byte of a
failed codeword is the transport error indicator of section 3.1.

3.1 Transport error indicator
-----------------------------

The second byte of every enabled codeword that fails leaves with bit 7 set,
that is ``out_byte`` OR 0x80, while ``out_fail`` is high on it as on the rest
of the codeword. In a 204-byte transport-stream packet this byte is the first
header byte after the sync byte, and its bit 7 is the
transport_error_indicator (ISO/IEC 13818-1, section 2.4.3.3), so that a
demultiplexer that reads the header discards the packet.

The rule holds at every codeword length from 17 to 255. A hard symbol whose bit
7 is already set leaves unchanged. A channel that carries a framing other than
transport-stream packets sees the same: the second byte of each failed
codeword has bit 7 set, whatever that bit means in its framing, and such a
receiver must take ``out_fail`` alone as the failure flag or disable the
channel's correction. Decoded and disabled codewords carry no indicator. The
forced bit is not a corrected symbol, so the CORRECTED and FAILED counters of
section 6 do not count it.

The flag that marks the byte after a codeword's first byte is cleared by
``core_rst_n`` and taken over at each output transfer, so the rule holds from
the first codeword after a reset and in codewords that were waiting on
``out_ready``.

The rule assumes that the bytes at ``out_byte`` reach the demultiplexer as
plain transport stream. Where the stream still carries the energy dispersal
of the DVB cable system (ETSI EN 300 429, randomization for spectrum
shaping), a descrambler after the block adds its sequence to bit 7 as well,
and the indicator arrives cleared in two of the eight packets of each
descrambler period (the second and sixth). Such a receiver must set the
indicator after its descrambler, from ``out_fail``.

3.2 Revision of release 1.3
---------------------------

Releases 1.0 to 1.2 output the hard symbol unchanged on every byte of a failed
codeword. Release 1.3 added the transport error indicator by a metal-only
change on release 1.2's base layers, and everything else at the ports stayed
as in release 1.2: every other byte, ``out_fail``, ``out_chan``,
``out_start`` and ``out_end``, decoded and disabled codewords, the latency and
rate of section 4, the ring, the registers and the resets. In release 1.3 a
spare flop holds the flag and joins scan chain 4 after
``u_output.queue[1][3]``, so chain 4 holds 1,241 flops against release 1.2's
1,240, and ``scan_out[4]`` shows its first bit one shift cycle later. The
other seven chains are unchanged.

From release 1.4 on, the indicator is part of the sources, with the RTL, the
reference model, the top-level bench and the test vectors. The flag is then a
register of the output stage like any other, and the scan chains are stitched
with it. The chain lengths of release 1.4 are those of its run record.

4 Throughput and latency
========================

A stream of codewords of n = 204 is accepted at one symbol in every cycle
with ``out_ready`` high, one codeword every 204 cycles. For a stream of
another length n the decoder's stage times bound the rate to one codeword per
max(n, 190) cycles (Lastovo-RSD Decoder Specification, section 3.5). The
top-level bench, run test=lengths, measured 129.000 cycles per codeword at
the output in a stream of n = 17 and 255.000 in a stream of n = 255. The rates at 137 MHz that the bound gives are
listed in the following table. The channel rate counts all 8n bits of a
codeword and the message rate its 8(n - 16) message bits.

====== ================= =============== ================ ================
n      Cycles/codeword   Codewords/s     Channel Mb/s     Message Mb/s
====== ================= =============== ================ ================
17     190               721,100         98.1             5.8
64     190               721,100         369.2            276.9
100    190               721,100         576.8            484.5
150    190               721,100         865.3            773.0
188    190               721,100         1,084.5          992.2
190    190               721,100         1,096.0          1,003.7
204    204               671,600         1,096.0          1,010.0
239    239               573,200         1,096.0          1,022.6
255    255               537,300         1,096.0          1,027.2
====== ================= =============== ================ ================

At n = 204 the block sustains one codeword every 204 cycles, about 1.1 Gb/s.
The workload run of the top-level bench measures this figure at the input and
at the output, and the larger of the two must not exceed 204 (Lastovo-RSD
Decoder Specification, section 10.5). It measured 204.000 cycles per codeword
at both.

The latency is counted from the cycle in which a codeword's ``in_start`` is
accepted to the cycle in which its ``out_start`` is transferred, with
``out_ready`` high. In a stream of n = 204 at full rate it is 702 core_clk
cycles for every codeword, whatever the errors, because each codeword's root
search scan starts a fixed time after its interpolation ends (Lastovo-RSD
Decoder Specification, section 5.1). A codeword that meets an idle decoder has
a latency of 2n + 294 cycles, which is 328 cycles at n = 17 and 804 at
n = 255, unless its load ends late (Lastovo-RSD Decoder Specification,
section 3.5), which adds up to 100 cycles.

A stream of mixed lengths is not bounded by max(n, 190) per codeword, nor by
the sum over its codewords of the larger max(n, 190) of each codeword and the
one before. A short codeword that waits at the output behind long ones keeps
its symbol buffer, so the input can wait for a buffer. The Lastovo-RSD Decoder
Specification, section 3.5, bounds such a stream codeword by codeword: with
``out_ready`` high and no gap within a codeword, the ``out_start`` of each
codeword comes no later than the latest of its own path through the stages
from its ``in_start`` and the fixed scan offset, the output, scan and result
of the codeword before, the take of the result two codewords before, the
interpolation of the codewords before and the reads of the codeword four
before in the same symbol buffer. The same rule gives max(n, 190) cycles per
codeword for a stream of one length. In the top-level bench, run
test=lengths, a stream of 16 codewords of 17, 100, 204 and 255 symbols on
several channels took 3,419 cycles at the output (227.933 cycles per
codeword), 16 cycles more than that sum of pairs, and the bound of its
codewords is 3,661 cycles (244.067 per codeword), which every codeword met
(make bench-long at commit 546988c).

5 Register ring
===============

5.1 Frames
----------

The ring carries bytes, one per ring_clk cycle with ``ring_in_valid`` high. A
frame is a run of consecutive cycles with ``ring_in_valid`` high, ended by at
least one cycle with ``ring_in_valid`` low. The first byte of a frame is the
address of the node it is for. The address of this block is 0x5A, and the
controller's address is 0x00.

A frame whose first byte is not 0x5A is forwarded unchanged to
``ring_out_valid`` and ``ring_out_data`` one ring_clk cycle later. A frame
addressed to 0x5A is absorbed and not forwarded. The controller keeps one
request outstanding on the ring at a time.

5.2 Request and response
------------------------

A request frame has 5 bytes, given in the following table.

====== ==================================================================
Byte   Contents
====== ==================================================================
0      node address, 0x5A
1      command, 0x01 write or 0x00 read
2      register address
3      data bits 15:8, ignored for a read
4      data bits 7:0, ignored for a read
====== ==================================================================

The node answers every request frame addressed to it with one response frame
of 5 bytes, given in the following table.

====== ==================================================================
Byte   Contents
====== ==================================================================
0      0x00, the controller's address
1      status
2      register address, as received
3      data bits 15:8
4      data bits 7:0
====== ==================================================================

With status 0x00 the data bytes are the register value for a read, and the
request's data bytes as received for a write. A response with any other status
carries data bytes of no meaning, which the controller ignores. The statuses
are given in the following table. When several apply, the first in the table
is returned.

======= ====================== ==============================================
Status  Meaning                Cause
======= ====================== ==============================================
0x04    malformed frame        a frame addressed to 0x5A that is not exactly
                               5 bytes long, or whose command is neither 0x00
                               nor 0x01
0x03    core in reset          the core domain was in reset when the request
                               arrived, or entered reset before the access
                               was performed
0x01    unknown address        no register at the address
0x02    value out of range     a CTRL write with a length outside 17 to 255
0x00    done                   the access has been performed
======= ====================== ==============================================

A malformed frame does nothing. Its response carries byte 2 of the frame as
the register address, or 0x00 when the frame is shorter than 3 bytes. A
write refused with status 0x01 or 0x02 changes no register. A core reset
after the access was performed and before the response gives 0x03 or the
access's own status. After a response with status 0x03 the registers hold the
defaults that the core reset set.

5.3 Response timing
-------------------

The response is sent when the access has completed in the core domain, as 5
consecutive bytes followed by at least one idle cycle. Its first byte appears
on ``ring_out_data`` after an idle output cycle, and never while a frame is
being forwarded. A frame whose first byte arrives while ``ring_out_valid``
carries a response byte, the last one included, is discarded whole, so that
frames on the output stay separated by an idle cycle. A frame whose first
byte arrives in the next cycle is handled normally. A frame addressed to 0x5A
that arrives before the response to the previous request has been sent is
discarded without a response.

The first byte of the response follows the last byte of the request by at most
64 ring_clk cycles when no frame is being forwarded. This is a bound, which
both the ring unit bench and the top-level bench check on every access,
counted from the request's last byte to the response's first byte. With the
core busy on all 16 channels (run test=workload, 194 responses) the worst was
7 ring_clk cycles, and over all runs of the top-level bench it was 8 (run
test=core_reset).

6 Registers
===========

The registers are 16 bits wide and live in the core domain. They are given in
the following table, with ch the channel (0 to 15).

============= =============== ========= ===================================================
Address       Name            Default   Contents
============= =============== ========= ===================================================
0x00 + ch     CTRL[ch]        0x80CC    bit 15 enable, bits 7:0 length n, bits 14:8 read 0
0x10 + ch     CORRECTED[ch]   0x0000    corrected symbols, 16-bit count that saturates
0x20 + ch     FAILED[ch]      0x0000    failed codewords, 16-bit count that saturates
============= =============== ========= ===================================================

A CTRL write with a length of 17 to 255 sets the enable and the length. Writes
to bits 14 to 8 are ignored. A CTRL write with a length of 0 to 16 is refused
with status 0x02 and changes neither field. Any write to CORRECTED or FAILED
clears the count, whatever the data. Every other address (0x30 to 0xFF) gives
status 0x01.

For each enabled codeword that leaves the block, CORRECTED of its channel
grows by the number of decoded symbols that differ from the hard symbol (0 to
12, and 0 for a failed codeword), and FAILED grows by 1 if the codeword
failed. The transport error indicator of section 3.1 is not a decoded symbol
and is never counted. Both stop at 0xFFFF.
Disabled and dropped codewords change no count.

Let core cycle c be the cycle in which the codeword's ``out_end`` is
transferred. The new counts take effect in cycle c+3. A read performed in
cycle c+3 or later returns them, and a read performed earlier returns the
counts before the update. A clear performed in cycle c+1 or c+2 leaves the
count at 0, without the codeword's increment. A clear performed in cycle c or
earlier is followed by the increment.

A new CTRL value applies to the codewords whose ``in_start`` is accepted after
the write has been performed. A codeword whose ``in_start`` is accepted after
the first byte of the write's response takes the new value, and one whose
``in_start`` is accepted before the last byte of the request takes the old
value. Between the two either value may apply. In the top-level bench, run
test=channels, 252 CTRL writes met an ``in_start`` of their channel, swept
in core-cycle steps. Every codeword took one setting whole, and the change
from the old to the new setting fell 14 core cycles after the request's last
byte.

7 Resets
========

7.1 Reset of each domain
------------------------

Both resets are active low and asserted asynchronously. Each is released
through a synchronizer in its own domain, except in ``test_mode``, where the
pins act directly. The outcome of a reset of each domain is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - Core alone
     - Every codeword in flight is dropped. A codeword whose output had begun
       is cut off, so the receiver sees ``out_start`` without ``out_end``.
       Registers and counters return to their defaults. ``in_ready`` and
       ``out_valid`` are low from the assertion until the core leaves reset.
       The ring keeps forwarding frames and answers requests to 0x5A with
       status 0x03.
   * - Ring alone
     - The ring node is cleared. Bytes in progress are lost, neither
       forwarded nor answered, and ``ring_out_valid`` is low during the reset.
       An access that had reached the core is performed once, as sent, or not
       at all, and no later than 4 core_clk cycles after ``ring_rst_n``
       falls. It gets no response. Decoding continues, and every
       register keeps its value apart from that one access.
   * - Both
     - Each domain behaves as after its own reset. The order in which the two
       are released is free.

7.2 Minimum lengths
-------------------

The minimum length of each reset is given in the following table. It covers
every clock, pipeline and handshake that the reset must clear.

============== ======================= ========================================================
Reset          Minimum length          Reason
============== ======================= ========================================================
core_rst_n     4 ring_clk cycles       the ring domain sees the core reset through its 2-flop
               (160 ns)                synchronizer at any phase and acts on it
ring_rst_n     3 ring_clk cycles       the core side sees the request fall and returns its
               (120 ns)                acknowledge to idle
============== ======================= ========================================================

7.3 After a reset
-----------------

``in_ready`` rises within 4 core_clk cycles after ``core_rst_n`` rises, and a
symbol may be accepted in the first cycle in which it is high. That symbol
must carry ``in_start`` to begin a codeword. The top-level bench, run
test=core_reset, saw ``in_ready`` rise 4 cycles after the release each time
and a symbol accepted in that cycle. In ``test_mode`` the synchronizers are
bypassed, and ``in_ready`` rises at the first core_clk edge after
``core_rst_n`` rises, which the same run checks.

A request to 0x5A whose last byte arrives within 3 ring_clk cycles after
``core_rst_n`` rises may be answered with status 0x03 or performed. A later
request is performed. Cycles after a release are counted in rising edges of
ring_clk, the first edge after the release being the first.

After a ring reset the node ignores bytes until it has seen a cycle with
``ring_in_valid`` low. Its synchronizers of the acknowledge and of the core
reset state restart at the busy state, so it raises no request to the core
before it has seen the core out of reset and the acknowledge low. A frame
whose first byte arrives 4 or more ring_clk cycles after ``ring_rst_n``
rises, with ``ring_in_valid`` low in the cycle before it, is handled
normally. A frame in progress when the reset ends is ignored whole, and it is
neither forwarded nor answered, even where a later byte of it is 0x5A. The
top-level bench, run test=ring_reset, releases a ring reset in each byte of 4
frames that carry 0x5A as data, 28 times, and no frame is acted on. In
``test_mode`` a frame whose first byte arrives at the second ring_clk edge
after ``ring_rst_n`` rises or later, with ``ring_in_valid`` low in the cycle
before it, is handled normally.

8 Simultaneous requests
=======================

The places where two requests can meet on one resource, and the outcome of
each, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests that meet
     - Outcome
   * - Node memory port
     - an interpolation pass and a root search read
     - The engine owns the port from the root write of a codeword to its last
       leaf write, and a search read waits until that window has closed.
       Outside it the engine does not use the port. The grant is registered,
       so it rises in the cycle after the node memory takes the read, the data
       follow one cycle later, and search reads come at most every two cycles.
   * - Node memory bank
     - the engine's next codeword of one parity and root search still loading
       the previous codeword of that parity
     - The engine waits for the bank to be released.
   * - Symbol buffer
     - stage 1 writing codeword k+4 and stage 4 reading codeword k in the
       same buffer
     - Stage 1 writes only addresses that stage 4 has read, and none before
       stage 4 has begun to read the buffer. ``in_ready`` falls until the
       address has been read. A write never meets a read of the same address
       in one cycle.
   * - CTRL[ch]
     - a ring write and an accepted ``in_start`` on channel ch in the same
       core cycle
     - The codeword takes the old value.
   * - CORRECTED or FAILED
     - a ring read and a count update
     - A read performed before the third core cycle after ``out_end`` returns
       the value before the update (section 6).
   * - CORRECTED or FAILED
     - a ring write and a count update
     - A clear performed in the first or second core cycle after ``out_end``
       leaves the count at 0 (section 6).
   * - Registers
     - a ring request and a core reset
     - Status 0x03, or the access's own status if the core performed it
       before the reset. An access already in progress is performed once or
       not at all, and the reset then restores the defaults.
   * - Ring node
     - a ring request and a ring reset
     - No response. An access that had reached the core is performed once or
       not at all.
   * - Ring output
     - a response ready while a frame is being forwarded
     - The response waits until the forwarding has ended and one output cycle
       has been idle.
   * - Ring input
     - a frame whose first byte arrives while a response byte is on the
       output
     - The frame is discarded whole. A frame beginning in the next cycle is
       handled normally.
   * - Ring input
     - a second request to 0x5A before the response to the first
     - The second request is discarded without a response.
   * - Counters
     - a count update and a core reset
     - The reset wins, and the count is 0.
   * - Resets
     - release of ``core_rst_n`` and ``ring_rst_n``
     - The order is free.
