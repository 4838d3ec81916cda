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
