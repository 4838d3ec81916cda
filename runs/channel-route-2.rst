channel-route-2: further repair rounds on the routed channel
============================================================

channel-route-1 left the routed channel (its antenna round, eco3) with setup and hold met and capacitance open at slow: 12 pins over 300 fF (long-wire buffers, worst ``wire8182/X`` 334.5 fF) and the memories' ``A_DOUT`` over their 64 fF limit. Each round below reads the database of the round before with sign-off's own SPEF of it (``signoff run --only parasitics``) and runs flow/common/eco_hold.tcl or eco_antenna.tcl as it stood at the commit named; make signoff replays all of them with the scripts as they stand now. Every round ran on 4 threads.

.. list-table::
   :header-rows: 1

   * - round
     - script change (commit)
     - what the round did
     - sign-off afterwards
   * - eco4
     - capacitance limits held with a 20% margin in repair (ad2e968)
     - 40 buffers for 65 capacitance misses as the repair read them, 5 hold buffers; 224 nets routed again
     - not run alone; see eco5
   * - eco5
     - antenna round
     - 6 nets over the antenna rule, clean after one round
     - setup -0.090 ns (``A_DOUT[50]`` through a new ``sg13g2_buf_1``), 5 pins over 300 fF (worst ``wire8173/X`` 330.1 fF), ``A_DOUT[60]`` 68.1 fF
   * - eco6
     - buffers over a limit under sign-off's parasitics listed before the repair and sized up; resized cells' nets routed again (8e5d688)
     - 4 long-wire buffers from ``sg13g2_buf_1`` to ``sg13g2_buf_4``, 5 buffers and 5 resizes by the repair; 162 nets routed again
     - setup -0.076 ns (``A_DOUT[44]``, again through a repair-made ``sg13g2_buf_1``), ``A_DOUT[60]`` 79.3 fF, 2 nets over the antenna rule
   * - eco7
     - weak buffers on paths under the setup margin and memory outputs over their limit listed under sign-off's parasitics; a buffer at the memory pin (2d9797a)
     - ``wire8884`` to ``sg13g2_buf_4``, an ``sg13g2_buf_4`` at ``gen_bank[2]`` ``A_DOUT[60]``; 27 nets routed again
     - see eco8
   * - eco8
     - antenna round
     - 2 nets over the antenna rule, clean after one round
     - setup and hold met everywhere; antenna passed; 1 pin over 300 fF (``wire8851/X`` 300.9 fF)
   * - eco9
     - every driver above 285 fF listed as well (ECO_LIST_CAP_LIMIT)
     - 14 buffers sized up (9 of them ``sg13g2_buf_8`` to ``sg13g2_buf_16``); 360 nets routed again
     - see eco10
   * - eco10
     - antenna round
     - 16 nets over the antenna rule, clean after two rounds
     - worse than eco8: hold -0.074 ns at fast (``bist_addr_q[7]`` to ``gen_bank[3]`` ``A_BIST_ADDR[7]``, 4 endpoints), 2 pins over 300 fF (``wire8905/X`` 332.7 fF, a new ``sg13g2_buf_1`` of the repair's); eco9 and eco10 were set aside
   * - eco11
     - from eco8, only the named buffer sized up and nothing else repaired (ECO_SIZE_CELLS, ECO_REPAIR=0)
     - ``wire8851`` from ``sg13g2_buf_1`` to ``sg13g2_buf_4``; 2 nets routed again, 0 violations after the router's passes
     - every electrical item passed (19 of 19); slack, corners and the other groups as eco8
   * - eco12
     - a diode beside one memory input (ECO_DIODE_PINS), from the own strict antenna check
     - an ``sg13g2_antennanp`` at ``gen_bank[3]`` ``A_BIST_ADDR[7]``; 1 net routed again, 0 violations after four passes
     - the strict antenna check passed (4 nets tolerated at ratios up to 209.4)

Why the repair itself did not see these misses: after ``global_route -start_incremental`` the repair reads every net through the incremental router's estimate. Before eco7 it read the memory read path at +0.11 ns that sign-off read at -0.09 ns, and it reported no setup violation where sign-off found one; before eco6 it chose ``sg13g2_buf_1`` for long wires that sign-off read at 305 to 330 fF. The rounds from eco6 on therefore list, while sign-off's parasitics stand, what misses and size it up before the incremental route begins, and leave to the repair only what it can see.

Sign-off of eco8
----------------

``signoff run signoff/sga_channel.toml --record`` on eco8 (the channel's final GDS, database and SPEF) took 102 minutes on 4 cores, most of them in the DRC decks, and wrote its figures to runs/signoff.csv:

.. code-block:: text

   setup_slack_ns   +0.117   (worst over both modes and the three corners)
   hold_slack_ns    +0.055
   power_mw          8.81
   wire_length_um   1,839,500
   capacitance      wire8851/X 300.9 fF at slow (at most 300), open
   drc              every deck clean (3 of 4 items passed)
   verdict          SIGNOFF FAIL: 26 passed; failed drc and record; open electrical

The two failed items are the open list's own rows: the run read signoff/pending as it stood at its start, which still held rows for the channel's decks and record, and nothing failed under them ("nothing fails under the pending row sga_channel:drc: remove the row"). Both rows are removed now; the run was not repeated, so the recorded verdict remains FAIL, and the channel's state at the next run is OPEN on the one capacitance item. Antenna, routing, LVS, the grid, IR drop, crossings, equivalence, structure, gate-level simulation, coverage and mutants passed.

The own checks on eco8 read an outline of 1.992:1, a utilization of 59.52% (target 52%, fail), clock skew 0.427 ns at slow (limit 0.48, pass) and 0.180 ns at fast (limit 0.17, fail), and one scan chain of 3,509 flops shifting through.

eco11 and eco12
---------------

The capacitance item of eco8 is a long-wire buffer, ``wire8851`` (``sg13g2_buf_1``), that carries a BIST address bit about 1 mm across the band to the next long-wire buffer, at 300.9 fF against 300 fF, with 4.69 ns of setup and 2.00 ns of hold slack on its path. eco9 had sized it up together with every driver above 285 fF and the repair's own passes, and lost hold. eco11 sizes up this one buffer to ``sg13g2_buf_4`` and repairs nothing else, so only its two nets were routed again. Its sign-off run passed every electrical item (19 of 19), with slack, corners, routing, LVS, antenna and the other groups passing as on eco8; it was stopped in its last DRC deck once eco12 was made.

The own strict antenna check (scripts/own/antenna_strict.py, the kit's deck made strict about diodes that only a higher metal joins) read eco11 at a ratio of 257.0 on ``gen_bank[3]`` ``A_BIST_ADDR[7]``: 71.3 um2 of Metal2 and 184.8 um2 of Metal3 over a gate of 0.20 um2, with the driver joined only at Metal4. The kit's own deck and the router's check pass that net. eco12 puts a diode beside that pin, and the strict check then passed, with 4 nets tolerated at ratios from 200.45 to 209.40 (at most 220 may stand). eco12 is the channel's final database, and the channel's views were written again from it, one corner a session; against eco8's, the slow view's arcs moved by under 1 ps and the LEF is the same.

Sign-off of eco12
-----------------

``signoff run -j 4 --record signoff/sga_channel.toml`` on eco12 took 123 minutes, 7,399 s of them in the DRC decks, and wrote its figures to runs/signoff.csv:

.. code-block:: text

   setup_slack_ns   +0.117   (worst over both modes and the three corners)
   hold_slack_ns    +0.055
   power_mw          8.81
   ir_drop_pct       0.040
   wire_length_um   1,839,513
   electrical       19 of 19
   drc              3 of 3 (density not checked by the tool)
   verdict          SIGNOFF PASS sga_channel: 28 passed; not applicable: frozen, rebuilt,
                    levels, goals, faults, record

The own checks on eco12 read a utilization of 59.52% (target 52%, fail) and clock skew 0.427 ns at slow (limit 0.48, pass) and 0.180 ns at fast (limit 0.17, fail); the strict antenna check passed.
