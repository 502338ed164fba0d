# SPEF capacitance scaling

# Write a copy of a SPEF with every capacitance scaled
proc ::scale_spef {input output factor} {
  set in [open $input]
  set out [open $output w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match "\**" $line]} {
      set section [lindex $line 0]
      if {$section eq "*D_NET"} {
        set line "[lrange $line 0 1] [expr {[lindex $line 2] * $factor}]"
      }
    } elseif {$section eq "*CAP" && [llength $line] >= 3} {
      set line "[lrange $line 0 end-1] [expr {[lindex $line end] * $factor}]"
    }
    puts $out $line
  }
  close $in
  close $out
}
