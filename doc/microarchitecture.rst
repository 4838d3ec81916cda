Microarchitecture
=================

This chapter gives the units of ``sga_top`` and ``sga_channel``, the signals between them and the cycle in which each acts. Cycle and edge numbers follow the latency table of the specification: the command is on the pins in cycle 0, and edge ``n`` ends cycle ``n - 1``.

Shared constants
----------------

``rtl/sga_pkg.sv`` holds the constants that both levels use, so that the channel needs no parameter override.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - use
   * - ``REQ_QUEUE_DEPTH``
     - 8
     - channel request queue entries, and the top's credits per channel (8 to 24 allowed); the least allowed, since the top uses four credits at most
   * - ``WINDOW_SLOTS``
     - 16
     - read windows in flight
   * - ``VOQ_DEPTH``
     - 4
     - entries of each cluster in a channel's queue, which holds the four clusters' 16 entries in arrival order
   * - ``DMA_VOQ_DEPTH``
     - 2
     - entries of the DMA queue per channel (one cell)
   * - ``DMA_READ_SLOTS``
     - 2
     - DMA cell reads in flight
   * - ``BIST_LATENCY``
     - 8
     - cycles from a BIST access on the pins to its read data

Clock gates and reset
---------------------

Every enabled register bank takes its clock through ``sga_clock_gate``. Most gated registers hold data and have no reset. Five gates also clock registers with an asynchronous reset, and each of them is open while its domain's reset is asserted, so that those registers see clock edges during reset.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - registers with reset
   * - ``sga_channel``
     - ``u_bist_out_gate``
     - ``bist_dout``
   * - ``sga_bist_port``
     - ``u_link_data_gate``, ``u_link_out_gate``, ``u_out_gate``
     - ``link_data``, ``link_out``, ``bist_dout``
   * - ``sga_merger``
     - ``u_turn_gate``
     - ``turn_mask_q``

Silicon applies the reset by level either way. An event-driven simulation applies it only on an edge of the reset or of the register's clock, and a reset held low from time zero has no edge. Without the open gate such a register kept its start value through reset in a simulation from a random start, and ``bist_dout`` then corrupted the first BIST reads.

Channel request tag
-------------------

Every request to a channel carries an 8-bit tag that the channel returns unchanged with a read's data.

.. list-table::
   :header-rows: 1

   * - bits
     - window read (bit 7 = 0)
     - DMA cell read (bit 7 = 1)
   * - 6:3
     - window slot
     - bit 3: DMA read slot, bits 6:4 zero
   * - 2:0
     - word of the window, 0 to 4, in memory order
     - word of the cell, 0 to 7

Writes return nothing. Their tag is zero.

sga_channel
-----------

All ports are on the east edge and registered inside the partition, both inputs and outputs.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - ``rst_n`` comes from the top's reset synchronizer, asserts asynchronously and is timed for recovery and removal
   * - ``req_valid``
     - 1
     - in
     - one request
   * - ``req_write``
     - 1
     - in
     - 1 write, 0 read
   * - ``req_addr``
     - 11
     - in
     - ``{cell[9:0], word[2]}``; bank ``req_addr[1:0]``, row ``req_addr[10:2]``
   * - ``req_data``
     - 64
     - in
     - write data
   * - ``req_be``
     - 8
     - in
     - byte enables of a write; ``8'hff`` is a full-word write, any other non-zero value a partial write
   * - ``req_tag``
     - 8
     - in
     - returned with a read
   * - ``crd_valid``
     - 1
     - out
     - one credit returned: a request has left the request queue
   * - ``rsp_valid``
     - 1
     - out
     - read data
   * - ``rsp_tag``
     - 8
     - out
     - the read's tag
   * - ``rsp_data``
     - 64
     - out
     - the word
   * - ``bist_mode``
     - 1
     - in
     - drives ``A_BIST_EN`` of the four banks
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - 1
     - in
     - BIST enables for the bank ``bist_bank``
   * - ``bist_bank``
     - 2
     - in
     - bank
   * - ``bist_addr``
     - 9
     - in
     - row
   * - ``bist_din``, ``bist_bm``
     - 64
     - in
     - data and bit mask
   * - ``bist_dout``
     - 64
     - out
     - read data, zero in a cycle that carries none
   * - ``bist_idle``
     - 1
     - out
     - registered; no request in the input register, queue, bank pipeline or output register
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 1
     - in
     - scan
   * - ``scan_out``
     - 1
     - out
     - scan

Timing at the partition's pins, for a request on ``req_`` in cycle ``t`` that meets an empty queue:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - ``t+1``
     - channel input register
   * - ``t+2``
     - the bank takes address and enables (issued in cycle ``t+1`` from the input register through the queue bypass)
   * - ``t+3``
     - per-bank read register takes ``A_DOUT``; a partial write's merged line is written into the bank
   * - ``t+4``
     - channel output register; ``rsp_`` is on the pins in cycle ``t+4``

``crd_valid`` is registered and is 1 in the cycle after the request is issued. A BIST access on ``bist_`` in cycle ``t`` reaches the bank at edge ``t+2`` and its read data is on ``bist_dout`` in cycle ``t+4``.

Issue is in queue order, one request a cycle. A read takes its bank for one cycle. A full-word write takes its bank for one cycle. A partial write reads its line in its issue cycle and writes the merge of its bytes into that line in the next cycle (the write phase), in a merge slice at that bank's pins: ``DIN = be ? wdata : (forward ? last_merged : DOUT)`` per byte. The slice keeps the last merged line and its row. A partial write to the same row of the same bank, issued in the cycle right after, is issued during the write phase, skips the read, and merges into the last merged line. Any other request to a bank in its write phase waits one cycle at the head of the queue, which stalls the requests behind it. ``A_BM`` is all ones in functional mode. ``A_DLY`` is 1.

sga_cmd_ingress
---------------

One per cluster. Input register at edge 1, then a 4-entry FIFO with a bypass when empty. The head is offered to the splitter in cycle 1.

The FIFO is a ring with one-hot pointers. An entry is written only from the input register, so the splitter's pop, which is known late in cycle 1, reaches only the entry clock enables and the pointer and count registers. The next count, input valid and ``cmd_ready`` are computed for both answers of the splitter and selected by ``head_pop`` at the end. The ingress also gives the head's number of words in each channel, so that the splitter's room check does not start from the offset and length.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``cmd_*``
     - in/out
     - the port's pins
   * - ``close``
     - in
     - 1 holds ``cmd_ready`` low (reset or BIST)
   * - ``head_valid``, ``head_op``, ``head_tag``, ``head_cell``, ``head_offset``, ``head_len``, ``head_link``
     - out
     - the oldest command
   * - ``head_need[ch]``
     - out
     - words of the head's window in channel ``ch`` (0 to 2), whatever its op
   * - ``head_pop``
     - in
     - the splitter takes the head
   * - ``empty``
     - out
     - no command in the input register or the FIFO

sga_splitter, sga_link_mem, sga_req_xbar
----------------------------------------

The splitter takes one command or one loaded write slot per cycle, in cycle 1 for a command. It chooses among the ingress heads oldest-first (by arrival cycle at the head) with a round-robin tie-break, skipping an ingress whose head cannot be queued now. A read needs a free window slot and room for all its headers in its cluster's queues. A write needs its cluster's write slot free. In cycle 1 the chosen command's cell goes to the link macro, which takes it at edge 2.

The choice is built so that the link macro's address and enables come late only through the room check. For each cluster and channel, two flags say whether the queue has room for one or for two more words after the entries of the previous cycle (``voq_used`` plus ``s2_need``). Each head's ``head_need`` is compared with these flags, and the result gives the head's eligibility. The age and round-robin order of the four heads comes from registers only (head ``j`` goes before head ``c`` when it is older, or of equal age and nearer the round-robin pointer), so the choice is one and-or after eligibility. A loaded write slot, which goes ahead of commands, blocks the command only at the last gate. The macro enables (``link_men``, one per macro) and ``link_read`` and ``link_write`` come from each head's own decoded op and cell parity, and the address is an and-or of the heads' cells.

At edge 2 the splitter registers the command. In cycle 2 it computes the word headers, and at edge 3 all of them enter the cluster's virtual output queues, first-cell headers complete and next-cell headers marked waiting. The link entry is registered at edge 3. In cycle 3 the waiting headers of that window are filled with ``next``, or voided when ``end`` is set; the fill is written at edge 4. A voided header retires without a channel access.

A write command takes its cluster's write slot at edge 2 and sends the pull request, registered at the north edge, at edge 3. The link entry of the write's cell, and the write's words per channel, are kept in the slot. When the merger reports the slot loaded, the splitter queues the write's headers, with their addresses known, in a cycle in which it takes no command, and sends the acknowledgement.

.. list-table:: Splitter to crossbar
   :header-rows: 1

   * - signal
     - meaning
   * - ``enq_need[c][ch]``
     - registered; headers of cluster ``c`` that enter channel ``ch``'s queue at this edge (0 to 2). At most one cluster is non-zero in a cycle.
   * - ``enq_valid``, ``enq_cluster``
     - the splitter queues in this cycle, and for which cluster
   * - ``enq_header[ch][h]``
     - the headers, word ``ch - offset[4:3]`` first and word 4 second
   * - ``fill_valid``, ``fill_cell``, ``fill_void``
     - the link entry for the headers that were queued waiting at the previous edge
   * - ``voq_used[c][ch]`` (crossbar to splitter)
     - registered; entries of cluster ``c`` queued for channel ``ch`` (0 to 4)

The crossbar keeps a virtual output queue for each cluster and for DMA, per channel. Each entry holds a write flag, address, tag, waiting and void flags, and the source (cluster and word of the window, or DMA word). A channel grants strictly in arrival order, so the four cluster queues of one channel are held in one 16-entry FIFO in arrival order, and each cluster's share is counted separately in ``voq_used`` for the splitter's room check. The splitter queues at most two headers per channel a cycle, and they always land in entries of opposite parity, so even entries are written only from one header bus and odd ones from the other.

A fill reaches only the entries queued at the previous edge, at most two in a row, and the headers queued in the same cycle land in the next one or two entries. Taken modulo 4, the entries of the fill and those of the push therefore never share a group. The cell, waiting and void fields of the four entries of a group are written from one bus per group, which carries the push when the group takes one and the fill otherwise, so no entry has a multiplexer of its own.

The DMA queue of a channel holds the two words of one cell (``ch`` and ``ch + 4``) and a count of the cluster entries that were queued before the cell. The count is taken when the cell is queued and falls with each cluster entry that leaves, and the DMA words are at the front when it is zero. When the splitter and the DMA port queue in the same cycle, a round-robin pointer decides which of them goes first, and every channel counts the splitter's entries of that cycle alike, so all channels see the pair in the same order. This is the arrival order of the specification, held as queue positions.

In cycle 3 and after, each channel looks at its front entry. If the front entry is void, the channel removes it and grants nothing else in that cycle. If it is waiting, the channel grants nothing. Otherwise it grants the front entry if it has a credit. A granted read enters the top request register at the next edge. A granted write enters its header there at the next edge, and its data and byte enables are taken from the merger's write slot or the DMA port's assembly registers in the following cycle, when the request becomes valid. The channel grants nothing in that following cycle, so requests reach each channel in grant order, reads keep their latency, and a channel takes at most one write every two cycles.

The write data is selected once for each pair of channels whose ports face each other across the spine (0 and 1, 2 and 3), from the 16 words of the four write slots and the four DMA words of the pair. Word 4 of a write slot is held in the register of word 0, so the two take one term of the select. The select holds the granted source one-hot, and the pair's channels use it in alternate cycles: a free-running phase bit lets even channels grant a write only in even cycles and odd channels only in odd ones. A write at the front in the other phase waits one cycle, during which the channel grants nothing. A read at the front never waits for the phase.

The byte enables are not stored. Lane ``m`` of a write slot (word ``m / 8``, byte ``m mod 8``) holds window byte ``m - offset mod 8``, so the enable of a lane is 1 when that difference, taken in six bits, is at most ``len``. The pair computes it from the granted word and the slot's ``wslot_offset`` and ``wslot_len``. A DMA word is always a full word. The DMA words are read from the DMA port's assembly registers (``dma_enq_data``), which the port holds until the crossbar has granted the cell's last word.

Write data to the crossbar:

.. list-table::
   :header-rows: 1

   * - signal
     - dir (merger)
     - meaning
   * - ``wslot_data[c][k]``
     - out
     - 64-bit word ``k`` (0 to 3) of cluster ``c``'s write slot, aligned to memory lanes; word 4 is held in word 0
   * - ``wslot_offset[c]``, ``wslot_len[c]``
     - out
     - 3 and 5 bits; offset mod 8 and length of the write, from which the byte enables follow
   * - ``wslot_grant[c]``
     - in
     - registered; the number of cluster ``c``'s write words that left the queues in the previous cycle, void ones included (up to four, one per channel), so a slot is released only after its last word's data has been taken

sga_merger and sga_rsp_xbar
---------------------------

The return crossbar decodes the tag of each channel's ``rsp_`` in the cycle in which the word is on the partition's pins. Window words go on to the merger without a register, and the merger's slot stores take them at edge 9, the edge of the top return register in the latency table. DMA words are registered in the top return register beside the channel port at edge 9 and reach the DMA port in the next cycle. Because the merger sees each window word one cycle before its store holds it, the choice of the next push beat is made in that cycle and registered, and the push cycle starts only from registers of the merger.

.. list-table:: Return crossbar to merger and DMA port
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``arrive_slot[ch]``
     - 16
     - window slot of the word on channel ``ch``'s ``rsp_``, one-hot, all zero when it carries no window word
   * - ``arrive_word[ch]``
     - 5
     - its word of the window (0 to 4), one-hot
   * - ``arrive_data[ch]``
     - 64
     - the word
   * - ``dret_valid[ch]``
     - 1
     - registered; a DMA read word from channel ``ch``
   * - ``dret_slot[ch]``, ``dret_word[ch]``
     - 1, 3
     - registered; tag bit 3 and tag bits 2:0
   * - ``dret_data[ch]``
     - 64
     - registered; the word

Window slots
~~~~~~~~~~~~

Each of the 16 window slots holds a 32-byte store with one word per channel in memory lanes: lane ``j`` of channel ``ch`` is store byte ``8 ch + j``. Window byte ``i`` therefore lies at store byte ``(8 b + offset mod 8 + i) mod 32``, where ``b`` is the channel of window word 0, and no two bytes of a window share a store byte. Each channel writes only its own word of every store, straight from ``arrive_data``, with a clock gate per byte and no multiplexer. In a window of five words the channel of word 0 also brings word 4, always in a later cycle, because that channel queues and serves word 0 first. Word 0 writes all eight lanes and word 4 only the lanes below ``offset mod 8``, so word 4 replaces just the bytes from outside the window that word 0 left there. Bytes outside the window are not cleared, and they are masked at the push.

.. list-table:: Window slot registers
   :header-rows: 1

   * - register
     - bits
     - loaded
   * - busy
     - 1
     - set at allocation, cleared at the edge at which the beat enters the push output register
   * - cluster, tag, offset mod 8, channel of word 0
     - 2, 5, 3, 2
     - at allocation; the channel of word 0 is ``win_alloc_offset[4:3]``
   * - length
     - 5
     - ``win_alloc_len`` at allocation; a void sets it to ``win_void_len``, the last byte of the first cell
   * - chain end
     - 1
     - cleared at allocation, set by a void
   * - channels owing a word
     - 4
     - at allocation the channels of the ``win_alloc_words`` words, at a void those of the ``win_void_words`` words kept; a channel's bit clears when it hits the slot and owes no second word
   * - second word owed
     - 1
     - set at allocation of a window of five words, when the channel of word 0 also owes word 4; cleared when that channel first hits the slot
   * - store
     - 256
     - one word per channel, one clock gate per byte

Push arbitration
~~~~~~~~~~~~~~~~

A channel returns at most one word a cycle, so a window completes at the edge at which every channel that owes it a word hits its slot on ``arrive_slot`` and no channel owes a second word. The merger finds the completing windows in the cycle before that edge. At the edge it registers the window to be pushed in the next cycle, as a one-hot vector and as a slot number. A window that completes while another window is waiting, or together with a window of a lower slot number, waits as complete. Waiting windows go first, one per cycle in rotating order. Whether any window waits comes from a register.

In the push cycle the one-hot vector selects the store and the slot's fields by a flat and-or, the rotation ``8 b + offset mod 8`` turns the store into push order, and the last step of the rotation, a turn by 16 bytes, also clears the bytes past the slot's length. Every field of a slot is registered at allocation or at a void, so the selected rotation is ready at the start of the push cycle, in parallel with the store. The push output register loads the result at the next edge. A window whose last word is on ``rsp_`` in cycle 8 is therefore on the push pins in cycle 10, and one whose fifth word is there in cycle 9 is on the pins in cycle 11.

Acknowledgements from the splitter take the push bus in cycles that no window takes. ``ack_ready`` comes from a register: it is 0 only while the merger holds one acknowledgement that met a window, and the held one goes out before any other. The slot is freed at the edge at which its beat enters the push output register, and ``win_free_valid`` is 1 in the cycle in which the beat is on the pins. The push output register loads every cycle and holds zeros when ``push_valid`` is 0.

.. list-table:: Splitter to merger
   :header-rows: 1

   * - signal
     - meaning
   * - ``win_alloc_valid``, ``win_alloc_slot``, ``win_alloc_cluster``, ``win_alloc_tag``, ``win_alloc_offset`` (5 bits, ``offset[4:0]``), ``win_alloc_len``, ``win_alloc_words``
     - a read window entered the queues at this edge with this many headers
   * - ``win_void_valid``, ``win_void_slot``, ``win_void_words``, ``win_void_len``
     - the window's headers in the next cell were voided, and it keeps this many words and this length (``63 - offset``, the last byte of the first cell); the status becomes chain end. It must come before the window's first word is on a channel's ``rsp_``, and at most once per window
   * - ``win_free_valid``, ``win_free_slot`` (merger to splitter)
     - the slot's push beat is on the pins in this cycle
   * - ``ack_valid``, ``ack_cluster``, ``ack_tag``, ``ack_op``, ``ack_status``, ``ack_data`` (16 bits); ``ack_ready`` back
     - a push beat that carries no window data, taken at an edge where ``ack_valid`` and ``ack_ready`` are both 1
   * - ``wr_setup_valid``, ``wr_setup_cluster``, ``wr_setup_offset`` (3 bits), ``wr_setup_len``
     - the cluster's write slot expects pull data
   * - ``wr_loaded[c]`` (merger to splitter)
     - the cluster's pull data is aligned into its slot and some of its words are not yet granted
   * - ``idle`` (merger to BIST port)
     - no window slot busy or waiting, no acknowledgement held, no write slot waiting for pull data

Write slots
~~~~~~~~~~~

The merger registers ``pull_rsp_`` at the north edge. In the next cycle it aligns the data of a cluster whose write slot expects pull data: window byte ``i`` goes to byte ``(offset mod 8 + i) mod 8`` of word ``(offset mod 8 + i) / 8``, with its byte enable set for ``i`` up to ``len``. Word 4 has enabled bytes only below ``offset mod 8`` and word 0 only from it up, so the two share one register and the alignment is a rotation within 32 bytes. A byte whose enable is 0 carries no defined value. The enables are not stored: the crossbar derives them from ``wslot_offset`` and ``wslot_len``, which are the slot's set-up registers and hold until the slot is set up again. The slot's words are registered at the next edge, and ``wr_loaded[c]`` rises in that cycle, two cycles after the pull data was on the pins. Pull data for a cluster whose slot expects none is dropped. A slot expects data from two edges after its set-up, so a beat that was on the pins in or before the cycle of its pull request is dropped too. The words stay until ``wslot_grant[c]`` has counted ``(offset mod 8 + len) / 8 + 1`` words, void ones included, and ``wr_loaded[c]`` then falls. Set-up for a cluster is allowed again from the cycle after it falls.

sga_dma_port
------------

The port has a half on each clock. The ``dma_clk`` half writes each beat taken on ``dma_in_`` straight into an 8-entry ingress FIFO, whose entries are the registers at the south pins, and drives ``dma_out_`` from an output register. The ``clk`` half assembles the four beats of a cell write into ``dma_enq_data`` and raises ``dma_enq_valid`` once a cell is whole or a read beat is taken. The crossbar reads the write data from these assembly registers until it has granted each word, so a beat of the next cell write is popped only when ``dma_enq_valid`` is 0 and the crossbar reports both words of that beat of the previous cell granted (``dma_taken``). The ingress FIFO holds two cells while the previous one is being granted. Both FIFOs use 4-bit Gray pointers, and their storage has no reset.

The ingress FIFO has no input register in front of it. The data pins reach the entries through a buffer tree alone, and each entry's clock enable is formed from ``dma_in_valid``, the registered ``dma_in_ready`` and the decoded write pointer. The path from a pin is thus a fanout of 8 and a few gates, inside the 4.04 ns left after the input budget as long as the entries stand at the south pins.

The egress buffer keeps eight headers (read beats and write completions) in queue order. Read data is kept apart from the headers: beat ``k`` of read slot ``s`` is held at position ``4 s + k``, so each half of a position is written by one channel only (word ``w`` returns on channel ``w mod 4``) and needs no select. Read slots are taken in turn, 0 then 1, so the read beats leave in the order of their positions, and the ``dma_clk`` half keeps a one-hot ring of its own for the data position, which moves on each read beat loaded into the output register. A read is reserved only while at most four egress entries are in use, so the read that held the same slot before has left the buffer by then.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (port)
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and the core reset from the top's synchronizer
   * - ``core_arst_n``
     - in
     - the ``rst_n`` pin, which asserts the DMA domain's reset asynchronously
   * - ``dma_clk``, ``dma_rst_n``, ``test_mode``
     - in
     - DMA clock, the ``dma_rst_n`` pin, scan mode
   * - ``dma_in_*``, ``dma_out_*``
     - in/out
     - the DMA pins
   * - ``dma_enq_valid``, ``dma_enq_ready``
     - out, in
     - eight headers of one cell enter the DMA queues at an edge where both are 1
   * - ``dma_enq_write``, ``dma_enq_cell``, ``dma_enq_slot`` (1 bit), ``dma_enq_data`` (512 bits)
     - out
     - the transfer; word ``w`` at bits ``64w+63:64w``; the assembly registers hold the write data until the crossbar has granted each word
   * - ``dma_busy``
     - in
     - the crossbar still holds DMA headers or DMA write data
   * - ``dma_taken[b]``
     - in
     - both words of beat ``b`` (words ``2b`` and ``2b + 1``) of the cell in the DMA queues are granted, or that cell is a read; the port may load beat ``b`` of its assembly registers from this cycle
   * - ``dret_valid[ch]``, ``dret_slot[ch]``, ``dret_word[ch]`` (3 bits), ``dret_data[ch]`` (64 bits)
     - in
     - DMA read words from the return crossbar, packed per channel; word ``w`` arrives on channel ``w mod 4``
   * - ``close``
     - in
     - BIST entry: stop taking transfers at the next transfer boundary
   * - ``idle``
     - out
     - registered; closed, and nothing held on either side

The DMA domain is reset by ``dma_rst_n`` and by ``core_arst_n`` through its own synchronizer. A DMA reset reaches the core half through a 2-stage synchronizer, while the DMA-side pointers reach it through 4 stages, so the reset indication blocks every pop and enqueue before a pointer torn by the reset can arrive. On that indication the core half drops a partly assembled cell, clears its pointers and egress entries, lets an enqueue already raised and every queued DMA header complete, and discards read words. It reports itself ready again once the DMA domain is out of reset, ``dma_busy`` is 0, both read slots are free and both FIFOs are empty. The DMA half opens ``dma_in_ready`` only while that ready, synchronized in 2 stages, is 1. This relies on the minimum reset length: a ``dma_rst_n`` pulse of 4 ``clk`` cycles makes the core half drop its ready before the DMA domain leaves reset.

A cell write whose last beat was taken before a DMA reset can still be queued, if the core half popped it before the reset reached it. A cell write with any beat missing is never queued. No answer is given for a transfer taken before a DMA reset.

``close`` is passed to the DMA half as a four-phase request. The DMA half keeps ``dma_in_ready`` high until the last beat of a cell write already begun, then drops it and returns an acknowledgement through 5 stages, one more than the pointers, so that it never arrives ahead of the last ingress write. A second request waits until the previous acknowledgement has fallen. ``idle`` is also 1 while the DMA domain is held in reset and the core half has nothing left.

In the top testbench (``dma`` run), with ``dma_in_valid`` and ``dma_out_ready`` held at 1 and ``dma_clk`` at 8.00 ns, a stream of cell writes completes one cell every 60.9 ns and a stream of cell reads one cell every 84.7 ns. The write rate is set on the core side, where a beat of a cell is popped only once the crossbar has granted both words of the same beat of the previous cell, and the ingress FIFO stays full.

sga_bist_port
-------------

It registers the ``bist_`` pins at the west edge (edge 1), passes the access through one spine register (edge 2) to the channels and the link macros, and returns read data through one spine register and the west output register. An access presented while ``bist_ready`` is 0 is dropped at the west register. The link macro path has one more register on each side, standing in for the channel's input register and for its bank read and output registers, so a link read meets the channels' latency. ``sga_link_mem`` connects ``link_bist_*`` and ``link_bist_mode`` to the macros' BIST pins without a register and returns on ``link_bist_dout`` the ``A_DOUT`` of the macro read at the previous edge.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (port)
     - meaning
   * - ``ingress_idle``, ``splitter_idle``, ``xbar_idle``, ``merger_idle``, ``dma_idle``, ``channel_idle[3:0]``
     - in
     - idle signals of the units
   * - ``close``
     - out
     - registered; from the cycle after ``bist_en`` is on the pins until the exit is complete
   * - ``bist_mode``
     - out
     - registered; to the channels, which register it once before ``A_BIST_EN``
   * - ``channel_bist_men[3:0]``, ``channel_bist_wen[3:0]``, ``channel_bist_ren[3:0]``
     - out
     - per channel, selected by ``bist_sel[4:2]``
   * - ``channel_bist_bank``, ``channel_bist_addr``, ``channel_bist_din``, ``channel_bist_bm``
     - out
     - broadcast; the bank is ``bist_sel[1:0]``
   * - ``channel_bist_dout[ch]``
     - in
     - the channels' ``bist_dout``, packed per channel
   * - ``link_bist_mode``
     - out
     - ``bist_mode`` one cycle later, for ``A_BIST_EN`` of both link macros
   * - ``link_bist_men[1:0]``, ``link_bist_wen``, ``link_bist_ren``, ``link_bist_addr``, ``link_bist_din``, ``link_bist_bm`` (16 bits)
     - out
     - link macro 0 (``bist_sel`` 16) or 1 (``bist_sel`` 17)
   * - ``link_bist_dout``
     - in
     - 16 bits

For an access on the pins in cycle ``k``, the channels' ``bist_`` inputs carry it in cycle ``k+2`` and the link macros' pins in cycle ``k+3``. Both reach the macros at the edge that ends cycle ``k+3``.

No request reaches a channel or the link memory while ``bist_mode`` is 1, and neither unit defines the result of one. A read issued then would return the ``A_DOUT`` that the last BIST access left in its macro.

The sequencer waits, after ``close`` rises, until all idle inputs (registered once) have been 1 for 4 consecutive cycles. That covers an idle signal that lags the unit's registers by up to 3 cycles more than another's. A further cycle with no access follows, ``bist_mode`` rises, and ``bist_ready`` rises one cycle later. If ``bist_en`` is low on the pins two or more cycles before ``bist_mode`` rises, the entry is abandoned and ``close`` is released at once. If it is low in the cycle before ``bist_mode`` rises or later, the exit below runs in full before a new entry can start. ``bist_ready`` is 1 only in BIST mode after two cycles with ``bist_en`` high on the pins, so an access taken while it is 1 reaches its macro while ``A_BIST_EN`` is 1. With ``bist_en`` low on the pins from cycle ``x``, the exit takes these cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``x+1``
     - ``bist_ready`` is 0; an access presented in cycle ``x`` is still taken
   * - ``x+4``
     - ``bist_mode`` is 0 (``A_BIST_EN`` at the macros from ``x+5``; cycle ``x+4`` carries no access at any macro)
   * - ``x+6``
     - ``close`` is 0

