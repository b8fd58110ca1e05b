# a staging bank turned on its side
set bank [$block findInst {g_stage\[0\].g_bank\[0\].u_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM

# a read data pin moved to the left edge
set pin [lindex [[$block findBTerm "m_axi_rdata\[0\]"] getBPins] 0]
foreach box [$pin getBoxes] {
  odb::dbBox_destroy $box
}
odb::dbBox_create $pin [$tech findLayer M4] 0 [ord::microns_to_dbu 60.0] [ord::microns_to_dbu 0.5] [ord::microns_to_dbu 60.024]

# signals allowed onto the supply mesh
$block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]
