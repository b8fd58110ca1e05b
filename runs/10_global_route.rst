Run 10: global route of run 08
==============================

This run takes the clock tree database of run 08 through ``flow/6_groute.tcl`` at commit abb76f8 on 12 threads, with the layer adjustments of that script (M2 0.45, M3 0.30, M4 0.20, M5 to M7 0.15). Global routing ends with no overflow, after 33 extra iterations and 66 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              818804        391253           47.78%             0 /  0 /  0
   M3             1451593        746413           51.42%             0 /  0 /  0
   M4             1236448        547793           44.30%             0 /  0 /  0
   M5             1490988        506589           33.98%             0 /  0 /  0
   M6             1154453        398799           34.54%             0 /  0 /  0
   M7             1280759        158480           12.37%             0 /  0 /  0
   Total          7433045       2749327           36.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1902006 um
   [INFO GRT-0014] Routed nets: 154564
   [INFO GRT-0303] Global routing runtime = 01:05:53

Timing on the global-route parasitics, before the repair of this stage, is far worse than on the placement estimates of run 08:

.. code-block:: text

   global route before repair ss: setup wns -757.1 tns -142603.7, hold wns -296.8
   global route before repair ff: setup wns -375.1 tns -1076.7, hold wns -285.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08, placement estimates
     - Run 10, global route, before repair
   * - Setup WNS / TNS at SS
     - -148.6 / -695 ps
     - -757.1 / -142,604 ps
   * - Hold WNS at SS / FF
     - -75.3 / -74.9 ps
     - -296.8 / -285.5 ps
   * - Overflow
     - not measured
     - 0

These two lines were timed before the stage had estimated any parasitics, with bare pin loads on every net, so they do not describe the route (runs/13_global_route.rst). A short route of the same tree timed on its global-route parasitics gave -138.8 ps setup and -69.0 ps hold. After the stage's ``repair_design`` on these parasitics, setup repair started from -443.1 ps, with 1,632 violating endpoints and a clock gate enable again the worst:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -443.116 |   -68641.4 |  -176457.2 |   1632 | _221642_/ENA

So about 300 ps of the first figure were slew and capacitance misses on global-route wires that the placement estimates had not shown. The paths were not read before this record was written, because the stage's own reports come after its repair. The repair was still running when the session ended, and detailed routing, the final stage, GDS and the views were not run.

The iterations to remove overflow took most of the runtime, so M2 and M3, whose usage is highest, are where the next run's layer adjustments should be read against the congestion report (``6_congestion.rpt``).
