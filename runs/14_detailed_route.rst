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

The database has 1,000 units per micron and 0.57 um global-route cells, so every worker is 3.99 um square. The points that the router could not join to the pins lie on worker edges, and several lie over the macro itself. For ``u_meta_cache.g_way[0].u_tag``, which spans x = 32.778 to 41.708 um, the point (35.910, 32.208) is 3.1 um inside the macro on a layer above the pins. The global route therefore brings some pin nets in over the macro, and the detailed router must come down from there to an M4 pin at the macro's edge, under the macro grid's M5 straps at a 2.16 um pitch. That descent is the likely block. It was not confirmed, because no maze log was written and the area was not inspected closely. A view of the placed database from x = 30 to 35 um and y = 9 to 14 um shows no cell between the tap column and the macro, so crowded cells beside the macro are not the cause there.

The route database was not written, so no GDS, views, extraction, IR analysis or sign-off run on a routed layout exist yet.

Next steps
----------

The fix must keep pin nets from approaching SRAM pins over the macro, or give them a way down there. Three candidates, in order of cost:

1. A maze log (``-output_maze``) and a close view of one failing worker, to see which shape blocks the descent.
2. Less global-route capacity over the macros on M5 to M7 (``set_global_routing_region_adjustment``) or a larger macro extension, so that pin nets reach the pins along M4 from the side.
3. Macro-grid M5 straps kept clear of the pin edge, which changes the power grid and needs the grid checks again.

Each of them needs global routing again (47 minutes on 8 threads) before detailed routing can be tried.
