# paulownia-sga

paulownia-sga is the packet-memory scatter-gather alignment engine of a four-cluster network processor. Microengine threads read and write windows of 1 to 32 bytes at any byte offset in chains of 64-byte cells, and a DMA engine moves whole cells. The 64 KB packet memory is held in sixteen RM_IHPSG13_1P_512x64_c2_bm_bist banks, four in each of four `sga_channel` partitions, and the next-cell pointers in two RM_IHPSG13_1P_512x16_c2_bm_bist macros at the top `sga_top`. The block is built on IHP SG13G2 for a 115 MHz core clock (8.70 ns) and a 125 MHz DMA clock.

![sga_top routed](runs/sga_top_routed_12.png)

The picture is the routed `sga_top` of the size cut from its GDS after its eighth repair round on the routed database (run top-route-12, I after the round eco11, drawn by scripts/gds_png.py): the four channels with their memories in yellow, the spine between them with the DMA port's fence at its south end, the band of top logic above with the two link memories, and the TopMetal1 and TopMetal2 grid. runs/sga_top_routed_10.png is the same variant after its fourth round, which also brought in the clock-gate change by a functional ECO (top-route-10, eco7), runs/sga_top_routed_9.png after its third round (top-route-9, eco5), runs/sga_top_routed_8.png after its first (top-route-8, eco), runs/sga_top_routed_7.png before any round, runs/sga_top_routed.png the routed top of the RTL before the cut (top-route-4, r4c). runs/sga_channel_routed_3.png shows the routed channel with the clock-gate change (top-route-10, eco13), runs/sga_channel_routed.png the same before it (channel-route-2, eco12), runs/sga_top_congestion.png the top's global-route congestion.

## Status

The design as a whole is not signed off. RTL freeze is declared at commit 9ac5c13; the RTL changes since (the channels' scan ports gated by `scan_en`, the top's size cut, a merger timing fix, two DMA port nets kept by a synthesis attribute, the request queue's fill assertion narrowed to the entries the queue holds, and the five clock gates whose registers have an asynchronous reset opened during reset) and their reasons are listed in runs/README.rst. The last of them is in both routed levels by a functional ECO (runs/top-route-10).

The channel is taken to GDS by committed scripts, with repair rounds on its routed database against sign-off's own parasitics (eco to eco12) and a round that brings in the clock-gate change by a functional ECO (eco13, flow/common/eco_rtl.tcl: one `sg13g2_nand2b_1` at the gate's enable). eco13 is signed off on the current RTL: `signoff run --record signoff/sga_channel.toml` read SIGNOFF PASS (28 groups passed, among them equivalence with the resynthesised RTL and the RTL comparison, gate-level simulation 24 of 24, setup +0.117 ns and hold +0.054 ns over both modes and three corners, every DRC deck clean; runs/top-route-10, runs/signoff.csv, commit 8cd07f1). make signoff from a clean clone rebuilds the channel from the current RTL without the ECO; that run has not finished (below).

The top is routed from the RTL before the size cut (run top-route-4). The global route has no overflow and no detoured net, and detailed routing ends with 0 violations. One repair round on the routed database against sign-off's parasitics (r4e) sized and added buffers for setup, hold and loads, gave six scan ports a buffer, strengthened eight clock buffers and repaired the antennas in two rounds; a names stage then renamed the nets that carried a port's name (r4g). `signoff run signoff/sga_top.toml` on r4g, every group, read SIGNOFF FAIL with 25 groups passed, DRC (the kit's main rules, 0 markers), LVS, antenna, clocks, routing, structure, equivalence and the RTL comparison among them. Open are setup (-0.435 ns at slow), scan hold (-0.018 ns at fast), 3 slew and 11 load pins, and the size of that RTL. Two pending rows that nothing failed under any longer (clocks and antenna) and the record group, since the run was not recorded, failed it. A second repair round (r4h) was stopped in its second antenna round and left no database. `make handoff` on r4g wrote every hand-off view of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, SDC of both modes; 12 files a level).

The size cut brings the top's own synthesized cells to 39,945, under the 42,000 allowed, with the testbench, coverage and mutants passing. The DMA port's `dma_clk` domain stands in a placement fence at the spine's south end beside its pins, placed by a stage of the project's own, since the global placer of this release cannot place a region (top-route-6). With the 640 um spine, setup at placement first missed by 0.98 ns at slow in the functional mode on the ingress FIFO's read side, which ran from the fence to the band and back in one core cycle. The read control (pop decision, pointer, selects, beat count) and the registers it loads for the crossbar now stand in the fence as well, and placed functional setup is -0.01 ns at slow (top-route-7, I), within the 5% allowed. The clock trim now also speeds late subtrees, which took the spread of the core clock's registers at slow from 0.868 to 0.212 ns on the same placement. I is routed to GDS by the committed scripts: the global route has no overflow, the detailed route ends with no violation after 8 iterations, and the flow's own timing on its SPEF reads -3.62 ns setup at slow and -0.11 ns hold at fast before any repair round. I then took a repair round on its routed database against sign-off's parasitics (top-route-8, eco), and `signoff run --record signoff/sga_top.toml` on that round read SIGNOFF FAIL. LVS, antenna, routing, IR, bench, equivalence, crossings and the RTL comparison are among the groups that pass. Open are functional setup (-2.042 ns at slow, 482 endpoints, mostly through buffers that the round itself put in), output setup at `dma_out_cell[0]` (-0.628 ns), scan setup (-0.020 ns), 99 slew and 52 load pins at slow, clock-pin slew at the egress output registers (245.9 ps at typical against 150 ps) and one gate-level run (test bist from one random start). Hold is met in both modes at all three corners. A third round from the same routed database (top-route-9, eco5) kept the two smallest buffers out of its repairs, gave far groups of clock pins a buffer of their own and joined the egress clock-gate enable to a nearer driver. Its sign-off (`signoff run --record signoff/sga_top.toml`, RTL of commit be08cc8) read SIGNOFF FAIL with 25 groups passed, DRC (the kit's main rules), LVS, routing, IR (0.0705%) and equivalence among them. It read output setup -0.035 ns (from -0.628 ns), the clock-gate enable at -0.138 ns (from -0.567 ns), 81 slew and 30 load pins at slow (from 99 and 52) and gate-level simulation 24 of 24 (the group failed only on the open list's former row for it), but functional setup -2.349 ns at slow (502 endpoints), since repair_design took a delay cell (`sg13g2_dlygate4sd3_1`) for 92 fanout buffers once the small buffers were kept out, scan setup -0.225 ns, a hold miss of -0.031 ns at fast at a link memory's enable, and clock-pin slew of 159.98 ps at typical on 5 pins in the DMA fence. Its levels group is open, since the channel's only report names the current RTL. The round now keeps the delay cells out of all but its hold repair (commit 27c5519). A fourth round with that change and the clock-gate change by a functional ECO (top-route-10, eco7; eco6, the same round without the ECO, was stopped with the session that ran it) reads functional setup -0.713 ns at slow (223 endpoints, TNS -36.06 ns), with output setup, the clock-gate enable, scan setup and functional hold met, scan hold -0.012 ns at fast on 2 endpoints, 48 slew and 24 load pins at slow, one antenna net over its ratio, and equivalence, the RTL comparison and gate-level simulation (24 of 24) passing, and `signoff run --record signoff/sga_top.toml` on it (RTL of commit 8cd07f1) read SIGNOFF FAIL with 25 groups passed, DRC (the kit's main rules), LVS, IR (0.0705%), routing, clocks and levels among them in substance: its clocks and levels groups failed only on open-list rows that no longer applied, which are gone. Two earlier attempts were stopped by the machine's memory (top-route-10). A fifth round from eco7 (eco8) put a diode beside the link memory pin that held the last antenna net, and `signoff run --record signoff/sga_top.toml` on it (commit 4bdcbb9, top-route-11) read SIGNOFF OPEN with 28 groups passed, DRC (the kit's main rules), LVS, antenna, equivalence, the RTL comparison, gate-level simulation (24 of 24), clocks, IR (0.0704%) and levels among them. Only slack and electrical are open, both in signoff/pending: functional setup -0.404 ns at slow (89 endpoints), hold -0.070 ns at fast at a link memory's enable (1 endpoint), scan-mode recovery -0.088 ns from `dma_rst_n` (6 endpoints), and 23 slew and 15 load pins at slow. The rounds timed the nets that they make or change with no wire at all, so that their estimates read up to 0.34 ns better than sign-off; the top's rounds now give those nets a placement estimate (top-route-11), and a sixth round with it and larger margins (eco9) did not converge in its detailed route and was stopped. A seventh with the former margins (eco10) reads setup -0.193 ns, hold met, in a partial sign-off. eco10's full sign-off (top-route-12, commit 86811c7) read SIGNOFF OPEN with 28 groups passed, DRC, LVS, antenna, equivalence, gate-level simulation (24 of 24), clocks, IR (0.0701%) and levels among them; open are functional setup -0.193 ns at slow (57 endpoints) and 26 slew and 14 load pins at slow, with hold and the scan recovery met. Its setup misses were input paths through delay cells of earlier hold repairs that left 0.29 to 0.49 ns of hold slack, which the rounds' setup repair can neither size nor take out, and its slew and load misses were drivers that no round had strengthened: a round sized up the buffer at a pin over the slew limit, which is the load, not the driver. An eighth round (eco11) runs a step of its own before its repairs (flow/common/eco_drive.tcl): it shortens delay cells on paths that miss setup where hold keeps 0.1 ns under sign-off's extraction, and gives each net over a limit a stronger driver (a larger buffer, a cell's `_2` variant, or a buffer at a channel's or memory's output). Two attempts at its full sign-off (`signoff run --record signoff/sga_top.toml`, commit 14fc377, top-route-12) were stopped by the kernel's out-of-memory killer in their DRC, beside other runs, and left no verdict; the second passed 15 groups before it stopped, among them equivalence, gate-level simulation (24 of 24), antenna and parasitics, while DRC, LVS, IR, power and clocks were not read on eco11. Its slack and electrical groups read: no slew pin over, 2 load pins at 301.8 and 301.5 fF against 300 fF, and functional setup -0.701 ns at slow on 19 endpoints (1.201 ns in all), the worst through a delay cell that the round's own hold repair put where the ingress's setup-critical ready path shares it with the valid register. A ninth round (eco12) with the same step took that cell back to the shortest delay cell and read +0.138 ns of setup and no hold miss under its estimate, and, stopped once in its detailed route for memory, was run again and routed clean (0 violations, 0 antenna nets). A partial sign-off of it (slack, electrical, antenna, parasitics) reads functional setup -0.038 ns at slow on 12 input-port registers (0.148 ns in all), hold +0.050 ns, one load pin at 300.8 fF against 300 fF and 0 antenna nets; its full sign-off is the next step. The routed figures of the top in the table come from eco12's partial sign-off where the row says eco12 (commit 9f84069), from eco11's slack and electrical groups where it says eco11 (commit 14fc377), from eco10's full sign-off where it says eco10 (recorded in runs/signoff.csv, commit 86811c7), from that of eco8 where the row says eco8 (commit 4bdcbb9), from that of eco7 where the row says eco7 (commit 8cd07f1), from that of eco5 where the row says eco5, from that of eco where it says eco, else from r4g, of the RTL before the cut (commit ccc1e1b).

| target | requirement | measured | source |
|---|---|---|---|
| read latency, unaligned window, idle block | at most 11 cycles | 11 | bench run workload, `FIGURE read_latency_cycles` |
| read rate, sustained unaligned windows | one window every 1.25 cycles | 1.248 | bench run workload, `FIGURE read_window_cycles` |
| read rate, random offsets | reported | 1.239 | bench run offsets |
| RTL line and branch coverage | 90% each | top 98.69% and 98.22%; channel 100% and 100% with its own bench (90.6% and 92.0% through the top alone) | `signoff --only coverage`, CI |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 18; channel 29 and 19 with its own bench (19 and 15 through the top alone) | `signoff --only mutants`, CI |
| core clock, setup at slow, placed (ideal clock, functional mode) | within about 5% of 8.70 ns | top -0.01 ns with the read control in the DMA fence (variant I), the flow's scan port budget aside; -0.98 ns before (top-route-6, F); channel +0.16 ns | runs/ top-route-7, top-route-6, channel-place-2 |
| core clock, setup and hold after the tree, top (placement parasitics, functional paths) | not negative | J: setup -0.18 ns on clk, dma_clk met on its 30 worst endpoints, hold +0.05 ns; I: -0.17 ns on clk, -1.13 ns on dma_clk (over) | runs/ top-route-7 |
| core clock, setup and hold after routing | not negative | channel met in both modes at slow, typical and fast (eco13: setup +0.117 ns, hold +0.054 ns); top of the size cut after its ninth repair round (I, eco12, partial sign-off): functional setup -0.038 ns at slow (12 input-port endpoints, 0.148 ns in all; over), hold +0.050 ns; after its eighth (eco11): functional setup -0.701 ns at slow (19 endpoints, 1.201 ns in all; over), hold +0.050 ns, recovery and removal met; after the seventh (eco10): functional setup -0.193 ns at slow (57 endpoints; over), hold +0.0495 ns; after the fifth (eco8): functional setup -0.404 ns at slow (89 endpoints; over), hold -0.070 ns at fast at a link memory's enable (1 endpoint; over), scan recovery -0.088 ns at slow (6 endpoints; over); after the fourth (eco7): functional setup -0.713 ns at slow (223 endpoints; over), scan hold -0.012 ns at fast (2 endpoints; over), output, scan setup and functional hold met; after the third (eco5): -2.349 ns, scan setup -0.225 ns, hold -0.031 ns | sign-off slack; runs/ top-route-12, top-route-11, top-route-10, top-route-9, channel-route-2 |
| channel outline, utilization | about 2:1, 52% | 1867 x 937 um die (1.99:1); 52% at placement, 59.52% routed (eco12 and eco13; over, see Open) | own check floorplan_figures |
| top outline | about 3:2 | 4374.7 x 2918.2 um core, 4393.9 x 2940.8 um die with the 640 um spine (1.494:1 in the own check on I, eco) | own check floorplan_figures (top-route-8) |
| plain channel between partitions | at most 30 um | 22.7 um | own check floorplan_figures |
| cells, one channel | about 16,000 (limit 32,000 x 1.5) | 9,170 (buffers and ties aside; eco13) | sign-off size |
| cells, top's own | about 14,000 (limit 28,000 x 1.5) | 39,945 synthesized (buffers and ties aside) after the size cut; 40,354 in the routed I after one repair round; 39,992 synthesized from the current RTL (eco7's sign-off) | sign-off size (top-route-8, eco; top-route-10, eco7) |
| macros | only 512x64 and 512x16 | 16 and 2 | own check macro_list |
| static IR drop | 3% in total, 1.5% each level | channel 0.040% (eco12) and 0.039% (eco13), fed at its 37 TopMetal1 pin shapes as ideal sources; top 0.071% on VDD (0.85 mV) and 0.061% on VSS, fed at its TopMetal2 pin shapes (I, eco); top 0.0705% (I, eco5); top 0.0705% on VDD (0.846 mV) and 0.0663% on VSS (I, eco7); top 0.0704% on VDD (0.845 mV) and 0.061% on VSS (I, eco8); top 0.0701% on VDD (0.841 mV) and 0.0609% on VSS (I, eco10); both levels together 0.097% on VDD and 0.106% on VSS (own check ir_share, eco7 and eco13) | sign-off ir |
| power, workload activity | reported | channel 8.159 mW under the current top's workload (eco13), 8.81 mW under the top's RTL before the size cut (eco12); top 112.8 mW with the four channels at 8.81 mW each (I, eco); 110.2 mW with them at 8.156 mW, from the channel's unrecorded rerun (I, eco5); 110.26 mW with them at eco13's 8.159 mW (I, eco7); 110.34 mW (I, eco8); 110.4 mW (I, eco10) | sign-off power |
| clock skew | 0.48 ns at slow, 0.17 ns at fast (specification, Clocks) | channel 0.427 ns at slow, 0.180 ns at fast (over; eco12); top, flat with the channels' registers, 1.247 ns at slow and 0.567 ns at fast on clk (over), 0.296 and 0.147 ns on dma_clk (I, eco); 1.269 and 0.607 ns on clk, 0.499 and 0.240 ns on dma_clk (I, eco5); 1.269 and 0.607 ns on clk, 0.589 and 0.296 ns on dma_clk (I, eco7), channel 0.428 and 0.180 ns (eco13) | own check clock_skew |
| DMA cell rate, back-to-back | reported | writes 60.92 ns a cell, reads 84.72 ns a cell | bench run dma, `FIGURE dma_write_cell_ns`, `FIGURE dma_read_cell_ns` |

Bench, coverage and mutant figures of the top are from its sign-off in top-route-8 (RTL of commit b42521d), those of the channel from the CI run on a clean clone of commit 826409f; layout figures are from the runs named in runs/, the channel's sign-off run recorded in runs/signoff.csv (eco12, commit 295aa73) and the top's full sign-off runs of top-route-8 (I after the round eco, configuration and RTL of commit b42521d with I's fence, which commit a61e5f2 makes the committed one) and top-route-9 (I after the round eco5, commit be08cc8), the latter recorded in runs/signoff.csv.

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sga_pkg.sv` holds the shared sizes |
| tb/ | top testbench `sga_top_tb`, reference model `sga_ref_model`, and the channel's own bench `sga_channel_tb` |
| model/ | Murphi models of queue ordering and of the channel merge pipeline |
| doc/ | specification, interface, microarchitecture, models, design review, integration notes, rebank note |
| flow/ | kit set-up, constraints by mode and level, OpenROAD-flow-scripts settings, the stage scripts, the repair rounds on routed databases (rounds.mk) and the content stamps of make signoff (stage.sh) |
| signoff/ | sign-off configurations, locked limits and the list of open items (`pending`) |
| scripts/ | floorplan check, own checks and the layout picture generators |
| tests/cases/ | inputs written for the project's own checks, good and bad |
| runs/ | table of runs, records, pictures and sign-off figures |

## Use

The tools are those of the machine image: `signoff` (the project's sign-off command, which the project needs and does not contain), OpenROAD and OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, testbench, coverage and mutants at both levels, the channel flow through placement with its checks and early sign-off, and the own checks on their bad inputs |
| `make signoff` | both levels from RTL to GDS with their repair rounds, sign-off of both, and the own checks; fails where any of them fails. On a build folder that a stopped run left, it takes up again at the first stage whose inputs' content changed (flow/stage.sh) |
| `make handoff` | each level's GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in build/handoff/ |
| `make model` | both Murphi models and their counterexample switches |
| `make -f flow/flow.mk final-sga_channel` | the channel from RTL to GDS in build/sga_channel/, before the repair rounds |
| `make -f flow/own.mk own-checks` | the own checks on the final views |
| `make -f flow/flow.mk rtl-eco-sga_channel ECO_FROM=eco12 ECO_TO=eco13`, `rtl-eco-sga_top ECO_FROM=base ECO_TO=eco7` | a repair round that also brings the clock-gate change into a level routed from the former RTL (flow/common/eco_rtl.tcl); the top's round repairs as its other rounds do |

build/ holds every generated file and may be a link to a cache folder.

## Open

- The top after its repair round (r4g, RTL before the size cut): setup -0.435 ns at slow in the functional mode (42 endpoints, TNS -3.95 ns, from a request queue's read pointer to a crossbar source register), scan hold -0.018 ns at fast (1 endpoint), 3 slew pins (2.535 ns against 2.507 ns) and 11 load pins (381 fF against 300 fF) over their limits. A second repair round (r4h) was stopped in its second antenna round and left no database.
- The size cut's top after its fourth repair round (top-route-10, eco7, with the clock-gate change by a functional ECO): functional setup -0.713 ns at slow (223 of 15,485 endpoints, TNS -36.06 ns), from the merger's pick register through a round's `sg13g2_buf_4` driving 410.6 fF and three `sg13g2_buf_1` and `sg13g2_buf_2` fanout buffers of the placement, with the capture clock 0.45 ns before the launch; scan hold -0.012 ns at fast on 2 endpoints at a DMA-domain synchronizer's scan input; 48 slew and 24 load pins over their limits at slow (worst `wire52104/A` 3.204 ns, `place38685/X` 651.3 fF), and at typical and fast the link memories' `A_DIN[3]` slew; one antenna net (`net49290` at a link memory's `A_BIST_DIN[0]`, ratio 253 against 200), which a diode beside the pin (the round's `ECO_DIODE_PINS`) fixes in the next round, eco8. eco8's full sign-off (top-route-11) read SIGNOFF OPEN: functional setup -0.404 ns (89 endpoints), the antenna net gone and 23 slew and 15 load pins at slow, but hold -0.070 ns at fast at a link memory's `A_MEN` and a scan-mode recovery miss of -0.088 ns on the DMA reset. Every other group passes. The own checks on eco8 fail floorplan (the channel's utilization), clock skew, flat timing (the same three misses as sign-off) and the strict antenna deck (one top net with its gate inside a channel near its request-port pins, likely a channel input that the top's antenna repair cannot see for want of ANTENNAGATEAREA in the channel's LEF), and pass the other six (top-route-11). The third round (top-route-9, eco5) read -2.349 ns through delay cells that its repair_design took as fanout buffers once the small buffers were kept out, which the fourth no longer does. The first round (top-route-8, eco) read -2.042 ns through `sg13g2_buf_1` fanout buffers of its own, output setup -0.628 ns and clock-pin slew of 245.9 ps at typical at the egress output registers, whose `dma_clk` branch ran 1.35 mm from an `sg13g2_buf_16`. The global route before the rounds sent three of the head entry's data nets out to the die's east edge, since the spine's vertical tracks beside the upper channels were full; the spine is near its capacity. A variant with the spine at 36% track use (750 um, K) missed 1.11 ns at placement in the fence, since part of the pop decision's logic, shared with the band after synthesis, stood in the band: the fence's capture of the pop cone is fragile.
- A sixth round on the top (eco9, top-route-11) runs from eco8 with the placement estimate for the nets it makes, margins on loads (20%), slews (25%), setup (0.2 ns) and hold (0.1 ns), and the two gates of the scan-mode reset path sized up. Its repairs reached +0.043 ns of setup and +0.057 ns of hold under the estimate, but they and the legalization moved or added 5,146 cells, whose 7,508 nets took the incremental global route about two hours, with the clock net `clk`'s non-default rule dropped to ease congestion (GRT-0273), and the detailed route stood at 253 violations (Metal4, Via4, Metal5, TopMetal1) in its eighth and ninth passes. It was stopped and left no database. A seventh round (eco10) from eco8 with the estimate, the former margins and the two resized gates routed clean, and a partial sign-off of it (slack, electrical, antenna) read functional setup -0.193 ns at slow (57 endpoints), hold and the scan recovery met, 0 antenna nets, and 26 slew and 14 load pins at slow. Its full sign-off (top-route-12) read SIGNOFF OPEN on the same misses.
- The top after its eighth round (eco11, top-route-12): functional setup -0.701 ns at slow on 19 endpoints, the worst from `cmd1_valid` to `g_ingress[1].u_ingress.cmd_ready` through `hold53588`, an `sg13g2_dlygate4sd3_1` of the round's hold repair at 0.97 ns that drives both the ready path and the `in_valid` register's input; 13 pull-response registers at -0.002 to -0.062 ns, whose delay cells the drive step kept since hold would have fallen under 0.1 ns; and 2 load pins at slow, 1.8 and 1.5 fF over 300 fF. The ninth round (eco12, from eco11 with the same step and margin) shortened `hold53588` and read +0.138 ns of setup (1 endpoint under the 0.15 ns margin) with no hold violation under its estimate, and sized up the two registers; it was stopped in its second detailed-route pass at 1,390 violations to leave memory to eco11's sign-off, whose first attempt the kernel's out-of-memory killer had stopped. It was run again from the start on 8 threads (top-route-12, eco12) and routed clean; its partial sign-off reads setup -0.038 ns at slow on 12 input-port registers whose delay cells the step kept for hold, hold +0.050 ns and one load pin 0.8 fF over. Its full sign-off and own checks are the next step. The own checks on eco11 read as on eco8: floorplan (the channel's utilization), clock skew, flat timing (functional setup -0.432 ns at slow at the ingress's ready register alone) and the strict antenna deck (one top net) fail, and the macro list, four-state reset, scan shift (8 chains), TopMetal2 spacing and clock slew pass; the IR share was not run, for want of a top sign-off report of eco11. The round's hold repair can still put delay on a net that setup-critical and hold-critical loads share, and the drive step then has to take it back a round later.
- `make -n signoff` ran the build: GNU make runs a recipe line that holds `$(MAKE)` even under `-n`, and make signoff's recipe is one; it now refuses `-n` (commit 0b8c4dd). Run so in the checkout of the recorded builds (top-route-12), it emptied the channel's eco13 flow folder and wrote a failing channel report over eco13's SIGNOFF PASS. eco13 was put back from files whose SHA-256 matches the inputs that its sign-off recorded (the sign-off's own export of the database, the GDS beside the views, and the clean-clone synthesis of the same RTL), and the channel's sign-off was run on them again (`signoff run signoff/sga_channel.toml`, commit 9f84069): SIGNOFF PASS with 29 groups passed, its record group comparing 21 figures with runs/signoff.csv (setup +0.117 ns, hold +0.054 ns, 8.159 mW, as recorded).
- J (the egress output registers in the fence, committed until top-route-8; the configuration is now I's again) does not route: from a clean clone its global route did not reach zero overflow in 30 extra passes (2 h 30 min) and was stopped. With the output registers, the fence's cone capture takes part of the egress read multiplexer too (662 of the logic cells within six levels before the output registers stand in the fence, none in I; 5,571 cells in the fence against 4,217), and 1,845 nets cross the fence's edge against 468 in I (top-route-8). The move is to be redone with the multiplexer held in the band.
- The top's levels group now passes on the channel's eco13 report (top-route-10). Flat timing of both levels (own check, eco7 with eco13) reads the same misses as the top's sign-off: functional setup -0.713 ns at slow and scan hold -0.012 ns at fast as its worst, with no worse path inside or across the channels.
- Gate-level simulation from random starts depended on the simulator's start values: the first round's netlist failed test bist from random start seed2, because registers with an asynchronous reset behind clock gates that are shut during reset (the channel's `bist_dout` among them) kept their start values through a reset without an edge, and the testbench's RTL build fails the same test from the same start. The five such gates are now open while their reset is asserted (commit 114c9ea, runs/README.rst), with directed cases that fail on the former RTL. Both routed levels now have it by a functional ECO (top-route-10), and gate-level simulation passes 24 of 24 at each.
- The flow's own budget for the scan ports (5.65 ns at 8.70 ns, with the test pins free) is missed by up to 2.7 ns at placement on the channels' scan outputs and on chain 7, which now runs from the west edge to the fence and back. Sign-off times these ports in the scan mode, at 10 ns of a 50 ns shift, and this flow budget takes repair moves from functional paths.
- The size cut lowers the DMA write rate: a stream of cell writes takes 60.9 ns a cell (44.7 ns before), since a beat of a cell is popped only once both words of the same beat of the previous cell are granted. The specification sets no DMA rate.
- The top's tree: its registers' flat spread on clk is 1.257 ns at slow and 0.408 ns at fast on the routed r4g, against 0.48 and 0.17 ns. The tree builder delays the free register tree by a chain of buf_16 stages to meet the channels' insertion delay, hangs each clock gate's subtree at its own depth, and hung the DMA fence's registers 1,900 um below their branch. The clock trim now also gives late subtrees an earlier net through repeaters (top-route-7): rebuilt on F's placement the spread went from 0.868 to 0.212 ns at slow and from 0.636 to 0.253 ns at fast (still over 0.17 ns, since the trim balances at slow only), and on I it left clk's registers from 5.988 to 6.192 ns at slow. About 0.6 ns of 5% derate remains on paths between the free and the gated trees, which part at the clock port's first buffer. No routed top has the new trim yet.
- The own checks on r4g: floorplan (top), the macro list, TopMetal2 spacing, scan shift (8 chains), four-state reset and clock slew pass; flat timing fails (functional setup -0.435 ns at slow, hold -0.039 ns at fast in both modes); the IR shares (0.103% on VDD and 0.115% on VSS over both levels) and the strict antenna deck (0 nets over the rule, 42 tolerated items up to a ratio of 220 on 5 nets) pass; clock skew fails as above. Their weaknesses: the scan simulation runs without delays, compares 64 bits after each chain's length and exercises neither capture nor the scan outputs' gating; the top's IR run counts the channels with no current. On eco5 (top-route-9): four-state reset, the macro list, scan shift (8 chains, 27,659 flops), TopMetal2 spacing and clock slew pass; floorplan fails on the channel's utilization, clock skew on both levels (top clk 1.269 ns at slow and 0.607 ns at fast, dma_clk 0.499 and 0.240 ns), flat timing as sign-off read it, and the IR shares, which ran before the sign-off had written its report.
- make signoff has not run end to end. It now takes up again where a stopped run left its build folder, by content stamps (flow/stage.sh): a level's flow folder is kept while the digest of its inputs is unchanged, and each repair round, extraction, the channel's views, the top's route steps and a passed sign-off carry a stamp of their own. From a clean clone of commit 114c9ea with an empty build folder it took the channel from the RTL to GDS in 1 h 55 min on 2 threads, was stopped once, took up again at the channel's first repair round with the flow folder kept, and was in the channel's repair rounds when this was written. The changes of top-route-11 to flow/common/eco_hold.tcl and flow/rounds.mk sent it back to the channel's first round three times; it then took the channel through all its rounds (eco12), wrote the channel's views and synthesized the top. Taken up again on commit 86811c7, it kept the channel and the top's synthesis, and placed the top, built its clock tree and was in its global route when it was held (SIGSTOP) at about 00:30 to leave memory to the sign-offs of top-route-12; it was in that global route when this was written. make signoff now gives the top a second repair round with the drive and delay-cell step (commit 9f84069), which that run, on commit 86811c7, does not have. A stamp covers the scripts a stage runs, so a change to flow/common/eco_hold.tcl, which both levels' rounds run, makes every round run again. Earlier, from a clean clone of commit bdfa028, it took the channel through its repair rounds up to eco8 and stopped at eco11 on a buffer named by its name in the recorded build; the round now reports such a name and passes over it (commit e337ed0).
- The routed channel misses the own checks' utilization (59.52% against 52%, with the tree, 1,700 hold buffers and one tie cell for each flop without a reset) and fast-corner clock skew (0.180 ns against 0.17 ns).
- Surviving mutants in the CI run of commit 826409f: channel 33 and 109; top 6, 20, 98 and 101. Channel 33 and 109, top 20, 101 and 98 (the stage register that loses its reset, numbered 99 before the size cut) change nothing at the pins under the interface's rules, by proofs and a bounded run on scratch copies of the RTL that are not kept in the repository (runs/mutants-1). Top 6 inverts a data bit of a channel's request-queue slot read, and unbounded proofs show that through the top no queue slot is ever written, so no test at the top's pins can reach it (runs/mutants-1). The channel's mutant and coverage bars are met only with its own bench, which does not count at a release: through the top a write never directly follows another request on a channel's port, so the channel's request queue never fills past its head.
- Window words reach the merger's slot stores straight from the channels' response ports, a departure from the plan's registered boundary that the specification states with its reason.
- The own four-state check runs on netlists, because Icarus does not read 40 lines of the RTL (indexed multi-dimensional packed arrays).
- The global router's region adjustment raised capacity where a cut was asked (17,380,398 derated Metal2 resources against 1,238,406), and insert_buffer without -buffer_name stops with a segmentation fault; both are worked around in the scripts, which say so. OpenROAD's netlist writer joins an input port only to a net of the port's own name, so the port buffers keep the port's net and a names stage guards routed databases.
- The top's DRC runs the kit's main rules only; the extra rules are left out above 10,000 cells, as at a release.
- The locked cell limits (32,000 a channel, 28,000 at the top) differ from the requirements' estimates (16,000 and 14,000); both are listed in signoff/pending.
- Every open sign-off item is listed with its reason and figure in signoff/pending.
