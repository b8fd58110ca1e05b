# bad view for check-bad-views: the hresetn bound names the synchronizer module u_hrst_h, which the
# flat netlist has no instance of, instead of its flops u_hrst_h.u_first and u_hrst_h.u_second
set_units -time ps -capacitance fF
create_clock -name hclk -period 4000.0 [get_ports {hclk}]
set_input_delay 2000.0000 -clock [get_clocks {hclk}] -max [get_ports {hresetn}]
set_max_delay -ignore_clock_latency -from [get_ports {hresetn}] -to [list [get_cells {u_hrst_h}]] 2937.5000
