# Top slack at the slow corner

# One mode and one corner a session, as sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The engine is timed by its own view once it has one, and is a black box before
set engine_view $::env(ENGINE_VIEWS)/engine_slow.lib
if {[file exists $engine_view]} {
  read_liberty $engine_view
} else {
  puts "marlstone: no $engine_view, so paths into and out of the engines are not timed"
}
read_db $::env(TOP_DESIGN)
read_sdc constraints/marlstone_$::env(TOP_MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary and worst paths
set report $::env(TOP_REPORT)
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "marlstone %s slow: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns (ideal clocks)" \
  $::env(TOP_MODE) $wns $tns $hold]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $report
report_checks -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "marlstone: paths in $report"
