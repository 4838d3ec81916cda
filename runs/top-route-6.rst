top-route-6: the DMA port fenced at the spine's south end
=========================================================

The sixth top run takes the RTL of the size cut with the merger fix (commit 8b78ad4, the RTL of main) from its floorplan through placement, the tree and the global route, with the channel views of eco12, on 6 threads for placement and 8 for the tree and the routes. It follows top-route-5, whose global route overflowed where the spine meets the band because the placer drew the DMA port's FIFO entries into the band.

The fence
---------

keepouts.tcl now makes a placement region, ``dma_port``, at the spine's south end between the lower channels' keep-outs, beside the DMA pins, and sizes its height for 55% utilization of its members. The spine's hard strip and its soft outer quarters start above it. The members are every flop clocked by ``dma_clk`` (found from the clock net, through the clock gates) with those gates, the ingress read selects, and the logic cells that read only from these and the DMA pins, with their tie cells. The egress read side (``u_dma_port.dma_out_*``, ``u_dma_port.out_*``, matched by name or by the net a flop drives) stays with its FIFO entries in the band.

The global placer of this release cannot place a region. Given the region as a group it initialized it (GPL-0032), read its free area as negative because the core holds the channels (``Fixed instances area: 7971174`` in a region of 193,314 um2), set its target density to -0.01 (GPL-0302), and its overflow stood at 1.0189 through 320 iterations. A second pass that held every other cell fixed and blocked the core round the fence failed the same way (target density -0.09) and then diverged (GPL-0305). So the fence is a soft blockage during global placement, and a stage of the project's own, dma_place.tcl, run after it, places the members in the fence. Buffers and inverters whose nets reach only the fence, other such cells and the DMA pins join it first, chains of them included. Then twelve rounds take each member to the mean of its nets' centres (nets up to a fanout of 40, pins outside held at the fence's edge) and spread the members again, rows by height and places along each row in proportion to their area. The detailed placer legalizes them inside the region.

Placement, step by step
-----------------------

.. code-block:: text

   variant  what changed                                     worst setup (ns), placed, functional mode, ideal clocks
   A        fence of u_dma_port's dma_clk flops, by name     dma_clk -2.53 (dma_in_ready), clk -2.38 (scan_out[3])
   B        every dma_clk flop, by its clock net             dma_clk -2.01 (scan_out[7]), -1.30 (dma_out_cell[0]); clk -2.14 (scan_out[2])
   C        egress read side left in the band, centre rounds clk -2.71 (scan_out[2]), -0.56 (in_rptr[3]); dma_clk -0.96 (scan_in[7]); TNS -94.67 ns
   D        C, buffer chains join the fence, and the placer  clk -2.43 (scan_out[3]), -1.27 (in_read_select[7]); TNS -79.06 ns;
            keeps none of its timing buffers                 the tree's legalizer failed on one buffer (DPL-0036)
   E        C with buffer chains joining the fence           clk -2.71 (scan_out[2]), -0.56 (in_read_select[7]); dma_clk -0.95 (scan_in[7]); TNS -17.57 ns

The readings are from flow/common/report_timing.tcl with placement parasitics and the test pins free, so the scan ports carry the flow's own budget of 5.65 ns at 8.70 ns, which sign-off's scan mode (10 ns of a 50 ns shift) does not use.

- A: the fence took the flops named ``u_dma_port.*``. Six pointer flops that synthesis names by number (``_63580_`` to ``_63585_``, driving ``in_wptr`` and ``out_rptr``) stayed in the band, and ``dma_in_valid`` ran to them and back (2.0 ns of wire).
- B: every flop clocked by ``dma_clk``. The egress read selects were then in the fence and the egress entries in the band, so a select ran up the spine and the multiplexer's data ran back down in one ``dma_clk`` cycle.
- C: the egress read side left in the band, and the centre rounds in place of a single spread by the first placement's order. In a trial on top-route-5's placement the rounds took the whole design's legalized wirelength from 8,281,252 um to 8,058,280 um. Its global route is below.
- D: buffers inserted by the timing-driven global placement are placed with the soft keep-outs in force, and in C the first buffer of a lower channel's ``scan_out`` stood 2.2 mm from its pin. Leaving every buffer to the repair after placement (``GPL_KEEP_OVERFLOW = 0``) made it insert 8,135 buffers and took the merger's pick register from met to -1.06 ns, and the tree's legalizer failed, so this setting was not kept.
- E: as C, with the buffer chains on the DMA pins' nets inside the fence. It is the configuration of this commit.

.. image:: sga_top_placed_6.png

The picture (scripts/layout_png.py) is E's placement: the fence filled at the spine's south end, the spine's outer quarters with repair buffers only, and the band.

In E the functional paths that miss are the ingress FIFO's read side. The head entry's header is read through the fence's multiplexer, decides in the band whether the head is popped, and sets ``in_read_select`` in the fence again, a round trip of about 3.8 mm in one core cycle (-0.56 ns). The assembly registers take the multiplexer's data up the spine (-0.24 ns).

The tree and the global route of E
----------------------------------

The tree stage's legalizer first failed on one repair buffer (DPL-0036 on ``rebuffer46586``) with its default reach of 500 sites and 100 rows. Buffers on nets that cross a channel land over it, so the tree stage and the global route's repair now legalize with the reach of placement (``LEGALIZE_ARGS``, 2,500 um across and 300 rows), and the stage passed: 413 delay buffers for the trim, 1,500 setup moves and 2,154 hold buffers, worst setup -2.52 ns (a scan output, flow budget) and hold +0.05 ns.

The global route did not converge. Its congestion reports read 12,295 overflowed gcells (total overflow 16,970) after 5 extra passes and 11,402 (16,099) after 10, and the run was stopped in its twelfth pass. Of the gcells after 5 passes, 10,467 have no capacity: they lie over the upper channels, up to 650 um either side of the spine, where the router sent vertical wires that the spine could not take, and the rest lie in the spine between 700 and 1,900 um up. The nets in them are the channels' ``arrive_data``, ``channel_bist_dout`` and ``req_data``, ``dma_out_data`` and buffered nets. ``dma_in_data`` no longer appears, since its nets now end in the fence.

.. image:: sga_top_congestion_6.png

The map (scripts/layout_png.py with the report after 10 passes, overflowed gcells in red) is drawn on E's placement after the tree.

A count of the nets whose pins lie both above and below a level shows why. At the spine's top (1,700 um up) 1,790 nets of E cross, and 1,472 at 1,400 um; the routed top of the RTL before the size cut (top-route-4) had 1,193 and 935. The floorplan sized the spine (450 um) for the 1,237 nets at the channels' ports at 60% use of Metal2, Metal4 and TopMetal1, which held for the earlier RTL and no longer does. Among the named nets, 204 ``channel_bist_dout`` nets cross at 1,400 um against 28 before, where the earlier placement merged the channels' BIST words in the spine (64 ``u_bist_port.return_merge`` nets crossed instead), and the unregistered window words (``arrive_data``) and the DMA output data (88 named nets) run the spine's height.

F: the spine widened
--------------------

floorplan.tcl now takes the spine's track use from ``TOP_SPINE_TRACK_USE``, set to 0.42 so that the same 1,237 counted nets give a spine of 640 um in place of 450 um. The core grows from 4,184.6 x 2,793.4 um to 4,374.7 x 2,918.2 um (3:2 kept, band 1,023 um), and the fence becomes 619.8 x 279.7 um, below the lower channels' port pins. F is E's configuration with this floorplan, run from the floorplan on.

.. code-block:: text

   stage                                              worst setup (ns)                     notes
   placed, ideal clocks, functional mode              -0.98 (g_asm beat[0], functional)    TNS -108.71 ns; -1.52 on the flow's scan port budget;
                                                                                            dma_clk -1.18 (scan_in[7] to SCD)
   after the tree (flow's own reading, test pins free) -1.98                               hold +0.05 ns
   global route, before its repair                     -1.97 (g_asm beat[4])               766 endpoints

The wider floorplan lengthens the path from the fence's multiplexer up to the assembly registers in the band, which now binds (-0.98 ns placed, -1.84 ns during the tree's setup repair).

The global route's congestion report after 5 extra passes lists 3 overflowed gcells with a total overflow of 6, all horizontal, at 2,513 um across and 1,908 to 1,930 um up: the right upper channel's inner top corner, where the spine meets the band, with the channels' ``req_data``, ``req_be`` and buffered nets. E read 12,295 gcells at the same pass. After the sixth pass the router's final report read no overflow on any layer (GRT-0096), in 3 min 32 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1010145        400276           39.63%             0 /  0 /  0
   Metal3         1252439        503668           40.21%             0 /  0 /  0
   Metal4         1221604        267566           21.90%             0 /  0 /  0
   Metal5         1535734        235373           15.33%             0 /  0 /  0
   TopMetal1       196343         18337            9.34%             0 /  0 /  0
   TopMetal2       104198          3096            2.97%             0 /  0 /  0
   Total          5320463       1428316           26.85%             0 /  0 /  0
   Total wirelength: 11892232 um, routed nets: 75687

The stage's repair under the global route's parasitics then began at -1.97 ns (the assembly registers). The run was left going towards the detailed route when this record was written, so the repair's result, the detailed route and the routed timing are not in it.

.. image:: sga_top_placed_6f.png

The picture is F's placement with the 3 gcells after 5 passes in red (drawn 30 um wide at least).

What follows
------------

- Route F and take it through the repair round on the routed database and sign-off.
- The ingress FIFO's read side (the multiplexer in the fence, the pop decision and the assembly registers in the band) binds setup, by 0.56 ns in E and 0.98 ns in F at placement.
- Three fence cells in E, and five in F, stand outside the fence after detailed placement (the floorplan check's finding; F's check is otherwise clean at a utilization of 0.660).
- The flow's scan port budget, which sign-off does not use, takes repair moves from the functional paths.
