Run 31: rebuild with the tree and global-route changes
======================================================

This run rebuilds the block from an empty build folder on a new machine at commit 6f8b917 (RTL, grid
and floorplan as in run 29, the tree stage of commit cada42a and the global-route stage of commit
a0e4083). Every stage ran at its pinned thread count (floorplan and grid on 4, placement, tree and
global route on 8), beside the CI run of commit 01ccd18 on 4 threads during placement and the tree.
The 24 GB swap file that detailed routing needs on this machine was added by hand before the run.

.. figure:: 31_tree.png

   Run 31 after the tree stage: macros by group, unit areas by register placement, pin edges
   (``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py`` on ``5_cts.odb``).

Synthesis to placement
----------------------

Synthesis to the placed database took 9 min 30 s (synthesis 2 min 30 s, grid 2 min, placement
4 min 30 s) and repeats run 29 exactly: 130,240 cells (10,974 SLVT, 8.4%), the same floorplan lines
and the same placement figures:

.. code-block:: text

   floorplan: die 327.456 x 246.240 um, notch 163.728 x 123.120 um
   floorplan: cells 17305.7 um2, scan growth 1966.4 um2, macros 12780.8 um2, core of the L 59240.1 um2, utilization 54.1%
   scan: mclk chains 1704 1705 1705 1705 1705 1705 1705 1704 1705 1705 1705 1705 1705 1705 1705
   scan: hclk chains 1383
   worst slack max 0.9
   worst slack min 27.5

Clock tree
----------

The tree stage (24 min with its shift session) now moves a builder buffer whose wire to its loads
exceeds 35 ps to the middle of those loads, up to three rounds. On this placement one buffer moved,
the level-4 buffer of the subtree that arrived last in runs 29 and 30:

.. code-block:: text

   cts: clkbuf_4_5_0_g_decode\[0\].u_decode_pipe.clk wire 95.3 ps, moved from (60.1, 157.7) to (119.7, 213.2) um, the middle of its 13 loads
   cts: slowest builder buffer wire 24.6 ps, at clkbuf_4_4_0_g_decode\[0\].u_decode_pipe.clk
   cts: gated branches round 0, mean 279.1 ps, branches 190.5 to 315.2 ps, 0 chain ends removed
   cts: 222 branches launch clock gate enables and are padded only up to the mean of 279.1 ps
   cts: 1015 of 1556 branches padded toward 300.3 ps, branches now 249.5 to 319.7 ps, mean 286.6 ps
   cts: scan_clk at the mclk mux 160.1 ps, at the hclk mux 160.8 ps
   cts: hclk delay of 11 stages, -5.6 ps short of the mclk depth
   cts before repair ss: setup wns -196.4 tns -15542.7, hold wns -59.9
   cts ss: setup wns -0.2 tns -0.2, hold wns 14.1
   cts ff: setup wns 196.3 tns 0.0, hold wns 9.9
   cts: mclk nominal latency ss 294.2 ps
   cts: mclk nominal latency ff 198.3 ps
   shift ss: setup wns 5331.2 tns 0.0, hold wns 10.9
   shift ff: setup wns 5515.8 tns 0.0, hold wns 10.0

The latest branch fell from 373.2 to 319.7 ps on placement estimates and the branch spread from
123.1 to 70.2 ps; the nominal latency at SS from 298.5 to 294.2 ps. The tree's hold repair inserted
1,809 buffers and the shift session 88.

Global route
------------

The stage started at 13:54 from the run 31 tree with the settings of commit a0e4083: a fanout limit
of 32, slew and capacitance repaired 20% below their limits with ``scan_en`` and ``test_mode``
lifted, setup repaired to a 35 ps margin and hold to a 30 ps margin at SS and FF. Global routing took
1 min 59 s with no overflow (M2 48.2%, M3 45.1%, M4 40.2%, M5 24.2%, M6 24.7%, M7 5.9%) and 1.602 m
of wire. The repairs then ran in turn:

.. code-block:: text

   global route ss: setup wns -65.0 tns -7349.9, hold wns -37.3
   global route ff: setup wns 251.1 tns 0.0, hold wns -38.6
   [INFO RSZ-0034] Found 408 slew violations.
   [INFO RSZ-0035] Found 377 fanout violations.
   [INFO RSZ-0038] Inserted 1701 buffers in 724 nets.
   global route after design ss: setup wns -62.2 tns -6760.4, hold wns -34.5
   global route after setup ss: setup wns -32.4 tns -176.9, hold wns -34.5
   global route after setup_again ss: setup wns 2.6 tns 0.0, hold wns -34.5
   global route after setup_again ff: setup wns 250.1 tns 0.0, hold wns -37.5
   [INFO RSZ-0046] Found 29954 endpoints with hold violations.
       final |       0 |    6111 |            0 |    +1.4% | -12.157 | -135.716 | u_merge_ctrl.g_pipe[0].u_merge_pipe.a_tile[46]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.
   groute: hold repair stopped: RSZ-0060
   global route after hold ss: setup wns 2.6 tns 0.0, hold wns 29.4
   global route after hold ff: setup wns 250.1 tns 0.0, hold wns -12.7

Setup reached +2.6 ps at SS (the 35 ps margin was not reached; 276 endpoints were left under it).
The slew report after the first repair still listed 250 pins over 320 ps, the worst the scan enables
of the gate ``_224014_`` and its copies at 459.4 ps, a net of 84 loads over 138 um behind the
``load_slew`` buffer ``load_slew4217`` on the tree database; the fanout limit did not split it.

The hold repair ran from about 14:48 to 16:51 and stopped at its buffer budget (4%, 6,111 buffers)
with -12.7 ps left at FF. Every buffer it inserts reroutes the touched nets in the incremental
global route, and with the 30 ps margin it had 29,954 endpoints to take. The stage was stopped at
16:53 in its last slew repair, 3 h after it started, so no global-route database was written and
detailed routing was not started: a route of about 2 h and the final stage could not have finished
in this session.

Why the hold repair had so much to do
-------------------------------------

``scripts/tree_groute_check.tcl`` (``TREE_DB=build/kaituna_tce/5_cts.odb openroad -exit
scripts/tree_groute_check.tcl``, 4 threads) measured the run 31 tree database, first on the placement
estimates of the tree stage and then after a global route with the stage's layer adjustments and no
repair. The stage-by-stage clock paths and the route guides quoted after the table came from one-off
scripts that are not committed.

.. list-table:: Run 31 tree, placement estimate against global route
   :header-rows: 1

   * - Figure
     - Placement estimate
     - Global route
   * - ``mclk`` arrival at the 27,000 registers, SS: min / mean / max
     - 256.2 / 295.4 / 335.9 ps
     - 272.6 / 314.1 / 377.4 ps
   * - the same at FF
     - 171.3 / 198.5 / 226.3 ps
     - 181.4 / 213.1 / 268.5 ps
   * - hold endpoints below 0 ps, SS / FF
     - 0 / 0
     - 15 / 151
   * - hold endpoints below 30 ps, SS / FF
     - 44 / 30,297
     - 149 / 29,976

Two causes add up. The tree stage repairs hold to 10 ps on placement estimates, so at FF 30,297
endpoints, most of them scan inputs, already lie under 30 ps before any routing; the 30 ps margin at
global route therefore asks for a buffer on each of them whatever the route does. And the global
route moves the clock: the arrival at the registers rises by 19 ps on average at SS, but by up to
50 ps at FF on some leaves, which is what makes the 151 real misses. Traced stage by stage, the
worst capture register (``u_read_ctrl.g_pipe[0].flight_mem[1][8]``) gains 50.1 ps at FF, 23.5 ps
of it on the level-4 net ``clknet_4_13_0`` (11 loads): 7.1 ps of wire delay on the placement estimate
and 30.6 ps on the global route, whose guides run about 226 um, 162 um of them on M5. Its launch
register (``u_read_ctrl.u_tile_skid.out_data[16]``) gains 10.7 ps on another branch. The tree stage
estimates clock wires with the M5 resistance (19.3 ohm/um, ``set_wire_rc -clock -layer M5``) where
the platform's correlated estimate for clock nets is 51.4 ohm/um, so long clock nets look fast to
the tree builder, to the recentring of its buffers (35 ps threshold) and to its balancing.

Trials on the run 31 placement
------------------------------

Each trial ran the tree stage (``flow/5_cts.tcl``, 8 threads) in a scratch copy of the checkout on a
copy of the run 31 placement, then the same global route as the stage (layer adjustments, no repair)
on its database, read with the same analysis as above. None of them changed the committed flow.

.. list-table:: Tree-stage trials, judged on a global route without repair
   :header-rows: 1

   * - Figure
     - Run 31 tree (M5 clock estimate, hold margin 10 ps)
     - Trial 1: platform clock estimate, hold margin 10 ps
   * - nominal ``mclk`` latency, tree stage, SS / FF
     - 294.2 / 198.3 ps
     - 342.4 / 245.3 ps
   * - tree-stage hold buffers
     - 1,809
     - 2,773
   * - arrival on the global route, SS: min / mean / max
     - 272.6 / 314.1 / 377.4 ps
     - 270.4 / 331.6 / 385.7 ps
   * - the same estimated by the tree stage
     - 256.2 / 295.4 / 335.9 ps
     - 283.4 / 343.1 / 385.9 ps
   * - setup on the global route, SS
     - -65.0 ps
     - -96.1 ps
   * - hold on the global route, SS / FF
     - -37.3 / -38.6 ps
     - -13.1 / -18.1 ps
   * - hold endpoints below 0 ps, SS / FF
     - 15 / 151
     - 10 / 88
   * - hold endpoints below 30 ps at FF
     - 29,976
     - 29,933

With the platform's clock estimate (51.4 ohm/um) the tree stage predicts the global route's latest
arrival within 0.2 ps and its mean 11.5 ps high, where the M5 estimate was 41.5 ps and 18.7 ps low,
and the hold misses on the global route halve. But the stage then builds a deeper tree (1,199 of
1,556 branches padded toward 346.2 ps against 1,015 toward 300.3 ps), the latest register arrives
8.3 ps later, and setup on the global route is 31.1 ps worse. The count of endpoints under 30 ps does
not move, since it is set by the 10 ps hold margin of the tree stage.

Trials 2 and 3 repair hold in the tree stage to 30 ps instead of 10 ps, with the platform's and with
the M5 clock estimate. Trial 2 found 32,716 endpoints under the margin on placement estimates and had
not finished its hold repair after 40 minutes (the 10 ps repair of trial 1 took about 4 minutes); it
was stopped to free its cores for the global route of the changed settings. Trial 3, with the M5 estimate of the
run 31 tree, found 30,417 endpoints under the margin, took about 50 minutes, inserted 13,692 hold
buffers (6.5% of the area) and still ended at -26.2 ps, worst on a scan input of the descriptor queue
(``u_desc_queue.desc_mem[3][46]/SI``), where the stage's own repair to 10 ps ends at +14.1 / +9.9 ps
at SS / FF:

.. code-block:: text

   [INFO RSZ-0046] Found 30417 endpoints with hold violations.
       final |       0 |   13692 |            0 |    +6.5% | -26.243 | -187.227 | u_desc_queue.desc_mem[3][46]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cts ss: setup wns -0.3 tns -0.5, hold wns -26.3
   cts ff: setup wns 196.3 tns 0.0, hold wns -25.8

A wider hold margin in the tree stage is therefore no way round the cost either, and it was not
taken to a global route.

What changes for the next run
-----------------------------

The global-route stage repairs hold to 10 ps again in ``func`` and in ``shift``
(``groute_hold_margin_ps`` and ``groute_shift_hold_margin_ps`` in ``flow/config.tcl``), the values of
runs 29 and 30, whose repairs took minutes. In ``shift`` every scan input is a hold endpoint, so a
30 ps margin there would have met the same wall. The hold that detailed routing takes from the global
route's figure (19.5 ps at FF in ``func`` and 31 ps in ``shift`` in run 30) is therefore not covered
before routing; it is left to a repair after routing, and the full ECO that can add buffers there has
not yet converged. The clock estimate of the tree stage is unchanged: trial 1 shows that the
platform's estimate predicts the global route far better but builds a deeper and slower tree, so
changing it needs the balancing target of the tree stage changed with it (padding toward a lower
arrival than the ninetieth percentile), which has not been tried.

The changed stage was started again on the run 31 tree at 17:46 (``make groute``, 8 threads).
Its global route, slew repair and setup rounds repeat the lines above exactly, and the hold repair to
10 ps then took about 14 minutes:

.. code-block:: text

   global route after setup_again ss: setup wns 2.6 tns 0.0, hold wns -34.5
   global route after setup_again ff: setup wns 250.1 tns 0.0, hold wns -37.5
   [INFO RSZ-0046] Found 616 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 680 hold buffers.
   global route after hold ss: setup wns 2.6 tns 0.0, hold wns 17.5
   global route after hold ff: setup wns 250.1 tns 0.0, hold wns 9.2

Hold is met at both corners on global-route parasitics with 680 buffers where the 30 ps margin
spent 6,111 and left -12.7 ps. The last slew repair, the readiness check and the shift session of
this second start had not finished when this record was written, and the run was stopped with the
session, so neither start wrote a global-route database.

The slew repair with the fanout limit did not split the 84-load scan-enable net of ``_224014_``
(459.4 ps after the first repair); why is not known, because the stage was stopped before it wrote a
database on which the net could be read.

Threads and times
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - Synthesis
     - 8 (Yosys, one process)
     - 2 min 30 s
   * - Floorplan and grid
     - 4
     - 2 min 30 s
   * - Placement
     - 8
     - 4 min 30 s
   * - Tree, with its shift session
     - 8
     - 24 min
   * - Global route: route, slew and two setup repairs
     - 8
     - 54 min
   * - Global route: hold repair
     - 8
     - 2 h 3 min, to its buffer budget
   * - Global route: last slew repair
     - 8
     - stopped after 2 min
   * - Global route at the 10 ps margin, to the end of its hold repair
     - 8
     - 1 h 4 min (hold repair about 14 min), then stopped
   * - CI run of commit 01ccd18 (``.ci/run``, empty HOME)
     - 4
     - 910 s, passed

Not run
-------

The end of the global-route stage and its shift session, detailed routing, the final stage, the
views, the own checks and the sign-off command on this run. The figures above are the flow's own on
global-route parasitics, not sign-off figures, and the figures in the README's targets table remain
those of run 30.
