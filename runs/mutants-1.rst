mutants-1: the surviving mutants at both levels
===============================================

``signoff run --only lock,design,bench,mutants`` ran at both levels on 4 cores on the RTL of the freeze (the top's with commit ad2e968), and each bench passed every run. The surviving mutants were then studied one by one, since a survivor needs a better test unless no test at the pins can tell it from the design.

.. list-table::
   :header-rows: 1

   * - level
     - caught, all
     - caught, control
     - survivors
     - time
   * - sga_channel
     - 29 of 30 (2 equivalent, 2 set aside by the tool)
     - 19 of 20 (1 set aside)
     - 33, 109
     - 2 min 41 s
   * - sga_top, first run
     - 28 of 30
     - 18 of 20
     - 5, 20, 99, 101
     - 7 min 0 s
   * - sga_top, second run
     - 29 of 30 (5 proved equivalent by the tool)
     - 18 of 20
     - 20, 99, 101
     - 6 min 22 s

Mutant 5's equivalence proof ran out of time in the first top run and ended in 19 s in the second, so whether it is counted depends on the machine's load.

Why each survivor stands
------------------------

- 33 and 109 (channel, ``sga_merge_slice`` and ``sga_channel``): each raises a bank's read enable during a write, which turns the write into a write-through. The memory's contents stay the same and only ``A_DOUT`` differs until the bank's next read, while both users of ``A_DOUT`` (the bank read register and the partial-write merge) take it one edge after a real read. A k-induction proof over all four banks, with the request queue replaced by a free head and ``A_DOUT`` left free, showed no difference at the pins with ``test_mode`` at 0 and no request issued while the banks are in BIST mode. Without that condition a full write, then a read of the same bank issued in BIST mode, returns the old ``A_DOUT``. The interface does not allow that sequence (every queue and merge slice drains before ``A_BIST_EN`` switches), so no test may ask for it, and the microarchitecture now states it.
- 20 and 101 (top, ``sga_splitter``): extra reads or write-throughs on the link memories. A k-induction proof over the splitter and the link memory with free inputs showed that ``link_entry`` never holds a value of the mutant's alone where it is used, again with no command while the link memories are in BIST mode.
- 99 (top, ``sga_req_xbar``): ``stage_q`` of channel 2 loses its reset. Its input is 0 throughout reset and the synchronized core reset lasts at least two edges, so it is cleared at the first one. The only trace is one extra load of channel 2's write-data register, which the channel reads only with a valid write, and every write loads it first. A bounded comparison of design and mutant found no difference at the outputs in 19 half-cycle steps, with the stuck stage during reset reached at step 10; a full proof did not converge in 20 minutes, so this one rests on the reasoning and the bounded run.

- 6 (top, ``sga_req_queue`` of channel 3, from the size cut on): inverts bit 53 of the value that the queue's slot read has built up to slot 7, which is bit 5 of byte 6 of a slot's write data. A slot's entry reaches the held register only when a request arrives while the held register is full, and through the top that never happens. The crossbar grants nothing in the cycle after a write's grant, so a write reaches a channel's port only after a cycle without a request, and the head waits only behind a partial write issued in the cycle before. By induction from reset the held register then holds at most a read for one cycle, and ``slot_head`` is never loaded. Unbounded proofs (abc pdr) on the crossbar alone, on the channel under the crossbar's rule, and on the crossbar driving channel 3 showed that no slot is ever pushed, and a comparison of design and a copy of the mutant, crossbar and channel 3 together, showed equal bank enables, addresses, write data and channel outputs (684 s). Each proof has a control that fails as it should: without the crossbar's rule, two partial writes in a row fill slot 0, and the comparison fails at step 19 with write data bit 53 differing after a pop from slot 0. ``signoff --only lock,design,bench,coverage,mutants`` on commit aac167c read 28 of 30 and 18 of 20 with survivors 6, 20, 98 and 101 (9 min 32 s on 4 cores); the tool's own proof for mutant 6 stopped at its 25 s limit.

The proofs ran on scratch copies of the RTL with probe ports and assertions, which are not kept in the repository, so they are not repeated by any committed script.

Weaknesses found
----------------

- Through the top, the channel's request queue never fills past its head: the crossbar grants nothing in the cycle after a write's grant, so a write never directly follows another request on a channel's port, and the 23 further slots of each channel's queue (about 2,100 flops a channel) are never written. The channel's mutant bar is therefore met only with its own bench (63.3% of all and 75.0% of control mutants through the top alone).
- The channel bench compares ``rsp_data`` and ``rsp_tag`` only while ``rsp_valid`` is high. No current survivor depends on it.
