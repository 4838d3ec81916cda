Specification
=============

paulownia-sga is the packet-memory scatter-gather alignment engine of a four-cluster network processor. Microengine threads read and write header windows of 1 to 32 bytes at any byte offset in chains of 64-byte buffer cells, and a DMA engine moves whole cells. The packet memory holds 64 KB in sixteen RM_IHPSG13_1P_512x64_c2_bm_bist banks, and the link table holds the next-cell pointers in two RM_IHPSG13_1P_512x16_c2_bm_bist macros. The block runs at 115 MHz (8.70 ns) on IHP SG13G2 and is built as two levels: the hardened partition ``sga_channel``, placed four times, and the top ``sga_top``.

What is seen at the pins is specified in :doc:`interface`. Units, internal signals and the cycle of each action are given in :doc:`microarchitecture`.

Memory organization
-------------------

The packet memory holds 1,024 cells of eight 64-bit words. Word ``w`` of cell ``c`` is stored in channel ``w mod 4``, so each channel holds two words of every cell, 2,048 words in four banks of 512.

.. list-table:: Word address inside a channel
   :header-rows: 1

   * - field
     - bits
     - source
   * - channel word address ``A``
     - 10:0
     - ``{c[9:0], w[2]}``
   * - bank
     - ``A[1:0]``
     - ``{c[0], w[2]}``
   * - macro row (``A_ADDR``)
     - ``A[10:2]``
     - ``c[9:1]``

The two words of a cell in one channel differ in ``w[2]`` and therefore lie in different banks. The five words of an unaligned window are consecutive in memory order, and the channel that takes two of them takes words that are four apart. These also differ in ``w[2]``, whether both lie in one cell or the second lies in the next cell, so they never meet on one bank.

The link table has one 16-bit entry per cell (``next`` in bits 9:0, ``end`` in bit 10, the rest zero), as given in :doc:`interface`, section Memory model. Entries of even cells are held in one 512x16 macro and those of odd cells in the other, at row ``c[9:1]``. The management thread writes and reads entries with link commands on any command port.

No other macro is instanced. The withdrawn 1024x64 shape is removed from the run-time copy of the platform before synthesis, so neither level can instance it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``sga_cmd_ingress`` (4)
     - top
     - command input register at the north edge, 4-entry command FIFO, registered ready
   * - ``sga_splitter``
     - top
     - oldest-first choice among the ingress heads, link lookup, split of a window into word headers, window slots, write slots and pull requests, link commands
   * - ``sga_link_mem``
     - top
     - wrapper of the two 512x16 link macros
   * - ``sga_req_xbar``
     - top
     - per channel, one 16-entry queue that holds the entries of the four clusters in arrival order (4 per cluster) and a one-cell DMA queue, in-order grant, credits, a write-data select for each pair of channels, top request registers
   * - ``sga_rsp_xbar``
     - top
     - tag decode of the channels' responses, window words to the merger, top return registers for DMA read words
   * - ``sga_merger``
     - top
     - 16 window slot stores written from the channels' response ports, choice of the next push beat, rotation into 256-bit push data, four 256-bit write slots aligned from the pull data
   * - ``sga_dma_port``
     - top
     - DMA ingress and egress, two asynchronous FIFOs, cell assembly
   * - ``sga_bist_port``
     - top
     - pipelined BIST bus to all 18 macros, entry and exit sequencing
   * - ``sga_channel`` (4)
     - partition
     - request queue, in-order bank issue, per-bank merge slices, four bank wrappers, response register, BIST access

The splitter is the one control-heavy unit. It takes at most one command or one loaded write slot per cycle. A read window takes one of 16 window slots and is split into 1 to 5 word headers, which enter the virtual output queues of its cluster in one cycle, all together or not at all. Each cluster's share of a channel's queue (``VOQ_DEPTH``, 4 entries) is counted on its own, so a cluster whose share is full is skipped and holds up no other cluster. Headers of words in the next cell enter marked as waiting, and are filled with the next cell one cycle later, or voided when the first cell is the end of its chain. A write takes its cluster's write slot (one per cluster) and sends a pull request. Its headers enter the queues after the pull data has been aligned into the slot, and the data stays in the slot until each word is granted. While a cluster's write is not yet queued, the splitter takes no further command from that cluster. A DMA cell write is assembled whole in ``sga_dma_port`` and its eight headers enter the DMA queues in one cycle.

Ordering
--------

The entry into the virtual output queues is the ordering point of the block. The splitter queues one item a cycle, and each channel holds the entries of the four clusters in one FIFO in arrival order, so the position in that FIFO is the order of arrival. The DMA queue of a channel holds one cell and records how many cluster entries were queued before it. The cell's words go to the front when that count reaches zero. When the splitter and the DMA port enqueue in the same cycle, a round-robin pointer decides once, at enqueue, which of them goes first, and every channel counts the pair alike, so all channels see one total order. No age stamp is stored or compared.

Each channel grants only its front entry. A channel whose front entry is still waiting for its address grants nothing in that cycle, so a younger request can never pass a crossing window in one channel and not in another. A void front entry is removed alone, and nothing else is granted in that cycle. Each channel serves its requests in arrival order.

Channels 0 and 1, whose ports face each other across the spine, share one write-data select, and so do channels 2 and 3. Even channels grant a write only in even cycles and odd channels only in odd cycles, and a channel grants nothing in the cycle after a write's grant, in which the write takes its data. A write at the front may therefore wait one cycle for its phase, and the requests behind it wait with it. Reads never wait for the phase. These rules delay service in one channel without changing its order, so they change no outcome at the pins and no latency of an idle block.

The following hold as a consequence:

* commands of one cluster take effect in issue order,
* a write, DMA cell writes included, is visible to every access queued after it,
* a window sees a write or a DMA cell write on one cell either in full or not at all,
* between clusters, accesses take effect in the order of queue entry, which for a write comes after its pull data.

The outcome for every pair of requests that meet on one word, bank, slot or port is given in :doc:`interface`, section Ordering.

Pipeline and latency
--------------------

Latency is counted from the cycle in which a command is on the pins (cycle 0) to the cycle in which its push beat is on the pins. Edge ``n`` ends cycle ``n - 1``. The table follows an unaligned read window in an idle block.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 1
     - command input register
     - north edge
   * - 2
     - splitter command register, link macro takes the cell address
     - band centre
   * - 3
     - all word headers in the virtual output queues, link entry registered
     - band centre and spine
   * - 4
     - next-cell headers filled, top request register with the first granted words
     - spine, beside each channel port
   * - 5
     - channel input register with four words, fifth word in the top request register
     - channel port edge
   * - 6
     - bank takes address and enables
     - channel
   * - 7
     - per-bank read register
     - at the macro pins
   * - 8
     - channel output register
     - channel port edge
   * - 9
     - four words in the merger's slot store, written from the channels' response ports
     - band centre
   * - 10
     - fifth word in the slot store, window complete, its slot registered as the next push beat
     - band centre
   * - 11
     - push output register
     - north edge

The push beat is on the pins in cycle 11, which is the limit. In cycle 10 the chosen slot store is read, rotated into push order by one 256-bit byte rotator and masked to the window's length. A window that occupies at most four words of one cell finishes one cycle earlier, because every word is granted in cycle 3 and the last word reaches its slot store at edge 9, together with the choice of the window. A window that reaches the next cell takes 11 cycles whatever its word count, because its next-cell words are granted no earlier than cycle 4. The figures per window kind are given in :doc:`interface`, section Latency. The reference model has the same figures, and no stage may be added on this path.

Requests cross the channel boundary between two registers, the top request register beside the port at edge 4 and the channel input register at edge 5. On the return side the channel output register (edge 8) is inside the partition, but window words have no top register beside the port. They are written at edge 9 straight from each channel's response port into the merger's slot stores in the band. DMA read words are registered at edge 9 in the top return register beside the port. This departs from the plan, which registers the return side at edges 8 and 9 beside the port. With a return register about 2 mm from the merger, the push cycle ran from that register through the 16-way choice among completing windows and the slot select into the push register, which did not fit 8.70 ns (about -3 ns in the placed top). The cost is the path from each channel's response port to the merger's stores, which carries the wire through the spine to the band and up to 4.6 ns of logic (tag decode, completion test and the choice of the next push beat) in one cycle. The output budget of the channel's ``rsp_`` port must allow for this path.

Rate
----

An unaligned window costs five word accesses, and one channel takes two of them. With four channels each serving one access a cycle, the block sustains one read window every 5 / 4 = 1.25 cycles. This holds only while no channel idles, which needs three things:

* the splitter taking up to one window a cycle,
* enough window slots, since 1 / 1.25 = 0.8 windows a cycle with a slot life of about 14 cycles keep about 11 windows in flight (``WINDOW_SLOTS`` is 16),
* room for the extra word of the channel that takes two. It waits in its cluster's share of that channel's virtual output queue in the top (``VOQ_DEPTH``, 4 entries). The channel's own request queue never holds more than its head register through the top (section Channel and read-modify-write).

The rate holds for unaligned windows whose two-word channel takes each channel in turn, as in the sustained workload. With random unaligned offsets the testbench reads a window every 1.273 cycles (``FIGURE read_window_unaligned_cycles``); with random offsets of which one in eight is aligned, every 1.239 cycles.

A cluster has one write in flight. From the cycle plan, the next write of the same cluster can be taken about ``R + 6`` cycles after the first, where ``R`` is the number of cycles from its pull request on the pins to its pull data on the pins. Each of the four clusters can write at that rate. A write word that waits for its channel's write phase adds a cycle. A channel takes at most one write every two cycles, and a partial-word write holds its bank for two cycles. These write figures rest on the cycle plan and are estimates.

Channel and read-modify-write
-----------------------------

A request enters the channel input register, passes the request queue (bypassed when empty) and is issued in order, one a cycle. The top holds ``REQ_QUEUE_DEPTH`` credits for each channel.

A credit is away from the grant in cycle ``g`` until the top's credit counter takes ``crd_valid`` at edge ``g + 4``: the request register at edge ``g + 1``, the channel input register and issue at edge ``g + 2``, ``crd_valid`` at edge ``g + 3``. A channel granted every cycle therefore holds four credits. A head waits only in the write phase of a partial write, and the crossbar grants nothing in the cycle after a write's grant, so a request never meets a waiting head and the queue holds no more than its head register through the top. The function needs four credits, and ``REQ_QUEUE_DEPTH`` is 8, the least that the requirements allow (8 to 24). The testbench's sizing check reads at most four credits in use and one queue entry per channel in the sustained workload and the heaviest random runs. The slots past the head serve a channel driven on its own, which its own testbench does. A read and a full-word write each hold their bank for one cycle. A partial-word write reads its line in its issue cycle and writes the merge of its bytes into the line in the next cycle.

The merge is built once per bank, in a slice beside that macro's pins. The one-cycle loop from ``A_DOUT`` through the byte merge to ``A_DIN`` therefore holds no bank multiplexer and no long wire. The slice keeps the last merged line and its row. A partial write to the same row of the same bank in the next cycle merges into the kept line and skips the read. Any other request to a bank in the write phase of a partial write waits one cycle at the head of the queue. The read data is registered per bank at the macro pins before the bank multiplexer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.70 ns
     - top and channels, the macros' ``A_CLK`` and ``A_BIST_CLK``
   * - ``dma_clk``
     - 8.00 ns
     - DMA side of ``sga_dma_port``, asynchronous to ``clk``

The modes are ``func`` and ``scan``. In ``scan`` both clock ports carry the 20 MHz shift clock (50 ns), and ``scan_en`` and ``test_mode`` are 1. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both modes, with 5% derates on cells and nets. Setup is timed at slow_1p08V_125C with maximum RC. Hold is timed at fast_1p32V_m40C with minimum RC, where the macros use their only fast view (1.32 V, -55 C), and also at the slow corner. The typical corner serves power and clock slew.

The clock skew of a level is the spread of the clock arrivals at its flip-flops and latches, macro clock pins aside. It is held to what a flop that drives its neighbour directly (a scan link, ``Q`` to ``SCD``) tolerates with no delay cell, that is the scan flop's clock-to-output plus its hold time less the hold uncertainty. For ``sg13g2_sdfrbpq_1`` this is 0.293 + 0.241 - 0.05 = 0.48 ns at the slow corner and 0.124 + 0.095 - 0.05 = 0.17 ns at the fast corner.

``rst_n`` resets the core domain and also asserts into the DMA domain. ``dma_rst_n`` resets the DMA domain only. Each reset asserts asynchronously and is released through a synchronizer in the domain that it resets. Each channel's ``rst_n`` comes from the output of the top's core reset synchronizer with no register on the way, and its release is timed as recovery and removal. In ``test_mode`` every synchronizer output is replaced by its reset pin through a multiplexer. The only clock crossings are the two Gray-coded FIFOs of ``sga_dma_port`` and the reset paths between the domains. The behaviour of each reset alone and its minimum length are given in :doc:`interface`, section Resets.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - signal pins
     - clock
     - budget
   * - north
     - ``cmd0_`` to ``cmd3_``, ``push_``, ``pull_``, ``clk``, ``rst_n``
     - 731
     - ``clk``
     - 5.65 ns in and out
   * - south
     - ``dma_in_``, ``dma_out_``, ``dma_clk``, ``dma_rst_n``
     - 292
     - ``dma_clk``
     - 3.7 ns in and out
   * - west
     - ``bist_``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 229
     - ``clk``, shift clock
     - 3.5 ns for ``bist_``

The signals are given in :doc:`interface`, sections Command ports, Push bus, Pull bus, DMA port, BIST port and Scan and test. ``sga_channel`` has all 381 of its signal pins on its east edge (:doc:`microarchitecture`, section sga_channel), registered inside the partition.

Channel boundary
----------------

Every channel pin is registered inside the partition. Requests and BIST inputs are registered in the top as well, beside the port or at the BIST port, and get 5.20 ns outside the channel: the top register's clock-to-output (0.5 ns at slow) and up to 400 um of buffered wire (about 1.5 ns) fill 60% of the period with margin. The channel keeps 8.70 - 5.20 - 0.26 = 3.24 ns to its input registers.

No channel output meets a top register beside the port. Every output runs up to 1.15 mm of the spine to the band, Metal4 at 0.17 fF/um, so each output is given a load of 200 fF. The window words on ``rsp_`` then pass up to 4.6 ns of the merger's logic into its slot stores (section Pipeline and latency). The top needs for this path:

.. list-table::
   :header-rows: 1

   * - part
     - slow corner
   * - wire flight, 1.15 mm at 0.63 ohm/um and 0.17 fF/um
     - 0.07 ns
   * - two ``sg13g2_buf_8`` stages, the spine's repeater and the band's fan-out to 16 slot stores, 0.28 ns each into 0.2 pF
     - 0.56 ns
   * - tag decode, completion test and choice of the next push beat
     - 4.60 ns
   * - slot store setup and the spread between the two levels' clocks
     - 0.32 ns
   * - sum
     - 5.55 ns

``rsp_`` is given 5.60 ns outside the channel, so the channel keeps 8.70 - 5.60 - 0.26 = 2.84 ns from its output register's clock to the pin. ``crd_valid``, ``bist_dout`` and ``bist_idle`` reach registers in the band or at the BIST port through little logic and keep 5.20 ns. The scan mode gives every port 10 ns of the 50 ns shift. The channel's timing views give every output pin the 200 fF as its capacitance limit, so that the top's repairs and its sign-off hold each channel output to the budget.

Floorplan
---------

``sga_channel`` is a rectangle of about 2:1 at 52% utilization, counted as standard cells and macros over the core. The four macros take 4 x 784.48 x 191.34 = 4 x 150,102 = 600,410 um2. The floorplan sums the instances after scan replacement, 773,817 um2, and sizes the core at 2:1 for 52% of it: 1,725.60 x 865.62 um, in a die of 1,734.24 x 873.18 um.

The macros sit at the corners. The upper pair is unmirrored with pins facing down and the lower pair is mirrored about x with pins facing up, so all four pin edges face a central band. Two macros abreast take 2 x 784.48 = 1,569 um, which leaves a central column of 157 um, and two macros stacked take 2 x 191.34 = 383 um, which leaves a band of 866 - 383 = 483 um. The band and the column hold the logic, the merge slices and read registers run along each pin edge, and the ports sit on the east edge within the band. Macro halos leave every macro pin reachable. Signals use Metal2 to Metal5, with the grid on Metal5 and TopMetal1.

``sga_top`` is a rectangle of about 3:2. The channels stand in two columns of two, separated by a vertical spine of top logic. The left pair is unmirrored with ports facing east and the right pair is mirrored about y with ports facing west, so all four port edges face the spine. The plain channel between an upper and a lower partition is 30 um at most.

The spine width is set by the nets that run vertically through it where it meets the band, about 1,020 (requests and returns of four channels, credits, the BIST bus, DMA data, scan and reset). The vertical layers in the technology LEF give 1 / 0.48 = 2.08 tracks per um on Metal2, 2.08 on Metal4 and 1 / 2.28 = 0.44 on TopMetal1, 4.61 tracks per um in all. At 60% use that is 2.76 nets per um, so 1,020 nets need 370 um, and the spine is 400 um. The count is recomputed from the netlist before the floorplan is fixed. Placed, the size-cut netlist put 1,790 nets across the spine's top against the 1,237 counted at the channels' ports, so the floorplan sizes the spine at 42% use of these tracks, which gives 640 um.

The core is 2 x 1,734.24 + 640 = 4,108.8 um wide, and at 3:2 it is 4,108.8 / 1.5 = 2,740.5 um high. The channels and the 20 um plain channel between them take 2 x 873.18 + 20 = 1,766.4 um, which leaves a north band of 974 um. The band is sized by the outline rather than by its logic.

The north band spans the die. It holds the command, push and pull registers in rows along the north edge, the ingress FIFOs, and at its centre above the spine the splitter with the link macros and the merger. The queues, the top request registers and the top return registers for DMA read words of each channel stand in the spine beside its port. Window words pass the spine without a register to the merger's slot stores in the band. The DMA port's ``dma_clk`` domain, with the ingress FIFO entries and their read multiplexer, stands in a placement fence at the south end of the spine beside the DMA pins. The ingress read control (read selects, read pointer, beat count, slot toggle and the pop decision) and the registers it loads for the crossbar (the assembled cell's header, its read slot and the DMA request's valid) stand in the fence too, so that the head entry is read and popped there. The head entry's data runs up the spine to the assembly registers, which stay in the band beside the crossbar. The egress FIFO entries, their read side and the egress output registers stay in the band with the return registers, so that only the selected egress data runs the spine's height. With the output registers in the fence, the floorplan's cone capture took part of the egress multiplexer into the fence as well, and the global route did not converge (top-route-8). The BIST port stands at the west end of the band. Signals may use Metal2 to TopMetal2, and over the partitions only TopMetal2 is free.

Clock tree
----------

``clk`` enters at the centre of the north edge. The top tree feeds the north register rows, the band, the spine and the four channel clock pins. It allows for the insertion delay in each channel's timing view, so that the boundary registers on both sides of each channel port are near the same mean arrival. Fanout is at most 8 on clock nets too, the Liberty limit. ``dma_clk`` has its own small tree at the south end of the spine. Each channel builds its own tree from its ``clk`` pin.

The tree builder hangs each clock gate's subtree off the tree at its own depth. At the top, where 12,000 of the 13,000 core flops stand behind one of about 760 gates, that spread the flops' arrivals over 4.75 to 5.80 ns at the slow corner, against 5.14 to 5.53 ns for the free flops, and hold repair then put delay cells on the merger's pick path. After the tree, every gate and every gate-free leaf net whose latest flop arrives more than 0.10 ns before the clock's 75th percentile gets a buffer before it, a round at a time, and every scan input that misses hold and shares its net with functional loads gets a buffer of its own, so that hold repair delays the shift path alone. Scan inputs and outputs are gated by ``scan_en`` (:doc:`interface`, section Scan and test).

Scan
----

Every flop is scannable and every enabled register bank is clock-gated through ``sga_clock_gate``. Chains never mix clock domains, and none ends on the first stage of a synchronizer. Each channel has one chain on its own scan ports, which is stitched into one of the eight top chains. Shift runs at 20 MHz.

Power
-----

The channel grid is Metal5 straps, which also cross the macros' Metal4 supply pins, and TopMetal1 straps, which are the supply pins of the channel. The top adds TopMetal2 straps, joined to each channel's TopMetal1 pins, and its supply pins are on TopMetal2. Where a TopMetal2 line is wider than 5 um and runs beside another for over 50 um, the two are kept 5 um apart (TM2.bR), in straps and rings too.

Static IR drop is within 3% per rail in total. The two levels add, so the limit is shared as 1.5% inside a channel and 1.5% at the top, 18 mV each at 1.20 V.

Timing margins
--------------

The cluster buses have 5.65 ns of the 8.70 ns cycle outside the block. Inside the block 8.70 - 5.65 - 0.26 = 2.79 ns remain between each pin and its first or last register, which is why those registers stand in rows at the north edge. The DMA port leaves 8.00 - 3.7 - 0.26 = 4.04 ns and the BIST port 8.70 - 3.5 - 0.26 = 4.94 ns.

The slow Liberty view of the 512x64 macro gives a clock-to-``A_DOUT`` access of 6.42 ns at the lightest load and 6.48 ns at 10 fF and 0.11 ns clock slew. With the read register at the macro pins and a scan flop setup of about 0.32 ns, 8.70 - 0.26 - 6.48 - 0.32 = 1.64 ns remain for the wire and the clock skew between macro and register. The 512x16 link macro reads in 6.31 ns and is also registered at its pins.

The read-modify-write loop runs from ``A_DOUT`` through one 2:1 multiplexer per byte to ``A_DIN`` within 8.70 - 0.26 = 8.44 ns. The byte selects and the other input of that multiplexer come from registers and settle before the read data. With 6.48 ns access and about 0.30 ns in the multiplexer (estimate), the data reaches ``A_DIN`` at 6.78 ns. The slow view gives ``A_DIN`` a setup of -0.77 ns at 0.11 ns slews, so 8.44 - 6.78 + 0.77 = 2.43 ns remain at the macro. The slice's own register for the last merged line takes the same data with 0.32 ns setup, which leaves 8.44 - 6.78 - 0.32 = 1.34 ns, the tighter end of the loop.

The macro inputs need long hold. ``A_DIN`` hold is 1.03 ns at the slow corner and 0.40 ns at the fast corner, and delay cells scale less than that between the corners, so hold is repaired at both corners.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells, one channel
     - about 16,000 from the requirements (estimate). The flow's synthesis gives 5,931 standard cells beside the four banks, 2,004 of them flops, at ``REQ_QUEUE_DEPTH`` 8
   * - standard cells, top's own
     - about 14,000 from the requirements (estimate). The flow's synthesis gives 39,945 cells without buffers and ties, 13,627 of them flops, which is under the 42,000 that sign-off allows for the 28,000 planned. The merger holds about 19,700 of them (16 window slot stores, the push rotator and four write slots), the request crossbar about 9,800, the DMA port about 5,600 and the splitter about 2,100
   * - standard-cell area, one channel
     - 300,000 um2 (estimate); 132,500 um2 synthesized, before scan, the tree and repairs
   * - SRAM macros
     - 16 x 512x64, 2 x 512x16
   * - channel outline
     - 1,734.24 x 873.18 um, sized by the floorplan for 52% of the core
   * - top outline
     - 4,128.00 x 2,763.18 um, spine 640 um, north band 974 um, from the channel's outline
   * - read latency, idle block
     - 11 cycles, 10 for a window of at most four words in one cell
   * - read rate, sustained unaligned windows
     - one window every 1.25 cycles
   * - cluster bus margin inside the block
     - 2.79 ns
   * - SRAM read to register
     - 1.64 ns
   * - read-modify-write loop
     - 1.34 ns to the merge register, 2.43 ns to ``A_DIN``
   * - static IR drop
     - 1.5% in a channel, 1.5% at the top

The sustained workload prints ``FIGURE read_latency_cycles`` and ``FIGURE read_window_cycles``, which the top's limits hold to 11 and 1.25.

Decisions from the models
-------------------------

The rules that the plan left open and the ordering and merge models fixed are listed in :doc:`models`, section Rules decided in the models, together with the sizes of the models and what they leave out. The RTL follows them. The ordering model states them in stamps. The RTL keeps the same order as the position in each channel's queue, so a rule on the oldest head of a channel holds in the RTL as a rule on its front entry.
