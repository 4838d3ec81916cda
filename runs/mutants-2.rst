mutants-2: the surviving mutants proved again on the current RTL
================================================================

The mutation run of signoff on the current RTL (``sga_pull_align``, ``sga_bist_port``, memory wrappers with the ``rst_n`` access check, ``REQ_QUEUE_DEPTH`` of 8) left six survivors: channel 32 and 106, top 13, 20, 98 and 101. They are the mutations that mutants-1 numbers 33, 109, 6, 20, 99 (98 in its last run) and 101, and its proofs ran on scratch copies of the former RTL that were not kept. This record repeats them on the RTL of commit d34a3cb as committed scripts. ``scripts/proofs/run.sh`` runs 14 proofs and 18 controls, and it exits with an error unless every proof passes and every control fails. It passed with ``PROOF_JOBS=3`` in 274 s (4 min 34 s) on a machine busy with other jobs, and with the default of one job in 925 s (15 min 25 s).

How the checks are built
------------------------

``scripts/proofs/mutate.py`` writes each mutant as a renamed copy of the current ``rtl/`` module with the one change of the mutation, and stops if the text that it changes is not found exactly once. A wrapper under ``scripts/proofs/`` places the design and the mutant side by side, drives both from the same inputs, asserts equal outputs and states the rules of the environment as assumptions. Yosys reads the RTL with its SystemVerilog frontend and with the RTL's own assertions left out, and SymbiYosys proves the wrapper with ABC (``scorr``, then ``pdr``), so every proof is unbounded. The controls run on the same engine.

Three parts of the model are the proofs' own, because the kit's cells cannot be read by a prover as they are.

- Clock gates. ``prepare.py`` replaces each ``sg13g2_slgcp_1`` by an enable on the registers that it clocks, so that a register loads at an edge when GATE or SCE was 1 in the cycle before. Check ``gate_model`` proves this on ``sga_clock_gate`` against a register with that enable, and its control, a register that loads at every edge, fails at step 1.
- Macros. The design's and the mutant's copy of a macro become one model (``models.sv``) without the array. A read returns a free word, the same for both copies, and a read with a write returns the word written, as in the kit's behavioural model. This is sound only while both copies write the same rows with the same data and read one row when both read, so the model asserts exactly that in every cycle.
- Power-up. Every register starts at zero in step 0 and takes a free value at the first edge, the same in the design and in the mutant, unless its reset is asserted. Every wrapper asserts the reset in step 0, so step 1 holds any power-up state with the reset applied. Asynchronous resets act at the cycle level.

Results
-------

Steps are cycles, counted from step 0. Times are each check's wall time in the run with three jobs, model building included.

.. list-table::
   :header-rows: 1

   * - survivor
     - wrapper
     - assumptions
     - method
     - result
     - time
     - control and result
   * - channel 32
     - ``channel_miter``, ``sga_channel`` and its mutant
     - functional mode, reset first, no request while ``bist_mode`` is 1, ``bist_mode`` rises only while ``bist_idle`` is 1 and after a cycle without a request
     - scorr, pdr
     - proved
     - 23 s
     - without the request rule, fails at step 9 (17 s); without the entry rule, fails at step 8 (17 s)
   * - channel 106
     - as for 32
     - as for 32
     - scorr, pdr
     - proved
     - 23 s
     - without the request rule, fails at step 10 (23 s); without the entry rule, fails at step 7 (17 s)
   * - top 13, crossbar
     - ``xbar_rule``, ``sga_req_xbar``
     - functional mode, reset first
     - scorr, pdr
     - proved: at every channel port a write never directly follows another request
     - 6 s
     - the same rule asked of a read fails at step 5 (8 s)
   * - top 13, channel
     - ``channel_miter``, ``sga_channel`` and its mutant
     - functional mode, reset first, the crossbar's rule above
     - scorr, pdr
     - proved
     - 46 s
     - without the crossbar's rule, fails at step 13 (17 s)
   * - top 98, crossbar
     - ``xbar_miter``, ``sga_reset_sync`` and ``sga_req_xbar`` and its mutant
     - functional mode, ``rst_n`` low in step 0; channel 2's ``req_data`` and ``req_be`` compared only with a valid write
     - scorr, pdr
     - proved
     - 24 s
     - data compared in every cycle, fails at step 2 (30 s)
   * - top 98, channel input register
     - ``channel_miter``, two probe copies of ``sga_channel``
     - functional mode, reset first; the second copy takes other data and byte enables except with a valid write
     - scorr, pdr
     - proved: the input register's data and byte enables differ only in a read
     - 2 s
     - other data in every cycle, fails at step 2 (3 s)
   * - top 98, request queue
     - ``queue_miter``, two copies of ``sga_req_queue`` as the channel sets it
     - functional mode, reset first; the second copy takes other data and byte enables with each entry that is not a write
     - scorr, pdr
     - proved: the head's data and byte enables differ only when the head is not a write
     - 24 s
     - other data with every entry, fails at step 0 (4 s)
   * - top 98, channel after the queue
     - ``channel_miter``, ``sga_channel`` against a copy whose head takes free data and byte enables when it is not a write
     - functional mode, reset first
     - scorr, pdr
     - proved
     - 27 s
     - other data at the pins in every cycle as well, fails at step 5 (16 s)
   * - top 20
     - ``splitter_miter``, ``sga_splitter`` and its mutant, each with ``sga_link_mem``
     - functional mode, reset first, no command while the link macros are in BIST mode, BIST accesses at the link macros only in BIST mode; ``fill_cell`` and ``fill_void`` compared with ``fill_valid``, ``ack_data`` with ``ack_valid``, the link macros' ``bist_dout`` in the cycle after a BIST read
     - scorr, pdr
     - proved
     - 25 s
     - without the command rule, fails at step 6 (9 s); without the access rule, fails at step 2 (10 s)
   * - top 101
     - as for 20
     - as for 20
     - scorr, pdr
     - proved
     - 35 s
     - without the command rule, fails at step 4 (12 s); without the access rule, fails at step 2 (11 s)
   * - top 20 and 101, users
     - ``xbar_miter`` (fill), ``merger_miter``, ``bist_port_miter``
     - functional mode, reset first; the second copy takes other values where the splitter's comparison leaves them free
     - scorr, pdr
     - proved: the crossbar, the merger and the BIST port ignore those values
     - 135 s, 26 s, 2 s
     - other values in every cycle, fails at step 6, 2 and 17 (43 s, 31 s, 3 s)

Why each survivor stands
------------------------

Channel 32 reads bank 1 with every access, so a full write to bank 1 becomes a write-through. The mutated netlist changes only bank 1's ``A_REN``: every slice's ``access_write`` is the same net, ``head_full``, which is why the tool names bank 0's signal in bank 1's logic. Channel 106 gives bank 0 ``access`` in its write phase, so a read or partial write waiting for the bank turns the write phase into a write-through. In both the memory is written the same, and only ``A_DOUT`` differs until the bank's next read, while the read register and the partial-write merge take ``A_DOUT`` only one edge after a read. The proofs need both halves of the BIST rule. The controls show why. Without the request rule, a full write to address 1 (step 1), then a read of address 1 presented while ``bist_mode`` is 1 (step 5), returns the old ``A_DOUT`` from the design and the written word from the mutant at step 9. Without the entry rule, writes to address 1 (steps 1 and 2, the second full) and a read of it (step 3), with ``bist_mode`` rising at step 4 before the channel has drained, differ at step 8. For 106, a partial write to bank 0 (step 1) and a read of bank 0 in the next cycle, with ``bist_mode`` rising at step 3, differ at step 7. The interface gives both rules: the block drains every queue and merge slice before ``A_BIST_EN`` switches, and no request reaches a channel in BIST mode.

Top 13 inverts bit 35 of slot 6 of channel 0's request queue. The crossbar grants nothing in the cycle after a write's grant, so a write never directly follows another request at a channel's port, and the crossbar proof shows this for all four ports from any reset. Under that rule the channel proof shows that the design and the mutant cannot be told apart at the channel's pins, since no slot is ever written. Without the rule, requests in every cycle from step 1 to 10, with writes at steps 1 and 2 back to back, fill the slots, and the full write of step 10 (address 2, data bit 35 set) passes through slot 6, so at step 13 the mutant writes the word to bank 2 with bit 35 cleared.

Top 98 loses the reset of channel 2's ``stage_q``. The core reset from ``sga_reset_sync`` stays low for at least one edge after ``rst_n`` rises, and ``grant_write`` of channel 2 is 0 throughout the reset, so the register is 0 after the first edge. Before that edge it may hold 1, and the control shows the only trace: the write-data register of channel 2 loads at the edge after step 1, and ``req_data`` differs from step 2 with ``req_valid`` at 0. Every write loads that register in the edge that raises ``req_valid``, so the crossbar proof finds equal outputs when channel 2's data is compared with valid writes alone. Three channel proofs show that the channel never uses the data and byte enables of a read. The input register changes them only in reads, the request queue passes on such a difference only in heads that are not writes, and the channel gives the same pins whatever data a head that is not a write carries. A proof of the whole channel with other read data in one piece ran for 20 minutes without a result (pdr at frame 9), and ABC's bounded check reached 10 frames in 10 minutes, so it was split in these three.

Top 20 keeps the link macros' ``A_REN`` at 1, and top 101 makes cluster 0 look up the link entry for every op, so both add reads and write-throughs of the link macros. The splitter's comparison shows that its outputs are equal wherever they are used. Three further proofs show that the crossbar takes ``fill_cell`` and ``fill_void`` only with ``fill_valid``, that the merger takes ``ack_data`` only with ``ack_valid``, and that the BIST port takes the link macros' read data only in the cycle after a BIST read. The controls show the need for both halves of the rule. For 101, a link write of cluster 0 (step 1), which the mutant also reads, and a read window of cluster 1 whose lookup falls in BIST mode (step 2), give fill entries that differ at step 4. For 20, a link write (step 3) between two lookups in BIST mode gives fill entries that differ at step 6. For both, a link write and a BIST read presented at the link macros outside BIST mode (step 1) give different BIST read data at step 2.

What the proofs rest on
-----------------------

- The BIST rules for the channels and the link memory are the interface's and the microarchitecture's and are assumed, not proved from ``sga_bist_port``. The next section gives a sequence that breaks the access rule at the link macros.
- The crossbar's rule (top 13) and the users' rules (top 20, 98 and 101) are proved, each in its own unit. The proofs compose at the units' pins, with the top's wiring between them read from ``sga_top``.
- The kit's gate and macro are the proofs' own models, as described above, with ``test_mode`` and ``scan_en`` at 0.
- The RTL's own assertions, among them the memory wrappers' ``rst_n`` access check, are left out of every proof.

Weaknesses found
----------------

- The BIST port can accept an access as it leaves BIST mode. A 20-cycle bounded check of ``sga_bist_port`` alone, with its own assertions, free inputs and every idle input at 1 from step 2, fails its switch assertion. With ``bist_en`` at 1 in steps 1 to 5, at 0 in steps 6 and 7, at 1 in step 8 and at 0 after, the sequencer goes from ENTER to ON at step 8 although the request has fallen, ``bist_ready`` is 1 in step 9, and an access to link macro 16 presented in step 9 reaches the macro's BIST pins in step 12, when ``link_bist_mode`` is already 0. For a channel the same access reaches the bank in the cycle after ``A_BIST_EN`` falls. The interface does not forbid such a ``bist_en``, and under it the access rule of the proofs of top 20 and 101 does not hold: a BIST read of a link macro in that cycle returns the macro's functional ``A_DOUT``, which a link write just before the entry leaves different in these mutants. That consequence was not checked end to end. It needs either a rule in the interface or a change of the sequencer, and then a directed test. The check is not part of ``run.sh``.
- Through the top, no slot of a channel's request queue past its head is ever written, at the depth of 8 as at 24 before. The proofs of top 13 show it again.
- The whole-channel form of the read-data argument of top 98 does not converge within 20 minutes, so the argument rests on three smaller proofs whose composition is read from the channel's RTL.

To repeat the run: ``PROOF_JOBS=3 scripts/proofs/run.sh BUILD_DIR``, with ``build/proofs`` as the default folder. Each check's folder holds its model, the SymbiYosys log and, for a failure, ``trace.txt`` with the inputs step by step. ``summary.txt`` lists every verdict.
