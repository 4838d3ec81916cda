Rebank onto 512x64 banks
========================

The packet memory of paulownia-sga has moved from eight RM_IHPSG13_1P_1024x64_c2_bm_bist macros to sixteen RM_IHPSG13_1P_512x64_c2_bm_bist banks, four in each channel. The capacity is unchanged at 8 x 1,024 x 8 B = 16 x 512 x 8 B = 64 KB, and so are the 115 MHz core clock and the read latency of 11 cycles.

Why the shape was withdrawn
---------------------------

The memory release withdraws the 1024x64 macro because its slow-corner access did not qualify at 8.70 ns. Its datasheet gives a clock-to-data-out of 7.35 ns at 1.08 V and 125 C, against 6.48 ns for the 512x64 macro. After the 0.26 ns setup uncertainty, that leaves 8.70 - 0.26 - 7.35 = 1.09 ns for the read register and its wire, against 1.96 ns with the smaller macro. The kit set-up script removes the withdrawn shape from the run-time copy of the platform before synthesis, so no netlist can instance it.

What changed
------------

A channel now holds four banks of 512 words. Its 11-bit word address is ``{cell[9:0], w[2]}``, the bank is ``{cell[0], w[2]}`` and the macro row is ``cell[9:1]``. An unaligned window covers five consecutive words, and the channel that takes two of them takes words four apart. These differ in ``w[2]``, whether the second lies in the same cell or the next, so the two words always lie in different banks. They issue in consecutive cycles even when the first is a partial write whose write phase holds its bank.

The read data of every bank is registered at the macro pins, before the 4:1 bank multiplexer. After a 6.48 ns access there is no room for the multiplexer and the wire from the far macros in the same cycle. This register is edge 7 of the latency table in :doc:`specification`, section Pipeline and latency.

The read-modify-write merge of a partial write is built once per bank, in a slice at that macro's pins, with forwarding from a partial write to the same line in the cycle before. The one-cycle loop from ``A_DOUT`` through the merge to ``A_DIN`` therefore holds no bank multiplexer and no long wire. Its margin is derived in :doc:`specification`, section Timing margins.

What was kept
-------------

The capacity, the core clock and the read latency in cycles are those of the old banks. An unaligned window still takes 11 cycles from command pin to push beat. The sustained read rate of one window every 1.25 cycles depends on the four channels and not on the number of banks. The two RM_IHPSG13_1P_512x16_c2_bm_bist link macros are not part of the rebank.

What it costs
-------------

.. list-table::
   :header-rows: 1

   * - figure, from the datasheets
     - 8 x 1024x64
     - 16 x 512x64
   * - macro size
     - 784.48 x 336.46 um
     - 784.48 x 191.34 um
   * - macro area, all banks
     - 8 x 263,946 = 2,111,569 um2
     - 16 x 150,102 = 2,401,638 um2
   * - signal pins, all banks
     - 8 x 350 = 2,800
     - 16 x 348 = 5,568
   * - leakage at 1.08 V, 125 C, all banks
     - 8 x 5.23 = 41.8 uW
     - 16 x 2.61 = 41.8 uW
   * - typical power at 1.20 V, 25 C, one macro
     - 118.1 uW/MHz
     - 91.4 uW/MHz

The sixteen banks take 290,069 um2 (13.7%) more macro area than the eight, because each macro carries its own periphery. They have about twice the macro pins, which must be reached from the logic along each pin edge. The sixteen read registers and merge slices hold about 140 flops each (a 64-bit read register, the 64-bit last merged line and its 9-bit row), about 2,200 in all (estimate). Leakage is unchanged, and a 512x64 access costs less energy than a 1024x64 access.
