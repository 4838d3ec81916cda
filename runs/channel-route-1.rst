channel-route-1: sga_channel from RTL to GDS, first sign-off and the repair on the routed database
=================================================================================================

The channel was synthesized, placed, given its tree and routed by the committed flow (``make -f flow/flow.mk synth-sga_channel placed-sga_channel final-sga_channel``) at the same settings as channel-place-2.

.. code-block:: text

   clock tree      1,049 hold buffers, worst setup +0.06 ns, hold +0.05 ns (placement parasitics)
   global route    no overflow; Metal2 43.7%, Metal3 46.1%, Metal4 22.6%, Metal5 24.3%
   detailed route  0 violations after the third pass
   antenna         0 net and 0 pin violations

First sign-off
--------------

``signoff run signoff/sga_channel.toml`` on this database found the items below, besides rows of signoff/pending under which nothing failed any more.

.. code-block:: text

   setup/func/slow   -0.561 ns  u_queue.read_select[20]/Q to u_queue.held[62]/D; 16 endpoints, -3.387 ns
   hold/func/slow    -0.102 ns  gen_bank[2].u_slice.merge_be[0]/Q to u_sram.u_macro/A_DIN[5]; 30 endpoints
   hold/func/fast    -0.076 ns  bist_bm_q[19]/Q to u_sram.u_macro/A_BIST_BM[19]; 68 endpoints
   capacitance       23 pins over at slow; worst hold8073/X 358 fF (at most 300)
   port_buffers      scan_out meets logic with no buffer
   gatesim           an assertion of the request crossbar fired before reset had acted

The flow had repaired against placement parasitics, which read the queue's read select 0.6 ns faster and the macro input paths' hold 0.1 ns better than sign-off's extraction. Some of the flow's own hold buffers drove more than their load limit. The scan output was connected to the last flop of the chain after the flow had buffered the ports. The assertions waited for no reset, so a random start state fired them; they now wait for ``rst_n``.

Repair on the routed database
-----------------------------

``make -f flow/flow.mk eco-sga_channel`` reads the routed database with sign-off's own SPEF at slow and fast, buffers the scan output, repairs load limits, setup (0.10 ns margin) and hold (0.08 ns margin) with the test pins free, takes out the wires of every net whose pins changed or moved, and routes them again. The flow's report and GDS stages then run as usual on that database. With sign-off's parasitics of the routing before the repair, the repair read:

.. code-block:: text

   before   worst slack max -0.56   min -0.10   tns -3.39
   after    worst slack max +0.10   min +0.08
   18 cells resized, 19 buffers for load limits, 563 hold buffers,
   2,532 cells moved or added, 3,827 nets routed again

A first attempt of this repair read sign-off's SPEF of a later database by mistake, and a second left the scan output's new net without a wire, because the buffer was added before the incremental router watched the database. The repair now adds it after, and fails if any signal net is left with no wire.

Second sign-off and the second round
------------------------------------

Sign-off on the repaired database passed hold everywhere and left three setup endpoints (-0.341 ns, ``read2_bank[0]`` to ``rsp_data[4]``), two slew and sixteen capacitance misses at slow, the SRAM outputs ``A_DOUT[40]`` and ``A_DOUT[60]`` over their 64 fF limit, and 44 nets over an antenna ratio of 200 on the rerouted nets. A second round (``ECO_FROM=eco ECO_TO=eco2``) read that run's parasitics:

.. code-block:: text

   before   worst slack max -0.34   min +0.01   tns -0.58
   after    worst slack max +0.07   min +0.08

The antenna round (``make -f flow/flow.mk antenna-sga_channel ECO_FROM=eco2 ECO_TO=eco3``) then found 47 nets and 53 pins over the rule. Three rounds of diodes and rerouting left 4, then 1, then none:

.. code-block:: text

   [INFO ANT-0002] Found 47 net violations.
   [INFO ANT-0002] Found 4 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   eco: antennas clean after 3 rounds

Sign-off of the repaired channel
--------------------------------

``signoff run signoff/sga_channel.toml --record`` on the database of the antenna round (the channel's final GDS) met setup and hold in both modes at every corner, with every timing item passed:

.. code-block:: text

   func slow  setup +0.123 ns   hold +0.271 ns
   func typ   setup +1.784 ns   hold +0.146 ns
   func fast  setup +2.327 ns   hold +0.070 ns
   scan       setup at least +37.35 ns, hold as in func

Every deck of its DRC that had finished at landing was clean, and one (``extra4``) was still running after 77 minutes, so the run has no verdict and its figures are not yet in runs/signoff.csv. Antenna, routing, LVS, the grid, IR drop, crossings, equivalence and the structure checks passed. Capacitance stays open on 16 pins (12 at slow, worst 334.5 fF against 300 fF, and the macros' ``A_DOUT`` at typical, worst 67.65 fF against 64 fF). The gate-level runs failed in this run on an assertion that saw the random start state before the first reset edge; the bench now drops its power-on reset after time zero, and a run of ``--only gatesim`` then passed 24 of 24. The project's own checks on this database read a utilization of 59.5% (target 52%), an outline of 1.992:1, clock skew 0.430 ns at slow (limit 0.48) and 0.181 ns at fast (limit 0.17), one scan chain of 3,509 flops shifting through, and only the 512x64 macros in the netlist.
