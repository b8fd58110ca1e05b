Kaituna-TCE interface
=====================

Kaituna-TCE copies a box of 32-bit pixels from a source surface to a destination surface in memory, keeping either surface lossless-compressed. Software writes a descriptor into the configuration registers over AHB-Lite and rings the doorbell. The engine reads the source tiles and their metadata over its AXI4 manager port, decodes, merges partly covered destination tiles, encodes, and writes the destination tiles and metadata back. A completion with a status is queued for every descriptor, and the interrupt reports it.

Surfaces
--------

A tile is 8x8 pixels of 32 bits, stored as eight rows of 32 bytes (256 bytes). Pixel ``p`` of a row occupies row bytes ``4p`` to ``4p+3``, and channel ``c`` of that pixel is byte ``4p+c``. Tiles are stored in raster order, so tile ``(tx, ty)`` of a surface lies at byte address ``base + 256 * (ty * pitch + tx)``, where the pitch is given in tiles. Every tile keeps its own 256-byte slot whether it is compressed or not. A surface, its metadata and every tile of a box lie below the top of the 40-bit address space and never wrap past it. Sector ``k`` of a tile (0 to 7) is the 32 bytes at tile address ``+ 32k``.

A compressed surface has a metadata surface with a 4-bit code per tile, also in raster order. With the linear tile index ``L = ty * pitch + tx``, the code of tile ``L`` is the low nibble of byte ``meta + L/2`` for even ``L`` and the high nibble for odd ``L``. A 64-bit metadata line holds the codes of 16 consecutive tiles, and a 32-byte metadata sector those of 64.

.. list-table:: Tile codes
   :header-rows: 1

   * - Code
     - Meaning
     - Sectors stored
   * - 0
     - cleared tile, every pixel is zero
     - none
   * - 1 to 7
     - compressed tile
     - that many
   * - 8
     - raw tile, rows as stored
     - 8
   * - 9 to 15
     - reserved, decoded as an error
     - none

An uncompressed surface has no metadata. Every tile of it is raw and its metadata base register is ignored.

Row format
~~~~~~~~~~

A compressed row starts with a header byte that gives one width code per channel: bits 1:0 for channel 0, 3:2 for channel 1, 5:4 for channel 2 and 7:6 for channel 3. Width codes 0, 1, 2 and 3 stand for differences of 0, 2, 4 and 8 bits. The four bytes of pixel 0 follow, channel 0 first, as the base. Then, for each channel in turn, the seven differences ``(pixel[i].c - pixel[0].c) mod 256`` of pixels 1 to 7 follow as two's complement numbers of the channel's width. They are packed from the least significant bit of the first payload byte upwards, channel after channel without gaps, and the payload is padded with zero bits to a whole byte. A row is therefore ``5 + ceil(7 * (w0 + w1 + w2 + w3) / 8)`` bytes long, from 5 to 33.

The encoder gives each channel of each row the smallest width that holds all seven differences: 0 bits when they are all zero, 2 bits when they all lie in -2 to 1, 4 bits in -8 to 7, and 8 bits otherwise. Eight bits hold any difference modulo 256, so every row can be coded and decoding is exact.

A compressed tile is its eight rows back to back from byte 0 of sector 0, padded with zero bytes to a whole sector. Its code is the number of sectors. A destination tile whose 64 pixels are all zero is written as a cleared tile (code 0, no sectors). A tile that would need more than 7 sectors is written raw (code 8). A compressed tile whose rows run past the end of its sectors is a decode error.

Ports
-----

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF. Port budgets count from the mean clock arrival at the port registers. Every AXI and AHB output, and ``irq``, is driven straight from a register.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mclk``
     - in
     - memory-side clock, 1,066.7 MHz (0.9375 ns)
   * - ``mresetn``
     - in
     - memory-side reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - configuration clock, 250 MHz, asynchronous to ``mclk``
   * - ``hresetn``
     - in
     - configuration reset, active low, asynchronous assertion
   * - ``scan_clk``
     - in
     - scan shift clock, 100 MHz, used only when ``test_mode`` is high
   * - ``test_mode``
     - in
     - selects ``scan_clk`` for both clock trees and passes the reset ports straight to the logic
   * - ``scan_en``
     - in
     - scan shift enable, which also makes every clock gate transparent and holds every SRAM chip enable low
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - the 16 scan chains

.. list-table:: AXI4 manager (``mclk``, 375 ps input and output delay)
   :header-rows: 1

   * - Channel
     - Ports
     - Use
   * - read address
     - ``m_axi_arvalid``, ``arready``, ``arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arcache[3:0]``, ``arprot[2:0]``
     - tile reads (ID = pipe number) and metadata fills (ID 8)
   * - read data
     - ``m_axi_rvalid``, ``rready``, ``rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``
     - 32-byte beats
   * - write address
     - ``m_axi_awvalid``, ``awready``, ``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awcache[3:0]``, ``awprot[2:0]``
     - tile sectors (ID 0) and metadata write-back (ID 1)
   * - write data
     - ``m_axi_wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``
     - one beat per burst
   * - write response
     - ``m_axi_bvalid``, ``bready``, ``bid[3:0]``, ``bresp[1:0]``
     -

A tile read is one INCR burst of one 32-byte beat per sector (``arsize`` 5, ``arlen`` = sectors - 1). An edge tile reads its old destination first and then its source. A cleared tile is not read. A metadata fill reads the aligned 32-byte sector in one beat. Every data sector is written as its own one-beat burst with every strobe set, and a metadata write-back is one beat with the strobes of the dirty 8-byte lines. ``arcache`` and ``awcache`` are 0011 and ``arprot`` and ``awprot`` are 000. Read beats of different IDs may arrive interleaved and in any order. Beats of one ID must arrive in order.

.. list-table:: AHB-Lite target (``hclk``, 2.0 ns input and output delay)
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - address and data phase
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - response
   * - ``irq``
     - out
     - level interrupt, active high

Registers
---------

Registers are 32 bits wide and take word accesses only. A transfer with ``hsize`` other than 2 gets an ERROR response and has no effect. Addresses not listed read as zero and ignore writes. Writes to read-only registers are ignored. Bits outside the listed fields read as zero and are ignored by writes and by the descriptor. A read whose address phase follows a write to the same register returns the written value.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54434501
     - block identity and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``DONE_IE``, [1] ``ERROR_IE``
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] ``BUSY``, [1] ``ENGINE_RESET``, [2] ``DRAINING``, [5:3] ``QUEUE_LEVEL``, [6] ``QUEUE_FULL``, [7] ``CPL_VALID``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``DONE``, [1] ``ERROR``, [2] ``REFUSED``
   * - 0x010
     - ``SRC_BASE``
     - RW
     - 0
     - source tile address bits 39:8
   * - 0x014
     - ``SRC_META``
     - RW
     - 0
     - source metadata address bits 39:8
   * - 0x018
     - ``SRC_PITCH``
     - RW
     - 0
     - [15:0] source pitch in tiles
   * - 0x01C
     - ``SRC_ORIGIN``
     - RW
     - 0
     - [15:0] x, [31:16] y of the box on the source, in pixels
   * - 0x020
     - ``DST_BASE``
     - RW
     - 0
     - destination tile address bits 39:8
   * - 0x024
     - ``DST_META``
     - RW
     - 0
     - destination metadata address bits 39:8
   * - 0x028
     - ``DST_PITCH``
     - RW
     - 0
     - [15:0] destination pitch in tiles
   * - 0x02C
     - ``DST_ORIGIN``
     - RW
     - 0
     - [15:0] x, [31:16] y of the box on the destination, in pixels
   * - 0x030
     - ``EXTENT``
     - RW
     - 0
     - [15:0] width, [31:16] height of the box, in pixels
   * - 0x034
     - ``FORMAT``
     - RW
     - 0
     - [0] ``SRC_COMPRESSED``, [1] ``DST_COMPRESSED``, [15:8] ``TAG``
   * - 0x038
     - ``DOORBELL``
     - WO
     -
     - a write of any value queues the descriptor, and a read returns zero
   * - 0x03C
     - ``COMPLETION``
     - RO
     - 0
     - [7:0] tag, [8] ``TILE_ERROR``, [9] ``META_ERROR``, [10] ``WRITE_ERROR``, [11] ``ABORTED``, [31] ``VALID``

``BUSY`` is set while a descriptor is queued or running, and stays set for two ``hclk`` cycles after both have ended. It is also set while ``DRAINING`` is set. ``QUEUE_LEVEL`` counts the descriptors waiting (0 to 4), and ``QUEUE_FULL`` is set when ``QUEUE_LEVEL`` is 4. ``COMPLETION`` shows the completion at the head of the completion queue, and reading it while ``VALID`` is set removes that completion. ``ABORTED`` reads 0, because an aborted descriptor queues no completion. ``DONE``, and ``ERROR`` for a nonzero status, are set when a completion reaches the head of the queue, so the status of a second completion is seen only after the first has been read. ``irq`` is ``(DONE and DONE_IE) or (ERROR and ERROR_IE)``, taken from a register that changes at the same ``hclk`` edge as those bits.

To service the interrupt, software clears ``DONE`` and ``ERROR`` first and then reads ``COMPLETION`` until ``VALID`` is clear. In the opposite order, a completion that reaches the head after the last read and before the clear leaves ``DONE`` clear with a completion queued.

Descriptors
-----------

A write to ``DOORBELL`` takes a copy of registers 0x010 to 0x034 as one descriptor. The registers may be rewritten as soon as the doorbell write completes. Exactly one of these outcomes applies, in this order:

.. list-table:: Doorbell outcome
   :header-rows: 1

   * - Condition
     - Response
     - Effect
   * - ``ENGINE_RESET`` or ``DRAINING`` is set
     - ERROR
     - ``REFUSED`` and ``ERROR`` set, nothing queued
   * - the descriptor is invalid
     - ERROR
     - ``REFUSED`` and ``ERROR`` set, nothing queued
   * - nine descriptors are held: four waiting, one in the engine and four completions not yet read
     - ERROR
     - ``REFUSED`` and ``ERROR`` set, nothing queued
   * - four descriptors are waiting
     - wait states until one leaves the queue
     - then queued
   * - otherwise
     - OKAY
     - queued

A descriptor is invalid when the width or the height is zero, when either pitch is zero, when the source and destination origins lie at different offsets inside their tiles (``src_x mod 8`` differs from ``dst_x mod 8``, or ``src_y mod 8`` from ``dst_y mod 8``), when the box crosses the right edge of either surface (``(x + width - 1) / 8`` is not below the pitch), or when ``x + width`` or ``y + height`` exceeds 65,536.

A descriptor is held from its doorbell until its completion has been read from ``COMPLETION``, and a reset of either side releases every held descriptor. A tenth descriptor could be queued only after a completion read on the same bus, so its doorbell is refused instead of waiting.

The engine runs one descriptor at a time, in the order of the doorbells. A descriptor completes when every write response of its tiles has returned and every metadata line that it changed has been written back. The next descriptor issues no read before that. Each descriptor then queues a completion with its tag and status, and sets ``DONE``, and ``ERROR`` as well when the status is not zero. The completion queue holds four entries. When it is full, the engine waits before it completes the next descriptor.

Tiles are processed in raster order of the destination box, except when the two boxes can share a tile. On one surface (same base, metadata base register, pitch and compressed flag) they can share a tile when their tile rectangles intersect, that is when the tile columns ``x / 8`` to ``(x + width - 1) / 8`` of the two boxes overlap and so do their tile rows. Note that the metadata base registers are compared for uncompressed surfaces too, although the copy ignores them otherwise. For any other pair of surfaces a shared tile is assumed when the tile address ranges of the two boxes meet. The range of a box runs from the address of its first tile (top left) to that of its last tile (bottom right), and two ranges meet when the first tile of each lies at or below the last tile of the other. The tiles of such a descriptor are processed in reverse raster order (last row first, each row from right to left) when the first destination tile lies at a higher address than the first source tile, and in raster order otherwise. On one surface this order reads every source tile before the descriptor writes it. For such a descriptor no sector of a tile is written (``m_axi_awvalid`` high) before every read of the tiles ahead of it in that order has returned its last beat. Boxes on one surface that share no tile are processed in raster order without this wait, also when their rows interleave in memory.

A destination tile that the box covers completely is replaced. A tile that the box covers in part (an edge tile) is read, merged and written again, and its pixels outside the box keep their values. Tiles outside the box, and their codes, are never changed.

Addresses
~~~~~~~~~

A descriptor accesses memory only at these addresses:

- the sectors that the code of each source tile of the box gives (none for a cleared tile),
- for an edge tile, the sectors that the code of the old destination tile gives,
- the sectors written for each destination tile of the box,
- on a compressed surface, the aligned 32-byte metadata sectors that hold the code of at least one tile of the box, each read whole,
- on a compressed destination, the 8-byte metadata lines of those sectors that hold a code written by the descriptor, with their byte strobes.

Metadata is therefore read in whole sectors. A surface whose codes end inside a sector needs that sector mapped to its end, and nothing beyond it. A surface may end at the end of a mapped range without any access getting a decode error.

Errors
~~~~~~

.. list-table:: Errors inside a descriptor
   :header-rows: 1

   * - Cause
     - Effect on the tile
     - Status bit
   * - SLVERR or DECERR on a tile read, reserved code, decode error
     - the tile is not written and keeps its code
     - ``TILE_ERROR``
   * - SLVERR or DECERR on a metadata fill
     - nothing is installed, the lookup fails
     - ``META_ERROR``
   * - error response on a metadata write-back
     -
     - ``META_ERROR``
   * - error response on a tile write
     -
     - ``WRITE_ERROR``

The walk stops when the engine sees the error. It sees a tile error once the failing tile has passed its decode and encode pipes, and a metadata or write error when the response arrives. No tile is issued after that, and every tile issued before is finished, so tiles that follow the failing one in processing order (Descriptors) may still be read and written. A finished tile is written and its code is written back, except a tile with an error of its own (first row of the table), which is not written and keeps its code. A tile whose code lookup failed is not issued, so it is neither read nor written and keeps its code. The descriptor then completes with its status. Memory holds, for every tile of the box, either the old tile with its old code or the new tile with its new code, except tiles and lines whose writes got an error response. The one further exception follows a failed metadata fill. A destination line that the box covers completely is allocated without a fill, and if it still has codes that were never set when a fill fails, the line is not written back, because its missing codes cannot be read from memory any more. Tiles of that line that were already written then hold new data under their old codes, and ``META_ERROR`` reports the descriptor.

Concurrent access
~~~~~~~~~~~~~~~~~

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - source and destination boxes on one surface (same base, metadata base register, pitch and compressed flag) share tiles
     - pixels inside the overlap of the two boxes are undefined, all others are copied correctly with the status of any other copy, also in tiles that the two boxes share without sharing a pixel
   * - source and destination surfaces share memory without being one surface
     - the pixels and codes of the destination box are undefined, and the completion may report ``TILE_ERROR``
   * - two descriptors of this engine share a tile or a metadata line
     - fully ordered, the second sees the first's result
   * - metadata changed in memory by software or another engine between two descriptors
     - the second descriptor reads the new codes
   * - the metadata of either surface overlaps tiles that the descriptor reads or writes, or the metadata of the other surface
     - not allowed, except that a source and a destination on one surface share their metadata
   * - descriptors on different engines at the same time write tiles whose codes share a 64-bit metadata line
     - not allowed, since each engine writes back whole lines
   * - a surface read by this engine while another engine writes it
     - undefined
   * - a doorbell while a descriptor runs
     - queued behind it
   * - ``COMPLETION`` read with an empty queue
     - reads zero, nothing changes

To divide one destination between engines that run at the same time, give each engine a region that starts and ends at a multiple of 16 tiles in linear tile order. Whole tile rows qualify when the pitch is a multiple of 16 tiles.

Resets
------

``mresetn`` and ``hresetn`` are asserted asynchronously and released synchronously. Each is synchronized into both clock domains. Either reset must stay low for at least 16 ns, which is four ``hclk`` cycles. This covers the capture flop, the two synchronizer flops that follow it in the other domain, and one cycle of margin.

.. list-table:: Reset outcomes
   :header-rows: 1

   * - Reset
     - Configuration side
     - Memory side
   * - ``hresetn`` alone
     - registers, interrupt, descriptor queue and completion queue cleared
     - the running descriptor is aborted. No new tile is issued, every tile already issued is finished and its code written back, every AXI transaction completes, then the engine is idle. No completion is reported.
   * - ``mresetn`` alone
     - ``ENGINE_RESET`` reads 1 until the memory side is out of reset and the queues have restarted. Queued descriptors and completions are lost. If ``BUSY`` was set, ``ERROR`` is set.
     - reset with the memory-side fabric, AXI valid outputs low
   * - both
     - reset
     - reset

After either reset the queues restart only once both domains are out of reset, and ``ENGINE_RESET`` reads 1 until then, also for a few ``hclk`` cycles after ``hresetn`` alone. ``hresetn`` must be released synchronously to ``hclk``, with the input timing of the AHB-Lite inputs, because the AHB-Lite port samples it directly. From the first ``hclk`` edge that samples ``hresetn`` low, ``hreadyout`` is high and ``hresp`` is OKAY, except that an ERROR response in its first cycle at that edge gets its second cycle. A transfer in its data phase at that edge is dropped, and a transfer whose address phase is sampled while ``hresetn`` is low completes without wait states and has no effect (a read returns zero). An address phase sampled at the first ``hclk`` edge after ``hresetn`` rises is taken, and its data phase is held until the configuration side is released, one wait state more than the same access at any other time. From the first ``mclk`` edge after ``mresetn`` falls until the memory side is released, every AXI valid output and ``rready`` and ``bready`` are low, since each comes from a register with a synchronous reset.

A doorbell gets ERROR while ``ENGINE_RESET`` or ``DRAINING`` is set, also one that is in wait states when ``ENGINE_RESET`` is set. ``ENGINE_RESET`` is set at the second ``hclk`` edge after ``mresetn`` falls, or at the third when the fall is too close to the first edge to be resolved, so at most 12 ns after the fall. A doorbell performed before then gets OKAY, and its descriptor is lost with the queue. ``ERROR`` is then set as for any descriptor lost while ``BUSY`` was set, also for a doorbell performed at the very edge at which ``ENGINE_RESET`` is set.

With ``test_mode`` high the reset ports reach the logic without synchronizers. A reset then acts from the next clock edge and must stay low for at least five ``scan_clk`` cycles, and ``hresetn`` is released synchronously to ``scan_clk``, which covers the five flops through which the queue clear reaches the other clock domain and returns. With ``test_mode`` high and ``scan_en`` low only register accesses and resets are specified, and the doorbell must not be written, so no descriptor runs on ``scan_clk``. An access in the first cycle after ``hresetn`` rises takes no more wait states than any other access.

Throughput
----------

Each codec pipe decodes and encodes one row of 32 bytes per cycle. With two pipes, the built configuration, a tile takes four cycles, 68.3 GB/s of pixels at 1,066.7 MHz. A 2:1 compressed tile takes four beats on the read channel and four on the write channel, plus 1/64 of a beat of metadata each, which bounds a compressed-to-compressed copy at 68.0 GB/s. The throughput goal is 67.0 GB/s for a box whose origin and width are multiples of 64 tiles, at least 64x16 tiles, with 2:1 data on both surfaces, 100 to 160 cycles of read latency and no back-pressure on W, whether the two boxes lie on two surfaces or on one. The goal applies to the steady state. Each copy is timed over the 768 tiles written between the handshake of the write address of the last sector of the 128th tile and that of the 896th, which leaves out the pipeline fill and drain at the ends of the box. The workload run copies a box of 64x16 tiles between two surfaces, and then three times in each direction between the two halves of one surface with a pitch of 128 tiles, and ``FIGURE copy_gbps`` is the lowest of these seven rates.

A copy between boxes that share tiles on one surface misses the goal at some latencies, because each tile write waits for the reads of the tiles ahead of it (Descriptors). The workload run also times two such copies of 128x16 tiles on a surface with a pitch of 192 tiles, with the boxes 64 tiles apart, one in each direction (``FIGURE shared_copy_gbps``, the lower of the two). In the workload run at seed 11 and at seeds 101 to 120 on the RTL of commit 0dfd5e4, these copies ran at 62.8 to 67.9 GB/s, and 4 of the 42 fell below 67.0 GB/s, the lowest by 4.2 GB/s.

The other rates are bounds from the sizes of the design, not goals, and no run measures them. A raw surface takes eight beats a tile on its channel, which bounds a copy from a raw source or to a raw destination at 34.1 GB/s. An edge tile takes 24 cycles of its pipe instead of 8, because its old rows are written into the single-port merge buffer first and every merged row then takes a read and a write. A run of edge tiles is therefore bounded at 12 cycles a tile with two pipes, 22.8 GB/s.

With one pipe a tile takes eight cycles of the pipe, which bounds any copy at 34.1 GB/s. A raw source is bounded lower, because the pipe's 128 beats of staging must cover the read latency. At 160 cycles of latency it reads at most 128 beats in 160 cycles, 27.3 GB/s.

Metadata hit latency
~~~~~~~~~~~~~~~~~~~~

A tile whose source code is already in the metadata cache is read without waiting for memory. The count starts in the ``mclk`` cycle in which the cache's tag check finds the line that holds the tile's source code (the hit). It ends at the first edge at which ``m_axi_arvalid`` is high with that tile's read. The count is at most 6 ``mclk`` cycles, and the design takes exactly 6:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - tag check finds the line (hit)
   * - 1
     - response to the tile walker
   * - 2
     - walker takes the line's codes
   * - 3
     - tile leaves the walker's tile queue
   * - 4
     - tile presented to the read control and taken
   * - 5
     - staging room reserved, read granted the address channel
   * - 6
     - ``m_axi_arvalid`` high

No port shows the hit, so the testbench checks the bound as the ports show it (below). The 6 cycles were measured once on a build of the testbench that also read the cache's response to the walker (``u_meta_cache.ml_rsp_valid``, registered in the cycle of the tag check): 70 source line changes in ``test=hit_latency`` took 6 cycles each, and 9 more were held by full staging banks.

The bound applies without contention, which means all of the following:

- ``m_axi_arready`` has been high whenever ``m_axi_arvalid`` was, from the previous tile read on,
- no metadata read (ID 8) is accepted between the previous tile read and this one, and no fill has returned (an R beat with ID 8) in the count or in the 24 cycles before it, which covers the install of its four lines,
- the destination is uncompressed, so that no code update or write-back uses the cache,
- at most 16 tiles of the descriptor have been read and not yet written, so that the staging banks have room for the tile whatever the codes.

Seen at the ports
^^^^^^^^^^^^^^^^^

Between two tile reads of one descriptor at a change of source line, the count from the acceptance of the first read (``m_axi_arvalid`` and ``m_axi_arready`` high, ID 0 or 1) to ``m_axi_arvalid`` of the next is the hit's 6 cycles plus the cycles from that acceptance to the hit. The walker requests the next line's lookup no later than the cycle in which the previous read is accepted, and a lookup reaches its hit four cycles after the cache takes the request, so the ports show at most 10 cycles without contention. ``test=hit_latency`` checks this bound on every timed line change and prints the longest as ``FIGURE line_change_ar_cycles``.
