Run 18: a floorplan that leaves horizontal layers to the logic between the macros
==================================================================================

Run 16 traced the slow detailed route and the bad global-route timing to the macro rows. The macros
block M1 to M4, so across a row of macros M6 is the only horizontal layer, and a first global route
of the run 15 placement put 3,498 of its 4,484 overflow tracks on M6 over the metadata row along the
bottom edge, the staging row under the notch edge and the lower merge buffers. This run changes
those three arrangements one at a time and judges each by the same first global route of its
placement (``global_route -allow_congestion -congestion_iterations 0``, layer adjustments of
``flow/6_groute.tcl``, ideal clocks, one thread), as in run 16. Each variant was built from the
run 15 netlist (frozen RTL, 128,422 cells) through ``make place`` on 2 or 3 threads in a build
folder of its own.

Changes
-------

- Metadata ways in a column at the left edge (fp1 onwards). The four data macros stand against the
  left edge with their pins facing right and the four tag macros beside them facing left, so all 888
  signal pins face one vertical channel. The cache logic then runs along the channel on M3, M5 and
  M7, and the bottom edge is free for logic. The left pins move to the stretch above the column.
- Metadata channel of 15 um instead of 10 um (fp2 onwards), since fp1 overflowed inside the channel.
- A 20 um band between the staging banks and the notch edge (fp4). The R pins' registers and their
  fan-out to the banks then have every layer, where a row right under the edge left them M6 only.
- Staging pairs by slice (fp5). Both pipes' bank b take the same 64 bits of a read beat, so each pair
  holds bank b of both pipes and sits under that slice of the R pins. Before, a pair held two banks of
  one pipe and every read beat fanned out across half the row.
- Merge buffer pairs 25 um from the notch edge instead of 5 um (fp9), which opens a passage from the
  decode pipes past the inner corner to the channels of ``merge_ctrl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - Metadata
     - Staging band, order
     - Merge offset
     - Placement WNS / TNS (ps)
     - First-route overflow (M4, M6)
     - First-route WNS / TNS / hold (ps)
     - Wire (um)
   * - run 15 (16 fp0)
     - row, 10 um channels
     - 0, by pipe
     - 5 um
     - -38.0 / -295.4
     - 4,484 (736, 3,498)
     - -39.0 / -2,119.7 / -5.8
     - 1,594,119
   * - 18 fp1
     - column, 10 um
     - 0, by pipe
     - 5 um
     - -0.3 / -0.3
     - 5,676 (2,170, 1,939)
     - -22.9 / -330.2 / -12.2
     - 1,568,874
   * - 18 fp2
     - column, 15 um
     - 0, by pipe
     - 5 um
     - -2.2 / -3.4
     - 5,487 (2,485, 2,156)
     - -57.6 / -206.1 / -13.1
     - 1,568,446
   * - 18 fp3
     - column, 10 um
     - 0, by slice
     - 5 um
     - -0.3 / -0.3
     - 7,558 (1,734, 1,873)
     - -22.7 / -1,001.2 / -12.5
     - 1,552,718
   * - 18 fp4
     - column, 15 um
     - 20 um, by pipe
     - 5 um
     - -7.8 / -34.4
     - 2,805 (792, 1,779)
     - -29.7 / -471.4 / -13.0
     - 1,558,378
   * - 18 fp5
     - column, 15 um
     - 0, by slice
     - 5 um
     - -11.7 / -20.9
     - 3,613 (1,168, 1,891)
     - -19.9 / -1,537.0 / -12.5
     - 1,550,263
   * - 18 fp6
     - column, 15 um
     - 20 um, by slice
     - 5 um
     - +0.2 / 0.0
     - 1,221 (186, 937)
     - -29.1 / -340.1 / -5.9
     - 1,546,767
   * - 18 fp7
     - column, 15 um
     - 30 um, by pipe
     - 5 um
     - +0.2 / 0.0
     - 1,716 (185, 1,435)
     - -28.5 / -1,154.9 / -12.9
     - 1,548,295
   * - 18 fp8
     - column, 15 um
     - 30 um, by slice
     - 5 um
     - -3.7 / -7.1
     - 1,230 (111, 1,057)
     - -25.2 / -746.0 / -1.5
     - 1,540,977
   * - 18 fp9
     - column, 15 um
     - 20 um, by slice
     - 25 um
     - 0.0 / 0.0
     - 951 (39, 720)
     - -24.9 / -395.1 / -5.9
     - 1,518,802

The column alone moved the overflow from the bottom edge into its 10 um channel and onto the
staging row (fp1). With the wider channel the column itself was nearly clean, and the staging row
carried about 4,500 of the 5,487 tracks (fp2). The band under the notch edge and the slice order each
helped the staging row, and together they took the total to 1,221 (fp6). A 30 um band gave no more
than 20 um (fp8 against fp6). Setting the merge pairs back from the corner took the last large spot,
at the inner corner, down to 951 tracks with a peak of 36 in one 5 um square, against 127 for the
run 15 placement. The slice order alone, with the metadata channel at 10 um, made the column worse
(fp3): the two effects interact through the placement, and single variants were not repeated, so a
difference of a few hundred tracks between two variants is within what the placement moves on its
own.

.. code-block:: text

   fp9 overflow per 25 um square (rows from y = 225 down to 0, columns from x = 0 to 325)
    225    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    200    0    0    0    0    1    1    0    0    0    0    0    0    0    0
    175    0   23    0    0    1    0    0    0    0    0    0    0    0    0
    150    0    0    0    0    0    0    0    0    0    0    0    0    0    0
    125    8   47    0    0    0   10    0    0    0    0    0    0    0    0
    100  100   31    0    0    0    2   87   30    1    0    0    3    0    0
     75   43    0    4   24    6   22   13   93   85   40   48   67    0    0
     50    4    0    0    0    7    8    0   20   21    0    3   17   12    0
     25    0   23    0    0    4   38    0    0    0    0    0    0    0    0
      0    0    4    0    0    0    0    0    0    0    0    0    0    0    0

.. figure:: 18_congestion_fp9.png

   First-route overflow of the fp9 placement per 5 um square (darker red for more, peak 36), macros in
   grey, drawn by ``scripts/congestion_map.py``. Compare ``16_congestion_fp0.png``.

The fp9 arrangement is the flow's floorplan from this run on (``flow/2_floorplan.tcl``, settings
``meta_channel``, ``meta_gap``, ``stage_band`` and ``merge_offset`` in ``flow/config.tcl``). The
floorplan check (``scripts/check_floorplan.tcl``) passes on the fp9 placement with the scan balance
open as before: outline, 53.6% utilization at the start and 54.4% placed, orientations, keep-outs,
pin sides, chains, synchronizers and routing layers.

Tree and global route of the fp9 floorplan
------------------------------------------

The fp9 floorplan was then built with ``make`` on 8 threads in a build folder of its own, from
floorplan through placement, the clock tree (with the net names of the clock tree stage fixed, see
``17_route.rst``) and global route. Against run 15 and 16 on the old floorplan:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15 / 16 (row floorplan)
     - Run 18 (fp9)
   * - placement, setup WNS / TNS at SS, hold
     - -38.0 / -295.4 ps, +0.9 ps
     - 0.0 / 0.0 ps, 0.0 ps
   * - tree, setup WNS / TNS at SS (placement estimates)
     - -53.6 / -207.5 ps
     - -1.7 / -11.9 ps
   * - tree, hold at SS / FF
     - +10.0 / +9.1 ps
     - +17.0 / +6.4 ps
   * - ``mclk`` nominal latency at SS / FF
     - 403.7 / 258.8 ps
     - 460.0 / 294.6 ps
   * - design area after the tree
     - 34,277 um2
     - 34,121 um2
   * - global route: rerouting time, overflow
     - 75.9 min (39 rounds), 0
     - 7.8 min, 0
   * - global route wire
     - 1,875,370 um
     - 1,602,558 um
   * - global route, setup WNS / TNS at SS
     - -929.5 / -339,463.4 ps
     - -176.7 / -19,080.5 ps
   * - global route, hold at SS / FF
     - -95.2 / -123.4 ps
     - -33.3 / -46.8 ps

The global route took a tenth of the time, with 15% less wire, and the worst path no longer runs
through nets detoured around a macro row. It now runs from a register through a chain of eight
ten-load buffers, built by repair on placement estimates, into ``dj[19]``:

.. code-block:: text

    10   20.8   90.9   53.5  844.5 v _180516_/Y (BUFx2_ASAP7_75t_SL)
    10   38.6  165.6   97.1  941.6 v _180600_/Y (BUFx2_ASAP7_75t_SL)
    10   34.5  171.9  158.0 1099.6 v _180615_/Y (BUFx2_ASAP7_75t_L)
     1    0.7   20.3  123.8 1223.4 v _184203_/Y (AO21x1_ASAP7_75t_R)
     ...
     1   18.5  291.8  135.3 1467.5 ^ _184222_/Y (AOI22x1_ASAP7_75t_R)
               294.4   16.5 1484.0 ^ dj[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The ``mclk`` latency grew by 56 ps at SS, since the tree now reaches the metadata column at the left
edge as well as the staging row. It was 397 to 404 ps on the old floorplan, already over the 350 ps
target, and the larger figure is listed in ``signoff/pending``.
