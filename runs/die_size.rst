Die size at 54% starting utilization
====================================

The die is sized from the synthesized netlist with ``CODEC_PIPES`` at 2. Utilization counts the
standard cells, the growth from swapping every flop for its scan twin, and the 20 macros, over the
core of the L. The floorplan stage repeats this sum on every run, so the outline follows the
netlist until it is frozen. The figures below are those of run 04.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells, 134,057 cells
     - 17,426.8
   * - Scan growth, 26,604 flops from DFFHQNx1 (0.2916) to SDFHx1 (0.3645)
     - 1,940.7
   * - Macros, 4 x 1,556.1 + 8 x 280.9 + 4 x 702.2 + 4 x 375.1
     - 12,780.8
   * - Total
     - 32,148.3
   * - Core of the L at 54%
     - 59,534

The die is a 4:3 rectangle of width W with its top-right quarter removed, and the core is inset by
m = 1.08 um (four rows) on every edge, the two notch edges included. The core of the L is then

   A = (W - 2m)(0.75 W - 2m) - 0.1875 W^2 = 0.5625 W^2 - 3.5 m W + 4 m^2

which gives W = 328.7 um for A = 59,534 um2. The half width is rounded up to a multiple of 0.432 um
and the half height to whole rows, so the die is 329.184 x 247.320 um with a notch of
164.592 x 123.660 um. The core of the L is 59,820 um2 and the starting utilization 53.7%.

The plan estimated 6,000 um2 of cells and a die of about 250 x 187 um. The netlist has almost three
times that cell area, a little over half of it in the 26,604 scan flops (9,700 um2), so the die is
a third wider than planned. The macro arrangement needs a die of at least 240 um, which the
floorplan stage enforces and reports.
