channel-place-1: first placement of sga_channel
================================================

The channel was synthesized, floorplanned at 52% utilization (standard cells and macros over the core, after scan replacement), its four banks placed at the corners with their pins facing the band, scan-stitched into one chain of 3,472 flops, and placed. The core is 1864.32 x 933.66 um (2.0:1). Global placement ended at an overflow of 0.0995. The placed-design checks found no unconstrained endpoint, no unmatched constraint, no illegal macro and no unconnected supply, and check_floorplan passed.

Two runs failed before this one:

* ``PDN-0179 Unable to repair all channels``: Metal5 straps across the whole core blocked the via stacks from the Metal1 rails to TopMetal1. Metal5 is now laid only over the banks, in a macro grid that crosses their Metal4 supply pins.
* ``RSZ-0169 Max cap for driver ... A_DOUT ... 0.000pF``: the memory Liberty gives ``max_capacitance`` in farads under a picofarad unit. The run-time kit copy reads 0.064 pF.

Timing at the slow corner without repair (ideal clock):

.. code-block:: text

   worst slack max -3.69
   worst slack min -0.27
   u_queue.read_ptr[1] -> u_queue.held[69]   11.763 arrival, 8.078 required, -3.685

The path is the request queue's head read: a binary read pointer selects one of 23 entries of 92 bits, and each pointer bit fans out to about 1,500 loads through a chain of buf_1 cells. One repair_timing pass on the same database, by hand, brought the worst slack to -0.46 ns (TNS -4.02 ns). The remaining worst path is the recovery of ``rst_n`` at the ``bist_dout`` flops (-0.46 ns), a reset tree of buf_1 cells. The fix that followed is a one-hot registered read select in the queue, and repair in the flow's placement stage.
