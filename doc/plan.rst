==================================
Macroom-BSD cluster specification
==================================

Macroom-BSD is the block-sort decoder cluster of the storage decompression chip. It takes the header and body
segments of Burrows-Wheeler chunks for 16 streams, undoes the Huffman, zero-run and move-to-front stages of each
chunk, and writes the decoded bytes of every chunk with a CRC-32C to that stream's BWT buffer. The inverse
transform, the origin pointer and the format's own block CRC are handled downstream. A chunk decodes to at most
65,536 bytes. The cluster is built in ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C).

The ports, the chunk format, the register map and every outcome that you can observe from outside are defined in
the Macroom-BSD interface specification. This document describes how the cluster produces them and derives its
sizes, budgets and margins.

Levels and instances
====================

The cluster has two levels. The engine is hardened once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Level
     - Module
     - Instances
     - Contains
   * - Cluster (top)
     - ``bsd_cluster``
     - one
     - the spine units, four engines, the thermal sensor and the header staging SRAM
   * - Engine (partition)
     - ``bsd_engine``
     - ``u_engine0`` to ``u_engine3``
     - the decode pipeline, four slot contexts and six SRAMs

The spine holds ``u_dispatch`` (segment input), ``u_tables`` (table builder), ``u_combine`` (output combiner),
``u_regs`` (register block), ``u_sensor_if`` (sensor interface) and the sensor macro ``u_sensor``. Stream *s*
(0 to 15) belongs to engine *s*\ [3:2], slot *s*\ [1:0], for its whole life. An engine therefore holds four
resident streams and decodes one of them at a time.

Data flow
=========

Segment input and dispatcher
----------------------------

The front-end parser sends each chunk as one header segment followed by one or more body segments on the
``seg_`` interface, 16 bytes a beat. ``u_dispatch`` registers every input and puts accepted beats into a
4-beat input queue. The head of the queue goes either to the header register, which offers it to ``u_tables``
until ``hdr_ready``, or to a one-beat register for the engine of the beat's stream. That register sends the beat
as two 64-bit words on the engine's ``bs_`` port. On the beat that ends a chunk (``seg_end``) only the words that
hold valid bytes are sent, and the last of them carries the end mark (``bs_end``) with its valid byte count
(``bs_bytes``, 1 to 8). The head stalls only when its own destination is full. Body beats flow at up to one
beat every two cycles for each engine.

Each queue entry is written through its own clock gate, and the head is read through a one-hot pointer as an
AND-OR of the entries. The header register, each lane's beat register and each lane's ``bs_`` word flops are
also loaded through clock gates, with no hold multiplexer.

``seg_ready`` is a flop. An accepted beat reaches the queue two edges later, so ``seg_ready`` is high only while
the queue can take every beat that may still arrive, which makes the queue the skid buffer.

Each slot owns a 32-word region of its engine's bitstream FIFO, and the engine returns a ``bs_credit`` pulse for
every word that it frees. ``seg_space[s]`` is high while the region of stream *s* has at least 16 free words,
counting the words accepted but not yet sent. It is computed from the registered input stage and falls two
cycles after the beat that crosses the threshold. A body segment is at most 4 beats (8 words), and a segment
that starts while the flag is still high finds at least 14 free words. A body beat therefore never waits for
FIFO space once its segment has started, and the dispatcher does not check credits when it sends.

``seg_hdr_space[s]`` is high when slot *s* is idle (``sts_busy`` low), ``u_tables`` holds no header for stream
*s* (``hdr_busy[s]`` low), the staging ring is empty and the dispatcher holds no header beat. It falls two
cycles after a header beat is accepted. A header for another stream can therefore start while the flag is
still high, and ``u_tables`` queues it. Two headers of one stream are always separated by at least one body
beat, and they never meet.

Table builder
-------------

``u_tables`` writes each header beat into the staging SRAM ``u_staging`` (256 words of 32 bits, used as a 1 KiB
ring) and reads it back as one bit stream. The SRAM has one port. A read takes the port whenever the 3-word
prefetch queue has room, and a write takes it otherwise. At most one header beat enters every 5 cycles. A
word is freed as soon as it is read. A header larger than the ring holds ``seg_ready`` low while the decoder
catches up, but it never deadlocks. A 4-entry descriptor queue keeps the stream and end of each header in the
ring, and up to four headers can wait behind each other. They are decoded in the order they arrived.

The decoder presents a 30-bit view of the bit stream and consumes a whole field each cycle. The view is the top
of a 64-bit window register, so no shifter stands between the flops and the field decode. A word from the
prefetch queue is merged behind the valid bits while the window holds 32 bits or fewer, and the merged window is
shifted by the field just taken. A field waits until the window holds the longest field of its state (30 bits
for a code length, ``nGroups`` bits for a selector) unless the header's last word is already in, so the bit
count never depends on the field being decoded.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Field
     - Cycles
   * - ``inuse16`` and each used 16-bit map group
     - 1 + up to 16
   * - ``nGroups`` and ``nSelectors``
     - 2
   * - one selector (unary prefix of up to 6 bits, then the move-to-front list of table numbers)
     - 1
   * - start value of a table
     - 1
   * - one code length of up to 14 delta steps
     - 1, and one more for each further 15 steps

Every legal check of the chunk format is made as the fields go by, and a field that needs bits past the last
valid byte of the segment fails the header. A field failure is registered, so the parser takes one more field
before it aborts. The range check of the steps inside a code length is made two cycles after the length, from
registered copies of every step's offset. A code length leaves the parser one cycle after its field, when the
offset is added to the length before it. A failing field and the one after it are still taken and passed on,
and the abort clears the list and order units, which is harmless because a rejected header's START follows
every entry. After the last length of a table two passes run together. The limits pass takes one length *L* a
cycle and accumulates the sum of 2^-length in units of 2^-20, which is ``limit[L]``, while ``idx0[L]`` is the
running count of symbols. The sum is kept as two 15-bit halves, and the upper half is added one cycle after the
lower one. The code is over-full when the sum at *L* = 20 is above 2^20. The order unit keeps only the lengths
of the table being built, as 17 rows of 16 symbols. The lengths of the row being filled are collected in a
16-lane staging register, and the whole row is written with its last length through that row's clock gate.
The symbol-order pass spends one cycle on each *L* to find the rows that hold that length, then takes the symbols
of that length lowest first, one a cycle, and packs 14 to a word. Both passes take about 20 + ``nsym`` cycles,
and the next table starts after them, because the length store is not double-buffered. The list builder
takes each map group one cycle after the parser and scans the symbol map alongside the selectors. It produces
the initial move-to-front list, the used bytes in increasing order.

Every result is written into the target slot over that engine's ``tbl_`` port while the header is still being
decoded. Nothing reads the region being written, because ``seg_hdr_space`` guaranteed that the slot is idle.
Every write address is formed inside the slot's own region. One entry goes out a cycle, only while the engine
holds a credit (8 at reset). The 16 LIST half-words go first in address order, then the SELECTORS words as each
fills, then for each table its 10 LIMITS words and its symbol-order words while its passes run. When several
entries are ready, the order is LIST, SELECTORS, LIMITS, SYMORDER. Padding bits of partial words are 0.
The ``tbl_`` flops are loaded through a clock gate that opens on a send, and the entry is selected by the
one-hot grants as an AND-OR.

.. list-table:: Table writes of one header
   :header-rows: 1
   :widths: 20 10 16 54

   * - Target
     - Code
     - Entries
     - Content
   * - SYMORDER
     - 0
     - up to 114
     - 19 words a table, 14 nine-bit symbols a word
   * - LIMITS
     - 1
     - up to 60
     - 20 pairs ``{idx0, limit}`` a table, two a word
   * - SELECTORS
     - 2
     - up to 63
     - 21 three-bit selectors a word
   * - LIST
     - 3
     - 16
     - 128-bit half-words of the saved list; entries at and above ``nInUse`` are zero
   * - START
     - 4
     - 1
     - ``nSelectors``, ``nInUse`` and the drop bit

START is sent only after every other entry of the header has gone out and the whole header has passed every
check. A header that fails a check is still read out of the ring to its last byte and discarded, and its START
has the drop bit set with ``nSelectors`` and ``nInUse`` zero (data 0x100000). The engine then drains the chunk's
body and ends the chunk with error 7 (BAD_HEADER). Entries already sent for a rejected header stay inside the
slot's region and are never used. Bytes after the last table's padding in a legal header are also discarded.

``hdr_busy[s]`` rises in the cycle after the first beat of a header for stream *s* is accepted. It falls when
START has been sent, every credit of that engine has come back and 4 more cycles have passed. The engine raises
``sts_busy`` for the slot no later than the cycle in which it returns the credit of START, so
``seg_hdr_space[s]`` cannot rise between the two.

Table builder cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

A maximal header (6 tables of 258 symbols and 1,311 selectors) must be turned into tables in at most 6,000
cycles from its first accepted beat to START. The bound covers headers in which no step of a code length is
undone by a later step of the same symbol. A legal header can carry any number of +1 and -1 step pairs inside a
code length, and each further 15 steps cost a cycle, so a header with such pairs has no time bound.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Cycles
     - Running total
   * - symbol map, ``nGroups``, ``nSelectors``
     - 19
     - 19
   * - 1,311 selectors
     - 1,311
     - 1,330
   * - lengths, 6 x (1 + 258)
     - 1,554
     - 2,884
   * - limits and symbol-order passes, 6 x (20 + 258)
     - 1,668
     - 4,552
   * - ring start-up, START and output arbitration
     - about 20
     - **about 4,570**

A length that moves by 15 or more from the one before costs one more cycle. Only codes of length 5 or less can be
that far from a neighbour, and the over-full check allows at most 32 of them in a table, so the worst header
that the bound covers adds about 64 cycles a table and needs about 4,950 cycles. The ring never limits the rate,
because a read has priority on the port. The window holds 30 bits or more after nearly every field, and a field
that leaves it short waits one cycle for the next word.

The remaining 1,050 cycles (17.5%) are the margin for ``tbl_`` credits. The bound holds while the engine returns
credits within a few cycles, which it does because its table writes wait only behind decode reads of the
limits and selector SRAMs and behind a switch on the saved-list SRAM.

Engine
======

The engine runs one of its four slots at a time through its decode pipeline. The Huffman step and the
move-to-front update are each a closed one-cycle loop, and the engine decodes one symbol a cycle while the
active slot has data. Every engine input, ``rst_n`` included, is registered once on entry, and every output
leaves from a flop.

.. list-table:: Decode pipeline, for a code stepped in E2 at cycle *t*
   :header-rows: 1
   :widths: 8 8 30 54

   * - Stage
     - Cycle
     - Work
     - Notes
   * - E1
     -
     - FIFO read and window refill
     - keeps a 104-bit window and a 64-bit prefetch word for the active slot
   * - E2
     - *t*
     - Huffman step
     - compares the top 20 bits of the window with the 20 limits of the current table, selects the length and
       advances the window, all in one cycle
   * - E3
     - *t* + 1
     - symbol index
     - ``idx0[L] + ((window - limit[L-1]) >> (20 - L))`` and the symbol-order address
   * - E4
     - *t* + 2
     - symbol-order read
     - one read of ``u_symorder0`` or ``u_symorder1``
   * - E5a
     - *t* + 3
     - symbol select
     - captures the SRAM word and selects one of its 14 symbols
   * - E5b
     - *t* + 4
     - runs, end of block, errors
     - accumulates RUNA and RUNB, detects EOB and the errors found after E2, drives ``sts_symbol``
   * - E6
     - *t* + 5
     - move-to-front update
     - reads entry *i*, shifts entries 0 to *i* - 1 down by one, writes entry 0, then writes the queue
   * - E7
     - *t* + 7
     - run expansion and packing
     - up to 8 bytes a cycle; the earliest ``out_`` beat leaves at *t* + 8

The engine's port fields are given below. The parameter ``MTF_SHADOWS`` exists only on ``bsd_engine``, so a
testbench with ``MTF_SHADOWS`` = 2 drives and checks these ports directly. ``tbl_addr`` is the word within the
slot's region of the target.

.. list-table:: Engine port fields
   :header-rows: 1
   :widths: 20 30 50

   * - Port, target
     - ``tbl_addr``
     - Data
   * - ``bs_data``
     -
     - byte *k* at bits [8\ *k* + 7 : 8\ *k*], the first stream byte in byte 0
   * - ``tbl_``, SYMORDER
     - 19\ *t* + *w* for word *w* of table *t*
     - symbols of 9 bits each, from bit 0
   * - ``tbl_``, LIMITS
     - pair / 2, with pair 20\ *t* + *L* - 1
     - one pair ``{idx0[29:21], limit[20:0]}`` in each 32-bit half of bits [63:0], the even pair low
   * - ``tbl_``, SELECTORS
     - *i* / 21 for selector *i*
     - selectors of 3 bits each, from bit 0
   * - ``tbl_``, LIST
     - half-word *a*, 0 to 15
     - entries 16\ *a* to 16\ *a* + 15, entry 16\ *a* + *j* at bits [8\ *j* + 7 : 8\ *j*]
   * - ``tbl_``, START
     - ignored
     - ``nSelectors`` at [10:0], ``nInUse`` at [19:11], the drop bit at [20]
   * - ``out_data``
     -
     - byte *k* at bits [8\ *k* + 7 : 8\ *k*], with ``out_bytes`` valid bytes from byte 0

Bit window
----------

FIFO words are stored with the first bitstream bit at bit 63, and the bytes past ``bs_bytes`` of an end word
are written as zero. For each slot the engine keeps its FIFO write pointer, the word that holds the next
undecoded bit, and the end mark with its byte count. E1 issues a FIFO read whenever no read is in flight and
the prefetch word is empty or being merged, and it captures the read data in the next cycle as the register
file requires. The prefetch word is merged into the window whenever the window holds 40 bits or fewer. Bits past
the window's count are always zero. Near the end mark the compare sees the zero-filled window. A FIFO word is
freed with a ``bs_credit`` pulse when the bit offset passes its end, at most one word a slot a cycle.

Huffman step
------------

Each table is held as 20 pairs, one per code length *L*. ``limit[L]`` is the first code after every code of
length *L* or less, shifted left to 20 bits (21 bits wide, because a complete code gives ``limit[20] = 2^20``).
``idx0[L]`` is the position in the table's symbol order of its first symbol of length *L*. E2 picks the least
*L* with ``window < limit[L]``, and E3 forms the symbol's position with ``limit[0] = 0``. A window at or above
``limit[20]`` matches no code, which can only happen for an incomplete code. The window advances by a one-hot
select among its 21 fixed shifts, which keeps the loop to one compare and one select.

E2 steps when all of the following hold.

* The selected length fits in the valid bits before the slot's end mark.
* The list restore of a switch is far enough along.
* The output queue has room: queue entries and tokens in E3 to E6, taken from a flop of the cycle before, are
  at most 14, so no E6 write is ever refused by the 16-entry queue.
* No symbol-order table write or slot termination is waiting.
* The current limit bank is loaded and, at the last symbol of a group, the next group's table is known.

The limit registers are two banks. The next group's table is fetched from ``u_selectors`` and ``u_limits``
during the current group. A change of table at a 50-symbol boundary therefore costs no cycle. E2 may run up to four
codes past an EOB. E5b removes those tokens when it sees the chunk end.

Runs, the move-to-front list and output
---------------------------------------

E5b accumulates RUNA and RUNB in bijective base 2 and closes the run at the first symbol that is not a run
symbol. It also counts the chunk's bytes, which is where OVERSIZE is found. A symbol *v* from 2 to ``nInUse`` is
the move-to-front index *v* - 1, which E6 turns into a byte and moves to the front of the 256-entry list. With a
legal header *v* - 1 is always below ``nInUse``, and the engine has no check for a list index out of range.

E6 writes each literal, each closed run and each chunk end into a 16-entry queue. The decoder can therefore run ahead
while E7 expands a long run at 8 bytes a cycle. E7 packs bytes into ``out_`` beats of up to 8 bytes. A beat
leaves when it holds 8 bytes, at the chunk end, or when the next queue entry belongs to another slot. Beats go
out only against credits from the combiner (8 at reset), and without a credit E7 stalls as a whole. An output
stall only holds the pipeline.

Memories and their ports
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Instance
     - Wrapper
     - Layout
   * - ``u_symorder0``
     - ``bsd_ram_256x128``
     - slot 0 at word 0, slot 2 at word 128; table *t* at word 19\ *t*
   * - ``u_symorder1``
     - ``bsd_ram_256x128``
     - slot 1 at word 0, slot 3 at word 128
   * - ``u_limits``
     - ``bsd_ram_256x64``
     - slot *s* at word 64\ *s*; pair 20\ *t* + *L* - 1 at word (pair / 2)
   * - ``u_selectors``
     - ``bsd_ram_256x64``
     - slot *s* at word 64\ *s*; selector *i* at word *i* / 21
   * - ``u_lists``
     - ``bsd_ram_64x256``
     - slot *s* at word 8\ *s*; entry *k* in byte *k* mod 32 of word *k* / 32
   * - ``u_fifo``
     - ``bsd_rf_128x64``
     - slot *s* at words 32\ *s* to 32\ *s* + 31

Each memory has one port, except the FIFO register file, which has a write port for ``bs_`` and a read port for
E1. Requests that meet on one memory are ordered as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Order
   * - ``u_lists``
     - restore reads, then shadow write-backs, then table writes; a table write also waits while any shadow
       holds a list not yet written back
   * - ``u_limits``, ``u_selectors``
     - fetch reads, then table writes in the other cycles
   * - ``u_symorder0``, ``u_symorder1``
     - the E4 read wins; a waiting table write stops E2 for one cycle, which frees E4 two cycles later

Slots 0 and 2 share one symbol-order SRAM and slots 1 and 3 the other. The slot that follows in round-robin
order therefore never reads the SRAM that is being rewritten for the slot that has just finished.

Table receive buffer and slot state
-----------------------------------

The ``tbl_`` receive buffer holds 8 entries and returns one ``tbl_credit`` for each entry that leaves it.
Entries are written in order. Two LIST half-words are paired in one holding register into a 256-bit write, so
``u_tables`` sends the halves of one word back to back, the even address first. START is processed only after
every earlier entry has been written into its SRAM.

``sts_busy[s]`` is a flop. It rises in the cycle in which the credit for the slot's START leaves the engine,
which is no later than ``u_tables`` needs to hold ``seg_hdr_space`` low. It falls one cycle after all of the
following: the chunk has ended, its final beat (``out_last``) has been registered on the ``out_`` port, and
its end word has been freed.

A START with the drop bit, and an ABORT of a busy slot that is not decoding, end the chunk without decoding.
The engine writes a final entry with no bytes into the queue between two E6 writes, while E2 pauses, and the
slot then drains its body. Draining frees every word up to and including the end word as it arrives.

Stream scheduling and switching
===============================

The engine stays on the active slot until its chunk ends or it starves. A slot starves when it cannot step for
lack of bits, its end word is not yet merged, and nothing is in the prefetch word, in flight or left in its
FIFO region. The engine then switches to another eligible slot, in round-robin order after the last owner. A
slot is eligible when it has seen START, its chunk has not ended, no termination or abort is pending (an
ABORT that arrives in the cycle of the pick counts), and it holds either its end mark or at least 160 bits (buffered words times 64 less the bits already decoded from the
first of them). Because of the 160-bit rule every stream runs at least eight codes unless its chunk ends. A
starved owner with no eligible slot keeps the engine.

The starved flag is a flop, and the switch command is another. The command comes 2 cycles after the first
cycle in which the old stream could not step. The switch time is counted from the command to the first Huffman
step of the new stream.

.. list-table:: Switch sequence, cycle 0 is the switch command
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Lists and move-to-front
     - Context, limits and window
   * - 0
     - restore waits for the old tokens to leave E3 to E5b
     - old E2 context saved, new context loaded, limits word 0 read
   * - 1 to 9
     -
     - limits words 1 to 9 read, each captured into the bank one cycle later; FIFO reads of the new slot, and
       the bits already decoded are skipped, up to 20 a cycle
   * - *c*
     - restore starts: the active list is copied into the shadow (the last old E6 update is at *c* - 1 or
       earlier) and word 0 is read
     -
   * - *c* + 1 to *c* + 8
     - words 1 to 7 read and words 0 to 7 written into the active list
     - E2 may step from *c* + 4; the first new token reaches E6 at *c* + 9
   * - 11
     -
     - limit bank complete, first Huffman step of the new stream
   * - after the restore
     - shadow written back, 8 writes, before any table write to ``u_lists``
     -

The old stream's last code was stepped at cycle -3 at the latest, so its token leaves E5b by cycle 1 and the
restore starts by cycle 2, which would let E2 step from cycle 6. The limit reads therefore bound the switch at
11 cycles. A symbol-order table write or a slot termination in that cycle adds one. Every switch takes at
most 12 cycles. A switch at a chunk end keeps no list. After an EOB, the next stream's first step comes 18 cycles
after the EOB code's step: 4 cycles to reach E5b, one each for the end flop, the owner release and the switch
command, and 11 for the switch.

With one shadow, the restore also waits until the shadow is free. The previous switch's write-back ends about
19 cycles after its command, while the 160-bit rule keeps the next command at least 21 cycles after it (11 to
the first step, 8 codes and 2 to detect starving). A restore therefore does not wait for the shadow.

If a restore reads a slot whose list is still in a shadow that has not been written back, it reads that shadow
instead of the SRAM. This happens when the engine returns to a slot right after a short run of another slot.
The number of shadow lists is the parameter ``MTF_SHADOWS`` (1 or 2, default 1). With two shadows a second
switch never waits for a write-back. The throughput figures assume one.

Output combiner and CRC-32C
===========================

``u_combine`` receives each engine's ``out_`` beats into an 8-entry buffer and returns ``out_credit`` for each
beat that leaves it. A packer per engine collects bytes into 32-byte beats with strobes. The combiner keeps a
byte offset and a CRC-32C state for each of the 16 streams. A partial beat is flushed when the engine's slot
changes or the chunk ends, and the next beat for that stream continues at the same offset with only the new
lanes. The final beat of a chunk carries ``wr_last``, the CRC and the error flag. The four packers are served
round-robin onto the ``wr_`` port, whose outputs are registers.

The head of the receive buffer is read through a one-hot pointer. The packer does not shift an engine word
across the whole beat. Lane *k* can only take engine byte (*k* - *p*) mod 8, where *p* is the stream's byte
offset, so the word is rotated by *p* mod 8 and repeated in all four 8-lane groups. Each byte lane of the beat
being assembled is written through its own clock gate, which opens only for the lanes that take a byte. The
per-stream offsets and CRCs, the packer's strobes and fields and both entries of the output queue are loaded
through clock gates as well, with no hold multiplexer. No byte is consumed while a final beat waits, and the one
select of the CRC registers then reads the ending stream's CRC for ``wr_crc``.

Each engine can deliver 8 bytes a cycle, so each packer updates its stream's CRC by up to 8 bytes in the cycle
in which it takes a beat. The CRC register is folded into the first four message bytes, and the valid bytes are
moved to the end of an 8-byte vector, because leading zero bytes leave a zero register unchanged. One fixed
64-to-32 XOR matrix then serves every byte count from 1 to 8, and when fewer than 4 bytes arrive the register
bytes that no message byte consumed are carried over. The update is one cycle deep, with no pipeline.

The ``wr_`` outputs form a 2-entry output queue. ``wr_ready`` is the one top-level input that is used before a
register, because it opens the clock gate of the ``wr_`` flops in the cycle of the transfer. No lane is granted
while the second entry is full, so the head loads the OR of the granted beat and the second entry. Everything
upstream uses the registered queue count. The combiner reports each final beat (stream, error flag and cause) to ``u_regs``
one cycle after it is accepted, for the counters and the error registers. A beat from an engine's ``out_`` flops
reaches ``wr_valid`` after three edges at the least. A partial beat is written only when the engine's next beat
is for another slot or the chunk ends, and otherwise waits for more bytes.

Register block
==============

``u_regs`` serves the register port on ``reg_clk`` with a four-phase handshake. The ID, STATUS, sensor and
alarm registers live in the register domain. The error registers, counters, ABORT and SLOT_BUSY live in the
core domain and are reached through a four-phase level handshake with held data: the register side raises a
request with the address, direction and data held, the core side synchronizes it, performs the access and
raises an acknowledge with the read data held, and the register side synchronizes the acknowledge and both
sides return to zero. Each side sends a synchronized in-reset flag to the other.

A side that sees the other in reset ends a waiting access with the error response and starts nothing new until
the flag falls and both handshake lines are back at zero. An access therefore can neither be replayed nor
answered twice after a reset of one side. The core side counts symbols from the engines' ``sts_symbol``
pulses and chunk ends from the combiner, drives the ``ctl_abort`` pulses and reads ``sts_busy`` for SLOT_BUSY.

.. list-table:: Register side sequence
   :header-rows: 1
   :widths: 16 84

   * - State
     - Action
   * - IDLE
     - waits for a rising ``reg_req``; a register-domain access answers at once and goes to DONE, a core access
       goes to CORE_WAIT
   * - CORE_WAIT
     - waits until its synchronizers have settled and the core's acknowledge is low, then raises the request;
       if the core is seen in reset for five cycles it answers with the error response
   * - CORE_BUSY
     - waits for the synchronized acknowledge and answers with the core's data; if the core is seen in reset
       it drops the request and answers with the error response
   * - DONE
     - holds ``reg_ack`` and ``reg_rdata`` until ``reg_req`` falls

The flag that arms a new access on a rising ``reg_req`` has no reset. A request held high across a register
reset is therefore not served a second time, while one raised during the reset is served once the reset ends.
At power-on the flag and the sampled request hold no known value, so a request that is already high at the
first ``reg_clk`` edge is served once after the reset or not at all. The wait in CORE_WAIT lets an access that
starts right after ``rst_n`` rises wait for the core's flag to cross instead of failing.

On the core side the request passes a two-flop synchronizer that is reset with the core, and an access is
served once per rising request while the register side is not seen in reset. The read data is held in a
register without reset, so that a reset after the acknowledge cannot change the data that the register side is
about to capture. A chunk error that sets an ERR_STATUS bit in the cycle in which a write clears it wins, and
the alarm likewise wins over a clear of OT_STATUS.

Thermal sensor and alarm
========================

``thermal_sensor`` is a 22 x 18 um black box with its pins on the north edge: ``CLK``, ``EN``, ``TRIM[3:0]``
and ``CODE[11:0]``. It is powered from its own 0.70 V supply ``VDD_SNS`` and draws 0.4 mA. ``CODE`` is valid
2.0 to 6.0 ns after ``CLK`` rises, and ``EN`` and ``TRIM`` need 1.5 ns setup and 0.8 ns hold.

``u_sensor_if`` divides ``clk`` by 18 to make ``sns_clk`` (19.998 ns, 50% duty). ``EN`` and ``TRIM`` are
launched on the falling edge of ``sns_clk`` and ``CODE`` is captured on the rising edge. The margins follow.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Check
     - Window
     - Margin before wires
   * - ``EN``, ``TRIM`` setup
     - half period 9.999 ns against 1.5 ns
     - 8.5 ns
   * - ``EN``, ``TRIM`` hold
     - launched 9.999 ns after the edge that holds them, against 0.8 ns
     - 9.2 ns
   * - ``CODE`` setup
     - 19.998 ns period against 6.0 ns valid
     - 14.0 ns
   * - ``CODE`` hold
     - earliest change 2.0 ns after the capturing edge
     - 2.0 ns

The launch on the falling edge is what makes the 0.8 ns hold need no delay cells. A code is captured only when
the conversion that produced it was enabled, which the interface tracks by sampling its own ``EN`` output at
each rising edge. One ``sns_clk`` cycle after a capture, the alarm flop compares the code with the threshold in
force in the sensor domain (alarm when the code is above it). The alarm level passes a two-flop synchronizer
into ``reg_clk`` and is registered once more as ``ot_alarm``.

SNS_CTRL and OT_THRESH cross from ``reg_clk`` to ``sns_clk`` together as one 17-bit word through a four-phase
handshake with held data. The register side starts a transfer whenever the registers differ from the word last
sent, and again after either reset. The sensor domain resets with EN low (TRIM 8, threshold 0xFFF), so it
captures no code and raises no alarm until the first word arrives, and every code it captures was converted with
SNS_CTRL's EN and TRIM and is compared with OT_THRESH. Each
captured code and its valid bit cross back to ``reg_clk`` the same way into TEMP. No multi-bit value passes
through a plain two-flop synchronizer.

The clock domain marks the sensor domain up 72 ``clk`` cycles after the core reset ends, after the last
sensor-domain edge that sees the reset, and that flag is synchronized to ``reg_clk``. While it is low the register side
sends nothing, clears TEMP's valid bit and holds ``ot_alarm`` at 0.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 38

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port, south edge
     - 1.111 ns
     - the spine and all four engines
   * - ``sns_clk``
     - generated in ``u_sensor_if``, ``clk`` / 18, at the output of ``u_sns_mux``
     - 19.998 ns
     - sensor pins, code capture, alarm compare
   * - ``reg_clk``
     - port, west edge
     - 10 ns
     - register port, reg-domain registers, ``ot_alarm``

``reg_clk`` is asynchronous to ``clk``. Every crossing between them goes through the synchronizer wrapper or a
handshake whose data is held stable while it is sampled. The generated ``sns_clk`` is related to ``clk``, but
its crossings to ``reg_clk`` are asynchronous.

The divider counts ``clk`` cycles from 0 to 8 and toggles its output flop at the end of each count, which gives
a period of 18 ``clk`` cycles with 50% duty. The core reset stops it in its low phase only: a high phase that the
reset meets runs its full 9 cycles first, so no phase on the sensor's ``CLK`` is shorter than 9 ``clk`` cycles
(10.0 ns, against the sensor's 4 ns minimum pulse width). ``sns_clk`` is taken from the clock mux ``u_sns_mux`` after the
divider flop, which selects the test clock when ``test_mode`` is 1 and the divider output otherwise. The mux
select is ``test_mode`` alone, so a change of ``scan_en`` never switches a clock, and the shifted-in divider state
cannot glitch the sensor clock. The test clock is ``clk`` through the clock gate ``u_sns_test_gate``, which
``scan_en`` opens in shift and TEST_CTRL[0] opens in capture.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 22 22 44

   * - Mode
     - ``test_mode``, ``scan_en``
     - ``clk``, ``reg_clk``
     - Notes
   * - ``func``
     - 0, 0
     - 1.111 ns, 10 ns
     - all three clocks as in the table above
   * - ``shift``
     - 1, 1
     - 10 ns, 10 ns
     - the sensor-domain registers are clocked by ``clk`` through the test gate and the test mux, every clock
       gate is open through its ``SE`` pin, and both reset synchronizers are bypassed
   * - ``capture``
     - 1, 0
     - 10 ns, 10 ns
     - the functional paths of the sensor-domain registers, clocked by ``clk`` through the test gate and the test
       mux, and the hold between them and the core registers, with both reset synchronizers bypassed

At-speed capture of the core domain needs no mode of its own, because its registers see the same tree at the
same period as in ``func``. The sensor domain is timed only at 10 ns, in ``capture``, so it must never take an
at-speed pulse. Its test clock therefore passes a clock gate whose enable is TEST_CTRL[0] (SNS_CAPTURE), a
core-domain register bit that the scan load sets like any other. A pattern for slow capture loads it with 1, and
the sensor domain then takes every capture pulse. An at-speed pattern loads it with 0, ``sns_clk`` stays low,
and every sensor-domain register keeps its scan-loaded value. In shift the gate is open through ``SE``, whatever
the bit holds. The gate costs one ICG and one flop, and needs no test pin of its own.

Clock gates are ICG cells behind ``bsd_clock_gate`` with ``SE`` driven by ``scan_en``. The large register banks
are gated: shadow lists, limit banks, slot contexts, packer state, per-stream CRC state, the dispatcher's queue
and lane registers, and the ``tbl_`` and ``wr_`` output flops. A gated bank with a
synchronous reset must receive clock edges while its reset is asserted, so its gate enable includes the reset.
Banks without a reset (shadow lists, limit banks, buffer entries) are gated by their load condition alone.

Resets
======

Every register has a synchronous active-low reset, or none when it is a datapath register behind a valid,
because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each
passes through ``bsd_reset_sync`` (two flops, bypassed when ``test_mode`` is 1). The synchronized core reset is
pipelined through two more flops to the spine units and into each engine's ``rst_n`` port, where the engine
registers it again. Each engine has its own pipeline flop, which makes its ``rst_n`` port a timed data path from a
register next to it. Assertion and release both take effect in the spine units 4 to 5 ``clk`` cycles after the
input changes, and inside the engines 6 to 7 cycles after it.

The sensor divider stops in its low phase at count 0 at most 9 ``clk`` cycles after the core reset reaches it,
well inside the 64 cycles of the shortest ``rst_n``, and restarts from there when the core reset ends. The
``sns_clk`` domain reset
is the synchronized core reset held for 40 more ``clk`` cycles by a counter in the ``clk`` domain, then
synchronized into ``sns_clk``. The divider produces its first rising edge 9 ``clk`` cycles after release and
its second after 27, both inside the 40-cycle hold, so both synchronizer stages load the reset value and the
domain sees its reset on the third and fourth edges.

Core reset alone
----------------

Every stream, FIFO pointer, table state, combiner state and core counter is cleared. Chunks in flight are lost
without a final write. ``seg_ready``, ``seg_space``, ``seg_hdr_space`` and ``wr_valid`` are 0 while the core is in
reset, and ``seg_space`` and ``seg_hdr_space`` rise for every stream once it ends. The register domain keeps its
registers. A core access in flight ends as the interface specification describes in section Register port, and
STATUS[0] reads 1 until the register side sees the core out of reset. The sensor domain is reset after the core
reset ends. The register side sees the sensor domain down within three ``reg_clk`` cycles of the core reset, and
then clears TEMP's valid bit and holds ``ot_alarm`` at 0. Both stay so until the sensor domain is up again, 72
``clk`` cycles after the core reset ends and one synchronizer later, when the settings are sent again. Codes are
captured once they have arrived, and only while SNS_CTRL.EN is 1, so TEMP[16] stays 0 after a core reset made with
EN low.

Register reset alone
--------------------

The register-domain registers return to their reset values, and the sensor domain receives the reset SNS_CTRL
and OT_THRESH values once the register reset ends. Decoding continues. A core access in flight is dropped
without replay: the core side sees the register side in reset, finishes its half of the handshake and waits
for the lines to return to zero. ``reg_ack`` and ``ot_alarm`` are 0 while the register domain is in reset.

Minimum reset lengths
---------------------

``rst_n`` must be low for at least 64 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles. Each
length covers every clock, pipeline and handshake that the reset has to clear.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 64 18 18

   * - Step after ``rst_n`` falls
     - Time
     - ``clk`` cycles
   * - reset synchronizer and two pipeline flops pass the reset to ``u_regs`` (the asynchronous edge costs up
       to one more cycle)
     - 5 cycles
     - 5
   * - core side raises its in-reset flag
     - 1 cycle
     - 6
   * - register side samples the flag, passes its second stage and, in CORE_BUSY, drops its request
     - 3 ``reg_clk`` cycles and the sampling window
     - 34
   * - the request is low one cycle before the core side's request synchronizer leaves reset
     - 1 cycle
     - 35

The core side's synchronizer leaves reset at least 4 cycles after ``rst_n`` rises (two synchronizer stages and
two pipeline flops). So ``rst_n`` must be low for at least 35 - 4 = 31 cycles, or a request still high at
release would be served again. Every core flop sees the reset within 7 cycles, well inside this chain, and the
in-reset flag is high far longer than the 10 ns that the register side needs to sample it. The specification's
64 cycles leave 33 cycles (37 ns, more than three ``reg_clk`` periods) of margin. The sensor domain adds
nothing, because its reset is held for 40 cycles after the core reset ends, whatever its length.

.. list-table:: ``reg_rst_n``
   :header-rows: 1
   :widths: 64 18 18

   * - What the reset must clear
     - Needs
     - ``reg_clk`` cycles
   * - reset synchronizer catches the input (2 stages and 1 for the asynchronous edge)
     - 3 cycles
     - 3
   * - every register-domain flop sees at least one edge with reset low
     - 1 cycle
     - 4
   * - the sensor side sees the settings request low before the register side may load new settings
     - 2 ``sns_clk`` periods, 40 ns
     - 4

The settings crossing sets the length. The register that holds the settings for the sensor domain has no
reset, and the register side may load it again as soon as it is out of reset and sees no acknowledge. If the
sensor side has seen a request but not yet acknowledged it when the register reset drops the request, its
synchronizer needs two ``sns_clk`` edges to see the request low. Four ``reg_clk`` cycles are exactly those two
periods, and the two cycles in which the register side waits for the sensor to be seen up after its reset are
the margin. No other handshake needs more. After its reset the register side raises no core request until the
core's acknowledge is seen low, and the core side samples the in-reset flag within 3.3 ns.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset. During a core reset ``seg_ready``,
``seg_space``, ``seg_hdr_space`` and ``wr_valid`` are 0. During a register reset ``reg_ack`` is 0. An access to
a core-domain register that starts while the core is in reset gets the error response if the core is still seen
in reset when its wait in CORE_WAIT ends.

Errors
======

Each error ends the chunk with a final write that has ``wr_error`` set. Bytes already written stay written and
the final write carries the CRC-32C over exactly those bytes. After any error the engine drops the slot's
remaining body up to and including its end mark, and then the slot is idle. The outcome at the ports and
registers is defined for each code in the interface specification (section Errors). Here you find where each
error is found.

.. list-table::
   :header-rows: 1
   :widths: 6 16 22 56

   * - Code
     - Name
     - Found by
     - Condition
   * - 1
     - BAD_CODE
     - engine E2
     - no length matches, and either 20 valid bits are present or the end word is merged, so the zero-filled
       window is final
   * - 3
     - NO_SELECTOR
     - engine E2
     - the next symbol is in group ``nSelectors``, checked before the code bits
   * - 4
     - TRUNCATED
     - engine E2
     - the matched length is longer than the bits left, and the end word is merged
   * - 5
     - EXTRA_DATA
     - engine E5b
     - at EOB, the end mark is not yet in the FIFO or 8 or more bits follow the EOB code
   * - 6
     - OVERSIZE
     - engine E5b
     - a RUNA or RUNB whose run total takes the chunk past 65,536 bytes (the run is cut at the limit), or a
       literal when the chunk already holds 65,536 bytes
   * - 7
     - BAD_HEADER
     - ``u_tables``
     - the header failed a legal check; START with the drop bit ends the chunk without decoding
   * - 8
     - ABORTED
     - engine, from ``ctl_abort``
     - for the decoding slot, taken by E2 before its next code; for a busy slot that is not decoding, a
       termination without decoding

E2 turns an error into an in-order token and stops stepping. Every code before it completes. For one code
E2 checks ABORTED first, then NO_SELECTOR, BAD_CODE and TRUNCATED. A zero run still open when error 1, 3, 4 or
8 ends the chunk is not written. At EOB a pending run is written first, so OVERSIZE wins over EXTRA_DATA.
``sts_symbol`` counts every code up to and including the one that ends the chunk, but not an error token.

Code 2 (BAD_INDEX) is never produced. With a legal header the move-to-front index is at most ``nInUse`` - 1,
so the check would be dead logic.

Performance
===========

Workload and measure
--------------------

The workload is 16 streams with one 65,536-byte chunk each, made from realistic BWT output, with 2 to 6 tables
as the encoder chooses. All streams are fed together, and ``wr_ready`` stays high.

The figure of merit is symbols per cycle: the expected symbols of all chunks divided by the ``clk`` cycles from
the first accepted segment beat to the last accepted final write. A symbol is every Huffman code decoded,
RUNA, RUNB and EOB included. The specification's goal is 3.0 symbols per cycle.

Rate budget
-----------

Four engines at one symbol a cycle give a peak of 4.0. The goal of 3.0 therefore needs every engine busy at
least 75% of the measured window.

The workload case holds 528,631 symbols. Its busiest engine has 135,554 of them (engine 2) and its least busy
129,176, a balance within 5%. The window can be no shorter than 135,554 cycles, which caps the
figure at 3.90. The goal allows a window of up to 528,631 / 3.0 = 176,210 cycles, so the busiest engine may lose
at most about 40,600 cycles in all. The losses are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Loss
     - Size
   * - waiting for the engine's first tables
     - Headers pass through ``u_tables`` one at a time, because ``seg_hdr_space`` waits for an empty ring.
       The workload headers (6 tables, 44 to 57 symbols, 568 to 748 selectors) take 1,320 to 1,510 cycles each
       by the count of the table builder section, 22,500 for all 16. An engine whose first header is the fourth
       in line waits about 4,300 cycles, and one whose first header is the thirteenth about 18,000, which still
       leaves the figure above 3.4. The parser should send the first header of every engine first.
   * - switches
     - up to 12 cycles each, and 18 from an EOB to the next stream's first code; one or two a chunk
   * - symbol-order table writes
     - one cycle each, at most 114 a header, and only while another slot of the engine decodes
   * - input pauses
     - a header enters the ring at one beat every 5 cycles and holds ``seg_ready`` low meanwhile, about 80
       cycles for a 250-byte header; the FIFO regions (about 600 symbols a slot) ride through it

The input, FIFO and write bandwidth are not limits. The workload bodies carry about 3.3 bits a symbol, so four
engines consume about 1.6 bytes a cycle of the 16 bytes a beat that the input carries, and each engine's
``bs_`` port takes up to 8 bytes a cycle. The ``wr_`` port carries 32 bytes a cycle, which equals four engines at
8 bytes.

Physical plan
=============

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 18 26

   * - Macro
     - Size (um)
     - Area (um2)
     - Per engine
     - Area per engine (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 2
     - 2,809.0
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 2
     - 1,404.5
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1
     - 1
     - 1,556.1
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 1
     - 280.9
   * - **engine SRAM**
     -
     -
     - **6**
     - **6,050.4**
   * - ``fakeram7_256x32`` (spine)
     - 8.36 x 42.0
     - 351.1
     -
     -

The cluster holds 24 SRAMs in the engines and one in the spine. The SRAM timing views are typical only. The
constraints derate their arcs by 10%, and every figure that rests on them is an estimate.

Cell counts
-----------

The requirements estimate the engine at about 25,000 cells and the spine at about 17,000, and a bottom-up count
before design came to about 28,000 and 25,000. Synthesis measured far more at both levels, so the planned sizes
are now taken from synthesis, about 46,000 cells for the engine and about 48,000 for the spine. The sign-off
configuration keeps a setting of twice the requirements' estimates (50,000 and 34,000 cells), and its size check
allows 1.5 times that setting, 75,000 and 51,000 cells without buffers, ties and macros.

The engine measured 44,934 cells at its first synthesis (run engine-02) and 45,984 in the revision placed from
engine-07 on and routed in engine-13. The spine measured about 71,500 at its first synthesis (run cluster-03).
Once the table builder was pipelined and the combiner's packer reworked it came to 51,964 without buffers and
ties (run cluster-04, laid out in cluster-06). Loading the dispatcher's queue, beat and word registers and the
table builder's output register through clock gates then brought the current RTL to 48,258 with every bench
log unchanged, and that netlist has not been laid out yet.

Most of the difference lies in the register arrays that the one-cycle loops and the per-stream state need.
The move-to-front list is a 256-byte array in which any entry can move to the front in one cycle, with a shadow
copy for the switch, and it alone takes 43% of the engine. Each of the four combiner lanes assembles 32-byte
beats through clock gates on its byte lanes and holds the offset and CRC of its four streams, about 5,550 cells
a lane, of which the CRC-32C update takes 986. The table builder's canonical code builder holds the lengths of
the table being built and takes 8,562 cells.

.. list-table:: Cells after synthesis, the netlists of runs engine-13 and cluster-06
   :header-rows: 1
   :widths: 22 40 14 12 12

   * - Unit
     - Function
     - Cells
     - Buffers and ties
     - Planned
   * - ``u_mtf``
     - move-to-front list and saved lists
     - 19,717
     - 1,751
     -
   * - ``u_decode``
     - bit window and Huffman step
     - 8,756
     - 895
     -
   * - ``u_tblrx``
     - table receive buffer
     - 4,477
     - 541
     -
   * - ``u_symbol``
     - symbol index, lookup and zero runs
     - 4,178
     - 413
     -
   * - ``u_output``
     - byte queue, run expansion and packing
     - 3,527
     - 242
     -
   * - ``u_banks``
     - limit banks and table fetch
     - 3,137
     - 79
     -
   * - ``u_slots``
     - slot control
     - 1,639
     - 253
     -
   * - engine top level
     - port registers and SRAM wrappers
     - 547
     - 8
     -
   * - **engine**
     -
     - **45,978**
     - **4,182**
     - **25,000, corrected to 46,000**
   * - ``u_combine``
     - output combiner, four lanes with CRC-32C
     - 26,799
     - 2,175
     -
   * - ``u_tables``
     - table builder, of which 8,562 in ``u_order``
     - 19,182
     - 1,761
     -
   * - ``u_dispatch``
     - segment dispatcher, four lanes
     - 8,444
     - 576
     -
   * - ``u_regs``
     - register block
     - 1,694
     - 141
     -
   * - ``u_sensor_if``
     - thermal sensor interface
     - 538
     - 56
     -
   * - spine top level
     - reset synchronizers and reset pipeline
     - 24
     - 8
     -
   * - **spine**
     -
     - **56,681**
     - **4,717**
     - **17,000, corrected to 48,000**

The counts leave the SRAMs, the engines and the sensor out. Without buffers and ties the engine has 41,796 cells
and the spine 51,964, the figure that the size check judged in cluster-06.

Engine outline
--------------

Utilization is the area of cells, taps and SRAMs over the core area, and the engine is sized at 48%. Taps are
one cell of 0.108 x 0.27 um every 25 um of row, with an endcap at each row end and SRAM edge. The flow derives
the core from the synthesized area at every run, keeps the 152 / 150 aspect, rounds the core to whole rows and
an even number of sites, and adds four rows (1.08 um) on each side between the core and the die edge for pin
access.

The first cut assumed 4,900 um2 of cells after 12% of growth for scan, the clock tree and repair. That gave a
core of (4,900 + 6,050) / 0.48 = 22,800 um2 and an outline of 150 x 152 um. The synthesized cells take
6,112.5 um2, and run engine-09 measured them 23% larger after the clock tree, at 49.8% utilization. From
engine-10 on the flow grows the cell area by 23%, which gives the outline below (run engine-13).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Area (um2)
   * - synthesized cells, 6,112.5 x 1.23
     - 7,518.4
   * - SRAMs
     - 6,050.4
   * - taps and endcaps, estimated
     - 197.5
   * - core at 48%, 168.264 x 170.640 um
     - 28,712.6
   * - die, 170.424 x 172.800 um
     - 29,449.3

The routed engine holds 13,554 um2 of cells, taps and SRAMs, 47.2% of the core (run engine-13). The floorplan
script derives the outline from the synthesized area, so the RTL of run engine-14 on, with the shadow word select
in a flop of its own, gives a die of 169.992 x 172.260 um, and the cluster's die follows at 420.012 x 356.940 um. The
specification's goal for the outline is 29,500 um2.

The two symbol-order SRAMs stand in one column of 2 x 84 = 168 um at the east edge, facing west, with the
symbol select at their pins. The limits and selector SRAMs are stacked on the west edge south of the pins,
facing east toward the decoder, and the saved-list SRAM stands on the south edge between the two, facing west
toward the move-to-front array. The SRAMs block M1 to M4 and the engine keeps M6 for its supply, so no
horizontal wire can cross an SRAM, and no SRAM stands between another SRAM's pins and the logic that they
serve. Four earlier arrangements put SRAMs between the logic and the pins of another (the plan's first cut
with the columns' pins facing each other across a channel, the same with a gap in the west column, both
columns facing west with a gap in the west one, and the limits and selectors in a half-height column west of
the symbol-order column), and global routing did not converge in any of them (runs engine-08 to engine-11).
The FIFO register file, the window and the Huffman logic sit near the pins on the west edge, toward its north
end. Only the orientations R0, MX, MY and R180 are used.

.. list-table:: SRAM placement, run engine-13
   :header-rows: 1
   :widths: 26 20 18 36

   * - Instance
     - Macro
     - Orientation
     - Lower left corner (um)
   * - ``u_symorder0``
     - ``fakeram_256x128``
     - R0
     - 152.6, 87.7
   * - ``u_symorder1``
     - ``fakeram_256x128``
     - R0
     - 152.6, 1.1
   * - ``u_limits``
     - ``fakeram_256x64``
     - MY
     - 1.1, 1.1
   * - ``u_selectors``
     - ``fakeram_256x64``
     - MY
     - 1.1, 43.1
   * - ``u_lists``
     - ``fakeram7_64x256``
     - R0
     - 68.6, 1.1
   * - ``u_fifo``
     - ``fakeregfile_128x64``
     - MY
     - 13.1, 118.1

Die, channels and notch
-----------------------

The engines form two mirrored pairs around a vertical spine, and every pin group faces the spine near the
centre of the cluster. The flow sets the die from the engine's outline, the 10 um channels and the 60 um spine.
It rounds the width to the site grid and the core height to whole rows, and keeps four rows above and below
the core. The figures below are those of run cluster-12, on the engine of run engine-16.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Placement
   * - engines
     - ``u_engine0`` MY at (0, 1.104), ``u_engine1`` R180 at (0, 183.588), ``u_engine2`` R0 at (250.02, 1.104)
       and ``u_engine3`` MX at (250.02, 183.588) um
   * - channels
     - 10.0 um between each engine and the spine and 10.224 um between the two engines of a pair (the
       specification allows 12 um)
   * - spine
     - x from 179.992 to 240.02 um, full height
   * - die
     - 2 x 169.992 + 2 x 10 + 60 = 419.984 um, rounded up to 420.012 um wide, and 2 x 172.26 + 10 = 354.52 um,
       rounded up to 354.78 um of rows and 1.08 um above and below, 356.94 um high
   * - notch
     - 48 x 40 um at x 186.006 to 234.006 and y 316.94 to 356.94, blocked on M1 to M9 with its rows cut
   * - sensor
     - R0 at (198.96, 169.44) um, its centre within 0.05 um of the die's centre (210.006, 178.47), with a 6 um
       halo whose rows are cut
   * - staging SRAM
     - MY at (183.992, 201.456) um, on the west side of the spine 8 um above the sensor's halo
   * - spine units
     - placed by the global placer, with no region of their own

The die is 149,919 um2 against the specification's goal of 151,000 um2. Run cluster-06, on the engine of
run engine-13, had 420.876 x 358.020 um (150,682 um2). The die grew from the first cut's 380 x 314 um with the
engines, by 2 x 20 um in width and 2 x 20.3 um in height, plus the rows kept above and below the core and the
rounding.

The notch leaves 16 um on each side (6 um of spine and the 10 um channel) for the segment wires that run
south from its edges. The spine area is 60.028 x 356.94 - 48 x 40 = 19,506 um2, of which the staging SRAM and the
sensor with its halo (34 x 30 um) take 1,371 um2.

Pins
----

.. list-table:: Pins, runs engine-13 and cluster-06
   :header-rows: 1
   :widths: 16 36 10 38

   * - Edge
     - Signals
     - Pins
     - Layer and pitch
   * - notch, three inner edges (128 um)
     - ``seg_`` inputs (140) and outputs (33)
     - 173
     - ``seg_data`` on M4 at 0.48 um down each side, the other 45 on M5 at 0.96 um along the notch's floor
   * - south, centred on the die
     - ``wr_`` (344), ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 388
     - M5 at 0.144 um (three tracks), 55.9 um in all
   * - west, in the left pair's channel
     - ``reg_`` (84), ``reg_clk``, ``ot_alarm``
     - 86
     - M4 at 0.096 um (two tracks), 8.3 um in all
   * - engine west edge, north end
     - ``bs_`` (76), ``tbl_`` (143), ``out_`` (78), ``ctl_`` and ``sts_`` (9), clock, reset and scan (12)
     - 318
     - M4 at 0.192 um (four tracks) in six groups 0.96 um apart, from y 166.8 down to 99.9 um

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Outside
     - Inside
     - Notes
   * - ``seg_``, ``wr_`` inputs
     - 445 ps
     - 636 ps
     - 1,111 - 445 - 30 uncertainty, for buffers, wire and setup into the boundary flop; ``wr_ready`` must
       also fan out to the load select of about 350 ``wr_`` flops in this time
   * - ``seg_``, ``wr_`` outputs
     - 555 ps
     - 526 ps
     - clock latency, clock to output and wire from the boundary flop
   * - ``reg_``, ``ot_alarm``
     - 4.0 ns
     - 5.97 ns
     - against ``reg_clk``
   * - ``scan_``
     - 40%
     - 60%
     - of the period in each mode
   * - every engine data port
     - 667 ps
     - 414 ps
     - 60% of 1,111 ps outside, the rest less 30 ps uncertainty inside

A spine-to-engine path has 1,081 ps after uncertainty. The engine keeps 414 ps and the spine 667 ps, which
covers the clock-to-output of a spine flop, the wire across the 10 um channel and up to about 150 um inside
the spine. Every engine port has a flop on both sides, and neither side has logic on the path. The cluster
clock tree balances the spine's port flops against the engines' internal clock latency, taken from their
timing views.

The engine's timing views carry no derates, because ``write_timing_model`` sets them aside. A hold constraint
in the view is therefore L - d + h, with L the engine's clock latency to the flop, d the input path from the pin
and h the flop's hold time, while the derated engine needs 0.05 (L + d) more. The cluster scales the engine
views' hold constraints by 1.10, which adds 0.10 (L - d + h) and so covers every pin with d below L / 3, 66 ps at
FF, where L is about 198 ps. A longer input path leaves its pin that much more slack. The setup constraints are
not scaled, because the boundary keeps more than 150 ps of setup slack. The clock-to-output arcs are delays, so
the cluster's own 5% derates apply to them. The fast view gives the earliest arrival at each output and the slow
view the latest, so each corner's view serves the check that binds there.

Power and IR drop
-----------------

The engines carry M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, with their power pins on the M6
straps, and the M5 straps also reach the SRAMs' M4 supply bars. The cluster lays its own M7 and M8 straps over
each engine and an M8 and M9 mesh over the whole die, fed from bumps and joined to the engine pins and the spine
straps. ``VDD_SNS`` comes from its own bump through its own strap stack to the sensor's M5 bar and never touches
the core grid.

The static drop limit is 2% of each rail. Because the drops of the two levels add, it is shared: 0.5% inside
each engine and 1.5% in the cluster grid. At the 0.63 V SS supply that is 3.2 mV and 9.5 mV. ``VDD_SNS`` may
drop 2% of 0.70 V, 14 mV, at 0.4 mA, so its path from bump to pin must stay under 35 ohm. Each SRAM is assumed
to draw 2.5 mW. One engine's SRAMs then draw 15 mW and the cluster's 62.5 mW. The logic power comes from the
workload activity.

Cluster grid estimate
~~~~~~~~~~~~~~~~~~~~~

Sign-off reports power at the typical corner (0.70 V). Run cluster-06 drew 193.0 mW there, of which each
engine drew 43.3 mW (run engine-13). The estimate takes that power from the 0.63 V SS supply. This is more
current than the SS corner itself draws, because switching power falls with the square of the supply and
leakage is a few percent of the total.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Power (mW)
     - Current at 0.63 V (mA)
   * - each engine
     - 43.3
     - 68.7
   * - spine logic, staging SRAM and sensor
     - 19.9
     - 31.5
   * - cluster, on each rail
     - 193.0
     - 306

The drop analysis draws a hardened block's current at the middle of each of its supply pins. An engine's pins
are M6 straps across its whole width, so all of its current enters on the engine's vertical centre line, and
that is where run cluster-06 had its worst drop. The grid is therefore built outwards from each engine's
centre line.

The bumps form a checkerboard of 43.2 um with 16 um pads, centred on the die. One column runs down the die's
centre line, so other columns run 4.4 um from each engine's centre line, because the engines' centre lines
stand 250.5 um (5.8 pitches) apart. The rows lie either side of the die's middle, and every pad lies over the
core. The site over the notch is left out, and so are the two sites beside the sensor, whose own ``VDD_SNS``
bump stands over its body. That leaves 35 VDD and 34 VSS bumps, which carry 9.0 mA each on average. The two
bumps of each net on an engine's centre column carry about twice that.

Sheet resistances are the platform's RC settings at each layer's default width. The platform gives M8 and M9
no resistance. The kit's extraction rules give them 0.34 and 0.36 ohm a square, and sign-off takes 0.40,
which the estimate uses. Via resistances are the platform's, per cut.

.. list-table:: Straps of each net
   :header-rows: 1
   :widths: 10 42 12 14 10 12

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Sheet (ohm/sq)
     - Strap (ohm/um)
   * - M9
     - vertical mesh under the bump pads, three straps of a net under each pad
     - 1.6
     - 5.4
     - 0.40
     - 0.25
   * - M8
     - horizontal mesh, and over an engine one VDD and VSS pair over each of its pin pairs
     - 1.6
     - 5.4
     - 0.40
     - 0.25
   * - M7
     - vertical, and over an engine one VDD and VSS pair flanking its centre line
     - 0.544
     - 5.4 over the engines, 10.8 over the spine
     - 0.40
     - 0.74
   * - M6
     - the engines' supply pins
     - 0.288
     - 5.4
     - 0.38
     - 1.32

.. list-table:: Via arrays
   :header-rows: 1
   :widths: 24 30 12 16 18

   * - Via
     - Array
     - Cuts
     - Per cut (ohm)
     - Array (ohm)
   * - V8, M8 to M9
     - 14 x 14 at 0.114 um
     - 196
     - 6.3
     - 0.032
   * - V7, M7 to M8
     - 7 x 21 at 0.078 um
     - 147
     - 8.2
     - 0.056
   * - V6, M6 to M7
     - 7 x 4 at 0.078 um
     - 28
     - 8.2
     - 0.29

Each pin row of an engine, one VDD and one VSS pin on 5.4 um of the centre line, draws 68.7 / 32 = 2.15 mA
on each rail. Over an engine the M8 and M9 mesh acts as a sheet of 1.35 ohm/sq across and 1.0 ohm/sq along
the columns (M9 with the engine's M7), 1.17 ohm/sq on average. A bump's share of the die has a radius of
34.5 um, and its pad acts as a contact of 9 um radius.

.. list-table:: Drop from a bump to an engine's centre line at 0.63 V
   :header-rows: 1
   :widths: 52 16 14 18

   * - Part
     - Resistance
     - Current
     - Drop (mV)
   * - spreading from a centre-column bump through the M8 and M9 mesh, (I x 1.17 / 2 pi)(ln(34.5 / 9) - 1/2)
     - 0.16 ohm
     - 17 mA
     - 2.7
   * - M8 from the nearest M9 straps (1.4 to 2.3 um away on the worse rail) to the flanking M7 strap, and V8
     - 0.36 ohm
     - 2.15 mA
     - 0.8
   * - V7 and the M7 between the M8 strap and the pin, a ladder of 21 cut rows
     - 0.26 ohm
     - 2.15 mA
     - 0.6
   * - V6 and the M6 to the pin's middle, a ladder of 7 cut columns, with the next M7 straps 5 um away
     - 0.51 ohm
     - 2.15 mA
     - 1.1
   * - total
     -
     -
     - 5.2 (0.83%)

The estimate uses just over half of the cluster's 9.5 mV, and the rest is the margin for the uneven sharing of
current between bumps. The spine draws about 1.2 uA/um2 against an engine's 2.3 uA/um2 and spreads it over
its own rails, so its cells see about the same drop as an engine. Two spine macros need straps of their own.
The analysis draws the staging SRAM's current at the middle of its M4 supply bars, which the spine's M5
straps cross only once or twice a net, so the SRAM gets M5 straps at 1.08 um. The sensor's VSS joins the core
ground only through the spine's M5 straps across its body, so the core grid stops 1 um from the body instead
of 6 um, while cells keep their 6 um halo.

M7 is also a signal layer at the top. The engines' straps take under a quarter of its tracks over the engines
and the spine's straps about a ninth, and the cluster's global routes used 1.4% of M7 (run cluster-06).

Clock tree
----------

Each level builds one register tree for ``clk`` from its clock port, with LVT buffers (BUFx24 at the root,
BUFx4 to BUFx12 below) and leaf clusters of at most 16 sinks within 20 um. The tree builder would put the SRAMs
and the engines on a macro tree of their own, clocked well ahead of the registers, so their clock pins are held
off the tree while it is built and are fed afterwards. Each SRAM pin gets a buffer beside it, fed from the tree
net whose arrival comes nearest the registers' mean. Only nets that the root reaches through buffers, without
a clock gate, are candidates. The feed measures its own delay once the buffer is in and chooses the net again,
up to twice, by what it missed.

Arrivals in this section are late arrivals with the 5% derate, counted from the level's ``clk`` port, as flat
timing reads them. A clock's registers are counted without macro pins and without the registers of a clock
generated from it, so the ``sns_clk`` registers count under ``sns_clk``, except in the spread of the spine's
registers on ``clk``. That spread, which the clock targets judge, counts the ``sns_clk`` registers too, since
they are clocked from ``clk`` through the sensor divider, and the divider itself.

Engine
~~~~~~

The engine's tree reaches its 9,096 registers at a mean of 334.1 ps after the engine's clock pin at SS, spread
over 74.3 ps, and at 211.8 ps at FF (routed engine-20, each corner's timing view). The views record that mean for
each corner, and the cluster's tree allows for it.

Cluster
~~~~~~~

The cluster's distribution starts with a trunk from the ``clk`` port on the south edge to a centre buffer on the
spine's centre line. The trunk is a BUFx24 at the port driving a BUFx24 held 2 um south of the sensor's keep-out,
161 um up. Its output is the common point of the cluster's tree, and three parts hang from it:

* the spine's register tree, which the tree builder first builds from the port and the flow then moves onto the
  centre buffer,
* the engine branches,
* the feeds of the staging SRAM and of the sensor's clock pin, each from its own clock's tree.

The engines' clock pins face each other across the spine in mirrored pairs, at x 169.9 and 250.1 um and y
123.4 and 233.6 um. The flow finds them by query and lays the branches out from their positions. The centre
buffer drives a BUFx16f in each side channel, halfway between the two pins there, and each of those drives a
BUFx12 beside each pin, which keeps the pin's edge sharp against the engine's root load of 16 fF. The four
branches have the same length, so the pins are clocked within 0.2 ps of each other, and no engine hangs behind
another's feed.

No branch can bring the clock to the engine pins early enough to meet the spine's own tree. The engines' pins are
clocked 226 ps after the port, through four buffers and about 270 um of wire, and with the engines' 334.1 ps their
registers come at 560 ps. The spine's tree reaches its registers at a mean of 422.1 ps from the port, and at 515.0
ps once it hangs from the centre. The flow therefore makes the spine's tree later still. A BUFx4 delay buffer goes
in beside the centre buffer, either ahead of the spine's tree or ahead of the side buffers, one at a time, until the
engines' mean is within 10 ps of the spine's or the last buffer carries the difference across zero. The engine's own
tree is left as it is, because a shorter one would need the engine laid out again, and its registers already lie
within 74.3 ps of each other. In trials CT-8 and CT-17 one delay buffer ahead of the spine's tree (47.3 ps, since it
drives the wire to the spine's root) put the spine's mean at 562.3 ps, 2.2 ps after the engines'. At FF the same
tree puts the engines' registers at 348.1 ps and the spine's mean at 340.1 ps, 8.0 ps apart the other way. The trim
is made at SS.

The ``sns_clk`` registers are clocked from ``clk`` through the divider flop, an inverter, the test clock mux
and a tree of their own, so they come after the divider by all of that. As the tree builder makes it, with the
flop at its first drive and a tree of two levels, that is 217 ps at SS (trial CT-8), and a spread that counts the
divider and its registers cannot be narrower. The clock tree stage therefore shortens the divided clock
(``flow/scripts/clock_dividers.tcl``):

* The ``sns_clk`` tree is cut to its root buffer, which moves to the middle of its 58 registers, and the tree's
  other buffers and dummy loads are taken off.
* The clock path from the divider through that buffer takes faster cells. The divider becomes an SDFHx4, and it,
  the inverter, the mux and the buffer become SLVT, four cells in all. Their output nets are marked as clock
  nets, which the flow's SLVT step and the ``vt`` stage leave as they are.
* The divider's clock pin is then fed from the tree through a buffer of its own. Its target is the midrange of
  the spine's other registers, less half of what the ``sns_clk`` registers come after the divider, so that the
  divider and its registers lie evenly about the others.

In trial CT-17 the ``sns_clk`` registers come 125.6 ps after the divider as the stage measures it, with the
spine's other registers at 541.0 to 605.5 ps. The divider is fed at 517.8 ps for a target of 510.4 ps. After the
stage's repair the divider is clocked at 520.0 ps and its registers at 640.3 to 650.1 ps, on a clock of about
20 ns. One BUFx24 drives the 58 registers with a slew of 35.6 ps at SS (trial CT-16, 39.3 fF). The sensor's
``CLK`` pin is fed from that buffer's net. The sensor's test clock gate, held off the tree while it is built,
joins the divider's clock net, so in the test modes it passes ``clk`` from the same point.

``reg_clk`` has a tree of its own from the west port.

Arrivals
~~~~~~~~

.. list-table:: Arrivals at the clock tree stage, trial CT-17 (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sinks
     - Earliest
     - Mean
     - Latest
     - Mean at FF
   * - spine registers on ``clk``, the divider included
     - 520.0
     - 562.3
     - 606.8
     - 340.2
   * - the same with the ``sns_clk`` registers
     - 520.0
     -
     - 650.1
     -
   * - engine clock pins, four
     - 225.9
     - 226.0
     - 226.1
     - 136.2
   * - engine registers, pin plus the engine's mean
     -
     - 560.0 to 560.2
     -
     - 347.9 to 348.1
   * - ``sns_clk`` registers
     - 640.3
     - 645.8
     - 650.1
     - not read
   * - sensor ``CLK``
     -
     - 687.7
     -
     - not read
   * - staging SRAM
     -
     - 570.9
     -
     - 348.0
   * - ``reg_clk`` registers
     - 195.0
     - 200.5
     - 229.0
     - 114.8

Counting the ``sns_clk`` registers and the divider, the spine's registers spread over 130.0 ps at SS, from the
divider's clock pin to the latest ``sns_clk`` register. Without them the spread is set by clock gates: the
earliest registers sit behind the beat gates of ``u_combine`` lane 2, and the latest behind the entry gates of
``u_combine`` lane 1. The register port's ``clk`` side lies at 549.0 to 556.1 ps. The staging SRAM is clocked
8.6 ps after the spine's mean. The sensor's ``CLK`` comes 41.9 ps after its registers' mean, because the one net
left to feed it from lies behind the divided clock's buffer, and a pin with 1.5 ns of setup on a clock of 20 ns
does not need it closer. A session that loads both corners gives a divided clock the slow corner's latency up to
its divider at FF as well, so the table leaves the ``sns_clk`` FF arrivals out.

Scan chains
-----------

The flow replaces every flop with an ASAP7 scan flop after synthesis and stitches the chains before placement.
The spine's flops are sorted by the port that clocks them in shift, found by walking back from each clock pin
through buffers, clock gates and the sensor clock mux. No chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 26 22 30

   * - Flops
     - Chains
     - Length
     - Order after the clock tree stage
   * - engine, 9,096
     - 4, on ``scan_in[3:0]``
     - 2,274 each
     - the engine's tree
   * - engines in the cluster
     - 0 to 15, chain 4\ *e* + *c* through chain *c* of ``u_engine``\ *e*
     - 2,274 each
     - as the RTL wires them
   * - spine on ``clk``, 12,741
     - 16 to 18
     - 4,247 each
     - falling-edge flops first, then the spine's tree
   * - spine on ``reg_clk``, 179
     - 19
     - 179
     - the ``reg_clk`` tree

The five falling-edge flops of the sensor interface stand at the start of chain 16. A falling-edge flop behind
a rising-edge one would take that flop's new bit in the same cycle, and the chain would lose a bit. The longest
chain takes 4,247 shift cycles to load, 42.5 us at 10 ns.

The scan replacement stage stitches each chain in name order, since no tree exists yet. A shift path runs from one
flop's ``QN`` straight to the next flop's ``SI``, so its hold rests on the clock-to-output of one flop and on how
much later the next flop is clocked. The timer credits back the delay of the clock path that the two flops share
(clock reconvergence pessimism removal) and charges the derates on the rest, so two flops on different branches of
the tree lose hold against two on one leaf net, the more the longer the path that they do not share. In name order
most hops cross leaf nets, and in release 1.2 about half of each level's hold buffers sat on scan inputs (2,145 of
the engine's 4,478 and 3,301 of the cluster's 6,057, counted by ``make clock-skew`` on engine-20 and cluster-20).

The clock tree stage therefore stitches the chains again once the tree is built, before any repair
(``flow/scripts/scan_reorder.tcl``). The flops of each group of chains that share a shift clock (the engine's
four, the spine's chains 16 to 18, and chain 19) are taken in the order of a depth-first walk of the clock tree
from the port. The flops on one leaf net follow each other, each the nearest to the one before it, and the
branches below each tree net are taken in falling order of their registers' mean arrival at the fast corner.
Consecutive leaf nets then share the deepest branch that they can. The walk passes buffers, clock gates and the
sensor clock mux, so each flop is reached as it is clocked in shift. The falling-edge flops are walked first and
lead the group, and the stage stops if a falling-edge flop would follow a rising-edge one. The order is cut into
chains of the old lengths, which the scan replacement stage recorded and the scan shift check reads, and the last
flop of a chain is again kept off a synchronizer's first stage. Buffers that placement had put on the old hops go
where they then drive nothing, and the stage repairs as before.

The sensor's test clock gate is held off the tree and clocked from the divider's feed buffer (see Clock tree).
When the mux's test input hung on the core tree, the tree builder balanced it against the registers and the
sensor tree came on top, and the first flop of chain 16 was clocked 518 ps after the mean in ``shift`` (run
cluster-06), beyond the specification's 500 ps.

The clock tree stage repairs hold in ``func``. A second openroad session then repairs hold in ``capture`` with
``scan_en`` left free, which times the shift and the capture paths in one graph, and a third repairs ``func``
setup again without removing buffers. Each session holds one mode's constraints. A session in ``shift`` would
not serve, because OpenSTA passes no rising edge through a clock gate whose ``SE`` is held at 1.

Threshold voltage
-----------------

At most 28% of each level's cells may be SLVT. Synthesis maps to LVT first, so flops and clock buffers are LVT,
except the four SLVT cells of the ``sns_clk`` path (see Clock tree).
After placement the flow holds SLVT at 26% of the cells by moving the SLVT cells with the most slack to LVT,
which leaves two points for the clock tree and hold buffers.

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Planned
     - Measured
   * - engine cells
     - 25,000 (bottom-up 28,000), corrected to about 46,000
     - 45,984 after synthesis (runs engine-07 to engine-13), 46,559 with the shadow word select in a flop of its
       own (run engine-16), 52,534 after the clock tree (run engine-13)
   * - spine cells
     - 17,000 (bottom-up 25,000), corrected to about 48,000
     - 51,964 after synthesis, buffers and ties aside (runs cluster-04 to cluster-06), against the size check's
       51,000, and 48,701 for the current RTL (run cluster-12)
   * - engine cell area
     - 4,900 um2
     - 6,112.5 um2 after synthesis (run engine-13), 23% more after the clock tree (run engine-09)
   * - engine outline
     - 150 x 152 um
     - 170.4 x 172.8 um, 29,449 um2 (runs engine-10 to engine-13), 170.0 x 172.3 um, 29,283 um2 (runs
       engine-15 and engine-16)
   * - engine utilization
     - 48%
     - 47.2% routed (run engine-13)
   * - cluster die
     - 380 x 314 um
     - 420.9 x 358.0 um, 150,682 um2 (runs cluster-04 to cluster-06), 420.0 x 356.9 um, 149,919 um2 (runs
       cluster-12 to cluster-16)
   * - SLVT share per level
     - at most 28%
     - engine 16.6% (engine-13), cluster 20.6% (cluster-06) after the clock tree, and 18.7% and 22.7% of the
       standard cells routed (engine-16, cluster-16)
   * - WNS and TNS per level
     - 0
     - engine 0 and 0 after global routing (engine-12) and -24.6 ps and -146.9 ps at sign-off (engine-13),
       cluster -5.2 ps after global routing and +25.3 ps with no TNS at sign-off (cluster-06); engine +57.5 ps
       (engine-16) and cluster +21.2 ps (cluster-16) at sign-off, and +21.2 ps flat across both levels
   * - symbols per cycle over the workload
     - 3.0
     - 3.381 (testbench run ``workload``, sign-off bench check)
   * - longest switch
     - 12 cycles
     - 11 cycles (engine unit check)
   * - maximal header
     - 6,000 cycles
     - 4,545 cycles with prompt credits, 5,786 to 5,789 with credits returned only every 1 to 40 cycles
       (table-builder unit check, ``tests/tables``)
   * - static drop in the cluster grid
     - 1.5% (9.5 mV at 0.63 V)
     - 3.5% on both rails at sign-off (run cluster-06). With the present grid and bump map, VDD 0.76% and VSS
       1.24% at sign-off (run cluster-16), and 1.585% for both levels together with the engine's 0.344%

Open items
==========

* The spine's synthesized netlist was 51,964 cells, buffers and ties aside, above the size check's 51,000.
  Loading the dispatcher's queue, beat and word registers and the table builder's output register through clock
  gates brought it to 48,701 in run cluster-12, which the size check passes.
* The table builder meets 6,000 cycles only while the engine returns ``tbl_`` credits within a few cycles.
  Slow credits (one every 1 to 40 cycles) bring a maximal header to 5,789 cycles, a margin of 3.5%.
* The first flop of chain 16 is the falling-edge ``sns_clk`` flop ``sensor_en`` behind ``scan_in[16]``, because
  the falling-edge flops lead the chain. Sign-off times that port path in ``func`` too. The flow's sessions hold
  both corners and read it near -250 ps, because a divided clock gets the slow corner's latency at the fast
  corner too. The clock tree stage and the hold ECO therefore repair hold in a session of the fast corner alone,
  and sign-off met hold by 3.6 ps or more in every mode on cluster-16.
* The engines' clock pins are fed later than their own latency asks (see Clock tree), because the feed step
  finds no earlier tree net within reach and lets ``u_engine3`` hang behind ``u_engine1``'s feed buffer. The
  engine's clock tree stage runs the same script, so keeping feed buffers out of the candidates and delaying the
  spine's tree would lay out the engine again too. It has not been done.
* In a session of one corner, ``at_mean_arrival`` takes another reference register than in the flow's sessions of
  two. One corner a session read the hold from ``scan_in[17]`` into the first flop of chain 17 at -18 ps at FF on
  the global routes of cluster-09, in every mode, where the flow read it as met.
