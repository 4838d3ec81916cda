top-route-8: repair rounds on the routed size cut, its sign-off, and J's global route
=====================================================================================

The eighth top run takes I of top-route-7 (routed and finished, before any repair) through
repair rounds on its routed database against sign-off's own parasitics, and runs
``signoff run --record signoff/sga_top.toml`` on the first round's database, every group.
Beside it, J (the committed configuration) was taken from the RTL through placement, the tree
and its global route in a clean clone, on the channel that the clean clone had rebuilt (eco12).
I's configuration is that of commit b42521d with ``TOP_DMA_REGION_EXCLUDE`` set to
``u_dma_port.dma_out_* u_dma_port.out_*`` (the egress output registers in the band). Its RTL
is that of commit b42521d, which differs from the layout's only in an assertion.

First round (eco)
-----------------

``make -f flow/flow.mk eco-sga_top ECO_FROM=base ECO_TO=eco`` (8 threads, 2 h 12 min with the
final report and GDS) read I with sign-off's parasitics of it (from the partial sign-off of
top-route-7). It first stopped at once on ``scan_out[7]``: an output port that ends a failing
path, whose cell the timer gives as the top's own, which has no master. The round now passes
over ports there (commit af2c951). Before the repair the round read setup -4.39 ns and hold
-0.14 ns with the test pins free (TNS -257.1 ns). It then:

.. code-block:: text

   clock buffers over 0.20 ns of clock slew at slow     4, sized up
   buffers listed over their limits or weak on misses   334, sized up
   memory pins given a buffer                           37 (link memories)
   scan ports given a buffer                            scan_out[4], scan_out[6], scan_out[7]
   repair_design                                        16 resized, 133 buffers on 168 nets
   setup repair (functional case)                       230 resized, 57 pin swaps; -0.550 ns left
                                                        under the incremental estimate (u_out_gate)
   hold repair                                          286 buffers, +0.050 ns
   cells moved or added, nets routed again              2,300 and 3,651
   detailed route, violations by iteration              34,477  7,552  7,100  119  3  1  1  0
   antenna round 1                                      164 nets, 290 diodes; route 8,373 ... 0
   antenna round 2                                      9 nets, 9 diodes; route 315  20  11  0
   antenna nets left                                    0

Sign-off of the first round
---------------------------

``signoff run -j 9 --record signoff/sga_top.toml`` on the round's final database and GDS:

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), structure, coverage, equiv, placement,
         crossings (9 of 9), antenna, rtl, mutants, parasitics, corners, power, grid,
         exceptions, constrained, sdc, routing, macros, ir, lvs (11 of 11)
   FAIL  gatesim      23 of 24: final netlist, test bist seed 7, from random start seed2
   OPEN  slack        36 of 39: functional setup -2.042 ns at slow (482 of 15,485 endpoints,
                      TNS -441.5 ns), u_merger.pick_q[14] to u_merger.push_data[224];
                      output setup -0.628 ns (dma_out_cell[0]); scan setup -0.020 ns
                      (u_dma_port.in_rptr[2]); hold met in both modes at all three corners
   OPEN  electrical   9 of 19: slew at slow 99 pins over (worst wire44319/A 3.447 ns against
                      2.507 ns), capacitance at slow 52 pins over (worst wire53112/X 491.5 fF
                      against 300 fF), at typical 1 and 19, at fast 9 capacitance
   FAIL  clocks       14 of 16: clock-pin slew at typical 245.9 ps against 150 ps at
                      u_dma_port.out_data_select[4] (11 of 13,623 clock pins), both modes

DRC ran the kit's main rules in three decks (front end, back end, wells) and passed in
2 h 5 min (the wells deck alone took about two hours on one core); the kit's extra rules are
left out above 10,000 cells. The levels group failed: the channel's recorded sign-off
(eco12) had read the top's RTL before the size cut, which its gate-level runs simulate around
the channel, and sign-off compares those files. The goals group passed, and the record group
wrote 20 figures to runs/signoff.csv. The verdict line read SIGNOFF FAIL: 25 groups passed;
gatesim, clocks and levels failed; slack and electrical open.

Own checks on this database (``make -f flow/own.mk own-NAME``, build/own): floorplan passes
for the top (outline 1.494:1, plain channels 22.68 um) and fails for the channel as before
(utilization 59.52%); the macro list, TopMetal2 spacing, scan shift (8 chains, 27,659 flops,
with the channel's chain of 3,509), four-state reset (147 samples) and clock slew (not
applicable: no clock path slew limit in the SDCs) pass; clock skew fails (clk flat with the
channels' registers 1.247 ns at slow and 0.567 ns at fast; dma_clk 0.296 and 0.147 ns); flat
timing fails at slow in both modes (functional setup -2.042 ns, scan setup -0.020 ns; hold
+0.044 and +0.041 ns at fast). The IR shares and the strict antenna deck were not run on it.

.. image:: sga_top_routed_8.png

The picture (scripts/gds_png.py) is this round's GDS.

The setup miss is the round's own. The worst path runs from the merger's pick register through
``fanout53041``, an ``sg13g2_buf_1`` that the round's repair_design put in, which drives
422.8 fF with a 2.65 ns slew (2.15 ns of delay), and ``place39843`` (``sg13g2_buf_2``,
385.6 fF). The round judged new nets by the incremental global route's estimate, which read
them within limits; under the extracted view they are not. The flow's timing of I before the
round had this endpoint at -0.44 ns. The slew and load misses are of the same kind:
long-wire buffers sized up by the round (``wire44319`` from ``sg13g2_buf_8`` to
``sg13g2_buf_16``) load their driving nets with more input capacitance. The output miss and
the clock slew miss are both at the egress output registers, which stand in the band in I, so
``dma_clk`` and their data cross the spine.

The gate-level miss
-------------------

From random start seed2 the final netlist fails test bist: channels 1 and 2 drive
``bist_dout`` values (``0c2b1ece205b06ea`` and ``8235ed55d43861a4``) from before the first
BIST read, which the top's merge ORs into every read. A probe bound into the bench showed the
channels' ``rst_n`` at 0 from time zero with no falling edge in that run, against one falling
edge before the first clock from seed1. The channel's ``bist_dout`` register has an
asynchronous reset and stands behind the clock gate ``u_bist_out_gate``, whose enable is low
throughout reset. An event-driven simulator applies that reset only on a falling edge of
``rst_n`` or on a clock edge, so the register keeps its start value. Silicon resets it by
level. The same netlist from seeds 1 and 3 and from all ones passes, and I before the round
passed all 24 items; the round's new cells change which start value each register draws. The
design change that removes the dependence is to open such clock gates while reset is
asserted, which touches the channel and the top and needs both rebuilt. It is not made here,
and the miss is listed.

J's global route
----------------

In a clean clone of commit 3d990eb (J's configuration), on the channel rebuilt there
(eco12), J was synthesized, placed (18:46 to 19:13, 5 threads), taken through the tree
(15 minutes, worst setup -2.01 ns with the test pins free, hold +0.05 ns) and globally
routed. The global route did not reach zero overflow in 30 extra passes (2 h 30 min). The router
then took the non-default rule off three clock nets and began another 30 passes, and
the run was stopped. A count on the placed databases of I and J (scripts/fence_stats.tcl) shows the cause:

.. code-block:: text

   variant   fence (um)                          cells in the fence   nets across its edge
   I         1886.8 to 2506.6 x 11.3 to 298.6    4,217                468
   J         1886.8 to 2506.6 x 11.3 to 351.5    5,571                1,845

With the egress output registers in the fence, the cone capture also takes part of the
egress read multiplexer: of the logic cells within six levels before the egress data
registers' inputs, 662 stand in the fence in J (1,384 outside) and none in I (863 outside).
The fence holds 1,354 more cells, 287 of them the output registers, so the read slots' data
run down the spine to the fence in place of the 128 selected bits. J's move of the
output registers is therefore to be redone with the multiplexer held in the band (by name in
``TOP_DMA_REGION_EXCLUDE``, or by stopping the cone capture at it), or with only the egress
gate's enable logic in the fence.

Second round (eco2)
-------------------

``make -f flow/flow.mk eco-sga_top ECO_FROM=eco ECO_TO=eco2`` (8 threads) read the first
round's database with sign-off's parasitics of it: setup -2.04 ns and hold +0.04 ns with the
test pins free (TNS -447.5 ns). It sized up 3 clock buffers and 169 buffers, gave 3 memory
pins a buffer, inserted 36 buffers on 61 nets for slew, load and fanout, sized up 73 cells
for setup (-0.568 ns left on ``u_out_gate``'s enable under the incremental estimate) and
inserted 21 hold buffers; 592 cells were moved or added and 1,015 nets routed again. The
detailed route went 12,323, 3,447, 3,276, 54, 4, 4, 0 violations; antenna round 1 found 11 nets
(17 diodes; route 682, 43, 36, 0), round 2 two nets (2 diodes), and none was left. The round,
with the final report and GDS, took 2 h 16 min on 8 threads (21:47 to 00:03).

``signoff run -j 12 signoff/sga_top.toml --only parasitics,slack,electrical,clocks`` on eco2
(a partial run, so no verdict) read as below; its clocks group had not reported when the
session's work landed, and gives no figure here:

.. code-block:: text

   setup, functional, slow    -2.016 ns (326 of 15,485 endpoints, TNS -284.6 ns),
                              u_merger.pick_q[3] to u_merger.push_data[219]
   hold, both modes, fast     -0.058 ns (1 endpoint: g_ingress[2] in_data[22] to link memory
                              bank 0 A_MEN)
   recovery, scan, slow       -0.615 ns (6 endpoints, dma_rst_n to u_pointer_dma_sync)
   setup, scan, slow          -0.134 ns (2 endpoints, dma_rst_n to a diode's pin)
   slew at slow               27 pins over (worst wire44319/A 3.447 ns)
   capacitance at slow        23 pins over (worst fanout53457/X 432.6 fF)

The second round did not converge. Its worst path has the same form as the first round's:
``fanout53456``, an ``sg13g2_buf_1`` put in by the round's own repair_design, drives
378.4 fF of routed wire with a 2.39 ns slew. Each round judges the nets it changes by the
incremental global route's estimate and picks the smallest buffer that the estimate allows,
and the routed wire is longer. The next round should keep ``sg13g2_buf_1`` and
``sg13g2_buf_2`` out of its own repairs (set_dont_use around repair_design and repair_timing),
and the reset recovery and the new hold miss need their own look. eco, not eco2, is the
database of the full sign-off above and of the open rows in signoff/pending.

The channel's sign-off again
----------------------------

To answer the levels group, ``signoff run -j 5 --record signoff/sga_channel.toml`` was run
again on eco12 with the current RTL. Every group that reported passed, among them bench,
coverage, mutants, equivalence, crossings, placement, antenna, parasitics, slack, electrical,
routing, LVS, clocks, IR and gate-level simulation (24 of 24). The run was stopped in its DRC
decks (the kit's extra rules run on the channel and took about two hours in the recorded
run), so it gives no verdict and wrote no figures.
