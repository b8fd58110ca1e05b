Cell count against CODEC_PIPES
==============================

``make pipes`` synthesizes the full RTL at each accepted pipe count with the flow's own synthesis
script (``-G CODEC_PIPES=N`` at elaboration). The three runs were made one after another on the
same tree.

.. list-table::
   :header-rows: 1

   * - CODEC_PIPES
     - Cells
     - SLVT share
   * - 1
     - 80,935
     - 13.1%
   * - 2
     - 133,916
     - 13.7%
   * - 3
     - 184,703
     - 12.5%

One pipe comes nearest the planned 50,000 cells, and is still 62% above it. Each pipe adds about
52,000 cells, and the shared part (walker, cache, queues, AHB side) is about 29,000. One pipe halves the
copy rate, which the throughput goal does not allow, so the count has to come down in the RTL
(mostly registers, 26,600 flops at two pipes) rather than by the parameter.

The first synthesis of the full RTL (run 03) gave 138,982 cells with 27,726 flops at two pipes.
