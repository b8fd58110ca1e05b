Run 01: first placement, units partly in place
==============================================

The first pass through the whole flow ran on the tree as it stood, with the metadata cache still a
stub that only instantiated its macros. Synthesis gave 159,008 cells with 24,435 flops, and the
floorplan stage sized the L to 336.960 x 252.720 um at 54.0%. Global placement, scan stitching,
repair and detailed placement all completed.

Two floorplan faults showed up only when the placed database was held to the floorplan check::

   FAIL macro outline: u_merge_ctrl.g_pipe\[0\].u_merge_pipe.g_buffer\[1\].u_ram.u_macro
   FAIL scan synchronizers: on a chain: {u_desc_queue.u_cpl_rd_sync.g_bit\[1\].u_sync.stage1$_DFF_P_} ...

The upper merge-buffer pair was offset by one channel width, so its right buffer reached 10 um into
the notch. Placement, the power grid and check_placement all accepted it, because the rows are cut
to the L but a fixed macro is not checked against the outline. The pair is now placed from its
right edge at the notch less the edge margin.

The first stage of every synchronizer had become a scan flop, because the exclusion pattern did not
allow for the ``$_DFF_P_`` suffix that Yosys adds to register names. The pattern now matches
``*.stage1`` with any suffix.

Timing at SS after repair was dominated by one net. The metadata cache stub drove the chip enables
of all eight metadata macros from a single NOR2x1 across 130 um, and OpenSTA gave it 54 ns of slew::

   ml_req_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)    71.5
   _292908_/Y (NOR2x1_ASAP7_75t_R)      54383.7 slew    131.1
   u_meta_cache.g_way[0].u_data.u_macro/ce_in              6056.0   -5196.5 (VIOLATED)

The scan enable was left unbuffered (115 ns of slew on ``scan_en``), because repair_design does
not buffer a port net that is held by case analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
   * - Cells after synthesis
     - 159,008
   * - Die
     - 336.960 x 252.720 um
   * - WNS at SS, func (ideal clocks)
     - -6,712 ps
   * - TNS
     - -1,504,900 ps
   * - Worst hold at SS (ideal clocks)
     - +7.4 ps
   * - Floorplan check
     - 3 of 10 failed

Not checked in this run: signoff early was run on the database afterwards and passed (lock,
placement taps, sdc, constrained, exceptions). No global route was run, so there is no overflow
figure.
