# paulownia-sga

paulownia-sga is the packet-memory scatter-gather alignment engine of a four-cluster network processor. Microengine threads read and write windows of 1 to 32 bytes at any byte offset in chains of 64-byte cells, and a DMA engine moves whole cells. The 64 KB packet memory is held in sixteen RM_IHPSG13_1P_512x64_c2_bm_bist banks, four in each of four `sga_channel` partitions, and the next-cell pointers in two RM_IHPSG13_1P_512x16_c2_bm_bist macros at the top `sga_top`. The block is built on IHP SG13G2 for a 115 MHz core clock (8.70 ns) and a 125 MHz DMA clock.

![sga_top after placement](runs/sga_top_placed.png)

The picture shows `sga_top` after global and detailed placement (run top-place-1 in runs/, before timing repair): four channel partitions around the spine, the north band with the link macros, and the standard cells in blue. runs/sga_channel_placed.png shows the channel of run channel-place-2.

## Status

The design is not signed off. The RTL is complete and passes its testbench with coverage at both levels and mutants at the top. The channel is placed from committed scripts and meets setup at the slow corner after placement. The top was placed once before its long paths were restructured, and its placement with repair has not finished. Clock tree, routing, GDS and the full sign-off run have not been done.

| target | requirement | measured | source |
|---|---|---|---|
| read latency, unaligned window, idle block | at most 11 cycles | 11 | bench run workload, `FIGURE read_latency_cycles` |
| read rate, sustained unaligned windows | one window every 1.25 cycles | 1.248 | bench run workload, `FIGURE read_window_cycles` |
| read rate, random offsets | reported | 1.177 | bench run offsets |
| RTL line and branch coverage | 90% each | top 98.7% and 97.9%; channel 90.6% and 92.0% | `signoff --only coverage` |
| mutants caught, all and control | 85% and 70% | top 93.3% and 90% (4 survivors); channel 63.3% and 75%, open | `signoff --only mutants` |
| core clock, setup at slow corner, placed | 8.70 ns, slack not negative | channel +0.16 ns (ideal clock); top -17.99 ns before repair, repair stopped at -3.07 ns | runs/ channel-place-2, top-place-1, top-place-2 |
| hold at the fast corner, placed | not negative | channel -0.11 ns at the SRAM inputs, not yet repaired | runs/ channel-place-2 |
| channel outline, utilization | about 2:1, 52% | 1864 x 934 um core (2.0:1), 52.0% at floorplan | check_floorplan |
| top outline | about 3:2 | 4196 x 2801 um core (1.50:1) | check_floorplan |
| plain channel between partitions | at most 30 um | 22.7 um | check_floorplan |
| cells, one channel | about 16,000 (limit 32,000 x 1.5) | 10,509 synthesized (741 of them buffers) | flow synthesis |
| cells, top's own | about 14,000 (limit 28,000 x 1.5) | 112,327 synthesized, of which 57,261 buffers; over the limit | flow synthesis |
| macros | only 512x64 and 512x16 | 16 and 2 | own check macro_list |
| static IR drop | 3% in total | not yet measured | |

Bench, coverage and mutant figures are from commit f21a08a (a run of .ci/run on a clean clone of it); synthesis and placement figures are from the runs named in runs/.

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sga_pkg.sv` holds the shared sizes |
| tb/ | top testbench `sga_top_tb` and reference model `sga_ref_model` |
| model/ | Murphi models of queue ordering and of the channel merge pipeline |
| doc/ | specification, interface, microarchitecture, models, design review, integration notes, rebank note |
| flow/ | kit set-up, constraints by mode and level, OpenROAD-flow-scripts settings and the stage scripts |
| signoff/ | sign-off configurations, locked limits and the list of open items (`pending`) |
| scripts/ | floorplan check, own checks and the layout picture generator |
| tests/cases/ | inputs written for the project's own checks, good and bad |
| runs/ | table of runs, records and pictures |

## Use

The tools are those of the machine image: `signoff` (the project's sign-off command, which the project needs and does not contain), OpenROAD and OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, testbench, coverage and mutants at both levels, the channel flow through placement with its checks and early sign-off, and the own checks on their bad inputs |
| `make model` | both Murphi models and their counterexample switches |
| `make -f flow/flow.mk place-sga_channel` | the channel from RTL to a placed database in build/sga_channel/ |
| `make -f flow/flow.mk place-sga_top` | the top, with the channel's views, to a placed database |
| `make -f flow/own.mk own-checks` | the own checks on the final views |

build/ holds every generated file and may be a link to a cache folder.

## Open

- Timing of the top after placement. The worst paths left are the merger's pick among completing window slots into the push register, the crossbar's queue fill and age matrix, and the link macros' address from the splitter's head choice (runs/ top-place-2).
- Hold at the SRAM inputs, at both corners, is left to the clock-tree stage, which is not built yet.
- The top's own cell count is over the size limit, and the restructured merger made it larger.
- The channel's mutants check fails: 63.3% of 30 caught, against 85%. Most survivors are in the request queue, which no run fills beyond a few entries. At the top, four mutants survive: the splitter's room check, a gate clock, the crossbar's staging bit without reset and one request-queue slot enable. At the channel, two cannot reach a pin (bist_idle with a credit out, an extra A_REN during a write).
- The four-state reset check runs on the synthesized netlists, because Icarus does not read 40 lines of the RTL (indexed multi-dimensional packed arrays).
- Clock tree, routing, GDS, hand-off views and `make signoff` are not built yet.
- The locked cell limits (32,000 a channel, 28,000 at the top) differ from the requirements' estimates (16,000 and 14,000); both are listed in signoff/pending.
- Every open sign-off item is listed with its reason in signoff/pending.
