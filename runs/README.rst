Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup slack at the slow corner (8.70 ns, 0.26 ns uncertainty, 5% derates), hold is the worst hold slack at the fast corner, overflow is the global placement overflow (or global routing overflow once routed), and area is the core outline. Records of the runs follow the table.

RTL freeze is declared at commit 9ac5c13. Its RTL differs from that of top-route-1 only in assertions, which synthesis drops, and the channel's RTL is that of channel-route-1. After it, an RTL change needs a reason from a report, a review or a failing test, and line and branch coverage of at least 90% is checked in CI at both levels.

RTL changes after the freeze:

- ad2e968, ``sga_top``: the channels' scan inputs and outputs are ANDed with ``scan_en``. Reason: the functional mode timed the scan ports at the cluster buses' budget, and ``scan_out[2]`` missed it by 1.65 ns at placement (top-route-1). The testbench passed all its runs on the changed RTL (``signoff --only lock,design,bench``, 16 of 16).

- ``sga_top``, the size cut: the merger's slot select is an and-or on the one-hot pick register in place of a multiplexer on the slot number, its rotation register goes, and a window slot tracks the channels that still owe a word in place of a five-bit word vector; the crossbar computes byte enables from each write slot's offset and length, shares one select between words 0 and 4, and reads DMA write data from the DMA port's assembly registers in place of a copy of its own; the queues write their fields from one bus per group of entries; the DMA port keeps read data at a fixed position per slot and beat and takes DMA input beats straight from the pins into its 8-entry ingress FIFO. Reason: sign-off's size check read 48,866 cells of the top's own against the 42,000 allowed (top-route-4). The flow's synthesis now gives 39,945 cells (13,627 flops), and the testbench, coverage and mutants pass (``signoff --only lock,design,bench,coverage,mutants``: 12 runs, 98.69% of lines and 98.21% of branches, 28 of 30 mutants and 18 of 20 in control). A stream of DMA cell writes now completes a cell every 60.9 ns, against 44.7 ns before (the testbench's new ``dma_write_cell_ns`` figure), since a beat of a cell is popped only once both words of the same beat of the previous cell are granted; the specification sets no DMA rate.

- ``sga_top``, the merger's freed slot number is encoded from the pick register, one stage after the pick, in place of a register loaded from the encoded next pick. Reason: the placed top of the size cut (top-route-5) missed setup by 0.65 ns at slow from a channel's ``rsp_valid`` through the window completion and the push arbitration into that register (``pick_slot_q``). The freed slot leaves in the same cycle as before, and the testbench, coverage and mutants pass (16 of 16 items, 28 of 30 mutants).

- ``sga_top``, the DMA port's ``pop`` and ``drain_start`` are kept as nets by a synthesis attribute, with no change of logic. Reason: the placed size cut missed setup by 0.98 ns at slow on the ingress FIFO's read side (top-route-6, F), and the floorplan needs these nets by name to place the pop decision beside the read selects in the DMA fence (top-route-7). With them the placed functional setup is -0.01 ns (top-route-7, I).

- ``sga_top``, the request queue's fill assertion (``sga_voq``) now covers only the entries that the queue holds, from the read pointer on, count of them; the logic that tells which entries those are feeds the assertion alone, and the flow's synthesis drops both (it reads the RTL with assertions ignored). Reason: the channel's sign-off failed gate-level simulation in 10 of 24 items, since from random or all-ones start states the assertion fired on entries outside the queue, whose fill field has no reset and may hold a waiting flag from power-up. Such an entry takes whatever its group's bus carries, and a push rewrites all its fields before the head reads it. With the change, every one of the 21 failing runs passed (the channel's synthesized netlist under the top's RTL, seeds 1 and 3 and all ones). Directed cases in tests/cases/voq_fill, run by ``scripts/own/voq_fill.sh`` in the own cases: from an all-ones start a legal fill passes (the former assertion fails it, on entry 5), and a fill that comes two edges late, once a push has reached the waiting header's group, fires the assertion.

- ``sga_channel`` and ``sga_top``, the five clock gates whose registers have an asynchronous reset are open while their domain's reset is asserted: the channel's ``u_bist_out_gate`` (``bist_dout``), the BIST port's ``u_link_data_gate``, ``u_link_out_gate`` and ``u_out_gate`` (``link_data``, ``link_out``, ``bist_dout``) and the merger's ``u_turn_gate`` (``turn_mask_q``). The other 44 gates clock registers without reset. Reason: sign-off's gate-level simulation of the repaired top (top-route-8, eco) failed test bist from random start seed2, because these registers, behind gates that are shut during reset, kept their start values in the simulator, which applies an asynchronous reset only on an edge, and the channels' reset had none. The testbench's own build of the RTL fails the same test from the same start (47 of 48 runs passed from seeds 1 to 3 and all ones), and passes 48 of 48 with the change. Directed cases in tests/cases/gate_reset, run by ``scripts/own/gate_reset.sh`` in the own cases, hold the reset low from time zero with no falling edge and eight random starts each. On the former RTL the channel case fails 2 of 8 starts and the BIST port case 5 of 8, and on the new RTL both pass. Lock, design, bench, coverage and mutants pass at both levels with unchanged figures (top 98.69% of lines and 98.22% of branches, 28 of 30 mutants; channel 100% and 100%, 29 of 30). Both routed levels take the change by a functional ECO on their routed databases (top-route-10: the channel's eco13 and the top's eco7), which sign-off's equivalence with the resynthesised RTL and its RTL comparison prove; make signoff rebuilds them from the RTL.

- ``sga_top``, a cluster's write slot opens to pull data two edges after its set-up, from the cycle after the pull request is on the pins (``asked_q``, ``open_q`` in ``sga_pull_align``). Reason: the slot opened at the edge that puts the request on the pins, so a stray beat in the request's own cycle or the cycle before was taken as the write's data, against the interface's rule that pull data with no request outstanding is ignored. A directed test of the top's testbench fails on the former RTL and passes on the new (runs/rebuild-1).

- ``sga_top``, the BIST switch assertions of ``sga_bist_port`` no longer require every unit idle in the switch cycle, and both memory wrappers check the interface's rule at the macro pins (no functional or BIST access in the cycle before, of or after a change of ``A_BIST_EN``). Reason: a DMA reset lowers the DMA port's idle while it holds nothing, so a reset near a BIST entry or exit fired the assertion with no access at any macro. A directed test fails on the former RTL and passes on the new (runs/rebuild-1).

- ``sga_channel`` and ``sga_top``, ``REQ_QUEUE_DEPTH`` is 8 in place of 24. Reason: 24 had been chosen as the allowed depth nearest the cell estimate, and through the top no slot past the head is ever written, while the credit loop needs four credits. 8 is the least depth that the requirements allow. The channel synthesizes to 5,931 standard cells and 2,004 flops beside its four banks (10,509 cells and 3,472 flops before). A sizing check of the top's testbench fails on the former depth and passes on the new (runs/rebuild-1).

- ``sga_top``, the BIST port raises ``bist_ready`` only while the registered request is 1 as well, and its sequencer leaves the entry for OFF when the registered request has fallen. Reason: a request that dropped for a cycle just before the switch into BIST mode and came back gave one cycle of ``bist_ready`` while the sequencer was already on its way out, and the write presented then was lost, or, with ``bist_en`` already low, fired the port's assertion. The top testbench's test bist_drop (54 cases) loses a write in 12 cases on the former RTL and passes on the new; lock, design, bench, coverage and mutants pass (98.88% of lines, 98.51% of branches, 28 of 30 mutants and 18 of 20 in control, the same four survivors). The top is laid out again from this RTL (runs/rebuild-2).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um)
   * - synth-1
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - none
   * - channel-place-1
     - sga_channel
     - detailed placement, no timing repair
     - -3.69
     - -4,828
     - -0.27
     - 0.0995
     - not run
     - 1864 x 934
   * - channel-repair-1
     - sga_channel
     - repair_timing on channel-place-1, by hand
     - -0.46
     - -4.02
     - not read
     - not read
     - not run
     - 1864 x 934
   * - top-place-1
     - sga_top
     - detailed placement, no timing repair
     - -17.99
     - -216,156
     - -0.30
     - 0.0994
     - not run
     - 4196 x 2801

   * - channel-place-2
     - sga_channel
     - detailed placement, repair and reset trees in the flow
     - +0.16
     - 0
     - -0.11
     - not read
     - not run
     - 1864 x 934
   * - top-place-2
     - sga_top
     - stopped in repair_timing after global placement
     - -3.07 (while repairing)
     - -126,204 (before repair)
     - not read
     - not read
     - not run
     - 4196 x 2801

   * - top-place-3
     - sga_top
     - detailed placement, repair capped; stopped in global routing
     - -0.25 functional, -0.82 at scan_out[2] (ideal clock)
     - -6.92
     - not read (hold exceptions broken)
     - not read
     - not run
     - 4196 x 2801
   * - channel-route-1
     - sga_channel
     - routed and GDS; first sign-off
     - -0.561 (sign-off)
     - -3.39
     - -0.076 (-0.102 at slow)
     - 0
     - 0 (router)
     - 1864 x 934
   * - channel-eco-1, -2 and antenna
     - sga_channel
     - repair rounds on the routed database against sign-off's parasitics
     - +0.123 (sign-off)
     - 0
     - +0.070 (+0.271 at slow)
     - 0
     - 0 (router); decks not finished
     - 1864 x 934
   * - top-route-1
     - sga_top
     - placement, tree, global route; detailed routing not finished
     - -0.09 placed (ideal clock); -1.34 after the tree
     - -6.78 placed
     - +0.05 after the tree (placement parasitics)
     - 0 (global route)
     - 66,172 router violations after the first pass, 28,978 after the second; stopped
     - 4196 x 2801
   * - channel-route-2 (eco4 to eco10)
     - sga_channel
     - further repair rounds; eco8 kept, eco9 and eco10 set aside
     - met at every corner and mode (eco8, sign-off)
     - 0
     - met (eco8); -0.074 at fast (eco10)
     - 0
     - 0 (router)
     - 1864 x 934
   * - top-route-2
     - sga_top
     - placement, tree and trim, global route; detailed routing running at this writing
     - -0.05 placed (ideal clock); -0.03 after the tree and at global route (placement parasitics)
     - -0.05 placed
     - +0.05 after the tree (placement parasitics)
     - 11 edges (global route)
     - 52,511 after the first routing, 0 after iteration 10; antenna repair's second routing stopped at 686 by the session's end
     - 4196 x 2801
   * - channel-route-2 (eco11, eco12)
     - sga_channel
     - one long-wire buffer sized up, one diode at a memory input; eco12 final
     - met at every corner and mode (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0 (router)
     - 1864 x 934
   * - top-route-3
     - sga_top
     - diodes at the channels' edges and at global route; detailed routing; sign-off without drc (route3u)
     - -2.509 (sign-off; channel ports detoured round the upper channels)
     - -237.4 (sign-off)
     - -0.072 functional at fast; -0.245 scan at slow (sign-off)
     - 1 edge (global route)
     - 53,148 after the first routing, 0 after iteration 11; 135 antenna nets, repair rounds running
     - 4196 x 2801
   * - top-route-4 (r4a)
     - sga_top
     - soft keep-outs over the spine's outer quarters and above the spine; global route without repair
     - -1.26 (global route's parasitics, functional case analysis)
     - -120.8 (same)
     - -0.11 functional at fast (same)
     - 0 (global route; no detours)
     - not routed
     - 4196 x 2801
   * - top-route-4 (r4c)
     - sga_top
     - as r4a, with repair at global route; detailed routing; sign-off without drc, before its repair round
     - -1.299 (sign-off; the link memory's address pin at a slew of 1.07 ns)
     - -63.4 (sign-off)
     - -0.122 functional at slow, -0.077 at fast; -0.221 scan at slow (sign-off)
     - 0 (global route), 1 gcell after the repair's incremental routes, in the band
     - 49,564 after the first routing, 0 after iteration 7; 93 antenna nets
     - 4196 x 2801

   * - top-route-4 (r4g)
     - sga_top
     - r4c after one repair round on the routed database (r4e) and the names stage; full sign-off
     - -0.435 (sign-off)
     - -3.95 (sign-off)
     - functional met; -0.018 scan at fast (sign-off)
     - not read
     - 0 after the round's detailed routes; 0 antenna nets; DRC 0 markers (main rules)
     - 4196 x 2801
   * - top-route-5
     - sga_top
     - size cut (commit f9b32cd): placement and tree; global route stopped, not converging
     - -0.65 placed (ideal clocks); -1.20 clk and -2.18 dma_clk after the tree (functional case analysis)
     - -2.38 placed; -31.5 after the tree
     - +0.03 after the tree (functional case analysis)
     - 2,701 edges after 3 extra passes, where the spine meets the band
     - not routed
     - 4196 x 2801
   * - top-route-5 (commit 8b78ad4)
     - sga_top
     - the merger fix: placement and tree, stopped before global route
     - 0.00 placed (ideal clocks); -0.48 clk and -0.18 dma_clk after the tree (functional case analysis)
     - 0 placed; -3.33 after the tree
     - +0.04 after the tree (functional case analysis)
     - not routed
     - not routed
     - 4196 x 2801
   * - top-route-6 (E)
     - sga_top
     - the DMA port fenced at the spine's south end: placement and tree; global route stopped, not converging
     - -0.56 placed (ideal clocks, functional paths); -2.71 placed and -2.52 after the tree on the flow's scan port budget
     - -17.57 placed
     - +0.05 after the tree
     - 11,402 gcells (total 16,099) after 10 extra passes, over the spine and the upper channels beside it
     - not routed
     - 4196 x 2801
   * - top-route-6 (F)
     - sga_top
     - E with the spine widened to 640 um: placement, tree and global route; stopped when the session ended in the global route's repair, which stood between -1.70 and -2.81 ns on the assembly registers after 670 iterations, leaving no routed database
     - -0.98 placed (ideal clocks, functional paths); -1.52 placed on the flow's scan port budget; -1.98 after the tree
     - -108.71 placed
     - +0.05 after the tree
     - 0 after 6 extra passes (3 gcells, total 6, after 5)
     - not routed
     - 4394 x 2941

   * - top-route-7 (G)
     - sga_top
     - F with the ingress read control's cones in the fence: placement
     - -0.13 placed (ideal clocks, functional paths); -2.08 placed on the flow's scan port budget
     - -10.74 placed
     - not run
     - not routed
     - not routed
     - 4394 x 2941
   * - top-route-7 (H)
     - sga_top
     - G with the assembly registers in the fence: placement and tree; global route stopped, not ending after 15 of 30 extra passes
     - 0.00 placed (ideal clocks, functional paths); -2.46 placed on the flow's scan port budget; -1.33 after the tree (functional, a clock gate cloned into the band)
     - -11.12 placed; -30.86 after the tree
     - +0.05 after the tree
     - not reported (stopped)
     - not routed
     - 4394 x 2941
   * - top-route-7 (I)
     - sga_top
     - G with the assembled header, read slot and request valid registers in the fence: placement, tree, global and detailed route, finish
     - -0.01 placed (ideal clocks, functional paths); -0.17 after the tree; -3.22 after the global route (detours); -3.62 routed (flow SPEF, functional case; a hold delay cell before a link memory's write enable)
     - -10.45 placed; -16.47 after the tree; -28.24 routed
     - +0.05 after the tree; -0.11 routed
     - 0 after 15 extra passes, 12 detoured nets
     - 0 after 8 iterations of the detailed route
     - 4394 x 2941
   * - top-route-7 (J)
     - sga_top
     - I with the egress output registers in the fence: placement and tree
     - -0.05 placed; -0.18 after the tree (functional paths); dma_clk met on its 30 worst after the tree
     - -11.10 placed; -17.44 after the tree
     - +0.05 after the tree
     - not routed
     - not routed
     - 4394 x 2941
   * - top-route-7 (K)
     - sga_top
     - J with the spine at 36% track use (750 um): placement and tree
     - -1.11 placed (functional, in the fence: part of the pop logic drawn up the spine)
     - -25.53 placed
     - +0.05 after the tree
     - not reported
     - not routed
     - 4504 x 3013
   * - top-route-8 (I, eco)
     - sga_top
     - I after one repair round on the routed database; full sign-off
     - -2.042 (sign-off; weak buffers of the round); -0.628 output; -0.020 scan
     - -441.5 (sign-off)
     - met in both modes at all three corners (sign-off)
     - 0 after 15 extra passes (I)
     - 0 after the round's detailed routes; 0 antenna nets
     - 4394 x 2941
   * - top-route-8 (J)
     - sga_top
     - J from a clean clone: placement, tree, global route stopped
     - -2.01 after the tree (test pins free)
     - not read
     - +0.05 after the tree
     - not ending in 30 extra passes (fence takes part of the egress multiplexer)
     - not routed
     - 4394 x 2941
   * - top-route-9 (I, eco5)
     - sga_top
     - I after a third repair round from the routed database (small buffers kept out, clock branches split, one enable pin joined to a nearer driver); full sign-off
     - -2.349 (sign-off; delay cells taken as fanout buffers); -0.035 output; -0.225 scan
     - -544.7 (sign-off)
     - -0.031 at fast (sign-off; a link memory's enable)
     - 0 (I)
     - 0 after the round's detailed routes; 0 antenna nets
     - 4394 x 2941

   * - top-route-10 (channel, eco13)
     - sga_channel
     - eco12 with the clock-gate change by a functional ECO; full sign-off, SIGNOFF PASS
     - +0.117 (sign-off)
     - 0
     - +0.054 at fast (sign-off)
     - 0
     - 0 (every deck)
     - 1867 x 937
   * - top-route-10 (I, eco7)
     - sga_top
     - I after a fourth repair round from the routed database (delay cells kept out of all but the hold repair), with the clock-gate change by a functional ECO; full sign-off
     - -0.713 (sign-off); output and clock-gate enable met; scan met
     - -36.06 (sign-off)
     - -0.012 at fast in the scan mode (sign-off; 2 endpoints); functional met
     - 0 (I)
     - 0 after the round's detailed routes; 1 antenna net
     - 4394 x 2941
   * - top-route-11 (I, eco8)
     - sga_top
     - eco7 after a fifth repair round (a diode at the link memory pin of the last antenna net); full sign-off, SIGNOFF OPEN (slack and electrical)
     - -0.404 (sign-off); scan recovery -0.088 on dma_rst_n
     - -6.13 (sign-off)
     - -0.070 at fast in both modes (sign-off; 1 endpoint, a link memory's A_MEN)
     - 0 (I)
     - 0 after the round's detailed routes; 0 antenna nets
     - 4394 x 2941
   * - top-route-11 (I, eco9)
     - sga_top
     - eco8 after a sixth repair round with the placement estimate and larger margins; stopped in the detailed route, no database
     - +0.043 (the round's estimate)
     - not read
     - +0.057 at fast (the round's estimate)
     - 0 (I); the incremental global route dropped clk's non-default rule
     - 253 in the eighth and ninth passes (Metal4, Via4, Metal5, TopMetal1)
     - 4394 x 2941
   * - top-route-11, top-route-12 (I, eco10)
     - sga_top
     - eco8 after a seventh repair round with the placement estimate and the former margins; full sign-off (top-route-12), SIGNOFF OPEN (slack and electrical: 26 slew and 14 load pins at slow)
     - -0.193 (sign-off); scan recovery met
     - -3.23 (sign-off)
     - +0.0495 (sign-off)
     - 0 (I)
     - 0 after the round's detailed routes; 0 antenna nets
     - 4394 x 2941
   * - top-route-12 (I, eco11)
     - sga_top
     - eco10 after an eighth repair round with the drive and delay-cell step (flow/common/eco_drive.tcl) and a 0.15 ns setup margin; partial sign-off (slack, electrical, antenna: 2 load pins at slow, 1.8 and 1.5 fF over), two full sign-offs stopped by the out-of-memory killer
     - -0.701 (sign-off; 19 endpoints)
     - -1.20 (sign-off)
     - +0.0501 (sign-off)
     - 0 (I)
     - 0 after the round's detailed routes; 0 antenna nets
     - 4394 x 2941
   * - top-route-12 (I, eco12)
     - sga_top
     - eco11 after a ninth repair round with the same step and margin (a first attempt stopped in its detailed route for memory); partial sign-off (slack, electrical, antenna: 1 load pin at slow, 0.8 fF over)
     - -0.038 (sign-off; 12 endpoints)
     - -0.15 (sign-off)
     - +0.0502 (sign-off)
     - 0 (I)
     - 0 after the round's detailed routes; 0 antenna nets
     - 4394 x 2941
   * - rebuild-1 (channel, base)
     - sga_channel
     - the RTL of commit 90ec82d from synthesis to GDS (depth 8); partial sign-off
     - -0.247 (sign-off)
     - -0.77 (sign-off)
     - -0.267 (sign-off)
     - 0
     - 0 after the detailed route; 0 antenna nets
     - 1726 x 866
   * - rebuild-1 (channel, eco3)
     - sga_channel
     - base after three repair rounds against sign-off's parasitics (make signoff's chain); partial sign-off, then full sign-off with --record
     - +0.179 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0 after each round's detailed route; 0 antenna nets
     - 1726 x 866
   * - rebuild-1 (top trial)
     - sga_top
     - the flow on the views of the channel's base layout, stopped in its detailed route (53,538 violations after the first pass)
     - -4.25 (global route parasitics, functional case; a channel output driving 828 fF)
     - -463.5
     - -0.10
     - 0 (global route, 8 extra passes)
     - not reached
     - 4109 x 2741

   * - rebuild-2 (channel, eco3)
     - sga_channel
     - the same RTL from an empty build folder through make signoff's stages; full sign-off, SIGNOFF PASS
     - +0.179 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0 (DRC 3 of 3)
     - 1726 x 866
   * - rebuild-2 (top, base)
     - sga_top
     - the RTL of commit 157ff28 from synthesis to GDS on the channel's eco3 views
     - -2.12 (sign-off extraction, scan pins free; -0.84 at global route, functional case)
     - -597.79
     - -0.25
     - 0 (global route)
     - 0 after the detailed route; 71 antenna nets
     - 4109 x 2741
   * - rebuild-2 (top, eco2)
     - sga_top
     - base after two repair rounds against sign-off's extraction
     - -0.84 (sign-off extraction, scan pins free; functional case not read)
     - -4.32
     - +0.02
     - 0
     - 0 after each round's detailed route; 0 antenna nets
     - 4109 x 2741
   * - rebuild-2 (top, eco3)
     - sga_top
     - eco2 after a third round with the same settings; full sign-off (SIGNOFF FAIL, then the record renewed and every miss listed) and the own checks
     - -0.211 (sign-off, functional at slow, 6 of 15,496 endpoints)
     - -0.937
     - +0.027 (sign-off)
     - 0
     - 0 after the round's detailed route; 0 antenna nets; DRC and LVS passed
     - 4109 x 2741

Records: :doc:`synth-1`, :doc:`channel-place-1`, :doc:`channel-place-2`, :doc:`top-place-1`, :doc:`top-place-2`, :doc:`top-place-3`, :doc:`channel-route-1`, :doc:`top-route-1`, :doc:`channel-route-2`, :doc:`top-route-2`, :doc:`top-route-3`, :doc:`top-route-4`, :doc:`top-route-5`, :doc:`top-route-6`, :doc:`top-route-7`, :doc:`top-route-8`, :doc:`top-route-9`, :doc:`top-route-10`, :doc:`top-route-11`, :doc:`top-route-12`, :doc:`mutants-1`, :doc:`rebuild-1`, :doc:`mutants-2`, :doc:`rebuild-2`.
