Run 04: buffered scan enable, gates with a tied enable bypassed
===============================================================

Two flow faults from run 03 were fixed before this run. The floorplan stage now moves the registers
of a clock gate whose enable synthesis tied high back onto the ungated clock and removes the gate::

   floorplan: 2 clock gates with a tied enable bypassed: _232490_ _232506_

Placement puts a BUFx4 at the ``scan_en`` and ``test_mode`` ports and lifts their case analysis
while repair_design builds the trees, then holds them again for timing repair. The scan enable went
from 382 ns of slew at the ``desc_mem`` scan flops to a net of 2.4 fF at the port. The RTL had
changed since run 03 as well (134,057 cells, 26,604 scan flops), so the timing figures below
compare two designs and not only two flows.

Timing at SS after placement, func, ideal clocks::

   worst slack max -28.1
   worst slack min -1.6
   tns max -1221.1

86 endpoints fail. The worst path is the decode pipe's pointer loop, 29 cells from
``g_decode[0].u_decode_pipe.word_part_last[0]`` to ``g_decode[0].u_decode_pipe.lengths[3]``
(arrival 907.6 ps against 879.4). Of the failing endpoints, 42 (TNS -546 ps) are in
``g_decode[0].u_decode_pipe`` and 13 in ``g_decode[1]``; the others are ``m_axi_wstrb`` output
ports (-19.4 ps), ``u_meta_cache.state`` to ``line_q`` (-18.3 ps), a clock gate enable in the
decode pipe (-13.8 ps) and the mclk reset synchronizer to a gate enable (-11.8 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Cells after synthesis
     - 136,763
     - 134,057
   * - Die
     - 331.776 x 249.480 um
     - 329.184 x 247.320 um
   * - WNS at SS
     - -814.1 ps
     - -28.1 ps
   * - TNS at SS
     - -936,925 ps
     - -1,221 ps
   * - Failing endpoints
     - 4,777
     - 86
   * - Worst hold at SS, ideal clocks
     - -0.4 ps
     - -1.6 ps
   * - Design area after placement
     - 33,631 um2
     - 33,188 um2
   * - Max slew violations
     - 1,400 and more, scan enable included
     - 101

The 101 remaining slew violations are on a few short nets in the decode pipe
(``g_decode[0].u_decode_pipe.crosses[*]/D`` at up to 18.7 ns) and the buffers that repair put on
them. OpenSTA reports these slews for nets of a few fF, which looks like a failure of its delay
calculation on the placement estimate rather than a real load; it was not resolved in this run.

Floorplan check on the placed database: every item passes except the scan balance (1,381 hclk
flops against chains of 1,682, 16.9% from the mean), which the 16-chain plan cannot meet.

Not run: hold at FF, the shift mode, CTS and global routing.
