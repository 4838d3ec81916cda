top-route-10: the clock-gate change at both routed levels, and a fourth repair round
====================================================================================

This run brings the clock-gate change of commit 114c9ea (runs/README.rst: the five clock gates
whose registers have an asynchronous reset are open while the reset is asserted) into the
routed databases of both levels by a functional ECO, in place of a new flow run from the RTL,
and gives the top a fourth repair round from I's routed database. The configuration and RTL
are those of commit 8cd07f1.

Why an ECO
----------

The change adds one term to the enable of five clock gates: ``en | ~rst_n``. A flow run from
the RTL takes the channel about 2 h to GDS and its ten repair rounds most of a day on this
machine, and the top about 4 h to GDS before its rounds (top-route-7: synthesis to the end
of the detailed route from 13:27 to 17:08). make signoff does that from a clean clone
(below), but it could not end within this run. An ECO on the routed databases changes five
gates and the nets around them, and sign-off's equivalence (the final netlist against the
resynthesised RTL) and RTL comparison (against the RTL itself) judge it.

The ECO
-------

flow/common/eco_rtl.tcl runs inside a repair round (flow/common/eco_hold.tcl, setting
ECO_NETLIST_TCL), after the incremental global route has started, so that the round's
repairs time the new logic and its nets are routed with theirs. For each listed clock gate
(``sg13g2_slgcp_1``) it puts one ``sg13g2_nand2b_1`` at the gate, whose output
``A_N | !B`` drives the gate's GATE pin, with the former enable on A_N and the reset on B. B
takes a net of the reset tree (the root net and every net a buffer on it drives) that has
fewer than eight loads, the kit's fanout limit, and stands nearest the gate. flow/rounds.mk
runs it as ``rtl-eco-sga_channel`` (no other repair) and ``rtl-eco-sga_top`` (with the top's
usual repairs); the settings are part of the round's content stamp.

.. code-block:: text

   level         gate                                 reset net   its nearest pin
   sga_channel   u_bist_out_gate.u_icg                net3868     60.4 um
   sga_top       u_bist_port.u_link_data_gate.u_icg   net39521    13.3 um
   sga_top       u_bist_port.u_link_out_gate.u_icg    net39522    12.4 um
   sga_top       u_bist_port.u_out_gate.u_icg         net39658    32.0 um
   sga_top       u_merger.u_turn_gate.u_icg           net39632     3.8 um

The channel's root is its ``rst_n`` port (23 nets in the tree), the top's ``core_rst_n`` (155
nets). The channels' own gate is inside the hardened block, so the top's ECO has only its own
four.

The channel: eco13
------------------

``make -f flow/flow.mk rtl-eco-sga_channel ECO_FROM=eco12 ECO_TO=eco13 FLOW_CORES=4`` in the
main checkout, from 07:18 to 07:36: sign-off's extraction of eco12 (71 s), then the round with
no repair and two antenna rounds allowed.

.. code-block:: text

   before                           setup +0.12 ns, hold +0.05 ns (eco12's extraction)
   cells added or moved, nets       1 and 2 (the enable and the reset net; the new net too)
   detailed route, violations       192  167  164  0
   antenna nets left                0, no antenna round needed
   after                            setup +0.12 ns, hold +0.05 ns

Its views (``make -f flow/flow.mk views-sga_channel-final``, one corner a session) differ from
eco12's in the Liberty only, by under 1 ps in the arcs (clock to ``bist_dout`` among them) and
0.125 um2 of area; the LEF is the same. The top's build folder took the new views and GDS
before the top's round wrote its GDS.

The channel's synthesized netlist for equivalence is that of the clean-clone run below, which
synthesized the current RTL with the same scripts.

Sign-off of eco13
-----------------

``signoff run -j 4 signoff/sga_channel.toml`` from 07:41 to about 10:00 read:

.. code-block:: text

   SIGNOFF FAIL sga_channel (not signed off): 28 passed; failed: record; not applicable:
   frozen, rebuilt, levels, goals, faults

Every group passed but record: equivalence (6 of 6) and the RTL comparison (6 of 6) prove the
ECO, gate-level simulation passed 24 of 24, slack 42 of 42 (setup +0.117 ns, hold +0.054 ns),
electrical 19 of 19, DRC 3 of 3 (every deck, 6,970 s), LVS 10 of 10. The record group failed 3
of 19 items: the channel's bench figures under the current top (two DMA cell figures that
runs/signoff.csv lacked, and the longest bank stream at 65 cycles against 63) and power
(8.159 mW against 8.811 mW), whose recorded values came from eco12's recorded run on the top's
RTL before the size cut. The run was then repeated with ``--record``.

``signoff run -j 4 --record signoff/sga_channel.toml`` on the same database, from 10:02 to 11:54
(1 h 52 min, beside the top's sign-off), read:

.. code-block:: text

   SIGNOFF PASS sga_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals,
   faults, record

with equivalence and the RTL comparison 6 of 6 each, gate-level simulation 24 of 24, slack 42
of 42 (setup +0.117 ns, hold +0.054 ns), electrical 19 of 19, clocks 10 of 10, LVS 10 of 10,
DRC 3 of 3 (every deck, 6,728 s), IR 2 of 2 and power 8.159 mW. runs/signoff.csv holds its
figures. It is the channel's sign-off of the current RTL, on the GDS that the top's views hold.

The top: eco7
-------------

``make -f flow/flow.mk eco-sga_top-run ECO_FROM=base ECO_TO=eco7 FLOW_CORES=8`` with the top's
ECO settings (those of ``rtl-eco-sga_top``), in a second checkout at commit 8cd07f1 on the top's
build folder of top-route-9, from I's routed database (base) with sign-off's parasitics of it,
from 07:18 to 09:57 (2 h 39 min on 8 threads beside the channel's runs). It has the settings
of eco5 (top-route-9) with the delay cells kept out of all but the hold repair (commit 27c5519),
the round that eco6 was to be, plus the ECO. Under the incremental global route's estimate:

.. code-block:: text

   before                           setup -4.39 ns (TNS -257.1 ns), hold -0.14 ns, test pins free
   clock buffers listed             4; buffers listed, sized up: 334; memory pins buffered: 37
   pins joined to a nearer driver   1; clock branches split off: 6
   repair_design                    16 resized, 133 buffers on 168 nets
   setup repair (functional case)   210 resized, 54 pin swaps; +0.051 ns, no endpoint left
   hold repair                      289 delay cells
   cells moved or added, nets       2,538 and 4,016
   detailed route, violations       35,308  7,640  7,219  89  7  7  0
   antenna rounds                   150 nets (251 diodes), 14 (19), 1 (2); 1 net left
   after (the parasitics before)    setup -1.20 ns, hold +0.05 ns

Against I before the round, eco7 adds (fill aside) 289 ``sg13g2_dlygate4sd3_1`` (all from the
hold repair), 272 ``sg13g2_antennanp``, 129 ``sg13g2_buf_4``, 47 ``sg13g2_buf_8``, 4
``sg13g2_nand2b_1`` (the ECO) and 3 ``sg13g2_buf_2`` (the scan port buffers), and resizes 953
cells. eco5 had 376 delay cells, 92 of them as fanout buffers.

Sign-off of eco7
----------------

``signoff run -j 8 --record signoff/sga_top.toml`` in the checkout of commit 8cd07f1, on eco7's
database, GDS and SPEF, with the top's netlist synthesized again from the current RTL (for
equivalence) and the channel's eco13 views. The first two attempts were stopped by the
kernel for want of memory (the sign-off's own process held 11.7 GB, and its DRC decks up to
22 GB, beside the channel's sign-off and the clean-clone run): the first at 10:30, after 1,688 s,
the second at about 11:39, after 1,747 s. Neither wrote a report. The groups that the second
had printed, the first having printed the same figures for those it reached:

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), structure, equiv (6 of 6), coverage,
         gatesim (24 of 24), grid, rtl (6 of 6), mutants, placement, crossings (9 of 9),
         power, parasitics, corners, macros
   FAIL  antenna      net49290 on Metal3 at u_link_mem.g_bank[0].u_sram.u_macro/A_BIST_DIN[0],
                      ratio 253.13 against 200, the net the round's antenna repairs left
   OPEN  slack        37 of 39: functional setup -0.713 ns at slow, u_merger.pick_q[5] to
                      u_merger.push_data[163], 223 of 15,485 endpoints, TNS -36.06 ns; scan
                      hold -0.012 ns at fast, u_dma_port.g_in_entry[6].entry[54] to
                      u_dma_port.u_pointer_dma_sync.stage[8]/SCD, 2 of 29,085 endpoints
   OPEN  electrical   9 of 19: at slow 48 slew pins (worst wire52104/A 3.204 ns against
                      2.507 ns) and 24 capacitance pins (worst place38685/X 651.3 fF against
                      600 fF); at typical 3 slew (link memories' A_DIN[3], 0.669 ns against
                      0.476 ns) and 4 capacitance; at fast 2 slew (A_DIN[3])

Against eco5 (top-route-9): functional setup -0.713 ns from -2.349 ns and TNS -36.06 ns from
-544.7 ns; output setup, the egress clock-gate enable, scan setup and functional hold, all
missed on eco5, are met; slew pins at slow 48 from 81 and capacitance pins 24 from 30. The
equivalence and RTL groups prove the ECO at the top, and gate-level simulation passes all 24
items, test bist from random start seed2 among them, on the netlist with the gates open in
reset.

The worst setup path leaves the merger's pick register through ``place40410``
(``sg13g2_buf_4``), ``fanout53064`` (``sg13g2_buf_4``, put in by the round, 410.6 fF, 0.64 ns)
and three fanout buffers of the placement, ``place40408`` and ``place40405``
(``sg13g2_buf_1``, 1.06 and 0.72 ns) and ``place40406`` (``sg13g2_buf_2``, 0.71 ns), before
the push-data logic; its capture clock arrives 0.45 ns before its launch clock. The round kept
the small buffers out of its own repairs but did not size up those of the placement on this
path. The scan hold misses end on the scan input of a DMA-domain synchronizer stage.

Own checks on eco7 and eco13
----------------------------

``make -f flow/own.mk own-CHECK`` for each of these in the top's checkout, on the layout
netlists of the second sign-off attempt (eco7) and of the channel's sign-off (eco13), from
11:09 to 11:28:

.. code-block:: text

   PASS  four-state reset (147 samples), macro list (synthesized and layout netlists), scan
         shift (8 chains, 27,659 flops at the top; 1 chain, 3,509 flops in the channel),
         TopMetal2 spacing, clock slew (not applicable: the SDCs set no clock-path slew limit)
   FAIL  floorplan    the channel's utilization, 59.52% against 47 to 57%; the top passes
                      (1.494:1, plain channels 22.68 um)
   FAIL  clock skew   channel 0.428 ns at slow, 0.180 ns at fast (limit 0.170); top clk
                      1.269 ns at slow and 0.607 ns at fast, dma_clk 0.589 and 0.296 ns

Flat timing, the IR shares and the strict antenna deck need the top's sign-off report or
more memory than the machine had beside the sign-off, and were not run on eco7 here.

make signoff from a clean clone
-------------------------------

The clean clone of top-route-9 (/var/cache/paulownia-release as its build folder), brought to
commit 8cd07f1, was taken up again with ``make signoff NUM_CORES=2 FLOW_CORES=3`` at 07:18. It
kept both levels' flow folders (``stage: sga_channel: inputs unchanged, build/sga_channel
kept``) and, since the round's scripts and settings key had changed, ran the channel's rounds
again from the first: eco by 07:56, eco2 08:19, eco3 (antennas, clean after 2 rounds) 08:49,
eco4 09:08, eco5 09:26, eco6 09:49, eco7 10:06 and eco8 10:25, each read at +0.12 ns setup and
+0.08 ns hold after its repair under the estimate. At about 10:40 it was stopped in eco11 by a
``kill`` of the process group whose command line named the own checks, meant for an own-check
run: make signoff's recipe shell carries the same text. Taken up again at 12:23 on commit 1b040ab, it
ran the channel's first round once more instead of going on at eco11:

.. code-block:: text

   make -j1 -f /opt/orfs/flow/Makefile ... WORK_HOME=/work/release/build/sga_channel finish
   (klayout def2stream: 6_1_merged.gds written again)
   signoff run signoff/sga_channel.toml --only parasitics --out build/signoff/sga_channel_base
   bash flow/stage.sh run .../eco/.stamp "eco sga_channel base eco ..."   -> ran

The flow's ``finish`` target always merges the GDS again, since its ``check-klayout``
prerequisite is phony (``make -n --debug=b``: "Prerequisite 'check-klayout' of target
6_1_merged.gds does not exist"), and the GDS it writes carries new dates. The extraction's
stamp held the GDS, so the extraction ran again, its SPEF carried a new date line, and every
round's stamp failed in turn. Sign-off's extraction reads the database alone, so the stamp now
holds the database and the configuration (commit 768281e). The run was stopped by its process
group at 12:55, in that first round, and is to be taken up on that commit; since the round's
settings file changed, its rounds run once more from the first. The top's flow, the rounds on
it and both sign-offs of that run are still to come.

The third attempt
-----------------

``signoff run -j 8 --record signoff/sga_top.toml`` again from 12:06, with nothing else of its
size beside it but the next round (eco8, below), which like the clean-clone run was started
with an out-of-memory score of 1000 so that the kernel would stop it first. By 13:36 it had
printed the groups above with the same figures, and:

.. code-block:: text

   FAIL  clocks       16 of 17: the 16 clock items pass; the 17th fails the open list's row
                      for eco5's clock-pin slew at the DMA fence's registers, under which
                      nothing fails now
   PASS  routing, constrained, exceptions, sdc (23 of 23), macros, ir, lvs

The clocks row is gone from signoff/pending.

It ended at 13:53 (1 h 47 min, 6,064 s of it in the DRC decks) and read:

.. code-block:: text

   SIGNOFF FAIL sga_top (not signed off): 25 passed; failed: antenna, clocks, levels; open:
   slack, electrical; not applicable: frozen, rebuilt, faults, record

   PASS  drc          3 of 3 (the kit's main rules; the channel and the link memories as
                      black boxes, the channel's passed in its own report)
   FAIL  levels       1 of 2: the level item passes on the channel's eco13 report (same GDS
                      and RTL); the second fails the open list's row for the level, under
                      which nothing fails now

So the top's true misses on eco7 are the slack, electrical and antenna groups above; clocks and
levels fail only on rows that no longer apply, which are gone from signoff/pending. Power from
the workload's activity is 110.26 mW with each channel at eco13's figure; IR drop 0.0705%
(0.846 mV); 39,992 logic cells synthesized from the current RTL, 82,231 placed cells, 69.1%
utilization. runs/signoff.csv holds the top's figures from this run.

Own checks after the sign-off
-----------------------------

``make -f flow/own.mk own-ir-share`` on both reports: PASS, VDD 0.02625% + 0.0705% = 0.097% and
VSS 0.0394% + 0.0663% = 0.106% over both levels, within 3%.

``make -f flow/own.mk own-flat-timing`` (both levels' layout netlists and sign-off's SPEF, flat,
one corner a run), 13:57 to 14:04:

.. code-block:: text

   func slow   FAIL  setup -0.713 ns, hold +0.203 ns
   func fast   PASS  setup +1.655 ns, hold +0.030 ns
   scan slow   PASS  setup +0.071 ns, hold +0.082 ns
   scan fast   FAIL  setup +4.919 ns, hold -0.012 ns

The flat misses are those that sign-off read at the top with the channel's Liberty views, so
no path inside or across a channel misses beyond them. The strict antenna deck
(own-antenna-strict) was not run on eco7 or eco13.

The next round (eco8)
---------------------

``make -f flow/flow.mk eco-sga_top-run ECO_FROM=eco7 ECO_TO=eco8 FLOW_CORES=6
'ECO_DIODE_PINS=u_link_mem.g_bank[0].u_sram.u_macro/A_BIST_DIN[0]'``, from eco7 with
sign-off's parasitics of it (the first attempt's extraction of the same database), from 12:08
to 13:51 beside eco7's sign-off. Under the incremental global route's estimate:

.. code-block:: text

   before                           setup -1.28 ns (TNS -42.65 ns), hold -0.01 ns, test pins free
   clock buffers listed             0; buffers listed, sized up: 134; memory pins buffered: 10
   diodes at memory pins            1 (A_BIST_DIN[0] of the link memory's bank 0)
   repair_design                    40 buffers on 60 nets
   setup repair (functional case)   31 resized; -0.063 ns left at u_dma_port.u_out_gate.u_icg/GATE
   hold repair                      29 delay cells, +0.051 ns
   cells moved or added, nets       564 and 956
   detailed route, violations       9,842  3,253  3,172  31  1  1  0
   antenna rounds                   13 nets (20 diodes), then 0 left

A partial sign-off of eco8 (``signoff run -j 8 signoff/sga_top.toml --only
parasitics,slack,electrical,antenna,clocks``, in a checkout of commit f043c95 on a build
folder of links to eco8, 13:57 to about 14:16) read, before its clocks group ended:

.. code-block:: text

   antenna      the net is gone; the group fails only on the open list's antenna row
   slack        35 of 39: functional setup -0.404 ns at slow (89 endpoints, TNS -6.13 ns),
                u_merger.pick_q[3] to u_merger.push_data[219]; hold -0.070 ns at fast in both
                modes, g_ingress[2].u_ingress.in_data[22] to the link memory's A_MEN (the pin
                that eco5 missed); scan recovery -0.088 ns at slow, dma_rst_n to
                u_dma_port.u_pointer_dma_sync.stage[15]/RESET_B (6 of 941 endpoints)
   electrical   13 of 19: at slow 23 slew pins (worst wire52104/A 3.241 ns) and 15
                capacitance pins (worst u_req_xbar.g_grant[0].tag_q[2] 346.8 fF); at typical
                3 capacitance pins

eco8 gains on setup, loads, slews and the antenna, and loses on hold at the memory enable and
on the scan-mode recovery of the DMA reset. Its full sign-off, and a round for those two
misses, are the next steps. The recorded figures stay those of eco7.

