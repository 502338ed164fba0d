# Top transistor-level netlist

set cdl $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set engine_cdl $::env(TOP_ENGINE_CDL)
set output_path $::env(TOP_CDL)
read_db $::env(TOP_CDL_SOURCE)

# Write the top's subcircuit over the kit's cells and memories and the engine's subcircuit
write_cdl -include_fillers -masters [list \
  $cdl/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
  $cdl/sg13g2_sram/cdl/RM_IHPSG13_2P_512x32_c2_bm_bist.cdl \
  $cdl/sg13g2_sram/cdl/RM_IHPSG13_2P_256x32_c2_bm_bist.cdl \
  $engine_cdl] $output_path

# Append the engine's netlist, which holds its own memories as subcircuits of their ports
set input [open $engine_cdl]
set engine_text [read $input]
close $input
if {![regexp -nocase -line {^\.subckt\s+engine\s} $engine_text]} {
  utl::error FLW 57 "no subcircuit engine in $engine_cdl"
}
set output [open $output_path a]
puts $output "\n* engine, from $engine_cdl\n$engine_text"

# Append the top's memories that the engine's netlist lacks, as subcircuits of their ports alone
# The kit's full subcircuits hold ideal resistors in the bit cells, which no layout can match
# in LVS.
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  if {[regexp -nocase -line "^\\.subckt\\s+$sram\\s" $engine_text]} {
    continue
  }
  set input [open $cdl/sg13g2_sram/cdl/$sram.cdl]
  set header ""
  while {[gets $input line] >= 0} {
    if {$header eq "" && [regexp -nocase "^\\.subckt\\s+$sram\\s" $line]} {
      set header $line
    } elseif {$header ne "" && [string match "+*" $line]} {
      append header "\n$line"
    } elseif {$header ne ""} {
      break
    }
  }
  close $input
  if {$header eq ""} {
    utl::error FLW 58 "no subcircuit $sram in the kit's CDL"
  }
  puts $output "\n* $sram, ports from the kit's CDL\n$header\n.ENDS"
}
close $output
puts "views: wrote $output_path from $::env(TOP_CDL_SOURCE)"
