# paulownia-sga

paulownia-sga is the packet-memory scatter-gather alignment engine of a four-cluster network processor. Microengine threads read and write windows of 1 to 32 bytes at any byte offset in chains of 64-byte cells, and a DMA engine moves whole cells. The 64 KB packet memory is held in sixteen RM_IHPSG13_1P_512x64_c2_bm_bist banks, four in each of four `sga_channel` partitions, and the next-cell pointers in two RM_IHPSG13_1P_512x16_c2_bm_bist macros at the top `sga_top`. The block is built on IHP SG13G2 for a 115 MHz core clock (8.70 ns) and a 125 MHz DMA clock.

![sga_top routed](runs/sga_top_routed.png)

The picture is the routed `sga_top` from its GDS (run top-route-4 in runs/, variant r4c, before its repair round): the four channels with their memories in yellow, the spine between them, the band of top logic above with the two link memories, and the TopMetal1 and TopMetal2 grid. runs/sga_channel_routed.png shows the routed channel (channel-route-2, its final round eco12), runs/sga_top_congestion.png the top's global-route congestion.

## Status

The design as a whole is not signed off. RTL freeze is declared at commit 9ac5c13; the one RTL change since (commit ad2e968, the channels' scan ports gated by `scan_en`) and its reason are listed in runs/README.rst.

The channel is taken to GDS by committed scripts, with repair rounds on its routed database against sign-off's own parasitics (eco to eco12). Its final round, eco12, is signed off: `signoff run --record signoff/sga_channel.toml` read SIGNOFF PASS (28 groups passed, setup +0.117 ns and hold +0.055 ns over both modes and three corners, every DRC deck clean; runs/channel-route-2, runs/signoff.csv). The top is routed (run top-route-4): the spine's outer quarters and the band's strip above the spine are kept free of the placer's cells, so the global route has no overflow and no detoured net, and it repairs setup and hold before detailed routing, which ends with 0 violations after 7 iterations. Its sign-off with every group that reads the layout, the DRC decks aside, passes 18 groups, LVS and levels among them; it fails on setup (-1.299 ns at slow, 286 endpoints), hold (-0.122 ns functional, -0.221 ns scan), 21 slew and 46 load pins, 6 unbuffered scan ports, clock slew at 8 pins, 93 antenna nets and the cell count, before any repair on the routed database. A repair round for setup, hold, loads and antennas on that database was running at this writing. The top's DRC decks have not run to their end (on the third route's GDS the ones that ended read 0 errors).

| target | requirement | measured | source |
|---|---|---|---|
| read latency, unaligned window, idle block | at most 11 cycles | 11 | bench run workload, `FIGURE read_latency_cycles` |
| read rate, sustained unaligned windows | one window every 1.25 cycles | 1.248 | bench run workload, `FIGURE read_window_cycles` |
| read rate, random offsets | reported | 1.244 | bench run offsets |
| RTL line and branch coverage | 90% each | top 98.7% and 97.9%; channel 100% and 100% with its own bench (90.6% and 92.0% through the top alone) | `signoff --only coverage`, CI |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 18; channel 29 and 19 with its own bench (19 and 15 through the top alone) | `signoff --only mutants`, CI |
| core clock, setup at slow, placed (ideal clock, functional mode) | within about 5% of 8.70 ns | top -0.05 ns; channel +0.16 ns | runs/ top-route-2, channel-place-2 |
| core clock, setup and hold after the tree, top (placement parasitics, functional mode) | not negative | setup -0.03 ns, hold +0.05 ns | runs/ top-route-2 |
| core clock, setup and hold after routing | not negative | channel met in both modes at slow, typical and fast (eco12); top setup -1.299 ns, hold -0.122 ns functional and -0.221 ns scan (over; top-route-4, r4c, before its repair round) | sign-off runs of the channel (eco12) and of the top (top-route-4, r4c) |
| channel outline, utilization | about 2:1, 52% | 1867 x 937 um die (1.99:1); 52% at placement, 59.52% routed (eco12; over, see Open) | own check floorplan_figures |
| top outline | about 3:2 | 4184.6 x 2793.4 um core, 4203.8 x 2816.1 um die (1.49:1) | sign-off placement figures, top-route-3 |
| plain channel between partitions | at most 30 um | 22.7 um | own check floorplan_figures |
| cells, one channel | about 16,000 (limit 32,000 x 1.5) | 9,146 (buffers and ties aside) | sign-off size |
| cells, top's own | about 14,000 (limit 28,000 x 1.5) | 48,866 (buffers and ties aside); over the limit | sign-off size |
| macros | only 512x64 and 512x16 | 16 and 2 | own check macro_list |
| static IR drop | 3% in total, 1.5% each level | channel 0.040%, fed at its 37 TopMetal1 pin shapes as ideal sources; top 0.082% (0.98 mV), fed at its TopMetal2 pin shapes (top-route-4, r4c) | sign-off ir |
| power, workload activity | reported | channel 8.81 mW (eco12); top 111.4 mW with the four channels at 8.81 mW each, of which clock 36.0 mW (top-route-4, r4c) | sign-off power |
| clock skew | 0.48 ns at slow, 0.17 ns at fast (specification, Clocks) | channel 0.427 ns at slow, 0.180 ns at fast (over; eco12); top, flat with the channels' registers, 1.444 ns at slow and 0.477 ns at fast on clk (over), 0.142 and 0.108 ns on dma_clk (top-route-4, r4c) | own check clock_skew |

Bench, coverage and mutant figures are from the CI run on a clean clone of commit bf44052 and the bench run of commit ad2e968; layout figures are from the runs named in runs/, the channel's sign-off run recorded in runs/signoff.csv (eco12, commit 295aa73) and the top's sign-off run of top-route-4, r4c (commit 5800053, not recorded, since it left the DRC decks and the RTL's bench out).

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sga_pkg.sv` holds the shared sizes |
| tb/ | top testbench `sga_top_tb`, reference model `sga_ref_model`, and the channel's own bench `sga_channel_tb` |
| model/ | Murphi models of queue ordering and of the channel merge pipeline |
| doc/ | specification, interface, microarchitecture, models, design review, integration notes, rebank note |
| flow/ | kit set-up, constraints by mode and level, OpenROAD-flow-scripts settings, the stage scripts and the repair rounds on routed databases |
| signoff/ | sign-off configurations, locked limits and the list of open items (`pending`) |
| scripts/ | floorplan check, own checks and the layout picture generators |
| tests/cases/ | inputs written for the project's own checks, good and bad |
| runs/ | table of runs, records, pictures and sign-off figures |

## Use

The tools are those of the machine image: `signoff` (the project's sign-off command, which the project needs and does not contain), OpenROAD and OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, testbench, coverage and mutants at both levels, the channel flow through placement with its checks and early sign-off, and the own checks on their bad inputs |
| `make signoff` | both levels from RTL to GDS (the channel with its repair rounds), sign-off of both, and the own checks; fails where any of them fails |
| `make handoff` | each level's GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in build/handoff/ |
| `make model` | both Murphi models and their counterexample switches |
| `make -f flow/flow.mk final-sga_channel` | the channel from RTL to GDS in build/sga_channel/, before the repair rounds |
| `make -f flow/own.mk own-checks` | the own checks on the final views |

build/ holds every generated file and may be a link to a cache folder.

## Open

- The top misses setup by 1.299 ns at slow after routing (286 endpoints, TNS -63.4 ns), hold by 0.122 ns functional and 0.221 ns scan, with 21 slew and 46 load pins over their limits and 6 scan ports without a port buffer, in its sign-off run without the DRC decks (top-route-4, r4c). These are figures before any repair on the routed database; the round that repairs them (setup under the functional case analysis, hold, loads and antennas) was running at this writing.
- The top's antennas: 93 nets after detailed routing in spite of the diodes at global route (r4c); the repair round above includes antenna rounds.
- The top's DRC decks have not run to their end. On the third route's GDS they ran for 4 hours 20 minutes on 3 cores: the maximum rule set and three latch-up decks read 0 errors, and the main deck, the wells and two more decks had not ended.
- The top's tree: sign-off reads a clock skew of 0.782 ns and a latency of 5.30 ns at slow (r4c), against 0.48 ns of skew; a register pair in the DMA port sat 0.95 ns apart. Clock slew at typical is over 150 ps at 8 pins (205 ps).
- The top's own cell count, 48,866, is over the 42,000 that the size check allows.
- The own checks at the top on the fourth route (r4c, before its repair round): floorplan passes (1.493:1, 76.1% with the channels and memories, plain channels 22.68 um), the macro list, TopMetal2 spacing (no TopMetal2 line is wider than 5 um, so the rule never applies), the IR shares (0.108% on VDD and 0.115% on VSS in total) and the four-state reset pass; flat timing fails (functional setup -1.299 ns and hold -0.309 ns at slow, scan hold -0.408 ns at slow); clock skew fails on clk (1.444 ns at slow, 0.477 ns at fast, flat with the channels' registers) and passes on dma_clk (0.142 and 0.108 ns); clock slew has nothing to judge (no SDC sets a clock-path slew limit). Scan shift passes (8 chains, 28,530 flops, every chain shifting a pattern through its whole length). The strict antenna deck failed at 122 nets of the top on the third route and had not run on the fourth at this writing. Their weaknesses: the scan simulation runs without delays, compares 64 bits after each chain's length and exercises neither capture nor the scan outputs' gating; the top's IR run counts the channels with no current.
- make signoff replays the channel's repair rounds with the round scripts as they stand now, and names cells by the instance names of the recorded rounds (eco11 and eco12); a rebuild may take different repairs and stop where a named cell does not exist. It has not been run end to end.
- The routed channel misses the own checks' utilization (59.52% against 52%, with the tree, 1,700 hold buffers and one tie cell for each flop without a reset) and fast-corner clock skew (0.180 ns against 0.17 ns).
- Surviving mutants (channel 33 and 109, top 20, 99 and 101) change nothing at the pins under the interface's rules, shown by proofs on scratch copies of the RTL that are not kept in the repository (runs/mutants-1). The channel's mutant and coverage bars are met only with its own bench, which does not count at a release: through the top a write never directly follows another request on a channel's port, so the channel's request queue never fills past its head.
- Window words reach the merger's slot stores straight from the channels' response ports, a departure from the plan's registered boundary that the specification states with its reason.
- The own four-state check runs on netlists, because Icarus does not read 40 lines of the RTL (indexed multi-dimensional packed arrays).
- The global router's region adjustment raised capacity where a cut was asked (17,380,398 derated Metal2 resources against 1,238,406), and insert_buffer without -buffer_name stops with a segmentation fault; both are worked around in the scripts, which say so.
- The locked cell limits (32,000 a channel, 28,000 at the top) differ from the requirements' estimates (16,000 and 14,000); both are listed in signoff/pending.
- Every open sign-off item is listed with its reason and figure in signoff/pending.
