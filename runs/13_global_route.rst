Run 13: global route of the run 12 tree
=======================================

Run 10 needed 33 rerouting rounds and 66 minutes to clear its overflow, and its wire grew by 8% on the way. A short route of the run 08 tree with three rounds and congestion allowed showed where the overflow sat:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              818804        368433           45.00%             2 /  0 / 23
   M4             1236448        548143           44.33%             2 /  0 / 50
   M6             1154453        410667           35.57%             3 /  0 / 361
   Total          7433045       2542093           34.20%             8 /  3 / 439

Most of it was on M6 at 35% use, where the layer adjustment of 0.15 took tracks that the upper layers do not need for pin access. M5 to M7 now keep 0.05 in reserve (``flow/6_groute.tcl``). That same short route also gave -138.8 ps setup and -69.0 ps hold on the run 08 tree on its global-route parasitics. The -757.1 ps that run 10 printed before its repair was timed before any parasitics had been estimated in the stage, with bare pin loads on every net of the tree, and says nothing about the route. The stage now estimates first and then reports.

This run routed the run 12 tree at commit 0605f79 on 8 threads. It cleared the overflow after 25 rounds in 46.5 minutes with 3% less wire than run 10:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              819013        403096           49.22%             0 /  0 /  0
   M3             1451593        647019           44.57%             0 /  0 /  0
   M4             1236448        568581           45.99%             0 /  0 /  0
   M5             1628215        455125           27.95%             0 /  0 /  0
   M6             1314907        459041           34.91%             0 /  0 /  0
   M7             1466448        145141            9.90%             0 /  0 /  0
   Total          7916624       2678003           33.83%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 1845511 um

``repair_design`` on the global-route parasitics then inserted 1,204 buffers on 705 nets, and setup repair started from -276.8 ps at SS with 1,864 failing endpoints, the worst at a metadata data macro's address input (``u_meta_cache.g_way[0].u_data.u_macro/addr_in[3]``).

That repair took 17 minutes and ended at -463.9 ps with TNS -5,461 ps on 84 endpoints, the worst a clock gate enable (``_221429_/ENA``). Its hold pass, from -88.5 ps on 1,702 endpoints at the 2% buffer budget, had not finished after 26 more minutes and was stopped, so that detailed routing could start within the session. The stage no longer repairs: a second route of the same tree with the stage as it is now committed (4 threads) wrote the database that goes on to detailed routing, and timing is repaired once on extracted parasitics in the final stage.

.. list-table:: Global-route parasitics, SS and FF
   :header-rows: 1

   * - Figure
     - Run 13, no repair
     - Run 13, after setup repair (stopped in hold repair)
   * - Setup WNS / TNS at SS
     - -606.8 / -205,422 ps
     - -463.9 / -5,461 ps
   * - Hold WNS at SS / FF
     - -88.5 / -83.0 ps
     - -88.5 ps before hold repair
   * - Wire
     - 1,845,511 um
     - not read

The worst setup path without repair shows where the time goes. Two nets carry most of it, a buffer output of 88.9 fF that fans out to eight loads and a single-load net of 32.9 fF, both long on this route:

.. code-block:: text

     2    1.5   31.6   67.4  550.7 ^ u_meta_cache.epoch[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     8   88.9  499.2   99.6  650.3 ^ _138739_/Y (BUFx2_ASAP7_75t_SL)
     1    0.7   35.3  430.4 1080.7 v _190563_/Y (XNOR2x2_ASAP7_75t_R)
     ...
     1   32.9  528.6  200.0 1699.4 ^ _190613_/Y (AO21x1_ASAP7_75t_R)
     1    2.7   41.5  208.6 1908.1 ^ _190667_/Y (OA22x2_ASAP7_75t_R)
                            1909.1   data arrival time
   ss -606.8 u_meta_cache.epoch[2] -> u_meta_cache.line_q[62]

The slew and capacitance misses of such nets are left to ``repair_design`` in the final stage's ECO. Whether the detours of the 25 rerouting rounds made them long, or the placement did, was not checked.
