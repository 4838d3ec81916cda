top-route-3: sga_top with antenna diodes before detailed routing
================================================================

The top's third route starts from the database of top-route-2 after its tree (4_cts.odb, commits ad2e968 to 2d9797a), so placement and the tree are those recorded there. Global and detailed routing ran from the scripts of commit 52419cc on 10 threads, with the channel views of eco8 (eco12's views differ from them by under 1 ps on the slow arcs, and the LEF is the same).

What changed against top-route-2, and why
-----------------------------------------

- top-route-2 reached 0 router violations, and then the flow's antenna repair inserted 1,860 diodes, which moved enough cells that the router began again from 41,031 violations and had not finished after seven more iterations. The repair now comes before detailed routing, in the project's global-route stage, with diodes only (jumpers reroute their nets through the congestion) and a ratio margin of 15%. The flow's repair after detailed routing is off (SKIP_ANTENNA_REPAIR_POST_DRT).
- The channel's abstract carries no antenna values, so a net that crosses a channel's edge is checked without the gate on the far side. Before global routing, one ``sg13g2_antennanp`` is placed just outside the halo beside each of the channels' signal inputs, and one beside each top gate that a channel output drives (flow/common/block_diodes.tcl): 1,666 diodes, legalized with the flow's displacement limits, with no placement failure.

Global routing
--------------

The route itself took 53 minutes on a loaded machine (21 in top-route-2) and ended with 1 overflowed edge on Metal4, against 11 in top-route-2:

.. code-block:: text

   Layer      Resource   Demand    Usage   Overflow
   Metal2       825784   345844   41.88%   0
   Metal3      1021044   496221   48.60%   0
   Metal4       998401   183229   18.35%   1
   Metal5      1251990   226898   18.12%   0
   TopMetal1    160953     8759    5.44%   0
   TopMetal2     84364     2912    3.45%   0

.. image:: sga_top_congestion.png

The congestion map (scripts/layout_png.py with the router's final report, overflowed gcells drawn 30 um wide in red) shows the three gcells that the report lists, at the two upper channels' inner top corners where the spine meets the band, 1,886 to 1,958 um across and 1,894 to 1,908 um up. The spine itself has none (DR-9).

The antenna repair found 910 nets over the rule with the margin and inserted 1,665 diodes, then 49 nets and 124 diodes in its second pass, and 5 nets were left over the rule (check_antennas, without margin). With sign-off's functional case analysis and placement parasitics on the globally routed database, the worst setup path read -0.05 ns at slow (7 endpoints, TNS -0.18 ns, a merger lane gate's enable and merger push data) and hold +0.05 ns at fast.

Detailed routing
----------------

The router reached 0 violations after iteration 11, in 105 minutes of routing:

.. code-block:: text

   iteration   violations   minutes
   0 (first)       53,148     21.2
   1               17,547     17.2
   2               15,322     16.8
   3                  699     10.9
   4                  152      6.8
   5                   77      2.6
   6                   45      4.6
   7                   31      4.5
   8                   31      4.6
   9                    1      7.2
   10                   1      0.2
   11                   0      8.6

The last violation was a Metal4 short between two signal nets at (2,324.1, 1,908.8) um, in the band above the spine. After routing, check_antennas read 135 nets over the rule (141 pins): the router's wires differ from the global route's, and the 15% margin did not cover them.

Sign-off of the routed top, before antenna repair
-------------------------------------------------

The routed database was taken through fill, the final report and GDS as a variant of its own (route3u, 2 threads), while the repair round below ran on the base. ``signoff run signoff/sga_top.toml --only`` with every group but drc (4 cores, 48 minutes) read:

.. code-block:: text

   passed     lock design equiv crossings coverage placement bench grid parasitics corners
              power macros ir constrained exceptions sdc gatesim routing rtl mutants
   setup      -2.509 ns at slow, functional (563 of 16,375 endpoints, TNS -237.4 ns)
   hold       functional -0.072 ns at fast (70 endpoints, into the link memory's A_DIN);
              scan -0.245 ns at slow (52 endpoints)
   electrical slew 387 pins over at slow (place47550/A 9.29 ns), capacitance 87 pins
              (place47571/X 1,384 fF), fanout 16 at 4 gated-clock roots
   clocks     12 clock pins over 150 ps at typical (348 ps)
   antenna    135 nets over the rule
   lvs, levels  the channel's own run on its final GDS had not ended, so nothing showed
              that GDS clean; run again once it had passed (``--only lvs,levels``, 40
              minutes), the top's LVS passed with the channel as a block that its own run
              passed, and levels passed; the run's only failures were the open list's rows
              for the two groups, read at its start, which are removed
   structure  20 unread inputs, the link entry's reserved bits; listed as allowed since,
              and the group then passed (7 of 7)
   power      79.9 mW; wire 9.15 m; 58,323 cells in the synthesized netlist
   drc        not run

With placement parasitics the worst path had read -0.05 ns. The failing endpoints after extraction, by startpoint, were: channel output ports 193 (u_channel0 120, worst -2.51 ns; u_channel1 41 and u_channel3 29, worst -1.09 ns), merger registers 231 (-0.89 ns), crossbar registers 99 (-0.93 ns), DMA port registers and DMA inputs 14 (-2.35 ns), and 24 more from ingress and pull data (own timing script on sign-off's view, slow corner).

The worst paths start at the channels' ports. ``u_channel0``'s ``rsp_data[52]`` (window data to the merger) drives 1.09 pF: its pins span 1.45 mm, but its route runs 5.19 mm, 3.4 mm of it on Metal3, down the channel's inner edge, along its bottom, up its outer edge 6 um from the die's edge, and back along the band (bounding box 5.8 to 2,312.6 um across, 968.5 to 1,933.3 um up). 19 of the 1,105 nets at the channels' edges run more than twice their pins' span and over 1 mm, 17 of them at ``u_channel0``, all of them from the upper channels' inner edges into the band. The global route had sent them round the channels, since the spine's mouth into the band, where its three overflowed gcells lie, was full. The global route's own timing report (-3.91 ns, with the test pins free) had shown this, while the placement estimate could not. The flow does no repair after the tree at this level (SKIP_INCREMENTAL_REPAIR), so the long nets kept the drivers chosen at placement, which explains the slew and load misses.

Repair on the routed database
-----------------------------

- Antennas (flow/common/eco_antenna.tcl, 10 threads, 108 minutes): the first round inserted 183 diodes on the 135 nets, and the router's incremental passes went from 7,151 violations to 3,595, 3,555, 94, 5 and then 0. The second round found 13 nets and inserted 22 diodes (604, 30, 5, then 0 violations), and the third found 2 nets and inserted 2 diodes (26, then 0). One net still broke the rule after the third round, and the script stopped as written, before it saved the database, so the three rounds' work was lost. The script now saves the database first and then fails, so that a later round can start from it.
- Setup, hold and loads (flow/common/eco_hold.tcl on route3u with sign-off's parasitics, 6 threads): before repair it read setup -2.68 ns, hold -0.24 ns and TNS -243.6 ns (test pins free). It sized up 305 buffers on failing paths and over their loads and buffered 21 channel and memory outputs at their pins; repair_design then inserted 204 buffers in 297 nets and resized 28 cells, repair_timing resized 277 cells and swapped pins on 125 but could not raise the worst slack (-2.677 ns, RSZ-0062), since the detoured wires stay as they are, and hold repair inserted 848 buffers. 4,149 cells moved or were added and 6,143 nets were to be routed again; the incremental global route was running at this writing.

Next run
--------

The spine's mouth into the band decides the top. The channels' response and request ports on the upper channels' inner edges must reach the band without a detour: either the mouth gets more routing room (a wider spine at its top, or no cells near the mouth), or the long port nets are given the upper layers, where Metal4, Metal5 and TopMetal1 stand below 20% use. The global route's timing under its own parasitics, with sign-off's case analysis, is to be read before detailed routing starts, and a repair round follows the route.

Own checks
----------

``make -f flow/own.mk own-checks`` ran on the channel's eco12 and the top's route3u (their sign-off runs' netlists and parasitics). By landing it had given:

.. code-block:: text

   floorplan          top PASS: outline 1.493:1, utilization 76.08% (channels and memories
                      included), plain channels between the channels 22.68 um;
                      channel FAIL: utilization 59.52% outside 47 to 57%
   clock-skew         top FAIL: flat with the channels' registers, clk 1.445 ns at slow and
                      0.542 ns at fast (27,052 registers), dma_clk 0.461 and 0.208 ns;
                      channel FAIL at fast (0.180 ns against 0.17), PASS at slow (0.427 ns)
   four-state-reset   PASS: 147 samples with every control output known
   macro-list         PASS at synthesis and on the final netlists
   scan-shift         channel PASS (one chain of 3,509 flops); the top's simulation of its
                      28,530 scan flops was still running after 45 minutes, and its chain
                      count before the simulation read 0 flops on chains, which needs a look

The remaining checks (TopMetal2 spacing, IR share, clock slew, flat timing and the strict antenna deck on the top's GDS) had not run by landing.
