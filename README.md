# paulownia-sga

paulownia-sga is the packet-memory scatter-gather alignment engine of a four-cluster network processor. Microengine threads read and write windows of 1 to 32 bytes at any byte offset in chains of 64-byte cells, and a DMA engine moves whole cells. The 64 KB packet memory is held in sixteen RM_IHPSG13_1P_512x64_c2_bm_bist banks, four in each of four `sga_channel` partitions, and the next-cell pointers in two RM_IHPSG13_1P_512x16_c2_bm_bist macros at the top `sga_top`. The block is built on IHP SG13G2 for a 115 MHz core clock (8.70 ns) and a 125 MHz DMA clock.

![sga_top after placement](runs/sga_top_placed.png)

The picture shows `sga_top` after global and detailed placement (run `top-place-1` in runs/): four channel partitions around the spine, the north band with the link macros, and the standard cells in blue.

## Status

The design is not signed off. The RTL is complete and passes its testbench with coverage and mutants. Both levels are placed from committed scripts. Clock tree, routing, GDS and the full sign-off run have not been done. Timing after placement is open at both levels.

| target | requirement | measured | source |
|---|---|---|---|
| read latency, unaligned window, idle block | at most 11 cycles | 11 | bench run workload, `FIGURE read_latency_cycles` |
| read rate, sustained unaligned windows | one window every 1.25 cycles | 1.248 | bench run workload, `FIGURE read_window_cycles` |
| read rate, random offsets | reported | 1.177 | bench run offsets |
| RTL line and branch coverage | 90% each | 99.7% and 98.4% | `signoff --only coverage` |
| mutants caught, all and control | 85% and 70% | 90% and 90% (5 survivors) | `signoff --only mutants` |
| core clock, setup at slow corner | 8.70 ns, slack not negative | not met: channel -0.46 ns after a repair pass by hand, top not repaired | runs/ |
| channel outline, utilization | about 2:1, 52% | 1864 x 934 um core (2.0:1), 52.0% at floorplan | check_floorplan |
| top outline | about 3:2 | 4196 x 2801 um core (1.50:1) | check_floorplan |
| plain channel between partitions | at most 30 um | 22.7 um | check_floorplan |
| cells, one channel | about 16,000 (limit 32,000 x 1.5) | 10,509 synthesized (741 of them buffers) | flow synthesis |
| cells, top's own | about 14,000 (limit 28,000 x 1.5) | 112,327 synthesized, of which 57,261 buffers; over the limit | flow synthesis |
| macros | only 512x64 and 512x16 | 16 and 2 | own check macro_list |
| static IR drop | 3% in total | not yet measured | |
| hold at fast and slow corners | not negative | not yet measured after the tree | |

Figures are from commit 88ead94 and the runs named in runs/.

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

- Timing after placement is open at both levels. The worst top paths are the merger's completion path, the request crossbar's write-data select and the DMA egress read.
- The top's own cell count is over the size limit.
- Clock tree, routing, GDS, hand-off views and `make signoff` are not built yet.
- Every open sign-off item is listed with its reason in signoff/pending.
