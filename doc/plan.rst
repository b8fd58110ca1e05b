Kaituna-TCE design plan
=======================

Kaituna-TCE is the tile copy engine of an LPDDR5X inference accelerator, which carries four of them. It copies a rectangular box of 32-bit pixels between two tiled surfaces and keeps either surface lossless-compressed in memory. The block, ``kaituna_tce``, is implemented flat in ASAP7 at 1,066.7 MHz, with about 128,000 standard cells and 20 SRAM macros. What is visible at its ports and registers is specified in the interface specification (``doc/interface.rst``). This document gives the microarchitecture, the memories, the clocking, the timing budgets and the floorplan.

Data flow
---------

A descriptor is written over AHB-Lite on ``hclk`` and crosses into the ``mclk`` domain through a four-entry asynchronous queue. The tile walker splits the destination box into tiles in raster order (in reverse for a copy that moves tiles up in memory over its own source, below) and looks up the code of each source tile and, for edge tiles, the old code of the destination tile in the metadata cache. The read controller issues one INCR burst per tile with one beat per sector, and the beats land in the staging banks of the pipe that owns the tile. Tiles alternate between the codec pipes. A decode pipe reads 32 bytes a cycle from its staging banks, finds each row header at its byte pointer and unpacks one row per cycle. Decoded rows are written into a tile slot of a merge buffer, where edge tiles are merged with the old destination under the edge byte mask. The merge controller computes every row's widths as the rows are written, so the tile's code is known when its last row is in. The encode pipe reads the slot back, packs the rows into sectors, and the write controller sends each sector as a one-beat write burst and updates the destination code in the cache. Dirty metadata lines are written back when the walk has left their sector and every code of the sector has been stored.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ahb_regs``
     - ``hclk``
     - AHB-Lite target, descriptor registers, doorbell, status, completion and interrupt
   * - ``desc_queue``
     - both
     - four-entry asynchronous descriptor queue and four-entry completion queue, Gray-coded pointers
   * - ``tile_walker``
     - ``mclk``
     - walk of the box in raster or reverse raster order, tile and metadata addresses, edge masks, metadata lookups and prefetch, descriptor sequencing
   * - ``meta_cache``
     - ``mclk``
     - four-way metadata cache, fills, code updates, write-back, epochs
   * - ``read_ctrl``
     - ``mclk``
     - staging space, AR issue, R return into the staging banks, metadata fills
   * - ``decode_pipe``
     - ``mclk``
     - alignment window, pointer loop, row unpack, one row per cycle
   * - ``merge_ctrl``
     - ``mclk``
     - merge buffer slots, edge merge, width analysis and tile code
   * - ``encode_pipe``
     - ``mclk``
     - row packing into sectors, raw and cleared tiles
   * - ``write_ctrl``
     - ``mclk``
     - AW, W and B, code updates, metadata write-back, retirement

SRAMs, clock gates, clock multiplexers and synchronizers sit behind wrapper modules (``tce_*``). The top has one parameter, ``CODEC_PIPES``, which is 2. It sets the number of decode and encode pipes, and with them the staging banks (four per pipe) and the merge buffers (two per pipe). The planned size is the cell count after synthesis at two pipes, about 128,000 standard cells (128,329 in run 26), in place of the first estimate of 50,000. One pipe gives 80,935 cells but halves the copy rate, which the throughput goal does not allow (run record *Cell count against CODEC_PIPES*).

Metadata cache
--------------

The cache has four ways, each one ``fakeram_256x64`` data macro and one ``fakeram7_256x34`` tag macro, and 256 sets indexed by bits 7:0 of the 37-bit line address. A tag word holds the 29-bit tag, a valid bit, a dirty bit and a 3-bit epoch. A lookup hits only when the epoch matches the current descriptor's, so lines cached by an earlier descriptor miss and metadata changed between descriptors is read again. When the epoch counter wraps, the 256 sets are invalidated by a sweep of the tag macros before the next descriptor's first lookup, because an eighth descriptor later the old epoch would match again. The same sweep follows reset.

A miss fetches the aligned 32-byte sector (four lines) in one AXI beat, and the fill installs only the lines that are not already cached. A fill is held while any line of its sector has a write-back in flight, because AXI does not order a read after a write. A fill with an error response installs nothing and fails the lookup. A destination line that the box covers completely is allocated without a fill. Its codes are marked unset, and any code still unset when the line is written back is first completed from memory.

Every destination tile issued by the walker counts one outstanding code against its metadata sector. Lines of a sector with outstanding codes are pinned and never replaced. When the walk has left a sector and its count has returned to zero, the dirty lines of the sector are written back as one beat with byte strobes. Dirty lines therefore exist only in pinned sectors, and a replacement never has to write a line back. The walker stalls when the table of sectors is full or when every way of a set is pinned. The walker holds at most three destination sectors that it has not yet left (the issued tile's and the two queued tiles'), against four ways, so a lookup can always take a way in the end; a deeper tile queue or fewer ways would let the walker wait on a way that only its own held line occupies, which the tag pipeline model shows as a deadlock with one way (model check document, tag pipeline model). Note that the RTL does not stall a lookup that misses in a fully pinned set: it issues the fill, whose install finds no way and drops the line, and the lookup fetches again, which costs metadata reads but no data (design review, F-6).

A descriptor's own reads and writes of one tile meet when its two boxes share a tile. AXI does not order a write against a read that is still outstanding, and raster order would read source tiles that the descriptor has already written. The walker therefore decides during setup whether the boxes can share a tile. On one surface (same base, metadata base register, pitch and compressed flag) it compares the tile rectangles of the two boxes, which is exact because a valid box lies within its pitch. For any other pair of surfaces it computes the address of the first and last tile of each box and takes the boxes as sharing when the two ranges meet. When the boxes can share a tile, the walker walks the box like a memory move: in reverse raster order (last row first, each row from right to left) when the first destination tile lies at a higher address than the first source tile, and in raster order otherwise. Every source tile is then read before the descriptor writes it, and the code of a source tile is looked up before the code update of the same tile. For the same descriptors the write controller holds the sectors of each tile until every tile ahead of it in walk order has all its read beats. Tiles are handed to the pipes in turn and each pipe lands its bursts in order, so a count of landed tiles per pipe, compared with the count of results taken from the writing pipe, gives that condition without an address compare. A tile without a read burst (a cleared or reserved code) lands as soon as it reaches its pipe's queue. The pipe rotation and both counts run on across descriptors and restart only at reset, so they stay in step whatever the tile count of each descriptor. With one pipe the pipe's own order covers it. At each tile the source line is looked up before the destination line. The reverse walk also runs the metadata prefetch toward the sector before the current one. Descriptors whose boxes cannot share a tile take neither measure, also boxes on one surface whose rows interleave in memory, such as the two halves of a surface.

The fill, write-back and epoch protocol was model-checked in Murphi before its RTL was written (``doc/model_check.rst``).

Pipelines
---------

Decode
~~~~~~

A decode pipe reads one 32-byte staging word per cycle and keeps a window of two words with two more queued behind it. When a word enters the front of the window, the row length (5 to 33 bytes) that a header at each of its 32 byte positions would give is computed and registered. The pointer loop then selects the length at the current byte offset and adds it to the offset. The loop passes through one register, so scheduled skew cannot help it, and taking the length table out of it leaves a 32:1 select and a 6-bit add. A row of 33 bytes that starts at byte 31 costs one idle cycle, which can happen at most once in three rows. A row of up to 33 bytes that starts anywhere in the first word always lies inside the window. The alignment shifter and the unpack of the seven differences of each channel follow in the next stages. A cleared tile gives eight rows of zeros without a read and a raw tile passes its rows through.

Merge and encode
~~~~~~~~~~~~~~~~

Each pipe owns two ``fakeram7_64x256`` merge buffers and alternates them tile by tile, so that the encoder reads one while the merge writes the other. The macros are single-port without a write mask. An edge tile is therefore merged by read-modify-write: the old destination rows are written first, and each source row then reads the stored row, replaces the covered pixels and writes it back. An edge tile takes 24 cycles of its pipe against 8 for a full tile. The width analysis runs on the final rows as they are written, and the tile's code follows from the row lengths: 0 for a cleared tile of a compressed destination, the number of sectors up to 7, and 8 for a raw tile or an uncompressed destination. The encoder packs each row behind the previous one in a byte queue and sends a sector whenever 32 bytes are ready.

Write
~~~~~

AXI4 has no write interleaving, and at 2:1 each pipe produces half a beat a cycle, so every sector is written as its own one-beat burst. The write controller takes sectors from the pipes in turn, which keeps W at one beat a cycle. A tile is retired when its result has passed, and its code goes to the cache.

Throughput and latency
----------------------

Each pipe carries 32 bytes of pixels a cycle. Two pipes finish one 256-byte tile every 4 cycles, 64 bytes a cycle, or 68.3 GB/s at 1,066.7 MHz. A 2:1 tile is four sectors on R and four on W. Metadata adds one beat per 64 tiles on R for the source and one on W for the destination, since fully covered destination lines need no fill and a sector's dirty lines go out in one beat. A compressed-to-compressed copy needs 4 + 1/64 beats a tile on each channel, so its bound is 64 x 1.0667 / (1 + 1/256) = 68.0 GB/s. The goal of 67.0 GB/s leaves 1.5% for bubbles at line, sector and row changes.

The staging banks hold 128 beats per pipe, 256 in all, allocated by the beat. At one tile per 4 cycles and 4 beats a tile, a read latency of 160 cycles keeps 160 beats in flight, which fits. A raw source needs 8 beats a tile and runs at half the rate. With three pipes the four merge buffers could not give every pipe two, and the rate would be capped at two rows a cycle, so ``CODEC_PIPES`` = 3 is not built. A metadata hit reaches ``m_axi_arvalid`` within 6 cycles without contention.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - ``mclk``
     - 937.5 ps
     - 28 ps
     - 8 ps
     - the datapath, AXI and all 20 SRAMs
   * - ``hclk``
     - 4.0 ns, asynchronous to ``mclk``
     - 120 ps
     - 8 ps
     - AHB-Lite target, registers, interrupt, queue write side
   * - ``scan_clk``
     - 10 ns
     - 120 ps
     - 8 ps
     - both trees, in scan shift only

The two modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are high, a multiplexer at the root of each tree gives both trees ``scan_clk``, every clock gate is transparent and the reset ports drive the logic directly. Crossings between ``mclk`` and ``hclk`` use two-flop synchronizers, Gray-coded queue pointers and held data, and are bounded by a maximum delay of one ``mclk`` period.

Timing budgets
--------------

Timing is signed off at SS, 0.63 V and 100 C, with 5% on-chip variation on cells and nets, and hold is checked at FF as well. The SRAM views are typical only, so their delays are derated by 10%. The access time of every macro is 218 ps, or 240 ps at the slow corner with that derate, and their setup and hold are 50 ps (55 ps derated).

Two single-cycle paths start at a macro: the staging read into the decode alignment shifter and the tag read into the hit compare. With 240 ps of access, 28 ps of uncertainty and about 30 ps of flop setup, 640 ps remain for logic at the slow corner before derates. Every AXI port has 375 ps of outside delay, leaving about 530 ps inside the block, so AXI inputs reach a register through little logic and AXI outputs leave straight from registers. AHB ports have 2.0 ns of the 4.0 ns ``hclk`` period outside.

Skew schedule
~~~~~~~~~~~~~

Every SRAM clock pin gets a planned early offset, which gives the read paths time and covers the macro input hold without hold buffers. There are 28 such pins, because each staging bank has a read and a write clock. Each offset is planned at both corners, because it must cover the 55 ps macro hold at FF and give the read path its margin at SS. The tap is a buffer chain, which keeps about 0.58 of its SS delay at FF, while the wire-heavy register tree keeps about 0.66. An offset at FF therefore comes out near 0.8 of its SS value, as measured in the clock tree trial (runs/cts_trial.rst), and the FF column is planned from that ratio.

.. list-table:: Planned offsets (negative is early, relative to the nominal ``mclk`` latency)
   :header-rows: 1

   * - Sinks
     - Count
     - SS
     - FF
     - Reason
   * - staging ``rclk``
     - 8
     - -90 ps
     - -72 ps
     - staging read into the alignment window
   * - staging ``wclk``
     - 8
     - -60 ps
     - -48 ps
     - input hold of the R data written from registers
   * - tag ``clk``
     - 4
     - -90 ps
     - -72 ps
     - tag read into the hit compare
   * - data ``clk``
     - 4
     - -90 ps
     - -72 ps
     - line read into the code select
   * - merge ``clk``
     - 4
     - -90 ps
     - -72 ps
     - merge read into the packer and the edge merge

Every offset stays within 120 ps of the nominal latency and must land within 15 ps of its plan after routing. An early offset costs the macro's input paths the same time at setup. Those paths start at registers and have a full cycle, so they can give it. The pointer loop is a loop through one register and gets no offset. No late offset on the compare or loop capture registers is planned for the trial, and one is added only where the placed timing shows a need and the next stage has room. The tree builder ignores ``set_clock_latency`` on pins, so the scheduled sinks are taken off the register tree before clock tree synthesis and hung on a tap of the planned depth afterwards. Unscheduled ``mclk`` sinks see at most 350 ps of insertion delay and at most 80 ps of skew.

The register tree starts at the scan clock multiplexer and has one root buffer and an H-tree of ``BUFx16f`` levels down to the leaf buffers. Each clock gate of synthesis is copied until a copy drives at most one leaf cluster (24 registers within 45 um), and the copies drive their registers without buffers, so a gated register sees the same number of stages as a free one. The tree builder's own latency balancing is off, since it put up to five delay buffers ahead of most gates, and the clock tree stage pads the early branches toward a common arrival instead.

The ``hclk`` tree drives about 1,400 registers and is much shallower than the ``mclk`` tree. In ``shift`` both trees run on ``scan_clk``, so every path between them is timed as a path of one clock, and the shallow tree launched into ``mclk`` registers about 300 ps early for hold. A chain of ``BUFx6f`` buffers between the ``hclk`` multiplexer and the tree's root therefore brings the mean ``hclk`` depth to that of the ``mclk`` registers. The clock tree stage sizes the chain by measurement (12 stages in run 26). Functional crossings are bounded without clock latency and the AHB port budgets follow the tree, so ``func`` timing does not depend on the chain.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released through its own reset synchronizer of two ``DFFASRHQNx1`` flops. Each reset is also synchronized into the other domain, so a pulse shorter than a cycle of the other clock is still seen. That output is asserted asynchronously and passes two plain flops before any logic that stays live uses it, so that every register of the receiving domain sees the change on the same edge. Scan flops in ASAP7 have no asynchronous reset, so every other register takes a synchronous reset from its domain's synchronizer. The one exception is the AHB transfer state (``hreadyout``, ``hresp`` and the captured address phase), which takes ``hresetn`` straight from the port as a synchronous reset. The synchronizer output looks the same at the last edge before the release and the first edge after it, and only an address phase sampled after the release may be taken, so ``hresetn`` must be released synchronously to ``hclk`` and is timed as an AHB input. The minimum reset length of 16 ns is four ``hclk`` cycles: one for the capture, two for the plain flops in the slower domain, and one of margin.

The descriptor and completion queues are cleared on both sides by either reset and restart only when both domains are out of reset, so their Gray pointers never disagree. ``hresetn`` alone aborts the running descriptor on the ``mclk`` side, which finishes every issued tile and drains every AXI transaction before it goes idle, because the memory-side fabric is not reset with it. ``mresetn`` resets the memory-side fabric too, so the ``mclk`` side simply resets.

A doorbell that finds the descriptor queue full waits for a free entry, which the walker gives when it takes the next descriptor. The walker can complete a descriptor only into a free completion entry, which only a ``COMPLETION`` read on the same bus gives. The ``hclk`` side therefore counts the descriptors held from doorbell to completion read, and refuses a doorbell at nine (four waiting, one in the walker, four completions) instead of holding the bus.

Floorplan
---------

The outline is a 4:3 rectangle with its top-right quarter notched out for the memory-side fabric router. Utilization is the standard-cell and macro area of the scan-inserted netlist over the L-shaped core, 54% at the start. The first estimate of 6,000 um2 of cells and 12,781 um2 of macros gave a core of 34,780 um2 and a die of about 250 x 187 um. The trial netlist is much larger, and the outline follows from it:

.. list-table:: Outline from the frozen RTL, synthesized with every RTL register kept (run 26 floorplan stage)
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 128,329 cells
   * - cell area with scan flops (17,080.4 um2 and 1,948.8 um2 of scan growth) and macros (12,780.8 um2)
     - 31,810.0 um2
   * - core of the L
     - 59,240.1 um2
   * - die
     - 327.456 x 246.240 um
   * - notch
     - 163.728 x 123.120 um
   * - starting utilization
     - 53.7%

The core of the L is ``(W - 2m)(0.75W - 2m) - 0.1875 W^2`` for a die width ``W`` and a core margin ``m`` of 1.08 um, and the half width and half height are rounded to the placement grid. The outline above is the one that the frozen RTL gives, and it is fixed in the flow's floorplan settings. Up to run 26 the floorplan stage derived it from each netlist (``runs/die_size.rst``), which moved the notch edge by 0.864 um between runs and put it under the power grid's straps. The floorplan stage still reports the starting utilization of each netlist on the fixed outline. It is 54% rounded down to the placement grid. About 26,700 of the cells are flops (26,714 swapped for scan flops in run 26), which is the main reason for the difference from the first estimate. The netlists of run 07 (128,545 cells) and run 15 (128,422 cells, before synthesis kept every register) gave the same outline, and that of run 21 (127,947 cells) a die of 326.592 x 245.160 um.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - bottom right, under the R and AR pins
     - a 20 um band for the R registers and their fan-out, then the eight staging banks in a row, each pair holding bank b of both pipes, and the decode pipes below them
   * - around the inner corner
     - the four merge buffers, one pair 25 um below and left of the corner and one pair 25 um above it, with ``merge_ctrl`` in each pair's channel
   * - top left, along the W pins
     - the encode pipes and ``write_ctrl``
   * - left edge, lower three quarters
     - the metadata cache in a column, data macros against the edge and tag macros beside them, all pins on one 15 um channel
   * - left edge, top
     - ``ahb_regs`` and ``desc_queue``, beside the AHB-Lite pins above the metadata column
   * - bottom left
     - ``read_ctrl``, the walker and the cache logic that does not fit in the channel

The AXI read channels sit on the notch's horizontal inner edge and the write channels on its vertical inner edge, facing the router. AHB-Lite, the interrupt, ``hclk``, ``hresetn`` and the scan ports sit on the left edge, above the metadata column. ``mclk`` sits on the notch's horizontal edge next to the inner corner, near the centroid of the L. Macro pins are all on one side edge on M4, so macros are placed N, FN, S or FS only and face the logic they serve. Each pin is a small square inside the macro's obstruction and can only be reached along its own M4 track, so every macro is moved by less than one M4 pitch to put its pins on the tracks.

The macros block M1 to M4, so across a row of macros M6 is the only horizontal layer. A first arrangement with the metadata ways in a row along the bottom edge, the staging row right under the notch edge and the merge pairs at the corner did not route: its first global route overflowed by 4,484 tracks, 3,498 of them on M6 over those rows, and the rerouting rounds detoured nets by up to 50 um (``runs/16_route.rst``). The arrangement above was chosen by the same first global route (``runs/18_floorplan.rst``): 951 tracks of overflow, a global route in 8 minutes without overflow, and -176.7 ps of setup on its parasitics against -929.5 ps before. The metadata column keeps the cache logic on the vertical layers along its channel, the band under the notch edge gives the R fan-out every layer, the slice order puts each 64-bit slice of a read beat straight above the pair of banks that takes it, and the merge pairs stand back from the corner to leave a passage from the decode pipes to their channels.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh whose straps are the block's supply pins. Each SRAM is taken as drawing 1.5 mW at full rate for IR analysis, on top of the power that the kit's Liberty already gives its clock pin, and the static drop must stay within 3% per rail.

Scan and clock gating
---------------------

Full scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement. Each chain holds registers of one clock tree only. The longest chain sets the shift time, so it must stay within 5% of the mean length, which is the number of scan flops over 16 (run 26: 1,689 flops against a mean of 1,669.6, 1.2% over). The ``hclk`` chain is short by design, because the ``hclk`` tree has fewer registers than a mean chain, and a short chain has no lower limit. ASAP7's scan flop ``SDFHx*`` has only an inverted output and no reset, so flops are swapped by a script after the floorplan and stitched by location after global placement, and the chains invert. Once the clock tree is built, each chain is stitched again over the same flops, leaf group by leaf group in 10 ps bands of falling clock arrival and by nearest neighbour within a band, so that a scan input is not captured much later than its source is launched, and the remaining long hops are buffered. The reset synchronizers and the first stage of every data synchronizer are kept off the chains. Synthesis inserts clock gates (``ICGx1_ASAP7_75t_R``) for register enables, and the clock tree stage resizes each gate to ``ICGx5_ASAP7_75t_SL`` and copies it for each leaf cluster that it drives. Every gate and copy has ``scan_en`` on its test enable, so the gates are open during shift and follow their enables whenever ``scan_en`` is low, as the registers of the RTL do. In ``shift`` the SRAM chip enables are held low by ``scan_en``.

Test plan
---------

The testbench is self-checking and written from the interface specification. Its reference model computes every destination tile and code from the memory image, and its AXI checker holds the engine to the protocol, to the order of descriptors and to the addresses that a descriptor may access. The AXI memory model returns read data after a random latency and in any order between IDs, and answers DECERR above its mapped end. Each entry of the bench's plusargs is one run, which ends in ``BENCH PASS`` or ``BENCH FAIL``.

The table maps each required test to the run or check that performs it. The results are those of the release run of release 1.0 (``runs/34_release.rst``): the bench group of the sign-off command in ``make signoff`` at commit c471a3e (16 of 16 items passed), and the project's own checks in the same ``make signoff``.

.. list-table:: Required tests
   :header-rows: 1

   * - Test
     - Run or check
     - How
     - Result
   * - ``hresetn`` alone in mid-traffic
     - ``reset_h``
     - three compressed descriptors queued with every AXI channel at 70 to 80% ready, reset for 16 ns at a random point after the 30th write response. Every tile must then hold its old or its new data with the matching code, and the next copy is checked in full
     - pass
   * - ``mresetn`` alone in mid-traffic
     - ``reset_m``
     - as for ``hresetn``, then once more with ``mresetn`` falling in the same time step as a rising ``mclk`` edge. The AXI valid outputs, ``rready`` and ``bready`` must be low from the first ``mclk`` edge after the fall, and an edge at the time of the fall does not count, because the port registers still take the old reset on it. The AXI checker therefore samples ``mresetn`` as it was before each edge
     - pass. The checker before commit 3193d98 sampled ``mresetn`` after the edge and reported ``rready`` and ``bready`` in reset on this pulse
   * - both resets together in mid-traffic
     - ``reset_both``
     - as for ``mresetn`` alone, the second pulse also falling on a rising ``mclk`` edge
     - pass
   * - an access in the first ``hclk`` cycle after ``hresetn`` ends
     - ``reset_h``
     - a ``CTRL`` write is driven as the reset rises and read back after every pulse. With ``test_mode`` high the first access may take no more wait states than later ones
     - pass
   * - an access in the first ``hclk`` cycle after ``mresetn`` ends
     - ``reset_m``
     - a doorbell driven as the reset rises must get ERROR and set ``ERROR`` when ``BUSY`` was set, and the ``CTRL`` write and read behind it must complete
     - pass
   * - each reset alone at its minimum length
     - ``reset_h``, ``reset_m``
     - every pulse of these runs lasts exactly 16 ns
     - pass
   * - both resets together at the minimum length
     - ``reset_both``, and the power-up of ``reset_h`` and ``reset_m``
     - every pulse lasts exactly 16 ns
     - pass
   * - resets from a random start state
     - ``reset_h``, ``reset_m``, ``reset_both``
     - registers and memories start random (``+verilator+rand+reset+2``, seeds 8, 9 and 10) and both resets are applied for exactly 16 ns before any traffic
     - pass
   * - each reset in each cycle of a transfer between the clocks
     - ``reset_h``, ``reset_m``, ``reset_both``
     - two crossings are timed at the ports on one descriptor: from the ``hclk`` edge that takes the doorbell to the first read address (23.4 to 23.9 ns), and from the last write response to ``irq`` (11.8 to 14.8 ns). Each run measures both windows, extends each by one ``hclk`` cycle and starts a reset in steps of 0.91 ns across it, shorter than an ``mclk`` cycle, which gives 31 or 32 and 18 to 22 reset points per run (commit 3193d98)
     - pass
   * - ``hreadyout`` high from the first ``hclk`` edge of a reset, from a random start
     - ``reset_both``
     - power-up from a random start (Verilator start-state seed 17, which left ``hreadyout`` low under reset before the transfer state had a reset), both resets for 16 ns with the manager idle, ``hreadyout`` sampled at every ``hclk`` edge from the first one after the fall
     - pass at commit e146ac8; fails on the RTL of 63c7f82
   * - transfers presented during ``hresetn`` alone
     - ``reset_h``
     - ``hresetn`` alone for 16 to 24 ns, released right after an ``hclk`` edge, with a ``CTRL`` write, a ``SRC_BASE`` write and an ``ID`` read presented back to back from the first cycles of the reset. None may get a wait state or have an effect, and a transfer in the first cycle after the release is performed
     - pass at commit e146ac8; fails on the RTL of 63c7f82
   * - ``mresetn`` alone across a doorbell
     - ``reset_m``
     - ``mresetn`` alone falls at 80 times, 250 ps apart, from 8 ns before the ``hclk`` edge that samples a doorbell's address phase to 12 ns after it, and is released right after an ``mclk`` edge. A refused doorbell must set ``REFUSED`` and ``ERROR``, and an accepted one ``ERROR`` unless its descriptor completes
     - pass at commit ec92bef (16 refused, 64 accepted and reported); fails on the RTL of 6cd10c0 at the 16 fall times of the ``hclk`` cycle before that edge
   * - ten doorbells without a ``COMPLETION`` read
     - ``registers``
     - ten valid doorbells for boxes of one or two tiles; the tenth must end its wait states (a watchdog of 4,000 ``hclk`` cycles) with ERROR and ``REFUSED``, and the nine others complete correctly once ``COMPLETION`` is read
     - pass at commit e146ac8; fails on the RTL of 63c7f82
   * - copies on one surface between boxes that share tiles
     - ``edges``
     - boxes that share edge tiles and no pixel along x and y, the destination before and after the source, and overlapping boxes one tile apart each way, with read data taken at acceptance and at the returned beat and 20 to 400 cycles of read latency; every pixel outside the overlap, the status and the codes are checked
     - pass at commit e146ac8; fails on the RTL of 63c7f82
   * - copy rate of at least 67.0 GB/s (``FIGURE copy_gbps``)
     - ``workload``
     - 64x16 tiles of 2:1 data between compressed surfaces, 100 to 160 cycles of read latency, no back-pressure
     - pass, 67.66 GB/s
   * - metadata hit to ``m_axi_arvalid`` within 6 cycles without contention
     - ``hit_latency``
     - single rows with a line change after 1 to 8 tiles, four rows of one sector each and a column of one tile per line, compressed source and raw destination, 20 to 40 cycles of read latency. No port shows the hit, so the run checks the port count from the previous tile read, at most 10 cycles (interface specification, Metadata hit latency)
     - pass, 28 line changes timed at 4 to 8 cycles; with a bound of 6 the same run failed on 7 of 28
   * - metadata read only in sectors that hold a code of the box
     - ``metadata``, and the AXI checker in every run
     - in ``metadata`` the codes of the source, and then of the destination, end exactly at the memory's mapped end, for a whole surface and for its last rows with edge tiles. In every run each fill and write-back must fall in a sector of a queued box
     - pass
   * - no control output unknown after reset, in a four-state simulation
     - ``make check-reset-x`` (Icarus)
     - both resets from an unknown state, in the RTL and in a generic Yosys netlist, with ``hreadyout`` and the AXI valid outputs also checked during reset; failing cases ``make check-bad-reset``
     - pass at commit 91330c3 (run 34's check was of the RTL alone); fails on the RTL of 63c7f82, in the netlist run
   * - scan shift through every chain of the final netlist
     - ``make check-scan``
     - needs a routed database, run in ``make signoff``
     - pass on the run 34 (release 1.0) final netlist: 16 chains of 1,383 to 1,705 flops shifted, longest 1.2% over the mean

The ``hit_latency`` run, the surface-end cases of ``metadata`` and the footprint check of the AXI checker are new. The reset runs were extended: the sweeps used to start one ``hclk`` cycle after the doorbell and cover 4.3 ns, and 12.7 ns after the last write response, and ``reset_h`` and ``reset_m`` now also start from random state. A reset alone is not applied at power-up, because the interface specification leaves the other domain undefined until its own reset, so every pulse of one reset alone follows the random start and the reset of both. The descriptor queue's read pointer crosses back to ``hclk`` inside the descriptor window. The completion queue's read pointer, which crosses to ``mclk`` after a read of ``COMPLETION``, is not swept.
