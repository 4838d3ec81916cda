top-route-12: eco10's sign-off, the drive and delay-cell step, and eco11
=======================================================================

This run signs off eco10 (top-route-11) in full, reads why its last setup, slew and load
misses stood through the rounds, and gives the top an eighth round (eco11) from eco10 with a
netlist step of its own (flow/common/eco_drive.tcl). The configuration and RTL are those of
commit 86811c7 for eco10's sign-off and of commit 14fc377 for eco11.

Sign-off of eco10
-----------------

``signoff run -j 8 --record signoff/sga_top.toml --out build/signoff/sga_top``, in a checkout
of commit 86811c7 whose open list names eco10's misses from its partial run, on a build folder
whose ``sga_top/final.*`` are links to eco10's database, GDS and SPEF, from 22:03 to
23:56, beside eco11:

.. code-block:: text

   SIGNOFF OPEN sga_top (not signed off): 28 passed; open: slack, electrical; not
   applicable: frozen, rebuilt, faults, record

   setup/func/slow       -0.19274 ns, u_merger.pick_q[3] to u_merger.push_data[219];
                         57 of 15485 endpoints miss, by 3.231 ns in all
   slew, slow            26 pins in each mode, worst wire52104/A 3.235 ns (at most 2.507)
   capacitance, slow     14 pins in each mode, worst u_req_xbar.g_grant[0].tag_q[2] 347.9 fF
   capacitance, typical  2 pins, tag_q[2] 311.4 fF and u_req_xbar.g_grant[0].stage_q 305.7 fF

The slack group's other items pass (hold +0.0495 ns, recovery and removal in both modes), and
every other group passes: DRC (the kit's main deck, 6,767 s), LVS, antenna (0 nets; the channel's inputs not checked, for want of
ANTENNAGATEAREA in its LEF), routing, equivalence, the RTL comparison, gate-level simulation
(24 of 24), clocks (clock-pin slew 129.37 ps at typical, port registers within 0.435 ns of
the mean at slow), IR (0.0701% on VDD, 0.0609% on VSS), corners, SDC, levels and goals.
Power is 110.4 mW under the workload, the wire 11.26 m. Against eco8, setup goes from -0.404
to -0.193 ns and the hold and scan recovery misses are gone; the slew and load misses stand.

What stood, and why
-------------------

Read from eco10's sign-off reports (``timing/func/slow_1p08V_125C/sta.tsv``, ``max_slew.rpt``,
``max_capacitance.rpt``) and from an OpenROAD session on eco10's database with sign-off's
slow extraction of it (the net, its driver, its loads and the box of its pins):

- Setup. Of the 57 endpoints that miss at slow, 39 are the merger's pull-response registers
  (``u_merger.u_pull_align.pull_data_q``) and 14 the ingress registers of ``cmd1_*`` and
  ``cmd2_*``, all on input-port paths, 3 the merger's ``push_data`` and one a link memory's
  ``A_DIN[3]``. An input path runs through two ``sg13g2_dlygate4sd3_1`` of earlier hold
  repairs (``pull_rsp_data[180]``: 0.71 and 0.86 ns at slow), and the 53 input-path endpoints
  hold 0.29 to 0.49 ns of hold slack at the fast corner in both modes (the other four 0.54 to
  0.74 ns; at least 1.01 ns at slow). The hold repairs put in more delay than
  hold needs, and the rounds' setup repair could not take it out: the delay cells are kept out
  of its sizing (ECO_DONT_USE) and, with the placement estimate, it takes no buffer out.
- Slew. The 26 pins over 2.507 ns at slow lie on 13 nets. Eight are driven by a channel's
  output (``u_channel1/bist_dout[40]``, ``rsp_data[24]``, ``rsp_data[20]``, ``crd_valid`` and
  others) across 0.69 to 1.15 mm of the top, four by an ``sg13g2_buf_4`` across 1.0 to 2.4 mm,
  one by a delay cell at a link memory's ``A_BIST_DIN[8]`` (0.5999 ns against the memory's
  0.5952 ns). The round lists a pin over the slew limit and sizes up its cell when that is a
  buffer, which is the load, not the driver: eco10 took ``place41542``, ``place41561`` and
  ``place41584`` from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, and sign-off read their inputs at
  2.92, 2.70 and 2.70 ns again. repair_design in the round found 11 slew violations and put in
  5 buffers, which left these nets' first stretch, from the channel's pin, as it was.
- Load. 14 drivers over their limit at slow: 12 registers (``sg13g2_sdfrbpq_1``, limit
  300 fF; ``u_req_xbar.g_grant[0].tag_q[2]`` 347.9 fF across 0.73 mm), one ``sg13g2_a21o_1``,
  one delay cell, and they are not buffers, so the round's list passed them over.

The step (flow/common/eco_drive.tcl)
------------------------------------

A netlist step that a round sources (ECO_NETLIST_TCL) once the incremental router watches
the database and before its repairs, while sign-off's extraction still stands for every net:

1. each ``sg13g2_dlygate4sd3_1`` or ``sg13g2_dlygate4sd2_1`` on a path that misses setup by
   the round's margin takes the shortest delay cell after which the worst hold slack through
   it stays at 0.1 ns or more (ECO_TRIM_HOLD); a cell swap keeps every net, so the extraction
   times the result as it stands;
2. each net with a pin over its slew or load limit at slow gets a stronger driver: a buffer
   the next size up, a cell ending in ``_1`` its ``_2`` variant (``sg13g2_sdfrbpq_2`` may
   drive 600 fF), and any other driver (a channel's or a memory's output, a delay cell) an
   ``sg13g2_buf_8`` at its pin.

On eco10's database with sign-off's parasitics of it (an OpenROAD session that stops before
the repairs, commit 14fc377):

.. code-block:: text

   delay cells on paths within 0.15 ns of setup   79
   shortened                                      62 (17 kept: hold would fall under 0.1 ns)
     e.g. hold52725 sd3 -> sd1                    setup +0.109 -> +0.508 ns, hold 0.551 -> 0.393 ns
     e.g. hold49602 sd3 -> sd2                    setup +0.538 -> +0.869 ns, hold 0.237 -> 0.109 ns
   nets over a limit                              27: 17 drivers sized up, 10 buffered
   with the estimate after the step               hold -0.10 ns at fast on
                                                  u_rsp_xbar.g_channel[1].word_data_q[20]

The hold miss after the step is the other face of the slew fix: a buffer at ``u_channel1``'s
``rsp_data[20]`` takes 0.8 mm of wire off the channel's output, and the path is faster. The
round's hold repair takes it.

eco11
-----

``make -f flow/flow.mk eco-sga_top-run ECO_FROM=eco10 ECO_TO=eco11 FLOW_CORES=8
ECO_NETLIST_TCL=flow/common/eco_drive.tcl TOP_ECO_SETUP_MARGIN=0.15``, from eco10 with
sign-off's parasitics of it, at commit 14fc377, from 22:27 to 23:57. The setup margin is
0.15 ns, from 0.05 ns: eco10's round read its worst path at -0.012 ns and sign-off at
-0.193 ns, a gap of 0.18 ns.

.. code-block:: text

   before (extraction)              setup -1.27 ns (the scan chain's channel inputs with the test
                                    pins free, which sign-off times in the scan mode at 50 ns),
                                    hold +0.05 ns
   buffers listed, sized up         118; memory pins buffered: 1
   drive step                       62 of 79 delay cells shortened; 27 nets: 17 drivers sized up,
                                    10 buffered
   repair_design                    no violation left to repair
   setup repair (functional case)   24 endpoints, from -0.193 ns at u_merger.push_data[219] to
                                    +0.136 ns (2 endpoints under the margin); 9 resized,
                                    5 buffers, 11 pin swaps
   hold repair                      11 endpoints, from -0.086 ns at
                                    g_ingress[1].u_ingress.in_data[26]; 11 delay cells, +0.050 ns
   cells moved or added, nets       463 and 778
   detailed route, violations       7,079  2,001  1,896  14  3  2  2  0
   antenna rounds                   1 (5 nets, 30 diodes; its route 1,020  65  53  0), then 0

A partial sign-off of eco11 (``signoff run -j 6 signoff/sga_top.toml --only
parasitics,slack,electrical,antenna``, at commit 14fc377 on a build folder of links to eco11,
23:59 to 00:12):

.. code-block:: text

   slack        38 of 39: functional setup -0.70124 ns at slow, cmd1_valid to
                g_ingress[1].u_ingress.cmd_ready, 19 of 15485 endpoints, 1.201 ns in all;
                hold met (+0.0501 ns)
   electrical   17 of 19: at slow 2 capacitance pins in each mode,
                u_req_xbar.g_pair[0].g_channel[1].data_q[27] 301.8 fF and
                g_channel[0].data_q[4] 301.5 fF (at most 300); no slew pin over
   antenna      0 nets

Against eco10, the 26 slew pins are gone and the load pins go from 14 to 2, both at 1 to 2 fF
over; setup goes from 57 endpoints and 3.231 ns in all to 19 and 1.201 ns, but its worst from
-0.193 to -0.701 ns. The worst path runs from ``cmd1_valid`` through ``hold53588``, an
``sg13g2_dlygate4sd3_1`` of this round's hold repair at 0.97 ns. It takes ``place39667``'s net
to two gates, ``_58447_`` on the way to the ingress's ``cmd_ready`` register and ``_58449_``,
which drives the ``in_valid`` register's D (read from sign-off's netlist of eco11); which of
the repair's 11 endpoints it was put in for was not traced. The drive step left every hold
slack through the cells it shortened at 0.1 ns or more under the extraction, so the hold
misses that the repair met (from -0.086 ns at ``in_data[26]``) came later, under the round's
estimate; the setup repair, which ran between the two and aimed at +0.15 ns, is the likely
cause, but this was not traced either. The delay sits where the setup-critical ready path
shares it. Of the other 18 endpoints,
13 are pull-response registers (-0.002 to -0.062 ns), 4 ingress data or valid registers and
one more ingress register of ``cmd2``.

Sign-off of eco11, two attempts
-------------------------------

``signoff run -j 8 --record signoff/sga_top.toml --out build/signoff/sga_top`` on eco11, at
commit 14fc377 with eco11's misses in the open list, from 00:17, beside eco12, the channel's
sign-off below and the own strict antenna check: the kernel's out-of-memory killer stopped the
command's own process (12.1 GB) at about 00:45, after its power group, and its DRC processes
were then stopped by hand. A second attempt (``-j 6``, from 01:05, beside the channel's
sign-off and the strict antenna check until 01:43) met the same end at about 01:52, in its DRC,
whose two tiled runs of the kit's deck had reached 9.7 and 8.2 GB. Neither left a verdict.
Before it stopped, the second attempt passed lock, design, size, bench (16 of 16), structure,
equivalence (6 of 6), coverage, placement, antenna, gate-level simulation (24 of 24), the RTL
comparison, crossings, grid, parasitics and corners, and read slack and electrical as the
partial run did; DRC, LVS, IR, power, clocks, SDC and the rest were not read on eco11. The
first attempt's power group passed, but on the channel's power from Liberty alone, since the
channel's report was gone (below). eco11 has no full sign-off; eco10's above is the last.

The channel's build and report, lost and rebuilt
------------------------------------------------

``make -n signoff``, meant to print the new top round, ran the build: GNU make runs a recipe
line that holds ``$(MAKE)`` even under ``-n``, and make signoff's recipe is one such line. Its
``flow/stage.sh levels`` found the channel's inputs changed against that build folder's
digest and emptied the channel's flow folder (eco13's database and views), and its sign-off
step wrote a failing report over the channel's eco13 report (SIGNOFF PASS) in
``build/signoff/sga_channel``. The top's rounds read the channel's views from a copy that
stood (``views/``, its GDS and Liberty), but its sign-off reads the channel's report for the
levels and power groups.

eco13 was put back from files whose content matches what its sign-off recorded (SHA-256 in
that run's report, ``inputs``): the database from the sign-off's own export of it in an earlier
eco13 run (``layout/final.odb``, c9381e58...), the GDS from the copy beside the views
(c16b4a67...), and the synthesized netlist from the clean-clone build of make signoff, whose
synthesis of the same RTL gives the same file (a2fb00ca...). ``signoff run -j 4
signoff/sga_channel.toml --out build/signoff/sga_channel`` then ran again on them, at commit
9f84069, from 00:44 to 02:42, beside the top's runs:

.. code-block:: text

   SIGNOFF PASS sga_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

   record       21 of 21 figures as recorded in runs/signoff.csv (setup +0.11735 ns, hold
                +0.054483 ns, 8.1594 mW)
   drc          3 of 3, 7,058 s

eco12, stopped
--------------

``make -f flow/flow.mk eco-sga_top-run ECO_FROM=eco11 ECO_TO=eco12 FLOW_CORES=6
ECO_NETLIST_TCL=flow/common/eco_drive.tcl TOP_ECO_SETUP_MARGIN=0.15``, from eco11 with the
parasitics of its partial sign-off, at commit 14fc377, from 00:17:

.. code-block:: text

   drive step                       9 of 13 delay cells shortened, among them hold53588
                                    (sd3 -> sd1: cmd_ready setup -0.523 -> -0.103 ns under the
                                    extraction, hold 0.325 -> 0.157 ns); 2 registers sized up
                                    (the two load pins)
   setup repair (functional case)   6 endpoints, from -0.103 ns at cmd_ready to +0.138 ns
                                    (1 endpoint under the margin); 3 resized, 5 pin swaps
   hold repair                      no violation found
   cells moved or added, nets       90 and 147
   detailed route, violations       2,108  1,390, then stopped

It was stopped at 01:05 in its third detailed-route pass, slowed by the sign-offs beside it,
to leave memory to eco11's second sign-off, and left no database. Once that sign-off had been
stopped too, eco12 ran again from the start with 8 threads, from 01:56 (below).

Own checks on eco11
-------------------

Run one by one (``make -f flow/own.mk own-NAME``) in a checkout of commit 14fc377 on eco11's
database and GDS, with the top's netlist and parasitics from the second sign-off attempt
(its parasitics group had passed) and the channel's from its rerun on the restored eco13:

.. code-block:: text

   floorplan        FAIL  the channel's utilization (59.52% against 52%), as before; the top passes
   macro-list       PASS  only the two memories, in the expected counts, in both levels'
                          synthesized and final netlists
   four-state-reset PASS  147 samples with every control output known
   scan-shift       PASS  channel 1 chain through 3,509 flops; top 8 chains through 27,659
   tm2-spacing      PASS
   clock-skew       FAIL  channel 0.428 ns at slow, 0.180 ns at fast (over 0.17); top clk
                          1.276 ns at slow and 0.608 ns at fast, dma_clk 0.586 and 0.293 ns
   clock-slew       PASS  not applicable: no SDC limits clock-path slew
   flat-timing      FAIL  func slow: setup -0.432 ns (g_ingress[1].u_ingress.cmd_ready alone
                          under zero), hold +0.203 ns; func fast: setup +1.534, hold +0.053;
                          scan slow: +0.263 and +0.189; scan fast: +4.958 and +0.043
   ir-share         not run: it reads both levels' sign-off reports, and eco11 has none
   antenna-strict   FAIL  top: 8 items over the tolerated ratio on 1 net (eco8: the same counts); channel:
                          none (run from 01:56 to 03:17, after a first run stopped for memory)

Flat, the top's pull-response and ingress data paths that sign-off reads under zero meet
setup, and only the ingress's ready register misses. The flat check times both levels'
netlists with their extractions under the flow's SDC of each mode; sign-off times the top
with the channel's Liberty views under the SDC it builds (effective.sdc). Where the two part
on these input paths was not traced.

eco12, again
------------

The same command with ``FLOW_CORES=8``, at commit 14fc377 in that checkout, from 01:56. The
step and the repairs did as in the stopped attempt (9 of 13 delay cells shortened, 2 drivers
sized up, the setup repair on 6 endpoints, no hold violation, 90 cells and 147 nets), and:

.. code-block:: text

   detailed route, violations       2,108  1,390  1,355  2  0
   antenna round 1                  3 nets, 5 diodes; its route 135  13  7  0
   antenna round 2                  1 net, 1 diode; its route 25 ... 0
   antenna nets left                0; database written at 03:40

A partial sign-off of eco12 (``signoff run -j 8 signoff/sga_top.toml --only
parasitics,slack,electrical,antenna``, at commit 9f84069 on a build folder of links to eco12,
03:43 to 03:57):

.. code-block:: text

   slack        38 of 39: functional setup -0.037741 ns at slow, pull_rsp_data[240] to
                u_merger.u_pull_align.pull_data_q[240], 12 of 15485 endpoints, 0.1483 ns in
                all; hold met (+0.0502 ns)
   electrical   17 of 19: at slow 1 capacitance pin in each mode,
                u_req_xbar.g_pair[0].g_channel[0].data_q[11] 300.8 fF (at most 300)
   antenna      0 nets

Against eco11, setup goes from -0.701 to -0.038 ns (19 to 12 endpoints, 1.201 to 0.148 ns in
all) and the load pins from 2 to 1, 0.8 fF over. The 12 endpoints are input-port registers:
8 pull-response registers and 4 ingress data registers, at -0.001 to -0.038 ns, whose delay
cells the step kept for hold. eco12 has no full sign-off and no own checks.
