Run 12: clock tree with the scan chains in arrival bands
========================================================

This run builds the clock tree on the placement of run 11 (commit 85c8d34, ``flow/5_cts.tcl`` at 5 threads, placement estimates). It is the first run of the stage with the scan chains stitched again after the tree.

Scan chains after the tree
--------------------------

A first attempt visited each chain's leaf groups in strict order of falling FF arrival. The groups of one chain lie all over the chain's region, so this left hops of up to the region's width on the flops' functional outputs. Before repair the worst path was a clock gate enable at -404.2 ps behind a flop output with 42.9 fF and 538 ps of slew, most of it the scan wire. The chains are now stitched in 10 ps bands of the group's earliest FF arrival, from the latest band to the earliest, and the groups of one band by nearest neighbour, and ``repair_design`` buffers the hops that remain long (111 buffers on 85 nets). Within a band a scan input can be captured up to about 10 ps after its source launches, which the flop's clock-to-output covers.

Clock gates split
-----------------

The synthesis gates drive up to 537 registers, so a gate's clock pin sits two or three tree levels ahead of the flops that launch its enable. Splitting each gate until a copy drives at most 32 registers was tried on the same placement (``GATE_SPLIT_SIZE=32``, 680 copies of ``ICGx2_ASAP7_75t_R``, 6 threads). It did not help. The tree builder then delayed the whole tree of the free registers behind a chain of seven buffers at its root, so free registers arrived at up to 497 ps at SS against 325 ps at a split gate's clock pin, and the enable paths lost as much as before. The setting stays at 0.

.. list-table:: Clock tree stage, SS and FF, placement estimates
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 12, gates whole
     - Gates split at 32
   * - Setup WNS at SS before repair
     - not recorded
     - -414.7 ps
     - -322.6 ps
   * - Setup WNS / TNS at SS after repair
     - -148.6 / -695 ps
     - -45.6 / -241.7 ps
     - -56.5 / -702.6 ps
   * - Hold WNS at SS / FF before repair
     - not recorded
     - -81.7 / -59.4 ps
     - -95.5 / -86.9 ps
   * - Hold WNS at SS / FF after repair
     - -75.3 / -74.9 ps
     - +12.1 / +9.4 ps
     - +17.6 / +9.8 ps
   * - Hold buffers
     - 17,552 (budget reached)
     - 4,872 (+1.0% area)
     - 4,431 (+0.9% area)
   * - Design area
     - 35,116 um2
     - 34,189 um2
     - 35,316 um2
   * - ``mclk`` nominal latency at SS / FF
     - 390.8 / 259.1 ps
     - 397.0 / 261.0 ps
     - 435.7 / 283.5 ps

The hold repair now meets its 10 ps margin everywhere, where run 08 ran out of buffers on 18,307 scan inputs. The 28 SRAM clock pins land within 4 ps of their planned offsets at SS (``cts: offset`` lines of the log).

Worst paths after repair
------------------------

.. code-block:: text

   ss -45.6 m_axi_wready -> _221364_ (clock gate enable)
   ss -16.8 g_decode[0].u_decode_pipe.spare_valid -> _221396_ (clock gate enable)
   ss -14.6 m_axi_wstrb[24] -> m_axi_wstrb[26] (output port, one register drives eight strobes)
   ff +9.4  u_merge_ctrl.g_pipe[1].u_merge_pipe.a_tile[9] -> ...entry_line[0][5] (hold)

   Clock mclk
     490.6 source latency u_read_ctrl.g_pipe[0].u_flight.entries[11][0]$_DFF_P_/CLK ^
    -224.9 target latency _221399_/CLK ^
      28.0 clock uncertainty
     -40.0 CRPR
   --------------
     253.7 setup skew

The gate enables are still the worst endpoints, now with margins that repair can nearly close, and the setup skew from a free register to a gate's clock pin is still 254 ps. The insertion delay stays above the 350 ps limit. Neither was changed in this run.
