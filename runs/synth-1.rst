synth-1: first synthesis
========================

The first synthesis of the full RTL fixed the request queue depth and showed the cell budget of the top to be exceeded.

The channel synthesized to 6,321 cells with 2,734 flops at ``REQ_QUEUE_DEPTH`` of 16 (Yosys, slow Liberty, before scan). The requirements plan about 16,000 cells a channel and accept a depth from 8 to 24, so the depth was set to 24, the nearest setting. The flow's synthesis at depth 24 gives 10,509 cells, of which 741 are buffers, and 3,472 flops. The rate still holds at this depth (bench run workload, 1.248 cycles a window). No logic was added to reach the size.

Cells per unit at the top, from Yosys runs of each unit alone (slow Liberty, no buffering):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - sga_merger
     - 18,812
     - 6,526
   * - sga_req_xbar
     - 15,067
     - 2,973
   * - sga_dma_port
     - 6,509
     - 3,239
   * - sga_splitter
     - 2,132
     - about 420
   * - sga_cmd_ingress (4)
     - 1,608
     - 820
   * - sga_bist_port
     - 731
     - 529
   * - sga_rsp_xbar
     - 508
     - 364
   * - sga_link_mem
     - 59
     - 26

The flow's synthesis of ``sga_top`` with the channel as a black box gives 112,327 cells, of which 57,261 are buffers and 14,890 flops. Without buffers and ties that is about 55,000 cells, over the 42,000 that the size check allows (1.5 times the limit's 28,000) and four times the requirements' estimate of 14,000. The merger's window stores (16 slots of 256 bits), the crossbar's write-data selection (20 sources per channel) and the DMA port's FIFOs hold most of it. This is open.
