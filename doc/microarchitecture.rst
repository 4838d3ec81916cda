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
     - 24
     - channel request queue entries, and the top's credits per channel (8 to 24 allowed); 24 comes nearest the planned channel size
   * - ``WINDOW_SLOTS``
     - 16
     - read windows in flight
   * - ``VOQ_DEPTH``
     - 4
     - entries of each cluster's virtual output queue per channel
   * - ``DMA_VOQ_DEPTH``
     - 2
     - entries of the DMA queue per channel (one cell)
   * - ``DMA_READ_SLOTS``
     - 2
     - DMA cell reads in flight
   * - ``STAMP_BITS``
     - 8
     - age stamp of a queue entry, compared modulo 256
   * - ``BIST_LATENCY``
     - 8
     - cycles from a BIST access on the pins to its read data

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
   * - ``head_pop``
     - in
     - the splitter takes the head
   * - ``empty``
     - out
     - no command in the input register or the FIFO

sga_splitter, sga_link_mem, sga_req_xbar
----------------------------------------

The splitter takes one command or one loaded write slot per cycle, in cycle 1 for a command. It chooses among the ingress heads oldest-first (by arrival cycle at the head) with a round-robin tie-break, skipping an ingress whose head cannot be queued now. A read needs a free window slot and room for all its headers in its cluster's queues. A write needs its cluster's write slot free. In cycle 1 the chosen command's cell goes to the link macro, which takes it at edge 2.

At edge 2 the splitter registers the command. In cycle 2 it computes the word headers, and at edge 3 all of them enter the cluster's virtual output queues, first-cell headers complete and next-cell headers marked waiting. The link entry is registered at edge 3. In cycle 3 the waiting headers of that window are filled with ``next``, or voided when ``end`` is set; the fill is written at edge 4. A voided header retires without a channel access.

A write command takes its cluster's write slot at edge 2 and sends the pull request, registered at the north edge, at edge 3. The link entry of the write's cell is kept in the slot. When the merger reports the slot loaded, the splitter queues the write's headers, with their addresses known, in a cycle in which it takes no command, and sends the acknowledgement.

The crossbar keeps a virtual output queue for each cluster and for DMA, per channel. Each entry holds a write flag, address, byte enables, tag, waiting and void flags, the source (cluster or DMA and word), and the stamp. All entries queued in one cycle by one source share a stamp. When the splitter and the DMA port queue in the same cycle, a round-robin pointer gives one of them the lower stamp. In cycle 3 and after, each channel looks at the five queue heads. If the oldest head is waiting, the channel grants nothing in that cycle. Otherwise it grants the oldest head if it has a credit, and writes the request, with the write data taken from the merger's write slot or the DMA data buffer, into the top request register at the next edge. A void head is removed without a request or a credit.

Write data to the crossbar:

.. list-table::
   :header-rows: 1

   * - signal
     - dir (merger)
     - meaning
   * - ``wslot_data[c][k]``
     - out
     - 64-bit word ``k`` (0 to 4) of cluster ``c``'s write slot, aligned to memory lanes
   * - ``wslot_be[c][k]``
     - out
     - its byte enables
   * - ``wslot_grant[c]``
     - in
     - pulses once per granted word of cluster ``c``'s write (up to four a cycle, one per channel, as a count)

sga_merger and sga_rsp_xbar
---------------------------

The return crossbar registers each channel's ``rsp_`` at edge 9 (top return register) and sends window words to the merger and DMA words to the DMA port in the next cycle. The merger keeps, per window slot, the cluster, tag, byte offset modulo 8, length, words still expected, status and five 64-bit words. In the cycle in which the last expected word arrives, it rotates the five words by the offset, zeroes the bytes past the length and loads the push output register at the next edge, unless a window completed earlier is still waiting, which goes first. Acknowledgements, link reads and illegal commands from the splitter take the push bus in cycles that no window takes.

.. list-table:: Splitter to merger
   :header-rows: 1

   * - signal
     - meaning
   * - ``win_alloc_valid``, ``win_alloc_slot``, ``win_alloc_cluster``, ``win_alloc_tag``, ``win_alloc_offset`` (3 bits), ``win_alloc_len``, ``win_alloc_words``
     - a read window entered the queues at this edge with this many headers
   * - ``win_void_valid``, ``win_void_slot``, ``win_void_count``
     - that many of the window's headers were voided; the status becomes chain end
   * - ``win_free_valid``, ``win_free_slot`` (merger to splitter)
     - the slot's push beat has gone out
   * - ``ack_valid``, ``ack_cluster``, ``ack_tag``, ``ack_op``, ``ack_status``, ``ack_data`` (16 bits); ``ack_ready`` back
     - a push beat that carries no window data
   * - ``wr_setup_valid``, ``wr_setup_cluster``, ``wr_setup_offset`` (3 bits), ``wr_setup_len``
     - the cluster's write slot expects pull data
   * - ``wr_loaded[c]`` (merger to splitter)
     - the cluster's pull data is aligned into its slot

The merger registers ``pull_rsp_`` at the north edge, aligns the data into the cluster's slot in the next cycle, and raises ``wr_loaded``.

sga_dma_port
------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir (port)
     - meaning
   * - ``dma_enq_valid``, ``dma_enq_ready``
     - out, in
     - eight headers of one cell enter the DMA queues at an edge where both are 1
   * - ``dma_enq_write``, ``dma_enq_cell``, ``dma_enq_slot``, ``dma_enq_data`` (512 bits)
     - out
     - the transfer; the crossbar holds the write data until each word is granted
   * - ``dma_busy``
     - in
     - the crossbar still holds DMA headers or DMA write data
   * - ``dret_valid[ch]``, ``dret_slot[ch]``, ``dret_word[ch]``, ``dret_data[ch]``
     - in
     - DMA read words from the return crossbar
   * - ``close``
     - in
     - BIST entry: stop taking transfers at the next transfer boundary
   * - ``idle``
     - out
     - closed, and nothing held on either side

sga_bist_port
-------------

It registers the ``bist_`` pins at the west edge (edge 1), passes the access through one spine register (edge 2) to the channels and the link macros, and returns read data through one spine register and the west output register. It sequences entry and exit from the idle signals of the other units and drives ``close`` to the ingress ports and the DMA port, and ``bist_mode`` to the channels and the link macros.
