rebuild-1: four repairs, and both levels laid out again
======================================================

This run brings three RTL repairs and a boundary budget into the design and lays both levels
out again from the RTL, since the request queue's depth changes the channel's size and so the
outline of both levels. The RTL is that of commit 7a11e50 with the wrappers' reset of commit
90ec82d (assertions only), the tests those of commits 44f0888 and 6f13d10.

Repairs and their tests
-----------------------

.. list-table::
   :header-rows: 1

   * - repair
     - cause
     - test
     - former RTL (ca4d740)
     - new RTL
   * - pull data before its request is ignored
     - ``sga_pull_align`` opened a write slot from ``wait_q``, set at the edge that puts the pull request on the pins, so the beat registered at that edge and the next were taken
     - ``pull_before_request`` (top testbench, 24 cases)
     - fails: ``took the stray beat at a+3``; 7 of 24 cases fail run alone
     - passes
   * - no assertion on a DMA reset near a BIST switch
     - the switch assertions required every unit idle, and the DMA port reads busy during a DMA reset while it holds nothing
     - ``bist_dma_reset`` (29 reset offsets around entry and exit)
     - fails: ``sga_bist_port.sv:365: Assertion failed``; 25 of 29 cases fail run alone
     - passes
   * - request queue depth set by function
     - 24 was the allowed depth nearest the cell estimate, and no slot past the head is written through the top
     - own check queue_sizing (the top testbench built with ``SGA_QUEUE_SIZING``, 5 runs)
     - fails: ``REQ_QUEUE_DEPTH 24 is deeper than the 4 credits in use at most and the least depth of 8``
     - passes: at most 4 credits in use and 1 queue entry in every channel
   * - channel output budget
     - the channel's outputs had 5.20 ns and 20 fF under the note that every port is registered on both sides, which the window words on ``rsp_`` are not
     - sign-off of the channel against 5.60 ns on ``rsp_`` and 200 fF on every output
     - not run on the former layout
     - met (below)

The sizing check reads inside the design, which sign-off's bench forbids (its design check
``bench/inside``), so it is an own check on a build of its own rather than a run of sign-off's
bench. It runs in CI. The new tests run behind their nearest relatives in design.json
(``+test=writes,pull_before_request`` and ``+test=bist,bist_dma_reset``), since sign-off
allows 12 runs. ``signoff --only lock,design,bench`` passes 16 of 16 on the new RTL. The
workload reads a latency of 11 cycles and a window every 1.248 cycles, random offsets 1.239.

The memory wrappers now check the interface's BIST rule at each macro (no functional or BIST
access in the cycle before, of or after a change of ``A_BIST_EN``). That check first fired in
the own case gate_reset, whose registers start at random values under a reset held from time
zero, and it is now held off during reset by the wrapper's ``rst_n``. With that change the
channel's synthesis is the same netlist but for source-line attributes (compared line by line),
so the channel laid out below stands for the current RTL.

Weakness seen: the interface gives no time for the ports to reopen after a BIST exit (9 to
12 cycles measured).

Channel
-------

``make -f flow/flow.mk synth-sga_channel final-sga_channel`` (8 threads) took the channel from
the RTL to GDS in 23 minutes. Synthesis gives 5,931 standard cells and the four banks, and the
floorplan sizes the core for 52% of the instances after scan replacement (773,817 um2):

.. code-block:: text

   floorplan: 773817 um2 of instances, core 1725.60 x 865.62 um

The detailed route ended with 0 violations and 0 antenna nets. Sign-off's slack, electrical
and antenna groups (``signoff run --only parasitics,slack,electrical,antenna,clocks``) then
read each database of the rounds that followed, each round against sign-off's extraction of
the one before (flow/rounds.mk, make signoff's chain):

.. list-table::
   :header-rows: 1

   * - database
     - round
     - setup (ns)
     - hold (ns)
     - slew, load pins over (slow)
     - antenna nets
   * - base
     - the flow
     - -0.247 (4 endpoints, ``read2_bank[0]`` to ``rsp_data[22]`` through ``sg13g2_buf_1`` fan-out buffers)
     - -0.267 (39 endpoints at fast, BIST inputs at the macros)
     - 12, 20 (memory outputs up to 85.9 fF against 64 fF); ``scan_out`` without a buffer
     - 0
   * - eco
     - repairs at no margin, the placement estimate, a buffer at 21 memory outputs
     - +0.211
     - +0.054
     - 0, 3 (memory outputs at 77 fF)
     - 27 (the round's hold buffers on BIST inputs)
   * - eco2
     - load margin 20%, three antenna rounds
     - +0.197
     - +0.073
     - 0, 1 (``hold5624``, an ``sg13g2_dlygate4sd3_1``, at 300.5 fF)
     - 0
   * - eco3
     - load margin 20%, three antenna rounds, a buffer at the delay cell's output
     - +0.179
     - +0.080
     - 0, 0
     - 0

Three causes took rounds to find. The rounds first timed the nets they made with no wire: a
round without the placement estimate put an ``sg13g2_buf_4`` on a BIST address net, read it
within its 0.08 ns hold margin and sign-off read -0.105 ns at fast, so the channel's rounds now
take the estimate as the top's do. The timer's list of violators (``report_check_types
-violators``) left out a memory output at 64.96 fF and the delay cell at 300.5 fF, while its
report of the worst pin of each check reads both as violated, so the rounds list to five digits
and add that worst pin. A delay cell has no stronger size, so a delay cell over its load gets a
buffer at its output, as a memory output does. The rounds of the first attempts (eco to eco3
without the estimate, and an eco4 stopped once it found nothing to do) were discarded. eco and
eco2 above ran with the scripts of commit 96d767c less the delay-cell buffer, and eco3 with
those of commit 1371f4f. On the databases that eco and eco2 read, neither later change adds a
pin: the worst pin of each check was already listed or within its limit, and no delay cell
was over a limit.

Sign-off of the channel
-----------------------

``signoff run -j 5 --record signoff/sga_channel.toml --out build/signoff/sga_channel`` on eco3,
with the checkout at commit 1371f4f, from 20:20 to 21:49, beside the top's flow:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5362 s
   PASS  lvs          10 of 10 items passed, 525 s
   PASS  gatesim      24 of 24 items passed, 601 s
   PASS  ir           2 of 2 items passed   (VDD 0.0345 %, 0.414 mV; VSS 0.0279 %)
   figures: ... synth_cells=5931 core_area_um2=1.4937e+06 cell_area_um2=2.6218e+05
            power_mw=6.6814 setup_slack_ns=0.17883 hold_slack_ns=0.079687
   SIGNOFF PASS sga_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals,
   faults, record

The outputs meet their new budget: the worst output path is ``rsp_valid`` at +0.589 ns against
5.60 ns outside and 200 fF, and no pin is over its slew or load limit. Against the former
channel (eco13: setup +0.117 ns, hold +0.054 ns, 8.159 mW, 59.52% routed utilization) the new
one reads +0.179 ns, +0.080 ns, 6.68 mW and 57.75%. The figures are recorded in
runs/signoff.csv. The own checks that need only the channel read: floorplan fails on the
utilization (57.75% against 47 to 57%, the plan's 52% at the floorplan), clock skew passes
(0.133 ns at fast), scan shift passes (one chain of 2,004 flops), clock slew does not apply,
and its netlists instance the four 512x64 banks alone.

Other paths of the same kinds were looked for. The pull bus is the only port at which the
block takes an answer to a request of its own: commands and DMA transfers are valid and ready
handshakes started outside, and the channels answer the top's own requests through a fixed
pipeline. The two switch assertions of ``sga_bist_port`` were the only assertions that read an
idle signal.

Top
---

A trial of the top's flow on the views of the channel's unrepaired layout (base) placed the
top in the outline that the smaller channel gives (core 4,108.80 x 2,740.50 um, spine 640 um,
band 974.1 um) and routed its global route with no overflow after 8 extra passes, but the
project's global route stage then read functional setup -4.25 ns at slow (TNS -463.5 ns) under
the global route's parasitics:

.. code-block:: text

   2  0.828  4.756  4.086   7.800 ^ u_channel0/rsp_tag[6] (sga_channel)
   4  0.086  0.398  5.077  12.877 ^ place40595/X (sg13g2_buf_4)
   ...
                                -4.249   slack (VIOLATED)

The channel's Liberty views carried no capacitance limit on their outputs, so no repair of the
top saw a channel output driving 828 fF. The views now give every output pin the budget's
200 fF as its limit (flow/common/abstract.tcl, ``ABSTRACT_OUTPUT_LOAD``). The trial was stopped
in its detailed route.

The top's flow on the views of the channel's eco3 (``make -f flow/flow.mk synth-sga_top
final-sga_top``, 8 threads, from 20:20) reached its detailed route at 21:18. Its global route
has no overflow on any layer and no detoured net, and the stage's own report under the
functional case reads:

.. code-block:: text

   route detours: 0 of 69784 routed signal nets
   global route, functional case analysis:
   worst slack max -0.35
   worst slack min 0.04
   tns max -1.79

The detailed route ended with 0 violations after 1 h 21 min (50,923 violations after the
first pass, 15,964 after the second), and the router's antenna check read 86 nets over the
rule. Fill, the final database, the SPEF and the GDS followed (runs/sga_top_routed_13.png).

Top repair rounds
-----------------

The two rounds of make signoff ran on the routed top on 8 threads, each against sign-off's own
extraction of the database before it (``make -f flow/flow.mk parasitics-sga_top eco-sga_top``).
Slack under that extraction, in the functional case at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - database
     - setup
     - setup TNS
     - hold
   * - base (the flow's)
     - -1.63 ns
     - -191.89 ns
     - -0.04 ns
   * - eco
     - -0.41 ns
     - -10.61 ns
     - 0.00 ns
   * - eco2
     - -0.017 ns
     - -0.017 ns
     - met

eco (base to eco, 00:36 to 02:48): 13 clock buffers over the round's clock slew, of which 11
got a branch buffer among their far pins, 222 buffers sized up and 188 memory, delay-cell and
partition output pins buffered; then setup repair under the placement estimate with 0.05 ns
of margin (-0.755 to +0.051 ns, 61 cells sized, 14 buffers), hold repair (170 endpoints, 164
delay cells), 2,211 cells moved or added and 3,338 nets routed again. The router's antenna
check then read 109 nets over the rule; two antenna rounds put 215 and 19 diodes and ended
with none.

eco2 (eco to eco2, 03:30 to 04:54, with the drive and delay-cell step of
flow/common/eco_drive.tcl and 0.15 ns of setup margin): one delay cell on a path missing the
margin shortened (setup +0.064 to +0.374 ns, its hold 0.224 to 0.110 ns), 34 nets over a limit
(12 drivers sized up, 22 buffered at the driver, most at channel ``rsp_data`` and ``bist_dout``
pins), one clock branch split off, 105 buffers sized up and 23 pins buffered; setup repair
-0.180 to +0.151 ns (10 cells sized, 3 buffers), 15 hold delay cells, 745 cells moved or added
and 1,196 nets routed again. One antenna round put 13 diodes on 10 nets and ended with none
(runs/sga_top_routed_14.png).

The second round's first try stopped at once: its clock split asked for the name
``eco_clock_split_0``, which the first round had given, and ``dbInst_create`` returned NULL.
Repair rounds now take the next free name (commit 8963444).

Top sign-off
------------

``signoff run -j 6 --record signoff/sga_top.toml`` on eco2 (commit 79a6c47, from 04:55) failed
two groups, slack and electrical, and passed the other 28, LVS (11 of 11, 4,016 s) and DRC
(3 of 3, 6,459 s) among them. It ended at 06:43 with SIGNOFF FAIL and wrote its figures to
runs/signoff.csv (setup -0.017 ns, hold +0.047 ns, 101.21 mW, 47,075 synthesized cells).

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 1422 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst ANTENNA_BLOCK_1307/A 2.606 ns (at most 2.507), ANTENNA_BLOCK_927/A 2.575 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_channel2/bist_dout[3] 215 fF (at most 200), u_channel0/rsp_data[40] 212 fF (at most 200)
   FAIL  slack        38 of 39 items passed, 1447 s
         fail setup/func/slow_1p08V_125C: -0.017089 ns (at least 0), u_dma_port.in_read_select[7]$_DFFE_PN0P_/Q to u_dma_port.u_slot_gate.u_icg/GATE; 1 of 15495 endpoints miss

The scan mode reads the same nine pins. Static IR drop is 0.06% on VDD and 0.11% on VSS. The
own checks run on eco2 so far: TopMetal2 spacing passes, the floorplan check passes (1.494:1),
and the strict antenna deck fails on one net at a ratio of 224.1 on TopMetal2 at a gate inside
a channel (1 h 20 min on 4 threads). No third round has run.

Reproducibility: the release run of make signoff on a clean clone of commit d34a3cb, in a
build folder of its own, rebuilt the channel's eco3 database byte for byte (the same MD5 for
final.odb) and the same LEF and Liberty views at all three corners; only the GDS files differ.
