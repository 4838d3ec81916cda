top-route-9: a third repair round on the routed size cut
=========================================================

The ninth top run repairs I of top-route-7 (routed, before any repair) once more from its
routed database, with four changes to the round that answer the misses of top-route-8's
sign-off. The configuration and RTL are those of commit be08cc8, whose RTL is that of the
routed database apart from an assertion.

What top-route-8's sign-off showed
----------------------------------

Read on the first round's database (eco) with sign-off's parasitics and its effective
constraints (slow corner, functional mode):

.. code-block:: text

   worst setup path   u_merger.pick_q[14] to u_merger.push_data[224], -2.042 ns, through
                      fanout53041 (sg13g2_buf_1, 423 fF, 2.65 ns slew), put in by the round
   output path        dma_out_cell[0], through wire53114 (sg13g2_buf_1, 460 fF, 2.91 ns slew,
                      1.914 ns), put in by the round
   clock-gate check   u_dma_port.u_out_gate.u_icg/GATE from dma_out_ready, -0.567 ns
   clock-pin slew     u_dma_port.out_data_select[4] and [5], 314 ps at slow, 246 ps at typical

The round's repair_design and repair_timing judge their new nets by the incremental global
route's estimate, which reads them short. Their smallest buffers then drove long wires once
routed. The egress output registers' clock net ran from an sg13g2_buf_16 at y = 926 um
1,354 um north to two of the registers and 654 um south to five synchronizer stages, so a
stronger driver could not shorten it. The clock-gate enable of the same registers left its
driver in the band (place36326, y = 2,355 um), ran 930 um down the spine to a long-wire buffer
(wire44575, y = 1,425 um) that also fed two sinks to the south, and came 760 um back up to the
gate (y = 2,189 um). The gate stands at the root of its subtree, so its clock arrives 1.58 ns
before the port budget's reference register. The port's input delay then leaves the enable
path 2.24 ns, and it took 2.81 ns.

Changes to the round
--------------------

Four settings of the round answer these (flow/common/eco_hold.tcl, flow/rounds.mk):

.. code-block:: text

   ECO_DONT_USE     sg13g2_buf_1 sg13g2_buf_2   kept out of repair_design and repair_timing
   ECO_CLOCK_SLEW   0.18 ns at slow (was 0.20)  clock pins listed for a stronger driver
   ECO_CLOCK_SPLIT  300 um                      a group of such pins that far from its net's
                                                driver gets an sg13g2_buf_8 of its own
   ECO_BYPASS       200 um                      a D or clock-gate enable pin that ends a
                                                failing path through a chain of buffers takes
                                                the chain's nearest driver

A clock pin's group is the listed pins within 300 um of the group's first pin, and the new
buffer also takes the net's other pins and antenna diodes within 50 um of the group's reach.
On I the round split six branches off four clock nets:

.. code-block:: text

   net                                                   pins taken   distance from driver
   net46673 (clock trim of u_bist_port.bist_ready)       1 of 3       380 um
   net46673                                              1 of 3       399 um
   clknet_5_21_0_u_bist_port.spine_gclk                  4 of 6       1,041 um
   clknet_3_3_1_dma_clk_regs (out_data_select[4], [5])   2 of 8       1,354 um
   clknet_3_3_1_dma_clk_regs (synchronizer stages)       5 of 7       654 um
   clknet_4_12_0_u_req_xbar.g_pair[1].g_channel[0]...    5 of 6       403 um

The bypass moved one pin: ``u_dma_port.u_out_gate.u_icg/GATE`` (slack -0.935 ns before the
round) went from wire44575's net to place36326's, whose driver stands 503 um from it against
980 um.

Rounds
------

All three start from I's routed database (base) with sign-off's parasitics of it, on 6 threads.

.. code-block:: text

   round   settings                          outcome
   eco3    small buffers kept out            stopped in its detailed route once eco4 ran
   eco4    eco3 and the clock split          stopped in its detailed route once eco5 ran,
                                             to give the machine's cores to eco5
   eco5    eco4 and the bypass               finished

eco3 and eco4 were stopped without a result. Their repairs under the incremental estimate read
the same as eco5's except at the clock-gate enable, where they ended at -0.550 ns.

eco5 took 3 h 26 min (01:11 to 04:37, with its report and GDS), beside the channel's
sign-off and, until 02:31, eco4. Before and after its repairs, under the incremental global
route's estimate:

.. code-block:: text

   before                           setup -4.39 ns (TNS -257.1 ns), hold -0.14 ns, test pins free
   clock buffers listed             4 (0.18 ns at slow), sized up where not sg13g2_buf_16
   buffers listed, sized up         334 (over their limits, or weak on failing paths)
   memory pins given a buffer       37 (link memories)
   scan ports given a buffer        scan_out[4], scan_out[6], scan_out[7]
   pins joined to a nearer driver   1
   clock branches split off         6
   repair_design                    16 resized, 133 buffers on 168 nets
   setup repair (functional case)   364 resized, 106 pin swaps; +0.051 ns, no endpoint left
   hold repair                      284 buffers, +0.050 ns
   cells moved or added, nets       2,785 and 4,638
   detailed route, violations       36,657  8,075  7,453  170  6  0

Sign-off of eco5
----------------

``signoff run -j 8 --record signoff/sga_top.toml`` on eco5's database, GDS and SPEF, in a
checkout of commit be08cc8, from 04:41 to 06:42 (2 h 1 min, 7,206 s of it in the DRC decks),
wrote its figures to runs/signoff.csv and read:

.. code-block:: text

   SIGNOFF FAIL sga_top (not signed off): 25 passed; failed: gatesim; open: slack, clocks,
   electrical, levels; not applicable: frozen, rebuilt, faults, record

Group by group, in the order they reported:

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), structure, equiv, coverage, crossings (9 of 9),
         placement, rtl, grid, mutants, antenna, power, parasitics, macros, corners
   FAIL  gatesim      24 of 25: every simulation item passed; the 25th fails the open list's
                      row for the gate-level miss of top-route-8, under which nothing fails now
   OPEN  slack        34 of 39: functional setup -2.349 ns at slow, u_merger.pick_q[3] to
                      u_merger.push_data[219], 502 of 15,485 endpoints miss by 544.7 ns in all;
                      output setup -0.035 ns (u_dma_port.dma_out_data[108] to dma_out_data[108]);
                      hold -0.031 ns at fast, g_ingress[2].u_ingress.in_data[22] to
                      u_link_mem.g_bank[0].u_sram.u_macro/A_MEN, both modes; scan setup
                      -0.225 ns, u_dma_port.g_out_entry[3].header[14] to dma_out_data[45]
   OPEN  electrical   7 of 19: slew at slow 81 pins over (worst wire44303/A 3.236 ns against
                      2.507 ns), capacitance at slow 30 pins over (worst fanout53041/X 450.5 fF
                      against 300 fF); at typical 4 slew (u_link_mem.g_bank[1] A_DIN[3]
                      0.567 ns against 0.476 ns) and 6 capacitance; at fast 2 and 3

and later in the run:

.. code-block:: text

   PASS  exceptions, constrained, sdc (23 of 23)
   OPEN  clocks       14 of 16: clock-pin slew at typical 159.98 ps against 150 ps at
                      u_dma_port.u_pointer_dma_sync.q[7], 5 of 13,623 pins, both modes
   PASS  ir (0.0705%), routing, lvs (11 of 11), drc (3 of 3, the kit's main rules), goals
   OPEN  levels       0 of 1: the channel's report says PASS, but rtl/sga_channel.sv,
                      rtl/sga_merger.sv and rtl/sga_bist_port.sv changed since (the channel's
                      rerun below names the clock-gate change's RTL, which this checkout lacks)

Power from the workload's activity is 110.2 mW, with each channel counted at the 8.156 mW of
the channel's rerun.

From its timing reports at slow, the clock-gate enable ``u_dma_port.u_out_gate.u_icg/GATE``
reads -0.138 ns from ``dma_out_ready`` (-0.567 ns on eco). The 5 clock pins over the slew limit
are all registers in the DMA fence, against 11 on eco (worst 245.9 ps at the egress output
registers). One of them, ``u_dma_port.dma_in_ready``, hangs on ``clknet_3_1_1_dma_clk_regs``
(10 pins), 890 um from its ``sg13g2_buf_16``; the round did not list that net, whose pins read
under 0.18 ns at slow before the round.

The gate-level group failed only on the open list's row for the gate-level miss of
top-route-8, under which nothing failed: all 24 simulation items passed. That
row is gone from signoff/pending. Against eco, the round fixed what it aimed at: the output path, now through an ``sg13g2_buf_8``
(``wire53114``), is within 0.04 ns; the enable gained 0.43 ns; the clock-pin slew fell to
160 ps. It lost on setup, through the delay cells. The hold miss is at the same memory pin
that the second round of top-route-8 missed, and the scan setup miss runs from an egress entry's
header register to the egress output register. The picture (runs/sga_top_routed_9.png,
scripts/gds_png.py) is eco5's GDS.

Own checks on eco5
------------------

``make -f flow/own.mk own-checks`` in the same checkout, on eco5 and the channel's eco12, while
the sign-off ran:

.. code-block:: text

   PASS  four-state reset (147 samples), macro list, scan shift (8 chains, 27,659 flops at the
         top; 1 chain, 3,509 flops in the channel), TopMetal2 spacing, clock slew (N/A: the
         SDCs set no clock-path slew limit)
   FAIL  floorplan    the channel's utilization (59.52% against 52%); the top passes
   FAIL  clock skew   top clk 1.269 ns at slow and 0.607 ns at fast; dma_clk 0.499 and 0.240 ns
                      (0.296 and 0.147 ns on eco); channel 0.180 ns at fast
   FAIL  flat timing  func slow setup -2.349 ns, func fast hold -0.031 ns, scan slow setup
                      -0.225 ns, scan fast hold -0.031 ns, as sign-off read them
   FAIL  IR shares    could not read the top's sign-off report, which the running sign-off had
                      not written yet

The two split ``dma_clk`` branches put a buffer's delay on their registers, which is the
likely cause of that clock's wider spread at slow (0.499 ns against 0.296 ns); it was not
traced further. The IR shares were not run again once the report was written.

What the small buffers became
-----------------------------

Counted against I before the round, by master, the cells that each round added (fill cells aside):

.. code-block:: text

   round   sg13g2_buf_1   sg13g2_buf_2   sg13g2_buf_4   sg13g2_buf_8   delay cells   diodes
   eco     123            11             38             1              286           299
   eco5    0              3              37             46             376           287

With the two smallest buffers kept out, repair_design took ``sg13g2_dlygate4sd3_1``, a delay
cell, for 92 of its fanout buffers (``fanout53041`` among them, the name it had in eco), and
the setup repair did not size them up. The three ``sg13g2_buf_2`` are the scan port buffers,
which the round places by name. The round now keeps the delay cells out of repair_design and
the setup repair too, and gives them back to the hold repair (commit 27c5519).

The next round (eco6)
---------------------

eco6, with eco5's settings and the delay cells kept out of all but the hold repair, was started
from I's routed database at 05:15 on 6 threads in a second checkout of commit 27c5519 on the
same build folder (``make -f flow/flow.mk eco-sga_top-run ECO_FROM=base ECO_TO=eco6``, which
leaves build/sga_top/final.* alone while eco5's sign-off reads them). It had no result when
this record was written.

The channel's sign-off on the RTL before the clock-gate change
---------------------------------------------------------------

``signoff run -j 4 --record signoff/sga_channel.toml`` ran on the channel's final round
(eco12) in the main checkout at commit a7c4873 from 00:37 to 03:05, 2 h 28 min on 4 cores while
the repair rounds ran beside it. It read SIGNOFF PASS with 28 groups passed and none failed,
among them gate-level simulation (24 of 24 items, 3,674 s), equivalence, LVS, every DRC deck
(8,913 s), slack in both modes at three corners, IR and the electrical limits. The RTL of that
checkout changed during the run, at 01:41, when the clock-gate change was committed (runs/README.rst):
after equivalence, the RTL comparison, bench, coverage and gate-level simulation had finished
on the former RTL, and before the mutant runs and the DRC decks ended. The report hashes its inputs at its end, so it names the new
RTL, with which the layout's netlist is not equivalent. The run therefore stands as a pass of
eco12 on the former RTL in this record only. Its figures were not kept in runs/signoff.csv,
and the top's levels group, which needs the channel's run on the same GDS and RTL, cannot use it.
A sign-off must not share a checkout with an RTL change.

make signoff from a clean clone
-------------------------------

make signoff now takes up again where a stopped run left its build folder (flow/stage.sh). A
level's flow folder is kept while the digest of its inputs (the kit copy's digest, the flow's
settings and scripts other than the repair rounds', the level's RTL, the tools' versions and,
for the top, the channel's digest) matches the one it was built from. Its inputs are then
dated back, so that the flow's own make, which goes by dates, takes its results as they stand.
Each repair round, extraction, the channel's final views, the top's global route, detailed
route and finish, and a passed sign-off carry a content stamp of their own. A test of the
stamps (scripts/own/stage_stamps.sh) runs among the own cases and fails on a stamp that ignores
content.

In a clean clone of commit 114c9ea with an empty build folder (``make signoff NUM_CORES=2
FLOW_CORES=2``, from 01:42) the channel went from the RTL to GDS in 1 h 55 min of stage time.
The run's own shell was stopped at 02:31 by a ``pkill -f ECO_TO=eco4`` meant for the top's
round, since the build step's command line holds the same text; the channel's flow, already
started, ran to its end at 03:40. Started again at 03:45, the run kept the channel's flow
folder (``stage: sga_channel: inputs unchanged, build/sga_channel kept``), found synthesis up
to date, merged the GDS again, and went on to the channel's first repair round. It was in the
channel's rounds when this record was written. The clone was brought to commit 27c5519 at 05:16,
so the channel's first two rounds carry stamps of the former eco_hold.tcl and run again when the
run is next taken up.
