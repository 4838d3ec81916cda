top-place-3: sga_top with centred north ports and timing-driven placement (stopped)
==================================================================================

The top was placed again from the RTL of top-place-2 with two changes to the flow. The north ports stood along the whole 4.2 mm edge, so the command, push and pull registers were up to 2 mm from the splitter and merger at the band's centre. They now stand within 700 um of the centre. Global placement is timing-driven, and setup repair in placement stops after 1,500 moves and the worst tenth of the endpoints.

At placement, with ideal clocks, the worst functional paths were in the merger's store and push registers, and the rest were shift paths that the flow times at the functional clock:

.. code-block:: text

   scan_out[2] (output)                                 -0.82
   u_channel3/scan_in (sga_channel)                     -0.52
   u_merger.g_slot[12].u_slot.g_byte[29].byte_q[3]/D   -0.25
   u_merger.push_data[159]/D                           -0.21
   u_dma_port.dma_out_data[35]/SCD (dma_clk)           -1.14
   tns max -6.92

The repair log, however, showed a worst slack of -5.23 ns at ``u_channel3/scan_en`` and 16,973 violating endpoints, and after the clock tree hold read ``INF`` with no hold violation found. The constraints that the flow had written at the floorplan stage held ``set_false_path -hold -from [get_clocks clk]`` and ``set_max_delay 8.0 -from [get_clocks clk]`` with no ``-to``. The scan swap destroys and creates every flop, and each exception that named the synchronizers and FIFO entries lost its end, so it covered every path of its clock. The swap now writes the constraints before it and reads them again after it, and fails if the exceptions differ (flow commit "Flow: scan swap keeps path exceptions").

The run was stopped during global routing, since its hold repair and setup repair had worked against those exceptions.
