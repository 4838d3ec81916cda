# paulownia-sga

paulownia-sga is the packet-memory scatter-gather alignment engine of a four-cluster network processor. Microengine threads read and write windows of 1 to 32 bytes at any byte offset in chains of 64-byte cells, and a DMA engine moves whole cells. The 64 KB packet memory is held in sixteen RM_IHPSG13_1P_512x64_c2_bm_bist banks, four in each of four `sga_channel` partitions, and the next-cell pointers in two RM_IHPSG13_1P_512x16_c2_bm_bist macros at the top `sga_top`. The block is built on IHP SG13G2 for a 115 MHz core clock (8.70 ns) and a 125 MHz DMA clock.

![sga_top routed](runs/sga_top_routed_16.png)

The picture is the routed `sga_top` from its GDS after its third repair round (run rebuild-2, eco3, drawn by scripts/gds_png.py): the four channels with their banks in two rows on each side, the spine between them, and the band at the north with the two link memories. The channel alone is in runs/sga_channel_routed_4.png (eco3).

## Status

The design is not signed off. The channel is, on its own level. The top, laid out again from the current RTL (run rebuild-2, eco3), has been through sign-off, which reads SIGNOFF OPEN: 29 groups passed, DRC, LVS and the record among them, and slack and electrical open on the misses below, each listed in signoff/pending:

- functional setup at slow: -0.211 ns at 6 of 15,496 endpoints (0.937 ns in all), from the DMA port's input read selects through unit-drive gates to bit 53 of the assembly registers, and its read pointer `in_rptr[3]` at -0.091 ns;
- fan-out: the root buffer of the BIST port's gated output clock drives 16 pins against 8, in both modes at all three corners (the flow's tree; no round repairs a clock net's fan-out);
- load: two outputs of `u_channel0` over 200 fF, `rsp_data[22]` at 225.6 fF and `rsp_tag[0]` at 201.8 fF at slow (204.1 fF at typical), in both modes.

The project's own checks on this layout fail on four of eleven, also listed in signoff/pending: the channel's utilization (57.75% against 47 to 57%); clock skew at the top, flat with the channels' registers (clk 1.062 ns at slow against 0.48 ns, 0.422 ns at fast against 0.17 ns; dma_clk 0.538 and 0.230 ns); flat timing (the setup miss above, -0.15 ns at the enable of `u_channel0`'s BIST output clock gate, which sign-off times through the channel's view, and hold -0.025 ns at fast at 5 endpoints from the command and pull-response ports to their first registers); and the strict antenna deck (a top net at a ratio of 454.2 at a gate just inside `u_channel3`'s edge by its request inputs, and a net of the channel's own at 224.1, over the 220 that may stand).

make signoff, since commit a263ef6, takes the top through two repair rounds more, eco4 and eco5 (flow/common/eco_close.tcl and flow/common/eco_finish.tcl), and hands off eco5. The figures in this section and in the table below are those of eco3, the last top layout that was signed off and checked in full. Of eco4, sign-off read functional setup -0.094 ns at slow at 8 endpoints (bits 124 and 125 of the assembly registers), no pin over fan-out 8, channel outputs at up to 212.5 fF (`u_channel2/rsp_data[24]`) and hold +0.03 ns at fast, and the strict antenna deck still read 18 items on 2 nets; its own checks were not counted. eco5 has been neither signed off nor checked, so the layout that make signoff now hands off has no recorded figures (runs/rebuild-2).

From an empty build folder, make signoff builds the channel in about 40 minutes and the top's flow in 1 h 48 min, and each of the top's five rounds takes 48 minutes to 1 h 25 min, so the run with both sign-offs and the own checks is longer than a working session of eight hours; a stopped run takes up again at the last stage whose stamp stands (flow/stage.sh). A rebuild from the committed files on an empty folder has so far read the same figures, stage by stage, as the runs recorded (runs/rebuild-2).

The RTL of commit 157ff28 adds one repair to the BIST port: `bist_ready` rises only while the registered request is 1 as well, so an access taken while it is 1 reaches its macro in BIST mode also when `bist_en` drops and returns around the switch (microarchitecture, BIST port). The top testbench's test bist_drop (54 cases) fails on the former RTL, where 12 cases lose a write and the port's assertion fires, and passes on this one (runs/rebuild-2). The BIST port is in the top alone, so the channel's layout stands.

make signoff has run end to end on this layout: both levels were built from an empty build folder by its stages on a clean clone (from commit b7ede26, 8 threads for the flow and rounds), and the run taken up again from commit c7403b8 ended at 00:58 with the build and the channel's sign-off passing and the top's sign-off and the own checks failing (runs/rebuild-2):

- The channel's flow and three rounds took 36 minutes, and its sign-off read SIGNOFF PASS, 29 groups passed, DRC 3 of 3 with the kit's main and extra rules, LVS, gate-level simulation, setup +0.179 ns and hold +0.080 ns, 6.68 mW, the same figures as those recorded in runs/signoff.csv.
- The top's flow on the channel's views took 1 h 46 min, with no global-route overflow and 0 violations after the detailed route, and its three repair rounds 1 h to 1 h 20 min each. The third round's own view ended at +0.085 ns of functional setup; sign-off's extraction reads -0.211 ns.
- The top's sign-off of eco3 (22:56 to 23:45) passed 28 groups, DRC, LVS, routing, antenna, gate-level simulation, equivalence, power and IR drop among them, and failed on the misses above and on the record of the former layout; the record was then renewed with `signoff run --record` on the slack and constraint groups (commit 98abab9).

With those rows and that record, the levels' sign-offs ran again on the same databases: the channel's read SIGNOFF PASS on commit 98abab9 (00:22 to 01:24, 29 groups passed, record 22 of 22), and the top's read SIGNOFF OPEN on commit 827ed75 (01:34 to 02:23, 10 jobs; 29 groups passed, record 23 of 23; open: slack and electrical, everything that fails on a pending row).

| target | requirement | measured | source |
|---|---|---|---|
| read latency, unaligned window, idle block | at most 11 cycles | 11 | bench run workload, `FIGURE read_latency_cycles` |
| read rate, sustained unaligned windows | one window every 1.25 cycles | 1.248 | bench run workload, `FIGURE read_window_cycles` |
| read rate, random unaligned offsets | reported | 1.273 | bench run offsets, `FIGURE read_window_unaligned_cycles` |
| read rate, random offsets, one in eight aligned | reported | 1.239 | bench run offsets, `FIGURE read_window_random_cycles` |
| request queue depth | 8 to 24, set by function | 8; at most 4 credits in use and 1 queue entry per channel | own check queue_sizing, CI |
| RTL line and branch coverage | 90% each | top 98.71% and 98.26%; channel 100% and 100% with its own bench (91.1% and 92.6% through the top alone) | `signoff --only coverage`, CI |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 18; channel 29 and 19 with its own bench (20 and 17 through the top alone) | `signoff --only mutants`, CI |
| channel setup and hold after routing | not negative | met in both modes at slow, typical and fast: setup +0.179 ns, hold +0.080 ns (eco3) | sign-off slack (rebuild-2, eco3) |
| top setup and hold after routing | not negative | functional setup -0.211 ns at slow at 6 of 15,496 endpoints (0.937 ns in all), hold +0.027 ns; the scan mode met | sign-off slack (rebuild-2, eco3) |
| top pin limits | Liberty slew, fan-out 8 and the channels' 200 fF | one clock buffer at fan-out 16; 2 channel outputs up to 225.6 fF at slow; no pin over its slew limit | sign-off electrical (rebuild-2, eco3) |
| channel outputs | `rsp_` 5.60 ns outside, every output 200 fF (specification, Channel boundary) | met: worst output setup +0.589 ns (`rsp_valid`), no pin over its load limit | sign-off slack and electrical |
| channel outline, utilization | about 2:1, 52% | 1734.24 x 873.18 um die (1.99:1); 52% at the floorplan | flow floorplan (rebuild-1) |
| top outline | about 3:2 | 4108.80 x 2740.50 um core (1.50:1), 640 um spine, 974 um band | flow floorplan (rebuild-1) |
| cells, one channel | about 16,000 (limit 32,000 x 1.5) | 5,931 synthesized beside the banks | flow synthesis |
| macros | only 512x64 and 512x16 | 16 and 2 | own check macro_list |
| static IR drop | 3% in total, 1.5% each level | channel 0.0345% on VDD (0.414 mV) and 0.0279% on VSS, fed at its TopMetal1 pin shapes as ideal sources (eco3); top 0.06% on VDD (0.767 mV) and 0.07% on VSS (0.892 mV), fed at its TopMetal2 pin shapes (eco3) | sign-off ir (rebuild-2) |
| power, workload activity | reported | channel 6.68 mW under the top's workload (eco3); top 102.86 mW, each channel counted at its own run's 6.68 mW (eco3) | sign-off power (rebuild-2) |
| DMA cell rate, back-to-back | reported | writes 60.92 ns a cell, reads 84.72 ns a cell | bench run dma |

Bench, coverage and mutant figures are from the CI run on a clean clone of commit 8963444 (6 of 6 steps passed, 16 minutes on a loaded machine), and on the current RTL `signoff --only lock,design,bench,coverage,mutants` on commit 3bdcd3f reads 98.88% of lines, 98.51% of branches, 28 of 30 mutants and 18 of 20 in control; .ci/run on a clean clone of commit 98abab9 passed 6 of 6 steps. The layout figures are those of run rebuild-2: the channel's from its sign-off of eco3 (SIGNOFF PASS on commit 98abab9, equal to those recorded with `signoff run --record` at commit 1371f4f), the top's from its sign-off of eco3 (make signoff from commit c7403b8, 22:56 to 23:45), whose slack and constraint figures were recorded in runs/signoff.csv at commit 98abab9 and whose sign-off on commit 827ed75 read SIGNOFF OPEN with the same figures.

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sga_pkg.sv` holds the shared sizes |
| tb/ | top testbench `sga_top_tb`, reference model `sga_ref_model`, and the channel's own bench `sga_channel_tb` |
| model/ | Murphi models of queue ordering and of the channel merge pipeline |
| doc/ | specification, interface, microarchitecture, models, design review, integration notes, rebank note |
| flow/ | kit set-up, constraints by mode and level, OpenROAD-flow-scripts settings, the stage scripts, the repair rounds on routed databases (rounds.mk) and the content stamps of make signoff (stage.sh) |
| signoff/ | sign-off configurations, locked limits and the list of open items (`pending`) |
| scripts/ | floorplan check, own checks, the proofs of the surviving mutants and the layout picture generators |
| tests/cases/ | inputs written for the project's own checks, good and bad |
| runs/ | table of runs, records, pictures and sign-off figures |

## Use

The tools are those of the machine image: `signoff` (the project's sign-off command, which the project needs and does not contain), OpenROAD and OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, testbench, coverage and mutants at both levels, the channel flow through placement with its checks and early sign-off, the own checks on their bad inputs, the request queue sizing check and the proofs of the surviving mutants |
| `make signoff` | both levels from RTL to GDS with their repair rounds, sign-off of both, and the own checks; fails where any of them fails. On a build folder that a stopped run left, it takes up again at the first stage whose inputs' content changed (flow/stage.sh) |
| `make handoff` | each level's GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in build/handoff/ |
| `make model` | both Murphi models and their counterexample switches |
| `make -f flow/flow.mk final-sga_channel` | the channel from RTL to GDS in build/sga_channel/, before the repair rounds |
| `make -f flow/own.mk own-checks` | the own checks on the final views |

build/ holds every generated file and may be a link to a cache folder.

The rounds of the former layout (the channel's eco to eco13, with cells named in it, and the functional ECO rounds `rtl-eco-sga_channel` and `rtl-eco-sga_top` that brought a clock-gate change into routed databases) stay in flow/rounds.mk and flow/common outside make signoff and CI; they run at commit ca4d740, whose Makefile calls them.

## Open

- The top is not signed off: functional setup -0.211 ns at slow, one clock buffer at fan-out 16 and two channel outputs over 200 fF (Status). The third round's own view of the functional case read +0.085 ns where sign-off's extraction of the same database reads -0.211 ns, so the rounds' estimate of the rerouted nets stays short of sign-off, as it did on the former layout. The rounds' closing reading with the scan pins free stays at -0.84 ns on paths that sign-off times in neither mode (its scan mode meets setup); that endpoint has not been read.
- Own checks on the top (rebuild-2, eco3): clock skew, flat timing and the strict antenna deck fail (Status); four-state reset, the macro list, scan shift (8 chains through 21,647 flops), TopMetal2 spacing, IR shares (0.098% on VDD and 0.102% on VSS over both levels), clock slew (not applicable) and the queue sizing pass, and the top's floorplan check passes. The strict deck's net of 224.1 is the channel's own: the channel's GDS alone reads it, where the former record took it for a top net behind a channel pin.
- The routed channel reads 57.75% utilization in the own floorplan check, against the plan's 52% (the check allows 47 to 57%). The floorplan sizes the core for 52% of the instances after scan replacement (773,817 um2); the tree, the hold buffers of the flow and the rounds (mostly on the BIST inputs at the macros, whose hold time is 0.29 ns at fast), the rounds' buffers and the antenna diodes add about 88,800 um2. The former channel read 59.52%.
- The own checks on the channel alone (rebuild-2): clock skew passes (0.133 ns at fast against 0.17 ns), scan shift passes (one chain of 2,004 flops), clock slew does not apply, and its netlists instance only the four 512x64 banks; the floorplan check fails on the utilization above, and the strict antenna deck on one net at a ratio of 224.1 (Ant.b, from Metal4 up) at (1331.2, 702.9) um, over the 220 that may stand, which sign-off's antenna group and the router's check pass.
- Surviving mutants: channel 32 and 106 (CI run of commit 8ffb00e), top 13, 20, 98 and 101 (CI run of 8ffb00e, and the same four in `signoff --only lock,design,bench,coverage,mutants` on commit 3bdcd3f). They are the mutations that runs/mutants-1 numbers 33, 109, 6, 20, 98 and 101 (the same lines and the same change), which its proofs show to change nothing at the pins under the interface's rules. runs/mutants-2 repeats those proofs on the current RTL as committed scripts (`scripts/proofs/run.sh`, 14 unbounded proofs, each with a control that fails): none of the six can be told from the design at the pins under those rules, with BIST accesses reaching the macros only in BIST mode as the microarchitecture states. The BIST port holds to that also when `bist_en` falls around the switch into BIST mode and rises again, since `bist_ready` rises only after two cycles of the request (top testbench test bist_drop). Top 13, like 6, inverts a bit of a request-queue slot that no traffic through the top writes.
- The channel's own bench is needed for its mutant and coverage bars: through the top alone it reads 91.1% of lines, 92.6% of branches and 20 of 30 mutants (66.7%), which does not count at a release.
- Random unaligned windows read one window every 1.273 cycles (the sustained workload, whose two-word channel takes each channel in turn, reads 1.248). The requirement states the rate for the sustained workload.
- The interface gives no time for the ports to reopen after a BIST exit (9 to 12 cycles measured).
- The queue sizing check reads the crossbar's credit counters and the channels' queues inside the design, so it runs as an own check on a build of the top testbench of its own; sign-off's bench sees the block from its pins alone.
- Window words reach the merger's slot stores straight from the channels' response ports, a departure from the plan's registered boundary that the specification states with its reason and budgets (Channel boundary). The top's sign-off and flat timing of eco3 read no miss on those paths.
- The channel's LEF carries no ANTENNAGATEAREA, so the top's antenna repair cannot see the gates behind a channel's input pins.
- The flow's own budget for the scan ports (5.65 ns at 8.70 ns, with the test pins free) is missed at placement on the channels' scan outputs and on the DMA fence's chain; sign-off times these ports in the scan mode at 10 ns of a 50 ns shift.
- The DMA fence captures the pop decision's logic cone by name patterns, which proved fragile in earlier variants (runs/top-route-7, top-route-8).
- A stream of DMA cell writes completes a cell every 60.92 ns, since a beat is popped only once both words of the same beat of the previous cell are granted; the specification sets no DMA rate.
- The global router's region adjustment raised capacity where a cut was asked, and insert_buffer without -buffer_name stops with a segmentation fault; both are worked around in the scripts, which say so. OpenROAD's netlist writer joins an input port only to a net of the port's own name, so the port buffers keep the port's net and a names stage guards routed databases.
- The top's DRC runs the kit's main rules only; the extra rules are left out above 10,000 cells, as at a release.
- The own four-state check runs on netlists, because Icarus does not read 40 lines of the RTL (indexed multi-dimensional packed arrays).
- The locked cell limits (32,000 a channel, 28,000 at the top) differ from the requirements' estimates (16,000 and 14,000); both are listed in signoff/pending.
