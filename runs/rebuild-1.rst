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

Weaknesses seen: a lone stray pull beat delays the block's pull request by one or two cycles
(also on the former RTL), since the interface sets no time for the request, and the interface
gives no time for the ports to reopen after a BIST exit (9 to 12 cycles measured).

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

Other paths of the same kinds were looked for. The pull bus is the only port at which the
block takes an answer to a request of its own: commands and DMA transfers are valid and ready
handshakes started outside, and the channels answer the top's own requests through a fixed
pipeline. The two switch assertions of ``sga_bist_port`` were the only assertions that read an
idle signal.
