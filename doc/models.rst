Protocol models
===============

The ordering of accesses to packet memory is checked in two Murphi models before the splitter, the request crossbar and the merge unit are written. ``model/sga_ordering.m`` follows the messages of windows, writes, DMA cell writes and link writes through the splitter, the virtual output queues and the channels. ``model/sga_merge.m`` follows one channel's issue and merge pipeline cycle by cycle. Both are checked with Rumur, whose generated C is compiled with ``gcc -O2 -mcx16`` and run on four threads.

``make model`` (or ``make -C model``) builds and runs both models under ``build/model/`` and fails unless each reports no error. ``make -C model counterexamples`` builds the faulty variants described below and fails unless each one reports its own error. The logs, with the full traces, are kept in ``build/model/``. Neither target is part of CI.

Ordering model
--------------

The model is built at the smallest size at which requests collide. Two clusters and the DMA port send to two channels. A cell has two words, and word ``w`` of a cell is held in channel ``w``, so a window that reaches the next cell places words of both cells in one channel. Cell 0 is linked to cell 1, and cell 1 ends its chain.

.. list-table:: Contents of the ordering model
   :header-rows: 1

   * - part
     - as modelled
     - full design
   * - commands
     - cluster 0 issues two commands and cluster 1 one
     - unbounded, four clusters
   * - read windows
     - 1 to 3 words, in four shapes: cell 0 word 1 with both words of cell 1, the whole of cell 1, cell 0 word 1 with cell 1 word 0, and cell 1 word 1 past the chain end
     - 1 to 5 words at any byte offset
   * - write windows
     - cell 0 word 1 with cell 1 word 0, and cell 1 word 0 alone
     - 1 to 5 words at any byte offset
   * - link writes
     - set the end flag of cell 0
     - any entry
   * - DMA
     - one cell write, to either cell, all headers queued in one cycle
     - cell writes and cell reads
   * - window slots
     - 2
     - 16
   * - write slots
     - one per cluster
     - one per cluster
   * - virtual output queues
     - 2 entries per cluster and channel, 1 for DMA
     - 4 per cluster and channel, held for each channel in one 16-entry queue in arrival order, 2 for DMA
   * - channel request queue
     - 1 entry, served in order, and the channel may stall in any cycle
     - ``REQ_QUEUE_DEPTH`` entries
   * - arrival order
     - a stamp per entry, renumbered densely every cycle, and each channel takes its oldest head
     - position in the channel's queue, and for the DMA cell a count of the cluster entries queued before it; no stamp is stored
   * - data
     - each write writes its own value (initial, four cluster writes, the DMA write)
     - 64-bit words with byte enables

Each cycle first lets the environment present commands, then takes one step of the block. In that step the channels serve their request queues, each channel grants at most one queue head, the waiting headers queued in the previous cycle are filled or voided, and the splitter and the DMA port enqueue. The splitter takes one item a cycle, either an ingress head or a loaded write slot. Which eligible item it takes is left free, so the properties hold for any arbitration. When the splitter and the DMA port enqueue in the same cycle, the round-robin pointer gives one of them the lower stamp. A write takes its slot and sends its pull request when taken. The pull data may come in any later cycle, is aligned in the next one, and the write's headers are queued by a later splitter step. Write data stays in the slot, and DMA data in the DMA buffer, until each word is granted.

The stamps are the model's form of arrival order. The RTL holds the same order as queue position. The cluster entries of a channel lie in one queue in the order in which they were queued, and the DMA cell of a channel goes to the front when the cluster entries queued before it have left. In both, the round-robin pointer orders a same-cycle pair once, at enqueue, and a channel grants its entries in order of arrival, so the oldest head of a channel in the model is the front entry of that channel's queue in the RTL.

The RTL also has a write phase. Channels 0 and 1 share one write-data select, as do channels 2 and 3, so a write at the front of a channel's queue can wait one cycle for its channel's phase, with the requests behind it. This wait is not in the model, and neither is the cycle after a write's grant, in which the channel grants nothing while the write takes its data. Each delays service in one channel and leaves the order of that channel unchanged. The model's channels may stall in any cycle, but a grant is withheld there only while the channel's request queue is full, so these delays are not reproduced exactly.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - every window word equals the last write to that word that entered the queues before the window; voided words return zero
   * - DMA cell whole
     - a window never returns new words and old words of one DMA cell write
   * - order
     - the commands of one cluster take effect (enter the queues, or for a link write are taken) in issue order
   * - ownership
     - read data arrives only for a busy window slot, for the command that owns it and for a word not yet returned; a granted write word is taken only from a slot that holds that command's queued write; pull data arrives only for a slot waiting for it; a cluster never has two pull requests; a push beat answers only a command in flight; no two heads of one channel carry the same stamp
   * - deadlock
     - checked as below
   * - unexpected message
     - each of the ownership checks above is an assertion on the message's arrival

Deadlock is checked as follows. Every step of the model either does nothing or moves some command forward, since counts, slots and queues only advance and stamps are renumbered to a canonical form. A step in which the environment presents nothing is allowed only when some unit can move or the block is idle, and an assertion checks that such a step moves something. A busy block that can no longer move therefore has no enabled rule, which Rumur reports as a deadlock (``--deadlock-detection stuck``). Because commands are bounded, every path ends in such a state or in the idle block, so every command is eventually answered. Rumur's own liveness check found no error on an earlier version of this model but spent three minutes in its second pass, and was dropped.

Merge model
-----------

The model holds one channel with two banks of two lines. A line has two byte lanes, and each byte is 0 or 1. The request queue has two entries and takes at most one request a cycle. A request is a read, a full-word write or a partial write of one lane, to any line, with any data.

Issue is in queue order, one request a cycle. A read or a partial write without forwarding accesses its bank at the end of its issue cycle, and a full-word write writes it there. ``DOUT`` holds a read's line in the next cycle only. A read's line is taken by the per-bank read register at the next edge and by the output register at the edge after. A partial write merges in the next cycle (its write phase), per byte ``DIN = be ? wdata : (forward ? last_merged : DOUT)``, and writes the bank and the slice's last merged line at the end of it. A partial write to the row in its write phase is issued during that phase without a read and merges into the last merged line. Any other request to a bank in its write phase waits one cycle at the head of the queue. The reference memory is updated when a request enters the queue, and a read's expected line is taken from it then.

The model checks that every read returns the reference line, that memory equals the reference whenever the pipeline is empty, and that no bank is accessed twice at one edge. A state that is not empty and whose only step leaves it unchanged is reported as a deadlock (``--deadlock-detection stuttering``).

Results
-------

.. list-table:: Checked models, four threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``sga_ordering``
     - 1,146,208
     - 2,794,223
     - 31 s
     - no error
   * - ``sga_merge``
     - 1,403,296
     - 39,977,760
     - 47 s
     - no error

``make model`` takes 1 min 47 s in all, most of the rest being the compilation of the generated C. The ordering model with two commands for each cluster had explored more than 18 million states after nine minutes without finishing, so cluster 1 was cut to one command. Write-then-read from one cluster is still covered by cluster 0, and every pairing of a command of one cluster with a command of the other and with the DMA write is covered.

No error was found in the design as specified. Every property above could fail, as the variants show, and the scenarios that they depend on (a same-cycle tie, a waiting oldest head beside a younger granted head, a void head, a read held behind its cluster's write, both window slots busy, a chain of forwarded partial writes) were confirmed to be reached.

What the models leave out
-------------------------

The ordering model leaves out the widths and depths of the full design, byte-level windows (each word is read or written whole), DMA cell reads, link reads, illegal commands, resets and BIST. The splitter's take and enqueue are one step, because the pipeline between them has a fixed length for every item. The return path and the push bus answer in the cycle in which the last word arrives, and the ingress FIFOs are not limited. Stamps are renumbered every cycle. The RTL stores no stamp, so there is no wrap to check. The RTL's write-phase wait and the idle cycle after a write's grant are left out, as described above.

The merge model leaves out the real bank count, rows and data width, byte enables with more than one lane cleared, the queue depth, credits, the response register timing toward the top, and BIST access.

Rules decided in the models
---------------------------

These rules were left open by the plan and are fixed here. The RTL must follow them. They are stated in stamps, as the model has them, and in the RTL the oldest head of a channel is its front entry.

- The splitter enqueues one item a cycle (one window, one write's words, or nothing), so entries of two clusters never share a stamp. All entries of one item share its stamp.
- The round-robin pointer for the splitter and the DMA port moves only when both enqueue in one cycle. After a tie, the other source gets the lower stamp at the next tie.
- A waiting header takes part in the oldest-first choice by its stamp. If the oldest head of a channel is waiting, the channel grants nothing in that cycle, even if the header will be voided.
- If the oldest head of a channel is void, the channel removes it and grants nothing else in that cycle.
- A write reads the link entry of its cell when it is taken, and keeps it in its slot. A link write taken after the write but before its words are queued does not change the cells that the write reaches. The words of a write beyond a chain end are never queued.
- A read window reads the link entry when it is taken, so a link write affects exactly the commands taken in later cycles.
- The forwarded line of a merge slice is valid only in the cycle right after the write phase that produced it. A partial write to the same row later than that reads the bank again.
- Forwarding chains: each partial write to the same row issued in the write phase of the previous one merges into the previous merged line, however many follow.
- A read of a line in its write phase waits one cycle and reads the bank, which then holds the merged line. Reads never take the forwarded line.
- ``DOUT`` is used only in the cycle after the read that produced it.

Counterexamples
---------------

Each variant is a switch near the top of its model, all off in the checked models. The Makefile turns one on and checks that the named error is reported.

.. list-table::
   :header-rows: 1

   * - switch (target)
     - fault it models
     - error reported
     - states to the error
   * - ``GRANT_PAST_WAITING`` (``grant_past_waiting``), with reads limited to the crossing shape
     - a channel grants the oldest head that is not waiting
     - window sees a DMA cell write in part
     - 15,869
   * - ``TWO_CYCLE_ENQUEUE`` (``two_cycle_enqueue``)
     - the withdrawn fallback, in which a crossing window queues its next-cell words one cycle after its first-cell words, overlapped with the next item
     - window sees a write queued between its two halves in part
     - 135,222
   * - ``READ_PAST_WRITE`` (``read_past_write``)
     - the splitter takes a cluster's next command while that cluster's write waits for pull data
     - commands of one cluster take effect out of issue order
     - 17,466
   * - ``DMA_BY_BEAT`` (``dma_by_beat``)
     - a DMA cell write queues its words in separate cycles
     - window queued between the beats of a DMA cell write
     - 828
   * - ``STALL_OFF`` (``stall_off``)
     - no stall for a bank in its write phase
     - two accesses to one bank at one edge
     - 3,182
   * - ``FORWARD_BY_ROW`` (``forward_by_row``)
     - the slice forwards whenever the row matches its last merged row
     - memory equals the queue-order reference when idle
     - 384,056

Waiting head passed over. A cluster queues a window of cell 0 word 1 and cell 1 words 0 and 1 in the same cycle as the DMA port queues a write of cell 1, and the pointer gives the window the lower stamp. Its cell 1 headers are waiting. In the next cycle channel 0 passes over the waiting header and grants the DMA word, while channel 1 grants the window's cell 0 word. The window's cell 1 word 1 is filled and is older than the DMA word, so the window returns new word 0 and old word 1 of cell 1.

Two-cycle enqueue. Cluster 1 queues a window of cell 0 word 1 and cell 1 word 0 whose second half waits one cycle. In that cycle the splitter also queues cluster 0's write of the same two words, with the same stamp, and cluster 0 wins the tie at both channels. The window returns the old cell 0 word and the new cell 1 word.

Read past write. Cluster 0 sends a write of cell 1 word 0 and then a window over it. The window is queued while the write waits for its pull data, so it takes effect first and returns the old word.

DMA by beat. The DMA port queues word 0 of cell 1, and a window of the whole cell is queued before word 1. The window would return the new word 0 and the old word 1.

Stall off. A partial write to bank 1 row 0 is issued, and a read of bank 1 is issued in the next cycle, in the write phase. The bank is read and written at the same edge.

Forward by row. A partial write to a line is followed by a full-word write to the same line (held one cycle by the write phase) and then by a partial write to the same line. The second partial write forwards the first one's merged line, so the full-word write's other byte is lost.

Testbench cases
---------------

Each counterexample, and each review case that the ordering model covers, is a case of the top-level testbench. Cells ``A`` and ``B`` below are any two cells with ``A`` linked to ``B`` and ``end`` clear, filled with known old data before the case starts.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - check
   * - window against DMA write while the next cell is waiting
     - A read window at offset 56 of ``A`` with length 32 (word 7 of ``A``, words 0 to 2 of ``B``) and a DMA cell write of ``B``, with the command's acceptance cycle swept over the cycles around the DMA write's last beat so that both enter the queues in the same cycle, with the tie pointer in both states, and with one channel backlogged by earlier reads
     - the window returns either every old or every new byte of ``B``
   * - window and write across one boundary
     - Cluster 1 reads offset 60 of ``A`` with length 8, and cluster 0 writes the same bytes with new data, its pull data answered so that its words are queued in each cycle from one before to three after the window's
     - the window returns all old or all new bytes, on both cells
   * - write then read of one cluster
     - Cluster 0 writes bytes 16 to 19 of ``B`` and reads bytes 16 to 47 of ``B`` in the next cycle, with the fastest pull response (one cycle) and the slowest that the testbench allows
     - the read returns the written bytes, and the read's push beat comes after the write's acknowledgement
   * - window during a DMA cell write
     - A window over bytes 8 to 39 of ``B`` accepted in each core cycle from the DMA write's first beat to four cycles after its completion beat
     - all old or all new bytes of ``B``
   * - access to a bank in its write phase
     - At ``sga_channel``'s request port, a partial write to one row of a bank followed in the next cycle by, in turn, a read of another row of that bank, a full-word write to the same row, and a partial write to another row; then at the top, a partial write followed by a read of the same word from another cluster in the next accepted cycle
     - every read returns the merged word, no request is lost and the assertion that a bank is accessed once an edge holds
   * - partial, full and partial write to one word
     - At ``sga_channel``'s request port, a partial write to a word, a full-word write to it in the next cycle and a partial write to another byte of it in the cycle after that, then a read
     - the word holds the full-word write's data with only the last partial write's byte changed
   * - chained partial writes
     - Three or more partial writes to different bytes of one word in consecutive cycles, then a read
     - every byte holds its last write
