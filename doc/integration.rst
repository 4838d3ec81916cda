Integration
===========

``sga_top`` is delivered as a hard block of about 4,120 x 2,750 um (estimate, see :doc:`specification`, section Floorplan). It uses every layer from Metal1 to TopMetal2 inside its outline, so chip wiring does not cross it. The cluster buses leave on the north edge, the DMA port on the south edge, and the BIST and scan ports on the west edge. The east edge has no pins. The four ``sga_channel`` partitions are inside the block and are not seen by the chip.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - north
     - ``cmd0_`` to ``cmd3_``, ``push_``, ``pull_``, ``clk``, ``rst_n``
     - across the whole edge, facing the cluster bus repeaters, ``clk`` at the centre
   * - south
     - ``dma_in_``, ``dma_out_``, ``dma_clk``, ``dma_rst_n``
     - at the south end of the central spine
   * - west
     - ``bist_``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - within the north band

The pin counts per edge are given in :doc:`specification`, section Ports by edge, and the signals in :doc:`interface`.

Clocks and resets
-----------------

``clk`` (8.70 ns) and ``dma_clk`` (8.00 ns) are asynchronous to each other, and the block needs no phase relation between them. The SRAM macros and the BIST port run on ``clk``, so the memory-test controller must run on ``clk`` too. Either clock may run slower than its rated period, at any ratio. ``dma_clk`` may be stopped while the DMA port is idle and out of reset. Cluster traffic goes on, and a BIST entry completes only once ``dma_clk`` runs again.

``rst_n`` resets the whole block, the DMA domain included. ``dma_rst_n`` resets the DMA domain only and leaves cluster traffic running. Both are active low and may be asserted asynchronously in any cycle, alone or together, and released in any order. Each is released inside the block through its own synchronizer. Both clocks must run while a reset is held, for at least the minimum length below, because the release of either reset is timed by both domains.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 4 cycles of ``clk`` and 4 of ``dma_clk``, 35 ns at the functional clocks
   * - ``dma_rst_n``
     - 4 cycles of ``dma_clk`` and 4 of ``clk``, 35 ns at the functional clocks

The ports stay closed while the logic behind them is in reset. When they reopen, and what a reset does to commands and transfers in flight, is given in :doc:`interface`, section Resets. Packet memory and link entries are undefined after ``rst_n`` and must be written before they are read.

Port budgets
------------

The block's timing views assume the chip budgets below, an ``sg13g2_buf_4`` driving every input and 20 fF on every output. Each delay is the share of the clock period taken outside the block, at the slow corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - left inside the block
   * - ``cmdN_``, ``push_``, ``pull_``
     - ``clk``
     - 5.65 ns
     - 5.65 ns
     - 2.79 ns
   * - ``dma_in_``, ``dma_out_``
     - ``dma_clk``
     - 3.7 ns
     - 3.7 ns
     - 4.04 ns
   * - ``bist_``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
     - 4.94 ns

The cluster-bus and BIST pins are registered in rows at their edges. ``rst_n`` and ``dma_rst_n`` are asynchronous and carry no budget. The scan ports are timed in scan mode only, against the 50 ns shift clock.

BIST hookup
-----------

The ``bist_`` port connects to the chip memory-test controller on ``clk``. It reaches all 18 macros, selected by ``bist_sel`` (0 to 15 the cell-data banks, 16 and 17 the link macros), with every BIST input of the macro: address, data, bit mask and the enables. The controller raises ``bist_en``, waits for ``bist_ready``, runs its patterns and then lowers ``bist_en``. Accesses are ignored while ``bist_ready`` is 0.

The access and read-data latency, and the entry and exit sequences, are given in :doc:`interface`, section BIST port. The macros scramble their row addresses internally as described in their datasheets, and the controller's background patterns must allow for it. The contents of memory after a BIST session are those that BIST left.

Scan hookup
-----------

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with ``scan_en`` and ``test_mode`` on the west edge. Each channel has one chain of its own, and each of four top chains passes through one channel's chain. The remaining top chains hold the top's own flops. The DMA-domain flops are on a chain of their own, because chains never mix clock domains.

In scan mode both ``clk`` and ``dma_clk`` carry the 20 MHz shift clock, ``test_mode`` is 1 and ``scan_en`` is 1 during shift. ``test_mode`` replaces every reset synchronizer output by its reset pin and opens every clock gate. In functional operation ``test_mode`` and ``scan_en`` are tied to 0. Every ``scan_out`` bit is gated by ``scan_en`` inside the block, and so is each channel's chain input: outside shift the scan outputs stay at 0.

Hand-off views
--------------

``make handoff`` builds every view from the final routed databases into build/handoff/, one folder per level (``sga_top`` and ``sga_channel``).

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of the level, with the SRAM macros as instances
   * - LEF
     - abstract with pins, obstructions and the TopMetal2 supply pins (TopMetal1 for the channel)
   * - Liberty
     - timing model at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, functional mode
   * - netlist
     - final Verilog netlist, instancing only the 512x64 and 512x16 macros
   * - SPEF
     - parasitics extracted from the final layout, at maximum and minimum RC
   * - SDC
     - constraints per mode, one file for ``func`` and one for ``scan``

The chip must add the macro views from the PDK, which are not copied into the hand-off.

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``, on TopMetal2 straps that are the block's supply pins. The macros' ``VDDARRAY`` pins are joined to ``VDD`` inside the block. The chip grid connects to the TopMetal2 straps and must keep 5 um to any TopMetal2 line of the block that is wider than 5 um where they run side by side for over 50 um (TM2.bR).

Static IR drop inside the block is within 3% per rail, measured from its TopMetal2 supply pins. It is shared as 1.5% inside each channel and 1.5% at the top. The drop of the chip grid up to the block's pins is outside this figure.
