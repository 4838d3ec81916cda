top-route-4: sga_top with the spine's top kept free of the placer's cells
==========================================================================

The top's fourth route starts again at macro placement, from the synthesized netlist and floorplan of top-route-2 (commit ad2e968), with the scripts of commit 5800053 and the channel views of eco12. Placement and the tree ran on 4 threads, the global route on 6 and the detailed route on 10.

What changed against top-route-3, and why
-----------------------------------------

In top-route-3 the global route sent 19 of the upper channels' port nets round the channels, one of them 5.19 mm for a 1.45 mm span, and setup missed by 2.509 ns after extraction. The spine's outer quarters, beside the channels' port edges, held 6,510 cells (1,345 scan flops among them) and were packed to 86 to 95% where the spine meets the band. Those cells' pins took the quarters' Metal2 tracks, and Metal4 overflowed at the same spot. A count of the route guides crossing the spine 9 um below the band found 1,072 upright guides on Metal2 and 909 on Metal4, against 656 and 797 derated tracks.

- Soft placement blockages now cover the spine's outer quarters over their whole height and a 150 um strip of the band above the spine (flow/sga_top/keepouts.tcl, TOP_SPINE_SOFT_HEIGHT and TOP_MOUTH_HEIGHT). The global placer keeps its cells out, and repair buffers and diodes may still stand there. After placement the quarters held 1,005 cells (915 of them buffers), and the spine's middle half stays a hard blockage.
- The project's global-route stage now repairs under the global route's parasitics (GRT_REPAIR). Setup is repaired with sign-off's functional case analysis (``scan_en`` and ``test_mode`` at 0, shift data pins not timed for setup), since with the test pins free the repair spent its passes on shift paths into the channels, which shift at 50 ns in the scan mode. Hold is then repaired with the test pins free, shift paths included.
- Before detailed routing the stage lists nets whose route guides span at least twice their pins' box and 500 um more (flow/common/route_detours.tcl). On top-route-3's global route it listed 18 nets, ``arrive_data[52]`` among them.

Placement and tree
------------------

.. code-block:: text

   stage                               worst setup (ns)   notes
   timing-driven global placement      -5.65 (placer's estimate)
   repair after placement (test pins free)   -1.14        TNS -4.07 ns
   after the tree (test pins free)          -1.11        1,476 hold buffers
   after the tree, functional case analysis -0.17        TNS -0.68 ns, hold +0.02 ns

top-route-3's placement read -1.72 ns after repair and -1.85 ns after the tree, with the test pins free. The functional reading after the tree is from flow/common/report_timing.tcl with the sign-off mode's SDC and placement parasitics. Its failing endpoints were clock-gate enables in the ingress and the merger's lanes and two crossbar source registers.

.. image:: sga_top_placed.png

Global route
------------

The route itself took 2 minutes (53 in top-route-3), after 12 minutes of pin access, and ended with no overflow:

.. code-block:: text

   Layer      Resource   Demand    Usage   Overflow
   Metal2       825784   355578   43.06%   0
   Metal3      1021044   470307   46.06%   0
   Metal4       998401   192604   19.29%   0
   Metal5      1251990   253060   20.21%   0
   TopMetal1    160953    12470    7.75%   0
   TopMetal2     84364     4198    4.98%   0

The repair then inserted 62 buffers for slew and capacitance, sized 80 cells and inserted 2 buffers for setup (worst -1.17 ns to -0.23 ns under the global route's parasitics, 12 endpoints left), and inserted 498 hold buffers. The incremental routes after the repair left one overflowed gcell, in the band at 2,362 um across and 2,484 um up, right of the link memories and away from the spine. The antenna repair with diodes found 916 nets over the rule with its 15% margin and inserted 1,443 diodes, then 56 nets and 85 diodes, and 4 nets were left over the rule without the margin. The detour list was empty (0 of 79,953 signal nets).

.. image:: sga_top_congestion.png

The congestion picture draws the one overflowed gcell in red; the spine has none (DR-9).

With sign-off's functional case analysis and the global route's parasitics, the worst setup path read -0.76 ns (the second link memory's ``A_ADDR[1]``), then -0.38 ns at its ``A_DIN[8]`` and -0.33 ns at ingress clock-gate enables, TNS -3.54 ns, and hold -0.05 ns at fast. A first global route without the repair (variant r4a) had read -1.26 ns and TNS -120.8 ns in the same view.

Detailed routing
----------------

The router reached 0 violations after its 7th iteration, in 92 minutes on 10 threads (105 minutes and 11 iterations in top-route-3):

.. code-block:: text

   iteration   violations   minutes
   0 (first)       49,564     17.7
   1               15,002     17.8
   2               13,284     22.2
   3                  366     12.9
   4                   21      2.9
   5                   17      9.4
   6                   17      6.8
   7                    0      2.6

Wire length 9.33 m (Metal2 2.54 m, Metal3 3.36 m, Metal4 1.50 m, Metal5 1.83 m, TopMetal1 0.08 m, TopMetal2 0.02 m). Fill, the final report and GDS followed as the variant r4c, without an antenna round: antennas are repaired in the round on the routed database below, together with setup, hold and loads.

.. image:: sga_top_routed.png

Sign-off of the routed top, before its repair round
---------------------------------------------------

``signoff run signoff/sga_top.toml --only`` with every group that reads the layout (the RTL's bench, coverage and mutants left out, since the RTL has not changed since top-route-3, and the DRC decks left out; 4 cores, 45 minutes) read on r4c:

.. code-block:: text

   passed     structure crossings placement equiv grid parasitics corners
              macros power routing gatesim ir rtl exceptions constrained sdc lvs levels (18)
   setup      -1.299 ns at slow, functional (286 of 16,373 endpoints, TNS -63.4 ns); typical +0.935,
              fast +1.606; scan mode +1.606 ns at slow
   hold       functional -0.122 ns at slow (bist_en, 1 endpoint), -0.077 ns at fast (19);
              scan -0.221 ns at slow (45 endpoints, shift paths from scan_in[4])
   electrical slew 21 pins at slow (the link memory's A_ADDR[1] 1.069 ns against 0.595 ns),
              capacitance 46 pins (a crossbar address register at 430 fF), 6 scan ports with
              no buffer between port and logic
   clocks     8 clock pins over 150 ps at typical (205 ps)
   antenna    93 nets over the rule
   size       48,866 cells of the top's own against 42,000
   power      111.4 mW, the four channels' 35.2 mW included (8.81 mW each, from their own run)
   ir         0.082% (0.98 mV)
   skew       0.782 ns (sign-off's figure), clock latency 5.30 ns at slow

Against top-route-3, the worst setup slack rose from -2.509 to -1.299 ns and the failing endpoints fell from 563 to 286, the slew misses from 387 to 21 pins and the load misses from 87 to 46, with no repair after detailed routing in either. The worst path now runs from an ingress read pointer to the second link memory's address pin, whose net carries a diode from the antenna repair at global route and reaches the pin at a slew of 1.07 ns.

Top DRC decks
-------------

``signoff run --only drc`` on r4c's GDS ran the kit's main rules in three decks (front end, back end, wells) in 79 minutes, one core each: 590 KLayout rules, 0 markers, and the GDS held every shape and cell of the database. The kit's extra rules were left out, as a release run leaves them out above 10,000 cells (signoff/sga_top.toml). On the third route's GDS the extra decks that ended (the maximum rule set and three latch-up decks, 4 hours 20 minutes on 3 cores) had read 0 errors before that run was stopped.

Own checks
----------

``make -f flow/own.mk`` on r4c's database, GDS and sign-off views, before its repair round:

.. code-block:: text

   floorplan          top PASS: 1.493:1, utilization 76.1% (channels and memories included),
                      plain channels 22.68 um (the channel's utilization miss stands, 59.52%)
   macro-list         PASS at synthesis and on the final netlists
   tm2-spacing        PASS: no TopMetal2 line wider than 5 um, so the rule never applies
   ir-share           PASS: 0.108% on VDD and 0.115% on VSS over both levels, against 3%
   four-state-reset   PASS: 147 samples with every control output known
   flat-timing        FAIL: functional setup -1.299 ns and hold -0.309 ns at slow, hold
                      -0.127 ns at fast; scan hold -0.408 ns at slow and -0.205 ns at fast
   clock-skew         top FAIL on clk: 1.444 ns at slow, 0.477 ns at fast (27,052 registers,
                      flat with the channels'); dma_clk PASS: 0.142 and 0.108 ns
   scan-shift         PASS: 8 chains, 28,530 flops, each pattern seen after its chain's length

Flat timing reads hold worse than sign-off does with the channel's views (-0.309 against -0.122 ns at slow), since it times the channels' own registers beside the top's. The strict antenna deck ran on the third route only, where it failed at 122 of the top's nets.

Repair round on the routed top (r4e) and names stage (r4g)
-----------------------------------------------------------

``make -f flow/flow.mk eco-sga_top ECO_FROM=r4c ECO_TO=r4e`` (8 threads, 2 hours 30 minutes with the final report and GDS) read r4c with sign-off's parasitics of it. It sized up 267 buffers, 8 of them clock buffers whose flops' clock pins were over 0.20 ns of slew at slow, put buffers at 12 link-memory pins and at 6 scan ports that met logic straight, inserted 74 buffers for slew and load, sized up 105 cells for setup under the functional case analysis and inserted 285 hold buffers. 1,827 cells were moved or added and 2,923 nets routed again. The detailed route reached 0 violations (15,912 after its first pass). Two antenna rounds followed: 122 nets took 186 diodes, then 8 nets took 22, and none was left.

r4e's netlist tied three scan inputs to the outputs of their new buffers. The port buffer had moved the port to a new net and left the logic on a net that kept the port's name, and OpenROAD's netlist writer joins an input port only to a net of the port's own name. Sign-off's structure check found 3 undriven pins and 3 ports with fighting drivers. The port buffers now keep the port on its net and move the logic, and ``make -f flow/flow.mk names-sga_top`` renamed the 6 nets on r4e's database with no change to the metal (variant r4g).

``signoff run signoff/sga_top.toml`` on r4g, every group, with the configuration of commit ccc1e1b (whose RTL is that of the layout), read SIGNOFF FAIL: 25 groups passed, setup, electrical and size stayed open, and it failed on two pending rows with nothing left under them (clocks and antenna, since removed) and on the record group (the run was not recorded):

.. code-block:: text

   setup      -0.435 ns at slow, functional (42 of 16,374 endpoints, TNS -3.95 ns), from a request
              queue's read pointer to a crossbar source register
   hold       functional met at every corner; scan -0.018 ns at fast (1 endpoint)
   electrical 3 slew pins at slow (2.535 ns against 2.507 ns), 11 load pins (381 fF against 300 fF)
   clocks     pass (the clock slew at typical is now within 150 ps)
   antenna    pass (0 nets)
   lvs        pass
   drc        pass: the kit's main rules, 0 markers (90 minutes on 3 cores)
   size       48,866 cells of the RTL before the size cut
   power      111.5 mW with the four channels at 8.81 mW each, clock 36.0 mW
   ir         0.077% (0.92 mV)
   skew       0.606 ns (sign-off's figure), clock latency 5.30 ns at slow

Own checks on r4g (``make -f flow/own.mk``): floorplan (top), the macro list, TopMetal2 spacing, scan shift, four-state reset and clock slew pass. Flat timing fails with functional setup -0.435 ns at slow and hold -0.039 ns at fast in both modes. Clock skew fails on clk with 1.257 ns at slow and 0.408 ns at fast (r4c: 1.444 and 0.477 ns), and dma_clk passes.  The IR shares pass (0.103% on VDD and 0.115% on VSS over both levels), and so does the strict antenna deck, with 0 nets over the rule and 42 tolerated items (ratio up to 220 against 200) on 5 nets; on the third route it had failed at 122 nets.

A second round from r4g (r4h: 94 buffers sized up, 13 buffers for loads, 8 cells sized for setup, 13 hold buffers, 491 nets routed again) was in its detailed route at this writing.
