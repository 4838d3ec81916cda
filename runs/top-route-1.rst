top-route-1: sga_top on the restructured merger and crossbar, tree and global routing
====================================================================================

The top was synthesized from the RTL with raw slot stores in the merger and arrival-ordered channel queues in the crossbar, and placed with the centred north ports and timing-driven placement of top-place-3.

Placement
---------

With ideal clocks at the slow corner, in the functional mode (``scan_en`` and ``test_mode`` held low), the worst functional path was 0.09 ns short and every other functional endpoint met. The paths that miss are the scan outputs and the scan inputs of the lower channels, which the functional constraints time at the cluster buses' budget, and one shift path into the DMA egress.

.. code-block:: text

   tns max -6.78
   scan_out[2] (output)                      -1.65
   u_channel2/scan_in (sga_channel)          -0.66
   u_merger.rotate_q[4]/D                    -0.09
   u_merger.rotate_q[3]/D                    +0.02
   u_merger.push_data[217]/D                 +0.02
   u_dma_port.dma_out_data[95]/SCD (dma_clk) -0.99

Clock tree
----------

The tree put 2.1 to 5.8 ns of insertion delay on the top's registers (3.7 ns of skew by OpenSTA's report, 4.2 to 5.8 ns inside the merger alone). The register tree is 14 to 15 buffers deep from the north edge, and each clock gate's subtree hangs off it at its own depth, with delay buffer chains where the builder balanced. Hold repair then inserted 1,914 delay cells, some of them on setup paths: the merger's pick path to ``rotate_q`` carries four ``dlygate4sd3_1`` of 0.67 to 0.92 ns each and read -1.34 ns after the tree, where it had met at placement.

.. code-block:: text

   worst slack max -1.58   (u_channel3/scan_in, a shift path)
   worst slack min +0.05
   u_merger.rotate_q[0]/D  -1.34 with hold49579, hold49702, hold49666, hold49660 on the path

This is open. A tree that balances the gated subtrees against the free registers (or fewer, larger clock gates in the merger) is the fix, not further repair.

Global routing
--------------

The first global route used the partition's layer adjustments (0.65 on Metal2, 0.5 on Metal3), which left a third of Metal2 in the spine, where the channels' port nets run upright. It overflowed and was still in its sixteenth extra iteration after 20 minutes, and was stopped. With 0.3 on Metal2 and Metal3 and 0.15 and 0.1 above, it routed with no overflow after eight extra iterations.

.. code-block:: text

   Layer      Resource   Demand   Usage   Overflow
   Metal2       825784   292690   35.4%   0
   Metal3      1021044   382292   37.4%   0
   Metal4       998401   193795   19.4%   0
   Metal5      1251990   191838   15.3%   0
   TopMetal1    160953    21691   13.5%   0
   TopMetal2     84364     3051    3.6%   0
   1,115 antenna diodes inserted

Detailed routing
----------------

Pin access took 7 minutes and each pass of the router about 25 minutes on 8 threads, with the channel's repair rounds and sign-off running beside it. The violations fell from 66,172 after the first pass to 28,978 after the second, and the run was stopped in the third, since at that rate it needed several hours more. There is no routed database or GDS of the top from this run.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 66172.
   [INFO DRT-0199]   Number of violations = 28978.

The router's report of the violations by kind is written only at its fifth pass, which the run did not reach, so where they lie is not known. The spine's mouth, where the placed cells are densest and every channel's port nets turn toward the band, is the first place to read once a report exists.
