# ============================================================================
# report_place.tcl : iwb_port timing, area and congestion after placement
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/iwb_port/settings.tcl

read_db $stage_dir/3_place_dp.odb
set_flow_options
read_constraints $sdc_file
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report_dir $stage_dir/reports
file mkdir $report_dir

# Setup and hold at the slow corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup_internal.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

# Summary
proc summary_line {file label value} {
  puts $file [format "%-28s %s" $label $value]
}
set summary [open $report_dir/place_summary.rpt w]
summary_line $summary "worst setup slack" [format "%.1f ps" [worst_slack -max]]
summary_line $summary "total negative setup slack" [format "%.1f ps" [total_negative_slack -max]]
summary_line $summary "worst hold slack, ideal" [format "%.1f ps" [worst_slack -min]]
set path [lindex [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] -sort_by_slack] 0]
summary_line $summary "worst register to register" [format "%.1f ps" [get_property $path slack]]

# Area and threshold voltages
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area 0.0
set cells 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}
summary_line $summary "cells" $cells
summary_line $summary "cell area" [format "%.1f um2" $area]
summary_line $summary "core area" [format "%.1f um2" $core_area]
summary_line $summary "utilization" [format "%.1f %%" [expr {100.0 * $area / $core_area}]]
foreach vt {L R SL} {
  summary_line $summary "${vt}VT cells" [format "%d, %.1f %%" $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cells}]]
}
close $summary

# Congestion from a trial global route, not saved
utl::teeFileBegin $report_dir/place_congestion.rpt
global_route -allow_congestion -verbose
utl::teeFileEnd

puts [exec cat $report_dir/place_summary.rpt]
