# Hand-off netlists

set source $::env(NETLIST_SOURCE)
set netlist $::env(NETLIST)
set supplies $::env(NETLIST_SUPPLIES)
read_db $source

# Write the netlist without and with the supply pins
write_verilog $netlist.written
write_verilog -include_pwr_gnd $supplies.written

# Head each with its source
foreach {output command} [list $netlist write_verilog $supplies "write_verilog -include_pwr_gnd"] {
  set input [open $output.written]
  set body [read $input]
  close $input
  file delete $output.written
  set file [open $output w]
  puts $file "// Written by flow/common/write_netlists.tcl with $command from [string map [list [pwd]/ {}] $source]"
  puts -nonewline $file $body
  close $file
  puts "views: wrote $output from $source"
}
