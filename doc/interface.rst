=====================================
Macroom-BSD interface specification
=====================================

Macroom-BSD takes Burrows-Wheeler chunks for 16 streams as header and body segments on a 128-bit input and
writes each chunk's decoded bytes, with a CRC-32C, on a 256-bit write interface. A register port on its own
clock gives status, counters, error causes, a per-stream abort and the thermal sensor's code and alarm. This
document defines what you see at the ports of ``bsd_cluster``, fully enough to verify the cluster from them.

All outputs come straight from flops. Every input is registered at the boundary before use, except ``wr_ready``,
which selects the load of the ``wr_`` output flops in the cycle of the transfer. Data buses
carry bytes little-endian: byte *k* of a beat is bits [8\ *k* + 7 : 8\ *k*]. The compressed bitstream is
MSB-first inside each byte, so bit 7 of byte 0 is the first bit.

Ports
=====

.. list-table:: Clock, reset and test
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in function
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``clk``, ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``clk``, ``reg_clk``
     - scan chain outputs

.. list-table:: Segment input (``clk``)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``seg_valid``
     - in
     - 1
     - a beat is offered
   * - ``seg_ready``
     - out
     - 1
     - registered; a beat transfers in each cycle with ``seg_valid`` and ``seg_ready`` both high
   * - ``seg_data``
     - in
     - 128
     - 16 bytes of the segment
   * - ``seg_stream``
     - in
     - 4
     - stream of the segment
   * - ``seg_header``
     - in
     - 1
     - 1 on every beat of a header segment, 0 on body beats
   * - ``seg_last``
     - in
     - 1
     - 1 on the last beat of each segment
   * - ``seg_end``
     - in
     - 1
     - 1 only on the last beat of a chunk's last body segment, together with ``seg_last``
   * - ``seg_bytes``
     - in
     - 4
     - valid bytes of the beat, 1 to 15, and 0 for 16; read only on a header's last beat and on the
       ``seg_end`` beat
   * - ``seg_space``
     - out
     - 16
     - registered; bit *s* allows a body segment for stream *s* to start
   * - ``seg_hdr_space``
     - out
     - 16
     - registered; bit *s* allows a header for stream *s* to start

.. list-table:: Write interface (``clk``)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``wr_valid``
     - out
     - 1
     - a beat is offered
   * - ``wr_ready``
     - in
     - 1
     - the beat transfers in each cycle with ``wr_valid`` and ``wr_ready`` both high
   * - ``wr_data``
     - out
     - 256
     - 32 byte lanes
   * - ``wr_strb``
     - out
     - 32
     - bit *k* marks lane *k* as written
   * - ``wr_stream``
     - out
     - 4
     - stream of the beat
   * - ``wr_offset``
     - out
     - 16
     - chunk byte of lane 0, a multiple of 32
   * - ``wr_last``
     - out
     - 1
     - final beat of the chunk
   * - ``wr_crc``
     - out
     - 32
     - CRC-32C of the chunk, valid with ``wr_last``
   * - ``wr_error``
     - out
     - 1
     - the chunk ended with an error, valid with ``wr_last``

.. list-table:: Register port and alarm (``reg_clk``)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``reg_req``
     - in
     - 1
     - request, a level held until ``reg_ack`` rises
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 16
     - byte address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - write data, held with ``reg_req``; no register field lies above bit 15, so bits 31 to 16 are ignored
   * - ``reg_ack``
     - out
     - 1
     - acknowledge, high until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``ot_alarm``
     - out
     - 1
     - over-temperature alarm, a level

Chunk format
============

The parser upstream has removed the stream magic, the block magic, the format's block CRC, the randomised bit
and the 24-bit origin pointer. Each chunk is one header segment and then its body, and each starts at bit 7 of
its first byte. Every field is MSB-first.

Header
------

#. Symbol map. 16 bits ``inuse16``, then for each set bit *i* (bit *i* = 0 is the MSB of ``inuse16``) 16 bits
   for the bytes 16\ *i* to 16\ *i* + 15, the first bit for byte 16\ *i*. ``nInUse`` is the number of used bytes
   (1 to 256) and the alphabet has ``nsym = nInUse + 2`` symbols: 0 is RUNA, 1 is RUNB, 2 to ``nInUse`` are
   move-to-front indices 1 to ``nInUse`` - 1, and ``nInUse`` + 1 is EOB.
#. 3 bits ``nGroups``, the number of tables.
#. 15 bits ``nSelectors``.
#. ``nSelectors`` selectors, each a unary move-to-front index: *j* ones and a zero give index *j*. The list of
   table numbers starts as 0, 1, 2 and so on, and the selector is the table at index *j*, which then moves to
   the front.
#. For each table, a 5-bit starting length ``curr`` and then, for each symbol 0 to ``nsym`` - 1, pairs of bits
   while the next bit is 1: a second bit of 0 adds one to ``curr`` and a 1 subtracts one. A 0 in place of the
   first bit of a pair ends the symbol, whose length is ``curr``.
#. Padding to a byte boundary. The padding and any bytes after it in the header segment are ignored.

A header is legal when all of the following hold.

* ``nGroups`` is 2 to 6.
* ``nSelectors`` is 1 to 1,311.
* Every selector index is below ``nGroups``.
* ``nInUse`` is at least 1, so ``nsym`` is 3 to 258.
* ``curr`` is 1 to 20 at the end of every symbol and at every step inside it.
* No table is over-full: the sum of 2^-length over its symbols is at most 1. An incomplete code is legal.
* The header's bits end at or before the header segment's last valid byte.

Codes are canonical. For each table, with ``code = 0``, for each length *L* from 1 to 20 the symbols of length
*L* are given codes in increasing symbol order, adding one after each, and ``code`` is shifted left by one
after each length.

Body
----

The body is the Huffman codes, ending with EOB, then 0 to 7 padding bits up to the end of its last byte.
Selector *g* gives the table of symbols 50\ *g* to 50\ *g* + 49, counting every decoded symbol (RUNA, RUNB and
EOB included).

RUNA and RUNB form a run in bijective base 2. The run value starts at 0 with weight 1, RUNA adds the weight,
RUNB adds twice the weight, and the weight doubles after each. The run ends at the first other symbol (or EOB)
and writes ``list[0]`` run-value times. A symbol *v* from 2 to ``nInUse`` writes ``list[v - 1]`` and moves that
byte to the front. The list starts as the used bytes in increasing order. A chunk writes at most 65,536 bytes.

Segment protocol
================

A segment is a run of beats for one stream on consecutive transfers. Beats of different segments never
interleave. A chunk is sent as its header segment and then its body segments. Your sender must keep these
rules.

* A header segment has ``seg_header`` = 1 on every beat and may have any number of beats. Its last beat has
  ``seg_last`` = 1 and gives its valid bytes in ``seg_bytes``. Every other beat carries 16 bytes.
* A body segment has 1 to 4 beats (at most 64 bytes) with ``seg_header`` = 0. Only the chunk's last body beat
  has ``seg_end`` = 1 and gives its valid bytes in ``seg_bytes``. Every other body beat carries 16 bytes.
* A body segment for stream *s* starts only in a cycle in which ``seg_space[s]`` is high.
* A header for stream *s* starts only in a cycle in which ``seg_hdr_space[s]`` is high. After a header for
  stream *s*, the next header for *s* waits until ``seg_hdr_space[s]`` has been low and is high again.
* Once started, a segment may pause (``seg_valid`` low) but no beat of another segment goes between its beats.

``seg_space[s]`` is high while stream *s* has room for two maximal body segments (16 words of 8 bytes) in its
bitstream FIFO, counting the words already accepted. A segment that starts in the cycle in which the flag falls
still fits. ``seg_hdr_space[s]`` is high when slot *s* has no chunk active, queued or draining (its end mark has
been consumed), no header for stream *s* is held in the table builder, and the staging ring is empty. Both
flags are 0 during a core reset and rise for every stream after it ends.

``seg_ready`` may fall at any time, and it then holds back every stream. It falls while a header enters the
staging ring, which takes at most one beat every 5 cycles and stops taking beats while a header over 1,024
bytes waits to be decoded. It also falls when body beats for one engine come faster than one every two cycles.

Write protocol
==============

A beat is 32 byte lanes. Lane *k* of a beat at ``wr_offset`` is chunk byte ``wr_offset`` + *k*, and
``wr_strb[k]`` marks the lanes written. The bytes of one stream are written in order, and every byte of a chunk
is written exactly once. A beat may be partial, when the engine switched streams or the chunk ended, and then
the next beat for that stream continues at the same ``wr_offset`` with only the new lanes set. Bytes that do not
fill a beat wait, with no time limit, until more bytes come, the engine moves to another stream or the chunk
ends.

The final beat of a chunk has ``wr_last`` = 1 and carries ``wr_crc`` and ``wr_error``. It may hold the last
bytes or have ``wr_strb`` = 0. ``wr_crc`` is the CRC-32C over the bytes written for the chunk, in order
(reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). A chunk with no bytes has
``wr_crc`` = 0x00000000. A final beat with ``wr_strb`` = 0 carries in ``wr_offset`` the chunk's byte count
rounded down to a multiple of 32, modulo 65,536, so a chunk of exactly 65,536 bytes ends with offset 0.

A beat holds its value while ``wr_valid`` is high and ``wr_ready`` is low. Beats of different streams
interleave freely, and within one stream the order is kept, including the order of chunks.

Register port
=============

An access is a four-phase handshake on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Requester
     - Cluster
   * - 1
     - raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` held
     -
   * - 2
     -
     - performs the access and raises ``reg_ack`` with ``reg_rdata`` valid
   * - 3
     - lowers ``reg_req``
     - keeps ``reg_ack`` and ``reg_rdata``
   * - 4
     -
     - lowers ``reg_ack``

An access starts on a rising ``reg_req``, and you must not raise ``reg_req`` again until ``reg_ack`` is low.
Each request gets exactly one ``reg_ack``, except one that is in flight when ``reg_rst_n`` falls. Such an
access can still complete at the first or second ``reg_clk`` edge after the fall (the third when the fall meets
the first edge), and its ``reg_ack`` then falls with the reset. Otherwise it gets none. ``reg_ack`` rises 2
``reg_clk`` cycles after ``reg_req`` for a register-domain access and within 10 cycles for a core-domain access,
and falls 2 cycles after ``reg_req`` falls. A read returns the register and a write returns ``reg_rdata`` = 0.
Unmapped addresses read 0 and ignore writes. Writes to read-only registers and bits are ignored.

The ID, STATUS, sensor and alarm registers are in the register domain. The others are in the core domain and
take longer, because each access crosses to ``clk`` and back. STATUS[0] shows whether the core domain is in
reset as the register side sees it. A core access that starts while STATUS[0] reads 1 is served normally if
STATUS[0] falls within 5 ``reg_clk`` cycles. Otherwise it gets the error response, which completes it with
``reg_rdata`` = 0xFFFFFFFF, performs no write and sets STATUS.ACCESS_ERROR.

When the core domain enters reset during a core access, the access gets the error response, unless the core
domain has already answered it. That can happen only when ``rst_n`` falls less than 2 ``reg_clk`` cycles plus 5
``clk`` cycles before ``reg_ack`` rises (25.6 ns with ``reg_clk`` at 10 ns), because ``rst_n`` takes up to 5
``clk`` cycles to reach the core's in-reset flag and the answer is then already in the acknowledge's two
synchronizer stages. Such an access completes normally with the value that the register held before the reset,
and the reset returns the core registers to their reset values afterwards.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 9 13 9 10 16 43

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - reg
     - RO
     - 0x42534401
     - [31:0] identifier
   * - 0x0004
     - STATUS
     - reg
     - RO, W1C
     - 0x00000000
     - [0] RO core in reset; [1] RO ``ot_alarm`` level; [2] W1C ACCESS_ERROR, sticky
   * - 0x0008
     - SNS_CTRL
     - reg
     - RW
     - 0x00000081
     - [0] EN; [7:4] TRIM
   * - 0x000C
     - OT_THRESH
     - reg
     - RW
     - 0x00000FFF
     - [11:0] alarm threshold
   * - 0x0010
     - TEMP
     - reg
     - RO
     - 0x00000000
     - [11:0] last code captured; [16] valid, a code has been captured since the sensor domain's reset
   * - 0x0014
     - OT_STATUS
     - reg
     - W1C
     - 0x00000000
     - [0] sticky over-temperature
   * - 0x0100
     - ERR_STATUS
     - core
     - W1C
     - 0x00000000
     - [15:0] bit *s* set when a chunk of stream *s* ends with an error
   * - 0x0104
     - ERR_CAUSE
     - core
     - RO
     - 0x00000000
     - [3:0] code of the last error; [7:4] its stream
   * - 0x0108
     - CHUNKS
     - core
     - RO
     - 0x00000000
     - [31:0] chunks ended, wrapping
   * - 0x010C
     - ERRORS
     - core
     - RO
     - 0x00000000
     - [31:0] chunks ended with an error, wrapping
   * - 0x0110
     - SYMBOLS
     - core
     - RO
     - 0x00000000
     - [31:0] symbols decoded by all engines, wrapping
   * - 0x0114
     - ABORT
     - core
     - WO
     - reads 0
     - [15:0] a 1 in bit *s* aborts stream *s*'s active chunk
   * - 0x0118
     - SLOT_BUSY
     - core
     - RO
     - 0x00000000
     - [15:0] bit *s* set while slot *s* has a chunk
   * - 0x0120
     - TEST_CTRL
     - core
     - RW
     - 0x00000000
     - [0] SNS_CAPTURE, capture pulses reach the sensor domain in scan test (section Scan test)

Bits not listed read 0. STATUS[2] is set by an access that got the error response and cleared by writing 1.
The register-domain registers keep their values through a core reset, and the core-domain registers keep
theirs through a register reset.

A symbol is every Huffman code decoded, RUNA, RUNB and EOB included. A chunk counts in CHUNKS when its final
write is accepted on the ``wr_`` port, and also in ERRORS when that write has ``wr_error`` = 1. SLOT_BUSY bit
*s* is set from the moment the chunk's tables are complete until its final beat has left the engine and its
body is drained.

The alarm is high while the last captured code is above OT_THRESH. ``ot_alarm`` and STATUS[1] show it, and
OT_STATUS[0] is set in every cycle in which ``ot_alarm`` is high. The sensor receives EN and TRIM from SNS_CTRL,
and a conversion made with EN low is not captured. With the reset threshold 0xFFF the alarm never rises. A new
code reaches TEMP within about 4 ``sns_clk`` cycles and 3 ``reg_clk`` cycles of the sensor's conversion, and a
change of the alarm reaches ``ot_alarm`` within 2 ``sns_clk`` and 3 ``reg_clk`` cycles.

Errors
======

Every error ends the chunk with one final write that has ``wr_error`` = 1. The bytes written before it stay
written, and ``wr_crc`` covers exactly those bytes. The cluster then drops the rest of the chunk's body up to
its end mark, and the stream's next chunk decodes normally. In the registers, ERR_STATUS bit *s* is set,
ERR_CAUSE takes the code and the stream, and CHUNKS and ERRORS each count one.

.. list-table::
   :header-rows: 1
   :widths: 6 14 44 36

   * - Code
     - Name
     - Condition
     - Bytes written
   * - 1
     - BAD_CODE
     - the next 20 bits, taken as zero past the end mark, match no code of an incomplete table
     - every byte before the code, except a zero run still open
   * - 3
     - NO_SELECTOR
     - the next symbol would be in group ``nSelectors`` or beyond
     - every byte before the symbol, except a zero run still open
   * - 4
     - TRUNCATED
     - the next code matches but ends past the end mark, with no EOB before it
     - every byte before the code, except a zero run still open
   * - 5
     - EXTRA_DATA
     - 8 or more bits remain between EOB and the end mark
     - the whole chunk
   * - 6
     - OVERSIZE
     - a RUNA or RUNB whose run total, or a literal whose byte, would take the output past 65,536 bytes
     - the first 65,536 bytes, the run cut at the limit
   * - 7
     - BAD_HEADER
     - the header fails a legality rule of the section Chunk format
     - none
   * - 8
     - ABORTED
     - a 1 is written to the stream's ABORT bit while its slot has a chunk
     - the bytes decoded before the abort took effect, except a zero run still open

Code 2 is never produced. When one code meets several conditions, NO_SELECTOR is reported first, then
BAD_CODE, then TRUNCATED. An abort takes effect before the stream's next code, so which code that is depends on
timing, and an aborted chunk's final write does not wait for more of its body. SYMBOLS counts EOB and the symbol
that found OVERSIZE, but not a code that found BAD_CODE or TRUNCATED. ERR_STATUS, ERR_CAUSE, CHUNKS and ERRORS
show a chunk end within 2 ``clk`` cycles after its final write is accepted.

Reset behaviour
===============

``rst_n`` must be low for at least 64 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with
both clocks running. Either may fall at any time, and the two domains can be reset alone or together. No port
accepts a transfer while the logic behind it is in reset. ``seg_ready``, ``seg_space``, ``seg_hdr_space`` and
``wr_valid`` are 0 within 8 ``clk`` cycles after ``rst_n`` falls, and ``seg_ready``, ``seg_space`` and
``seg_hdr_space`` rise together within 8 ``clk`` cycles after ``rst_n`` rises. ``reg_ack`` is 0 within 4
``reg_clk`` cycles after ``reg_rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Core reset alone
     - Register reset alone
   * - ``seg_ready``, ``seg_space``, ``seg_hdr_space``
     - 0 during reset; the flags rise for every stream after it
     - unchanged
   * - ``wr_valid``
     - 0 during reset
     - unchanged
   * - chunks in flight
     - lost without a final write; you restart each stream with a new chunk
     - decoding continues
   * - ``reg_ack``
     - a core access in flight or one that starts during reset is answered as section Register port
       describes
     - 0 during reset; an access in flight ends as section Register port describes, and you lower ``reg_req``
       before the next
   * - core registers
     - return to reset values
     - kept; a write in flight is performed once or not at all
   * - register-domain registers
     - kept, except TEMP[16]
     - return to reset values, and the sensor receives the reset SNS_CTRL and OT_THRESH once it ends
   * - ``ot_alarm``, TEMP[16]
     - 0 within 3 ``reg_clk`` cycles of the core reset; ``ot_alarm`` until the sensor domain is up again about
       72 ``clk`` cycles after it ends, TEMP[16] until a code converted with SNS_CTRL.EN = 1 is captured after that
     - 0 during reset

After ``reg_rst_n`` rises, an access in the first ``reg_clk`` cycle is served normally, and so is a request
that was raised while the register domain was in reset. A request held high through the whole reset is not
served. At power-on, a request that is already high at the first ``reg_clk`` edge is served once after the
reset or not at all. After ``rst_n`` rises, a core access in the first ``reg_clk`` cycle waits for STATUS[0] to
fall and is served normally, and a body or header segment can start as soon as its flag is high.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - a counter or status read while chunks end
     - the value of one ``clk`` cycle inside the access; a chunk that ends in that cycle may or may not be
       counted, and two registers read one after the other are not a snapshot
   * - ERR_STATUS written with 1 in the cycle in which a new error of the same stream sets its bit
     - the bit stays set; bits of other streams clear
   * - OT_STATUS written with 1 while the alarm is high
     - the bit is set again
   * - ABORT of a slot with no chunk
     - no effect: no final write, no count, no ERR_STATUS bit
   * - ABORT of a stream whose header is still in the table builder, or that reaches the engine in the cycle
       of the slot's START
     - no effect, because the slot has no chunk yet; the chunk then decodes normally
   * - ABORT in the cycle in which the chunk ends by itself
     - exactly one final write, either with the chunk's own outcome or with error 8
   * - two engines finishing chunks in the same cycle
     - their final writes come out in either order; each stream keeps its own order; both are counted, and
       ERR_CAUSE keeps the error whose final write came last
   * - OT_THRESH written while codes are being compared
     - each code is compared with the threshold that had reached the sensor domain by then; a write reaches
       the compare in about 100 ns when no earlier transfer is in progress, and the alarm follows the new
       threshold from then on
   * - two writes to OT_THRESH or SNS_CTRL close together
     - the sensor domain ends with the last value; an earlier value may be skipped
   * - table writes for one slot while another slot of the same engine decodes
     - no effect on any byte or CRC; the decoding slot may lose a cycle for each symbol-order write
   * - headers of several streams queued
     - a header that starts while its flag is still high is accepted; headers are decoded in the order they
       arrived, and each stream's chunk starts only after its own header has passed
   * - a register access against segment and write traffic
     - no effect on the traffic and no stall
   * - ABORT of a slot whose chunk has already ended (an error, EOB or a rejected header) but whose body is
       still draining
     - no effect; the chunk keeps its own outcome

Scan test
=========

Scan test runs with ``test_mode`` held at 1. Both reset synchronizers are then bypassed, so that the tester
drives ``rst_n`` and ``reg_rst_n`` on the clock edges like data, and the registers of the thermal sensor's clock
domain (every register on ``sns_clk`` in ``u_sensor_if``, the falling-edge EN and TRIM flops included) are
clocked from ``clk`` instead of the divided clock. Chain 19 is clocked by ``reg_clk`` and chains 0 to 18 by
``clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Mode
     - ``test_mode``, ``scan_en``
     - ``clk``, ``reg_clk``
     - Sensor domain
   * - shift
     - 1, 1
     - 10 ns, 10 ns
     - clocked by every ``clk`` pulse
   * - capture, slow
     - 1, 0
     - 10 ns, 10 ns
     - clocked by every ``clk`` pulse while TEST_CTRL[0] is 1
   * - capture, at speed
     - 1, 0
     - 1.111 ns, 10 ns
     - holds while TEST_CTRL[0] is 0

TEST_CTRL[0] (SNS_CAPTURE), at address 0x0120 with reset value 0, is an ordinary core-domain register bit. It lies
on one of the core scan chains, so every scan load sets it. It has no effect while ``test_mode`` is 0, and you can
write and read it through the register port like any other core-domain register.

* For a slow capture, the scan load must set TEST_CTRL[0] to 1, and the capture pulses on ``clk`` must be at least
  10 ns apart. Each pulse then reaches the sensor domain and the sensor's ``CLK`` pin, and the falling-edge flops
  take its falling edge.
* For an at-speed capture, the scan load must set TEST_CTRL[0] to 0. ``sns_clk`` then stays low, no sensor-domain
  register sees a clock edge, and each keeps the value that the scan load put in it until the next shift, which
  clocks the domain again whatever the bit holds.

The sensor domain's paths are timed only at 10 ns, so an at-speed pulse must never reach it. At-speed capture of
the core domain is timed as function.

The test clock gate samples TEST_CTRL[0] while ``clk`` is low, so the value that the bit holds before a rising
edge of ``clk`` decides whether that pulse reaches the sensor domain. During capture the bit changes only when the
core side serves a register write to 0x0120 in that cycle, and it is cleared by a core reset.
