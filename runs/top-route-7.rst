top-route-7: the ingress read control in the DMA fence
======================================================

The seventh top run takes the RTL of the size cut, with ``pop`` and ``drain_start`` of the DMA port kept as nets (commit 5bd5d17), from synthesis through placement in two variants, G and H, on 6 threads each, with the 640 um spine of top-route-6 F and the channel views of eco12. H then goes on through the tree and the routes on 8 threads.

The miss it answers
-------------------

In top-route-6 F the placed functional setup was -0.98 ns at slow, from ``u_dma_port.in_read_select[6]`` to ``u_dma_port.g_asm[0].beat[0]``. The read select stood in the fence, and the logic that loads it again (the drain and pop multiplexer on its data input) stood in the band at (2686, 2239) um, since it reads ``pop`` and ``drain_start`` from there. The select's net therefore ran up the spine, and the repair buffered it as one tree, so the fence's own multiplexer gates were reached through buffers about 2 mm away. The report:

.. code-block:: text

   u_dma_port.in_read_select[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)   0.448
   place41136/X (sg13g2_buf_2)                                      3.303
   wire45521/X (sg13g2_buf_8)                                       4.130
   _33583_/Y (sg13g2_a221oi_1)                                      5.728
   _33587_/Y (sg13g2_nand4_1)                                       7.352
   wire44977/X (sg13g2_buf_8)                                       9.008
   u_dma_port.g_asm[0].beat[0]$_DFF_P_/D                            9.045   slack -0.980

After F's tree the worst path of this kind (``in_read_select[3]`` to ``g_asm[1].beat[116]``) read -2.01 ns, with the select clocked 1.26 ns after the assembly register (launch latency 6.62 ns through the free register tree's delay chain, capture 5.36 ns behind the assembly register's clock gate).

The change
----------

The pop decision, the read pointer, the read selects, the beat count and the slot toggle now stand in the fence. In keepouts.tcl the cells that drive the nets in ``TOP_DMA_REGION_CONE`` (``u_dma_port.pop``, ``u_dma_port.drain_start``) join the fence. The cones behind them and behind the fence's registers are followed back to registers, and a cone cell joins once all its loads stand inside, so logic shared with the band stays there. Synthesis keeps the two nets on a buffer each (an RTL attribute), and keep_nets.tcl marks them before the floorplan's buffer removal, which would otherwise merge them into their drivers' nets. Only register outputs and the pop decision itself cross the spine.

.. code-block:: text

   variant  fence members                                    fence             worst functional setup (ns)   TNS (ns)
   F        dma_clk flops, gates, read selects, forward logic 619.8 x 279.7 um  -0.98 (g_asm beat)            -108.71
   G        F and the read control's cones (1,243 cells)      619.8 x 279.7 um  -0.13 (u_merger.pick_valid_q)  -10.74
   H        G and the assembly registers with their gates     619.8 x 389.3 um   0.00 (u_req_xbar.wslot_grant) -11.12
   I        G and the assembled header, read slot and         619.8 x 287.3 um  -0.01 (u_merger.pick_valid_q)  -10.45
            request valid registers with their gates                            dma_clk -0.06 (dma_out_cell[6])

The readings are from flow/common/report_timing.tcl at slow with placement parasitics, ideal clocks and the test pins free. What is left of TNS is scan shift paths under the flow's own scan port budget (5.65 ns at 8.70 ns): ``scan_out[0..3]`` at -1.19 to -2.46 ns in H and the DMA chain's first flops at -1.00 ns. Sign-off times these ports in the scan mode at 10 ns of a 50 ns shift. In G the assembly registers stood in the band beside the crossbar and the multiplexer's data ran up the spine to them (-0.07 ns). In H they stand in the fence, and the assembled beats run up the spine from registers. H's fence holds 5,261 cells (139,021 um2) in 103 rows.

H went on through the tree. There the clock tree builder gave the assembled header's clock gate a clone in the band (``clone_1_u_dma_port.u_asm_header_gate.u_icg`` at (2675, 2245) um), since synthesis names those header registers after the ports they drive (``dma_enq_cell``, ``dma_enq_write``) and the fence's name patterns had missed them. The pop decision reached the clone's enable 1.8 ns after the clone's clock, and the read selects in the fence were clocked at 6.91 ns against the clone's 5.12 ns (-1.33 ns). After the tree H read -30.86 ns TNS with the test pins free, and -0.67 ns on the egress entries' headers, which take the head entry's header from the fence. Its global route then ran 15 of its 30 extra passes in 26 minutes without ending, where F ended after 6, with the 512 assembled beats now running up the spine. It was stopped there.

I keeps the assembly registers in the band as in G, and takes into the fence the registers that the pop decision loads for the crossbar, found by the names synthesis gives them: the assembled cell's header, its read slot, the request valid and the slot's clock gate. Its fence holds 4,144 cells (103,125 um2) in 76 rows, and fence_hold.tcl moved 20 stragglers inside after detailed placement. The top's floorplan check reads clean on it. I is the configuration of this commit.

.. image:: sga_top_placed_7.png

The picture (scripts/layout_png.py) is I's placement: the fence at the spine's south end, the spine's outer quarters with repair buffers only, and the band.

The detailed placer left 16 of H's fence members in the row just above the fence, with their bottom edge on its top edge, and the top's floorplan check failed on them. fence_hold.tcl, run after detailed placement, now moves such cells to the nearest free sites inside the fence. On a copy of H's placed database it moved the 16 cells, check_placement found no violation and the floorplan check read clean.

The tree's trim
---------------

After F's tree the registers of ``clk`` arrived from 5.751 to 6.619 ns at slow (median 5.978 ns, 75th percentile 6.008 ns), with the channels counted at their clock pin plus 2.13 ns. The eight read selects in the fence were the late end. They stretched the free register tree's sink region to the spine's south end (CTS-0024 ``Normalized sink region [(18.08,13.56),(198.48,154.05)]``), and hung from ``clkbuf_5_17_1_clk_regs`` in the band through about 1,900 um of wire with one repair buffer (1.10 ns from that buffer's input to the flops). The trim then only added delay before early points, so the latest stayed at 6.619 ns through its six rounds. The early end was the merger's five ``pull_align`` gates (5.751 to 5.956 ns within each gate). The free tree and the gated tree part right after the clock port's first buffer, so a path between them gets 0.033 ns of common-path credit, and the 5% derates on about 6 ns of insertion cost it about 0.6 ns.

clock_trim.tcl now works on both sides. The target is the 75th percentile of the flops' arrivals, taken once. Early clock gates, leaf nets (gated ones included) and the channels get a buffer a round as before. A late subtree, taken up to the highest tree element whose flops all lie within the tolerance of each other, is connected to an earlier net of its own gating domain through ``sg13g2_buf_16`` repeaters every 400 um (0.16 ns each, estimated within 0.08 ns of the arrival measured afterwards), and a buffer standing more than 400 um from its loads is first moved to them. The trim now runs eight rounds.

Rebuilt from F's placed database with the tree stage and the same post-tree steps, on 4 threads:

.. code-block:: text

                                       old trim          new trim
   spread of clk at slow               5.751-6.619 ns    5.885-6.097 ns (0.212 ns)
   spread of clk at fast               0.636 ns          0.253 ns
   trim buffers                        313 (3,636 um2)   452 (6,964 um2; 329 buf_4, 89 buf_1, 34 buf_16)
   setup WNS / TNS after repair (ns)   -2.007 / -586.7   -1.295 / -48.65 (scan_in[3] to u_channel3/scan_in)
   setup endpoints left                621               188
   hold at slow / fast (ns)            +0.086 / +0.045   +0.064 / +0.048
   hold buffers                        1,777             1,971
   trim and repair time                174 s + 1,182 s   237 s + 682 s

The fast spread (0.253 ns) is still over the 0.17 ns of the specification, since the trim balances at slow only, and the derates between the free and the gated trees remain. These runs used placement parasitics and the functional constraints, and were not routed.

I's tree
--------

On I the new trim ran five rounds and left the registers of ``clk`` from 5.988 to 6.192 ns at slow (745 buffers, 12 late subtrees given an earlier net), with setup repaired in the functional case and hold with the test pins free. After the tree, with placement parasitics and the test pins free:

.. code-block:: text

   setup at slow, clk, functional paths      -0.17 ns (u_merger.pick_valid_q), 8 more endpoints to -0.01 ns
   setup at slow, dma_clk                    -1.13 ns (dma_out_ready to the egress output gate u_dma_port.u_out_gate)
   setup at slow, scan ports (flow budget)   -1.77 ns (scan_in[3] to u_channel3/scan_in)
   TNS                                       -16.47 ns, 25 endpoints
   hold at fast                              +0.05 ns

The ``dma_clk`` miss is a port path. The egress output registers and their clock gate stand in the band with the egress read side, and ``dma_out_ready`` runs from its pin at the south edge up the spine to the gate's enable (3.41 ns of wire and logic after its 3.7 ns external delay), where the gate's clock arrives 1.53 ns before the mean of the ``dma_clk`` registers that the budget is taken from.

J: the egress output registers in the fence
-------------------------------------------

J is I with the egress output registers (``u_dma_port.dma_out_*``) and their clock gate in the fence, beside the pins they drive, while the egress read selects and entries stay in the band. The multiplexer's data then crosses the spine once, from the band to the output registers, with the whole ``dma_clk`` cycle, and ``dma_out_ready`` reaches the gate's enable within the fence. J was taken through placement (3 threads) and the tree (3 threads), not routed.

.. code-block:: text

                                         I            J
   fence                                 4,144 cells  4,708 cells, 619.8 x 340.2 um (40 stragglers moved inside)
   placed, clk, functional paths         -0.01 ns     -0.05 ns (u_dma_port.in_read_select[0])
   placed, dma_clk                       -0.06 ns     -0.11 ns (u_dma_port.dma_out_data[26], from the band)
   placed TNS                            -10.45 ns    -11.10 ns
   after the tree, clk, functional       -0.17 ns     -0.18 ns (an ingress entry's clock gate)
   after the tree, dma_clk               -1.13 ns     no functional endpoint among the 30 worst
   after the tree, TNS                   -16.47 ns    -17.44 ns
   clk registers after the trim, slow    5.988-6.192  6.176-6.398 ns

J's configuration is that of this commit. I, routed below, was started from the configuration before it (commit 071157c).

I's global route
----------------

The global route of I ended with no overflow on any layer after 15 extra passes (11 min 46 s, total wirelength 12,909,117 um), where F needed 6. The project's stage then repaired under the global route's parasitics: repair_design added 319 buffers on 303 nets (261 slew and 83 load violations, 734 s), setup repair in the functional case stopped at -1.098 ns (``u_dma_port.u_out_gate``'s enable, 11 endpoints left, 157 s), and hold repair added 25 buffers in 1,704 s and left -0.087 ns on ``u_bist_port.link_wen_q``'s scan input. After the incremental route and 1,503 antenna diodes (and 1,625 at the channels' edges), the stage's own report under sign-off's functional case read:

.. code-block:: text

   worst setup at slow    -3.22 ns (u_dma_port.g_asm[2].beat[47], the head entry's data up the spine)
   setup TNS              -50.69 ns
   worst hold             -0.08 ns
   clk, next endpoints    g_asm beat[28] -2.98 to -3.09 ns, u_link_mem bank 0 A_WEN -2.74 ns, g_asm beat[22] -1.79 ns
   dma_clk                u_out_gate enable -0.59 ns, dma_out_data[18] -0.55 ns and seven more output ports
   route detours          12 of 71,525 routed nets

The worst paths are detours. With placement parasitics the same path from ``in_read_select[2]`` to ``g_asm[2].beat[47]`` meets by 0.73 ns, but three nets of the head entry's data (``net44525``, ``net44828``, ``net44591``, spans of 1,154 to 1,418 um) were routed out to the die's east edge and back, 2,940 to 2,983 um of guides each, in a box from x 2,383 to 4,394 um and y 958 to 1,930 um, beside the upper right channel where only TopMetal2 crosses. Nine shorter nets in the band take 856 to 2,009 um of guides. The spine's vertical tracks beside the upper channels were therefore full for these nets, although the router reports no overflow. The detailed route follows these guides, so the routed top keeps these misses unless the spine gets more room for the head entry's data or the nets are routed again.

I's detailed route and finish
-----------------------------

The detailed route of I (8 threads) took 1 h 28 min and ended with no violation:

.. code-block:: text

   iteration   0       1       2       3     4     5    6   7   8
   violations  55,986  16,563  14,491  586   103   26   1   1   0

Its wirelength is 11,214,066 um with 617,461 vias. Fill, the final database, the SPEF and the GDS followed (finish and report 9 min 12 s). The router followed shorter paths than the global route's detours for the head entry's data. The flow's own timing on the final database, with its SPEF at both corners, propagated clocks and sign-off's functional case analysis (``scan_en`` and ``test_mode`` at 0, shift inputs false):

.. code-block:: text

   worst setup at slow     -3.62 ns (g_ingress[1] read pointer to u_link_mem bank 0 A_WEN)
   setup TNS               -28.24 ns
   worst hold at fast      -0.11 ns (u_link_mem bank 0 A_ADDR[6]; four more link memory pins to -0.08 ns)
   clk, next endpoints     merger lane gates' enables -0.97 to -0.49 ns, g_asm[2].beat[28] -0.53 ns,
                           splitter s2_cell -0.53 to -0.45 ns, u_merger.push_data[224] -0.44 ns
   dma_clk                 u_out_gate enable -0.78 ns, egress output data from -0.42 ns

The worst path ends on a hold delay cell, ``hold52408`` (``sg13g2_dlygate4sd3_1``), that the global route's hold repair put before the link memory's write enable. It drives 0.338 pF of wire with a 2.13 ns slew, and the macro's setup time at that slew is 3.00 ns. The ``dma_clk`` misses are those of I's configuration that J moves into the fence. These are the items for the repair round on the routed database (parasitics-sga_top, eco-sga_top), which was not run in this session.

.. image:: sga_top_routed_7.png

The picture (scripts/gds_png.py) is I's GDS: the four channels with their memories, the spine with the DMA fence at its south end, and the band with the two link memories.

K: a wider spine
----------------

K is J with the spine sized at 36% track use in place of 42% (750 um, core 4,484.6 x 2,990.0 um), to give the head entry's data and the port nets more vertical tracks. It was placed (3 threads) and taken through the tree (3 threads). Its placement missed setup by 1.11 ns at slow in the fence itself, from a read select through the pop decision to ``in_rptr[2]`` (TNS -25.53 ns with the test pins free). Part of the pop decision's logic had left the fence: synthesis had merged the read selects' enable (``drain_start | pop``) with terms of ``pop`` itself, and the gates that hold those terms also feed the band, so the rule that a cone cell joins once all its loads are inside left them out, and the placer drew them up the spine (a wire of 1.3 ns each way). In I and J the same gates happened to stand near the fence. After the tree the core clock's registers arrived from 6.645 to 6.903 ns at slow, about 0.6 ns later than in I with the longer spine.

Sign-off of I
-------------

``signoff run -j 10 --record signoff/sga_top.toml`` was started on I's final database and GDS, before any repair round. At this writing these groups had read their verdicts: lock, design, size, bench (16 of 16), coverage, structure, equiv (with ``scan_en`` and ``test_mode`` at 0), crossings (9 of 9), gatesim (24 of 24), mutants, rtl, placement, grid and power passed. Antenna failed: 118 nets break the rule, the worst on Metal3 at ``u_req_xbar.g_pair[0].g_channel[0].data_q[5]`` (ratio 555.12 against 200.00), since the 1,503 diodes of the global route and the detailed route's own repair did not cover what the detailed route left. DRC was still running after 32 minutes, and timing, clocks, routing, electrical, LVS, IR and the record had not reported, so this run gives no verdict, and signoff/pending still carries r4g's rows for the top.
