# ============================================================================
# report_place.tcl : placed timing at SS
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/3_2_place_dp.odb
read_sdc $::env(TOP_SDC)
set_flow_options
model_sram_clock_lead 60
estimate_parasitics -placement

file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/place_timing.rpt
set srams      [get_cells -filter "ref_name =~ fakeram7_*"]
set partitions [get_cells -filter "ref_name == iwb_port"]

# Worst setup slack by capture clock
set summary [open $report w]
puts $summary "Placed timing at SS with ideal clocks, SRAM clock pins 60 ps early\n"
puts $summary [format "%-10s %12s" clock "worst (ps)"]
foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max] 0]
  if { $path != "" } {
    puts $summary [format "%-10s %12.1f" $clock [get_property $path slack]]
  }
}
puts $summary [format "\n%-10s %12s\n%-10s %12s\n" worst [sta::format_time [sta::worst_slack_cmd max] 1] \
                 total [sta::format_time [sta::total_negative_slack_cmd max] 1]]
close $summary

# Worst endpoints
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report

# Staging read: SRAM clock to output, four-way select, bus register
report_checks -path_delay max -from $srams -fields {fanout capacitance slew} -digits 1 >> $report

# Partition beats into the SRAMs
report_checks -path_delay max -from $partitions -to $srams -fields {fanout capacitance slew} -digits 1 >> $report

# Write-bus pipeline and pins
report_checks -path_delay max -to [get_ports wb*] -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay max -from [get_ports fp*] -fields {fanout capacitance slew} -digits 1 >> $report

# Worst paths overall
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
