Run 29: rebuild to global route with the changed RTL, grid and flow
===================================================================

This run rebuilds the block from an empty build folder with the RTL changes since run 26 (read
control lane address copies, constant flops removed, walker prefetch bounded), the power grid of
run 27 and the flow changes of run 28. Synthesis to placement ran at commit a834d8c, the tree stage
was restarted at commit 72e95f8 after a fault in it was found (below), and the first global route is
the stage of that commit; the second ran at commit 6b57a23. Every stage ran at its pinned thread count (placement, tree and global
route on 8), beside other simulation work and the CI run of commit a0d1431 on 4 threads. Detailed routing was
not started in this session.

.. figure:: 29_placement.png

   Run 29 after global routing: macros by group, unit areas by register placement, pin edges.

Synthesis to placement
----------------------

Synthesis took 3 min 19 s and gave 130,240 cells (10,974 SLVT, 8.4%), 1,911 more than run 26,
mostly the walker's last-sector arithmetic. The floorplan stage used the fixed outline:

.. code-block:: text

   floorplan: die 327.456 x 246.240 um, notch 163.728 x 123.120 um
   floorplan: cells 17305.7 um2, scan growth 1966.4 um2, macros 12780.8 um2, core of the L 59240.1 um2, utilization 54.1%
   floorplan: 26956 flops swapped for scan flops
   pdn: M5 straps at an offset of 0.972 um

Placement took 6 min. ``buffer_ports`` put 341 buffers on inputs and 422 on outputs, and setup was
repaired to the 50 ps margin with one corner loaded:

.. code-block:: text

   scan: mclk chains 1704 1705 1705 1705 1705 1705 1705 1704 1705 1705 1705 1705 1705 1705 1705
   scan: hclk chains 1383
   worst slack max 0.9
   worst slack min 27.5
   tns max 0.0

The margin was not reached everywhere, but no endpoint failed. The worst path from a read-control
select register into ``job_q`` now passes three buffers of fanout 10 and has 126.0 ps of slack; on
the run 26 placement the same path passed an inverter, a NOR and six buffers and had 6.8 ps.

Clock tree
----------

The first start of the tree stage found 1,196 registers that launch clock gate enables with under
60 ps of slack, but held only 14 branches to the mean, because the timer names those registers with
bare brackets where odb escapes them. The stage was stopped, fixed and started again (commit
72e95f8):

.. code-block:: text

   cts: 230 clock gates, 1234 copies added at up to 24 registers a gate
   cts: gated branches round 0, mean 282.5 ps, branches 190.5 to 373.2 ps, 0 chain ends removed
   cts: 222 branches launch clock gate enables and are padded only up to the mean of 282.5 ps
   cts: 1069 of 1556 branches padded toward 300.8 ps, branches now 250.1 to 373.2 ps, mean 290.8 ps
   cts: scan_clk split at 96.7 153.4 um, 2 trunk stages over 177.3 um, legs of 95.1 um
   cts: scan_clk at the mclk mux 160.1 ps, at the hclk mux 160.8 ps
   cts: hclk delay of 11 stages, -1.3 ps short of the mclk depth
   cts before repair ss: setup wns -125.1 tns -39725.3, hold wns -93.3
   cts ss: setup wns -3.0 tns -10.7, hold wns 13.8
   cts ff: setup wns 190.4 tns 0.0, hold wns 9.8
   cts: mclk nominal latency ss 298.5 ps
   shift before repair ss: setup wns 5335.7 tns 0.0, hold wns -54.9
   shift ss: setup wns 5335.7 tns 0.0, hold wns 11.6
   shift ff: setup wns 5517.6 tns 0.0, hold wns 10.1

The placement margin shows before the repair: -125.1 ps and TNS -39.7 ns against -248.7 ps and
-122.2 ns on the run 26 placement. The nominal ``mclk`` latency at SS fell from 309.9 to 298.5 ps.
The tree's hold repair inserted 1,392 buffers (run 26: 3,837) and the shift session 167. All 28
scheduled SRAM pins landed within 10.3 ps of plan on placement estimates.

Global route, first attempt
---------------------------

Global routing took 2 min 46 s with no overflow (M2 48.4%, M3 45.5%, M4 40.3%, M5 24.0%, M6 24.5%,
M7 5.7% of the resources) and 1.607 m of wire. The wider M5 straps of run 27 left 1,539,534 M5
resources against 1,628,215 in run 13. The repairs then ran in turn:

.. code-block:: text

   global route ss: setup wns -93.9 tns -8199.8, hold wns -37.1
   global route after design ss: setup wns -57.6 tns -7646.2, hold wns -34.5
   global route after setup ss: setup wns -26.6 tns -97.6, hold wns -34.5
   global route after hold ss: setup wns -26.6 tns -97.6, hold wns 19.2
   global route after hold ff: setup wns 256.0 tns 0.0, hold wns 5.1
   groute: not ready for detailed routing: setup -26.6 ps at SS, 5 slew and 0 capacitance misses
   shift global route ss: setup wns 5343.4 tns 0.0, hold wns 10.1
   shift global route ff: setup wns 5581.5 tns 0.0, hold wns 6.2

The whole stage took 42 minutes. Against run 26 at the same point, setup went from -106.1 to
-26.6 ps, TNS from -31,670 to -97.6 ps, ``func`` hold from -21.0 / -8.8 to +19.2 / +5.1 ps, and
``shift`` hold from -145.2 / -121.8 (run 26 global route read with the shift constraints) to
+10.1 / +6.2 ps. The worst path is arithmetic in a merge pipe, launched behind a gate copy:

.. code-block:: text

    23   16.3   41.7   38.7  348.6 ^ _224070__split22/GCLK (ICGx5_ASAP7_75t_SL)
                42.4    3.1  351.7 ^ u_merge_ctrl.g_pipe[0].u_merge_pipe.c_buffer$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     1   11.6   75.5   34.7 1205.5 ^ _219082_/Y (NAND2x2_ASAP7_75t_SL)
                87.7   16.7 1222.1 ^ u_merge_ctrl.g_pipe[0].u_merge_pipe.w1_widths[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    25   34.7   43.0  112.0 1237.3 ^ clkbuf_leaf_62_g_decode[0].u_decode_pipe.clk/Y (BUFx16f_ASAP7_75t_SL)
                            -26.6   slack (VIOLATED)

The five slew misses (worst 387.5 ps against 320 ps, on an output buffer's input) came after the
slew repair, from the hold buffers and legalization. The setup repair had taken only the worst fifth
of the 1,022 endpoints, and 193 were still failing. The stage now runs a second setup round over
every endpoint that the first leaves, and ``repair_design`` once more after the hold repair.

Global route, second attempt
----------------------------

The stage of commit 6b57a23 ran again on the same tree (58 minutes). The global route and the
first two repairs repeat the first attempt exactly, then the second setup round and the final slew
repair take it to the start condition of detailed routing:

.. code-block:: text

   global route after setup ss: setup wns -26.6 tns -97.6, hold wns -34.5
        final |       0 |     331 |       52 |      0 |    15 |    +0.0% |   11.500 |   -24202.0 |        0.0 |      3 | ...w1_widths[2]$_DFF_P_/D
   global route after setup_again ss: setup wns 11.5 tns 0.0, hold wns -34.5
   global route after hold ss: setup wns 11.5 tns 0.0, hold wns 19.2
   global route after hold ff: setup wns 256.0 tns 0.0, hold wns 5.1
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   global route ss: setup wns 11.5 tns 0.0, hold wns 19.2
   global route ff: setup wns 256.0 tns 0.0, hold wns 5.1
   groute: ready for detailed routing
   shift global route ss: setup wns 5343.4 tns 0.0, hold wns 10.1
   shift global route ff: setup wns 5581.5 tns 0.0, hold wns 6.2

No incremental route left overflow (the router writes its congestion report only on overflow, and
none was written). Design area is 34,230 um2. The worst ``mclk`` path is still the merge-pipe
arithmetic of the first attempt, now at +11.5 ps.

.. list-table:: Global route, SS and FF, flow figures on global-route parasitics
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 29, first attempt
     - Run 29, second attempt
   * - Setup WNS / TNS at SS, ``func``
     - -106.1 / -31,670.0 ps
     - -26.6 / -97.6 ps
     - +11.5 / 0 ps
   * - Hold at SS / FF, ``func``
     - -21.0 / -8.8 ps
     - +19.2 / +5.1 ps
     - +19.2 / +5.1 ps
   * - Hold at SS / FF, ``shift``
     - -145.2 / -121.8 ps
     - +10.1 / +6.2 ps
     - +10.1 / +6.2 ps
   * - Slew misses
     - not counted
     - 5
     - 0
   * - Overflow
     - 0
     - 0
     - 0

Region route of the new grid
----------------------------

Before the full route, the stack form and the notch edge were tried on one window of the first
global route's database with ``scripts/region_route.tcl``: every instance outside the window
(150 to 262 um by 60 to 172 um) is removed, the remaining 19,719 instances and 18,124 nets are routed
globally and in detail (iterations 0 to 4, 4 threads) against the whole power grid. The window holds
the notch corner, 60 um of the read-channel pins on the horizontal notch edge, two staging banks and
the core stacks under every M8 strap that crosses it. It took 44 minutes and 9.7 GB and left five markers:

.. code-block:: text

   region: 19719 instances and 18124 nets inside 150 60 262 172 um
   region: 5 violations after detailed routing
   M3 Metal Spacing, VSS and VDD against signal nets (2), M3 EOL keep-out (1), M4 EOL keep-out at a
   staging bank pin (1), M5 Metal Spacing at a read pin of the notch edge (1)

None is on M6 or at a stack, where the run 26 route had 168 supply markers, and none is an M5 supply
marker at the notch, where it had 460. This is one window, not the route of the block.

Memory and threads
------------------

Detailed routing is pinned at 12 threads. Its peak does not follow the thread count (46.0 GB on 12
threads in run 26, 45.2 GB on 5 threads in the ECO trial of run 26), so the route target now stops
at once when memory and swap together are under 50 GB. This machine has 47 GB of memory and a
24 GB swap file under ``/var/cache``, which was added by hand and is not part of the flow.

Not run
-------

Detailed routing, the final stage, the hand-off views, the own checks and the sign-off command on
this run's databases. Its databases stay in the build folder with stamps that match the commit that
records this run, so ``make route`` starts at detailed routing.
