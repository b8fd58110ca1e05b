set_units -time ps -capacitance fF

# mclk
create_clock -name mclk -period 937.5 [get_ports mclk]
set_clock_uncertainty -setup 28 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test controls
# test_mode low selects the functional clocks and synchronizers, and scan_en low selects functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so they take twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# AXI4 manager
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_rready m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awcache* m_axi_awprot* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set memory_side [at_mean_arrival mclk]
set_input_delay {*}$memory_side -max 375 $axi_inputs
set_input_delay {*}$memory_side -min 0 $axi_inputs
set_output_delay {*}$memory_side -max 375 $axi_outputs
set_output_delay {*}$memory_side -min 0 $axi_outputs

# AHB-Lite target and interrupt
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp irq}]
set configuration_side [at_mean_arrival hclk]
set_input_delay {*}$configuration_side -max 2000 $ahb_inputs
set_input_delay {*}$configuration_side -min 0 $ahb_inputs
set_output_delay {*}$configuration_side -max 2000 $ahb_outputs
set_output_delay {*}$configuration_side -min 0 $ahb_outputs

# scan ports
# chains 0 to 14 hold mclk registers and chain 15 holds hclk registers
set_input_delay {*}$memory_side -max 375 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$memory_side -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$memory_side -max 375 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$memory_side -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$configuration_side -max 375 [get_ports {scan_in[15]}]
set_input_delay {*}$configuration_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$configuration_side -max 375 [get_ports {scan_out[15]}]
set_output_delay {*}$configuration_side -min 0 [get_ports {scan_out[15]}]

# resets
# both resets are asserted asynchronously and released through their synchronizers, so they carry
# a bound of one mclk period to the synchronizer pins instead of a budget, and no hold check there
set_max_delay 937.5 -ignore_clock_latency -from [get_ports mresetn]
set_false_path -hold -from [get_ports mresetn]

# hresetn also resets the AHB transfer state straight from the port, to tell an address phase before
# its release from one after it, so it is released synchronously to hclk and has the budget of an AHB
# input, with a hold check. The synchronizer bound of one mclk period counts on top of the input delay.
set hresetn_synchronizers [get_cells {u_hrst_h.u_first u_hrst_h.u_second u_hrst_m.u_first u_hrst_m.u_second}]
set_input_delay {*}$configuration_side -max 2000 [get_ports hresetn]
set_input_delay {*}$configuration_side -min 0 [get_ports hresetn]
set_max_delay 2937.5 -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_synchronizers
set_false_path -hold -from [get_ports hresetn] -to $hresetn_synchronizers

# crossings between mclk and hclk
# every crossing goes through a synchronizer or a Gray-coded queue pointer, so each path is bounded
# by one mclk period to keep the pointer bits together, and has no hold check
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks hclk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mclk]
