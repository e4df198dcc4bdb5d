Mutant draw at both levels
==========================

The first mutant run stopped before drawing anything, because with no mutant switched on the ``workload`` run
failed on the RTL as Yosys reads it::

    ERROR mutants      0 of 1 items passed, 145 s
            error run: with no mutant on, run test=workload of bsd_cluster_tb does not pass on the RTL as
            Yosys reads it: BENCH FAIL t=11087000 cycle=9970 stream 0 chunk 0: CRC-32C 06c6d1ac, expected 60cdf64e

The table builder wrote packed vectors at a variable base (``gathered_next[8*fill +: 8]`` and two like it).
Yosys writes each of these as a select with a negative base, which Verilator reads as nothing whenever the base
is not zero, so every byte after the first of the initial list, the symbol-order words and the selector words
was lost. Each write now goes through a loop over constant lanes. With that fix both builds pass all eleven runs.

The CI trial of commit ``1a1a72d`` then left six survivors at the engine level and seven at the cluster level. A
local draw on the unchanged tree found the same ones.

Second draw
-----------

The draw was repeated on the same mutants with new tests. You repeat it with these commands:

.. code-block:: sh

   signoff run signoff/bsd_engine.toml -j 4 --only mutants --out build/signoff/mut_engine
   signoff run signoff/bsd_cluster.toml -j 4 --only mutants --out build/signoff/mut_cluster

The engine level now also runs the engine unit bench on its ports (``[[extra_bench]]`` in
``signoff/bsd_engine.toml``, case ``tests/engine/cases/endings.hex``). Both levels run the new top-level run
``returns``, and the ``runs`` case gained a literal after a run that fills the chunk.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - engine
     - all modules
     - 27 of 30 caught, 1 proved equivalent
     - 28 of 30 caught, 1 proved equivalent
   * - engine
     - control logic
     - 17 of 20 caught, 3 proved equivalent
     - 18 of 20 caught, 3 proved equivalent
   * - cluster
     - all modules
     - 26 of 30 caught
     - 30 of 30 caught
   * - cluster
     - control logic
     - 17 of 20 caught, 3 proved equivalent
     - 19 of 20 caught, 3 proved equivalent

The engine draw before the new tests::

    all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

The engine draw after them::

    all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    note: all: 90.0% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

The cluster draw before and after::

    all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

    all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

Both engine mutants that the new tests catch fall to the extra bench, which does not count at a release. With the
top-level testbench alone the engine stays at 27 and 17.

Third draw
----------

The CI draw of commit ``65d89d8`` left two new survivors at the cluster level, and a local draw of ``bd2aaf1``,
whose RTL, bench and cases are those of ``65d89d8``, left the same two:

* survivor 18, ``bsd_regs_core.sv:144``, where ``serve && access_write && (access_address == ADDR_TEST_CTRL)`` is
  inverted as the condition of ``sns_capture <= access_wdata[0]``
* survivor 97 (control), ``bsd_tables_parse.sv:227``, where ``walk_value[step] >= 7'sd1`` is stuck at 1

The bench never read or wrote ``TEST_CTRL`` (0x0120). The ``regs`` run now reads it as 0 after reset, writes all
ones and reads back 1, and checks that the bit holds over reads and over ``ERR_STATUS`` writes with bit 0 low and
high while ``ERR_STATUS`` is 0. It then clears the bit with a write of bit 0 low, and the bit must stay 0 over
another ``ERR_STATUS`` write with bit 0 high. The ``resets`` run sets the bit before the register reset alone and
reads 1 after it, and reads 0 after the core reset that follows.

The parser checks every step of a length field with a compare of its own, and the drawn mutant removes the lower
bound of step 7 alone. No case walked a length through 0 in the middle of a field. A final length of 0 is seen
again by step 0 of the next field, so the older ``length 0`` headers cannot show a single missing compare. The
``bad_headers`` case now has two more headers, each followed by a good chunk. In the first, symbol 13 of table 0
walks from 7 bits down to 0, which it reaches at step 7, and back up to its own 6 bits. In the second, symbol 18
of table 3 climbs from 10 bits to 21 and back to 10. ``write_header`` in ``model/bsd_encoder.py`` takes the
lengths that such a walk passes through as ``detours``. A first version of the walk through 0 reached 0 at step 2,
and a draw with it still left survivor 97.

You can repeat the draw with this command:

.. code-block:: sh

   signoff run signoff/bsd_cluster.toml -j 4 --only mutants --out build/signoff/mut_cluster

Each mutant was also applied by hand to a copy of the RTL, and the run that should catch it was made there. The
copy of survivor 97 drops the lower bound for step 7 only, as the drawn mutant does:

.. code-block:: text

    regs, survivor 18:
    BENCH FAIL t=2144000 cycle=1928 TEST_CTRL after writing all ones (0120) read 00000000, expected 00000001
    BENCH FAIL 4 mismatches

    bad_headers, survivor 97:
    BENCH FAIL t=184073000 cycle=165533 stream 4 chunk 37: 32 bytes written, more than the expected 0

Chunk 37 is the walk through 0. Both runs pass on the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules
     - 29 of 30 caught, 1 proved equivalent
     - 30 of 30 caught, 1 proved equivalent
   * - control logic
     - 18 of 20 caught, 3 proved equivalent, 1 set aside
     - 19 of 20 caught, 3 proved equivalent, 1 set aside

The cluster draw before and after the new tests::

    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 1 set aside)

    all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 1 set aside)
    note: survivor 107 (control): rtl/engine/bsd_eng_limits.sv:180: the case match for 'if (next_wanted && !advanced) begin' stuck at 0, in the logic of u_engine3.u_banks.fetch_index

Survivor 107 is the fetch of the next table's limits that the cluster table below already lists. With the new
tests the cluster's ``lock``, ``design``, ``bench`` and ``coverage`` checks pass, with lines at 99.438 % and
branches at 98.678 %. The engine level was not drawn again. Only the lower bound of step 7 is shown to be tested.
A missing lower bound at any other step would still need a walk that reaches 0 at that step.

Engine survivors
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Result
     - Test or reason
   * - ``bsd_eng_decode.sv:546``, bit 7 of the saved group count of slot 2 stuck at 0
     - caught
     - ``endings``: long chunks on every slot run out of selectors, and each slot is switched out after group
       128. A lost bit 7 hides the end of the selectors, and the slot decodes past them.
   * - ``bsd_eng_slots.sv:110``, the freed-word compare stuck at 1 (slot 1)
     - caught
     - ``endings``: an aborted chunk on each slot drains a body that arrives one word every 41 cycles. The bench
       now fails on a ``bs_credit`` for a word it never sent, which the mutant returns while the FIFO is empty.
   * - ``bsd_eng_slots.sv:226``, ``slot_inflight[0]`` stuck at 0 in the choice of a termination
     - survived
     - The engine unit check's ``leaving`` case catches it, but the sign-off draw cannot. The abort has to reach
       the engine in the cycle in which the engine decides to leave a starved slot 0, whose last literal then
       sits in E5b behind a run symbol. Only a bench that sees the switch decision can place it. A copy of
       the RTL with this change fails ``leaving`` with bytes written after the ABORTED final beat.
   * - ``bsd_eng_limits.sv:108``, reset value of ``known[1]`` inverted
     - survived
     - No output can change. Before the first switch the decoder is idle and saves no context, and the first
       switch loads both flags.
   * - ``bsd_eng_output.sv:244``, ``send`` stuck at 1 for ``out_bytes``
     - survived
     - ``out_bytes`` then changes between beats while ``out_valid`` is low. The specification defines the
       ``out_`` fields only for a beat, so no test was added.
   * - ``bsd_eng_limits.sv:128``, ``halt`` stuck at 0 for the bank table numbers
     - survived
     - The table numbers written during a halt are never read. After a chunk end the next switch loads both
       banks, and a switch after a chunk end saves no context.

Cluster survivors
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Result
     - Test or reason
   * - ``bsd_eng_limits.sv:243``, bit 6 of the base of length 19 in bank 1 of engine 2 stuck at 0
     - caught
     - ``returns``: stream 9 decodes a table of 100 codes of 15 bits and 158 of 19 bits, so ``idx0[19]`` is
       100.
   * - ``bsd_combine_lane.sv:238``, bit 3 of ``final_cause`` in lane 3 inverted
     - caught
     - ``returns``: the rejected headers on engine 3 end with error 7, and ``ERR_CAUSE`` is compared.
   * - ``bsd_eng_symbol.sv:256``, bit 3 of the symbol in one E6 mask compare of engine 1 inverted
     - caught
     - ``returns``: stream 4 decodes bytes over all 256 values, so every list position is used.
   * - ``bsd_eng_decode.sv:281``, the truncation condition stuck at 0 in engine 1
     - caught
     - ``returns``: stream 5 has a body cut inside its first codes (error 4).
   * - ``bsd_eng_decode.sv:415``, the end flag of a FIFO read stuck at 0 in engine 1
     - caught
     - ``returns``, by the same chunk. Without the end flag the cut body waits for bits that never come.
   * - ``bsd_eng_slots.sv:226``, ``!slot_inflight[s]`` inverted in the choice of a termination in engine 3
     - caught
     - ``returns``: each slot of engine 3 receives a rejected header. With the condition inverted a termination
       waits for tokens that never come, and the run stops on its watchdog.
   * - ``bsd_regs_core.sv:144``, the condition of the ``TEST_CTRL`` write inverted
     - caught
     - ``regs``: ``TEST_CTRL`` must read back 1 after a write of all ones and hold over writes to ``ERR_STATUS``.
       The mutant loads bit 0 of the held write data in every cycle that serves no ``TEST_CTRL`` write, so a
       read, whose write data is 0, returns 0.
   * - ``bsd_tables_parse.sv:227``, the lower bound of step 7 of the length walk stuck at 1
     - caught
     - ``bad_headers``: a walk reaches 0 at step 7 and returns to a legal length. The mutant accepts the header
       and writes bytes where error 7 is expected.
   * - ``bsd_eng_limits.sv:180``, the next-table branch stuck at 0 for ``fetch_index`` in engine 3
     - survived
     - The mutant changes only timing. When a slot is switched in with its next table already known, the
       limit fetch for that table starts at word 10 instead of 0, reads six words that nothing captures and
       then the right ten. The bank is complete six cycles later, and the decoder waits for it at the group
       boundary. The bytes stay the same, and the top-level bench cannot see the delay.
