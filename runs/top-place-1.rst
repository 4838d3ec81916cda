top-place-1: first placement of sga_top
=======================================

The top was synthesized with the channel as a hardened block (abstract and Liberty of the placed channel), floorplanned at 4196.16 x 2800.98 um (1.50:1) with the four partitions around a spine of 450 um and a north band of 898 um, and placed. The spine width came from the netlist: 1,237 nets cross the band's edge, against the plan's 1,020, and at 4.6 vertical tracks per um on Metal2, Metal4 and TopMetal1 and 60% use they need 450 um. The plain channel between an upper and a lower partition is 22.7 um. Scan stitched chains 4 to 6 at 4,475 flops on ``clk`` and chain 7 at 1,466 flops on ``dma_clk``. Global placement ended at an overflow of 0.0994.

Two runs failed before this one. ``MPL-0065``: the macro placer counted the keep-outs on top of the macros, so the keep-outs moved after macro placement. ``DPL-0036 Detailed placement failed``: repair buffers on nets that cross a partition landed over it; the legalizer's displacement limit was raised to 2,500 x 300 um.

Timing at the slow corner before any repair:

.. code-block:: text

   worst slack max -17.99
   tns max -216156.36
   worst slack min -0.30

Most of the worst slack came from the SDC, which gave ``test_mode`` and ``scan_en`` a second input delay on ``dma_clk``; that is corrected. The worst register paths are RTL structure:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - cause
   * - top return register to the merger's push register
     - -9.87
     - completion, a 16-way slot select, rotation and zeroing in one cycle
   * - request crossbar grant to top request register data
     - -9.1
     - the write-data select of 20 sources per channel behind the grant
   * - DMA egress buffer to ``dma_out_data``
     - -5.7
     - an 8:1 read selected by a binary pointer
   * - core reset synchronizer to the channels and top flops
     - -7 to -9
     - a reset tree of about 15,000 loads, not yet buffered

The fixes are in the RTL of the merger, the crossbar and the DMA egress, and in a repair step of the placement stage.
