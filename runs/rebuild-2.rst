rebuild-2: the BIST port's repair, and both levels built again
===============================================================

This run brings one RTL repair of the BIST port into the top and builds both levels again
from a clean build folder, through make signoff's stages (flow/stage.sh) on a clean clone in
its own build folder, 8 threads for the flow and the rounds (make signoff from commit b7ede26). The RTL is that of commit
157ff28, the test that of commit be36515, the round settings those of commit 217a472.

The repair and its test
-----------------------

A request that dropped for a cycle just before the switch into BIST mode and came back gave
one cycle of ``bist_ready`` while the sequencer was already leaving BIST mode. The sequencer
went from its entry cycle to ON whatever the registered request was, and left ON in the next
cycle on a fallen one, while ``bist_ready`` was registered from the pin and the state alone.
The write presented in that cycle reached the macros after ``A_BIST_EN`` had fallen and was
lost, or, with ``bist_en`` already low, fired the port's switch assertion. ``bist_ready`` now
rises only while the registered request is 1 as well, which keeps the sequencer on for the
first access, and the entry cycle goes back to OFF on a fallen request, which releases
``close`` at once. An undisturbed entry and every exit take the same cycles as before.

The top testbench's test ``bist_drop`` measures an undisturbed entry (18 cycles from
``bist_en`` to ``bist_ready`` at seed 7), then drops the request 8 to 0 cycles before the
switch for one or two cycles, with the request back for one cycle, two, or a session of six
cycles of ``bist_ready``. Each rise is placed a whole number of clock-phase repeats (80 cycles
at the rated clocks) after the measured one, so that every case meets the same state of the
sequencer. A write is presented in every cycle of ``bist_ready``, each to a row of its own, and
a later normal session reads every row back.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=bist_drop +seed=7`` (Verilator build of the bench, 54 cases)
   * - former (61ae02a)
     - fails: ``sga_bist_port.sv:367: Assertion failed``; run on past the assertions, 12 cases lose a write (``write lost, drop 3 cycles before the switch, low 2, back 1: macro 2 row 260 ... reads 0000000000000000``): a drop 3 cycles before the switch for 2 cycles, or 2, 1 or 0 cycles before it for 1 cycle, with the request back for 1 cycle, 2 or a session
   * - new (157ff28)
     - passes: 121 writes taken, 121 read back, 4,580 cycles

The test runs behind ``bist`` and ``bist_dma_reset`` in design.json. ``signoff run --only
lock,design,bench,coverage,mutants`` on commit 3bdcd3f passed: bench 16 of 16, 98.88% of
lines and 98.51% of branches, 28 of 30 mutants and 18 of 20 in control, with the same four
survivors as before (13, 20, 98, 101). .ci/run on a clean clone of commit b7ede26 passed 6 of
6 steps.

Channel
-------

The channel's RTL is unchanged. From an empty build folder the flow took it to GDS in 12
minutes, and its three rounds and views followed by 16:07 (36 minutes in all). Its sign-off
(``make signoff-level-sga_channel``, 4 jobs, 16:17 to 17:13) read SIGNOFF PASS with the same
figures as the recorded ones:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3164 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sga_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Setup +0.178828 ns, hold +0.079687 ns, 6.68143 mW and 57.75% utilization, as in
runs/signoff.csv, so the channel's layout is rebuilt from the committed files.

Top
---

The top's flow on the channel's views ran from 16:17 to 18:03. Synthesis, placement and the
tree are those of the committed flow on the new RTL. The global route has no overflow and no
detoured net, and the stage's report under the functional case reads:

.. code-block:: text

   route detours: 0 of 71280 routed signal nets
   global route, functional case analysis:
   worst slack max -0.84
   worst slack min -0.04
   tns max -51.38

The worst paths run from the DMA port's input read selects (``in_read_select``) to the
assembly registers (``g_asm[*].beat``), through a hold delay cell, a chain of six
``sg13g2_buf_8`` wire repeaters and a capture clock 0.66 ns earlier than the launch clock
(6.418 ns and 5.756 ns of latency). The former layout's worst endpoint was in the same part of
the DMA port. The detailed route took 41 min 54 s and ended with 0 violations (51,199 after
the first pass), and the router's antenna check then read 71 nets.

Sign-off's extraction of each database, as each round reads it first (``eco: before``). That
reading takes the functional constraints with ``scan_en`` and ``test_mode`` free, so it also
times shift paths at the functional clock, which sign-off times in the scan mode. The functional
case, which each round repairs, is read only after the round's drive step, under the round's
own view (setup repair's first row below), and sign-off's slack group has not read it:

.. list-table::
   :header-rows: 1

   * - database
     - setup
     - setup TNS
     - hold
   * - base (the flow's)
     - -2.12 ns
     - -597.79 ns
     - -0.25 ns
   * - eco
     - -0.83 ns
     - -12.44 ns
     - -0.13 ns
   * - eco2
     - -0.84 ns
     - -4.32 ns
     - +0.02 ns

eco (base to eco, 18:08 to 19:30): 2 clock buffers over the round's clock slew, 181 buffers
sized up and 145 memory and delay-cell pins buffered; setup repair under the placement
estimate with 0.05 ns of margin (-1.672 to +0.052 ns, 176 cells sized, 23 buffers); hold
repair (447 endpoints, 360 delay cells). The router's antenna check then read 109 nets, and
three antenna rounds put 159, 12 and 6 diodes and ended with none.

eco2 (eco to eco2, from 19:35, with the drive and delay-cell step, 0.15 ns of setup margin,
and loads and slews held 20% and 10% inside their limits): 31 nets over a limit under the
extraction (16 drivers sized up, 15 buffered, among them ``u_channel1/bist_dout[27]`` and a
link memory's ``A_DOUT[9]``).
Setup repair under the placement estimate went from -0.268 to +0.150 ns (23 cells sized,
11 buffers), 117 delay cells on paths within the margin were shortened, repair_design with
the margins put 101 buffers on 243 nets (221 loads over the held limit), and hold repair
added 18 delay cells. The router's antenna check read 28 nets, and the antenna rounds ended
with none. eco2 was written at 20:31 (runs/sga_top_routed_15.png).

eco3 (eco2 to eco3, 20:45 to 21:45, the same settings) reads the extraction of eco2 at
-0.84 ns with the scan pins free. After its drive step (7 delay cells shortened, 4 nets over
a limit) the round's functional view reads -0.240 ns at ``u_dma_port.in_rptr[3]``, and its
setup repair ended at +0.085 ns with that endpoint alone inside the 0.15 ns margin, hold at
+0.035 ns. Its closing report, with the scan pins free and the parasitics of the routing
before the repair, still reads -0.84 ns, an endpoint outside the functional case that this
run did not look into. Four antenna rounds ended with none, and eco3's database was written
at 21:42; make signoff was stopped in its GDS step.

make signoff (commit c7403b8, ``make signoff NUM_CORES=6 FLOW_CORES=8`` on the same build
folder, from 21:57) took up again at eco3, whose stamp had not been written, and ran the
round again from eco2: the same readings and repairs as above (39 buffers sized up, one
memory pin buffered, the buffer at ``u_channel1/bist_dout[61]``, 481 cells moved or added, 783
nets routed again, antenna rounds from 12 nets to none), and eco3 written at 22:56
(runs/sga_top_routed_16.png). Every earlier stage was taken as up to date by its stamp, and
the channel's sign-off by its own.

Sign-off of the top, eco3
-------------------------

The top's sign-off (6 jobs, 22:56 to 23:45) ended with SIGNOFF FAIL: 28 groups passed,
among them DRC, LVS, routing, antenna, gate-level simulation, equivalence, IR drop, power and
the clocks; electrical and record failed and slack stayed open:

.. code-block:: text

   FAIL  electrical   9 of 21 items passed, 468 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_bist_port.out_gclk/X 16 (at most 8)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_channel0/rsp_data[22] 225.6 fF (at most 200), u_channel0/rsp_tag[0] 201.8 fF (at most 200)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_channel0/rsp_data[22] 204.1 fF (at most 200)
           fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row sga_top:electrical:slew/func/slow_1p08V_125C: remove the row
   OPEN  slack        38 of 39 items passed, 470 s
           fail setup/func/slow_1p08V_125C: -0.21081 ns (at least 0), u_dma_port.in_read_select[2]$_DFFE_PN0P_/Q to u_dma_port.g_asm[3].beat[53]$_DFF_P_/D; 6 of 15496 endpoints miss, by 0.937 ns in all
   FAIL  record       21 of 23 items passed, 0 s
           fail excepted_endpoints: 19127, recorded as 19147 (within 0.02)
           fail setup_slack_ns: -0.21081, recorded as -0.017089 (within 0.174)
   SIGNOFF FAIL sga_top (not signed off): 28 passed; failed: electrical, record; open: slack; not applicable: frozen, rebuilt, faults

(the fanout and capacitance rows repeat in the scan mode and, for fanout, at the typical and
fast corners.) Figures: setup -0.21081 ns, hold +0.026968 ns, 47,550 timed endpoints,
102.86 mW, 47,509 cells synthesized, 1.7257e6 um2 of cells and 9.9641e6 um of wire.

- Setup: the worst path leaves ``u_dma_port.in_read_select[2]`` at 6.25 ns (5.80 ns of clock
  latency), passes an inverter and a ``sg13g2_buf_1`` with fan-outs of 6 and 8, and then an
  ``o21ai_1``, an ``a221oi_1`` and a ``nand4_1``, each with about 1 ns of delay, the last with a
  1.56 ns slew into 82 fF, before six ``sg13g2_buf_8`` wire repeaters to ``g_asm[3].beat[53]``;
  the capture clock reaches the register 0.51 ns before the launch clock, 0.13 ns of which
  comes back as common-path pessimism. The round's own view of the functional case ended at
  +0.085 ns. The report lists five of the six failing endpoints: bit 53 of the four assembly
  registers ``g_asm[0..3].beat`` (-0.177 to -0.211 ns) and ``in_rptr[3]`` (-0.091 ns).
- Fanout: the root buffer of the BIST port's gated output clock (64 sinks) drives 16 pins in
  the flow's own tree; the base database has it already, and no round repairs a clock net's
  fan-out.
- Capacitance: two channel outputs of ``u_channel0`` load more than 200 fF at slow, one at
  typical; the slew rows of the former layout's diode pins no longer fail.
- Record: runs/signoff.csv held the former layout's figures. ``signoff run --only
  parasitics,slack,exceptions,constrained,sdc --record`` wrote the new layout's setup, hold,
  timed and excepted endpoints (commit 98abab9), and signoff/pending now lists each miss above
  with its figure.

Own checks on eco3
------------------

The own checks (``make -f flow/own.mk own-checks``, from 23:45) read:

.. code-block:: text

   floorplan       FAIL  sga_channel 57.75% utilization (47 to 57%); sga_top passes
   clock-skew      FAIL  sga_channel passes; sga_top clk 1.062 ns and dma_clk 0.538 ns at slow (0.48),
                         0.422 ns and 0.230 ns at fast (0.17), flat with the channels' registers
   four-state-reset PASS 147 samples with every control output known
   macro-list      PASS  only the listed macros, in synthesis and sign-off netlists
   scan-shift      PASS  8 chains through 21,647 flops at the top, 1 chain of 2,004 in a channel
   tm2-spacing     PASS
   ir-share        PASS  VDD 0.098417%, VSS 0.10225% over both levels (3%)
   clock-slew      PASS  not applicable: no clock path slew limit in the SDCs
   flat-timing     FAIL  func slow setup -0.211 ns; func fast and scan fast hold -0.025 ns
   antenna-strict  FAIL  top: 18 items over the tolerated ratio on 2 nets (41.5 min on 4 threads);
                         channel: 8 items on 1 net (4.8 min)
   queue-sizing    PASS  5 runs

Flat timing's hold misses at fast are paths from the command and pull-response ports to their
first registers (``cmd1_offset[3]`` through a delay cell and the port buffer to
``g_ingress[1].u_ingress.in_data[19]``), 5 endpoints at up to -0.025 ns; sign-off, which times the
channels by their views, reads hold +0.027 ns at the top. Its setup misses at slow are the
four assembly registers that sign-off reads, and one that sign-off does not: the enable of
``u_channel0``'s BIST output clock gate (``u_channel0/u_bist_out_gate.u_icg/GATE``) at
-0.15 ns, a path that ends inside the channel, where sign-off times the channel by its view.
The check details only the worst path of each group, so its start has not been read.

The strict antenna deck reads one net of the top at a ratio of 454.2 against 200 (Ant.b, the
sum from Metal3 up to TopMetal2) at a gate at (2404.6, 635.8) um, 21 um inside
``u_channel3``'s edge where the channel's request inputs (``req_be``, ``req_data``) enter, so
most likely a top net that reaches a channel gate through an input pin, and one net at 224.1 (from Metal4 up) at
(1331.2, 702.9) um in the channel's own GDS, which the top's GDS reads inside each channel
as well. That second net is the channel's own: the former record took it for a top net behind
a channel's input pin, having read the top's GDS alone. Sign-off's antenna group passes on
both levels, the kit's checker not reading the channel's input pins for want of
ANTENNAGATEAREA in its LEF. Neither net has been traced further.

make signoff ended at 00:58: build PASS, the channel's sign-off PASS (by its stamp), the
top's sign-off FAIL, and the own checks FAIL on 4 of 11 (floorplan, clock skew, flat timing,
strict antenna). It has run end to end on this layout, from commit c7403b8.

Sign-off again with the new rows
--------------------------------

With signoff/pending listing each miss above and runs/signoff.csv renewed, the levels'
sign-offs ran again on the same databases (``make signoff-level-LEVEL``, the top's after the
channel's, whose report the top reads):

.. code-block:: text

   SIGNOFF PASS sga_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   (commit 98abab9, 5 jobs, 00:22 to 01:24; record 22 of 22)
   SIGNOFF OPEN sga_top (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults
   (commit 827ed75, 10 jobs, 01:34 to 02:23; record 23 of 23; DRC 2943 s)

The top's static IR drop reads 0.06% on VDD (0.767 mV) and 0.07% on VSS (0.892 mV). A first
attempt to run both sign-offs side by side was stopped: the top's power, IR drop and
black-box notes read the channel's report, which the channel's run empties when it starts.


Rounds eco4 and eco5
--------------------

Two rounds more were added to make signoff to mend the misses above: eco4 from eco3
(flow/common/eco_close.tcl, commit 0a0f1e9) and eco5 from eco4 (flow/common/eco_finish.tcl,
commit a263ef6); each file's head gives its steps and the reading that each step answers.

eco4 (8 threads, 03:30 to 04:18 on 2026-12-30) read eco3's extraction, then moved or added
778 cells and routed 1,065 nets again; its setup repair ended at +0.145 ns under the scaled
estimate, and its hold repair stopped at -0.005 ns at ``g_ingress[1].u_ingress.in_data[19]``
under the lowered input delay. The top's sign-off of eco4 (make signoff from commit 0a0f1e9,
from 04:19) did not read SIGNOFF PASS. The figures read from it:

- setup, functional mode at slow: -0.093972 ns at 8 of 15,496 endpoints, 0.5918 ns in all,
  from ``u_dma_port.in_read_select[5]`` to ``g_asm[3].beat[125]``, through an ``a221oi_1`` on
  78 fF at 1.57 ns of slew and a ``nand4_1`` on 114 fF at 2.14 ns, gates that the round had
  read with more than its 0.15 ns margin to spare;
- fan-out: no pin over 8 in either mode at any corner (the split gated-clock root);
- load at slow, both modes: ``u_channel2/rsp_data[24]`` at 212.5 fF and
  ``u_channel2/bist_dout[31]`` at 205.6 fF against 200 fF;
- hold at fast: +0.03 ns (``cmd1_offset[3]`` into ``in_data[19]`` at +0.032 ns, and
  ``word_data_q[47]`` of the response crossbar at +0.03 ns);
- DRC, LVS, routing, antenna and the groups after them passed.

The own checks of that run read files of eco5, which the build had begun to write as they
ran, and are not counted. The strict antenna deck, run alone on a copy of eco4's GDS (4
threads, 41 minutes), still read 18 items over the tolerated ratio on 2 nets: the diode at
``u_channel3/req_be[4]`` did not bring the top's count down. Which nets those are was not read
before the build folder was lost.

eco5 (from 04:38) found no path within its 0.15 ns setup margin, ended with hold at
+0.051 ns, and moved or added 1,239 cells and routed 2,187 nets again. It was not signed off
and no own check read it: the machine that held the build folder was replaced, and with it
eco4's and eco5's databases and reports went, so the figures above are those written down
as the runs printed them.

Rebuild from an empty build folder
----------------------------------

make signoff from commit a263ef6 (``make signoff NUM_CORES=6 FLOW_CORES=8``, a fresh clone
and an empty build folder on a replaced machine, from 22:38 on 2026-12-30) built every stage
again from the committed files, and each reading so far equals the one recorded above:

- the channel: flow, three rounds and views from 22:38 to 23:19 (41 minutes); its sign-off
  (``make signoff-level-sga_channel NUM_CORES=6``, beside the top's flow, 23:54 to 00:57, DRC
  3,597 s) read SIGNOFF PASS, 29 groups passed, record 22 of 22, setup +0.17883 ns, hold
  +0.079687 ns, 6.6814 mW, 5,931 cells;
- the top's flow, 23:20 to 01:08: no detoured net of 71,280, the global route's functional
  reading -0.84 ns setup, -0.04 ns hold, -51.38 ns TNS, and 51,199 violations after the
  detailed route's first pass, ending with none;
- eco, from 01:10: sign-off's extraction of the base read -2.12 ns, -597.79 ns TNS and
  -0.25 ns hold, 3,186 cells moved or added, 4,757 nets routed again, and antenna rounds of
  159, 12 and 6 diodes ending with none;
- eco2, from 02:37: sign-off's extraction of eco read -0.83 ns, -12.44 ns TNS and -0.13 ns
  hold, 1,415 cells moved or added and 2,165 nets routed again;
- eco3, from 03:40: the extraction of eco2 read -0.84 ns, -4.32 ns TNS and +0.02 ns hold, and
  the drive step mended 4 nets over a limit (3 drivers sized up, the buffer at
  ``u_channel1/bist_dout[61]``), as in the run recorded above;
- eco4, from 04:49 to 05:27: the extraction of eco3 read -0.84 ns, -3.46 ns TNS and +0.03 ns
  hold with the scan pins free; the round sized up the same 33 slow buffers, split the gated
  clock's root into two groups of 8, put the diode at ``u_channel3/req_be[4]``, and moved or
  added 778 cells and routed 1,065 nets again, as in the former stop.

The strict antenna deck on the base's GDS (4 threads, 01:21 to 02:21) read 558 items over
the tolerated ratio on 56 nets of the top before any round, the worst at 872.3 (Ant.b from
Metal4), and none at the gate by ``u_channel3``'s request inputs that it read on eco3, so that
net's long wire came from a round.

The net that the strict deck read on eco3 at ``u_channel3``'s request inputs is that of
``req_be[4]``: in the rebuild's eco2, whose net eco3 keeps, it runs about 1.1 mm on Metal2 and
Metal3 from its repeater (``wire52497``, an ``sg13g2_buf_16``) to the pin, and the diode beside
the pin (``ANTENNA_BLOCK_1444``) joins it only through a Metal4 jog, which the strict deck does
not count at Metal3 (the routed net as the database's DEF gives it). The channel's abstract
gives its pins no gate area, so the router's antenna check never reads that gate. eco5 now
(commit fa2119b) puts an ``sg13g2_buf_8`` just outside the channel at that pin, driving the
pin and its diodes, so that the long wire ends at a gate four times the channel buffer's; on
eco2 under the placement estimate the path into the pin keeps 6.15 ns of setup. The eco5 of
the former machine had no such step and was never signed off. In the rebuild's eco4 that net
was routed again, and both its diodes, the block's and eco4's own (``eco_diode_0``), again
reach the Metal3 wire into the pin only through a Metal4 jog.

The strict antenna deck on the rebuild's eco4 GDS (4 threads, 05:28 to 06:12) read 18 items
over the tolerated ratio on 2 nets, as the former stop's eco4 did, but the top's net is no
longer that of ``req_be[4]`` (rerouted there, its long Metal3 run now ends at a Metal4 jog 80 um
from the pin): it is a net at 268.38 (Ant.b from Metal3) at a gate at (2391.6, 1477.0) um,
8 um inside ``u_channel1``'s edge by its request-data inputs near ``req_data[44]``, which has
not been traced further; the other is the channel's own at 224.1. eco5's buffer at
``req_be[4]`` therefore answers eco3's net, not eco4's.
