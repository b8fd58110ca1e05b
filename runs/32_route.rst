Run 32: global route at the 10 ps hold margin, detailed route and final stage
===========================================================================

This run takes the run 31 tree database on to a routed block with the flow of commit a038ea0. The
stages up to the tree were not run again: their inputs have the same content at a038ea0 as in run 31
(the content stamps of ``mk/backend.mk`` matched), so ``make final`` started at the global-route
stage on 2026-12-26 at 19:10 on the run 31 build folder. Every stage ran at its pinned thread count
(global route 8, detailed route 12, final stage 8). The 24 GB swap file of run 31 was still in place,
so the route target added none.

Global route
------------

The stage repeated run 31's global route, slew repair and setup rounds line for line (1 min 45 s of
routing, no overflow, 1.602 m of wire; M2 48.2%, M3 45.1%, M4 40.2%, M5 24.2%, M6 24.7%, M7 5.9%),
then repaired hold to 10 ps, slew once more, and wrote its database after 1 h 25 min:

.. code-block:: text

   global route ss: setup wns -65.0 tns -7349.9, hold wns -37.3
   global route ff: setup wns 251.1 tns 0.0, hold wns -38.6
   [INFO RSZ-0038] Inserted 1701 buffers in 724 nets.
   global route after design ss: setup wns -62.2 tns -6760.4, hold wns -34.5
   global route after setup ss: setup wns -32.4 tns -176.9, hold wns -34.5
   global route after setup_again ss: setup wns 2.6 tns 0.0, hold wns -34.5
   [INFO RSZ-0046] Found 616 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 680 hold buffers.
   global route after hold ss: setup wns 2.6 tns 0.0, hold wns 17.5
   global route after hold ff: setup wns 250.1 tns 0.0, hold wns 9.2
   [INFO RSZ-0034] Found 633 slew violations.
   [INFO RSZ-0038] Inserted 1125 buffers in 562 nets.
   global route ss: setup wns 8.4 tns 0.0, hold wns 17.5
   global route ff: setup wns 250.0 tns 0.0, hold wns 3.4
   Design area 34674 um^2 44% utilization.
   groute: ready for detailed routing

The stage is ready for detailed routing by its own rule for the first time: no overflow, setup
+8.4 ps at SS, hold +17.5 / +3.4 ps at SS / FF, and no slew or capacitance miss with ``scan_en`` and
``test_mode`` free. The second slew repair took the 633 pins that hold buffers and legalization had
pushed over the repair's margin, among them the scan-enable net that run 31 left at 459.4 ps. It
also cost 5.8 ps of hold at FF. One fanout miss remains (``load_slew4129/Y``, 66 loads against 32),
which the readiness rule does not count. Worst setup paths at SS, by group:

.. code-block:: text

   mclk  8.4 ps  u_merge_ctrl.g_pipe[0].u_merge_pipe.a_error -> _224081__split2 (clock gate enable)
   mclk 19.0 ps  u_merge_ctrl.g_pipe[0].u_merge_pipe.c_buffer -> ...u_merge_pipe.w1_widths[3]
   hclk 10.1 ps  u_desc_queue.desc_mem[0][90] -> u_desc_queue.desc_mem[1][94]

The shift session (``flow/6_shift.tcl``, 4 min) found 68 hold endpoints on its own global route and
inserted 72 buffers:

.. code-block:: text

   shift global route before repair ss: setup wns 5407.9 tns 0.0, hold wns -2.4
   shift global route before repair ff: setup wns 5590.8 tns 0.0, hold wns -6.1
   shift global route ss: setup wns 5407.9 tns 0.0, hold wns 19.9
   shift global route ff: setup wns 5590.8 tns 0.0, hold wns 10.2

Tree trials beside the global route
-----------------------------------

While the global route ran (one thread busy most of the time), three changes to the tree stage were
tried on the run 31 placement, each as the tree stage up to its first database (before its repairs)
with the trial's lines inserted after the builder, 4 threads, in the scratch folder. The trial
files and the script that inserts them are in ``runs/trials/`` (``make_tree_trial.sh``); none of them
is part of the flow. ``runs/trials/tree_stats.tcl`` read each database, first on the placement
estimates of the flow (M5 clock wires) and then after a global route without repair, for the 25,603
``mclk`` registers.

The run 31 tree itself (``5_1_tree.odb``, the same point of the stage) gives the baseline. Its
latest register at SS on the global route hangs on the level-4 net of ``clkbuf_4_13_0`` (10 loads):
39.0 ps of wire on the global route, and three ``BUFx4`` pads (``clock_pad_295`` to ``297``, 83.5 ps)
that the balancing put ahead of its leaf because, on the M5 estimate, that net took 7.1 ps and the
branch looked early. On the placement estimate the latest register is elsewhere (under
``clkbuf_4_5_0``, 326.2 ps). The tree's depth is the other half of the figure: from the ``mclk``
mux to the level-4 buffers the builder puts six buffers in series (root, level 1, two at level 2,
level 3, level 4) at 20 to 30 ps each with wires of 5 to 11 ps.

- **P**, platform clock wire estimate after the builder (``tree_platform_rc.tcl``): the builder
  keeps the M5 estimate, and the recentring, the balancing and the taps use the platform's
  51.4 ohm/um. The recentring then moved nine level-4 buffers (wires of 35.5 to 51.5 ps, and
  213.4 ps on ``clkbuf_4_5_0``), the branches ran from 210.6 to 373.7 ps (mean 319.0 ps), and the
  balancing padded 1,215 of 1,556 branches toward 351.6 ps, its ninetieth percentile, which is
  already over the 350 ps limit.
- **T**, a trunk of two levels in place of the builder's upper levels (``tree_trunk.tcl``): the 34
  builder buffers above the 156 level-4 loads were removed (and 8 dummy loads), and the root buffer
  drives four ``BUFx24`` at the middles of four groups of the loads, each driving ``BUFx16f`` at the
  middles of its subgroups (16 in all, 3 to 17 loads each). Three buffer levels go, but the root net
  to the four group buffers took 55.1 ps (49.0 ps after recentring) on the M5 estimate, and the
  branches ran from 206.8 to 328.3 ps (mean 292.6 ps against 279.1 ps for the builder's tree);
  after balancing, 264.8 to 338.3 ps (mean 305.9 ps against 286.6 ps).
- **C**, P with every builder buffer whose wire exceeded 25 ps cloned (``tree_clone.tcl``): its loads
  split into two or three groups by position, one copy at the middle of each, in three rounds (10, 5
  and 3 buffers). The long wire moved up a level: the recentring then moved level-1 and level-2
  buffers whose wires had grown to 48 to 67 ps, the branches ran from 210.6 to 369.7 ps (mean
  321.4 ps) and the balancing padded toward 355.4 ps.

.. list-table:: Tree trials, ``mclk`` registers at SS
   :header-rows: 1

   * - Figure
     - Run 31 tree
     - P
     - T
     - C
   * - branches after recentring, tree stage's own estimate
     - 190.5 to 315.2 ps, mean 279.1 (M5)
     - 210.6 to 373.7 ps, mean 319.0 (platform)
     - 206.8 to 328.3 ps, mean 292.6 (M5)
     - 210.6 to 369.7 ps, mean 321.4 (platform)
   * - balancing target (ninetieth percentile)
     - 300.3 ps
     - 351.6 ps
     - 317.7 ps
     - 355.4 ps
   * - registers on the global route: min / mean / p99 / max
     - 270.3 / 310.3 / 341.4 / 365.7 ps
     - 266.8 / 326.4 / 372.1 / 381.7 ps
     - not routed
     - not routed
   * - registers over 350 ps on the global route
     - 103
     - 1,936
     - not routed
     - not routed

None of the three shortens the latest branch, and none was taken further; T and C were stopped
after their balancing, since they were already later than the run 31 tree on the tree stage's own
estimate. A fourth trial, the balancing on global-route parasitics (an incremental global route
after the builder), stopped on overflow at its first global route, because the builder's buffers are
not yet legalized there, and with ``-allow_congestion`` its incremental rounds did not update the
moved nets' parasitics (the recentring read the same wire delays after each move); it was stopped
after 25 minutes without a result.

What the trials show is that the distance from the root to the far corners of the L is covered by
unrepeated nets: a level-4 net of ten loads spans up to 100 um, and removing levels, moving buffers
or cloning them moves that wire between levels without shortening it, while the delay of an
unrepeated net grows with the square of its length. What has not been tried is a distribution with
repeaters on its long legs (buffers every few tens of um from the root toward each group), with the
balancing judged on the platform's estimate and padding toward a target under the limit rather
than toward the ninetieth percentile.

Clock nets on M6 and M7
-----------------------

The same analysis of the run 31 tree (``5_1_tree.odb``) was repeated with the clock nets of the
global route limited to M6 and M7 (``CLOCK_LAYERS=M6-M7`` for ``runs/trials/tree_stats.tcl``, which sets
``set_routing_layers -clock M6-M7`` before its global route; 3 threads, beside the detailed route); the stage routes them on M4 to M7. The global route finished
with no overflow (it stops on overflow otherwise).

.. list-table:: Run 31 tree on the global route, ``mclk`` registers
   :header-rows: 1

   * - Figure
     - Tree stage's estimate (M5)
     - Clock nets on M4 to M7
     - Clock nets on M6 and M7
   * - SS: min / mean / p99 / max
     - 255.9 / 293.9 / 316.3 / 326.2 ps
     - 270.3 / 310.3 / 341.4 / 365.7 ps
     - 258.9 / 298.2 / 322.4 / 337.0 ps
   * - registers over 350 ps at SS
     - 0
     - 103
     - 0
   * - FF: min / mean / max
     - 171.2 / 198.2 / 226.1 ps
     - 182.1 / 211.1 / 258.7 ps
     - 172.0 / 199.7 / 232.1 ps
   * - hold endpoints below 0 ps at FF (tree before its hold repair)
     - 384
     - 546
     - 396
   * - setup WNS at SS (tree before its repair)
     - -196.4 ps
     - -305.5 ps
     - -268.4 ps

On M6 and M7 the late level-4 net of ``clkbuf_4_13_0`` takes 24.5 ps instead of 39.0 ps, and the
latest register arrives at 337.0 ps, through the same three pads. The tree stage's M5 estimate then
lies 4.3 ps under the global route on average and 10.8 ps under it at the latest register, where
on M4 to M7 it lay 16.4 and 39.5 ps under. M7 carries 5.9% of the signal demand and M6 24.7% in this
run's global route, so the clock nets take little from the signal routing there. It is the first
change tried that brings the latest register of a tree under 350 ps on a global route. It needs the
global-route stage and every later stage again (the tree stage routes nothing, so its database
stands), and was not taken into run 32, whose detailed route had started.

Detailed route
--------------

Detailed routing (``flow/7_route.tcl``, 12 threads) started at 20:40 and wrote its database at
21:47: 1 h 1 min in the router (pin access 4 min, 10 h 0 min of CPU), peak 45.3 GB, with the
analysis of the clock layers and then the global route of run 33 running beside it, and up to 4 GB
of swap in use. It converged to no marker at iteration 9, with no antenna violation:

.. code-block:: text

   iteration   0      1      2     3    4   5   6   7   8   9
   markers     45572  7294   5466  189  25  5   5   1   1   0

Run 30, from the same kind of start, took 1 h 50 min in the router and needed its eighth iteration
(318 markers after the third).

Final stage
-----------

The final stage (``FINAL_ECO=vt``, 8 threads) took 6 minutes on the routed database: extraction,
then 19 cells swapped to a faster threshold voltage, which took setup at SS from -54.2 to +0.1 ps.
Its own figures on extracted parasitics, before the sign-off command:

.. code-block:: text

   route ss: setup wns -54.2 tns -130.2, hold wns 21.3
   route ff: setup wns 245.7 tns 0.0, hold wns -3.1
   eco: 19 cells swapped to a faster threshold voltage
   final ss: setup wns 0.1 tns 0.0, hold wns 21.3
   final ff: setup wns 245.7 tns 0.0, hold wns -3.1
   Design area 34679 um^2 44% utilization.

   mclk  0.1 ps  u_merge_ctrl.g_pipe[0].u_merge_pipe.c_buffer -> ...u_merge_pipe.w1_widths[5]   (setup, SS)
   mclk -3.1 ps  u_read_ctrl.r_data[115] -> u_read_ctrl.g_pipe[1].flight_mem[22][92]              (hold, FF)

Detailed routing took 54.2 ps of setup at SS from the global route's +8.4 ps (run 30: 39 ps) and
6.5 ps of hold at FF (+3.4 to -3.1 ps; run 30: 19.5 ps). The stage's slew report lists 36 pins over
320 ps at SS with ``scan_en`` held, the worst 378.2 ps at
``g_decode[0].u_decode_pipe.row_data[158]/D`` (run 30: 522 pins in the sign-off command, worst
463.5 ps). The GDS was streamed at 22:02 (30 s).

.. figure:: 32_layout.png

   Run 32, final database: macros by group, unit areas by register placement, pin edges
   (``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py`` on ``final.odb``).

Sign-off run
------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` started on this database at 22:04. The machine
was restarted at about 22:50, which ended it, so it has no verdict and ``runs/signoff.csv`` was not
renewed. Its log showed these groups of the sign-off command passed by 22:41: lock, size, structure,
design, bench (16 of 16), equiv, coverage, crossings, rtl, lvs (7 of 7), gatesim (24 of 24),
placement, drc (3 of 3) and mutants. The slack, electrical, clocks, routing, ir and remaining
groups had not reported, and none of the project's own checks had run. The restart also removed
the build folder, so no database of this run remains.

Not run
-------

The sign-off command's slack, electrical, clocks, routing and ir groups; ``make views``;
``make clock-report``; the own checks of ``make signoff``; the full ECO (``FINAL_ECO=1``).
