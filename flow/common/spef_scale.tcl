# SPEF capacitance scaling

# Write a copy of a SPEF with every capacitance scaled, as sign-off does at its slow (1.12) and
# fast (0.88) corners: by the capacitance unit in the header, which the reader applies to every
# value in the file. An earlier version rewrote the values line by line, but its header test
# matched every line, so only the nets' totals were scaled and the timing, which reads the
# detailed capacitances, stayed at the nominal extraction. scripts/test_spef_scale.tcl reads a
# scaled file back to catch that.
proc ::scale_spef {input output factor} {
  set in [open $input]
  set text [read $in]
  close $in
  set body [string first "\n*NAME_MAP" $text]
  if {$body < 0} {
    set body [string first "\n*D_NET" $text]
  }
  if {$body < 0} {
    error "scale_spef: $input has no name map and no net"
  }
  set header [string range $text 0 $body]
  set found [regexp -all -indices -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $header]
  if {$found != 1} {
    error "scale_spef: $input has $found capacitance unit lines in its header, not one"
  }
  regexp -indices -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $header line value unit
  set old [string range $header {*}$value]
  if {![string is double -strict $old] || $old <= 0} {
    error "scale_spef: $input has capacitance unit $old"
  }
  set new "*C_UNIT [format %.6g [expr {$old * $factor}]] [string range $header {*}$unit]"
  set out [open $output w]
  puts -nonewline $out [string replace $text [lindex $line 0] [lindex $line 1] $new]
  close $out
}
