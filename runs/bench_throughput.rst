Bench workload: copy rate after the timing changes
==================================================

The workload run (``+test=workload +seed=11``) copies a 64x16-tile box of 2:1 data between two compressed surfaces with 100 to 160 cycles of read latency and no back-pressure on W. After the timing changes to the metadata cache, the walker and the decode pipe it printed::

   FIGURE copy_gbps 55.03

The walker, the cache and the decode pipe were each swapped back for their earlier versions in a private build. No single file restored the rate (58.40 GB/s with all three old), so the loss was not in any one of them. Counting stalls showed the cause in the write controller. It took tile results from the two pipes round-robin, so the code updates reached the cache out of tile order and alternated between two metadata lines. The cache keeps one line open for code updates, and it closed and reopened a line 440 times where about 48 were needed. Its four-entry update queue then filled, each pipe's result waited in front of its sectors, and both pipes stalled. The registered tag compare made every reopening slower, which turned an older loss of about 7 GB/s into 13 GB/s.

The write controller now takes results in the order in which the read controller hands tiles to the pipes, so code updates arrive in raster order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``FIGURE copy_gbps``
     - 55.03 GB/s
     - 67.66 GB/s
   * - cycles for 768 tiles in the window
     - 3,809
     - 3,098
   * - cycles with a code update waiting
     - 2,947
     - 820
   * - bench runs passing (``signoff run --only design,bench``)
     - 15 of 16 items
     - 16 of 16 items

The margin over the goal of 67.0 GB/s is 1%. The walker still waits on the cache in 471 cycles of the window and each pipe's sectors are blocked for about 270, which is where the remaining rate is lost. The result order now depends on the read controller alternating strictly between the pipes and on every tile giving one result. No bench assertion checks that directly.
