Run 11: placement of the netlist with RTL state encodings
=========================================================

Synthesis now keeps every state register in its RTL encoding (``-nofsm``, commit b079328), after the one-hot sector arbiter was found to hang from some power-up states (runs/gatesim_fsm.rst). The RTL is the frozen one. ``make place`` at 8 threads rebuilt synthesis through detailed placement::

   synth: 128422 cells, 19249 SLVT (15.0%)
   floorplan: die 327.456 x 246.240 um, notch 163.728 x 123.120 um
   floorplan: cells 17038.9 um2, scan growth 1936.1 um2, macros 12780.8 um2, core of the L 59240.1 um2, utilization 53.6%
   scan: mclk chains 1677 1677 1677 1678 1677 1677 1677 1678 1677 1677 1677 1678 1677 1677 1678
   scan: hclk chains 1381
   worst slack max -22.3
   worst slack min 4.0
   tns max -118.7

The outline is the same as in run 07. The worst endpoints are the AXI write strobe outputs, where one register drives eight strobe ports (``m_axi_wstrb[24]`` to ``m_axi_wstrb[31]``, -22.3 ps), so the port budget and not the changed encoding sets the worst slack. These paths get their repair in the clock tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 11
   * - Cells after synthesis
     - 128,545
     - 128,422
   * - SLVT share after synthesis
     - 14.9%
     - 15.0%
   * - WNS at SS, ideal clocks
     - -2.9 ps
     - -22.3 ps
   * - TNS at SS
     - -6.6 ps
     - -118.7 ps
   * - Worst hold, ideal clocks
     - +2.2 ps
     - +4.0 ps
