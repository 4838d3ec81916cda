top-route-5: the size cut, placed and stopped at global route
=============================================================

The fifth top run takes the RTL of the size cut (commit f9b32cd) from synthesis through placement and the tree, with the flow of commit e699f7a, the channel views of eco12, and 6 threads for placement and 8 for the tree and the global route. It was stopped in the global route, which did not converge.

Synthesis
---------

``signoff run --only size`` on the flow's netlist read 39,945 cells of the top's own, buffers and ties aside (13,627 flops), against the 42,000 allowed. The netlist before the cut read 48,866.

Placement and tree
------------------

.. code-block:: text

   stage                                            worst setup (ns)   notes
   after placement, ideal clocks, functional mode   -0.65              TNS -2.38 ns, 5 endpoints,
                                                                        hold -0.19 ns
   after the tree, test pins free                   -2.22              1,479 hold buffers
   after the tree, functional mode, clk             -1.20              TNS -31.5 ns in all
   after the tree, functional mode, dma_clk         -2.18

The readings in the functional mode are from flow/common/report_timing.tcl with placement parasitics. At placement the four worst endpoints were the merger's ``pick_slot_q``, reached from a channel's ``rsp_valid`` through the window completion, the push arbitration and a 16-way encoder. Commit 8b78ad4 moves the encoder behind the pick register.

The clock trim now counts the channels at their clock pins plus 2.13 ns and delays only the flops of a leaf net. It inserted 282 buffers in six rounds, with a target of 5.442 ns, and left the trim points between 5.342 and 5.635 ns at slow.

After the tree, three paths bind:

- ``u_splitter.window_free`` to the splitter's stage-2 clock gate and to the link memories' enables (-1.20 and -0.99 ns). The path carries three delay cells (2.0 ns at slow) that hold repair put on the splitter's slot search. They serve hold into ``u_splitter.win_alloc_slot``, whose clock arrives about 0.4 ns after that of ``window_free`` at fast, and they lie on the setup path as well.
- ``dma_in_valid`` to ``u_dma_port.dma_in_ready`` (-2.18 ns). The path runs through 37 ``rebuffer`` cells that repair_timing strung in series.
- The ingress entries' clock-gate enables (-0.81 ns).

Global route
------------

The router's 30 extra passes did not remove the overflow. It then began to drop the clock nets' non-default rules (GRT-0273), and it was stopped after 55 minutes. A global route of the same database with 3 extra passes (a separate run, 10 minutes on 4 threads) read:

.. code-block:: text

   Layer      Resource   Demand    Usage   Overflow
   Metal2       825784   346875   42.01%   1,629
   Metal3      1021044   429377   42.05%     277
   Metal4       998401   211962   21.23%     686
   Metal5      1251990   195251   15.60%      10
   TopMetal1    160953    16224   10.08%      99
   TopMetal2     84364      938    1.11%       0

Its congestion report lists 2,107 gcells, 1,824 of them vertical. All of them lie between 1,600 and 2,600 um across and 1,500 and 1,900 um up, where the spine meets the band. The nets through them are the channels' ``arrive_data``, ``channel_bist_dout``, ``req_data``, and the DMA port's ``dma_in_data`` and ``dma_out_data``. The placer had put the DMA port's FIFO entries (2,296 ingress and 2,312 egress instances) between 1,800 and 2,800 um up, in the band, 2 mm from their pins on the south edge. Since the cut, the entries take the pins' data with no input register, and the crossbar reads DMA write data from the port's assembly registers. Both changes pull the port towards its readers, so the 256 DMA data nets run the spine's whole height and the entries crowd its mouth. top-route-4, with the earlier DMA port, had no overflow.

The RTL of commit 8b78ad4
-------------------------

The same flow took the RTL with the merger fix (commit 8b78ad4) through placement and the tree, on 4 threads for placement and 6 for the tree. It was stopped before the global route, since its DMA port stands where that of the first run stood (FIFO entries and output registers between 1,800 and 2,600 um up).

.. code-block:: text

   stage                                            worst setup (ns)   notes
   after placement, ideal clocks, functional mode   0.00               no endpoint misses, hold -0.19 ns
   after the tree, test pins free                   -2.05
   after the tree, functional mode, clk             -0.48              TNS -3.33 ns in all, hold +0.04 ns
   after the tree, functional mode, dma_clk         -0.18

The clock trim inserted 237 buffers in four rounds, with a target of 6.203 ns at slow. After the tree, the ingress entries' clock-gate enables bind (-0.48 ns), then the splitter's stage-2 clock gate (-0.35 ns), the merger's pick register (-0.19 ns) and the DMA ingress entries' clock-gate enables (-0.18 ns). The delay cells on the splitter's slot search and the rebuffer chain of the first run did not recur in this placement.

What follows
------------

- The DMA port stays at the south end of the spine, as the floorplan plans. This needs a placement region or an input register at the pins.
- Clock-gate enables in the ingress and the splitter after the tree (-0.48 ns), where the gate's clock pin comes earlier than its registers'.
