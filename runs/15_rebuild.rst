Run 15: rebuild on the track-aligned macros
===========================================

After the macros were moved onto the M4 tracks of their pins (commit 4763f59, runs/14_detailed_route.rst), ``make cts THREADS=6`` rebuilt the floorplan, power grid, placement and clock tree from the netlist of run 11, which did not change. The outline and starting utilization are those of run 11, and every macro signal pin is now on an M4 track.

.. code-block:: text

   scan: mclk chains 1677 1677 1677 1678 1677 1677 1677 1678 1677 1677 1677 1678 1677 1677 1678
   scan: hclk chains 1381
   worst slack max -38.0
   worst slack min 0.9
   tns max -295.4
   cts before repair ss: setup wns -353.6 tns -86022.9, hold wns -90.3
   cts before repair ff: setup wns 50.6 tns 0.0, hold wns -66.7
   cts: mclk nominal latency ss 403.7 ps

The placed worst paths are again the AXI write strobe outputs, where one register drives eight strobe ports (``m_axi_wstrb[8]`` to ``m_axi_wstrb[9]``, -38.0 ps at SS with ideal clocks, against -22.3 ps in run 11). The macros moved by less than 48 nm, so the difference is the placer's and not a change in the design.

After repair the clock tree stage matches run 12 within a few picoseconds:

.. list-table:: Clock tree stage, placement estimates
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 15
   * - Setup WNS / TNS at SS
     - -45.6 / -241.7 ps
     - -53.6 / -207.5 ps
   * - Hold WNS at SS / FF
     - +12.1 / +9.4 ps
     - +10.0 / +9.1 ps
   * - Hold buffers
     - 4,872
     - 6,134
   * - Design area
     - 34,189 um2
     - 34,277 um2
   * - ``mclk`` nominal latency at SS
     - 397.0 ps
     - 403.7 ps
   * - Largest SRAM offset error at SS
     - 4 ps
     - 7.2 ps

.. code-block:: text

   ss -53.6 m_axi_wready -> _221364_ (clock gate enable)
   ss -46.7 _221462_ -> _221399_ (clock gate enable)
   ss -16.6 u_read_ctrl.g_pipe[0].u_flight.write_addr[1] -> _221257_ (clock gate enable)
   ss -11.0 m_axi_wstrb[8] -> m_axi_wstrb[9]

   Clock mclk
     478.7 source latency u_read_ctrl.g_pipe[0].u_flight.entries[12][1]$_DFF_P_/CLK ^
    -212.3 target latency _221399_/CLK ^
   --------------
     259.7 setup skew

The run stopped here. Global routing takes about 47 minutes and detailed routing longer, which did not fit in the session, so whether the aligned pins let detailed routing through is not known yet.
