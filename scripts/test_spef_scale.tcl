# Test of the SPEF capacitance scaling (flow/common/spef_scale.tcl)
#
# Writes a two-buffer netlist and a SPEF of its one internal net, scales the SPEF by 1.12 and
# 0.88, reads each copy back into the timer and compares the net's wire capacitance with the
# scaled value. Then the bad inputs: the unscaled file must read differently (the comparison can
# fail), and a SPEF without a capacitance unit, or with two, must stop the scaling.
# Run: openroad -no_init -exit scripts/test_spef_scale.tcl (SPEF_SCALE_TEST_DIR names a scratch
# folder).

source [file join [file dirname [info script]] .. flow common spef_scale.tcl]
set dir $::env(SPEF_SCALE_TEST_DIR)
file mkdir $dir
set failures 0
proc fail {text} {
  puts "spef-scale-test: FAIL $text"
  incr ::failures
}

set netlist [open $dir/pair.v w]
puts $netlist "module pair (a, y);\n  input a;\n  output y;\n  wire mid;\n  sg13g2_buf_1 first (.A(a), .X(mid));\n  sg13g2_buf_1 second (.A(mid), .X(y));\nendmodule"
close $netlist

# Nominal extraction of the internal net: 100 fF to ground in two nodes, one 50-ohm resistor
set spef [open $dir/nominal.spef w]
puts $spef {*SPEF "ieee 1481-1999"
*DESIGN "pair"
*DATE "test"
*VENDOR "test"
*PROGRAM "test"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 mid
*2 first
*3 second

*D_NET *1 0.1
*CONN
*I *2:X O
*I *3:A I
*CAP
1 *2:X 0.04
2 *3:A 0.06
*RES
1 *2:X *3:A 50
*END
}
close $spef

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $dir/pair.v
link_design pair

# Wire capacitance of the net as the timer reads it, in pF
proc wire_cap {file} {
  read_spef $file
  sta::redirect_string_begin
  report_net -digits 6 mid
  set report [sta::redirect_string_end]
  # report_net gives the capacitance in the library's unit, pF here, as a range over the
  # rise and fall transitions where they differ
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?\s} $report -> low high]} {
    error "no wire capacitance in:\n$report"
  }
  if {$high ne "" && $high != $low} {
    error "wire capacitance differs between transitions: $low and $high"
  }
  return $low
}

proc expect {file wanted} {
  set read [wire_cap $file]
  set ok [expr {abs($read - $wanted) < 1e-6}]
  puts "spef-scale-test: [file tail $file] reads [format %.6f $read] pF, wanted [format %.6f $wanted] pF,\
    [expr {$ok ? "equal" : "different"}]"
  return $ok
}

foreach {name factor} {slow 1.12 fast 0.88} {
  ::scale_spef $dir/nominal.spef $dir/$name.spef $factor
  if {![expect $dir/$name.spef [expr {0.1 * $factor}]]} {
    fail "$name copy does not read 0.1 pF times $factor"
  }
}

# Bad input: the nominal file must not pass as the slow one
if {[expect $dir/nominal.spef 0.112]} {
  fail "the comparison passes an unscaled file"
}

# Bad inputs: no capacitance unit, and two of them
set nominal [open $dir/nominal.spef]
set text [read $nominal]
close $nominal
foreach {name bad} [list none [string map {"*C_UNIT 1 PF\n" ""} $text] \
                         two [string map {"*C_UNIT 1 PF\n" "*C_UNIT 1 PF\n*C_UNIT 1 PF\n"} $text]] {
  set file [open $dir/unit_$name.spef w]
  puts -nonewline $file $bad
  close $file
  if {[catch {::scale_spef $dir/unit_$name.spef $dir/unit_${name}_scaled.spef 1.12} message]} {
    puts "spef-scale-test: a file with $name capacitance unit lines stops the scaling: $message"
  } else {
    fail "a file with $name capacitance unit lines was scaled"
  }
}

if {$failures} {
  puts "spef-scale-test: $failures failures"
  exit 1
}
puts "spef-scale-test: pass"
