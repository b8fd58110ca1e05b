Run 05: placement of the RTL with the reset synchronizer beside each unit
=========================================================================

This run places the tree at commit 7d10702, which adds a reset synchronizer beside each mclk unit, takes tile results in pipe order in the write controller and rewrites a few constructs for Icarus. Everything else in the flow is as in run 04::

   synth: 133236 cells, 15601 SLVT (11.7%)
   floorplan: die 329.184 x 247.320 um, notch 164.592 x 123.660 um
   floorplan: cells 17379.1 um2, scan growth 1940.6 um2, macros 12780.8 um2, core of the L 59819.8 um2, utilization 53.7%
   scan: mclk chains 1681 1681 1682 1681 1682 1681 1681 1682 1681 1682 1681 1681 1682 1681 1682
   scan: hclk chains 1381
   worst slack max -54.8
   worst slack min 0.7
   tns max -439.4

The reset paths that reached -12 ps in run 04 no longer appear among the worst paths. The worst path is again the decode pipe's length registers, now from the ``bubble`` register through the choice of the window word that the 32 row lengths are computed from (29 cells, arrival 923.8 ps against 869.0 ps). That select drives 256 loads, and placement strings buffers on it. The next group is ``u_meta_cache.line_q`` from the fill sector compare (-29.9 ps), the register path that the cache keeps after its tag compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Cells after synthesis
     - 134,057
     - 133,236
   * - WNS at SS
     - -28.1 ps
     - -54.8 ps
   * - TNS at SS
     - -1,221 ps
     - -439 ps
   * - Worst hold at SS, ideal clocks
     - -1.6 ps
     - +0.7 ps
   * - Design area after placement
     - 33,188 um2
     - 33,058 um2

WNS is 8 ps outside the -47 ps allowed for the trial while TNS fell to a third. The two runs differ by 27 ps on the same decode path, which is about the spread that placement gives this path from run to run. The fix is in the RTL: the word select must come straight from its own register, with its next value computed a cycle earlier, so that the length stage starts from a register with a small fan-out. Not run: CTS, routing, hold at FF and the shift mode.
