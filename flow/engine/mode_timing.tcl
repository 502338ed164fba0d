# Engine slack at the slow corner

# One mode and one corner a session, as sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ENGINE_DESIGN)
read_sdc constraints/engine_$::env(ENGINE_MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary and worst paths
set report $::env(ENGINE_REPORT)
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "engine %s slow: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns (ideal clocks)" \
  $::env(ENGINE_MODE) $wns $tns $hold]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $report
report_tns >> $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "engine: paths in $report"
