Runs
====

Every figure is at the SS corner (0.63 V, 100 C) in the ``func`` mode, with 5% derates and the
setup uncertainty. Runs up to 07 use ideal clocks and placement estimates of the parasitics, runs 08 and 12
propagated clocks on placement estimates, and runs 10, 13 and 16 propagated clocks on global-route parasitics.
Hold is the worst of SS and FF from run 08 on. The SRAM timing rests on
the typical-only fakeram views with a 10% derate, so the macro paths are estimates. Run 10 is the first
to reach global routing. Detailed routing was tried in runs 14 and 16 and stopped both times. Run 17 is the first
routed database: one router iteration, no ECO, dirty by design, with its DRC given as the router's
marker count and its timing on extracted parasitics. Run 19 is the full detailed route of the fp9
floorplan, which ended with its session before it wrote a database. Run 20 is the first full
sign-off run with a verdict, on the run 17 database. Run 25 is the first full ``make signoff`` on a
database of the current flow (fp9 floorplan, four router iterations, threshold-voltage ECO), and run 26 the first
from a clean build folder with every RTL register kept. Runs 16 fp0 to fp2 and 18 fp1 to fp9 are first
global routes of placements with ideal clocks and no rerouting rounds, to compare overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - placement, units partly stubs
     - 159,008
     - -6,712
     - -1,504,900
     - +7.4
     - not run
     - not run
     - 34,740
     - 01_first_placement.rst
   * - 03
     - placement, full RTL
     - 136,763
     - -814.1
     - -936,925
     - -0.4
     - not run
     - not run
     - 33,631
     - 03_full_rtl_placement.rst
   * - 04
     - placement
     - 134,057
     - -28.1
     - -1,221
     - -1.6
     - not run
     - not run
     - 33,188
     - 04_scan_enable_and_gates.rst
   * - 05
     - placement
     - 133,236
     - -54.8
     - -439
     - +0.7
     - not run
     - not run
     - 33,058
     - 05_placement.rst
   * - 06
     - placement
     - 131,515
     - -215.7
     - -6,655
     - +1.2
     - not run
     - not run
     - 32,866
     - 06_install_line.rst
   * - 07
     - placement
     - 128,545
     - -2.9
     - -6.6
     - +2.2
     - not run
     - not run
     - 32,685
     - 07_placement.rst
   * - 07 gates 128
     - placement, gates only for 128 flops or more
     - 149,847
     - -218.7
     - -191,281
     - +1.8
     - not run
     - not run
     - not read
     - cts_gates.rst
   * - 08
     - clock tree, taps, repair (run 07 placement)
     - 128,545
     - -148.6
     - -695
     - -75.3
     - not run
     - not run
     - 35,116
     - 08_clock_tree.rst
   * - 09
     - full sign-off run without a routed database
     - 128,545
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - 09_signoff_full.rst
   * - 10
     - global route of run 08, timed before parasitics were estimated
     - 128,545
     - -757.1
     - -142,604
     - -296.8
     - 0
     - not run
     - not read
     - 10_global_route.rst
   * - 11
     - placement, state registers in RTL encoding
     - 128,422
     - -22.3
     - -118.7
     - +4.0
     - not run
     - not run
     - 32,650
     - 11_placement.rst
   * - 12
     - clock tree, chains in arrival bands, repair (run 11 placement)
     - 128,422
     - -45.6
     - -241.7
     - +9.4
     - not run
     - not run
     - 34,189
     - 12_clock_tree.rst
   * - 12 split
     - as run 12 with the clock gates split at 32 registers
     - 128,422
     - -56.5
     - -702.6
     - +9.8
     - not run
     - not run
     - 35,316
     - 12_clock_tree.rst
   * - 13
     - global route of run 12, no repair
     - 128,422
     - -606.8
     - -205,422
     - -88.5
     - 0
     - not run
     - 34,189
     - 13_global_route.rst
   * - 14
     - detailed route of run 13, stopped on 41 SRAM pin nets
     - 128,422
     - not read
     - not read
     - not read
     - 0
     - not reached
     - 34,189
     - 14_detailed_route.rst
   * - 15
     - clock tree on track-aligned macros (rebuild from the floorplan)
     - 128,422
     - -53.6
     - -207.5
     - +9.1
     - not run
     - not run
     - 34,277
     - 15_rebuild.rst
   * - 16
     - global route of run 15, no repair
     - 128,422
     - -929.5
     - -339,463
     - -123.4
     - 0 (39 rounds)
     - not run
     - 34,277
     - 16_route.rst
   * - 16 route
     - detailed route of run 16, stopped in iteration 1 (57,411 markers after iteration 0)
     - 128,422
     - not read
     - not read
     - not read
     - 0
     - 57,411 after iteration 0
     - 34,277
     - 16_route.rst
   * - 16 fp1
     - first global route of a placement with soft blockages in all 17 macro gaps, ideal clocks
     - 128,422
     - -57.1
     - -3,043
     - -10.1
     - 8,707 (no rounds)
     - not run
     - not read
     - 16_route.rst
   * - 16 fp2
     - as 16 fp1, blockages in the 10 gaps of the staging and merge rows only
     - 128,422
     - -59.5
     - -863.7
     - -10.5
     - 4,678 (no rounds)
     - not run
     - not read
     - 16_route.rst
   * - 16 fp0
     - as 16 fp1 on the run 15 placement (no blockages), the reference for both
     - 128,422
     - -39.0
     - -2,120
     - -5.8
     - 4,484 (no rounds)
     - not run
     - not read
     - 16_route.rst
   * - 17
     - detailed route of run 16 (iteration 0 only), final stage without ECO, GDS, views, full sign-off
     - 128,422
     - -1,101.6
     - -416,215.5
     - -119.9
     - 0
     - 57,411 router markers
     - 34,277
     - 17_route.rst
   * - 18 fp1
     - first global route of a placement, ideal clocks: metadata column, 10 um, no band, by pipe
     - 128,422
     - -22.9
     - -330.2
     - -12.2
     - 5,676 (no rounds)
     - not run
     - not read
     - 18_floorplan.rst
   * - 18 fp2
     - first global route of a placement, ideal clocks: metadata column, 15 um, no band, by pipe
     - 128,422
     - -57.6
     - -206.1
     - -13.1
     - 5,487 (no rounds)
     - not run
     - not read
     - 18_floorplan.rst
   * - 18 fp3
     - first global route of a placement, ideal clocks: metadata column, 10 um, no band, by slice
     - 128,422
     - -22.7
     - -1,001.2
     - -12.5
     - 7,558 (no rounds)
     - not run
     - not read
     - 18_floorplan.rst
   * - 18 fp4
     - first global route of a placement, ideal clocks: metadata column, 15 um, 20 um band, by pipe
     - 128,422
     - -29.7
     - -471.4
     - -13.0
     - 2,805 (no rounds)
     - not run
     - not read
     - 18_floorplan.rst
   * - 18 fp5
     - first global route of a placement, ideal clocks: metadata column, 15 um, no band, by slice
     - 128,422
     - -19.9
     - -1,537.0
     - -12.5
     - 3,613 (no rounds)
     - not run
     - not read
     - 18_floorplan.rst
   * - 18 fp6
     - first global route of a placement, ideal clocks: metadata column, 15 um, 20 um band, by slice
     - 128,422
     - -29.1
     - -340.1
     - -5.9
     - 1,221 (no rounds)
     - not run
     - not read
     - 18_floorplan.rst
   * - 18 fp7
     - first global route of a placement, ideal clocks: metadata column, 15 um, 30 um band, by pipe
     - 128,422
     - -28.5
     - -1,154.9
     - -12.9
     - 1,716 (no rounds)
     - not run
     - not read
     - 18_floorplan.rst
   * - 18 fp8
     - first global route of a placement, ideal clocks: metadata column, 15 um, 30 um band, by slice
     - 128,422
     - -25.2
     - -746.0
     - -1.5
     - 1,230 (no rounds)
     - not run
     - not read
     - 18_floorplan.rst
   * - 18 fp9
     - first global route of a placement, ideal clocks: metadata column, 15 um, 20 um band, by slice, merge pairs 25 um back
     - 128,422
     - -24.9
     - -395.1
     - -5.9
     - 951 (no rounds)
     - not run
     - not read
     - 18_floorplan.rst
   * - 18
     - fp9 floorplan through tree and global route, no repair
     - 128,422
     - -176.7
     - -19,080.5
     - -46.8
     - 0 (7.8 min)
     - not run (route killed at 28 GB)
     - 34,121
     - 18_floorplan.rst
   * - 19
     - detailed route of run 18 on 12 threads, not finished at the time of the record
     - 128,422
     - not measured
     - not measured
     - not measured
     - 0 (run 18)
     - 49,373 router markers after iteration 0, 488 after iteration 4 (471 on M5), 453 after iteration 8
     - 34,121
     - 19_route.rst
   * - 20
     - full sign-off run on the run 17 database, recorded: SIGNOFF FAIL (routing), nine checks open
     - 128,422
     - -1,101.6
     - -416,215.5
     - -206.3 (shift, SS)
     - not measured
     - 36,747 routing-check markers and 6,209 shorts
     - not read
     - 20_signoff.rst
   * - 21
     - rebuild through global route: register names, M8 pitch, split-gate tree; no repair after global route
     - 127,947
     - -142.9
     - -31,644.6
     - -39.3
     - 0 (7.2 min)
     - not run
     - 33,451
     - 21_rebuild.rst
   * - 22
     - detailed route of run 21, iterations 0 to 3 on 14 threads (2 h 0 min), final stage without ECO
     - 127,947
     - -180.2
     - -52,244.2
     - -41.3
     - 0 (run 21)
     - 132 router markers
     - not read
     - 22_route.rst
   * - 23
     - final stage on the run 22 route without ECO (ECO trial stopped in its reroute), GDS, own checks
     - 127,947
     - -180.2
     - -52,244.2
     - -41.3
     - 0 (run 21)
     - 132 router markers (run 22)
     - not read
     - 23_final.rst
   * - 24
     - ECO with rerouting on the run 22 route, stopped in router iteration 0 (3.5 million violations), no database
     - 127,947
     - -180.2
     - -52,244.2
     - -41.3
     - 0 (run 21)
     - not reached
     - not read
     - 24_eco.rst
   * - 25
     - threshold-voltage ECO on the run 22 route (1,388 swaps), final stage, GDS, views, full ``make signoff``
     - 127,947
     - -79.0
     - -11,844.1
     - -41.3
     - 0 (run 21)
     - 132 router markers (run 22)
     - not read
     - 25_signoff.rst
   * - 26
     - rebuild with every register kept and the hclk root chain, route (900 markers), threshold-voltage ECO (1,176 swaps), final stage, GDS, views, full ``make signoff``
     - 128,329
     - -58.5
     - -2,581.7
     - -2.2 (FF, ``func``)
     - 0
     - 900 router markers
     - 33,755 (``report_design_area``)
     - 26_signoff.rst
   * - 27
     - power grid trials on the run 26 floorplan and drop analysis on the run 26 route, no new route
     - 128,329
     - not run
     - not run
     - not run
     - not run
     - grid alone: 0 markers of M6.W.2, M6.S.1, M6.AUX.3 and V7.M7.EN.1 in eight windows
     - not read
     - 27_grid.rst
   * - 28
     - placement, tree and global-route trials on the run 26 databases
     - 128,329
     - -53.9 (global route, bounded repair)
     - -27,299.9
     - +11.6 in ``shift`` after its repair (trial tree)
     - 0
     - not run
     - not read
     - 28_flow_trials.rst
   * - 29
     - global route, rebuilt from an empty folder, ready for detailed routing
     - 130,240
     - +11.5 (global route)
     - 0
     - +5.1 (FF); +6.2 in ``shift``
     - 0
     - not run; region trial 5 markers
     - 34,230
     - 29_rebuild.rst
   * - 30
     - detailed route of run 29 (0 markers), threshold-voltage final stage; full ECO stopped in its reroute
     - 130,240
     - -1.8 (final, extracted)
     - -1.8
     - -14.4 (FF)
     - 0
     - 0 router markers
     - 34,230
     - 30_release.rst
   * - 31
     - global route of a rebuild with the recentred tree, stopped in its last slew repair after a 2 h hold repair; not routed
     - 130,240
     - +2.6 (global route)
     - 0
     - -12.7 (FF, after 6,111 hold buffers)
     - 0
     - not run
     - not reported
     - 31_rebuild.rst
   * - 32
     - global route of the run 31 tree at the 10 ps hold margin, detailed route (0 markers at iteration 9), threshold-voltage final stage; sign-off run stopped by a machine restart
     - 130,240
     - +0.1 (final, extracted; +8.4 at global route)
     - 0
     - -3.1 (FF, final)
     - 0
     - 0 router markers; LVS and DRC pass in the sign-off command
     - 34,679
     - 32_route.rst
   * - 33
     - global route of the run 31 tree with clock nets on M6 and M7; its detailed route was stopped by a machine restart
     - 130,240
     - +21.6 (global route)
     - 0
     - +4.1 (FF, global route)
     - 0
     - not run
     - 34,658 (global route)
     - 33_clock_layers.rst
   * - 34
     - release 1.0: rebuild from an empty build folder with clock nets on M6 and M7, detailed route (0 markers at iteration 16), threshold-voltage final stage, full ``make signoff``
     - 130,240
     - +0.6 (final, extracted; +21.6 at global route)
     - 0
     - -15.0 (FF, final)
     - 0
     - 0 router markers; LVS and DRC pass in the sign-off command
     - 34,660
     - 34_release.rst
   * - 35
     - rebuild from the RTL of the AHB reset and tile ordering changes (91330c3); global route without overflow, stopped by a crash of the setup repair
     - 133,805
     - -53.2 (global route, after slew repair)
     - -6,084
     - -38.8 (SS, global route)
     - 0
     - not run
     - not measured
     - 35_ordering.rst
   * - 36
     - start d of run 35 (RTL of dadcce3) taken from its tree to a detailed route (0 markers at iteration 8), threshold-voltage final stage, full ``make signoff``
     - 133,625
     - +11.7 (final, extracted; +33.0 at global route)
     - 0
     - -2.7 (FF, final)
     - 0
     - 0 router markers; LVS and DRC pass in the sign-off command
     - 35,000
     - 36_routed.rst
   * - 37
     - rebuild from an empty build folder with the RTL of ec92bef (``ENGINE_RESET`` doorbell reported by ``ERROR``), detailed route (0 markers at iteration 8), final stage with the register swap of cfd1922, full ``make signoff``
     - 133,351
     - +1.9 (final, extracted; +3.9 at global route)
     - 0
     - -3.1 (FF, final)
     - 0
     - 0 router markers; LVS and DRC pass in the sign-off command
     - 35,107
     - 37_final_rtl.rst
   * - 38
     - rebuild from an empty build folder with the RTL of 0dfd5e4 (one-surface walk rule); first detailed route killed for memory beside four testbench compilations, second to 0 markers at iteration 7; threshold-voltage final stage with two register swaps; sign-off not run
     - 134,043
     - -1.7 (final; +12.4 at global route)
     - -1.7
     - -20.5 (FF, final)
     - 0
     - 0 router markers; LVS and DRC not run
     - 35,038
     - 38_one_surface.rst
   * - 39
     - the routed database of run 38 (RTL of 0dfd5e4) through the final stage of 75b705d (register swaps for setup on capturing registers and for hold at FF), full ``make signoff``
     - 134,043
     - +3.8 (final, extracted, and in the sign-off command)
     - 0
     - -7.6 (FF, func, final and sign-off); -9.0 (FF, shift, sign-off)
     - 0
     - 0 router markers; LVS and DRC pass in the sign-off command
     - 35,038
     - 39_signoff.rst
   * - 40
     - the routed database of run 38 through the final stage of e6c1fd8 (as run 39, plus 199 register swaps for hold in ``shift``), full ``make signoff``; layout of record
     - 134,043
     - +3.8 (final, extracted, and in the sign-off command)
     - 0
     - -7.6 (FF, func and shift, final and sign-off)
     - 0
     - 0 router markers; LVS and DRC pass in the sign-off command
     - 35,038
     - 40_shift_swaps.rst
   * - cts 1
     - clock tree on the placement of run 01, LVT tree, propagated clocks, no repair
     - 159,008
     - -6,989
     - -1,873,952
     - -64.3
     - not run
     - not run
     - 35,193
     - cts_trial.rst
   * - cts 2
     - clock tree on the placement of run 01, SLVT tree, propagated clocks, no repair
     - 159,008
     - -6,976
     - -1,821,984
     - -53.9
     - not run
     - not run
     - 35,189
     - cts_trial.rst

Area is the design area after detailed placement (cells, taps and macros). Run 02 stopped at the
scan stitch on 16 unconstrained scan inputs and is described in the record of run 03. The die size
is derived in ``die_size.rst`` and the pipe count in ``codec_pipes.rst``. The picture
``kaituna_tce_floorplan.png`` shows the outline, macros and pins of run 04 (``make image``).

CI flow
-------

``make ci-flow`` builds through global placement, scan stitching and legalization
(``4_1_global.odb``), then runs the floorplan check, its bad case and ``signoff run --early``. A run
from synthesis on 8 threads, after the RTL had changed, took 326 s up to and including the
floorplan check: 114 s of synthesis, 14 s of floorplan, 94 s of power grid (mostly
check_power_grid), 94 s of global placement, stitching and legalization, and 40 s of check. The bad
floorplan case takes another 40 s and the early sign-off 121 s, about 8 minutes in all. The early
sign-off passes (lock, taps, sdc, constrained, exceptions). The scan balance miss is listed in
``signoff/pending``, so the floorplan check prints it as open and CI goes on.
