channel-place-2: sga_channel placed with repair and reset trees
================================================================

The placement stage now repairs timing after ``repair_design``, with the slow and the fast corner loaded, and builds a tree for every reset net before it. The RTL of this run reads the request queue's head through a one-hot registered select.

The reset tree was the cause of the last recovery miss in channel-place-1: ``repair_design`` had buffered ``rst_n`` six levels deep in ``sg13g2_buf_1`` cells, with a 1.24 ns slew at its first level. The new step clusters the ``RESET_B`` pins in groups of eight by location, drives each group from an ``sg13g2_buf_4`` at its centre and the branches from ``sg13g2_buf_8``:

.. code-block:: text

   reset tree: net3868 drives 138 loads through 2 levels (21 buffers)

Repair then needed only three upsized cells:

.. code-block:: text

   after repair_design   worst slack -0.488 ns, 23 violating endpoints (gen_bank[0].u_sram.u_macro/A_WEN)
   after repair_timing   worst slack +0.071 ns

.. list-table:: Placed timing of the channel (ideal clocks)
   :header-rows: 1

   * - check
     - channel-place-1
     - channel-place-2
   * - setup, slow corner
     - -3.69 ns (-0.46 after a repair by hand)
     - +0.16 ns (``u_queue.read_select[15]`` to ``u_queue.held[62]``)
   * - recovery, slow corner
     - -0.46 ns
     - +2.80 ns
   * - hold, fast corner
     - -0.27 ns
     - -0.11 ns
   * - removal, fast corner
     - not read
     - +0.30 ns

Hold is not repaired at placement. The worst hold is at the SRAM inputs: -0.11 ns at ``A_DIN`` at the fast corner and -0.28 ns at ``A_BIST_DIN`` at the slow corner, where the macro asks for 0.89 ns. It is left to the clock-tree stage, which must repair at both corners (DR-11).

In the flow only, ``scan_en`` and ``test_mode`` are left free so that shift paths get hold repair. They were timed as single-cycle paths to every flop and became the worst paths (+0.01 ns). They now have a five-cycle setup multicycle in the flow's constraints. Sign-off holds both by case analysis in the functional mode and does not read that branch.
