Run 35: rebuild with the AHB reset and tile ordering changes
============================================================

Run 35 rebuilds the block from the RTL of the AHB transfer-state reset, the doorbell count and the
memory-move walk order with its write-after-read wait, and from constraints that time ``hresetn`` as an
AHB input. A clean clone of main was built with ``make groute THREADS=8`` from an empty build folder,
with the stage thread counts pinned in ``flow/config.tcl``. The run reached the global route and
stopped there, inside the setup repair of ``flow/6_groute.tcl``, with a crash of the resizer. Its
detailed route, final stage and sign-off have not run.

Attempts
--------

Two earlier starts of the same build were stopped on purpose, because a stage input changed under
them, and their databases were not kept.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Reached
     - Why it was stopped
   * - a
     - af10fd4
     - tree (13 min), global route begun
     - the constraints for ``hresetn`` changed (38d0f19), which restarts placement
   * - b
     - 38d0f19
     - tree begun
     - the ERROR response at a reset edge changed ``ahb_regs`` (91330c3), which restarts synthesis
   * - c
     - 91330c3
     - global route, crashed in setup repair
     - the sections below
   * - d
     - 23ca3cb (RTL of dadcce3)
     - tree
     - started after the crash to have the tree of the current RTL; stopped there by ``make cts``

Stages to the tree
------------------

.. code-block:: text

   synth: 133805 cells, 12365 SLVT (9.2%)
   floorplan: cells 17709.0 um2, scan growth 1984.9 um2, macros 12780.8 um2, core of the L 59240.1 um2, utilization 54.8%
   scan: mclk chains 1721 1722 ... 1722 (15 chains), hclk chains 1385
   worst slack max 13.0, worst slack min 34.7 (placement)
   cts: 231 clock gates, 1165 copies added at up to 24 registers a gate
   cts: 716 of 1494 branches padded toward 298.8 ps, branches now 256.2 to 328.4 ps, mean 286.2 ps
   cts: mclk nominal latency ss 294.2 ps, ff 198.1 ps
   [INFO RSZ-0032] Inserted 1871 hold buffers.
   cts ss: setup wns 0.3 tns 0.0, hold wns 12.6
   cts ff: setup wns 182.4 tns 0.0, hold wns 9.1

The synthesized netlist has 133,805 cells against 130,240 in run 34 (+2.7%). The range setup of the
walker and the tile counts of the read and write controllers add 222 flops (Yosys ``stat`` of the RTL
at two pipes, 14,872 before and 15,094 after), and the utilization of the L rises from 54.1% to 54.8%, inside the point that ``check-utilization`` allows. The tree's last setup
path after its repair (+0.5 ps at SS) runs from ``u_read_ctrl.g_pipe[1].lane_addr[0][0]`` through the
flight queue head and its beat compare into ``u_read_ctrl.tiles_read[6]``, the new count of landed
tiles.

Global route
------------

.. code-block:: text

   M2 49.24%  M3 46.93%  M4 40.78%  M5 24.89%  M6 25.41%  M7 5.36%, no overflow, 1,637,741 um of wire
   global route ss: setup wns -60.2 tns -6301.2, hold wns -11.6
   global route ff: setup wns 255.4 tns 0.0, hold wns -19.0
   [INFO RSZ-0038] Inserted 1598 buffers in 687 nets.
   global route after design ss: setup wns -53.2 tns -6084.0, hold wns -38.8
   [INFO RSZ-0094] Found 1408 endpoints with setup violations.
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -53.211 | -26063.3 | -6084.0 | 1408 | u_read_ctrl.tiles_read\[5\]$_SDFFE_PP0P_/D
   stl_stack.h:232: std::stack<odb::dbJournal*>::top(): Assertion '!this->empty()' failed.
   6# odb::dbDatabase::commitEco(odb::dbBlock*)  7# rsz::Resizer::journalEnd()
   8# rsz::RepairSetup::repairSetup_Legacy(...)

The global route has no overflow. Before any repair setup misses by 60.2 ps at SS (run 34: the same
stage ended at +21.6 ps), and the worst endpoint is again the landed-tile count. The first
``repair_timing -setup`` of the stage then aborted in its first move, on an empty journal stack in
``commitEco``. The same assertion is reported against OpenROAD's ``repair_timing -setup``
(The-OpenROAD-Project/OpenROAD issue 10097, open), without a workaround. It did not occur in runs 29
to 34 with the same script.

Fix that followed
-----------------

The count of landed tiles now follows ``advance`` a cycle later (commit dadcce3, ``rtl/read_ctrl.sv``), which takes it off the flight queue's slowest path and only lengthens the write
wait. That change restarts the build from synthesis. Whether the resizer's crash comes back on the new
netlist was not known when this record was written, since no later global route had run.

Start d, on the RTL of dadcce3, was built to the tree only:

.. code-block:: text

   synth: 133625 cells, 11846 SLVT (8.9%)
   floorplan: cells 17707.0 um2, scan growth 1985.1 um2, macros 12780.8 um2, core of the L 59240.1 um2, utilization 54.8%
   worst slack max -57.4, worst slack min 34.5 (placement; worst path u_meta_cache.lookup_line[25] to entry_set)
   [INFO RSZ-0032] Inserted 1672 hold buffers.
   cts: mclk nominal latency ss 296.5 ps, ff 199.8 ps
   cts ss: setup wns -0.9 tns -3.2, hold wns 14.4
   cts ff: setup wns 193.5 tns 0.0, hold wns 10.0

The landed-tile count no longer appears among the worst paths of the tree stage. Synthesis mapped the
new netlist differently (180 fewer cells, 519 fewer SLVT cells), and the placement's worst path moved
to the metadata cache's lookup line into its entry table, a path that no change of this run touched;
the tree's repair brought it to -0.9 ps. Its global route, detailed route, final stage and sign-off followed as run 36 (``36_routed.rst``).

Not run
-------

Within this run: detailed routing, the final stage, extraction, the hand-off views, the own clock
report and scan checks on a routed database, and the sign-off command; run 36 did them for start d.
The layout picture (``runs/35_tree.png``) is of the tree database of start c.
