Run 14: detailed routing stops at SRAM pins
===========================================

``flow/7_route.tcl`` was run on the run 13 route (commit a7cf960, 14 threads). Pin access (9.5 minutes) and track assignment (1 minute) completed, and the first optimization iteration stopped at about 10% of its workers, 20 minutes in, with 41 nets that the maze router could not connect:

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
   Failed to find a path between pin u_meta_cache.g_way\[0\].u_tag.u_macro/rd_out[23] and source aps:
   ( 307 592 3 ) (Idx) / ( 31920 18396 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_meta_cache.g_way\[0\].u_tag.rdata\[23\] in worker of routeBox ( 31920 15960 ) ( 35910 19950 ).
   Failed to find a path between pin u_meta_cache.g_way\[0\].u_tag.u_macro/wd_in[15] and source aps:
   ( 615 392 5 ) (Idx) / ( 35910 32208 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_meta_cache.g_way\[0\].u_tag.wdata\[15\] in worker of routeBox ( 31920 31920 ) ( 35910 35910 ).
   Error: 7_route.tcl, 9 DRT-0255

Every failing net ends at an SRAM pin, on eight of the twenty macros:

.. list-table::
   :header-rows: 1

   * - Macro
     - Failing pins
   * - ``u_meta_cache.g_way[2].u_data``, ``g_way[3].u_data`` (``fakeram_256x64``)
     - 6 each
   * - ``u_meta_cache.g_way[0].u_tag``, ``g_way[1].u_tag`` (``fakeram7_256x34``)
     - 5 each
   * - ``u_meta_cache.g_way[2].u_tag``
     - 3
   * - ``g_stage[1].g_bank[0]`` (``fakeregfile_128x64``)
     - 5
   * - ``u_merge_ctrl.g_pipe[0].u_merge_pipe.g_buffer[0]``, ``g_pipe[1]...g_buffer[0]`` (``fakeram7_64x256``)
     - 3 each

The database has 1,000 units per micron and 0.57 um global-route cells, so every worker is 3.99 um square, and the points that the router could not join to the pins lie on worker edges. The net ``u_meta_cache.g_way[0].u_tag.rdata[23]`` shows the geometry. Its global route runs on M4 from the pin at the macro's left edge (x = 32.778 um) to a cell at x = 30.5 um. The macro's LEF makes each signal pin a 24 nm square on M4 and covers the whole macro with an obstruction on M1 to M4, so a pin can only be reached by an M4 wire from outside along its own row. M4 tracks run every 48 nm from y = 12 nm, and the pin's centre at y = 18.414 um lies 18 nm off its nearest track. A count over the route database found every one of the 4,636 signal pins of the 20 macros off the M4 tracks, because the floorplan snapped the macros to the row grid (0.27 um) and nothing aligned their pins. The router reached most of them with off-track jogs and failed on 41. That off-track pins are the cause of those 41 failures is the likely reading, not a proven one, since no maze log was written. The route database was not written, so no GDS, views, extraction, IR analysis or sign-off run on a routed layout exist yet.

Fix
---

The floorplan now moves each macro down by less than one M4 pitch until its pins lie on the M4 tracks (``align_pins`` in ``flow/2_floorplan.tcl``), and reports any pin left off them. The floorplan stage at the fixed commit put all 4,636 pins on tracks and reported none off, with the same outline and utilization. The power grid, placement, clock tree and routes of runs 11 to 13 were made before the fix and must all be built again, since every later stage follows the macros. That rebuild and the detailed routing after it were not run.

Next steps
----------

Rebuild from the floorplan with ``make``, then detailed routing. If pin nets still fail at the macros, a maze log (``-output_maze``) of one failing worker and less global-route capacity over the macros on M5 to M7 are the next things to try.
