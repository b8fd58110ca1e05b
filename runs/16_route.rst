Run 16: global and detailed route of the run 15 tree, and why the route detours
==============================================================================

This run takes the clock-tree database of run 15 (track-aligned macros, commit 4763f59 flow) through
global routing and into detailed routing. Both ran from the run 15 database in ``build/kaituna_tce``
with the stage scripts of commit 2514796: global route on 8 threads (mostly one), detailed route on
12. Detailed routing did not finish, so the final stage, GDS, the hand-off views and the full
sign-off on a routed database did not run.

Global route
------------

``flow/6_groute.tcl`` (layer adjustments 0.45, 0.30, 0.20 and 0.05 on M2, M3, M4 and M5 to M7)
cleared its overflow after 39 rerouting rounds in 75.9 minutes (run 13 on the run 12 tree: 25 rounds,
46.5 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              818806        405373           49.51%             0 /  0 /  0
   M3             1450881        654944           45.14%             0 /  0 /  0
   M4             1236154        571911           46.27%             0 /  0 /  0
   M5             1627414        470415           28.91%             0 /  0 /  0
   M6             1314873        457315           34.78%             0 /  0 /  0
   M7             1466448        161524           11.01%             0 /  0 /  0
   Total          7914576       2721482           34.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1875370 um
   [INFO GRT-0303] Global routing runtime = 01:15:52
   global route ss: setup wns -929.5 tns -339463.4, hold wns -95.2
   global route ff: setup wns -308.7 tns -1148.5, hold wns -123.4

Timing on the global-route parasitics is far worse than on the placement estimates of the same tree
(-53.6 ps setup, hold met, run 15). The worst ``mclk`` path at SS runs into a clock gate enable
through two long nets:

.. code-block:: text

     3   58.7  767.0  292.7  810.9 ^ g_decode[1].u_decode_pipe.row_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     2    1.3  155.1  297.9 1108.8 v _213102_/Y (INVx1_ASAP7_75t_R)
     4   86.5  518.3  140.0 1248.8 v _213103_/Y (AND2x2_ASAP7_75t_R)
     1   15.1  481.5  726.0 1974.8 ^ _215812_/Y (AOI21x1_ASAP7_75t_SL)
               483.2   16.1 1991.0 ^ _221385_/ENA (ICGx1_ASAP7_75t_R)
                           -929.5   slack (VIOLATED)

The slew report of the stage also lists the D pins of ``g_decode[1].u_decode_pipe.crosses[*]`` at
74,104 ps against the 320 ps limit, a figure no real wire gives; it was not traced, and the
extracted parasitics of the final stage are the ones to judge.

Where the time goes: detours around the macro rows
--------------------------------------------------

Run 13's record left open whether the long nets came from the placement or from the rerouting rounds.
Both estimates were read on the run 13 route for the nets of its worst path (``report_net`` after
``estimate_parasitics -placement`` and then ``-global_routing``, same database):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Pins and span
     - Wire cap, placement estimate
     - Wire cap, global route
   * - ``_093209_`` (``_138739_`` BUFx2)
     - 9 pins, x 30 to 152 um, y 23 to 27 um
     - 22.60 fF
     - 82.78 fF
   * - ``_053326_`` (``_190613_`` AO21x1)
     - 2 pins, (71, 18) to (126, 17) um
     - 9.63 fF
     - 32.39 fF
   * - ``u_meta_cache.way_free[0]``
     - 4 pins, x 30 to 109 um
     - 14.85 fF
     - 21.67 fF
   * - ``_053324_`` (``_190611_`` BUFx2)
     - 11 pins, x 70 to 85 um
     - 8.50 fF
     - 8.86 fF

The two-pin net ``_053326_`` spans 55 um, and its 101 route guides climb from y = 18 um to
y = 68 um and back, with a zigzag on M2 to M4 above the metadata macro row. Its ends sit in two
channels of that row (the metadata ways are placed from x = 6 to 164 um at y = 6 to 48 um, data and
tag of each way facing a 10 um channel). The macros block M1 to M4, so M6 is the only horizontal
layer over the row, and the rerouting rounds pushed such nets out of the row. The long nets come from
the route, not from the placement.

A first global route of each placement without rerouting rounds
(``global_route -allow_congestion -congestion_iterations 0``, same layer adjustments, one thread,
about 8 minutes) shows where the overflow starts. The run 15 placement:

.. code-block:: text

   M2  222   M3  10   M4  736   M5  16   M6  3498   M7  2   total 4484, wire 1,594,119 um
   setup -39.0 ps, TNS -2,119.7 ps, hold -5.8 ps (ideal clocks, global-route parasitics)

   overflow per 25 um square (rows from y = 225 down to 0, columns from x = 0 to 325)
    225    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    200    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    175    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    150    0    0    3    0    0    0    0    0    0    0    0    0    0    0
    125    0    0   12   63   27    1   25   10    0    0    0    0    0    0
    100    0    0    0   10    5   61  238  571   92  190  269   77    0    0
     75    0    0   14   90   29   34   17   41   14  184   84    3    0    0
     50    0    0    0   26   79   25    7    2    0    0    0    0    0    0
     25    0   22   78  409  299  410  266    4    0    0    0    0    0    0
      0    0   32   70  220  131  142   98    0    0    0    0    0    0    0

.. figure:: 16_congestion_fp0.png

   First-route overflow of the run 15 placement per 5 um square (darker red for more, peak 127),
   macros in grey, L outline in black. Drawn by ``scripts/congestion_map.py`` from the route's
   congestion report and a DEF of the run 15 macros.

Almost all of it is on M6, over the metadata row (bottom left) and along the staging banks and the
lower merge buffers (y = 70 to 125 um), the three macro rows. The top of the L has none.

Two floorplan changes were judged the same way and neither helped, so neither is in the flow
(``channel_blockage_width`` is 0 in ``flow/config.tcl``):

.. list-table::
   :header-rows: 1

   * - Placement
     - Placement WNS / TNS (ps)
     - First-route overflow (M6)
     - Wire (um)
   * - run 15 floorplan
     - -38.0 / -295.4
     - 4,484 (3,498)
     - 1,594,119
   * - soft blockages in all 17 gaps between macros of a row
     - -1.1 / -1.7
     - 8,707 (4,671)
     - 1,722,781
   * - soft blockages in the 10 gaps of the staging and merge rows only
     - -57.1 / -275.0
     - 4,678 (3,600)
     - 1,689,619

.. figure:: 16_congestion_fp1.png

   The same map with soft blockages in all 17 gaps (run 16 fp1, peak 504).

With every gap blocked, the metadata logic packed into the strip above its row (1,682 in one square)
and the merge logic beside its buffers; the staging row itself improved. Routability-driven global
placement (``-routability_driven``) was also tried on the run 15 floorplan and gave the same placement
to the digit (-38.0 / -295.4 ps): its congestion estimate never called for inflation, so it was
dropped. What remains is a floorplan question: the metadata ways and the merge buffers leave M6 as
the only horizontal layer across the bottom left and the middle band, where their own logic needs
the most horizontal wire.

Detailed route
--------------

``flow/7_route.tcl`` on 12 threads from the global route: pin access 8.5 minutes with no
unreachable pin (the run 14 failure on SRAM pins did not recur on the track-aligned macros), then
iteration 0 in 64.6 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57411.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    774      0    763      0    184      0    271      0
   EOL                  0   2045      0    540      0    459      0     88      0     80      0     15
   Metal Spacing      244    985      0   3141      0   1565      0    814      0    537      0     79
   Recheck             20   8319      0   5512      0   1805      0   1424      0   1021      0    368
   Short                0   3468    149   1283     39   1567     87    774     25    535     88    219
   eolKeepOut           0  13101      0   1824      0   2336      0    471      0    247      0     97
   [INFO DRT-0267] cpu time = 12:15:08, elapsed time = 01:04:37, memory = 40876.27 (MB), peak = 44916.00 (MB)
   Total wire length = 1568467 um.
   Total number of vias = 1784962.

Iteration 1 had come down to 32,779 markers at its midpoint after 47 minutes, with the process at
46.5 GB of the machine's 47 GB. At that rate the route would have needed several more hours, so
it was stopped, and the route was started again with ``DROUTE_END_ITER=1`` to write a dirty
database after the first iteration. Iteration 0 repeated exactly on the same 12 threads (57,411
markers, 61.8 minutes, peak 45.5 GB), but the router then began iteration 1 as well, so the setting
names the last iteration run, not the number of iterations. Iteration 1 would again have taken
about 90 minutes, more than the time left for the later stages, so that route was stopped too. No routed database was written in this run.

Next steps, from what this run showed:

- The route cannot converge while the first global route overflows by thousands of tracks on M6
  over the macro rows. The floorplan needs a metadata and merge arrangement that leaves horizontal
  layers to the logic between the macros, judged by the first-route overflow map above before any
  tree or detailed route is built.
- Detailed routing of this design needs about 45 GB on 12 threads; fewer threads or a design that
  routes with fewer markers is needed to stay inside the machine's 47 GB.
- ``DROUTE_END_ITER=0`` should give a database after iteration 0 alone (about 70 minutes with pin
  access), which is the quickest path to a dirty layout for GDS and the full sign-off.

Not run or not reached
----------------------

- A detailed route to its end, and so the final stage (extraction, fill, ECO, IR), GDS, the hand-off
  views, the clock report on a routed database and ``signoff run`` in full on a routed database.
- Shift-mode timing.
- The 74,104 ps slew figures of the global-route report were not traced.
