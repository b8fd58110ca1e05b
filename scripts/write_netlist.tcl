set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)

if {[catch {read_db $database} message]} {
  puts "write_netlist: read_db $database: $message"
  exit 1
}
write_verilog $netlist
