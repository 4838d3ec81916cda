Interface
=========

paulownia-sga is seen from outside through four command ports, one push bus and one pull bus toward the clusters, a DMA port, a BIST port, and the clock, reset and scan pins. This chapter gives every port, the protocol on each, the outcome wherever two requests meet on one word, bank, slot or port, and the behaviour under reset and BIST. It is written so that a testbench can check the block from its pins alone.

Memory model
------------

The packet memory holds 1,024 cells of 64 bytes. Byte ``b`` of cell ``c`` is byte ``b mod 8`` of word ``w = b / 8`` of that cell. Each cell has a link entry in the link table.

.. list-table:: Link entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``next``
     - the cell that follows in the chain
   * - 10
     - ``end``
     - 1 when the cell is the last of its chain
   * - 15:11
     - reserved
     - written as zero whatever the command carries, read back as zero

A window is ``len + 1`` bytes (1 to 32) starting at byte ``offset`` of cell ``cell``. Window byte ``i`` is memory byte ``offset + i`` of ``cell`` while ``offset + i < 64``, and byte ``offset + i - 64`` of cell ``next`` of ``cell`` otherwise. A window that reaches the next cell is called crossing.

Packet memory and link entries are undefined after a core reset (``rst_n``), and must be written before they are read. A write that a reset interrupts may corrupt the word that it was writing and, because the SRAM inputs clear asynchronously, any other word of the same bank. A DMA reset alone leaves memory intact, apart from the outcome of DMA cell writes still being assembled (see Resets).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - in
     - core clock, 8.70 ns; also the SRAMs' functional and BIST clock
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion; also resets the DMA domain
   * - ``dma_clk``
     - in
     - DMA clock, 8.00 ns, asynchronous to ``clk``
   * - ``dma_rst_n``
     - in
     - DMA reset, active low, asynchronous assertion, resets the DMA domain only

Command ports
-------------

There are four command ports, ``cmd0_`` to ``cmd3_``, one per cluster. The port number is the cluster number. All are sampled on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``cmdN_valid``
     - 1
     - in
     - a command is presented
   * - ``cmdN_ready``
     - 1
     - out
     - registered; the command is accepted in a cycle where both are 1
   * - ``cmdN_op``
     - 3
     - in
     - 0 read window, 1 write window, 2 link write, 3 link read, 4 to 7 illegal
   * - ``cmdN_tag``
     - 5
     - in
     - thread tag, returned with the push beat
   * - ``cmdN_cell``
     - 10
     - in
     - cell of the window's first byte, or the link entry's cell
   * - ``cmdN_offset``
     - 6
     - in
     - byte offset of the window in ``cell``
   * - ``cmdN_len``
     - 5
     - in
     - window length minus one
   * - ``cmdN_link``
     - 16
     - in
     - link entry of a link write

``cmdN_valid`` may be raised in any cycle and need not wait for ``cmdN_ready``. A command presented while ``cmdN_ready`` is 0 is not taken and must be held. Each port buffers up to four commands beyond its input register. Every command accepted produces exactly one push beat to the same cluster, with the command's tag and op. A cluster must not reuse a tag before the push beat of the command that carries it.

``cmdN_ready`` is 0 while ``rst_n`` is asserted, until the cycle after the core reset synchronizer releases, while the block is preparing for or in BIST (from the cycle after ``bist_en`` rises), and while the port's buffer is full.

Commands of one cluster take effect in the order of acceptance. A cluster has at most one write outstanding: after a write is accepted, no later command of that cluster takes effect until the write's pull data has arrived and its words are queued. Commands behind the write stay in the port's buffer, which then fills and drops ``cmdN_ready``.

Push bus
--------

One push bus serves the four clusters. It has no back-pressure: a beat is presented for one cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``push_valid``
     - 1
     - a beat is on the bus
   * - ``push_cluster``
     - 2
     - the cluster whose command this answers
   * - ``push_tag``
     - 5
     - the command's tag
   * - ``push_op``
     - 3
     - the command's op
   * - ``push_status``
     - 2
     - 0 good, 1 chain end, 2 illegal command
   * - ``push_data``
     - 256
     - read data or link entry; zero for a write or link write

For a read window, window byte ``i`` is at ``push_data[8i+7:8i]``, and bytes from ``len + 1`` to 31 are zero. For a link read, ``push_data[15:0]`` is the entry and the rest is zero.

A write is acknowledged once its words are queued, which is its ordering point. A link write is acknowledged once the entry is written, and takes effect for every command that the splitter takes after it. Beats of one cluster can return in another order than its commands were accepted. The tag identifies the command.

Status 1 (chain end) is given to a crossing window whose first cell has ``end`` set. The bytes of such a window that lie in the next cell are not accessed: a read returns them as zero and a write does not write them. The bytes in the first cell are read or written as usual. Status 2 is given to ops 4 to 7, which access nothing and return zero data.

Pull bus
--------

A write window takes its data from the cluster over the pull bus. The block requests the data once per write, and the cluster must answer exactly once, one or more cycles later.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``pull_req_valid``
     - 1
     - out
     - a pull request is presented for one cycle
   * - ``pull_req_cluster``
     - 2
     - out
     - cluster that must answer
   * - ``pull_req_tag``
     - 5
     - out
     - tag of the write command
   * - ``pull_req_len``
     - 5
     - out
     - window length minus one
   * - ``pull_rsp_valid``
     - 1
     - in
     - pull data is presented for one cycle
   * - ``pull_rsp_cluster``
     - 2
     - in
     - cluster that sends it
   * - ``pull_rsp_data``
     - 256
     - in
     - window byte ``i`` at bits ``8i+7:8i``; bytes beyond the window are ignored

A request is outstanding from the cycle after it is on the pins until its answer. A cluster sends pull data only for its own outstanding request. Pull data that arrives while the cluster has no request outstanding is ignored, and so is pull data in or before the request's own cycle. A core reset cancels every outstanding pull request; a cluster must not send pull data for a request made before ``rst_n`` fell, since the pull bus has no tag and such data would be taken as the answer to a later request of that cluster. The pull bus carries at most one beat a cycle, and the beats of different clusters can arrive in any order. Pull data is accepted always.

DMA port
--------

The DMA port moves whole cells on ``dma_clk``. Both directions use valid and ready: a beat moves in a cycle where both are 1, valid must not wait for ready, and a presented beat is held until taken.

.. list-table:: DMA input
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``dma_in_valid``
     - 1
     - in
     - beat presented
   * - ``dma_in_ready``
     - 1
     - out
     - beat taken when both are 1
   * - ``dma_in_write``
     - 1
     - in
     - 1 cell write, 0 cell read
   * - ``dma_in_cell``
     - 10
     - in
     - the cell
   * - ``dma_in_tag``
     - 4
     - in
     - returned on the answer
   * - ``dma_in_data``
     - 128
     - in
     - write data

A cell write is four beats. Beat ``k`` carries cell bytes ``16k`` to ``16k + 15``, byte ``16k + j`` at ``dma_in_data[8j+7:8j]``. ``dma_in_write``, ``dma_in_cell`` and ``dma_in_tag`` are taken from the first beat. A cell read is one beat, whose data is ignored.

.. list-table:: DMA output
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``dma_out_valid``
     - 1
     - out
     - beat presented
   * - ``dma_out_ready``
     - 1
     - in
     - beat taken when both are 1
   * - ``dma_out_write``
     - 1
     - out
     - 1 for a write completion, 0 for read data
   * - ``dma_out_cell``
     - 10
     - out
     - the cell
   * - ``dma_out_tag``
     - 4
     - out
     - the tag of the transfer answered
   * - ``dma_out_data``
     - 128
     - out
     - read data, in the same order as write data; zero for a completion

A cell read returns four beats. A cell write returns one completion beat once its eight words are queued. A DMA write is certain to be seen by an access only if that access is issued after its completion beat has been taken. Answers return in the order of the transfers.

BIST port
---------

The BIST port gives the chip's memory-test controller direct access to each of the 18 macros.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``bist_en``
     - 1
     - in
     - request for BIST mode, held for the whole session
   * - ``bist_ready``
     - 1
     - out
     - BIST mode is in force and accesses may start
   * - ``bist_sel``
     - 5
     - in
     - macro: 0 to 15 cell-data bank ``4*channel + bank``, 16 and 17 link macro for even and odd cells
   * - ``bist_men``
     - 1
     - in
     - macro enable
   * - ``bist_wen``
     - 1
     - in
     - write enable
   * - ``bist_ren``
     - 1
     - in
     - read enable
   * - ``bist_addr``
     - 9
     - in
     - macro row
   * - ``bist_din``
     - 64
     - in
     - write data; bits 15:0 for a link macro
   * - ``bist_bm``
     - 64
     - in
     - bit mask, 1 writes the bit
   * - ``bist_dout``
     - 64
     - out
     - read data

An access presented in cycle ``k`` reaches the macro's BIST pins at the rising edge that ends cycle ``k + 3``. The data of a read (``bist_men`` and ``bist_ren`` both 1) is on ``bist_dout`` in cycle ``k + 8``, with bits 63:16 zero for a link macro. In a cycle that carries no read data ``bist_dout`` is zero. Accesses are ignored while ``bist_ready`` is 0.

Entry. In the cycle after ``bist_en`` is first seen high, every ``cmdN_ready`` falls. ``dma_in_ready`` falls once the request has been synchronized into ``dma_clk``, and only at a transfer boundary: a cell write whose first beat has been taken is taken whole first. The block then completes every command and DMA transfer already taken, including pull requests, pushes and DMA answers, drains every queue, slot, merge slice and FIFO, holds every macro's ``A_MEN`` low for one cycle, switches ``A_BIST_EN`` of all 18 macros to 1, and raises ``bist_ready``. A write whose pull data has not arrived keeps the block from entering BIST until it arrives. ``bist_en`` is a level: a request held through a core reset starts the entry again once the reset ends, and the ports stay closed.

Exit. When ``bist_en`` falls, ``bist_ready`` falls in the next cycle, every macro's BIST enables are held low for one cycle, ``A_BIST_EN`` returns to 0, one idle cycle follows, and the ports reopen. No macro is accessed in the cycle before or after ``A_BIST_EN`` changes.

The contents of memory are those that BIST left.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``test_mode``
     - 1
     - in
     - 1 in scan mode: every reset synchronizer output is its reset pin, and clock gates are open
   * - ``scan_en``
     - 1
     - in
     - 1 shifts the chains
   * - ``scan_in``
     - 8
     - in
     - chain inputs
   * - ``scan_out``
     - 8
     - out
     - chain outputs, 0 whenever ``scan_en`` is 0

In functional operation ``test_mode`` and ``scan_en`` are 0. Each chain output is the AND of its last flop and ``scan_en``, and each channel's chain input the AND of its ``scan_in`` bit and ``scan_en``, so the scan ports hold still outside shift and carry no functional timing; in the scan mode they are timed against the 50 ns shift clock. During capture (``scan_en`` 0) ``scan_out`` therefore shows 0: a tester strobes the last flop of each chain once ``scan_en`` is back at 1, before the first shift edge.

Latency
-------

Latency is counted from the cycle in which a command is on the ``cmdN_`` pins and is accepted (cycle 0) to the cycle in which its push beat is on the push pins, in an idle block.

.. list-table::
   :header-rows: 1

   * - read window
     - cycles
   * - inside one cell, at most four words, one in each channel
     - 10
   * - inside one cell, five words (one channel takes two)
     - 11
   * - crossing into the next cell
     - 11
   * - crossing, first cell at a chain end (next-cell words voided)
     - 10

A window occupies word ``w`` when any of its bytes lies in it. An aligned window (``offset mod 8 = 0``, ``len = 31``) takes 10 cycles when it lies in one cell (``offset`` up to 32) and 11 when it crosses. A link read, a link write and an illegal command are answered on the push bus in cycle 4. A write is acknowledged in the cycle after its words are queued.

Ordering
--------

The block has one ordering point for accesses to packet memory: the cycle in which a command's words, or a DMA transfer's words, enter the queues. A read returns for each byte the value of the last write to that byte that entered the queues before it. The rules that follow from this:

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two commands of one cluster
     - take effect in the order accepted
   * - a write and a later read of the same bytes, one cluster
     - the read returns the written bytes
   * - commands of two clusters on one word
     - the order in which their words enter the queues; a write enters after its pull data has arrived, and in the same cycle as no other command's words
   * - a window and a DMA cell write on one cell, queued in one cycle
     - a rotating priority decides which is first; the window returns either all old or all new bytes of that cell
   * - a window and a DMA cell write on one cell, queued in different cycles
     - the earlier one is first; the window returns all old or all new bytes of that cell
   * - two partial writes to one word, back to back
     - both take effect, in queue order; the second merges into the first's result
   * - a link write and a window that reads that entry
     - the order in which the splitter takes them
   * - two DMA transfers
     - in the order of their first beats
   * - writes of two clusters whose pull data has arrived
     - their words are queued one write a cycle, in the order the splitter takes them
   * - two window completions or acknowledgements for the push bus in one cycle
     - the order is free; each is pushed once, none is lost
   * - a window and a BIST entry
     - every command taken before ``cmdN_ready`` falls completes before ``bist_ready`` rises

Resets
------

A core reset (``rst_n`` low) clears the whole block, the DMA domain included, at once. The ports close: every ``cmdN_ready`` and ``dma_in_ready`` is 0, ``push_valid``, ``pull_req_valid`` and ``dma_out_valid`` are 0. After ``rst_n`` rises, ``cmdN_ready`` rises within four ``clk`` cycles, and ``dma_in_ready`` within 12 ``dma_clk`` cycles of the later of the two reset pins rising, because the DMA port reopens only after a handshake across both synchronizers. A command or DMA beat presented in the first cycle in which its ready is high is taken and served normally. Commands and transfers taken before the reset are lost, and nothing is answered for them.

A DMA reset (``dma_rst_n`` low with ``rst_n`` high) clears the DMA domain at once: ``dma_in_ready`` and ``dma_out_valid`` fall, and the partial cell of a write being received is dropped. In the core domain, the DMA port closes, lets every DMA word already queued complete (writes with their data, read answers discarded), drops any cell that it was assembling, clears its FIFO pointers, and reopens only when both halves are clear and both resets are released. ``dma_in_ready`` rises within 12 ``dma_clk`` cycles of ``dma_rst_n`` rising, and later while DMA words queued before the reset still wait behind cluster traffic. A cell write whose last beat was taken before the DMA reset may or may not be written, and one with a beat missing is never written. Nothing taken before a DMA reset is answered. Cluster traffic is not disturbed.

The reopening figures in cycles hold at the rated clock periods.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 4 cycles of ``clk`` and 4 cycles of ``dma_clk``, 35 ns at the functional clocks
   * - ``dma_rst_n``
     - 4 cycles of ``dma_clk`` and 4 cycles of ``clk``, 35 ns at the functional clocks

Either reset can be asserted in any cycle, alone or together with the other, also in the middle of a DMA transfer.
