Design review
=============

The plan was reviewed before design work by working concrete cases through it, and a second review found six further cases. Each row gives a failing case that was shown, its severity, the change made, and what covers it: a testbench run, a sign-off check, one of the project's own scripts, a model, or a run record in runs/.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A window and a DMA write of the same cell are queued in one cycle. A tie-break at each channel lets one backlogged channel order them the other way, so the window returns old and new words of the cell.
     - high
     - The tie is decided once, at enqueue, by a round-robin pointer, alike in every channel. Each channel holds its cluster entries in one queue in arrival order, and its DMA cell goes to the front only when the cluster entries queued before it have left, so no channel decides a tie of its own.
     - dma, ordering model
   * - DR-2
     - A cluster writes bytes and then reads them. The read is queued before the write's pull data arrives, so it returns the old bytes.
     - high
     - The splitter takes no further command from a cluster while its write is not yet queued. One write slot per cluster, and the write rate is stated in the specification.
     - writes, ordering model
   * - DR-3
     - Registering the request side of the channel boundary on the top as well moves the push beat to cycle 12.
     - medium
     - All headers of a window are queued at edge 3, next-cell headers waiting for their address until edge 4. The top request register is edge 4. Latency stays 11, and 10 for a window of at most four words in one cell.
     - workload, offsets, flat timing, slack
   * - DR-4
     - The fallback that queued a crossing window in two cycles costs about 1.48 cycles a window at random offsets, and lets a write on the same cell boundary interleave with the window.
     - medium
     - Withdrawn. Every window is queued in one cycle.
     - offsets, ordering model
   * - DR-5
     - A DMA cell write queued beat by beat lets a window queued between beats return a mix of new and old words.
     - medium
     - ``sga_dma_port`` assembles the whole cell and queues its eight headers in one cycle, holding the data until each word is granted.
     - dma
   * - DR-6
     - A reset of one clock domain alone leaves the DMA FIFO pointers out of step, so the core reads stale entries or the DMA port stays closed for good.
     - high
     - ``rst_n`` also asserts into the DMA domain. After a DMA reset alone the core half drains its queued headers, clears its pointers and assembly state, and reopens only when both halves are clear and both resets are released.
     - core_reset, dma_reset, resets
   * - DR-7
     - A command accepted in the cycle that ``bist_en`` rises is acknowledged but not yet written when the macros switch to BIST, so the write is lost.
     - medium
     - ``bist_en`` closes the ports, the block drains every queue, slot, merge slice and FIFO, holds ``A_MEN`` low for a cycle, switches ``A_BIST_EN`` and raises ``bist_ready``. Exit reverses this.
     - bist
   * - DR-8
     - The channels' reset comes from a scannable register, so scan shift clears the channels, and a reset asserted with ``clk`` stopped never reaches them.
     - high
     - Each channel's ``rst_n`` comes from the output of the top's reset synchronizer with no register on the way, timed as recovery and removal. In ``test_mode`` the reset pin replaces every synchronizer output.
     - scan shift simulation, four-state reset simulation, slack
   * - DR-9
     - A 240 um spine has 1,105 vertical tracks on Metal2, Metal4 and TopMetal1 for about 1,020 crossing nets, so the top overflows.
     - high
     - The spine is 400 um, derived from the crossing count at about 60% use and recomputed from the netlist (450 um for 1,237 crossing nets). Its middle half holds no cells, so that the port nets find Metal2 free there.
     - runs/top-route-2: no overflow in the spine; 12 overflowed gcells at the upper channels' inner corners where the spine meets the band, shown on the congestion map; routing (open until the top is routed)
   * - DR-10
     - A count of the listed units gives 7,000 to 8,000 cells a channel and about 11,000 flops at the top, against the requirements' 16,000 and 14,000.
     - medium
     - The estimates stand, and the specification gives the sizes that synthesis reads. No logic is added to reach a size. ``REQ_QUEUE_DEPTH`` is set by function: through the top a channel's queue holds no more than its head and four credits are in use at most, so the depth is 8, the least that the requirements allow.
     - first synthesis record, size; own check queue_sizing (peak credits in use and queue entries against the depth)
   * - DR-11
     - ``A_DIN`` hold is 1.03 ns at slow and 0.40 ns at fast, so a path repaired at the fast corner alone misses hold at slow by about 0.07 ns.
     - low
     - Hold is repaired at both corners, with margin.
     - slack, corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A DMA cell write is queued in the same cycle as a crossing read of that cell. A channel grants the DMA write past the read's next-cell header, which still waits for its address, so the window is torn.
     - high
     - A channel grants only its front entry, and grants nothing in a cycle in which that entry is waiting.
     - dma, soak, ordering model
   * - SR-2
     - A window that runs past the last cell of a chain has no defined outcome.
     - medium
     - The ``end`` flag voids the waiting headers. A read returns those bytes as zero, a write does not write them, and the push status is chain end.
     - chains
   * - SR-3
     - After a DMA reset alone, the core half can pop a stale FIFO entry and complete a corrupt cell.
     - high
     - The reset indication reaches the core half before the cleared pointer, through a pointer synchronizer with more stages, and blocks pops and cell enqueue. Partial cells are dropped.
     - dma_reset, resets
   * - SR-4
     - The DMA engine cannot tell when a cell write has become visible to other accesses.
     - medium
     - A completion beat is returned on ``dma_out`` once the cell's eight headers are queued.
     - dma
   * - SR-5
     - A core reset can corrupt SRAM words, and the contents after a core reset were not defined.
     - medium
     - Memory and link entries are undefined after a core reset. The reference model and the testbench invalidate them.
     - core_reset, resets
   * - SR-6
     - BIST entry in the middle of a DMA cell write can hang the entry or break the framing of the next transfer.
     - high
     - ``dma_in_ready`` falls only at a transfer boundary, and the assembly buffer is drained before ``bist_ready`` rises.
     - bist
