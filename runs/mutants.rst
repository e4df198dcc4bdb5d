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

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - engine
     - 27 of 30 caught, 1 proved equivalent
     - 17 of 20 caught, 3 proved equivalent
   * - cluster
     - 26 of 30 caught
     - 17 of 20 caught, 3 proved equivalent

Both pass their bars. The survivors still need better tests.

Engine:

* ``bsd_eng_slots.sv:226``, ``slot_inflight[0]`` stuck at 0 in the output stage's slot end
* ``bsd_eng_decode.sv:546``, bit 7 of a slot's group count stuck at 0 at its restart
* ``bsd_eng_limits.sv:108``, a reset constant of the ``known`` flags inverted
* ``bsd_eng_output.sv:244``, ``send`` stuck at 1 for ``out_bytes``
* ``bsd_eng_slots.sv:110``, the freed-word compare stuck at 1
* ``bsd_eng_limits.sv:128``, ``halt`` stuck at 0 for the bank's table number

Cluster:

* ``bsd_eng_limits.sv:243``, bit 6 of one base register stuck at 0 in engine 2
* ``bsd_combine_lane.sv:238``, bit 3 of the reset value of ``final_cause`` inverted
* ``bsd_eng_slots.sv:226``, the slot-end condition inverted in engine 3
* ``bsd_eng_symbol.sv:256``, bit 3 of the symbol in the E6 mask compare inverted in engine 1
* ``bsd_eng_decode.sv:281``, the truncation condition stuck at 0 in engine 1
* ``bsd_eng_decode.sv:415``, the end flag of a FIFO read stuck at 0 in engine 1
* ``bsd_eng_limits.sv:180``, the next-table fetch index stuck at 0 in engine 3

These figures come from the CI trial of commit ``1a1a72d``.
