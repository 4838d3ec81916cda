top-route-2: sga_top with a free spine middle, gated scan ports and a trimmed tree
==================================================================================

The top was synthesized again from the RTL with the channels' scan ports gated by ``scan_en`` (commit ad2e968) and placed, given its tree and routed from committed scripts at commits ad2e968 to 2d9797a. The channel views were those of its repair rounds in place at each step (eco3 for synthesis and placement, eco6 for the tree, eco8 from global routing on). Runs used 8 threads up to the tree and 10 from global routing on.

What changed against top-route-1, and why
-----------------------------------------

- The first top route left 23,122 Metal2 shorts and 10,558 Metal2 spacing violations after the router's first pass, with the spine packed to the placement density by cells whose pins took the same Metal2 tracks that the channels' port nets run upright on. The spine's middle half now holds no cells (a hard blockage from the core's bottom edge to the band, 1989.2 to 2214.1 um), and the placement density is 0.50 instead of 0.60, which spreads the band's logic over more of its width.
- The functional mode timed the scan ports at the cluster buses' budget (scan_out[2] -1.65 ns placed). The channels' scan inputs and outputs are now ANDed with ``scan_en`` in the RTL and the top's own chain outputs by the stitching script, so that they hold still outside shift.
- The tree builder left the flops behind clock gates spread over 4.75 to 5.80 ns at the slow corner, and hold repair put delay cells on the merger's pick path (-1.34 ns). A trim stage now buffers early gates and leaves after the tree, and scan inputs that miss hold get a buffer of their own before hold repair (flow/common/clock_trim.tcl and scan_hold.tcl).

Placement
---------

.. image:: sga_top_placed.png

The spine's free middle shows as the white column between the two halves of the spine. With the functional constraints as committed (test pins tied as in sign-off's functional mode, scan inputs false there; flow/common/report_timing.tcl, slow corner, ideal clock), the worst path was a merger clock-gate enable at -0.05 ns (TNS -0.05 ns), and ``dma_clk`` met with +0.23 ns. Before the scan-input exception, the dma chain's first link from ``scan_in[7]`` read -0.97 ns there.

Clock tree
----------

The trim stage took 458 buffers in six rounds toward the 75th percentile of the gates' and leaves' latest arrivals (5.714 ns at slow). By flop, at the slow corner with placement parasitics:

.. code-block:: text

                  flops   min     p10     median  p90     max    (ns)
   top-route-1
     free          1106   5.136   5.271   5.315   5.396   5.530
     gated        11910   4.748   5.328   5.519   5.663   5.798
   top-route-2
     free          1106   5.614   5.621   5.698   6.019   6.431
     gated        11910   5.482   5.617   5.675   5.735   5.890

The gated flops came within 0.41 ns of each other, but a tenth of the free flops overshot: a buffer before a whole leaf adds more than the 0.10 ns tolerance where its leaf is long, and the stage does not take a buffer back. The spread over all flops is still 0.95 ns, against the specification's 0.48 ns at slow.

At the fast corner, 14,490 scan links (a flop's ``Q`` to the next one's ``SCD``) were read after the tree: 12,626 within 0.05 ns of each other and 263 with the capture clock 0.10 ns or more late. Even at equal arrival a direct link misses hold by a few picoseconds at the fast corner with the 0.05 ns margin, since the scan input's hold time is close to the flop's clock-to-output, so the links still needed delay: 1,723 scan inputs got a buffer of their own and hold repair inserted 1,831 delay cells on those branches, none on the pick path. After the tree, with sign-off's functional case analysis and placement parasitics at slow, the functional worst path read -0.03 ns (``u_splitter.s2_cell[9]``, merger push data) and hold +0.04 ns; the merger's pick path met.

Global routing
--------------

.. code-block:: text

   Metal2 0.45, Metal3 0.40   2,300 overflowed edges after 15 extra passes, between 1,500 and
                              1,900 um up where the spine meets the band; stopped
   Metal2 0.30, Metal3 0.30   11 overflowed edges after 30 extra passes
   region adjustments         17,380,398 derated Metal2 resources against 1,238,406: a rise,
                              not a cut; stopped

The flow's own stage stopped on the 11 edges even with ``-allow_congestion``, in the incremental pass that follows for power recovery (GRT-0116), so the route runs as the project's stage flow/common/global_route_congested.tcl, which does the flow's steps without that pass. Its antenna repair found 1,112 nets over the rule, put in 1,348 jumpers and 629 diodes, and was still rerouting 1,395 nets through the congestion 40 minutes later; it was stopped, and the stage now leaves antennas to a repair on the routed database, as on the channel. The global route itself repeated exactly (11 overflowed edges, 11,003,234 um of wire).

.. code-block:: text

   Layer      Resource   Demand    Usage   Overflow
   Metal2       825784   347575   42.09%   3
   Metal3      1021044   502897   49.25%   1
   Metal4       998401   181380   18.17%   5
   Metal5      1251990   229301   18.31%   1
   TopMetal1    160953     9493    5.90%   1
   TopMetal2     84364     2204    2.61%   0

.. image:: sga_top_congestion.png

The congestion map (scripts/layout_png.py with the router's final congestion report, each overflowed gcell drawn 30 um wide in red) shows the 12 gcells that the report lists at the two upper channels' top inner corners, where the spine meets the band: gcells of no capacity beside the channels' outline that the port nets cross. The spine itself has none.

With sign-off's functional case analysis and placement parasitics on the globally routed database, the worst functional setup path read -0.03 ns and hold +0.05 ns at the slow and fast corners.

Detailed routing
----------------

The router ran on 10 threads from the globally routed database (no antenna repair yet) and reached 0 violations after 86 minutes of routing (5 more for pin access). Against top-route-1 (66,172 and 28,978 after its first two passes), the violations fell quickly once the router's later ripup modes began:

.. code-block:: text

   iteration   violations   minutes
   0 (first)       52,511     19.8
   1               17,830     19.2
   2               15,417     14.5
   3                  862      8.5
   4                  211      4.6
   5                   77      1.1
   6                   69      2.7
   7                   61      2.7
   8                   61
   9                    1
   10                   0

The first routing left Metal2 shorts (16,783) and Metal2 spacing (8,538) first, as in top-route-1. The router's report after iteration 5 lists 77 violations spread over the band and the spine, among them Metal3 spacing at a channel's port pin at its top inner corner (``u_channel1``, ``req_addr[14]``) and Metal2 spacing on a clock net of the DMA egress.

Antenna repair after routing
----------------------------

The router reached 0 violations after iteration 10. The flow's repair that follows found 1,031 nets over the antenna rule (the global-route stage had left antennas alone), inserted 1,860 diodes and routed again; the diodes moved enough cells that this second routing began from 41,031 violations:

.. code-block:: text

   iteration   violations
   0               41,031
   1                8,012
   2                6,850
   3                2,154
   4                1,159
   5                  872
   6                  787
   7                  686

It was still running when this was written, so the top has no final database, GDS or sign-off from this run. Repairing antennas before detailed routing, as the kit's notes advise for a hardened block's inputs, or in the global-route stage with fewer diodes a pass, is the change for the next run.
