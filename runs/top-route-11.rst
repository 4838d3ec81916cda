top-route-11: eco8's sign-off, the repair round's wire estimate, and eco9
========================================================================

This run signs off eco8 in full, finds why the top's repair rounds read better than
sign-off, and gives the top a sixth round (eco9) from eco8 with that cause removed. The
configuration and RTL are those of commit 4bdcbb9 for the sign-off and of commit d6199b9 for
eco9.

Sign-off of eco8
----------------

``signoff run -j 6 --record signoff/sga_top.toml --out build/signoff/sga_top``, in a checkout
of commit 4bdcbb9 whose open list names eco8's misses, on a build folder whose
``sga_top/final.*`` are links to eco8's database, GDS and SPEF (top-route-10), from 14:42 to
16:27, beside eco9's first attempts:

.. code-block:: text

   SIGNOFF OPEN sga_top (not signed off): 28 passed; open: slack, electrical; not
   applicable: frozen, rebuilt, faults, record

Every other group passes, among them DRC (590 rules of the kit's main deck, 6,275 s), LVS
(986,715 instances, 80,100 nets, 1,254 ports), antenna (0 nets), equivalence and the RTL
comparison (6 of 6 each), gate-level simulation (24 of 24), clocks (16 of 16, clock-pin slew
129.37 ps at typical), IR (0.0704% on VDD, 0.061% on VSS) and levels (on the channel's eco13
report). Power is 110.34 mW under the workload. The open items, in signoff/pending:

.. code-block:: text

   setup/func/slow       -0.40449 ns, u_merger.pick_q[3] to u_merger.push_data[219];
                         89 of 15485 endpoints miss, by 6.128 ns in all
   hold/func/fast        -0.070166 ns, g_ingress[2].u_ingress.in_data[22] to
                         u_link_mem.g_bank[0].u_sram.u_macro/A_MEN; 1 endpoint
   hold/scan/fast        the same endpoint
   recovery/scan/slow    -0.088129 ns, dma_rst_n to u_dma_port.u_pointer_dma_sync.stage[15];
                         6 of 941 endpoints
   slew, slow            23 pins in each mode, worst wire52104/A 3.241 ns (at most 2.507)
   capacitance, slow     15 pins in each mode, worst u_req_xbar.g_grant[0].tag_q[2] 346.8 fF
   capacitance, typical  3 pins, tag_q[2] 310.4 fF and a link memory's A_DOUT[2] 69.38 fF

runs/signoff.csv now holds eco8's figures for the top.

Own checks on eco8
------------------

``make -f flow/own.mk own-checks`` in the same checkout, on eco8 and the channel's eco13, from
17:00:

.. code-block:: text

   floorplan          FAIL  channel utilization 59.52% (outside 47 to 57%), outline 1.992;
                            top outline 1.494, channels 22.68 um apart
   clock-skew         FAIL  channel 0.428 ns at slow (limit 0.48), 0.180 ns at fast (0.17);
                            top clk 1.279 and 0.613 ns, dma_clk 0.589 and 0.295 ns
   four-state-reset   PASS  147 samples with every control output known
   macro-list         PASS
   scan-shift         PASS  the channel's chain (3,509 flops) and the top's 8 (27,659)
   tm2-spacing        PASS
   ir-share           PASS  VDD 0.0967%, VSS 0.1004% over both levels
   clock-slew         PASS  not applicable, the SDCs set no clock path slew limit
   flat-timing        FAIL  func slow setup -0.404, func fast hold -0.070,
                            scan slow setup -0.088, scan fast hold -0.070 (ns)
   antenna-strict     FAIL  top: 8 items over the rule on 1 net (ratio 474.81 against 200 on
                            Metal4 to TopMetal2), 62 tolerated items on 7 nets; channel
                            alone: 0 over, 34 tolerated items on 4 nets

Flat timing reads the same three misses as sign-off, and no worse path inside or across the
channels. The strict antenna deck's one net at the top has its gate at (2528.93, 1686.64),
inside u_channel1 and 12.4 um from the channel's request-port pins (req_addr[0], req_addr[1],
req_write in the instance's mirrored orientation), while the channel's own GDS passes the
same deck. The likely cause, not yet confirmed by naming the net, is a top-level wire that
reaches a channel input: the channel's LEF gives its inputs no ANTENNAGATEAREA (sign-off's
antenna note), so the top's antenna repair cannot see that gate. The kit's own deck, which
excuses a net once any diode joins it, passes (sign-off antenna group). The own checks took
from 17:00 to 18:47, most of it in this deck on the top.

Why the rounds read better than sign-off
----------------------------------------

eco8's round estimated -0.063 ns of setup after its repairs, and sign-off read -0.404 ns. Its
log has, before repair_design and again before the setup repair:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The round reads sign-off's SPEF, so every net of the routed database has its extracted
wire, but a net that the round makes or changes has none. A
test on the channel's eco13 (a sg13g2_buf_4 put on ``bist_din_q[32]`` after the SPEF is read)
shows it: the buffer's output, which keeps the net's whole wire, reads ``Wire capacitance:
0.00``, and with ``estimate_parasitics -placement`` made before the SPEF is read it reads
0.04 pF, as the extraction had it before the buffer. Every buffer that a round put on a long
wire was therefore timed as if it drove pins alone. fanout53465, an sg13g2_buf_4 of a round
on the path that misses by 0.404 ns, drives 358.8 fF under sign-off's extraction.

The top's rounds now set ECO_PLACEMENT_ESTIMATE (flow/common/eco_hold.tcl): after the round's
own edits (sized buffers, resized gates, diodes, port buffers, the functional ECO) it makes a
placement estimate of every net and reads sign-off's extraction again over it, so that the
repairs time their own nets by a placement estimate and every other net by the extraction.
Two attempts failed and shaped it:

.. code-block:: text

   first attempt (estimate before the round's edits)
   [ERROR EST-0104] inconsistent parasitics state          at the first insert_buffer
   second attempt (estimate after the edits)
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
                                                           in the setup repair, pass 80

EST-0104 is the estimator refusing edits made outside its watch, hence the estimate after
them. GRT-0703 comes from the incremental router merging the routes of two nets, which the
setup repair's buffer removal asks for; with the estimate, that repair now runs with
``-skip_buffer_removal``. The channel's rounds keep the former behaviour, so that make
signoff's rebuild of the signed-off channel is unchanged.

eco9
----

``make -f flow/flow.mk eco-sga_top-run ECO_FROM=eco8 ECO_TO=eco9 FLOW_CORES=7
ECO_CAP_MARGIN=20 ECO_SLEW_MARGIN=25 TOP_ECO_SETUP_MARGIN=0.2 TOP_ECO_HOLD_MARGIN=0.1
'ECO_RESIZE=_58634_ sg13g2_nand2_2 _58635_ sg13g2_inv_8'``, from eco8 with sign-off's
parasitics of it, started at 16:11. The settings, each for a miss of eco8:

- ECO_RESIZE: the scan-mode recovery path from ``dma_rst_n`` runs through ``_58634_``
  (sg13g2_nand2_1, 147 fF, 1.37 ns slew) and ``_58635_`` (sg13g2_inv_2, 305 fF, 1.20 ns).
  The round repairs setup in the functional mode only, so nothing else sizes them.
- ECO_SLEW_MARGIN 25% and ECO_CAP_MARGIN 20%: eco8's slew misses are at inputs of buffers
  that its round sized up (place41542, place41561 and others), on nets whose estimate held
  them within the limit, and its load misses are register outputs 2% to 16% over 300 fF.
- setup margin 0.2 ns and hold margin 0.1 ns: a placement estimate still reads the routed
  wires' detours short. The hold margin is for the link memory enable, which eco7 met and
  eco8 missed by 0.070 ns after its round changed that net.

Under the new estimate:

.. code-block:: text

   before (extraction)              setup -1.27 ns (TNS -13.15 ns), hold -0.07 ns
   buffers listed, sized up         169; memory pins buffered: 1; gates resized: 2
   repair_design                    239 slew, 4 fanout and 153 capacitance violations
                                    (eco8's round: 16, 25 and 19); 25 resized, 234 buffers
   setup repair (functional case)   from -0.535 ns at u_merger.push_data[219] to +0.043 ns;
                                    84 resized, 39 buffers, 31 pin swaps
   hold repair                      1,218 endpoints under the 0.1 ns margin; 118 delay
                                    cells, the memory enable from -0.031 to +0.036 ns,
                                    +0.057 ns left at g_ingress[1].u_ingress.in_data[37]
   cells moved or added, nets       5,146 and 7,508

With the estimate, the setup repair starts below sign-off's -0.404 ns on the same path
rather than above it, and repair_design finds ten times as many loads over their limits.
The hold margin of 0.1 ns reaches 1,218 endpoints (25 at 0.05 ns in eco8), and 118 delay
cells bring the estimate to +0.057 ns. The legalization after the repairs moved 5,146 cells
(average 0.4 um, at most 229.1 um), whose 7,508 nets are routed again, against 956 nets in
eco8.

The incremental global route of those nets (``global_route -end_incremental``) started
between 16:18 and 16:27 and ended between 18:11 and 18:26, in FastRoute's maze routing
whenever it was sampled (a stack sample at 17:00 and two at 17:16). It ended with

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

The detailed route then went 58,908, 9,757, 8,606, 671, 343, 301, 263, 253 and 253
violations in its first nine passes, until 20:01, the last two the same:

.. code-block:: text

   Viol/Layer      Metal4   Via4 Metal5 To..l1
   Cut Spacing          0      4      0      0
   Metal Spacing       36      0      6     42
   Short               95      0     10     60

eco8's route went from 9,842 to 0 in seven passes. eco9 was stopped at 20:02 in its tenth
pass and left no database. The round writes no marker file, so where the 253 violations
stand was not read. Metal4 and TopMetal1 carry the spine's port nets upright, and TopMetal1
the power grid. With its non-default rule dropped, the core clock's root net runs on
minimum width and spacing, which is a likely part of it but was not confirmed.

What eco9 shows:

- The placement estimate works: the repairs see loads and slews near sign-off's figures,
  and the setup repair starts from a figure worse than sign-off's, no longer better.
- The margins on top of it (20% on loads, 25% on slews, 0.1 ns on hold) make the round too
  large for an incremental route of the routed top. The next round keeps the estimate with
  the former margins (hold 0.05 ns, no slew or load margin) and the two resized gates.

make signoff's second top round with eco9's margins was taken out again.

eco10
-----

``make -f flow/flow.mk eco-sga_top-run ECO_FROM=eco8 ECO_TO=eco10 FLOW_CORES=8
'ECO_RESIZE=_58634_ sg13g2_nand2_2 _58635_ sg13g2_inv_8'``, from eco8 with sign-off's
parasitics of it, at commit d6199b9, from 20:02 to 21:21: the placement estimate and the two
resized gates, with the former margins (setup and hold 0.05 ns, none on loads or slews).

.. code-block:: text

   before (extraction)              setup -1.27 ns (TNS -13.15 ns), hold -0.07 ns
   buffers listed, sized up         63; memory pins buffered: 1; gates resized: 2
   repair_design                    11 slew, 4 fanout and 14 capacitance violations;
                                    5 buffers on 29 nets
   setup repair (functional case)   from -0.533 ns at u_merger.push_data[219] to -0.012 ns;
                                    8 resized, 24 buffers, 12 pin swaps
   hold repair                      5 endpoints, from -0.070 ns at the link memory enable;
                                    14 delay cells, +0.050 ns
   cells moved or added, nets       260 and 480
   detailed route, violations       4,952  2,082  2,016  44  2  2  0
   antenna rounds                   1 (2 diodes), then 0 nets left

The setup repair starts at -0.533 ns on the path that sign-off read at -0.404 ns, so the
estimate now reads worse than sign-off there, where eco8's read better.

A partial sign-off of eco10 (``signoff run -j 12 signoff/sga_top.toml --only
parasitics,slack,electrical,antenna``, at commit ae8e2c3 on a build folder of links to eco10,
21:22 to 21:39) read SIGNOFF PARTIAL with antenna and parasitics passed:

.. code-block:: text

   slack        38 of 39: functional setup -0.19274 ns at slow, u_merger.pick_q[3] to
                u_merger.push_data[219], 57 of 15485 endpoints, 3.231 ns in all; hold met
                (+0.0495 ns), scan recovery met
   electrical   13 of 19: at slow 26 slew pins in each mode (worst wire52104/A 3.235 ns) and
                14 capacitance pins (worst u_req_xbar.g_grant[0].tag_q[2] 347.9 fF); at
                typical 2 capacitance pins (tag_q[2] 311.4 fF)
   antenna      0 nets

Against eco8, setup goes from -0.404 to -0.193 ns (89 to 57 endpoints), and the hold miss at
the memory enable and the scan recovery miss are gone. The slew and load misses stand about
as they were: the worst of them (wire52104/A, tag_q[2]) have missed since eco7, and no round
has repaired them.
eco10's full sign-off and own checks were not run. The recorded figures stay those of eco8.

