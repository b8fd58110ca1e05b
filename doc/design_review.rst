Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later from the requirements and the plan alone. Each finding below gives the failing case, its severity, the fix now in the design or the reason for none, and the bench run, model-check run or flow run that covers it. Bench runs are named by their plusargs (``test=NAME``). Whether each covering run passes on the current design is recorded in the run records (``runs/``) and in ``signoff/pending``, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the channel minimum as base and seven deltas, one of eight pixels is implied, so the channel 9, 1, 1, 1, 1, 1, 1, 1 decodes pixel 0 as 1.
     - high
     - Pixel 0 is the base and the seven differences modulo 256 follow as two's complement numbers of 0, 2, 4 or 8 bits. Rows stay 5 to 33 bytes.
     - ``test=model`` (round trip with the minimum and maximum at every pixel position and wrap-around differences), ``test=formats``
   * - DR-2
     - A source line miss at the start of each tile row waits a whole memory latency before the first data read, and a destination line touched first by the write side can deadlock behind full staging.
     - high
     - The walker looks up both codes for every tile, holds the current line of each surface, prefetches the next sector of both, and metadata fills return straight into the cache without staging space.
     - ``test=workload`` at 100 to 160 cycles of latency, ``test=backpressure`` with W back-pressure and full staging
   * - DR-3
     - Per-tile write bursts let W carry one pipe at a time, 34 to 45 GB/s.
     - high
     - Every sector is a one-beat burst, taken from the pipes in turn.
     - ``test=workload`` (``FIGURE copy_gbps``), the bench's AXI checker (one-beat bursts, no W beat waiting inside a burst)
   * - DR-4
     - Clean lines of a surface survive a copy, its codes change in memory, and the next copy hits the stale code. An edge tile written by one descriptor can be read by the next before its B response.
     - high
     - A new cache epoch for every descriptor, and no read of the next descriptor before the previous one completes.
     - ``test=metadata``, the AXI checker's ordering assertion
   * - DR-5
     - With each queue side reset only by its own reset, ``mresetn`` alone re-runs finished descriptors and ``hresetn`` alone shows phantom entries. A short ``mresetn`` is never seen by ``hclk``.
     - high
     - Each reset is synchronized into both domains with asynchronous assertion. Both queue sides are cleared by either reset and restart together. ``hresetn`` alone aborts and drains the memory side. Doorbells get ERROR meanwhile.
     - ``test=reset_h``, ``test=reset_m``, ``test=reset_both``
   * - DR-6
     - A write in the first cycle after ``hresetn`` rises completes OKAY without effect.
     - high
     - The address phase is captured from the first cycle and ``hreadyout`` holds the data phase until the domain is released.
     - ``test=reset_h``, ``test=reset_m``
   * - DR-7
     - A fill for line 0 installs all four lines while line 1's write-back is in flight, so old line 1 comes back as clean. A fill can also duplicate a dirty line or install data after SLVERR.
     - high
     - Fills install only absent lines and never overwrite a set code, are held while the sector has a write-back in flight, and install nothing on an error response.
     - ``make model`` (Metadata cache model check), ``test=errors``
   * - DR-8
     - Single-line write-backs and fills of whole destination lines give 66.96 GB/s for a box at tile x = 8.
     - high
     - A sector's dirty lines are written back in one beat with strobes, fully covered destination lines are not filled, and the goal box is aligned to 64-tile sectors.
     - ``test=workload``
   * - DR-9
     - The merge buffers have no write mask, so a masked write would overwrite uncovered destination pixels.
     - medium
     - Edge rows are merged by read-modify-write. An edge tile takes 24 cycles of its pipe.
     - ``test=edges``
   * - DR-10
     - An early SRAM offset planned only at SS shrinks to about 55% at FF and leaves the 55 ps macro hold uncovered. There are 28 SRAM clock pins, not 20.
     - medium
     - Offsets are planned at both corners for all 28 pins.
     - the clock tree stage of run 08 (every pin within 9 ps of its plan at SS and FF on placement estimates, with the FF column planned at 0.8 of SS); ``scripts/clock_report.tcl`` on the first routed database (run 17) found all 28 pins, with 18 at SS and 16 at FF more than 15 ps from plan; on the run 26 route every pin is within 15 ps of its plan at SS and FF (``make signoff``)
   * - DR-11
     - The locked size lets 150,000 synthesized cells pass, and the locked 1.5 mW per SRAM adds to the clock-pin power that the kit's Liberty already gives.
     - medium
     - None. The size is a ceiling, the pipe count is set from the counted cells, and the IR note states both SRAM loads.
     - ``runs/03_full_rtl_placement.rst`` and ``runs/codec_pipes.rst`` for the cell count; the flow's drop analysis with both SRAM loads and the sign-off ``ir`` check on the routed databases of runs 25 and 26

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The 3-bit epoch wraps after eight descriptors. A line cached by descriptor 0 and changed in memory afterwards hits again in descriptor 8 with its old code.
     - high
     - The 256 sets are invalidated by a tag sweep when the epoch wraps, before the next descriptor's first lookup.
     - ``make model`` (the failing run without the sweep), ``test=metadata`` (nine descriptors)
   * - R2-2
     - The other domain's reset, asserted asynchronously, reaches live logic at any point of a cycle, so the AR issue and the drain count can disagree.
     - high
     - That reset passes two plain flops of the receiving clock before any live logic uses it.
     - ``test=reset_h``, ``test=reset_m``, the sign-off crossing check
   * - R2-3
     - An abort by ``hresetn`` after an edge tile's sectors are written leaves its old code in memory, and an abort between two sector writes leaves a torn tile.
     - high
     - After an abort or an error every issued tile finishes, its code is written back, and lines allocated without a fill are completed from memory first.
     - ``make model`` (abort), ``test=reset_h``
   * - R2-4
     - The walker leaves a destination sector about 40 tiles before their codes are known, so a write-back at that point stores old or undefined codes.
     - high
     - Each destination sector counts its outstanding codes, its lines stay pinned, and it is written back only when the walk has left it and the count is zero.
     - ``make model``, ``test=workload`` (box 64 tiles or more wide, every code checked)
   * - R2-5
     - Two engines copying different tile rows of one surface share a metadata line, and the later whole-line write-back restores the other engine's old codes.
     - medium
     - The interface specification forbids concurrent descriptors that write tiles sharing a metadata line and gives the rule for dividing a surface.
     - none, a rule for software

Findings after RTL freeze
-------------------------

These come from the synthesized netlist and the timing reports of the routed databases, not from a review of the plan. Each changes the RTL without changing the function.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The read pointer of each read-control flight queue selects a 24-entry word of 104 bits, and bit 0 drives 1,514 loads through ten levels of buffers that synthesis builds. The worst setup path of runs 23 and 25 (-180.2 ps at SS on the run 23 route) runs from such a register through nine buffers of fanout 10 into ``job_q``, and repair cannot shorten that chain.
     - high
     - Each 8-bit lane of the queue word is read through its own copy of the read address, 13 copies a pipe. Bit 0 of a copy drives 192 loads through at most six levels, and the full and empty compares keep the original pointer.
     - ``make THREADS=3 synth`` at commit cd8812b (the copies survive, with their fanout counted in the netlist), ``signoff run --only lock,design,bench`` on the same commit, and the placement of run 29: the worst path from a select register into ``job_q`` passes three buffers and has 126.0 ps of slack at SS, where the run 26 placement had ten stages and 6.8 ps (``runs/29_rebuild.rst``).
   * - F-2
     - With every register kept, the AR and AW skid buffers hold 36 flops at a constant (address bits 4:0, ``arlen[7:4]``, ``arid[2]`` and ``awid[3:1]``), and each decode pipe registers ``crosses[27]`` to ``crosses[31]`` and the top bit of its first field offset from a tied input. The ``tce_clock_gate`` module is instantiated nowhere.
     - low
     - The skid buffers carry only the bits that vary and the constant bits are driven at the ports. The decode pipe registers only the crossing flags and offset bits that can change. The module is removed.
     - ``make THREADS=3 synth`` and ``signoff run --only lock,design,bench`` at commit 34a7c3f
   * - F-3
     - The plan bounds a metadata hit to ``m_axi_arvalid`` at 6 ``mclk`` cycles without contention, and no bench run measured it.
     - medium
     - None needed in the RTL: a build of the testbench that read the cache's response to the walker timed 70 source line changes at exactly 6 cycles. The testbench sees only the ports, so ``test=hit_latency`` checks the port consequence, at most 10 cycles from the previous tile read at a line change (interface specification, Metadata hit latency). With a bound of 6 at the ports the same run failed on 7 of 28 line changes, which showed the check biting.
     - ``signoff run --only lock,design,bench`` at commit 805d482 (28 line changes, 4 to 8 cycles)
   * - F-4
     - The walker fetched the metadata sector after the current one ahead even where the box ended, so a surface whose codes end at the end of mapped memory drew a read one sector past them, an error response and ``META_ERROR``.
     - high
     - The walker computes the sector of the box's last tile in its setup and fetches the next sector ahead only when the box reaches it (commit f7e7086). The interface specification states which metadata sectors a descriptor may read.
     - ``test=metadata`` with the source and destination codes ending at the memory model's mapped end (DECERR beyond), and the AXI checker's footprint check in every run, ``signoff run --only lock,design,bench`` at commit 805d482
   * - F-5
     - The tag read pipeline of the metadata cache reads a set's tags and state and writes them cycles later, and no model covered it: back-to-back lookups to one set, a fill installing into a set that a lookup reads, and the epoch sweep meeting a lookup.
     - medium
     - A second Murphi model takes that pipeline cycle by cycle with its tag, data, sector and line-register tables at 2 lines, 2 ways and 1 table entry, and finds no error in 994,708 states. Seeded faults (one way, no sweep at the epoch wrap, no line-register write-back before a lookup or an install) each fail it. The collision cases run in the bench's ``cache`` run.
     - ``make model`` (meta_pipeline 20 s at two threads at commit 5862a17, 16 s at four in the whole target of 52 s at commit 5bff875), ``signoff run --only lock,design,bench`` at commit 5862a17
   * - F-6
     - A lookup that misses in a set whose four ways are all pinned should stall the walker, as the plan says, but the RTL issues the fill, the install finds no way and drops the line, and the lookup fetches again: 55 metadata reads for the bench's pinned-set case against 6.
     - low
     - Not yet fixed, because it costs reads and not data and any RTL change restarts the physical build. The fix is to wait in ``LOOKUP_CHECK`` for a lookup that is not a prefetch while no way hits and no victim is free.
     - bench case in ``test=cache`` prints the read count; the interface specification sets no limit on metadata reads

Review of the ordering and reset changes
----------------------------------------

The transfer-state reset from ``hresetn``, the doorbell count and the memory-move order with its write wait were reviewed from the requirements, the plan and the interface specification alone, before the RTL that carries them was read against the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O-1
     - Reverse walk on one surface, source tiles 4 to 27 and destination tiles 8 to 31 of one row: the source lookup of line 16 to 31 misses, the destination then allocates that line without a fill, and later source tiles of the line would take its unset codes.
     - high (as planned)
     - None needed in the design. The walker takes the 16 codes of a source line once, from the lookup that enters the line, and the cache answers a lookup of a line with unset codes as a miss that one fill completes. The plan now states that the source line is looked up before the destination line at each tile.
     - ``make model`` (meta_cache rules 11 and 12), ``test=edges`` (source tiles 4 to 27 and destination tiles 8 to 31 of one row)
   * - O-2
     - A read sampled at the first or second ``hclk`` edge after the release of ``hresetn`` would return zero if ``hrdata`` were loaded while the synchronized reset is still asserted.
     - high (as planned)
     - None needed. A phase sampled after the release executes only once the synchronized reset has ended, so ``hrdata`` is loaded from released registers.
     - ``test=reset_h`` (``ID`` and ``STATUS`` read at the first and second edge after the release)
   * - O-3
     - A tile without a read burst (cleared or reserved code) would never count as landed and would stop the write wait for good.
     - high (as planned)
     - None needed. A queue entry with no beats is complete as soon as it reaches the head of its pipe's flight queue. The plan states it.
     - ``test=edges`` (overlapping copies of mixed tiles, cleared ones among them, at two pipes), ``test=errors`` (a reverse walk with cleared source tiles and a reserved code)
   * - O-4
     - ``hresetn`` falling between the two cycles of an ERROR response turned the response into OKAY.
     - medium
     - A reset edge in the first cycle of an ERROR response gives that response its second cycle (commit 91330c3).
     - ``test=reset_h`` (fails on the RTL of af10fd4)
   * - O-5
     - A transfer sampled while ``hresetn`` is low completes with OKAY and no effect, which software may take for an accepted write.
     - medium
     - None. The specification states the outcome, and AMBA AHB asks a manager to drive IDLE while its bus reset is asserted. No transfer is taken while the logic behind the port is in reset.
     - ``test=reset_h``
   * - O-6
     - An asynchronous fall of ``hresetn`` inside the setup window of an ``hclk`` edge leaves that edge undefined.
     - medium
     - The specification counts from the first edge that samples ``hresetn`` low, and ``hresetn`` is timed as an AHB input.
     - ``constraints/func.sdc``, resets
   * - O-7
     - A doorbell performed at the very ``hclk`` edge at which ``ENGINE_RESET`` is set after ``mresetn`` falls gets OKAY, and its descriptor is lost without ``ERROR`` when ``BUSY`` was clear.
     - medium
     - A descriptor pushed at the last ``hclk`` edge counts toward ``BUSY`` (commit ec92bef), so the engine reset that starts at that edge sets ``ERROR``.
     - ``test=reset_m`` (``mresetn`` swept across a doorbell; fails on the RTL of 6cd10c0)
   * - O-8
     - A reverse walk prefetching the sector before the current one could read below a surface's metadata that starts at the start of mapped memory.
     - medium (as planned)
     - None needed. The prefetch stops at the sector of the box's last tile in walk order, which in a reverse walk is the box's first tile.
     - ``test=metadata`` (reverse walks from a surface whose metadata starts at a mapped start, no read below it)
   * - O-9
     - A doorbell in wait states when ``mresetn`` falls had no stated outcome.
     - low
     - The specification states that it gets ERROR once ``ENGINE_RESET`` is set.
     - ``test=reset_m``
   * - O-10
     - Whether the pipe rotation and the landed and taken counts restart at each descriptor was not stated. If one restarted and the other did not, a descriptor after one with an odd tile count would wait for good.
     - low
     - The plan states that both run on across descriptors and restart only at reset.
     - ``test=edges`` (overlapping copies of various tile counts in sequence)
   * - O-11
     - The range test also orders boxes on one surface that interleave by rows without sharing a tile.
     - low
     - On one surface the walker compares the tile rectangles of the two boxes instead of their ranges, which is exact because a valid box lies within its pitch. Such copies are walked in raster order without the write wait.
     - ``test=workload`` (copies between the two halves of one surface, each way)
   * - O-12
     - A surface that wraps past the top of the 40-bit address space defeats the range test.
     - low
     - The specification forbids surfaces that cross the top of the address space.
     - none, a rule for software
   * - O-13
     - In test mode ``hresetn`` must be released synchronously to ``scan_clk``.
     - low
     - Stated in the specification.
     - none

Review of the one-surface walk rule
-----------------------------------

The rule that orders a copy within one surface only when the tile rectangles of its two boxes intersect was reviewed from the requirements, the plan and the interface specification, and its RTL in ``tile_walker`` was then read against the rule. The review worked geometry cases (boxes at the right edge and at the end of a surface, one-tile boxes, boxes that share a tile column without sharing a pixel, boxes whose rows interleave) and the metadata protocol with lines that the two boxes share, and found the rule exact on one surface. A valid box lies within its pitch, so two tiles of one surface share an address only when they share their tile coordinates. A line allocated without a fill is covered completely by the destination box and so holds no source tile.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W-1
     - The bench's reference model still chose the reverse order by the range test. On a surface with a pitch of 16 tiles, 64x40 pixels copied from (0,0) to (64,8) with a reserved source code at tile (1,0): the engine walks in raster order and stops early, while the model expected rows 5 down to 1 written.
     - medium (bench)
     - The model takes the order by the specification's rule.
     - ``test=errors`` (that copy, and a copy whose boxes share a tile column, each stopped by a reserved code)
   * - W-2
     - The Throughput section still exempted every descriptor whose tile ranges meet from the goal, which would also exempt the copies that the rule speeds up.
     - low
     - The goal covers copies on one surface. Copies between boxes that share tiles miss it at some latencies, and the specification gives by how much.
     - ``test=workload`` (``FIGURE copy_gbps`` and ``FIGURE shared_copy_gbps``)
   * - W-3
     - An uncompressed surface ignores its metadata base register, yet the rule compares the two registers. Two halves of one raw surface given different metadata bases are ordered by the range test, walked in reverse and held by the write wait.
     - low
     - None in the RTL, because only the order and the rate change. The specification states that the registers are compared for uncompressed surfaces too.
     - none, a rule for software
