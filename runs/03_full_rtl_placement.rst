Run 03: full RTL through placement
==================================

This is the first run on the full RTL, with ``CODEC_PIPES`` at 2. Synthesis gave 136,763 cells
(27,774 flops, 232 clock gates, 9.1% SLVT), and the floorplan stage sized the die to
331.776 x 249.480 um at 53.8%. The synthesis of the full RTL twenty minutes earlier, before the
last decode pipe changes, gave 138,982 cells. The plan expected about 50,000.

Unconstrained scan inputs
-------------------------

The first attempt stopped after stitching::

   Warning: There are 16 unconstrained endpoints.
     u_read_ctrl.room[0][1]$_DFF_P_/SI
   Error: 4_place.tcl, 120 place: check_setup reports unclocked or unconstrained timing

Synthesis had put ``u_read_ctrl.room[0]`` and ``room[1]`` behind clock gates whose enable folded
to a TIEHI cell, and OpenSTA passes no clock edge through a gate whose enable is held at 1. The
registers behind them are then untimed, and the next flop on the chain sees no arrival at its scan
input. Placement now names such gates and stops only on endpoints it cannot explain this way, and
the floorplan stage moves the registers of a gate with a tied enable back onto the ungated clock
(run 04).

Timing at SS
------------

After global placement, stitching, repair and detailed placement, func at SS with ideal clocks,
5% derates and uncertainty::

   worst slack max -814.1
   worst slack min -0.4
   tns max -936925.4

4,777 endpoints fail setup. Grouped by the unit of the start and end registers:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - WNS (ps)
     - Worst path
   * - ``u_meta_cache``
     - tag macro
     - 4
     - -814
     - ``lookup_line[17]`` to ``g_way[2].u_tag.u_macro/ce_in``, 29 cells
   * - ``g_decode[0].u_decode_pipe``
     - same
     - 993
     - -529
     - ``row_count[0]`` to ``lengths[28]``
   * - ``u_mrst_m`` (reset synchronizer)
     - every mclk unit
     - 200
     - -412
     - ``u_mrst_m.u_second/QN`` to ``g_decode[1].u_decode_pipe.row_valid``
   * - ``g_decode[1].u_decode_pipe``
     - same
     - 942
     - -401
     - ``part[3]`` to ``lengths[45]``
   * - ``u_merge_ctrl``
     - same
     - 37
     - -398
     - ``g_pipe[0].u_merge_pipe.c_buffer`` to ``w1_widths[1]``
   * - ``u_meta_cache``
     - same
     - 1,018
     - -314
     - ``lookup_line[17]`` to ``entry_way[3][3]``
   * - ``g_encode[1].u_encode_pipe``
     - same
     - 152
     - -314
     - ``plan_row[0]`` to ``current_widths[20]``
   * - ``u_read_ctrl``
     - AXI outputs
     - 35
     - -307
     - ``g_pipe[0].u_flight.write_addr[0]`` to ``m_axi_araddr[32]``

The metadata lookup computes the chip enable of each way from the looked-up line in the same cycle
(hit check, pin and set-full tests), which is about 1.6 ns of logic. The last AOI21 before the
macro pin also shows 3.7 ns of slew on a 7 fF net in OpenSTA's estimate, which adds about 470 ps.
The decode pipe's row length table feeds ``lengths`` through the row counter in one cycle. The
mclk reset synchronizer drives the synchronous reset of 26,000 registers from one flop, and the
remaining reset paths need a registered copy of the reset in each unit. These are RTL changes, and
no constraint was relaxed.

The scan enable was still unbuffered (382 ns of slew at ``desc_mem`` scan enables), because
repair_design leaves a port net under case analysis alone.

Floorplan check
---------------

::

   PASS utilization: 53.9% at the start against 54%, 54.8% placed with 3150 inserted cells
   PASS macro keep-outs: 0 overlapping keep-outs, 0 cells inside a 2.0 um keep-out
   PASS scan chains: 16 chains, 0 errors, 0 scan flops off every chain
   FAIL scan balance: lengths 1381 to 1758 around a mean of 1734.2, 20.4% from the mean against 10%

The hclk domain holds 1,381 of the 27,748 scan flops, 0.8 of a chain. With 16 chains and one clock
tree per chain, the hclk chain is 20% shorter than the mean whatever the stitching does. Twenty
chains (one of hclk and nineteen of mclk, 1,381 against 1,385 flops) would balance within 1%, which
needs four more scan ports in the RTL and a plan change.

Not run: global routing (no overflow figure), CTS, and the shift mode in the flow.
