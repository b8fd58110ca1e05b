Run 38: rebuild with the one-surface walk rule
==============================================

Run 38 builds the RTL of commit 0dfd5e4, in which the walker takes the memory-move order and the
write-after-read wait for a copy within one surface only when the tile rectangles of the two boxes
intersect, instead of whenever their tile address ranges meet. The change adds a handful of
registers and compares to the walker's setup (``one_surface``, the last source column and row, and
the two overlap flags). A clean clone of 0dfd5e4 was built from an empty build folder with ``make
groute THREADS=8`` on cores 8 to 14 (``taskset``), beside the full sign-off of run 37 on cores 0 to
7, and then with ``make gds THREADS=12`` on all cores. The stage thread counts are pinned in
``flow/config.tcl``.

Stages to the global route
--------------------------

.. code-block:: text

   synth: 134043 cells, 12839 SLVT (9.6%)
   floorplan: cells 17747.6 um2, scan growth 1987.7 um2, macros 12780.8 um2, core of the L 59240.1 um2, utilization 54.9%
   scan: mclk chains 1724 ... 1725 (15 chains), hclk chains 1386
   worst slack max 41.2, worst slack min 34.2 (placement)
   [INFO RSZ-0032] Inserted 1735 hold buffers.   (tree stage, and 43 more)
   cts: mclk nominal latency ss 295.5 ps, ff 198.7 ps
   cts ss: setup wns -1.2 tns -4.1, hold wns 11.8

The netlist has 692 cells more than that of run 37 (133,351) and 994 SLVT cells more (12,839
against 11,845), from abc's different mapping around the changed walker; the stages ran from 02:55
to 03:19.

Global route
------------

.. code-block:: text

   M2 49.15%  M3 46.77%  M4 41.28%  M5 24.16%  M6 25.50%  M7 6.12%, no overflow, 1,642,046 um of wire
   global route ss: setup wns -82.2 tns -6213.3, hold wns -25.6          (before any repair)
   [INFO RSZ-0038] Inserted 1520 buffers in 644 nets.                    (design repair)
   global route after setup ss: setup wns -6.7 tns -6.7, hold wns -23.0
   global route after setup_again ss: setup wns 19.1 tns 0.0, hold wns -23.0
   [INFO RSZ-0032] Inserted 592 hold buffers.
   global route after hold ss: setup wns 14.3 tns 0.0, hold wns 17.3
   [INFO RSZ-0038] Inserted 1119 buffers in 557 nets.                    (slew repair)
   global route ss: setup wns 12.4 tns 0.0, hold wns 16.9
   global route ff: setup wns 253.5 tns 0.0, hold wns 7.9
   Design area 35037 um^2 44% utilization.
   groute: ready for detailed routing
   shift global route ss: setup wns 5359.5 tns 0.0, hold wns 16.2
   shift global route ff: setup wns 5567.6 tns 0.0, hold wns 10.1

The stage ran from 03:19 to 04:16. The resizer did not abort, so the stage ran once. Before any
repair the global route missed hold by 25.6 ps at SS (run 37: +2.3 ps), and the hold repair took
592 buffers against 356 in run 37; the paths of that state were not read. Setup ends at +12.4 ps,
hold at +16.9 / +7.9 ps at SS / FF, with no slew or capacitance miss, so detailed routing started
from this state.

Detailed route, first attempt
-----------------------------

``make gds THREADS=12`` started ``flow/7_route.tcl`` (12 threads) at 04:20 on all cores. It
converged as the routes of runs 36 and 37 did, until the kernel killed it for memory at 05:31 in
iteration 5:

.. code-block:: text

   iteration   0      1     2     3    4    5
   markers     44755  7134  5732  267  29   (killed)

   Out of memory: Killed process 27058 (openroad.bin) total-vm:47078912kB, anon-rss:40476472kB

The router held about 45 GB, and four Verilator compilations of the testbench (about 6.7 GB each)
had started beside it at 05:02, against 47 GB of memory and a 15 GB swap file. The route is only
safe with nothing else of that size on the machine, as ``README.md`` already says of its peak. No
routed database was written.

Detailed route, second attempt, and final stage
-----------------------------------------------

The route was started again at 06:08 with nothing else running (the CI command had ended), and
``make gds THREADS=12`` ran on through the final stage and the GDS, which was written at 07:09:

.. code-block:: text

   iteration   0      1     2     3    4   5   6   7
   markers     44755  7134  5732  267  29  18  18  0
   route: 0 violations after detailed routing
   route ss: setup wns -59.4 tns -145.9, hold wns -0.2
   route ff: setup wns 243.1 tns 0.0, hold wns -20.5
   swaps: u_merge_ctrl.g_pipe\[0\].u_merge_pipe.c_buffer$_DFF_P_ to SDFHx1_ASAP7_75t_SL: setup -20.3 to -17.1 ps at SS, kept
   swaps: u_merge_ctrl.g_pipe\[0\].u_merge_pipe.c_valid$_SDFFE_PP0P_ to SDFHx1_ASAP7_75t_SL: setup -17.1 to -1.7 ps at SS, kept
   eco: 16 cells swapped to a faster threshold voltage
   final ss: setup wns -1.7 tns -1.7, hold wns -0.2
   final ff: setup wns 243.1 tns 0.0, hold wns -20.5
   Design area 35038 um^2 44% utilization.

Detailed routing took 71.8 ps of setup at SS from the global route (+12.4 to -59.4 ps) and 28.4 ps
of hold at FF (+7.9 to -20.5 ps), against 29.6 and 8.2 ps in run 37. The swaps of the final stage
brought setup to -1.7 ps on one endpoint; hold at FF stays at -20.5 ps on 24 endpoints, since the
threshold-voltage stage adds no buffer. The paths of the routed database were not read before the
session ended.

Not run
-------

The hand-off views, ``make signoff`` and the sign-off command on this database, the layout
picture, and any ECO. Run 37 stays the layout of record.
